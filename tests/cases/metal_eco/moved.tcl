# a spare moved by one site, which only the route step's comparison sees
source [file join [file dirname [info script]] pick.tcl]
set inst [inst_of [case_spare sg13g2_inv_1]]
$inst setDoNotTouch 0
$inst setPlacementStatus PLACED
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + 480}] $y
$inst setPlacementStatus FIRM
$inst setDoNotTouch 1
