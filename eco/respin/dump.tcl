# the routed base's netlist and cell places
read_db $::env(RESPIN_DB)
set block [ord::get_db_block]

write_verilog $::env(RESPIN_NETLIST)

set stream [open $::env(RESPIN_PLACES) w]
puts $stream "instance\tmaster\tx_um\ty_um\tstatus"
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  puts $stream [format "%s\t%s\t%.3f\t%.3f\t%s" [$inst getName] [[$inst getMaster] getName] \
    [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]] [$inst getPlacementStatus]]
}
close $stream
