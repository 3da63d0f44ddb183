Top placement
=============

The top was run from synthesis to placement on the views of E4's placed
engine (LEF and one Liberty view a corner, from the engine's SDC, which sets
no driving cell on clk). The die is 730.512 by 429.84 um, 1.70 to 1, with
the notch cut out of the rows and blocked for placement and for routing on
M1 to M9. Engines stand R0 and MY in five columns, the second and third back
to back, so the three vertical channels are 5.18 um and the south channel
10.8 um. The strip above the east engines is 16.2 um.

Synthesis gives 7,028 cells of the top's own (2,885 flops after the read
port change, 119 of them on pclk) beside the eight engines.

Placer
------

T1 diverged in global placement (GPL-0305) after the timing pass had kept
the buffers of its virtual repair (+33% area) and the routability pass had
inflated the channel cells. Without the routability pass, T2 placed but
spread each logic cone over every channel: fillers up to the 0.6 target
density fill the whole free area at 4% utilization. T3 took the density from
the lower bound and diverged again in the timing pass. T4 and T5 run without
the timing and routability passes. T4 also asked the placer for 2%
overflow, but it stalled at 20% and was stopped.

The layout picture (doc/images/pipit_top_global_place.png) is T5 after
global placement and repair, before legalization: the notch is pink, and the
repair's buffers lie in it and, hidden under the engines, over them.

The placer leaves a tenth of the cells in the notch and over the engines,
where the blocked area gives its density no slope. The legalizer then has to
carry them tens of um, took 39 minutes in T2 and failed with the default
27 um limit. From T5 on, a hook moves such cells to the nearest row before
repair.

Scan flops and exceptions
-------------------------

In T2 the worst path was a pclk to pclk path bounded by 1250 ps:

.. code-block:: text

   Startpoint: paddr[7] (input port clocked by pclk)
   Endpoint: u_apb_regs.clear_mask[1]$_SDFFE_PN0P_
   Path Group: path delay
                            -3100.6   slack (VIOLATED)

Swapping flops by destroying them had dropped every capture flop from the
crossing exceptions, which then read ``set_max_delay -from [get_clocks
pclk] 1250``. Synthesis now changes the flops' type in place, and the
floorplan's SDC keeps its ``-to`` lists.

Timing
------

The top misses by several ns. Repair after placement inserted 33,065 buffers
in T2 and 63,007 in T5, most of them on nets that cross the engines, where
there are no rows:

.. code-block:: text

   [INFO RSZ-0038] Inserted 63007 buffers in 8518 nets.
   final | ... | -5581.792 |  -927821.9 | ... | u_collector.u_finish_queue.queue\[3\]\[2\]$_SDFFCE_PP1P_/D

A path from rd_valid to the read port's engine choice crossed the die four
times (T2, 3.6 ns), and the APB decode runs 100 um between gates. The long
paths are listed in the notes for the RTL; the nets of the distribution and
the collector reach all eight engines, up to 700 um, with about three
register stages.

Not checked
-----------

The floorplan check passes the box, notch proportions, columns, channels,
pin edges, pin sides and the 11 chains (277 clk flops at most, 119 on pclk),
and fails two items on T5 before legalization, whose run was stopped after
90 minutes in the legalizer: 3,049 cells in the notch, and
supply pins on M1, M2, M6 and M8 beside M9, which pdngen adds where rails
and straps end on the die edge. A POST_PDN hook now takes those shapes off
the pins (tried on the floorplan database, not yet in a run). The top's
global route, the clock tree and hold are not run.

Pipelined top
-------------

The long paths of T2 and T5 were closed in the RTL before the next runs. The
distribution now registers the beat, its tag and the configuration at the
foot of each channel and again at each engine pair's port groups. The
collector no longer closes a ready-valid loop across the die: it sends
tokens to the head engine, takes beats back through pair, channel and merge
registers into an eight-beat output queue, and returns unused tokens on a
delay line (doc/spec.rst, section Top pipeline). The reset tree has a flop
per pair and per engine. The top's own flops rose from 2,885 to 5,848, so
the top now has 23 chains (22 on clk, one on pclk).

T6 to T9 ran on the views of the E4 engine, whose outline and pins have not
changed since.

===== =========================================== ============ =========== ==========
run   change                                      stage        WNS ps      TNS ps
===== =========================================== ============ =========== ==========
T6    pipelined RTL, density at lower bound + 0.1 global place diverged    --
T7    placer stopped at 0.25 overflow             placed       -749.9      -757,584
T8    per-pair copies kept, scan held in func     global place diverged    --
T9    density 0.6, repair after legalization      placed       -53.8       -404
===== =========================================== ============ =========== ==========

