# The port budgets count from the mean clock arrival, which exists only once
# the tree is built. Read the constraints again before the repair.
set ::clock_tree_built 1
read_sdc $::env(PIPIT_ROOT)/constraints/pipit_top.func.sdc
repair_timing_helper
detailed_placement
