# Engines 3 and 5 3.888 um west of the lower engines of their columns, a
# further 2.160 um past the row shift, so upper B is 12.852 um wide.
foreach {index below} {3 2 5 4} {
  set inst [$block findInst "gen_engine\\\[$index\\\].u_engine"]
  set x [lindex [[$block findInst "gen_engine\\\[$below\\\].u_engine"] getLocation] 0]
  set y [lindex [$inst getLocation] 1]
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x - [ord::microns_to_dbu 3.888]}] $y
  $inst setPlacementStatus $status
}