T6 diverged in global placement, as T1 and T3 had. The overflow fell to
0.22 by iteration 300 and then rose to 0.85, with the density penalty still
climbing. T7 stopped the placer at 0.25 and legalized the rest. Its
legalization took 20 minutes with cells moved up to 151 um, and its worst
paths showed three faults that the layout had only exposed:

.. code-block:: text

   wire5574/Y (BUFx24_ASAP7_75t_SL)        7  193.6   28.5   39.8  240.2
   gen_engine[1].u_engine/rst_n              4231.6 1406.3 1646.5
                                                       -749.9   slack (VIOLATED)

Synthesis had merged the equal configuration and reset copies of the
distribution and the reset tree into one flop each, which drove all eight
engines. A canonicalization hook now marks those registers keep
(flow/pipit_top/canonicalize.tcl), which needed the configuration stages
declared as packed arrays, since unpacked ones became memories first. The
scan enable was timed in func as a 1.25 ns path to 6,000 loads, and the
engines' views keep a check at their scan_in pins 700 um from the ports.
Both are held low in func now, with the reason in the SDC, and shift timing
stays with the shift mode. The legalizer's long moves also left nets that
the repair before it had never seen, so the top repairs again after
legalization and legalizes only the new cells.

T8 diverged at an overflow of 0.33 and never reached 0.25. Three standalone
global placements of T8's database settled the question of the target
density: 0.9 and 0.6 both converged to 0.1 overflow in about 340
iterations, and a run at 0.3, set to stop at 0.35, stopped there at
iteration 269. T9 used 0.6. Its placer still
detected a divergence at iteration 330 and went back to its snapshot at
iteration 293 (overflow 0.248), so the top's global placement remains
fragile, but the legalizer then finished in five minutes with an average
move of 3.0 um.

T9 figures at placement (3_place_figures.txt, ideal clocks, slow corner):

============================= ===========================
item                          T9
============================= ===========================
cells (taps left out)         19,991
scan flops                    5,848
cell area, taps included      3,881 um2
utilization of the channels   5.2%
SLVT share                    5.2%
setup WNS, TNS                -53.8 ps, -404 ps
hold WNS                      -2.2 ps
repair buffers                3,239 before and 217 after legalization
============================= ===========================

Fourteen endpoints fail. Eleven are the output queue's read multiplexer, whose
eight entries spread along the collector strip, so the read pointer crosses
about 250 um before the output register. Two are the engine reset flops to
the engines' rst_n pins. The last is scan_out[19], whose output buffer drives
about 700 um of unbuffered wire to the west edge after the final
legalization, with a 2.1 ns slew that the slew check would also fail. Hold, the clock tree and
routing are not run.

T9 global route
~~~~~~~~~~~~~~~

A global route of T9 (``make top-congestion``, M2 to M7, ten rip-up rounds)
overflows heavily:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              722476        442965           61.31%             9 /  2 / 149961
   M3              890754        613995           68.93%             2 / 12 / 308352
   M4              679529        363710           53.52%             7 /  1 / 68893
   M5              646654        192832           29.82%             1 / 13 / 51460
   M6              430422        150759           35.03%             5 /  1 / 9415
   M7              382414         48318           12.63%             0 /  6 / 2823
   Total          3752249       1812579           48.31%            24 / 35 / 590904

Of the 20,000 gcells that the report lists, the overflow lies over the
engines (28,098), in the south channel (1,633), the vertical channels
(1,514) and the collector strip (498). The engines block M1 to M6, M7 runs
vertically and M8 and M9 carry the grid, so a top wire can cross an engine
only north to south. Every east-west wire must use the 10.8 um south channel
or the collector strip. T9 broke that in three ways. The APB, clock, reset
and scan pins ran 90 um up the west edge, where engine 0 stands against the
die edge, so every pin above the south channel had no legal way out. The
engines' 168 chains entered there and crossed the whole die to their
engines. The top's own chains were stitched in rows of 10 um, so each chain
hopped between channels at one height. And the read trunk ran twice along the
south channel, to channel B and to channel C.

T10 keeps every west-edge pin within the south channel (two tracks apart),
brings each engine's chains in on the south edge at the foot of the channel
its pins face, stitches the top's chains in columns of 10 um, and feeds
channel C's distribution register from channel B's. The floorplan check now
requires the first two, and fails T9 on 417 pins.

