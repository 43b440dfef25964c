# pins of an earlier layout
# every signal pin takes the layer, place and size that it has in the DEF
# named by PIN_SOURCE_DEF, so that a new layout keeps the footprint of the
# one it replaces. A pin missing on either side stops the floorplan.
set source_def $::env(PIN_SOURCE_DEF)
set stream [open $source_def]
set text [read $stream]
close $stream

if {![regexp {\nUNITS DISTANCE MICRONS (\d+) ;} $text -> source_dbu]} {
  utl::error FLW 941 "copy pins: no units in $source_def"
}
if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> section]} {
  utl::error FLW 942 "copy pins: no pins in $source_def"
}

set pins [dict create]
foreach entry [split $section ";"] {
  if {![regexp {^\s*-\s+(\S+)\s+\+\s+NET} $entry -> name]} {
    continue
  }
  if {[regexp {\+ USE (POWER|GROUND)} $entry]} {
    continue
  }
  set shape {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)}
  set place {\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N\s*$}
  if {![regexp $shape $entry -> layer x0 y0 x1 y1] || ![regexp $place [string trimright $entry] -> kind x y]} {
    utl::error FLW 943 "copy pins: unparsed pin $name in $source_def"
  }
  set scale [expr {1.0 / $source_dbu}]
  dict set pins [string map {\\ {}} $name] [list $layer \
    [expr {($x + ($x0 + $x1) / 2.0) * $scale}] [expr {($y + ($y0 + $y1) / 2.0) * $scale}] \
    [expr {($x1 - $x0) * $scale}] [expr {($y1 - $y0) * $scale}]]
}

set placed 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {![dict exists $pins $name]} {
    utl::error FLW 944 "copy pins: $name is not a pin of $source_def"
  }
  lassign [dict get $pins $name] layer x y width height
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
  dict unset pins $name
  incr placed
}
if {[dict size $pins]} {
  utl::error FLW 945 "copy pins: [dict size $pins] pins of $source_def are missing here: [lrange [dict keys $pins] 0 4]"
}
puts "copy pins: $placed pins placed as in $source_def"
