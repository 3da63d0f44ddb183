# engine port registers
#
# The stage registers of an engine pair lie on a straight path between the
# pair's pins and the next stage, where the placer is indifferent to their
# height and spreads them along the channel. An unload register far from the
# pins draws both engines' buses up the channel instead of the merged one,
# and a load register away from the pins draws its bus past them twice. Each
# such register is put at the height of the engine pins it drives or reads,
# with the gates between it and the pins. The placer's spread across the
# channel is kept, since a column of registers in its middle crowded M2 and
# M3 (T15).
set block [ord::get_db_block]

proc engine_pins {net {prefix ""}} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock] && [string match "$prefix*" [[$iterm getMTerm] getName]]} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc fanout {inst} {
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      incr count [expr {[[$iterm getNet] getITermCount] - 1}]
    }
  }
  return $count
}

proc signal_inputs {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend nets $net
    }
  }
  return $nets
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# Load registers drive the pins through at most two buffers or inverters.
proc load_path {register} {
  set cells {}
  set net [[$register findITerm QN] getNet]
  for {set depth 0} {$depth < 3} {incr depth} {
    set pins [engine_pins $net]
    if {[llength $pins]} {
      return [list $cells $pins]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        set next $inst
        break
      }
    }
    if {$next eq "NULL"} {
      break
    }
    lappend cells $next
    set net [[$next findITerm Y] getNet]
  }
  return [list {} {}]
}

# Unload registers read the unload pins through the merge gates, at most
# three deep. Gates that fan out further are shared control, and stay.
proc unload_path {register} {
  set cells {}
  set pins {}
  set frontier [lsearch -all -inline -not [signal_inputs $register] [[$register findITerm SI] getNet]]
  for {set depth 0} {$depth < 3 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      set found [engine_pins $net ul_]
      if {[llength $found]} {
        lappend pins {*}$found
        continue
      }
      set driver [net_driver $net]
      if {$driver eq "NULL" || [[$driver getMaster] isBlock] || [string match SDFH* [[$driver getMaster] getName]]
          || [fanout $driver] > 4} {
        continue
      }
      lappend cells $driver
      lappend next {*}[signal_inputs $driver]
    }
    set frontier $next
  }
  return [list $cells $pins]
}

set placed 0
set pulled 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[regexp {^u_distribution\.gen_pair\\\[[0-9]+\\\]\.u_beat\.} $name]} {
    lassign [load_path $inst] cells pins
  } elseif {[regexp {^u_collector\.gen_pair\\\[[0-9]+\\\]\.u_beat\.} $name]} {
    lassign [unload_path $inst] cells pins
  } else {
    continue
  }
  if {![llength $pins]} {
    continue
  }
  set xs [lmap iterm $pins {[$iterm getBBox] xMin}]
  if {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > [ord::microns_to_dbu 20.0]} {
    continue
  }
  set y 0
  foreach iterm $pins {
    set box [$iterm getBBox]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
  }
  set y [expr {$y / [llength $pins]}]
  foreach cell [concat [list $inst] $cells] {
    $cell setLocation [lindex [$cell getLocation] 0] $y
  }
  incr placed
  incr pulled [llength $cells]
}
utl::info FLW 940 "Put $placed engine port registers and $pulled cells of their paths beside their pins."

# channel and read registers
#
# The read register and each channel's load register belong in the south
# channel. Drawn up a channel by the spread of their loads, they take tracks
# that the upper pair's bus needs.
set row_height [ord::microns_to_dbu 0.27]
set footed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {![regexp {^u_distribution\.gen_channel\\\[[0-9]+\\\]\.u_beat\.} $name]
      && ![regexp {^u_read_port\.u_input\.} $name]} {
    continue
  }
  $inst setLocation [lindex [$inst getLocation] 0] [expr {$row_height * (1 + $footed % 36)}]
  incr footed
}
utl::info FLW 941 "Put $footed read and channel registers in the south channel."
