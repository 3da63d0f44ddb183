# engine trunk
#
# The engines' clock pins, which clock_pins.tcl took off the clock net, hang
# on a trunk of their own from a root buffer at the end of the clock
# lead-in (clock_pins.tcl), in the middle of the south channel. Its buffers are placed by hand along the
# south channel and up the three vertical channels, about 100 um apart. From
# the west end of the south channel (T32), the trunk reached engines 5 and 7
# 131 and 95 ps after the others. Buffered by repair_clock_nets instead, the
# trunk chained the pins and reached them from 217 to 758 ps on T23's
# placement.
set block [ord::get_db_block]
set port_net $::clock_root_net

# The output net takes the buffer's name with _net after it: a netlist may not
# give a cell and a wire one name (T28's 6_final.v stopped Yosys there).
proc clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $output
}

# The upper taps stand in the middle of the upper row's channels, which the
# row shift (outline.tcl) moves off the lower ones: A between engines 1 and
# 3, B between engine 5 and the notch's west edge. Each is a BUFx24 of
# 1.62 um, placed by its west side.
proc engine_box {index} {
  return [[[ord::get_db_block] findInst "gen_engine\\\[$index\\\].u_engine"] getBBox]
}
set notch_west 1e12
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set notch_west [ord::dbu_to_microns [[$blockage getBBox] xMin]]
  }
}
set upper_a [expr {([ord::dbu_to_microns [[engine_box 1] xMax]] + [ord::dbu_to_microns [[engine_box 3] xMin]]) / 2 - 0.81}]
set upper_b [expr {([ord::dbu_to_microns [[engine_box 5] xMax]] + $notch_west) / 2 - 0.81}]
set trunk [subst {
  {root     300   1     {}}
  {south_1  225   5     root}
  {south_2  148.5 5     south_1}
  {west_1   148.5 101.6 south_2}
  {west_2   148.5 215   west_1}
  {west_3   $upper_a 321.9 west_2}
  {south_4  375   5     root}
  {south_5  445   5     south_4}
  {middle_1 445   101.6 south_5}
  {middle_2 445   215   middle_1}
  {middle_3 $upper_b 321.9 middle_2}
  {south_6  525   5     south_5}
  {east_1   600   5     south_6}
  {east_2   600   101.6 east_1}
}]
utl::info FLW 957 [format "Upper trunk taps at x %.3f um (A) and %.3f um (B)." $upper_a $upper_b]
foreach node $trunk {
  lassign $node name x y parent
  set input [expr {$parent eq "" ? $port_net : $node_net($parent)}]
  set node_net($name) [clock_buffer engine_clock_$name BUFx24_ASAP7_75t_L $x $y $input]
}

set engine_tap {0 west_1 1 west_3 2 west_1 3 west_3 4 middle_1 5 middle_3 6 middle_1 7 east_2}
foreach pin $::engine_clock_pins {
  lassign $pin name terminal
  regexp {(\d+)} $name -> index
  set iterm [[$block findInst $name] findITerm $terminal]
  lassign [$iterm getAvgXY] found x y
  set net [clock_buffer engine_clock_$index BUFx12f_ASAP7_75t_L [ord::dbu_to_microns $x] \
    [ord::dbu_to_microns $y] $node_net([dict get $engine_tap $index])]
  $iterm connect $net
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement

# register taps
#
# The taps stand one to nine trunk nodes from the pin, over local trees of
# different depths. A tap whose registers come early against the latest
# tap's mean takes buffers at its input, about 38 ps each at the slow
# corner, and is checked again after each round. They are BUFx24 like the
# trunk, whose delay at the fast corner is 0.62 of the slow one's: HB delay
# cells (0.51) balanced a first trial at the slow corner, and at the fast
# one left the padded taps up to 150 ps early, with 3,374 hold endpoints.
source $::env(PIPIT_ROOT)/flow/common/clock_balance.tcl
proc tap_arrivals {} {
  set tap_pins [dict create]
  foreach pin [all_registers -clock clk -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] eq "pipit_engine"} {
      continue
    }
    set driver [clock_driver $pin]
    while {$driver ne ""} {
      set cell [get_cells -of_objects $driver]
      if {[string match register_tap_* [get_full_name $cell]]} {
        dict lappend tap_pins [get_full_name $cell] $pin
        break
      }
      set master [get_property $cell ref_name]
      if {[string match ICG* $master]} {
        set driver [clock_driver [get_pins -of_objects $cell -filter "name == CLK"]]
      } elseif {[tree_buffer $master]} {
        set driver [clock_driver [get_pins -of_objects $cell -filter "name == A"]]
      } else {
        break
      }
    }
  }
  set arrivals [dict create]
  dict for {tap pins} $tap_pins {
    dict set arrivals $tap [mean_arrival $pins]
  }
  return $arrivals
}

