# a register of the design is no spare
source [file join [file dirname [info script]] pick.tcl]
spare_input [case_register] D [case_net 3]
