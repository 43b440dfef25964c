# picture of a layout from its DEF, drawn by the open tool

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# the display controls exist only in the GUI, so the picture is drawn in a
# GUI session that closes when it is done
proc draw_picture {} {
  set die [[ord::get_db_block] getDieArea]
  set resolution [expr {[ord::dbu_to_microns [$die dx]] / 720.0}]
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Misc/Instances/names" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Shape Types/Pins" visible true
  save_image -resolution $resolution $::env(PICTURE_PNG)
}

gui::show "draw_picture" false
