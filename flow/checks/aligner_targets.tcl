set target(rectangle) 1
set target(utilization) 52.0
set target(utilization_tolerance) 1.5
set target(utilization_setting) ALIGNER_UTILIZATION
set target(max_routing_layer) Metal5
set target(max_signal_pin_layer) Metal5

# partitions
set target(partition_master) band
set target(partitions) {u_band0 u_band1 u_band2 u_band3}
set target(partition_gap) 30.0
set target(partition_south_margin) 30.0
set target(partition_halo_setting) ALIGNER_PARTITION_HALO

# memories
set target(history_master) RM_IHPSG13_1P_256x48_c2_bm_bist
set target(history_columns) 3
set target(history_column_size) 4
set target(pin_channel) {80.0 100.0}
set target(inner_channel) 150.0
set target(tap_master) RM_IHPSG13_1P_256x64_c2_bm_bist
set target(macro_halo_setting) ALIGNER_MACRO_HALO

# pins
set target(clock_pin) clk_smp
set target(clock_pin_offset) 5.0
set target(north_pins) {^rst_n$}
set target(recombiner_pins) {^rc_\w+(\[\d+\])?$}
set target(recombiner_reach) 300.0
set target(converter_pins) {^(cv%d_\w+|clk_b%d)(\[\d+\])?$}
set target(west_pins) {^(clk_scan|test_mode|scan_en|scan_in|scan_out)(\[\d+\])?$}

# scan
set target(chains) {8 9 10 11 12 13 14 15}
set target(chain_length) 600
set target(partition_chains) {
  0 u_band0 0  1 u_band0 1  2 u_band1 0  3 u_band1 1
  4 u_band2 0  5 u_band2 1  6 u_band3 0  7 u_band3 1
}
