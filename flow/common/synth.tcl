source $::env(SCRIPTS_DIR)/synth.tcl

# Every flop becomes its scan twin here, by type with its name and wiring
# kept, because OpenSTA drops a destroyed flop from the SDC's exceptions.
# SDFH has the same clock, data and inverted output as DFFHQN. SE and SI are
# wired in the floorplan and after global placement.
foreach drive {1 2 3} {
  foreach vt {L R SL} {
    chtype -map DFFHQNx${drive}_ASAP7_75t_$vt SDFHx${drive}_ASAP7_75t_$vt
  }
}
tee -o $::env(REPORTS_DIR)/synth_scan_stat.txt stat
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
