source /opt/signoff/sdc.tcl
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# clocks
# the scan muxes put clk_scan on every clock tree once test_mode is high
create_clock -name clk_scan -period 40.0 [get_ports clk_scan]
set_clock_uncertainty -setup 0.23 [get_clocks clk_scan]
set_clock_uncertainty -hold 0.05 [get_clocks clk_scan]
if {$tree_built} {
  set_propagated_clock [get_clocks clk_scan]
}

# mode
# test_mode high selects clk_scan at every scan mux, opens every clock gate
# and turns the memories off
set_case_analysis 1 [get_ports test_mode]
# scan_en high holds every scan flop on its chain input
set_case_analysis 1 [get_ports scan_en]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [get_ports {rc_data* rc_valid rc_side*}]
set_load 0.010 [get_ports scan_out*]

# scan chains
# pin timing, counted from the edge of clk_scan at its pin
set_input_delay -clock clk_scan -max 16.0 [get_ports scan_in*]
set_input_delay -clock clk_scan -min 2.0 [get_ports scan_in*]
set_output_delay -clock clk_scan -max 16.0 [get_ports scan_out*]
set_output_delay -clock clk_scan -min 0.0 [get_ports scan_out*]

# functional ports on clk_scan
# they carry nothing during the shift and take the scan ports' window,
# counted from the mean arrival at the registers. The recombiner registers
# run on a short tree of their own, about 1.5 ns ahead of that mean, so
# their outputs are held for 2.0 ns less.
set outside [at_mean_arrival clk_scan]
set functional_inputs [get_ports {cv*_rst_n cv*_i* cv*_q* rc_pkt*}]
set functional_outputs [get_ports {rc_data* rc_valid rc_side*}]
set_input_delay {*}$outside -max 16.0 $functional_inputs
set_input_delay {*}$outside -min 2.0 $functional_inputs
set_output_delay {*}$outside -max 16.0 $functional_outputs
set_output_delay {*}$outside -min 2.0 $functional_outputs

# reset
# rst_n is asynchronous at the pin and only the reset synchronizer samples
# it, so its delay is bounded and its hold check is left out. The input
# delay of zero only launches the paths that the bound then holds.
set_input_delay -clock clk_scan 0.0 [get_ports rst_n]
set_max_delay 5.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
