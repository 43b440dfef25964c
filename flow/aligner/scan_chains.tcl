# first global placement
# the floorplan places every pin of the top, so the stock flow skips this
# placement, but the chains are stitched by location and need it
global_placement -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

source [file join [file dirname [info script]] .. common scan_stitch.tcl]
