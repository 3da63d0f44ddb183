# bridges across engines
#
# A signal net whose driver stands in one vertical channel and some of its
# loads in another, with an engine between them at both heights, gets a
# buffer in the nearest horizontal channel for the loads on each side, so
# that its wires run round the engine. Unbuffered, such a net has no path
# but across the engine on the layers it blocks: T64's ld_credit[7], from
# engine 7's pin in channel C to a gate in channel B, took 247 tracks over
# engine 6. It runs on legal positions only (T65 bridged from the global
# placement, and a cell that moved later left a detour), and clock nets,
# gated ones included, are the tree's. An engine pin counts as standing in
# the channel it faces. Needs in_channel, engine_between and row_beside
# (onto_rows.tcl).
proc channel_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set step [ord::microns_to_dbu 0.5]
    set x [expr {$x - [$box xMin] < [$box xMax] - $x ? [$box xMin] - $step : [$box xMax] + $step}]
  }
  return [list $x $y]
}

proc clock_net {net} {
  if {[$net getSigType] ne "SIGNAL"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal] && [string match ICG* [$master getName]]} {
      return 1
    }
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

set bridge_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
set bridged {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [clock_net $net]} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    continue
  }
  lassign [channel_point $driver] x y
  if {![in_channel $x $y $blocked]} {
    continue
  }

  # far loads by side
  set sides [dict create]
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver || ![$iterm isInputSignal]} {
      continue
    }
    lassign [channel_point $iterm] px py
    if {![in_channel $px $py $blocked]} {
      continue
    }
    set between [engine_between $x $y $px $py $blocked]
    if {$between ne ""} {
      dict lappend sides [expr {$px > $x}] [list $iterm $px $between]
    }
  }

  dict for {side loads} $sides {
    set sum_x 0
    foreach load $loads {
      incr sum_x [lindex $load 1]
    }
    set bx [expr {($x + $sum_x / [llength $loads]) / 2}]
    set best [row_beside $bx $y $bridge_master [lindex $loads 0 2] $rows]
    if {$best eq ""} {
      continue
    }
    set index 0
    while {[$block findInst bridge_$index] ne "NULL" || [$block findNet bridge_${index}_net] ne "NULL"} {
      incr index
    }
    set buffer [odb::dbInst_create $block $bridge_master bridge_$index]
    set output [odb::dbNet_create $block bridge_${index}_net]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    foreach load $loads {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $output
    }
    $buffer setLocation {*}$best
    $buffer setPlacementStatus PLACED
    lappend bridged [$net getName]
  }
}
utl::info FLW 939 "Put [llength $bridged] buffers in horizontal channels for nets that led from one vertical channel across an engine to another: [join $bridged {, }]."
