# antenna diodes at the inputs
# the partition's abstract carries no antenna values, so the top's wires to
# these pins are checked against no gate. A diode beside the cell that each
# input drives protects that gate whatever the top routes.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set count 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || ![llength [$net getITerms]]} {
    continue
  }
  lassign [[[lindex [$net getITerms] 0] getInst] getLocation] x y
  set inst [odb::dbInst_create $block $diode "input_diode_[incr count]"]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}
global_connect
detailed_placement
puts "input diodes: $count"

source [file join [file dirname [info script]] .. common repair_modes.tcl]
