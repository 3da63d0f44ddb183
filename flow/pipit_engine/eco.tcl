# closing ECO on the routed engine
#
# Reads 6_final with its extracted parasitics and times it as sign-off does:
# the source constraints read again on the routed tree, with the clock pin
# behind its driver. If nothing is left to mend it writes 6_eco_clean and
# stops. Otherwise it mends slew, setup and hold, legalizes only the new and
# resized cells, routes the block again and writes 6_1_fill again, from
# which the flow's final report (with a new extraction) and GDS follow, so
# each round starts by checking the last one against its extraction.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

# 6_final.sdc holds the port budgets that the tree stage resolved against
# its own mean arrival. Read on the routed tree, they give sign-off's paths
# (E21: -76.3 ps here against sign-off's -76.6 ps; 6_final.sdc read -120.0).
proc read_constraints {signoff} {
  if {$signoff} {
    set ::env(SIGNOFF_MODE) 1
  } else {
    unset -nocomplain ::env(SIGNOFF_MODE)
  }
  set ::clock_tree_built 1
  read_sdc $::env(PIPIT_ROOT)/constraints/pipit_engine.func.sdc
  set_propagated_clock [all_clocks]
}
read_constraints 1

foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set block [ord::get_db_block]

# cells before the ECO
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

utl::info FLW 981 "ECO: extracted setup [format %.1f [expr {1e12 * [sta::worst_slack_cmd max]}]] ps, hold [format %.1f [expr {1e12 * [sta::worst_slack_cmd min]}]] ps."
report_check_types -max_slew -max_capacitance -violators
set slew_pins [sta::max_slew_violation_count]
set cap_pins [sta::max_capacitance_violation_count]
if {[info exists ::env(ECO_CHECK_ONLY)]} {
  utl::info FLW 986 "ECO: check only, $slew_pins slew and $cap_pins capacitance pins over their limits."
  exit
}
if {[sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0 && $slew_pins == 0 && $cap_pins == 0} {
  utl::info FLW 982 "ECO: nothing left to mend on the extracted database."
  set clean [open $::env(RESULTS_DIR)/6_eco_clean w]
  close $clean
  exit
}
file delete -force $::env(RESULTS_DIR)/6_eco_clean

remove_fillers
global_route -start_incremental

# The nets that the ECO makes have no parasitics until the next extraction
# (EST-0027), so each round is checked against the extraction at the start
# of the next, and the last by a round that only checks. Neither the
# placement estimate nor the global route's could be mixed in: the first
# cannot be combined with the extraction (EST-0104), and the resizer stops
# with RSZ-0074 on nets whose global route misses a pin's gcell (E21:
# net19482, net20481).
#
# Margins cover what the reroute and sign-off's extraction move. E20's
# second round read setup at +16.2 ps where sign-off found -17.2 ps, on a
# port path that still held 118 ps of surplus hold slack at FF. Its reroute
# left three pins at up to 441 ps slew against the 320 ps limit. Hold
# repair keeps the same setup margin.
repair_design -slew_margin 25 -cap_margin 10

# scan enable tree
#
# The clock gates are clocked some 260 ps ahead of their flops, so their
# test enables have that much less time than the flops' scan enables
# behind the same tree (E22 routed: -36.7 ps at the histogram's gates).
# They get a branch of their own from the enable's input buffer, one
# buffer for each quarter of the block. The tree is then kept out of
# setup and hold repair, which time the nets they add without wire: E21's
# second round put a hold buffer of 178 ps into its trunk, and a round on
# E21 with hold repair kept off but setup repair let in took the gates'
# enables from -62.6 to -137.0 ps.
set enable_port [[$block findBTerm scan_en] getNet]
set enable_root $enable_port
foreach iterm [$enable_port getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
    set enable_root [[$inst findITerm Y] getNet]
  }
}
set enable_nets {}
set gate_enables {}
set frontier [list $enable_port]
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    lappend enable_nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      } elseif {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SE"
                && $net ne $enable_root && ![string match gate_enable_* [$net getName]]} {
        lappend gate_enables $iterm
      }
    }
  }
  set frontier $next
}
if {[llength $gate_enables]} {
  set core [$block getCoreArea]
  set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
  set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
  set quarters {}
  foreach iterm $gate_enables {
    lassign [$iterm getAvgXY] found x y
    dict lappend quarters [expr {($x > $middle_x) + 2 * ($y > $middle_y)}] $iterm
  }
  set master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
  dict for {quarter pins} $quarters {
    set buffer [odb::dbInst_create $block $master gate_enable_buffer_$quarter]
    set net [odb::dbNet_create $block gate_enable_$quarter]
    [$buffer findITerm A] connect $enable_root
    [$buffer findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    foreach iterm $pins {
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
      $iterm disconnect
      $iterm connect $net
    }
    $buffer setLocation [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
    $buffer setPlacementStatus PLACED
    lappend enable_nets $net
  }
  utl::info FLW 987 "ECO: [llength $gate_enables] clock gate test enables moved onto [dict size $quarters] buffers of their own."
}
foreach net $enable_nets {
  $net setDoNotTouch 1
}
utl::info FLW 985 "ECO: [llength $enable_nets] nets of the scan enable's tree kept out of setup and hold repair."
repair_timing -setup -setup_margin 40 -repair_tns 100
repair_timing -hold -setup_margin 40 -hold_margin 15 -max_buffer_percent 5
foreach net $enable_nets {
  $net setDoNotTouch 0
}
utl::info FLW 983 "ECO: estimated setup [format %.1f [expr {1e12 * [sta::worst_slack_cmd max]}]] ps, hold [format %.1f [expr {1e12 * [sta::worst_slack_cmd min]}]] ps after repair."

# Only new and resized cells may move.
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend moved $inst
    }
  }
}
detailed_placement
foreach inst $moved {
  $inst setPlacementStatus PLACED
}
check_placement

# Routing only the nets whose pins changed stopped in the third round on a
# pin of an untouched net without an access point (DRT-1231, E19). Every
# signal wire is taken up instead, the guides are kept, and the whole block
# is routed again.
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
utl::info FLW 980 "ECO: $rerouted nets to route again."

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect

# The views are written from this SDC and keep the clock pin without a
# driver, so the top does not count it twice.
read_constraints 0
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
