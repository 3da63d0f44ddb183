# The pins are placed in the floorplan, so the flow skips its placement
# without pins. Run it here to give the spare groups the cells' whereabouts.
global_placement -skip_io -density $::env(PLACE_DENSITY)

source $::env(PIPIT_ROOT)/flow/pipit_top/collector_slices.tcl
source $::env(PIPIT_ROOT)/flow/pipit_top/port_registers.tcl

# spares
#
# Repair, the tree and hold buffers add about half to the cell area after
# this point (T12: 3,600 um2 at the stitch, 4,900 um2 placed in T15), so 5%
# here is about 3% of the routed cells. The groups beside the APB registers
# carry the pclk spare flops, so that the pclk chain stays in the south
# channel. The collector's site gets three groups, since the top respin
# needs eight INVx2 within reach there and T28 had six.
set spare_clocks {clk}
set spare_scan_enable scan_en
set spare_fraction 0.05
set spare_reach 20.0
set spare_crowd {
  collector u_collector.returned* 3
  events u_core_regs.events* 2
  apb u_apb_regs.clear_mask* 2
}
source $::env(PIPIT_ROOT)/flow/common/spares.tcl

set pclk_net [[[ord::get_db_block] findBTerm pclk] getNet]
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_apb*_sdfh* [$inst getName]]} {
    set clock_pin [$inst findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $pclk_net
  }
}
