# the ECO's new cells, highlighted on the routed top, drawn by the open tool

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# area around the new cells
set block [ord::get_db_block]
set names {}
set x_low 1e12
set y_low 1e12
set x_high -1e12
set y_high -1e12
foreach line [split [string trim [read [open $::env(PICTURE_CELLS)]]] "\n"] {
  set inst [$block findInst [lindex $line 0]]
  if {$inst eq "NULL"} {
    continue
  }
  lappend names [$inst getName]
  set box [$inst getBBox]
  set x_low [expr {min($x_low, [$box xMin])}]
  set y_low [expr {min($y_low, [$box yMin])}]
  set x_high [expr {max($x_high, [$box xMax])}]
  set y_high [expr {max($y_high, [$box yMax])}]
}
set margin [expr {40 * [$block getDbUnitsPerMicron]}]
set area [lmap value [list [expr {$x_low - $margin}] [expr {$y_low - $margin}] \
  [expr {$x_high + $margin}] [expr {$y_high + $margin}]] {ord::dbu_to_microns $value}]

proc draw_picture {} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  foreach name $::names {
    select -type Inst -name $name -highlight 0
  }
  if {[info exists ::env(PICTURE_NETS)]} {
    foreach line [split [string trim [read [open $::env(PICTURE_NETS)]]] "\n"] {
      select -type Net -name [lindex $line 0] -highlight 1
    }
  }
  set width [expr {[lindex $::area 2] - [lindex $::area 0]}]
  save_image -area $::area -resolution [expr {$width / 900.0}] $::env(PICTURE_PNG)
}

gui::show "draw_picture" false
