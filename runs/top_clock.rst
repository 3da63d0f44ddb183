Top clock tree
==============

The top's first clock tree (T18) ran the stock ORFS tree on T17's flow, with
engine views written from E10's clock tree database (one corner a session,
from an SDC without the clock port's driving cell). These views carry the
engine's clock insertion as clock tree paths on its ``clk`` pin:

.. code-block:: text

   timing_type : min_clock_tree_path;   values("133.58865");
   timing_type : max_clock_tree_path;   values("421.82562");

The tree builder balanced each engine's pin against the top's flops by the
422 ps, so the engines' pins were clocked at about 574 ps and the top's
flops from 969 to 1,267 ps at the slow corner, after 141 delay buffers:

.. code-block:: text

   Clock clk
    1242.8 source latency u_distribution.pair_valid[2][4]$_SDFF_PN0_/CLK ^
    -573.9 target latency gen_engine[4].u_engine/clk ^
      40.0 clock uncertainty
     -36.5 CRPR
     672.4 setup skew

With placement parasitics the tree left setup at -388.6 ps (TNS -4,354 ps)
and hold at -218.4 ps. The flow's repair then inserted 6,569 hold buffers,
stopped at its buffer limit (RSZ-0060), and left hold at -118.0 ps with TNS
-14,490 ps. The worst hold path is a scan shift between flops 300 ps apart
in latency:

.. code-block:: text

    968.6  968.6   clock network delay (propagated)
      0.0  968.6 ^ u_read_port.u_input.q[39]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     61.4 1030.0 v u_read_port.u_input.q[39]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
      0.1 1030.2 v u_collector.u_finish_queue.done[0]$_SDFF_PN0_/SI (SDFHx1_ASAP7_75t_L)
   1266.6 1266.6   clock network delay (propagated)

The stock tree is therefore not the top's tree. It spreads the top's own
flops over 300 ps across the L, and it reaches the engines late, so the
flops that must follow them by the engines' insertion run past a nanosecond.
The plan's trunk is still to be built: a balanced trunk from the west edge
along the south channel and up the channels, which reaches every engine's
``clk`` pin early, with the top's registers of each channel hung on local
trees delayed by the engines' insertion. The tree's latency and skew will be
taken across both levels by the flat timing script, since the tree builder
and the sign-off command count one level's registers only.

Not run: hold repair to completion, global and detailed routing after the
tree. The clock tree of the top has no committed database.

Engine trunk
------------

The next try (T21) took the engines' clock pins off the clock net before the
tree (flow/pipit_top/clock_pins.tcl) and hung them afterwards on a net of
their own from a root buffer beside the ``clk`` pin, buffered by
``repair_clock_nets`` every 160 um (flow/pipit_top/cts.tcl). The engines were
then clocked early, engine 0 at 188.5 ps, but the register tree on its own
still reached 928.5 ps at the slow corner:

.. code-block:: text

    928.5 source latency u_distribution.pair_valid[0][0]$_SDFF_PN0_/CLK ^
   -188.5 target latency gen_engine[0].u_engine/clk ^
     40.0 clock uncertainty
    780.1 setup skew

