# =============================================================================
# scan.mk : scan flush and four-state reset runs in Poppy
# =============================================================================

# The netlist and chain list are read as the layout flow last wrote them
# (make netlist); nothing here rebuilds them.
SCAN_BUILD      ?= build/scan
SCAN_THREADS    ?= 2
SCAN_NETLIST    ?= $(BUILD)/final.v
SCAN_CHAIN_LIST ?= $(BUILD)/scan_chains.txt
PLATFORM_DIR    ?= $(FLOW_HOME)/platforms/asap7
SCAN_CELLS       = $(PLATFORM_DIR)/verilog/stdcell
SCAN_SRAM_MODELS = tb/ild_sram_fault_pkg.sv tb/fakeram7_256x34.sv
SCAN_RTL        := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

SCAN_POPPY = poppy sim --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) --timescale 1ns/1ps --seed 1

.PHONY: scan-checks scan-flush scan-flush-fails reset-x reset-x-netlist reset-x-fails

scan-checks: scan-flush scan-flush-fails reset-x reset-x-netlist reset-x-fails

# =============================================================================
# Commands
# =============================================================================

# $(call scan_require,FILES): FAIL on the first missing file
define scan_require
	@for file in $1; do \
	  if [ ! -f $$file ]; then echo "FAIL $@: $$file is missing"; exit 1; fi; \
	done
endef

# $(call scan_tables,NETLIST,OUT_DIR): chain table and cell models
define scan_tables
	@mkdir -p $2
	@python3 scripts/scan_flush.py --netlist $1 --chains $(SCAN_CHAIN_LIST) --cells $(SCAN_CELLS) \
	  --out $2 > $2/tables.log 2>&1 || { cat $2/tables.log; echo "FAIL $@: chain table"; exit 1; }
endef

# $(call scan_flush,NETLIST,OUT_DIR): the run's exit code stays in OUT_DIR/exit
define scan_flush
	@$(SCAN_POPPY) -nospecify -I $2 -f $2/cells.f $(SCAN_SRAM_MODELS) $1 tb/ild_scan_flush_tb.sv \
	  --top ild_scan_flush_tb > $2/flush.log 2>&1; echo $$? > $2/exit
endef

# $(call reset_x,SOURCES,OUT_DIR,OPTIONS): the exit code stays in OUT_DIR/exit
define reset_x
	@mkdir -p $2
	@$(SCAN_POPPY) $3 $(SCAN_SRAM_MODELS) $1 tb/ild_reset_x_tb.sv --top ild_reset_x_tb \
	  > $2/reset_x.log 2>&1; echo $$? > $2/exit
endef

# $(call expect_pass,LOG,LINE,OUT_DIR): PASS only on exit 0 and the closing line
define expect_pass
	@grep -E '^(PASS|FAIL) ' $1 || true
	@if [ "$$(cat $3/exit)" = 0 ] && grep -qx '$2' $1; then \
	  echo "PASS $@"; \
	else \
	  tail -5 $1; echo "FAIL $@: exit $$(cat $3/exit), see $1"; exit 1; \
	fi
endef

# =============================================================================
# Scan flush
# =============================================================================

scan-flush:
	$(call scan_require,$(SCAN_NETLIST) $(SCAN_CHAIN_LIST))
	$(call scan_tables,$(SCAN_NETLIST),$(SCAN_BUILD)/flush)
	$(call scan_flush,$(SCAN_NETLIST),$(SCAN_BUILD)/flush)
	$(call expect_pass,$(SCAN_BUILD)/flush/flush.log,SCAN FLUSH PASS,$(SCAN_BUILD)/flush)

# Each netlist edit in tests/cases must make the flush fail with its own
# FAIL line; a crash or an edit that changes nothing fails this target.
SCAN_BREAKS := $(sort $(wildcard tests/cases/scan_*.sed))

