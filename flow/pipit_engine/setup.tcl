source $::env(PIPIT_ROOT)/flow/common/scan_swap.tcl
