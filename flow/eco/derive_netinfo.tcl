read_db $::env(START_ODB)
set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(NETINFO) w]

# cell places, in micrometres at the cell's centre and at its placed
# location, the lower left corner from which the spare check measures
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $scale}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $scale}]
  lassign [$inst getLocation] corner_x corner_y
  puts $out [list cell [$inst getName] [[$inst getMaster] getName] [format %.2f $x] [format %.2f $y] \
    [format %.3f [expr {$corner_x / $scale}]] [format %.3f [expr {$corner_y / $scale}]]]
}

# nets that an edit must not take as they are
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    puts $out [list dont_touch [$net getName]]
  }
  if {[$net getSigType] in {CLOCK POWER GROUND}} {
    puts $out [list [string tolower [$net getSigType]] [$net getName]]
  }
}
close $out
