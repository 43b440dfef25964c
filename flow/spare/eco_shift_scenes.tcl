# shift in the routed repair
# the first mode named takes over the session's own and starts empty, so
# func reads its constraints again
set_mode func
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set_mode shift
foreach corner {slow fast} {
  define_scene shift_$corner -mode shift -liberty $::env(ECO_LIBS_[string toupper $corner])
}
read_sdc $::env(ECO_SHIFT_SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] shift_kit_scenes.tcl]

# extracted wires of the new scenes
foreach corner {slow fast} {
  foreach scene [list shift_$corner shift_kit_$corner] {
    read_spef -corner $scene [file join $::env(ECO_SPEF_DIR) $corner.spef]
  }
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
