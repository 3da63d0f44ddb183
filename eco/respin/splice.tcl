# the respin's new wires into the rewired database
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_respin_patched.odb base/6_final.sdc
source $::env(RESPIN_ROUTES)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Junction ids are positions in a wire, so the router's are mapped onto
# the ones that the encoder hands out.
set encoder [odb::dbWireEncoder]
set wired 0
foreach route $respin_routes {
  lassign $route name steps
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 999 "Respin: no net $name."
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {![llength $steps]} {
    continue
  }
  $encoder begin [odb::dbWire_create $net]
  set junctions [dict create]
  foreach step $steps {
    set fields [lassign $step kind]
    switch $kind {
      path {
        $encoder newPath [$tech findLayer [lindex $fields 0]] ROUTED
      }
      junction {
        $encoder newPath [dict get $junctions [lindex $fields 0]] ROUTED
      }
      short {
        lassign $fields junction layer
        $encoder newPathShort [dict get $junctions $junction] [$tech findLayer $layer] ROUTED
      }
      point {
        set id [lindex $fields 0]
        dict set junctions $id [$encoder addPoint {*}[lrange $fields 1 end]]
      }
      techvia {
        lassign $fields id via
        dict set junctions $id [$encoder addTechVia [$tech findVia $via]]
      }
      via {
        lassign $fields id name
        set via [$block findVia $name]
        if {$via eq "NULL"} {
          utl::error FLW 988 "Respin: the router's via $name is not in the database."
        }
        dict set junctions $id [$encoder addVia $via]
      }
      rect {
        $encoder addRect {*}$fields
      }
    }
  }
  $encoder end
  incr wired
}
utl::info FLW 989 "Respin: wires of $wired nets written into the database."

# The router's own check on the new wires' tiles, with the held wires as
# they are. Every spot where a new wire breaks a rule beside a held one is
# listed with the held nets, and sign-off judges them.
set routed [dict create]
foreach route $respin_routes {
  dict set routed [lindex $route 0] 1
}
set spots {}
set index 0
foreach tile $respin_tiles {
  set file $::env(REPORTS_DIR)/6_respin_check_$index.rpt
  drt::check_drc -box $tile -output_file $file
  set channel [open $file]
  set pattern {srcs:([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)}
  foreach {- sources x1 y1 x2 y2 layer} [regexp -all -inline $pattern [read $channel]] {
    set ours 0
    set held {}
    foreach source [regexp -all -inline {net:\S+} $sources] {
      set name [string range $source 4 end]
      set net [$block findNet $name]
      if {[dict exists $routed $name]} {
        set ours 1
      } elseif {$net ne "NULL" && ![$net isSpecial]} {
        lappend held $name
      }
    }
    if {$ours && [llength $held]} {
      lappend spots "$layer $x1 $y1 $x2 $y2 [join $held]"
    }
  }
  close $channel
  incr index
}
set spots [lsort -unique $spots]
set channel [open $::env(REPORTS_DIR)/6_respin_spots.txt w]
puts -nonewline $channel [join [lmap spot $spots {string cat $spot "\n"}] ""]
close $channel
utl::info FLW 986 "Respin: [llength $respin_tiles] tiles checked, [llength $spots] spots where a new wire breaks a rule beside a held one."

global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
