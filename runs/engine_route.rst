Engine clock tree and routing
=============================

The clock tree and the global routes start from E8's placement (see
runs/engine_placement.rst), with the stock ORFS stages behind make
engine-cts and engine-grt at both corners, slow for setup and fast for hold.
The tree's wires are taken on M5, signals route on M2 to M6, and the stage
reports are left out (SKIP_REPORT_METRICS). E10 ran on a second placement
of E8's floorplan, made after a change to the shared RTL package resynthesized
the engine, and its placement figures equal E8's. Slack after the tree is the
figure that flow/pipit_engine/cts.tcl reports after its own repair and
legalization, with placement parasitics and propagated clocks.

Memory clocks
-------------

A memory clock pin loads 25 fF, and the ten bank macros and eight syndrome
macros have 26 of them. flow/pipit_engine/clock_pins.tcl takes them off the
clock net before the tree is built. In E9, cts.tcl then hung each on the
leaf net of the ungated tree whose buffer stood nearest. Those leaves serve
the few ungated flops, stood 5 to 46 um from the memories, and the tree
builder had padded their branch with five delay buffers to match the gated
branches. At the fast corner a syndrome macro was clocked at 335 ps and the
flops that write it at 204 ps:

.. code-block:: text

   73.7  226.1 ^ clkbuf_leaf_3_clk_regs/Y (BUFx24_ASAP7_75t_L)
  109.1  335.2 ^ u_pipeline.gen_group[2].gen_half[1].u_synd.u_ram/wclk (fakeregfile_64x64)

Hold repair needed 11,472 buffers for that, most of them at the memories'
inputs. In E10 each memory gets a BUFx12 of its own beside its clock pins,
fed from the root buffer's net (clknet_0_clk), so that it is clocked ahead
of its flops. The earliest memory clock pin then sees 87 ps of latency at
the slow corner, against up to 443 ps at the flops. In a trial on E7's
placement the same syndrome input held with 169 ps to spare before repair.

Clock gate enables
------------------

Each clock gate is clocked about 260 ps ahead of its flops at the slow
corner, so its enable has that much less time than the flops' data. In E9
the enable of the fourth stage's gate missed by 53.9 ps, on a path from
rst_n that wandered through the north row before it reached the gate:

.. code-block:: text

   Startpoint: rst_n (input port clocked by clk)
   Endpoint: u_pipeline.u_icg_stage4.u_icg
                        625.0  990.5 v input external delay
                       73.0 1238.3 ^ _60615_/Y (NAND2x2_ASAP7_75t_SL)
                      103.7 1353.7   clock network delay (propagated)
                                 -53.9   slack (VIOLATED)

From E10 on, cts.tcl moves the cells that drive each late enable, up to
three deep, onto the gate before the repair. It moved 13 cells, and the
repair then met setup.

========================= ========= ========
figure after the tree     E9        E10
========================= ========= ========
setup WNS, slow           -53.9 ps  -0.0 ps
setup TNS                 -73 ps    0
hold WNS, fast            +6.3 ps   -3.1 ps
hold buffers              11,472    6,922
cells, taps left out      49,344    44,814
cell area with taps       6,833 um2 6,504 um2
========================= ========= ========

E10's tree took 3 minutes 10 seconds on 6 threads. Its setup skew reads
356 ps at the slow corner, from the earliest memory clock pin to the latest
flop. E10's hold buffers feed mostly pipeline registers and the logic in
front of them rather than the memories, since the tree builder balances the
stages' gated trees only roughly. 3.1 ps of hold is left after the last
legalization.

Global route
------------

E9's global route was stopped in round 19 of 30, with 802 gcells over
capacity after round 15. E10's global route (make engine-grt) did not close:

========================== ============================================
run of the router          overflow after rounds 5, 10, 15, ... and end
========================== ============================================
0.25 reserve, 30 rounds    855 722 612 1035, 82 at the end (failed)
0.25 reserve, 60 rounds    855 722 612 1035 211 60 64 64 93 97 98
                           (stopped in round 52)
0.20 reserve, 60 rounds    558 315 234 121 138 119 122 116 95 135, then
                           without the root's double spacing 224 217 209
                           109 126 124 111 108 105 80 93, then without a
                           stage tree's 144 (stopped)
========================== ============================================

The 30-round run ended with M3 8, M4 4, M5 34 and M6 36 over, never more
than one track in a gcell. What stays lies where E8's placement estimate put
it, at the foot of the lower syndrome row, where its read pins meet the
rotators, and where the gap between the syndrome rows meets the band over
the west hard bank's corner. The nets there are mostly the syndrome macros'
read data. E8's estimate of 371 left out the clock nets, and the tree and
the 6,922 hold buffers came after it.

When its rounds run out the router takes the double-spacing rule off one
clock net (GRT-0273, first clk, then clknet_0_u_pipeline.stage4_clk) and
starts again, but each restart settled near 100 gcells over. The 60 rounds
(GLOBAL_ROUTE_ARGS) and the 0.20 reserve (a PRE_GLOBAL_ROUTE_TCL hook) were
taken out of flow/pipit_engine/config.mk again, since neither closed the
route. The failed route of the 30-round run is kept as
5_1_grt-failed.odb beside 4_cts.odb.

Detailed routing was not started, because the global route never reached
zero overflow, so there is no DRC count, no 6_final.odb and no GDS, and
make engine-route and engine-final have not run to their end.

Open
----

The overflow that is left belongs to the syndrome rows, and the next step is
on the floorplan: wider channels for the lower row's read pins, for which
the corridor beside it has no room to spare, or a wider opening from the
gap between the rows into the band. Fewer hold buffers would help as well,
and most of E10's 6,922 come from the skew between the stages' gated trees.
Setup after global routing, the final report's slack at both corners, the
antenna check and sign-off's timing are not known.

Spares
------

