source [file join [file dirname [info script]] scan_cells.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set row_band [expr {4 * 3.78}]

proc location {inst} {
  lassign [$inst getLocation] x y
  list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

# tree of a clock net
# a gate that synthesis inferred for a register bank stays in its parent's
# tree, since the tree step balances through it; a chain that passes from
# bank to bank then needs no lockup latch
proc tree_of {net} {
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" || ![string match {clockgate$*} [$inst getName]]} {
      break
    }
    set net [[$inst findITerm CLK] getNet]
  }
  return [$net getName]
}

# scan flops by clock tree
set trees {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  dict lappend trees [tree_of [[$inst findITerm CLK] getNet]] $inst
}

# order of the trees
# clk_b goes first and the clk_smp trees follow from south to north, so a
# chain crosses from clk_b into clk_smp only, as the capture fifo does
set ranked {}
dict for {clock flops} $trees {
  set total 0.0
  foreach inst $flops {
    set total [expr {$total + [lindex [location $inst] 1]}]
  }
  set first [expr {[$block findBTerm $clock] ne "NULL" && [regexp {^clk_b} $clock]}]
  lappend ranked [list [expr {!$first}] [expr {$total / [llength $flops]}] $clock]
}
set ranked [lsort -real -index 1 $ranked]
set ranked [lsort -integer -index 0 $ranked]

# serpentine within each tree
set order {}
foreach entry $ranked {
  set keyed {}
  foreach inst [dict get $trees [lindex $entry 2]] {
    lassign [location $inst] x y
    set row [expr {int($y / $row_band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend order [lindex $item 2]
  }
}

# chain ports
# only scan_in pins that drive nothing start a chain, so that a top leaves
# the pins that feed its partitions alone
set inputs {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[regexp {^scan_in(\[\d+\])?$} [$bterm getName]] && ($net eq "NULL" || ![llength [$net getITerms]])} {
    lappend inputs [$bterm getName]
  }
}
set inputs [lsort -dictionary $inputs]
set chains [llength $inputs]
if {$chains == 0 || [llength $order] == 0} {
  error "scan stitch: [llength $order] scan flops and $chains scan_in pins"
}
set length [expr {int(ceil(double([llength $order]) / $chains))}]

# chains of equal length
set lockups 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set members [lrange $order [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  set input_name [lindex $inputs $chain]
  set output_name [string map {scan_in scan_out} $input_name]

  # scan input pin
  set input_pin [$block findBTerm $input_name]
  set previous_net [$input_pin getNet]
  if {$previous_net eq "NULL"} {
    set previous_net [odb::dbNet_create $block $input_name]
    $input_pin connect $previous_net
  }
  set previous_clock ""

  foreach inst $members {
    set clock_net [[$inst findITerm CLK] getNet]
    set scan_input [$inst findITerm SCD]
    $scan_input disconnect

    # lockup latch between trees
    # it holds the last bit of the old tree through the low phase of that
    # tree's clock, so the next tree may clock late without a hold race
    if {$previous_clock ne "" && [tree_of $previous_clock] ne [tree_of $clock_net]} {
      incr lockups
      lassign [$previous_inst getLocation] x y
      set latch [odb::dbInst_create $block [$db findMaster $lockup_master] "scan_lockup_$lockups"]
      set tie [odb::dbInst_create $block [$db findMaster $tie_high_master] "scan_lockup_tie_$lockups"]
      set tie_net [odb::dbNet_create $block "scan_lockup_tie_${lockups}_net"]
      set latch_net [odb::dbNet_create $block "scan_lockup_${lockups}_q"]
      foreach cell [list $latch $tie] {
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
      }
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm GATE_N] connect $previous_clock
      [$latch findITerm D] connect $previous_net
      [$latch findITerm Q] connect $latch_net
      set previous_net $latch_net
    }

    $scan_input connect $previous_net
    set previous_net [[$inst findITerm Q] getNet]
    set previous_clock $clock_net
    set previous_inst $inst
  }

  # scan output pin
  # the tie cell that held it low gives way to a buffer
  set output_pin [$block findBTerm $output_name]
  set output_net [$output_pin getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm isOutputSignal]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  lassign [$previous_inst getLocation] x y
  set buffer [odb::dbInst_create $block [$db findMaster $buffer_master] "scan_out_buffer_$chain"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous_net
  [$buffer findITerm X] connect $output_net

  puts "scan stitch: chain $chain from $input_name to $output_name, [llength $members] flops"
}
puts "scan stitch: $lockups lockup latches"

# supplies of the new cells
global_connect
