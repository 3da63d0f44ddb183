# placement figures, slow corner
set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/3_place_figures.txt w]

set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set macro_area 0.0
set cell_area 0.0
set cells 0
set slvt 0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  if {[string match SDF* [$master getName]]} {
    incr flops
  }
}

puts $report [format "cells %d (taps left out), scan flops %d" $cells $flops]
puts $report [format "cell area %.0f um2 with taps, macros %.0f um2, core %.0f um2" \
  $cell_area $macro_area $core_area]
puts $report [format "utilization %.1f%% of the core less macros" \
  [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
puts $report [format "slvt %.1f%% of cells" [expr {100.0 * $slvt / $cells}]]
puts $report [format "setup wns %.1f ps, tns %.0f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $report [format "hold wns %.1f ps (ideal clocks)" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $report

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} \
  -digits 1 > $::env(REPORTS_DIR)/3_place_paths.txt

report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] \
  -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 \
  > $::env(REPORTS_DIR)/3_place_register_paths.txt