From E11 on, flow/common/spares.tcl places the spare groups right after the
first global placement (flow/pipit_engine/scan.tcl), so that the chains are
stitched through the spare flops. A group holds two SDFHx1 flops on ``clk``
with SE on ``scan_en``, sixteen gates (two INVx2, a BUFx2, two NAND2x1, two
NOR2x1, NAND3x1, NOR3x1, AOI21x1, OAI21x1, AOI22x1, OAI22x1, AO22x1, XOR2x2
and XNOR2x1) and one TIELOx1 that ties every input and the flops' D. It
spans three rows and is placed FIRM, so that the placer works around it.

The group count follows from the cell area at that point, 5,628 um2. The
tree and the hold buffers add about a seventh after it, so the engine asks
for 3.8% there. The groups stand on a grid whose pitch follows from the free
row area, with grid points over a macro moved onto the nearest row. Groups
are then added where a row site is still more than 20 um from one. Four of
them stand in the 1.1 um sliver of rows between the west edge and the
decision bank, which holds no flop, so they have the gates only, one a row.
Three more groups stand beside the histogram's threshold registers
(``u_pipeline.u_histogram.threshold*``) and two beside the sequencer's 101
registers, for the threshold change.

Only the tie nets are dont_touch. E11 also marked the spare gates, and the
spoiled case floorplan_slvt_swap then stopped on them (ODB-0368, swapMaster
of a dont_touch instance) instead of failing the check. E12 repeats E11
without that, and its placement and tree figures equal E11's. The flops stay
free in any case, because the tree builder stops on a dont_touch sink
(ODB-0370).

========================================= ============== ==============
spares                                    E12            E14
========================================= ============== ==============
groups (full, gates only)                 87 (83, 4)     85
cells                                     1,645          1,605
flops                                     166            160
area                                      225.4 um2      219.4 um2
share of the other cells at placement     3.97%          3.90%
share of all cells after the tree         3.44%          3.34%
farthest logic cell, after the tree       17.5 um        17.8 um
longest chain                             287 flops      287 flops
========================================= ============== ==============

On E12's placement ``make check-floorplan-engine``, the spare check
(scripts/check_spares.tcl, 17.12 um at most, 166 flops clocked and stitched)
and ``make scan-sim-engine`` (21 chains, 20 of 287 flops and one of 275)
passed, and every spoiled case was rejected. The floorplan check reads its
starting utilization from 2_floorplan.odb, which is written before the
spares exist, so it still shows 44.9%. With E12's spares it would be 46.7%.

Hold buffers
------------

E10's hold buffers came mostly from the skew between the stage trees behind
the clock gates, which the tree builder made one to five buffers deep. From
E11 on the tree is built with ``-balance_levels`` (CTS_ARGS), and the hold
repair in flow/pipit_engine/cts.tcl may use the HB delay cells in LVT and
RVT, which the flow's ``*xp*`` pattern otherwise bars. FLOW_DONT_USE in
flow/flow.mk is unchanged. Both went into E11 together, so their shares of
the gain are not known.

============================= ========= ========= ========= =========
after the tree                E10       E12       E13       E14
============================= ========= ========= ========= =========
setup WNS, slow               -0.0 ps   +4.7 ps   -6.9 ps   -0.6 ps
setup TNS                     0         0         -7 ps     -1 ps
hold WNS, fast                -3.1 ps   +9.5 ps   +7.4 ps   +8.0 ps
hold buffers                  6,922     3,237     3,372     3,679
of them HB cells              --        3,235     3,370     3,679
cells, taps left out          44,814    42,626    42,730    42,988
cell area with taps           6,504 um2 6,544 um2 6,553 um2 6,571 um2
SLVT share                    --        7.8%      7.8%      7.7%
============================= ========= ========= ========= =========

The cell counts and areas of E12 to E14 include the spares.

Syndrome rows
-------------

E12 moves the lower syndrome row onto the south edge. Before, the placer
filled the 35 um pocket below it with logic whose wires crossed the row on
M5 to reach the gap and the band. The gap is now 62.7 um high. A global
route of E12's tree (M2 to M6, the platform's 0.25 reserve, the tree's
non-default rules taken off, five rounds) left no overflow at the row's foot.
All of it stood where the gap meets the band, between the west hard bank's
top (86.16 um) and the upper row's foot (92.88 um), and over the upper row's
east macro. 2,534 nets cross the gap's edge in E13, 1,156 of them to the
band and 200 to the north row, and that opening is 6.7 um high and the slot
beside the upper row 2.9 um wide.

E13 puts a soft placement blockage over the opening, which took the cells
there from 29.1 to 2.3 um2, so that their own wiring leaves the opening's
tracks to the gap's wires. E14 narrows the upper row's channels from 7.2 to
5.9 um and moves its east end 2.6 um further west, which widens the slot
beside it to 5.5 um.

The same five-round route of each tree:

===== ======== ====== ====== ====== ====== ====== =====================
run   overflow M2     M3     M4     M5     M6     where
===== ======== ====== ====== ====== ====== ====== =====================
E12   722      59     84     268    207    104    opening, upper row east
E13   586      47     63     229    169    78     opening, upper row east
E14   402      31     79     97     162    33     upper row's foot, opening
===== ======== ====== ====== ====== ====== ====== =====================

The stock global route of E12, E13 and E14 (make engine-grt) did not reach
zero in its first 30 rounds, and each was stopped once it had taken the
first non-default rule off and started again. Thirty rounds of the same
route as above on E14's tree ended 53 gcells over, never by more than one
track:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              362558        147118           40.58%             1 /  0 /  2
   M3              477130        305393           64.01%             0 /  1 /  4
   M4              369933        131741           35.61%             1 /  0 /  3
   M5              500861        169240           33.79%             0 /  1 / 28
   M6              485366        136474           28.12%             1 /  0 / 16
   Total          2195848        889966           40.53%             3 /  2 / 53