With placement parasitics and before any repair, setup was -381.0 ps (TNS
-5,782 ps) and hold -244.7 ps. A second ``clock_tree_synthesis`` on the
engine net alone stopped with CTS-0065 (the tool's delay table out of
range), which is why the trunk is buffered and not balanced. The register
tree goes through 35 clock gates on clk (the tool's CTS-0010 lines) whose
banks lie along the channels, and the stock builder balances them coarsely, so the top's own tree needs
the same design as the trunk: taps along the channels, each gate's tree
built below its tap, and the banks' delay matched to the engines' insertion.
Hold repair after T21 was not run.

The register tree's 928.5 ps at that flop come in three parts:

.. code-block:: text

     50.5   50.5 ^ clk (in)
     33.4  113.0 ^ wire5678/Y (BUFx6f_ASAP7_75t_SL)
     30.4  345.1 ^ load_slew5673/Y (BUFx6f_ASAP7_75t_SL)
     45.6  390.7 ^ clkbuf_regs_0_clk/Y (BUFx24_ASAP7_75t_L)
     35.5  456.5 ^ clkbuf_1_0_0_clk_regs/Y (BUFx24_ASAP7_75t_L)
     35.4  740.3 ^ clkbuf_3_0_2_clk_regs/Y (BUFx24_ASAP7_75t_L)
     55.8  964.8 ^ clkbuf_leaf_79_clk_regs/Y (BUFx24_ASAP7_75t_L)

About 345 ps are eight repeaters from the west-edge pin to the tree's root,
which the builder puts in the middle of its sinks, 375 um away. About 350 ps
are ten single-fanout buffers that pad the branches to the latest gated
tree, and the last 225 ps are the branch to the leaf. The top's tree must
therefore start its trunk at the pin and keep the gated banks' branches
equal by placement rather than by padding.

T24a: the committed trunk on T23's placement
--------------------------------------------

The engine views under ``/var/cache/pipit/engine_views_e4``, like those in the
engine's build folder, were written from the placed engine before its tree.
Their ``clk`` pin has 816 fF and clock tree paths of 0 ps (min) and 3,626 ps
(max) at the slow corner, 1,731 ps at the fast one. No tree at the top can
follow 3.6 ns in a 1.25 ns period, so these runs used the views written from
E10's tree database instead, copied to
``/var/cache/pipit/cts_work/engine_views_e10``:

.. code-block:: text

   corner   min_clock_tree_path   max_clock_tree_path   clk capacitance
   slow     133.6 ps              421.8 ps              21.2 fF
   fast      91.7 ps              286.6 ps              22.1 fF

Both values belong to one corner, so the engine's own flops span 134 to 422
ps at the slow corner. Its interface flops sit near the late end: the
clock-to-output arcs start at 483 ps (slow) and 294 ps (fast), and input hold
constraints reach 288 ps. The top's flops should therefore be balanced
against the engine's pin arrival plus ``max_clock_tree_path``.

With these views, the committed ``clock_pins.tcl`` and ``cts.tcl`` on T23's
``3_place.odb`` gave a wider skew than T21 and stopped in hold repair:

.. code-block:: text

   Clock clk
    1052.4 source latency u_distribution.pair_valid[0][0]$_SDFF_PN0_/CLK ^
    -185.0 target latency gen_engine[0].u_engine/clk ^
      40.0 clock uncertainty
       0.0 CRPR
   --------------
     907.4 setup skew

       final |       8 |     402 |       67 |      0 |    37 |    +0.0% | -167.557 |  -306262.7 |    -1640.3 |     26 | u_distribution.gen_pair\[1\].u_beat.u_icg.u_icg/ENA
   [INFO RSZ-0046] Found 3509 endpoints with hold violations.
       final |       0 |    6869 |            0 |    +0.3% | -157.198 | -79472.312 | gen_engine[7].u_engine/ld_data[120]
   [ERROR RSZ-0060] Max buffer count reached.

The register tree was then built alone from the same placement, with the
engines' pins taken off, to see how far the builder's settings move it. The
table gives the clock arrival at the 5,923 register clock pins on ``clk``
after detailed placement. The fast column is the early arrival over both
corners.

.. list-table::
   :header-rows: 1

   * - register tree
     - slow min / median / max (ps)
     - slow 5% to 95% (ps)
     - fast min / median / max (ps)
     - setup skew (ps)
   * - stock arguments
     - 826 / 912 / 1,103
     - 855 to 990
     - 480 / 521 / 683
     - 492.0
   * - BUFx12f to BUFx24, root BUFx24, clusters of 20 within 40 um,
       balanced levels, obstruction aware
     - 826 / 913 / 1,072
     - 852 to 993
     - 480 / 521 / 656
     - 479.8

The builder's settings trim only the latest branches. Both trees start at
826 ps, which is the repeaters from the west-edge pin to a root in the middle
of the sinks plus the padding among the 29 gated branches that T21 found. The
engines' pins lie at most 700 um from the pin, and a buffered trunk reached
engine 0 at 185 ps here, so the plan stands: a trunk from the pin that reaches each engine early,
delayed per engine to the register tree's median less the engine's
``max_clock_tree_path`` as read from the loaded Liberty, and a register tree
whose root sits at the pin.

.. list-table::
   :header-rows: 1

   * - run
     - engine views
     - setup skew, slow (ps)
     - setup WNS / TNS after setup repair (ps)
     - hold
   * - T21
     - E10
     - 780.1
     - -381.0 / -5,782 (before repair)
     - -244.7 ps before repair
   * - T24a (T23's placement)
     - E10
     - 907.4
     - -167.6 / -1,640
     - 3,509 endpoints, RSZ-0060 after 6,869 buffers

The work tree of these runs is ``/var/cache/pipit/cts_base`` (the flow's cts
stage, 4 min 42 s on two threads) and ``/var/cache/pipit/cts_work`` (the
register-tree experiments). In this OpenROAD, the Tcl body of
``report_clock_skew`` reads an unset variable when given ``-clocks``, so the
skew lines above come from the command without that option.

Not done: the engine trunk's balancing, the register root's move to the pin,
hold repair to completion, fast-corner slack, and global routing. Nothing in
``flow/`` has changed, and the flow's default engine views still carry the
placed engine's 3.6 ns.

T25: a placed trunk, delayed engines and hold repair in rounds
--------------------------------------------------------------

Measured again on T23's placement, the committed trunk reached the engines'
pins from 217 ps (engine 0) to 758 ps (engine 7) at the slow corner. The
185 ps of T24a was engine 0 alone. ``repair_clock_nets`` had chained the
eight pins along one Steiner tree with repeaters from BUFx6f to BUFx24, and
its stages over 100 um took up to 123 ps each.

``flow/pipit_top/cts.tcl`` now places the trunk by hand. Fifteen BUFx24
stand about 100 um apart, from the ``clk`` pin east along the south channel
and up the three vertical channels (x 148.5, 445 and 600 um), and each
engine gets a BUFx12f at its pin. The engine's insertion is read from the
``max_clock_tree_path`` of its ``clk`` pin in the loaded Liberty, and each
pin is then delayed until its arrival plus that insertion meets the median
arrival at the top's registers. HB delay cells go in ahead of the engine's
last buffer, the largest first, and a cell that overshoots by more than
10 ps is swapped for the next smaller one. The flow's log of T25:

.. code-block:: text

   [INFO FLW-0952] Register median 921.3 ps, engine insertion 421.8 ps, engine pin target 499.5 ps.
   [INFO FLW-0953] Engine 0: 3 delay cells, pin at 506.1 ps.
   [INFO FLW-0953] Engine 1: 1 delay cells, pin at 496.1 ps.
   [INFO FLW-0953] Engine 2: 3 delay cells, pin at 504.1 ps.
   [INFO FLW-0953] Engine 3: 1 delay cells, pin at 494.0 ps.
   [INFO FLW-0953] Engine 4: 1 delay cells, pin at 497.4 ps.
   [INFO FLW-0953] Engine 5: 0 delay cells, pin at 583.1 ps.
   [INFO FLW-0953] Engine 6: 1 delay cells, pin at 495.5 ps.
   [INFO FLW-0953] Engine 7: 0 delay cells, pin at 548.4 ps.

Engines 5 and 7 lie 766 and 700 um from the pin along the channels, and the
trunk alone reaches them 83 and 49 ps after the target. Its stages are wire
bound, 55 ps at the slow corner and 45 ps at the fast one for 100 um of M5.
The fast corner is not balanced. There the engines' pins come 10 to 110 ps
after the register median (524.3 ps) less the fast view's 286.6 ps, the
most at engines 5 and 7.

Before any repair, the tree left setup at -583.1 ps (TNS -13,289 ps, 129
endpoints) and hold at -273.7 ps (TNS -58,215 ps, 2,707 endpoints). The
hold limit is raised to 40% of the instances. The first hold pass still
stopped early, below the limit:

.. code-block:: text

       final |       0 |     246 |            0 |    +0.2% | -192.718 | -12838.135 | u_read_port.beat_valid[2]$_SDFF_PN0_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 246 hold buffers.

The pass ends once a round inserts nothing, while a fresh call on the same
database carries on. ``cts.tcl`` therefore runs up to three more hold passes
while hold is negative. In T25 the second pass reached -1.5 ps and the
third stopped at -1.3 ps on four input-port endpoints:

.. code-block:: text

       final |       0 |     523 |            0 |    +0.1% |  -1.480 |  -5.629 | u_read_port.codeword_tag[7]$_DFFE_PP_/D
       final |       0 |       2 |            0 |    +0.0% |  -1.265 |  -3.543 | u_read_port.codeword_tag[4]$_DFFE_PP_/D

The tool's count of inserted buffers restarts in the middle of the first
pass, so the hold buffers below are counted in the database (instances
named ``hold`` and a number).

.. list-table::
   :header-rows: 1

   * - figure
     - T24a
     - T25
   * - register tree, slow, min / median / max (ps)
     - 826 / 912 / 1,103
     - 835 / 921 / 1,111
   * - register tree, fast early, min / median / max (ps)
     - 480 / 521 / 683
     - 484 / 524 / 686
   * - engine pins, slow (ps)
     - 185 (engine 0)
     - 495 to 512, engine 7 548, engine 5 583
   * - engine pins, fast early (ps)
     - not measured
     - 248 to 283, engine 7 323, engine 5 348
   * - setup skew, slow (ps)
     - 907.4
     - 716.9
   * - setup WNS / TNS at the end of setup repair (ps)
     - -167.6 / -1,640
     - -171.6 / -1,595
   * - setup WNS / TNS, slow, after hold repair (ps)
     - not measured
     - -172.3 / -4,589 (67 endpoints)
   * - setup WNS, fast (ps)
     - not measured
     - +1,086.9
   * - hold WNS / TNS at the end of repair (ps)
     - -157.2 / -79,472, RSZ-0060
     - -1.3 / -3.5, RSZ-0064
   * - hold WNS / TNS, slow (ps)
     - not measured
     - +11.4 / 0
   * - hold WNS / TNS, fast (ps)
     - not measured
     - -1.3 / -3.5 (4 endpoints)
   * - hold buffers
     - 6,869
     - 7,763
   * - cells / area with taps (um2)
     - not measured
     - 32,788 / 5,594
   * - cts stage, wall time, 4 threads
     - 4 min 42 s (2 threads)
     - 6 min 54 s, 5 min 40 s of it in ``cts.tcl``

The register figures are the arrivals at the 5,923 register clock pins on
``clk`` after repair, the slow column late and the fast one early. Slack is
from a separate session on the written database, with the constraints read
again after the tree and the paths of each corner listed apart. The setup
skew line comes from ``report_clock_skew`` without internal latency:

.. code-block:: text

   Clock clk
    1111.3 source latency u_distribution.pair_valid[2][6]$_SDFF_PN0_/CLK ^
    -434.4 target latency gen_engine[6].u_engine/clk ^
      40.0 clock uncertainty
       0.0 CRPR
   --------------
     716.9 setup skew

Setup is not near zero. The 67 endpoints left fall into two groups. The
clock gates' enables come from ``u_resets.u_clk_rst_sync.sync_rst_n``
through the reset buffer tree, and the register tree reaches that flop at
1,042 ps on one of its latest leaves, while the gate of ``gen_pair[0]`` is
clocked at 583 ps:

.. code-block:: text

   u_collector.gen_pair[0].u_beat.u_icg.u_icg/ENA (ICGx1_ASAP7_75t_R) 1704.30 1876.63 -172.33 (VIOLATED)
   u_distribution.gen_pair[1].u_beat.u_icg.u_icg/ENA (ICGx1_ASAP7_75t_R) 1771.64 1938.54 -166.90 (VIOLATED)

The other group runs from ``rd_valid``, ``rd_last`` and ``out_ready`` into
ungated registers of the read port, the dispatcher and the collector. These
registers sit on leaves with long wires and are clocked about 65 ps after
the median at the slow corner and 77 ps after it at the fast one. The input
hold check at the fast corner then needs buffers (four BUFx2 on
``beat_count[7]``) that the setup check at the slow corner cannot carry.
The same endpoints hold the last -1.3 ps of hold. Sign-off's clock check
wants registers on port paths near the mean at every corner, so these
registers need a tap of their own.

Tried and not kept:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - T25a
     - clock gates moved onto the register nearest the middle of their banks
       in ``clock_pins.tcl``
     - no change, the cts stage already moves each gate among its registers
       (that of ``gen_pair[1]`` from y 23.8 to 256.8 um)
   * - T25b
     - reset synchronizer's flop moved onto an ungated net of the gates'
       tree, clocked at 778.4 ps
     - setup -100.3 / -1,777 ps (39 endpoints), hold at the fast corner
       -67.1 / -160 ps (9 endpoints)
   * - T25c
     - T25b, and 58 of 569 port registers moved onto the nearby ungated net
       nearest both medians
     - setup -100.2 / -1,598 ps, hold -67.4 ps slow and -61.1 ps fast, the
       latest register at 1,191.7 ps
   * - T25d
     - a last hold pass on T25b with ``-allow_setup_violations``
     - hold 0 after 19 buffers, setup -321.1 / -5,241 ps
   * - tree only
     - clusters of 6 within 25 um
     - register tree 826 / 915 / 1,075 ps at the slow corner, against
       826 / 912 / 1,103 ps stock
   * - tree only
     - ``repair_clock_nets`` at 100 and 60 um after the tree
     - register tree 846 / 918 / 1,112 and 910 / 992 / 1,282 ps

T25b traded 72 ps of setup for 66 ps of hold on the input-port registers,
so the committed flow keeps the synchronizer on its leaf. Its 1,042 ps and
the port registers' leaves are the next work, together with the register
root at the pin, which was not tried. The HB cells are on the flow's
dont-use list and are placed by name. Global and detailed routing, the
sign-off command and the clock slew at the typical corner were not run on
T25. The scan enable's net has no buffers in T23's placement either, with
328 ns of slew at the SE pins there and 333 ns in T25. T25's database is
``/var/cache/pipit/cts_t25/t25/results/asap7/pipit_top/base/4_cts.odb``.

T26: the same tree on a new placement with E19's views
-------------------------------------------------------

T26 is the top synthesized again with the scan pins tied low, placed again
on the routed engine's LEF (E19, whose obstructions reach 1.5 um further
towards the engine's north and south edges than the placed engine's), and
given T25's tree with E19's views. Its placement is like T23's (setup +7.7
ps with ideal clocks, 23,012 cells, global route overflow 99,985 in ``make
top-channels``). The tree took 4 minutes 23 seconds on 4 threads:

