# a register of the design is no spare
spare_input {u_config.u_pkt_rx.write_strobe$_SDFF_PP0_} D u_config.u_pkt_rx.read_strobe
