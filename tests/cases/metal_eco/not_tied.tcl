# the second edit finds the pin off its tie
spare_input spare_config_nor2_1_2 A u_config.u_pkt_rx.write_strobe
spare_input spare_config_nor2_1_2 A u_config.u_pkt_rx.read_strobe
