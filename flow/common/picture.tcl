read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_def $::env(DEF_FILE)

# cell outlines and the metal4 straps only, to keep the picture small
set options {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] in {ROUTING CUT} && [$layer getName] ne "Metal4"} {
    lappend options -display_option [list Layers/[$layer getName] false]
  }
}
save_image -width 600 {*}$options \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {Misc/Instances/Pins false} \
  -display_option {Misc/Instances/Names false} \
  $::env(IMAGE)
