# A VDD strap piece on M5 1.0 um west of the notch's west edge, beside the
# out_ pins, where the output nets turn onto them.
source $::env(PIPIT_ROOT)/flow/pipit_top/outline.tcl
lassign [notch_box $block] notch_x notch_y
set swire [lindex [[$block findNet VDD] getSWires] 0]
set box [lmap value [list [expr {$notch_x - 1.06}] [expr {$notch_y + 1.0}] [expr {$notch_x - 0.94}] [expr {$notch_y + 6.0}]] {ord::microns_to_dbu $value}]
odb::dbSBox_create $swire [[[ord::get_db] getTech] findLayer M5] {*}$box STRIPE
