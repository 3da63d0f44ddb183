# The collector's cells moved out of the strip into the south channel.
foreach inst [$block getInsts] {
  if {[string match u_collector.* [$inst getName]]} {
    lassign [$inst getLocation] x y
    if {$y > [ord::microns_to_dbu 215.0]} {
      $inst setLocation $x 0
    }
  }
}
