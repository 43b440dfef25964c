if {$argc < 2} {
  puts stderr "usage: tclsh metal_paths_table.tcl MODES ROWS..."
  exit 2
}
set modes [lindex $argv 0]

# rows of metal_paths.tcl: kind, net, roles or load pin, check, mode, layout, slack
set nets [dict create]
set loads [dict create]
set values [dict create]
set design_loads [dict create]
foreach path [lrange $argv 1 end] {
  set file [open $path]
  while {[gets $file line] >= 0} {
    set fields [split $line " "]
    if {[llength $fields] != 7} {
      puts stderr "metal paths: unread row in $path: $line"
      exit 1
    }
    lassign $fields kind name detail check mode layout slack
    if {$kind eq "design_loads"} {
      dict set design_loads $name 1
      dict set values [list $name design $mode $layout] $slack
    } elseif {$kind eq "net"} {
      dict set nets $name $detail
      dict set values [list $name $check $mode $layout] $slack
    } else {
      dict set loads [list $name $detail] 1
      dict set values [list $name $detail $check $mode $layout] $slack
    }
  }
  close $file
}

proc shown {key} {
  if {![dict exists $::values $key]} {
    puts stderr "metal paths: no slack for $key"
    exit 1
  }
  set slack [dict get $::values $key]
  if {[string is double -strict $slack]} {
    return [format %+.3f $slack]
  }
  return [dict get {absent - unconstrained none} $slack]
}

set width 4
foreach name [concat [dict keys $nets] [lmap key [dict keys $loads] {lindex $key 1}]] {
  set width [expr {max($width, [string length $name])}]
}

puts "Worst slack in ns through each net the edits touched, setup at the slow corner and hold at the fast one."
puts "A net that the edits made is absent (-) from the start layout."
puts ""
set header [format "%-*s %-16s" $width net roles]
set columns [format "%-*s %-16s" $width "" ""]
foreach check {setup hold} {
  foreach mode $modes {
    append header [format " %-15s" "$check $mode"]
    append columns [format " %-7s %-7s" start final]
  }
}
puts [string trimright $header]
puts [string trimright $columns]
foreach name [lsort [dict keys $nets]] {
  set line [format "%-*s %-16s" $width $name [dict get $nets $name]]
  foreach check {setup hold} {
    foreach mode $modes {
      foreach layout {start final} {
        append line [format " %-7s" [shown [list $name $check $mode $layout]]]
      }
    }
  }
  puts [string trimright $line]
}

puts ""
puts "Setup slack in ns at the slow corner at the design loads of each tapped net, the spares aside."
puts ""
set header [format "%-*s" $width net]
set columns [format "%-*s" $width ""]
foreach mode $modes {
  append header [format " %-15s" "setup $mode"]
  append columns [format " %-7s %-7s" start final]
}
puts [string trimright $header]
puts [string trimright $columns]
foreach name [lsort [dict keys $design_loads]] {
  set line [format "%-*s" $width $name]
  foreach mode $modes {
    foreach layout {start final} {
      append line [format " %-7s" [shown [list $name design $mode $layout]]]
    }
  }
  puts [string trimright $line]
}

puts ""
if {![dict size $loads]} {
  puts "No net had its dont_touch lifted."
  exit 0
}
puts "Setup slack in ns at the slow corner through each load of a net whose dont_touch was lifted."
puts ""
set header [format "%-*s %-*s" $width net $width load]
set columns [format "%-*s %-*s" $width "" $width ""]
foreach mode $modes {
  append header [format " %-15s" "setup $mode"]
  append columns [format " %-7s %-7s" start final]
}
puts [string trimright $header]
puts [string trimright $columns]
foreach key [lsort [dict keys $loads]] {
  lassign $key name pin
  set line [format "%-*s %-*s" $width $name $width $pin]
  foreach mode $modes {
    foreach layout {start final} {
      set value [list $name $pin setup $mode $layout]
      set slack -
      if {[dict exists $values $value]} {
        set slack [shown $value]
      }
      append line [format " %-7s" $slack]
    }
  }
  puts [string trimright $line]
}
