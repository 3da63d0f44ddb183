# Routing demand against supply at the top's cuts
#
# Reads a placed (or later) top database and, for each cut, counts the nets
# that must cross it against the tracks that can carry them. A cut is a
# straight line across the die: every net with pins on both sides crosses
# it at least once, and it can cross only where the line meets a passage
# that some routing layer of the right direction leaves open. Engines block
# M1 to M6, so a vertical line through the engines is crossed only in the
# south channel, the row channel or the collector strip, and a horizontal
# line only in the vertical channels or on M7 over the engines.
#
# For each passage and layer the supply is the number of tracks of the
# layer's grid that meet the passage and are not covered by a supply wire or
# an obstruction at the cut (spacing included), less the global router's
# reserve for that layer. The demand of the whole line is a lower bound on
# the wires that cross it. Each crossing net is also given to one part of
# the line: for a horizontal line, the part (west, middle, east) that holds
# the median x of its pins; for a vertical line, the passage nearest the
# median y of its pins. Those shares show where the router would like the
# wires to go. A horizontal line takes its parts and columns from the row of
# engines it crosses, since the upper row may stand west of the lower one.
#
# usage: CUTS_DB=3_place.odb CUTS_REPORT=cuts.txt openroad -no_init -exit scripts/route_cuts.tcl

proc fail {message} {
  puts stderr "route_cuts: $message"
  exit 1
}

