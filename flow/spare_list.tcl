# =============================================================================
# spare_list.tcl : the spare cells of the final database, one line each
# =============================================================================

set build_dir $::env(BUILD_DIR)
read_db $build_dir/final.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set lines {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^spare_c([0-9]+)_([a-z0-9]+)_[0-9]+$} $name -> cluster kind]} {
    continue
  }
  set box [$inst getBBox]
  lappend lines [list $name $kind [scan $cluster %d] [[$inst getMaster] getName] \
    [format %.3f [expr {double([$box xMin]) / $dbu}]] [format %.3f [expr {double([$box yMin]) / $dbu}]] \
    [$inst getOrient] [$inst getPlacementStatus]]
}
if {[llength $lines] == 0} {
  error "spare_list: no spare cells in final.odb"
}

set file [open $build_dir/spares.txt w]
puts $file "# Written by flow/spare_list.tcl from final.odb: spare cells of release 2.1"
puts $file "# instance\tkind\tcluster\tcell\tx_um\ty_um\torient\tstatus"
foreach line [lsort -dictionary -index 0 $lines] {
  puts $file [join $line \t]
}
close $file
puts "spare_list: [llength $lines] spare cells written to spares.txt"
