set level $::env(CHECK_LEVEL)
set def_file $::env(CHECK_DEF)
set config_file $::env(CHECK_CONFIG)
set scan_def_file [expr {[info exists ::env(CHECK_SCANDEF)] ? $::env(CHECK_SCANDEF) : ""}]
source [file join [file dirname [info script]] ${level}_targets.tcl]

proc stop_run {message} {
  puts "ERROR: $message"
  exit 2
}

proc verdict {ok name measured} {
  puts [format "%s %s: %s" [expr {$ok ? "PASS" : "FAIL"}] $name $measured]
}

proc um {value} {
  return [expr {double($value) / 1000.0}]
}

proc names_of {items {limit 5}} {
  set shown [lrange $items 0 [expr {$limit - 1}]]
  if {[llength $items] > $limit} {
    lappend shown "and [expr {[llength $items] - $limit}] more"
  }
  return [string map {\\ ""} [join $shown ", "]]
}

# flow settings
# Assignments are read as make would take them for a plain run, and an
# include is followed. A setting that is made under a conditional or still
# holds a reference after expansion stops the run, because its value is not
# known.
array set setting {}
array set conditional {}
set setting(PROJECT_ROOT) [file normalize [file join [file dirname $config_file] .. ..]]

proc expand {text} {
  global setting
  while {[regexp {\$\(([A-Za-z_][A-Za-z0-9_]*)\)} $text whole name]} {
    if {[info exists setting($name)]} {
      set value $setting($name)
    } elseif {[info exists ::env($name)]} {
      set value $::env($name)
    } else {
      return $text
    }
    set text [string map [list $whole $value] $text]
  }
  return $text
}

proc read_make_file {path} {
  global setting conditional
  if {![file readable $path]} {
    stop_run "cannot read flow settings $path"
  }
  set channel [open $path r]
  set depth 0
  set pending ""
  foreach line [split [read $channel] "\n"] {
    if {[string index $line end] eq "\\"} {
      append pending [string range $line 0 end-1] " "
      continue
    }
    set line [string trim "$pending$line"]
    set pending ""
    regsub {\s*#.*$} $line "" line
    if {$line eq ""} {
      continue
    }
    if {[regexp {^(ifeq|ifneq|ifdef|ifndef)\s} $line]} {
      incr depth
      continue
    }
    if {$line eq "endif"} {
      incr depth -1
      continue
    }
    if {[regexp {^(-?)include\s+(.+)$} $line -> optional files]} {
      foreach file [expand $files] {
        if {$optional eq "-" && ![file exists $file]} {
          continue
        }
        read_make_file $file
      }
      continue
    }
    if {![regexp {^(?:export\s+|override\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*([:?+]?=)\s*(.*)$} $line -> name operator value]} {
      continue
    }
    if {$depth > 0} {
      set conditional($name) 1
    }
    switch -- $operator {
      "?=" {
        if {![info exists setting($name)]} {
          set setting($name) $value
        }
      }
      ":=" {
        set setting($name) [expand $value]
      }
      "+=" {
        if {[info exists setting($name)]} {
          set setting($name) "$setting($name) $value"
        } else {
          set setting($name) $value
        }
      }
      default {
        set setting($name) $value
      }
    }
  }
  close $channel
}

proc flow_setting {name} {
  global setting conditional config_file
  if {![info exists setting($name)]} {
    stop_run "$name is not set in $config_file"
  }
  if {[info exists conditional($name)]} {
    stop_run "$name is set under a conditional in $config_file"
  }
  set value [string trim [expand $setting($name)]]
  if {[string first "\$" $value] >= 0 || $value eq ""} {
    stop_run "cannot resolve $name = $setting($name) in $config_file"
  }
  return $value
}

read_make_file $config_file

# design
set platform_lef [file join $::env(FLOW_HOME) platforms ihp-sg13g2 lef]
set sram_lef [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_sram lef]
set lefs [list [file join $platform_lef sg13g2_tech.lef] [file join $platform_lef sg13g2_stdcell.lef] \
  [file join $sram_lef RM_IHPSG13_1P_256x48_c2_bm_bist.lef] \
  [file join $sram_lef RM_IHPSG13_1P_256x64_c2_bm_bist.lef]]
if {[info exists target(partition_master)]} {
  lappend lefs $::env(PARTITION_LEF)
}
foreach lef $lefs {
  if {![file readable $lef]} {
    stop_run "cannot read $lef"
  }
  read_lef $lef
}
if {![file readable $def_file]} {
  stop_run "cannot read $def_file"
}
read_def $def_file

set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
  stop_run "$def_file does not hold the design $level"
}
set tech [ord::get_db_tech]
set die [$block getDieArea]
set die_x0 [um [$die xMin]]
set die_y0 [um [$die yMin]]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]
set die_w [expr {$die_x1 - $die_x0}]
set die_h [expr {$die_y1 - $die_y0}]

