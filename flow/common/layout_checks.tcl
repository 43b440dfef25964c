read_db $::env(DATABASE)
set block [ord::get_db_block]
set failures {}

# placement
if {[catch {check_placement -verbose} message]} {
  lappend failures "placement: $message"
}

# macros
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? $inst : [continue]}
}]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [$inst getOrigin] x y
  if {![$inst isFixed]} {
    lappend failures "macro $name: not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name: outside the core"
  }
  if {[$inst getOrient] ni {R0 R180 MX MY}} {
    lappend failures "macro $name: orientation [$inst getOrient]"
  }
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name: off the manufacturing grid"
  }
  foreach other $macros {
    set near [$other getBBox]
    if {[string compare $name [$other getName]] < 0
        && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax]
        && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
      lappend failures "macro $name: overlaps [$other getName]"
    }
  }
}

# supplies
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    lappend failures "supply $name: no net"
    continue
  }
  if {![llength [$net getBTerms]]} {
    lappend failures "supply $name: no pin"
  }
  if {![llength [$net getSWires]]} {
    lappend failures "supply $name: no grid"
  } elseif {![check_power_grid -net $name]} {
    lappend failures "supply $name: grid not connected"
  }
}
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open]} {
  lappend failures "supply: [llength $open] supply pins unconnected, such as [lrange $open 0 4]"
}

# scan chains
# each chain is followed from its scan_in pin through buffers, scan flops
# and lockup latches to its scan_out pin. Every flop but a synchronizer's
# first stage must be on exactly one chain of at most 600.
source [file join [file dirname [info script]] scan_cells.tcl]
proc signal_pins {inst direction} {
  lmap iterm [$inst getITerms] {
    expr {[$iterm getSigType] eq "SIGNAL" && [$iterm getIoType] eq $direction ? $iterm : [continue]}
  }
}
proc chain_sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set outputs [signal_pins $inst OUTPUT]
    if {$pin eq "SCD" || ([[$inst getMaster] getName] eq $::lockup_master && $pin eq "D")} {
      lappend found $iterm
    } elseif {[llength [signal_pins $inst INPUT]] == 1 && [llength $outputs] == 1 && [[lindex $outputs 0] getNet] ne "NULL"} {
      lappend found {*}[chain_sinks [[lindex $outputs 0] getNet]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found $bterm
    }
  }
  return $found
}

set on_chain {}
set longest [llength [$block getInsts]]
foreach input [$block getBTerms] {
  if {![regexp {^scan_in(.*)$} [$input getName] -> index]} {
    continue
  }
  set net [$input getNet]
  set flops 0
  set latches 0
  set end ""
  set steps 0
  while {$net ne "NULL" && $end eq "" && [incr steps] < $longest} {
    set sinks [chain_sinks $net]
    if {[llength $sinks] != 1} {
      lappend failures "scan chain scan_in$index: [llength $sinks] next steps after net [$net getName]"
      break
    }
    set sink [lindex $sinks 0]
    if {[string match *BTerm* [$sink getTypeName]]} {
      set end [$sink getName]
      break
    }
    set inst [$sink getInst]
    if {[[$sink getMTerm] getName] eq "SCD"} {
      if {[dict exists $on_chain [$inst getName]]} {
        lappend failures "scan chain scan_in$index: [$inst getName] met twice"
        break
      }
      dict set on_chain [$inst getName] 1
      incr flops
    } else {
      incr latches
    }
    set net [[$inst findITerm Q] getNet]
  }
  if {$end ne "scan_out$index"} {
    lappend failures "scan chain scan_in$index: ends at '$end'"
  }
  if {$flops > 600} {
    lappend failures "scan chain scan_in$index: $flops flops"
  }
  puts "scan chain scan_in$index: $flops flops, $latches lockup latches, ends at $end"
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $scan_twins $master] && ![scan_exempt $inst]} {
    lappend failures "scan: [$inst getName] is still a plain flop"
  } elseif {[$inst findITerm SCD] ne "NULL" && ![dict exists $on_chain [$inst getName]]} {
    lappend failures "scan: [$inst getName] is on no chain"
  }
}

# verdict
foreach failure $failures {
  puts "layout check failed: $failure"
}
puts "layout checks: [llength $macros] macros, [llength [$block getInsts]] instances, [dict size $on_chain] scan flops, [llength $failures] failures"
exit [expr {[llength $failures] > 0}]
