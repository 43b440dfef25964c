set corner $::env(CORNER)
source [file join [file dirname [info script]] read_layout.tcl]

read_layout "$corner"
set ::clock_tree_built 1
source $::env(SDC_FILE)

# memories
set memories [get_cells -quiet -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
verdict [expr {[llength $memories] == 13}] "$corner SRAM macros found: [llength $memories] of 13"

# hold slack of every input pin
# a pin held by a tie cell has no path and is listed as tied; any other pin
# without a hold check fails, because its slack cannot be read
puts "sram hold: $corner, func, propagated clocks, parasitics $parasitics"
puts [format "table: %-56s %6s %5s %9s %6s  %s" macro pins tied worst "<0.1" "worst pin"]
set list [open $::env(SRAM_PINS) w]
set total_low 0
foreach memory $memories {
  set name [get_full_name $memory]
  set checked 0
  set tied 0
  set low 0
  set worst 1e9
  set worst_pin ""
  foreach pin [get_pins -of_objects $memory -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
      continue
    }
    set slack [get_property $pin slack_min]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
      set masters [lsort -unique [lmap driver $drivers {get_property [get_cells -of_objects $driver] ref_name}]]
      if {[llength $masters] == 1 && [string match sg13g2_tie* [lindex $masters 0]]} {
        incr tied
        puts $list "[get_full_name $pin] tied"
        continue
      }
      verdict 0 "[get_full_name $pin] $corner has no hold check (driven by [join $masters ,])"
      continue
    }
    incr checked
    puts $list [format "%s %.3f" [get_full_name $pin] $slack]
    if {$slack < 0.1} {
      incr low
    }
    if {$slack < $worst} {
      set worst $slack
      set worst_pin [get_property $pin lib_pin_name]
    }
  }
  incr total_low $low
  if {!$checked} {
    verdict 0 "$name $corner has no input pin with a hold check"
    continue
  }
  puts [format "table: %-56s %6d %5d %9.3f %6d  %s" $name $checked $tied $worst $low $worst_pin]
  verdict [expr {$worst >= 0}] [format "%s %s hold slack %.3f ns at %s, %d under 0.1 ns%s" $name $corner $worst $worst_pin $low $label]
}
close $list
puts "sram hold: $corner pins under 0.1 ns: $total_low"
puts "sram hold done: $passed passed, $failed failed"
