# Stitch the scan flops of each clock into the chains that scan_chains names
# for it ({clock {chain ...}}), in a serpentine order over bands of 10 um, so
# that each chain is a local walk. The bands are rows unless scan_bands is
# columns, which the top uses because only its vertical wires may cross the
# engines. The first stage of a synchronizer is followed by its second stage,
# so its output reaches no other flop.
set block [ord::get_db_block]
set band [ord::microns_to_dbu 10.0]
if {![info exists scan_bands]} {
  set scan_bands rows
}

foreach {clock chains} $scan_chains {
  set order {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$scan_bands eq "columns"} {
      lassign [list $y $x] x y
    }
    set row [expr {$y / $band}]
    lappend order [list $row [expr {$row % 2 ? -$x : $x}] [$inst getName]]
  }
  set names {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $order]] {
    lappend names [lindex $entry 2]
  }

  # synchronizer pairs
  #
  # A synchronizer's first flop is named stage1 and its second takes the
  # name of the signal it drives (sync_out, sync_rst_n), so the pair is the
  # two flops of one instance. Pairing stage1 with stage2 by name found
  # none of the top's nine, and one chain ended on a first stage.
  set second {}
  foreach name $names {
    if {![regexp {^(.*\.)stage1(\$.*)?$} $name -> prefix]} {
      continue
    }
    set others {}
    foreach other $names {
      if {$other ne $name && [string first $prefix $other] == 0
          && [string first . [string range $other [string length $prefix] end]] < 0} {
        lappend others $other
      }
    }
    if {[llength $others] != 1} {
      utl::error FLW 905 "Synchronizer flop $name has [llength $others] partners in its instance: $others."
    }
    dict set second $name [lindex $others 0]
  }
  utl::info FLW 906 "Chains on $clock: [dict size $second] synchronizer pairs kept together."
  set paired {}
  foreach name $names {
    if {[lsearch -exact [dict values $second] $name] >= 0} {
      continue
    }
    lappend paired $name
    if {[dict exists $second $name]} {
      lappend paired [dict get $second $name]
    }
  }

  set length [expr {int(ceil(double([llength $paired]) / [llength $chains]))}]
  set start 0
  foreach chain $chains {
    set end [expr {min($start + $length, [llength $paired]) - 1}]
    if {$chain eq [lindex $chains end]} {
      set end [expr {[llength $paired] - 1}]
    } elseif {[dict exists $second [lindex $paired $end]]} {
      incr end
    }
    set members [lrange $paired $start $end]
    set start [expr {$end + 1}]

    # chain heads
    #
    # Where scan_heads is pins, a chain starts from whichever end of its
    # stretch stands nearer its scan_in pin. T69's chain 12 began 589 um
    # from its pin. A synchronizer keeps its order.
    if {[info exists scan_heads] && $scan_heads eq "pins"} {
      set pin_box [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
      set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      set reach {}
      foreach name [list [lindex $members 0] [lindex $members end]] {
        lassign [[$block findInst $name] getLocation] x y
        lappend reach [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      }
      if {[lindex $reach 1] < [lindex $reach 0]} {
        set units {}
        for {set index 0} {$index < [llength $members]} {incr index} {
          set name [lindex $members $index]
          if {[dict exists $second $name]} {
            lappend units [lrange $members $index [incr index]]
          } else {
            lappend units [list $name]
          }
        }
        set members [concat {*}[lreverse $units]]
      }
    }

    # A flop that drives an output port cannot end a chain, because its
    # scan_out would share the port's net. Swap it with the nearest flop
    # before it that drives no port and belongs to no synchronizer.
    set last [expr {[llength $members] - 1}]
    set last_net [[[$block findInst [lindex $members $last]] findITerm QN] getNet]
    if {$last_net ne "NULL" && [$last_net getBTermCount] > 0} {
      for {set index [expr {$last - 1}]} {$index >= 0} {incr index -1} {
        set name [lindex $members $index]
        set candidate [[[$block findInst $name] findITerm QN] getNet]
        if {[dict exists $second $name] || $name in [dict values $second]
            || ($candidate ne "NULL" && [$candidate getBTermCount] > 0)} {
          continue
        }
        set members [lreplace $members $index $index [lindex $members $last]]
        set members [lreplace $members $last $last $name]
        break
      }
    }

    set input [$block findBTerm "scan_in\[$chain\]"]
    set net [$input getNet]
    foreach name $members {
      set inst [$block findInst $name]
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $net
      set output [$inst findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_scan"]
        $output connect $net
      }
    }

    # The RTL ties scan_out low. Drop the tie and drive the port from the
    # last flop of the chain.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    $port disconnect
    $port connect $net
    if {[$tied getITermCount] <= 1 && [$tied getBTermCount] == 0} {
      foreach iterm [$tied getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tied
    }
    utl::info FLW 902 "Chain $chain on $clock: [llength $members] flops."
  }
}