# the core is the extent of the rows
if {[llength [$block getRows]] == 0} {
  stop_run "$def_file has no rows"
}
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]

# outline
if {[info exists target(outline_aspect)]} {
  set aspect [expr {$die_h / $die_w}]
  set error [expr {100.0 * abs($aspect / $target(outline_aspect) - 1.0)}]
  verdict [expr {$error <= $target(outline_aspect_tolerance)}] "outline aspect" \
    [format "%.2f x %.2f um, height over width %.3f (%.3f +- %.0f %%)" $die_w $die_h $aspect \
      $target(outline_aspect) $target(outline_aspect_tolerance)]
}

if {[info exists target(rectangle)]} {
  set channel [open $def_file r]
  set points 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*DIEAREA\s+(.*);} $line -> corners]} {
      set points [regexp -all {\(} $corners]
      break
    }
  }
  close $channel
  verdict [expr {$points == 2}] "outline is a rectangle" \
    [format "DIEAREA with %d points, %.2f x %.2f um" $points $die_w $die_h]
}

# starting utilization
# The placed design is taken as the starting one, with the buffers that
# placement's own repair has made. Cells of the clock tree and of the
# repair after it are left out, so a later stage gives the same figure.
set tree_cells {^(clkbuf|clkload|delaybuf|hold)_?\d}
set placement_repair {^(rebuffer|input|output|fanout|wire|max_cap|max_length|split|load_slew)\d+$}
set cell_area 0.0
set macro_area 0.0
set cells 0
set later 0
set repaired 0
set repaired_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set type [$master getType]
  if {$type eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match CORE* $type] && $type ni {CORE_SPACER CORE_WELLTAP}} {
    if {[regexp $tree_cells [$inst getName]]} {
      incr later
      continue
    }
    if {[regexp $placement_repair [$inst getName]]} {
      incr repaired
      set repaired_area [expr {$repaired_area + $area}]
    }
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
verdict [expr {abs($utilization - $target(utilization)) <= $target(utilization_tolerance)}] \
  "starting utilization" \
  [format "%.1f %% (%.1f +- %.1f), %d cells %.0f um2, macros and partitions %.0f um2, core %.0f um2,\
 placement buffers %d (%.1f points), tree and later cells %d left out" \
    $utilization $target(utilization) $target(utilization_tolerance) $cells $cell_area $macro_area \
    $core_area $repaired [expr {100.0 * $repaired_area / $core_area}] $later]

if {[info exists target(core_area_setting)]} {
  set name $target(core_area_setting)
  set value [flow_setting $name]
  if {[llength $value] != 4 || [llength [lmap number $value {expr {[string is double -strict $number] ? $number : [continue]}}]] != 4} {
    stop_run "cannot read $name = $value"
  }
  set mismatch 0.0
  foreach wanted $value actual [list $core_x0 $core_y0 $core_x1 $core_y1] {
    set mismatch [expr {max($mismatch, abs($wanted - $actual))}]
  }
  verdict [expr {$mismatch < 0.01}] "core area as set in the flow" \
    [format "rows span %.2f %.2f %.2f %.2f, %s = %s" $core_x0 $core_y0 $core_x1 $core_y1 $name $value]
}

if {[info exists target(utilization_setting)]} {
  set name $target(utilization_setting)
  set value [flow_setting $name]
  if {![string is double -strict $value]} {
    stop_run "cannot read $name = $value"
  }
  verdict [expr {abs($value - $target(utilization)) <= $target(utilization_tolerance)}] \
    "utilization in the flow settings" [format "%s = %s (%.1f)" $name $value $target(utilization)]
}

# routing layers
set name MAX_ROUTING_LAYER
set value [flow_setting $name]
verdict [expr {$value eq $target(max_routing_layer)}] "top routing layer in the flow settings" \
  "$name = $value ($target(max_routing_layer))"

set top_layer [$tech findLayer $target(max_signal_pin_layer)]
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [$top_layer getRoutingLevel]} {
        lappend high_pins "[$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
verdict [expr {[llength $high_pins] == 0}] "signal pins up to $target(max_signal_pin_layer)" \
  [expr {[llength $high_pins] ? [names_of $high_pins] : "none above"}]

if {[info exists target(supply_pin_layer)]} {
  set supply_layers {}
  set supply_pins 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict incr supply_layers [[$box getTechLayer] getName]
        incr supply_pins
      }
    }
  }
  verdict [expr {$supply_pins > 0 && [dict keys $supply_layers] eq [list $target(supply_pin_layer)]}] \
    "supply pins on $target(supply_pin_layer)" \
    [expr {$supply_pins ? "shapes by layer: $supply_layers" : "no supply pin shapes"}]
}

