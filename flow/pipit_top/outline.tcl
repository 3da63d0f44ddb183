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
