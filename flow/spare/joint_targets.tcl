# targets of the clusters named in SPARE_JOINT_CLUSTERS, chosen together by
# joint_targets.py so that the farthest served register lies as near as it
# can to a spare of every kind and to a spare flop on its own clock; the
# other clusters keep the targets that spares.tcl gave them; with
# SPARE_JOINT_GOAL (um) the clusters move only as far as that distance needs
# sourced by spares.tcl, which has set plan, registers, targets and block

# the clock a register's spare flop must share: the port, or the driver
# found through clock buffers and the gates that synthesis inferred, as the
# spare check traces it
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 200} {incr depth} {
    if {$net eq "NULL"} {
      return none
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return "port:[$bterm getName]"
        }
      }
      return none
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} $master]} {
      set net [[$cell findITerm A] getNet]
    } elseif {$master eq "sg13g2_slgcp_1" && [regexp {^clockgate\$_\d+$} [plain [$cell getName]]]} {
      set net [[$cell findITerm CLK] getNet]
    } else {
      return "[plain [$cell getName]]/[[$driver getMTerm] getName]"
    }
  }
  return none
}

# a cluster's flops serve the registers on their clock; flops that hang
# below a named buffer (the recombiner's local tree) serve only the port
# registers of their own cluster, which hang there too
set input [file join $::env(RESULTS_DIR) spare_joint.txt]
set out [open $input w]
puts $out "limit [dict get $plan distance_um]"
if {[info exists ::env(SPARE_JOINT_GOAL)] && $::env(SPARE_JOINT_GOAL) ne ""} {
  puts $out "goal $::env(SPARE_JOINT_GOAL)"
}
set through_patterns {}
foreach cluster [dict get $plan clusters] {
  set name [dict get $cluster name]
  set sources {}
  set through 0
  foreach entry [dict get $cluster flops] {
    set clock [dict get $entry clock]
    if {[dict exists $clock through]} {
      set through 1
      lappend sources "through:$name"
    } elseif {[dict exists $clock port]} {
      lappend sources "port:[dict get $clock port]"
    } else {
      lappend sources [dict get $clock driver]
    }
  }
  if {$through} {
    lappend through_patterns $name [dict get $cluster serves]
  }
  set kind [expr {$name in $::env(SPARE_JOINT_CLUSTERS) ? "free" : "fixed"}]
  puts $out "cluster $name $kind [dict get $targets $name] [lsort -unique $sources]"
}
# the registers on such a local tree are those at the ports that
# SPARE_THROUGH_PORTS names, as the tree step finds them
set port_registers {}
if {[llength $through_patterns]} {
  if {![info exists ::env(SPARE_THROUGH_PORTS)]} {
    utl::error FLW 971 "spares: a cluster has flops below a named buffer, but SPARE_THROUGH_PORTS is not set"
  }
  set ports [get_ports $::env(SPARE_THROUGH_PORTS)]
  set outputs [lmap port $ports {expr {[get_property $port direction] eq "output" ? $port : [continue]}}]
  set inputs [lmap port $ports {expr {[get_property $port direction] eq "input" ? $port : [continue]}}]
  set cells {}
  if {[llength $outputs]} {
    lappend cells {*}[get_fanin -to $outputs -startpoints_only -only_cells]
  }
  if {[llength $inputs]} {
    lappend cells {*}[get_fanout -from $inputs -endpoints_only -only_cells]
  }
  foreach cell $cells {
    set port_register([plain [get_full_name $cell]]) 1
  }
}
set count 0
foreach inst [$block getInsts] {
  if {[$inst findITerm CLK] eq "NULL" || [$inst findITerm D] eq "NULL" || [[$inst getMaster] isBlock]
      || ![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
    continue
  }
  set name [plain [$inst getName]]
  set served 0
  foreach cluster [dict get $plan clusters] {
    foreach pattern [dict get $cluster serves] {
      if {[regexp $pattern $name]} {
        set served 1
      }
    }
  }
  if {!$served} {
    continue
  }
  set source [clock_source $inst]
  if {[info exists port_register($name)]} {
    foreach {cluster patterns} $through_patterns {
      foreach pattern $patterns {
        if {[regexp $pattern $name]} {
          set source "through:$cluster"
        }
      }
    }
  }
  lassign [$inst getLocation] x y
  puts $out "register [micron $x] [micron $y] $source"
  incr count
}
close $out
foreach line [split [string trim [exec python3 [file join [file dirname [info script]] joint_targets.py] $input]] "\n"] {
  if {[string match "joint:*" $line]} {
    puts "spares: $line"
    continue
  }
  lassign $line name x y
  if {![dict exists $targets $name]} {
    utl::error FLW 969 "spares: joint targets name an unknown cluster '$name'"
  }
  dict set targets $name [list $x $y]
}
foreach name $::env(SPARE_JOINT_CLUSTERS) {
  if {![dict exists $targets $name]} {
    utl::error FLW 970 "spares: SPARE_JOINT_CLUSTERS names an unknown cluster '$name'"
  }
}