# pins
# a pin is on an edge when one of its shapes reaches the die boundary there
proc pin_place {bterm} {
  global die_x0 die_y0 die_x1 die_y1
  set edges {}
  set x ""
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x0 [um [$box xMin]]
      set y0 [um [$box yMin]]
      set x1 [um [$box xMax]]
      set y1 [um [$box yMax]]
      if {$x eq ""} {
        set x [expr {($x0 + $x1) / 2.0}]
      }
      if {$y1 >= $die_y1} { lappend edges north }
      if {$y0 <= $die_y0} { lappend edges south }
      if {$x0 <= $die_x0} { lappend edges west }
      if {$x1 >= $die_x1} { lappend edges east }
    }
  }
  return [list [lsort -unique $edges] $x]
}

proc signal_pins {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [regexp $pattern [$bterm getName]]} {
      lappend found $bterm
    }
  }
  return $found
}

proc pins_on_edge {name pattern edge} {
  set pins [signal_pins $pattern]
  set stray {}
  foreach bterm $pins {
    if {$edge ni [lindex [pin_place $bterm] 0]} {
      lappend stray [$bterm getName]
    }
  }
  verdict [expr {[llength $pins] > 0 && [llength $stray] == 0}] $name \
    [format "%d pins, %d elsewhere%s" [llength $pins] [llength $stray] \
      [expr {[llength $stray] ? " ([names_of $stray])" : ""}]]
}

set clock [$block findBTerm $target(clock_pin)]
if {$clock eq "NULL"} {
  stop_run "no pin $target(clock_pin)"
}
lassign [pin_place $clock] clock_edges clock_x
set middle [expr {($die_x0 + $die_x1) / 2.0}]
set offset [expr {$clock_x eq "" ? 1e9 : abs($clock_x - $middle)}]
verdict [expr {"north" in $clock_edges && $offset <= $target(clock_pin_offset) / 100.0 * $die_w}] \
  "$target(clock_pin) at the middle of the north edge" \
  [format "edges {%s}, x %s um, %.2f um from the middle (%.1f um allowed)" $clock_edges \
    [expr {$clock_x eq "" ? "none" : [format %.2f $clock_x]}] [expr {min($offset, $die_w)}] \
    [expr {$target(clock_pin_offset) / 100.0 * $die_w}]]

if {[info exists target(south_pins)]} {
  pins_on_edge "converter pins on the south edge" $target(south_pins) south
  set others {}
  foreach bterm [signal_pins .] {
    if {![regexp $target(south_pins) [$bterm getName]]} {
      lappend others [$bterm getName]
    }
  }
  set pattern "^([join [lmap name $others {regsub -all {[][\\$^.()*+?{}|]} $name {\\&}}] |])\$"
  pins_on_edge "every other signal pin on the north edge" $pattern north
}

if {[info exists target(north_pins)]} {
  pins_on_edge "other control pins on the north edge" $target(north_pins) north
}

