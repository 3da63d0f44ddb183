# pdngen also gives the supply pins shapes of the rails and straps that end
# on the die edge. The supply pins are the M9 straps only, so the other
# shapes are taken off the pins.
set block [ord::get_db_block]
foreach net {VDD VSS} {
  foreach pin [[$block findBTerm $net] getBPins] {
    foreach shape [$pin getBoxes] {
      if {[[$shape getTechLayer] getName] ne "M9"} {
        odb::dbBox_destroy $shape
      }
    }
  }
}

# the out_ pins' corridor's obstructions served pdngen only (pdn.tcl)
foreach obstruction $::out_corridor_obstructions {
  odb::dbObstruction_destroy $obstruction
}
utl::info FLW 889 [format "Out_ corridor (%.3f %.3f %.3f %.3f) um free of supply shapes on M3 to M5." \
  {*}[out_corridor_box $block]]
