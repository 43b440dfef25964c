# one mode at one corner, as sign-off times it
set corner $::env(CORNER)
set mode $::env(MODE)
define_corners $corner
foreach library $::env(LIB_FILES) {
  read_liberty -corner $corner $library
}
read_db $::env(DATABASE)
source $::env(PLATFORM_DIR)/setRC.tcl

# parasitics before the constraints, which measure the tree's mean arrival
switch $::env(PARASITICS) {
  placement {
    estimate_parasitics -placement
  }
  extracted {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    set spef [file join $::env(REPORT_DIR) "$::env(STAGE)_${mode}_$corner.spef"]
    write_spef $spef
    read_spef $spef
    file delete $spef
  }
  default {
    error "stage report: unknown parasitics '$::env(PARASITICS)'"
  }
}
set ::clock_tree_built 1
source $::env(SDC_FILE)

# slack
set label "$::env(STAGE) $mode $corner"
set out [file join $::env(REPORT_DIR) "$::env(STAGE)_${mode}_$corner"]
foreach {side name} {max setup min hold} {
  with_output_to_variable wns {report_worst_slack -$side -digits 3}
  with_output_to_variable tns {report_tns -$side -digits 3}
  puts "report: $label $name wns [lindex $wns end] tns [lindex $tns end]"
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