.. code-block:: text

   [INFO FLW-0952] Register median 842.1 ps, engine insertion 464.9 ps, engine pin target 377.2 ps.
   [INFO FLW-0953] Engine 0: 1 delay cells, pin at 375.4 ps.
   [INFO FLW-0953] Engine 5: 0 delay cells, pin at 583.8 ps.
   [INFO FLW-0953] Engine 7: 0 delay cells, pin at 548.2 ps.
    719.9 setup skew

E19's larger insertion lowers the engines' target to 377.2 ps, which the
trunk cannot reach at engines 4 to 7 (462.3, 583.8, 461.4 and 548.2 ps). The
functional constraints hold ``scan_en`` low, so no repair had buffered its
net of 6,089 pins (about 330 ns of slew at the SE pins in T25). cts.tcl now
lifts that case while repair_design runs, which put 676 buffers on 46 nets.
Setup repair ended at -20.9 ps on a clock gate's enable in the collector, and
four hold passes stopped at -3.7 ps on eight endpoints (RSZ-0064).
The engines beyond channel A still need an earlier trunk, or the top's
registers next to them a later one.

T28's register tree, read by bank
---------------------------------

The register tree of T28 was read bank by bank on its tree-stage database
with placement parasitics at the slow corner (a session of its own, not a
flow step). The tree builder hangs the top's 35 clock gates on an H-tree of
29 sinks over the whole die (``CTS-0027``, clusters of up to 419 um), and
each gate's bank on a tree of its own. The gates themselves are clocked late,
so the banks are too:

