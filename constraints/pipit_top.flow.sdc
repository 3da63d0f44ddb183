# Constraints for the flow: the functional mode with scan_in free, so that
# design repair buffers the chains' input wires and hold repair sees the
# paths from the pins. With the inputs held low (T69), chain 12's first flop
# stood 589 um from its pin behind one buffer (1.751 ns of slew at sign-off)
# and shift hold missed by 206.1 ps at scan_in[7]. The flops' scan input
# checks are timed here already, as in sign-off's functional mode.
#
# scan_en stays low. It is static in both modes. Left free at the
# functional period, it gave the worst setup path of a first placement with
# this file (-34.3 ps at engine 7's scan_en pin, 2,424 endpoints under
# repair), for a budget that no mode sets.
source constraints/pipit_top.func.sdc

unset_case_analysis [get_ports {scan_in[*]}]

# The shift mode gives the scan inputs 4 ns of a 10 ns period. At the
# functional period the engines' chain inputs, up to 700 um from their pins,
# count from the mean clock arrival, so that repair buffers them without
# sizing up for a budget that no mode sets. The list is the functional
# constraints' own, chain 22 left out.
set_input_delay {*}$core -max 0 $core_scan_inputs
