set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

# Positions are kept on a 0.432 um grid in x (sites and M5 tracks) and a
# 2.16 um grid in y (rows and M4 tracks), so that the macro pins sit on tracks.
proc snap {value step direction} {
  set units [expr {$value / $step}]
  if {abs($units - round($units)) > 1e-6} {
    set units [tcl::mathfunc::$direction $units]
  }
  return [format %.3f [expr {$step * round($units)}]]
}

# memories by bank, in name order
set bank_pattern {gen_bank\\?\[(\d)}
set banks {even {} odd {}}
set syndrome {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  switch [[$inst getMaster] getName] {
    fakeram_256x128 {
      if {![regexp $bank_pattern $name -> parity]} {
        utl::error FLW 910 "No bank parity in the name of $name."
      }
      dict lappend banks [expr {$parity % 2 ? "odd" : "even"}] $name
    }
    fakeregfile_64x64 {
      lappend syndrome $name
    }
  }
}

# bank rows
#
# From the west: one macro facing the west strip, then two back-to-back
# pairs whose pin edges face a shared channel. The even bank runs along the
# north edge and the odd bank along the south edge.
set ram_width 16.72
set ram_height 84.0
set channel 12.0
set row_x [list]
set x [snap [expr {$core_right - $ram_width}] 0.432 floor]
foreach orientation {R0 MY R0 MY R0} gap [list $channel 0 $channel 0 0] {
  lappend row_x [list $x $orientation]
  set x [snap [expr {$x - $ram_width - $gap}] 0.432 [expr {$gap > 0 ? "ceil" : "floor"}]]
}
set row_x [lreverse $row_x]
set strip_right [lindex $row_x 0 0]

set south [snap $core_bottom 2.16 ceil]
set north [snap [expr {$core_top - $ram_height}] 2.16 floor]
foreach {parity y} [list odd $south even $north] {
  set names [lsort -dictionary [dict get $banks $parity]]
  if {[llength $names] != 5} {
    utl::error FLW 911 "Expected five $parity bank macros, found [llength $names]."
  }
  foreach name $names place $row_x {
    lassign $place x orientation
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  }
}

# syndrome macros
#
# Two back-to-back columns of four in the west strip, above the stream pins
# and the loader. The east column faces the west bank macros across a shared
# channel, the west column faces the west edge.
set file_width 8.36
set file_height 28.0
set file_channel 8.0
set east_column [snap [expr {$strip_right - $file_channel - $file_width}] 0.432 floor]
set west_column [snap [expr {$east_column - $file_width}] 0.432 floor]
if {$west_column < $core_left + 4.0} {
  utl::error FLW 912 "The west strip is too narrow for the syndrome macros."
}
set names [lsort -dictionary $syndrome]
if {[llength $names] != 8} {
  utl::error FLW 913 "Expected eight syndrome macros, found [llength $names]."
}
set stack_bottom [expr {$core_top - 4 * $file_height - 3 * 2.16 - 2.0}]
foreach name $names index {0 1 2 3 4 5 6 7} {
  set column [expr {$index / 4}]
  set y [snap [expr {$stack_bottom + ($index % 4) * ($file_height + 2.16)}] 2.16 ceil]
  set x [expr {$column ? $east_column : $west_column}]
  set orientation [expr {$column ? "MY" : "R0"}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}

