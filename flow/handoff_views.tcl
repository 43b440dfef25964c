set_thread_count $::env(NUM_CORES)

foreach library $::env(LIB_FILES) {
  read_liberty $library
}
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# constraints of one mode
# the working constraints source a file from outside the project, so the
# hand-off carries what they resolve to on the routed design
if {$::env(VIEW_STEP) eq "constraints"} {
  set ::clock_tree_built 1
  source $::env(SDC_FILE)
  write_sdc -no_timestamp $::env(VIEW_SDC)
  exit
}

# timing model at one corner, and the abstract
# the constraints come without their driving cells, which name the slow
# library and would count into every arc of the other corners
read_spef $::env(SPEF_FILE)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
# the model would count the clocks' source latency into every arc
set_clock_latency -source 0 [all_clocks]
write_timing_model $::env(VIEW_LIB)
if {$::env(VIEW_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
