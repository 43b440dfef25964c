# a design input onto a net held with dont_touch
source [file join [file dirname [info script]] pick.tcl]
move_pin [case_register] D [case_held_net]