foreach name {CUTS_DB CUTS_REPORT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
if {![file exists $::env(CUTS_DB)]} {
  fail "no database $::env(CUTS_DB)"
}
read_db $::env(CUTS_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "no block in $::env(CUTS_DB)"
}
set tech [[ord::get_db] getTech]
proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# the global router's reserve (flow/pipit_top/global_route.tcl)
set reserve {M2 0.20 M3 0.10 M4 0.0 M5 0.05 M6 0.0 M7 0.0}
set vertical_layers {M3 M5 M7}
set horizontal_layers {M2 M4 M6}

# engines and the rows of the floorplan
set engines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend engines [list [$inst getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
if {[llength $engines] != 8} {
  fail "expected 8 engines, found [llength $engines]"
}
set die [$block getDieArea]
set die_x [um [$die xMax]]
set die_y [um [$die yMax]]
set lower_top 1e9
set upper_bottom 1e9
set south 1e9
foreach engine $engines {
  lassign $engine name x0 y0 x1 y1
  set south [expr {min($south, $y0)}]
}
foreach engine $engines {
  lassign $engine name x0 y0 x1 y1
  if {$y0 == $south} {
    set lower_top [expr {min($lower_top, $y1)}]
  } else {
    set upper_bottom [expr {min($upper_bottom, $y0)}]
  }
}
set notch_x $die_x
set notch_y $die_y
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    set notch_x [um [$box xMin]]
    set notch_y [um [$box yMin]]
  }
}
if {$notch_x == $die_x} {
  fail "no notch blockage"
}

# engine columns of each row, sorted from the west, and the channels between
# them, the upper row's channel B up to the notch
foreach row {lower upper} {
  set columns {}
  foreach engine $engines {
    lassign $engine name x0 y0 x1 y1
    if {($y0 == $south) == ($row eq "lower") && [lsearch -exact $columns [list $x0 $x1]] < 0} {
      lappend columns [list $x0 $x1]
    }
  }
  set columns [lsort -real -index 0 $columns]
  set channels {}
  set boundaries {0.0}
  for {set i 1} {$i < [llength $columns]} {incr i} {
    set west [lindex $columns [expr {$i - 1}] 1]
    set east [lindex $columns $i 0]
    if {$east - $west > 1.0} {
      lappend channels [list $west $east]
    } else {
      lappend boundaries $west
    }
  }
  dict set row_columns $row $columns
  dict set row_channels $row $channels
  dict set row_boundaries $row $boundaries
}
set channels [dict get $row_channels lower]
set boundaries [dict get $row_boundaries lower]
if {[llength $channels] != 3 || [llength $boundaries] != 2} {
  fail "expected three channels and one back-to-back boundary in the lower row, found [llength $channels] and [expr {[llength $boundaries] - 1}]"
}
lassign $channels channel_a channel_b channel_c
set upper_channels [dict get $row_channels upper]
set upper_boundaries [dict get $row_boundaries upper]
set upper_east [lindex [dict get $row_columns upper] end 1]
if {$notch_x - $upper_east > 1.0} {
  lappend upper_channels [list $upper_east $notch_x]
}
if {[llength $upper_channels] != 2 || [llength $upper_boundaries] != 2} {
  fail "expected two channels and one back-to-back boundary in the upper row, found [llength $upper_channels] and [expr {[llength $upper_boundaries] - 1}]"
}
# The middle part ends where channel C begins, which serves the last column.
lappend boundaries [lindex $channel_c 0] $die_x
lappend upper_boundaries [lindex $channel_c 0] $die_x
set columns [dict get $row_columns lower]

# supply shapes and obstructions by layer: {x0 y0 x1 y1}
set shapes {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      dict lappend shapes [[$box getTechLayer] getName] \
        [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  dict lappend shapes [[$box getTechLayer] getName] \
    [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
foreach engine $engines {
  lassign $engine name x0 y0 x1 y1
  foreach layer {M1 M2 M3 M4 M5 M6} {
    dict lappend shapes $layer [list $x0 $y0 $x1 $y1]
  }
}

# track positions of a layer's grid within [from, to]
proc layer_tracks {layer from to} {
  set grid [$::block findTrackGrid [$::tech findLayer $layer]]
  if {$grid eq "NULL"} {
    fail "no track grid on $layer"
  }
  set vertical [expr {[[$::tech findLayer $layer] getDirection] eq "VERTICAL"}]
  set count [expr {$vertical ? [$grid getNumGridPatternsX] : [$grid getNumGridPatternsY]}]
  set tracks {}
  for {set i 0} {$i < $count} {incr i} {
    lassign [expr {$vertical ? [$grid getGridPatternX $i] : [$grid getGridPatternY $i]}] origin number step
    set origin [um $origin]
    set step [um $step]
    set first [expr {max(0, int(ceil(($from - $origin) / $step)))}]
    for {set k $first} {$k < $number && $origin + $k * $step <= $to} {incr k} {
      lappend tracks [expr {$origin + $k * $step}]
    }
  }
  return [lsort -real -unique $tracks]
}

# free tracks of a layer across [from, to] at the cut position 'at'
# (vertical layer: tracks at x in [from, to] crossing y = at)
proc free_tracks {layer from to at} {
  set spacing [um [[$::tech findLayer $layer] getSpacing]]
  set half [expr {[um [[$::tech findLayer $layer] getWidth]] / 2.0}]
  set vertical [expr {[[$::tech findLayer $layer] getDirection] eq "VERTICAL"}]
  set blocked {}
  if {[dict exists $::shapes $layer]} {
    foreach box [dict get $::shapes $layer] {
      lassign $box x0 y0 x1 y1
      if {$vertical} {
        if {$y0 <= $at && $at <= $y1} {
          lappend blocked [list [expr {$x0 - $spacing - $half}] [expr {$x1 + $spacing + $half}]]
        }
      } elseif {$x0 <= $at && $at <= $x1} {
        lappend blocked [list [expr {$y0 - $spacing - $half}] [expr {$y1 + $spacing + $half}]]
      }
    }
  }
  set free 0
  set total 0
  foreach track [layer_tracks $layer $from $to] {
    incr total
    set open 1
    foreach span $blocked {
      if {[lindex $span 0] < $track && $track < [lindex $span 1]} {
        set open 0
        break
      }
    }
    incr free $open
  }
  return [list $total $free]
}

# what a net serves, by the first engine pin it meets
proc net_kind {net} {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set pin [[$iterm getMTerm] getName]
      foreach kind {ld ul cfg scan} {
        if {[string match "${kind}_*" $pin]} {
          return $kind
        }
      }
      return other
    }
  }
  if {[$net getSigType] eq "CLOCK"} {
    return other
  }
  return top
}
set kinds {ld ul cfg scan other top}

# pins of every routed net: {name kind {{x y} ...}}
set nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set points {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend points [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  if {[llength $points] > 1} {
    lappend nets [list [$net getName] [net_kind $net] $points]
  }
}

proc median {values} {
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

# reserve-weighted supply of a layer over the intervals {{from to} ...} at 'at'
proc supply {layer intervals at} {
  set free 0
  foreach interval $intervals {
    lassign [free_tracks $layer {*}$interval $at] total open
    incr free $open
  }
  return [expr {int(floor($free * (1.0 - [dict get $::reserve $layer])))}]
}

set lines {}
proc out {text} {
  lappend ::lines $text
}
proc demand_text {counts} {
  set parts {}
  set sum 0
  foreach kind $::kinds {
    set n [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
    incr sum $n
    lappend parts [format "%4d" $n]
  }
  return [list $sum [join $parts " "]]
}

# horizontal lines: the vertical crossings
foreach row {lower upper} edges [list $boundaries $upper_boundaries] {
  dict set parts $row [list W [lindex $edges 0] [lindex $edges 1] \
                            M [lindex $edges 1] [lindex $edges 2] \
                            E [lindex $edges 2] [lindex $edges 3]]
}
set horizontal_cuts [list \
  "lower engines, foot" [expr {$south + 1.0}] \
  "lower engines, beside pins" [expr {$south + 40.0}] \
  "lower engines, above pins" [expr {$south + 120.0}] \
  "lower engines, head" [expr {$lower_top - 1.0}] \
  "upper engines, foot" [expr {$upper_bottom + 1.0}] \
  "upper engines, notch corner" [expr {$notch_y + 1.0}] \
  "upper engines, beside pins" [expr {$upper_bottom + 40.0}] \
  "upper engines, above pins" [expr {$upper_bottom + 120.0}]]

out "Horizontal cuts: nets crossing y, by the part holding the median x of their pins,"
out "against free vertical tracks after supply wires and the router's reserve."
out "Parts: W x [format %.3f [lindex $boundaries 0]]-[format %.3f [lindex $boundaries 1]] (channel A),\
 M [format %.3f [lindex $boundaries 1]]-[format %.3f [lindex $boundaries 2]] (channel B),\
 E [format %.3f [lindex $boundaries 2]]-[format %.3f [lindex $boundaries 3]] (channel C)."
lassign $upper_channels upper_a upper_b
out "Upper engines' parts: W x [format %.3f [lindex $upper_boundaries 0]]-[format %.3f [lindex $upper_boundaries 1]]\
 (channel A [format %.3f [lindex $upper_a 0]]-[format %.3f [lindex $upper_a 1]]),\
 M [format %.3f [lindex $upper_boundaries 1]]-[format %.3f [lindex $upper_boundaries 2]]\
 (channel B [format %.3f [lindex $upper_b 0]]-[format %.3f [lindex $upper_b 1]] above the notch's corner),\
 E [format %.3f [lindex $upper_boundaries 2]]-[format %.3f [lindex $upper_boundaries 3]] (strip and notch)."
out "Open tracks are outside the engines, M7 over engines is M7 inside their outlines."
out "The ratio counts both, the open ratio the open tracks alone."
out ""
out [format "%-28s %8s %-2s %6s  %-29s %5s %5s %5s %7s %6s %6s" cut y part demand "  ld   ul  cfg scan othr  top" M3 M5 M7 "M7 over" ratio open]
foreach {label at} $horizontal_cuts {
  set row [expr {$at >= $upper_bottom ? "upper" : "lower"}]
  set row_parts [dict get $parts $row]
  set counts {}
  set line_demand 0
  foreach net $nets {
    lassign $net name kind points
    set below 0
    set above 0
    set xs {}
    foreach point $points {
      lassign $point x y
      lappend xs $x
      if {$y < $at} {
        set below 1
      } else {
        set above 1
      }
    }
    if {!($below && $above)} {
      continue
    }
    incr line_demand
    set x [median $xs]
    foreach {part from to} $row_parts {
      if {$x >= $from && $x < $to} {
        dict incr counts $part,$kind
        break
      }
    }
  }
  set line_supply 0
  foreach {part from to} $row_parts {
    set open {}
    set over {}
    set cursor $from
    foreach column [dict get $row_columns $row] {
      lassign $column x0 x1
      if {$x1 <= $from || $x0 >= $to} {
        continue
      }
      # an engine of this column at this height?
      set here 0
      foreach engine $engines {
        lassign $engine name ex0 ey0 ex1 ey1
        if {$ex0 == $x0 && $ey0 <= $at && $at <= $ey1} {
          set here 1
        }
      }
      if {!$here} {
        continue
      }
      if {$x0 > $cursor} {
        lappend open [list $cursor $x0]
      }
      lappend over [list [expr {max($x0, $from)}] [expr {min($x1, $to)}]]
      set cursor [expr {min($x1, $to)}]
    }
    if {$cursor < $to} {
      lappend open [list $cursor $to]
    }
    set m3 [supply M3 $open $at]
    set m5 [supply M5 $open $at]
    set m7 [supply M7 $open $at]
    set m7_over [supply M7 $over $at]
    set part_counts {}
    foreach kind $kinds {
      if {[dict exists $counts $part,$kind]} {
        dict set part_counts $kind [dict get $counts $part,$kind]
      }
    }
    lassign [demand_text $part_counts] sum text
    set total [expr {$m3 + $m5 + $m7 + $m7_over}]
    incr line_supply $total
    set ratio [expr {$total > 0 ? [format "%.2f" [expr {double($sum) / $total}]] : "-"}]
    set open_tracks [expr {$m3 + $m5 + $m7}]
    set open_ratio [expr {$open_tracks > 0 ? [format "%.2f" [expr {double($sum) / $open_tracks}]] : "-"}]
    out [format "%-28s %8.2f %-2s %6d  %-29s %5d %5d %5d %7d %6s %6s" $label $at $part $sum $text $m3 $m5 $m7 $m7_over $ratio $open_ratio]
  }
  out [format "%-28s %8.2f %-2s %6d  %-29s %25s %6s" $label $at all $line_demand "" "supply $line_supply" \
    [format "%.2f" [expr {double($line_demand) / $line_supply}]]]
}

# vertical lines: the horizontal crossings
set vertical_cuts {}
set index 0
foreach column $columns {
  lassign $column x0 x1
  lappend vertical_cuts "column $index, middle" [expr {($x0 + $x1) / 2.0}]
  incr index
}
lappend vertical_cuts "back-to-back boundary" [expr {[lindex $boundaries 1] + 0.5}]
set vertical_cuts [lsort -stride 2 -index 1 -real $vertical_cuts]

out ""
out "Vertical cuts: nets crossing x, by the passage nearest the median y of their pins,"
out "against free horizontal tracks after supply wires and the router's reserve."
out "Passages: south channel y 0-[format %.3f $south], row channel or strip y [format %.3f $lower_top]-[format %.3f $upper_bottom]\
 west of the notch and [format %.3f $lower_top]-[format %.3f $notch_y] east of it."
out ""
out [format "%-24s %8s %-6s %6s  %-29s %5s %5s %5s %6s" cut x band demand "  ld   ul  cfg scan othr  top" M2 M4 M6 ratio]
foreach {label at} $vertical_cuts {
  set high [expr {$at < $notch_x ? $upper_bottom : $notch_y}]
  set bands [list south 0.0 $south row $lower_top $high]
  set counts {}
  set line_demand 0
  foreach net $nets {
    lassign $net name kind points
    set west 0
    set east 0
    set ys {}
    foreach point $points {
      lassign $point x y
      lappend ys $y
      if {$x < $at} {
        set west 1
      } else {
        set east 1
      }
    }
    if {!($west && $east)} {
      continue
    }
    incr line_demand
    set y [median $ys]
    set band [expr {abs($y - $south / 2.0) <= abs($y - ($lower_top + $high) / 2.0) ? "south" : "row"}]
    dict incr counts $band,$kind
  }
  set line_supply 0
  foreach {band from to} $bands {
    set m2 [supply M2 [list [list $from $to]] $at]
    set m4 [supply M4 [list [list $from $to]] $at]
    set m6 [supply M6 [list [list $from $to]] $at]
    set band_counts {}
    foreach kind $kinds {
      if {[dict exists $counts $band,$kind]} {
        dict set band_counts $kind [dict get $counts $band,$kind]
      }
    }
    lassign [demand_text $band_counts] sum text
    set total [expr {$m2 + $m4 + $m6}]
    incr line_supply $total
    out [format "%-24s %8.2f %-6s %6d  %-29s %5d %5d %5d %6s" $label $at $band $sum $text $m2 $m4 $m6 \
      [format "%.2f" [expr {double($sum) / $total}]]]
  }
  set rest_m2 [supply M2 [list [list 0 $die_y]] $at]
  set rest_m4 [supply M4 [list [list 0 $die_y]] $at]
  set rest_m6 [supply M6 [list [list 0 $die_y]] $at]
  set rest [expr {$rest_m2 + $rest_m4 + $rest_m6}]
  out [format "%-24s %8.2f %-6s %6d  %-29s %23s %6s" $label $at all $line_demand "" "supply $rest" \
    [format "%.2f" [expr {double($line_demand) / $rest}]]]
}

set report [open $::env(CUTS_REPORT) w]
puts $report "# written by scripts/route_cuts.tcl from [file tail $::env(CUTS_DB)]"
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]
