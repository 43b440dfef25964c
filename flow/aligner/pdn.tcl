# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 5.0 -spacings 2.0 \
  -core_offsets 4.5
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
# keep these stripes off 2.2 um. The GDS merge joins cells by name, so rail
# stacks named like the partition's via3_4_2200_440 would take on its 2.2 um
# Metal4 pad, which the router never sees and which lands 0.2 um from wires.
add_pdn_stripe -grid core -layer TopMetal1 -width 2.4 -pitch 75.6 -offset 13.6 \
  -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 2.2 -pitch 75.6 -offset 13.6 \
  -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# memory grid
# the stock grid never reaches the memories' upright Metal4 supply pins, so
# Metal5 straps cross them
define_pdn_grid -name memories -macro -cells {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} \
  -grid_over_boundary
add_pdn_stripe -grid memories -layer Metal5 -width 2.2 -pitch 20.0 -offset 6.0
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

# partition grid
# the same across the partitions' Metal4 supply pins, at a wider pitch that
# leaves Metal5 tracks for the wires crossing over them
define_pdn_grid -name partitions -macro -cells band -grid_over_boundary
add_pdn_stripe -grid partitions -layer Metal5 -width 2.2 -pitch 40.0 -offset 10.0
add_pdn_connect -grid partitions -layers {Metal4 Metal5}
add_pdn_connect -grid partitions -layers {Metal5 TopMetal1}
