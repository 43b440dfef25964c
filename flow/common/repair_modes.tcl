# func and shift constraints against the built tree
# the shift paths are repaired in a mode of their own, with a scene for each
# corner, because the shift constraints time paths that func leaves out (the
# crossings from clk_b into clk_smp become one clock). The first mode named
# takes over the session's own and starts empty.
set ::clock_tree_built 1
set_mode func
source $::env(BSA_SDC_FILE)
if {[info exists ::env(BSA_SHIFT_SDC_FILE)]} {
  set_mode shift
  foreach corner $::env(CORNERS) {
    define_scene shift_$corner -mode shift -liberty $::env([string toupper $corner]_LIB_FILES)
  }
  source $::env(BSA_SHIFT_SDC_FILE)
  set_mode func
}
