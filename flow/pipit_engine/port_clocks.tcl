# clock arrivals at the engine's port registers
#
# Sign-off holds every register on a port path within 5% of the period
# (62.5 ps) of the mean clock arrival, at every corner. The mean is the one
# that the port budgets count from: mean_clock_arrival of the sign-off
# command's SDC helper, over every register of the clock, each register's
# latency taken midway between its early and late arrival. The latencies
# here are the helper's own (::clock_arrival::latencies, which
# mean_clock_arrival averages), so that the groups are measured as the mean
# is.
#
# A group is the port registers of one clock driver (a leaf buffer, or a
# clock gate that drives registers itself).

# clock pins of the registers that an input port reaches or that reach an
# output port
proc port_register_clock_pins {} {
  set cells [dict create]
  foreach path [find_timing_paths -from [all_inputs] -path_delay max -group_path_count 100000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set cell [get_cells -quiet -of_objects [get_property $path endpoint]]
    if {$cell ne ""} {
      dict set cells [get_full_name $cell] 1
    }
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
                  -endpoint_path_count 100000] {
    set cell [get_cells -quiet -of_objects [get_property $path startpoint]]
    if {$cell ne ""} {
      dict set cells [get_full_name $cell] 1
    }
  }
  set names [dict keys $cells]
  if {[llength $names] == 0} {
    error "port_register_clock_pins: no register on a port path"
  }
  return $names
}

# {mean {driver {{register latency} ...}}} at CORNER in ps, for the port
# registers NAMES; the mean is over every register of the clock
proc port_clock_groups {clock corner names} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict exists $means $corner]} {
    error "port_clock_groups: no mean arrival of $clock at corner $corner (an ideal clock?)"
  }
  set scale 1e12
  set mean [expr {[dict get $means $corner] * $scale}]
  set latency [dict create]
  dict for {pin corners} $pins {
    dict set latency [get_full_name [get_cells -of_objects $pin]] [expr {[dict get $corners $corner] * $scale}]
  }
  set groups [dict create]
  foreach register $names {
    if {![dict exists $latency $register]} {
      continue
    }
    set pin [get_pins $register/CLK]
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    dict lappend groups [get_full_name [lindex $driver 0]] [list $register [dict get $latency $register]]
  }
  return [list $mean $groups]
}

# the spread as a reading: registers and group means against the mean, and
# the groups beyond LIMIT with their drivers
proc report_port_clocks {clock corner names label {limit 62.5}} {
  lassign [port_clock_groups $clock $corner $names] mean groups
  set count 0
  set low 1e9
  set high -1e9
  set over 0
  set rows {}
  dict for {driver members} $groups {
    set sum 0.0
    set group_over 0
    foreach member $members {
      set offset [expr {[lindex $member 1] - $mean}]
      set low [expr {min($low, $offset)}]
      set high [expr {max($high, $offset)}]
      set sum [expr {$sum + $offset}]
      if {abs($offset) > $limit} {
        incr over
        incr group_over
      }
      incr count
    }
    lappend rows [list [expr {$sum / [llength $members]}] $driver [llength $members] $group_over]
  }
  utl::info FLW 880 [format "Port registers %s at %s: %d in %d groups, mean arrival %.1f ps, registers %+.1f to %+.1f ps from it, %d beyond %.1f ps." \
    $label $corner $count [dict size $groups] $mean $low $high $over $limit]
  foreach row [lsort -real -index 0 $rows] {
    lassign $row offset driver size group_over
    if {$group_over} {
      utl::info FLW 881 [format "  group %+.1f ps, %d registers, %d beyond: %s" $offset $size $group_over $driver]
    }
  }
  return [list $mean $low $high $over]
}

