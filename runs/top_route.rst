Top routing
===========

The top routes on M2 to M7, with the engines' M1 to M6 obstructions leaving
only M7 over them, so every horizontal wire must run in the row channel, the
south channel or the strip. The global route keeps its overflow
(``-allow_congestion``) and the detailed route stops after five rounds, so
that this first pass shows where the channels fall short. The hooks are in
flow/pipit_top/global_route.tcl and the settings in the routing part of
flow/pipit_top/config.mk.

Global route
------------

T26's first global route ran the flow's thirty rounds. After ten rounds each
took three to five minutes on 6 threads, and the run was stopped in round 26
after 45 minutes. The next one ran ten rounds and reached 76,800 tracks over
in 7 minutes:

.. code-block:: text

   M2             1007068        314702           31.25%             7 /  1 / 20449
   M3             1245289        398189           31.98%             1 /  9 / 32082
   M5             1025904        249850           24.35%             1 /  8 / 16563
   Total          5870917       1492943           25.43%            20 / 25 / 76800

The antenna repair at the end of the stage then left no routes for the next
step, which stopped:

.. code-block:: text

   [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

The platform has no diode cell and the kit no antenna rules, so the top
skips that repair (SKIP_ANTENNA_REPAIR), as well as the repair after global
routing, whose parasitics follow the overflow's detours (timing is repaired
after the tree and is left to the closing ECO after routing). The stage then
passed in 12 minutes.

