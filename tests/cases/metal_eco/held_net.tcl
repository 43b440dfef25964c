# a spare input onto a net held with dont_touch
source [file join [file dirname [info script]] pick.tcl]
spare_input [case_spare sg13g2_nor2_1] A [case_held_net]
