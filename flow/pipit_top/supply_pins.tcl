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