======================================== ============ ========== ===========
bank                                     gate clocked depth      flops
                                         (ps)         below gate clocked (ps)
======================================== ============ ========== ===========
APB registers (beside channel A)         331 to 358   3          441 to 463
core configuration and status            765 to 770   3          883 to 897
read register (x 123 to 427 um)          687          5          931 to 943
channel load registers                   687 to 768   4          906 to 942
pair load registers                      698 to 767   4          856 to 912
pair unload registers                    616 to 800   3 to 6     810 to 964
collector slices in the strip            755 to 768   4          909 to 929
======================================== ============ ========== ===========

About 700 ps of the 900 lie ahead of the gates: seven repeaters from the
``clk`` pin to the tree's root (320 ps) and the H-tree's chains of buffers
along its long branches. The gated trees below add 110 to 190 ps. The APB
bank's gates sit beside channel A near the root and were clocked 400 ps
earlier than the rest, 400 ps of skew inside the ``clk`` domain.

The engines bound the top's latency from below: every top register that
meets an engine port is timed against the engine's own registers, which
lie the engine's insertion behind its pin (E21 458.4 ps and E22, before its
ECO, 511.6 ps at
SS, the maximum clock tree path of the routed views). With T28's trunk
reaching engines 5 and 7 at 583.3 and 548.6 ps without delay cells, the
registers beside them belong at about 1.05 ns, later than T28's median.
The top's tree therefore needs the structure the trunk already has for the
engines: taps along the south channel and up the channels, each gate's
bank hung on the tap beside it, and each engine's pair registers balanced
against that engine's pin plus its insertion rather than one median. That
tree was not built in this round; T29 and T30 keep T28's tree, with the
scan enable's own tree new (flow/pipit_top/cts.tcl).

