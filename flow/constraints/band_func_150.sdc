source /opt/signoff/sdc.tcl
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
set period 6.667

# clocks
create_clock -name clk_smp -period $period [get_ports clk_smp]
create_clock -name clk_b -period $period [get_ports clk_b]
set_clock_uncertainty -setup 0.23 [get_clocks {clk_smp clk_b}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_smp clk_b}]

# planned tree
# until the tree is built, the registers sit about 1.0 ns behind clk_smp and
# 0.6 ns behind clk_b, and the clock gates near the root at 0.3 ns. A pin
# latency carries on to the registers behind the pin, so the gate outputs
# take the registers' value again.
set clock_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
set gate_inputs [get_pins -of_objects $clock_gates -filter "direction == input && is_clock"]
set gate_outputs [get_pins -of_objects $clock_gates -filter "direction == output"]
if {$tree_built} {
  unset_clock_latency [get_clocks {clk_smp clk_b}]
  unset_clock_latency [concat $gate_inputs $gate_outputs]
  set_propagated_clock [get_clocks {clk_smp clk_b}]
} else {
  set_clock_latency 1.0 [get_clocks clk_smp]
  set_clock_latency 0.6 [get_clocks clk_b]
  set_clock_latency 0.3 $gate_inputs
  set_clock_latency 1.0 $gate_outputs
}

# mode
# test_mode selects clk_scan at the top and opens every clock gate
set_case_analysis 0 [get_ports test_mode]
# scan_en holds every scan flop on its functional input
set_case_analysis 0 [get_ports scan_en]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set smp_outputs [get_ports {lane_i* lane_q* edge_lo_* edge_hi_* edge_valid wr_ptr_sync* cv_run}]
set_load 0.020 $smp_outputs
set_load 0.010 [get_ports scan_out*]

# top to partition on clk_smp
# the top launches from registers at 2.5 to 3.0 ns and the partition captures
# near 3.5 ns, so 3.0 ns at the pin leaves the top its wire across the die
set smp_inputs [get_ports {rd_index* load load_data*}]
set outside [at_mean_arrival clk_smp]
set_input_delay {*}$outside -max 3.0 $smp_inputs
set_input_delay {*}$outside -min 0.3 $smp_inputs

# gate controls on clk_smp
# reset, swap and band enable reach the clock gates, which are clocked about
# 0.7 ns before the registers, through the reset's fanout tree. They arrive
# within 2.0 ns, which the top's own registers meet from about 1.1 ns ahead
# of the partition's, and leave the gates the rest of the shorter period.
set gate_controls [get_ports {rst_n band_en swap}]
set_input_delay {*}$outside -max 2.0 $gate_controls
set_input_delay {*}$outside -min 0.3 $gate_controls

# partition to top on clk_smp
# the recombiner registers are clocked about 2.3 ns before the partition's, so
# the top keeps 5.0 ns of the cycle for that skew and the wire to the north edge
set_output_delay {*}$outside -max 5.0 $smp_outputs
set_output_delay {*}$outside -min 0.0 $smp_outputs

# chain ports on clk_smp
# they carry data only in shift, and take the budgets of their neighbours
set_input_delay {*}$outside -max 3.0 [get_ports scan_in*]
set_input_delay {*}$outside -min 0.3 [get_ports scan_in*]
set_output_delay {*}$outside -max 5.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# converter port on clk_b
# the top's window of 1.2 to 3.4 ns at its pin, less the short clk_b tree
set cv_inputs [get_ports {cv_rst_n cv_i* cv_q*}]
set converter [at_mean_arrival clk_b]
set_input_delay {*}$converter -max 3.4 $cv_inputs
set_input_delay {*}$converter -min 0.2 $cv_inputs

# capture fifo crossing
# the read side reads an entry two to five clk_smp cycles after clk_b wrote
# it, and the gray pointer and run flag pass two-flop synchronizers, so only
# the path delay is bounded and the hold check is left out. The bound stays
# below the period, so that a Gray pointer bit never lags a whole write.
set_max_delay 6.4 -ignore_clock_latency -from [get_clocks clk_b] -to [get_clocks clk_smp]
set_false_path -hold -from [get_clocks clk_b] -to [get_clocks clk_smp]
