# first global placement, spares beside the registers that they serve, and
# the chains stitched by location with the spare flops on them
# every pin is placed by the floorplan, so the stock flow skips this
# placement. It is timing-driven like the main placement, which pulls the
# port registers to their pins; an untimed one left the recombiner
# registers 600 um south of where they end.
set first_place_args {}
if {$::env(GPL_TIMING_DRIVEN)} {
  lappend first_place_args -timing_driven
}
if {$::env(GPL_ROUTABILITY_DRIVEN)} {
  lappend first_place_args -routability_driven
}
global_placement -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) {*}$first_place_args

# the stage's procedures share its variables, so it runs at global level,
# not inside the hook's procedure
uplevel #0 [list source [file join [file dirname [info script]] spares.tcl]]
source [file join [file dirname [info script]] .. common scan_stitch.tcl]
