# The notch for the buffer manager takes 40% of the width and 45% of the
# height at the northeast corner, on the site and row grid.
proc notch_box {block} {
  set die [$block getDieArea]
  set width [ord::dbu_to_microns [$die dx]]
  set height [ord::dbu_to_microns [$die dy]]
  set x [expr {0.054 * round(0.60 * $width / 0.054)}]
  set y [expr {0.27 * round(0.55 * $height / 0.27)}]
  return [list $x $y $width $height]
}

# No supply shape stands on M3 to M5 within out_corridor of the notch's
# west edge beside the out_ pins (pdn.tcl).
set ::out_corridor 1.5

# the box beside the out_ pins kept free of supply shapes on M3 to M5, in
# um: from a strap pitch (5.4 um) under the notch's south edge, round whose
# corner the output nets turn north, to a row pitch above the highest out_
# pin. From a row pitch under the edge, the trial top T77p's detailed route
# still had output nets against the rails' via stacks 0.8 to 4.3 um under it
# after ten rounds (runs/top_route.rst, T77p).
proc out_corridor_box {block} {
  lassign [notch_box $block] notch_x notch_y
  set top $notch_y
  foreach bterm [$block getBTerms] {
    if {[string match out_* [$bterm getName]]} {
      set top [expr {max($top, [ord::dbu_to_microns [[$bterm getBBox] yMax]])}]
    }
  }
  return [list [expr {$notch_x - $::out_corridor}] [expr {$notch_y - 5.4}] $notch_x [expr {$top + 0.54}]]
}

# The upper row east of channel A (engines 3 and 5, back to back) stands
# 1.728 um west of the lower row, four placement columns of 0.432 um, so
# that the two upper channels share their 20.196 um as 9.504 um (A) and
# 10.692 um (B, up to the notch's west edge). Every wire to the pins of
# engines 1 and 3 enters upper A at its foot, and every output net crosses
# upper B at the notch's corner. At 2.160 um (T49 to T63) upper A's foot was
# the one that overflowed, with about 480 nets against 507 tracks, while the
# corner held 587 against 621 (design review, sections Upper row and Upper
# row, second split).
set ::upper_row_shift 1.728