if {[info exists target(recombiner_pins)]} {
  set pins [signal_pins $target(recombiner_pins)]
  set stray {}
  set reach 0.0
  foreach bterm $pins {
    lassign [pin_place $bterm] edges x
    if {"north" ni $edges || $x eq ""} {
      lappend stray [$bterm getName]
      continue
    }
    set distance [expr {abs($x - $clock_x)}]
    set reach [expr {max($reach, $distance)}]
    if {$distance > $target(recombiner_reach)} {
      lappend stray [$bterm getName]
    }
  }
  verdict [expr {[llength $pins] > 0 && [llength $stray] == 0}] \
    "recombiner pins on the north edge near $target(clock_pin)" \
    [format "%d pins, farthest %.1f um (%.0f allowed), %d off%s" [llength $pins] $reach \
      $target(recombiner_reach) [llength $stray] [expr {[llength $stray] ? " ([names_of $stray])" : ""}]]
}

if {[info exists target(west_pins)]} {
  pins_on_edge "test pins on the west edge" $target(west_pins) west
}

# partitions
if {[info exists target(partitions)]} {
  set partitions {}
  foreach name $target(partitions) {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $target(partition_master)} {
      verdict 0 "partition $name" "not found as an instance of $target(partition_master)"
      continue
    }
    lappend partitions $inst
  }

  if {[llength $partitions] == [llength $target(partitions)]} {
    set row {}
    foreach inst $partitions {
      lappend row [list [um [[$inst getBBox] xMin]] $inst]
    }
    set row [lsort -real -index 0 $row]
    set bottoms {}
    set gaps {}
    set worst_gap 0.0
    set previous ""
    foreach item $row {
      set box [[lindex $item 1] getBBox]
      lappend bottoms [um [$box yMin]]
      if {$previous ne ""} {
        set gap [expr {[um [$box xMin]] - [um [$previous xMax]]}]
        lappend gaps [format %.2f $gap]
        set worst_gap [expr {max($worst_gap, $gap)}]
      }
      set previous $box
    }
    set margin [expr {[lindex $bottoms 0] - $core_y0}]
    set level_row [expr {[llength [lsort -unique $bottoms]] == 1}]
    verdict [expr {$level_row && $margin >= 0 && $margin <= $target(partition_south_margin)}] \
      "partitions in one row along the south edge" \
      [format "bottoms at %s um, %.2f um above the core edge (%.0f allowed)" \
        [join [lsort -unique $bottoms] ", "] $margin $target(partition_south_margin)]
    set overlap [expr {[llength $gaps] && [tcl::mathfunc::min {*}$gaps] < 0}]
    verdict [expr {!$overlap && $worst_gap <= $target(partition_gap)}] "gaps between partitions" \
      [format "%s um (%.0f allowed)" [join $gaps ", "] $target(partition_gap)]

    for {set band 0} {$band < [llength $target(partitions)]} {incr band} {
      set inst [$block findInst [lindex $target(partitions) $band]]
      set box [$inst getBBox]
      set pattern [string map [list %d $band] $target(converter_pins)]
      set pins [signal_pins $pattern]
      set stray {}
      foreach bterm $pins {
        lassign [pin_place $bterm] edges x
        if {"south" ni $edges || $x eq "" || $x < [um [$box xMin]] || $x > [um [$box xMax]]} {
          lappend stray [$bterm getName]
        }
      }
      verdict [expr {[llength $pins] > 0 && [llength $stray] == 0}] \
        "converter pins of band $band under [$inst getName]" \
        [format "%d pins on the south edge within %.2f to %.2f um, %d off%s" [llength $pins] \
          [um [$box xMin]] [um [$box xMax]] [llength $stray] \
          [expr {[llength $stray] ? " ([names_of $stray])" : ""}]]
    }
  }
}

