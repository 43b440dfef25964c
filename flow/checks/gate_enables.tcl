set level $::env(GATE_LEVEL)
set corner $::env(CORNER)
source [file join [file dirname [info script]] read_layout.tcl]

proc number {value what} {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "no $what ($value)"
  }
  return $value
}

# register banks behind a clock net, through the tree's buffers and inverters
# a bank is the flop name without its bit index and the synthesis suffix. The
# scan stitch's lockup latches (scan_lockup_N) can sit behind a gate too but
# belong to no bank, so they are left out.
proc banks_below {net} {
  set banks {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[regexp {^scan_lockup_\d+$} [get_full_name $cell]]} {
      continue
    } elseif {[get_property $pin is_register_clock]} {
      set bank [regsub {(\[\d+\])+$} [regsub {\$.*$} [get_full_name $cell] ""] ""]
      dict incr banks $bank
    } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      set output [get_pins -of_objects $cell -filter "direction == output"]
      dict for {bank count} [banks_below [get_nets -of_objects $output]] {
        dict incr banks $bank $count
      }
    } else {
      error "[get_full_name $pin] is behind a clock gate but is neither a register clock nor a tree buffer"
    }
  }
  return $banks
}

read_layout "$level $corner"
set ::clock_tree_built 1
source $::env(SDC_FILE)
if {[info exists ::env(GATE_SDC_EXTRA)] && $::env(GATE_SDC_EXTRA) ne ""} {
  source $::env(GATE_SDC_EXTRA)
}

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
set inferred {}
foreach gate $gates {
  set name [get_full_name $gate]
  set clock [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
  set enable [get_pins -of_objects $gate -filter "lib_pin_name == GATE"]
  # the slack queries come first, because they bring the arrivals up to date
  set setup [number [get_property $enable slack_max] "setup check at $name"]
  set hold [number [get_property $enable slack_min] "hold check at $name"]
  foreach delay {max min} {
    report_checks -to $enable -path_delay $delay -format full_clock_expanded -digits 3 >> $paths
  }

  # gates that synthesis inferred are judged one by one and listed by bank
  if {[regexp {^clockgate\$_\d+$} $name]} {
    set output [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"]
    set banks [banks_below [get_nets -of_objects $output]]
    if {![dict size $banks]} {
      error "$name drives no register bank"
    }
    set where "([join [lsort [dict keys $banks]] {, }])"
    verdict [expr {$setup >= 0}] [format "%s %s %s enable setup slack %.3f ns%s" $name $where $corner $setup $label]
    verdict [expr {$hold >= 0}] [format "%s %s %s enable hold slack %.3f ns%s" $name $where $corner $hold $label]
    lappend inferred [list $name [dict keys $banks] $setup $hold]
    continue
  }

  set clock_at [number [get_property $clock arrival_max_rise] "clock at $name"]
  set enable_at [get_property $enable arrival_max_rise]
  set enable_at [number [expr {max($enable_at, [get_property $enable arrival_max_fall])}] "enable arrival at $name"]
  puts [format "table: %-44s %8.3f %8.3f %8.3f %8.3f" $name $clock_at $enable_at $setup $hold]
  verdict [expr {$setup >= 0}] [format "%s %s enable setup slack %.3f ns%s" $name $corner $setup $label]
  verdict [expr {$hold >= 0}] [format "%s %s enable hold slack %.3f ns%s" $name $corner $hold $label]
}

# inferred gates by bank
# a gate that clocks two banks counts in both
if {[llength $inferred]} {
  set bank_gates {}
  foreach entry $inferred {
    lassign $entry name banks setup hold
    foreach bank $banks {
      dict lappend bank_gates $bank [list $setup $hold]
    }
  }
  puts "gate enables: [llength $inferred] inferred gates in [dict size $bank_gates] banks, each gate judged on its own"
  puts [format "table: %-44s %8s %8s %8s %8s" bank gates setup hold result]
  foreach bank [lsort [dict keys $bank_gates]] {
    set slacks [dict get $bank_gates $bank]
    set setup [tcl::mathfunc::min {*}[lmap slack $slacks {lindex $slack 0}]]
    set hold [tcl::mathfunc::min {*}[lmap slack $slacks {lindex $slack 1}]]
    set result [expr {$setup >= 0 && $hold >= 0 ? "pass" : "fail"}]
    puts [format "table: %-44s %8d %8.3f %8.3f %8s" $bank [llength $slacks] $setup $hold $result]
  }
}
puts "gate enables done: $passed passed, $failed failed"
