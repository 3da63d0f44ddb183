# A bank macro turned by 90 degrees puts its pins on a horizontal edge.
set inst [$block findInst {u_banks.gen_bank\[0\].u_hard.u_ram}]
$inst setPlacementStatus PLACED
$inst setOrient R90