scan-flush-fails:
	$(call scan_require,$(SCAN_NETLIST) $(SCAN_CHAIN_LIST) $(SCAN_BREAKS))
	@[ -n "$(SCAN_BREAKS)" ] || { echo "FAIL $@: no netlist edits in tests/cases"; exit 1; }
	@status=0; for edit in $(SCAN_BREAKS); do \
	  out=$(SCAN_BUILD)/broken/$$(basename $$edit .sed); \
	  rm -rf $$out; mkdir -p $$out; \
	  sed -f $$edit $(SCAN_NETLIST) > $$out/final.v; \
	  if cmp -s $(SCAN_NETLIST) $$out/final.v; then \
	    echo "FAIL $@: $$edit changes nothing"; status=1; continue; \
	  fi; \
	  python3 scripts/scan_flush.py --netlist $$out/final.v --chains $(SCAN_CHAIN_LIST) \
	    --cells $(SCAN_CELLS) --out $$out > $$out/tables.log 2>&1 \
	    || { echo "FAIL $@: chain table of $$edit"; status=1; continue; }; \
	  $(SCAN_POPPY) -nospecify -I $$out -f $$out/cells.f $(SCAN_SRAM_MODELS) $$out/final.v \
	    tb/ild_scan_flush_tb.sv --top ild_scan_flush_tb > $$out/flush.log 2>&1; code=$$?; \
	  chains=$$(sed -n 's/^FAIL chain \([0-9]*\):.*/\1/p' $$out/flush.log | xargs); \
	  if [ $$code -ne 0 ] && grep -q 'SCAN FLUSH FAIL' $$out/flush.log && [ -n "$$chains" ]; then \
	    echo "PASS $@: $$(basename $$edit) rejected, chains $$chains"; \
	  else \
	    echo "FAIL $@: $$(basename $$edit) not rejected (exit $$code), see $$out/flush.log"; status=1; \
	  fi; \
	done; exit $$status

# =============================================================================
# Four-state reset check
# =============================================================================

reset-x:
	$(call scan_require,$(SCAN_RTL) tb/icg_cell_model.sv)
	$(call reset_x,tb/icg_cell_model.sv $(SCAN_RTL),$(SCAN_BUILD)/reset_x/rtl,)
	$(call expect_pass,$(SCAN_BUILD)/reset_x/rtl/reset_x.log,RESET X PASS,$(SCAN_BUILD)/reset_x/rtl)

# The netlist starts from unknown with the kit's cell models, timing off
reset-x-netlist:
	$(call scan_require,$(SCAN_NETLIST) $(SCAN_CHAIN_LIST))
	$(call scan_tables,$(SCAN_NETLIST),$(SCAN_BUILD)/reset_x/netlist)
	$(call reset_x,-f $(SCAN_BUILD)/reset_x/netlist/cells.f $(SCAN_NETLIST),$(SCAN_BUILD)/reset_x/netlist,-nospecify)
	$(call expect_pass,$(SCAN_BUILD)/reset_x/netlist/reset_x.log,RESET X PASS,$(SCAN_BUILD)/reset_x/netlist)

# Each RTL patch in tests/cases, applied to a copy, must fail the check
RESET_BREAKS := $(sort $(wildcard tests/cases/reset_x_*.patch))

reset-x-fails:
	$(call scan_require,$(SCAN_RTL) $(RESET_BREAKS))
	@[ -n "$(RESET_BREAKS)" ] || { echo "FAIL $@: no RTL patches in tests/cases"; exit 1; }
	@status=0; for change in $(RESET_BREAKS); do \
	  out=$(SCAN_BUILD)/broken/$$(basename $$change .patch); \
	  rm -rf $$out; mkdir -p $$out/rtl; \
	  cp $(SCAN_RTL) $$out/rtl/; \
	  if ! patch --batch --forward --no-backup-if-mismatch -p1 -d $$out < $$change > $$out/patch.log 2>&1; then \
	    echo "FAIL $@: $$(basename $$change) does not apply, see $$out/patch.log"; status=1; continue; \
	  fi; \
	  $(SCAN_POPPY) $(SCAN_SRAM_MODELS) tb/icg_cell_model.sv $(addprefix $$out/rtl/,$(notdir $(SCAN_RTL))) \
	    tb/ild_reset_x_tb.sv --top ild_reset_x_tb > $$out/reset_x.log 2>&1; code=$$?; \
	  outputs=$$(sed -n 's/^FAIL \([a-z_]*\): unknown.*/\1/p' $$out/reset_x.log | xargs); \
	  if [ $$code -ne 0 ] && grep -q 'RESET X FAIL' $$out/reset_x.log && [ -n "$$outputs" ]; then \
	    echo "PASS $@: $$(basename $$change) rejected, unknown $$outputs"; \
	  else \
	    echo "FAIL $@: $$(basename $$change) not rejected (exit $$code), see $$out/reset_x.log"; status=1; \
	  fi; \
	done; exit $$status
