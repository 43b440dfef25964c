# shift on the kit's cell Liberty
# the flat check times cells with the kit's copy (revision 0.1.4), whose clock
# gates and inverters are up to 9 % slower than the platform's. A chain input
# is timed from the clk_scan pin, so its hold loses all that the capture
# clock gains, and shift gets a scene on the kit's copy at each corner.
# A library read for a scene gives its delays to the other scenes of that
# corner too, so the kit's copies are read into a mode without constraints.
set kit [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_stdcell lib]
foreach corner {slow fast} {
  set name [string toupper $corner]
  set libraries [expr {[info exists ::env(${name}_LIB_FILES)] ? $::env(${name}_LIB_FILES) : $::env(ECO_LIBS_$name)}]
  set_mode kit_liberty
  define_scene kit_$corner -mode kit_liberty -liberty $libraries
  set files {}
  foreach file $libraries {
    if {[string match sg13g2_stdcell_* [file tail $file]]} {
      set file [file join $kit [file tail $file]]
      if {![file exists $file]} {
        error "shift kit scenes: no $file"
      }
      read_liberty -corner kit_$corner $file
    }
    lappend files $file
  }
  set_mode shift
  define_scene shift_kit_$corner -mode shift -liberty $files
}
set_mode func
