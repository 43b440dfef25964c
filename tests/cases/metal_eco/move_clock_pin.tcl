# a register's clock pin belongs to the clock tree
source [file join [file dirname [info script]] pick.tcl]
move_pin [case_register] CLK [case_net 3]
