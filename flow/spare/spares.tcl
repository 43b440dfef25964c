set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set plan [exec python3 [file join [file dirname [info script]] plan_dict.py] $::env(SPARE_PLAN)]

proc plain {name} {
  string map {\\ {}} $name
}

proc micron {value} {
  expr {double($value) / $::dbu}
}

# registers by name
set registers {}
foreach inst [$block getInsts] {
  if {[$inst findITerm CLK] eq "NULL" || [$inst findITerm D] eq "NULL" || [[$inst getMaster] isBlock]} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend registers [list [plain [$inst getName]] [micron $x] [micron $y]]
}

proc served {cluster} {
  set points {}
  foreach register $::registers {
    foreach pattern [dict get $cluster serves] {
      if {[regexp $pattern [lindex $register 0]]} {
        lappend points [lrange $register 1 2]
        break
      }
    }
  }
  return $points
}

# two groups by location along the wider spread, for clusters that share
# their registers
proc split_points {points part} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set values [lsort -real [lmap point $points {lindex $point $axis}]]
  set low [lindex $values 0]
  set high [lindex $values end]
  for {set round 0} {$round < 20} {incr round} {
    set cut [expr {($low + $high) / 2.0}]
    set lower [lmap value $values {expr {$value <= $cut ? $value : [continue]}}]
    set upper [lmap value $values {expr {$value > $cut ? $value : [continue]}}]
    set low [expr {[tcl::mathop::+ {*}$lower] / [llength $lower]}]
    set high [expr {[tcl::mathop::+ {*}$upper] / [llength $upper]}]
  }
  set cut [expr {($low + $high) / 2.0}]
  lmap point $points {
    expr {([lindex $point $axis] > $cut) == $part ? $point : [continue]}
  }
}

# the median register in each direction, which the first placement gives
# better than the extremes
proc median_point {points} {
  set xs [lsort -real [lmap point $points {lindex $point 0}]]
  set ys [lsort -real [lmap point $points {lindex $point 1}]]
  set middle [expr {[llength $points] / 2}]
  list [lindex $xs $middle] [lindex $ys $middle]
}

# the centre of the smallest Manhattan ball around the registers, which
# bounds the farthest one rather than the typical one
proc minimax_point {points} {
  set sums [lmap point $points {expr {[lindex $point 0] + [lindex $point 1]}}]
  set diffs [lmap point $points {expr {[lindex $point 0] - [lindex $point 1]}}]
  set u [expr {([tcl::mathfunc::max {*}$sums] + [tcl::mathfunc::min {*}$sums]) / 2.0}]
  set v [expr {([tcl::mathfunc::max {*}$diffs] + [tcl::mathfunc::min {*}$diffs]) / 2.0}]
  list [expr {($u + $v) / 2.0}] [expr {($u - $v) / 2.0}]
}

# middle of a memory's pin channel, between its two banks
proc channel_centre {memory} {
  set boxes {}
  foreach inst [$::block getInsts] {
    if {[string first "$memory." [plain [$inst getName]]] == 0 && [[$inst getMaster] isBlock]} {
      lappend boxes [$inst getBBox]
    }
  }
  if {[llength $boxes] != 2} {
    utl::error FLW 961 "spares: [llength $boxes] memories for channel $memory"
  }
  lassign $boxes first second
  if {[$first yMin] > [$second yMin]} {
    lassign [list $second $first] first second
  }
  list [micron [expr {([$first xMin] + [$first xMax]) / 2}]] \
    [micron [expr {([$first yMax] + [$second yMin]) / 2}]]
}

# free sites
# a cluster takes a block of rows of one width; rows, hard and soft
# blockages, macros with their halos and fixed cells already bound the space
set cluster_width [expr {$::env(SPARE_CLUSTER_WIDTH) * $dbu}]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax] [$row getSpacing] [$row getOrient]]
}
set row_levels [lsort -integer [dict keys $rows]]
set obstacles {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
    set box [$inst getBBox]
    set halo [expr {[[$inst getMaster] isBlock] ? round($::env(SPARE_MACRO_CLEARANCE) * $dbu) : 0}]
    lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

proc overlaps {x0 y0 x1 y1} {
  foreach box $::obstacles {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
      return 1
    }
  }
  return 0
}

# cell area of the first placement in bins of 10 um
set bin [expr {10 * $dbu}]
set bins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![$inst isFixed]} {
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    dict incr bins "[expr {$x / $bin}],[expr {$y / $bin}]" [expr {[$master getWidth] * [$master getHeight]}]
  }
}

