# arrivals midway between early and late, as the port budgets count them
proc region_times {pins} {
  set times {}
  foreach pin $pins {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $late] || abs($late) > 1e6} {
      continue
    }
    lappend times [expr {($early + $late) / 2.0}]
  }
  return $times
}

proc region_line {label region times} {
  if {![llength $times]} {
    puts "report: $label region $region no clock arrivals"
    return
  }
  set first [tcl::mathfunc::min {*}$times]
  set last [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "report: %s region %s pins %d insertion %.3f to %.3f mean %.3f skew %.3f" \
    $label $region [llength $times] $first $last $mean [expr {$last - $first}]]
}

# the func constraints are read first, since their pin lists are taken
proc clock_regions {label corner} {
  global recombiner_clock_pins partition_clock_pins converter_clock_pins
  set memories [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] -filter "name == A_CLK"]
  set gates [get_cells -hierarchical -filter "ref_name =~ *lgcp*"]
  foreach pin $recombiner_clock_pins {
    set skip([get_full_name $pin]) 1
  }
  set top {}
  foreach pin [all_registers -clock_pins -edge_triggered -rise_clock [get_clocks clk_smp]] {
    set cell [get_cells -of_objects $pin]
    if {[info exists skip([get_full_name $pin])] || [get_property $cell is_macro]
        || [llength [get_pins -of_objects $cell -filter "direction == output && is_clock"]]} {
      continue
    }
    lappend top $pin
  }
  set top_times [region_times $top]
  set memory_times [region_times $memories]
  region_line $label recombiner [region_times $recombiner_clock_pins]
  region_line $label top_registers $top_times
  region_line $label memories $memory_times
  region_line $label top_and_memories [concat $top_times $memory_times]
  foreach gate $gates {
    set pin [get_pins -of_objects $gate -filter "name == CLK"]
    puts [format "report: %s gate %s at %.3f" $label [get_full_name $gate] [lindex [region_times $pin] 0]]
  }
  region_line $label partition_pins [region_times $partition_clock_pins]

  # partition registers from the partition's own tree, where its report is given
  set band {}
  if {[info exists ::env(BAND_CLOCKS)] && [file readable $::env(BAND_CLOCKS)]} {
    set in [open $::env(BAND_CLOCKS)]
    while {[gets $in line] >= 0} {
      if {[regexp "func $corner clock (clk_smp|clk_b) registers \\d+ insertion (\[0-9.\]+) to (\[0-9.\]+)" $line -> clock low high]} {
        dict set band $clock [list $low $high]
      }
    }
    close $in
  }
  foreach pin $partition_clock_pins {
    set at [lindex [region_times $pin] 0]
    set line [format "report: %s pin %s at %.3f" $label [get_full_name $pin] $at]
    if {[dict exists $band clk_smp]} {
      lassign [dict get $band clk_smp] low high
      append line [format ", registers %.3f to %.3f" [expr {$at + $low}] [expr {$at + $high}]]
    }
    puts $line
  }
  foreach pin $converter_clock_pins {
    set at [lindex [region_times $pin] 0]
    set line [format "report: %s pin %s at %.3f" $label [get_full_name $pin] $at]
    if {[dict exists $band clk_b]} {
      lassign [dict get $band clk_b] low high
      append line [format ", registers %.3f to %.3f" [expr {$at + $low}] [expr {$at + $high}]]
    }
    puts $line
  }
}
