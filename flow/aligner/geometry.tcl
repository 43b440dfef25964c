# Every size below is in microns. The die, pin and macro scripts of the top
# all source this file, so that they agree on one plan.

proc plan_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc plan_snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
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

  set plan(site_x) 0.48
  set plan(row_y) 3.78
  set plan(history_master) RM_IHPSG13_1P_256x48_c2_bm_bist
  set plan(tap_master) RM_IHPSG13_1P_256x64_c2_bm_bist

  # die edge to core edge, for the supply ring
  set plan(margin_x) [plan_snap 17.5 $plan(site_x)]
  set plan(margin_y) [plan_snap 17.5 $plan(row_y)]

  set plan(partition_gap) [plan_env ALIGNER_PARTITION_GAP 30]
  set plan(inner_channel) [plan_env ALIGNER_INNER_CHANNEL 150]
  set plan(pin_channel) [plan_env ALIGNER_PIN_CHANNEL 90]
  set plan(side_margin) [plan_env ALIGNER_SIDE_MARGIN 20]
  set plan(south_strip) [plan_env ALIGNER_SOUTH_STRIP 22.68]
  set plan(north_strip) [plan_env ALIGNER_NORTH_STRIP 250]
  set plan(pair_gap) [plan_env ALIGNER_PAIR_GAP 10]
  set plan(seam_gap_min) [plan_env ALIGNER_SEAM_GAP_MIN 60]
  set plan(utilization) [plan_env ALIGNER_UTILIZATION 52]

  lassign [plan_master_size band] plan(band_w) plan(band_h)
  lassign [plan_master_size $plan(history_master)] plan(sram_w) plan(sram_h)
  lassign [plan_master_size $plan(tap_master)] plan(tap_w) plan(tap_h)

  # partition row, west to east
  set pitch [plan_snap [expr {$plan(band_w) + $plan(partition_gap)}] $plan(site_x)]
  set plan(partition_pitch) $pitch
  set plan(row_w) [expr {3 * $pitch + $plan(band_w)}]

  # seam columns: the middle one on its seam, the others pushed out to the
  # inner channel width, and the row widened if they do not fit over it
  set column_pitch [plan_snap [expr {$plan(sram_w) + $plan(inner_channel)}] $plan(site_x)]
  set seam1 [expr {$pitch + $plan(band_w) + $plan(partition_gap) / 2.0}]
  set column0 [expr {$seam1 - $column_pitch - $plan(sram_w) / 2.0}]
  set widen [expr {max(0.0, -$column0)}]
  set plan(core_w) [plan_snap [expr {$plan(row_w) + 2 * ($plan(side_margin) + $widen)}] $plan(site_x)]
  set row_x [plan_snap [expr {($plan(core_w) - $plan(row_w)) / 2.0}] $plan(site_x)]

  for {set band 0} {$band < 4} {incr band} {
    set plan(band_x,$band) [expr {$row_x + $band * $pitch}]
  }
  for {set seam 0} {$seam < 3} {incr seam} {
    set x [expr {$row_x + $seam1 + ($seam - 1) * $column_pitch - $plan(sram_w) / 2.0}]
    set plan(column_x,$seam) [plan_snap $x $plan(site_x)]
  }
  set plan(outer_channel_w) [expr {$plan(column_x,0)}]
  set plan(outer_channel_e) [expr {$plan(core_w) - $plan(column_x,2) - $plan(sram_w)}]
  set plan(inner_channel_w) [expr {$plan(column_x,1) - $plan(column_x,0) - $plan(sram_w)}]

  # a column is two facing pairs; a pair is two macros around a pin channel
  set plan(pair_h) [expr {2 * $plan(sram_h) + $plan(pin_channel)}]
  set plan(column_h) [expr {2 * $plan(pair_h) + $plan(pair_gap)}]

  # core height from the starting utilization, never below the stack
  set area [plan_design_area]
  set plan(design_area) $area
  set height [expr {$area / ($plan(utilization) / 100.0) / $plan(core_w)}]
  set stack [expr {$plan(south_strip) + $plan(band_h) + $plan(seam_gap_min) \
                   + $plan(column_h) + $plan(north_strip)}]
  set plan(core_h) [plan_snap [expr {max($height, $stack)}] $plan(row_y)]

  set plan(band_y) [plan_snap $plan(south_strip) $plan(row_y)]
  set plan(column_y) [plan_snap_down [expr {$plan(core_h) - $plan(north_strip) - $plan(column_h)}] $plan(row_y)]
  set plan(seam_gap) [expr {$plan(column_y) - $plan(band_y) - $plan(band_h)}]
  set plan(tap_y) [expr {$plan(core_h) - $plan(tap_h)}]

  set plan(die_w) [expr {$plan(core_w) + 2 * $plan(margin_x)}]
  set plan(die_h) [expr {$plan(core_h) + 2 * $plan(margin_y)}]
  set plan(centre_x) [plan_snap [expr {$plan(die_w) / 2.0}] $plan(site_x)]
}

# standard cells (with their scan twins), macros and partition outlines
proc plan_design_area {} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set area 0.0
  set scan_extra 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set area [expr {$area + $cell_area}]
    set name [$master getName]
    if {[regexp {^sg13g2_(df\w+)$} $name -> base]} {
      set twin [[ord::get_db] findMaster sg13g2_s$base]
      if {$twin ne "NULL"} {
        set twin_area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
        set scan_extra [expr {$scan_extra + $twin_area - $cell_area}]
      }
    }
  }
  return [expr {$area + $scan_extra}]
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
