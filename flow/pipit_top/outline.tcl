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
