source $::env(PIPIT_ROOT)/flow/common/ports.tcl
source $::env(PIPIT_ROOT)/flow/pipit_top/outline.tcl

set block [ord::get_db_block]
set width [ord::dbu_to_microns [[$block getDieArea] dx]]
lassign [notch_box $block] notch_x notch_y
set pitch 0.192

# read stream on the south edge across channel A's foot, in the bit order
# of the read register and channel A's load stage, which stand above the
# pins bit by bit (port_registers.tcl), with the lower engines' chain pins
# in the middle
#
# With the read register east of the stage (T42), channel A's copy of each
# beat bit ran west and channel B's east through x 180 to 238 um, and the
# pins stood up to 22 um from their flops: 515 nets crossed there against
# about 500 tracks (runs/top_route.rst). With the stream wholly east of the
# chain pins (T51), the read port's own gates joined the westward copies
# there, and the route left 4,057 tracks over against T50's 2,370.
set engine [[ord::get_db] findMaster pipit_engine]
set engine_width [ord::dbu_to_microns [$engine getWidth]]
set channel [expr {($width - 5 * $engine_width) / 3}]
set channel_a [expr {$engine_width + $channel / 2}]
set pins [sorted_ports {rd_data* rd_tag* rd_last rd_valid rd_ready}]
set read_pitch 0.432
set chain_half [expr {2 * 21 * $pitch + 1.0}]
set x [expr {0.012 + 0.048 * round(($channel_a - (2 * $chain_half + [llength $pins] * $read_pitch) / 2) / 0.048)}]
foreach pin $pins {
  if {$x > $channel_a - $chain_half && $x < $channel_a + $chain_half} {
    set x [expr {0.012 + 0.048 * ceil(($channel_a + $chain_half - 0.012) / 0.048)}]
  }
  place_pin -pin_name $pin -layer M5 -location [list $x 0] -force_to_die_boundary
  set x [expr {$x + $read_pitch}]
}

# output stream on the west edge of the notch, just above the collector
#
# The pins take every fourth M4 track and every fourth M6 track, leaving
# M6 tracks under the channel's M6 supply pair (pdn.tcl: 0.672 um from
# 0.513 um in every 5.4 um) out. Every output net crosses the notch's
# corner and turns onto its pin within a micron of the edge: with every
# second track the 147 pins spanned 8.7 um, and 110 of the 246 violations
# after twelve rounds of T66's detailed route lay among them.
set pins [sorted_ports {out_valid out_ready out_last out_tag* out_status* out_data*}]
set bottom [expr {$notch_y + 0.3}]
set slots {}
for {set k [expr {int(ceil(($bottom - 0.012) / 0.192))}]} {[llength $slots] < [llength $pins]} {incr k} {
  lappend slots [list [expr {0.012 + 0.192 * $k}] M4]
}
set first [expr {int(ceil(($bottom - 0.016) / 0.256))}]
for {set k $first} {$k < $first + [llength $pins]} {incr k} {
  set y [expr {0.016 + 0.256 * $k}]
  set strap [expr {fmod($y - 0.513 + 0.08, 5.4)}]
  if {$strap < 0.832} {
    continue
  }
  lappend slots [list $y M6]
}
set slots [lrange [lsort -real -index 0 $slots] 0 [expr {[llength $pins] - 1}]]
foreach pin $pins slot $slots {
  lassign $slot y layer
  place_pin -pin_name $pin -layer $layer -location [list [expr {$notch_x - 0.1}] $y] \
    -pin_size [list 0.2 [expr {$layer eq "M4" ? 0.024 : 0.032}]]
}

# Resets, pclk and APB on the west edge within the south channel, two
# tracks apart, since the west edge above it faces an engine.
set pins [sorted_ports {rst_n pclk presetn psel penable pwrite paddr* pwdata* prdata* pready pslverr scan_en}]
set y [expr {0.012 + 0.048 * ceil(1.0 / 0.048)}]
foreach pin $pins {
  place_pin -pin_name $pin -layer M4 -location [list 0 $y] -force_to_die_boundary
  set y [expr {$y + 0.096}]
}

# clk above them, four tracks clear, as a wider M6 pin. Its height is three
# times M6's minimum width: at two, sign-off's deck flagged the pin itself
# (M6.W.3, an even multiple of the minimum width, T75).
place_pin -pin_name clk -layer M6 -location [list 0 [expr {$y + 0.192}]] -pin_size {0.4 0.096} \
  -force_to_die_boundary

# The lower engines' chains enter on the south edge at the foot of the
# channel their pins face, and the upper engines' chains on the north edge at
# its head, so that no chain wire runs the length of a lower channel. A head
# is only as wide as its channel, so those pins go two M5 tracks apart.
set height [ord::dbu_to_microns [[$block getDieArea] dy]]
set channel_a [expr {$engine_width + $channel / 2}]
set channel_b [expr {3 * $engine_width + 1.5 * $channel}]
set channel_c [expr {4 * $engine_width + 2.5 * $channel}]
# A head's pins leave the M5 supply pairs (pdn.tcl: VSS 0.24 to 0.36 um and
# VDD 0.432 to 0.552 um in every 5.4 um) free up to the north edge. With the
# pins across them, pdngen could feed the top row of upper A (9.072 um) from
# no strap and stopped with PDN-0179 (T49).
proc chain_places {x count spacing keep_straps} {
  set places {}
  while {[llength $places] < $count} {
    set phase [expr {fmod($x, 5.4)}]
    if {!$keep_straps || $phase < 0.19 || $phase > 0.602} {
      lappend places $x
    }
    set x [expr {$x + $spacing}]
  }
  return $places
}

# The heads are the upper row's channels: A between engine 1 and engine 3,
# which stands west by the row shift (outline.tcl), and B between engine 5
# and the notch's west edge.
set head_a [expr {$engine_width + ($channel - $::upper_row_shift) / 2}]
set head_b [expr {(3 * $engine_width + $channel - $::upper_row_shift + $notch_x) / 2}]
foreach {edge center engines spacing} [list \
  south $channel_a {0 2} $pitch \
  south $channel_b {4 6} $pitch \
  south $channel_c {7} $pitch \
  north $head_a {1 3} 0.096 \
  north $head_b {5} 0.096] {
  set pins {}
  foreach engine_index $engines {
    for {set chain 0} {$chain < 21} {incr chain} {
      set bit [expr {23 + 21 * $engine_index + $chain}]
      lappend pins "scan_in\[$bit\]" "scan_out\[$bit\]"
    }
  }
  set y [expr {$edge eq "south" ? 0 : $height}]
  set start [expr {$center - [llength $pins] * $spacing / 2}]
  for {set pass 0} {$pass < 3} {incr pass} {
    set places [chain_places [expr {0.012 + 0.048 * round($start / 0.048)}] [llength $pins] $spacing \
      [expr {$edge eq "north"}]]
    set start [expr {$center - ([lindex $places end] - [lindex $places 0]) / 2}]
  }
  foreach pin $pins x $places {
    place_pin -pin_name $pin -layer M5 -location [list $x $y] -force_to_die_boundary
  }
}

set pins {}
for {set chain 0} {$chain < 23} {incr chain} {
  lappend pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set x [expr {0.012 + 0.048 * round((0.3 * $width + 40.0) / 0.048)}]
foreach pin $pins {
  place_pin -pin_name $pin -layer M5 -location [list $x 0] -force_to_die_boundary
  set x [expr {$x + $pitch}]
}
