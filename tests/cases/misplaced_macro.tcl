# A floorplan that check_floorplan must refuse: T0 turned to face the west edge, T1 off the M4 tracks

read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]

set t0 [$block findInst T0.macro]
$t0 setPlacementStatus PLACED
$t0 setOrient R0
$t0 setPlacementStatus FIRM

set t1 [$block findInst T1.macro]
lassign [$t1 getLocation] x y
$t1 setPlacementStatus PLACED
$t1 setLocation $x [expr {$y - 12}]
$t1 setPlacementStatus FIRM

write_db $::env(FLOW_OUTPUT)