# history memories
proc pins_face {inst} {
  set box [$inst getBBox]
  set middle [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set above 0
  set below 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    if {([$pin yMin] + [$pin yMax]) / 2.0 > $middle} {
      incr above
    } else {
      incr below
    }
  }
  return [expr {$above > $below ? "up" : "down"}]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

if {[info exists target(history_master)]} {
  set history [instances_of $target(history_master)]
  set wanted [expr {$target(history_columns) * $target(history_column_size)}]

  # columns are groups of macros whose x spans overlap
  set columns {}
  foreach item [lsort -real -index 0 [lmap inst $history {list [um [[$inst getBBox] xMin]] $inst}]] {
    set inst [lindex $item 1]
    set box [$inst getBBox]
    if {[llength $columns] && [um [$box xMin]] < [lindex $columns end 0]} {
      set column [lindex $columns end]
      lset columns end [list [expr {max([lindex $column 0], [um [$box xMax]])}] [concat [lindex $column 1] [list $inst]]]
    } else {
      lappend columns [list [um [$box xMax]] [list $inst]]
    }
  }
  set sizes [lmap column $columns {llength [lindex $column 1]}]
  set aligned 1
  foreach column $columns {
    set lefts [lsort -unique [lmap inst [lindex $column 1] {[[$inst getBBox] xMin]}]]
    if {[llength $lefts] != 1} {
      set aligned 0
    }
  }
  set shape_ok [expr {[llength $history] == $wanted && [llength $columns] == $target(history_columns) \
    && [lsort -unique $sizes] eq $target(history_column_size) && $aligned}]
  verdict $shape_ok "history memories in columns" \
    [format "%d of %d found, %d columns of {%s}%s" [llength $history] $wanted [llength $columns] \
      [join $sizes ", "] [expr {$aligned ? "" : ", a column not aligned"}]]

  if {$shape_ok} {
    set faults {}
    set channels {}
    foreach column $columns {
      set stack [lmap inst [lindex $column 1] {list [um [[$inst getBBox] yMin]] $inst}]
      set stack [lmap item [lsort -real -index 0 $stack] {lindex $item 1}]
      foreach {lower upper} $stack {
        if {[pins_face $lower] ne "up"} {
          lappend faults "[$lower getName] [$lower getOrient] pins down"
        }
        if {[pins_face $upper] ne "down"} {
          lappend faults "[$upper getName] [$upper getOrient] pins up"
        }
        set channel [expr {[um [[$upper getBBox] yMin]] - [um [[$lower getBBox] yMax]]}]
        lappend channels [format %.2f $channel]
        if {$channel < [lindex $target(pin_channel) 0] || $channel > [lindex $target(pin_channel) 1]} {
          lappend faults [format "channel %.2f um above %s" $channel [$lower getName]]
        }
      }
    }
    verdict [expr {[llength $faults] == 0}] "facing pairs around the pin channels" \
      [format "channels %s um (%.0f to %.0f)%s" [join [lsort -unique $channels] ", "] \
        {*}$target(pin_channel) [expr {[llength $faults] ? ", [names_of $faults 3]" : ""}]]

    set inner {}
    for {set index 1} {$index < [llength $columns]} {incr index} {
      set east_edge [lindex $columns [expr {$index - 1}] 0]
      set west_edge [um [[[lindex $columns $index 1 0] getBBox] xMin]]
      lappend inner [format %.2f [expr {$west_edge - $east_edge}]]
    }
    verdict [expr {[tcl::mathfunc::min {*}$inner] >= $target(inner_channel)}] "inner channels between the columns" \
      [format "%s um (%.0f at least)" [join $inner ", "] $target(inner_channel)]
  }

  set tap [instances_of $target(tap_master)]
  if {[llength $tap] != 1} {
    verdict 0 "tap table in the north strip" "[llength $tap] instances of $target(tap_master)"
  } else {
    set column_top 0.0
    foreach inst $history {
      set column_top [expr {max($column_top, [um [[$inst getBBox] yMax]])}]
    }
    set bottom [um [[[lindex $tap 0] getBBox] yMin]]
    verdict [expr {$bottom >= $column_top}] "tap table in the north strip" \
      [format "bottom at %.2f um, columns end at %.2f um" $bottom $column_top]
  }
}

# macros and partitions against the core and one another
if {[info exists target(macro_halo_setting)]} {
  set macro_halo [flow_setting $target(macro_halo_setting)]
  set partition_halo [flow_setting $target(partition_halo_setting)]
  foreach value [list $macro_halo $partition_halo] {
    if {![string is double -strict $value]} {
      stop_run "cannot read halo $value"
    }
  }
  set blocks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      set halo [expr {[[$inst getMaster] getName] eq $target(partition_master) ? $partition_halo : $macro_halo}]
      lappend blocks [list $inst $halo]
    }
  }

  set outside {}
  foreach item $blocks {
    set box [[lindex $item 0] getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend outside [[lindex $item 0] getName]
    }
  }
  verdict [expr {[llength $outside] == 0}] "macros and partitions inside the core" \
    [format "%d blocks, %d outside%s" [llength $blocks] [llength $outside] \
      [expr {[llength $outside] ? " ([names_of $outside])" : ""}]]

  # a block must stay out of its neighbour's halo, not only its outline
  set clashes {}
  set closest 1e9
  for {set i 0} {$i < [llength $blocks]} {incr i} {
    lassign [lindex $blocks $i] first first_halo
    set a [$first getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $blocks]} {incr j} {
      lassign [lindex $blocks $j] second second_halo
      set b [$second getBBox]
      set dx [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
      set dy [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
      set spacing [um [expr {max($dx, $dy)}]]
      set need [expr {max($first_halo, $second_halo)}]
      if {$spacing - $need < $closest} {
        set closest [expr {$spacing - $need}]
      }
      if {$spacing < $need} {
        lappend clashes [format "%s and %s %.2f um apart (%.0f)" [$first getName] [$second getName] $spacing $need]
      }
    }
  }
  verdict [expr {[llength $clashes] == 0}] "no overlap with the halos" \
    [format "halos %s um (macros) and %s um (partitions), %d clashes%s" $macro_halo $partition_halo \
      [llength $clashes] [expr {[llength $clashes] ? ", [names_of $clashes 3]" : ""}]]

  set bare {}
  foreach item $blocks {
    lassign $item inst halo
    set box [$inst getBBox]
    set grow [expr {round($halo * 1000)}]
    set covered 0
    foreach blockage [$block getBlockages] {
      set keep_out [$blockage getBBox]
      if {![$blockage isSoft] && [$keep_out xMin] <= [$box xMin] - $grow && [$keep_out yMin] <= [$box yMin] - $grow \
          && [$keep_out xMax] >= [$box xMax] + $grow && [$keep_out yMax] >= [$box yMax] + $grow} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      lappend bare [$inst getName]
    }
  }
  verdict [expr {[llength $bare] == 0}] "halo keep-outs in the layout" \
    [format "%d of %d blocks without a keep-out of their halo%s" [llength $bare] [llength $blocks] \
      [expr {[llength $bare] ? " ([names_of $bare])" : ""}]]
}

