# constraints against the built tree
# the tree step's own repair is skipped, because the port budgets are
# measured from the tree's mean arrival, which exists only now
set ::clock_tree_built 1
source $::env(BSA_SDC_FILE)

repair_timing_helper
detailed_placement
check_placement -verbose
