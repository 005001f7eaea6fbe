# =============================================================================
# Makefile : synthesis and layout of the decoder through placement
# =============================================================================

include tools/tools.mk

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS      ?= 8
BUILD        ?= build/ild
RULES        := build/rules
SDC          := constraints/ild.sdc
RTL_DIR      ?= rtl
RTL          := $(sort $(wildcard $(RTL_DIR)/*.sv))
LEF_FILES    := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(foreach flavor,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
                $(PLATFORM_DIR)/lef/fakeram7_256x34.lef
LIB_FILES    := $(foreach flavor,LVT RVT SLVT, \
                  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(flavor)_SS_nldm_220122.lib.gz \
                  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(flavor)_SS_nldm_211120.lib.gz \
                  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(flavor)_SS_nldm_211120.lib.gz \
                  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(flavor)_SS_nldm_211120.lib.gz \
                  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(flavor)_SS_nldm_220123.lib)

export PLATFORM_DIR THREADS
export BUILD_DIR     := $(abspath $(BUILD))
export RULES_DIR     := $(abspath $(RULES))
export FLOW_DIR      := $(abspath flow)
export TOOLS_DIR     := $(abspath tools)
export SDC_FILE      := $(abspath $(SDC))
export SIGNAL_LAYERS := M2-M7

# A speed grade's settings (see its section below): clk's functional period
# in ps for the constraints, a fixed die for the floorplan, and the number
# of synthesis builds to choose from. Unset, the constraints keep 1,250 ps,
# the outline follows the synthesized area and synthesis builds once.
ILD_CLK_PERIOD ?=
ILD_DIE_SIZE   ?=
ILD_SYNTH_TRIES  ?=
ILD_KEEP_PORT_BUFFERS ?=
ifneq ($(ILD_CLK_PERIOD),)
export ILD_CLK_PERIOD
endif
ifneq ($(ILD_DIE_SIZE),)
export ILD_DIE_SIZE
endif
ifneq ($(ILD_SYNTH_TRIES),)
export ILD_SYNTH_TRIES
endif
ifneq ($(ILD_KEEP_PORT_BUFFERS),)
export ILD_KEEP_PORT_BUFFERS
endif

# Timing settings of the stages from the tree on (flow/settings.tcl), off
# or at the releases' values when unset:
#   ILD_REREAD_SDC      1 reads the constraints again after each extraction
#   ILD_HOLD_BY_CORNER  1 repairs hold once more after cts, grt, drt and
#                       eco, in a session of each corner alone
#   ILD_HOLD_MARGINS    hold margins in ps of cts, grt, drt and eco
#                       (12 12 8 16)
ILD_REREAD_SDC     ?=
ILD_HOLD_BY_CORNER ?=
ILD_HOLD_MARGINS   ?=
ifneq ($(ILD_REREAD_SDC),)
export ILD_REREAD_SDC
endif
ifneq ($(ILD_HOLD_BY_CORNER),)
export ILD_HOLD_BY_CORNER
endif
ifneq ($(filter-out 0 1,$(ILD_HOLD_BY_CORNER)),)
$(error ILD_HOLD_BY_CORNER must be 0 or 1, not '$(ILD_HOLD_BY_CORNER)')
endif
ifneq ($(ILD_HOLD_MARGINS),)
export ILD_HOLD_MARGINS
endif

# Release 2.1's spare cells: with ILD_SPARES=1 a spare stage (flow/spares.tcl)
# stands between the scan stitch and legalization, started from the stitched
# database SPARE_START, and SYNTH_BUILD names the build that holds the
# synthesized netlist, its stages and the RTL copy. Unset, legalization
# starts from the build's own stitched database as before.
ILD_SPARES  ?=
SPARE_START ?= $(BUILD)/scan_stitch.odb
# Clusters that the spare check expects: release 2.1's 53, unless a release
# gives its own
SPARE_CLUSTERS ?= 53
export SPARE_CLUSTERS
SYNTH_BUILD ?= $(BUILD)
ifneq ($(filter-out 0 1,$(ILD_SPARES)),)
$(error ILD_SPARES must be 0 or 1, not '$(ILD_SPARES)')
endif
ifeq ($(ILD_SPARES),1)
export ILD_SPARES
legalize_start := $(BUILD)/spares.odb
else
legalize_start := $(BUILD)/scan_stitch.odb
endif

.PHONY: all synth rules floorplan pdn scan_swap place scan_stitch spares legalize timing netlist \
        cts grt drt eco finish gds views \
        restart check check-fails equivalence equivalence-placed early paths ci-flow clean-flow FORCE
.SECONDEXPANSION:
.SECONDARY:

all: gds views netlist $(if $(filter 1,$(ILD_SPARES)),$(BUILD)/spares.txt)

# =============================================================================
# Stage inputs
# =============================================================================

# The constraints' inputs: the file and the settings that it reads. The
# settings file is rewritten only when a setting changes.
SDC_IN := $(SDC) $(BUILD)/settings.txt
$(BUILD)/settings.txt: FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$.new; printf 'ILD_CLK_PERIOD=%s\nILD_DIE_SIZE=%s\nILD_SYNTH_TRIES=%s\nILD_KEEP_PORT_BUFFERS=%s\nILD_REREAD_SDC=%s\nILD_HOLD_BY_CORNER=%s\nILD_HOLD_MARGINS=%s\n' \
	  '$(ILD_CLK_PERIOD)' '$(ILD_DIE_SIZE)' '$(ILD_SYNTH_TRIES)' '$(ILD_KEEP_PORT_BUFFERS)' '$(ILD_REREAD_SDC)' '$(ILD_HOLD_BY_CORNER)' '$(ILD_HOLD_MARGINS)' > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

# A stage is redone when the contents of its inputs change: each stage's
# stamp holds their sums and is rewritten only when a sum differs. Makes
# that run side by side (the checks' own sub-makes) look at the same stamps,
# so each writes its sums to a file of its own (by its shell's process id)
# before comparing.
synth_inputs       := tools/synth.tcl $(SDC_IN) $(RTL)
rules_inputs       := flow/derive_rules.tcl $(LEF_FILES) $(PLATFORM_DIR)/openRoad/make_tracks.tcl
floorplan_inputs   := flow/floorplan.tcl flow/libraries.tcl $(SDC_IN) $(BUILD)/synth.v $(RULES)/tracks.tcl \
                      $(PLATFORM_DIR)/openRoad/make_tracks.tcl
pdn_inputs         := flow/pdn.tcl flow/libraries.tcl $(BUILD)/floorplan.odb $(RULES)/tracks.tcl
scan_swap_inputs   := flow/scan_swap.tcl flow/libraries.tcl $(BUILD)/pdn.odb
place_inputs       := flow/place.tcl flow/libraries.tcl $(SDC_IN) $(BUILD)/scan_swap.odb $(RULES)/padding.tcl $(RULES)/layers.tcl
scan_stitch_inputs := flow/scan_stitch.tcl flow/libraries.tcl $(BUILD)/place.odb
spares_inputs      := flow/spares.tcl flow/libraries.tcl $(SPARE_START)
legalize_inputs    := flow/legalize.tcl flow/libraries.tcl $(SDC_IN) $(legalize_start) $(RULES)/padding.tcl $(RULES)/layers.tcl
timing_inputs      := flow/timing.tcl flow/libraries.tcl $(SDC_IN) $(BUILD)/legalize.odb $(RULES)/layers.tcl
hold_inputs        := flow/hold_corner.tcl flow/settings.tcl tools/layout/extraction.tcl tools/layout/eco.tcl
cts_inputs         := flow/cts.tcl tools/layout/cts.tcl flow/corners.tcl $(hold_inputs) $(SDC_IN) $(BUILD)/legalize.odb \
                      $(RULES)/padding.tcl $(RULES)/layers.tcl
grt_inputs         := flow/grt.tcl flow/routed_session.tcl tools/layout/routing.tcl flow/corners.tcl flow/clock_trunks.tcl \
                      $(hold_inputs) $(SDC_IN) $(BUILD)/cts.odb $(RULES)/padding.tcl $(RULES)/layers.tcl
drt_inputs         := flow/drt.tcl tools/layout/drt.tcl \
                      flow/routed_session.tcl tools/layout/routing.tcl flow/corners.tcl flow/clock_trunks.tcl $(hold_inputs) \
                      $(SDC_IN) $(BUILD)/grt.odb $(RULES)/padding.tcl $(RULES)/layers.tcl
eco_inputs         := flow/eco.tcl \
                      flow/routed_session.tcl tools/layout/routing.tcl flow/corners.tcl flow/clock_trunks.tcl $(hold_inputs) \
                      $(SDC_IN) $(BUILD)/drt.odb $(RULES)/padding.tcl $(RULES)/layers.tcl
finish_inputs      := flow/finish.tcl tools/layout/finish.tcl flow/corners.tcl flow/settings.tcl $(SDC_IN) $(BUILD)/eco.odb \
                      $(RULES)/layers.tcl
netlist_inputs     := flow/netlist.tcl flow/libraries.tcl $(BUILD)/final.odb
gds_inputs         := scripts/gds_merge.py $(BUILD)/final.def
views_inputs       := flow/views.tcl flow/libraries.tcl $(SDC_IN) $(BUILD)/final.odb $(BUILD)/final.spef \
                      $(RULES)/tracks.tcl

# Static pattern rules: an implicit rule may serve only once in a chain, and
# each stage's stamp leads through other stamps.
STAGES := synth floorplan pdn scan_swap place scan_stitch spares legalize timing cts grt drt eco finish \
          netlist gds views
ODB_STAGES := floorplan pdn scan_swap place scan_stitch legalize cts grt drt eco

$(foreach stage,$(STAGES),$(BUILD)/$(stage).stamp): $(BUILD)/%.stamp: $$($$*_inputs) FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$.new; sha256sum $($*_inputs) > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(RULES)/rules.stamp: $(RULES)/%.stamp: $$($$*_inputs) FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$.new; sha256sum $($*_inputs) > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

# =============================================================================
# Stages
# =============================================================================

# Synthesis reads a copy of the RTL, which the equivalence check reads too,
# so that both see the same text while the sources change.
synth: $(BUILD)/synth.v
$(BUILD)/synth.v: $(BUILD)/synth.stamp
	rm -rf $(BUILD)/synth_stages $(BUILD)/rtl
	mkdir -p $(BUILD)/rtl
	cp $(RTL) $(BUILD)/rtl/
	ILD_MODE=func $(call synthesize,$(BUILD),$(addprefix $(BUILD)/rtl/,$(notdir $(RTL))))

rules: $(RULES)/tracks.tcl
$(RULES)/padding.tcl $(RULES)/layers.tcl: $(RULES)/tracks.tcl
$(RULES)/tracks.tcl: $(RULES)/rules.stamp
	$(call layout,flow/derive_rules.tcl,$(RULES)/derive_rules.log)

$(ODB_STAGES) spares: %: $(BUILD)/%.odb
# From the tree on, the stages time both modes at once: scan enable is left
# free, so that hold repair covers the shift paths too. The mode is given on
# each command line, because a target's own variables would also reach the
# stages that make builds for it, synthesis among them.
stage_mode = $(if $(filter cts grt drt eco finish,$1),layout,func)

$(foreach stage,$(ODB_STAGES),$(BUILD)/$(stage).odb): $(BUILD)/%.odb: $(BUILD)/%.stamp
	ILD_MODE=$(call stage_mode,$*) $(call layout,flow/$*.tcl,$(BUILD)/$*.log)
	$(if $(and $(filter 1,$(ILD_HOLD_BY_CORNER)),$(filter $(HOLD_STAGES),$*)),$(call hold_by_corner,$*))

# The spare stage starts from SPARE_START and takes its build's scan chain
# list along
$(BUILD)/spares.odb: $(BUILD)/spares.stamp
	SPARE_START=$(abspath $(SPARE_START)) $(call layout,flow/spares.tcl,$(BUILD)/spares.log)
	cmp -s $(dir $(SPARE_START))scan_chains.txt $(BUILD)/scan_chains.txt \
	  || cp $(dir $(SPARE_START))scan_chains.txt $(BUILD)/scan_chains.txt
	grep '^spares:' $(BUILD)/spares.log

# The spare list (instance, kind, cluster, place) from the final database
$(BUILD)/spares.txt: $(BUILD)/final.odb flow/spare_list.tcl
	$(call layout,flow/spare_list.tcl,$(BUILD)/spare_list.log)
	tail -n 1 $(BUILD)/spare_list.log

# With ILD_HOLD_BY_CORNER, the stages that repair hold repair it once more
# in a session of each corner alone, as sign-off times it, the fast corner
# last. The sessions work on STAGE_hold.odb, which becomes the stage's
# database only once both have passed.
HOLD_STAGES  := cts grt drt eco
HOLD_CORNERS := SS FF

# $(call hold_by_corner,STAGE)
define hold_by_corner
	mv $(BUILD)/$1.odb $(BUILD)/$1_hold.odb
	$(foreach corner,$(HOLD_CORNERS),ILD_MODE=layout HOLD_STAGE=$1 HOLD_CORNER=$(corner) \
	  $(LAYOUT_TOOL) -threads $(THREADS) -exit -no_splash flow/hold_corner.tcl > $(BUILD)/$1_hold_$(corner).log 2>&1 \
	  || { tail -30 $(BUILD)/$1_hold_$(corner).log; exit 1; }; \
	  ! grep -E '$(SDC_UNMATCHED)' $(BUILD)/$1_hold_$(corner).log || exit 1; \
	  grep -E '^(before|after), ' $(BUILD)/$1_hold_$(corner).log; )
	mv $(BUILD)/$1_hold.odb $(BUILD)/$1.odb
endef

finish: $(BUILD)/final.odb
$(BUILD)/final.def $(BUILD)/final.spef: $(BUILD)/final.odb
$(BUILD)/final.odb: $(BUILD)/finish.stamp
	ILD_MODE=$(call stage_mode,finish) $(call layout,flow/finish.tcl,$(BUILD)/finish.log)
	grep -E '^(wiring faults|tns|wns|worst)' $(BUILD)/finish.log

# GDS: the routed DEF with the kit's cell layouts; the SRAMs stay black boxes
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS     := $(foreach flavor,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)

gds: $(BUILD)/final.gds
$(BUILD)/final.gds: $(BUILD)/gds.stamp
	klayout -zz -rd tech=$(KLAYOUT_TECH) -rd lefs="$(LEF_FILES)" -rd cells="$(CELL_GDS)" \
	  -rd allow_empty='fakeram7_.*' -rd top=ild -rd def_in=$(BUILD)/final.def -rd gds_out=$@ \
	  -r scripts/gds_merge.py > $(BUILD)/gds.log 2>&1 || { tail -20 $(BUILD)/gds.log; exit 1; }
	tail -1 $(BUILD)/gds.log

# Hand-off views: each corner's timing view in a session of its own, the
# abstract and func constraints with the SS view, the shift constraints in
# a session of that mode, and the scan chain list
VIEW_CORNERS := SS TT FF
views: $(foreach corner,$(VIEW_CORNERS),$(BUILD)/views/ild_$(shell echo $(corner) | tr A-Z a-z).lib) \
       $(BUILD)/views/ild_shift.sdc $(BUILD)/views/scan_chains.txt
$(BUILD)/views/ild_%.lib: $(BUILD)/views.stamp
	mkdir -p $(@D)
	VIEW_CORNER=$(shell echo $* | tr a-z A-Z) ILD_MODE=func ILD_VIEWS=1 \
	  $(LAYOUT_TOOL) -threads $(THREADS) -exit -no_splash flow/views.tcl > $(@D)/views_$*.log 2>&1 \
	  || { tail -20 $(@D)/views_$*.log; exit 1; }
$(BUILD)/views/ild_shift.sdc: $(BUILD)/views.stamp
	mkdir -p $(@D)
	VIEW_CORNER=SS ILD_MODE=shift ILD_VIEWS=1 \
	  $(LAYOUT_TOOL) -threads $(THREADS) -exit -no_splash flow/views.tcl > $(@D)/views_shift.log 2>&1 \
	  || { tail -20 $(@D)/views_shift.log; exit 1; }
$(BUILD)/views/scan_chains.txt: $(BUILD)/final.odb
	mkdir -p $(@D)
	cp $(BUILD)/scan_chains.txt $@

timing: $(BUILD)/timing.rpt
$(BUILD)/timing.rpt: $(BUILD)/timing.stamp
	$(call layout,flow/timing.tcl,$(BUILD)/timing.log)
	grep -E '^(tns|wns|cells|drop)' $@
	grep -A12 'GRT-0096' $(BUILD)/timing.log | grep '^Total'

netlist: $(BUILD)/final.v
$(BUILD)/final.v: $(BUILD)/netlist.stamp
	$(call layout,flow/netlist.tcl,$(BUILD)/netlist.log)

# make restart STAGE=place redoes that stage and every one after it
restart:
	rm -f $(BUILD)/$(STAGE).stamp
	$(MAKE) all

# =============================================================================
# Checks
# =============================================================================

check: $(BUILD)/legalize.odb
	$(call layout,scripts/check_floorplan.tcl,$(BUILD)/check.log)
	grep -E '^(PASS|FAIL|INFO)' $(BUILD)/check.log

# The check must reject a layout with an SRAM turned by 180 degrees, the
# placed layout with two bits of fetch_addr swapped, and the placed layout
# without the list of known misses, whose die misses 1.5:1
check-fails: $(RULES)/tracks.tcl $(BUILD)/legalize.odb
	mkdir -p $(BUILD)/bad_case
	if CHECK_PENDING=/dev/null $(LAYOUT_TOOL) -threads $(THREADS) -exit -no_splash scripts/check_floorplan.tcl \
	    > $(BUILD)/bad_case/check_unlisted.log 2>&1; then \
	  echo "check_floorplan passed a die that misses 1.5:1"; exit 1; \
	fi
	grep -x 'FAIL outline: die .* um, width over height [0-9.]* (1.5, long axis east-west)' \
	  $(BUILD)/bad_case/check_unlisted.log
	{ cat tb/pending; echo 'check_floorplan:constraints  check_setup clean'; } > $(BUILD)/bad_case/pending_met
	if CHECK_PENDING=$(abspath $(BUILD)/bad_case/pending_met) $(LAYOUT_TOOL) -threads $(THREADS) -exit -no_splash \
	    scripts/check_floorplan.tcl > $(BUILD)/bad_case/check_listed_met.log 2>&1; then \
	  echo "check_floorplan passed a listed verdict that is met"; exit 1; \
	fi
	grep -x 'FAIL constraints: .*; met, but listed in tb/pending' $(BUILD)/bad_case/check_listed_met.log
	if CHECK_DEF=$(abspath tests/cases/macro_r180.def) $(LAYOUT_TOOL) -threads $(THREADS) -exit -no_splash \
	    scripts/check_floorplan.tcl > $(BUILD)/bad_case/check.log 2>&1; then \
	  echo "check_floorplan passed a bad layout"; exit 1; \
	fi
	grep 'FAIL macro orientation' $(BUILD)/bad_case/check.log
	sed -f tests/cases/pin_swap.sed $(BUILD)/legalize.def > $(BUILD)/bad_case/pin_swap.def
	if CHECK_DEF=$(abspath $(BUILD)/bad_case/pin_swap.def) $(LAYOUT_TOOL) -threads $(THREADS) -exit -no_splash \
	    scripts/check_floorplan.tcl > $(BUILD)/bad_case/check_pin_swap.log 2>&1; then \
	  echo "check_floorplan passed swapped pins"; exit 1; \
	fi
	grep 'FAIL pin order' $(BUILD)/bad_case/check_pin_swap.log

equivalence: $(BUILD)/final.v $(SYNTH_BUILD)/synth.v
	rm -rf $(BUILD)/equivalence && mkdir -p $(BUILD)/equivalence/in
	$(call reference,$(BUILD)/equivalence/in/ref.v,$(wildcard $(SYNTH_BUILD)/rtl/*.sv),$(LIB_FILES))
	cp $(BUILD)/equivalence_netlist.v $(BUILD)/equivalence/in/netlist.v
	cp -r $(SYNTH_BUILD)/synth_stages $(BUILD)/equivalence/in/stages
	$(call job,$(BUILD)/equivalence,$(LIB_FILES))
	$(call equivalence,$(BUILD)/equivalence)

# The placed netlist against the RTL, as CI runs it. EQUIVALENCE_RTL may
# name other RTL to compare with, in EQUIVALENCE_JOB.
EQUIVALENCE_RTL ?= $(wildcard $(SYNTH_BUILD)/rtl/*.sv)
EQUIVALENCE_JOB ?= $(BUILD)/equivalence_placed
$(BUILD)/legalize_equivalence_netlist.v: $(BUILD)/legalize.odb flow/netlist.tcl flow/libraries.tcl
	NETLIST_STAGE=legalize $(call layout,flow/netlist.tcl,$(BUILD)/netlist_legalize.log)
equivalence-placed: $(BUILD)/legalize_equivalence_netlist.v $(SYNTH_BUILD)/synth.v
	rm -rf $(EQUIVALENCE_JOB) && mkdir -p $(EQUIVALENCE_JOB)/in
	$(call reference,$(EQUIVALENCE_JOB)/in/ref.v,$(EQUIVALENCE_RTL),$(LIB_FILES))
	cp $(BUILD)/legalize_equivalence_netlist.v $(EQUIVALENCE_JOB)/in/netlist.v
	cp -r $(SYNTH_BUILD)/synth_stages $(EQUIVALENCE_JOB)/in/stages
	$(call job,$(EQUIVALENCE_JOB),$(LIB_FILES))
	$(call equivalence,$(EQUIVALENCE_JOB))

EARLY_CONFIG ?= signoff/ild.toml
early: $(BUILD)/legalize.odb
	signoff run $(EARLY_CONFIG) --early $(BUILD)/legalize.def -j $(THREADS)

# Worst setup paths at SS by group, from the routed design's parasitics
paths: $(BUILD)/final.odb $(BUILD)/final.spef
	ILD_MODE=func PATHS_STAGE=final $(call layout,scripts/report_paths.tcl,$(BUILD)/paths.log)
	cat $(BUILD)/paths_final.rpt

ci-flow: legalize check check-fails equivalence early check-routed check-routed-fails scan-checks

clean-flow:
	rm -rf $(BUILD) $(RULES)

# =============================================================================
# Routed design checks
# =============================================================================

# The three manufacturability rules, flavors and utilization, and the clock
# tree, each on the routed design
check-rules: $(BUILD)/final.def $(RULES)/tracks.tcl
	$(call layout,scripts/check_layout_rules.tcl,$(BUILD)/check_layout_rules.log)
	grep -E '^(PASS|FAIL)' $(BUILD)/check_layout_rules.log

check-cells: $(BUILD)/final.def $(SYNTH_BUILD)/synth.v
	CHECK_NETLIST=$(abspath $(SYNTH_BUILD)/synth.v) $(call layout,scripts/check_cells.tcl,$(BUILD)/check_cells.log)
	grep -E '^(PASS|FAIL)' $(BUILD)/check_cells.log

check-clock: $(BUILD)/final.def $(BUILD)/final.spef
	$(call layout,scripts/check_clock_tree.tcl,$(BUILD)/check_clock_tree.log)
	grep -E '^(PASS|FAIL|INFO)' $(BUILD)/check_clock_tree.log

# The abstract leaves the reserved M7 tracks open and covers the routed M7
# shapes; the other layers are closed
check-abstract: $(BUILD)/final.def $(BUILD)/views/ild_ss.lib $(RULES)/tracks.tcl
	$(call layout,scripts/check_abstract.tcl,$(BUILD)/check_abstract.log)
	grep -E '^(PASS|FAIL)' $(BUILD)/check_abstract.log

# Every hand-off view against the routed layout and the final netlist
VIEW_FILES = --def $(BUILD)/final.def --lef $(BUILD)/views/ild.lef --netlist $(BUILD)/final.v \
  --liberty $(foreach corner,ss tt ff,$(BUILD)/views/ild_$(corner).lib) \
  --sdc-func $(BUILD)/views/ild_func.sdc --sdc-shift $(BUILD)/views/ild_shift.sdc \
  $(if $(ILD_CLK_PERIOD),--clk-period $(ILD_CLK_PERIOD))
check-views: views $(BUILD)/final.v
	python3 scripts/check_views.py $(VIEW_FILES) --chains $(BUILD)/views/scan_chains.txt \
	  > $(BUILD)/check_views.log 2>&1 || { cat $(BUILD)/check_views.log; exit 1; }
	cat $(BUILD)/check_views.log

check-routed: check-rules check-cells check-clock check-abstract check-views

# Each check must reject its bad case: a small routed layout that breaks the
# three rules, a register sixteen buffers behind another, and a copy of the
# placed DEF turned to SLVT with its upper rows removed
check-routed-fails: $(RULES)/tracks.tcl $(BUILD)/legalize.odb $(SYNTH_BUILD)/synth.v views $(BUILD)/final.v
	mkdir -p $(BUILD)/bad_case
	if CHECK_DEF=$(abspath tests/cases/rule_faults.def) $(LAYOUT_TOOL) -threads $(THREADS) -exit -no_splash \
	    scripts/check_layout_rules.tcl > $(BUILD)/bad_case/check_layout_rules.log 2>&1; then \
	  echo "check_layout_rules passed a bad layout"; exit 1; \
	fi
	grep '^FAIL clock trunks' $(BUILD)/bad_case/check_layout_rules.log
	grep '^FAIL reserved' $(BUILD)/bad_case/check_layout_rules.log
	grep '^FAIL padding' $(BUILD)/bad_case/check_layout_rules.log
	if CHECK_DEF=$(abspath tests/cases/clock_chain.def) CHECK_SDC=$(abspath tests/cases/clock_chain.sdc) \
	    $(LAYOUT_TOOL) -threads $(THREADS) -exit -no_splash \
	    scripts/check_clock_tree.tcl > $(BUILD)/bad_case/check_clock_tree.log 2>&1; then \
	  echo "check_clock_tree passed a bad tree"; exit 1; \
	fi
	grep '^FAIL clk skew' $(BUILD)/bad_case/check_clock_tree.log
	grep '^FAIL clk insertion delay' $(BUILD)/bad_case/check_clock_tree.log
	sed -E -e 's/^(    - [^ ]+ [A-Za-z0-9]+_ASAP7_75t_)[LR] /\1SL /' -e '/^ROW ROW_(2[4-9][0-9]|[3-9][0-9][0-9])_/d' \
	  $(BUILD)/legalize.def > $(BUILD)/bad_case/cells.def
	if CHECK_DEF=$(abspath $(BUILD)/bad_case/cells.def) CHECK_NETLIST=$(abspath $(SYNTH_BUILD)/synth.v) \
	    $(LAYOUT_TOOL) -threads $(THREADS) -exit -no_splash \
	    scripts/check_cells.tcl > $(BUILD)/bad_case/check_cells.log 2>&1; then \
	  echo "check_cells passed a bad layout"; exit 1; \
	fi
	grep '^FAIL SLVT share' $(BUILD)/bad_case/check_cells.log
	if CHECK_PENDING=/dev/null CHECK_NETLIST=$(abspath $(SYNTH_BUILD)/synth.v) \
	    $(LAYOUT_TOOL) -threads $(THREADS) -exit -no_splash scripts/check_cells.tcl > $(BUILD)/bad_case/check_cells_unlisted.log 2>&1; then \
	  echo "check_cells passed a die that misses 1.5:1"; exit 1; \
	fi
	grep -x 'FAIL outline: die .* um, width over height [0-9.]* (1.5, long axis east-west)' \
	  $(BUILD)/bad_case/check_cells_unlisted.log
	grep '^FAIL starting utilization' $(BUILD)/bad_case/check_cells.log
	grep '^FAIL final utilization' $(BUILD)/bad_case/check_cells.log
	for edit in abstract_m7_closed abstract_m7_missing; do \
	  sed -f tests/cases/$$edit.sed $(BUILD)/views/ild.lef > $(BUILD)/bad_case/$$edit.lef || exit 1; \
	  if CHECK_LEF=$(abspath $(BUILD)/bad_case/$$edit.lef) $(LAYOUT_TOOL) -threads $(THREADS) -exit -no_splash \
	      scripts/check_abstract.tcl > $(BUILD)/bad_case/$$edit.log 2>&1; then \
	    echo "check_abstract passed the abstract of $$edit"; exit 1; \
	  fi; \
	done
	grep '^FAIL reserved M7 tracks open' $(BUILD)/bad_case/abstract_m7_closed.log
	grep '^FAIL M7 layout inside the abstract' $(BUILD)/bad_case/abstract_m7_missing.log
	sed -f tests/cases/views_pin_missing.sed $(BUILD)/views/ild.lef > $(BUILD)/bad_case/views_pin_missing.lef
	sed -f tests/cases/views_chain_missing.sed $(BUILD)/views/scan_chains.txt > $(BUILD)/bad_case/scan_chains.txt
	if python3 scripts/check_views.py $(VIEW_FILES) --lef $(BUILD)/bad_case/views_pin_missing.lef \
	    --chains $(BUILD)/bad_case/scan_chains.txt > $(BUILD)/bad_case/check_views.log 2>&1; then \
	  echo "check_views passed a bad abstract and chain list"; exit 1; \
	fi
	grep '^FAIL abstract pins' $(BUILD)/bad_case/check_views.log
	grep '^FAIL scan chains' $(BUILD)/bad_case/check_views.log

.PHONY: check-rules check-cells check-clock check-abstract check-views check-routed check-routed-fails

# Release 2.1's spare cells against the specification: on the routed
# database, or on the legalized one (check-spares-placed)
check-spares: $(BUILD)/final.odb
	$(call layout,scripts/check_spares.tcl,$(BUILD)/check_spares.log)
	grep -E '^(PASS|FAIL)' $(BUILD)/check_spares.log

check-spares-placed: $(BUILD)/legalize.odb
	CHECK_ODB=$(abspath $(BUILD)/legalize.odb) $(call layout,scripts/check_spares.tcl,$(BUILD)/check_spares_placed.log)
	grep -E '^(PASS|FAIL)' $(BUILD)/check_spares_placed.log

# The spare check must reject the legalized database with a spare input
# untied, a spare flop's clock open and a cluster removed, and the floorplan
# check's chain count
# the placed layout with a spare flop renamed into a scan flop
check-spares-fails: $(BUILD)/legalize.odb
	mkdir -p $(BUILD)/bad_case
	for edit in spare_untied spare_clock_open spare_cluster_removed; do \
	  BAD_IN=$(abspath $(BUILD)/legalize.odb) BAD_OUT=$(abspath $(BUILD)/bad_case/$$edit.odb) \
	    $(LAYOUT_TOOL) -threads $(THREADS) -exit -no_splash tests/cases/$$edit.tcl \
	    > $(BUILD)/bad_case/$$edit.edit.log 2>&1 || { tail -20 $(BUILD)/bad_case/$$edit.edit.log; exit 1; }; \
	  if CHECK_ODB=$(abspath $(BUILD)/bad_case/$$edit.odb) $(LAYOUT_TOOL) -threads $(THREADS) -exit -no_splash \
	      scripts/check_spares.tcl > $(BUILD)/bad_case/$$edit.log 2>&1; then \
	    echo "check_spares passed the database of $$edit"; exit 1; \
	  fi; \
	done
	grep '^FAIL spare ties' $(BUILD)/bad_case/spare_untied.log
	grep '^FAIL spare flops' $(BUILD)/bad_case/spare_clock_open.log
	grep '^FAIL spare count' $(BUILD)/bad_case/spare_cluster_removed.log
	sed -f tests/cases/spare_flop_renamed.sed $(BUILD)/legalize.def > $(BUILD)/bad_case/spare_flop_renamed.def
	if CHECK_DEF=$(abspath $(BUILD)/bad_case/spare_flop_renamed.def) $(LAYOUT_TOOL) -threads $(THREADS) -exit -no_splash \
	    scripts/check_floorplan.tcl > $(BUILD)/bad_case/check_spare_flop_renamed.log 2>&1; then \
	  echo "check_floorplan passed a spare flop renamed into a scan flop"; exit 1; \
	fi
	grep '^FAIL scan chains' $(BUILD)/bad_case/check_spare_flop_renamed.log

# The views check's chain count must reject the final netlist with a spare
# flop renamed into a scan flop
check-spares-routed-fails: views $(BUILD)/final.v
	mkdir -p $(BUILD)/bad_case
	sed -f tests/cases/spare_flop_renamed.sed $(BUILD)/final.v > $(BUILD)/bad_case/spare_flop_renamed.v
	if python3 scripts/check_views.py $(VIEW_FILES) --netlist $(BUILD)/bad_case/spare_flop_renamed.v \
	    --chains $(BUILD)/views/scan_chains.txt > $(BUILD)/bad_case/check_views_spare.log 2>&1; then \
	  echo "check_views passed a spare flop renamed into a scan flop"; exit 1; \
	fi
	grep '^FAIL scan chains' $(BUILD)/bad_case/check_views_spare.log

.PHONY: check-spares check-spares-placed check-spares-fails check-spares-routed-fails

# =============================================================================
# Simulation and sign-off
# =============================================================================

include tools/sim.mk
include tools/scan.mk

SIGNOFF_CONFIG := signoff/ild.toml

# Lock, design rules, every bench run, coverage and the mutants, on the
# sources alone
ci-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/ci-bench

# What CI runs on every landing: six jobs side by side, each in a make of
# its own with its own build and sign-off folders and thread count, 15
# threads in all on the machine's 15 cores
#                    threads  targets
CI_JOB_bench       := 3       ci-bench
CI_JOB_eco         := 1       ci-eco-bench ci-rec-design fix-inside-fails
CI_JOB_flow        := 4       ci-flow
CI_JOB_fix-bench   := 3       ci-fix-bench
CI_JOB_fix-flow    := 3       ci-fix-flow
CI_JOB_fix-inside  := 1       fix-inside
CI_JOBS            := bench eco flow fix-bench fix-flow fix-inside
CI_LOGS            := build/ci

# Every make that looks at a stamp rewrites it, so two jobs that read the
# same sources or rules would collide there. These are made first, and the
# jobs then take them as they stand (make -o).
CI_SHARED = $(ECO_BUILD)/sources.done $(GRADE_BUILD)/sources.done $(FIX_BUILD)/sources.done $(RULES)/tracks.tcl

ci: $$(CI_SHARED)
	@rm -rf $(CI_LOGS) && mkdir -p $(CI_LOGS)
	$(MAKE) --no-print-directory -k -O -j $(words $(CI_JOBS)) $(addprefix ci-job-,$(CI_JOBS))

# A job's make runs one stage at a time (-j 1), so that the job keeps to its
# threads. Its log is printed whole when it ends.
ci-job-%:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j 1 $(foreach file,$(CI_SHARED),-o $(file)) \
	  THREADS=$(firstword $(CI_JOB_$*)) $(wordlist 2,$(words $(CI_JOB_$*)),$(CI_JOB_$*)) \
	  > $(CI_LOGS)/$*.log 2>&1; \
	echo "$$? $$(( $$(date +%s) - start ))" > $(CI_LOGS)/$*.status
	@cat $(CI_LOGS)/$*.log; read status seconds < $(CI_LOGS)/$*.status; \
	echo "ci job $*: exit $$status after $$seconds s on $(firstword $(CI_JOB_$*)) threads"; \
	exit $$status

# The current release from the sources: release 2.1's layout, which release
# 2.2's frozen check and abstract compare read, then release 2.2's layout to
# the GDS and the views, its project checks and a whole sign-off run of it.
# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves
# the figures.
SIGNOFF_JOBS ?= 4
ECO_SIGNOFF_CONFIG := signoff/ild_eco.toml
REC_SIGNOFF_CONFIG := signoff/ild_rec.toml
signoff:
	$(MAKE) spare-all
	$(MAKE) fix-all
	$(MAKE) fix-checks
	$(call signoff_runs,$(FIX_SIGNOFF_CONFIG):ild-2.2)

# $(call signoff_runs,CONFIG:NAME ...): sign-off runs side by side, each in
# build/signoff/NAME with its log in build/signoff-NAME.log; each is waited
# for by its process id, and any failing fails the round
define signoff_runs
	pids=""; for run in $1; do \
	  signoff run $${run%%:*} -j $(SIGNOFF_JOBS) --out build/signoff/$${run##*:} $(SIGNOFF_ARGS) \
	    > build/signoff-$${run##*:}.log 2>&1 & pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for run in $1; do tail -n 3 build/signoff-$${run##*:}.log; done; exit $$status
endef

.PHONY: ci ci-bench ci-eco-bench ci-rec-design signoff

# Small pictures for the README: the routed layout's cells coloured by unit,
# with each unit's cell count and 90% box in $(BUILD)/units.txt, and the
# placed and routed layouts
PYTHON_EXE ?= python3
picture: $(BUILD)/legalize.def $(BUILD)/final.def
	mkdir -p doc/images
	$(PYTHON_EXE) scripts/unit_picture.py --def $(BUILD)/final.def --lef $(LEF_FILES) \
	  --png doc/images/ild_units.png --table $(BUILD)/units.txt
	cat $(BUILD)/units.txt
	QT_QPA_PLATFORM=offscreen DEF=$(BUILD)/legalize.def PNG=$(abspath doc/images/ild_placed.png) PIXELS=600 \
	  openroad -no_init -exit scripts/layout_picture.tcl > $(BUILD)/picture.log 2>&1
	QT_QPA_PLATFORM=offscreen DEF=$(BUILD)/final.def PNG=$(abspath doc/images/ild_routed.png) PIXELS=900 \
	  openroad -no_init -exit scripts/layout_picture.tcl > $(BUILD)/picture_routed.log 2>&1

.PHONY: picture

# =============================================================================
# Release 1.1: functional ECO on the released layout
# =============================================================================

# The patch in eco/ changes a copy of the sources; the ECO's stages edit
# the released routed database, and its outputs stand beside the base
# flow's in ECO_BUILD under the same names.
ECO_BUILD   := build/eco
ECO_SOURCES := $(ECO_BUILD)/src
ECO_PATCH   := eco/ild_1.1.patch
ECO_DIR     := $(abspath $(ECO_BUILD))
ECO_LIBS    := $(LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x34.lib

eco_sources_inputs := $(ECO_PATCH) eco/design_json.py design.json $(RTL) $(wildcard model/*.sv tb/*.sv tb/*.svh tests/cases/*)
eco_synth_inputs   := tools/synth.tcl $(SDC) $(ECO_BUILD)/sources.done
eco_find_inputs    := eco/rectify.py $(BUILD)/final.v $(ECO_BUILD)/sources.done
eco_patch_inputs   := eco/patch.tcl flow/routed_session.tcl flow/settings.tcl tools/layout/routing.tcl flow/corners.tcl \
                      flow/clock_trunks.tcl $(SDC) $(BUILD)/final.odb $(ECO_BUILD)/edits.tcl \
                      $(RULES)/padding.tcl $(RULES)/layers.tcl
eco_route_inputs   := eco/route.tcl flow/routed_session.tcl flow/settings.tcl tools/layout/routing.tcl flow/corners.tcl \
                      flow/clock_trunks.tcl $(SDC) $(ECO_BUILD)/patch.odb $(RULES)/padding.tcl $(RULES)/layers.tcl
eco_repair_inputs  := eco/repair.tcl tools/layout/eco.tcl tools/layout/extraction.tcl flow/routed_session.tcl flow/settings.tcl \
                      tools/layout/routing.tcl flow/corners.tcl flow/clock_trunks.tcl $(SDC) $(ECO_BUILD)/route.odb \
                      $(RULES)/padding.tcl $(RULES)/layers.tcl
eco_finish_inputs  := flow/finish.tcl tools/layout/finish.tcl flow/corners.tcl flow/settings.tcl $(SDC) $(ECO_BUILD)/eco.odb \
                      $(RULES)/layers.tcl
eco_netlist_inputs := flow/netlist.tcl flow/libraries.tcl $(ECO_BUILD)/final.odb
eco_gds_inputs     := scripts/gds_merge.py $(ECO_BUILD)/final.def
eco_views_inputs   := flow/views.tcl flow/libraries.tcl $(SDC) $(ECO_BUILD)/final.odb $(ECO_BUILD)/final.spef \
                      $(RULES)/tracks.tcl

ECO_STAGES := sources synth find patch route repair finish netlist gds views

$(foreach stage,$(ECO_STAGES),$(ECO_BUILD)/$(stage).stamp): $(ECO_BUILD)/%.stamp: $$(eco_$$*_inputs) FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$.new; sha256sum $(eco_$*_inputs) > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

# Patched copy of the sources, and its design description for sign-off
$(ECO_BUILD)/sources.done: $(ECO_BUILD)/sources.stamp
	rm -rf $(ECO_SOURCES) && mkdir -p $(ECO_SOURCES)
	cp -r rtl model tb tests design.json $(ECO_SOURCES)/
	patch -p1 -s -d $(ECO_SOURCES) < $(ECO_PATCH)
	python3 eco/design_json.py $(ECO_SOURCES)/design.json $(ECO_SOURCES) $(ECO_BUILD)/design.json
	cd $(ECO_SOURCES) && find . -type f | sort | xargs sha256sum > $(ECO_DIR)/sources.done

# Synthesis of the patched RTL with the release's settings: the reference
# for equivalence, not the layout's netlist
eco-synth: $(ECO_BUILD)/synth.v
$(ECO_BUILD)/synth.v: $(ECO_BUILD)/synth.stamp
	rm -rf $(ECO_BUILD)/synth_stages
	ILD_MODE=func $(call synthesize,$(ECO_BUILD),$$(ls $(ECO_SOURCES)/rtl/*.sv | sort))

# The nets that the change touches, found by simulation of the released
# netlist, and the gate edits
$(ECO_BUILD)/edits.tcl: $(ECO_BUILD)/find.stamp
	python3 eco/rectify.py --netlist $(BUILD)/final.v --rtl $(ECO_SOURCES)/rtl/ild_length_decode.sv \
	  --liberty $(ECO_LIBS) --edits $@ --report $(ECO_BUILD)/rectify.txt > $(ECO_BUILD)/find.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/find.log; exit 1; }
	tail -1 $(ECO_BUILD)/find.log

# Edit and place, detailed route, repair: one database after each
$(ECO_BUILD)/patch.odb: $(ECO_BUILD)/patch.stamp
	cp $(BUILD)/final.odb $(ECO_BUILD)/start.odb
	BUILD_DIR=$(ECO_DIR) ILD_MODE=layout $(call layout,eco/patch.tcl,$(ECO_BUILD)/patch.log)
	grep -E '^(new gates|touched nets)' $(ECO_BUILD)/patch.log
$(ECO_BUILD)/route.odb: $(ECO_BUILD)/route.stamp
	BUILD_DIR=$(ECO_DIR) ILD_MODE=layout $(call layout,eco/route.tcl,$(ECO_BUILD)/route.log)
$(ECO_BUILD)/eco.odb: $(ECO_BUILD)/repair.stamp
	BUILD_DIR=$(ECO_DIR) ILD_MODE=layout $(call layout,eco/repair.tcl,$(ECO_BUILD)/repair.log)
	grep -E '^(routed|round|resized|left)' $(ECO_BUILD)/repair.log

# Outputs as the base flow writes them
$(ECO_BUILD)/final.def $(ECO_BUILD)/final.spef: $(ECO_BUILD)/final.odb
$(ECO_BUILD)/final.odb: $(ECO_BUILD)/finish.stamp
	BUILD_DIR=$(ECO_DIR) ILD_MODE=layout $(call layout,flow/finish.tcl,$(ECO_BUILD)/finish.log)
	grep -E '^(wiring faults|tns|wns|worst)' $(ECO_BUILD)/finish.log
$(ECO_BUILD)/final.v: $(ECO_BUILD)/netlist.stamp
	BUILD_DIR=$(ECO_DIR) $(call layout,flow/netlist.tcl,$(ECO_BUILD)/netlist.log)
$(ECO_BUILD)/final.gds: $(ECO_BUILD)/gds.stamp
	klayout -zz -rd tech=$(KLAYOUT_TECH) -rd lefs="$(LEF_FILES)" -rd cells="$(CELL_GDS)" \
	  -rd allow_empty='fakeram7_.*' -rd top=ild -rd def_in=$(ECO_BUILD)/final.def -rd gds_out=$@ \
	  -r scripts/gds_merge.py > $(ECO_BUILD)/gds.log 2>&1 || { tail -20 $(ECO_BUILD)/gds.log; exit 1; }
	tail -1 $(ECO_BUILD)/gds.log

ECO_VIEWS := $(foreach corner,ss tt ff,$(ECO_BUILD)/views/ild_$(corner).lib) \
             $(ECO_BUILD)/views/ild_shift.sdc $(ECO_BUILD)/views/scan_chains.txt
$(ECO_BUILD)/views/ild_%.lib: $(ECO_BUILD)/views.stamp
	mkdir -p $(@D)
	BUILD_DIR=$(ECO_DIR) VIEW_CORNER=$(shell echo $* | tr a-z A-Z) ILD_MODE=func ILD_VIEWS=1 \
	  $(LAYOUT_TOOL) -threads $(THREADS) -exit -no_splash flow/views.tcl > $(@D)/views_$*.log 2>&1 \
	  || { tail -20 $(@D)/views_$*.log; exit 1; }
$(ECO_BUILD)/views/ild_shift.sdc: $(ECO_BUILD)/views.stamp
	mkdir -p $(@D)
	BUILD_DIR=$(ECO_DIR) VIEW_CORNER=SS ILD_MODE=shift ILD_VIEWS=1 \
	  $(LAYOUT_TOOL) -threads $(THREADS) -exit -no_splash flow/views.tcl > $(@D)/views_shift.log 2>&1 \
	  || { tail -20 $(@D)/views_shift.log; exit 1; }

# The ECO adds no register, so the chains are the release's
$(ECO_BUILD)/views/scan_chains.txt: $(ECO_BUILD)/final.odb $(BUILD)/views/scan_chains.txt
	mkdir -p $(@D)
	cp $(BUILD)/views/scan_chains.txt $@

eco: $(ECO_BUILD)/final.gds $(ECO_BUILD)/final.v $(ECO_VIEWS) $(ECO_BUILD)/synth.v
eco-sources: $(ECO_BUILD)/sources.done

# The patched bench on the patched RTL, for CI
ci-eco-bench: $(ECO_BUILD)/sources.done
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench -j $(THREADS) --out build/signoff/ci-eco-bench

# Release 1.2's configuration, whose bench is release 1.1's
ci-rec-design: $(ECO_BUILD)/sources.done
	signoff run $(REC_SIGNOFF_CONFIG) --only lock,design -j $(THREADS) --out build/signoff/ci-rec-design

# The ECO's final netlist against the patched RTL
eco-equivalence: $(ECO_BUILD)/final.v $(ECO_BUILD)/synth.v
	rm -rf $(ECO_BUILD)/equivalence && mkdir -p $(ECO_BUILD)/equivalence/in
	$(call reference,$(ECO_BUILD)/equivalence/in/ref.v,$$(ls $(ECO_SOURCES)/rtl/*.sv | sort),$(LIB_FILES))
	cp $(ECO_BUILD)/equivalence_netlist.v $(ECO_BUILD)/equivalence/in/netlist.v
	cp -r $(ECO_BUILD)/synth_stages $(ECO_BUILD)/equivalence/in/stages
	$(call job,$(ECO_BUILD)/equivalence,$(LIB_FILES))
	$(call equivalence,$(ECO_BUILD)/equivalence)

# The routed design checks on the ECO's layout, and its abstract against
# the release's: same outline, same pins. The layout started from the
# release's synthesized netlist, so the utilization check counts from that.
ECO_VIEW_FILES = --def $(ECO_BUILD)/final.def --lef $(ECO_BUILD)/views/ild.lef --netlist $(ECO_BUILD)/final.v \
  --liberty $(foreach corner,ss tt ff,$(ECO_BUILD)/views/ild_$(corner).lib) \
  --sdc-func $(ECO_BUILD)/views/ild_func.sdc --sdc-shift $(ECO_BUILD)/views/ild_shift.sdc
eco-check-routed: eco $(RULES)/tracks.tcl
	BUILD_DIR=$(ECO_DIR) $(call layout,scripts/check_layout_rules.tcl,$(ECO_BUILD)/check_layout_rules.log)
	BUILD_DIR=$(ECO_DIR) CHECK_NETLIST=$(abspath $(BUILD)/synth.v) \
	  $(call layout,scripts/check_cells.tcl,$(ECO_BUILD)/check_cells.log)
	BUILD_DIR=$(ECO_DIR) $(call layout,scripts/check_clock_tree.tcl,$(ECO_BUILD)/check_clock_tree.log)
	BUILD_DIR=$(ECO_DIR) $(call layout,scripts/check_abstract.tcl,$(ECO_BUILD)/check_abstract.log)
	grep -hE '^(PASS|FAIL|INFO)' $(foreach check,layout_rules cells clock_tree abstract,$(ECO_BUILD)/check_$(check).log)
	python3 scripts/check_views.py $(ECO_VIEW_FILES) --chains $(ECO_BUILD)/views/scan_chains.txt \
	  > $(ECO_BUILD)/check_views.log 2>&1 || { cat $(ECO_BUILD)/check_views.log; exit 1; }
	cat $(ECO_BUILD)/check_views.log
	python3 scripts/compare_abstract.py $(BUILD)/views/ild.lef $(ECO_BUILD)/views/ild.lef \
	  > $(ECO_BUILD)/compare_abstract.log 2>&1 || { cat $(ECO_BUILD)/compare_abstract.log; exit 1; }
	cat $(ECO_BUILD)/compare_abstract.log

# The abstract comparison must reject a clk pin moved by one track
eco-check-fails: eco
	mkdir -p $(ECO_BUILD)/bad_case
	sed -f tests/cases/abstract_pin_moved.sed $(ECO_BUILD)/views/ild.lef > $(ECO_BUILD)/bad_case/ild.lef
	if python3 scripts/compare_abstract.py $(BUILD)/views/ild.lef $(ECO_BUILD)/bad_case/ild.lef \
	    > $(ECO_BUILD)/bad_case/compare_abstract.log 2>&1; then \
	  echo "compare_abstract passed a moved pin"; exit 1; \
	fi
	grep '^FAIL abstract pins' $(ECO_BUILD)/bad_case/compare_abstract.log

# Scan flush and four-state reset run on the ECO's netlist
eco-scan-checks: $(ECO_BUILD)/final.v
	$(MAKE) scan-flush reset-x-netlist SCAN_NETLIST=$(ECO_BUILD)/final.v SCAN_BUILD=$(ECO_BUILD)/scan

# Worst setup paths of the ECO's layout
eco-paths: $(ECO_BUILD)/final.odb $(ECO_BUILD)/final.spef
	BUILD_DIR=$(ECO_DIR) ILD_MODE=func PATHS_STAGE=final $(call layout,scripts/report_paths.tcl,$(ECO_BUILD)/paths.log)
	cat $(ECO_BUILD)/paths_final.rpt

# The ECO's routed cells by unit, its new gates marked
eco-picture: $(ECO_BUILD)/final.def
	mkdir -p doc/images
	$(PYTHON_EXE) scripts/unit_picture.py --def $(ECO_BUILD)/final.def --lef $(LEF_FILES) \
	  --png doc/images/ild_eco_units.png --table $(ECO_BUILD)/units.txt
	cat $(ECO_BUILD)/units.txt

.PHONY: eco eco-synth eco-sources eco-equivalence eco-check-routed eco-check-fails eco-scan-checks eco-paths \
        eco-picture

# =============================================================================
# Power
# =============================================================================

# The bench's workload run dumps the design's signals, and the register,
# SRAM output and input port activity of its steady passes is set on the
# routed layout in POWER_BUILD. Release 1.1 takes its patched sources
# (make eco-power).
POWER_BUILD   ?= build/ild
POWER_CORNER  ?= SS
POWER_DESIGN  ?= design.json
POWER_SOURCES ?= .
POWER_SIM     ?= build/power/$(notdir $(POWER_BUILD))
POWER_TOP     := power_dump
POWER_RUN     := $(POWER_SIM)/verilator/$(POWER_TOP)
power_corner  := $(shell echo $(POWER_CORNER) | tr A-Z a-z)

power_json = $(shell python3 -c "import json; d = json.load(open('$(POWER_DESIGN)')); $(1)")

POWER_PACKAGES := $(call power_json,print(' '.join(d['bench']['files'][:-1])))
POWER_RTL      := $(call power_json,print(' '.join(d['files'] + d['bench']['files'][-1:])))
POWER_INCLUDE  := $(call power_json,print(' '.join('-I' + i for i in d['inc'] + d['bench']['inc'])))
POWER_ARGS     := $(call power_json,print([a for a in d['bench']['plusargs'] if a.split()[0] == '+test=workload'][0]))
POWER_FILES    := $(POWER_PACKAGES) $(addprefix $(POWER_SOURCES)/,$(SIM_MODELS)) $(POWER_RTL) scripts/power_dump.sv

$(POWER_SIM)/files.f: $(POWER_DESIGN)
	@mkdir -p $(@D)
	printf '%s\n' $(POWER_FILES) > $@

$(POWER_RUN): $(POWER_SIM)/files.f $(POWER_FILES) $(wildcard $(POWER_SOURCES)/tb/*.svh $(POWER_SOURCES)/tests/cases/*.svh)
	verilator --binary --timing --trace --trace-max-width 4096 --trace-max-array 4096 -j $(THREADS) \
	  -Wno-fatal --timescale 1ns/1ps $(POWER_INCLUDE) --top-module $(POWER_TOP) \
	  -Mdir $(POWER_SIM)/verilator -o $(POWER_TOP) -f $(POWER_SIM)/files.f > $(POWER_SIM)/verilator.log 2>&1 \
	  || { tail -20 $(POWER_SIM)/verilator.log; exit 1; }

# The dump is kept only from a run that passes
$(POWER_SIM)/workload.vcd: $(POWER_RUN)
	$(POWER_RUN) $(POWER_ARGS) +period_ns=$(SIM_PERIOD) +dump=$@.new > $(POWER_SIM)/workload.log 2>&1 \
	  || { tail -20 $(POWER_SIM)/workload.log; exit 1; }
	grep -v '^- ' $(POWER_SIM)/workload.log | tail -1 | grep -qx 'BENCH PASS' \
	  || { tail -20 $(POWER_SIM)/workload.log; exit 1; }
	mv $@.new $@
	grep '^steady window' $(POWER_SIM)/workload.log

ACTIVITY_ARGS = --netlist $(POWER_BUILD)/final.v --design $(POWER_DESIGN) --scope $(POWER_TOP).bench.dut \
  --window $(POWER_TOP).steady --period $(SIM_PERIOD) --macro-output fakeram7_256x34/rd_out

$(POWER_SIM)/activity.tcl: $(POWER_SIM)/workload.vcd $(POWER_BUILD)/final.v scripts/activity.py
	python3 scripts/activity.py --vcd $< $(ACTIVITY_ARGS) --output $@ > $(POWER_SIM)/activity.log 2>&1 \
	  || { cat $(POWER_SIM)/activity.log; exit 1; }
	cat $(POWER_SIM)/activity.log

$(POWER_BUILD)/power_%.rpt: $(POWER_SIM)/activity.tcl $(POWER_BUILD)/final.odb $(POWER_BUILD)/final.spef \
                            scripts/power_report.tcl flow/libraries.tcl $(SDC)
	BUILD_DIR=$(abspath $(POWER_BUILD)) POWER_CORNER=$(shell echo $* | tr a-z A-Z) ILD_MODE=func \
	  POWER_ACTIVITY=$(abspath $<) POWER_REPORT=$(abspath $@) \
	  $(call layout,scripts/power_report.tcl,$(POWER_BUILD)/power_$*.log)

power-activity: $(POWER_SIM)/activity.tcl

power: $(POWER_BUILD)/power_$(power_corner).rpt
	cat $<

eco-power: $(ECO_BUILD)/sources.done
	$(MAKE) power POWER_BUILD=$(ECO_BUILD) POWER_DESIGN=$(ECO_BUILD)/design.json POWER_SOURCES=$(ECO_SOURCES)

# The activity must fail on a dump without the design's scope
power-fails: $(POWER_SIM)/workload.vcd $(POWER_BUILD)/final.v
	mkdir -p $(POWER_SIM)/bad_case
	sed 's/^\( *\$$scope module\) dut /\1 other /' $< > $(POWER_SIM)/bad_case/workload.vcd
	if python3 scripts/activity.py --vcd $(POWER_SIM)/bad_case/workload.vcd $(ACTIVITY_ARGS) \
	    --output $(POWER_SIM)/bad_case/activity.tcl > $(POWER_SIM)/bad_case/activity.log 2>&1; then \
	  echo "activity.py passed a dump without the design"; exit 1; \
	fi
	grep '^FAIL activity: no design scope' $(POWER_SIM)/bad_case/activity.log

# Release 1.2 has release 1.1's sources, so it takes that dump
rec-power: $(ECO_BUILD)/sources.done
	$(MAKE) power POWER_BUILD=$(REC_BUILD) POWER_DESIGN=$(ECO_BUILD)/design.json POWER_SOURCES=$(ECO_SOURCES) \
	  POWER_SIM=build/power/eco

.PHONY: power-activity power eco-power rec-power power-fails

# =============================================================================
# Release 1.2: power and area recovery on release 1.1's layout
# =============================================================================

# The recovery's stages edit release 1.1's routed database and write their
# outputs to REC_BUILD under the base flow's names. Its timing runs one
# corner and one mode a session, on its own extraction, as sign-off does.
REC_BUILD       := build/rec
REC_DIR         := $(abspath $(REC_BUILD))
REC_SCENARIOS   := func_SS func_TT func_FF shift_SS shift_TT shift_FF
TIMING_TOOL     := openroad
REC_SEQ_LIBS    := $(foreach flavor,LVT RVT SLVT,$(foreach corner,SS TT FF, \
                     $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(flavor)_$(corner)_nldm_220123.lib))

rec_env = BUILD_DIR=$(REC_DIR) REC_DIR=$(REC_DIR) REC_SCRIPTS=$(abspath recovery) REC_LIB_DIR=$(REC_DIR)/lib \
          LEF_FILES="$(LEF_FILES)"

rec_session        := recovery/session.tcl recovery/buffers.tcl $(SDC) $(REC_BUILD)/lib.done
rec_routed_session := flow/routed_session.tcl flow/settings.tcl tools/layout/routing.tcl flow/corners.tcl flow/clock_trunks.tcl $(SDC) \
                      $(RULES)/padding.tcl $(RULES)/layers.tcl

rec_lib_inputs             := $(REC_SEQ_LIBS)
rec_start_inputs           := $(ECO_BUILD)/final.odb $(ECO_BUILD)/final.def
rec_start_spef_inputs      := recovery/extract.tcl $(REC_BUILD)/start.def
rec_start_measure_inputs   := recovery/measure.tcl $(rec_session) $(REC_BUILD)/start.def $(REC_BUILD)/start.spef
rec_select_inputs          := recovery/select_buffers.py $(REC_BUILD)/measure/start.done
rec_remove_inputs          := recovery/remove.tcl recovery/buffers.tcl $(rec_routed_session) $(REC_BUILD)/start.odb \
                              $(REC_BUILD)/removals.txt
rec_removed_inputs         := recovery/route.tcl $(rec_routed_session) $(REC_BUILD)/remove.odb
rec_removed_spef_inputs    := recovery/extract.tcl $(REC_BUILD)/removed.def
rec_removed_measure_inputs := recovery/measure.tcl $(rec_session) $(REC_BUILD)/removed.def $(REC_BUILD)/removed.spef
rec_swap_inputs            := recovery/swap.tcl $(rec_session) $(REC_BUILD)/removed.odb $(REC_BUILD)/removed.spef \
                              $(REC_BUILD)/measure/removed.done $(RULES)/padding.tcl
rec_resize_inputs          := recovery/resize.tcl recovery/buffers.tcl $(rec_routed_session) $(REC_BUILD)/removed.odb \
                              $(REC_BUILD)/vt_swaps.txt $(REC_BUILD)/resizes.txt
rec_routed_inputs          := recovery/route.tcl $(rec_routed_session) $(REC_BUILD)/resize.odb
rec_routed_spef_inputs     := recovery/extract.tcl $(REC_BUILD)/routed.def
rec_routed_measure_inputs  := recovery/measure.tcl $(rec_session) $(REC_BUILD)/routed.def $(REC_BUILD)/routed.spef
rec_repair_inputs          := recovery/repair.tcl $(rec_routed_session) $(REC_BUILD)/routed.odb \
                              $(REC_BUILD)/measure/routed.done
rec_finish_inputs          := flow/finish.tcl tools/layout/finish.tcl flow/corners.tcl flow/settings.tcl $(SDC) $(REC_BUILD)/eco.odb \
                              $(RULES)/layers.tcl
rec_netlist_inputs         := flow/netlist.tcl flow/libraries.tcl $(REC_BUILD)/final.odb
rec_gds_inputs             := scripts/gds_merge.py $(REC_BUILD)/final.def
rec_views_inputs           := flow/views.tcl flow/libraries.tcl $(SDC) $(REC_BUILD)/final.odb $(REC_BUILD)/final.spef \
                              $(RULES)/tracks.tcl

REC_STAGES := lib start start_spef start_measure select remove removed removed_spef removed_measure swap resize \
              routed routed_spef routed_measure repair finish netlist gds views

$(foreach stage,$(REC_STAGES),$(REC_BUILD)/$(stage).stamp): $(REC_BUILD)/%.stamp: $$(rec_$$*_inputs) FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$.new; sha256sum $(rec_$*_inputs) > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

# Run-time copies of the register views: the clock gates' arcs lose their
# condition, so that a gate whose test enable is held at 1 in shift mode
# still passes the clock and its registers are timed, as in sign-off.
$(REC_BUILD)/lib.done: $(REC_BUILD)/lib.stamp
	mkdir -p $(REC_BUILD)/lib
	for lib in $(REC_SEQ_LIBS); do \
	  sed '/when : "(ENA) + (!ENA \* SE)";/d' $$lib > $(REC_BUILD)/lib/$$(basename $$lib) || exit 1; \
	done
	cd $(REC_BUILD)/lib && sha256sum *.lib > ../lib.done

$(REC_BUILD)/start.odb $(REC_BUILD)/start.def: $(REC_BUILD)/start.stamp
	cp $(ECO_BUILD)/final.odb $(REC_BUILD)/start.odb
	cp $(ECO_BUILD)/final.def $(REC_BUILD)/start.def

# $(call rec_extract,STAGE)
define rec_extract
	$(rec_env) REC_STAGE=$1 $(TIMING_TOOL) -no_init -no_splash -threads $(THREADS) -exit recovery/extract.tcl \
	  > $(REC_BUILD)/extract_$1.log 2>&1 || { tail -20 $(REC_BUILD)/extract_$1.log; exit 1; }
	grep 'RCX-0045' $(REC_BUILD)/extract_$1.log
endef

# $(call rec_measure,STAGE): the six scenarios side by side, two threads each
define rec_measure
	mkdir -p $(REC_BUILD)/measure
	for scenario in $(REC_SCENARIOS); do \
	  $(rec_env) ILD_MODE=$${scenario%_*} REC_CORNER=$${scenario#*_} REC_STAGE=$1 \
	    $(TIMING_TOOL) -no_init -no_splash -threads 2 -exit recovery/measure.tcl \
	    > $(REC_BUILD)/measure/$1_$$scenario.log 2>&1 & \
	done; wait
	for scenario in $(REC_SCENARIOS); do \
	  grep -q "^measured $$scenario" $(REC_BUILD)/measure/$1_$$scenario.log \
	    || { tail -20 $(REC_BUILD)/measure/$1_$$scenario.log; exit 1; }; \
	done
	cat $(foreach scenario,$(REC_SCENARIOS),$(REC_BUILD)/measure/$1_$(scenario).summary)
	cd $(REC_BUILD)/measure && sha256sum $1_*.tsv $1_*.summary > $1.done
endef

# $(call rec_route,FROM,TO)
define rec_route
	$(rec_env) ILD_MODE=layout REC_ROUTE_FROM=$1 REC_ROUTE_TO=$2 $(call layout,recovery/route.tcl,$(REC_BUILD)/$2.log)
	grep 'DRT-0199' $(REC_BUILD)/$2.log | tail -1
endef

$(REC_BUILD)/start.spef: $(REC_BUILD)/start_spef.stamp
	$(call rec_extract,start)
$(REC_BUILD)/measure/start.done: $(REC_BUILD)/start_measure.stamp
	$(call rec_measure,start)

# Delay buffers chosen on the start's measures, removed and routed
$(REC_BUILD)/removals.txt: $(REC_BUILD)/select.stamp
	python3 recovery/select_buffers.py --measure $(REC_BUILD)/measure/start --lef $(LEF_FILES) \
	  --out $@ --report $(REC_BUILD)/removals.rpt
# Dry-run figures of the selection: area, flavors and Liberty leakage at SS
rec-estimate: $(REC_BUILD)/resizes.txt
	python3 recovery/estimate.py --def $(REC_BUILD)/start.def --lef $(LEF_FILES) \
	  --liberty $(filter-out %SEQ_LVT_SS_nldm_220123.lib %SEQ_RVT_SS_nldm_220123.lib %SEQ_SLVT_SS_nldm_220123.lib,$(LIB_FILES)) \
	  $(foreach flavor,LVT RVT SLVT,$(REC_BUILD)/lib/asap7sc7p5t_SEQ_$(flavor)_SS_nldm_220123.lib) \
	  --removals $(REC_BUILD)/removals.txt --vt-swaps $(REC_BUILD)/vt_swaps.txt --resizes $(REC_BUILD)/resizes.txt

$(REC_BUILD)/remove.odb: $(REC_BUILD)/remove.stamp
	$(rec_env) ILD_MODE=layout $(call layout,recovery/remove.tcl,$(REC_BUILD)/remove.log)
	grep -E '^(removed|touched)' $(REC_BUILD)/remove.log
$(REC_BUILD)/removed.odb $(REC_BUILD)/removed.def: $(REC_BUILD)/removed.stamp
	$(call rec_route,remove,removed)
$(REC_BUILD)/removed.spef: $(REC_BUILD)/removed_spef.stamp
	$(call rec_extract,removed)
$(REC_BUILD)/measure/removed.done: $(REC_BUILD)/removed_measure.stamp
	$(call rec_measure,removed)

# Threshold swaps and smaller drives chosen on the routed removal with the
# layout tool's incremental timing, then made in the layout with the
# drives' nets routed again
$(REC_BUILD)/vt_swaps.txt $(REC_BUILD)/resizes.txt: $(REC_BUILD)/swap.stamp
	$(rec_env) REC_CORNER=SS ILD_MODE=func REC_STAGE=removed $(call layout,recovery/swap.tcl,$(REC_BUILD)/swap.log)
	grep -E '^(candidates|limit|SL to|L to|to a|after)' $(REC_BUILD)/swap.log
$(REC_BUILD)/resize.odb: $(REC_BUILD)/resize.stamp
	$(rec_env) ILD_MODE=layout $(call layout,recovery/resize.tcl,$(REC_BUILD)/resize.log)
	grep -E '^(threshold|resized|touched)' $(REC_BUILD)/resize.log
$(REC_BUILD)/routed.odb $(REC_BUILD)/routed.def: $(REC_BUILD)/routed.stamp
	$(call rec_route,resize,routed)
$(REC_BUILD)/routed.spef: $(REC_BUILD)/routed_spef.stamp
	$(call rec_extract,routed)
$(REC_BUILD)/measure/routed.done: $(REC_BUILD)/routed_measure.stamp
	$(call rec_measure,routed)

$(REC_BUILD)/eco.odb: $(REC_BUILD)/repair.stamp
	$(rec_env) ILD_MODE=layout $(call layout,recovery/repair.tcl,$(REC_BUILD)/repair.log)
	grep -E '^(scenario|repair|left)' $(REC_BUILD)/repair.log

$(REC_BUILD)/final.def $(REC_BUILD)/final.spef: $(REC_BUILD)/final.odb
$(REC_BUILD)/final.odb: $(REC_BUILD)/finish.stamp
	BUILD_DIR=$(REC_DIR) ILD_MODE=layout $(call layout,flow/finish.tcl,$(REC_BUILD)/finish.log)
	grep -E '^(wiring faults|tns|wns|worst)' $(REC_BUILD)/finish.log
$(REC_BUILD)/final.v: $(REC_BUILD)/netlist.stamp
	BUILD_DIR=$(REC_DIR) $(call layout,flow/netlist.tcl,$(REC_BUILD)/netlist.log)
$(REC_BUILD)/final.gds: $(REC_BUILD)/gds.stamp
	klayout -zz -rd tech=$(KLAYOUT_TECH) -rd lefs="$(LEF_FILES)" -rd cells="$(CELL_GDS)" \
	  -rd allow_empty='fakeram7_.*' -rd top=ild -rd def_in=$(REC_BUILD)/final.def -rd gds_out=$@ \
	  -r scripts/gds_merge.py > $(REC_BUILD)/gds.log 2>&1 || { tail -20 $(REC_BUILD)/gds.log; exit 1; }
	tail -1 $(REC_BUILD)/gds.log

REC_VIEWS := $(foreach corner,ss tt ff,$(REC_BUILD)/views/ild_$(corner).lib) \
             $(REC_BUILD)/views/ild_shift.sdc $(REC_BUILD)/views/scan_chains.txt
$(REC_BUILD)/views/ild_%.lib: $(REC_BUILD)/views.stamp
	mkdir -p $(@D)
	BUILD_DIR=$(REC_DIR) VIEW_CORNER=$(shell echo $* | tr a-z A-Z) ILD_MODE=func ILD_VIEWS=1 \
	  $(LAYOUT_TOOL) -threads $(THREADS) -exit -no_splash flow/views.tcl > $(@D)/views_$*.log 2>&1 \
	  || { tail -20 $(@D)/views_$*.log; exit 1; }
$(REC_BUILD)/views/ild_shift.sdc: $(REC_BUILD)/views.stamp
	mkdir -p $(@D)
	BUILD_DIR=$(REC_DIR) VIEW_CORNER=SS ILD_MODE=shift ILD_VIEWS=1 \
	  $(LAYOUT_TOOL) -threads $(THREADS) -exit -no_splash flow/views.tcl > $(@D)/views_shift.log 2>&1 \
	  || { tail -20 $(@D)/views_shift.log; exit 1; }

# The recovery keeps every register, so the chains are release 1.1's
$(REC_BUILD)/views/scan_chains.txt: $(REC_BUILD)/final.odb $(ECO_BUILD)/views/scan_chains.txt
	mkdir -p $(@D)
	cp $(ECO_BUILD)/views/scan_chains.txt $@

rec: $(REC_BUILD)/final.gds $(REC_BUILD)/final.v $(REC_VIEWS) $(ECO_BUILD)/synth.v

# Delay buffers of release 1.1 and of the recovery, by the structural rule
# of the selection; fewer than REC_MIN_REMOVED removed fails
REC_MIN_REMOVED ?= 1000
$(ECO_BUILD)/delay_buffers.txt: $(ECO_BUILD)/final.odb recovery/count_buffers.tcl recovery/buffers.tcl
	BUILD_DIR=$(ECO_DIR) ILD_MODE=func REC_SCRIPTS=$(abspath recovery) \
	  $(call layout,recovery/count_buffers.tcl,$(ECO_BUILD)/count_buffers.log)
$(REC_BUILD)/delay_buffers.txt: $(REC_BUILD)/final.odb recovery/count_buffers.tcl recovery/buffers.tcl
	BUILD_DIR=$(REC_DIR) ILD_MODE=func REC_SCRIPTS=$(abspath recovery) \
	  $(call layout,recovery/count_buffers.tcl,$(REC_BUILD)/count_buffers.log)
rec-count: $(ECO_BUILD)/delay_buffers.txt $(REC_BUILD)/delay_buffers.txt
	python3 recovery/compare_buffers.py $(ECO_BUILD)/delay_buffers.txt $(REC_BUILD)/delay_buffers.txt \
	  --min-removed $(REC_MIN_REMOVED)

# The comparison must fail on release 1.1 against itself
rec-count-fails: $(ECO_BUILD)/delay_buffers.txt
	if python3 recovery/compare_buffers.py $(ECO_BUILD)/delay_buffers.txt $(ECO_BUILD)/delay_buffers.txt \
	    --min-removed $(REC_MIN_REMOVED) > $(REC_BUILD)/compare_buffers_bad.log 2>&1; then \
	  echo "compare_buffers passed a layout without removals"; exit 1; \
	fi
	grep '^FAIL delay buffers removed' $(REC_BUILD)/compare_buffers_bad.log

# The recovery's netlist against the patched RTL of release 1.1
rec-equivalence: $(REC_BUILD)/final.v $(ECO_BUILD)/synth.v
	rm -rf $(REC_BUILD)/equivalence && mkdir -p $(REC_BUILD)/equivalence/in
	$(call reference,$(REC_BUILD)/equivalence/in/ref.v,$$(ls $(ECO_SOURCES)/rtl/*.sv | sort),$(LIB_FILES))
	cp $(REC_BUILD)/equivalence_netlist.v $(REC_BUILD)/equivalence/in/netlist.v
	cp -r $(ECO_BUILD)/synth_stages $(REC_BUILD)/equivalence/in/stages
	$(call job,$(REC_BUILD)/equivalence,$(LIB_FILES))
	$(call equivalence,$(REC_BUILD)/equivalence)

# Routed design checks on the recovery's layout, and its abstract against
# release 1.1's
REC_VIEW_FILES = --def $(REC_BUILD)/final.def --lef $(REC_BUILD)/views/ild.lef --netlist $(REC_BUILD)/final.v \
  --liberty $(foreach corner,ss tt ff,$(REC_BUILD)/views/ild_$(corner).lib) \
  --sdc-func $(REC_BUILD)/views/ild_func.sdc --sdc-shift $(REC_BUILD)/views/ild_shift.sdc
rec-check-routed: rec $(RULES)/tracks.tcl
	BUILD_DIR=$(REC_DIR) $(call layout,scripts/check_layout_rules.tcl,$(REC_BUILD)/check_layout_rules.log)
	BUILD_DIR=$(REC_DIR) CHECK_NETLIST=$(abspath $(BUILD)/synth.v) \
	  $(call layout,scripts/check_cells.tcl,$(REC_BUILD)/check_cells.log)
	BUILD_DIR=$(REC_DIR) $(call layout,scripts/check_clock_tree.tcl,$(REC_BUILD)/check_clock_tree.log)
	BUILD_DIR=$(REC_DIR) $(call layout,scripts/check_abstract.tcl,$(REC_BUILD)/check_abstract.log)
	grep -hE '^(PASS|FAIL|INFO)' $(foreach check,layout_rules cells clock_tree abstract,$(REC_BUILD)/check_$(check).log)
	python3 scripts/check_views.py $(REC_VIEW_FILES) --chains $(REC_BUILD)/views/scan_chains.txt \
	  > $(REC_BUILD)/check_views.log 2>&1 || { cat $(REC_BUILD)/check_views.log; exit 1; }
	cat $(REC_BUILD)/check_views.log
	python3 scripts/compare_abstract.py $(ECO_BUILD)/views/ild.lef $(REC_BUILD)/views/ild.lef \
	  > $(REC_BUILD)/compare_abstract.log 2>&1 || { cat $(REC_BUILD)/compare_abstract.log; exit 1; }
	cat $(REC_BUILD)/compare_abstract.log

# Scan flush and four-state reset run on the recovery's netlist
rec-scan-checks: $(REC_BUILD)/final.v
	$(MAKE) scan-flush reset-x-netlist SCAN_NETLIST=$(REC_BUILD)/final.v SCAN_BUILD=$(REC_BUILD)/scan

# Worst setup paths of the recovery's layout
rec-paths: $(REC_BUILD)/final.odb $(REC_BUILD)/final.spef
	BUILD_DIR=$(REC_DIR) ILD_MODE=func PATHS_STAGE=final $(call layout,scripts/report_paths.tcl,$(REC_BUILD)/paths.log)
	cat $(REC_BUILD)/paths_final.rpt

# The recovery's cells by unit, with its removed buffers where they stood,
# its threshold swaps and its smaller drives marked in pale tints that no
# unit uses
rec-picture: $(REC_BUILD)/final.def
	mkdir -p doc/images
	$(PYTHON_EXE) scripts/unit_picture.py --def $(REC_BUILD)/final.def --lef $(LEF_FILES) \
	  --start $(ECO_BUILD)/final.def --mark "removed buffers" "#a0c8ff" $(REC_BUILD)/removals.txt \
	  --mark "threshold swaps" "#aaffc3" $(REC_BUILD)/vt_swaps.txt \
	  --mark "smaller drives" "#ffa0c8" $(REC_BUILD)/resizes.txt \
	  --png doc/images/ild_rec_units.png --table $(REC_BUILD)/units.txt
	cat $(REC_BUILD)/units.txt

.PHONY: rec rec-estimate rec-count rec-count-fails rec-equivalence rec-check-routed rec-scan-checks rec-paths rec-picture

# =============================================================================
# Release 2.0: the 900 MHz speed grade
# =============================================================================

# A new implementation from RTL in release 1.2's outline and pins: release
# 1.1's patched sources with the grade's patch on top, built by the base
# flow's stages in GRADE_BUILD with clk at GRADE_PERIOD ps and the die fixed
# at release 1.2's. Its stages read the constraints again after each
# extraction, repair hold at each corner alone, and keep the hold margins of
# GRADE_HOLD_MARGINS. make grade-STAGE runs the base flow's target STAGE there
# (grade-legalize, grade-timing, grade-all, grade-check-routed and so on).
GRADE_BUILD    ?= build/g900
GRADE_DIR      := $(abspath $(GRADE_BUILD))
GRADE_SOURCES  := $(GRADE_BUILD)/src
GRADE_PATCH    ?= grade/ild_900.patch
GRADE_PERIOD   := 1111
GRADE_DIE      := 197.424 134.730
GRADE_SIGNOFF_CONFIG := signoff/ild_900.toml
GRADE_HOLD_MARGINS   := 6 6 2 2

grade_sources_inputs := $(GRADE_PATCH) grade/design_json.py eco/design_json.py $(ECO_BUILD)/sources.done

$(GRADE_BUILD)/sources.stamp: $(GRADE_BUILD)/%.stamp: $$(grade_$$*_inputs) FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$.new; sha256sum $(grade_$*_inputs) > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

# Release 1.1's patched copy, the grade's patch on it, and the design
# description with clk at the grade's period
$(GRADE_BUILD)/sources.done: $(GRADE_BUILD)/sources.stamp
	rm -rf $(GRADE_SOURCES) && mkdir -p $(GRADE_SOURCES)
	cp -r $(ECO_SOURCES)/. $(GRADE_SOURCES)/
	if [ -s $(GRADE_PATCH) ]; then patch -p1 -s -d $(GRADE_SOURCES) < $(GRADE_PATCH); fi
	python3 eco/design_json.py $(GRADE_SOURCES)/design.json $(GRADE_SOURCES) $(GRADE_BUILD)/design.copy.json
	python3 grade/design_json.py $(GRADE_BUILD)/design.copy.json $(GRADE_PERIOD) $(GRADE_BUILD)/design.json
	cd $(GRADE_SOURCES) && find . -type f | sort | xargs sha256sum > $(GRADE_DIR)/sources.done

grade-sources: $(GRADE_BUILD)/sources.done

GRADE_SYNTH_TRIES  ?=
GRADE_MAKE = $(MAKE) BUILD=$(GRADE_BUILD) RTL_DIR=$(GRADE_SOURCES)/rtl ILD_CLK_PERIOD=$(GRADE_PERIOD) \
             ILD_DIE_SIZE="$(GRADE_DIE)" ILD_SYNTH_TRIES=$(GRADE_SYNTH_TRIES) ILD_KEEP_PORT_BUFFERS=1 \
             ILD_REREAD_SDC=1 ILD_HOLD_BY_CORNER=1 ILD_HOLD_MARGINS="$(GRADE_HOLD_MARGINS)" \
             EARLY_CONFIG=$(GRADE_SIGNOFF_CONFIG)

grade-%: $(GRADE_BUILD)/sources.done
	$(GRADE_MAKE) $*

# The grade's placed netlist against release 1.1's RTL: the grade changes
# the logic's structure, not its function
grade-function: $(GRADE_BUILD)/sources.done $(ECO_BUILD)/sources.done
	$(GRADE_MAKE) equivalence-placed EQUIVALENCE_RTL="$$(ls $(ECO_SOURCES)/rtl/*.sv | sort | tr '\n' ' ')" \
	  EQUIVALENCE_JOB=$(GRADE_BUILD)/equivalence_function

# The grade's routed layout timed as sign-off times it, with the release
# 1.2 recovery's sessions: extraction of the final DEF by the open timer's
# tool, then one session a scenario, each with the grade's period in func
# mode. compare_timing.py holds the worst 100 endpoints of a sign-off run of
# the grade (GRADE_SIGNOFF_RUN) to within 1 ps of these measures.
GRADE_MEASURE    := $(GRADE_BUILD)/measure
GRADE_SIGNOFF_RUN ?= build/signoff/ild-900
grade_measure_env = REC_DIR=$(abspath $(GRADE_MEASURE)) REC_SCRIPTS=$(abspath recovery) \
                    REC_LIB_DIR=$(REC_DIR)/lib LEF_FILES="$(LEF_FILES)" ILD_CLK_PERIOD=$(GRADE_PERIOD)

$(GRADE_MEASURE)/final.spef: $(GRADE_BUILD)/final.def recovery/extract.tcl
	mkdir -p $(GRADE_MEASURE)
	cp $(GRADE_BUILD)/final.def $(GRADE_MEASURE)/final.def
	$(grade_measure_env) REC_STAGE=final $(TIMING_TOOL) -no_init -no_splash -threads $(THREADS) -exit \
	  recovery/extract.tcl > $(GRADE_MEASURE)/extract.log 2>&1 || { tail -20 $(GRADE_MEASURE)/extract.log; exit 1; }

$(GRADE_MEASURE)/measure/final.done: $(GRADE_MEASURE)/final.spef $(REC_BUILD)/lib.done recovery/measure.tcl \
                                     recovery/session.tcl recovery/buffers.tcl $(SDC)
	mkdir -p $(GRADE_MEASURE)/measure
	for scenario in $(REC_SCENARIOS); do \
	  $(grade_measure_env) ILD_MODE=$${scenario%_*} REC_CORNER=$${scenario#*_} REC_STAGE=final \
	    $(TIMING_TOOL) -no_init -no_splash -threads 2 -exit recovery/measure.tcl \
	    > $(GRADE_MEASURE)/measure/final_$$scenario.log 2>&1 & \
	done; wait
	for scenario in $(REC_SCENARIOS); do \
	  grep -q "^measured $$scenario" $(GRADE_MEASURE)/measure/final_$$scenario.log \
	    || { tail -20 $(GRADE_MEASURE)/measure/final_$$scenario.log; exit 1; }; \
	done
	cat $(foreach scenario,$(REC_SCENARIOS),$(GRADE_MEASURE)/measure/final_$(scenario).summary)
	cd $(GRADE_MEASURE)/measure && sha256sum final_*.tsv final_*.summary > final.done

grade-measure: $(GRADE_MEASURE)/measure/final.done

# The comparison must fail on measures with the worst setup endpoint's
# slack at SS moved by 5 ps
grade-compare-fails: $(GRADE_MEASURE)/measure/final.done
	rm -rf $(GRADE_MEASURE)/bad_case && mkdir -p $(GRADE_MEASURE)/bad_case
	cp $(GRADE_MEASURE)/measure/final_*_setup.tsv $(GRADE_MEASURE)/measure/final_*_hold.tsv $(GRADE_MEASURE)/bad_case/
	worst=$$(sort -t "$$(printf '\t')" -k2,2 -g $(GRADE_MEASURE)/measure/final_func_SS_setup.tsv | head -1 | cut -f1); \
	awk -F'\t' -v worst="$$worst" '$$1 == worst { $$2 = $$2 + 5 } { print $$1 "\t" $$2 }' \
	  $(GRADE_MEASURE)/measure/final_func_SS_setup.tsv > $(GRADE_MEASURE)/bad_case/final_func_SS_setup.tsv
	if python3 scripts/compare_timing.py --signoff $(GRADE_SIGNOFF_RUN)/timing --measure $(GRADE_MEASURE)/bad_case/final \
	    > $(GRADE_MEASURE)/bad_case/compare.log 2>&1; then \
	  echo "compare_timing passed a moved slack"; exit 1; \
	fi
	grep '^FAIL func_SS setup' $(GRADE_MEASURE)/bad_case/compare.log

# Where the segments' clock gates sit in the grade's tree: the enables' and
# the loop's slack from the segment registers, with the clock paths, at SS
grade-gates: $(GRADE_MEASURE)/measure/final.done
	$(grade_measure_env) ILD_MODE=func REC_CORNER=SS REC_STAGE=final \
	  $(TIMING_TOOL) -no_init -no_splash -threads 2 -exit scripts/gate_paths.tcl > $(GRADE_MEASURE)/gate_paths.log 2>&1 \
	  || { tail -20 $(GRADE_MEASURE)/gate_paths.log; exit 1; }
	grep -E '^(head register|byte_queue)' $(GRADE_MEASURE)/gate_paths.log

grade-compare: $(GRADE_MEASURE)/measure/final.done
	python3 scripts/compare_timing.py --signoff $(GRADE_SIGNOFF_RUN)/timing \
	  --measure $(GRADE_MEASURE)/measure/final

# The routed design checks on the grade's layout, and its abstract against
# release 1.2's: same outline, pins and reserved tracks
grade-check-routed: $(GRADE_BUILD)/sources.done
	$(GRADE_MAKE) check-routed
	python3 scripts/compare_abstract.py $(REC_BUILD)/views/ild.lef $(GRADE_BUILD)/views/ild.lef \
	  > $(GRADE_BUILD)/compare_abstract.log 2>&1 || { cat $(GRADE_BUILD)/compare_abstract.log; exit 1; }
	cat $(GRADE_BUILD)/compare_abstract.log

# Scan flush and four-state reset on the grade's netlist
grade-scan-checks: $(GRADE_BUILD)/sources.done
	$(GRADE_MAKE) scan-flush reset-x-netlist SCAN_BUILD=$(GRADE_BUILD)/scan

# Delay buffers by release 1.2's structural rule
$(GRADE_BUILD)/delay_buffers.txt: $(GRADE_BUILD)/final.odb recovery/count_buffers.tcl recovery/buffers.tcl
	BUILD_DIR=$(GRADE_DIR) ILD_MODE=func ILD_CLK_PERIOD=$(GRADE_PERIOD) REC_SCRIPTS=$(abspath recovery) \
	  $(call layout,recovery/count_buffers.tcl,$(GRADE_BUILD)/count_buffers.log)
grade-count: $(GRADE_BUILD)/delay_buffers.txt $(REC_BUILD)/delay_buffers.txt
	grep '^delay buffers' $(REC_BUILD)/count_buffers.log $(GRADE_BUILD)/count_buffers.log

# The own power report of the grade, with the workload's activity at the
# grade's period
grade-power: $(GRADE_BUILD)/sources.done
	$(GRADE_MAKE) power POWER_BUILD=$(GRADE_BUILD) POWER_DESIGN=$(GRADE_BUILD)/design.json \
	  POWER_SOURCES=$(GRADE_SOURCES) POWER_SIM=build/power/g900 SIM_PERIOD=$(shell python3 -c "print($(GRADE_PERIOD) / 1000)")

# Every project check of the grade, one after another, so that no two
# builds of its stages run at once
grade-checks: $(GRADE_BUILD)/sources.done
	$(GRADE_MAKE) -j4 check check-routed equivalence paths
	$(MAKE) grade-check-routed grade-scan-checks grade-count grade-power grade-measure grade-gates

.PHONY: grade-sources grade-function grade-measure grade-gates grade-compare grade-compare-fails grade-check-routed \
        grade-scan-checks \
        grade-count grade-power grade-checks

# The grade's lock, design rules, bench, coverage and mutants on its own
# configuration, for CI
ci-grade-bench: $(GRADE_BUILD)/sources.done
	signoff run $(GRADE_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) \
	  --out build/signoff/ci-grade-bench

# The grade's flow through global placement with the floorplan and scan
# check and its bad cases, the placed netlist against the grade's RTL and
# the early sign-off run; then release 2.1's spare stage and legalization
# from the grade's stitched database, with the floorplan and scan check, the
# spare check and the bad cases of both for the spares (the floorplan
# check's other bad cases ran on the grade just before). One make builds
# each in order, because two makes at once would build the same stages in
# the same folder.
ci-grade-flow: $(GRADE_BUILD)/sources.done
	$(GRADE_MAKE) legalize check check-fails equivalence-placed early
	$(SPARE_MAKE) legalize check check-spares-placed check-spares-fails

.PHONY: ci-grade-bench ci-grade-flow

# The grade's routed cells by unit and its routed layout, drawn once the
# grade is routed (make grade-finish). GRADE_PICTURE_DEF can name another
# routed DEF to try the drawing on.
GRADE_PICTURE_DEF ?= $(GRADE_BUILD)/final.def
grade-picture: $(GRADE_PICTURE_DEF)
	mkdir -p doc/images $(GRADE_BUILD)
	$(PYTHON_EXE) scripts/unit_picture.py --def $(GRADE_PICTURE_DEF) --lef $(LEF_FILES) \
	  --flow-colour "$(PICTURE_FLOW_COLOUR)" --png doc/images/ild_900_units.png --table $(GRADE_BUILD)/units.txt
	cat $(GRADE_BUILD)/units.txt
	QT_QPA_PLATFORM=offscreen DEF=$(GRADE_PICTURE_DEF) PNG=$(abspath doc/images/ild_900_routed.png) PIXELS=900 \
	  openroad -no_init -exit scripts/layout_picture.tcl > $(GRADE_BUILD)/picture_routed.log 2>&1 \
	  || { tail -20 $(GRADE_BUILD)/picture_routed.log; exit 1; }

.PHONY: grade-picture

# =============================================================================
# Release 2.1: the grade with spare cells
# =============================================================================

# Release 2.0's function, RTL, constraints, settings and outline, with spare
# cell clusters added by the spare stage between the scan stitch and
# legalization. Its stages before the spare stage are release 2.0's, whose
# inputs are the same, so it starts from the grade's stitched database and
# reads the grade's synthesis. make spare-STAGE runs the base flow's target
# STAGE in SPARE_BUILD (spare-legalize, spare-all, spare-check-routed and so
# on).
SPARE_BUILD          ?= build/g21
SPARE_DIR            := $(abspath $(SPARE_BUILD))
SPARE_SIGNOFF_CONFIG := signoff/ild_spare.toml

SPARE_MAKE = $(MAKE) BUILD=$(SPARE_BUILD) RTL_DIR=$(GRADE_SOURCES)/rtl ILD_CLK_PERIOD=$(GRADE_PERIOD) \
             ILD_DIE_SIZE="$(GRADE_DIE)" ILD_SYNTH_TRIES=$(GRADE_SYNTH_TRIES) ILD_KEEP_PORT_BUFFERS=1 \
             ILD_REREAD_SDC=1 ILD_HOLD_BY_CORNER=1 ILD_HOLD_MARGINS="$(GRADE_HOLD_MARGINS)" \
             ILD_SPARES=1 SPARE_START=$(GRADE_BUILD)/scan_stitch.odb SYNTH_BUILD=$(GRADE_BUILD) \
             EARLY_CONFIG=$(SPARE_SIGNOFF_CONFIG)

# The grade's stitched database first, then the target in the spare build
spare-%: $(GRADE_BUILD)/sources.done
	$(GRADE_MAKE) scan_stitch
	$(SPARE_MAKE) $*

# The spare check on the routed database (Section 19.8)
spare-check: spare-check-spares

# The routed design checks on release 2.1's layout, the spare check and the
# views check's bad case, and the abstract against release 2.0's: same
# outline, pins and reserved tracks. These and the targets below call the
# spare build alone, so that they may run beside the grade's own checks;
# the grade's stitched database must stand.
spare-check-routed:
	$(SPARE_MAKE) check-routed check-spares check-spares-routed-fails
	python3 scripts/compare_abstract.py $(GRADE_BUILD)/views/ild.lef $(SPARE_BUILD)/views/ild.lef \
	  > $(SPARE_BUILD)/compare_abstract.log 2>&1 || { cat $(SPARE_BUILD)/compare_abstract.log; exit 1; }
	cat $(SPARE_BUILD)/compare_abstract.log

# Scan flush and four-state reset on release 2.1's netlist
spare-scan-checks:
	$(SPARE_MAKE) scan-flush reset-x-netlist SCAN_BUILD=$(SPARE_BUILD)/scan

# The own power report of release 2.1, with the grade's workload dump: the
# RTL is the grade's
spare-power:
	$(SPARE_MAKE) power POWER_BUILD=$(SPARE_BUILD) POWER_DESIGN=$(GRADE_BUILD)/design.json \
	  POWER_SOURCES=$(GRADE_SOURCES) POWER_SIM=build/power/g900 SIM_PERIOD=$(shell python3 -c "print($(GRADE_PERIOD) / 1000)")

# Every project check of release 2.1, one make after another in its build
spare-checks:
	$(SPARE_MAKE) -j4 check check-fails check-spares-fails equivalence paths
	$(MAKE) spare-check-routed spare-scan-checks spare-power

# Release 2.1's routed cells by unit with the spares marked, and its routed
# layout
SPARE_COLOUR   := \#aaffc3
PICTURE_FLOW_COLOUR := \#9a6324
spare-picture: $(SPARE_BUILD)/final.def $(SPARE_BUILD)/spares.txt
	mkdir -p doc/images
	$(PYTHON_EXE) scripts/unit_picture.py --def $(SPARE_BUILD)/final.def --lef $(LEF_FILES) \
	  --flow-colour "$(PICTURE_FLOW_COLOUR)" --mark "spare cells" "$(SPARE_COLOUR)" $(SPARE_BUILD)/spares.txt \
	  --png doc/images/ild_spare_units.png --table $(SPARE_BUILD)/units.txt
	cat $(SPARE_BUILD)/units.txt
	QT_QPA_PLATFORM=offscreen DEF=$(SPARE_BUILD)/final.def PNG=$(abspath doc/images/ild_spare_routed.png) PIXELS=900 \
	  openroad -no_init -exit scripts/layout_picture.tcl > $(SPARE_BUILD)/picture_routed.log 2>&1 \
	  || { tail -20 $(SPARE_BUILD)/picture_routed.log; exit 1; }

.PHONY: spare-check spare-check-routed spare-scan-checks spare-power spare-checks spare-picture

# =============================================================================
# Release 2.2: the grade's RTL mended
# =============================================================================

# Release 2.1 with three mends of the grade's RTL (grade/ild_2.2.patch on the
# grade's patched sources) and the bench runs that show them, implemented
# anew from its own synthesis with the grade's settings, release 2.1's die
# and pins, and the spare stage on its own stitched database. make fix-STAGE
# runs the base flow's target STAGE in FIX_BUILD (fix-all, fix-check-routed
# and so on).
FIX_BUILD          ?= build/g22
FIX_DIR            := $(abspath $(FIX_BUILD))
FIX_SOURCES        := $(FIX_BUILD)/src
FIX_PATCH          ?= grade/ild_2.2.patch
FIX_SIGNOFF_CONFIG := signoff/ild_fix.toml

fix_sources_inputs := $(FIX_PATCH) grade/design_json.py eco/design_json.py $(GRADE_BUILD)/sources.done

$(FIX_BUILD)/sources.stamp: $(FIX_BUILD)/%.stamp: $$(fix_$$*_inputs) FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$.new; sha256sum $(fix_$*_inputs) > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

# The grade's patched copy with the mends on it, and its design description
$(FIX_BUILD)/sources.done: $(FIX_BUILD)/sources.stamp
	rm -rf $(FIX_SOURCES) && mkdir -p $(FIX_SOURCES)
	cp -r $(GRADE_SOURCES)/. $(FIX_SOURCES)/
	patch -p1 -s -d $(FIX_SOURCES) < $(FIX_PATCH)
	python3 eco/design_json.py $(FIX_SOURCES)/design.json $(FIX_SOURCES) $(FIX_BUILD)/design.copy.json
	python3 grade/design_json.py $(FIX_BUILD)/design.copy.json $(GRADE_PERIOD) $(FIX_BUILD)/design.json
	cd $(FIX_SOURCES) && find . -type f | sort | xargs sha256sum > $(FIX_DIR)/sources.done

fix-sources: $(FIX_BUILD)/sources.done

# One synthesis build of the mended RTL kept the medium-effort netlist of
# 54,019 cells, which fills the fixed die to 46.7% at the start, outside
# 46 +/- 0.5%. Four builds keep the best by the estimate. The spare stage
# then plans 54 clusters over the placement.
FIX_SYNTH_TRIES := 4
FIX_CLUSTERS    := 54
FIX_MAKE = $(MAKE) BUILD=$(FIX_BUILD) RTL_DIR=$(FIX_SOURCES)/rtl ILD_CLK_PERIOD=$(GRADE_PERIOD) \
           ILD_DIE_SIZE="$(GRADE_DIE)" ILD_SYNTH_TRIES=$(FIX_SYNTH_TRIES) ILD_KEEP_PORT_BUFFERS=1 \
           ILD_REREAD_SDC=1 ILD_HOLD_BY_CORNER=1 ILD_HOLD_MARGINS="$(GRADE_HOLD_MARGINS)" \
           ILD_SPARES=1 SPARE_CLUSTERS=$(FIX_CLUSTERS) EARLY_CONFIG=$(FIX_SIGNOFF_CONFIG)

fix-%: $(FIX_BUILD)/sources.done
	$(FIX_MAKE) $*

# The routed design checks on release 2.2's layout with their bad cases, the
# spare check and its bad case, and the abstract against release 2.1's: same
# outline, pins and reserved tracks. Release 2.1's views must stand.
fix-check-routed: $(FIX_BUILD)/sources.done
	$(FIX_MAKE) check-routed check-routed-fails check-spares check-spares-routed-fails
	python3 scripts/compare_abstract.py $(SPARE_BUILD)/views/ild.lef $(FIX_BUILD)/views/ild.lef \
	  > $(FIX_BUILD)/compare_abstract.log 2>&1 || { cat $(FIX_BUILD)/compare_abstract.log; exit 1; }
	cat $(FIX_BUILD)/compare_abstract.log

# Scan flush and four-state reset on release 2.2's netlist
fix-scan-checks: $(FIX_BUILD)/sources.done
	$(FIX_MAKE) scan-flush reset-x-netlist SCAN_BUILD=$(FIX_BUILD)/scan

# The own power report of release 2.2, with its own workload dump
fix-power: $(FIX_BUILD)/sources.done
	$(FIX_MAKE) power POWER_BUILD=$(FIX_BUILD) POWER_DESIGN=$(FIX_BUILD)/design.json \
	  POWER_SOURCES=$(FIX_SOURCES) POWER_SIM=build/power/g22 SIM_PERIOD=$(shell python3 -c "print($(GRADE_PERIOD) / 1000)")

# The bench runs fills and ring inside tb/ild_inside_tb.sv, which gives the
# SRAM of way 1, half 0 a power-up word that is valid with odd parity and the
# ring reset a skew between two error-counter flops. On release 2.2's RTL
# both runs pass and show that the cases were reached; on release 2.1's RTL
# (the bad case) PARITY_ERRORS and WRONG_MARKS read wrong.
INSIDE_BUILD := $(FIX_BUILD)/inside
INSIDE_RUNS  := +test=fills+seed=4 +test=ring+seed=7

# $(call inside_bench,NAME,RTL folder): the wrapper compiled with that RTL
define inside_bench
$(INSIDE_BUILD)/$1/ild_inside_tb: $(FIX_BUILD)/sources.done
	rm -rf $(INSIDE_BUILD)/$1 && mkdir -p $(INSIDE_BUILD)/$1
	python3 -c "import json; d = json.load(open('$(FIX_BUILD)/design.json')); b = d['bench']['files']; \
	  print('\n'.join(b[:-1] + ['$(FIX_SOURCES)/tb/fakeram7_256x34.sv', '$(FIX_SOURCES)/tb/icg_cell_model.sv'] \
	  + [f.replace('$(FIX_SOURCES)/rtl', '$2') for f in d['files']] + b[-1:] + ['$(FIX_SOURCES)/tb/ild_inside_tb.sv']))" \
	  > $(INSIDE_BUILD)/$1/files.f
	verilator --binary --timing -j $(THREADS) -Wno-fatal --timescale 1ns/1ps \
	  -I$(FIX_SOURCES)/tests/cases -I$(FIX_SOURCES)/tb --top-module ild_inside_tb \
	  -Mdir $(INSIDE_BUILD)/$1/obj -o ../ild_inside_tb -f $(INSIDE_BUILD)/$1/files.f \
	  > $(INSIDE_BUILD)/$1/verilator.log 2>&1 || { tail -20 $(INSIDE_BUILD)/$1/verilator.log; exit 1; }
endef
$(eval $(call inside_bench,fix,$(FIX_SOURCES)/rtl))
$(eval $(call inside_bench,spare,$(GRADE_SOURCES)/rtl))

fix-inside: $(INSIDE_BUILD)/fix/ild_inside_tb
	for run in $(INSIDE_RUNS); do \
	  $< $$(echo $$run | sed 's/+seed/ +seed/') +period_ns=1.111 > $(INSIDE_BUILD)/fix/$${run#+test=}.log 2>&1; \
	  grep -v '^- ' $(INSIDE_BUILD)/fix/$${run#+test=}.log | grep -v '^inside:' | tail -1 | grep -qx 'BENCH PASS' \
	    || { tail -20 $(INSIDE_BUILD)/fix/$${run#+test=}.log; exit 1; }; \
	done
	grep -E '^inside: ([3-9]|[1-9][0-9]+) squashed blocks met the stale word' $(INSIDE_BUILD)/fix/fills+seed=4.log
	grep -x 'inside: 0 squashed blocks met the stale word, 2 skewed ring resets' $(INSIDE_BUILD)/fix/ring+seed=7.log

fix-inside-fails: $(INSIDE_BUILD)/spare/ild_inside_tb
	for run in $(INSIDE_RUNS); do \
	  $< $$(echo $$run | sed 's/+seed/ +seed/') +period_ns=1.111 > $(INSIDE_BUILD)/spare/$${run#+test=}.log 2>&1; \
	  if grep -v '^- ' $(INSIDE_BUILD)/spare/$${run#+test=}.log | grep -v '^inside:' | tail -1 | grep -qx 'BENCH PASS'; then \
	    echo "the inside bench passed release 2.1's RTL in $$run"; exit 1; \
	  fi; \
	done
	grep 'parity errors after squashed blocks: register 1 read [1-9]' $(INSIDE_BUILD)/spare/fills+seed=4.log
	grep 'wrong marks after a ring reset with skew 1: register 3 read 0, expected 7' $(INSIDE_BUILD)/spare/ring+seed=7.log
	grep 'wrong marks after a ring reset with skew 2: register 3 read 0, expected 7' $(INSIDE_BUILD)/spare/ring+seed=7.log

# Every project check of release 2.2 in its build; the three simulator
# builds, each of one long compile, go side by side last
fix-checks: $(FIX_BUILD)/sources.done
	$(FIX_MAKE) -j4 check check-fails check-spares-fails equivalence paths
	$(MAKE) fix-check-routed fix-scan-checks
	$(MAKE) -j3 fix-power fix-inside fix-inside-fails

# Release 2.2's routed cells by unit with the spares marked, and its routed
# layout
fix-picture: $(FIX_BUILD)/final.def $(FIX_BUILD)/spares.txt
	mkdir -p doc/images
	$(PYTHON_EXE) scripts/unit_picture.py --def $(FIX_BUILD)/final.def --lef $(LEF_FILES) \
	  --flow-colour "$(PICTURE_FLOW_COLOUR)" --mark "spare cells" "$(SPARE_COLOUR)" $(FIX_BUILD)/spares.txt \
	  --png doc/images/ild_fix_units.png --table $(FIX_BUILD)/units.txt
	cat $(FIX_BUILD)/units.txt
	QT_QPA_PLATFORM=offscreen DEF=$(FIX_BUILD)/final.def PNG=$(abspath doc/images/ild_fix_routed.png) PIXELS=900 \
	  openroad -no_init -exit scripts/layout_picture.tcl > $(FIX_BUILD)/picture_routed.log 2>&1 \
	  || { tail -20 $(FIX_BUILD)/picture_routed.log; exit 1; }

.PHONY: fix-sources fix-check-routed fix-scan-checks fix-power fix-checks fix-picture fix-inside fix-inside-fails

# Release 2.2's lock, design rules, bench, coverage and mutants on its own
# configuration, for CI
ci-fix-bench: $(FIX_BUILD)/sources.done
	signoff run $(FIX_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) \
	  --out build/signoff/ci-fix-bench

# Release 2.2's flow through legalization with the spare stage, the
# floorplan and scan check and its bad cases, the spare check and its bad
# cases, the placed netlist against its RTL and the early sign-off run
ci-fix-flow: $(FIX_BUILD)/sources.done
	$(FIX_MAKE) legalize check check-fails check-spares-placed check-spares-fails equivalence-placed early

.PHONY: ci-fix-bench ci-fix-flow
