# stage registers, held through global placement
#
# Left to the placer after a y-only correction, T28's registers stood far
# from their places: the pair 0 unload register over x 144 to 338 um, much
# of it in the south channel under engine 2, the channel load registers
# along 235 um of the south channel, and the APB and core registers up
# channel A, which took the tracks of the buses there (runs/top_route.rst).
# Each register is now put at its place before global placement and held
# there, so that the gates between registers follow, and global_place.tcl
# releases them for legalization. The places are listed in the
# specification's floorplan section.
set ::block [ord::get_db_block]
set block $::block

proc engine_pins {net {prefix ""}} {
  set pins {}
  if {$net eq "NULL"} {
    return $pins
  }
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
  for {set depth 0} {$depth < 3 && $net ne "NULL"} {incr depth} {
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


set ::site [[lindex [$::block getRows] 0] getSite]
set ::row_height [$::site getHeight]
set ::slot_width [ord::microns_to_dbu 1.62]
set ::halo [ord::microns_to_dbu 1.0]

# engine columns and the channels between them, for each row
#
# The upper row stands west of the lower one by the row shift (outline.tcl),
# so its channels are found from its own engines: upper A between engines
# 1 and 3, and upper B from engine 5 to the notch's west edge. ::gaps holds
# the lower row's channels A, B and C, which the load stages and channel A's
# unload register use.
set ::notch_box ""
foreach blockage [$::block getBlockages] {
  if {![$blockage isSoft]} {
    set ::notch_box [$blockage getBBox]
  }
}
set ::south_top 1e12
foreach inst [$::block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set ::south_top [expr {min($::south_top, [[$inst getBBox] yMin])}]
  }
}
proc row_gaps {row} {
  set spans {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      if {($row eq "lower") == ([$box yMin] == $::south_top)} {
        lappend spans [list [$box xMin] [$box xMax]]
      }
    }
  }
  set spans [lsort -integer -index 0 $spans]
  if {$row eq "upper" && $::notch_box ne ""} {
    lappend spans [list [$::notch_box xMin] [$::notch_box xMax]]
  }
  set gaps {}
  for {set i 1} {$i < [llength $spans]} {incr i} {
    set west [lindex $spans [expr {$i - 1}] 1]
    set east [lindex $spans $i 0]
    if {$east - $west > 2 * $::halo} {
      lappend gaps [list $west $east]
    }
  }
  return $gaps
}
set ::gaps [row_gaps lower]
set ::upper_gaps [row_gaps upper]
set ::row_middle 0
foreach inst [$::block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMin] == $::south_top} {
    set ::row_middle [expr {[[$inst getBBox] yMax]}]
  }
}
set ::row_middle [expr {$::row_middle + [ord::microns_to_dbu 5.4]}]
utl::info FLW 948 "Channels of the lower row at x [join [lmap gap $::gaps {format {%.3f-%.3f} {*}[lmap v $gap {ord::dbu_to_microns $v}]}] {, }] um, of the upper row at x [join [lmap gap $::upper_gaps {format {%.3f-%.3f} {*}[lmap v $gap {ord::dbu_to_microns $v}]}] {, }] um."

# A point above the middle of the row channel takes the upper row's channels.
proc channel_at {x y} {
  set gaps [expr {$y > $::row_middle ? $::upper_gaps : $::gaps}]
  foreach gap $gaps {
    lassign $gap west east
    if {$x >= $west - $::halo && $x <= $east + $::halo} {
      return [list $west $east]
    }
  }
  return ""
}

# slots: {row column} taken
array unset ::taken
proc take_slot {west east y} {
  set row [expr {int(round(double($y) / $::row_height))}]
  set first [expr {$west + $::halo}]
  set columns [expr {max(1, ($east - $::halo - $first - [ord::microns_to_dbu 1.35]) / $::slot_width + 1)}]
  for {set distance 0} {$distance < 60} {incr distance} {
    set r [expr {$row + ($distance % 2 ? ($distance + 1) / 2 : -$distance / 2)}]
    if {$r < 0} {
      continue
    }
    for {set column [expr {$r % 2}]} {$column < $columns} {incr column 2} {
      if {![info exists ::taken($r,$column,$west)]} {
        set ::taken($r,$column,$west) 1
        return [list [expr {$first + $column * $::slot_width}] [expr {$r * $::row_height}]]
      }
    }
  }
  return ""
}

