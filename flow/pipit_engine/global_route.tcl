source $::env(PIPIT_ROOT)/flow/common/clock_rules.tcl

# routing reserve
#
# The platform keeps a quarter of every layer's tracks in reserve. E17 and
# E18 left 81 tracks over, 59 of them on M5 and M6, which carry no cell pins
# and were 30% and 25% used. Every incremental route of the stage (after
# repair and power recovery) needs zero overflow, so the upper layers keep
# less in reserve; M2 and M3, where the pins are, keep the platform's.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5-M6 0.10
utl::info FLW 961 "Routing reserve: M2-M3 0.25, M4 0.15, M5-M6 0.10."

# clock nets on the layers the tree was built for
set_routing_layers -signal M2-M6 -clock M4-M6

# clock nets detoured (flow/common/clock_detours.tcl)
#
# The stage's first route runs between this script and the repair of its
# slew and capacitance, which ORFS calls through repair_design_helper, so
# the check runs at the start of that call, on the first route, and stops
# the stage if a clock net's guides cover more than 1.5 times its pin tree's
# length in gcells plus 4.
source $::env(PIPIT_ROOT)/flow/common/clock_detours.tcl
if {[info procs orfs_repair_design_helper] eq ""} {
  rename repair_design_helper orfs_repair_design_helper
  proc repair_design_helper {} {
    stop_on_clock_detours 1.5 4
    orfs_repair_design_helper
  }
}
