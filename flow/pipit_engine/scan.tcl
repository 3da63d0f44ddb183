# The pins are placed in the floorplan, so the flow skips its placement
# without pins. Run it here to give the chains a location order.
global_placement -skip_io -density $::env(PLACE_DENSITY)

set scan_chains {clk {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20}}
source $::env(PIPIT_ROOT)/flow/common/scan_stitch.tcl
