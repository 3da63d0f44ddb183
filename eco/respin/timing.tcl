# timing of a routed engine on its own extraction
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(RESPIN_TIMING_DB) base/6_final.sdc

# sign-off's constraints on the routed tree, as flow/pipit_engine/eco.tcl reads them
set ::env(SIGNOFF_MODE) 1
set ::clock_tree_built 1
read_sdc $::env(PIPIT_ROOT)/constraints/pipit_engine.func.sdc
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(RESPIN_TIMING_SPEF)
}

set label $::env(RESPIN_TIMING_LABEL)
set report [open $::env(RESPIN_TIMING_REPORT) w]
foreach corner $::env(CORNERS) {
  foreach {check path} {setup max hold min} {
    # A path end lives only until the next search, so its figures are read at once.
    set worst [lindex [find_timing_paths -path_delay $path -scenes $corner -group_path_count 1] 0]
    set slack [expr {1e12 * [$worst slack]}]
    set pin [get_full_name [$worst pin]]
    set failing [llength [find_timing_paths -path_delay $path -scenes $corner -slack_max 0 -group_path_count 1000 \
      -endpoint_path_count 1]]
    set total [expr {1e12 * [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $path]}]
    puts $report [format "%s %s %s: worst %.1f ps at %s, %d endpoints failing, total negative %.1f ps" $label \
      $corner $check $slack $pin $failing $total]
  }
}
report_check_types -max_slew -max_capacitance -violators
puts $report [format "%s slew pins over the limit %d, capacitance pins %d" $label \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]

# the endpoints of the change, and whatever runs through its new nets
set ends [concat [get_pins -quiet u_pipeline.u_histogram.u_icg_threshold.u_icg/ENA] \
  [get_pins -quiet u_pipeline.u_histogram.threshold*/D] [get_pins -quiet u_sequencer.*/D]]
set patch [get_nets -quiet respin_*]
foreach corner $::env(CORNERS) {
  foreach path {max min} {
    set worst [lindex [find_timing_paths -path_delay $path -to $ends -scenes $corner -group_path_count 1] 0]
    puts $report [format "%s %s %s to the change's endpoints: %.1f ps at %s" $label $corner \
      [expr {$path eq "max" ? "setup" : "hold"}] [expr {1e12 * [$worst slack]}] [get_full_name [$worst pin]]]
    if {[llength $patch]} {
      set worst [lindex [find_timing_paths -path_delay $path -through $patch -scenes $corner -group_path_count 1] 0]
      puts $report [format "%s %s %s through the new nets: %.1f ps at %s" $label $corner \
        [expr {$path eq "max" ? "setup" : "hold"}] [expr {1e12 * [$worst slack]}] [get_full_name [$worst pin]]]
    }
  }
}
close $report

if {[llength $patch]} {
  foreach corner $::env(CORNERS) {
    report_checks -path_delay max -through $patch -scenes $corner -format full_clock_expanded \
      -fields {slew capacitance fanout} -digits 1
    report_checks -path_delay min -through $patch -scenes $corner -format full_clock_expanded \
      -fields {slew capacitance fanout} -digits 1
  }
}
