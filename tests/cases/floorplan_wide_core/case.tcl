# A core 20 um wider than derived starts placement near 40% utilization.
set core [$floorplan_block getCoreArea]
$core set_xhi [expr {[$core xMax] + [ord::microns_to_dbu 20.0]}]
$floorplan_block setCoreArea $core
