# a held net taken once its hold is lifted by name
source [file join [file dirname [info script]] pick.tcl]
set held [case_held_net]
lift_dont_touch $held
spare_input [case_spare sg13g2_nor2_1] A $held
