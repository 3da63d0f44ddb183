source $::env(PIPIT_ROOT)/flow/common/ports.tcl

set load_pins [sorted_ports {ld_valid ld_last ld_error ld_tag* ld_data* ld_credit}]
set control_pins [sorted_ports {cfg_* rst_n clk scan_en scan_in* scan_out*}]
set unload_pins [sorted_ports {ul_ready ul_valid ul_last ul_done ul_tag* ul_status* ul_data*}]

# Four M4 tracks a pin. The load group runs from the south end, beside the
# planes that the loader writes, and the control group above it. The unload
# group ends 2 um below the core's north edge, so that a lower engine's
# unload bus leaves at the head of its channel in the top.
set pitch 0.192
set track 0.048
set y [expr {0.012 + $track * ceil(2.0 / $track)}]
foreach pin $load_pins {
  place_pin -pin_name $pin -layer M4 -location [list 0 $y] -force_to_die_boundary
  set y [expr {$y + $pitch}]
}

# The control group keeps the height it had with both stream groups below
# it, where the top's clock trunk taps the clk pin.
set y [expr {$y + [llength $unload_pins] * $pitch + 2.0}]
foreach pin $control_pins {
  place_pin -pin_name $pin -layer M4 -location [list 0 $y] -force_to_die_boundary
  set y [expr {$y + $pitch}]
}

set core_top [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] yMax]]
set y [expr {0.012 + $track * floor(($core_top - 2.0 - ([llength $unload_pins] - 1) * $pitch - 0.012) / $track)}]
foreach pin $unload_pins {
  place_pin -pin_name $pin -layer M4 -location [list 0 $y] -force_to_die_boundary
  set y [expr {$y + $pitch}]
}
