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

# nets whose timing the stage reports afterwards, by what the edits did
proc role {net kind} {
  if {![tie_driven $net]} {
    dict lappend ::roles [$net getName] $kind
  }
}

# loads as the electrical check counts them, diodes aside
proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
      incr count
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr count
    }
  }
  return $count
}

# the kit's fanout limit of 8 holds after the edit, since no buffer can be
# added
proc fanout_check {net {added 1}} {
  set count [load_count $net]
  if {$count + $added > 8} {
    error "metal eco: net [$net getName] has $count loads, and $added more would exceed the fanout limit of 8"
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
    if {![spare_driven $other] && ![dict exists $::lifted [$other getName]]} {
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
  fanout_check $net
  rewire $iterm $net
  touch $old
  touch $net
  set name [$net getName]
  if {![dict exists $::roles $name] || "new" ni [dict get $::roles $name]} {
    role $net tapped
  }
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
  role $net new
}

# a spare flop keeps its clock, scan and reset pins, and its Q net, which
# goes on to the next scan flop
proc spare_q {inst_name} {
  [[spare_pin $inst_name Q] getNet] getName
}

proc spare_flop {inst_name net_name} {
  spare_input $inst_name D $net_name
}

# one input of a design cell moves onto another net, and its old net keeps
# its driver and its other loads
proc move_pin {inst_name pin net_name} {
  set inst [inst_of $inst_name]
  if {[is_spare $inst]} {
    error "metal eco: $inst_name is a spare cell, whose inputs only spare_input rewires"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "metal eco: $inst_name has no pin $pin"
  }
  set old [$iterm getNet]
  if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
    error "metal eco: $inst_name/$pin is an output pin, and only inputs move"
  }
  if {[[$iterm getMTerm] getSigType] eq "CLOCK" || ($old ne "NULL" && [$old getSigType] eq "CLOCK")} {
    error "metal eco: $inst_name/$pin is a clock pin, which the clock tree owns"
  }
  if {$old eq "NULL"} {
    error "metal eco: $inst_name/$pin is open"
  }
  set net [net_of $net_name]
  if {$net eq $old} {
    error "metal eco: $inst_name/$pin is on $net_name already"
  }
  fanout_check $net
  rewire $iterm $net
  touch $old
  touch $net
  role $old moved
  role $net moved
  lappend ::new_loads $iterm
  note "pin $inst_name/$pin moved from [$old getName] to [$net getName]"
}

# every load of a net, the spares that read it aside, moves to another
# net; a diode beside a partition input moves with the input
proc take_loads {old_name new_name} {
  set old [net_of $old_name]
  set new [net_of $new_name]
  foreach bterm [$old getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      error "metal eco: $old_name drives a port"
    }
  }
  set loads {}
  foreach iterm [$old getITerms] {
    if {[$iterm isInputSignal] && ![is_spare [$iterm getInst]]} {
      lappend loads $iterm
    }
  }
  set counted [llength [lmap iterm $loads {
    expr {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL" ? [continue] : $iterm}
  }]]
  if {$counted == 0} {
    error "metal eco: $old_name has no load to move"
  }
  fanout_check $new $counted
  foreach iterm $loads {
    rewire $iterm $new
  }
  touch $old
  touch $new
  role $old taken
  note "loads moved from $old_name to $new_name: [llength $loads]"
}

# a net that the hold-apart step kept from the repair may be tapped only
# once its hold is lifted here by name; it is held again after the edit
proc lift_dont_touch {net_name} {
  set net [net_of $net_name]
  if {![$net isDoNotTouch]} {
    note "net $net_name is not held, nothing lifted"
    return
  }
  dict set ::lifted [$net getName] [load_count $net]
  note "dont_touch lifted on [$net getName] ([load_count $net] loads)"
}

set touched [dict create]
set used [dict create]
set roles [dict create]
set lifted [dict create]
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
  set load [$iterm getInst]
  set diode ""
  if {[is_spare $load]} {
    set prefix [cluster_of $load]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "sg13g2_antennanp" && [string match ${prefix}_antennanp_* [$inst getName]]
          && [[$inst findITerm A] getNet] eq "NULL"} {
        set diode $inst
        break
      }
    }
  } else {
    set prefix "any cluster"
    set nearest ""
    lassign [$load getLocation] load_x load_y
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "sg13g2_antennanp" && [is_spare $inst]
          && [[$inst findITerm A] getNet] eq "NULL"} {
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $load_x) + abs($y - $load_y)}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
          set diode $inst
        }
      }
    }
  }
  if {$diode eq ""} {
    error "metal eco: $prefix has no free diode for [$load getName]"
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

# every signal pin of the used spares, for the spare check
set wiring_file [open $::env(METAL_WIRING) w]
foreach name [lsort [dict keys $used]] {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    puts $wiring_file "$name [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "-" : [$net getName]}]"
  }
}
close $wiring_file

# nets whose paths the stage reports, and the nets whose hold was lifted
set nets_file [open $::env(METAL_NETS) w]
foreach name [lsort [dict keys $roles]] {
  puts $nets_file "$name [join [lsort -unique [dict get $roles $name]] ,]"
}
close $nets_file
set lifted_file [open $::env(METAL_LIFTED) w]
foreach name [lsort [dict keys $lifted]] {
  puts $lifted_file $name
}
close $lifted_file
note "dont_touch lifted: [dict size $lifted]"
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
