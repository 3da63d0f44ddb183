# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid, ending on the M6 straps that are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# memories
#
# The macros' supply pins are M4 straps across their full width. M5 straps
# over each macro pick them up and meet the core's M6 straps.
define_pdn_grid -name memories -voltage_domains CORE -macro \
  -cells {fakeram_256x128 fakeregfile_64x64} -orient {R0 MY} \
  -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.540
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
