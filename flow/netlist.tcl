# =============================================================================
# netlist.tcl : final netlist and its copy for the equivalence check
# =============================================================================

set build_dir $::env(BUILD_DIR)
source $::env(FLOW_DIR)/libraries.tcl

# NETLIST_STAGE names another stage's database, whose netlist is written for
# the equivalence check alone
set stage final
if {[info exists ::env(NETLIST_STAGE)]} {
  set stage $::env(NETLIST_STAGE)
}
read_db $build_dir/$stage.odb

set block [ord::get_db_block]
set physical {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE" && ![[$inst getMaster] isBlock]} {
    lappend physical [[$inst getMaster] getName]
  }
}
set physical [lsort -unique $physical]
if {$stage eq "final"} {
  write_verilog -remove_cells $physical $build_dir/final.v
}

# The RTL ties the scan outputs low, so the check compares the layout with
# them removed, as it compares the functional mode alone.
foreach bterm [$block getBTerms] {
  if {[string match "scan_out*" [$bterm getName]]} {
    # a grade may hold its port nets untouched (flow/legalize.tcl)
    if {[$bterm getNet] ne "NULL"} {
      [$bterm getNet] setDoNotTouch 0
    }
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
  }
}
if {$stage eq "final"} {
  write_verilog -remove_cells $physical $build_dir/equivalence_netlist.v
} else {
  write_verilog -remove_cells $physical $build_dir/${stage}_equivalence_netlist.v
}