The vertical channels stay at 5.18 um, against the 12 um that the plan's
channel budget assumed. The width follows from the 1.7 to 1 box and the
engine's outline: at 142.99 by 209.52 um (1.47 to 1) five engines leave
15.5 um for three channels. An engine of the same area at 1.5 to 1 (141.3 by
212 um) would leave 10.9 um per channel.

T10 and T11
~~~~~~~~~~~

After the pins moved, T10's placer diverged again at about iteration 270
with the default 512 by 512 bins. Standalone placements of its database at
density 0.6 settled it: bins of 2.9 by 1.7 um (256 by 256), two to a
channel's width, converged to 0.1 overflow in 383 iterations, while a
slower density weight (max_phi_coef 1.02) and a higher starting penalty did
not. T10 then placed globally, but its legalization failed after 15 minutes:

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 155 instances:
   [ERROR DPL-0036] Detailed placement failed.

All 155 were repair buffers that sat over the middle of the back-to-back
engines, more than 100 um from any row. From T11 on, every cell that lies
over an engine or in the notch is moved to the nearest row point after each
repair and before each legalization (flow/pipit_top/onto_rows.tcl). T11's
synthesis also kept one reset flop per engine, which the earlier runs had
merged into one for all eight although the register was marked keep,
because the copies were bits of one cell.

T11 legalized in under two minutes with moves of at most 41 um, but setup
fell from +3.0 ps at the last repair to -286.6 ps (TNS -5.56 ns). All 23
failing endpoints are the collector's channel A register, fed from the pair
registers with each pair's valid fanned out as a select to all 145 bits, and
the worst path carries two unbuffered wires of about 300 ps that the moves
onto rows left. T12 holds the collector's stage registers at zero while
idle, so the channel and merge stages are a plain OR, and sizes once more
after the last legalization without inserting buffers.

T12
~~~

T12 is the first legal top within the trial target, and the first without a
failing endpoint at placement (3_place_figures.txt, ideal clocks, slow
corner):

============================= ===========================
item                          T12
============================= ===========================
cells (taps left out)         20,847
scan flops                    5,860
cell area, taps included      3,979 um2
utilization of the channels   5.4%
SLVT share                    4.5%
setup WNS, TNS                +8.3 ps, 0 ps
hold WNS                      +2.3 ps (ideal clocks)
global placement              converged at iteration 375, overflow 0.099
legalization                  1 min 56 s, moves of at most 28.2 um
============================= ===========================

The floorplan check passes on T12, with 22 clk chains of at most 261 flops
and one pclk chain of 119. Its first run failed chain 21, whose last flop also
drives out_data[126] through an inverter, because the check took the first
port it reached. The check now requires that a chain reach its own scan
output and no other, and the case floorplan_swapped_chain_ends must fail it.
``signoff run --early`` passes on T12's database (lock, placement,
exceptions, constrained, sdc).

T12's global route still overflows, about as much as T9's:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              722217        423067           58.58%             9 /  2 / 150365
   M3              890754        660585           74.16%             2 / 14 / 367907
   M4              679529        303794           44.71%             8 /  2 / 48945
   M5              646654        214150           33.12%             1 /  8 / 75538
   M6              430422        123997           28.81%             8 /  1 / 7533
   M7              382414         54231           14.18%             1 /  6 / 4008
   Total          3751990       1779824           47.44%            29 / 33 / 654296

The pin moves took the west edge out of the picture, and the overflow now
stands on both sides of channels A and B, from the south channel up to the
row boundary, and along the south channel next to the read pins
(doc/images/pipit_top_place.png). Channel A carries the chains of four
engines (168 wires), the read trunk and configuration to the upper pair
(301), the upper pair's unload bus (145) and the tokens, resets and credits,
about 650 vertical wires. At 5.18 um it holds about 240 tracks on M3, M5 and
M7 after the router's 25% reserve, and a wire on M7 over an engine cannot
reach a pin in the channel without M6 over the engine's edge. The top cannot
route until the channels widen. An engine of the same area at 1.5 to 1 gives
10.9 um channels, the south channel can grow to 12 um, and the upper pairs'
registers can take the unload bus and the trunk on M7 only where the channel
is wide enough for the via stacks. These are floorplan changes for the
engine's outline and the top's box, which the next pass must make together
with the engine's own routing.

