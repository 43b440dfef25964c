proc group_mean {pins} {
  set times {}
  foreach pin [get_pins $pins] {
    if {[get_property [get_cells -of_objects $pin] is_macro] && ![string match u_band* [get_full_name $pin]]} {
      continue
    }
    set time [get_property $pin arrival_max_rise]
    if {[string is double -strict $time] && abs($time) < 1e6} {
      lappend times $time
    }
  }
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

proc delay_ahead {tap cell} {
  set inst [[ord::get_db_block] findInst $tap]
  set box [$inst getBBox]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set point [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $tap/A] -location $point \
    -buffer_name ${tap}_delay -net_name ${tap}_delay]
  lappend ::trunk_cells $buffer
  lappend ::trunk_fixed_nets [[[$buffer findITerm X] getNet] getName]
  return [$buffer getName]
}

# fanout of the tree
# the tree step bounds its leaves only, and may hang twenty leaves on one
# root, so a net over the kit's fanout limit gets a level of buffers, each
# over a slice of its loads taken west to east
set limit 8
foreach net [[ord::get_db_block] getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clk* [[$driver getInst] getName]]} {
    continue
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
        "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  if {[llength $loads] <= $limit} {
    continue
  }
  set slices [expr {int(ceil([llength $loads] / double($limit)))}]
  set size [expr {int(ceil([llength $loads] / double($slices)))}]
  set loads [lsort -real -index 0 $loads]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set slice [lrange $loads $first [expr {$first + $size - 1}]]
    insert_buffer -buffer_cell $::trunk_cell -load_pins [get_pins [lmap load $slice {lindex $load 2}]] \
      -location [centre [lmap load $slice {lrange $load 0 1}]] \
      -buffer_name [$net getName]_slice -net_name [$net getName]_slice
  }
  puts "clock balance: [$net getName] drove [llength $loads] pins, now $slices buffers"
}

# delays ahead of the taps
# each tree below a tap or gate is built on its own, so the taps are evened
# out here with buffers ahead of them, until the registers of every group
# meet at one mean arrival and the partition pins at theirs. Arrivals are
# the late ones at the slow corner, as the clock targets are given.
set ::delay_cell [plan_env ALIGNER_DELAY_BUFFER sg13g2_buf_2]
# the platform's clock wire values are those of Metal2; a build may give the
# values of the layers that its routed clock wires take, for this step alone
if {[info exists ::env(ALIGNER_BALANCE_CLOCK_RC)]} {
  lassign $::env(ALIGNER_BALANCE_CLOCK_RC) resistance capacitance
  set_wire_rc -clock -resistance $resistance -capacitance $capacitance
}
estimate_parasitics -placement

# offsets of the routed arrivals from these estimates, by set of registers
# a build may give a file of 'SET OFFSET' lines, each the routed midrange of
# the set's clock pins (memories included) less the mean that this step
# estimated for it, measured on an earlier routed top of the same placement
# (make aligner-balance-offsets); the step then lines up the sets' expected
# routed midranges rather than their estimated means
set ::balance_offsets [dict create]
if {[info exists ::env(ALIGNER_BALANCE_OFFSETS)] && $::env(ALIGNER_BALANCE_OFFSETS) ne ""} {
  set stream [open $::env(ALIGNER_BALANCE_OFFSETS)]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+(-?[0-9.]+)$} $line -> set offset]} {
      utl::error FLW 936 "clock balance: cannot read '$line' in $::env(ALIGNER_BALANCE_OFFSETS)"
    }
    dict set ::balance_offsets $set $offset
  }
  close $stream
}
proc balance_offset {set} {
  if {![dict size $::balance_offsets]} {
    return 0.0
  }
  if {![dict exists $::balance_offsets $set]} {
    utl::error FLW 937 "clock balance: no offset for $set in $::env(ALIGNER_BALANCE_OFFSETS)"
  }
  dict get $::balance_offsets $set
}

# buffers ahead of a head cell until the pins' expected arrival comes within
# half a step of the target; set names the offset that applies
proc balance_to {group head pins target {set ""}} {
  if {$set eq ""} {
    set set $group
  }
  set shift [expr {$group eq "partitions" ? 0.0 : [balance_offset $set]}]
  set before [group_mean $pins]
  set mean $before
  set added 0
  set step 0.0
  while {$added < 40} {
    if {$mean + $shift + $step / 2.0 >= $target} {
      break
    }
    set head [delay_ahead $head $::delay_cell]
    incr added
    set now [group_mean $pins]
    set step [expr {$now - $mean}]
    set mean $now
  }
  puts [format "clock balance: %-11s %2d buffers, mean arrival %.3f to %.3f ns (aim %.3f, set %s, offset %+.3f)" \
    $group $added $before $mean $target $set $shift]
}

# a regional gate whose inferred gates have a buffer of their own counts the
# later of its two sets of registers, and the earlier set is then delayed
# below the regional gate to the same aim
set ::balance_set [dict create]
foreach group $::trunk_split {
  set direct [group_mean [dict get $::trunk_sinks ${group}_direct]]
  set gated [group_mean [dict get $::trunk_sinks ${group}_gates]]
  puts [format "clock balance: %s registers %.3f ns, behind its inferred gates %.3f ns" $group $direct $gated]
  if {$gated + [balance_offset ${group}_gates] > $direct + [balance_offset ${group}_direct]} {
    dict set ::trunk_sinks $group [dict get $::trunk_sinks ${group}_gates]
    dict set ::trunk_early $group direct
    dict set ::balance_set $group ${group}_gates
  } else {
    dict set ::trunk_sinks $group [dict get $::trunk_sinks ${group}_direct]
    dict set ::trunk_early $group gates
    dict set ::balance_set $group ${group}_direct
  }
}

set top_groups {}
foreach group {north middle seam history correlator gates} {
  if {[dict exists $::trunk_taps $group]} {
    lappend top_groups $group
  }
}
proc balance_set {group} {
  if {[dict exists $::balance_set $group]} {
    return [dict get $::balance_set $group]
  }
  return $group
}
set latest 0.0
foreach group $top_groups {
  set latest [expr {max($latest, [group_mean [dict get $::trunk_sinks $group]] + [balance_offset [balance_set $group]])}]
}
set targets [dict create partitions [plan_env ALIGNER_PARTITION_PIN_ARRIVAL 2.2]]
foreach group $top_groups {
  dict set targets $group [expr {max($latest, [plan_env ALIGNER_TOP_ARRIVAL 2.2])}]
}
dict for {group target} $targets {
  balance_to $group [dict get $::trunk_taps $group] [dict get $::trunk_sinks $group] $target [balance_set $group]
}
foreach group $::trunk_split {
  set early ${group}_[dict get $::trunk_early $group]
  balance_to $early [dict get $::trunk_taps $early] [dict get $::trunk_sinks $early] [dict get $targets $group]
}

if {[info exists ::env(ALIGNER_BALANCE_CLOCK_RC)]} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

set_dont_touch [get_cells [lmap inst $::trunk_cells {$inst getName}]]
set_dont_touch [get_nets $::trunk_fixed_nets]
