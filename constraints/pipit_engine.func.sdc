# clocks
create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

source constraints/pipit_common.tcl

# The clock pin gets no driving cell, so the abstract's arcs start at the pin.
set inputs [get_ports -filter "direction == input" {rst_n ld_* cfg_* ul_* scan_in*}]
set scan_enable [get_ports scan_en]
set outputs [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $inputs

# Sign-off times the clock pin behind its driver. The flow leaves it off, so
# the abstract's arcs start at the pin and the top does not count it twice.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]
}
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $scan_enable

# port budgets
#
# Every engine port meets a flop on both sides: one inside the engine and one
# in the top's channel beside the engine's pin edge. The 1250 ps period is
# split evenly between them, 625 ps outside for the channel flop's clock to
# output and its wire to the pin, and 625 ps inside, less the 40 ps setup
# uncertainty, for the engine's own wire and input buffer to its first flop.
# Outputs are split the same way. The minimum of 0 keeps the hold checks.
#
# The scan enable meets no flop. It is static in this mode, and the top
# gives its own pin 250 ps and its buffer tree about 250 ps more, which
# leaves about 700 ps for the engine's tree of some 6,000 scan and gate
# enables.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 625 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_input_delay {*}$outside -max 500 $scan_enable
set_input_delay {*}$outside -min 0 $scan_enable
set_output_delay {*}$outside -max 625 $outputs
set_output_delay {*}$outside -min 0 $outputs
