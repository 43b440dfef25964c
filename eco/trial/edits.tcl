# overrun flag in STATUS bit 15, on the config cluster
# netlist 6_final.v sha256 8d96c807b965dbdb9b9c6b2097188cc3d29addaf1cefb49121fbc291370ba4b8
# nets of that routed top of release 2.1, traced from the registers named:
#   net11632   address == 0x0008, as the read of seam_valid in STATUS takes it
#   net13972   ~top_rst_n, a branch of the reset tree 32 um from the cluster
#   _02753_    ~(counter bit 15 terms of the read data), into rebuffer11104,
#              which drives bit 15 of the four response slots

# register: set by an overrun, cleared by a write to STATUS
set seen [spare_q spare_config_sdfrbpq_1_0]

spare_input spare_config_nand2_1_2 A u_config.u_pkt_rx.read_strobe
spare_input spare_config_nand2_1_2 B {u_config.u_resp_tx.occupancy[2]}
spare_output spare_config_nand2_1_2 Y trial21_set_n

spare_input spare_config_nand2_1_0 A u_config.u_pkt_rx.write_strobe
spare_input spare_config_nand2_1_0 B net11632
spare_output spare_config_nand2_1_0 Y trial21_clear_n

spare_input spare_config_nand2_1_1 A $seen
spare_input spare_config_nand2_1_1 B trial21_clear_n
spare_output spare_config_nand2_1_1 Y trial21_keep_n

# next state, with the synchronous reset
spare_input spare_config_a21oi_1_0 A1 trial21_set_n
spare_input spare_config_a21oi_1_0 A2 trial21_keep_n
spare_input spare_config_a21oi_1_0 B1 net13972
spare_output spare_config_a21oi_1_0 Y trial21_seen_next
spare_flop spare_config_sdfrbpq_1_0 trial21_seen_next

# read of STATUS
spare_input spare_config_nand2_1_3 A net11632
spare_input spare_config_nand2_1_3 B $seen
spare_output spare_config_nand2_1_3 Y trial21_status_n

spare_input spare_config_and2_1_0 A _02753_
spare_input spare_config_and2_1_0 B trial21_status_n
spare_output spare_config_and2_1_0 X trial21_read15_n
take_loads _02753_ trial21_read15_n
