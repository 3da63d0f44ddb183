source $::env(SCRIPTS_DIR)/synth.tcl

# scan twins
#
# Every flop becomes its scan twin here, with its name and wiring kept,
# because OpenSTA drops a destroyed flop from the SDC's exceptions. SDFH has
# the same clock, data and inverted output as DFFHQN. SE and SI are tied low
# until the floorplan and the chains wire them, so that this netlist keeps
# the flops' function for its equivalence and gate-level runs.
set map_file $::env(OBJECTS_DIR)/scan_twins.v
set stream [open $map_file w]
foreach drive {1 2 3} {
  foreach vt {L R SL} {
    puts $stream "module DFFHQNx${drive}_ASAP7_75t_$vt (input CLK, input D, output QN);"
    puts $stream "  SDFHx${drive}_ASAP7_75t_$vt _TECHMAP_REPLACE_ (.CLK(CLK), .D(D), .SE(1'b0), .SI(1'b0), .QN(QN));"
    puts $stream "endmodule"
  }
}
close $stream
techmap -map $map_file
hilomap -singleton -locell {*}$::env(TIELO_CELL_AND_PORT)
opt_clean

tee -o $::env(REPORTS_DIR)/synth_scan_stat.txt stat
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
