# An out_ pin cut to 0.2 um at the notch's west edge, as T76's pins were.
set bterm [$block findBTerm {out_data[90]}]
foreach bpin [$bterm getBPins] {
  foreach box [$bpin getBoxes] {
    set layer [$box getTechLayer]
    set cut [list [expr {[$box xMax] - 200}] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBox_destroy $box
    odb::dbBox_create $bpin $layer {*}$cut
  }
}
