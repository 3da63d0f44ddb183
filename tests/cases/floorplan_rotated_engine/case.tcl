# An engine turned by 180 degrees, which the engine's own floorplan forbids.
set inst [$block findInst {gen_engine\[3\].u_engine}]
$inst setPlacementStatus PLACED
$inst setOrient R180
