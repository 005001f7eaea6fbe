# =============================================================================
# clock_trunks.tcl : clock trunk nets from both clock ports
# =============================================================================

# A trunk is a clock net, from either clock port, that drives a buffer, an
# inverter or a clock gate. Trunks keep to the trunk layers; nets that drive
# only registers and SRAMs are leaves and route with the signals.
proc clock_trunks {} {
  set block  [ord::get_db_block]
  set trunks {}
  set queue  {}
  foreach port {clk ring_clk} {
    lappend queue [[$block findBTerm $port] getNet]
  }
  while {[llength $queue] > 0} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set is_trunk 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB|ICG)} $master]} {
        set is_trunk 1
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
    if {$is_trunk} {
      lappend trunks [$net getName]
    }
  }
  return $trunks
}
