source [file join [file dirname [info script]] .. common scan_swap.tcl]

# constraints again
# the swap makes every flop anew, which drops the latency planned on the
# recombiner port registers' clock pins, so the constraints are read again
source $::env(BSA_SDC_FILE)
