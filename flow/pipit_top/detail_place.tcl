# Legalization carries cells that global placement left over the engines by
# up to 150 um, which leaves long wires that the repair before it never saw.
# Repair again on legal positions and legalize only the new cells.
repair_design
repair_timing_helper -setup -skip_last_gasp
source $::env(PIPIT_ROOT)/flow/pipit_top/onto_rows.tcl
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
source $::env(PIPIT_ROOT)/flow/pipit_top/bridges.tcl
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]

# Buffers moved off the engines leave some wires longer than repair saw.
# Size for them without new buffers, which would land on the engines again.
estimate_parasitics -placement
repair_timing_helper -setup -skip_last_gasp -skip_buffering -skip_gate_cloning
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
check_placement
estimate_parasitics -placement

source $::env(PIPIT_ROOT)/flow/common/report_place.tcl
