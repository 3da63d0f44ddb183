# Write the outlines of a placed database as text for layout_image.py: one
# line a shape, kind then corners in um.
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set out [open $::env(LAYOUT_SHAPES) w]

proc box {out kind rect} {
  puts $out [format "%s %.3f %.3f %.3f %.3f" $kind \
    [ord::dbu_to_microns [$rect xMin]] [ord::dbu_to_microns [$rect yMin]] \
    [ord::dbu_to_microns [$rect xMax]] [ord::dbu_to_microns [$rect yMax]]]
}

box $out die [$block getDieArea]
foreach row [$block getRows] {
  box $out row [$row getBBox]
}
foreach blockage [$block getBlockages] {
  box $out blockage [$blockage getBBox]
}
foreach obstruction [$block getObstructions] {
  box $out obstruction [$obstruction getBBox]
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match TAPCELL* $name]} {
    set kind tap
  } elseif {[string match SDF* $name] || [string match DFF* $name] || [string match ICG* $name]} {
    set kind flop
  } elseif {[string match *_SL $name]} {
    set kind slvt
  } else {
    set kind cell
  }
  box $out $kind [$inst getBBox]
}

foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      box $out [expr {[$bterm getSigType] in {POWER GROUND} ? "supply" : "pin"}] $shape
    }
  }
}
close $out
