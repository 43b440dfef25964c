source [file join [file dirname [info script]] .. aligner route_diodes.tcl]
source [file join [file dirname [info script]] hold_apart.tcl]
