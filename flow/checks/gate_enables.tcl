set level $::env(GATE_LEVEL)
set corner $::env(CORNER)
source [file join [file dirname [info script]] read_layout.tcl]

proc number {value what} {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "no $what ($value)"
  }
  return $value
}

read_layout "$level $corner"
set ::clock_tree_built 1
source $::env(SDC_FILE)

# enable against the gate's own clock
# the kit gate carries its own setup and hold arcs from GATE to CLK, which
# the timer reports as a clock gating check at the propagated CLK arrival
set gates [get_cells -quiet -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
if {![llength $gates]} {
  error "no sg13g2_slgcp_1 in $level"
}
puts "gate enables: $level, $corner, func, propagated clocks, parasitics $parasitics"
puts [format "table: %-44s %8s %8s %8s %8s" gate clock enable setup hold]
set paths $::env(GATE_PATHS)
file delete $paths
foreach gate $gates {
  set name [get_full_name $gate]
  set clock [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
  set enable [get_pins -of_objects $gate -filter "lib_pin_name == GATE"]
  # the slack queries come first, because they bring the arrivals up to date
  set setup [number [get_property $enable slack_max] "setup check at $name"]
  set hold [number [get_property $enable slack_min] "hold check at $name"]
  set clock_at [number [get_property $clock arrival_max_rise] "clock at $name"]
  set enable_at [get_property $enable arrival_max_rise]
  set enable_at [number [expr {max($enable_at, [get_property $enable arrival_max_fall])}] "enable arrival at $name"]
  puts [format "table: %-44s %8.3f %8.3f %8.3f %8.3f" $name $clock_at $enable_at $setup $hold]
  verdict [expr {$setup >= 0}] [format "%s %s enable setup slack %.3f ns%s" $name $corner $setup $label]
  verdict [expr {$hold >= 0}] [format "%s %s enable hold slack %.3f ns%s" $name $corner $hold $label]
  foreach delay {max min} {
    report_checks -to $enable -path_delay $delay -format full_clock_expanded -digits 3 >> $paths
  }
}
puts "gate enables done: $passed passed, $failed failed"
