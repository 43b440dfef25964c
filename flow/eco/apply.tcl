read_db $::env(START_ODB)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set report [open $::env(ECO_REPORT) w]

proc note {text} {
  puts $::report $text
  puts "eco: $text"
}

proc net_of {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc eco_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "eco: net $name exists already"
  }
  odb::dbNet_create $::block $name
}

proc new_inst {name master_name} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no cell $master_name"
  }
  set inst [odb::dbInst_create $::block $master $name]
  lappend ::eco_insts $inst
  dict set ::is_new $name 1
  return $inst
}

proc touch {net} {
  dict set ::touched [$net getName] $net
}

# edits written by the netlist comparison
proc eco_gate {name master output_pin output inputs} {
  set inst [new_inst $name $master]
  set net [net_of $output]
  [$inst findITerm $output_pin] connect $net
  touch $net
  dict for {pin net_name} $inputs {
    set net [net_of $net_name]
    [$inst findITerm $pin] connect $net
    touch $net
  }
}

proc eco_register {name master q d} {
  # every register of the layout is a scan flop
  set inst [new_inst $name [string map {sg13g2_dfrbpq sg13g2_sdfrbpq} $master]]
  set q_net [net_of $q]
  [$inst findITerm Q] connect $q_net
  set d_net [net_of $d]
  [$inst findITerm D] connect $d_net
  touch $q_net
  touch $d_net
  lappend ::eco_registers $inst
}

proc eco_next_state {name net_name} {
  set inst [$::block findInst $name]
  set pin [$inst findITerm D]
  set old [$pin getNet]
  $pin disconnect
  set net [net_of $net_name]
  $pin connect $net
  touch $old
  touch $net
  lappend ::eco_old_cones $old
}

proc eco_move_load {name pin net_name} {
  set iterm [[$::block findInst $name] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  set net [net_of $net_name]
  $iterm connect $net
  touch $old
  touch $net
  lappend ::eco_old_cones $old
}

set eco_insts {}
set is_new [dict create]
set eco_registers {}
set eco_old_cones {}
set touched [dict create]

# routing state, so that the router sees every edit below
source $::env(ECO_FLOW_DIR)/common/fastroute.tcl
remove_fillers
global_route -start_incremental

source $::env(EDITS_TCL)
note "gates added by the netlist edits: [expr {[llength $eco_insts] - [llength $eco_registers]}]"
note "registers added: [llength $eco_registers]"
note "registers given a new next state: [llength $eco_old_cones]"

# dead gates
# the old next-state cones are swept back from the pins that left them, and
# a gate goes once none of its outputs has a load
proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

set removed {}
set queue {}
foreach net $eco_old_cones {
  lappend queue [$net getName]
}
while {[llength $queue]} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [loads $net] > 0} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [[$driver getMaster] isBlock] || [[$driver getMaster] getType] ne "CORE"} {
    continue
  }
  set live 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [loads [$iterm getNet]] > 0} {
      set live 1
    }
  }
  if {$live || [string match *dfrbp* [[$driver getMaster] getName]]} {
    continue
  }
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if {$input eq "NULL" || [$input getSigType] in {POWER GROUND}} {
      continue
    }
    touch $input
    if {[$iterm isInputSignal]} {
      lappend queue [$input getName]
    }
  }
  lappend removed [list [$driver getName] [[$driver getMaster] getName]]
  odb::dbInst_destroy $driver
  dict unset touched [$net getName]
  odb::dbNet_destroy $net
}
set removed_file [open $::env(ECO_REMOVED) w]
foreach item $removed {
  puts $removed_file [join $item " "]
}
close $removed_file
note "dead gates removed: [llength $removed]"

# nets that lost every pin
dict for {name net} $touched {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched $name
    odb::dbNet_destroy $net
  }
}

# ties of the new registers
# each register's unused reset gets a tie cell of its own, as synthesis gives
# every register
set index 0
foreach inst $eco_registers {
  set tie [new_inst "eco1_reset_tie_[expr {$index + 1}]" sg13g2_tiehi]
  set net [eco_net "eco1_reset_tie_net_[incr index]"]
  [$tie findITerm L_HI] connect $net
  [$inst findITerm RESET_B] connect $net
  touch $net
}

