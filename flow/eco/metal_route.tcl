read_db $::env(START_ODB)
set block [ord::get_db_block]
source $::env(METAL_FLOW_DIR)/common/fastroute.tcl

# detailed route
# antennas are cured by bridges to other layers alone, since a diode or a
# repeater would be a new cell
# the layers are named, since the partition's masks stop at Metal4 and
# Via3
set layers [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)]
detailed_route -bridge_antennas {*}$layers -output_drc $::env(METAL_DRC_REPORT) -verbose 1
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  repair_antennas -jumper_only
  detailed_route -bridge_antennas {*}$layers -output_drc $::env(METAL_DRC_REPORT) -verbose 1
}
puts "metal eco: antenna violations left: [check_antennas]"

# cells as they stood before the edits
set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set changed 0
set before [open $::env(METAL_CELLS)]
while {[gets $before line] >= 0} {
  set name [lindex $line 0]
  if {![dict exists $cells $name]} {
    puts "metal eco: cell $name is gone"
    incr changed
  } elseif {[dict get $cells $name] ne [lrange $line 1 end]} {
    puts "metal eco: cell $name changed from [lrange $line 1 end] to [dict get $cells $name]"
    incr changed
  }
  dict unset cells $name
}
close $before
foreach name [dict keys $cells] {
  puts "metal eco: cell $name is new"
  incr changed
}
if {$changed} {
  error "metal eco: $changed cells added, removed, moved or changed, which no metal-only change may do"
}
puts "metal eco: every cell as it stood"

global_connect
write_db $::env(OUT_ODB)