# scan
# first stages of the two-flop synchronizers, by register name
set first_stage {\.stage1(\\?\[\d+\\?\])?(\$|$)}

proc has_pins {master pins} {
  foreach pin $pins {
    if {[$master findMTerm $pin] eq "NULL"} {
      return 0
    }
  }
  return 1
}

proc cell_kind {master} {
  if {[$master getType] eq "BLOCK"} {
    return block
  }
  if {[has_pins $master GCLK]} {
    return gate
  }
  if {[has_pins $master CLK]} {
    return [expr {[has_pins $master {SCD SCE}] ? "scan_flop" : "flop"}]
  }
  if {[has_pins $master D] && ([has_pins $master GATE] || [has_pins $master GATE_N])} {
    return latch
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    switch -- [$mterm getIoType] {
      INPUT { incr inputs }
      OUTPUT { incr outputs }
    }
  }
  return [expr {$inputs == 1 && $outputs == 1 ? "through" : "logic"}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# A chain is traced from its scan_in pin through buffers and inverters to
# the scan input of each flop, lockup latch or partition chain in turn.
# Each step returns {kind inst pin} or {port name}.
proc chain_next {net} {
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out} [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set kind [cell_kind [$inst getMaster]]
      if {($kind eq "scan_flop" && $pin eq "SCD") || ($kind eq "latch" && $pin eq "D") \
          || ($kind eq "block" && [regexp {^scan_in} $pin])} {
        lappend found [list $kind $inst $pin]
      } elseif {$kind eq "through"} {
        lappend queue [output_net $inst]
      }
    }
  }
  return $found
}

