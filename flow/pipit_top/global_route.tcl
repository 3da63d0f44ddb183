source $::env(PIPIT_ROOT)/flow/common/clock_rules.tcl

# routing reserve
#
# M3 keeps 15% where M2 keeps 25%. Upper A's foot holds 570 tracks after the
# straps against 490 nets, which the 25% reserve cut to 475 (design review,
# Upper row, U2). The regional adjustment that the review proposed for the
# upper channels alone is no use here: a region over the whole die gave M3
# 16 times its resources and a band over the south channel removed 16 times
# its share (T52).
#
# M4 keeps 10% and M6 5%. Every wire between the west and the east of the
# die runs in the south channel, the row channel or the strip on M2, M4 and
# M6, and at channel A's foot the south channel's gcells held 22 to 24
# tracks for 25 wires (T49 to T56). With 15% and 10% the route after T56's
# tree left 2,262 over, with 10% and 5% 1,785 (T57).
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6 0.05
set_global_routing_layer_adjustment M7 0.10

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
if {[info commands ::pipit_global_route] eq ""} {
  rename ::global_route ::pipit_global_route
  proc ::global_route {args} {
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
      lappend args -allow_congestion -congestion_iterations 3
    }
    set_routing_layers -signal M2-M8
    set_global_routing_layer_adjustment M8 1.0
    ::pipit_global_route {*}$args
    set_routing_layers -signal M2-M7
  }
}
