read_db $::env(START_ODB)
set db [ord::get_db]
set block [ord::get_db_block]
set report [open $::env(METAL_REPORT) w]

proc note {text} {
  puts $::report $text
  puts "metal eco: $text"
}

# every cell as it stands, which the route step compares again at its end
set cells_file [open $::env(METAL_CELLS) w]
foreach inst [$block getInsts] {
  puts $cells_file [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
close $cells_file

# names as the netlist writes them, or with the brackets escaped as the
# database keeps bus bits
proc net_of {name} {
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set net [$::block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  error "metal eco: no net $name"
}

proc inst_of {name} {
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set inst [$::block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "metal eco: no cell $name"
}

proc touch {net} {
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    dict set ::touched [$net getName] 1
  }
}

proc is_spare {inst} {
  regexp $::env(METAL_SPARE_PATTERN) [$inst getName]
}

proc spare_pin {inst_name pin} {
  set inst [inst_of $inst_name]
  if {![is_spare $inst]} {
    error "metal eco: $inst_name is no spare cell"
  }
  dict set ::used [$inst getName] 1
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "metal eco: $inst_name has no pin $pin"
  }
  return $iterm
}

proc spare_driven {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [is_spare [$iterm getInst]]} {
      return 1
    }
  }
  return 0
}

# the spares and their nets are held with dont_touch, which is lifted for
# the edit and set again after it
proc rewire {iterm net} {
  set inst [$iterm getInst]
  set held [list $inst [$inst isDoNotTouch]]
  $inst setDoNotTouch 0
  foreach other [list [$iterm getNet] $net] {
    if {$other eq "NULL" || ![$other isDoNotTouch]} {
      continue
    }
    if {![spare_driven $other]} {
      error "metal eco: net [$other getName] is held with dont_touch"
    }
    lappend held $other 1
    $other setDoNotTouch 0
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  foreach {object flag} $held {
    $object setDoNotTouch $flag
  }
}

proc tie_driven {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
      return 1
    }
  }
  return 0
}

# edits
# a spare input leaves its tie for a functional net
proc spare_input {inst_name pin net_name} {
  set iterm [spare_pin $inst_name $pin]
  set old [$iterm getNet]
  if {$old eq "NULL" || ![tie_driven $old]} {
    error "metal eco: $inst_name/$pin is not on a tie"
  }
  set net [net_of $net_name]
  rewire $iterm $net
  touch $old
  touch $net
  lappend ::new_loads $iterm
}

# a spare output, open until now, drives a net of its own
proc spare_output {inst_name pin net_name} {
  set iterm [spare_pin $inst_name $pin]
  if {[$iterm getNet] ne "NULL"} {
    error "metal eco: $inst_name/$pin is not open"
  }
  if {[$::block findNet $net_name] ne "NULL"} {
    error "metal eco: net $net_name exists already"
  }
  set net [odb::dbNet_create $::block $net_name]
  rewire $iterm $net
  touch $net
}

# a spare flop keeps its clock, scan and reset pins, and its Q net, which
# goes on to the next scan flop
proc spare_q {inst_name} {
  [[spare_pin $inst_name Q] getNet] getName
}

proc spare_flop {inst_name net_name} {
  spare_input $inst_name D $net_name
}

# every load of a net, the spares that read it aside, moves to another
# net; a diode beside a partition input moves with the input
proc take_loads {old_name new_name} {
  set old [net_of $old_name]
  set new [net_of $new_name]
  set moved 0
  foreach iterm [$old getITerms] {
    if {![$iterm isInputSignal] || [is_spare [$iterm getInst]]} {
      continue
    }
    rewire $iterm $new
    incr moved
  }
  foreach bterm [$old getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      error "metal eco: $old_name drives a port"
    }
  }
  if {$moved == 0} {
    error "metal eco: $old_name has no load to move"
  }
  touch $old
  touch $new
  note "loads moved from $old_name to $new_name: $moved"
}

set touched [dict create]
set used [dict create]
set new_loads {}

# routing state, so that the router sees every edit below
source $::env(METAL_FLOW_DIR)/common/fastroute.tcl
global_route -start_incremental

source $::env(METAL_EDITS)
note "spare cells used: [dict size $used]"

# diodes
# the partitions' abstracts stand for their own diodes only, so a spare
# gate that a partition output newly drives takes a spare diode of its own
# cluster, as the layout's gates took placed diodes
proc cluster_of {inst} {
  regsub {_[a-z0-9]+_[0-9]+_[0-9]+$} [$inst getName] {} prefix
  return $prefix
}

set diodes 0
foreach iterm $new_loads {
  set net [$iterm getNet]
  set partition_driven 0
  foreach other [$net getITerms] {
    if {[$other isOutputSignal] && [string match u_band* [[$other getInst] getName]]} {
      set partition_driven 1
    }
  }
  if {!$partition_driven} {
    continue
  }
  set prefix [cluster_of [$iterm getInst]]
  set diode ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_antennanp" && [string match ${prefix}_antennanp_* [$inst getName]]
        && [[$inst findITerm A] getNet] eq "NULL"} {
      set diode $inst
      break
    }
  }
  if {$diode eq ""} {
    error "metal eco: cluster $prefix has no free diode for [[$iterm getInst] getName]"
  }
  rewire [$diode findITerm A] $net
  dict set used [$diode getName] 1
  incr diodes
  note "diode [$diode getName] on [$net getName], which a partition drives"
}
note "spare diodes wired: $diodes"

global_connect

# reroute
# the wires of every touched net go, tie nets included, so that the
# incremental global route gives them new guides
set rerouted {}
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted $name
}
set rerouted_file [open $::env(METAL_REROUTED) w]
puts $rerouted_file [join $rerouted "\n"]
close $rerouted_file
note "nets to reroute: [llength $rerouted]"
global_route -end_incremental

set used_file [open $::env(METAL_USED) w]
foreach name [lsort [dict keys $used]] {
  puts $used_file "$name [[[$block findInst $name] getMaster] getName]"
}
close $used_file
close $report
write_db $::env(OUT_ODB)

# netlist for the equivalence check ahead of the route, without fill and
# diodes, as the flow writes its final netlist
set physical {}
foreach library [$db getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP COVER}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(OUT_NETLIST)
