# register clock balancing
#
# The tree builder balances gated banks against free-running registers only
# coarsely, and on a floorplan of channels its branches detour, so whole
# groups of registers came 70 to 160 ps off the median in T32. A group is a
# clock gate's registers, or the free-running registers of one leaf buffer.
# Each group off the median by more than the tolerance takes its clock from
# the free-running tree net within reach whose arrival suits it best, and
# delay cells make up what is left. Arrivals are the latest of the loaded
# corners, as for the engine pins.

proc clock_driver {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return ""
  }
  return [get_pins -quiet -of_objects $net -filter "direction == output"]
}

proc tree_buffer {master} {
  return [regexp {^(BUF|HB)} $master]
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Over a hard block only its top layer is free, which runs north to south,
# so a tap must be reachable by an L whose horizontal leg crosses no block.
# Taps across engine 2 in T35 put their clock wires over it.
proc open_path {x0 y0 x1 y1 blocks {cuts {}}} {
  # A cut is a channel's mouth that its own wires fill (y, left, right): a
  # path from a tap across it is closed.
  foreach cut $cuts {
    lassign $cut cut_y left right
    if {($y0 - $cut_y) * ($y1 - $cut_y) < 0
        && (($x0 >= $left && $x0 <= $right) || ($x1 >= $left && $x1 <= $right))} {
      return 0
    }
  }
  foreach corner [list [list $x1 $y0] [list $x0 $y1]] {
    lassign $corner corner_x y
    set clear 1
    foreach box $blocks {
      lassign $box left bottom right top
      if {$y > $bottom && $y < $top && min($x0, $x1) < $right && max($x0, $x1) > $left} {
        set clear 0
        break
      }
    }
    if {$clear} {
      return 1
    }
  }
  return 0
}

# A group is a clock gate's registers, or the free-running registers of one
# leaf buffer, keyed by the pin that clocks it. The target is the median
# arrival of all registers of the clock but the engines and clock gates.
proc register_clock_groups {clock} {
  set groups [dict create]
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $master] || $master eq "pipit_engine"} {
      continue
    }
    lappend arrivals [get_property $pin arrival_max_rise]
    set driver [clock_driver $pin]
    set input ""
    while {$driver ne ""} {
      set cell [get_cells -of_objects $driver]
      set master [get_property $cell ref_name]
      if {[string match ICG* $master]} {
        set input [get_pins -of_objects $cell -filter "name == CLK"]
        break
      }
      if {![tree_buffer $master]} {
        break
      }
      if {$input eq ""} {
        set input [get_pins -of_objects $cell -filter "name == A"]
      }
      set driver [clock_driver [get_pins -of_objects $cell -filter "name == A"]]
    }
    if {$input ne ""} {
      dict lappend groups [get_full_name $input] $pin
    }
  }
  set arrivals [lsort -real $arrivals]
  set target [lindex $arrivals [expr {[llength $arrivals] / 2}]]
  return [list $groups $target]
}