proc hold {inst location} {
  lassign $location x y
  set site_width [$::site getWidth]
  $inst setLocation [expr {$site_width * ($x / $site_width)}] $y
  $inst setPlacementStatus FIRM
}

# SDFHx1 has only QN, so each bit's value comes out of an inverter. Left
# free, those inverters stood where their loads are: 284 of the 734 nets
# across channel B's foot in T34 ran from a channel register up to its
# inverter and back down, so the inverters are held on their flops.
set ::output_inverters 0
proc hold_inverters {inst} {
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    return
  }
  foreach iterm [$output getITerms] {
    set load [$iterm getInst]
    if {[$iterm isInputSignal] && [string match INV* [[$load getMaster] getName]]
        && [$load getPlacementStatus] ne "FIRM"} {
      hold $load [$inst getLocation]
      incr ::output_inverters
    }
  }
}

# engine port registers
set at_pins 0
set path_cells 0
set missed 0
foreach inst [$::block getInsts] {
  set name [$inst getName]
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[regexp {^u_collector\.gen_pair\\\[[0-9]+\\\]\.u_beat\.} $name]} {
    lassign [unload_path $inst] cells pins
  } else {
    lassign [load_path $inst] cells pins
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
  set channel [channel_at [lindex $xs 0] $y]
  set location [expr {$channel eq "" ? "" : [take_slot {*}$channel $y]}]
  if {$location eq ""} {
    incr missed
    continue
  }
  hold $inst $location
  hold_inverters $inst
  incr at_pins
  # The gates between a register and its pins are held on the register.
  # Left free in T29b, the unload merge gates of pair 0 stood in the row
  # channel above their register, and each unload bit crossed the head of
  # channel A twice. Legalization parts them.
  foreach cell $cells {
    if {[$cell getPlacementStatus] ne "FIRM"} {
      hold $cell [$inst getLocation]
      incr path_cells
    }
  }
}
utl::info FLW 940 "Held $at_pins engine port registers in their channels beside their pins, $missed without a place, and $path_cells cells of their paths on them."

# blocks in the south channel and the row channel
#
# A block takes one slot in four, alternating between rows. At one in two,
# T30's blocks in the south channel held about 40% flops before their gates
# and buffers, and the global route overflowed on M2 and M3 around them
# (14,885 and 18,238 of 48,245).
#
# A block of a wider stride takes one slot in that many, for logic that
# needs more room around its flops.
proc hold_block {insts center bottom top {stride 4}} {
  set first [expr {($bottom + $::halo + $::row_height - 1) / $::row_height}]
  set rows [expr {($top - $::halo) / $::row_height - $first}]
  set columns [expr {([llength $insts] + $rows - 1) / $rows}]
  set west [expr {$center - ($stride / 2 * $columns * $::slot_width)}]
  set east [expr {$center + ($stride / 2 * $columns * $::slot_width)}]
  set index 0
  foreach inst $insts {
    set row [expr {$first + $index % $rows}]
    set column [expr {$stride * ($index / $rows) + $stride / 2 * ($row % 2)}]
    hold $inst [list [expr {$west + $column * $::slot_width}] [expr {$row * $::row_height}]]
    hold_inverters $inst
    incr index
  }
  return [list $west $east]
}

proc flops_matching {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [regexp $pattern [$inst getName]]
        && [$inst getPlacementStatus] ne "FIRM"} {
      lappend found $inst
    }
  }
  return [lmap pair [lsort -dictionary -index 0 [lmap inst $found {list [$inst getName] $inst}]] {lindex $pair 1}]
}

