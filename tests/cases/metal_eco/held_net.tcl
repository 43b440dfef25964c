# a spare input onto a net held with dont_touch, such as a clock pin's net
foreach net [$block getNets] {
  if {[$net isDoNotTouch] && ![spare_driven $net]} {
    spare_input spare_config_nor2_1_2 A [$net getName]
    break
  }
}