proc balance_register_clocks {clock tolerance reach delay_cells protected {cuts {}}} {
  set block [ord::get_db_block]

  lassign [register_clock_groups $clock] groups target

  # free-running buffers of the clock, engine trunk included
  set taps {}
  set blocks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend blocks [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![tree_buffer [[$inst getMaster] getName]]} {
      continue
    }
    set skip 0
    foreach pattern $protected {
      if {[string match $pattern $name]} {
        set skip 1
      }
    }
    set output [[$inst findITerm Y] getNet]
    if {$skip || $output eq "NULL" || [$output getSigType] ne "CLOCK"} {
      continue
    }
    foreach load [$output getITerms] {
      set load_master [[$load getInst] getMaster]
      if {[$load isInputSignal] && ([$load_master isSequential] || [string match ICG* [$load_master getName]])} {
        set skip 1
      }
    }
    if {$skip || [dict exists $groups $name/A]} {
      continue
    }
    set up [[$inst findITerm A] getNet]
    for {set depth 0} {$depth < 60 && $up ne "NULL"} {incr depth} {
      set source [$up getFirstOutput]
      if {$source eq "NULL"} {
        if {[$up getName] ne $clock} {
          set skip 1
        }
        break
      }
      set source_master [[[$source getInst] getMaster] getName]
      if {[string match ICG* $source_master]} {
        set skip 1
        break
      }
      if {![tree_buffer $source_master]} {
        break
      }
      set up [[[$source getInst] findITerm A] getNet]
    }
    if {$skip || [catch {get_pins $name/Y} pin] || $pin eq ""} {
      continue
    }
    lassign [$inst getLocation] x y
    lappend taps [list $inst $output [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] \
      [get_property $pin arrival_max_rise]]
  }

  # each group on the tap that suits it, through a buffer of its own beside
  # the tap's driver, so that its wire loads no other group, and with up to
  # two delay cells after it
  set tap_cell BUFx12f_ASAP7_75t_R
  set tap_delay 25.0
  set wire_delay 0.2
  set moved 0
  set trials {}
  set tap_index 0
  set taken [dict create]
  set off {}
  dict for {name pins} $groups {
    set input [get_pins $name]
    set offset [expr {[mean_arrival $pins] - $target}]
    if {abs($offset) <= $tolerance} {
      continue
    }
    set input_term [sta::sta_to_db_pin $input]

    # a buffer that also drives the tree below stays, with all it drives
    set output [[$input_term getInst] findITerm Y]
    set mixed 0
    if {$output ne "NULL"} {
      foreach load [[$output getNet] getITerms] {
        set load_master [[[$load getInst] getMaster] getName]
        if {[$load isInputSignal] && ([tree_buffer $load_master] || [string match ICG* $load_master])} {
          set mixed 1
        }
      }
    }
    if {$mixed} {
      continue
    }
    set current [$input_term getNet]
    set desired [expr {[get_property $input arrival_max_rise] - $offset}]
    lassign [$input_term getAvgXY] found x y
    set x [ord::dbu_to_microns $x]
    set y [ord::dbu_to_microns $y]

    # nets below the group are out of bounds
    set below {}
    set frontier [list [[$input_term getInst] findITerm Y]]
    if {[lindex $frontier 0] eq "NULL"} {
      set frontier [list [[$input_term getInst] findITerm GCLK]]
    }
    while {[llength $frontier]} {
      set next {}
      foreach output $frontier {
        set net [$output getNet]
        if {$net eq "NULL"} {
          continue
        }
        lappend below $net
        foreach load [$net getITerms] {
          set load_inst [$load getInst]
          if {[$load isInputSignal] && [tree_buffer [[$load_inst getMaster] getName]]} {
            lappend next [$load_inst findITerm Y]
          }
        }
      }
      set frontier $next
    }

    set best ""
    set best_arrival -1e9
    foreach tap $taps {
      lassign $tap inst net tap_x tap_y arrival
      if {![open_path $tap_x $tap_y $x $y $blocks $cuts]} {
        continue
      }
      set arrival [expr {$arrival + $tap_delay + $wire_delay * (abs($tap_x - $x) + abs($tap_y - $y))}]
      if {abs($tap_x - $x) + abs($tap_y - $y) > $reach || $arrival > $desired + $tolerance \
        || $arrival < $desired - 170.0 || $arrival <= $best_arrival || [lsearch -exact $below $net] >= 0 \
        || [dict exists $taken $net] && [dict get $taken $net] >= 4} {
        continue
      }
      set best $net
      set best_arrival $arrival
    }
    if {$best ne "" && $best ne $current} {
      incr moved
      while {[$block findInst clock_tap_$tap_index] ne "NULL"} {
        incr tap_index
      }
      set tap [odb::dbInst_create $block [[ord::get_db] findMaster $tap_cell] clock_tap_$tap_index]
      set tap_net [odb::dbNet_create $block clock_tap_${tap_index}_net]
      $tap_net setSigType CLOCK
      [$tap findITerm A] connect $best
      $input_term disconnect
      $input_term connect $tap_net
      [$tap findITerm Y] connect $tap_net
      $tap setLocation {*}[[[$best getFirstOutput] getInst] getLocation]
      $tap setPlacementStatus PLACED
      dict incr taken $best
      lappend trials [list $name $input_term $current $tap $tap_net $offset]
    }
    lappend off $name
  }
  estimate_parasitics -placement

  # A move that left its group further off is taken back: the arrival
  # through a new tap is only estimated before it is made.
  set reverted 0
  foreach trial $trials {
    lassign $trial name input_term current tap tap_net offset
    if {abs([mean_arrival [dict get $groups $name]] - $target) < abs($offset)} {
      continue
    }
    $input_term disconnect
    $input_term connect $current
    odb::dbInst_destroy $tap
    odb::dbNet_destroy $tap_net
    incr moved -1
    incr reverted
  }
  if {$reverted} {
    estimate_parasitics -placement
  }

  # delay cells for what is still early, in rounds
  set delayed 0
  set delay_index 0
  for {set round 0} {$round < 6} {incr round} {
    set changed 0
    foreach name $off {
      set pins [dict get $groups $name]
      set input [get_pins $name]
      set input_term [sta::sta_to_db_pin $input]
      set offset [expr {[mean_arrival $pins] - $target}]
      set driver [[$input_term getNet] getFirstOutput]
      set driver_inst [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
      if {$offset > $tolerance && $driver_inst ne "NULL" && [string match clock_balance_* [$driver_inst getName]]} {
        set index [lsearch -exact $delay_cells [[$driver_inst getMaster] getName]]
        if {$index >= 0 && $index < [llength $delay_cells] - 1} {
          $driver_inst swapMaster [[ord::get_db] findMaster [lindex $delay_cells [expr {$index + 1}]]]
          incr changed
        }
      } elseif {$offset < -$tolerance} {
        set size 0
        foreach cell $delay_cells nominal {80.0 70.0 55.0 42.0} {
          if {-$offset >= $nominal - 10.0} {
            break
          }
          incr size
        }
        if {$size >= [llength $delay_cells]} {
          continue
        }
        lassign [$input_term getAvgXY] found x y
        incr delayed
        set delay_index [insert_clock_delay $input_term [lindex $delay_cells $size] clock_balance $delay_index $x $y]
        incr changed
      }
    }
    estimate_parasitics -placement
    if {!$changed} {
      break
    }
  }

  # buffers left without a load
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![tree_buffer [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL" || [$output getSigType] ne "CLOCK" || [llength [$output getITerms]] > 1 \
        || [llength [$output getBTerms]] > 0} {
        continue
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
      set found 1
    }
  }
  estimate_parasitics -placement
  utl::info FLW 956 [format "Register clock groups %d around %.1f ps, %d off by more than %.0f ps: %d moved, %d moves taken back, %d delay cells, %d buffers removed." \
    [dict size $groups] $target [llength $off] $tolerance $moved $reverted $delayed $removed]
}

