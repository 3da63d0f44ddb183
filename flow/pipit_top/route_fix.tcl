# nets left with violations, routed again on their own
#
# The top's detailed route stalls on a few nets once the rest is clean
# (T68: 15 violations from round 12 to 16, at two engines' core edges and on
# M2 at the notch's west edge). Their wires are taken up and the nets routed
# again against the finished route around them.
set report $::env(REPORTS_DIR)/5_route_drc.rpt
set block [ord::get_db_block]
set in [open $report]
set nets {}
while {[gets $in line] >= 0} {
  if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
    continue
  }
  foreach source [regexp -all -inline {net:\S+} $sources] {
    set name [string range $source 4 end]
    if {$name ni {VDD VSS}} {
      dict set nets $name 1
    }
  }
}
close $in
if {![dict size $nets]} {
  utl::info FLW 960 "Route fix: no violation left."
  return
}

global_route -start_incremental
dict for {name _} $nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 961 "Route fix: net $name of the router's report is missing."
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
utl::info FLW 962 "Route fix: [dict size $nets] nets routed again."

# An untouched net whose pin loses its access points stops the route
# (DRT-1231, as in the closing step): its wires go too, up to three times.
set route [list detailed_route -output_drc $::env(REPORTS_DIR)/5_route_fix_drc.rpt -droute_end_iter 64 -verbose 1]
for {set tries 0} {[catch {tee -variable log $route}]} {incr tries} {
  if {$tries == 3 || ![regexp {DRT-1231\] Pin (\S+)/(\S+) does not have} $log -> owner term]} {
    utl::error FLW 963 "Route fix: detailed route failed."
  }
  set net [[[$block findInst $owner] findITerm $term] getNet]
  odb::dbWire_destroy [$net getWire]
  utl::warn FLW 964 "Route fix: routing again without the wires of [$net getName]."
}