proc trace_chain {start} {
  set bterm [[ord::get_db_block] findBTerm $start]
  if {$bterm eq "NULL"} {
    return [list error "no pin $start" {} {} ""]
  }
  set net [$bterm getNet]
  set flops {}
  set path {}
  set end ""
  set visited {}
  while {1} {
    set next [chain_next $net]
    if {[llength $next] != 1} {
      set problem [expr {[llength $next] ? "forks into [llength $next]" : "breaks"}]
      return [list error "$problem after [llength $path] elements" $flops $path $end]
    }
    lassign [lindex $next 0] kind item pin
    if {$kind eq "port"} {
      return [list ok "" $flops $path $item]
    }
    if {[dict exists $visited $item]} {
      return [list error "loops at [$item getName]" $flops $path $end]
    }
    dict set visited $item 1
    lappend path [list $kind $item $pin]
    if {$kind eq "block"} {
      set net [[$item findITerm [string map {scan_in scan_out} $pin]] getNet]
      continue
    }
    if {$kind eq "scan_flop"} {
      lappend flops $item
    }
    set output [$item findITerm Q]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      set output [$item findITerm Q_N]
    }
    if {$output eq "NULL"} {
      return [list error "no output on [$item getName]" $flops $path $end]
    }
    set net [$output getNet]
  }
}

set flops {}
foreach inst [$block getInsts] {
  set kind [cell_kind [$inst getMaster]]
  if {$kind in {flop scan_flop}} {
    lappend flops [list $inst $kind]
  }
}

set reached 0
set chains {}
foreach chain $target(chains) {
  set result [trace_chain "scan_in\[$chain\]"]
  dict set chains $chain $result
  if {[llength [lindex $result 3]]} {
    incr reached
  }
}

# the flow claims stitched chains when it runs the stitch script or a scan
# DEF is given
set claims {}
if {$scan_def_file ne ""} {
  lappend claims "a scan DEF"
}
foreach name [lsort [array names setting]] {
  if {[string match *scan_stitch* $setting($name)]} {
    lappend claims $name
  }
}