# delay cells ahead of the drivers of early groups
#
# Every scan flop is on a port path (scan_en reaches it), so the check
# spans the whole tree. At E28's tree stage the free-running tree's leaves
# (clk_regs, 460 flops in 44 groups) came 18 to 83 ps before the mean at
# SS and the gated trees' leaves up to 71 ps after it. A group whose mean
# lies more than WIDTH before the mean takes a chain of delay cells at its
# driver's clock input (A, or CLK of a clock gate), each the largest whose
# nominal delay at the slow corner leaves the group no more than the
# tolerance past TARGET before the mean. The chain delays every register of
# that driver. Nothing here makes a late group earlier. Returns the number
# of cells.
proc delay_early_port_groups {clock corner names width target tolerance delay_cells nominals prefix} {
  lassign [port_clock_groups $clock $corner $names] mean groups
  set cells 0
  set delayed 0
  set index 0
  dict for {driver members} $groups {
    set sum 0.0
    foreach member $members {
      set sum [expr {$sum + [lindex $member 1]}]
    }
    set offset [expr {$sum / [llength $members] - $mean}]
    if {$offset >= -$width} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $driver]]]
    set input_term [$inst findITerm A]
    if {$input_term eq "NULL"} {
      set input_term [$inst findITerm CLK]
    }
    if {$input_term eq "NULL" || [$input_term getNet] eq "NULL"} {
      utl::warn FLW 882 "Port register group of $driver has no clock input to delay."
      continue
    }
    lassign [delay_chain $input_term [expr {-$target - $offset}] $tolerance $delay_cells $nominals $prefix $index] \
      index added
    incr cells $added
    if {$added} {
      incr delayed
    }
  }
  utl::info FLW 883 [format "Port register groups %d around %.1f ps at %s: %d more than %.0f ps early took %d delay cells." \
    [dict size $groups] $mean $corner $delayed $width $cells]
  return $cells
}

# late gated trees one level earlier
#
# The gated trees are the late side: at E28's tree stage the pipeline's
# stage3 leaves came 62 to 66 ps after the mean at SS once the early groups
# were delayed. A clock gate whose port registers' mean lies more than WIDTH
# after the mean takes its clock from the input net of the buffer that
# drives it, which skips one stage of the tree above it. A move that leaves
# more port registers beyond LIMIT is taken back. Moving single late
# drivers up instead (a split leaf's copy, the clock net repair's wire
# buffers) hung their long wires on the net above and delayed its other
# leaves: the registers beyond the limit went from 3 to 58. Returns the
# moves kept.
proc gate_of {inst} {
  for {set depth 0} {$depth < 30} {incr depth} {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return $inst
    }
    if {![regexp {^(BUF|HB)} $master]} {
      return "NULL"
    }
    set source [[[$inst findITerm A] getNet] getFirstOutput]
    if {$source eq "NULL"} {
      return "NULL"
    }
    set inst [$source getInst]
  }
  return "NULL"
}

proc count_beyond {clock corner names limit} {
  lassign [port_clock_groups $clock $corner $names] mean groups
  set over 0
  dict for {driver members} $groups {
    foreach member $members {
      if {abs([lindex $member 1] - $mean) > $limit} {
        incr over
      }
    }
  }
  return $over
}

