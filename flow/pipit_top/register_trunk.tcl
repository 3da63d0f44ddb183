# register trunk
#
# The tree builder's H-tree for the top's registers stood its root in the
# row channel and zigzagged down channel A, twelve BUFx24 deep, before a
# 255 um branch reached the south channel's east end, so the registers there
# came 150 ps after the median at the tree stage and 300 ps after it once
# routed (T69). The registers now hang on a trunk of their own that runs
# from the end of the clock lead-in along the south channel, up the vertical channels and
# along the row channel and the strip, with a tap every 35 to 75 um. Each
# register and clock gate takes the nearest tap that it can reach without
# crossing an engine, and the tree builder makes only the local trees below
# the taps and the gates.
set block [ord::get_db_block]
set port_net $::clock_root_net
source $::env(PIPIT_ROOT)/flow/common/clock_balance.tcl

proc engine_outline {index} {
  set box [[[ord::get_db_block] findInst "gen_engine\\\[$index\\\].u_engine"] getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
}
set notch_west 1e12
set notch_south 1e12
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set notch_west [ord::dbu_to_microns [[$blockage getBBox] xMin]]
    set notch_south [ord::dbu_to_microns [[$blockage getBBox] yMin]]
  }
}
lassign [engine_outline 0] e0_left e0_bottom e0_right e0_top
lassign [engine_outline 1] e1_left e1_bottom e1_right e1_top
lassign [engine_outline 2] e2_left
lassign [engine_outline 3] e3_left
lassign [engine_outline 4] e4_left e4_bottom e4_right
lassign [engine_outline 5] e5_left e5_bottom e5_right
lassign [engine_outline 6] e6_left e6_bottom e6_right e6_top
lassign [engine_outline 7] e7_left
set core_bottom [ord::dbu_to_microns [[$block getCoreArea] yMin]]

# channel centre lines
set south [expr {($core_bottom + $e0_bottom) / 2}]
set row [expr {($e0_top + $e1_bottom) / 2}]
set strip [expr {($e6_top + $notch_south) / 2}]
set channel_a [expr {($e0_right + $e2_left) / 2}]
set upper_a [expr {($e1_right + $e3_left) / 2}]
set channel_b [expr {($e4_right + $e6_left) / 2}]
set upper_b [expr {($e5_right + $notch_west) / 2}]
set channel_c [expr {($e6_right + $e7_left) / 2}]

set trunk [subst {
  {root       300         $south {}}
  {south_w1   225         $south root}
  {south_w2   $channel_a  $south south_w1}
  {south_w3   75          $south south_w2}
  {south_e1   375         $south root}
  {south_e2   $channel_b  $south south_e1}
  {south_e3   525         $south south_e2}
  {south_e4   $channel_c  $south south_e3}
  {south_e5   675         $south south_e4}
  {a_1        $channel_a  75     south_w2}
  {a_2        $channel_a  150    a_1}
  {a_3        $channel_a  $row   a_2}
  {a_4        $upper_a    300    a_3}
  {a_5        $upper_a    375    a_4}
  {row_w      75          $row   a_3}
  {row_1      225         $row   a_3}
  {row_2      300         $row   row_1}
  {b_1        $channel_b  75     south_e2}
  {b_2        $channel_b  150    b_1}
  {b_3        $channel_b  $row   b_2}
  {row_3      375         $row   b_3}
  {b_4        $upper_b    300    b_3}
  {b_5        $upper_b    375    b_4}
  {strip_1    490         $strip b_3}
  {strip_2    560         $strip strip_1}
  {strip_3    630         $strip strip_2}
  {strip_4    700         $strip strip_3}
  {c_1        $channel_c  75     south_e4}
  {c_2        $channel_c  150    c_1}
}]

# Taps stand at every node but the root, and between the nodes where T69
# placed the most registers: the south channel's west half and the strip.
set extra_taps [subst {
  {south_x1   25          $south south_w3}
  {south_x2   110         $south south_w2}
  {south_x3   185         $south south_w1}
  {a_x1       $channel_a  35     a_1}
  {a_x2       $channel_a  190    a_2}
  {b_x1       $channel_b  35     b_1}
  {c_x1       $channel_c  35     c_1}
  {c_x2       $channel_c  190    c_2}
  {a_x3       $upper_a    260    a_4}
  {a_x4       $upper_a    420    a_5}
  {b_x2       $upper_b    420    b_5}
  {strip_x1   455         $strip b_3}
  {strip_x2   525         $strip strip_1}
  {strip_x3   595         $strip strip_2}
  {strip_x4   665         $strip strip_3}
}]

proc trunk_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  set half [expr {[ord::dbu_to_microns [[$inst getMaster] getWidth]] / 2}]
  $inst setLocation [ord::microns_to_dbu [expr {$x - $half}]] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $output
}

# the lead-in's last buffer drives the net, so its output stays
set sinks {}
foreach iterm [$port_net getITerms] {
  if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
    lappend sinks $iterm
  }
}
foreach node $trunk {
  lassign $node name x y parent
  set input [expr {$parent eq "" ? $port_net : $node_net($parent)}]
  set node_net($name) [trunk_buffer register_trunk_$name BUFx24_ASAP7_75t_L $x $y $input]
}
set taps {}
foreach node [concat [lrange $trunk 1 end] $extra_taps] {
  lassign $node name x y parent
  set net [trunk_buffer register_tap_$name BUFx12f_ASAP7_75t_L $x $y $node_net($parent)]
  lappend taps [list $net $x $y]
}

# each register and clock gate on its nearest open tap
set blocks {}
for {set index 0} {$index < 8} {incr index} {
  lappend blocks [engine_outline $index]
}
set loads [dict create]
foreach iterm $sinks {
  lassign [$iterm getAvgXY] found x y
  set x [ord::dbu_to_microns $x]
  set y [ord::dbu_to_microns $y]
  set best ""
  set best_distance 1e12
  foreach tap $taps {
    lassign $tap net tap_x tap_y
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    if {$distance < $best_distance && [open_path $tap_x $tap_y $x $y $blocks]} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 908 "Register trunk: no open tap for [[$iterm getInst] getName]."
  }
  $iterm disconnect
  $iterm connect $best
  dict incr loads [$best getName]
}
set counts [lsort -integer [dict values $loads]]
utl::info FLW 909 [format "Register trunk: %d nodes, %d taps, %d sinks, %d to %d a tap." \
  [llength $trunk] [llength $taps] [llength $sinks] [lindex $counts 0] [lindex $counts end]]

# The tree builder makes trees below the taps, the clock gates and pclk
# only. Given no list, it would buffer the trunk again. It splits the list
# at spaces, so the names go in as one string: as a Tcl list, those with
# brackets kept their braces and were not found (CTS-0056).
set tree_nets {}
foreach tap $taps {
  if {[[lindex $tap 0] getITermCount] > 1} {
    lappend tree_nets [[lindex $tap 0] getName]
  }
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend tree_nets [$gated getName]
    }
  }
}
lappend tree_nets [[[$block findBTerm pclk] getNet] getName]
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -clk_nets [join $tree_nets " "]]
