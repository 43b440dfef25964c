source [file join [file dirname [info script]] geometry.tcl]
global plan
plan_layout

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set macro_halo [plan_env ALIGNER_MACRO_HALO 10]
set partition_halo [plan_env ALIGNER_PARTITION_HALO 5]

proc place_fixed {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list [plan_die_x $x] [plan_die_y $y]] \
    -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

proc halo_blockage {inst halo} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set grow [expr {round($halo * $dbu)}]
  odb::dbBlockage_create [ord::get_db_block] \
    [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
    [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]
}

proc soft_blockage {x0 y0 x1 y1} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
    [expr {round([plan_die_x $x0] * $dbu)}] [expr {round([plan_die_y $y0] * $dbu)}] \
    [expr {round([plan_die_x $x1] * $dbu)}] [expr {round([plan_die_y $y1] * $dbu)}]]
  $blockage setSoft
}

# partitions in a row along the south edge
for {set band 0} {$band < 4} {incr band} {
  set inst [$block findInst u_band$band]
  if {$inst eq "NULL"} {
    utl::error FLW 911 "partition u_band$band not found"
  }
  place_fixed $inst $plan(band_x,$band) $plan(band_y) R0
  halo_blockage $inst $partition_halo
}

# history memories
# stream 2s is the upper edge of band s and stream 2s+1 the lower edge of
# band s+1, so both streams of seam s share column s, the first in the lower
# pair and bank 0 as the lower macro of each pair
set history [plan_instances $plan(history_master)]
if {[llength $history] != 12} {
  utl::error FLW 912 "expected 12 history memories, found [llength $history]"
}
foreach inst $history {
  set name [$inst getName]
  if {![regexp {(\d+)\D+(\d+)\D*$} $name -> stream bank]} {
    utl::error FLW 913 "cannot read stream and bank from $name"
  }
  set seam [expr {$stream / 2}]
  set pair [expr {$stream % 2}]
  set y [expr {$plan(column_y) + $plan(sram_y,$pair,$bank)}]
  # pins on the bottom edge, so the lower macro of a pair is mirrored to face up
  set orientation [expr {$bank == 0 ? "MX" : "R0"}]
  place_fixed $inst $plan(column_x,$seam) $y $orientation
  halo_blockage $inst $macro_halo
  puts [format "history %-60s seam %d pair %d bank %d at %.2f %.2f %s" \
    $name $seam $pair $bank $plan(column_x,$seam) $y $orientation]
}

# tap table on the north edge, east of the recombiner pins
set tap_table [plan_instances $plan(tap_master)]
if {[llength $tap_table] != 1} {
  utl::error FLW 914 "expected one tap table, found [llength $tap_table]"
}
set tap_offset [plan_env ALIGNER_TAP_OFFSET 340]
set tap_x [plan_snap [expr {$plan(centre_x) - $plan(margin_x) + $tap_offset}] $plan(site_width)]
place_fixed [lindex $tap_table 0] $tap_x $plan(tap_y) R0
halo_blockage [lindex $tap_table 0] $macro_halo

# channel blockages
# logic is kept out of the vertical channels beside the columns, which carry
# every north-south wire past them
set column_top [expr {$plan(column_y) + $plan(column_height)}]
set channels [list [list 0 $plan(column_x,0)]]
for {set seam 0} {$seam < 2} {incr seam} {
  lappend channels [list [expr {$plan(column_x,$seam) + $plan(sram_width)}] $plan(column_x,[expr {$seam + 1}])]
}
lappend channels [list [expr {$plan(column_x,2) + $plan(sram_width)}] $plan(core_width)]
foreach channel $channels {
  lassign $channel x0 x1
  soft_blockage [expr {$x0 + $macro_halo}] $plan(column_y) [expr {$x1 - $macro_halo}] $column_top
}

puts [format "die %.2f x %.2f um, core %.2f x %.2f um" $plan(die_width) $plan(die_height) $plan(core_width) $plan(core_height)]
puts [format "starting utilization %.1f %% (%.0f um2 with scan twins)" \
  [expr {100.0 * $plan(design_area) / ($plan(core_width) * $plan(core_height))}] $plan(design_area)]
puts [format "channels: outer west %.2f, inner %.2f and %.2f, outer east %.2f um" \
  $plan(outer_channel_west) $plan(inner_channel_west) $plan(inner_channel_east) $plan(outer_channel_east)]
puts [format "partition gap %.2f um, partitions to columns %.2f um, north strip %.2f um" \
  [expr {$plan(partition_pitch) - $plan(band_width)}] $plan(seam_gap) $plan(north_strip)]
