# parasitics of a routed layout at each corner, as sign-off extracts them:
# the layout read from its DEF, so that layer and via resistances are the
# technology's (the flow's databases keep the platform's estimates, with
# vias at a tenth), the kit's own rules, and wire capacitance 12% above
# nominal at slow and 12% below at fast
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
file mkdir $::env(SPEF_DIR)
set nominal [file join $::env(SPEF_DIR) nominal.spef]
write_spef $nominal

set stream [open $nominal]
set text [read $stream]
close $stream
file delete $nominal
foreach {corner scale} {slow 1.12 typ 1.0 fast 0.88} {
  if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]} {
    error "extract: no capacitance unit in the SPEF"
  }
  set stream [open [file join $::env(SPEF_DIR) $corner.spef] w]
  puts -nonewline $stream $scaled
  close $stream
}
puts "extract: [llength [[ord::get_db_block] getNets]] nets, corners slow typ fast in $::env(SPEF_DIR)"
