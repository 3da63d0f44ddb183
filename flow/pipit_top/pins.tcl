source $::env(PIPIT_ROOT)/flow/common/ports.tcl
source $::env(PIPIT_ROOT)/flow/pipit_top/outline.tcl

set block [ord::get_db_block]
set width [ord::dbu_to_microns [[$block getDieArea] dx]]
lassign [notch_box $block] notch_x notch_y
set pitch 0.192

# read stream on the south edge, under the middle of the west part
set pins [sorted_ports {rd_valid rd_ready rd_last rd_tag* rd_data*}]
set x [expr {0.012 + 0.048 * round((0.3 * $width - [llength $pins] * $pitch / 2) / 0.048)}]
foreach pin $pins {
  place_pin -pin_name $pin -layer M5 -location [list $x 0] -force_to_die_boundary
  set x [expr {$x + $pitch}]
}

# output stream on the west edge of the notch, just above the collector
set pins [sorted_ports {out_valid out_ready out_last out_tag* out_status* out_data*}]
set y [expr {0.012 + 0.048 * ceil(($notch_y + 1.0) / 0.048)}]
foreach pin $pins {
  place_pin -pin_name $pin -layer M4 -location [list [expr {$notch_x - 0.1}] $y] -pin_size {0.2 0.024}
  set y [expr {$y + $pitch}]
}

# clocks, resets and APB on the west edge at the south channel, scan above
set pins [sorted_ports {clk rst_n pclk presetn psel penable pwrite paddr* pwdata* prdata* pready pslverr
                        scan_en scan_in* scan_out*}]
set y [expr {0.012 + 0.048 * ceil(1.0 / 0.048)}]
foreach pin $pins {
  place_pin -pin_name $pin -layer M4 -location [list 0 $y] -force_to_die_boundary
  set y [expr {$y + $pitch}]
}