A first try of that outline, a 136.944 by 207.36 um core (die 141.264 by
211.68 um, 1.4985 to 1), which would give the top 10.37 um channels, stopped
in the engine's macro placement:

.. code-block:: text

   [ERROR FLW-0912] The west strip is too narrow for the syndrome macros.

The north row of three bank pairs still fits, but the west strip loses 1.73 um,
and the upper syndrome row, with its 2.6 um offset, then starts 1.34 um
inside the 3.5 um pin corridor (the current outline leaves 0.39 um to spare).
On the 0.432 um placement grid the syndrome channels would have to narrow
from 7.19 to 6.33 um, or the south bank channels from 8.34 to 7.47 um, below
the check's 8 um, and the syndrome rows are where the engine's remaining
overflow lies. The outline change therefore waits for a floorplan study of
the west strip together with the engine's routing.

``make scan-sim-top`` on T12 shifted all 191 chains (the top's 23 and the
engines' 168 through the engine's placed netlist) and rejected the case that
cuts chain 5 (189 of 189 bits wrong). Not run: the top's clock tree, hold
repair and routing.

Row channel
-----------

T13 to T15 keep the engine's outline and pins and change the top's box. A
10.8 um row channel now separates the lower and upper engines of each west
column, so the height is ``2 h + 21.6`` um and the 1.7 to 1 box gives
vertical channels of 11.232 um (doc/spec.rst, section Floorplan). The die is
748.656 by 440.64 um, and the strip under the notch grows to 22.14 um. All
three runs used the E4 engine views and six threads.

===== ============================================= ============ ======== ======== ==========
run   change                                        stage        WNS ps   TNS ps   overflow
===== ============================================= ============ ======== ======== ==========
T13   row channel, 11.232 um vertical channels      placed       +9.8     0        327,022
T14   upper chains at the channel heads, port       placed       -28.1    -28      stopped
      registers put beside the engine pins
T15   the port register search mended, channel and  placed       +8.3     0        604,276
      read registers in the south channel
T16   moves in height only, spares                  placed       +13.8    0        stopped
T17   chains stitched after the moves               placed       -92.5    -93      160,274
T19   unload channel registers at the channel heads placed       -92.7    -93      178,766
T20   queue control flops beside the out_ pins      placed       -222.2   -1,007   --
T22   spare search mended                           placed       -61.6    -62      182,096
===== ============================================= ============ ======== ======== ==========

T13 placed in eight minutes (T12: 25) and halved the overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1095468        382503           34.92%             6 /  2 / 52253
   M3             1349252        553410           41.02%             1 / 10 / 197966
   M4             1035372        283869           27.42%             5 /  2 / 12800
   M5              985575        247792           25.14%             1 /  7 / 56258
   M6              650799         74800           11.49%             4 /  1 / 2062
   M7              617417        102070           16.53%             0 /  6 / 5683
   Total          5733883       1644444           28.68%            17 / 28 / 327022

The upper half of every channel is clear. The overflow stands over the lower
engines on both sides of channels A and B, and in a band over engine 6 from
channel B to channel C, where channel C's load and unload registers had been
placed in channel B. A count of the nets that cross a height inside channel A
found 864 at 100 um and 713 at 150 um, against about 520 tracks on M3, M5
and M7 after the reserve. Only about 550 of them must be there: the upper
pair's load bus (266), the lower pair's merged unload bus (145), the lower
engines' chains and the configuration. The rest came from registers that
the placer had spread along the channel. A stage register on a straight path
between two others costs the same wire length at any height, so the placer
left the lower pair's unload register at 138 um, 50 um above its pins, which
drew both engines' unload buses (290 wires) up the channel instead of the
merged one, and left the upper pair's load register at 172 um, in the lower
half.

T14 brought the upper engines' chains in at the head of their channel on the
north edge (84 wires out of the lower half of channel A, 42 out of channel
B), and put each pair's load and unload registers at the height of the
engine pins that they drive or read, in the middle of the channel, with the
gates between them and the pins (flow/pipit_top/port_registers.tcl, after
global placement). Its unload registers went wrong: the search from a
register's input reached shared control gates and so the unload pins of
every engine, and all five pairs' unload registers landed together in the
row channel at 374 um. The count at 100 um in channel A rose to 1,169, and the
global route was stopped in its last round. The search now follows only
``ul_`` pins, skips gates that drive more than four loads and any register
whose pins lie more than 20 um apart. The channel and read registers, which
had also been drawn up the channels to 154 um and 99 um, are now put in the
south channel at the foot of the channel that they feed and at their pins.

