# a held net taken once its hold is lifted by name
source [file join [file dirname [info script]] pick.tcl]
set held ""
foreach net [$block getNets] {
  if {[$net isDoNotTouch] && ![spare_driven $net] && [load_count $net] < 8} {
    set held $net
    break
  }
}
if {$held eq ""} {
  set held [net_of [case_net 3]]
  $held setDoNotTouch 1
}
lift_dont_touch [$held getName]
spare_input [case_spare sg13g2_nor2_1] A [$held getName]
