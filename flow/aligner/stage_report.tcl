source [file join [file dirname [info script]] .. common stage_report.tcl]

# arrivals by region of the top's tree
if {$::env(MODE) eq "func"} {
  source [file join [file dirname [info script]] clock_regions.tcl]
  clock_regions $label $corner
}
