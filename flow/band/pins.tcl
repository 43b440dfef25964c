set block [ord::get_db_block]
set die [$block getDieArea]

# clk_smp at the middle of the north edge
set track 0.48
set middle [expr {round(([ord::dbu_to_microns [$die xMin]] + [ord::dbu_to_microns [$die xMax]]) / 2 / $track) * $track}]
set north [ord::dbu_to_microns [$die yMax]]
place_pin -pin_name clk_smp -layer $::env(IO_PLACER_V) -location [list $middle $north] -pin_size {0.20 0.72} -force_to_die_boundary

# converter pins on the south edge, every other pin on the north edge
set south_pins {}
set north_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name eq "clk_smp"} {
    continue
  }
  if {[regexp {^(clk_b|cv_rst_n|cv_i|cv_q)(\[|$)} $name]} {
    lappend south_pins $name
  } else {
    lappend north_pins $name
  }
}
set_io_pin_constraint -region bottom:* -pin_names $south_pins
set_io_pin_constraint -region top:* -pin_names $north_pins
