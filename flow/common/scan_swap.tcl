# Synthesis gives every flop its scan twin. Tie each scan enable to scan_en,
# which stays free so that shift paths are timed and get hold repair. SI
# stays open until the chains are stitched after global placement.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set wired 0

foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm SE] connect $scan_enable
    incr wired
  }
}

utl::info FLW 901 "Tied the scan enable of $wired flops to scan_en."
