# Run by the flow's make (run RUN_SCRIPT=...) with CORNERS and their
# Liberty lists, CHECK_DB, CHECK_SPEF (may be empty), CHECK_FIGURES and
# either CHECK_ORIGINAL (the level's own constraints, with CHECK_MODE) or
# CHECK_SDC (a hand-off file, with CHECK_REFERENCE, the original's figures,
# whose written SDC lies beside them).

set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}

proc finish {} {
  global failures
  if {$failures} {
    puts "handoff sdc check failed: $failures"
    exit 1
  }
  puts "handoff sdc check passed"
  exit 0
}

proc ps {value} {
  if {$value eq "none"} {
    return none
  }
  return [format %.2f $value]
}

proc worst {args} {
  set slack none
  foreach end [find_timing_paths {*}$args -group_path_count 1] {
    set value [get_property $end slack]
    if {$slack eq "none" || $value < $slack} {
      set slack $value
    }
  }
  return [ps $slack]
}

proc read_lines {path} {
  set in [open $path]
  set lines [split [string trim [read $in]] \n]
  close $in
  return $lines
}

proc figures {} {
  set found {}

  # what check_setup finds, each kind with its count
  sta::redirect_string_begin
  check_setup -verbose
  set report [sta::redirect_string_end]
  set count 0
  foreach line [split $report \n] {
    if {[regexp {^Warning: (.*)$} $line -> text]} {
      dict set found "check_setup [incr count]" $text
    }
  }
  dict set found "check_setup warnings" $count

  # worst slacks, port paths and clock pairs at each corner
  foreach corner $::env(CORNERS) {
    foreach {check delay} {setup max hold min} {
      set scope [list -path_delay $delay -scenes $corner]
      dict set found "$check $corner worst" [ps [worst_slack -$delay -scene $corner]]
      dict set found "$check $corner total" [ps [total_negative_slack -$delay -scene $corner]]
      dict set found "$check $corner from inputs" [worst {*}$scope -from [all_inputs]]
      dict set found "$check $corner to outputs" [worst {*}$scope -to [all_outputs]]
      foreach launch [all_clocks] {
        foreach capture [all_clocks] {
          dict set found "$check $corner [get_name $launch] to [get_name $capture]" \
            [worst {*}$scope -from $launch -to $capture]
        }
      }
      set rank 0
      foreach end [find_timing_paths {*}$scope -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
        if {[incr rank] > 10} {
          break
        }
        dict set found "$check $corner endpoint $rank" \
          "[get_full_name [get_property $end endpoint]] [ps [get_property $end slack]]"
      }
    }
  }
  return $found
}

foreach name {CORNERS CHECK_DB CHECK_FIGURES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "input: $name is not set"
    finish
  }
}
set original [expr {[info exists ::env(CHECK_ORIGINAL)] && $::env(CHECK_ORIGINAL) ne ""}]
if {!$original && (![info exists ::env(CHECK_SDC)] || ![info exists ::env(CHECK_REFERENCE)])} {
  fail "input: neither CHECK_ORIGINAL nor CHECK_SDC with CHECK_REFERENCE is set"
  finish
}

# One thread, so that sessions on one database time alike. With two, one of
# four trial sessions on the placed top read its worst pclk to clk setup
# slack 283 ps off the other three, from the same constraints.
set_thread_count 1

# design
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_DB)
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
if {$spef ne ""} {
  read_spef $spef
}

# the level's own constraints, as sign-off and the hand-off writer read them
if {$original} {
  set ::env(SIGNOFF_MODE) $::env(CHECK_MODE)
  set ::clock_tree_built 1
  set here [pwd]
  cd $::env(PIPIT_ROOT)
  foreach file $::env(CHECK_ORIGINAL) {
    read_sdc $file
  }
  cd $here
  set_propagated_clock [all_clocks]
}

# The hand-off file alone, from an empty folder, with none of sign-off's
# variables. Every command that would read another file stops the load, so
# a file that needs one fails here even where that file exists.
if {!$original} {
  set sdc [file normalize $::env(CHECK_SDC)]
  if {![file readable $sdc] || [file size $sdc] == 0} {
    fail "load: $sdc is missing or empty"
    finish
  }
  unset -nocomplain ::env(SIGNOFF_MODE) ::clock_tree_built
  set empty [file normalize [file dirname $::env(CHECK_FIGURES)]/empty]
  file delete -force $empty
  file mkdir $empty
  cd $empty
  set ::sta_continue_on_error 0
  foreach command {source include read_sdc} {
    rename $command check_$command
    proc $command {args} "error \"the file runs $command \$args\""
  }
  set loaded [catch {check_read_sdc $sdc} message]
  foreach command {source include read_sdc} {
    rename $command ""
    rename check_$command $command
  }
  if {$loaded != 0} {
    fail "load: [file tail $sdc] does not load alone: $message"
    finish
  }
  file delete -force $empty

  # What loads must write back the same, or the tool dropped part of it,
  # and it must hold what the original constraints give on this database.
  set given [read_lines $sdc]
  write_sdc -no_timestamp [file rootname $::env(CHECK_FIGURES)].sdc
  set back [read_lines [file rootname $::env(CHECK_FIGURES)].sdc]
  set wanted [read_lines [file rootname $::env(CHECK_REFERENCE)].sdc]
  foreach {lines others message} [list $given $back "of the file do not load" $wanted $back "of the original's are missing" \
    $back $wanted "are not in the original's"] {
    set missing {}
    foreach line $lines {
      if {$line ni $others} {
        lappend missing $line
      }
    }
    if {[llength $missing]} {
      fail "constraints: [llength $missing] lines $message, first: [lindex $missing 0]"
    }
  }
}

# A set_load is timed wrongly until the parasitics are read again.
if {$spef ne ""} {
  read_spef $spef
}

set found [figures]
set out [open $::env(CHECK_FIGURES) w]
dict for {key value} $found {
  puts $out [list $key $value]
}
close $out

if {$original} {
  write_sdc -no_timestamp [file rootname $::env(CHECK_FIGURES)].sdc
  puts "original constraints: [dict size $found] figures in $::env(CHECK_FIGURES)"
  exit 0
}

# against the original
set reference {}
set in [open $::env(CHECK_REFERENCE)]
while {[gets $in line] >= 0} {
  dict set reference {*}$line
}
close $in
set equal 0
dict for {key value} $reference {
  if {![dict exists $found $key]} {
    fail "figure $key: $value with the original, none with the hand-off file"
  } elseif {[dict get $found $key] ne $value} {
    fail "figure $key: $value with the original, [dict get $found $key] with the hand-off file"
  } else {
    incr equal
  }
}
dict for {key value} $found {
  if {![dict exists $reference $key]} {
    fail "figure $key: none with the original, $value with the hand-off file"
  }
}
puts "  check_setup: [dict get $found {check_setup warnings}] warnings"
foreach corner $::env(CORNERS) {
  puts "  $corner: setup [dict get $found "setup $corner worst"] ps, hold [dict get $found "hold $corner worst"] ps"
}
puts "[file tail $sdc]: $equal of [dict size $reference] figures as with the original constraints"
finish
