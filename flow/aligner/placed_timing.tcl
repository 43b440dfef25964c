source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# worst and total negative slack of each corner, one path per endpoint
proc corner_slack {corner delay} {
  set worst 1e9
  set total 0.0
  set failing 0
  foreach path [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1000000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set slack [get_property $path slack]
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  return [list $worst $total $failing]
}

set report [open $::env(TIMING_REPORT) w]
foreach corner {slow fast} {
  puts $report "$corner corner"
  foreach {check delay} {setup max hold min} {
    lassign [corner_slack $corner $delay] worst total failing
    puts $report [format "  %-5s wns %8.3f ns  tns %10.3f ns  %d failing endpoints" $check $worst $total $failing]
  }
}

# register to register
set inside [find_timing_paths -corner slow -path_delay max -from [all_registers -clock_pins] \
  -to [all_registers -data_pins] -group_path_count 1]
foreach path $inside {
  puts $report [format "slow corner, register to register: setup wns %.3f ns, %s -> %s" \
    [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}

# worst setup paths at the slow corner
puts $report "worst setup paths at the slow corner"
set worst {}
foreach path [find_timing_paths -corner slow -path_delay max -group_path_count 15 \
                -endpoint_path_count 1 -unique_paths_to_endpoint] {
  lappend worst [list [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
foreach path [lrange [lsort -real -index 0 $worst] 0 14] {
  puts $report [format "  %8.3f ns  %s -> %s" {*}$path]
}
close $report

report_checks -corner slow -path_delay max -group_path_count 5 -sort_by_slack \
  -fields {slew capacitance fanout} > $::env(TIMING_REPORT).paths
