source [file join [file dirname [info script]] scan_cells.tcl]

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)

set db [ord::get_db]
set block [ord::get_db_block]
set site_width 0.48
set row_height 3.78

# cell area after scan insertion
# each flop counts as its scan twin, and each load of a tie cell counts as
# a tie cell of its own, as the floorplan gives it one
set area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match {sg13g2_tie*} [$master getName]]} {
    set loads 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        incr loads [expr {[llength [[$iterm getNet] getITerms]] + [llength [[$iterm getNet] getBTerms]] - 1}]
      }
    }
    set area [expr {$area + ($loads - 1) * [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  if {[dict exists $scan_twins [$master getName]] && ![scan_exempt $inst]} {
    set master [$db findMaster [dict get $scan_twins [$master getName]]]
    incr flops
  }
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# core at the starting utilization, height over width as given
set utilization $::env(START_UTILIZATION)
set aspect $::env(OUTLINE_ASPECT)
set core_area [expr {$area / $utilization}]
set width [expr {ceil(sqrt($core_area / $aspect) / $site_width) * $site_width}]
set height [expr {ceil($width * $aspect / $row_height) * $row_height}]

# margins on the site and track grid
set margin_x [expr {10 * $site_width}]
set margin_y [expr {2 * $row_height}]
set die_width [expr {$width + 2 * $margin_x}]
set die_height [expr {$height + 2 * $margin_y}]

set out [open $::env(OUTLINE_MK) w]
puts $out [format "export DIE_AREA = 0 0 %.2f %.2f" $die_width $die_height]
puts $out [format "export CORE_AREA = %.2f %.2f %.2f %.2f" $margin_x $margin_y [expr {$margin_x + $width}] [expr {$margin_y + $height}]]
close $out

puts [format "outline: %d cells, %d scan flops, %.0f um2 of cells" [llength [$block getInsts]] $flops $area]
puts [format "outline: core %.2f x %.2f um, utilization %.1f %%" $width $height [expr {100.0 * $area / ($width * $height)}]]
