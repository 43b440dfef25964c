if {$argc != 2} {
  puts stderr "usage: tclsh metal_layers.tcl START.def FINAL.def"
  exit 2
}

# pins and wires of each signal net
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
      error "metal layers: unread statement in $path: [string range $statement 0 80]"
    }
    set statement ""
    set parts [split [string map {" + " "\x01"} $body] "\x01"]
    set pins [lsort [regexp -all -inline {\(\s*\S+\s+\S+\s*\)} [lindex $parts 0]]]
    set wires {}
    set layers {}
    foreach part [lrange $parts 1 end] {
      if {![regexp {^(ROUTED|FIXED|COVER)\s+(.*)$} $part -> kind routing]} {
        continue
      }
      foreach segment [split [string map {" NEW " "\x01"} $routing] "\x01"] {
        set segment [string trim $segment]
        lappend wires $segment
        lappend layers [lindex $segment 0]
      }
    }
    dict set nets $name [list $pins [lsort $wires] [lsort -unique $layers]]
  }
  close $file
  if {!$in_nets || !$units} {
    error "metal layers: no NETS section or units in $path"
  }
  set ::units $units
  return $nets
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
    if {[regexp {\)\s*([Vv]ia(\d)\S*)\s*$} $segment -> via cut]} {
      dict incr amount Via$cut
    }
  }
  return $amount
}

lassign $argv start_path final_path
set start [read_nets $start_path]
set final [read_nets $final_path]

set reconnected {}
set rewired {}
set layer_count [dict create]
set before_amount [dict create]
set after_amount [dict create]
foreach name [lsort -unique [concat [dict keys $start] [dict keys $final]]] {
  set before [expr {[dict exists $start $name] ? [dict get $start $name] : {{} {} {}}}]
  set after [expr {[dict exists $final $name] ? [dict get $final $name] : {{} {} {}}}]
  if {[lindex $before 0] ne [lindex $after 0]} {
    lappend reconnected $name
  }
  if {[lindex $before 1] ne [lindex $after 1]} {
    lappend rewired $name
    foreach layer [lsort -unique [concat [lindex $before 2] [lindex $after 2]]] {
      dict incr layer_count $layer
    }
    dict for {layer value} [amounts [lindex $before 1]] {
      dict incr before_amount $layer $value
    }
    dict for {layer value} [amounts [lindex $after 1]] {
      dict incr after_amount $layer $value
    }
  }
}

puts "nets with pins changed: [llength $reconnected]"
puts "nets with wires changed: [llength $rewired]"
foreach layer [lsort [dict keys $layer_count]] {
  puts "layer $layer: wires of [dict get $layer_count $layer] changed nets"
}
foreach layer [lsort -unique [concat [dict keys $before_amount] [dict keys $after_amount]]] {
  set old [expr {[dict exists $before_amount $layer] ? [dict get $before_amount $layer] : 0}]
  set new [expr {[dict exists $after_amount $layer] ? [dict get $after_amount $layer] : 0}]
  if {[string match Via* $layer]} {
    puts "cuts $layer: $old before, $new after"
  } else {
    puts [format "wire %s: %.1f um before, %.1f um after" $layer [expr {double($old) / $::units}] [expr {double($new) / $::units}]]
  }
}
foreach name $reconnected {
  puts "pins changed: $name"
}
foreach name $rewired {
  if {$name ni $reconnected} {
    puts "wires changed: $name"
  }
}
