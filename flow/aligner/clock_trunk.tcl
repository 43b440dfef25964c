source [file join [file dirname [info script]] geometry.tcl]
global plan
plan_layout

set ::trunk_block [ord::get_db_block]
set ::trunk_dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set ::trunk_cell [plan_env ALIGNER_TRUNK_BUFFER sg13g2_buf_8]
set trunk_step [plan_env ALIGNER_TRUNK_STEP 260]
set ::trunk_cells {}

proc trunk_inst {name} {
  set inst [$::trunk_block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 931 "clock trunk: no instance $name"
  }
  return $inst
}

# centre of an instance pin, in microns
proc pin_point {inst pin} {
  set box [[$inst findITerm $pin] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::trunk_dbu}] \
       [expr {([$box yMin] + [$box yMax]) / 2.0 / $::trunk_dbu}]
}

proc port_point {name} {
  set box [[$::trunk_block findBTerm $name] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::trunk_dbu}] \
       [expr {([$box yMin] + [$box yMax]) / 2.0 / $::trunk_dbu}]
}

proc move_cell {inst x y} {
  $inst setLocation [expr {round($x * $::trunk_dbu)}] [expr {round($y * $::trunk_dbu)}]
  $inst setPlacementStatus PLACED
}

# one buffer ahead of the given pins, which share a net
proc buffer_ahead {pins point name} {
  set inst [insert_buffer -buffer_cell $::trunk_cell -load_pins $pins -location $point \
    -buffer_name $name -net_name $name]
  lappend ::trunk_cells $inst
  return $inst
}

# points every step microns along a rectilinear path, ending on its last corner
proc path_points {corners step} {
  set points {}
  set left $step
  lassign [lindex $corners 0] x y
  foreach corner [lrange $corners 1 end] {
    lassign $corner x1 y1
    set length [expr {abs($x1 - $x) + abs($y1 - $y)}]
    set done 0.0
    while {$length - $done > $left} {
      set done [expr {$done + $left}]
      set share [expr {$done / $length}]
      lappend points [list [expr {$x + ($x1 - $x) * $share}] [expr {$y + ($y1 - $y) * $share}]]
      set left $step
    }
    set left [expr {$left - ($length - $done)}]
    set x $x1
    set y $y1
  }
  if {[llength $points] && $left < $step / 3.0} {
    set points [lrange $points 0 end-1]
  }
  lappend points [list $x $y]
  return $points
}

# buffers along a rectilinear path, the last driving the end pins and each
# hung pin on the buffer nearest to it; returns the first buffer
proc buffer_line {corners step end_pins hung_pins name} {
  set points [path_points $corners $step]
  set hangers {}
  foreach pin $hung_pins {
    lassign [split $pin /] inst_name pin_name
    lassign [pin_point [trunk_inst $inst_name] $pin_name] px py
    set best 1e9
    set index 0
    foreach point $points {
      lassign $point x y
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$distance < $best} {
        set best $distance
        set nearest $index
      }
      incr index
    }
    dict lappend hangers $nearest $pin
  }
  set pins $end_pins
  for {set index [expr {[llength $points] - 1}]} {$index >= 0} {incr index -1} {
    if {[dict exists $hangers $index]} {
      lappend pins {*}[dict get $hangers $index]
    }
    set inst [buffer_ahead [get_pins $pins] [lindex $points $index] ${name}_$index]
    set pins [list "[$inst getName]/A"]
  }
  return $inst
}

proc centre {points} {
  set sx 0.0
  set sy 0.0
  foreach point $points {
    lassign $point x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]
}

proc join_net {inst pin net} {
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}

