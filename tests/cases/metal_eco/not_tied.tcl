# the second edit finds the pin off its tie
source [file join [file dirname [info script]] pick.tcl]
set spare [case_spare sg13g2_nor2_1]
spare_input $spare A [case_net 3]
spare_input $spare A [case_net 4]
