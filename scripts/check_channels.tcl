# Run by openroad from the project's root with PLACED_DB (the top's placed
# database), CONGESTION_REPORT and CONGESTION_LOG (what flow/common/congestion.tcl
# wrote for it) set.
#
# GRT writes no report when no gcell overflows, so a missing report passes
# only when the log's final table totals zero. The router keeps at most
# 10,000 markers a direction, drawn at random, so on a badly congested top
# the region figures are a sample and the log's total is the full figure.

set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}

proc pass {message} {
  puts "ok   $message"
}

proc note {message} {
  puts "note $message"
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc bounds {object} {
  set box [expr {[catch {$object getBBox} bbox] ? $object : $bbox}]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc finish {} {
  global failures
  if {$failures} {
    puts "pipit_top: $failures channel checks failed"
    exit 1
  }
  puts "pipit_top: channel checks passed"
  exit 0
}

# inputs
foreach name {PLACED_DB CONGESTION_REPORT CONGESTION_LOG} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "input: $name is not set"
  }
}
if {$failures} {
  finish
}
set database $::env(PLACED_DB)
set report $::env(CONGESTION_REPORT)
set log $::env(CONGESTION_LOG)
foreach path [list $database $log] {
  if {![file readable $path]} {
    fail "input: $path is missing"
  }
}
if {$failures} {
  finish
}
foreach path [list $report $log] {
  if {[file exists $path] && [file mtime $path] < [file mtime $database]} {
    fail "input: $path is older than $database"
  }
}

read_db $database
set block [ord::get_db_block]
lassign [bounds [$block getDieArea]] die_x0 die_y0 die_x1 die_y1

# engines and rows
set engines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pipit_engine"} {
    regexp {gen_engine\\?\[(\d+)\\?\]} [$inst getName] -> number
    lappend engines [list $number {*}[bounds $inst]]
  }
}
if {[llength $engines] != 8} {
  fail "engines: [llength $engines] in $database, expected 8"
  finish
}
set engine_bottom [tcl::mathfunc::min {*}[lmap engine $engines {lindex $engine 2}]]
set lower {}
set upper {}
foreach engine [lsort -real -index 1 $engines] {
  if {[lindex $engine 2] <= $engine_bottom + 1e-3} {
    lappend lower $engine
  } else {
    lappend upper $engine
  }
}
set lower_top [tcl::mathfunc::max {*}[lmap engine $lower {lindex $engine 4}]]
set upper_bottom $die_y1
foreach engine $upper {
  set upper_bottom [expr {min($upper_bottom, [lindex $engine 2])}]
}

# notch
set notch {}
foreach blockage [$block getBlockages] {
  lassign [bounds $blockage] x0 y0 x1 y1
  if {![$blockage isSoft] && abs($x1 - $die_x1) < 0.1 && abs($y1 - $die_y1) < 0.1} {
    set notch [list $x0 $y0 $x1 $y1]
  }
}
if {$notch eq ""} {
  fail "notch: no placement blockage at the northeast corner"
  finish
}
lassign $notch notch_x0 notch_y0

# Regions in order of precedence. A gcell belongs to the first region
# that holds its centre.
set regions {}
foreach engine $engines {
  lappend regions "over engines" [lrange $engine 1 4]
}
lappend regions "notch" $notch
lappend regions "south channel" [list $die_x0 $die_y0 $die_x1 $engine_bottom]

set east_top $die_y1
foreach engine $lower {
  if {[lindex $engine 1] >= $notch_x0} {
    set east_top [expr {min($east_top, [lindex $engine 4])}]
  }
}
lappend regions "collector strip" [list $notch_x0 $east_top $die_x1 $notch_y0]

# The channels are taken for each row, since the upper row may stand west of
# the lower one. The lower row's run up to the upper row's foot, and the
# upper row's channel B ends at the notch's west edge.
set letters {A B C D E F G}
foreach row {lower upper} stack [list $lower $upper] bottom [list $engine_bottom $upper_bottom] \
    top [list $upper_bottom $die_y1] east [list $die_x1 $notch_x0] {
  set channels 0
  set previous_right $die_x0
  set previous_names ""
  for {set index 0} {$index <= [llength $stack]} {incr index} {
    if {$index < [llength $stack]} {
      set left [lindex $stack $index 1]
      set right [lindex $stack $index 3]
      set names [lindex $stack $index 0]
    } else {
      set left $east
      set right $east
      set names [expr {$row eq "upper" ? "notch" : ""}]
    }
    if {$left - $previous_right > 0.5} {
      if {$index == 0} {
        set name "west edge channel"
      } elseif {$index == [llength $stack] && $row eq "lower"} {
        set name "east edge channel"
      } else {
        set name "channel [lindex $letters $channels] $row (engines $previous_names | $names)"
        incr channels
      }
      lappend regions $name [list $previous_right $bottom $left $top]
    }
    set previous_right $right
    set previous_names $names
  }
}

# row channel
if {$upper_bottom - $lower_top > 0.5} {
  lappend regions "row channel" [list $die_x0 $lower_top $notch_x0 $upper_bottom]
}

set names {}
foreach {name box} $regions {
  if {$name ni $names} {
    lappend names $name
  }
}
lappend names other
note [format "die %.2f by %.2f um, %d engines in a lower row of %d and an upper row of %d, regions: %s" \
  [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] [llength $engines] [llength $lower] [llength $upper] \
  [join [lrange $names 0 end-1] ", "]]

