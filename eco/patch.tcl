# =============================================================================
# patch.tcl : near-branch gates into the released routed database
# =============================================================================

set routed_input start
source $::env(FLOW_DIR)/routed_session.tcl
set block [ord::get_db_block]

# =============================================================================
# Edits
# =============================================================================

# Every standing cell is locked, so that only the new gates move when they
# are legalized, and its place is kept to prove that afterwards.
remove_fillers
set standing [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    dict set standing [$inst getName] [$inst getLocation]
  }
}
global_route -start_incremental

set touched [dict create]
proc touch {net} {
  global touched
  dict set touched [$net getName] 1
}

# A new gate goes to the middle of the pins that it connects
proc place_beside {inst nets} {
  set xs {}
  set ys {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $inst} {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
          lappend xs $x
          lappend ys $y
        }
      }
    }
  }
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  return $net
}

proc get_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc new_inst {name master} {
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "no cell $master"
  }
  return [odb::dbInst_create [ord::get_db_block] $cell $name]
}

# add_gate NAME MASTER {PIN NET ...} OUTPUT_NET
proc add_gate {name master inputs output} {
  set inst [new_inst $name $master]
  set nets {}
  foreach {pin net_name} $inputs {
    set net [get_net $net_name]
    [$inst findITerm $pin] connect $net
    lappend nets $net
    touch $net
  }
  set out [get_net $output]
  [$inst findITerm Y] connect $out
  touch $out
  place_beside $inst $nets
}

# insert_after NET NAME MASTER {PIN NET}: the gate takes over the net from
# its driver, whose output moves to a new net on the gate's pin A.
proc insert_after {net_name name master inputs} {
  set net [find_net $net_name]
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend driver $iterm
    }
  }
  if {[llength $driver] != 1} {
    error "net $net_name has [llength $driver] drivers"
  }
  set before [odb::dbNet_create [ord::get_db_block] ${name}_in]
  $driver disconnect
  $driver connect $before
  set inst [new_inst $name $master]
  [$inst findITerm A] connect $before
  set nets [list $before]
  foreach {pin side_name} $inputs {
    set side [get_net $side_name]
    [$inst findITerm $pin] connect $side
    lappend nets $side
    touch $side
  }
  [$inst findITerm Y] connect $net
  touch $net
  touch $before
  place_beside $inst [concat $nets [list $net]]
}

source $::env(BUILD_DIR)/edits.tcl
global_connect

# =============================================================================
# Placement
# =============================================================================

detailed_placement
set moved 0
dict for {name location} $standing {
  set inst [$block findInst $name]
  if {[$inst getLocation] ne $location} {
    incr moved
  }
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "new gates: [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] eco_*]], standing cells moved: $moved"
if {$moved > 0} {
  error "detailed placement moved $moved standing cells"
}

# =============================================================================
# Global route of the touched nets
# =============================================================================

foreach name [dict keys $touched] {
  set wire [[find_net $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental {*}$global_route_options -congestion_report_file $::env(BUILD_DIR)/congestion.rpt

set file [open $::env(BUILD_DIR)/touched_nets.txt w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file
puts "touched nets: [dict size $touched]"

write_db $::env(BUILD_DIR)/patch.odb