# a delay cell of the given master ahead of one clock input, named
# PREFIX_N with the first free N from INDEX on, placed at (X, Y); returns N
proc insert_clock_delay {input_term master prefix index x y} {
  set block [ord::get_db_block]
  while {[$block findInst ${prefix}_$index] ne "NULL"} {
    incr index
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}_$index]
  set buffer_net [odb::dbNet_create $block ${prefix}_${index}_net]
  $buffer_net setSigType CLOCK
  [$buffer findITerm A] connect [$input_term getNet]
  $input_term disconnect
  $input_term connect $buffer_net
  [$buffer findITerm Y] connect $buffer_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $index
}

# a chain of delay cells at INPUT_TERM for NEED ps, chosen by their nominal
# delays at the slow corner, each the largest that leaves no more than
# TOLERANCE past what is still needed; returns the next free index and the
# number of cells
proc delay_chain {input_term need tolerance delay_cells nominals prefix index} {
  lassign [$input_term getAvgXY] found x y
  set cells 0
  while {$need > $tolerance} {
    set chosen ""
    foreach cell $delay_cells nominal $nominals {
      if {$nominal <= $need + $tolerance} {
        set chosen $cell
        break
      }
    }
    if {$chosen eq ""} {
      break
    }
    set index [insert_clock_delay $input_term $chosen $prefix $index $x $y]
    set need [expr {$need - $nominal}]
    incr cells
  }
  return [list $index $cells]
}

# delay cells for early groups, on the global route
#
# The tree stage balances on placement estimates. Once routed, T75's groups
# in the south channel, behind the register taps' longest delay chains, came
# 25 to 120 ps before the median, and the read port's flops 94 ps before it,
# which took 86 ps from the rd_valid paths and set the top's port skew.
# Each group earlier than the tolerance takes a chain of delay cells at its
# input, chosen by their nominal delays at the slow corner, the largest
# that does not overshoot first. The caller routes the new nets.
proc delay_early_groups {clock tolerance delay_cells nominals} {
  set block [ord::get_db_block]
  lassign [register_clock_groups $clock] groups target
  set early 0
  set cells 0
  set worst 0.0
  set index 0
  dict for {name pins} $groups {
    set offset [expr {[mean_arrival $pins] - $target}]
    set worst [expr {min($worst, $offset)}]
    if {$offset >= -$tolerance} {
      continue
    }
    incr early
    set input_term [sta::sta_to_db_pin [get_pins $name]]
    lassign [delay_chain $input_term [expr {-$offset}] $tolerance $delay_cells $nominals clock_late $index] index added
    incr cells $added
  }
  utl::info FLW 958 [format "Register clock groups %d around %.1f ps, the earliest %.1f ps off: %d groups earlier than %.0f ps took %d delay cells." \
    [dict size $groups] $target $worst $early $tolerance $cells]
}

# the groups' spread around the median, as a reading
proc report_group_spread {clock} {
  lassign [register_clock_groups $clock] groups target
  set offsets {}
  dict for {name pins} $groups {
    lappend offsets [expr {[mean_arrival $pins] - $target}]
  }
  set offsets [lsort -real $offsets]
  utl::info FLW 959 [format "Register clock groups %d around %.1f ps, from %.1f to %+.1f ps off." \
    [dict size $groups] $target [lindex $offsets 0] [lindex $offsets end]]
}