# floorplan figures in die coordinates
set centre_x [plan_die_x [expr {$plan(core_width) / 2.0}]]
set row $plan(row_height)
set core_top [plan_die_y $plan(core_height)]
set column_bottom [plan_die_y $plan(column_y)]
set column_top [plan_die_y [expr {$plan(column_y) + $plan(column_height)}]]
set band_top [plan_die_y [expr {$plan(band_y) + $plan(band_height)}]]
set seam_y [expr {($band_top + $column_bottom) / 2.0}]
set north_y [expr {$column_top + $plan(pair_gap) + 2 * $row}]
set channel_x [plan_die_x [expr {$plan(column_x,0) + $plan(sram_width) + $plan(inner_channel_west) / 2.0}]]
set south_y [plan_die_y [expr {$plan(band_y) - 4 * $row}]]

# clock entries
# each scan mux stands at its clock pin, clk_smp's below the north pin and
# each converter's between its south pin and the partition's clk_b
set smp_mux [trunk_inst u_clocking.u_smp_mux.u_mux]
lassign [port_point clk_smp] smp_x
move_cell $smp_mux [expr {$smp_x - 2.0}] [expr {$core_top - $row}]
set root_net [[$smp_mux findITerm X] getNet]
set root_point [list $smp_x [expr {$core_top - 3 * $row}]]
for {set band 0} {$band < 4} {incr band} {
  set mux [trunk_inst u_clocking.u_b${band}_mux.u_mux]
  lassign [port_point clk_b$band] x
  move_cell $mux [expr {$x - 2.0}] $south_y
  if {![info exists ::env(ALIGNER_CLK_B_DIRECT)]} {
    buffer_ahead [get_pins u_band$band/clk_b] [list $x [expr {$south_y + $row}]] clk_b${band}_pin
  }
}

