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
