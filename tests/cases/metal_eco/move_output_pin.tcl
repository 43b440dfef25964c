# only inputs move
source [file join [file dirname [info script]] pick.tcl]
move_pin [case_register] Q [case_net 3]
