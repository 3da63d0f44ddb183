# static drop of the top's grid with each engine's current spread over its
# supply pins
#
# Sign-off's drop analysis puts a hardened engine's whole current into one
# node at the middle of its supply pin, so its reading at the top follows
# the grid around that one point (runs/top_route.rst, the drop probe on
# T75). This check stands in for it. Each engine's current enters the grid
# at every V6 via array that lands on the engine's M6 supply pins, shared
# equally, through a small load cell of this check's own on M6 at each
# array. The top's own cells share the top's own power by area. The sources
# are the top's supply pins (its M9 straps). The engine's own drop, read by
# its own sign-off with its pins as ideal supplies, is added to the top's
# worst drop, at a load or a cell, and the sum must stay under the limit.
#
# It runs twice: IR_PHASE=build adds the load cells and writes
# IR_OUT/loads.odb, and IR_PHASE=solve reads that database in a new session,
# since the timer does not know cells made in its own session.
#
# Environment: IR_DB (routed top), IR_ENGINE_MW (an engine's power),
# IR_TOP_MW (the top's own cells), IR_ENGINE_DROP (the engine's own drop,
# percent), IR_LIMIT (percent), IR_VOLTS, IR_OUT (folder). IR_CASE=cut_vias
# removes nine in ten of the V6 arrays over engine 1 first, a spoiled grid
# that the check must reject.
foreach name {IR_PHASE IR_DB IR_ENGINE_MW IR_TOP_MW IR_ENGINE_DROP IR_LIMIT IR_VOLTS IR_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ir_spread: $name is not set"
    exit 1
  }
}
set scene ""
if {$::env(IR_PHASE) eq "solve"} {
  read_db $::env(IR_OUT)/loads.odb
} else {
  read_db $::env(IR_DB)
}
set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set m6 [$tech findLayer M6]

proc engine_boxes {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "pipit_engine"} {
      lappend boxes $inst
    }
  }
  return $boxes
}

if {$::env(IR_PHASE) eq "build"} {
  # a load cell for each supply net, its pin a V6 array's footprint on M6
  set library [odb::dbLib_create $db ir_spread_loads $tech]
  foreach net_name {VDD VSS} {
    set master [odb::dbMaster_create $library IR_LOAD_$net_name]
    $master setWidth 544
    $master setHeight 288
    $master setType CORE
    set term [odb::dbMTerm_create $master $net_name INOUT [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]]
    set pin [odb::dbMPin_create $term]
    odb::dbBox_create $pin $m6 0 0 544 288
    $master setFrozen
    set load_master($net_name) $master
  }


  # the V6 arrays on each engine's pins, by net
  set engines [engine_boxes]
  if {[llength $engines] == 0} {
    puts "ir_spread: no engine in $::env(IR_DB)"
    exit 1
  }
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach engine $engines {
      set box [$engine getBBox]
      set sites($net_name,[$engine getName]) {}
      foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
          if {![$sbox isVia]} {
            continue
          }
          set via [$sbox getBlockVia]
          if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M6"} {
            continue
          }
          lassign [$sbox getViaXY] x y
          if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
            lappend sites($net_name,[$engine getName]) [list $x $y $sbox]
          }
        }
      }
      if {[llength $sites($net_name,[$engine getName])] == 0} {
        puts "ir_spread: no V6 array on [$engine getName]'s $net_name pins"
        exit 1
      }
    }
  }

  if {[info exists ::env(IR_CASE)] && $::env(IR_CASE) eq "cut_vias"} {
    set cut 0
    foreach net_name {VDD VSS} {
      set name [[lindex $engines 1] getName]
      set index 0
      foreach site $sites($net_name,$name) {
        if {[incr index] % 10} {
          odb::dbSBox_destroy [lindex $site 2]
          incr cut
        }
      }
    }
    puts "ir_spread: case cut_vias, $cut V6 arrays removed over [[lindex $engines 1] getName]"
  }

  # loads, named by net and engine, written for the solve phase
  set load_index 0
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set engine_index 0
    foreach engine $engines {
      foreach site $sites($net_name,[$engine getName]) {
        lassign $site x y
        set load [odb::dbInst_create $block $load_master($net_name) ir_load_${net_name}_${engine_index}_[incr load_index]]
        $load setLocation [expr {$x - 272}] [expr {$y - 144}]
        $load setPlacementStatus FIRM
        [$load findITerm $net_name] connect $net
      }
      incr engine_index
    }
  }
  odb::write_db $db $::env(IR_OUT)/loads.odb
  puts "ir_spread: $load_index loads written to $::env(IR_OUT)/loads.odb"
  exit 0
}