# scan clock
# the pin's buffers from placement served short wires to muxes that have
# since moved, so each mux input is taken onto the pin and the old buffers
# go. One line runs to the north mux along the trunk's way, a little apart
# from it, and one down the west side and along the south strip.
set scan_net [[$::trunk_block findBTerm clk_scan] getNet]
set old_buffers {}
set scan_pins {}
foreach band {0 1 2 3} {
  lappend scan_pins u_clocking.u_b${band}_mux.u_mux/A1
}
lappend scan_pins u_clocking.u_smp_mux.u_mux/A1
foreach pin $scan_pins {
  lassign [split $pin /] inst_name pin_name
  set iterm [[trunk_inst $inst_name] findITerm $pin_name]
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver ne "NULL"} {
    lappend old_buffers [$driver getInst]
  }
  join_net [trunk_inst $inst_name] $pin_name $scan_net
}
while {[llength $old_buffers]} {
  set inst [lindex $old_buffers 0]
  set old_buffers [lrange $old_buffers 1 end]
  if {[lsearch -exact [$::trunk_block getInsts] $inst] < 0} {
    continue
  }
  # placement repair may have left inverter pairs as well as buffers
  set output_pin [expr {[string match sg13g2_inv_* [[$inst getMaster] getName]] ? "Y" : "X"}]
  set output [[$inst findITerm $output_pin] getNet]
  if {$output ne "NULL" && [llength [$output getITerms]] > 1} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  if {$output ne "NULL"} {
    odb::dbNet_destroy $output
  }
  set driver [$input getFirstOutput]
  if {$driver ne "NULL" && [regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} {
    lappend old_buffers [$driver getInst]
  }
}
set scan_corners [list [port_point clk_scan] [list [expr {$channel_x + 15}] [expr {$seam_y + 15}]] \
  [list [expr {$channel_x + 15}] [expr {$north_y + $row}]] [list $smp_x [expr {$north_y + $row}]] $root_point]
buffer_line $scan_corners $trunk_step [get_pins u_clocking.u_smp_mux.u_mux/A1] {} clk_scan_north
set west_x [plan_die_x [expr {$plan(column_x,0) / 2.0}]]
lassign [pin_point [trunk_inst u_clocking.u_b3_mux.u_mux] A1] last_x
set scan_corners [list [port_point clk_scan] [list $west_x [expr {$seam_y - 15}]] \
  [list $west_x [expr {$south_y + $row}]] [list $last_x [expr {$south_y + $row}]]]
buffer_line $scan_corners $trunk_step [get_pins u_clocking.u_b3_mux.u_mux/A1] \
  [lmap band {0 1 2} {string cat u_clocking.u_b${band}_mux.u_mux/A1}] clk_scan_south

# inferred gates over a leaf's registers
# the tree step gives a gate with more registers than a leaf takes two more
# levels than a gate with a leaf's worth, which on the routed 2.4 top put
# those registers up to 0.3 ns after their neighbours on the same tap. Each
# such gate gets copies, on the same clock, enable and test enable, until
# no copy drives more than ALIGNER_GATE_SPLIT registers, taken west to east;
# a copy is a gate like any other that synthesis inferred (clockgate$_N)
if {[info exists ::env(ALIGNER_GATE_SPLIT)]} {
  set split_limit $::env(ALIGNER_GATE_SPLIT)
  set next_gate 0
  set inferred {}
  foreach inst [$::trunk_block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && [regexp {^clockgate\$_(\d+)$} [$inst getName] -> number]} {
      set next_gate [expr {max($next_gate, $number + 1)}]
      lappend inferred $inst
    }
  }
  set split_gates 0
  set copies 0
  foreach inst $inferred {
    set loads {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend loads [list $x $y $iterm]
      }
    }
    if {[llength $loads] <= $split_limit} {
      continue
    }
    set parts [expr {int(ceil([llength $loads] / double($split_limit)))}]
    set size [expr {int(ceil([llength $loads] / double($parts)))}]
    set loads [lsort -integer -index 0 $loads]
    # the gate keeps the westmost slice, and each gate stands at the middle
    # of its slice
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
      set slice [lrange $loads $first [expr {$first + $size - 1}]]
      if {$first == 0} {
        set copy $inst
      } else {
        set name "clockgate\$_$next_gate"
        incr next_gate
        set copy [odb::dbInst_create $::trunk_block [$inst getMaster] $name]
        foreach pin {CLK GATE SCE} {
          set net [[$inst findITerm $pin] getNet]
          if {$net eq "NULL"} {
            utl::error FLW 935 "clock trunk: [$inst getName]/$pin is not connected"
          }
          [$copy findITerm $pin] connect $net
        }
        set net [odb::dbNet_create $::trunk_block "${name}_gclk"]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        foreach load $slice {
          set iterm [lindex $load 2]
          $iterm disconnect
          $iterm connect $net
        }
        incr copies
      }
      set xs [lmap load $slice {lindex $load 0}]
      set ys [lmap load $slice {lindex $load 1}]
      $copy setLocation [expr {round(([tcl::mathop::+ {*}$xs]) / double([llength $xs]))}] \
        [expr {round(([tcl::mathop::+ {*}$ys]) / double([llength $ys]))}]
      $copy setPlacementStatus PLACED
    }
    incr split_gates
  }
  global_connect
  puts "clock trunk: $split_gates inferred gates over $split_limit registers, $copies copies"
}

# sinks of clk_smp by region
set recombiner_outputs [get_ports {rc_data* rc_valid rc_side*}]
set recombiner_inputs [get_ports {rc_pkt*}]
set recombiner_cells [concat \
  [get_fanin -to $recombiner_outputs -startpoints_only -only_cells] \
  [get_fanout -from $recombiner_inputs -endpoints_only -only_cells]]
