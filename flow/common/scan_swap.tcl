# Synthesis gives every flop its scan twin with SE and SI tied low. Tie each
# scan enable to scan_en, which stays free so that shift paths are timed and
# get hold repair. SI stays open until the chains are stitched after global
# placement.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set wired 0

foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm SE] connect $scan_enable
    [$inst findITerm SI] disconnect
    incr wired
  }
}

utl::info FLW 901 "Tied the scan enable of $wired flops to scan_en."

# The floorplan has given every tied pin a tie cell of its own. Those that
# lost their load go, so that they are not placed.
set dropped 0
foreach inst [$block getInsts] {
  if {[string match TIELO* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm L] getNet]
    if {$net eq "NULL" || ([$net getITermCount] <= 1 && [$net getBTermCount] == 0)} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr dropped
    }
  }
}
utl::info FLW 903 "Removed $dropped tie cells without a load."