T27 is the top as ``make`` rebuilt it from synthesis once the engine's
views had been written again from E20 (the flow's stages follow their input
files' dates). Its placement matches T26's (23,007 cells, setup +7.3 ps with
ideal clocks), and its tree clocked engines 0 to 3 at 358 to 407 ps against
a target of 365.0 ps and engines 4 to 7 at 462 to 585 ps. Hold repair ended
at -37.9 ps on ``u_read_port.beat_count[1]``. Its global route left 75,386
tracks over:

.. code-block:: text

   Total          5758841       1487868           25.84%            19 / 22 / 75386

Detailed route
--------------

T27's detailed route ran on 7 threads and ended its first round with
185,898 violations:

.. code-block:: text

       Completing 100% with 173541 violations.
   [INFO DRT-0199]   Number of violations = 185898.

It was stopped in its second round. The top therefore has no routed
database and no GDS yet, and its sign-off run, flat timing and the ECO
rehearsal on a routed top were not run. With this overflow, five rounds
will not give a routed database worth signing off: the channels need the
engine's pin order changed first.

===== ======================================== =========== =============
run   change                                   overflow    stage reached
===== ======================================== =========== =============
T26   30 rounds, repair after global routing   --          stopped
T26   10 rounds, no repair, antenna repair     76,800      EST-0005
T26   10 rounds, no repair, no antenna repair  76,800      global route
T27   rebuilt by make with E20's views         75,386      detailed route
===== ======================================== =========== =============

T28: the first routed top
-------------------------

T28 is the top built by ``make`` from RTL at 9ef7e78 on views that E21
wrote from its tree stage (``ABSTRACT_SOURCE=4_cts``, one corner a session,
kept in a folder of their own and given as ``ENGINE_VIEWS``), so that the
top could start while the engine was routed. Synthesis to placement took
12 minutes on 7 threads: 23,614 cells, setup +16.0 ps and hold -1.5 ps with
ideal clocks, 4.3% SLVT. The tree read the engines' insertion from those
views and balanced the engines' pins against the register tree's median:

.. code-block:: text

   [INFO FLW-0952] Register median 912.7 ps, engine insertion 429.7 ps, engine pin target 483.0 ps.
   [INFO FLW-0953] Engine 0: 2 delay cells, pin at 483.4 ps.
   [INFO FLW-0953] Engine 1: 1 delay cells, pin at 477.7 ps.
   [INFO FLW-0953] Engine 2: 2 delay cells, pin at 481.5 ps.
   [INFO FLW-0953] Engine 3: 1 delay cells, pin at 475.5 ps.
   [INFO FLW-0953] Engine 4: 1 delay cells, pin at 488.6 ps.
   [INFO FLW-0953] Engine 5: 0 delay cells, pin at 583.3 ps.
   [INFO FLW-0953] Engine 6: 1 delay cells, pin at 486.9 ps.
   [INFO FLW-0953] Engine 7: 0 delay cells, pin at 548.6 ps.

Six engines now sit within 8 ps of the target (T27: four within 42 ps).
Engines 5 and 7 need no delay cell and still come 100 and 66 ps late, so
their trunk itself is too slow. Hold repair after the tree stopped at
-31.9 ps on ``u_read_port.beat_count[1]``, the endpoint that T27 left at
-37.9 ps.

The routed engine's views give a later insertion than the tree stage's:
458.4 ps against 429.7 ps (max_clock_tree_path of ``clk`` in the slow
views), so at sign-off, which reads the final views, every engine is
clocked about 29 ps later than the tree planned. The final abstract also
obstructs more of the engine's edge: M1 to M6 from y = 0.373 to 208.409 um
against 2.016 to 207.383 um in the tree stage's view, so the top's router
was free to use bands along the engines' north and south edges that the
routed engine fills. A top routed against the tree stage's views has to be
routed again once the final views exist.

The global route ended in 12 minutes with 69,773 tracks over (T27: 75,386):

.. code-block:: text

   M2             1094129        381836           34.90%             4 /  1 / 12646
   M3             1349252        459316           34.04%             1 /  9 / 34056
   M4             1154390        359969           31.18%             4 /  1 / 5503
   M5             1111589        262117           23.58%             1 /  6 / 14941
   M6              845284        142274           16.83%             4 /  1 / 766
   M7              802523        119629           14.91%             0 /  5 / 1861
   Total          6357167       1725141           27.14%            14 / 23 / 69773

The detailed route ran its six rounds (DETAILED_ROUTE_END_ITERATION = 5,
counted from 0) in 2 hours 55 minutes on 7 threads, at up to 12.8 GB, and
stopped with 27,743 violations (169,899, 45,402, 37,212, 30,854, 29,123,
27,743). The last round's table:

.. code-block:: text

   Viol/Layer          M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0    668      0    524      0     88      0    999      0
   EOL                343      0    496      0    358      0    168      0     41      0     37
   Metal Spacing      404      0    732      0    278      0    186      0    116      0    237
   Recheck             32      0     23      0      2      0      0      0      0      0      0
   Short             2716    157   2867     37   1695     32   1296     14   5418     24    460
   eolKeepOut        1398      0   1771      0   2421      0   1089      0    469      0    147

14,716 of them are shorts, 5,418 on M6, the engines' top layer. The
router's report (5_route_drc.rpt) lists 23,291 markers: 6,177 lie inside
the engines' outlines, and 2,841 name an engine itself as one side, 1,356
of them M6 shorts. Where the channels overflow, the router pushed wires
across the engines' obstructions. The routed database is therefore a dirty
first pass: it serves the finish stage, the GDS and the sign-off run, which
count what it leaves.

Finish and GDS
--------------

The finish stage (fill, the final report with extraction and drop, the GDS)
first stopped at the GDS merge, because GDS_ALLOW_EMPTY is one regular
expression and ``fake.* pipit_engine`` matched no cell:

.. code-block:: text

   [INFO] GDS_ALLOW_EMPTY=fake.* pipit_engine
   [ERROR] LEF Cell 'pipit_engine' has no matching GDS/OAS cell. Cell will be empty.

With ``fake.*|pipit_engine`` the merge passed in 10 seconds, but the first
sign-off run then found two faults of the flow rather than of the layout:

.. code-block:: text

   error run: yosys exited with 1: .../layout/final.v:62481: ERROR: Cannot add cell
   `\engine_clock_0' because a signal with the same name was already created at
   .../layout/final.v:22170.7-22170.21!
   fail gds/cells: 1 cells differ between the GDS and the database: pipit_engine is
   not drawn as in its library

The trunk's 23 buffers (cts.tcl) gave their output nets their own names,
which Verilog does not allow, and the top's GDS held the engine as an empty
cell. Since 98647c9 the trunk's nets end in ``_net`` and the top's merge
reads the engine's 6_final.gds (ADDITIONAL_GDS), leaving only the memories
empty. T28's 6_1_fill.odb was renamed in place by
flow/pipit_top/rename_nets.tcl (``Renamed 23 nets that shared a name with a
cell``), and its final report and GDS were written again from it (3 minutes
53 seconds). That first sign-off run was stopped once these faults were
read, and the whole run was started again on the new database and GDS.

The flow's own drop analysis in the final report reads 1.13% on VSS and
1,464% on VDD, with a worst node at -8.59 V, which no grid can give: that
solve failed, and sign-off's own analysis stands in for it. The routed top
shorted VDD to VSS (sign-off's LVS lists such shorts among its 209), and a
static solve over one net tied to both supplies has no meaningful answer,
which is the likely reason. It was not solved again on a netlist without
the shorts, so the flow's figure is left unused until the top routes clean.

Demand against supply
---------------------

Before the next top run, scripts/route_cuts.tcl (``make top-cuts``) counted
on each placed top the nets that must cross each cut against the tracks
that can carry them. A cut is a straight line across the die. Every net with
pins on both sides of it crosses it at least once, and only where the line
meets a passage: a horizontal line through the engines can be crossed in the
vertical channels on M3, M5 and M7 and over the engines on M7 alone, a
vertical line only in the south channel, the row channel or the strip, on
M2, M4 and M6. The supply is the count of a layer's tracks in the passage
that no supply wire or obstruction covers at the cut, less the global
router's reserve (25% on M2 and M3, 15% on M4, 10% above). Each crossing net
is given to the part of a horizontal line (west, middle, east: channels A,
B, C) that holds the median x of its pins, and to the passage of a vertical
line nearest the median y of its pins. For a net that leaves and enters at
pins in a channel, M7 over the engines is no use unless its turns lie in the
south or row channel, so the ratio against the channel's own tracks (open)
is the one that counts.

T28's placement (open tracks in a vertical channel: M3 233, M5 196, M7 140
after straps and reserve; 502 horizontal tracks in the south and the row
channel):

========================== ========= ====== =============================
cut                        nets      open   largest groups
========================== ========= ====== =============================
channel A, y 11.8 (foot)   685       1.20   channel A to pair 0 and 1 load
channel A, y 50.8          807       1.42   pair 1 load 344, pair 0 unload
                                            175, resets, chains
channel A, y 130.8         568       1.00   pair 1 load 284, pair 0 unload
                                            121
channel B, y 219.3 (head)  711       1.25
south channel, x 225.7     611       1.22   read register to A and B
strip, x 522.9             618       0.60
========================== ========= ====== =============================

The counts read three causes. The register banks stood far from where the
plan puts them, because the flow corrected only their height after global
placement: pair 0's unload register lay over x 144 to 338 um, much of it in
the south channel under engine 2, with its merge gates at the pins 80 um
above, so that every unload bit ran down and up again; the channel load
registers lay along 235 um of the south channel; the APB and core registers
stood up channel A to y 200. In the final global route 19,000 of the 25,000
listed overflow gcells lay inside engine outlines, where the router pushes a
net that finds no channel. Second, the lower pairs' unload buses climbed the
lower channels beside the upper pairs' load buses, as the engine's ``ul_``
pins stood just above its ``ld_`` pins. Third, the read register under the
middle of the west part sent channel A's copy of the beat west and channel
B's east along the same stretch of the south channel.

The fixes, reviewed before the engine was rebuilt (doc/design review,
section Engine pin plan and top register placement):

* the engine's ``ul_`` group at the north end of its pin edge, the control
  group at its old height (E22);
* the stage registers placed before global placement and held through it
  (flow/pipit_top/port_registers.tcl): the pair registers inside their
  channel at their pins' height, with the gates between them and the pins
  on them, the channel load stages (register, configuration and valid) at
  their channel's foot, channel A's unload register at the head of channel
  A, the core events and counters beside the collector in the row channel,
  and the APB side, configuration and synchronizers under engine 0;
* the ``rd_`` pins beside channel A's foot, east of its chain pins.

Each step was judged on a placed top with the same global route of the
placed database that gave T28's 94,563 (flow/common/congestion.tcl, ten
rounds), on views from E22's placement for the trials after T29a:

===== ======================================================= =========
run   change                                                  overflow
===== ======================================================= =========
T28   as routed (E21's pins)                                  94,563
T29b  E22's pins, channel A's unload register at its head,    158,982
      core counters beside the collector, ``rd_`` at A's foot
T29d  as T29b, the gates between a register and its pins      58,242
      held on the register
T29e  as T29d, channels A's and B's load registers in their   108,252
      channels between the load and control pins
T29g  as T29d, each channel's configuration and valid flops   52,481
      held with its load register at the foot
===== ======================================================= =========

T29b's cut counts fell almost everywhere (south channel 611 to 376 nets at
x 225.7, channel A 568 to 434 at y 130.8), but its overflow rose: the merge
gates of the lower pairs, left where the first placement had put them, stood
in the row channel above their registers, and 978 nets crossed the head of
channel A (1.72 of its tracks). Holding those gates on their registers (T29d)
brought the head to 1.09 and the overflow to 58,242. Moving channels A's and
B's load registers up beside the pins (T29e) made the foot no better and
the cut beside the pins worse (1.07 to 1.30), since the lower pair's load
pins span the whole band below and every bit then crossed it in both
directions; it was taken out again.

T29a, the first trial, held the registers on E21's pins and was read only
by its cuts. In T29d channel C's configuration stood in channel B beside
its source, and its repeaters crossed engine 6 to reach pair 4; T29g holds
each channel's configuration and valid flops with its load register, which
brought the overflow to 52,481, 45% below T28's on the same measure. Its
cuts against the channels' own tracks:

========================== ========= ====== =========
cut                        T28       T29g   T29g nets
========================== ========= ====== =========
channel A, y 11.8 (foot)   1.20      0.90   510
channel B, y 11.8 (foot)   1.17      1.34   763
channel A, y 50.8          1.42      1.14   647
channel A, y 130.8         1.00      0.71   405
channel A, y 219.3 (head)  0.95      1.02   583
channel B, y 219.3 (head)  1.25      0.96   549
south channel, x 225.7     1.22      0.67   334
strip, x 522.9             0.60      0.57   583
========================== ========= ====== =========

What overflows now lies mostly in gcells over engines 0 and 2 on both sides
of channel A, and over engine 6: buffered nets of the top's control logic
(credits, tokens, status and valid flags) between the row channel at x 230
to 335 um and the south channel at x 230 to 300 um, which the router took
across the engines where channel A and the south channel were full. Those
nets have no place in the plan yet. The top has not been routed on the
views of the routed E22; its detailed route waits for a global route
without overflow.

T30 and T31: on the routed engine's views
-----------------------------------------

T30 is T29g's flow on views written from E22's routed database before its
closing ECO (one corner a session), taken to the flow's global route after
the tree. These views obstruct more of the engine's edge than the placed
engine's, so the same measure gives less supply (5.26 million tracks
against 5.73). The placed database's route left 59,895 tracks over, and the
flow's ten-round route after the tree 48,245 (T28: 69,773):

.. code-block:: text

   M2              997332        323297           32.42%             9 /  1 / 14885
   M3             1236498        377872           30.56%             1 / 11 / 18238
   M4             1065445        323112           30.33%             7 /  1 / 4341
   M5             1018564        237081           23.28%             1 /  7 / 8296
   Total          5831978       1501959           25.75%            25 / 24 / 48245

The overflow gathers at the foot of channels A and B and at the heads of A
and B beside the row channel (doc/images/pipit_top_global_route.png), where
the stage registers' blocks stand, two thirds of it on M2 and M3. The
blocks held about 40% flops before their gates and buffers. T31 spreads
them to one slot in four and moves the read register east of channel A's
load stage, which it had overlapped; the placed database's route fell to
54,151. T31 was not taken further.

The tree of T30 balanced engines 0 to 3 within 55 ps of their target of
350.9 ps (register median 862.5 ps less E22's insertion of 511.6 ps), but
engines 4 to 7 came 110 to 233 ps late without delay cells. Its hold repair
inserted 7,353 buffers. After the global route the worst setup path ran
from the core reset's synchronizer, which T29 to T30 had put under engine 0
beside the APB, to the collector's token stages (-547.8 ps); the
synchronizer now stands beside the collector. The top is not routed: no
global route has come near zero overflow, and its detailed route waits for
one on the views of the engine that is signed off.

=== ======================================================== ==============
run views and change                                         overflow
=== ======================================================== ==============
T30 E22 routed (before ECO), T29g's flow, placed database    59,895
T30 the same, the flow's route after the tree                48,245
T31 as T30, blocks at one slot in four, read register moved  54,151 (placed)
=== ======================================================== ==============

T32: on the views of the engine that was signed off
---------------------------------------------------

T32 is T31's flow, with the core reset's synchronizer moved beside the
collector, on E22's final views (``make top-grt`` with the default views),
taken to the flow's global route after the tree. Its route left 37,591
tracks over, 46% below T28's 69,773 and 22% below T30's 48,245, still at
the register blocks at the feet and heads of channels A and B
(doc/images/pipit_top_global_route.png):

.. code-block:: text

   M2              997194        305523           30.64%             6 /  1 / 10954
   M3             1236498        376247           30.43%             1 / 10 / 14866
   Total          5831840       1460672           25.05%            19 / 27 / 37591

The tree put six engines within 9 ps of their target of 454.8 ps (register
median 968.5 ps less E22's insertion of 513.8 ps); engines 5 and 7 came
131 and 95 ps late, as in T28. Hold repair found 3,007 endpoints and
inserted 6,893 buffers, counted by name in the tree stage's database (T30:
7,353). The repair's own line reads 60, since it counts only its last pass:

.. code-block:: text

   [INFO RSZ-0046] Found 3007 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 60 hold buffers.

After the global route the worst setup
path still starts at the core reset's synchronizer, now at -264.3 ps
(T30: -547.8 ps), so the reset's distribution needs its own pipeline
stages per region, which the frozen RTL gives only to the engines. The top
is not routed, because its global route still overflows.

T33 and T34: the register tree balanced, ``clk`` in the middle
---------------------------------------------------------------

T32's tree reached its registers from 891 to 1,126 ps around a median of
968.5 ps. Groups of free-running flops in the south channel (the read
port's control, the dispatcher's credits, the core configuration) came
130 to 160 ps late, because the tree builder reached them from its root in
the row channel down channel A, and the collector's control flops 60 to
80 ps early. The ``clk`` pin stood at the west end of the south channel,
so the trunk to engines 5 and 7 was the longest path on the die. T33
changes both:

* flow/common/clock_balance.tcl takes each group of registers (a clock
  gate's bank, or one leaf buffer's free-running flops) that is more than
  10 ps off the median, and hangs it on the free-running tree net within
  300 um whose arrival suits it best, through a buffer of its own beside
  that net's driver, then adds delay cells to what is still early;
* ``clk`` moved to the middle of the south edge (x = 300 um), and the
  engine trunk starts there (flow/pipit_top/pins.tcl, cts.tcl).

On T32's tree the balancing took the registers' arrivals from 942 to 986
ps (10th to 90th percentile) to 961 to 977 ps, in 50 seconds. In T33 the
register median fell to 818.9 ps, and the trunk then reached the upper
engines 72 ps after the target the median set (engine pins at 375 to
378 ps against 305.1). T34 therefore delays the register tree at its root
until no engine comes late, which put all eight engine pins within 7 ps of
their target of 410.2 ps (register median 924.0 ps):

.. code-block:: text

   [INFO FLW-0952] Register median 924.0 ps, engine insertion 513.8 ps, engine pin target 410.2 ps.
   [INFO FLW-0953] Engine 5: 1 delay cells, pin at 407.9 ps.
   [INFO FLW-0953] Engine 7: 1 delay cells, pin at 410.4 ps.

T34 also lets hold repair take the HB delay cells, which the flow's
dont-use list bars with the other xp cells. Hold buffers, counted by name
in the tree stage's database, fell from 6,893 (T32) to 4,899 (T33) and
3,701 (T34). The rd_ inputs still need about 60 ps each at FF: their
budgets count from a reference pin at the mean arrival, and the 5% derate
on the 470 ps ahead of the read register's clock gate gets no
reconvergence credit against it.

The global route did not follow: 38,990 tracks over in T33 and 40,341 in
T34 (T32: 37,591), at the same four places. The cut table of T34's
placement (``make top-cuts``) explains why. Each channel foot and head
still carries about its own vertical tracks, while M7 over the engines
beside it stays almost unused (3,528 tracks each side, 13.7% of M7 used in
all). The worst cut, channel B's foot, held 734 nets against 569 open
tracks, and 284 of them ran from a channel register's QN up to the
inverter that makes its value and back down, since SDFHx1 has only QN and
the placer put those inverters beside their loads:

.. code-block:: text

   cut                                 y part demand ... M3    M5    M7  M7 over  ratio   open
   lower engines, foot             11.80 M     734 ...  233   197   140    3545    0.18   1.29
   lower engines, beside pins      50.80 W     607 ...  233   196   140    3528    0.15   1.07
   upper engines, foot            232.12 W     616 ...  233   196   140    3528    0.15   1.08

=== ======================================================== ======== =========
run change                                                   hold     overflow
                                                             buffers  after tree
=== ======================================================== ======== =========
T32 as recorded above                                        6,893    37,591
T33 registers balanced, ``clk`` in the middle of the south   4,899    38,990
T34 register tree delayed for the upper engines, HB cells    3,701    40,341
    for hold
=== ======================================================== ======== =========

T35 and T36: the gates beside the held registers
------------------------------------------------

T35 holds the inverter on each held register's QN beside it
(flow/pipit_top/port_registers.tcl, 3,772 inverters). On the placed
database channel B's foot fell from 734 nets to 452 (1.29 of its open
tracks to 0.79), the cut beside channel A's pins from 607 to 507, and the
south channel at x 225.7 um from 487 to 436. The global route after the
tree fell to 27,314 tracks over.

The cut at the foot of upper channel A still held 143 nets that ran from a
pair unload register's QN to a merge gate of channel A's unload register
and back, since the merge gates stood between the two pairs whose outputs
they merge. T36 also holds the gates ahead of each held register, two
deep, on that register (1,408 gates), as the pair unload registers'
merge gates already were. The global route fell to 13,814 tracks over, a
fifth of T34's, and its worst setup path to -248.5 ps:

.. code-block:: text

   M2              997372        286893           28.76%             5 /  1 / 5230
   M3             1236498        353199           28.56%             2 /  6 / 2864
   M4             1065445        314509           29.52%             5 /  0 / 2037
   M5             1018564        223239           21.92%             1 /  5 / 2436
   Total          5832018       1440508           24.70%            17 / 17 / 13814

Holding those gates cost placed setup: +1.3 ps with ideal clocks (T35
+13.3 ps). What is left lies around the read register and channel A's
load stage in the south channel, with repeaters between channel A and the
south channel routed across engine 2 (7,800 of the 12,759 listed
gcells), and at the head of channel B beside the strip, where pair 3's
load bus climbs channel B (about 2,600)
(doc/images/pipit_top_global_route.png, T36). T37 repeated T36 with the
balancing after the root delay and the engine trunk kept out of it; its
tree took the same decisions 105 ps later, and its global route is T36's
to the track.

=== ======================================================== =========
run change                                                   overflow
                                                             after tree
=== ======================================================== =========
T34 as above                                                 40,341
T35 output inverters held on their registers                 27,314
T36 gates ahead of held registers held on them, two deep     13,814
=== ======================================================== =========

T38 and T39: cells carried off the engines, upper load registers
----------------------------------------------------------------

Of what T36 left over engine 2, most were repeaters between the
collector's and dispatcher's control in the row channel and the south
channel, which flow/pipit_top/onto_rows.tcl had carried sideways from
their Steiner points over the engine into channel A, so that each wire
from the row channel to the south channel ran across the engine on the
layers it blocks. T38 moves a cell over an engine straight up or down when
its other pins all lie in the south channel, the row channel or the strip
(1,259 of the 2,165 cells moved), so that the wire crosses the engine on
M7. The global route fell from 13,814 to 11,660 tracks over, with its
worst setup path at -350.4 ps (T36 -248.5 ps). From T38 on, the register
balancing takes back a move that left its group further off than before,
since the arrival through a new tap is only estimated before the move; it
kept 59 of its 124 moves in two passes. T38's tree put all eight engine
pins within 6 ps of their target of 409.5 ps (register median 923.3 ps),
and its hold repair left 3,490 buffers.

T39 put the upper engines' load registers (606 flops of pairs 1 and 3) in
the row channel beside their channel, so that their buses from the
channel registers could climb on M7 over a lower engine. The router did
not take M7 for them, and ran the fan-out from the row channel to the
upper pins across engines 2 to 5 instead: 88,317 tracks over. The change
was taken out.

=== ======================================================== =========
run change                                                   overflow
                                                             after tree
=== ======================================================== =========
T36 as above                                                 13,814
T38 cells over an engine moved straight up or down           11,660
T39 as T38, upper load registers in the row channel          88,317
=== ======================================================== =========

T38's global route was also run with 40 rounds in place of ten (T38b) and
stopped after 31: the listed overflow fell from round 10 to round 20 and
rose again by round 30, while each round took three to four minutes. T40
moved the ``rd_`` pins and the read register east of channel A's load
stage (x 236 to 295 um), so that channel A's copy of the beat leaves the
block westward and channel B's eastward. The overflow moved with the block
to x 250 to 300 um of the south channel and rose to 13,650 tracks over,
though its worst setup path after the route was -137.2 ps, from the core
reset's synchronizer to a credit stage (T38: -350.4 ps, from the same
synchronizer to the core status register's clock gate). Which detours of
the two routes make that difference was not traced. The change was taken
out.

=== ======================================================== =========
run change                                                   overflow
                                                             after tree
=== ======================================================== =========
T38 as above, ten rounds                                     11,660
T38b T38's tree, 40 rounds, stopped in round 31              --
T40 as T38, read register east of channel A's load stage     13,650
T41 T38's tree, reserve on M2 and M3 15% (probe)              8,095
=== ======================================================== =========

T41 is a probe only: T38's tree routed again with the router's reserve on
M2 and M3 at 15% in place of 25% (a scratch copy of the global-route
hook, not committed). It left 8,095 tracks over, 2,887 on M2 and 1,878 on
M3, at the same places, so the reserve is not what holds the south channel
back, and a smaller reserve would only move the shortage to the detailed
route.

The top is not routed in detail. T38 is the best global route so far;
what is left sits in the south channel between channel A's foot and the
back-to-back boundary of engines 2 and 4, where the read register, channel
A's load stage, their repeaters and channel B's copy of the beat share
about 500 horizontal tracks, and at the head of channel B.

T42: the collector's outcome flops held
---------------------------------------

On T38's tree stage the top's ECO rehearsal failed: the collector's
outcome flops (``u_collector.returned*``), beside which the spare groups
for the top's respin are placed after the first global placement, had
moved 100 um west by the end of placement, and only four INVx2 stood
within 20 um of the site against the eight that the change needs:

.. code-block:: text

   site collector of top_late_convergence: 3 cells of u_collector.returned*, centre (416.5, 226.8) um, farthest 20.2 um from it
     INVx2          8       4      4
   eco rehearsal failed: 1 types short of spares

T42 holds those flops with the core events and counters in the row
channel (flow/pipit_top/port_registers.tcl), so that the groups are placed
beside their final place. It is the top as the flow now builds it, from
synthesis on E22's final views. On its tree stage the rehearsal passes
with twelve INVx2 in reach, and the spare check passes (182 ``clk`` and 4
``pclk`` spare flops stitched, every cell within 18.07 um of a group). Its
tree put the engine pins at 403.6 to 410.3 ps against a target of
410.0 ps, hold repair left 3,619 buffers, and the global route after the
tree left 12,137 tracks over at the same places as T38, with the worst
setup path at -148.0 ps (TNS -880.8 ps):

.. code-block:: text

   Total          5832022       1419961           24.35%            19 / 19 / 12137

The picture (doc/images/pipit_top_global_route.png) is T42's.

T43: the read register and channel A's load stage over the read pins
--------------------------------------------------------------------

The overflow left in T42's south channel was read net by net from the
global route's congestion report, tracing each net back through its
buffers to the register that drives it. Of the nets in overflowed cells
between x 150 and 200 um, 573 ran from an ``rd_data`` pin to the read
register. The held blocks had taken their flops in the order of a string
sort of their names (``q[0]``, ``q[100]``, ``q[101]`` and so on), while the
pins stand in bit order, so each bit's pin and flop stood apart by up to
the width of the block, and the block itself stood 22 um east of the first
pin. With channel A's load stage west of the read register, every bit's
beat net also ran from the stage through the read register to the first
repeater of channel B's copy. A count of the placed nets across x 180 to
210 um gave about 515 (256 beat nets, 150 of B's repeated copy and 64
others) against about 500 horizontal tracks.

T43 sorts the held flops by their bit numbers and puts the read register
and channel A's load stage in one block over the ``rd_`` pins, centred on
channel A's foot: each column holds the read and stage flops of sixteen
consecutive bits, read flops on even rows and stage flops on odd ones, at
the x of its first bit's pin. The ``rd_`` pins go in bit order two M5
tracks wider apart (0.432 um) on both sides of the lower engines' chain
pins, so that x 80 to 215 um carries them. Channel A's configuration and
valid flops stand west of the block, and the APB block west of those. Only
channel B's copy of the beat now runs east: the same count across x 180 to
260 um fell to 325 to 380 nets.

.. code-block:: text

   [INFO FLW-0941] Held the read register and channel 0's load stage over the read pins, x 80.2 to 215.2 um.
   Total          5832051       1419018           24.33%            16 / 17 / 9472

=============================== ========= ========= ==========
region (overflow)               T42       T43       change
=============================== ========= ========= ==========
south channel                   3,275     465       -2,810
inside engine outlines          5,587     4,554     -1,033
channel A                       493       1,006     +513
channel B and the strip         2,392     2,508     +116
row channel                     0         2         +2
cells in the report             11,747    8,535     -3,212
the route's total               12,137    9,472     -2,665
=============================== ========= ========= ==========

The regions are summed from the cells that the congestion report lists,
which hold most but not all of the route's total.

The placed setup slack rose to +21.0 ps (T42 +2.2 ps). After the global
route the worst setup path is -118.4 ps (T42 -148.0 ps), again from the
core reset's synchronizer, now to channel C's clock gate. The global
route's worst hold path, -148.1 ps at the fast corner, is a clock net: the
balancing tap ``clock_tap_51`` in the row channel drives a leaf in the
south channel 216 um below it, and the route took 621 um of guides for it
because M7 over the west half of engine 2 was full. On T43's tree stage
the spare check passes (184 ``clk`` and 4 ``pclk`` spare flops stitched,
every cell within 18.12 um) and so does the ECO rehearsal (twelve INVx2 at
the collector site against eight needed). The floorplan check passes on
its placement.

What is left falls in four places. Inside the engine outlines, 4,554 of
the overflow comes from about a hundred nets that found no room in a
channel and crossed an engine, where the horizontal layers have no
capacity; each counts once for every cell it crosses. Channel A's lower
part carries channel A's beat up to pair 1, pair 0's configuration and
the 84 chain wires of engines 0 and 2: 507 nets at y 70 um against about
570 vertical tracks. At channel B's head, engine 5's load bus, its unload
bus coming down from the north end of its pin edge and the output bus to
the notch's west edge share the 8.964 um of channel B above the strip:
about 520 nets at the notch's corner against about 455 tracks after the
router's reserve and about 560 without it. Channel A's head holds pair 1's
load bus and both pairs' unload buses.

T44 and T45: the output pins closer, M7 over the engines
--------------------------------------------------------

At channel B's head the output bus, engine 5's load bus and its unload bus
share the 8.964 um of channel B above the strip. T44 sets the ``out_``
pins two M4 tracks apart (0.096 um) in place of four, so that the output
bus ends 12 um above the notch's corner rather than 25 um. The overflow
in channel B above the strip fell from 816 to 301, the total to 9,132
(T43 9,472), while the worst setup path after the route went to -137.7 ps
(T43 -118.4 ps). T44's tree put the eight engine pins at 402.6 to 409.4 ps
against a target of 402.2 ps.

Reading T44's overflow inside the engine outlines showed single nets with
one unit of overflow in each of 365 cells in a column, that is, straight
from the row channel to the south channel across an engine, with
``Vertical congestion capacity:0``. None of T44's 1,789 M7 guides lay
inside an engine outline, and the global router counted 841,684 M7
resources, about what the channels alone hold. Two probes on T44's tree
stage found the cause. Routed alone, a net from the row channel to the
south channel over engine 2 took M3 over the engine. With the engines
removed from the database the M7 resources rose to 6,561,654, and with
the supply wires removed they stayed at 964,646, so the engines themselves
took M7 away although their abstract obstructs only M1 to M6. The router
blocks a layer over a macro when the layers on both sides of it are
blocked or outside the routing range, and M8 was outside the range. The
top's plan, its cut table and T38's moves of cells straight up or down
over the engines had all counted on M7 there.

From T45 the route hook (flow/pipit_top/global_route.tcl) adds M8 to the
routing range with no capacity for the length of each global route, and
puts the range back to M2 to M7 afterwards, so that the detailed route
stays below M8. T45 is T44's tree stage routed again with the hook:

.. code-block:: text

   M7         Vertical      3302846       2580975          21.86%
   M8         Horizontal    4986947             0          100.00%
   M7             2580975        121495            4.71%             0 /  3 / 191
   M8                   0             0            0.00%             0 /  0 /  0
   Total          7676901       1493206           19.45%            13 / 20 / 4455

=============================== ========= ========= =========
region (overflow)               T43       T44       T45
=============================== ========= ========= =========
south channel                   465       602       367
inside engine outlines          4,554     4,700     2,162
channel A                       1,006     1,105     256
channel B and the strip         2,508     2,002     1,381
row channel                     2         30        27
cells in the report             8,535     8,439     4,193
the route's total               9,472     9,132     4,455
=============================== ========= ========= =========

The M7 resources rose to 3,302,846, half of what the engines' area would
give, and 196 guides now lie inside engine outlines; which engine areas
are still left out was not traced. Inside the engines the vertical
overflow fell from 3,046 to 109. What remains there is horizontal: nets
that leave channel A eastward over engine 2 at y 12 to 126 um because the
channel is full (1,148), and two repeater nets between channels B and C
at y 101 and 113 um that cross engine 6 (494). The global route's worst
setup path fell to -251.3 ps (TNS -3,031 ps) on 53 endpoints: the core
reset through a repeater net that the route took round engine 6 (1,417 ps
slew, 471 ps of wire), and the ``rd_valid``, ``rd_tag`` and ``out_ready``
port paths, whose hold buffers from the tree stage add up to 250 ps.

The notch's corner
~~~~~~~~~~~~~~~~~~

Every net with a pin in the part of channel B above the strip (engine 5's
pins or the ``out_`` pins on the notch's west edge) and a pin below it must
cross y = 243 um between x = 440.208 and 449.172 um, since no horizontal
layer reaches that part of the channel from anywhere else. On T44's tree
stage 578 nets do so: 405 repeated nets of engine 5's load bus (data,
configuration and valid) and of its unload bus from the north end of its
pin edge, the 144 output nets and 29 others. The 8.964 um hold 249 M3, 187
M5 and 140 M7 tracks of the database's grids, 576 in all, and 447 after
the supply straps and the router's reserve. The cut cannot be routed with
the floorplan as it stands.

Since the upper row need not line up with the lower one, moving engines 3
and 5 west widens channel B above the strip at the cost of channel A's
upper part. The change was reviewed before any build (doc/design_review.rst,
section Upper row), with the same counts on T44 at every height of both
upper channels. Moved by 2.592 um, the foot of upper A becomes the binding
cut (490 nets against 454 tracks after straps and reserve) while upper B
keeps three spare tracks, and no split of the 20.196 um of the two
channels fits both cuts under the router's full reserve. The review's best
case is a move of 2.160 um (upper A 9.072 um, upper B 11.124 um) with a
10% M3 reserve over the upper channels, which gives ratios of 0.96 in both.
The review also found four flow scripts and the floorplan check that take
the rows' channels to line up. None of this was built here.

T46 to T48: cells between two channels, the engines' reset tree
---------------------------------------------------------------

Of what T45 left inside the engine outlines, 494 came from two nets that
crossed engine 6 from west to east at the height of the engines' control
pins, between repeaters that stood in channels B and C. T46 moves a cell
over an engine straight up or down also when its other pins lie in the
channels on both sides of that engine (flow/pipit_top/onto_rows.tcl). The
global route after the tree left 4,309 tracks over and its worst setup path
rose to -97.9 ps (T45 -251.3 ps), but the two nets stayed: their repeaters
are put in by the repair at the ends of the long wire, in the channels
themselves. T47 followed each such cell's wires through the other cells over
the same engine and decided every move before making any. Deciding first
lost the moves that T46 makes in turn, as each moved cell makes a neighbour
look like a passage cell, so only 705 cells went straight up or down in
place of 1,346, and the route left 5,406 tracks over. T47's change was
taken out.

The two nets were traced to the engines' reset tree: the flop of pair 4 in
``u_resets.engine_tree_pair``, free in the placement, stood in channel B
beside pair 2's, while the engine reset flop it drives stands at engine 7's
pins in channel C, and a scan wire between spare flops took the same way.
T48 holds each pair's reset tree flop among the engine reset flops that it
drives (flow/pipit_top/port_registers.tcl), on T46's rule:

.. code-block:: text

   Total          7676809       1404060           18.29%            12 / 18 / 3675

=============================== ========= ========= ========= =========
region (overflow)               T45       T46       T47       T48
=============================== ========= ========= ========= =========
south channel                   367       417       354       327
inside engine outlines          2,162     2,052     2,905     1,747
channel A                       256       223       282       90
channel B and the strip         1,381     1,306     1,241     1,187
row channel                     27        28        41        0
cells in the report             4,193     4,026     4,823     3,351
the route's total               4,455     4,309     5,406     3,675
worst setup, ps                 -251.3    -97.9     -108.6    -51.3
=============================== ========= ========= ========= =========

T48's placement has +20.9 ps of setup slack with ideal clocks, its tree puts
the engine pins at 384.5 to 403.5 ps against a target of 393.7 ps (register
median 907.4 ps), and hold repair left 3,079 buffers. On its tree stage the
floorplan check, the spare check (184 ``clk`` and 4 ``pclk`` spare flops
stitched, every cell within 18.15 um) and the ECO rehearsal pass. The worst
setup path after the route is now the ``rd_valid`` input into the read
port's tag register (-51.3 ps, TNS -478 ps), and the worst hold path a
scan wire from a spare flop into the ``presetn`` synchronizer (-128.9 ps),
which the repair after the detailed route has yet to see. Engine 6 keeps
255 of overflow, channel A's spill over engine 2 1,049, and channel B's
head, whose cut at the notch's corner cannot be routed, 1,187.
