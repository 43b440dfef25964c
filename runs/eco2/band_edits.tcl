# netlist 6_final.v sha256 651c6dfe1fadec9ffdb3c95466aed66637a42d65cc60de42a0e89bb046a1181f
# derived by flow/eco/derive_edits.py from band.v

# eco2_lane0: lane_i[0]$_SDFF_PP0_/D
spare_output spare_edges_or2_1_0 X eco2_lane0_0
spare_output spare_edges_or2_1_1 X eco2_lane0_1
spare_output spare_taps_or2_1_0 X eco2_lane0_2
spare_output spare_taps_nand2_1_0 Y eco2_lane0_3
spare_output spare_taps_nor2_1_0 Y eco2_lane0_4
spare_output spare_edges_nor2_1_0 Y eco2_lane0_5
spare_output spare_edges_nor2_1_1 Y eco2_lane0_6
spare_output spare_edges_nand2_1_0 Y eco2_lane0_7
spare_output spare_edges_nor2_1_2 Y eco2_lane0_8
spare_output spare_taps_a21oi_1_0 Y eco2_lane0_9
spare_output spare_taps_nor2_1_1 Y eco2_lane0_out

# eco2_lane1: lane_q[0]$_SDFF_PP0_/D
spare_output spare_edges_inv_1_0 Y eco2_lane1_0
spare_output spare_edges_inv_1_1 Y eco2_lane1_1
spare_output spare_fir_or2_1_0 X eco2_lane1_2
spare_output spare_fir_nor2_1_0 Y eco2_lane1_3
spare_output spare_edges_a21oi_1_0 Y eco2_lane1_4
spare_output spare_taps_nor2_1_2 Y eco2_lane1_5
spare_output spare_taps_nand2_1_1 Y eco2_lane1_6
spare_output spare_fifo_nor2_1_0 Y eco2_lane1_7
spare_output spare_fir_nor2_1_1 Y eco2_lane1_8
spare_output spare_fir_nand2_1_0 Y eco2_lane1_9
spare_output spare_fir_nor2_1_2 Y eco2_lane1_10
spare_output spare_fir_a21oi_1_0 Y eco2_lane1_11
spare_output spare_fifo_nor2_1_1 Y eco2_lane1_out

move_pin {lane_i[0]$_SDFF_PP0_} D eco2_lane0_out
move_pin {lane_q[0]$_SDFF_PP0_} D eco2_lane1_out

spare_input spare_edges_or2_1_0 A net2776
spare_input spare_edges_or2_1_0 B net2775
spare_input spare_edges_or2_1_1 A {u_gain.result_i[6]}
spare_input spare_edges_or2_1_1 B eco2_lane0_0
spare_input spare_taps_or2_1_0 A net2778
spare_input spare_taps_or2_1_0 B net2772
spare_input spare_taps_nand2_1_0 A _00032_
spare_input spare_taps_nand2_1_0 B {u_gain.result_i[11]}
spare_input spare_taps_nor2_1_0 A eco2_lane0_2
spare_input spare_taps_nor2_1_0 B eco2_lane0_3
spare_input spare_edges_nor2_1_0 A net2770
spare_input spare_edges_nor2_1_0 B net2777
spare_input spare_edges_nor2_1_1 A net2774
spare_input spare_edges_nor2_1_1 B net2773
spare_input spare_edges_nand2_1_0 A eco2_lane0_5
spare_input spare_edges_nand2_1_0 B eco2_lane0_6
spare_input spare_edges_nor2_1_2 A eco2_lane0_1
spare_input spare_edges_nor2_1_2 B eco2_lane0_7
spare_input spare_taps_a21oi_1_0 A1 eco2_lane0_4
spare_input spare_taps_a21oi_1_0 A2 eco2_lane0_8
spare_input spare_taps_a21oi_1_0 B1 net3186
spare_input spare_taps_nor2_1_1 A net2028
spare_input spare_taps_nor2_1_1 B eco2_lane0_9
spare_input spare_edges_inv_1_0 A {u_gain.result_q[11]}
spare_input spare_edges_inv_1_1 A _00102_
spare_input spare_fir_or2_1_0 A net3102
spare_input spare_fir_or2_1_0 B {u_gain.result_q[2]}
spare_input spare_fir_nor2_1_0 A net3249
spare_input spare_fir_nor2_1_0 B eco2_lane1_2
spare_input spare_edges_a21oi_1_0 A1 {u_gain.result_q[10]}
spare_input spare_edges_a21oi_1_0 A2 {u_gain.result_q[10]}
spare_input spare_edges_a21oi_1_0 B1 {u_gain.result_q[9]}
spare_input spare_taps_nor2_1_2 A _00127_
spare_input spare_taps_nor2_1_2 B eco2_lane1_1
spare_input spare_taps_nand2_1_1 A eco2_lane1_4
spare_input spare_taps_nand2_1_1 B eco2_lane1_5
spare_input spare_fifo_nor2_1_0 A net2785
spare_input spare_fifo_nor2_1_0 B eco2_lane1_0
spare_input spare_fir_nor2_1_1 A net2784
spare_input spare_fir_nor2_1_1 B {u_gain.result_q[8]}
spare_input spare_fir_nand2_1_0 A eco2_lane1_7
spare_input spare_fir_nand2_1_0 B eco2_lane1_8
spare_input spare_fir_nor2_1_2 A eco2_lane1_6
spare_input spare_fir_nor2_1_2 B eco2_lane1_9
spare_input spare_fir_a21oi_1_0 A1 eco2_lane1_3
spare_input spare_fir_a21oi_1_0 A2 eco2_lane1_10
spare_input spare_fir_a21oi_1_0 B1 {u_gain.result_q[0]}
spare_input spare_fifo_nor2_1_1 A net3455
spare_input spare_fifo_nor2_1_1 B eco2_lane1_11
