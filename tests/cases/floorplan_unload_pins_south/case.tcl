# One unload pin given a second shape among the load pins at the south end.
set bterm [$block findBTerm {ul_data[0]}]
set bpin [lindex [$bterm getBPins] 0]
set layer [[lindex [$bpin getBoxes] 0] getTechLayer]
odb::dbBox_create $bpin $layer 0 [ord::microns_to_dbu 20.0] [ord::microns_to_dbu 0.084] [ord::microns_to_dbu 20.024]