foreach cell $recombiner_cells {
  set recombiner([get_full_name $cell]) 1
}
# spare flops of the recombiner port, on its local tree with no port path
if {[info exists ::env(ALIGNER_RECOMBINER_SPARES)]} {
  foreach cell [get_cells $::env(ALIGNER_RECOMBINER_SPARES)] {
    set recombiner([get_full_name $cell]) 1
  }
}
set gates {history u_adapt.u_history_gate.u_icg correlator u_adapt.u_correlator_gate.u_icg}
dict for {group gate} $gates {
  set gate_group($gate) $group
}
set groups {recombiner {} partitions {} north {} middle {} seam {}}
# the low-power build's inferred gates get taps of their own (see below)
set gate_taps [info exists ::env(ALIGNER_GATE_TAPS)]
if {$gate_taps} {
  dict set groups gates {}
}
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  set name [string map {\\ {}} [$inst getName]]
  set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
  lassign [pin_point $inst [[$iterm getMTerm] getName]] x y
  if {[info exists recombiner($name)]} {
    set group recombiner
  } elseif {[info exists gate_group($name)]} {
    set group $gate_group($name)
  } elseif {$gate_taps && [string match {clockgate$*} $name]} {
    set group gates
  } elseif {[[$inst getMaster] getName] eq "band"} {
    set group partitions
  } elseif {$y > $column_top} {
    set group north
  } elseif {$y > $column_bottom} {
    set group middle
  } else {
    set group seam
  }
  dict lappend groups $group $pin
  dict lappend centres $group [list $x $y]
}
set gates_below {}
dict for {group gate} $gates {
  foreach iterm [[[[trunk_inst $gate] findITerm GCLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$gate_taps && [string match {clockgate$*} [[$iterm getInst] getName]]} {
      dict lappend gates_below $group $pin
    } else {
      dict lappend groups_below $group $pin
    }
  }
}
set ::trunk_sinks {}
dict for {group pins} $groups {
  puts "clock trunk: $group [llength $pins] sinks"
  dict set ::trunk_sinks $group [lmap pin $pins {get_full_name $pin}]
}
dict for {group pins} $groups_below {
  puts "clock trunk: $group gate, [llength $pins] sinks behind it"
  dict set ::trunk_sinks $group [lmap pin $pins {get_full_name $pin}]
}

# the registers behind inferred gates arrive a gate, a buffer and a tree
# level after the gate's pin, 0.3 to 0.6 ns at the slow corner, so in the
# low-power build the gates do not share their neighbours' taps: those of
# the ungated logic hang on a tap of their own, and those behind a regional
# gate on one of two buffers beside it, the other taking the regional
# gate's own registers. The balance step then lines up the registers behind
# the gates, not the gates' pins, with the rest.
proc registers_behind {pins} {
  set behind {}
  foreach pin $pins {
    set gate [trunk_inst [get_full_name [get_cells -of_objects $pin]]]
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend behind [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $behind
}
set ::trunk_split {}
if {$gate_taps} {
  dict set ::trunk_sinks gates [registers_behind [dict get $groups gates]]
  puts "clock trunk: gates [llength [dict get $groups gates]] sinks, [llength [dict get $::trunk_sinks gates]] registers behind them"
  dict for {group pins} $gates_below {
    dict set ::trunk_sinks ${group}_gates [registers_behind $pins]
    dict set ::trunk_sinks ${group}_direct [dict get $::trunk_sinks $group]
    puts "clock trunk: $group gate, [llength $pins] inferred gates behind it, [llength [dict get $::trunk_sinks ${group}_gates]] registers behind them"
  }
}

# local tree of the recombiner port, at the mux
set recombiner_tap [buffer_ahead [dict get $groups recombiner] \
  [list [expr {$smp_x + 4.0}] [expr {$core_top - 2 * $row}]] clk_recombiner]

# top registers, memories and gates, each group from a tap at its middle,
# so that the balance step can delay it as a whole
set ::trunk_taps {}
foreach group {north middle seam history correlator gates} {
  if {![dict exists $groups $group]} {
    continue
  }
  set pins [dict get $groups $group]
  if {[llength $pins]} {
    set tap($group) [buffer_ahead $pins [centre [dict get $centres $group]] clk_top_$group]
    dict set ::trunk_taps $group [$tap($group) getName]
  }
}
# the two buffers below a regional gate with inferred gates behind it stand
# beside the gate, so that its weak output drives two short wires, and each
# drives its own tree
dict for {group pins} $gates_below {
  set gate [trunk_inst [dict get $gates $group]]
  lassign [pin_point $gate GCLK] x y
  set below($group,direct) [buffer_ahead [dict get $groups_below $group] [list [expr {$x + 3.0}] $y] clk_top_${group}_direct]
  set below($group,gates) [buffer_ahead $pins [list [expr {$x + 3.0}] [expr {$y + $row}]] clk_top_${group}_gates]
  dict set ::trunk_taps ${group}_direct [$below($group,direct) getName]
  dict set ::trunk_taps ${group}_gates [$below($group,gates) getName]
  lappend ::trunk_split $group
}

# h-tree in the seam gap, from the middle to the four partition pins
set leaves {}
for {set band 0} {$band < 4} {incr band} {
  lassign [pin_point [trunk_inst u_band$band] clk_smp] x
  lappend leaves [buffer_ahead [get_pins u_band$band/clk_smp] [list $x [expr {$band_top + 2 * $row}]] clk_partition$band]
  lappend leaf_x $x
}
set halves {}
foreach {west east} $leaves {west_x east_x} $leaf_x {
  set pins [get_pins [list [$west getName]/A [$east getName]/A]]
  lappend halves [buffer_ahead $pins [list [expr {($west_x + $east_x) / 2.0}] $seam_y] clk_htree_half]
}
set pins [get_pins [lmap half $halves {string cat [$half getName] /A}]]
set htree [buffer_ahead $pins [list $centre_x $seam_y] clk_htree]
dict set ::trunk_taps partitions [$htree getName]

# trunk
# from the mux south through the north strip, down the west inner channel
# and east along the seam gap to the h-tree; each group's tap hangs on the
# trunk buffer nearest to it
set corners [list $root_point [list $smp_x $north_y] [list $channel_x $north_y] \
  [list $channel_x $seam_y] [list [expr {$centre_x - $trunk_step / 4.0}] $seam_y]]
set hung {}
foreach group [array names tap] {
  lappend hung "[$tap($group) getName]/A"
}
buffer_line $corners $trunk_step [get_pins "[$htree getName]/A"] $hung clk_trunk

# the hand-built part stays as it is, and the tree step builds only below
# the taps and the gates
set tap_nets [list [[$recombiner_tap findITerm X] getNet]]
foreach group {north middle seam gates} {
  if {[info exists tap($group)]} {
    lappend tap_nets [[$tap($group) findITerm X] getNet]
  }
}
foreach key [array names below] {
  lappend tap_nets [[$below($key) findITerm X] getNet]
}
set fixed_nets {}
foreach inst $::trunk_cells {
  set net [[$inst findITerm X] getNet]
  if {[lsearch $tap_nets $net] < 0} {
    lappend fixed_nets [$net getName]
  }
}
set ::trunk_fixed_nets $fixed_nets
dict for {group gate} $gates {
  if {$group ni $::trunk_split} {
    lappend tap_nets [[[trunk_inst $gate] findITerm GCLK] getNet]
  }
}
# each gate that synthesis inferred gets a tree of its own, since a gate
# driving its bank by itself leaves the flops' clock slew too slow
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && [string match {clockgate$*} [$inst getName]]} {
    lappend tap_nets [[$inst findITerm GCLK] getNet]
  }
}
set tap_names [lmap net $tap_nets {$net getName}]
puts "clock trunk: [llength $::trunk_cells] buffers, tree below [join $tap_names {, }]"

# the planned latencies end here, since the tree below the taps is built
# against the trunk as it stands
set ::clock_tree_built 1
source $::env(BSA_SDC_FILE)
set ::env(CTS_ARGS) [concat $::env(ALIGNER_CTS_ARGS) [list -clk_nets $tap_names]]
