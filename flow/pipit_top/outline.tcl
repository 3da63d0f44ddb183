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
# 2.160 um west of the lower row, five placement columns of 0.432 um, so
# that the two upper channels share their 20.196 um as 9.072 um (A) and
# 11.124 um (B, up to the notch's west edge). Lined up with the lower row,
# upper B held 8.964 um, and the 578 nets that cross it at the notch's
# corner had 447 tracks after the straps and the router's reserve (design
# review, section Upper row, U1 and U2).
set ::upper_row_shift 2.160
