# Cells that lie over an engine or in the notch have no row under them, and
# the legalizer carries them too far or gives up. Move each to the nearest
# point of a row. The placer leaves some there, and repair puts its buffers on
# the Steiner points of wires that cross the engines.
set block [ord::get_db_block]
set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# A point between two engines of one row is in a vertical channel.
proc in_channel {x y blocked} {
  set west 0
  set east 0
  foreach area $blocked {
    lassign $area x0 y0 x1 y1
    if {$y < $y0 || $y > $y1} {
      continue
    }
    if {$x >= $x0 && $x <= $x1} {
      return 0
    }
    if {$x > $x1} {
      set west 1
    } else {
      set east 1
    }
  }
  return [expr {$west && $east}]
}

proc over_block {x y blocked} {
  foreach area $blocked {
    lassign $area x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

# A cell whose other pins all lie in the south channel, the row channel or
# the strip (or over engines themselves) goes straight up or down, so that
# its wires cross the engines on M7. Carried sideways into a vertical
# channel, T36's repeaters between the collector and the dispatcher made
# each such wire run across an engine on the layers the engine blocks.
proc passage_only {inst blocked} {
  set found 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} {
        continue
      }
      lassign [$other getAvgXY] located x y
      if {[over_block $x $y $blocked]} {
        continue
      }
      if {[in_channel $x $y $blocked]} {
        return 0
      }
      set found 1
    }
  }
  return $found
}

# A cell over an engine goes straight up or down when its other pins lie in
# the channels on both sides of it, and never sideways into the channel away
# from those on one side. Carried sideways across the engine, it leaves a
# wire over the engine on the layers that the engine blocks: T50's repeater
# of a scan wire went from over engine 6 into channel B while the next one
# stood in channel C, and that one wire left 247 tracks over.
proc channel_sides {inst blocked} {
  lassign [$inst getLocation] x y
  set engine ""
  foreach area $blocked {
    lassign $area x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set engine $area
      break
    }
  }
  if {$engine eq ""} {
    return {}
  }
  lassign $engine x0 y0 x1 y1
  set sides {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} {
        continue
      }
      lassign [$other getAvgXY] located px py
      if {$py < $y0 || $py > $y1 || ![in_channel $px $py $blocked]} {
        continue
      }
      if {$px <= $x0 && "west" ni $sides} {
        lappend sides west
      } elseif {$px >= $x1 && "east" ni $sides} {
        lappend sides east
      }
    }
  }
  return [list $sides $engine]
}

# A cell over an engine that goes straight up or down ends on the side that
# holds more of its other pins, counted over nets of up to 16 pins once all
# cells have left the engines, in sweeps until no cell changes side. Taken
# each to the nearer side, T68's outstanding count in the collector was
# split between the south and the row channel, and its path crossed engine 2
# three times (-310.3 ps at SS in sign-off). A vote before the neighbours
# had moved, and one that moved every group of connected cells over an
# engine together, still split such paths (T69's first placements, -309.2
# and -347.8 ps at placement).
proc side_vote {inst engine} {
  lassign $engine x0 y0 x1 y1
  set vote 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 16} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} {
        continue
      }
      lassign [$other getAvgXY] located px py
      if {$py >= $y1} {
        incr vote
      } elseif {$py <= $y0} {
        incr vote -1
      }
    }
  }
  return $vote
}

# nearest place at x on a row wholly above (side 1) or below (side -1) the
# engine
proc vertical_spot {x y width height engine side rows} {
  lassign $engine ex0 ey0 ex1 ey1
  set best ""
  set best_distance 1e18
  foreach row $rows {
    lassign $row x0 y0 x1 y1
    if {$x < $x0 || $x + $width > $x1 || ($side > 0 && $y0 < $ey1) || ($side < 0 && $y1 > $ey0)} {
      continue
    }
    set ny [expr {min(max($y, $y0), $y1 - $height)}]
    if {abs($ny - $y) < $best_distance} {
      set best_distance [expr {abs($ny - $y)}]
      set best [list $x $ny]
    }
  }
  return $best
}