Of those, 12 lie over the upper row's east macro (horizontal, at about
105 um), 22 along the upper row's foot from the west edge to the opening
(vertical), and most of the other 19 in the opening to the band.

E14's placement passes the floorplan check, the spare check (219.4 um2,
3.45% of the other cells after the tree, 17.41 um at most, 160 flops) and
``make early-engine`` (lock, placement, exceptions, constrained, sdc).

E15 also kept the placer out of 3 um on either side of the upper row's
channel feet. Thirty rounds then ended 69 gcells over (M5 42, M6 18), more
than E14's 53, with 3,868 hold buffers and +0.8 ps of setup after the tree,
so the blockages were taken out again and the results folder holds E14.

E16 tried the other way out, with both syndrome rows below the band: the
upper row on the hard bank's height (56.16 to 84.16 um), lined up with the
lower row and with 7.2 um channels, so that the west strip's part of the
band is open over its whole width. Its tree met setup (+1.5 ps) and hold
(+9.7 ps) with 3,037 hold buffers, but five rounds left 2,424 gcells over
(M3 587, M5 1,719), all vertical and over the upper row, where the gap's
wires now cross it. That floorplan was only run from a copy of
flow/pipit_engine/macros.tcl, and E14 was run again into the results folder
afterwards.

Open
~~~~

The engine's global route has not reached zero, so detailed routing, the
final database, the GDS, the routed views and sign-off were not run. The
views in the results folder are still the ones written from a placement.
What is left is the traffic between the gap and the upper row's channels
and over that row's east macro. Setup after global routing, the antenna
check and the slack at both corners after routing are not known.

E17: global route of E14 with the flow's own repair
---------------------------------------------------

E17 ran the flow's route stage on E14's clock tree database, with the
global route allowed to finish with overflow so that the detailed router
could take the last gcells. The first pass showed why the earlier routes
had run so long. The tree builder gives its nets a double-spacing rule, and
while any overflow is left the router drops the rule from one net and
repeats all thirty rounds, about seven minutes a pass:

.. code-block:: text

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_loader.beat_clk
   [INFO GRT-0102] Start extra iteration 1/30

Five such passes went by in 35 minutes, with 42 ruled nets in the tree, and
the run was stopped. A hook before global routing now drops the rule from
every clock net (flow/pipit_engine/global_route.tcl). The global route then
took one pass of 12 minutes and left 81 of 2,195,848 tracks over, none by
more than two tracks in a gcell:

.. code-block:: text

   M5              500861        151605           30.27%             0 /  1 / 39
   M6              485366        123456           25.44%             2 /  0 / 20
   Total          2195848        877759           39.97%             4 /  2 / 81

The flow's repair after global routing then added 442 buffers on 188 nets
of slew and capacitance misses in 403 seconds, and its incremental route,
which is not given the allowance, stopped the run after 110 minutes:

.. code-block:: text

   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

No detailed route was started. The next route either skips the flow's
repair after global routing (SKIP_INCREMENTAL_REPAIR), whose slew and
capacitance misses the route then has to meet, or brings the overflow to
zero first. Clock nets without the spacing rule are a crosstalk risk that
sign-off timing does not model, and are listed as a weakness.