T70: a register trunk
---------------------

T69's register tree was still the tree builder's H-tree. Its root stood in
the row channel at (368.6, 221.4) um, 213 um from the ``clk`` pin, and its
branches ran twelve BUFx24 deep down and up channel A before a 255 um net
(``clknet_3_5_2_clk_regs``) reached the south channel's east end. The
registers there came up to 164 ps after the median at the tree stage and
242 ps after it once routed, and the balancer had no earlier tap within its reach
for them. Clock arrivals at every top register clock pin, read with each
stage's parasitics in sessions of their own (one corner loaded):

========= ======== ======= ======= ======= ======= =========== ==========
run       stage    corner  p1 (ps) median  p99     p99 - p1    max - min
========= ======== ======= ======= ======= ======= =========== ==========
T69       tree     SS      902.7   933.0   1,020.8 118.0       253.8
T69       tree     FF      561.0   578.0   685.5   124.6       220.9
T69       route    SS      922.6   965.4   1,057.4 134.8       267.9
T69       final    SS      948.0   987.4   1,145.7 197.7       340.0
T69       final    FF      598.5   631.9   807.5   209.0       303.1
T70       tree     SS      860.8   898.8   912.8   52.0        201.4
T70       tree     FF      513.7   556.0   578.3   64.6        150.1
T70       route    SS      894.0   928.2   958.8   64.8        238.5
T70       route    FF      530.4   575.7   600.1   69.7        174.7
========= ======== ======= ======= ======= ======= =========== ==========

