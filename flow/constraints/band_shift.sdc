source /opt/signoff/sdc.tcl
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# clocks
# in shift the top's scan muxes put clk_scan on both clock pins
create_clock -name clk_scan -period 40.0 [get_ports {clk_smp clk_b}]
set_clock_uncertainty -setup 0.23 [get_clocks clk_scan]
set_clock_uncertainty -hold 0.05 [get_clocks clk_scan]
if {$tree_built} {
  set_propagated_clock [get_clocks clk_scan]
}

# mode
# test_mode opens every clock gate for the shift
set_case_analysis 1 [get_ports test_mode]
# scan_en holds every scan flop on its chain input
set_case_analysis 1 [get_ports scan_en]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [get_ports {lane_i* lane_q* edge_lo_* edge_hi_* edge_valid wr_ptr_sync* cv_run}]
set_load 0.010 [get_ports scan_out*]

# every port on clk_scan
# the functional ports carry nothing during the shift and take the scan
# ports' window of 2 to 16 ns of the 40 ns cycle
set outside [at_mean_arrival clk_scan]
set inputs [get_ports {scan_in* rst_n rd_index* band_en swap load load_data* cv_rst_n cv_i* cv_q*}]
set outputs [get_ports {scan_out* lane_i* lane_q* edge_lo_* edge_hi_* edge_valid wr_ptr_sync* cv_run}]
set_input_delay {*}$outside -max 16.0 $inputs
set_input_delay {*}$outside -min 2.0 $inputs
set_output_delay {*}$outside -max 16.0 $outputs
set_output_delay {*}$outside -min 0.0 $outputs

# capture fifo crossing
# shift selects the chain input of every scan flop, so the functional D pins
# of the fifo read registers and of the synchronizers' first stages carry
# nothing. The kit's scan flops check hold on D whatever scan_en holds, and at
# the top the clk_b trees take clk_scan about 2.3 ns before the clk_smp trees,
# so these checks are left out from the clk_b side. The scan shift testbench
# asserts scan_en high at every clk_scan edge of a shift.
set crossing_ends [get_pins -of_objects [get_cells {u_fifo.sample_* u_fifo.u_sync_*.stage1*}] -filter "lib_pin_name == D"]
set_false_path -hold -from [get_cells {u_fifo.entries* u_fifo.write_gray* u_fifo.running*}] -to $crossing_ends
