# revision A of the top with its boundary signals named
yosys -import

set root $::env(RESPIN_TREE)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set macros {fakeram_256x128 fakeregfile_64x64}

foreach macro $macros {
  read_liberty -lib $lib_dir/$macro.lib
}
read_liberty -lib [glob $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib]

# the engine's sources give slang its ports, as in the top's synthesis
set files {}
foreach list {rtl/top/files.f rtl/engine/files.f} {
  set channel [open $root/$list]
  set lines [split [read $channel] "\n"]
  close $channel
  foreach line $lines {
    regsub {//.*|#.*} $line {} line
    set file $root/[string trim $line]
    if {[string trim $line] ne "" && [lsearch -exact $files $file] < 0} {
      lappend files $file
    }
  }
}
set blackboxes {}
foreach module [concat $macros pipit_engine ICGx1_ASAP7_75t_R] {
  lappend blackboxes --blackboxed-module $module
}
read_slang -D SYNTHESIS --compat=vcs --ignore-assertions --top pipit_top {*}$blackboxes {*}$files
hierarchy -check -top pipit_top

# The boundary signals keep their names through synthesis, and the
# registers take the flow's names, so that the final netlist's nets can be
# told by their values under the same random draw.
synth -flatten -top pipit_top -run :fine
foreach name $::env(RESPIN_KEEP) {
  setattr -set keep 1 w:$name
}
synth -top pipit_top -run fine:
renames -wire
setundef -zero
opt_clean
splitnets
write_verilog -noattr -noexpr $::env(RESPIN_REFERENCE)
