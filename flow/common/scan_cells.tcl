# scan twins of the plain flops
set scan_twins {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set lockup_master sg13g2_dllrq_1
set tie_high_master sg13g2_tiehi
set buffer_master sg13g2_buf_2

# the first stage of a two-flop synchronizer stays off the chains, so that
# a shift never drives the crossing it protects
proc scan_exempt {inst} {
  string match {*stage1*} [$inst getName]
}
