# wire estimates for repair
# the platform's layer values, with the technology's via resistance (the
# platform's are a tenth of it) and the wire capacitance of each corner as
# sign-off extracts it, 12% above nominal at slow and 12% below at fast
source $::env(PLATFORM_DIR)/setRC.tcl
foreach {via ohms} {Via1 20 Via2 20 Via3 20 Via4 20 TopVia1 4 TopVia2 2.2} {
  set_layer_rc -via $via -resistance [expr {$ohms * 1e-3}]
}
foreach corner [sta::corners] {
  set scale [dict get {slow 1.12 typ 1.0 fast 0.88} [$corner name]]
  foreach {layer resistance capacitance} {
    Metal2 2.53519E-03 1.69121E-04
    Metal3 1.54329E-03 1.82832E-04
    Metal4 6.31424E-04 1.66454E-04
    Metal5 6.84051E-04 8.57431E-05
  } {
    set_layer_rc -corner [$corner name] -layer $layer -resistance $resistance \
      -capacitance [expr {$capacitance * $scale}]
  }
  set_wire_rc -corner [$corner name] -signal -resistance 2.07259E-03 -capacitance [expr {1.73072E-04 * $scale}]
  set_wire_rc -corner [$corner name] -clock -resistance 2.48603E-03 -capacitance [expr {1.44812E-04 * $scale}]
}