# first places
# each new cell starts at the mean of its nets, each net taken at the mean of
# its other placed pins, over a few rounds so that chains of new gates settle
# between their ends. Wide nets such as the write data say little about
# where a gate belongs and are left out.
proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set placed [dict create]
for {set round 0} {$round < 6} {incr round} {
  foreach inst $eco_insts {
    set sum_x 0.0
    set sum_y 0.0
    set votes 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 24} {
        continue
      }
      set net_x 0.0
      set net_y 0.0
      set count 0
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        if {[dict exists $is_new [$neighbour getName]]} {
          if {![dict exists $placed [$neighbour getName]]} {
            continue
          }
          lassign [dict get $placed [$neighbour getName]] x y
        } else {
          lassign [center $neighbour] x y
        }
        set net_x [expr {$net_x + $x}]
        set net_y [expr {$net_y + $y}]
        incr count
      }
      if {$count} {
        set sum_x [expr {$sum_x + $net_x / $count}]
        set sum_y [expr {$sum_y + $net_y / $count}]
        incr votes
      }
    }
    if {$votes} {
      dict set placed [$inst getName] [list [expr {round($sum_x / $votes)}] [expr {round($sum_y / $votes)}]]
    }
  }
}
foreach inst $eco_insts {
  if {![dict exists $placed [$inst getName]]} {
    error "eco: no neighbour places [$inst getName]"
  }
  lassign [dict get $placed [$inst getName]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# legal places
# every cell of the released layout is locked, so that only the new cells move
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $is_new [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_connect
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# clocks of the new registers
# every leaf of the tree near the new registers already drives the fanout
# limit of 8, and the nearest leaves with room lie hundreds of microns away,
# one of them clocking the tap table, whose address hold such a load would
# cut. The new registers get a leaf buffer of their own instead, a copy of
# the nearest leaf buffer on that buffer's own branch, so that they are
# clocked at the latency of their neighbours.
proc distance {inst other} {
  lassign [center $inst] x y
  lassign [center $other] ox oy
  expr {abs($x - $ox) + abs($y - $oy)}
}

proc leaf_root {net_name} {
  regsub {^clknet_leaf_\d+_} $net_name {} root
  return $root
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "eco: net [$net getName] has no driver"
}

proc sinks {net} {
  expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}
}

set sibling_clock [[[$block findInst $::env(ECO_CLOCK_LIKE)] findITerm CLK] getNet]
set root [leaf_root [$sibling_clock getName]]
set first [lindex $eco_registers 0]
set best ""
foreach net [$block getNets] {
  if {![regexp {^clknet_leaf_} [$net getName]] || [leaf_root [$net getName]] ne $root} {
    continue
  }
  set buffer [driver_of $net]
  set branch [[$buffer findITerm A] getNet]
  if {[sinks $branch] >= 8} {
    continue
  }
  set span [distance $first $buffer]
  if {$best eq "" || $span < [lindex $best 0]} {
    set best [list $span $buffer $branch]
  }
}
if {$best eq ""} {
  error "eco: no leaf buffer of $root has a branch with room"
}
lassign $best span model branch
set leaf_buffer [new_inst $::env(ECO_NAME)_clock_leaf [[$model getMaster] getName]]
set leaf [eco_net clknet_$::env(ECO_NAME)_leaf_$root]
$leaf setSigType CLOCK
[$leaf_buffer findITerm A] connect $branch
[$leaf_buffer findITerm X] connect $leaf
foreach inst $eco_registers {
  [$inst findITerm CLK] connect $leaf
}
touch $branch
touch $leaf
set sum_x 0
set sum_y 0
foreach inst $eco_registers {
  lassign [center $inst] x y
  incr sum_x $x
  incr sum_y $y
}
$leaf_buffer setLocation [expr {$sum_x / [llength $eco_registers]}] [expr {$sum_y / [llength $eco_registers]}]
$leaf_buffer setPlacementStatus PLACED
dict set placed [$leaf_buffer getName] [center $leaf_buffer]
global_connect
foreach inst $locked {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
note "clock of the new registers: [$leaf_buffer getName] ([[$leaf_buffer getMaster] getName]) on [$branch getName], beside [$model getName], [format %.1f [expr {double($span) / $dbu}]] um from the first register"

# scan
# the new registers go into the chain after the nearest flop of the same
# tree whose successor is on the same tree too, so that no lockup latch is
# needed
set chain_clock_root $root
proc scan_successor {flop} {
  set q [[$flop findITerm Q] getNet]
  foreach iterm [$q getITerms] {
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SCD"} {
      return $iterm
    }
  }
  return ""
}

set first [lindex $eco_registers 0]
set best ""
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [dict exists $is_new [$inst getName]]} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL" || [leaf_root [$clock getName]] ne $chain_clock_root} {
    continue
  }
  set next [scan_successor $inst]
  if {$next eq ""} {
    continue
  }
  set next_clock [[[$next getInst] findITerm CLK] getNet]
  if {[leaf_root [$next_clock getName]] ne $chain_clock_root} {
    continue
  }
  set span [distance $first $inst]
  if {$best eq "" || $span < [lindex $best 0]} {
    set best [list $span $inst $next]
  }
}
lassign $best span previous next
set source [[$previous findITerm Q] getNet]
$next disconnect
foreach inst $eco_registers {
  [$inst findITerm SCD] connect $source
  touch $source
  set source [[$inst findITerm Q] getNet]
}
$next connect $source
touch $source
note "scan: [llength $eco_registers] registers after [$previous getName], before [[$next getInst] getName]"

