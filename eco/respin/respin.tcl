# the respin's rewiring on the routed base
source $::env(SCRIPTS_DIR)/load.tcl
load_design base/6_final.odb base/6_final.sdc
source $::env(RESPIN_PLAN)
set block [ord::get_db_block]

proc pin_of {block inst_name pin} {
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 990 "Respin: no instance $inst_name."
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 991 "Respin: no pin $pin on $inst_name."
  }
  return $iterm
}

proc net_of {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 992 "Respin: no net $name."
  }
  return $net
}

set cells_before [llength [$block getInsts]]

foreach name $respin_nets {
  odb::dbNet_create $block $name
}

# Nets that lose or gain a pin are routed again. The spares' tie nets are
# dont_touch, which bars their pins from being moved, so the mark is lifted
# for the move and set again after it.
set touched [dict create]
foreach item $respin_moves {
  lassign $item inst_name pin from to
  set iterm [pin_of $block $inst_name $pin]
  if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $from} {
    utl::error FLW 993 "Respin: $inst_name/$pin is not on $from."
  }
  $iterm disconnect
  $iterm connect [net_of $block $to]
  dict set touched $from 1
  dict set touched $to 1
}
set held {}
foreach item $respin_connections {
  lassign $item inst_name pin name
  set iterm [pin_of $block $inst_name $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {[$old isDoNotTouch]} {
      $old setDoNotTouch 0
      lappend held $old
    }
    dict set touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect [net_of $block $name]
  dict set touched $name 1
}
foreach net $held {
  $net setDoNotTouch 1
}
utl::info FLW 994 "Respin: [llength $respin_nets] new nets, [llength $respin_connections] spare pins connected, [llength $respin_moves] loads moved, [dict size $touched] nets touched."

set rerouted 0
foreach name [dict keys $touched] {
  set wire [[net_of $block $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
utl::info FLW 995 "Respin: $rerouted nets lose their wires."
if {[llength [$block getInsts]] != $cells_before} {
  utl::error FLW 996 "Respin: the cell count moved from $cells_before to [llength [$block getInsts]]."
}

# The detailed router takes every net of the block into its passes, and
# on this block that needs 15 GB or more. The touched nets are routed in a
# session of their own instead (eco/respin/route.py), from this database's DEF.
set file [open $::env(REPORTS_DIR)/6_respin_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $file $name
}
close $file
write_db $::env(RESULTS_DIR)/6_respin_patched.odb
write_def $::env(RESULTS_DIR)/6_respin_patched.def
