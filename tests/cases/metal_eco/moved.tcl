# a spare moved by one site, which only the route step's comparison sees
set inst [inst_of spare_config_inv_1_0]
$inst setDoNotTouch 0
$inst setPlacementStatus PLACED
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + 480}] $y
$inst setPlacementStatus FIRM
$inst setDoNotTouch 1
