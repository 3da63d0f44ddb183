# core size
#
# Synthesis gives 36,039 cells of 4,671 um2, 5,849 of them flops. The netlist
# that enters placement, with scan flops, tie cells, taps and end caps, has
# 5,604 um2 of cells, and spares add 3% of that (168 um2), so 5,772 um2 in
# all. At a starting utilization of 46% they need 5,772 / 0.46 = 12,548 um2
# beside the 15,918 um2 of memories, a core of 28,466 um2.
#
# The top's 1.7 to 1 box holds five engines side by side and two on top of
# each other, so W_top = 5 w + 16 (three channels) = 1.7 H_top with
# H_top = 2 h + 11 (the south channel), for dies of w by h. With the area
# fixed that gives a core of 138.672 by 205.2 um (2568 sites by 760 rows,
# 28,456 um2), 1.48 to 1, inside the 1.5 limit. The middle band between the
# bank rows is then about 37 um.
set core_width 138.672
set core_height 205.200

# The margin keeps the core on the 2.16 um grid of the macro rows.
set margin 2.16
set ::env(DIE_AREA) [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]]
set ::env(CORE_AREA) [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
