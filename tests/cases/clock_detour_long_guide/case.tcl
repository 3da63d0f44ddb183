# The first clock net of three or more pins gets a guide on M5 100 um long
# north of its pins, a detour as long as the congestion iterations gave
# clknet_0_clk in a probe of E28's tree (runs/engine_route.rst, E29).
set net {}
foreach candidate [clock_nets] {
  if {[llength [$candidate getITerms]] >= 3} {
    set net $candidate
    break
  }
}
set box [$net getTermBBox]
set layer [[[ord::get_db] getTech] findLayer M5]
set x [$box xMin]
set rect [odb::Rect]
$rect init $x [$box yMax] [expr {$x + 1000}] [expr {[$box yMax] + 400000}]
odb::dbGuide_create $net $layer $layer $rect 0
puts "case: guide added to [$net getName]"