# share of a window and 20 um around it that the cells take
proc density {x0 y0 x1 y1} {
  set margin [expr {20 * $::dbu}]
  set area 0.0
  set bins 0
  for {set i [expr {($x0 - $margin) / $::bin}]} {$i <= ($x1 + $margin) / $::bin} {incr i} {
    for {set j [expr {($y0 - $margin) / $::bin}]} {$j <= ($y1 + $margin) / $::bin} {incr j} {
      incr bins
      if {[dict exists $::bins "$i,$j"]} {
        set area [expr {$area + [dict get $::bins "$i,$j"]}]
      }
    }
  }
  expr {$area / ($bins * double($::bin) * $::bin)}
}

# a block of rows at a point: its site-aligned left edge and, from the row
# level nearest the point upwards, the rows it takes; none where it does
# not fit
proc block_at {x y row_count} {
  set first 0
  set best 1e18
  for {set index 0} {$index < [llength $::row_levels]} {incr index} {
    set distance [expr {abs([lindex $::row_levels $index] - $y)}]
    if {$distance < $best} {
      set best $distance
      set first $index
    }
  }
  set picked {}
  set left {}
  set expected {}
  foreach level [lrange $::row_levels $first [expr {$first + $row_count - 1}]] {
    if {$expected ne "" && $level != $expected} {
      return {}
    }
    set found 0
    foreach segment [dict get $::rows $level] {
      lassign $segment rx0 rx1 ry1 site orient
      if {$left eq ""} {
        set left [expr {$rx0 + (($x - $rx0) / $site) * $site}]
      }
      if {$rx0 <= $left && $left + $::cluster_width <= $rx1} {
        set found 1
        break
      }
    }
    if {!$found || [overlaps $left $level [expr {$left + $::cluster_width}] $ry1]} {
      return {}
    }
    lappend picked [list $rx0 $level $rx1 $ry1 $site $orient]
    set expected $ry1
  }
  if {[llength $picked] != $row_count} {
    return {}
  }
  list $left $picked
}

# the least crowded free block within the search radius of the target,
# the nearest where crowding is equal to a tenth
proc find_block {target row_count} {
  lassign $target tx ty
  set step [expr {10 * $::dbu}]
  for {set radius $::env(SPARE_SEARCH_RADIUS)} {$radius <= 400} {set radius [expr {$radius * 2}]} {
    set reach [expr {round($radius * $::dbu)}]
    set best {}
    for {set dx -$reach} {$dx <= $reach} {incr dx $step} {
      for {set dy -$reach} {$dy <= $reach} {incr dy $step} {
        set x [expr {round($tx * $::dbu) + $dx - $::cluster_width / 2}]
        set y [expr {round($ty * $::dbu) + $dy}]
        set found [block_at $x $y $row_count]
        if {![llength $found]} {
          continue
        }
        lassign $found left picked
        set bottom [lindex $picked 0 1]
        set top [lindex $picked end 3]
        set crowding [expr {round([density $left $bottom [expr {$left + $::cluster_width}] $top] * 10)}]
        set distance [expr {abs($dx) + abs($dy)}]
        if {![llength $best] || $crowding < [lindex $best 0]
            || ($crowding == [lindex $best 0] && $distance < [lindex $best 1])} {
          set best [list $crowding $distance $left $picked]
        }
      }
    }
    if {[llength $best]} {
      return [lrange $best 2 3]
    }
  }
  utl::error FLW 962 "spares: no free block near $target"
}

# cells of a cluster
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 963 "spares: no scan_en net"
}

proc clock_net {clock} {
  if {[dict exists $clock port]} {
    set net [[$::block findBTerm [dict get $clock port]] getNet]
  } else {
    lassign [split [dict get $clock driver] /] inst_name pin_name
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} {
      utl::error FLW 964 "spares: no clock driver $inst_name"
    }
    set net [[$inst findITerm $pin_name] getNet]
  }
  if {$net eq "NULL"} {
    utl::error FLW 965 "spares: no net for clock $clock"
  }
  return $net
}

# targets: a pin channel's middle, the median of the served registers, or
# the centre of their smallest Manhattan ball
set targets [dict create]
foreach cluster [dict get $plan clusters] {
  set points [served $cluster]
  if {![llength $points]} {
    utl::error FLW 966 "spares: cluster [dict get $cluster name] serves no register"
  }
  if {[dict exists $cluster split]} {
    set points [split_points $points [dict get $cluster split part]]
  }
  if {[dict exists $cluster channel]} {
    set target [channel_centre [dict get $cluster channel]]
  } elseif {[info exists ::env(SPARE_MINIMAX_CLUSTERS)] && [dict get $cluster name] in $::env(SPARE_MINIMAX_CLUSTERS)} {
    set target [minimax_point $points]
  } else {
    set target [median_point $points]
  }
  dict set targets [dict get $cluster name] $target
}
if {[info exists ::env(SPARE_JOINT_CLUSTERS)] && [llength $::env(SPARE_JOINT_CLUSTERS)]} {
  source [file join [file dirname [info script]] joint_targets.tcl]
}

