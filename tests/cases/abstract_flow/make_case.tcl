# Writes case.def and flow.lef from mini.v: a small top with the notch and
# output pins of pipit_top, routed, and abstracted by the flow's own step.
set kit $::env(PLATFORM_DIR)
set here [file dirname [info script]]
read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_verilog $here/mini.v
link_design mini
initialize_floorplan -die_area {0 0 20.088 10.8} -core_area {0 1.08 20.088 9.72} -site asap7sc7p5t
source $kit/openRoad/make_tracks.tcl

# notch, as macros.tcl makes it
set block [ord::get_db_block]
set notch [list 12096 5400 20088 10800]
odb::dbBlockage_create $block {*}$notch
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  odb::dbObstruction_create $block [[[ord::get_db] getTech] findLayer $layer] {*}$notch
}

# pins, as pins.tcl places them
place_pin -pin_name in_a -layer M4 -location {0 2.004} -force_to_die_boundary
foreach {pin layer y height} {out_data0 M4 5.772 0.024 out_data1 M6 5.904 0.032 out_data2 M4 5.964 0.024 out_valid M6 6.16 0.032} {
  place_pin -pin_name $pin -layer $layer -location [list 11.996 $y] -pin_size [list 0.2 $height]
}

place_inst -name u0 -origin {9.072 4.32} -status PLACED
place_inst -name u1 -origin {9.072 3.24} -status PLACED
place_inst -name u2 -origin {10.8 4.32} -status PLACED
place_inst -name u3 -origin {10.8 3.24} -status PLACED
detailed_placement
set_routing_layers -signal M2-M7
global_route
detailed_route -droute_end_iter 5 -verbose 0
write_abstract_lef -bloat_occupied_layers $here/flow.lef

# The cases read the die, pins and notch only, without the cell library.
foreach inst [$block getInsts] {
  odb::dbInst_destroy $inst
}
foreach row [$block getRows] {
  odb::dbRow_destroy $row
}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
write_def $here/case.def
