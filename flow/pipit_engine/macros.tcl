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

# memories by plane and bank
set bank_pattern {gen_bank\\?\[(\d)\\?\]\.u_([a-z0-9]+)\.}
set block_pattern {gen_bank\\?\[(\d)\\?\]\.u_decision\.gen_block\\?\[(\d)\\?\]\.u_(low|high)$}
set planes {}
set decision {}
set syndrome {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  switch [[$inst getMaster] getName] {
    fakeram_256x128 {
      if {![regexp $bank_pattern $name -> bank plane]} {
        utl::error FLW 910 "No bank and plane in the name of $name."
      }
      dict set planes $plane $bank $name
    }
    fakeregfile_64x64 {
      if {[regexp $block_pattern $name -> bank part half]} {
        dict set decision $bank $part $half $name
      } else {
        lappend syndrome $name
      }
    }
  }
}

# Mirrored pairs from the east end of a row: an MY macro and an R0 macro
# whose pin edges face a channel, pairs standing back to back. Returns the
# x of each pair's west and east macro, from the west.
proc pairs {right width channel count} {
  set found {}
  set x [snap [expr {$right - $width}] 0.432 floor]
  for {set pair 0} {$pair < $count} {incr pair} {
    set west [snap [expr {$x - $channel - $width}] 0.432 ceil]
    lappend found [list $west $x]
    set x [snap [expr {$west - $width}] 0.432 floor]
  }
  return [lreverse $found]
}

set ram_width 16.72
set ram_height 84.0
set north [snap [expr {$core_top - $ram_height}] 2.16 floor]
set south [snap $core_bottom 2.16 ceil]

# decision plane
#
# Each bank's decision plane is three blocks of a low and a high 1R1W macro,
# one pair of columns whose pins face a channel of their own, the blocks
# stacked from the north edge. The two banks stand back to back at the east
# end of the north row, where their channels open onto the band. At the
# west end, above the syndrome macros' upper row, their wires had to pass
# the row's channels and foot, and the global route overflowed there (E26a).
# Their channels are 8 um and the stamp pairs' 10 um: with 6 and 12 um the
# route overflowed at the decision channels' mouths (E26b, E26c).
set file_width 8.36
set file_height 28.0
set y [expr {$core_top + 0.001}]
set heights {}
for {set part 2} {$part >= 0} {incr part -1} {
  set y [snap [expr {$y - $file_height}] 2.16 floor]
  dict set heights $part $y
}
if {[dict get $heights 0] < $north - 1e-3} {
  utl::error FLW 915 "The decision blocks reach below the north row."
}
set decision_west $core_right
foreach bank {0 1} place [pairs $core_right $file_width 8.0 2] {
  lassign $place low_x high_x
  set decision_west [expr {min($decision_west, $low_x)}]
  for {set part 0} {$part < 3} {incr part} {
    if {![dict exists $decision $bank $part low] || ![dict exists $decision $bank $part high]} {
      utl::error FLW 916 "Expected a low and a high decision macro in block $part of bank $bank."
    }
    set y [dict get $heights $part]
    place_macro -macro_name [dict get $decision $bank $part low] -location [list $low_x $y] -orientation MY
    place_macro -macro_name [dict get $decision $bank $part high] -location [list $high_x $y] -orientation R0
  }
}

# bank pairs
#
# The two banks of a plane stand side by side at one height, the even bank
# MY and the odd bank R0, so that every bank multiplexer and every shared
# write-data net lies in their pin channel. The stamp planes, which the
# lanes read and write, run along the north edge west of the decision plane
# with their read pins toward the band. The channel planes, which the loader
# writes, run along the south edge east of the west strip, with narrower
# channels to leave the strip room for the syndrome macros.
set rows [list \
  $north $decision_west 10.0 {stamp0 stamp1} \
  $south $core_right 8.43 {hard reliability}]
set strip_right $core_right
foreach {y right channel row} $rows {
  foreach plane $row place [pairs $right $ram_width $channel [llength $row]] {
    if {![dict exists $planes $plane 0] || ![dict exists $planes $plane 1]} {
      utl::error FLW 911 "Expected an even and an odd bank macro for the $plane plane."
    }
    lassign $place west east
    place_macro -macro_name [dict get $planes $plane 0] -location [list $west $y] -orientation MY
    place_macro -macro_name [dict get $planes $plane 1] -location [list $east $y] -orientation R0
    if {$y == $south} {
      set strip_right [expr {min($strip_right, $west)}]
    }
  }
}
if {[dict size $planes] != 4} {
  utl::error FLW 914 "Expected four bank planes of single-port macros, found [dict keys $planes]."
}

# syndrome macros
#
# Two rows of two pairs in the west strip. The halves of a row group face
# each other across a channel. The rotators stand in the gap between the
# rows, so that the upper row's wiring reaches them without crossing the
# lower row. The pins keep a corridor along the west edge.
#
# The lower row stands on the south edge. With room below it, the placer
# filled that pocket with logic whose wires crossed the row on M5 to reach
# the gap and the band, and the global route overflowed at the row's foot.
set names [lsort -dictionary $syndrome]
if {[llength $names] != 8} {
  utl::error FLW 913 "Expected eight syndrome macros, found [llength $names]."
}
# The upper row stands against the north row, so that the throat below it
# is 8.9 um high. With a row's gap above it, the throat was 6.7 um and the
# route left twice the overflow there (E26d, E26e).
set upper [snap [expr {$north - $file_height}] 2.16 floor]
set lower $south

# The upper row stands west of the south row, so that the gap's wiring also
# reaches the band beside the upper row. Its channels are narrower than the
# lower row's to widen that slot, which carries most of the gap's wires to
# the band (1,156 nets in E13). With the decision plane's read port the slot
# is 6.8 um and the channels 5.2 um: at 5.2 and 6.0 um the global route left
# 50 tracks over at the hard bank's corner (E26e), at 6.8 and 5.2 none (E26j).
set upper_x [pairs [expr {$strip_right - 6.8}] $file_width 5.2 2]
set lower_x [pairs $strip_right $file_width 7.5 2]
if {[lindex $upper_x 0 0] < $core_left + 3.5} {
  utl::error FLW 912 "The west strip is too narrow for the syndrome macros."
}
foreach {low high} $names group {0 1 2 3} {
  if {$group < 2} {
    set y $upper
    set row_x $upper_x
  } else {
    set y $lower
    set row_x $lower_x
  }
  lassign [lindex $row_x [expr {$group % 2}]] west east
  place_macro -macro_name $low -location [list $west $y] -orientation MY
  place_macro -macro_name $high -location [list $east $y] -orientation R0
}

# throat
#
# The gap meets the band only between the west hard bank's top and the
# upper row's foot, 8.9 um high. The placer filled that opening to 44%,
# and the cells' own wiring took the tracks that the gap's wires to the
# band need, so E12's global route overflowed there. A soft blockage keeps
# the placer out and still lets repair buffers in.
set throat_left [expr {[lindex $upper_x end 1] + $file_width - 8.0}]
set throat_right [expr {$strip_right + 4.0}]
set throat_bottom [expr {$south + $ram_height}]
set throat [odb::dbBlockage_create $block \
  [ord::microns_to_dbu $throat_left] [ord::microns_to_dbu $throat_bottom] \
  [ord::microns_to_dbu $throat_right] [ord::microns_to_dbu $upper]]
$throat setSoft
