source $::env(PIPIT_ROOT)/flow/common/clock_rules.tcl

# routing reserve
#
# Upper A's foot is the one way into upper A: 451 nets cross it (pair 1's
# load bus up, its unload bus down, configuration, clocks, resets, scan)
# inside 9.072 um, which held about 430 tracks with M3 at 15%, M5 at 10%
# and M7 at 10% (T58). M3 keeps 10%, M5 5% and M7 nothing; M7 carries only
# the top's vertical trunks over the channels and engines (4% used). The
# regional adjustment that the design review proposed for the upper
# channels alone is no use here: a region over the whole die gave M3 16
# times its resources and a band over the south channel removed 16 times
# its share (T52).
#
# M2 keeps 20%, M4 and M6 nothing. Every wire between the west and the
# east of the die runs in the south channel, the row channel or the strip
# on M2, M4 and M6, and the strip's west end takes channel A's and channel
# B's unload buses in and the output bus out (862 nets across x 480 um in
# T58). From T57 to T62 the horizontal reserve went from 25/15/10% to
# 20/0/0% and upper A's as above: 1,785 over (T57, before the status bits
# left the south channel), 841 (T58), 280 (T60), 246 (T62).
set_global_routing_layer_adjustment M2 0.20
set_global_routing_layer_adjustment M3 0.10
set_global_routing_layer_adjustment M4 0.0
set_global_routing_layer_adjustment M5 0.05
set_global_routing_layer_adjustment M6 0.0
set_global_routing_layer_adjustment M7 0.0

# incremental routes with overflow
#
# The top's placement still overflows its channels, and the flow's
# incremental routes stop on any overflow left by the first route
# (GRT-0116, seen in the engine's E18). They get the same allowance as the
# first route, and three rounds in place of the default fifty, each of which
# takes minutes over the whole overflow.
#
# M7 over the engines
#
# The global router gives no capacity to a layer over a macro when the
# layers below and above it are both blocked or outside the routing range.
# The engines obstruct M1 to M6, so with M7 as the top routing layer no
# global route crossed an engine (T44: 841,684 M7 resources, none of its
# guides inside an engine outline). M8 joins the range with no capacity
# for the routes only, so that M7 over the engines is counted, and the range
# goes back to M7 for every later step.
#
# Clock nets take M4 to M7. The platform's clock range (M4 up) is set only
# in the floorplan's session, and T68's global route ran the tree's nets on
# M2 and M3: clknet_3_6_2_clk_regs took 141.7 um of M3 down upper B to the
# strip, and the collector's flops there saw 276 ps of clock slew at TT in
# sign-off, against 60. The tree was built for M5's resistance (rc.tcl).
if {[info commands ::pipit_global_route] eq ""} {
  rename ::global_route ::pipit_global_route
  proc ::global_route {args} {
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
      lappend args -allow_congestion -congestion_iterations 3
    }
    set_routing_layers -signal M2-M8 -clock M4-M8
    set_global_routing_layer_adjustment M8 1.0
    ::pipit_global_route {*}$args
    set_routing_layers -signal M2-M7 -clock M4-M7
  }
}

# repair on the global route
#
# Hold repair takes the HB delay cells, as after the tree, and the flow's
# stage bars them again just before. Repair puts its buffers on the Steiner
# points of wires over the engines, so every legalization of the stage
# starts with the move onto the rows.
if {[info commands ::repair_timing_helper] ne "" && [info commands ::pipit_repair_timing_helper] eq ""} {
  rename ::repair_timing_helper ::pipit_repair_timing_helper
  proc ::repair_timing_helper {args} {
    delay_early_groups_once
    unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R \
      */HB4xp67_ASAP7_75t_R}]
    ::pipit_repair_timing_helper -max_buffer_percent 40 {*}$args
  }
  rename ::detailed_placement ::pipit_detailed_placement
  proc ::detailed_placement {args} {
    source $::env(PIPIT_ROOT)/flow/pipit_top/onto_rows.tcl
    ::pipit_detailed_placement {*}$args
  }
}

# clock groups on the global route
#
# The repair of timing on the global route starts with delay cells for the
# register groups that come early on the route's parasitics
# (clock_balance.tcl), routed at once, so that the repair sees the arrivals
# that the detailed route will have. Ahead of repair_design, the same step
# stopped it with EST-0104 (inconsistent parasitics state, T76's first
# try); after it, the step follows the stage's own pattern of an
# incremental route and a new estimate before repair_timing. The estimator
# marks every net that the step edits as invalid, and only an estimate on
# placement clears those marks; left set, repair_timing stopped on EST-0104
# again (T76's second try). The step so estimates on placement first, then
# on the new global route.
source $::env(PIPIT_ROOT)/flow/common/clock_balance.tcl
proc ::delay_early_groups_once {} {
  if {[info exists ::pipit_groups_delayed]} {
    return
  }
  set ::pipit_groups_delayed 1
  report_group_spread clk
  global_route -start_incremental
  delay_early_groups clk 25.0 \
    {HB3xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_R BUFx2_ASAP7_75t_R} {80.0 70.0 55.0 42.0}
  detailed_placement
  global_route -end_incremental -resistance_aware
  estimate_parasitics -placement
  estimate_parasitics -global_routing
  report_group_spread clk
}

# clock nets detoured, as on the engine (flow/pipit_engine/
# global_route.tcl): the first route is checked and the stage stops on a
# detoured clock net. The placed trial top T77p's route had none of 1,279.
source $::env(PIPIT_ROOT)/flow/common/clock_detours.tcl
if {[info procs ::orfs_repair_design_helper] eq ""} {
  rename ::repair_design_helper ::orfs_repair_design_helper
  proc ::repair_design_helper {} {
    stop_on_clock_detours 1.5 4
    ::orfs_repair_design_helper
  }
}
