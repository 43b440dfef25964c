source [file join [file dirname [info script]] geometry.tcl]
global plan
plan_layout

set vertical_layer [plan_env ALIGNER_PIN_LAYER_V Metal4]
set horizontal_layer [plan_env ALIGNER_PIN_LAYER_H Metal3]
set pin_pitch [plan_env ALIGNER_PIN_PITCH 2.4]
set pin_grid 0.48

proc pin_at {name layer x y size} {
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size \
    -force_to_die_boundary
}

# converter pins straight below the partition pin that they feed
set band_master [[ord::get_db] findMaster band]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
for {set band 0} {$band < 4} {incr band} {
  set ports [list clk_b$band clk_b cv${band}_rst_n cv_rst_n]
  for {set bit 0} {$bit < 12} {incr bit} {
    lappend ports "cv${band}_i\[$bit\]" "cv_i\[$bit\]" "cv${band}_q\[$bit\]" "cv_q\[$bit\]"
  }
  foreach {port partition_pin} $ports {
    set mterm [$band_master findMTerm $partition_pin]
    if {$mterm eq "NULL"} {
      utl::error FLW 921 "partition pin $partition_pin not found"
    }
    set box [$mterm getBBox]
    set offset [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set x [plan_snap [plan_die_x [expr {$plan(band_x,$band) + $offset}]] $pin_grid]
    pin_at $port $vertical_layer $x 0 {0.2 0.8}
  }
}

# recombiner port either side of clk_smp at the middle of the north edge
set north_y $plan(die_height)
pin_at clk_smp $vertical_layer $plan(centre_x) $north_y {0.2 0.8}
for {set bit 0} {$bit < 48} {incr bit} {
  set x [expr {$plan(centre_x) - (48 - $bit) * $pin_pitch}]
  pin_at "rc_data\[$bit\]" $vertical_layer $x $north_y {0.2 0.8}
}
set east {}
for {set bit 48} {$bit < 96} {incr bit} {
  lappend east "rc_data\[$bit\]"
}
lappend east rc_valid rc_side_valid
for {set bit 0} {$bit < 8} {incr bit} {
  lappend east "rc_side\[$bit\]"
}
lappend east rc_pkt_valid rc_pkt_frame
for {set bit 0} {$bit < 8} {incr bit} {
  lappend east "rc_pkt\[$bit\]"
}
lappend east rst_n
set step 1
foreach port $east {
  pin_at $port $vertical_layer [expr {$plan(centre_x) + $step * $pin_pitch}] $north_y {0.2 0.8}
  incr step
}

# test pins on the west edge, level with the gap between partitions and
# columns, with the partition chains below the clocks and the top's above
set west {}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend west "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lappend west clk_scan test_mode scan_en
for {set chain 8} {$chain < 16} {incr chain} {
  lappend west "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set west_pitch [plan_env ALIGNER_WEST_PIN_PITCH 4.2]
set middle [plan_die_y [expr {$plan(band_y) + $plan(band_height) + $plan(seam_gap) / 2.0}]]
set y [expr {$middle - $west_pitch * ([llength $west] - 1) / 2.0}]
foreach port $west {
  pin_at $port $horizontal_layer 0 [plan_snap $y 0.42] {0.8 0.2}
  set y [expr {$y + $west_pitch}]
}
