# Holds a level's placed database and flow settings to the floorplan and
# scan targets. Run by openroad with LEVEL (pipit_engine or pipit_top) and
# RESULTS_DIR set. CHECK_CASE names a script that spoils the loaded
# databases first, to show that the check rejects it. Exits 1 on any miss.
#
# Tolerances: starting utilization 46% +- 2 points, box proportions +- 3%,
# notch proportions +- 2 points of the box. Channels are at most 12 um,
# and the engine's pin channels at least 8 um.

set level $::env(LEVEL)
set results $::env(RESULTS_DIR)
set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}

proc pass {message} {
  puts "ok   $message"
}

proc note {message} {
  puts "note $message"
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc bounds {object} {
  set box [expr {[catch {$object getBBox} bbox] ? $object : $bbox}]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc area {box} {
  lassign $box x0 y0 x1 y1
  return [expr {($x1 - $x0) * ($y1 - $y0)}]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 - 1e-3 && $bx0 < $ax1 - 1e-3 && $ay0 < $by1 - 1e-3 && $by0 < $ay1 - 1e-3}]
}

proc bloat {box dx dy} {
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 - $dx}] [expr {$y0 - $dy}] [expr {$x1 + $dx}] [expr {$y1 + $dy}]]
}

# a make variable from the level's config.mk
proc setting {name} {
  global level
  set config [open flow/$level/config.mk]
  set text [read $config]
  close $config
  if {![regexp -line "^export $name\\s*=\\s*(.*)$" $text -> value]} {
    return ""
  }
  return [string trim $value]
}

# a key of the level's locked limits
proc limit {key} {
  global level
  set limits [open signoff/$level.limits.toml]
  set text [read $limits]
  close $limits
  regexp -line "^$key\\s*=\\s*\"(.*)\"" $text -> value
  return $value
}

# Follow a net forward through buffers and inverters. Returns the scan
# inputs and output pins it reaches.
proc scan_sinks {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# the input port that clocks a flop, through buffers, inverters and gates
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set source [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set pin [$driver findITerm $source]
    if {$pin eq "NULL"} {
      return ""
    }
    set net [$pin getNet]
  }
  return ""
}

# Walk every chain from its scan input. chains: {chain clock ...}.
proc check_scan {block chains} {
  set flops {}
  set plain 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      dict set flops [$inst getName] 0
    } elseif {[regexp {^(DFF|SDF)} $master]} {
      incr plain
    }
  }
  if {$plain} {
    fail "scan: $plain flops are not scan flops"
  } else {
    pass "scan: all [dict size $flops] flops are scan flops"
  }

  set stitched 0
  foreach {chain clock} $chains {
    set input [$block findBTerm "scan_in\[$chain\]"]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      fail "scan: no net on scan_in\[$chain\]"
      continue
    }
    set length 0
    set clocks {}
    set end ""
    set net [$input getNet]
    while {1} {
      set sinks [scan_sinks $net]
      set next [lsearch -all -inline -index 0 $sinks flop]
      set ports [lsearch -all -inline -index 0 $sinks port]
      if {[llength $next] == 1} {
        set inst [lindex $next 0 1]
        if {[dict get $flops [$inst getName]]} {
          fail "scan: chain $chain loops at [$inst getName]"
          break
        }
        dict set flops [$inst getName] 1
        incr length
        dict set clocks [clock_root $inst] 1
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
          break
        }
        continue
      }
      if {[llength $next] > 1} {
        fail "scan: chain $chain forks after $length flops"
      }
      # a chain's last flop may also drive a functional output
      set end [lmap port $ports {lindex $port 1}]
      break
    }
    if {$length == 0} {
      continue
    }
    incr stitched
    if {$length > 300} {
      fail "scan: chain $chain has $length flops, more than 300"
    }
    if {[dict keys $clocks] ne [list $clock]} {
      fail "scan: chain $chain mixes or misses clocks: [dict keys $clocks], expected $clock"
    }
    set other_outputs [lsearch -all -inline -not -exact [lsearch -all -inline -glob $end {scan_out*}] "scan_out\[$chain\]"]
    if {"scan_out\[$chain\]" ni $end || [llength $other_outputs]} {
      fail "scan: chain $chain ends at '$end', not scan_out\[$chain\]"
    }
    note "scan: chain $chain has $length flops on [dict keys $clocks]"
  }

  if {$stitched == 0} {
    fail "scan: the chains are not stitched yet"
    return
  }
  set loose [llength [lsearch -all [dict values $flops] 0]]
  if {$loose} {
    fail "scan: $loose scan flops are in no chain"
  } else {
    pass "scan: $stitched chains hold every scan flop"
  }
}