T70 builds the tree of the specification's section Top clock tree
(flow/pipit_top/register_trunk.tcl before the tree builder, the tap balance
in cts.tcl after it): 29 trunk nodes, 43 taps, 878 sinks on the taps (849
registers and 29 clock gates, 1 to 118 a tap), and the tree builder on the
taps, the 34 gated nets and ``pclk`` only. Its ``-clk_nets`` list goes in as
one string: as a Tcl list, the names with brackets kept their braces and
were not found (CTS-0056).

A first trial on T69's placement padded the early taps with HB delay cells
(221 of them). It balanced the taps at SS (means 826.1 to 857.4 ps) but not
at FF, where the registers' 5th to 95th percentiles spread over 87.3 ps
against 38.2 ps at SS, and hold repair at the tree stage found 3,374 endpoints (worst -191.4 ps) and
inserted 2,706 buffers. The kit's tables explain it: from SS to FF an
RVT cell's delay falls to 0.51 (HB4) or 0.52 (BUFx2) of its SS value, an
LVT BUFx24's to 0.62, and the trunk's nodes to 0.64 with their wire. T70
pads with BUFx24 (425 of them, about 38 ps each at SS):

.. code-block:: text

   [INFO FLW-0909] Register trunk: 29 nodes, 43 taps, 878 sinks, 1 to 118 a tap.
   [INFO FLW-0907] Register taps: 425 delay buffers, tap means 715.3 to 744.1 ps.
   [INFO FLW-0956] Register clock groups 151 around 897.6 ps, 71 off by more than 10 ps: 53 moved, 3 moves taken back, 16 delay cells, 40 buffers removed.
   [INFO FLW-0956] Register clock groups 151 around 898.2 ps, 66 off by more than 10 ps: 24 moved, 17 moves taken back, 2 delay cells, 24 buffers removed.
   [INFO FLW-0952] Register median 898.8 ps, engine insertion 513.2 ps, engine pin target 385.7 ps.

Hold repair at the tree stage then started at -177.8 ps (T69 -152.3 ps) and
ended clean with 333 buffers, where T69's stopped at -34.4 ps (RSZ-0064).
The earliest registers are a minority: the collector's finish queue and
completion stages (737 to 740 ps at SS) on tap ``row_2``, whose free-running
flops sit directly below the tap while its gated banks add their gates' depth.
66 of 151 register groups stay more than 10 ps off after the balancer's two
passes, so the groups' own balance is the next work on this tree. A group
moves to a tap within 100 um, where T69's balance hung groups on up to
291 um of unbuffered wire (``clock_tap_74``). The tap buffers themselves
were legalized up to 62 um from their nodes in the full channels
(``register_tap_b_1`` at y 136.9 um for a node at y 75 um).
