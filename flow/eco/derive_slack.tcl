define_corners slow
foreach library $::env(LIB_FILES) {
  read_liberty -corner slow $library
}
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
source $::env(SDC_FILE)

# worst setup slack at every driver, so that a tap keeps off critical nets
set out [open $::env(SLACK_FILE) w]
set open_outputs 0
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "output"} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] == 0 || [catch {get_full_name $net}]} {
    incr open_outputs
    continue
  }
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack eq "INF" || $slack > 1e20} {
    set slack inf
  } else {
    set slack [format %.3f $slack]
  }
  puts $out [list slack [get_full_name $net] $slack]
}
puts "derive slack: $open_outputs outputs without a net"
foreach port [all_inputs] {
  if {[catch {get_property $port slack_max} slack]} {
    set slack inf
  }
  set slack [expr {$slack eq "" || $slack eq "INF" || $slack > 1e20 ? "inf" : [format %.3f $slack]}]
  puts $out [list slack [get_full_name $port] $slack]
}
close $out
