# clock arrivals at the engine's port registers, grouped by leaf driver
#
# A reading, not a check: it prints the mean arrival at SS of the registers
# that an input port reaches or that reach an output port, and each leaf
# driver's mean against it, with its register count (lines PORTSKEW). Run
# through the flow's run target, on a routed engine's 6_final.odb and .spef:
#
#   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/pipit_engine/config.mk \
#     WORK_HOME=SCRATCH RESULTS_DIR=FOLDER run RUN_SCRIPT=scripts/port_arrivals.tcl
source $::env(SCRIPTS_DIR)/load.tcl
set ::env(CORNERS) slow
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(PIPIT_ROOT)/constraints/pipit_engine.func.sdc
set_propagated_clock [all_clocks]
set regs {}
foreach path [find_timing_paths -from [all_inputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set c [get_cells -quiet -of_objects [get_property $path endpoint]]
  if {$c ne ""} {
    dict set regs [get_full_name $c] 1
  }
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 100000] {
  set c [get_cells -quiet -of_objects [get_property $path startpoint]]
  if {$c ne ""} {
    dict set regs [get_full_name $c] 1
  }
}
set rows {}
dict for {name _} $regs {
  set cp [get_pins -quiet $name/CLK]
  if {$cp eq ""} {
    continue
  }
  set a [get_property $cp arrival_max_rise]
  if {$a eq "" || $a eq "INF"} {
    continue
  }
  set drv [get_full_name [lindex [get_pins -of_objects [get_nets -of_objects $cp] -filter "direction == output"] 0]]
  lappend rows [list $a $name $drv]
}
set n [llength $rows]
if {$n == 0} {
  error "port_arrivals: no port register found"
}
set sum 0
foreach r $rows {
  set sum [expr {$sum + [lindex $r 0]}]
}
set mean [expr {$sum / $n}]
set sorted [lsort -real -index 0 $rows]
puts [format "PORTSKEW n %d mean %.1f min %.1f max %.1f" $n $mean [lindex $sorted 0 0] [lindex $sorted end 0]]
set by_driver {}
foreach r $rows {
  dict lappend by_driver [lindex $r 2] [lindex $r 0]
}
set groups {}
dict for {driver arrivals} $by_driver {
  set total 0
  foreach a $arrivals {
    set total [expr {$total + $a}]
  }
  lappend groups [list [expr {$total / [llength $arrivals] - $mean}] $driver [llength $arrivals]]
}
foreach group [lsort -real -index 0 $groups] {
  puts [format "PORTSKEW group %+.1f %s %d" {*}$group]
}