set tap_delay 38.0
set tap_tolerance 10.0
set tap_delay_count 0
for {set round 0} {$round < 4} {incr round} {
  set arrivals [tap_arrivals]
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  set changed 0
  dict for {tap arrival} $arrivals {
    set inst [$block findInst $tap]
    lassign [$inst getLocation] x y
    for {set early [expr {$latest - $arrival}]} {$early > $tap_delay / 2 + $tap_tolerance} \
      {set early [expr {$early - $tap_delay}]} {
      set name register_tap_delay_$tap_delay_count
      insert_buffer -buffer_cell BUFx24_ASAP7_75t_L -load_pins [get_pins $tap/A] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name $name -net_name ${name}_net
      incr tap_delay_count
      incr changed
    }
  }
  estimate_parasitics -placement
  if {!$changed} {
    break
  }
}
set arrivals [tap_arrivals]
set values [lsort -real [dict values $arrivals]]
utl::info FLW 907 [format "Register taps: %d delay buffers, tap means %.1f to %.1f ps." \
  $tap_delay_count [lindex $values 0] [lindex $values end]]
detailed_placement
estimate_parasitics -placement

# engine delays
#
# Each engine's pin is delayed until the pin's arrival plus the engine's own
# insertion (max_clock_tree_path of its clk pin, the latest of the loaded
# views) meets the median arrival at the top's registers, at the slow corner.
# Delay cells go in ahead of the engine's last buffer, the largest first,
# and one that overshoots by more than the tolerance is swapped for the next
# smaller. The HB cells are on the flow's dont-use list and are placed here
# by name.
proc clock_tree_path {library_file pin_name} {
  set stream [open $library_file]
  set text [read $stream]
  close $stream
  set start [string first "pin(\"$pin_name\")" $text]
  set start [string first "max_clock_tree_path" $text $start]
  regexp -start $start {cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> value
  return $value
}

set insertion 0.0
foreach library [get_libs pipit_engine] {
  set insertion [expr {max($insertion, [clock_tree_path [get_property $library filename] clk])}]
}

proc register_median {} {
  set arrivals {}
  foreach pin [all_registers -clock clk -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne "pipit_engine"} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  set arrivals [lsort -real $arrivals]
  return [lindex $arrivals [expr {[llength $arrivals] / 2}]]
}

# register tree delay
#
# The trunk reached the upper engines' pins 72 ps after the target that the
# register median set (T33, clk in the middle of the south edge), so the
# register tree is delayed at its root until no engine comes late.
set engine_pins [get_pins -of_objects [get_cells -filter "ref_name == pipit_engine" *] -filter "name == clk"]
set latest_engine 0.0
foreach pin $engine_pins {
  set latest_engine [expr {max($latest_engine, [get_property $pin arrival_max_rise])}]
}
set register_loads {}
foreach iterm [$port_net getITerms] {
  if {[[$iterm getInst] getName] ne "engine_clock_root" && [[$iterm getMTerm] getIoType] eq "INPUT"} {
    lappend register_loads $iterm
  }
}
set count 0
while {[register_median] - $insertion < $latest_engine - 5.0 && $count < 6} {
  set name register_clock_delay_$count
  set delay [odb::dbInst_create $block [[ord::get_db] findMaster HB2xp67_ASAP7_75t_R] $name]
  set delay_net [odb::dbNet_create $block ${name}_net]
  $delay_net setSigType CLOCK
  set input_net [[lindex $register_loads 0] getNet]
  foreach iterm $register_loads {
    $iterm disconnect
    $iterm connect $delay_net
  }
  [$delay findITerm A] connect $input_net
  [$delay findITerm Y] connect $delay_net
  $delay setLocation {*}[[[lindex $register_loads 0] getInst] getLocation]
  $delay setPlacementStatus PLACED
  set register_loads [list [$delay findITerm A]]
  estimate_parasitics -placement
  incr count
}
if {$count} {
  detailed_placement
  estimate_parasitics -placement
}

# The groups are balanced after the root delay, so that none hangs on a
# net ahead of it. A second pass catches groups that the first one's taps
# moved. The engine trunk is left to the engines.
#
# No group is moved to a tap across the mouth of an upper channel: every
# wire to the pins of engines 1 and 3 crosses upper A's foot, which T62 left
# full (451 nets in 9.072 um), and T62's taps in upper A clocked groups in
# the row channel and lower A through it. A group moves to a tap within
# 100 um: T69's moves hung groups on up to 291 um of unbuffered wire.
set upper_bottom [ord::dbu_to_microns [[engine_box 1] yMin]]
set mouths [list \
  [list $upper_bottom [ord::dbu_to_microns [[engine_box 1] xMax]] [ord::dbu_to_microns [[engine_box 3] xMin]]] \
  [list $upper_bottom [ord::dbu_to_microns [[engine_box 5] xMax]] $notch_west]]
for {set pass 0} {$pass < 2} {incr pass} {
  balance_register_clocks clk 10.0 100.0 \
    {HB3xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_R BUFx2_ASAP7_75t_R} \
    {engine_clock_* register_clock_delay_* register_tap_delay_*} $mouths
}
detailed_placement
estimate_parasitics -placement

set median [register_median]
set target [expr {$median - $insertion}]
utl::info FLW 952 [format "Register median %.1f ps, engine insertion %.1f ps, engine pin target %.1f ps." \
  $median $insertion $target]

set delay_cells {HB4xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_R \
  BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L}
set tolerance 10.0
foreach pin $engine_pins {
  regexp {(\d+)} [get_full_name $pin] -> index
  set last [$block findInst engine_clock_$index]
  lassign [$last getLocation] x y
  set count 0
  while {$target - [get_property $pin arrival_max_rise] > $tolerance} {
    set name engine_clock_delay_${index}_$count
    insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins [get_pins engine_clock_$index/A] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name $name -net_name ${name}_out
    set inst [[[[$last findITerm A] getNet] getFirstOutput] getInst]
    foreach cell [lrange $delay_cells 1 end] {
      estimate_parasitics -placement
      if {[get_property $pin arrival_max_rise] - $target <= $tolerance} {
        break
      }
      $inst swapMaster [[ord::get_db] findMaster $cell]
    }
    estimate_parasitics -placement
    incr count
  }
  utl::info FLW 953 [format "Engine %d: %d delay cells, pin at %.1f ps." $index $count \
    [get_property $pin arrival_max_rise]]
}

detailed_placement
estimate_parasitics -placement

# timing repair
#
# The port budgets count from the mean clock arrival, which exists only once
# the tree is built. Read the constraints again before the repair.
set ::clock_tree_built 1
read_sdc $::env(PIPIT_ROOT)/constraints/pipit_top.flow.sdc
estimate_parasitics -placement
report_clock_skew -digits 1

# scan enable tree
#
# The constraints hold scan_en low, so the resizer leaves its net of 6,089
# pins unbuffered (about 330 ns of slew at the SE pins in T25). Buffered by
# the resizer alone, the net became a chain 92 buffers deep (T28). It gets
# a tree instead: a leaf buffer for every 40 um square's enables, at most 32
# each, a branch buffer for every 160 um square's leaves, and a root beside
# the pin. The resizer then repeats the long branch wires, with the case
# lifted. Without that, T70's root drove its branches at 5.4 ns of slew.
proc enable_groups {iterms size limit} {
  set groups {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set key [list [expr {int($x / $size)}] [expr {int($y / $size)}]]
    dict lappend groups $key $iterm
  }
  set split {}
  dict for {key members} $groups {
    set members [lsort -command {apply {{a b} {
      expr {[lindex [$a getAvgXY] 2] - [lindex [$b getAvgXY] 2]}}}} $members]
    for {set first 0} {$first < [llength $members]} {incr first $limit} {
      lappend split [lrange $members $first [expr {$first + $limit - 1}]]
    }
  }
  return $split
}

proc enable_buffer {name master members input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_net]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  set sum_x 0
  set sum_y 0
  foreach iterm $members {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
    $iterm disconnect
    $iterm connect $output
  }
  $inst setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
  $inst setPlacementStatus PLACED
  return [$inst findITerm A]
}

