# lane_i never reads -2048, the partition's change of release 2.2 made by
# hand for lane_i alone, which tries the stage on the partition
# netlist 6_final.v sha256 651c6dfe1fadec9ffdb3c95466aed66637a42d65cc60de42a0e89bb046a1181f
# lane_i[0] next = rst_n & (result_i[0] | (result_i[11] & ~|result_i[10:1])),
# on spares of the edges cluster, which serves the lane registers; the
# result bits are register outputs, whose names hold across builds
proc result {bit} {
  return "u_gain.result_i\[$bit\]"
}

# the reset term is the input of the lane register's present D gate that
# does not lead back through buffers to result_i[0]
proc source_net {net} {
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

set lane {lane_i[0]$_SDFF_PP0_}
set gate ""
foreach iterm [[[[inst_of $lane] findITerm D] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set gate [$iterm getInst]
  }
}
set reset ""
foreach iterm [$gate getITerms] {
  if {[$iterm isInputSignal] && [[source_net [$iterm getNet]] getName] ne [[net_of [result 0]] getName]} {
    set reset [[$iterm getNet] getName]
  }
}

# result_i[10:1] all zero
spare_input spare_edges_nor2_1_0 A [result 1]
spare_input spare_edges_nor2_1_0 B [result 2]
spare_output spare_edges_nor2_1_0 Y band_lane_i_zero_2_1
spare_input spare_edges_nor2_1_1 A [result 3]
spare_input spare_edges_nor2_1_1 B [result 4]
spare_output spare_edges_nor2_1_1 Y band_lane_i_zero_4_3
spare_input spare_edges_nor2_1_2 A [result 5]
spare_input spare_edges_nor2_1_2 B [result 6]
spare_output spare_edges_nor2_1_2 Y band_lane_i_zero_6_5
spare_input spare_edges_nor2_1_3 A [result 7]
spare_input spare_edges_nor2_1_3 B [result 8]
spare_output spare_edges_nor2_1_3 Y band_lane_i_zero_8_7

spare_input spare_edges_and2_1_0 A band_lane_i_zero_2_1
spare_input spare_edges_and2_1_0 B band_lane_i_zero_4_3
spare_output spare_edges_and2_1_0 X band_lane_i_zero_4_1
spare_input spare_edges_and2_1_1 A band_lane_i_zero_6_5
spare_input spare_edges_and2_1_1 B band_lane_i_zero_8_7
spare_output spare_edges_and2_1_1 X band_lane_i_zero_8_5
spare_input spare_edges_nand2_1_0 A band_lane_i_zero_4_1
spare_input spare_edges_nand2_1_0 B band_lane_i_zero_8_5
spare_output spare_edges_nand2_1_0 Y band_lane_i_any_8_1

spare_input spare_edges_or2_1_0 A [result 9]
spare_input spare_edges_or2_1_0 B [result 10]
spare_output spare_edges_or2_1_0 X band_lane_i_any_10_9
spare_input spare_edges_or2_1_1 A band_lane_i_any_10_9
spare_input spare_edges_or2_1_1 B band_lane_i_any_8_1
spare_output spare_edges_or2_1_1 X band_lane_i_any_10_1

# -2048: the mux's A1 stays on its tie low
spare_input spare_edges_mux2_1_0 A0 [result 11]
spare_input spare_edges_mux2_1_0 S band_lane_i_any_10_1
spare_output spare_edges_mux2_1_0 X band_lane_i_lowest

# next state with the synchronous reset, into the lane register's D
spare_input spare_edges_o21ai_1_0 A1 [result 0]
spare_input spare_edges_o21ai_1_0 A2 band_lane_i_lowest
spare_input spare_edges_o21ai_1_0 B1 $reset
spare_output spare_edges_o21ai_1_0 Y band_lane_i_next_n
spare_input spare_edges_inv_1_0 A band_lane_i_next_n
spare_output spare_edges_inv_1_0 Y band_lane_i_next
move_pin $lane D band_lane_i_next
