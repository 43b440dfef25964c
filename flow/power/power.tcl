set out $::env(POWER_OUT)
foreach name {POWER_NETLIST POWER_SPEF POWER_SDC POWER_SAIF} {
  if {![file readable $::env($name)]} {
    error "missing input $name: $::env($name)"
  }
}
foreach library $::env(POWER_LIBS) {
  if {![file readable $library]} {
    error "missing Liberty file $library"
  }
}

# design at the typical corner
define_corners typ
foreach library $::env(POWER_LIBS) {
  read_liberty -corner typ $library
}
read_verilog $::env(POWER_NETLIST)
link_design $::env(POWER_TOP)
read_spef $::env(POWER_SPEF)
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)

# nets by name
# the netlist's escaped names and the activity file's escaped characters
# differ only in backslashes, so both are compared without them
set nets {}
foreach net [get_nets *] {
  dict set nets [string map {\\ {}} [get_full_name $net]] $net
}

# activity of every pin from the nets of the run's scope
# the clock ports keep the activity of their clocks, which the timer
# does not let an annotation replace
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_ports [get_full_name $source] 1
  }
}
set scope [split $::env(POWER_SCOPE) /]
set path {}
set duration ""
set timescale ""
set found {}
set stray 0
set activity [open $::env(POWER_SAIF)]
while {[gets $activity line] >= 0} {
  set line [string trim $line]
  if {[regexp {^\(TIMESCALE\s+(\d+)\s*(\w+)\)$} $line -> number unit]} {
    set timescale [expr {$number * [dict get {s 1.0 ms 1e-3 us 1e-6 ns 1e-9 ps 1e-12 fs 1e-15} $unit]}]
  } elseif {[regexp {^\(DURATION\s+(\d+)\)$} $line -> duration]} {
  } elseif {[regexp {^\(INSTANCE\s+(\S+)$} $line -> instance]} {
    lappend path $instance
  } elseif {$line eq ")"} {
    set path [lrange $path 0 end-1]
  } elseif {$line eq "(NET" || $line eq "(PORT"} {
    lappend path ""
  } elseif {[regexp {^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)} $line -> name low high unknown toggles]} {
    if {[lrange $path 0 end-1] ne $scope} {
      continue
    }
    set key [string map {\\ {}} $name]
    if {![dict exists $nets $key]} {
      incr stray
      continue
    }
    set seconds [expr {$duration * $timescale}]
    set density [expr {$toggles / ($seconds * 1e9)}]
    set duty [expr {double($high) / $duration}]
    set net [dict get $nets $key]
    dict set found $key [list $density $duty]
    set pins [get_pins -quiet -of_objects $net]
    if {[llength $pins]} {
      set_power_activity -pins $pins -density $density -duty $duty
    }
    set inputs [get_ports -quiet -of_objects $net -filter "direction == input"]
    foreach port $inputs {
      if {![dict exists $clock_ports [get_full_name $port]]} {
        set_power_activity -input_ports $port -density $density -duty $duty
      }
    }
  } elseif {![regexp {^\((SAIFILE|SAIFVERSION|DIRECTION|DESIGN|DATE|VENDOR|PROGRAM_NAME|VERSION|DIVIDER)\M} $line]
            && $line ne "" && ![string match "(T*" $line]} {
    error "activity file line not understood: $line"
  }
}
close $activity
if {$duration eq "" || $timescale eq ""} {
  error "activity file without DURATION or TIMESCALE"
}
set window [expr {$duration * $timescale * 1e9}]

# clocks that the run held still or slowed
# the timer gives the tree of a clock's source port the clock's own toggle
# rate whatever the annotation says, so such a clock is defined again with
# the period of the run's toggle rate (a clock removed outright crashed the
# timer)
foreach clock [all_clocks] {
  set expected [expr {2.0 / [get_property $clock period]}]
  foreach source [get_property $clock sources] {
    set key [get_full_name $source]
    if {![dict exists $found $key]} {
      continue
    }
    lassign [dict get $found $key] density duty
    if {abs($density - $expected) > 0.01 * $expected} {
      set period [expr {$density > 0 ? 2.0 / $density : 1e9}]
      puts "power: clock [get_name $clock] toggles [format %.4f $density] times a ns in the run, not [format %.4f $expected], and takes a period of [format %.6g $period] ns"
      create_clock -name [get_name $clock] -period $period [get_ports $key]
    }
  }
}
puts "power: window [format %.3f $window] ns, [dict size $found] nets of scope $::env(POWER_SCOPE), $stray names not in the netlist"

# annotated pins
# a pin counts when its net carries the run's activity; pins without a net
# (unused spare outputs) carry none and are left out, and the clock ports
# carry their clocks
set total 0
set annotated 0
set missing {}
foreach net [get_nets *] {
  set count [llength [get_pins -quiet -of_objects $net]]
  incr total $count
  if {[dict exists $found [string map {\\ {}} [get_full_name $net]]]} {
    incr annotated $count
  } elseif {$count} {
    lappend missing [get_full_name $net]
  }
}
puts "power: annotated $annotated of $total pins"
foreach name [lrange $missing 0 9] {
  puts "power: no activity on net $name"
}

# cells and their kinds
# the memories' Liberty does not mark them as macros, so POWER_MACROS names
# the macro cells by pattern
proc is_macro {cell} {
  set reference [get_property $cell ref_name]
  foreach pattern $::env(POWER_MACROS) {
    if {[string match $pattern $reference]} {
      return 1
    }
  }
  return [get_property $cell is_macro]
}

set registers {}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
set cells [open $out/cells.tsv w]
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set reference [get_property $cell ref_name]
  set clocked 0
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    if {[llength [get_property $pin clocks]]} {
      set clocked 1
    }
  }
  set gate 0
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin is_clock] && ![get_property $pin is_register_clock]} {
      set gate 1
    }
  }
  if {[is_macro $cell]} {
    set kind macro
  } elseif {[dict exists $registers $name]} {
    set kind register
  } elseif {$clocked && $gate} {
    set kind clock_gate
  } elseif {$clocked} {
    set kind clock_tree
  } else {
    set kind combinational
  }
  puts $cells "$name\t$reference\t$kind"
}
close $cells