# an engine's power shared by its loads, the top's by cell area
set scene [sta::cmd_scene]
set counts [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^ir_load_(VDD|VSS)_(\d+)_} [$inst getName] -> net_name engine_index]} {
    dict incr counts $net_name,$engine_index
  }
}
if {[dict size $counts] == 0} {
  puts "ir_spread: no load in $::env(IR_OUT)/loads.odb"
  exit 1
}
set load_index 0
foreach inst [$block getInsts] {
  if {[regexp {^ir_load_(VDD|VSS)_(\d+)_} [$inst getName] -> net_name engine_index]} {
    psm::set_inst_power $inst $scene [expr {$::env(IR_ENGINE_MW) * 1e-3 / [dict get $counts $net_name,$engine_index]}]
    incr load_index
  }
}
set engines [engine_boxes]
set area 0.0
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match ir_load_* [$inst getName]]} {
    continue
  }
  if {[$master isFiller]} {
    psm::set_inst_power $inst $scene 0.0
    continue
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  lappend cells $inst
}
foreach inst $cells {
  set master [$inst getMaster]
  psm::set_inst_power $inst $scene [expr {$::env(IR_TOP_MW) * 1e-3 * [$master getWidth] * [$master getHeight] / $area}]
}
foreach engine $engines {
  psm::set_inst_power $engine $scene 0.0
}
puts [format "ir_spread: %d engines at %.2f mW over %d loads, the top's %d cells at %.2f mW" \
  [llength $engines] $::env(IR_ENGINE_MW) $load_index [llength $cells] $::env(IR_TOP_MW)]

# each net from the top's supply pins
set failed 0
foreach net_name {VDD VSS} {
  set_pdnsim_net_voltage -net $net_name -voltage [expr {$net_name eq "VDD" ? $::env(IR_VOLTS) : 0.0}]
}
foreach net_name {VDD VSS} {
  set file $::env(IR_OUT)/$net_name.voltage.csv
  analyze_power_grid -net $net_name -voltage_file $file
  set stream [open $file]
  gets $stream
  set worst 0.0
  set worst_at ""
  set loads 0
  while {[gets $stream line] >= 0} {
    lassign [split $line ,] inst term layer x y volts
    set drop [expr {$net_name eq "VDD" ? $::env(IR_VOLTS) - $volts : $volts}]
    if {[string match ir_load_* $inst]} {
      incr loads
    }
    if {$drop > $worst} {
      set worst $drop
      set worst_at "$inst ($x, $y)"
    }
  }
  close $stream
  if {$loads == 0} {
    puts "ir_spread: $net_name: no engine load in $file"
    exit 1
  }
  set top [expr {100.0 * $worst / $::env(IR_VOLTS)}]
  set total [expr {$top + $::env(IR_ENGINE_DROP)}]
  set verdict [expr {$total <= $::env(IR_LIMIT) ? "ok" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    set failed 1
  }
  puts [format "%s drop/%s: top %.3f %% (%.2f mV at %s) + engine %.3f %% = %.3f %% (at most %s)" \
    $verdict $net_name $top [expr {1e3 * $worst}] $worst_at $::env(IR_ENGINE_DROP) $total $::env(IR_LIMIT)]
}
if {$failed} {
  puts "ir_spread: drop over the limit"
  exit 1
}
puts "ir_spread: drop within the limit"
