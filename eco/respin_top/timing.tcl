# timing of a routed top on its own extraction
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(RESPIN_TIMING_DB) base/6_final.sdc

# sign-off's constraints on the routed tree, as flow/common/eco_final.tcl reads them
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(PIPIT_ROOT)/constraints/pipit_top.func.sdc
if {[info exists ::env(RESPIN_TIMING_SDC)] && $::env(RESPIN_TIMING_SDC) ne ""} {
  read_sdc $::env(RESPIN_TIMING_SDC)
}
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(RESPIN_TIMING_SPEF)
}

set label $::env(RESPIN_TIMING_LABEL)
set report [open $::env(RESPIN_TIMING_REPORT) w]
foreach corner $::env(CORNERS) {
  foreach {check path} {setup max hold min} {
    # The search gives the worst path of each group. A path end lives only
    # until the next search, so its figures are read at once.
    set slack ""
    foreach end [find_timing_paths -path_delay $path -scenes $corner -group_path_count 1] {
      if {$slack eq "" || 1e12 * [$end slack] < $slack} {
        set slack [expr {1e12 * [$end slack]}]
        set pin [get_full_name [$end pin]]
      }
    }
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

# The change's endpoints are the flops that take B's registers and the
# pin that the patch drives. Revision A's spare flops there are tied off
# and untimed, so its figure comes from prdata[2] alone.
set flops {}
foreach name $::env(RESPIN_TIMING_FLOPS) {
  lappend flops [get_pins -quiet $name/D]
}
set ends [concat [get_pins -quiet {u_apb_regs.prdata\[2\]$_SDFF_PN0_/D}] {*}$flops]
set patch [get_nets -quiet respin_*]
foreach corner $::env(CORNERS) {
  foreach path {max min} {
    set check [expr {$path eq "max" ? "setup" : "hold"}]
    foreach end [find_timing_paths -path_delay $path -to $ends -scenes $corner -group_path_count [llength $ends] \
      -endpoint_path_count 1 -sort_by_slack] {
      puts $report [format "%s %s %s to the change's endpoint %s: %.1f ps" $label $corner $check \
        [get_full_name [$end pin]] [expr {1e12 * [$end slack]}]]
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
