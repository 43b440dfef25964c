read_db $::env(START_ODB)
source $::env(ECO_FLOW_DIR)/common/fastroute.tcl

detailed_route -output_drc $::env(ECO_DRC_REPORT) -verbose 1

# rerouted long nets can break the antenna rule again, so repair and route
# until the check is clean, three rounds at most
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route -output_drc $::env(ECO_DRC_REPORT) -verbose 1
}
check_antennas

write_db $::env(OUT_ODB)
