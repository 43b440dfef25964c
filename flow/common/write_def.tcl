read_db $::env(DATABASE)
write_def $::env(DEF_FILE)
if {[info exists ::env(NETLIST_FILE)]} {
  write_verilog $::env(NETLIST_FILE)
}