# the scan enable nets are buffered to the fanout limit, so each new
# register takes the nearest one with room
foreach inst $eco_registers {
  set best ""
  foreach candidate [$block getInsts] {
    if {[$candidate findITerm SCE] eq "NULL" || [dict exists $is_new [$candidate getName]]} {
      continue
    }
    set net [[$candidate findITerm SCE] getNet]
    if {[llength [$net getITerms]] - 1 >= 8} {
      continue
    }
    set span [distance $inst $candidate]
    if {$best eq "" || $span < [lindex $best 0]} {
      set best [list $span $net]
    }
  }
  [$inst findITerm SCE] connect [lindex $best 1]
  touch [lindex $best 1]
}

# repair of the new logic
# synthesis gives the copied gates their smallest sizes, which the released
# layout's own repair had grown on the same paths. Every cell and net that
# the edits left alone is held, so that only new cells are sized and only
# nets with a new pin are buffered.
define_corners slow fast
foreach corner {slow fast} {
  foreach library $::env(ECO_LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $library
  }
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set ::env(PLATFORM_DIR) $::env(ECO_PLATFORM_DIR)
source $::env(ECO_FLOW_DIR)/common/set_rc.tcl
set before [dict create]
set eco_names [dict create]
set repair_removed {}
foreach inst $eco_insts {
  dict set eco_names $inst [$inst getName]
}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
  if {![dict exists $is_new [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]]} {
    $net setDoNotTouch 1
  }
}
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
# the repair may remove buffers and ties that it added or that the edits
# copied, so the list of new cells is made again
set survivors {}
foreach inst $eco_insts {
  set name [dict get $eco_names $inst]
  if {[$block findInst $name] ne "NULL"} {
    lappend survivors [$block findInst $name]
  } else {
    dict unset is_new $name
    dict unset placed $name
    lappend repair_removed $name
  }
}
set eco_insts $survivors
set repair_removed_old {}
dict for {name _} $before {
  if {![dict exists $is_new $name] && [$block findInst $name] eq "NULL" && [lsearch -exact $repair_removed $name] < 0} {
    lappend repair_removed_old $name
  }
}
if {[llength $repair_removed_old]} {
  error "eco: the repair removed cells of the released layout: [lrange $repair_removed_old 0 9]"
}
note "new cells that the repair removed again: [llength $repair_removed]"
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
  if {![dict exists $before [$inst getName]]} {
    # a cell that the repair added
    dict set is_new [$inst getName] 1
    lappend eco_insts $inst
    dict set placed [$inst getName] [center $inst]
  }
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach inst $locked {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
report_worst_slack -max
report_worst_slack -min

set moved 0
foreach inst $eco_insts {
  lassign [dict get $placed [$inst getName]] x y
  lassign [center $inst] cx cy
  set moved [expr {max($moved, abs($cx - $x) + abs($cy - $y))}]
}
note "largest legalising move of a new cell: [format %.1f [expr {double($moved) / $dbu}]] um"

global_connect

# reroute
# wires of every net whose pins changed are taken out, so that the
# incremental global route gives them new guides
foreach inst $eco_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      touch $net
    }
  }
}
set rerouted {}
dict for {name _} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted $name
}
set rerouted_file [open $::env(ECO_REROUTED) w]
puts $rerouted_file [join [lsort $rerouted] "\n"]
close $rerouted_file
note "nets to reroute: [llength $rerouted]"
global_route -end_incremental

set added_file [open $::env(ECO_ADDED) w]
foreach inst $eco_insts {
  puts $added_file "[$inst getName] [[$inst getMaster] getName]"
}
close $added_file
note "cells added: [llength $eco_insts]"
close $report
write_db $::env(OUT_ODB)
