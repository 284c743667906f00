# A deliberately bad top for the floorplan check: port 1 moved 1 um east, so
# that one channel is 30.76 um, port 3 turned back to R0, and gmii0_tx_en moved
# 20 um away from its partition's pin.
read_db $::env(FLOORPLAN_GOOD)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set port1 [$block findInst u_port1]
lassign [$port1 getLocation] x y
$port1 setPlacementStatus PLACED
$port1 setLocation [expr {$x + $dbu}] $y
$port1 setPlacementStatus LOCKED

set port3 [$block findInst u_port3]
set box [$port3 getBBox]
$port3 setPlacementStatus PLACED
$port3 setOrient R0
$port3 setLocation [$box xMin] [$box yMin]
$port3 setPlacementStatus LOCKED

set bterm [$block findBTerm gmii0_tx_en]
set bpin [lindex [$bterm getBPins] 0]
set pin_box [$bpin getBBox]
set layer [[lindex [$bpin getBoxes] 0] getTechLayer]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer [expr {[$pin_box xMin] + 20 * $dbu}] [$pin_box yMin] \
  [expr {[$pin_box xMax] + 20 * $dbu}] [$pin_box yMax]
$bpin setPlacementStatus PLACED

write_db $::env(FLOORPLAN_BAD)
