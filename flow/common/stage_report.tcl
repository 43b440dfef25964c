# one mode at one corner, as sign-off times it
set corner $::env(CORNER)
set mode $::env(MODE)
define_corners $corner
foreach library $::env(LIB_FILES) {
  read_liberty -corner $corner $library
}
# a routed layout is timed from its DEF with the parasitics of extract.tcl
switch $::env(PARASITICS) {
  placement {
    read_db $::env(DATABASE)
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
  }
  default {
    foreach lef $::env(LEF_FILES) {
      read_lef $lef
    }
    read_def $::env(DATABASE)
    set spef [file join $::env(PARASITICS) $corner.spef]
    if {![file exists $spef]} {
      error "stage report: no parasitics $spef"
    }
    read_spef $spef
  }
}
set ::clock_tree_built 1
source $::env(SDC_FILE)

# slack
set label "$::env(STAGE) $mode $corner"
set out [file join $::env(REPORT_DIR) "$::env(STAGE)_${mode}_$corner"]
foreach {side name} {max setup min hold} {
  set wns [expr {[sta::worst_slack_cmd $side] * 1e9}]
  set tns [expr {[sta::total_negative_slack_cmd $side] * 1e9}]
  puts [format "report: %s %s wns %.3f tns %.3f" $label $name $wns $tns]
}
report_checks -path_delay max -group_path_count 5 -digits 3 > $out.setup
report_checks -path_delay min -group_path_count 5 -digits 3 > $out.hold

# register clock arrivals
# each register counts midway between its early and late arrival, as the
# port budgets do, and clock gates are left out
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set times {}
  set early {}
  set late {}
  foreach pin [all_registers -clock_pins -edge_triggered -rise_clock $clock] {
    if {[llength [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == output && is_clock"]]} {
      continue
    }
    set least [get_property $pin arrival_min_rise]
    set most [get_property $pin arrival_max_rise]
    lappend early $least
    lappend late $most
    lappend times [expr {($least + $most) / 2}]
  }
  if {![llength $times]} {
    continue
  }
  set least [tcl::mathfunc::min {*}$times]
  set most [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "report: %s clock %s registers %d insertion %.3f to %.3f mean %.3f skew %.3f, early %.3f late %.3f" \
    $label $name [llength $times] $least $most $mean [expr {$most - $least}] \
    [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
}
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ *lgcp*"] -filter "direction == input && is_clock"] {
  puts [format "report: %s clock gate %s at %.3f" $label [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
report_clock_latency -digits 3 > $out.latency

# area
with_output_to_variable area {report_design_area}
puts "report: $label [string trim $area]"
