# a spare's input leaves its tie only by spare_input
source [file join [file dirname [info script]] pick.tcl]
move_pin [case_spare sg13g2_nor2_1] A [case_net 3]
