# pins and wires of each signal net of a DEF, and the wire length and via
# cuts on each layer

proc read_nets {path} {
  set file [open $path]
  set units 0
  set in_nets 0
  set nets [dict create]
  set statement ""
  while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {!$in_nets} {
      regexp {^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $line -> units
      if {[regexp {^NETS\s+\d+} $line]} {
        set in_nets 1
      }
      continue
    }
    if {$line eq "END NETS"} {
      break
    }
    append statement " " $line
    if {![string match {*;} $line]} {
      continue
    }
    if {![regexp {^\s*-\s+(\S+)(.*);$} $statement -> name body]} {
      close $file
      error "metal def: unread statement in $path: [string range $statement 0 80]"
    }
    set statement ""
    set parts [split [string map {" + " "\x01"} $body] "\x01"]
    set pins [lsort [regexp -all -inline {\(\s*\S+\s+\S+\s*\)} [lindex $parts 0]]]
    set wires {}
    foreach part [lrange $parts 1 end] {
      if {![regexp {^(ROUTED|FIXED|COVER)\s+(.*)$} $part -> kind routing]} {
        continue
      }
      foreach segment [split [string map {" NEW " "\x01"} $routing] "\x01"] {
        lappend wires [string trim $segment]
      }
    }
    dict set nets $name [list $pins [lsort $wires]]
  }
  close $file
  if {!$in_nets || !$units} {
    error "metal def: no NETS section or units in $path"
  }
  set ::units $units
  return $nets
}

# a via's cut layer and the metal layers below and above it
proc via_layers {via} {
  if {[regexp {^TopVia(\d)} $via -> cut]} {
    set below [expr {$cut == 1 ? "Metal5" : "TopMetal1"}]
    return [list TopVia$cut $below TopMetal$cut]
  }
  if {[regexp {^[Vv]ia(\d)} $via -> cut]} {
    return [list Via$cut Metal$cut Metal[expr {$cut + 1}]]
  }
  error "metal def: unknown via $via"
}

# the items of a net's wiring on each layer: wire paths and patches on
# their metal, and each via on its cut and on both metals it joins
proc layer_items {wires} {
  set items [dict create]
  foreach segment $wires {
    set layer [lindex $segment 0]
    set via ""
    regexp {\)\s*(\S+)\s*$} $segment -> via
    if {$via ne "" && ![string match RECT* $via]} {
      regsub {\s*\S+\s*$} $segment "" path
      set points [regexp -all -inline {\([^)]*\)} $path]
      set at "[lindex $points end] $via"
      foreach touched [via_layers $via] {
        dict lappend items $touched $at
      }
      if {[llength $points] > 1} {
        dict lappend items $layer $path
      }
    } else {
      dict lappend items $layer $segment
    }
  }
  dict map {layer list} $items {lsort $list}
}

# wire length in microns on each metal layer and cuts on each via layer
proc amounts {wires} {
  set amount [dict create]
  foreach segment $wires {
    set layer [lindex $segment 0]
    regsub -all {RECT\s*\([^)]*\)} $segment "" path
    set points [regexp -all -inline {\(\s*(\S+)\s+(\S+)[^)]*\)} $path]
    set x ""
    set y ""
    foreach {-> px py} $points {
      if {$px eq "*"} {
        set px $x
      }
      if {$py eq "*"} {
        set py $y
      }
      if {$x ne ""} {
        dict incr amount $layer [expr {abs($px - $x) + abs($py - $y)}]
      }
      set x $px
      set y $py
    }
    if {[regexp {\)\s*((Top)?[Vv]ia\d\S*)\s*$} $segment -> via]} {
      dict incr amount [lindex [via_layers $via] 0]
    }
  }
  return $amount
}

# layers from the bottom up
set layer_order {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2}
