source [file join [file dirname [info script]] clock_balance.tcl]

# repair against the built tree in both modes
# the shift scenes are defined after the parasitics were estimated, and
# would be timed without wires until they are estimated again
source [file join [file dirname [info script]] .. common repair_modes.tcl]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
