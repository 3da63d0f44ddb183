# clocks
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Scan shift holds the enable high, which selects the scan input of every
# flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

source constraints/pipit_common.tcl

set inputs [get_ports -filter "direction == input" {rst_n ld_* cfg_* ul_* scan_*}]
set outputs [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $inputs

# Sign-off times the clock pin behind its driver. The flow leaves it off, so
# the abstract's arcs start at the pin and the top does not count it twice.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]
}

# port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 4000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 4000 $outputs
set_output_delay {*}$outside -min 0 $outputs
