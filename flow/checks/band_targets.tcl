set target(outline_aspect) 1.6
set target(outline_aspect_tolerance) 2.0
set target(utilization) 58.0
set target(utilization_tolerance) 1.5
set target(max_routing_layer) Metal4
set target(max_signal_pin_layer) Metal4
set target(supply_pin_layer) Metal4
set target(core_area_setting) CORE_AREA

# pins
set target(clock_pin) clk_smp
set target(clock_pin_offset) 5.0
set target(south_pins) {^(cv_i|cv_q|cv_rst_n|clk_b)(\[\d+\])?$}

# scan
set target(chains) {0 1}
set target(chain_length) 600
