# An output pin 0.1 um west of the notch's edge, where no parent wire reaches it.
set bterm [$block findBTerm {out_data[0]}]
foreach bpin [$bterm getBPins] {
  foreach box [$bpin getBoxes] {
    set layer [$box getTechLayer]
    set moved [list [expr {[$box xMin] - 100}] [$box yMin] [expr {[$box xMax] - 100}] [$box yMax]]
    odb::dbBox_destroy $box
    odb::dbBox_create $bpin $layer {*}$moved
  }
}