# Each pair's flop of the engines' reset tree stands among the engine reset
# flops that it drives. Left free, pair 4's stood in channel B and its wire
# to engine 7's reset flop in channel C crossed engine 6 (T45 to T47).
foreach inst [flops_matching {^u_resets\.engine_tree_pair}] {
  set xs {}
  set ys {}
  foreach net [list [[$inst findITerm QN] getNet]] {
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      set targets [list $load]
      if {[string match INV* [[$load getMaster] getName]]} {
        set targets [lmap next [[[$load findITerm Y] getNet] getITerms] {$next getInst}]
      }
      foreach target $targets {
        if {[string match {u_resets.engine_rst_n*} [$target getName]] && [$target getPlacementStatus] eq "FIRM"} {
          lassign [$target getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
  }
  if {![llength $xs]} {
    continue
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set channel [channel_at $x $y]
  set location [expr {$channel eq "" ? "" : [take_slot {*}$channel $y]}]
  if {$location ne ""} {
    hold $inst $location
    hold_inverters $inst
  }
}

set config_bits 35
set engine_count 0
foreach inst [$::block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr engine_count
  }
}

# A channel's configuration and valid flops go with its load register. Left
# to the placer, channel C's configuration stood in channel B, beside its
# source, and its repeaters crossed engine 6 to reach pair 4 (T29d).
# Synthesis names them three ways: the configuration of channels A and C
# as channel_config[k] with k counted over all channels, the valid flops as
# channel_valid[c][e], and channel B's configuration after the net it
# drives, gen_channel[2].source_config[k], since channel C takes its beat
# and configuration from B (channel_source in pipit_pkg). Up to T57 B's
# configuration matched none of these and stood free, between x 236 and
# 294 um, and every valid flop went with channel A.
array unset stage_flops
foreach inst [flops_matching {^u_distribution\.(channel_(config|valid)|gen_channel\\\[[0-9]+\\\]\.source_config)\\\[}] {
  set name [$inst getName]
  if {[regexp {^u_distribution\.channel_config\\\[([0-9]+)\\\]} $name -> index]} {
    set channel [expr {$index / $config_bits}]
  } elseif {[regexp {^u_distribution\.channel_valid\\\[([0-9]+)\\\]} $name -> index]} {
    set channel $index
  } elseif {[regexp {^u_distribution\.gen_channel\\\[([0-9]+)\\\]\.source_config} $name -> index]} {
    set channel [expr {$index - 1}]
  } else {
    utl::error FLW 949 "Cannot tell the channel of configuration or valid flop $name."
  }
  lappend stage_flops($channel) $inst
}

# The load register of channels B and C ends at the west edge of its
# channel. The beat arrives from the west and leaves north up the channel
# and, for B, east to C, so each bit's wires cross each cut of the south
# channel once. Centred on channel B (up to T57), the register's east half
# took each bit in from the west and sent it back to the channel, and the
# south channel at x 455 um carried 479 nets against about 450 tracks.
set stage_first [expr {($::halo + $::row_height - 1) / $::row_height}]
set stage_rows [expr {($::south_top - $::halo) / $::row_height - $stage_first}]
for {set channel 1} {$channel < [llength $::gaps]} {incr channel} {
  lassign [lindex $::gaps $channel] west east
  set flops [flops_matching "^u_distribution\\.gen_channel\\\\\\\[$channel\\\\\\\]\\.u_beat\\."]
  if {[info exists stage_flops($channel)]} {
    lappend flops {*}$stage_flops($channel)
  }
  set half [expr {2 * (([llength $flops] + $stage_rows - 1) / $stage_rows) * $::slot_width}]
  set span [hold_block $flops [expr {$west - $half}] 0 $::south_top]
  utl::info FLW 942 "Held [llength $flops] flops of channel $channel's load stage at its foot, x [format %.1f [ord::dbu_to_microns [lindex $span 0]]] to [format %.1f [ord::dbu_to_microns [lindex $span 1]]] um."
}

# Channel A's load stage and the read register stand over the rd_ pins, bit
# by bit, so that A's copy of the beat stays where it arrives and only B's
# runs along the south channel. A column holds the read and stage flops of
# consecutive bits, read flops on even rows and stage flops on odd ones, at
# the x of its first bit's pin.
array unset pin_x
foreach bterm [$::block getBTerms] {
  set box [$bterm getBBox]
  set pin_x([$bterm getName]) [expr {([$box xMin] + [$box xMax]) / 2}]
}
set read_flops [flops_matching {^u_read_port\.u_input\.}]
array unset stage_of
foreach stage [flops_matching {^u_distribution\.gen_channel\\\[0\\\]\.u_beat\.}] {
  regexp {u_beat\.q\\\[([0-9]+)\\\]} [$stage getName] -> index
  set stage_of($index) $stage
}
set first_row [expr {($::halo + $::row_height - 1) / $::row_height}]
set rows [expr {($::south_top - $::halo) / $::row_height - $first_row}]
set bits_per_column [expr {$rows / 2}]
set site_width [$::site getWidth]
set stage_held 0
set read_west 1e12
set read_east 0
set bit 0
foreach read $read_flops {
  regexp {\\\[([0-9]+)\\\]} [$read getName] -> index
  if {$index < 256} {
    set pin "rd_data\[$index\]"
  } elseif {$index < 264} {
    set pin "rd_tag\[[expr {$index - 256}]\]"
  } else {
    set pin rd_last
  }
  if {$bit % $bits_per_column == 0} {
    set column_x [expr {$site_width * (($pin_x($pin) - $::slot_width) / $site_width)}]
  }
  set row [expr {$first_row + 2 * ($bit % $bits_per_column)}]
  hold $read [list $column_x [expr {$row * $::row_height}]]
  hold_inverters $read
  if {[info exists stage_of($index)]} {
    incr stage_held
    hold $stage_of($index) [list [expr {$column_x + 2 * $::slot_width}] [expr {($row + 1) * $::row_height}]]
    hold_inverters $stage_of($index)
  }
  set read_west [expr {min($read_west, $column_x)}]
  set read_east [expr {max($read_east, $column_x + 4 * $::slot_width)}]
  incr bit
}
utl::info FLW 941 "Held [llength $read_flops] read flops and $stage_held flops of channel 0's load stage over the read pins, x [format %.1f [ord::dbu_to_microns $read_west]] to [format %.1f [ord::dbu_to_microns $read_east]] um."

# The read port's framing and ready flops and the dispatcher's credits
# stand east of the read register, beside the rd_valid and rd_ready pins.
# rd_valid reaches each of them within the cycle through the accept logic,
# on the input's port budget, while their other inputs (the third credit
# return stage, the credits themselves) are register paths of a whole
# cycle. Left free, the credits followed their return stages toward the
# engines: T70b's worst setup path ran from rd_valid into
# u_dispatcher.credits[1][5] through one 237 ps wire between two repair
# buffers (-117.3 ps at SS in sign-off). They take one slot in eight: at one
# in four, the accept logic and the hold buffers of the rd_ inputs packed
# x 220 to 222.5 um, where 35 of T75's 45 routing violations stayed.
set framing [concat [flops_matching {^u_dispatcher\.}] [flops_matching {^u_read_port\.}]]
set half [expr {4 * (([llength $framing] + $rows - 1) / $rows) * $::slot_width}]
set span [hold_block $framing [expr {$read_east + [ord::microns_to_dbu 2.0] + $half}] 0 $::south_top 8]
utl::info FLW 938 "Held [llength $framing] read port and dispatcher flops beside the read pins, x [format %.1f [ord::dbu_to_microns [lindex $span 0]]] to [format %.1f [ord::dbu_to_microns [lindex $span 1]]] um."

# channel A's configuration and valid flops west of them, toward their source
set flops $stage_flops(0)
set half [expr {2 * (([llength $flops] + $rows - 1) / $rows) * $::slot_width}]
set span [hold_block $flops [expr {$read_west - [ord::microns_to_dbu 2.0] - $half}] 0 $::south_top]
set ::control_east [lindex $span 0]
utl::info FLW 942 "Held [llength $flops] configuration and valid flops of channel 0's load stage at its foot, x [format %.1f [ord::dbu_to_microns [lindex $span 0]]] to [format %.1f [ord::dbu_to_microns [lindex $span 1]]] um."

# The collector's outcome flops stand in the row channel: left free, they
# moved 100 um west of the spare groups placed beside them (T38), and the
# rehearsal found four INVx2 within reach of the site against eight needed.
# The core side's events, counters and status register go west with the
# APB registers that read them. Held beside the collector up to T57, their
# 36 status bits ran from the row channel across engine 2 and west along
# the south channel at channel A's foot: 51 nets crossed x 175 um there,
# and their jogs over engine 2 left 246 tracks over. Now only the outcome
# (three bits) crosses the die.
set row_bottom 1e12
set row_top 1e12
foreach inst [$::block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$box yMin] == $::south_top} {
      set row_bottom [expr {min($row_bottom, [$box yMax])}]
    } else {
      set row_top [expr {min($row_top, [$box yMin])}]
    }
  }
}
#
# The core reset's synchronizer and the root of the engines' reset tree
# stand there too, in the middle of what they reset. Under engine 0, beside
# the APB, the reset reached the collector's token stages at -547.8 ps after
# T30's global route.
#
# The collector's queue control (fill count, pointers, valid flags and the
# outstanding count) stands with them. Left free, it followed wherever the
# placer left its gates over engines 2 and 4, and legalization took those
# to the south channel or the row channel, whichever was nearer: T68's
# outstanding count crossed engine 2 three times (-310.3 ps at SS in
# sign-off), and a placement of T69 put the fill count south of engine 4
# and its gates north of it (-257.9 ps at placement).
set counters [flops_matching {^(u_resets\.(u_clk_rst_sync|engine_tree_root)|u_collector\.(returned|returned_outcome|fill|queue_filled|write_pointer|read_pointer|out_valid|merge_valid|channel_valid|pair_valid|outstanding|started)\M)}]
#
# The block stands at x 390 um, between the back-to-back boundary and
# channel B. At x 330 um (T54) the collector's queue and counter logic
# gathered round it and filled the row channel's rows between x 300 and
# 375 um to 33 to 46%, against 8 to 10% east of them, and the local wires
# there spilled over engines 4 and 5 (509 tracks over).
set span [hold_block $counters [ord::microns_to_dbu 390.0] $row_bottom $row_top]
utl::info FLW 945 "Held [llength $counters] outcome, queue control and reset flops in the row channel, x [format %.1f [ord::dbu_to_microns [lindex $span 0]]] to [format %.1f [ord::dbu_to_microns [lindex $span 1]]] um."

set control [flops_matching {^(u_apb_regs\.|u_core_regs\.|u_resets\.u_)}]
set half [expr {2 * (([llength $control] + $rows - 1) / $rows) * $::slot_width}]
set span [hold_block $control [expr {min([lindex $::gaps 0 0] / 2, $::control_east - [ord::microns_to_dbu 2.0] - $half)}] 0 $::south_top]
utl::info FLW 944 "Held [llength $control] APB, configuration and synchronizer flops under the first column, x [format %.1f [ord::dbu_to_microns [lindex $span 0]]] to [format %.1f [ord::dbu_to_microns [lindex $span 1]]] um."

# Channel A's unload register stands at the head of its lower channel, so
# that neither pair of A is more than about 450 um from the merge register.
lassign [lindex $::gaps 0] west east
set unload [flops_matching {^u_collector\.gen_channel\\\[0\\\]\.u_beat\.}]
set span [hold_block $unload [expr {($west + $east) / 2}] $row_bottom $row_top]
utl::info FLW 946 "Held channel 0's unload register at the head of its channel, x [format %.1f [ord::dbu_to_microns [lindex $span 0]]] to [format %.1f [ord::dbu_to_microns [lindex $span 1]]] um."
# The gates ahead of a held register, two deep, go with it as well: T35's
# channel merge gates stood between the pair unload registers whose outputs
# they merge, and 143 unload bits crossed the foot of upper channel A twice.
# Gates that fan out further are shared control, and stay free.
set input_gates 0
foreach inst [$::block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [$inst getPlacementStatus] ne "FIRM"} {
    continue
  }
  hold_inverters $inst
  set frontier [lsearch -all -inline -not [signal_inputs $inst] [[$inst findITerm SI] getNet]]
  for {set depth 0} {$depth < 2 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      set driver [net_driver $net]
      if {$driver eq "NULL" || [[$driver getMaster] isBlock] || [$driver getPlacementStatus] eq "FIRM"
          || [string match SDFH* [[$driver getMaster] getName]] || [fanout $driver] > 4} {
        continue
      }
      hold $driver [$inst getLocation]
      incr input_gates
      lappend next {*}[signal_inputs $driver]
    }
    set frontier $next
  }
}
utl::info FLW 947 "Held $::output_inverters output inverters and $input_gates input gates on their flops."
