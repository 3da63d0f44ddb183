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

# notch
lassign [notch_box $block] notch_x notch_y die_x die_y
set dbu_box [lmap value [list $notch_x $notch_y $die_x $die_y] {ord::microns_to_dbu $value}]
odb::dbBlockage_create $block {*}$dbu_box
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  odb::dbObstruction_create $block [[[ord::get_db] getTech] findLayer $layer] {*}$dbu_box
}

# Rows that reach into the notch are cut at its west edge.
set site_width [ord::microns_to_dbu 0.054]
set notch_left [lindex $dbu_box 0]
set notch_bottom [lindex $dbu_box 1]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $notch_bottom || [$box xMax] <= $notch_left} {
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
