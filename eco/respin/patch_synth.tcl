# one site's patch on the spare groups' gates
yosys -import

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set spare_gates {INVx2 BUFx2 NAND2x1 NOR2x1 NAND3x1 NOR3x1 AOI21x1 OAI21x1 AOI22x1 OAI22x1 AO22x1 XOR2x2 XNOR2x1}

# only the gates of a spare group, as flow/common/spares.tcl places them
set lib_args {}
set dont_use {}
foreach group {AO INVBUF OA SIMPLE} {
  set lib [glob $lib_dir/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib*]
  read_liberty -lib $lib
  lappend lib_args -liberty $lib
  set channel [open "|zcat -f $lib"]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> cell]} {
      if {[lsearch -exact $spare_gates [string map {_ASAP7_75t_L {}} $cell]] < 0} {
        lappend dont_use -dont_use $cell
      }
    }
  }
  close $channel
}

read_verilog -sv $::env(PIPIT_ROOT)/eco/respin/patch.v $::env(RESPIN_CUT)
hierarchy -check -top $::env(RESPIN_TOP)
synth -flatten -top $::env(RESPIN_TOP)
abc {*}$lib_args {*}$dont_use
opt_clean -purge
stat
write_json $::env(RESPIN_MAPPED)
