set level $::env(GATE_LEVEL)
set corner $::env(CORNER)
set passed 0
set failed 0

proc verdict {ok text} {
  global passed failed
  if {$ok} {
    puts "PASS $text"
    incr passed
  } else {
    puts "FAIL $text"
    incr failed
  }
}

proc number {value what} {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "no $what ($value)"
  }
  return $value
}

# design and libraries
define_corners $corner
foreach library $::env(LIB_FILES) {
  read_liberty -corner $corner $library
}
set layout $::env(LAYOUT)
if {[file extension $layout] eq ".def"} {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  read_def $layout
} else {
  read_db $layout
}

# parasitics
# without a SPEF the wires are estimated from placement with the platform's
# RC, and every figure says so
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "extracted ($::env(SPEF))"
  # a driver without loads, such as the unused tap table bits, carries no
  # wire in any SPEF and is not counted
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set unannotated 0
  foreach line [split [string trim $annotation] "\n"] {
    set name [string trim $line]
    if {[regexp {^Found \d+ (partially )?unannotated drivers\.$} $name]} {
      continue
    }
    set object [get_pins -quiet $name]
    if {![llength $object]} {
      set object [get_ports -quiet $name]
    }
    if {![llength $object]} {
      error "unparsed annotation report line: $line"
    }
    set net [get_nets -quiet -of_objects $object]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
      incr unannotated
    }
  }
  verdict [expr {$unannotated == 0}] "$level $corner parasitics: $unannotated drivers without extracted wires"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
set label [expr {[string match estimated* $parasitics] ? " (pre-route estimate)" : ""}]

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
