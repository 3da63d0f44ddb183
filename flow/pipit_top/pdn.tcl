# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and M5/M6 straps feed the cells in the channels, M7 straps cross the
# engines, and the M8/M9 mesh on top carries the supply pins on M9.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch 10.8 -offset 1.0
# M8 and M9 carry no signals, so their straps stand every 10.8 um: at 21.6
# um the engines were fed over M7 segments twice as long, and sign-off read
# 3.22% of VSS drop inside engine 7 (T69).
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.8 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.8 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 and V8 arrays break the via spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# engines, whose supply pins are their M6 straps
define_pdn_grid -name engines -voltage_domains CORE -macro -cells pipit_engine \
  -orient {R0 MY MX} -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
add_pdn_connect -grid engines -layers {M6 M7} -cut_pitch 0.078

# The out_ pins' corridor (outline.tcl) takes no rail via stack and no M5
# strap: pdngen builds around obstructions on M3 to M5 over it, which
# supply_pins.tcl takes away again after pdngen, so that the output nets
# route there. The rails in it are fed from the next strap pair, 5.4 um
# west. T76's detailed route ended with out_data[90] shorted to the VDD
# stack of the strap pair 0.42 to 0.73 um west of the notch.
source $::env(PIPIT_ROOT)/flow/pipit_top/outline.tcl
set corridor [lmap value [out_corridor_box [ord::get_db_block]] {ord::microns_to_dbu $value}]
set ::out_corridor_obstructions {}
foreach layer {M3 M4 M5} {
  lappend ::out_corridor_obstructions [odb::dbObstruction_create [ord::get_db_block] \
    [[[ord::get_db] getTech] findLayer $layer] {*}$corridor]
}
