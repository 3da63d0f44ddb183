source $::env(PIPIT_ROOT)/flow/common/ports.tcl

# pin order from the south end of the west edge
set stream_pins [sorted_ports {ld_valid ld_last ld_error ld_tag* ld_data* ld_credit
                               ul_ready ul_valid ul_last ul_done ul_tag* ul_status* ul_data*}]
set control_pins [sorted_ports {cfg_* rst_n clk scan_en scan_in* scan_out*}]

# Four M4 tracks a pin, from the south end: the stream group along the odd
# bank, then the control group.
set pitch 0.192
set track 0.048
set y [expr {0.012 + $track * ceil(2.0 / $track)}]
foreach pin $stream_pins {
  place_pin -pin_name $pin -layer M4 -location [list 0 $y] -force_to_die_boundary
  set y [expr {$y + $pitch}]
}

set y [expr {$y + 2.0}]
foreach pin $control_pins {
  place_pin -pin_name $pin -layer M4 -location [list 0 $y] -force_to_die_boundary
  set y [expr {$y + $pitch}]
}