# connectivity, with the clock pins marked
set graph [open $out/nets.tsv w]
foreach net [get_nets *] {
  set name [get_full_name $net]
  set drivers {}
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net] {
    set cell [get_full_name [get_cells -of_objects $pin]]
    set port [get_property $pin lib_pin_name]
    if {[get_property $pin direction] eq "output"} {
      lappend drivers "$cell/$port"
    } else {
      set clock [expr {[get_property $pin is_clock] ? "clock" : "data"}]
      lappend loads "$cell/$port/$clock"
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "input"} {
      lappend drivers "port/[get_full_name $port]"
    } else {
      lappend loads "port/[get_full_name $port]/data"
    }
  }
  set key [string map {\\ {}} $name]
  set density [expr {[dict exists $found $key] ? [lindex [dict get $found $key] 0] : "none"}]
  puts $graph "$name\t$density\t[join $drivers " "]\t[join $loads " "]"
}
close $graph

# wires driven by macro pins
# the timer gives no switching power for the output pins of the memories
# and partitions, so their nets are written with their loads for the report
set wires [open $out/macro_wires.tsv w]
foreach cell [get_cells *] {
  if {![is_macro $cell]} {
    continue
  }
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} {
      continue
    }
    set key [string map {\\ {}} [get_full_name $net]]
    if {![dict exists $found $key]} {
      continue
    }
    sta::redirect_string_begin
    report_net -digits 6 [get_full_name $net]
    set text [sta::redirect_string_end]
    if {![regexp {Total capacitance: (?:[0-9.e+-]+-)?([0-9.e+-]+)} $text -> load]} {
      error "no capacitance for net [get_full_name $net]"
    }
    puts $wires "[get_full_name $cell]\t[get_full_name $net]\t$load\t[lindex [dict get $found $key] 0]"
  }
}
close $wires

# power by group and by cell
report_power -digits 8 > $out/groups.txt
report_power -format json -digits 8 > $out/groups.json
report_power -instances [get_cells *] -format json -digits 8 > $out/cells.json
puts "power: [llength [get_cells *]] cells, [dict size $registers] registers"
puts "power done"