# the side of its box on which an instance's signal pins lie
proc pin_side {inst} {
  lassign [bounds $inst] x0 y0 x1 y1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      lassign [bounds $iterm] px0 py0 px1 py1
      if {abs($px0 - $x0) < 0.1} {
        return west
      }
      if {abs($px1 - $x1) < 0.1} {
        return east
      }
    }
  }
  return none
}

proc check_layers {block} {
  set top_layer [limit top_layer]
  set supply_layer [limit top_supply_layer]
  set configured [setting MAX_ROUTING_LAYER]
  if {$configured eq $top_layer} {
    pass "routing: MAX_ROUTING_LAYER is $configured"
  } else {
    fail "routing: MAX_ROUTING_LAYER is '$configured', the limit is $top_layer"
  }
  set tech [[ord::get_db] getTech]
  set top_level [[$tech findLayer $top_layer] getRoutingLevel]
  foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach shape [$pin getBoxes] {
        set layer [$shape getTechLayer]
        if {[$bterm getSigType] in {POWER GROUND}} {
          if {[$layer getName] ne $supply_layer} {
            fail "routing: supply pin [$bterm getName] on [$layer getName], not $supply_layer"
            return
          }
        } elseif {[$layer getRoutingLevel] > $top_level} {
          fail "routing: pin [$bterm getName] on [$layer getName], above $top_layer"
        }
      }
    }
  }
  pass "routing: pins at or below $top_layer, supply pins on $supply_layer"
}

# databases
read_db $results/3_place.odb
set block [ord::get_db_block]
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $results/2_floorplan.odb
set floorplan_block [[$floorplan_db getChip] getBlock]
if {[info exists ::env(CHECK_CASE)]} {
  note "spoiled by $::env(CHECK_CASE)"
  source $::env(CHECK_CASE)
}

