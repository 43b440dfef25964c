source [file join [file dirname [info script]] geometry.tcl]
global plan
plan_layout

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $plan(die_width) $plan(die_height)]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $plan(margin_x) $plan(margin_y) \
  [plan_die_x $plan(core_width)] [plan_die_y $plan(core_height)]]
puts [format "design area %.0f um2 with scan twins" $plan(design_area)]
puts "die area $::env(DIE_AREA), core area $::env(CORE_AREA)"
