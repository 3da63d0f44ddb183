read_lef $::env(PARENT_TECH_LEF)
read_lef $::env(PARENT_CELL_LEF)
read_lef $::env(PARENT_BLOCK_LEF)

set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
set name $::env(PARENT_BLOCK)
set master [$db findMaster $name]
if {$master eq "NULL"} {
  utl::error FLW 960 "No macro $name in $::env(PARENT_BLOCK_LEF)."
}
set width [$master getWidth]
set height [$master getHeight]

# the notch, from the footprint on the OVERLAP layer
set notch_x $width
set notch_y $height
set footprint 0
foreach obstruction [$master getObstructions] {
  if {[[$obstruction getTechLayer] getType] ne "OVERLAP"} {
    continue
  }
  incr footprint
  if {[$obstruction yMax] == $height} {
    set notch_x [$obstruction xMax]
  }
  if {[$obstruction xMax] == $width} {
    set notch_y [$obstruction yMax]
  }
}
# A block with no footprint, such as the flow's own abstract, can still be
# routed to with the notch given as PARENT_NOTCH (x y in um), to show what
# its obstructions leave.
if {[info exists ::env(PARENT_NOTCH)] && $::env(PARENT_NOTCH) ne ""} {
  lassign [lmap value $::env(PARENT_NOTCH) {expr {round($value * $dbu)}}] notch_x notch_y
} elseif {$footprint == 0 || $notch_x == $width || $notch_y == $height} {
  utl::error FLW 961 "$name has no L footprint on an OVERLAP layer."
}

set pins {}
foreach mterm [$master getMTerms] {
  if {![string match out_* [$mterm getName]]} {
    continue
  }
  set box [$mterm getBBox]
  lappend pins [list [$mterm getName] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set pins [lsort -integer -index 1 $pins]
set count [llength $pins]

# the block, PARENT_OFFSET um east of the parent's origin
set offset [expr {round($::env(PARENT_OFFSET) * $dbu)}]

# stand-in for the buffer manager
#
# It fills the notch but for a channel of PARENT_GAP um along the block's
# edge, with its own pins on its west edge on every fourth M4 track, centred
# on the notch's height, so that every net runs along the channel before it
# turns onto its pin.
set gap [expr {round($::env(PARENT_GAP) * $dbu)}]
set margin [expr {round(2.0 * $dbu)}]
set grid 48
set standin_x [expr {$grid * (($offset + $notch_x + $gap) / $grid)}]
set standin_y [expr {$grid * (($notch_y + $margin + $grid - 1) / $grid)}]
set standin_width [expr {$offset + $width - $margin - $standin_x}]
set standin_height [expr {$height - $margin - $standin_y}]
set pitch 192
set first [expr {$grid * (($standin_height - $count * $pitch) / 2 / $grid) + 12}]
proc microns {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}
set lef_path $::env(PARENT_DIR)/standin.lef
set lef [open $lef_path w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO standin\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;"
puts $lef "  SIZE [microns $standin_width] BY [microns $standin_height] ;"
for {set index 0} {$index < $count} {incr index} {
  set y [expr {$first + $index * $pitch}]
  puts $lef "  PIN p$index\n    DIRECTION INPUT ;\n    USE SIGNAL ;\n    PORT\n      LAYER M4 ;"
  puts $lef "        RECT 0 [microns [expr {$y - 12}]] 0.2 [microns [expr {$y + 12}]] ;\n    END\n  END p$index"
}
puts $lef "  OBS"
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  puts $lef "    LAYER $layer ;\n      RECT 0 0 [microns $standin_width] [microns $standin_height] ;"
}
puts $lef "  END\nEND standin\nEND LIBRARY"
close $lef
read_lef $lef_path

# parent
set def_path $::env(PARENT_DIR)/parent.def
set def [open $def_path w]
puts $def "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN parent ;"
puts $def "UNITS DISTANCE MICRONS $dbu ;\nDIEAREA ( 0 0 ) ( [expr {$offset + $width}] $height ) ;"
puts $def "COMPONENTS 2 ;\n  - block $name + FIXED ( $offset 0 ) N ;"
puts $def "  - standin standin + FIXED ( $standin_x $standin_y ) N ;\nEND COMPONENTS"
puts $def "NETS $count ;"
set index 0
foreach pin $pins {
  puts $def "  - n$index ( block [lindex $pin 0] ) ( standin p$index ) + USE SIGNAL ;"
  incr index
}
puts $def "END NETS\nEND DESIGN"
close $def
read_def $def_path
set block [ord::get_db_block]
utl::info FLW 962 "Parent with $name at ([microns $offset], 0) um, its notch from ([microns [expr {$offset + $notch_x}]], [microns $notch_y]) um, stand-in at ([microns $standin_x], [microns $standin_y]) um, $count nets."

# The parent's rows in the notch, which cut_rows would take away with the
# block's bounding box, and the placement check, which must accept the
# stand-in over that box.
set site [[$db findLib [file rootname [file tail $::env(PARENT_CELL_LEF)]]] findSite asap7sc7p5t]
set row_height [$site getHeight]
set site_width [$site getWidth]
set row_x [expr {$site_width * (($offset + $notch_x + $site_width - 1) / $site_width)}]
set sites [expr {($offset + $width - $row_x) / $site_width}]
set row_y [expr {$row_height * (($notch_y + $row_height - 1) / $row_height)}]
for {set row 0} {$row_y + $row_height <= $height} {incr row} {
  odb::dbRow_create $block notch_row_$row $site $row_x $row_y [expr {$row % 2 ? "MX" : "R0"}] HORIZONTAL $sites $site_width
  incr row_y $row_height
}
check_placement -verbose
utl::info FLW 964 "[llength [$block getRows]] rows in the notch, placement check passed."

# route
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7
set_global_routing_layer_adjustment M2-M7 0.25
utl::teeStringBegin
global_route -verbose -allow_congestion -congestion_report_file $::env(PARENT_DIR)/congestion.rpt
set overflow [lindex [regexp -all -inline -line {^Total\s.*/\s*(\d+)\s*$} [utl::teeStringEnd]] end]
utl::teeStringBegin
detailed_route -output_drc $::env(PARENT_DIR)/drc.rpt -droute_end_iter 20 -verbose 1
set violations [lindex [regexp -all -inline -line {Number of violations = (\d+)} [utl::teeStringEnd]] end]
write_db $::env(PARENT_DIR)/parent.odb

# results
set routed 0
set west 0
set west_limit [expr {$offset + $notch_x - 200}]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr routed
  set walk [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  set west_x [expr {$offset + $width}]
  $walk begin $wire
  while {[$walk getNextPath $path]} {
    while {[$walk getNextShape $path_shape]} {
      set west_x [expr {min($west_x, [[$path_shape cget -shape] xMin])}]
    }
  }
  if {$west_x < $west_limit} {
    incr west
  }
}
puts "parent route: $routed of $count nets routed, overflow $overflow, $violations violations, $west nets reach the block west of its pins"
if {$routed < $count || $overflow eq "" || $overflow > 0 || $violations eq "" || $violations > 0 || $west > 0} {
  utl::error FLW 963 "The parent's route to the out_ pins of $name is not clean."
}
