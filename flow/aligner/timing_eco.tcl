# timing repair on the routed top
# the last misses of the routed layout are repaired on its extracted wires.
# Only cells that the repair adds, resizes or moves are legalized, and only
# the nets on their pins are routed again.
read_db $::env(START_ODB)
set block [ord::get_db_block]

define_corners slow fast
foreach corner {slow fast} {
  foreach library $::env(ECO_LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $library
  }
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner [file join $::env(ECO_SPEF_DIR) $corner.spef]
}
# release 2.1 repairs shift too, also on the kit's cell Liberty
if {[info exists ::env(ECO_SHIFT_SDC)]} {
  source [file join $::env(ECO_FLOW_DIR) spare eco_shift_scenes.tcl]
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# endpoints that the repair takes
puts "timing eco: endpoints under the setup margin"
report_checks -path_delay max -slack_max $::env(ECO_SETUP_MARGIN) -format end -group_path_count 100 -digits 3
puts "timing eco: endpoints under the hold margin"
report_checks -path_delay min -slack_max $::env(ECO_HOLD_MARGIN) -format end -group_path_count 100 -digits 3

# cells as routed
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

source $::env(ECO_FLOW_DIR)/common/fastroute.tcl
global_route -start_incremental
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_gate_cloning
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
detailed_placement
check_placement -verbose

# nets to route again
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    lappend changed $inst
  }
}
set nets [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
global_connect
puts "timing eco: [llength $changed] cells added, resized or moved, [dict size $nets] nets routed again"

detailed_route -output_drc $::env(ECO_DRC_REPORT) -verbose 1

# rerouted nets can break the antenna rule again
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route -output_drc $::env(ECO_DRC_REPORT) -verbose 1
}
check_antennas

write_db $::env(OUT_ODB)
