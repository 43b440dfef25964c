source [file join [file dirname [info script]] metal_def.tcl]

# the final layout at the slow corner in func mode
define_corners slow
foreach library $::env(LIB_FILES) {
  read_liberty -corner slow $library
}
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
source $::env(SDC_FILE)

set file [open $::env(METAL_REROUTED)]
set rerouted [split [string trim [read $file]] "\n"]
close $file
set wiring [read_nets $::env(DEF_FILE)]

# wire delay to a load is its arrival less the driver's, the later of rise
# and fall; a tie's net carries no arrival
proc wire_delay {driver load} {
  set delays {}
  foreach edge {rise fall} {
    set from [get_property $driver arrival_max_$edge]
    set to [get_property $load arrival_max_$edge]
    if {[string is double -strict $from] && [string is double -strict $to] && abs($from) < 1e6 && abs($to) < 1e6} {
      lappend delays [expr {($to - $from) * 1000.0}]
    }
  }
  expr {[llength $delays] ? [format %.1f [tcl::mathfunc::max {*}$delays]] : "-"}
}

set metals {Metal1 Metal2 Metal3 Metal4 Metal5}
set width 4
foreach name $rerouted {
  set width [expr {max($width, [string length $name])}]
}
set out [open $::env(OUT_FILE) w]
puts $out "Routed length in um on each layer and via cuts of every rerouted net, and its wire delay in ps"
puts $out "from the driver to each load at the slow corner, on the extracted wires of the final layout."
puts $out ""
set header [format "%-*s" $width net]
foreach metal $metals {
  append header [format " %7s" $metal]
}
append header [format " %7s %5s %8s  %s" total vias delay load]
puts $out $header
foreach name $rerouted {
  if {![dict exists $wiring $name]} {
    error "metal wires: no net $name in $::env(DEF_FILE)"
  }
  set amount [amounts [lindex [dict get $wiring $name] 1]]
  set line [format "%-*s" $width $name]
  set total 0
  set cuts 0
  foreach metal $metals {
    set length [expr {[dict exists $amount $metal] ? double([dict get $amount $metal]) / $units : 0.0}]
    set total [expr {$total + $length}]
    append line [format " %7.1f" $length]
  }
  dict for {layer value} $amount {
    if {[string match *Via* $layer]} {
      incr cuts $value
    }
  }
  append line [format " %7.1f %5d" $total $cuts]

  set net [sta::find_net $name]
  if {$net eq "NULL"} {
    error "metal wires: no net $name in the timer"
  }
  set driver ""
  set loads {}
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin direction] eq "output"} {
      set driver $pin
    } else {
      lappend loads $pin
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "input"} {
      set driver $port
    } else {
      lappend loads $port
    }
  }
  if {$driver eq ""} {
    puts $out [format "%s %8s  %s" $line - "(no driver)"]
    continue
  }
  if {![llength $loads]} {
    puts $out [format "%s %8s  %s" $line - "(no load)"]
    continue
  }
  foreach load $loads {
    puts $out [format "%s %8s  %s" $line [wire_delay $driver $load] [get_full_name $load]]
    set line [format "%-*s" [string length $line] ""]
  }
}
close $out
puts "metal wires: [llength $rerouted] nets"