if {$reached == 0} {
  verdict [expr {[llength $claims] == 0}] "scan chains stitched" \
    [expr {[llength $claims] ? "chains not stitched yet, but the flow stitches them ([join $claims {, }])" \
      : "chains not stitched yet"}]
} else {
  set ports [lsort -dictionary [lmap bterm [signal_pins {^scan_in(\[\d+\])?$}] {$bterm getName}]]
  set own [lmap chain $target(chains) {string cat "scan_in\[$chain\]"}]
  if {[info exists target(partition_chains)]} {
    set own [concat [lmap {chain inst pin} $target(partition_chains) {string cat "scan_in\[$chain\]"}] $own]
  }
  set own [lsort -dictionary $own]
  verdict [expr {$ports eq $own}] "scan ports" \
    [format "%d scan_in pins, %d chains expected" [llength $ports] [llength $own]]

  set faults {}
  set lengths {}
  set lockups 0
  set on_chain {}
  foreach chain $target(chains) {
    lassign [dict get $chains $chain] status problem members path end
    set expected "scan_out\[$chain\]"
    if {$status ne "ok"} {
      lappend faults "chain $chain $problem"
    } elseif {$end ne $expected} {
      lappend faults "chain $chain ends on $end"
    }
    foreach element $path {
      lassign $element kind inst
      if {$kind eq "latch"} {
        incr lockups
      } elseif {$kind eq "block"} {
        lappend faults "chain $chain enters [$inst getName]"
      }
    }
    foreach inst $members {
      dict incr on_chain $inst
    }
    lappend lengths [llength $members]
  }
  verdict [expr {[llength $faults] == 0}] "chains from scan_in to scan_out" \
    [format "chains %s, %d lockup latches%s" [join $target(chains) ,] $lockups \
      [expr {[llength $faults] ? ", [names_of $faults 3]" : ""}]]

  verdict [expr {[tcl::mathfunc::max {*}$lengths] <= $target(chain_length)}] "flops a chain" \
    [format "%s (%d at most)" [join $lengths ", "] $target(chain_length)]

  if {[info exists target(partition_chains)]} {
    set faults {}
    foreach {chain partition pin} $target(partition_chains) {
      lassign [trace_chain "scan_in\[$chain\]"] status problem members path end
      set passes [lmap element $path {string cat [[lindex $element 1] getName] / [lindex $element 2]}]
      if {$status ne "ok" || $end ne "scan_out\[$chain\]" || $passes ne [list "$partition/scan_in\[$pin\]"]} {
        lappend faults "chain $chain [expr {$status eq "ok" ? "ends on $end through {$passes}" : $problem}]"
      }
    }
    verdict [expr {[llength $faults] == 0}] "partition chains through the top" \
      [format "%d chains%s" [expr {[llength $target(partition_chains)] / 3}] \
        [expr {[llength $faults] ? ", [names_of $faults 3]" : ""}]]
  }

  # every flop but a synchronizer's first stage is on exactly one chain
  set missing {}
  set stages {}
  set stray_stages {}
  foreach item $flops {
    lassign $item inst kind
    set count [expr {[dict exists $on_chain $inst] ? [dict get $on_chain $inst] : 0}]
    if {[regexp $first_stage [$inst getName]]} {
      lappend stages [$inst getName]
      if {$count} {
        lappend stray_stages [$inst getName]
      }
    } elseif {$count != 1} {
      lappend missing [$inst getName]
    }
  }
  verdict [expr {[llength $missing] == 0}] "flops on the chains" \
    [format "%d flops, %d synchronizer first stages left off, %d others off a chain%s" [llength $flops] \
      [llength $stages] [llength $missing] [expr {[llength $missing] ? " ([names_of $missing])" : ""}]]

  set ends {}
  foreach chain $target(chains) {
    set end_port [$block findBTerm "scan_out\[$chain\]"]
    if {$end_port eq "NULL" || [set net [$end_port getNet]] eq "NULL"} {
      continue
    }
    # walk back through buffers to the cell that drives the port
    set driver ""
    for {set step 0} {$step < 20 && $driver eq ""} {incr step} {
      set source ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set source [$iterm getInst]
        }
      }
      if {$source eq ""} {
        break
      }
      if {[cell_kind [$source getMaster]] eq "through"} {
        foreach iterm [$source getITerms] {
          if {[$iterm isInputSignal]} {
            set net [$iterm getNet]
          }
        }
      } else {
        set driver $source
      }
    }
    if {$driver ne "" && [regexp $first_stage [$driver getName]]} {
      lappend ends "chain $chain on [$driver getName]"
    }
  }
  set ends [concat $ends [lmap name $stray_stages {string cat "$name on a chain"}]]
  verdict [expr {[llength $ends] == 0}] "no chain on a synchronizer's first stage" \
    [expr {[llength $ends] ? [names_of $ends 3] : "none of [llength $stages] first stages"}]

  if {$scan_def_file ne ""} {
    if {![file readable $scan_def_file]} {
      stop_run "cannot read $scan_def_file"
    }
    set channel [open $scan_def_file r]
    set text [read $channel]
    close $channel
    set first [string first "SCANCHAINS" $text]
    set last [string first "END SCANCHAINS" $text]
    if {$first < 0 || $last < $first} {
      stop_run "no SCANCHAINS section in $scan_def_file"
    }
    set section [string range $text [string first ";" $text $first] $last]
    set listed {}
    set count 0
    foreach entry [split $section ";"] {
      if {![regexp {^\s*-\s} $entry]} {
        continue
      }
      incr count
      foreach {whole name} [regexp -all -inline {\(\s*(\S+)\s+\(\s*IN\s} $entry] {
        dict set listed [string map {\\ ""} $name] 1
      }
    }
    set traced {}
    dict for {inst count_on} $on_chain {
      dict set traced [string map {\\ ""} [$inst getName]] 1
    }
    set only_listed [lmap name [dict keys $listed] {expr {[dict exists $traced $name] ? [continue] : $name}}]
    set only_traced [lmap name [dict keys $traced] {expr {[dict exists $listed $name] ? [continue] : $name}}]
    verdict [expr {[llength $only_listed] == 0 && [llength $only_traced] == 0}] "scan DEF agrees with the layout" \
      [format "%d chains listed, %d cells only in the scan DEF, %d only on the traced chains" \
        $count [llength $only_listed] [llength $only_traced]]
  }
}

puts "checked $level"
