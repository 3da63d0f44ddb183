# Keep the engines out of the register tree. Balanced there against their
# 422 ps of insertion, the stock tree clocked them at 574 ps and the top's
# flops past a nanosecond, 300 ps apart (T18). Their clock pins come off
# the clock net here, and cts.tcl gives them a trunk of their own.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set ::engine_clock_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend ::engine_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
  }
}
foreach pin $::engine_clock_pins {
  lassign $pin name terminal
  [[$block findInst $name] findITerm $terminal] disconnect
}
utl::info FLW 950 "Took [llength $::engine_clock_pins] engine clock pins off [$clock_net getName]."

source $::env(PIPIT_ROOT)/flow/pipit_top/register_trunk.tcl
