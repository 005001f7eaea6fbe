# Bad case for scripts/check_spares.tcl: the database of BAD_IN with the
# cells and tie nets of spare cluster 1 removed, written to BAD_OUT
read_db $::env(BAD_IN)
set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
  if {[string match spare_c01_* [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [string match spare_c01_* [$net getName]]} {
        $net setDoNotTouch 0
      }
    }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
  }
}
foreach net [$block getNets] {
  if {[string match spare_c01_* [$net getName]]} {
    odb::dbNet_destroy $net
  }
}
if {$removed == 0} {
  error "spare_cluster_removed: no cells of cluster 1"
}
write_db $::env(BAD_OUT)
