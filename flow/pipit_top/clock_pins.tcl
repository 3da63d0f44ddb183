# Keep the engines out of the register tree. Balanced there against their
# 422 ps of insertion, the stock tree clocked them at 574 ps and the top's
# flops past a nanosecond, 300 ps apart (T18). Their clock pins come off
# the clock net here, and cts.tcl gives them a trunk of their own.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

# clock lead-in
#
# The clk pin is on the west edge in the south channel, beside the APB
# pins. Both trunks start at x = 300 um, below the abutment of engines 2
# and 4, where the way to the farthest engine pins is shortest, so a chain
# of BUFx24 buffers about 75 um apart carries the clock there first. Every
# clock load moves to its end, and the delay it adds is common to all.
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set lead_y [expr {[ord::dbu_to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]] - 0.135}]
set lead_loads [$clock_net getITerms]
set lead_net $clock_net
set core_left [ord::dbu_to_microns [[$block getCoreArea] xMin]]
foreach {name x} [list 1 [expr {$core_left + 1.0}] 2 75.0 3 150.0 4 225.0] {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx24_ASAP7_75t_L] clock_lead_$name]
  set output [odb::dbNet_create $block clock_lead_${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $lead_net
  [$inst findITerm Y] connect $output
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $lead_y]
  $inst setPlacementStatus PLACED
  set lead_net $output
}
foreach iterm $lead_loads {
  $iterm disconnect
  $iterm connect $lead_net
}
set ::clock_root_net $lead_net
set clock_net $lead_net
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