E18 ran E17's global route again with the flow's repair after it skipped
(SKIP_INCREMENTAL_REPAIR = 1, given on make's command line only). The same
81 tracks were left after 12 minutes, and the incremental route that
follows the flow's power recovery, again without the allowance, stopped
the run three minutes later:

.. code-block:: text

   global_route -end_incremental -congestion_report_file .../congestion_post_recover_power.rpt
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

Every incremental route of the stage therefore needs the overflow at zero.
The 81 tracks lie on M5 (39) and M6 (20) for the most part. No cell pin is
on those layers, so the 25% reserve that the platform takes from every
layer can be smaller there, which is the next step to try.

E19: less reserve on the upper layers, and the first detailed route
-------------------------------------------------------------------

E19 ran the route stages on E14's clock tree database with a smaller
routing reserve on the layers that carry no cell pins, set in the hook
before global routing (flow/pipit_engine/global_route.tcl): 0.15 on M4 and
0.10 on M5 and M6, against the platform's 0.25, which M2 and M3 keep. The
global route reached zero overflow:

.. code-block:: text

   M3              477130        269363           56.45%             0 /  0 /  0
   M5              577109        164649           28.53%             0 /  0 /  0
   Total          2458612        809541           32.93%             0 /  0 /  0

The flow's repair after it then added 80 buffers for 40 slew misses,
brought setup from -20.6 ps to +0.1 ps and repaired hold on 1,698
endpoints (worst -71.3 ps on a scan input, 20 minutes). Both incremental
routes passed, and the stage took 28 minutes on 10 threads. Its closing
slack, with global-route parasitics, was -17.1 ps. Detailed routing on 11
threads took 29 minutes and 18.5 GB, and ended clean in its fifth round,
with no antenna violation:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 16635.
   [INFO DRT-0199]   Number of violations = 2246.
   [INFO DRT-0199]   Number of violations = 1584.
   [INFO DRT-0199]   Number of violations = 105.
   [INFO DRT-0199]   Number of violations = 0.

The finish stage wrote the GDS in 3 minutes. The views for the top were
then written from 6_final, one corner a session. Their clock insertion is
higher than E10's:

.. code-block:: text

   corner    min_clock_tree_path   max_clock_tree_path
   slow      126.3 ps              464.9 ps
   typical   102.0 ps              378.1 ps
   fast       87.8 ps              329.4 ps

===================== ============ ============
figure                E18          E19
===================== ============ ============
global route overflow 81           0
detailed route        not started  0 violations
GDS                   --           6_final.gds
===================== ============ ============

The sign-off run of E19 is summarized in runs/signoff.rst. On the routed
database the ECO rehearsal passes (``make eco-rehearsal-engine`` with
ECO_ENGINE_DB at 6_final, 1,605 spare cells, no type short at either site).
The clock nets still route without the tree's spacing rule, a crosstalk
risk that sign-off timing does not model.

Closing ECO
-----------

The misses of E19's sign-off run are small, so they are mended by a scripted
ECO on the routed database (flow/pipit_engine/eco.tcl, ``make engine-eco``).
It reads 6_final with the flow's extracted parasitics at both corners,
repairs slew, setup (5 ps margin) and hold (15 ps margin, since the flow's
extraction read E19's worst FF hold 9.5 ps better than sign-off's),
legalizes only the new and resized cells, and routes again. The flow's final
report and GDS then follow from the 6_1_fill that it writes.

The first trial on E19 rerouted only the 3,022 nets whose pins had changed
or moved, after 28 slew buffers and 1,476 hold buffers. Its detailed route
ran at the speed of a full one, 14 minutes a round on 4 threads, and stopped
in its third round on a net that the ECO had not touched:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 3721.
   [INFO DRT-0199]   Number of violations = 205.
   [ERROR DRT-1231] Pin u_pipeline.syndrome3\[499\]$_SDFF_PP0_/SI does not have access point

The ECO therefore takes up every signal wire, keeps the guides, and routes
the whole block again.

E20: synthesis with tied scan pins, and the ECO
-----------------------------------------------

E20 is E19's flow from a synthesis netlist whose scan flops have SE and SI
tied low (flow/common/synth.tcl). It was built at 3d77c77, when the tie cells
that the floorplan gives each scan pin were removed at stitching. Since
ccd9043 they go in the floorplan hook, so a rebuild places a few thousand
fewer cells in global placement and will differ slightly from E20. It ran from synthesis to GDS in 61 minutes
on 8 threads. The global route again ended with no overflow (743 hold
endpoints repaired, slack -1.3 ps with global-route parasitics), and the
detailed route was clean in its sixth round. Sign-off then passed
equivalence and all gate-level runs, which E19 had failed.

The first ECO round on E20 saw setup at -1.3 ps and hold at -3.0 ps on the
flow's extraction, added 22 slew buffers and 1,584 hold buffers, and routed
all 44,608 signal nets again (42 minutes with the final report and GDS, on 8
threads). Its detailed route ended clean:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 26.
   [INFO DRT-0199]   Number of violations = 25.
   [INFO DRT-0199]   Number of violations = 0.

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - E19
     - E20, one ECO round
   * - setup slack, SS
     - -23.4 ps (12 endpoints)
     - -11.9 ps (6 endpoints, ``scan_en`` to clock gate enables)
   * - hold slack, worst corner
     - -20.3 ps (53 endpoints)
     - +7.4 ps
   * - signal slew over 0.32 ns, SS
     - 22 pins, worst 0.39 ns
     - 6 pins, worst 0.52 ns, and one output over its capacitance
   * - clock port skew, SS
     - 69.3 ps (287 registers)
     - 75.5 ps (70 registers)
   * - clock slew, TT
     - 105.6 ps (10 pins)
     - 143.0 ps (20 pins)
   * - static drop, VDD / VSS
     - within 1.0% / 1.02%
     - 1.06% / 1.22%
   * - equivalence, gate-level runs
     - fail (open scan pins)
     - pass
   * - placed cells, cell area
     - 47,354, 6,719 um2
     - 45,963, 6,677 um2

The new slew misses are on nets of the ECO's own hold buffers, whose
parasitics the round could only estimate, so the ECO now runs two rounds.
The second round, on the first one's extraction, added 4 slew buffers and
74 hold buffers and routed the block again in 60 minutes on 6 threads
(clean in its last round). It cleared the capacitance miss and half the
slew misses, but the three left (worst 0.44 ns at
``u_pipeline.hard2[108]``) read within the limit on the flow's extraction,
and setup fell to -17.2 ps on 8 endpoints, the worst from ``ld_data[6]``
through hold buffers. Its figures are in runs/signoff.rst.
The drop rose with the hold buffers beside the clock buffers in the middle
band (worst at 76.2, 140.9 um), and the clock slew and port skew are the
tree's, which an ECO does not rebuild. Both need the next build's grid and
tree.

E21: the K6 tree in a full build
--------------------------------

E21 is the engine built by ``make`` from RTL at 9ef7e78, with the K6 clock
tree (runs/engine_clock.rst) and the closing ECO's margins of 0ed5ece. The
build folder was empty, so every stage ran. Synthesis to the tree took 15
minutes on 8 threads, including the views written from 4_cts for the top
(see T28 in runs/top_route.rst). The rest ran on 7 threads beside the top
and ended with the GDS and the final views 2 hours 29 minutes after the
start.

Its placement is not E20's: since ccd9043 the tie cells of the scan pins
come from the floorplan hook, so global placement sees fewer cells. The
placed engine has 38,364 cells (5,891 um2 with taps) and reads setup
+43.0 ps and hold -4.1 ps with ideal clocks, 8.2% of its cells SLVT. At the
tree stage, with placement parasitics, setup read -23.7 ps (TNS -70 ps) and
hold +7.3 ps, where K6 on E20's placement had read +0.3 and +10.0 ps:

.. code-block:: text

   [INFO FLW-0923] Split 2 leaf clock nets and moved 20 more leaf buffers onto their flops.
   [INFO FLW-0924] Moved 70 big clock buffers off rails they shared beside the memories.
   [INFO FLW-0924] Moved 5 big clock buffers off rails they shared beside the memories.
   worst slack max -23.7
   worst slack min 7.3

The global route ended with no overflow in 11 minutes and repaired 556
hold endpoints with 723 buffers. The detailed route was clean in its eighth
round after 39 minutes (violations 16,527, 2,231, 1,691, 64, 8, 5, 5, 0).

The two ECO rounds each routed the whole block again, clean both times:

.. list-table::
   :header-rows: 1

   * - round
     - slack at the start (setup / hold)
     - slew repair
     - setup repair
     - hold repair
     - nets routed again
   * - 1
     - -40.1 / -10.6 ps
     - 98 pins, 101 buffers, 22 resized
     - to -2.1 ps at ``u_loader.u_icg_hold`` ENA
     - 1,605 endpoints, 1,610 buffers
     - 43,873
   * - 2
     - -120.0 / -8.4 ps
     - 36 pins, 23 buffers, 21 resized
     - 16 endpoints, -45.5 to -2.6 ps
     - 194 endpoints, 132 buffers
     - 45,593

Both rounds warn that the nets they add have no parasitics:

.. code-block:: text

   [WARNING EST-0027] no estimated parasitics. Using wire load models.

The repairs therefore time each new buffer's net as if it had no wire, and
the slack that each round reports holds only until the next extraction:
round 1 ended at -2.1 ps and round 2 began at -120.0 ps. After round 2 the
flow's own timing of 6_final with its extraction reads -80.3 ps, on the
path that sign-off reports first (-76.6 ps): ``scan_en`` through
``hold25831``, a hold buffer (HB4xp67, 178 ps at SS) that round 2 put on the
enable's trunk ahead of two buffers of 51 and 53 loads. The flow also
counts the port budgets from the register that the tree stage found at the
mean arrival (``u_loader.beat_data[255]``, in 6_final.sdc), where sign-off
chooses again on the routed tree (``u_pipeline.syndrome3[210]``). Read again
from constraints/pipit_engine.func.sdc on the same database, the path reads
-62.8 ps. That was a separate session on 6_final, not a change of the flow.

The next ECO must give its new nets parasitics before it judges them, keep
hold buffers off the scan enable's trunk, and read the constraints again on
the routed tree. Its sign-off figures are in runs/signoff.rst.

E22: the ``ul_`` pins at the north end
--------------------------------------

E22 is the engine with the pin plan that the top's cut counts asked for
(runs/top_route.rst): the ``ul_`` group ends 2 um below the core's north
edge beside the decision plane, the ``ld_`` group stays at the south end and
the control group keeps its height, so that ``clk`` stands at 90.8 um as in
E21 and the top's trunk taps stay where they were. Its tree stage also
gives any flop that the tree builder hangs more than 30 um out on a branch
net a leaf buffer of its own; E22's tree had none (``FLW-0925``).

A first build with the control group moved down to follow the ``ld_``
group was stopped in its tree stage once the review showed that it moved
``clk`` 28.4 um (doc/design review, P5). The flow then ran again from the
floorplan on 8 threads: placement +84.6 ps
(E21 +43.0), the tree +1.5 ps and hold +9.2 ps with placement parasitics,
the global route with no overflow, and its repair to -0.2 ps, which took
16 minutes on 1,805 hold endpoints, the worst at ``u_loader.hold_word[0]``
(-72.4 ps before repair). The detailed route ended clean after 30 minutes:

.. code-block:: text

   M2              362595        133797           36.90%             0 /  0 /  0
   M3              477130        268945           56.37%             0 /  0 /  0
   Total          2458649        806476           32.80%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 0.

Read from its extraction against the source constraints as sign-off reads
them, the routed engine missed setup by 59.6 ps and hold by 15.6 ps, with
89 pins over the slew limit. The setup misses are the clock gates'
enables: the gates are clocked about 260 ps ahead of their flops, so their
functional enables from ``ul_ready`` and the stage logic (worst -59.6 ps at
the unloader's first queue entry) and their test enables from ``scan_en``
(worst -36.7 ps at the histogram's gates) have that much less time.

The closing ECO now reads the constraints again on the routed tree, with
the clock pin behind its driver as sign-off has it, and stops once the
extraction is clean. Ways to time the ECO's new nets with wire were tried
on a copy of E21 and dropped: the stored global route agreed with the
extraction (-75.2 ps against -76.3 ps), but the resizer stops with
``RSZ-0074`` on nets whose route misses a pin's gcell; a global route made
afresh read -154.4 ps; the placement estimate cannot be combined with the
extraction (``EST-0104``). The new nets are therefore still timed without
wire, each round is checked against the next extraction, and the scan
enable's tree, where that hurt most, is kept out of setup and hold repair.
The clock gates' test enables get a branch of their own from the enable's
input buffer.

Round 1 on E22 mended 89 slew pins with 91 buffers, resized 104 cells,
inserted 1,375 hold buffers and routed clean; its extraction read setup
-56.8 ps and hold -3.8 ps. Its script was edited while it ran, and since
OpenROAD reads a script as it goes, the session stopped with a Tcl error
after it had written its database; the later rounds were started by hand
with the steps of ``make engine-eco``.

Rounds 2 and 3 ran the present script, with the clock gates' test enables
on their own branch (15 enables on 4 buffers). Each routed clean. The check
after round 3 reads the extraction without changing anything
(6_eco_check.log):

.. list-table::
   :header-rows: 1
   :widths: 8 22 24 22 24

   * - round
     - extracted at the start (setup / hold)
     - slew repair
     - setup repair
     - hold repair
   * - 1
     - -59.6 / -15.6 ps
     - 89 pins, 91 buffers, 16 resized
     - 104 resized, not all repaired
     - 1,375 buffers
   * - 2
     - -56.8 / -3.8 ps
     - 34 pins, 27 buffers, 15 resized
     - 27 resized, not all repaired
     - 92 endpoints, 97 buffers
   * - 3
     - -16.3 / -10.1 ps
     - 26 pins, 21 buffers, 3 resized
     - 18 resized, none repaired
     - 55 endpoints, 57 buffers
   * - check
     - -12.5 / +13.9 ps
     - 9 pins over the limit, worst 484 ps at ``_36833_/A2``
     - --
     - --

Each round leaves slew misses of its own, since its buffers were sized for
nets without wire. Sign-off's extraction of the final database reads setup
at +40.4 ps where the flow's reads -12.5 ps, so the rounds chased misses
that sign-off does not see; its figures are in runs/signoff.rst.

E23: clock balance in the closing ECO
-------------------------------------

E22 ended open on hold at FF on scan enable pins, on registers clocked up
to 97.7 ps after the mean at SS against the 62.5 ps window, and on nine
pins over the slew limit. E23 tried a balance of the routed tree in the
closing ECO, in a clock script of its own. A subtree whose
registers stand more than 45 ps from the mean moves towards 35 ps, a late
one behind a buffer of its own on a net higher up and an early one behind
a delay cell. Each round also reads the parasitics before the
constraints, so that the port budgets count from the routed tree's mean,
swaps repair buffers that drive slow nets for stronger ones, and routes
the whole block again. A route of the changed nets alone with every other
wire held was tried first on a copy of E22's final database. It routed 287
and 100 nets clean, but 1,510 nets still had 2,486 violations 40% into the
first pass, so E23's rounds route the whole block again.

Rebuilt from E22's 5_route with that recipe, the late registers lie
behind the stage2 branch that runs round a syndrome memory. Its wire from
``clkbuf_0_u_pipeline.stage2_clk`` to ``clkbuf_1_0_0`` takes 47 ps over
some 35 um, and the branch's 658 registers stood from +48.8 to +96.2 ps
(``e23_probe_route5.log``). Taps across that memory do not follow the wire
model. In a first attempt two taps from ``clknet_0_u_pipeline.stage2_clk``
had 37 and 73 ps of wire where the model gave 16, and one branch of 316
registers ended at +127.4 ps (``e23_probe_round1.log``,
``e23_attempt1_6_eco_2.log``). A tap that crosses a memory is now costed
at no less than the wires it replaces. The second round then moved the
whole stage2 gate with its 1,226 registers, and its extraction reads

.. code-block:: text

   [INFO FLW-0981] ECO: extracted setup -103.1 ps, hold -48.6 ps.
   [INFO FLW-0992] ECO: registers clocked from -99.5 to 77.3 ps around their mean of 514.4 ps at slow.

.. list-table::
   :header-rows: 1
   :widths: 10 18 26 14 32

   * - extraction
     - setup / hold
     - registers around the mean at SS
     - slew pins
     - the round's changes
   * - 5_route
     - -5.4 / -6.2 ps
     - -58.5 to +97.2 ps (500.6)
     - 10
     - 16 taps, 1 delay cell, 14 buffers swapped, 843 hold buffers
   * - round 1
     - +2.3 / -34.1 ps
     - -60.0 to +76.7 ps (489.5)
     - 6
     - 2 taps, 2 delay cells, 18 buffers swapped, 2,354 hold buffers
   * - round 2
     - -103.1 / -48.6 ps
     - -99.5 to +77.3 ps (514.4)
     - 29
     - stopped in placement

Both routes ended clean in 32 and 31 minutes on six threads, at 18.3 and
18.7 GB (``6_eco_1.log``, ``6_eco_2.log``). The third round stopped with
``DPL-0036``, since 16 of its 2,445 hold buffers found no place among the
locked cells, so the recipe fails there and writes no
``6_eco.done``. The hold buffers follow the clock moves. Each round times
the moved branches without the wire of their new nets and repairs hold
against a tree that the extraction then does not show.

Sign-off on the database after the second round
(build/signoff/pipit_engine_e23), whose GDS was written by the flow's
``do-gds`` by hand since the make had stopped, fails. Setup misses by 104.3 ps at SS
from ``rst_n`` into the enable of the stage2 gate, which the second round
had moved onto the root net. Hold misses by 48.6 ps at FF on 1,202
endpoints. Port skew is 99.5 ps at SS, with
``u_pipeline.rotated_low2[444]`` the earliest and 1,329 of 6,009 registers
over, and 91.3 and 86.2 ps at TT and FF. Slew is over 0.32 ns on 29 pins
at SS (0.391 ns at ``_37201_/B``) and on 7 and 8 pins at TT and FF, where
the memories' clock buffers see 0.385 ns. The record check fails on setup,
hold, cell area and wire length. Clock pin slew at TT passes at 33.0 ps.

.. code-block:: text

   FAIL  record       12 of 16 items passed, 0 s
   SIGNOFF FAIL pipit_engine (not signed off): 25 passed; failed: record; open: slack, clocks, electrical

E23 is worse than E22 on setup, hold and port skew and has more pins over
the slew limit, so it is not for the top, and its scripts were taken out:
``make engine-eco`` keeps E22's recipe and E22 stays the engine. The
balance needs a reliable delay for a tap across the memories, or the
stage2 branch a way over them when the tree is built, and moves of a whole
gate's tree should wait for that. The flow read the window at SS only, and
the engine's views were not written.

E24: hold and slew mended one corner a session
----------------------------------------------

E22's closing ECO read hold at +13.9 ps and setup at -12.5 ps on its last
check (``6_eco_check.log``), where sign-off read -7.1 ps and +40.4 ps. The
ECO times both corners in one session, and sign-off one corner a session
with that corner's libraries alone. E24 adds ``eco_final.tcl`` after the
ECO rounds (flow/flow.mk). It loads one corner as sign-off does and reads
the same slacks as sign-off on E22 (-7.1 ps hold at FF, +40.4 ps setup and
-1.3 ps hold at SS). A run at the fast corner lists every endpoint under
10 ps of hold slack, and a run at the slow corner mends them together with
the slew pins:

- each listed endpoint gets an HB1xp67 delay cell at its pin where the slow
  corner leaves at least 100 ps of setup slack (none had less);
- the repair buffers wire29379, wire29380 and wire29383, HB1xp67 cells on
  long wires, become BUFx2;
- the leaf buffer ``clkbuf_leaf_4_u_loader.hold_clk`` stood 88 um from its
  BUFx24 driver and saw 0.367 ns at its input. A second BUFx24 on the same
  input net, halfway to the leaf, now drives it alone, so the tree keeps its
  depth;
- only new and resized cells are legalized, and only the nets they touch
  are routed again.

============ ========== ======== ======== =================================
round        new cells  resized  rerouted detailed route
============ ========== ======== ======== =================================
1            37 + 1     3        76 nets  0 violations, 13 min (slow run)
2            15         0        30 nets  0 violations, 13 min (slow run)
3 (check)    --         --       --       nothing left, ``6_eco_final_clean``
============ ========== ======== ======== =================================

Round 1 mended the 13 hold endpoints and the 9 slew pins, but the new clock
buffer brought the ``u_loader.hold_word`` flops about 125 ps earlier at SS,
and four scan inputs that they feed missed hold (-5.2 ps at SS). Round 2
mended those. ``u_loader.beat_data[165]`` has two delay cells in series.

Sign-off on the database after round 2 (timing, placement, routing and
DRC run together, build/signoff/pipit_engine_e24):

====================== ============================ ============================
item                   E22                          E24
====================== ============================ ============================
hold SS / TT / FF      -1.3 / -2.5 / -7.1 ps        +10.3 / +12.0 / +10.0 ps
setup SS / TT / FF     +40.4 / +155.9 / +221.0 ps   +40.3 / +156.4 / +220.7 ps
slew over 0.32 ns      9 pins at SS, 1 at TT, FF    none (worst 0.301 ns)
port skew SS / TT / FF 97.7 / 91.6 / 88.2 ps        97.1 / 88.2 / 82.0 ps
routing, DRC           clean                        clean
====================== ============================ ============================

E24's abstract is the same as E22's, and its clock insertion in the slow
view 513.2 ps against 513.8 ps. E24 is now the engine in the build folder,
and E22 is kept beside it. Port skew, which this step does not touch, is
the engine's only miss.

E25: E24's flow from RTL on a new machine
-----------------------------------------

The build folder did not survive the move to a new machine, so ``make
engine-views`` built the engine again from RTL at 5ea2c48 on 8 threads,
with the flow that had made E24 (E22's route, its closing ECO rounds and
the final closing step). E25 is that build. Its synthesis, floorplan,
placement and tree ran in 15 minutes. Its global route matched E22's to
the figure (548,280 um, 32.80% of the resources, no overflow), and its
repair started from the same worst hold endpoint
(``u_loader.hold_word[0]``, -72.4 ps). The detailed route was not E22's:
it went from 17,495 violations to none in seven rounds (E22: 16,527 to
none in eight). The closing ECO's rounds read, from each round's
extraction against the source constraints:

===== ================================ ================================
round E25 extracted (setup / hold)     E22 extracted (setup / hold)
===== ================================ ================================
1     -59.6 / -15.6 ps                 -59.6 / -15.6 ps
2     -59.7 / -4.1 ps                  -56.8 / -3.8 ps
3     -19.6 / +11.2 ps                 -16.3 / -10.1 ps
===== ================================ ================================

Each round routes every signal net again (47,458, 48,932 and 49,095
nets), about 40 minutes a round on 8 threads, which with the first route
puts the engine about four hours from RTL.

A fifth attempt at the engine's port skew was begun beside it and stopped:
it set ``set_routing_layers -clock M4-M6`` in the engine's global-route hook,
on a copy of E25's tree, since E24's clock nets run 48% of their wire on M2
and M3. The global route came out identical to E25's (548,280 um and the
same usage on every layer), so the floorplan's clock layers (M4 and up,
the platform's) already hold at that stage, and the share on M2 and M3
comes from the detailed route. It was not counted as an attempt.

The port registers' clock arrivals on the database after round 2, at SS
with its extraction (scripts/port_arrivals.tcl, a reading, not a check;
registers reached from an input port or reaching an output port, 6,024 of
them, mean 433.6 ps), group by leaf driver as follows. By each leaf's mean,
24 leaves with 318 flops come 63 to 103 ps after the mean, all of them
leaves of the pipeline's gated stage2, stage3 and stage4 trees or of the
loader's hold clock. Before it, 7 leaves of the register tree (90 flops) by
63 to 72 ps, and the 15 clock gates, on the root net's own leaves and
delay buffers, by 106 to 244 ps; sign-off's count of 6,009 port registers
(E24) is this one's less those 15. The gated trees, which sit one to five
buffers behind their gates, are the late side of the skew, and the
register tree's early leaves the other. Sign-off counts 196 of its 6,009
outside the limit on E24; which leaves they hang on was not compared.

The same reading of E25's tree stage, with placement parasitics and the
tree builder's M5 resistance for clock wires (4_cts.odb), has its mean at
402.4 ps and its latest leaf 67.6 ps after it (3 leaves, 40 flops beyond
62.5 ps), so the gated leaves lose some 35 ps to the route, where the tree
was built to an estimate that the routed wire does not keep.

After the third round the check read the extraction at setup -26.5 ps and
hold +12.8 ps, with 4 slew pins over their limit (E22: -12.5 and +13.9 ps,
9 pins). The final closing step (eco_final.tcl, one corner a session) then
ran as on E24:

.. list-table::
   :header-rows: 1

   * - round
     - fast corner (func)
     - slow corner (setup / hold), mended
     - route of the touched nets
   * - 1
     - hold -6.7 ps, 38 endpoints
     - +29.8 / -0.8 ps; 38 delay cells, 1 buffer resized, 1 clock leaf split
     - 74 nets, 397 violations to none in six rounds
   * - 2
     - hold -7.2 ps, 24 endpoints
     - +31.7 / -12.2 ps; 24 delay cells
     - 48 nets, 58 violations to none in four rounds

E24's closing step ended after its second round. E25's third round read
the fast corner at +7.3 ps (6 endpoints under the 10 ps margin) and the
slow one at setup +31.7 ps and hold +11.7 ps, and put in 6 delay cells on
12 nets; its route, E25's GDS and views and its whole sign-off run are not
in this record, since the session ended first. The engine's sign-off
figures in runs/signoff.rst are still E24's.

E26: the decision plane with a read port of its own
---------------------------------------------------

The RTL at 9a6994b gives each bank's decision plane six 64x64 one-read
one-write macros in place of one 256x128 single-port macro, so that an
unload streams while its engine iterates (runs/throughput.rst). The engine
then holds eight ``fakeram_256x128`` and twenty ``fakeregfile_64x64``
macros, 15,917 um2 as before. Each bank's plane is three blocks of a low
and a high macro, a pair of columns facing a 6 um channel, stacked from
the north edge in the footprint of the former decision pair (45.44 by
84 um). Every run below was built from RTL on 8 threads and stopped
after its global route.

E26a kept the plane where the decision pair stood, at the west end of the
north row, above the syndrome macros' upper row. Placement read +32.7 ps
(an ``ul_ready`` input path) and 47.9% utilization, and the global route
after the tree could not clear its overflow in 30 extra rounds:

.. code-block:: text

   M3              474294        318750           67.21%             0 /  1 / 10
   M5              577711        232819           40.30%             0 /  3 / 136
   Total          2453375       1059847           43.20%             2 /  4 / 186
   [INFO GRT-0018] Total wirelength: 717418 um

E22's route of the same engine with the single-port plane was 548,280 um
at 32.80% with none over. The overflow stood at the foot of the upper
syndrome row and in its channels, where the plane's wires had to pass to
reach the band.

E26b put the plane at the east end of the north row, where its channels
open onto the band, and the stamp pairs west of it. Placement read
+55.6 ps. Its route was left with 62 tracks over (M5 49), along the north
row's foot and at the plane's channel mouths, at 711,278 um. Its repair
after the route then failed to legalize 11 cells in the reliability pair's
channel (``DPL-0036``, the loader's ``hold_data`` flops and ``wire``
buffers at x 119 to 121 um, y 2 to 9 um), so the stage stopped.

On E26b's tree stage the plane's nets add up to 50,177 um of half
perimeter, against 19,515 um for all eight single-port macros. The mask
pins took 768 nets of their own, one tie cell each, 13.5 um long on
average because the placer led the tie cells out of the full pin
channels; the read data took 768 nets (18,944 um) and the shared write
data 385 (18,469 um). At 7af36d0 the mask pins share their block's write
enable, which removes the 768 tie nets.

The later runs of E26 were built on 4 threads each beside one another
(E26d on 8), and judged at the global route after the tree:

====== ====================================================== ========== ================= =============
run    change                                                 placed     global route      where over
====== ====================================================== ========== ================= =============
E26b   plane at the east end, channels 6 um, stamps 12 um     +55.6 ps   62, 711,278 um    north row's
                                                                                           foot, mouths
E26c   decision channels 8 um, stamp channels 10 um           +53.8 ps   72, 670,852 um    throat
E26d   E26c's floorplan on 7af36d0 (mask pins on the enable)  +89.8 ps   102, 663,840 um   throat
E26e   E26d with the upper syndrome row raised 2.16 um        +27.9 ps   50, 663,147 um    throat corner
E26f   E26d with the plane in the middle of the north row     -20.9 ps   225 at round 15   stopped
E26g   E26f with the upper syndrome row raised                +1.8 ps    186 at round 15   stopped
E26h   E26e with channels 6 um and stamp channels 12 um       +74.7 ps   --                tree stage
                                                                                           failed
E26i   E26e at a placement density of 0.58                    +27.9 ps   --                stopped
E26j   E26e with the upper row's slot 6.8 um, channels 5.2 um +39.8 ps   0, 669,667 um     --
====== ====================================================== ========== ================= =============

The wider channels took the overflow off the plane's mouths: E26c's first
five extra rounds left 216 tracks over where E26b's left 1,119. What
remains is the throat, the opening between the west hard bank's top
(y 86.16 um) and the upper syndrome row's foot through which the rotators
in the gap reach the lanes, at x 45 to 60 um. Raised against the north
row, the upper row gives the throat 8.9 um in place of 6.7 um, which
halved it (E26e). Most of the rest stands at the hard bank's top-left
corner (x 56.4 to 57.6 um, y 85.5 to 88.4 um), which the congestion report
lists as horizontal congestion, while M5, a vertical layer, holds 37 of the
50 tracks over:

.. code-block:: text

   M5              579261        196904           33.99%             0 /  1 / 37
   Total          2459968        985200           40.05%             3 /  2 / 50
   [INFO GRT-0018] Total wirelength: 663147 um

E26h's tree stage could not legalize six cells (``DPL-0036``, the
pipeline's ``reliability2`` flops and a ``stage2_clk`` leaf buffer). E26i's
placer found 0.58 too low for the free area and placed at a uniform 0.64,
as E26e had, and came out identical to it, so it was stopped. E26j's first
floorplan, with the slot at 7.2 um, left the west strip too narrow for the
upper row (``FLW-0912``); at 6.8 um its route after the tree has no
overflow:

.. code-block:: text

   M3              476702        298159           62.55%             0 /  0 /  0
   M5              579552        207871           35.87%             0 /  0 /  0
   Total          2462371        995991           40.45%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 669667 um

E22 routed the same throat without overflow at 548,280 um. The flow cannot
carry an overflow into the detailed route: the global route's own
incremental rounds after its repair stop on it (``GRT-0116`` in E26c), or
its legalization fails in a full channel (E26b), which E26j's floorplan
now avoids. The mask pins' change cut the engine's cells from 39,746 to
38,696 and raised placement slack, but not the route.
