# The collector's slices and the stage registers were held through global
# placement (collector_slices.tcl, port_registers.tcl); legalization may
# move them now. The spare groups stay where they were put.
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock] && ![string match spare_* [$inst getName]]
      && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}

# chains 0 to 21 on clk, chain 22 on pclk
#
# The chains are stitched once the port registers have moved, so that each
# chain is a local walk over their final places.
set clk_chains {}
for {set chain 0} {$chain < 22} {incr chain} {
  lappend clk_chains $chain
}
set scan_chains [list clk $clk_chains pclk {22}]
set scan_bands columns
source $::env(PIPIT_ROOT)/flow/common/scan_stitch.tcl

source $::env(PIPIT_ROOT)/flow/pipit_top/onto_rows.tcl