set enable_net [[$block findBTerm scan_en] getNet]
set enables [$enable_net getITerms]
set leaves {}
set index 0
foreach members [enable_groups $enables [ord::microns_to_dbu 40.0] 32] {
  lappend leaves [enable_buffer scan_enable_leaf_$index BUFx4f_ASAP7_75t_R $members $enable_net]
  incr index
}
set branches {}
set index 0
foreach members [enable_groups $leaves [ord::microns_to_dbu 160.0] 24] {
  lappend branches [enable_buffer scan_enable_branch_$index BUFx12f_ASAP7_75t_R $members $enable_net]
  incr index
}
set root [enable_buffer scan_enable_root BUFx16f_ASAP7_75t_R $branches $enable_net]
set pin_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
[$root getInst] setLocation [expr {[$pin_box xMax] + [ord::microns_to_dbu 2.0]}] [$pin_box yMin]
utl::info FLW 955 "Scan enable tree: [llength $enables] enables, [llength $leaves] leaves, [llength $branches] branches."
detailed_placement
estimate_parasitics -placement

# Repair puts its buffers on the Steiner points of wires that cross the
# engines, as at placement, and the legalizer alone carries them sideways
# into the nearest channel. T49's repeaters between the row channel and the
# south channel stood in channel A and in the south channel east of it, and
# the route joined them across engine 2 (1,169 tracks over there), so each
# repair here is followed by the placement's move onto the rows.
unset_case_analysis [get_ports scan_en]
repair_design_helper
set_case_analysis 0 [get_ports scan_en]
source $::env(PIPIT_ROOT)/flow/pipit_top/onto_rows.tcl
detailed_placement
estimate_parasitics -placement

# The stock limit of 20% of the instances stopped hold repair at 6,869
# buffers in T24a (RSZ-0060) with -157 ps left, so it is doubled.
#
# Hold repair takes the HB delay cells, which the flow's dont-use list bars
# with the other xp cells. With BUFx2 alone it put 2,118 of T33's 4,899
# hold buffers around the read register, most of them four or five to an
# rd_ input, where the south channel overflowed.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R \
  */HB4xp67_ASAP7_75t_R}]
repair_timing_helper -max_buffer_percent 40
source $::env(PIPIT_ROOT)/flow/pipit_top/onto_rows.tcl
detailed_placement
estimate_parasitics -placement

# The first hold pass gives up with endpoints left (RSZ-0064) once it makes
# no progress, while a fresh one carries on from there. Up to three more
# hold passes are run.
for {set round 0} {$round < 3 && [worst_slack -min] < 0} {incr round} {
  repair_timing_helper -hold -max_buffer_percent 40
  source $::env(PIPIT_ROOT)/flow/pipit_top/onto_rows.tcl
  detailed_placement
  estimate_parasitics -placement
}
