# clock wiring rules
#
# The tree's nets carry the double-spacing rule of the tree builder. With a
# few gcells over, the router drops the rule from one net a pass and repeats
# all thirty rounds each time (E17 ran five such passes in 35 minutes, with
# 42 ruled nets). The rule is dropped from every clock net before routing.
set ruled 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ruled
  }
}
utl::info FLW 960 "Routing $ruled clock nets without their spacing rule."

# routing reserve
#
# The platform keeps a quarter of every layer's tracks in reserve. E17 and
# E18 left 81 tracks over, 59 of them on M5 and M6, which carry no cell pins
# and were 30% and 25% used. Every incremental route of the stage (after
# repair and power recovery) needs zero overflow, so the upper layers keep
# less in reserve; M2 and M3, where the pins are, keep the platform's.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5-M6 0.10
utl::info FLW 961 "Routing reserve: M2-M3 0.25, M4 0.15, M5-M6 0.10."
