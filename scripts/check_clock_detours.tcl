# The clock detour check (flow/common/clock_detours.tcl) on a global-routed
# database: DETOUR_DB names it, DETOUR_CASE a script that spoils it first.
# Exits 1 when a clock net's guides cover more than 1.5 times its pin tree's
# length in gcells plus 4, the stage's own limits (flow/pipit_engine/
# global_route.tcl).
read_db $::env(DETOUR_DB)
source $::env(PIPIT_ROOT)/flow/common/clock_detours.tcl
set block [ord::get_db_block]
if {[info exists ::env(DETOUR_CASE)] && $::env(DETOUR_CASE) ne ""} {
  source $::env(DETOUR_CASE)
}
set detoured [check_clock_detours 1.5 4 "route in $::env(DETOUR_DB)"]
if {[llength $detoured]} {
  puts "FAIL clock detours: [llength $detoured] clock nets detoured"
  exit 1
}
puts "ok   clock detours: none"