T15 placed every register where intended: the unload registers of each pair
at 66 to 90 um and 286 to 310 um, the load registers at 18 to 59 um and 238
to 279 um, and the channel and read registers in the south channel. Its
setup slack was +8.3 ps with 24,958 cells. The count at 100 um in channel A
fell only to 992, and the global route overflowed by 604,276, nearly twice
T13's:

.. code-block:: text

   M2             1095262        596697           54.48%            10 /  2 / 217154
   M3             1349252        731711           54.23%             3 / 11 / 293298
   Total          5733676       2165880           37.77%            31 / 28 / 604276

All of a pair's registers had been put in one column in the middle of the
channel, so that each pair's 267 load registers and 146 unload registers,
with their gates, stood in about 2 um of width, and M2 (217,154 against
52,253) and M3 overflowed around them. The chains of repeaters that repair
added between the channel registers at the foot and the upper pair's
registers at 238 um carry the same 266 bits as before. The moves now keep
the placer's spread across the channel and change only the height.

T16 kept the placer's spread across the channel and inserted the top's
spares (71 groups, 142 flops on clk and 4 on pclk, 186 um2). A count of the
nets crossing 100 um in channel A still found 1,073. Traced back through the
buffers to their source registers, 426 came from the channel registers
where one load bus should give 266, and 108 from pair registers whose
outputs stay below 60 um. They were scan nets. The chains were stitched
after the first global placement, in the order of the registers' places
before the moves, so each chain jumped between the moved registers and
their old neighbours. T16's global route was stopped, and from T17 on the
chains are stitched after the moves, in the hook that follows the main
global placement.

T17 brought the overflow to 160,274:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1094546        349555           31.94%             4 /  1 / 38166
   M3             1349252        460597           34.14%             1 /  9 / 91588
   M4             1035371        244378           23.60%             4 /  1 / 5334
   M5              985575        213252           21.64%             1 /  5 / 21452
   M6              650799         65207           10.02%             4 /  1 / 528
   M7              617417         92775           15.03%             0 /  4 / 3206
   Total          5732960       1425764           24.87%            14 / 21 / 160274

The nets that cross channel A, by source register:

========================= ======= ======= ======= =======
source                    40 um   100 um  150 um  200 um
========================= ======= ======= ======= =======
channel registers         275     288     284     262
lower pair's unload       --      144     144     105
chains (ports, engines)   86      84      --      --
all nets                  502     630     530     416
========================= ======= ======= ======= =======

Channel B carries 569 to 608 nets between 100 and 200 um, and
``make top-channels`` puts most of the remaining overflow on both sides of
channels A and B in the lower row and in a band over engine 6 between
channels B and C. At 11.232 um a channel holds about 520 tracks on M3, M5
and M7 after the reserve, so the lower half of each channel still carries
the upper pair's load bus (266) and the lower pair's unload bus (145) with
too little room for the rest. The unload bus leaves the engines at 57 to
82 um above their south edge and climbs to the row channel. With the
``ul_`` pins at the north end of the engine's pin edge it would enter the row
channel directly.

Setup at placement misses by 92.5 ps on one endpoint, from ``out_ready`` to
the output queue's fill flag, which the placer left about 250 um from the
pins. The top's spares give 4.54% of the cell area, but the spare check
fails on distance (1,486 cells more than 20 um from a group, the worst
33.97 um in channel A). The spare insertion reported a row site in channel A
34.9 um from the nearest group and stopped adding groups there.

T19 puts each channel's unload register at the head of its lower channel,
as the review of the row channel asked (doc/design review, R1): in the row
channel for A and B, and in the strip at the head of channel C. Channel C's
register had stood in channel B, and its bus had crossed engine 6. The band
of overflow over engine 6 went, but the total rose to 178,766, about as far
from T17 as two placements of one flow can lie here, and the overflow now
gathers below the row channel on both sides of channel B, where the upper
engine 5's load bus, the lower pair's unload bus and channel A's merged
unload bus on its way to the queue meet. ``make scan-sim-top`` shifted all
191 chains on T19, 6,002 of 6,002 scan flops, spares included.

T19 misses setup by 92.7 ps on one endpoint, from ``out_ready`` to the
queue's fill flag. The queue's fill count stood in the south channel at about
270 um, drawn there by its token logic, about 400 um from the ``out_`` pins.
T20 put the fill count, read pointer and their valid flags in the strip beside
the pins, without their next-state logic, and the same path then missed by
222.2 ps (TNS -1,007 ps), because it still ran to the logic in the south
channel and back. The move was taken out again. The queue's control belongs
beside the pins with its logic, which needs a region for the collector's
queue rather than moved flops.

