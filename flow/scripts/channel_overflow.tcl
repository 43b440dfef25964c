# global-route overflow on the upright layers of each vertical channel
# between macros, from the gcell usage that the router keeps in the database
# it exits 1 where that data is missing and 2 where a channel is over its limit

proc fail {code message} {
  puts stderr "channel_overflow: $message"
  exit $code
}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set odb_file [env_or CHANNEL_ODB ""]
set report_file [env_or CHANNEL_REPORT ""]
set layer_names [env_or CHANNEL_LAYERS {Metal2 Metal4}]
set min_width [env_or CHANNEL_MIN_WIDTH 5]
set limit [env_or CHANNEL_OVERFLOW_LIMIT 0]

if {$odb_file eq "" || ![file readable $odb_file]} {
  fail 1 "no database to read (CHANNEL_ODB='$odb_file')"
}
if {[catch {read_db $odb_file} message]} {
  fail 1 "cannot read $odb_file: $message"
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# congestion data
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  fail 1 "$odb_file holds no global-route congestion data"
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
if {[llength $grid_x] < 2 || [llength $grid_y] < 2} {
  fail 1 "$odb_file holds an empty gcell grid"
}
set layers {}
foreach name $layer_names {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    fail 1 "no layer $name"
  }
  lappend layers $layer
}
set total_capacity 0.0
foreach layer $layers {
  for {set xi 0} {$xi < [llength $grid_x]} {incr xi 7} {
    for {set yi 0} {$yi < [llength $grid_y]} {incr yi 7} {
      set total_capacity [expr {$total_capacity + [$grid getCapacity $layer $xi $yi]}]
    }
  }
}
if {$total_capacity <= 0} {
  fail 1 "$odb_file has a gcell grid without capacity; it was not globally routed"
}

# macro outlines
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" && [$inst isPlaced]} {
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$inst getMaster] getName]]
  }
}
if {[llength $macros] == 0} {
  fail 1 "$odb_file has no placed macros, so no channels"
}

# stacks and bands
# a stack holds macros of one kind one above the other, no further apart
# than the join gap (a pin channel), and a band holds stacks side by side
set join_gap [expr {round([env_or CHANNEL_JOIN_GAP 100] * $dbu)}]
set stacks {}
foreach macro [lsort -integer -index 1 $macros] {
  lassign $macro x0 y0 x1 y1 master
  set joined 0
  for {set index 0} {$index < [llength $stacks]} {incr index} {
    lassign [lindex $stacks $index] sx0 sy0 sx1 sy1 stack_master
    if {$master eq $stack_master && $x0 < $sx1 && $x1 > $sx0 && $y0 <= $sy1 + $join_gap} {
      lset stacks $index [list [expr {min($x0, $sx0)}] $sy0 [expr {max($x1, $sx1)}] [expr {max($y1, $sy1)}] $master]
      set joined 1
      break
    }
  }
  if {!$joined} {
    lappend stacks $macro
  }
}
set bands {}
foreach stack [lsort -integer -index 1 $stacks] {
  lassign $stack x0 y0 x1 y1
  set last [expr {[llength $bands] - 1}]
  if {$last >= 0 && $y0 < [lindex $bands $last 1]} {
    lassign [lindex $bands $last] band_y0 band_y1 members
    lappend members $stack
    lset bands $last [list $band_y0 [expr {max($band_y1, $y1)}] $members]
  } else {
    lappend bands [list $y0 $y1 [list $stack]]
  }
}

# channels between the stacks of a band and beside them up to the core edge
set core [$block getCoreArea]
set channels {}
foreach band $bands {
  lassign $band y0 y1 members
  set x [$core xMin]
  foreach macro [lsort -integer -index 0 $members] {
    lassign $macro mx0 my0 mx1 my1
    if {$mx0 - $x >= $min_width * $dbu} {
      lappend channels [list $x $y0 $mx0 $y1]
    }
    set x [expr {max($x, $mx1)}]
  }
  if {[$core xMax] - $x >= $min_width * $dbu} {
    lappend channels [list $x $y0 [$core xMax] $y1]
  }
}

# usage of the gcells whose centres lie in each channel
proc gcell_range {edges low high} {
  set first -1
  set last -1
  for {set index 0} {$index < [llength $edges] - 1} {incr index} {
    set centre [expr {([lindex $edges $index] + [lindex $edges [expr {$index + 1}]]) / 2.0}]
    if {$centre >= $low && $centre <= $high} {
      if {$first < 0} {
        set first $index
      }
      set last $index
    }
  }
  return [list $first $last]
}

set lines {}
lappend lines [format "%-4s %-26s %8s  %-7s %9s %9s %9s %8s %6s" \
  channel "x, y span (um)" "width" layer capacity usage overflow worst rows]
set worst_channel 0.0
set number 0
foreach channel $channels {
  lassign $channel x0 y0 x1 y1
  lassign [gcell_range $grid_x $x0 $x1] first_x last_x
  lassign [gcell_range $grid_y $y0 $y1] first_y last_y
  if {$first_x < 0 || $first_y < 0} {
    continue
  }
  set span [format "%.0f-%.0f, %.0f-%.0f" [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] \
    [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}]]
  set width [expr {($x1 - $x0) / double($dbu)}]
  foreach layer $layers {
    set capacity 0.0
    set usage 0.0
    set overflow 0.0
    set worst 0.0
    set rows 0
    for {set yi $first_y} {$yi <= $last_y} {incr yi} {
      set row_capacity 0.0
      set row_usage 0.0
      for {set xi $first_x} {$xi <= $last_x} {incr xi} {
        set cell_capacity [$grid getCapacity $layer $xi $yi]
        set cell_usage [$grid getUsage $layer $xi $yi]
        set row_capacity [expr {$row_capacity + $cell_capacity}]
        set row_usage [expr {$row_usage + $cell_usage}]
        if {$cell_capacity > 0} {
          set worst [expr {max($worst, $cell_usage / $cell_capacity)}]
        }
      }
      set capacity [expr {$capacity + $row_capacity}]
      set usage [expr {$usage + $row_usage}]
      # a wire can step aside within its channel, so a row overflows only
      # when the whole channel is full at that height
      set row_overflow [expr {max(0.0, $row_usage - $row_capacity)}]
      if {$row_overflow > 0} {
        incr rows
      }
      set overflow [expr {$overflow + $row_overflow}]
    }
    set worst_channel [expr {max($worst_channel, $overflow)}]
    lappend lines [format "%-4d %-26s %8.2f  %-7s %9.0f %9.0f %9.0f %7.0f%% %6d" \
      $number $span $width [$layer getName] $capacity $usage $overflow [expr {100 * $worst}] $rows]
  }
  incr number
}
if {$number == 0} {
  fail 1 "no channel of $min_width um or more lies on the gcell grid"
}

set text [join $lines "\n"]
puts $text
if {$report_file ne ""} {
  set handle [open $report_file w]
  puts $handle $text
  close $handle
}

if {$worst_channel > $limit} {
  fail 2 [format "a channel overflows by %.0f tracks, over the limit of %s" $worst_channel $limit]
}