lassign [bounds [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]
note [format "die %.2f by %.2f um" $die_width $die_height]

check_layers $block

# SLVT share of the standard cells, taps left out
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set share [expr {100.0 * $slvt / max($cells, 1)}]
if {$cells > 0 && $share <= 32.0} {
  pass [format "slvt: %d of %d cells (%.1f%%), at most 32%%" $slvt $cells $share]
} else {
  fail [format "slvt: %d of %d cells (%.1f%%), more than 32%%" $slvt $cells $share]
}

if {$level eq "pipit_engine"} {

  # starting utilization
  set core [bounds [$floorplan_block getCoreArea]]
  set cells 0.0
  set macros 0.0
  foreach inst [$floorplan_block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set macros [expr {$macros + [area [bounds $inst]]}]
    } else {
      set cells [expr {$cells + [area [bounds $inst]]}]
    }
  }
  set utilization [expr {100.0 * $cells / ([area $core] - $macros)}]
  set message [format "utilization at placement start %.1f%% (cells and taps %.0f um2, core %.0f um2, macros %.0f um2)" \
    $utilization $cells [area $core] $macros]
  if {abs($utilization - 46.0) <= 2.0} {
    pass $message
  } else {
    fail "$message, target 46%"
  }

  # outline
  set ratio [expr {$die_height / $die_width}]
  if {$ratio > 1.0 && $ratio <= 1.5} {
    pass [format "outline %.3f to 1, taller than wide" $ratio]
  } else {
    fail [format "outline %.3f to 1, must be taller than wide and at most 1.5" $ratio]
  }

  # memories
  set keepout_x [setting MACRO_ROWS_HALO_X]
  set keepout_y [setting MACRO_ROWS_HALO_Y]
  set rams {}
  set files {}
  set decision {}
  foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
      fakeram_256x128 {lappend rams $inst}
      fakeregfile_64x64 {
        if {[string match *.u_decision.* [$inst getName]]} {
          lappend decision $inst
        } else {
          lappend files $inst
        }
      }
    }
  }
  if {[llength $rams] == 8 && [llength $decision] == 12 && [llength $files] == 8} {
    pass "memories: eight fakeram_256x128, twelve decision and eight syndrome fakeregfile_64x64"
  } else {
    fail "memories: [llength $rams] fakeram_256x128, [llength $decision] decision and [llength $files] syndrome fakeregfile_64x64"
  }
  set core [bounds [$block getCoreArea]]
  foreach inst [concat $rams $decision $files] {
    set name [$inst getName]
    if {[$inst getOrient] ni {R0 MY}} {
      fail "memories: $name is [$inst getOrient], only R0 and MY keep its pins on a vertical edge"
    }
    if {![$inst isFixed]} {
      fail "memories: $name is not fixed"
    }
    lassign [bounds $inst] x0 y0 x1 y1
    lassign $core cx0 cy0 cx1 cy1
    if {$x0 < $cx0 - 1e-3 || $y0 < $cy0 - 1e-3 || $x1 > $cx1 + 1e-3 || $y1 > $cy1 + 1e-3} {
      fail "memories: $name leaves the core"
    }
  }

  # keep-outs
  if {$keepout_x eq "" || $keepout_x < 1.0 || $keepout_y < 1.0} {
    fail "keep-outs: MACRO_ROWS_HALO_X and _Y must be set to 1 um or more"
  } else {
    set zones {}
    foreach inst [concat $rams $decision $files] {
      lappend zones [bloat [bounds $inst] [expr {$keepout_x - 0.01}] [expr {$keepout_y - 0.01}]]
    }
    set intruders 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set box [bounds $inst]
      foreach zone $zones {
        if {[overlaps $box $zone]} {
          incr intruders
          break
        }
      }
    }
    if {$intruders} {
      fail "keep-outs: $intruders cells within $keepout_x by $keepout_y um of a memory"
    } else {
      pass "keep-outs: no cell within $keepout_x by $keepout_y um of a memory"
    }
  }
  set all [concat $rams $decision $files]
  for {set i 0} {$i < [llength $all]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $all]} {incr j} {
      if {[overlaps [bounds [lindex $all $i]] [bounds [lindex $all $j]]]} {
        fail "memories: [[lindex $all $i] getName] overlaps [[lindex $all $j] getName]"
      }
    }
  }

  # bank pairs
  #
  # The two banks of a plane stand side by side at one height, pins facing
  # one channel, so that the bank multiplexer stays in the channel.
  lassign $core cx0 cy0 cx1 cy1
  set pairs {}
  foreach inst $rams {
    if {![regexp {gen_bank\\?\[(\d)\\?\]\.u_([a-z0-9]+)\.} [$inst getName] -> bank plane]} {
      fail "bank pairs: no bank and plane in the name [$inst getName]"
      continue
    }
    dict lappend pairs $plane [list $bank $inst]
  }
  set channels {}
  dict for {plane members} $pairs {
    if {[lsort [lmap entry $members {lindex $entry 0}]] ne {0 1}} {
      fail "bank pairs: the $plane plane has no even and odd bank"
      continue
    }
    set sorted [lsort -real -index 0 [lmap entry $members {list [lindex [bounds [lindex $entry 1]] 0] [lindex $entry 1]}]]
    set west [lindex $sorted 0 1]
    set east [lindex $sorted 1 1]
    lassign [bounds $west] wx0 wy0 wx1 wy1
    lassign [bounds $east] ex0 ey0 ex1 ey1
    set gap [expr {$ex0 - $wx1}]
    if {[pin_side $west] ne "east" || [pin_side $east] ne "west"} {
      fail "bank pairs: the $plane banks do not face each other"
    } elseif {abs($wy0 - $ey0) > 1e-3} {
      fail [format "bank pairs: the $plane banks stand %.2f um apart in height" [expr {abs($wy0 - $ey0)}]]
    } elseif {$gap > 12.0 + 1e-3 || $gap < 8.0} {
      fail [format "bank pairs: the $plane pin channel is %.2f um" $gap]
    } else {
      lappend channels "$plane [format %.2f $gap]"
    }
    if {$cy1 - $wy1 > 3.0 && $wy0 - $cy0 > 3.0} {
      fail "bank pairs: the $plane pair runs along neither the north nor the south edge"
    }
  }
  if {[llength $channels] == 4} {
    pass "bank pairs: four planes face channels of {[join $channels {, }]} um"
  } else {
    fail "bank pairs: [llength $channels] of four planes face a shared pin channel"
  }

  # decision blocks
  #
  # Each block's low and high macro stand at one height, pins facing a
  # channel of their own, and every block lies along the north edge.
  set blocks {}
  foreach inst $decision {
    if {![regexp {gen_bank\\?\[(\d)\\?\]\.u_decision\.gen_block\\?\[(\d)\\?\]\.u_(low|high)$} [$inst getName] -> bank part half]} {
      fail "decision blocks: no bank, block and half in the name [$inst getName]"
      continue
    }
    dict set blocks "$bank $part" $half $inst
  }
  set faced 0
  set lowest $cy1
  dict for {key halves} $blocks {
    if {![dict exists $halves low] || ![dict exists $halves high]} {
      fail "decision blocks: bank and block $key lack a low or a high macro"
      continue
    }
    set low [dict get $halves low]
    set high [dict get $halves high]
    lassign [bounds $low] lx0 ly0 lx1 ly1
    lassign [bounds $high] hx0 hy0 hx1 hy1
    set gap [expr {$hx0 - $lx1}]
    set lowest [expr {min($lowest, $ly0, $hy0)}]
    if {[pin_side $low] ne "east" || [pin_side $high] ne "west"} {
      fail "decision blocks: the halves of bank and block $key do not face each other"
    } elseif {abs($ly0 - $hy0) > 1e-3} {
      fail "decision blocks: the halves of bank and block $key stand at two heights"
    } elseif {$gap > 8.0 + 1e-3 || $gap < 4.0} {
      fail [format "decision blocks: bank and block $key face a channel of %.2f um" $gap]
    } else {
      incr faced
    }
  }
  if {$cy1 - $lowest > 84.0 + 1.0} {
    fail [format "decision blocks: they reach %.2f um below the north edge" [expr {$cy1 - $lowest}]]
  } elseif {$faced == 6} {
    pass [format "decision blocks: six pairs face their channels within %.2f um of the north edge" [expr {$cy1 - $lowest}]]
  } else {
    fail "decision blocks: $faced of six pairs face a channel"
  }

  # The west strip ends at the first bank macro along the south edge.
  set strip_edge $cx1
  foreach inst $rams {
    lassign [bounds $inst] x0 y0 x1 y1
    if {$y0 - $cy0 <= 3.0} {
      set strip_edge [expr {min($strip_edge, $x0)}]
    }
  }
  set outside 0
  foreach inst $files {
    if {[lindex [bounds $inst] 2] > $strip_edge + 1e-3} {
      incr outside
    }
  }
  if {$outside} {
    fail "syndrome macros: $outside lie east of the west strip"
  } else {
    pass "syndrome macros: all in the west strip"
  }

  # pins: the load group at the south end, the unload group at the north
  # end, the control group between them
  set load_top -1e9
  set unload_bottom 1e9
  set other_bottom 1e9
  set other_top -1e9
  set off_edge {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [bounds $bterm] x0 y0 x1 y1
    if {$x0 > $die_x0 + 1e-3} {
      lappend off_edge [$bterm getName]
    }
    if {[string match ld_* [$bterm getName]]} {
      set load_top [expr {max($load_top, $y1)}]
    } elseif {[string match ul_* [$bterm getName]]} {
      set unload_bottom [expr {min($unload_bottom, $y0)}]
    } else {
      set other_bottom [expr {min($other_bottom, $y0)}]
      set other_top [expr {max($other_top, $y1)}]
    }
  }
  if {[llength $off_edge]} {
    fail "pins: [llength $off_edge] pins off the west edge, first [lindex $off_edge 0]"
  } else {
    pass "pins: all on the west edge"
  }
  if {$load_top < $other_bottom && $other_top < $unload_bottom
      && $load_top < $die_y0 + $die_height / 2 && $unload_bottom > $die_y0 + $die_height / 2} {
    pass [format "pins: ld_ below %.1f um, ul_ above %.1f um, the others between" $load_top $unload_bottom]
  } else {
    fail "pins: ld_ not at the south end, ul_ not at the north end, or the others not between them"
  }

  set chains {}
  for {set chain 0} {$chain < 21} {incr chain} {
    lappend chains $chain clk
  }
  check_scan $block $chains

} else {

  # box
  set ratio [expr {$die_width / $die_height}]
  if {abs($ratio / 1.7 - 1.0) <= 0.03} {
    pass [format "box %.3f to 1" $ratio]
  } else {
    fail [format "box %.3f to 1, target 1.7" $ratio]
  }

  # notch
  set notch {}
  foreach blockage [$block getBlockages] {
    lassign [bounds $blockage] x0 y0 x1 y1
    if {abs($x1 - $die_x1) < 0.1 && abs($y1 - $die_y1) < 0.1 && ![$blockage isSoft]} {
      set notch [list $x0 $y0 $x1 $y1]
    }
  }
  if {$notch eq ""} {
    fail "notch: no placement blockage at the northeast corner"
    set notch [list $die_x1 $die_y1 $die_x1 $die_y1]
  } else {
    lassign $notch nx0 ny0 nx1 ny1
    set notch_width [expr {($nx1 - $nx0) / $die_width}]
    set notch_height [expr {($ny1 - $ny0) / $die_height}]
    if {abs($notch_width - 0.40) <= 0.02 && abs($notch_height - 0.45) <= 0.02} {
      pass [format "notch %.1f%% of the width by %.1f%% of the height" [expr {100 * $notch_width}] [expr {100 * $notch_height}]]
    } else {
      fail [format "notch %.1f%% by %.1f%%, target 40%% by 45%%" [expr {100 * $notch_width}] [expr {100 * $notch_height}]]
    }
    set rows 0
    foreach row [$block getRows] {
      if {[overlaps [bounds $row] $notch]} {
        incr rows
      }
    }
    set inside 0
    foreach inst [$block getInsts] {
      if {[overlaps [bounds $inst] $notch]} {
        incr inside
      }
    }
    set layers {}
    foreach obstruction [$block getObstructions] {
      set box [bounds $obstruction]
      lassign $box ox0 oy0 ox1 oy1
      if {$ox0 <= $nx0 + 1e-3 && $oy0 <= $ny0 + 1e-3 && $ox1 >= $nx1 - 1e-3 && $oy1 >= $ny1 - 1e-3} {
        lappend layers [[[$obstruction getBBox] getTechLayer] getName]
      }
    }
    set missing {}
    foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
      if {$layer ni $layers} {
        lappend missing $layer
      }
    }
    if {$rows == 0 && $inside == 0 && [llength $missing] == 0} {
      pass "notch: no rows, no instances, routing blocked on M1 to M9"
    } else {
      fail "notch: $rows rows and $inside instances inside, no routing blockage on {$missing}"
    }
  }
  lassign $notch nx0 ny0 nx1 ny1

  # engines
  set engines {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "pipit_engine"} {
      lappend engines $inst
      if {[$inst getOrient] ni {R0 MY MX}} {
        fail "engines: [$inst getName] is [$inst getOrient], not R0, MY or MX"
      }
    }
  }
  if {[llength $engines] != 8} {
    fail "engines: [llength $engines] placed, expected 8"
  }

  # Each upper engine belongs to the column of the lower engine whose x span
  # it overlaps most, since the upper row may stand shifted.
  set engine_bottom 1e9
  foreach inst $engines {
    set engine_bottom [expr {min($engine_bottom, [lindex [bounds $inst] 1])}]
  }
  set lower {}
  set upper {}
  foreach inst $engines {
    if {[lindex [bounds $inst] 1] <= $engine_bottom + 1e-3} {
      lappend lower $inst
    } else {
      lappend upper $inst
    }
  }
  set columns {}
  foreach inst $lower {
    dict lappend columns [format %.3f [lindex [bounds $inst] 0]] $inst
  }
  foreach inst $upper {
    lassign [bounds $inst] x0 y0 x1 y1
    set column [format %.3f $x0]
    set best 0.0
    foreach below $lower {
      lassign [bounds $below] bx0 by0 bx1 by1
      set overlap [expr {min($x1, $bx1) - max($x0, $bx0)}]
      if {$overlap > $best} {
        set best $overlap
        set column [format %.3f $bx0]
      }
    }
    dict lappend columns $column $inst
  }
  set starts [lsort -real [dict keys $columns]]
  set counts {}
  foreach x $starts {
    lappend counts [llength [dict get $columns $x]]
  }
  if {$counts eq {2 2 2 1 1}} {
    pass "engines: five columns of 2 2 2 1 1"
  } else {
    fail "engines: columns of {$counts}, expected {2 2 2 1 1}"
  }

  # channels
  #
  # Each row is measured from the west edge, the upper row up to the
  # notch's west edge.
  set widths {}
  foreach row [list $lower $upper] east [list $die_x1 $nx0] {
    set previous_right $die_x0
    set row_widths {}
    foreach entry [lsort -real -index 1 [lmap inst $row {list $inst [lindex [bounds $inst] 0]}]] {
      lassign [bounds [lindex $entry 0]] x0 y0 x1 y1
      lappend row_widths [format %.2f [expr {$x0 - $previous_right}]]
      set previous_right $x1
    }
    lappend row_widths [format %.2f [expr {$east - $previous_right}]]
    lappend widths $row_widths
  }
  set rows {}
  foreach x $starts {
    set stack [lsort -real -index 1 [lmap inst [dict get $columns $x] {list $inst [lindex [bounds $inst] 1]}]]
    lassign [bounds [lindex $stack 0 0]] x0 y0 x1 y1
    for {set i 1} {$i < [llength $stack]} {incr i} {
      set below [lindex [bounds [lindex $stack [expr {$i - 1}] 0]] 3]
      set above [lindex [bounds [lindex $stack $i 0]] 1]
      lappend rows [format %.2f [expr {$above - $below}]]
      if {$above - $below < -1e-3} {
        fail [format "engines: the engines of the column at x %.1f overlap" $x]
      }
    }
    set top [lindex [bounds [lindex $stack end 0]] 3]
    if {$x1 <= $nx0 + 1e-3 && [llength $stack] == 2 && $die_y1 - $top > 1e-3} {
      fail [format "engines: %.2f um between the column at x %.1f and the north edge" [expr {$die_y1 - $top}] $x]
    }
    if {$x0 >= $nx0 - 1e-3} {
      set strip [expr {$ny0 - $top}]
      if {$strip > 12.0 + 1e-3} {
        fail [format "strip: %.2f um between the east engine at x %.1f and the notch, wider than the 12 um of a channel" $strip $x]
      } else {
        pass [format "strip: %.2f um between the east engine at x %.1f and the notch, at most 12" $strip $x]
      }
    }
  }
  set south [expr {$engine_bottom - $die_y0}]
  set wide 0
  foreach width [concat {*}$widths $rows $south] {
    if {$width > 12.0 + 1e-3} {
      incr wide
    }
  }
  if {[llength [lsort -unique $rows]] > 1} {
    fail "channels: the row channels of the columns differ, {$rows} um"
  }

  if {$wide} {
    fail [format "channels: vertical lower {%s} and upper {%s} um, row {[lsort -unique $rows]} um and south %.2f um, at most 12" {*}$widths $south]
  } else {
    pass [format "channels: vertical lower {%s} and upper {%s} um, row {[lsort -unique $rows]} um and south %.2f um, all at most 12" {*}$widths $south]
  }

  # Every engine's pin edge must face a channel shared with the neighbour
  # across it, or the outer channel.
  set blind 0
  foreach inst $engines {
    lassign [bounds $inst] x0 y0 x1 y1
    set side [pin_side $inst]
    set space [expr {$side eq "west" ? $x0 - $die_x0 : $die_x1 - $x1}]
    foreach other $engines {
      lassign [bounds $other] ox0 oy0 ox1 oy1
      if {$oy0 >= $y1 || $oy1 <= $y0} {
        continue
      }
      if {$side eq "west" && $ox1 <= $x0 + 1e-3} {
        set space [expr {min($space, $x0 - $ox1)}]
      }
      if {$side eq "east" && $ox0 >= $x1 - 1e-3} {
        set space [expr {min($space, $ox0 - $x1)}]
      }
    }
    if {$side eq "none" || $space < 1.0} {
      incr blind
      fail "engines: the pins of [$inst getName] face no channel"
    }
  }
  if {!$blind} {
    pass "engines: every pin edge faces a channel"
  }

  # pins
  set misplaced {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    lassign [bounds $bterm] x0 y0 x1 y1
    if {[string match rd_* $name]} {
      set ok [expr {$y0 <= $die_y0 + 1e-3}]
    } elseif {[string match out_* $name]} {
      set ok [expr {abs($x1 - $nx0) < 1e-3 && $y0 >= $ny0 - 1e-3}]
    } elseif {[regexp {^(p|clk|rst_n|scan_en)} $name]} {
      set ok [expr {$x0 <= $die_x0 + 1e-3 && $y1 <= $engine_bottom}]
    } elseif {[string match scan_* $name]} {
      set ok [expr {$y0 <= $die_y0 + 1e-3}]
      if {$y1 >= $die_y1 - 1e-3} {
        set ok 1
        foreach inst $engines {
          lassign [bounds $inst] ex0 ey0 ex1 ey1
          if {$x1 > $ex0 && $x0 < $ex1} {
            set ok 0
          }
        }
      }
    } else {
      set ok 1
    }
    if {!$ok} {
      lappend misplaced $name
    }
  }
  if {[llength $misplaced]} {
    fail "pins: [llength $misplaced] misplaced, first [lindex $misplaced 0]"
  } else {
    pass "pins: rd_ on the south edge, chains on the south edge or at a channel's head, out_ ending on the notch's west edge, APB, clocks and resets on the west edge within the south channel"
  }

  # out_ pins' access
  #
  # No supply shape stands on M3 to M5 (via stacks from M2 included) within
  # 1.5 um of the notch's west edge, from 5.4 um under the notch's south
  # edge to 0.54 um above the highest out_ pin. T76's router shorted an
  # output to a rail's via stack there (runs/top_route.rst, T76 and T77p).
  set pins_top $ny0
  foreach bterm [$block getBTerms] {
    if {[string match out_* [$bterm getName]]} {
      set pins_top [expr {max($pins_top, [lindex [bounds $bterm] 3])}]
    }
  }
  set corridor [list [expr {$nx0 - 1.5}] [expr {$ny0 - 5.4}] $nx0 [expr {$pins_top + 0.54}]]
  set intruders {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [expr {[$sbox getBlockVia] ne "NULL" ? [$sbox getBlockVia] : [$sbox getTechVia]}]
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set layers [list [[$sbox getTechLayer] getName]]
        }
        if {[llength [lsearch -all -inline -regexp $layers {^M[345]$}]] && [overlaps [bounds $sbox] $corridor]} {
          lappend intruders "[$net getName] [join $layers -] at [lmap v [bounds $sbox] {format %.3f $v}]"
        }
      }
    }
  }
  if {[llength $intruders]} {
    fail "out_ access: [llength $intruders] supply shapes on M3 to M5 within 1.5 um of the notch beside the out_ pins (first [lindex $intruders 0])"
  } else {
    pass "out_ access: no supply shape on M3 to M5 within 1.5 um of the notch beside the out_ pins"
  }

  # the top's own chains come first, the last of them on pclk
  set ports [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*}]]
  set own [expr {$ports - 21 * [llength $engines]}]
  set chains {}
  for {set chain 0} {$chain < $own} {incr chain} {
    lappend chains $chain [expr {$chain == $own - 1 ? "pclk" : "clk"}]
  }
  check_scan $block $chains
}

if {$failures} {
  puts "$level: $failures floorplan checks failed"
  exit 1
}
puts "$level: floorplan checks passed"
