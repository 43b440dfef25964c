source [file join [file dirname [info script]] read_layout.tcl]

# pre-route top
# the router's top database is turned into a netlist and a SPEF of wires
# estimated from placement with the platform's RC, for the flat session
if {$::env(FLAT_STEP) eq "estimate"} {
  foreach library $::env(LIB_FILES) {
    read_liberty $library
  }
  read_design
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement -spef_file $::env(TOP_SPEF)
  write_verilog $::env(TOP_NETLIST)
  puts "flat timing done: estimated top written"
  exit
}

set corner $::env(CORNER)
set mode $::env(MODE)

# flat design
define_corners $corner
foreach library $::env(LIB_FILES) {
  read_liberty -corner $corner $library
}
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(BAND_NETLIST)
link_design aligner
read_spef $::env(TOP_SPEF)
foreach index {0 1 2 3} {
  read_spef -path u_band$index $::env(BAND_SPEF)
}
set unannotated [unannotated_drivers]
verdict [expr {$unannotated == 0}] "flat $mode $corner parasitics: $unannotated drivers without wires"

set ::clock_tree_built 1
source $::env(SDC_FILE)

# capture fifo crossing
# the top's constraints leave it to the partition's, which bound the delay
# from each converter clock into clk_smp and drop its hold check, so the
# flat session repeats that for every band. In shift the partition's
# constraints leave out the hold checks on the functional D pins of the read
# registers and synchronizer first stages from the clk_b side, which shift
# does not select, and the flat session repeats that too.
if {$mode eq "func"} {
  foreach index {0 1 2 3} {
    set_max_delay $::env(FIFO_MAX_DELAY) -ignore_clock_latency -from [get_clocks clk_b$index] -to [get_clocks clk_smp]
    set_false_path -hold -from [get_clocks clk_b$index] -to [get_clocks clk_smp]
  }
} else {
  foreach index {0 1 2 3} {
    set band u_band$index
    set ends [get_pins -of_objects [get_cells "$band/u_fifo.sample_* $band/u_fifo.u_sync_*.stage1*"] -filter "lib_pin_name == D"]
    set starts [get_cells "$band/u_fifo.entries* $band/u_fifo.write_gray* $band/u_fifo.running*"]
    if {[llength $ends] != 28 || [llength $starts] < 196} {
      error "flat timing: the crossing of $band matched [llength $starts] launch and [llength $ends] capture cells"
    }
    set_false_path -hold -from $starts -to $ends
  }
}

# chain ports in func
# the top's constraints count their budgets from the mean clock arrival of
# the session's registers. Here most of those are the partitions', about
# 1 ns later than the top's, so the budgets are counted again from the top
# register nearest the mean of the top's own, as the top alone counts them.
if {$mode eq "func"} {
  set arrivals {}
  foreach pin [all_registers -rise_clock [get_clocks clk_smp] -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match u_band* [get_full_name $pin]] || [get_property $cell is_macro]} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
      continue
    }
    lappend arrivals [list [expr {($early + $late) / 2.0}] $pin]
  }
  if {[llength $arrivals] < 1000} {
    error "flat timing: only [llength $arrivals] top registers have a clk_smp arrival"
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals {lindex $entry 0}]] / [llength $arrivals]}]
  lassign [lindex [lsort -real -index 0 [lmap entry $arrivals {
    list [expr {abs([lindex $entry 0] - $mean)}] [lindex $entry 1] [lindex $entry 0]
  }]] 0] gap reference arrival
  lassign $::env(FLAT_CHAIN_BUDGETS) in_min in_max out_min out_max
  set_input_delay -clock clk_smp -reference_pin $reference -max $in_max [get_ports scan_in*]
  set_input_delay -clock clk_smp -reference_pin $reference -min $in_min [get_ports scan_in*]
  set_output_delay -clock clk_smp -reference_pin $reference -max $out_max [get_ports scan_out*]
  set_output_delay -clock clk_smp -reference_pin $reference -min $out_min [get_ports scan_out*]
  puts [format "flat timing: chain ports counted from %s at %.3f ns, the top's mean %.3f ns" \
    [get_full_name $reference] $arrival $mean]
}

proc last_number {text what} {
  set value [lindex [string trim $text] end]
  if {![string is double -strict $value]} {
    error "unparsed $what: [string trim $text]"
  }
  return $value
}

set label $::env(FLAT_LABEL)
puts "flat timing: $mode, $corner, top $label, partitions extracted"
puts [format "table: %-32s %9s %11s" check wns tns]
foreach {delay check} {max setup min hold} {
  # the report runs in a scope of its own, so its arguments are filled in here
  with_output_to_variable text "report_worst_slack -$delay -digits 3"
  set worst [last_number $text "worst $check slack"]
  with_output_to_variable text "report_tns -$delay -digits 3"
  set total [last_number $text "$check tns"]
  puts [format "table: %-32s %9.3f %11.3f" "$check" $worst $total]
  verdict [expr {$worst >= 0}] [format "flat %s %s %s wns %.3f ns tns %.3f ns%s" $mode $corner $check $worst $total \
    [expr {$label eq "extracted" ? "" : " ($label)"}]]
}

# worst paths across the partition boundary
# worst setup and hold endpoints of the whole design
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end

set inputs {}
set outputs {}
foreach index {0 1 2 3} {
  foreach pin [get_pins u_band$index/*] {
    # is_clock is not asked of a hierarchical pin, where the timer crashes
    if {[get_property $pin name] in {clk_smp clk_b}} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
  }
}
if {![llength $inputs] || ![llength $outputs]} {
  error "no partition pins found"
}
set paths $::env(FLAT_PATHS)
file delete $paths
foreach {direction pins} [list "into the partitions" $inputs "out of the partitions" $outputs] {
  foreach {delay check} {max setup min hold} {
    set found [find_timing_paths -through $pins -path_delay $delay -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $found]} {
      error "no $check path $direction"
    }
    set worst [lmap path $found {
      list [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
    }]
    foreach entry [lrange [lsort -real -index 0 $worst] 0 4] {
      puts [format "table: %-5s %-22s %8.3f  %s -> %s" $check $direction {*}$entry]
    }
    report_checks -through $pins -path_delay $delay -group_path_count 3 -format full_clock_expanded -digits 3 >> $paths
  }
}
puts "flat timing done: $passed passed, $failed failed"
