proc plan_number {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc pin_of {iterm} {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return ""
}

proc slacks {pin} {
  set hold [get_property $pin slack_min]
  set setup [get_property $pin slack_max]
  if {![string is double -strict $hold] || ![string is double -strict $setup]} {
    return {}
  }
  list $hold $setup
}

proc centre {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] left bottom
    set x [expr {$x + $left}]
    set y [expr {$y + $bottom}]
  }
  list [expr {round($x / [llength $iterms])}] [expr {round($y / [llength $iterms])}]
}

# limits
# the window takes in loads that meet the hold margin only narrowly, since the
# repair pads those too once global routes lengthen the wires. A
# sg13g2_dlygate4sd3_1 takes 0.6 to 0.75 ns at the slow corner, which a load
# within that much of the setup margin cannot give.
set hold_limit [expr {[plan_number HOLD_SLACK_MARGIN 0.0] + [plan_number HOLD_APART_WINDOW 0.1]}]
set setup_limit [expr {[plan_number SETUP_SLACK_MARGIN 0.0] + [plan_number HOLD_APART_SETUP 0.75]}]
set fanout [plan_number HOLD_APART_FANOUT 8]
set buffer_master [plan_number HOLD_APART_BUFFER sg13g2_buf_1]

estimate_parasitics -placement
set block [ord::get_db_block]

# shared nets
set shared {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isDoNotTouch]} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]} {
    continue
  }
  set pin [pin_of $driver]
  if {[llength [get_property $pin clocks]]} {
    continue
  }
  set driver_slacks [slacks $pin]
  if {![llength $driver_slacks]} {
    continue
  }
  lassign $driver_slacks hold setup
  if {$hold < $hold_limit && $setup < $setup_limit} {
    lappend shared $net
  }
}

# loads apart
# the repair pads a net ahead of all the loads that it finds narrow, and
# ahead of a whole buffer tree where they lie in several of its branches, so
# loads that cannot give setup take the delay too. A net whose loads lead to
# both kinds of endpoint is kept from the repair, and its loads that need hold
# and can give setup move onto buffers of their own, which the repair pads
# instead. Loads that lead to both are padded past their own cell, where the
# paths part.
set guarded 0
set moved 0
set stuck {}
foreach net $shared {
  set both {}
  set needy {}
  set critical 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load_slacks [slacks [pin_of $iterm]]
    if {![llength $load_slacks]} {
      continue
    }
    lassign $load_slacks hold setup
    if {$hold < $hold_limit && $setup < $setup_limit} {
      lappend both $iterm
    } elseif {$hold < $hold_limit} {
      lappend needy [list [lindex [centre [list $iterm]] 0] $iterm]
    } elseif {$setup < $setup_limit} {
      incr critical
    }
  }
  if {![llength $both] && !($critical && [llength $needy])} {
    continue
  }

  # an endpoint that leads to both has no later cell to pad, so its net
  # stays open to the repair
  set ends {}
  foreach iterm $both {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [$master isSequential]} {
      lappend ends "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {[llength $ends]} {
    set stuck [concat $stuck $ends]
    continue
  }

  set needy [lmap item [lsort -integer -index 0 $needy] {lindex $item 1}]
  for {set first 0} {$first < [llength $needy]} {incr first $fanout} {
    set iterms [lrange $needy $first [expr {$first + $fanout - 1}]]
    set name apart_[incr moved]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] $name]
    $buffer setLocation {*}[centre $iterms]
    $buffer setPlacementStatus PLACED
    set branch [odb::dbNet_create $block ${name}_net]
    foreach term [$buffer getITerms] {
      if {[$term isInputSignal]} {
        $term connect $net
      } elseif {[$term isOutputSignal]} {
        $term connect $branch
      }
    }
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $branch
    }
  }
  $net setDoNotTouch 1
  incr guarded
}

if {$moved} {
  global_connect
  detailed_placement
  estimate_parasitics -placement
}
foreach pin $stuck {
  puts "hold apart: $pin needs hold and cannot give setup, left to the repair"
}
puts "hold apart: [llength $shared] shared nets, $guarded kept from the repair, $moved buffers for loads that need hold"
