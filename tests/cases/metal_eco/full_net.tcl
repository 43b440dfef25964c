# a net with 8 loads takes no ninth
source [file join [file dirname [info script]] pick.tcl]
spare_input [case_spare sg13g2_nor2_1] A [case_net 8]
