# The placer leaves some cells inside the notch and over the engines, where
# its density has no slope to push them out, and the legalizer then fails or
# carries them far. Move each such cell to the nearest point of a row first.
set block [ord::get_db_block]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set moved 0
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x [$box xMin]
  set y [$box yMin]
  set width [$box getDX]
  set height [$box getDY]
  set best ""
  set best_distance 1e18
  foreach row $rows {
    lassign $row x0 y0 x1 y1
    set nx [expr {min(max($x, $x0), $x1 - $width)}]
    set ny [expr {min(max($y, $y0), $y1 - $height)}]
    set distance [expr {abs($nx - $x) + max(abs($ny - $y) - $height, 0)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $nx $ny]
    }
    if {$distance == 0} {
      break
    }
  }
  if {$best_distance > 0 && $best ne ""} {
    $inst setLocation {*}$best
    incr moved
  }
}
utl::info FLW 930 "Moved $moved cells from the notch and the engines onto rows."
