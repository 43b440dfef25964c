# load arrives 6.2 ns into the period, too late for the band gate and the
# inferred gates of the shadow registers
set outside [at_mean_arrival clk_smp]
set_input_delay {*}$outside -max 6.2 [get_ports load]
set_input_delay {*}$outside -min 0.3 [get_ports load]
