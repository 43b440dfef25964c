source /opt/signoff/sdc.tcl
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
set period 6.667
set bands {0 1 2 3}

# clocks
# each converter clock meets clk_smp only inside its partition's capture
# fifo, where the partition's own constraints bound the crossing
create_clock -name clk_smp -period $period [get_ports clk_smp]
foreach band $bands {
  create_clock -name clk_b$band -period $period [get_ports clk_b$band]
}
set_clock_uncertainty -setup 0.23 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# planned tree
# until the tree is built, the top's registers sit at 2.75 ns, the memories
# on the early side at 2.5 ns, the recombiner port registers at 1.2 ns and
# the partition clock pins at 2.2 ns, which puts the partitions' registers
# near 3.5 ns once their own tree of about 1.3 ns is added
set recombiner_outputs [get_ports {rc_data* rc_valid rc_side*}]
set recombiner_inputs [get_ports {rc_pkt*}]
set recombiner_registers [concat \
  [get_fanin -to $recombiner_outputs -startpoints_only -only_cells] \
  [get_fanout -from $recombiner_inputs -endpoints_only -only_cells]]
set recombiner_clock_pins [get_pins -of_objects $recombiner_registers -filter "is_clock"]
set memory_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] -filter "is_clock"]
set partition_clock_pins [get_pins u_band*/clk_smp]
set converter_clock_pins [get_pins u_band*/clk_b]
if {$tree_built} {
  unset_clock_latency [all_clocks]
  unset_clock_latency [concat $recombiner_clock_pins $memory_clock_pins $partition_clock_pins $converter_clock_pins]
  set_propagated_clock [all_clocks]
} else {
  set_clock_latency 2.75 [get_clocks clk_smp]
  set_clock_latency 1.2 $recombiner_clock_pins
  set_clock_latency 2.5 $memory_clock_pins
  set_clock_latency 2.2 $partition_clock_pins
  set_clock_latency 0.3 $converter_clock_pins
}

# pin timing
# port delays count from the clock's edge at its pin, so before the tree is
# built they are marked as holding the planned latency, which the timer
# would otherwise add to them
set at_pin [expr {$tree_built ? {} : {-network_latency_included}}]

# mode
# test_mode low selects the functional clock at every scan mux and leaves
# the clock gates to their enables
set_case_analysis 0 [get_ports test_mode]
# scan_en low holds every scan flop on its functional input
set_case_analysis 0 [get_ports scan_en]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 $recombiner_outputs
set_load 0.010 [get_ports scan_out*]

# reset
# rst_n is asynchronous at the pin and only the reset synchronizer samples
# it, so its delay is bounded and its hold check is left out. The input
# delay of zero only launches the paths that the bound then holds.
set_input_delay -clock clk_smp {*}$at_pin 0.0 [get_ports rst_n]
set_max_delay 5.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# converter ports
foreach band $bands {
  set converter [get_ports [list cv${band}_i* cv${band}_q* cv${band}_rst_n]]
  set_input_delay -clock clk_b$band {*}$at_pin -max 3.4 $converter
  set_input_delay -clock clk_b$band {*}$at_pin -min 1.2 $converter
}

# recombiner port
set_input_delay -clock clk_smp {*}$at_pin -max 4.334 $recombiner_inputs
set_input_delay -clock clk_smp {*}$at_pin -min 1.5 $recombiner_inputs
set_output_delay -clock clk_smp {*}$at_pin -max 4.334 $recombiner_outputs
set_output_delay -clock clk_smp {*}$at_pin -min 0.0 $recombiner_outputs

# chain ports on clk_smp
# scan_en holds every flop on its functional input, so these pins carry
# nothing in func and the tester keeps them still. They leave 1.0 ns of the
# period to the outside, counted from the mean register arrival, and the
# rest to the 2 mm between the west edge and the partition chains.
set outside [at_mean_arrival clk_smp]
set_input_delay {*}$outside -max 1.0 [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max 1.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
