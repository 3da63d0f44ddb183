# one mode's constraints of a level, resolved on its database and written as plain SDC

# one thread, as the check times it
set_thread_count 1

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(HANDOFF_DB)

# The port budgets count from the tree's mean arrival, so the parasitics go
# in ahead of the constraints. With every corner loaded, at_mean_arrival
# takes the register nearest the mean at all of them at once.
if {$::env(HANDOFF_SPEF) ne ""} {
  read_spef $::env(RESULTS_DIR)/$::env(HANDOFF_SPEF)
}

# constraints as sign-off reads them
set ::env(SIGNOFF_MODE) $::env(HANDOFF_MODE)
set ::clock_tree_built 1
cd $::env(PIPIT_ROOT)
foreach file $::env(HANDOFF_SDC_FILES) {
  read_sdc $file
}
set_propagated_clock [all_clocks]

foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock pin
  utl::info FLW 954 "Hand-off SDC: $clock port delays count from $pin."
}

write_sdc -no_timestamp $::env(HANDOFF_SDC)
