# collector bit slices
#
# The collector's data path is one beat wide at every stage: the three
# channel registers, the merge register, the eight queue entries and the
# output register. Left to the placer, the queue spread 70 um down channel B
# (T22: entries from y = 152 um) and the channel registers stood at the
# heads of the lower channels, so that each lower pair's unload bus had to
# climb its channel beside the upper pair's load bus. The plan puts the
# collector in the strip between the east engines and the notch, next to
# the out_ pins. With the channel registers there as well, a lower pair's
# bus can reach them up its own channel or along the south channel and up
# channel C at the same length, and the global router takes the free one.
#
# Each beat bit gets one slice: its flops stacked in one column of rows,
# channel registers at the foot and the output register at the head. The
# slices fill the strip from its west end, next to the out_ pins, in bands of
# four, bit after bit. The flops are held through global placement, so that
# the gates between them follow, and released before legalization
# (global_place.tcl).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the strip: above the engines under the notch, below the notch's blockage
set notch ""
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set notch [$blockage getBBox]
  }
}
if {$notch eq ""} {
  utl::error FLW 950 "No notch blockage found for the collector strip."
}
set strip_bottom 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$box xMax] > [$notch xMin] && [$box yMax] <= [$notch yMin] && [$box yMax] > $strip_bottom} {
      set strip_bottom [$box yMax]
    }
  }
}
set strip_top [$notch yMin]
set strip_west [$notch xMin]
set strip_east [$notch xMax]

set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

# stage order inside a slice, foot to head
#
# Channel 0's unload register is not in the slices: it stands at the head
# of channel A (port_registers.tcl).
set stages {}
for {set channel 1} {$channel < 3} {incr channel} {
  lappend stages "gen_channel\\\[$channel\\\].u_beat"
}
lappend stages u_merge
for {set entry 0} {$entry < 8} {incr entry} {
  lappend stages "gen_entry\\\[$entry\\\].u_entry"
}
lappend stages u_out

array unset slice
set bits 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  if {![regexp {^u_collector\.(.*)\.q\\\[([0-9]+)\\\]} $name -> stage bit]} {
    continue
  }
  set level [lsearch -exact $stages $stage]
  if {$level < 0} {
    continue
  }
  set slice($bit,$level) $inst
  set bits [expr {max($bits, $bit + 1)}]
}
if {$bits == 0} {
  utl::error FLW 951 "No collector slice flops found."
}

set bands 4
set band_rows [expr {($strip_top - $strip_bottom) / $row_height / $bands}]
if {$band_rows < [llength $stages]} {
  utl::error FLW 952 "The strip has $band_rows rows a band, fewer than the [llength $stages] stages of a slice."
}
set columns [expr {($bits + $bands - 1) / $bands}]
# Four um between columns leaves room beside each stack for its gates.
set pitch [expr {int(4.0 * $dbu / $site_width) * $site_width}]
set first_column [expr {(($strip_west + $site_width - 1) / $site_width + 1) * $site_width}]
if {$first_column + $columns * $pitch > $strip_east} {
  utl::error FLW 953 "$columns slice columns do not fit in the strip."
}

set held 0
for {set bit 0} {$bit < $bits} {incr bit} {
  set x [expr {$first_column + ($bit / $bands) * $pitch}]
  set band [expr {$bit % $bands}]
  set base [expr {$strip_bottom + $band * $band_rows * $row_height}]
  for {set level 0} {$level < [llength $stages]} {incr level} {
    if {![info exists slice($bit,$level)]} {
      continue
    }
    set inst $slice($bit,$level)
    $inst setLocation $x [expr {$base + $level * $row_height}]
    $inst setPlacementStatus FIRM
    incr held
  }
}
utl::info FLW 943 "Held $held collector flops in $bits slices in the strip, x [format %.1f [expr {double($first_column) / $dbu}]] to [format %.1f [expr {double($first_column + $columns * $pitch) / $dbu}]] um."
