# buffers below the inferred gates
# the tree step puts a buffer below each gate even where the gate can drive
# the bank itself; the buffer costs a level that the clk_b capture side
# cannot spend, so where the bank fits the fanout limit the gate drives it
set block [ord::get_db_block]

proc tree_root {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set net [[lindex [[$driver getInst] getITerms] 0] getNet]
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
        set net [$iterm getNet]
      }
    }
  }
  return [$net getName]
}
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && [string match {clockgate$*} [$inst getName]]} {
    lappend gates $inst
  }
}
set removed 0
foreach gate $gates {
  set gate_net [[$gate findITerm GCLK] getNet]
  set loads [lsearch -all -inline -not -exact [$gate_net getITerms] [$gate findITerm GCLK]]
  if {[llength $loads] != 1} {
    continue
  }
  set buffer [[lindex $loads 0] getInst]
  if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
    continue
  }
  set buffer_net [[$buffer findITerm X] getNet]
  set sinks [lsearch -all -inline -not -exact [$buffer_net getITerms] [$buffer findITerm X]]
  if {[llength $sinks] > $::env(CTS_CLUSTER_SIZE) || [llength [$buffer_net getBTerms]]} {
    continue
  }
  foreach sink $sinks {
    $sink disconnect
    $sink connect $gate_net
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $buffer_net
  incr removed
}
puts "clock gates: $removed buffers below inferred gates removed"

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
  if {$net eq "NULL" || [tree_root $net] ne "clk_smp"} {
    continue
  }
  set leaf 1
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] ni {CLK GATE_N}} {
      set leaf 0
    }
  }
  if {$leaf} {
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