set created 0
foreach cluster [dict get $plan clusters] {
  set prefix [dict get $cluster prefix]
  set points [served $cluster]
  set target [dict get $targets [dict get $cluster name]]

  # cells in order, flops first
  set cells {}
  foreach entry [dict get $plan mix] {
    set name [dict get $entry cell]
    for {set index 0} {$index < [dict get $entry count]} {incr index} {
      lappend cells [list $name "${prefix}_[string range $name 7 end]_$index" [dict get $entry kind]]
    }
  }
  set width 0
  foreach cell $cells {
    incr width [[$db findMaster [lindex $cell 0]] getWidth]
  }
  set row_count [expr {int(ceil(1.15 * $width / $cluster_width))}]
  lassign [find_block $target $row_count] left picked

  # packed along the rows of the block
  set row_index 0
  set x $left
  set insts {}
  foreach cell $cells {
    lassign $cell master_name name kind
    set master [$db findMaster $master_name]
    if {$x + [$master getWidth] > $left + $cluster_width} {
      incr row_index
      set x $left
    }
    lassign [lindex $picked $row_index] rx0 ry0 rx1 ry1 site orient
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $ry0
    $inst setPlacementStatus FIRM
    incr x [$master getWidth]
    lappend insts [list $inst $kind]
    incr created
  }
  lappend obstacles [list $left [lindex $picked 0 1] [expr {$left + $cluster_width}] [lindex $picked end 3]]

  # ties, each within the fanout limit
  set low_nets {}
  set high_nets {}
  foreach entry $insts {
    lassign $entry inst kind
    if {$kind ne "tie"} {
      continue
    }
    set net [odb::dbNet_create $block "[$inst getName]_net"]
    if {[[$inst getMaster] getName] eq "sg13g2_tiehi"} {
      [$inst findITerm L_HI] connect $net
      lappend high_nets $net
    } else {
      [$inst findITerm L_LO] connect $net
      lappend low_nets $net
    }
  }
  set fanout [dict get $plan tie_fanout]
  set low_pins {}
  set high_pins {}
  set flop_nets {}
  foreach entry [dict get $cluster flops] {
    for {set index 0} {$index < [dict get $entry count]} {incr index} {
      lappend flop_nets [clock_net [dict get $entry clock]]
    }
  }
  foreach entry $insts {
    lassign $entry inst kind
    if {$kind eq "tie" || $kind eq "diode"} {
      continue
    }
    if {$kind eq "flop"} {
      set q [odb::dbNet_create $block "[$inst getName]_q"]
      [$inst findITerm Q] connect $q
      [$inst findITerm SCD] connect $q
      [$inst findITerm SCE] connect $scan_enable
      [$inst findITerm CLK] connect [lindex $flop_nets 0]
      set flop_nets [lrange $flop_nets 1 end]
      lappend low_pins [$inst findITerm D]
      lappend high_pins [$inst findITerm RESET_B]
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend low_pins $iterm
      }
    }
  }
  if {[llength $flop_nets]} {
    utl::error FLW 967 "spares: cluster [dict get $cluster name] plans more flops than its mix holds"
  }
  foreach {pins nets} [list $low_pins $low_nets $high_pins $high_nets] {
    if {[llength $pins] > $fanout * [llength $nets]} {
      utl::error FLW 968 "spares: [llength $pins] tied pins on [llength $nets] ties in $prefix"
    }
    set index 0
    foreach iterm $pins {
      $iterm connect [lindex $nets [expr {$index / $fanout}]]
      incr index
    }
  }

  # repair and buffer removal keep every spare but the flops, which the
  # tree builder must be free to reach
  foreach entry $insts {
    lassign $entry inst kind
    if {$kind ne "flop"} {
      $inst setDoNotTouch 1
    }
  }
  foreach net [concat $low_nets $high_nets] {
    $net setDoNotTouch 1
  }
  puts [format "spares: %s at (%.1f, %.1f), %d rows from (%.1f, %.1f), %d registers served" \
    [dict get $cluster name] {*}$target $row_count [micron $left] [micron [lindex $picked 0 1]] [llength $points]]
}
global_connect
puts "spares: $created cells in [llength [dict get $plan clusters]] clusters"
