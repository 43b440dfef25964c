# floorplan of the top in microns, shared by its die, pin and macro scripts

set ::plan_dir [file dirname [file normalize [info script]]]

proc plan_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc plan_snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc plan_snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc plan_snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc plan_master_size {pattern} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[string match $pattern [$master getName]]} {
        return [list [expr {double([$master getWidth]) / $dbu}] \
                     [expr {double([$master getHeight]) / $dbu}]]
      }
    }
  }
  utl::error FLW 901 "no master matches $pattern"
}

# instances by master, sorted by name
proc plan_instances {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set insts {}
  foreach pair [lsort -dictionary -index 0 $found] {
    lappend insts [lindex $pair 1]
  }
  return $insts
}

proc plan_layout {} {
  global plan
  array unset plan

  set plan(site_width) 0.48
  set plan(row_height) 3.78
  set plan(history_master) RM_IHPSG13_1P_256x48_c2_bm_bist
  set plan(tap_master) RM_IHPSG13_1P_256x64_c2_bm_bist

  # die edge to core edge, for the supply ring
  set plan(margin_x) [plan_snap 17.5 $plan(site_width)]
  set plan(margin_y) [plan_snap 17.5 $plan(row_height)]

  set plan(partition_gap) [plan_env ALIGNER_PARTITION_GAP 30]
  set plan(inner_channel) [plan_env ALIGNER_INNER_CHANNEL 150]
  set plan(pin_channel) [plan_env ALIGNER_PIN_CHANNEL 90]
  set plan(side_margin) [plan_env ALIGNER_SIDE_MARGIN 20]
  set plan(outer_channel) [plan_env ALIGNER_OUTER_CHANNEL 100]
  set plan(south_strip) [plan_env ALIGNER_SOUTH_STRIP 22.68]
  set plan(north_strip) [plan_env ALIGNER_NORTH_STRIP 250]
  set plan(pair_gap) [plan_env ALIGNER_PAIR_GAP [plan_env ALIGNER_MACRO_HALO 10]]
  set plan(seam_gap) [plan_env ALIGNER_SEAM_GAP 90]
  set plan(utilization) [plan_env ALIGNER_UTILIZATION 52]

  lassign [plan_master_size band] plan(band_width) plan(band_height)
  lassign [plan_master_size $plan(history_master)] plan(sram_width) plan(sram_height)
  lassign [plan_master_size $plan(tap_master)] plan(tap_width) plan(tap_height)

  # partition row, west to east
  set pitch [plan_snap_down [expr {$plan(band_width) + $plan(partition_gap)}] $plan(site_width)]
  set plan(partition_pitch) $pitch
  set plan(row_width) [expr {3 * $pitch + $plan(band_width)}]

  # seam columns
  # the middle column stands on its seam and the other two as near theirs as
  # the inner channels allow, and the core grows wider than the partition row
  # where the outer channels would fall short
  set column_pitch [plan_snap_up [expr {$plan(sram_width) + $plan(inner_channel)}] $plan(site_width)]
  set middle_seam [expr {$pitch + $plan(band_width) + $plan(partition_gap) / 2.0}]
  set west_column [expr {$middle_seam - $column_pitch - $plan(sram_width) / 2.0}]
  set side [expr {max($plan(side_margin), $plan(outer_channel) - $west_column)}]
  set plan(core_width) [plan_snap_up [expr {$plan(row_width) + 2 * $side}] $plan(site_width)]
  set row_x [plan_snap [expr {($plan(core_width) - $plan(row_width)) / 2.0}] $plan(site_width)]

  for {set band 0} {$band < 4} {incr band} {
    set plan(band_x,$band) [expr {$row_x + $band * $pitch}]
  }
  for {set seam 0} {$seam < 3} {incr seam} {
    set x [expr {$row_x + $middle_seam + ($seam - 1) * $column_pitch - $plan(sram_width) / 2.0}]
    set plan(column_x,$seam) [plan_snap $x $plan(site_width)]
  }
  set plan(outer_channel_west) [expr {$plan(column_x,0)}]
  set plan(outer_channel_east) [expr {$plan(core_width) - $plan(column_x,2) - $plan(sram_width)}]
  set plan(inner_channel_west) [expr {$plan(column_x,1) - $plan(column_x,0) - $plan(sram_width)}]
  set plan(inner_channel_east) [expr {$plan(column_x,2) - $plan(column_x,1) - $plan(sram_width)}]

  # a column is two facing pairs, each of two macros around a pin channel
  # every macro starts on a row boundary, so the offsets round up
  set y 0.0
  foreach pair {0 1} {
    set plan(sram_y,$pair,0) $y
    set y [plan_snap_up [expr {$y + $plan(sram_height) + $plan(pin_channel)}] $plan(row_height)]
    set plan(sram_y,$pair,1) $y
    set y [plan_snap_up [expr {$y + $plan(sram_height) + $plan(pair_gap)}] $plan(row_height)]
  }
  set plan(column_height) [expr {$plan(sram_y,1,1) + $plan(sram_height)}]

  # core height from the starting utilization, never below the stack
  # once the die exists, later scripts take its core as it stands
  set area [plan_design_area]
  set plan(design_area) $area
  set height [expr {$area / ($plan(utilization) / 100.0) / $plan(core_width)}]
  set stack [expr {$plan(south_strip) + $plan(band_height) + $plan(seam_gap) \
                   + $plan(column_height) + $plan(north_strip)}]
  set plan(core_height) [plan_snap_up [expr {max($height, $stack)}] $plan(row_height)]
  set fixed_height [plan_env ALIGNER_CORE_HEIGHT ""]
  if {$fixed_height ne ""} {
    set plan(core_height) $fixed_height
  }
  set core [[ord::get_db_block] getCoreArea]
  if {[$core dx] > 0} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set plan(core_width) [expr {double([$core dx]) / $dbu}]
    set plan(core_height) [expr {double([$core dy]) / $dbu}]
  }

  # columns right above the partitions, so the north strip takes what height
  # the utilization leaves and the top's logic settles there
  set plan(band_y) [plan_snap $plan(south_strip) $plan(row_height)]
  set plan(column_y) [plan_snap_up [expr {$plan(band_y) + $plan(band_height) + $plan(seam_gap)}] $plan(row_height)]
  set plan(seam_gap) [expr {$plan(column_y) - $plan(band_y) - $plan(band_height)}]
  set plan(north_strip) [expr {$plan(core_height) - $plan(column_y) - $plan(column_height)}]
  set plan(tap_y) [expr {$plan(core_height) - $plan(tap_height)}]

  set plan(die_width) [expr {$plan(core_width) + 2 * $plan(margin_x)}]
  set plan(die_height) [expr {$plan(core_height) + 2 * $plan(margin_y)}]
  set plan(centre_x) [plan_snap [expr {$plan(die_width) / 2.0}] $plan(site_width)]
}

# standard cells, macros and partition outlines, each flop counted as the
# scan twin that replaces it after the floorplan
proc plan_design_area {} {
  source [file join $::plan_dir .. common scan_cells.tcl]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[dict exists $scan_twins [$master getName]] && ![scan_exempt $inst]} {
      set master [[ord::get_db] findMaster [dict get $scan_twins [$master getName]]]
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

# core coordinates to die coordinates
proc plan_die_x {x} {
  global plan
  return [expr {$plan(margin_x) + $x}]
}

proc plan_die_y {y} {
  global plan
  return [expr {$plan(margin_y) + $y}]
}
