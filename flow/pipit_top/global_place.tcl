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
set scan_heads pins
source $::env(PIPIT_ROOT)/flow/common/scan_stitch.tcl

source $::env(PIPIT_ROOT)/flow/pipit_top/onto_rows.tcl

# The top's own scan inputs have no load until the chains are stitched, so
# the flow's port buffering, which runs before, leaves them as they are, and
# the design repair, which only mends nets that a cell drives, never sees
# them. In T68 the port drove the chain's first flop over up to 589 um of
# M2 and M3: 2.288 ns of slew at SS, and scan_in[20] and [21] over their
# capacitance. Each now drives one buffer at the pin.
set buffered 0
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set block [ord::get_db_block]
for {set chain 0} {$chain < 23} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [$port getNet]
  if {$net eq "NULL" || [$net getITermCount] == 0} {
    utl::error FLW 928 "scan_in\[$chain\] drives no scan flop after stitching."
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  set buffered_net [odb::dbNet_create $block "scan_in_buffered_$chain"]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $buffered_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered_net
  set box [$port getBBox]
  $buffer setLocation [$box xMin] [$box yMax]
  $buffer setPlacementStatus PLACED
  incr buffered
}

# Each scan output gets a buffer at its pin as well. The stitch drives the
# port from the chain's last flop, and the design repair adds a buffer only
# where that wire is long: T70b's scan_out[6] was driven by its flop alone,
# and sign-off wants a buffer at every port that switches.
for {set chain 0} {$chain < 23} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  set net [$port getNet]
  if {$net eq "NULL" || [$net getITermCount] == 0} {
    utl::error FLW 937 "scan_out\[$chain\] has no driver after stitching."
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  set port_net [odb::dbNet_create $block "scan_out_port_$chain"]
  $port disconnect
  $port connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  set box [$port getBBox]
  $buffer setLocation [$box xMin] [$box yMax]
  $buffer setPlacementStatus PLACED
  incr buffered
}
global_connect
utl::info FLW 929 "Buffered $buffered scan inputs and outputs at their pins."