proc advance_late_gates {clock corner names width limit} {
  lassign [port_clock_groups $clock $corner $names] mean groups
  set gates [dict create]
  dict for {driver members} $groups {
    set gate [gate_of [sta::sta_to_db_inst [get_cells -of_objects [get_pins $driver]]]]
    if {$gate eq "NULL"} {
      continue
    }
    foreach member $members {
      dict lappend gates [$gate getName] [expr {[lindex $member 1] - $mean}]
    }
  }
  set block [ord::get_db_block]
  set before [count_beyond $clock $corner $names $limit]
  set moved 0
  set kept 0
  dict for {name offsets} $gates {
    set offset [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
    if {$offset <= $width} {
      continue
    }
    set input_term [[$block findInst $name] findITerm CLK]
    set current [$input_term getNet]
    set source [$current getFirstOutput]
    if {$source eq "NULL" || ![regexp {^(BUF|HB)} [[[$source getInst] getMaster] getName]]} {
      continue
    }
    set upper [[[$source getInst] findITerm A] getNet]
    $input_term disconnect
    $input_term connect $upper
    estimate_parasitics -placement
    incr moved
    set after [count_beyond $clock $corner $names $limit]
    if {$after < $before} {
      set before $after
      incr kept
      continue
    }
    $input_term disconnect
    $input_term connect $current
    estimate_parasitics -placement
  }
  utl::info FLW 884 [format "Clock gates whose port registers come later than %.0f ps at %s: %d moved one tree level up, %d kept, %d registers beyond %.1f ps." \
    $width $corner $moved $kept $before $limit]
  return $kept
}

# late groups at the end of long branch wires
#
# The leaf step of the tree stage moves each leaf buffer onto its flops,
# after the tree builder placed the branches above it. Where a gated tree's
# flops lie far from its gate, its branch buffers then drive over long
# wires: at E29's tree stage clkbuf_4_11__f_u_pipeline.stage3_clk sat
# 126 um from its farthest leaf, which took 86.7 ps against some 35 ps for
# a leaf on a short wire, and its registers came 63 ps after the mean at
# SS. A wire's delay grows with the square of its length. So on the way up
# from a group more than WIDTH after the mean, at each wire longer than
# REACH, the buffer below the wire and then the one that drives it move in
# turn to the middle between their own driver and the centre of their
# loads, which splits the one long wire into two of half the length. A move is kept only if it
# lowers the port registers' excess over LIMIT, the sum of how far each
# lies beyond it, so that a move that makes some leaves later for others
# is taken back. Returns the moves kept.
proc pin_distance {a b} {
  lassign [$a getAvgXY] found ax ay
  lassign [$b getAvgXY] found bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc excess_beyond {clock corner names limit} {
  lassign [port_clock_groups $clock $corner $names] mean groups
  set excess 0.0
  dict for {driver members} $groups {
    foreach member $members {
      set excess [expr {$excess + max(0.0, abs([lindex $member 1] - $mean) - $limit)}]
    }
  }
  return $excess
}

proc move_late_branches {clock corner names width limit reach} {
  lassign [port_clock_groups $clock $corner $names] mean groups
  set reach [ord::microns_to_dbu $reach]
  set candidates {}
  dict for {driver members} $groups {
    set sum 0.0
    foreach member $members {
      set sum [expr {$sum + [lindex $member 1]}]
    }
    if {$sum / [llength $members] - $mean <= $width} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $driver]]]
    for {set depth 0} {$depth < 30} {incr depth} {
      set input_term [$inst findITerm A]
      if {$input_term eq "NULL" || [$input_term getNet] eq "NULL"} {
        break
      }
      set source [[$input_term getNet] getFirstOutput]
      if {$source eq "NULL" || ![regexp {^BUF} [[[$source getInst] getMaster] getName]]} {
        break
      }
      if {[pin_distance $source $input_term] > $reach} {
        foreach buffer [list $inst [$source getInst]] {
          if {[regexp {^BUF} [[$buffer getMaster] getName]] && $buffer ni $candidates} {
            lappend candidates $buffer
          }
        }
      }
      set inst [$source getInst]
    }
  }
  set before [excess_beyond $clock $corner $names $limit]
  set start $before
  set moved 0
  set kept 0
  foreach buffer $candidates {
    set upstream [[[$buffer findITerm A] getNet] getFirstOutput]
    if {$upstream eq "NULL"} {
      continue
    }
    set xs 0
    set ys 0
    set loads 0
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      incr xs $x
      incr ys $y
      incr loads
    }
    lassign [$upstream getAvgXY] found ux uy
    lassign [$buffer getLocation] old_x old_y
    $buffer setLocation [expr {($ux + $xs / $loads) / 2}] [expr {($uy + $ys / $loads) / 2}]
    estimate_parasitics -placement
    incr moved
    set after [excess_beyond $clock $corner $names $limit]
    if {$after < $before} {
      set before $after
      incr kept
      continue
    }
    $buffer setLocation $old_x $old_y
    estimate_parasitics -placement
  }
  utl::info FLW 885 [format "Tree buffers on wires over %.0f um above port register groups later than %.0f ps at %s: %d moved, %d kept, excess beyond %.1f ps from %.0f to %.0f ps." \
    [ord::dbu_to_microns $reach] $width $corner $moved $kept $limit $start $before]
  return $kept
}
