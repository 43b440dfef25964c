set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out $out/stages $out/hints

# libraries
read_liberty {*}$::env(SLOW_LIB)
read_lef -tech $::env(TECH_LEF)
read_lef -library $::env(SC_LEF)
set_thread_count $::env(NUM_CORES)

# scan flops are swapped in after the floorplan, so synthesis must not use
# their mux as an enable
set_dont_use {sg13g2_sdf* sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_sighold sg13g2_ebufn* sg13g2_einvn* sg13g2_dl*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# register policy
# every register keeps its name and polarity, so that the check against the
# rtl pairs them and the scan hooks find the synchronizer stages by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design
read_rtl -top $top {*}$::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# late paths are built 5 % slower than the layout's derate, for the scan
# mux and the wires that placement adds
set_timing_derate -late 1.10 -cell_delay
set_timing_derate -late 1.10 -net_delay

# the instantiated clock gates must stay even where an enable is constant
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

# clock gates from the registers' load enables, in the low-power build
if {[info exists ::env(SYNTH_CLOCK_GATE)]} {
  set_clock_gating -cells $::env(SYNTH_CLOCK_GATE) -min_bits 8
}

synthesize -stages $out/stages
write_netlist $out/$top.v
write_hints $out/hints

# reports
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_design_area > $out/area.txt
report_checks -path_count 5 > $out/checks.txt

# summary against the planned size
set cells [llength [get_cells *]]
set registers [llength [all_registers]]
set report [open $out/area.txt]
regexp {area\s+([0-9.]+)} [read $report] -> area
close $report
set summary [open $out/summary.txt w]
puts $summary [format "%s: %d cells (planned %d, %+.0f %%), %d registers, cell area %.0f um2" \
  $top $cells $::env(SYNTH_PLANNED_CELLS) [expr {100.0 * $cells / $::env(SYNTH_PLANNED_CELLS) - 100}] $registers $area]
close $summary