T22 ran T19's flow with the spare insertion mended. The insertion adds a
group at the row site farthest from any group until every site is within
20 um, and it stopped as soon as a new group left the worst distance where
it was. In the top's channels two sites often lie equally far, so a group at
one left the other as the worst, and T17 stopped with a site in channel A
34.9 um from a group. It now stops only when the same site stays farthest.
T22 has 94 groups (246.7 um2, 5.89% of the other cells, 184 spare flops on
clk and 4 on pclk), and ``make check-spares`` passes on it with every logic
cell within 18.26 um of a group. The ECO rehearsal still finds two INVx2
short at the collector site. T22 routes globally with 182,096 overflow and
misses setup by 61.6 ps on the same ``out_ready`` path.

Engine pin trials
-----------------

Two trials asked whether the engine's pin order, rather than the top, should
move next. Each ran T17's flow in a scratch folder on a copy of the E4
engine LEF with the pins moved by script, so neither engine exists.

===== ================================================ ===========
trial engine pins                                      overflow
===== ================================================ ===========
T17   ``ld_``, ``ul_``, control, chains from the south 160,274
U1    ``ul_`` at the north end of the pin edge         78,218
U2    as U1, chains first at the south end, and the    98,703
      ``out_`` pins moved above engine 5's load pins
===== ================================================ ===========

U1 takes the lower pairs' unload buses out of the lower channels: the count at
150 um in channel A fell from 530 to 405 nets. Its overflow lies in the lower
channels beside the lower engines' control and chain pins, and at the head of
channel B beside the notch, where engine 5's load registers, the output
register and the collector's queue meet. U2 did not help, so the chains and
the output pins stay as they are. A review of the row channel (doc/design
review, R5) notes that the upper engines cannot face their unload pins to the
row channel, so the change moves those buses into the upper channels.
Whether the engine can take the ``ul_`` pins at its north end, where the
north row's west bank stands 2.35 um from the core edge, is for the engine's
next floorplan.

Collector slices
----------------

In T22 the placer had spread the output queue 70 um down channel B (entries
from y = 152 um) and left the merge register there too, so the queue took
the tracks that the pair buses of channel B need. T23 lays the collector's
data path out as bit slices in the strip between the east engines and the
notch, next to the ``out_`` pins (flow/pipit_top/collector_slices.tcl). Each
beat bit has one slice of 13 flops, the three channel registers, the merge
register, the eight queue entries and the output register, stacked in one
column. The slices stand in four bands from the strip's west end (x = 449.2
to 597.1 um) and are held through global placement, so that the gates
between them follow, and released before legalization. The channel
registers no longer sit at the heads of the lower channels, so a lower
pair's unload bus may reach them up its channel or along the south channel
at the same length.

===== ================================================ ========== ======== ===========
run   change                                           WNS ps     cells    overflow
===== ================================================ ========== ======== ===========
T22   queue and channel registers left to the placer   -61.6      23,158   182,096
T23   collector slices in the strip                    +5.7       23,811   131,460
T24   T23, with pair registers kept in the channel     --         --       230,982
      they face, channel load registers at its foot
===== ================================================ ========== ======== ===========

T23 also closes the ``out_ready`` path that T22 missed, since the queue now
lies next to the ``out_`` pins. Its overflow per region (``make
top-channels``) lies over the engines beside the lower halves of channels A
and B, where the router detours what the channels cannot hold:

.. code-block:: text

   over engines                                 horizontal     8585      10270      6
   over engines                                 vertical       8190      10142      6
   south channel                                horizontal      732       1958      7
   channel A (engines 0 1 | 2 3)                vertical        456       1265      6
   channel B (engines 4 5 | 6)                  vertical       1035       1816      6
   FAIL log: final total overflow 131460 (horizontal layers 45773, vertical 85687)

The picture of T23 shows two streams beyond that. Half of engine 7's pair
load registers stood in channel B and sent their bus across engine 6, and
each channel's load register stood beside the read port, so that its bus
ran diagonally over engine 2 towards channel A's pair registers. T24 kept
every pair register inside the channel that its engine pins face and put
each channel load register at the foot of its channel. Its global route
overflowed by 230,982, far worse, and was not kept. Why a change that
shortens those buses doubled the overflow was not found in this run. T23's
placement is the top's current one.