proc region {x y} {
  global regions
  foreach {name box} $regions {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return $name
    }
  }
  return other
}

# report
set totals {}
set records {Horizontal 0 Vertical 0}
if {![file exists $report]} {
  note "no report at $report"
} else {
  set file [open $report]
  set number 0
  set expected violation
  while {[gets $file line] >= 0} {
    incr number
    if {[string trim $line] eq ""} {
      continue
    }
    switch $expected {
      violation {
        set ok [regexp {^violation type: (Horizontal|Vertical) congestion$} $line -> direction]
        set expected sources
      }
      sources {
        set ok [regexp {^\s*srcs:( .*)?$} $line]
        set expected comment
      }
      comment {
        set ok [regexp {^\s*comment: capacity:(-?\d+) usage:(\d+) (?:overflow|congestion):(-?\d+)(?: \([a-z +]+\))?$} \
          $line -> capacity usage overflow]
        set expected box
      }
      box {
        set number_pattern {(-?[0-9.]+)}
        set ok [regexp "^\\s*bbox = \\(\\s*$number_pattern,\\s*$number_pattern\\) - \\(\\s*$number_pattern,\\s*$number_pattern\\) on Layer \\S+$" \
          $line -> x0 y0 x1 y1]
        if {$ok} {
          set name [region [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
          dict update totals "$name,$direction" entry {
            if {![info exists entry]} {
              set entry {0 0 0}
            }
            lassign $entry gcells sum worst
            set entry [list [incr gcells] [expr {$sum + $overflow}] [expr {max($worst, $overflow)}]]
          }
          dict incr records $direction
        }
        set expected violation
      }
    }
    if {!$ok} {
      fail "report: unparsed line $number of $report: [string range $line 0 79]"
      break
    }
  }
  close $file
  if {$expected ne "violation"} {
    fail "report: $report ends inside a record, at line $number"
  }
}

# table of regions
puts [format "%-44s %-10s %8s %10s %6s" region direction gcells overflow worst]
set overflowing {}
foreach name $names {
  foreach direction {Horizontal Vertical} {
    if {[dict exists $totals "$name,$direction"]} {
      lassign [dict get $totals "$name,$direction"] gcells sum worst
    } elseif {$name eq "other"} {
      continue
    } else {
      lassign {0 0 0} gcells sum worst
    }
    puts [format "%-44s %-10s %8d %10d %6d" $name [string tolower $direction] $gcells $sum $worst]
    if {$sum > 0} {
      dict lappend overflowing $name "$sum [string tolower $direction] in $gcells gcells"
    }
  }
}
dict for {direction count} $records {
  if {$count >= 10000} {
    note "report: $count [string tolower $direction] gcells, the router's cap, so the region figures are a sample"
  }
}
dict for {name figures} $overflowing {
  fail "region $name overflows by [join $figures { and }]"
}
if {![dict size $overflowing] && [file exists $report]} {
  pass "regions: no overflowing gcell in the report"
}

# the log's final table
set file [open $log]
set lines [split [read $file] "\n"]
close $file
set start -1
set index 0
foreach line $lines {
  if {[string match {*GRT-0096*Final congestion report*} $line]} {
    set start $index
  }
  if {[regexp {^\[ERROR} $line]} {
    fail "log: $line"
  }
  incr index
}
if {$start < 0} {
  fail "log: no final congestion table in $log"
  finish
}
set tech [[ord::get_db] getTech]
set layer_sum 0
set by_direction {HORIZONTAL 0 VERTICAL 0}
set total ""
set rules 0
foreach line [lrange $lines [expr {$start + 1}] end] {
  if {[string match "Layer *Resource*" $line]} {
    continue
  }
  if {[regexp {^-+$} $line]} {
    incr rules
    continue
  }
  if {$rules == 0 || [string trim $line] eq ""} {
    if {$total ne ""} {
      break
    }
    fail "log: unparsed line in the final table: $line"
    break
  }
  set row {^(\S+)\s+(\d+)\s+(\d+)\s+([0-9.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)$}
  if {![regexp $row $line -> layer resource demand usage max_h max_v overflow]} {
    fail "log: unparsed line in the final table: $line"
    break
  }
  if {$layer eq "Total"} {
    set total $overflow
    break
  }
  set tech_layer [$tech findLayer $layer]
  if {$tech_layer eq "NULL"} {
    fail "log: no layer $layer in the technology"
    continue
  }
  incr layer_sum $overflow
  dict incr by_direction [$tech_layer getDirection] $overflow
}
if {$total eq ""} {
  fail "log: the final table in $log has no total"
} elseif {$total != $layer_sum} {
  fail "log: the layers' overflow adds up to $layer_sum, the total says $total"
} elseif {$total == 0} {
  pass "log: final total overflow 0"
  if {![file exists $report]} {
    pass "report: none written, as for a clean route"
  } elseif {[dict size $overflowing]} {
    fail "report: $report overflows while the log totals zero, so it may be left from an earlier route"
  }
} else {
  fail [format "log: final total overflow %d (horizontal layers %d, vertical %d)" \
    $total [dict get $by_direction HORIZONTAL] [dict get $by_direction VERTICAL]]
  if {![file exists $report]} {
    fail "report: $report is missing"
  }
}

finish
