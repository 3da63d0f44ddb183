source $::env(PIPIT_ROOT)/flow/pipit_top/outline.tcl

set block [ord::get_db_block]
set engine [[ord::get_db] findMaster pipit_engine]
set engine_width [ord::dbu_to_microns [$engine getWidth]]
set engine_height [ord::dbu_to_microns [$engine getHeight]]
set width [ord::dbu_to_microns [[$block getDieArea] dx]]
set channel [expr {($width - 5 * $engine_width) / 3}]
set south 10.8
set row_channel 10.8

# engines
#
# Columns from the west, each with its orientation and the channel east of
# it: the first two and the third and fourth face shared channels, the
# second and third stand back to back, and the fifth faces the back of the
# fourth across the last channel. A mirrored engine keeps its pins on tracks
# because its width and height are multiples of the 0.432 by 2.16 um grid.
set columns {
  {MY {0 1} 1}
  {R0 {2 3} 0}
  {MY {4 5} 1}
  {R0 {6} 1}
  {R0 {7} 0}
}
#
# The upper engines east of the first column move west by the row shift
# (outline.tcl), which narrows upper A and widens upper B.
set x 0.0
set column_index 0
foreach column $columns {
  lassign $column orientation engines gap
  set y $south
  set row 0
  foreach index $engines {
    set engine_x [expr {$row == 1 && $column_index > 0 ? $x - $::upper_row_shift : $x}]
    place_macro -macro_name "gen_engine\\\[$index\\\].u_engine" -location [list $engine_x $y] -orientation $orientation
    set y [expr {$y + $engine_height + $row_channel}]
    incr row
  }
  incr column_index
  set x [expr {$x + $engine_width + $gap * $channel}]
}

# the engines' back margins
#
# The engine's abstract leaves its 2.16 um core margin on the edge away from
# its pins free on every layer, so two engines back to back leave a strip of
# 4.32 um, and the die's west and east edges one of 2.16 um, that reach from
# the south channel to the row channel or the die's north edge. The router
# took vertical wires there on M3: three 213 um runs on T68's worst setup
# path cost 0.23 to 0.34 ns each at SS, about twice the delay of M5 at its
# resistance, and scan wires ran up to 418 um on M3 there. M2 and M3 are
# obstructed over these strips, and M5 and M7 carry such wires.
set tech [[ord::get_db] getTech]
set engine_obs_x ""
foreach obs [$engine getObstructions] {
  if {[[$obs getTechLayer] getName] eq "M3"} {
    set engine_obs_x [expr {$engine_obs_x eq "" ? [$obs xMax] : max($engine_obs_x, [$obs xMax])}]
  }
}
if {$engine_obs_x eq ""} {
  utl::error FLW 926 "The engine's abstract has no M3 obstruction."
}
set back_strips 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $engine} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set strip [list [expr {[$box xMin] + $engine_obs_x}] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    set strip [list [$box xMin] [$box yMin] [expr {[$box xMax] - $engine_obs_x}] [$box yMax]]
  }
  foreach layer {M2 M3} {
    odb::dbObstruction_create $block [$tech findLayer $layer] {*}$strip
  }
  incr back_strips
}
utl::info FLW 927 "Obstructed M2 and M3 over $back_strips engines' back margins."

# notch
lassign [notch_box $block] notch_x notch_y die_x die_y
set dbu_box [lmap value [list $notch_x $notch_y $die_x $die_y] {ord::microns_to_dbu $value}]
odb::dbBlockage_create $block {*}$dbu_box
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  odb::dbObstruction_create $block [[[ord::get_db] getTech] findLayer $layer] {*}$dbu_box
}

# Rows that reach into the notch end four sites (0.216 um) short of its
# west edge. Cut at the edge, the cells there took M2 wires whose ends stood
# 0.013 um from the notch's obstruction, seven of the 15 violations left
# after T68's detailed route.
#
# The row whose top is the die's north edge goes: its VDD rail on that edge
# had no via to the grid, and the flow's drop analysis stopped on it
# (PSM-0069, T68's final report). Only end caps and fillers stood on it.
# The row whose top is the notch's south edge ends short of the notch too:
# its VDD rail there lay on the obstruction's edge, where the straps stop,
# and sign-off read 11.54% of drop on it at (566.0, 242.46) um (T69).
set site_width [ord::microns_to_dbu 0.054]
set notch_left [expr {[lindex $dbu_box 0] - 4 * $site_width}]
set notch_bottom [lindex $dbu_box 1]
set die_top [[$block getDieArea] yMax]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] >= $die_top} {
    odb::dbRow_destroy $row
    continue
  }
  if {[$box yMax] < $notch_bottom || [$box xMax] <= $notch_left} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set orientation [$row getOrient]
  lassign [$row getOrigin] row_x row_y
  set sites [expr {($notch_left - $row_x) / $site_width}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $row_x $row_y $orientation HORIZONTAL $sites $site_width
  }
}
