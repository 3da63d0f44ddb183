# Swap every plain flop for its scan twin. SDFH has the same clock, data and
# inverted output as DFFHQN, plus SE and SI. The enable goes to scan_en and
# stays free, so that shift paths are timed and get hold repair. SI stays
# open until the chains are stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    continue
  }
  set name [$inst getName]
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  [$scan findITerm CLK] connect $clock
  [$scan findITerm D] connect $data
  [$scan findITerm QN] connect $output
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}

utl::info FLW 901 "Swapped $swapped flops for scan flops."