proc move_onto_row {inst blocked rows} {
  set box [$inst getBBox]
  set x [$box xMin]
  set y [$box yMin]
  set width [$box getDX]
  set height [$box getDY]
  lassign [channel_sides $inst $blocked] sides engine
  set vertical [expr {[passage_only $inst $blocked] || [llength $sides] == 2}]
  set best ""
  set best_distance 1e18
  set best_row {}
  foreach row $rows {
    lassign $row x0 y0 x1 y1
    if {$vertical && ($x < $x0 || $x + $width > $x1)} {
      continue
    }
    if {[llength $sides] == 1 && $y0 < [lindex $engine 3] && $y1 > [lindex $engine 1]} {
      if {($sides eq "east" && $x1 <= [lindex $engine 0]) || ($sides eq "west" && $x0 >= [lindex $engine 2])} {
        continue
      }
    }
    set nx [expr {min(max($x, $x0), $x1 - $width)}]
    set ny [expr {min(max($y, $y0), $y1 - $height)}]
    set distance [expr {abs($nx - $x) + abs($ny - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $nx $ny]
      set best_row $row
    }
  }
  if {$best ne ""} {
    $inst setLocation {*}$best
    incr ::onto_rows_moved
    incr ::onto_rows_straight $vertical
    if {$engine ne "" && [lindex $best 0] == $x} {
      lappend ::onto_rows_vertical [list $inst $engine $x $y $width $height]
    }
  }
}

set inside_cells {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x [$box xMin]
  set y [$box yMin]
  set width [$box getDX]
  set height [$box getDY]
  foreach area $blocked {
    lassign $area x0 y0 x1 y1
    if {$x < $x1 && $x + $width > $x0 && $y < $y1 && $y + $height > $y0} {
      lappend inside_cells $inst
      break
    }
  }
}
set ::onto_rows_moved 0
set ::onto_rows_straight 0
set ::onto_rows_vertical {}
foreach inst $inside_cells {
  move_onto_row $inst $blocked $rows
}
set sided 0
for {set sweep 0} {$sweep < 8} {incr sweep} {
  set flipped 0
  foreach entry $::onto_rows_vertical {
    lassign $entry inst engine x y width height
    set vote [side_vote $inst $engine]
    set above [expr {[lindex [$inst getLocation] 1] >= [lindex $engine 3]}]
    if {($vote > 0 && !$above) || ($vote < 0 && $above)} {
      set spot [vertical_spot $x $y $width $height $engine [expr {$vote > 0 ? 1 : -1}] $rows]
      if {$spot ne ""} {
        $inst setLocation {*}$spot
        incr flipped
      }
    }
  }
  incr sided $flipped
  if {!$flipped} {
    break
  }
}
set moved $::onto_rows_moved
set straight $::onto_rows_straight
utl::info FLW 930 "Moved $moved cells from the notch and the engines onto rows, $straight of them straight up or down, $sided moves to the other side in [expr {$sweep + 1}] sweeps."

# A repeater in one vertical channel whose wire leads to a pin in another,
# with an engine between them at both heights, goes straight down or up
# into the nearest horizontal channel. Left in its channel, its wire can
# only cross the engine on the layers that the engine blocks, and the global
# router took such wires across it rather than round it: T55's clock
# repeater in channel B feeding a leaf buffer in channel C left 247 tracks
# over engine 6, and T54's detailed route put its shorts where such wires
# ran.
proc engine_between {x y px py blocked} {
  foreach area $blocked {
    lassign $area x0 y0 x1 y1
    if {$x0 >= min($x, $px) && $x1 <= max($x, $px) && $y0 <= min($y, $py) && $y1 >= max($y, $py)} {
      return $area
    }
  }
  return ""
}

# nearest point at x on a row that does not share the engine's heights
proc row_beside {x y master engine rows} {
  lassign $engine x0 y0 x1 y1
  set width [$master getWidth]
  set height [$master getHeight]
  set best ""
  set best_distance 1e18
  foreach row $rows {
    lassign $row rx0 ry0 rx1 ry1
    if {$x < $rx0 || $x + $width > $rx1 || ($ry0 < $y1 && $ry1 > $y0)} {
      continue
    }
    set ny [expr {min(max($y, $ry0), $ry1 - $height)}]
    if {abs($ny - $y) < $best_distance} {
      set best_distance [expr {abs($ny - $y)}]
      set best [list $x $ny]
    }
  }
  return $best
}

set lifted 0
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [$inst getPlacementStatus] eq "FIRM"
      || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
      || [regexp {^(clkbuf|delaybuf|engine_clock|clock_tap|register_clock)} [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {![in_channel $x $y $blocked]} {
    continue
  }
  set engine ""
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} {
        continue
      }
      lassign [$other getAvgXY] located px py
      if {[in_channel $px $py $blocked]} {
        set engine [engine_between $x $y $px $py $blocked]
        if {$engine ne ""} {
          break
        }
      }
    }
    if {$engine ne ""} {
      break
    }
  }
  if {$engine eq ""} {
    continue
  }
  set best [row_beside $x $y [$inst getMaster] $engine $rows]
  if {$best ne ""} {
    $inst setLocation {*}$best
    incr lifted
  }
}
utl::info FLW 936 "Moved $lifted repeaters from a vertical channel into a horizontal one, since their wires led across an engine to another vertical channel."
