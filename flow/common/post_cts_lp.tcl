set block [ord::get_db_block]

# clock port at the root of a net
# a driver without an A or CLK input (a logic cell) ends the walk
proc tree_root {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set input "NULL"
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net $input
  }
  return [$net getName]
}

# leaf buffers of the sample clock
# a leaf drives a bank of 8 flops or fewer nearby, which the smaller buffer
# does within the slew limit at less internal power; the repair below then
# sees the tree as it stays
set leaves 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(LP_LEAF_FROM)} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set leaf 1
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] ni {CLK GATE_N}} {
      set leaf 0
    }
  }
  if {$leaf && [tree_root $net] eq "clk_smp"} {
    $inst swapMaster [[ord::get_db] findMaster $::env(LP_LEAF_TO)]
    incr leaves
  }
}
puts "clock gates: $leaves sample clock leaves sized to $::env(LP_LEAF_TO)"

source [file join [file dirname [info script]] post_cts.tcl]

# sizing for power
# cells on paths with more setup slack than the margin are sized down; the
# margin holds the flat check on the kit's slower Liberty above 0.1 ns
repair_timing -recover_power 100 -setup_margin $::env(RECOVER_SETUP_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
