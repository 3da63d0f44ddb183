# Clock nets detoured by the global route
#
# FastRoute's congestion iterations rip up every net that crosses an
# overflowing gcell edge and route it again by maze in a growing box. A
# clock net has no data slack, so it is never among the critical nets that
# the router keeps from detours, and where the iterations do not clear the
# overflow its guides grow to several times its length (runs/engine_route.rst,
# E29 and E30). check_clock_detours finds such nets on a route, and
# stop_on_clock_detours stops the stage on them, before repair builds on a
# skewed tree. No way of routing them again inside the global router held
# on E30's route (runs/engine_route.rst, E30).

# clock nets of the block, by name
proc clock_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" && ![$net isSpecial] && [llength [$net getITerms]] > 1} {
      lappend nets $net
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $nets]
}

# gcell pitch and origin of the global route grid, in DBU
proc gcell_grid {} {
  set grid [[ord::get_db_block] getGCellGrid]
  if {$grid eq "NULL"} {
    utl::error FLW 888 "No global route grid: the clock detour check needs a routed block."
  }
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  return [list [lindex $xs 0] [lindex $ys 0] [expr {[lindex $xs 1] - [lindex $xs 0]}] \
    [expr {[lindex $ys 1] - [lindex $ys 0]}]]
}

# gcells that a net's guides cover, on any layer, as "column,row" keys
proc guide_cells {net grid} {
  lassign $grid x0 y0 dx dy
  set cells [dict create]
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set c0 [expr {([$box xMin] - $x0) / $dx}]
    set c1 [expr {([$box xMax] - 1 - $x0) / $dx}]
    set r0 [expr {([$box yMin] - $y0) / $dy}]
    set r1 [expr {([$box yMax] - 1 - $y0) / $dy}]
    for {set c $c0} {$c <= $c1} {incr c} {
      for {set r $r0} {$r <= $r1} {incr r} {
        dict set cells "$c,$r" 1
      }
    }
  }
  return $cells
}

# rectilinear minimum spanning tree of a net's pins, in DBU
proc pin_tree_length {net} {
  set points {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set count [llength $points]
  if {$count < 2} {
    return 0
  }
  # Prim's algorithm on the Manhattan distance
  set far [expr {1 << 60}]
  set best [lrepeat $count $far]
  set done [lrepeat $count 0]
  lset best 0 0
  set total 0
  for {set step 0} {$step < $count} {incr step} {
    set pick -1
    for {set i 0} {$i < $count} {incr i} {
      if {![lindex $done $i] && ($pick < 0 || [lindex $best $i] < [lindex $best $pick])} {
        set pick $i
      }
    }
    lset done $pick 1
    incr total [lindex $best $pick]
    lassign [lindex $points $pick] px py
    for {set i 0} {$i < $count} {incr i} {
      if {[lindex $done $i]} {
        continue
      }
      lassign [lindex $points $i] x y
      set d [expr {abs($x - $px) + abs($y - $py)}]
      if {$d < [lindex $best $i]} {
        lset best $i $d
      }
    }
  }
  return $total
}

# Clock nets whose guides cover more gcells than ratio times their pin
# tree's length in gcells plus extra gcells, as {net cells allowed} lists.
# A short route covers about its tree length plus one gcell a branch.
proc check_clock_detours {ratio extra {label "route"}} {
  set grid [gcell_grid]
  set pitch [expr {max([lindex $grid 2], [lindex $grid 3])}]
  set detoured {}
  set checked 0
  set worst -1e9
  foreach net [clock_nets] {
    set cells [dict size [guide_cells $net $grid]]
    if {$cells == 0} {
      utl::error FLW 888 "Clock net [$net getName] has no guides after the $label."
    }
    incr checked
    set tree [expr {double([pin_tree_length $net]) / $pitch}]
    set allowed [expr {$ratio * $tree + $extra}]
    set worst [expr {max($worst, $cells - $allowed)}]
    if {$cells > $allowed} {
      lappend detoured [list $net $cells $allowed]
    }
  }
  utl::info FLW 886 [format "Clock detours after the %s: %d of %d clock nets cover more than %.2f times their pin tree plus %d gcells (largest excess %.1f gcells)." \
    $label [llength $detoured] $checked $ratio $extra $worst]
  foreach item [lrange [lsort -real -decreasing -index 1 $detoured] 0 19] {
    lassign $item net cells allowed
    utl::info FLW 886 [format "  %s: %d gcells against %.1f" [$net getName] $cells $allowed]
  }
  return $detoured
}

# the stage's guard on its first route: a detoured clock net stops it
proc stop_on_clock_detours {ratio extra} {
  set detoured [check_clock_detours $ratio $extra "first route"]
  if {[llength $detoured] > 0} {
    utl::error FLW 888 "[llength $detoured] clock nets are detoured on the first route."
  }
}
