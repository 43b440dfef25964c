if {$argc != 3} {
  puts stderr "usage: tclsh metal_layers.tcl START.def FINAL.def TOP_LAYER"
  exit 2
}
source [file join [file dirname [info script]] metal_def.tcl]

lassign $argv start_path final_path top_layer
if {$top_layer ni $layer_order} {
  puts stderr "metal layers: no layer $top_layer"
  exit 2
}
set start [read_nets $start_path]
set final [read_nets $final_path]

# nets whose pins or wires differ, and on each layer the nets whose items
# there differ, so that the masks a fix changes can be read off
set reconnected {}
set rewired {}
set layer_nets [dict create]
set before_amount [dict create]
set after_amount [dict create]
foreach name [lsort -unique [concat [dict keys $start] [dict keys $final]]] {
  set before [expr {[dict exists $start $name] ? [dict get $start $name] : {{} {}}}]
  set after [expr {[dict exists $final $name] ? [dict get $final $name] : {{} {}}}]
  if {[lindex $before 0] ne [lindex $after 0]} {
    lappend reconnected $name
  }
  if {[lindex $before 1] eq [lindex $after 1]} {
    continue
  }
  lappend rewired $name
  set items_before [layer_items [lindex $before 1]]
  set items_after [layer_items [lindex $after 1]]
  foreach layer [lsort -unique [concat [dict keys $items_before] [dict keys $items_after]]] {
    set old [expr {[dict exists $items_before $layer] ? [dict get $items_before $layer] : {}}]
    set new [expr {[dict exists $items_after $layer] ? [dict get $items_after $layer] : {}}]
    if {$old ne $new} {
      dict incr layer_nets $layer
    }
  }
  dict for {layer value} [amounts [lindex $before 1]] {
    dict incr before_amount $layer $value
  }
  dict for {layer value} [amounts [lindex $after 1]] {
    dict incr after_amount $layer $value
  }
}

puts "nets with pins changed: [llength $reconnected]"
puts "nets with wires changed: [llength $rewired]"
set highest ""
foreach layer $layer_order {
  set count [expr {[dict exists $layer_nets $layer] ? [dict get $layer_nets $layer] : 0}]
  set old [expr {[dict exists $before_amount $layer] ? [dict get $before_amount $layer] : 0}]
  set new [expr {[dict exists $after_amount $layer] ? [dict get $after_amount $layer] : 0}]
  if {[string match *Via* $layer]} {
    set amount "$old cuts before, $new after"
  } else {
    set amount [format "%.1f um before, %.1f um after" [expr {double($old) / $units}] [expr {double($new) / $units}]]
  }
  puts [format "layer %-10s %s, changed on %d nets" $layer: $amount $count]
  if {$count} {
    set highest $layer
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

# a fix may change the masks up to the level's top routing layer and the
# cut below it
if {$highest eq ""} {
  puts "highest layer changed: none"
} elseif {[lsearch $layer_order $highest] > [lsearch $layer_order $top_layer]} {
  puts "FAIL metal layers: wiring changed on $highest, above $top_layer"
  exit 1
} else {
  puts "highest layer changed: $highest, within $top_layer"
}
