# a spare flop's Q already drives the next scan flop
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1" && [is_spare $inst]} {
    lappend flops [$inst getName]
  }
}
spare_output [lindex [lsort $flops] 0] Q case_not_open
