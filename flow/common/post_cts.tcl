# repair against the built tree
# the tree step's own repair is skipped, because the port budgets are
# measured from the tree's mean arrival, which exists only now
source [file join [file dirname [info script]] repair_modes.tcl]
repair_timing_helper
detailed_placement
check_placement -verbose
