source $::env(PIPIT_ROOT)/flow/common/clock_rules.tcl

# routing reserve
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5-M7 0.10

# incremental routes with overflow
#
# The top's placement still overflows its channels, and the flow's
# incremental routes stop on any overflow left by the first route
# (GRT-0116, seen in the engine's E18). They get the same allowance as the
# first route, and three rounds in place of the default fifty, each of which
# takes minutes over the whole overflow.
if {[info commands ::pipit_global_route] eq ""} {
  rename ::global_route ::pipit_global_route
  proc ::global_route {args} {
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
      lappend args -allow_congestion -congestion_iterations 3
    }
    ::pipit_global_route {*}$args
  }
}
