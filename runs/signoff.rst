Sign-off runs
=============

Each level is judged by ``signoff run`` on its routed database and GDS, in
both modes and at the SS, TT and FF corners. The figures of the last whole
run of each level are in runs/signoff.csv (written with ``--record``).

Engine, E19
-----------

E19 is the engine routed from E14's tree (runs/engine_route.rst). Its whole
run took 18 minutes on 8 threads and ended open, with 21 checks passed and
none failed outside the pending list:

.. code-block:: text

   SIGNOFF OPEN pipit_engine (not signed off): 21 passed; open: gatesim,
   equiv, ir, slack, clocks, electrical; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - E19
   * - placed cells
     - 47,354
   * - cell area
     - 6,719 um2 (80.2% of the core with the memories)
   * - wire length
     - 472,687 um, DRC 0 in the deck's windows
   * - setup slack, SS
     - -23.4 ps (12 endpoints, TNS -145.5 ps)
   * - hold slack, FF
     - -20.3 ps (53 endpoints)
   * - clock latency, skew, port skew (SS)
     - 468.1 ps, 138.4 ps, 69.3 ps
   * - power
     - 99.1 mW, 84.9 mW of it in the memories
   * - static drop
     - VDD within 1.0%, VSS 1.02%

The open items, and their causes as far as they were read:

* gatesim and equiv. Synthesis gives every flop its scan twin and left SE
  and SI unconnected until the floorplan wired them. The synthesis netlist
  therefore simulates with X at every scan mux, and all twelve of its gate
  runs lose codewords, while the twelve runs of the final netlist pass.
  The equivalence found 5,849 of 5,928 registers different for the same
  reason. With SE and SI tied low in a copy of the synthesis netlist, the
  equivalence passed in a separate ``--only equiv`` run. The final netlist
  matches the RTL register by register (rtl passes).
* slack. The setup misses run from ``scan_en`` (500 ps input budget in the
  functional mode) to the SE pins of 12 clock gates. The hold misses are the
  ``ld_data`` inputs at FF, where the input budget's minimum of zero meets
  the input flops' clock at up to 351 ps.
* clocks. 287 of 6,009 port registers stand more than 62.5 ps from the mean
  arrival at SS, the earliest a spare flop at 398.8 ps. Ten flops of
  ``u_pipeline.tag1`` see a clock slew of 105.6 ps at TT.
* electrical. 22 pins exceed the 0.32 ns slew at SS, the worst an input
  buffer's pin at 0.39 ns.
* ir. VSS drops 1.02% at a clock buffer in the middle band, with the supply
  fed at the 38 M6 pin shapes of each net.

The run did not judge antenna rules (the kit has none) and read its DRC deck
on 63 of the die's 315 windows.

Engine, E20
-----------

E20 is the engine from a synthesis netlist with tied scan pins, after two
rounds of the closing ECO (runs/engine_route.rst). Its whole run took 19
minutes on 6 threads and ended open, with equivalence and all 24 gate-level
runs now passing:

.. code-block:: text

   SIGNOFF OPEN pipit_engine (not signed off): 23 passed; open: ir, slack,
   clocks, electrical; not applicable: frozen, antenna, rebuilt, levels,
   goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - E19
     - E20
   * - placed cells, cell area
     - 47,354, 6,719 um2
     - 46,041, 6,685 um2
   * - setup slack, SS
     - -23.4 ps (12 endpoints)
     - -17.2 ps (8 endpoints, TNS -76.0 ps)
   * - hold slack, worst corner
     - -20.3 ps (53 endpoints)
     - +8.3 ps
   * - signal slew over 0.32 ns, SS
     - 22 pins
     - 3 pins, worst 0.44 ns
   * - clock latency, skew, port skew (SS)
     - 468.1, 138.4, 69.3 ps
     - 472.4, 141.2, 77.6 ps
   * - clock slew, TT
     - 105.6 ps (10 pins)
     - 137.0 ps (22 pins)
   * - static drop, VDD / VSS
     - within 1.0% / 1.02%
     - 1.07% / 1.22%
   * - power
     - 99.1 mW
     - 98.9 mW
   * - DRC, LVS, equivalence, gate runs
     - pass, pass, fail, fail
     - pass, pass, pass, pass

The clock port skew and slew belong to the tree, which the ECO does not
rebuild: the flops of ``u_pipeline.reliability2`` are clocked 78 ps after
the mean, and a leaf of ``u_pipeline.tag1`` drives 22 flops with 137 ps of
slew at TT. The drop rose with the hold buffers beside the clock buffers of
the middle band. Both need the next build's tree and grid. runs/signoff.csv
holds this run's figures.

Engine, E21
-----------

E21 is the engine built from RTL with the K6 tree and two ECO rounds
(runs/engine_route.rst). Its whole run, ``signoff run
signoff/pipit_engine.toml -j 7 --record``, took 14 minutes and ended:

.. code-block:: text

   SIGNOFF FAIL pipit_engine (not signed off): 23 passed; failed: ir; open:
   slack, clocks, electrical; not applicable: frozen, antenna, rebuilt,
   levels, goals, faults, record

The failure is the pending row of the drop, which no longer had anything to
cover at the engine:

.. code-block:: text

   FAIL  ir           2 of 3 items passed, 550 s
   drop/VSS   pass  0.799 % (at most 1), 5.59 mV at memory_clock_buffer_2 (22.14, 28.08)
   drop/VDD   pass  0.87371 % (at most 1), 6.12 mV at clkbuf_3_7__f_clk_regs (69.282, 187.11)
   pending/*  fail  nothing fails under the pending row pipit_*:ir: remove the row

The row now names the top alone.

.. list-table::
   :header-rows: 1

   * - figure
     - E20
     - E21
   * - placed cells, cell area
     - 46,041, 6,685 um2
     - 45,412, 6,652 um2
   * - setup slack, SS
     - -17.2 ps (8 endpoints)
     - -76.6 ps (139 endpoints, TNS -3.68 ns), the five worst from
       ``scan_en``
   * - hold slack, worst corner
     - +8.3 ps
     - -7.9 ps at SS (``scan_in[14]``); -5.0 ps at FF on 39 endpoints
   * - signal slew over 0.32 ns, SS
     - 3 pins, worst 0.44 ns
     - 2 pins, worst 0.381 ns
   * - clock latency, skew, port skew (SS)
     - 472.4, 141.2, 77.6 ps
     - 475.0, 149.9, 78.1 ps (57 port registers)
   * - clock slew, TT
     - 137.0 ps (22 pins)
     - 90.4 ps (1 pin)
   * - static drop, VDD / VSS
     - 1.07% / 1.22%
     - 0.874% / 0.799%
   * - power
     - 98.9 mW
     - 99.3 mW
   * - DRC, LVS, equivalence, gate runs
     - pass
     - pass (DRC on 63 of 315 windows)
   * - mutants caught
     - 27 of 30
     - 27 of 30, control 19 of 20

The K6 tree brought the drop within its limit and all but one clock pin
within the slew limit. Setup is worse than E20's: the worst paths run from
``scan_en`` through a hold buffer that the second ECO round put on the
enable's trunk while it timed the buffer's net without wire (EST-0027). The
hold misses are port paths a few ps short at SS and FF. runs/signoff.csv
holds this run's figures.

Engine, E22
-----------

E22 is the engine with the ``ul_`` pins at the north end and three rounds
of the reworked closing ECO (runs/engine_route.rst). Its first whole run,
``signoff run signoff/pipit_engine.toml -j 8``, took 12 minutes and ended:

.. code-block:: text

   SIGNOFF FAIL pipit_engine (not signed off): 25 passed; failed: record;
   open: slack, clocks, electrical; not applicable: frozen, antenna,
   rebuilt, levels, faults

The failure is the record check, whose figures had moved since E21 by more
than its 2%:

.. code-block:: text

   record cell_area_um2 fail 6936.6, recorded as 6652.4 (within 133)
   record setup_slack_ns fail 0.040417, recorded as -0.076611 (within 0.025)

The run was repeated with ``--record``, which wrote E22's figures to
runs/signoff.csv, and ended open with the same figures:

.. code-block:: text

   SIGNOFF OPEN pipit_engine (not signed off): 25 passed; open: slack,
   clocks, electrical; not applicable: frozen, antenna, rebuilt, levels,
   faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - E21
     - E22
   * - placed cells, cell area
     - 45,412, 6,652 um2
     - 48,727, 6,937 um2
   * - setup slack, SS
     - -76.6 ps (139 endpoints)
     - +40.4 ps, met at every corner
   * - hold slack, worst corner
     - -7.9 ps at SS, -5.0 ps at FF
     - -7.1 ps at FF on 13 endpoints (``scan_en`` to SE pins), -1.3 ps at
       SS (``ld_data[222]`` into ``u_loader.beat_data[222]``)
   * - signal slew over 0.32 ns, SS
     - 2 pins, worst 0.381 ns
     - 9 pins, worst 0.484 ns at ``_36833_/A2``; one clock buffer input at
       0.363 ns at TT and FF
   * - clock latency, skew, port skew (SS)
     - 475.0, 149.9, 78.1 ps
     - 504.6, 157.5, 97.7 ps (226 port registers)
   * - clock slew, TT
     - 90.4 ps (1 pin)
     - 33.2 ps, within 60 ps
   * - static drop, VDD / VSS
     - 0.874% / 0.799%
     - 0.819% / 0.872%
   * - power
     - 99.3 mW
     - 99.6 mW
   * - DRC, LVS, equivalence, gate runs
     - pass
     - pass
   * - mutants caught
     - 27 of 30, control 19 of 20
     - 27 of 30, control 19 of 20

Setup is met, and every clock pin is within the slew limit (E21 had one
at 90.4 ps, on a flop hung on a branch). Port skew grew: the
latest port registers at SS lie in the reliability plane's pipeline
(``u_pipeline.reliability2[19]`` at 602.3 ps against a mean of 504.6 ps),
at TT and FF ``u_loader.hold_word[3]``, and the tree needs them balanced
with the rest. The hold misses are a few ps at SS and FF on port and scan
enable paths, and the slew misses are at a repair buffer and at a leaf
buffer of the loader's gated tree. The flow's own timing of the same
database, on its own extraction, read setup -12.5 ps and hold +13.9 ps,
so the two extractions differ by about 50 ps on the worst paths.

Engine, E27
-----------

E27 is the engine on the RTL with the decision plane's read port, routed
with resistance-aware layer assignment and closed by three ECO rounds and
the closing step's three rounds (runs/engine_route.rst, E27). Its whole
run, ``signoff run signoff/pipit_engine.toml -j 4 --record``, took 34
minutes beside the top's detailed route and ended:

.. code-block:: text

   SIGNOFF OPEN pipit_engine (not signed off): 27 passed; open: clocks;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup, hold, slew, the grid and its drop, DRC, LVS, equivalence, the gate
runs, the bench (150 cycles per codeword at 6.673 mean iterations), the
mutants and routing pass. A first whole run on 8 threads (15 minutes) had
failed routing on the pending row that stood for the missing route alone
(``nothing fails under the pending row pipit_engine:routing: remove the
row``), and the row was removed before this one.

The clocks stay open on port skew, which the upper
layers lowered but did not bring within its limit:

.. code-block:: text

   fail port_skew/func/SS/clk: 0.076903 ns (at most 0.0625), u_loader.beat_data[112]$_DFF_P_/CLK at 0.5531, mean 0.4762; 279 of 6021 port registers over
   fail port_skew/func/TT/clk: 0.065819 ns (at most 0.0625), u_pipeline.stamp1_3[82]$_DFF_P_/CLK at 0.4156, mean 0.3498; 24 of 6021 port registers over

At FF the skew is within its limit. E24 read 97.1, 88.2 and 82.0 ps.
runs/signoff.csv holds this run's figures: setup +23.6 ps at SS, hold
+10.3 ps, 36,412 cells from synthesis, 554,028 um of wire and 169.1 mW.
E24 read 99.6 mW with the activity of the bench's workload of its time
(4.31 mean iterations). This run's activity comes from the saturated
workload (6.67 mean iterations), and the twelve register files add 5.6 mW
at the locked figures; the two causes were not separated. The top's drop
figures assume 99.59 mW an engine and have not been taken again on this
figure.

Top, T28
--------

T28 is the first routed top (runs/top_route.rst), judged with E21's final
views and GDS. The first whole run stopped Yosys on the netlist, where the
trunk's buffers and their nets shared names, and found the engine cell
empty in the top's GDS. Both were flow faults, mended in 98647c9 and on
T28's database by renaming its 23 nets; that run was stopped. The second
whole run, ``signoff run signoff/pipit_top.toml -j 12 --record``, took 35
minutes, most of it in the DRC deck on 675 windows, and ended:

.. code-block:: text

   SIGNOFF FAIL pipit_top (not signed off): 13 passed; failed: gatesim, equiv,
   rtl, power, parasitics; open: structure, crossings, macros, routing, ir,
   drc, lvs, slack, clocks, electrical, levels; not applicable: frozen,
   antenna, rebuilt, faults, record

The five failures are pending rows that had nothing left to cover: the
gate-level runs, equivalence, the RTL comparison, power and parasitics all
passed. Structure found 18 APB input bits that no register reads and
crossings 81 crossings without an entry; both passed in a separate
``--only crossings,structure`` run once signoff/pipit_top.toml listed them
(``[[allow]]`` and ``[[crossing]]``, with their reasons). The rows of those
checks were then removed, and a third whole run on the same database and
GDS (``-j 10 --record``, 40 minutes) ended open, with the same figures:

.. code-block:: text

   SIGNOFF OPEN pipit_top (not signed off): 20 passed; open: macros, routing,
   ir, drc, lvs, slack, clocks, electrical, levels; not applicable: frozen,
   antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - T28
   * - placed cells, cell area (the top's own)
     - 32,248, 5,384 um2; 277,120 cells with the engines
   * - wire length, router violations
     - 987,917 um, 28,011
   * - setup slack, SS
     - -453.8 ps (178 endpoints), from the reset synchronizer
       ``u_resets.u_clk_rst_sync`` to ``u_core_regs.failed_count[6]``
   * - hold slack, worst corner
     - -280.5 ps (shift, SS, ``scan_in[5]``); -160.5 ps at FF in func on
       1,055 endpoints, from engine outputs into the collector
   * - clock latency, skew, port skew (SS)
     - 915.9, 379.3, 251.7 ps (320 of 491 port registers)
   * - clock slew, TT
     - 288.1 ps (194 pins)
   * - signal slew over 0.32 ns, SS
     - 1,408 pins, worst 2.907 ns
   * - static drop, VDD / VSS
     - 175.9% / 3.21%, against 1.5%
   * - LVS
     - 209 shorts, VDD to VSS among them
   * - DRC deck
     - 3,424 markers in 23 rule items
   * - power
     - 808.8 mW, 794.6 mW of it in the engines
   * - mutants caught
     - 30 of 30, control 16 of 20
   * - levels
     - open: E21's whole run did not pass

The unfinished detailed route explains the routing, DRC and LVS misses,
and its shorts join VDD to VSS, which the drop analysis then reads as
175.9%. The slew, setup and hold misses were not yet traced to their nets,
so how much of them the route causes is not known.
The engine macro's LEF check fails because the top was routed on the tree
stage's abstract. The control mutants that survived are in gated banks'
reset terms (``pipit_gated_bank.sv:18``, twice), the unloader's queue tag
(``pipit_unloader.sv:56``) and a histogram valid flag
(``pipit_histogram.sv:141``); the engine's own run left the same unloader
line and two histogram lines alive. No test was added for them yet.

Top, T68
--------

T68 is the first top routed to a handful of violations (runs/top_route.rst),
judged with E24's final views and GDS before its closing step, which has
not yet run on a routed top. The flow's final report stopped in its drop
analysis on the cut-off top row of upper A (PSM-0069), after writing the
database, netlist and parasitics; the GDS was merged on its own. The first
whole run, ``signoff run signoff/pipit_top.toml -j 14 --out
build/signoff/pipit_top_t68``, took 31 minutes and ended:

.. code-block:: text

   SIGNOFF FAIL pipit_top (not signed off): 18 passed; failed: crossings,
   macros, grid, record; open: routing, ir, drc, lvs, slack, clocks,
   electrical, levels; not applicable: frozen, antenna, rebuilt, faults

Macros failed on its pending row, which had nothing left to cover, since
the top is now routed on the final engine's abstract; the row was removed.
Record failed on T28's recorded figures. Crossings and grid are new misses
of T68, listed in signoff/pending: the scan stitch ended a chain on the
``presetn`` synchronizer's first stage, which also drives ``scan_out[22]``,
and the top row of upper A has its VDD rail on the die's north edge with
no via.

With those rows in place, a second whole run on the same database and GDS
(``-j 14 --record``, 31 minutes) ended open and wrote its figures to
runs/signoff.csv:

.. code-block:: text

   SIGNOFF OPEN pipit_top (not signed off): 19 passed; open: crossings, grid,
   routing, ir, drc, lvs, slack, clocks, electrical, levels; not applicable:
   frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - T68
     - T28
   * - cell area (the top's own), wire length
     - 5,051 um2, 805,510 um
     - 5,384 um2, 987,917 um
   * - router violations
     - 15
     - 28,011
   * - setup slack, SS
     - -310.3 ps (57 endpoints), ``u_collector.outstanding[1]`` to
       ``outstanding[2]``
     - -453.8 ps (178 endpoints)
   * - hold slack, worst corner
     - -138.0 ps (shift, SS, ``scan_in[8]``); -65.2 ps at FF in func on
       193 endpoints
     - -280.5 ps; -160.5 ps at FF on 1,055 endpoints
   * - port skew (SS), clock slew (TT)
     - 95.2 ps (8 of 491 port registers), 276.0 ps (34 pins)
     - 251.7 ps (320), 288.1 ps (194)
   * - signal slew over 0.32 ns, SS
     - 265 pins, worst 2.288 ns on a collector flop's scan input
     - 1,408 pins, worst 2.907 ns
   * - static drop, VSS
     - 3.22% against 1.5%, at engine 7; VDD not in one piece
     - 3.21%; VDD 175.9% through shorts
   * - LVS
     - 2 shorts (the route's M6 shorts at two engines' core edges), VDD
       open at one row
     - 209 shorts
   * - DRC deck
     - 2 markers (M6.AUX.3, at engine 1's core edge)
     - 3,424 markers
   * - power
     - 810.5 mW
     - 808.8 mW
   * - mutants, coverage, gate runs, equivalence, RTL comparison
     - pass
     - pass

The route's two kinds of leftover violation explain the routing, LVS and
DRC misses. The slack misses were read before the closing step, which
mends hold and slew only; the setup path and the scan inputs' slew were
not traced further.

Top, T69
--------

T69 (runs/top_route.rst, T69 to T69's finish) was judged on E24's final
views and GDS, on its routed database before the closing step, whose first
round was set aside. The whole run, ``signoff run signoff/pipit_top.toml -j
12 --record``, took 32 minutes, wrote its figures to runs/signoff.csv and
ended:

.. code-block:: text

   SIGNOFF FAIL pipit_top (not signed off): 19 passed; failed: crossings,
   grid; open: routing, ir, drc, lvs, slack, clocks, electrical, levels;
   not applicable: frozen, antenna, rebuilt, faults, record

Crossings and grid failed only on their pending rows, T68's misses, which
T69 no longer has: the chains keep each synchronizer's two flops together,
and every shape of both rails is connected. The rows were removed, and
``signoff run signoff/pipit_top.toml --only crossings,grid`` on the same
database then passed both (6 of 6 and 7 of 7 items).

.. list-table::
   :header-rows: 1

   * - figure
     - T69
     - T68
   * - cell area (the top's own), wire length
     - 5,039 um2, 766,866 um
     - 5,051 um2, 805,510 um
   * - router violations
     - 6 (2 M6 shorts at the core edges of engines 4 and 5, each read
       twice, 1 M3 short at the notch's corner, 1 M2 spacing at its west
       edge)
     - 15
   * - setup slack, SS
     - -196.3 ps (20 endpoints), ``rd_valid`` to
       ``u_dispatcher.credits[1][3]``; -70.4 ps at TT
     - -310.3 ps (57 endpoints)
   * - hold slack, worst corner
     - -206.1 ps (shift, SS, ``scan_in[7]``); -155.4 ps at FF in func on
       254 endpoints, ``spare_11`` to ``spare_64``'s scan input
     - -138.0 ps (shift); -65.2 ps at FF on 193 endpoints
   * - port skew (SS), clock slew (TT)
     - 101.8 ps (45 of 491 port registers, ``u_dispatcher.credits[0][3]``),
       159.6 ps (62 pins)
     - 95.2 ps (8), 276.0 ps (34)
   * - signal slew over 0.32 ns, SS
     - 304 pins, worst 1.751 ns on a chain's first scan input; 170 ports
       with no buffer
     - 265 pins, worst 2.288 ns; 192 ports
   * - static drop
     - VSS 3.22% at engine 7, VDD 11.54% at (566.0, 242.46) um in the
       strip's top row under the notch
     - VSS 3.22%, VDD not in one piece
   * - LVS
     - 1 short (VDD to the three nets of the route's shorts)
     - 2 shorts, VDD open at one row
   * - DRC deck
     - 2 markers (M6.AUX.3, at engine 5's core edge), in the 675 windows
       the deck ran on
     - 2 markers
   * - crossings, grid
     - pass
     - open
   * - power
     - 810.4 mW
     - 810.5 mW
   * - mutants, coverage, gate runs, equivalence, RTL comparison
     - pass
     - pass

T68's worst setup path, the outstanding count, is not among the misses
of the SS report, whose worst are the read port's input paths
(``credits[1][3]`` -196.3 ps, ``codeword_engine[7]`` -187.3 ps), with hold
buffers on them and their flops clocked up to 102 ps off the mean arrival,
the collector's ``u_finish_queue.head_select[6]`` (-129.0 ps) and a clock
gate's enable in the distribution (-90.1 ps). The rest comes from the
register tree, whose leaves spread over 342 ps
at FF (runs/top_route.rst, T69's finish): the hold misses, the port skew
and the shift-mode misses at the chains' first flops follow from it. The
new buffers at the top's ``scan_in`` pins drive their chain's first flop
over up to 591 um, which the design repair left unbuffered, so the slew
moved from the ports' wires to the buffers' wires rather than away. Chain
12's first flop stands at (441.1, 418.2) um, 589 um from its pin, and its
wire had no repeater at any stage from placement to route. The flow's
constraints hold scan_en at 0, as the functional mode does, which is
likely why the repair passes over the scan wires and never sees shift
hold; that was not tested. The
VDD drop was not readable on T68; its peak lies in the strip's top row
under the notch, over which no strap runs, and was not traced further.

Top, T70b
---------

T70 and T70b (runs/top_route.rst, T70; runs/top_clock.rst, T70) were
judged on E24's final views and GDS, on their routed databases before the
closing step. T70's run (``-D top=`` its copy, ``--out
build/signoff/pipit_top_t70``) found the scan enable's tree unrepaired and,
since the engine's GDS had been merged again by make and so matched no run
of the engine, counted no power for the engines (17.4 mW in all) and no
level. The engine's whole run was then made again on that GDS (SIGNOFF OPEN,
28 checks passed, open on port skew alone: 97.1, 88.2 and 82.0 ps at SS, TT
and FF, 99.59 mW, as E24's first run). T70b's run, ``signoff run
signoff/pipit_top.toml -j 10 --record``, took 42 minutes, wrote its
figures to runs/signoff.csv and ended with every failed check on the
pending list:

.. code-block:: text

   SIGNOFF OPEN pipit_top (not signed off): 21 passed; open: routing, ir,
   drc, lvs, slack, clocks, electrical, levels; not applicable: frozen,
   antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - T70b
     - T69
   * - router violations
     - 5 (2 M6 shorts at the core edges of engines 4 and 5, each read
       twice, 1 M2 spacing at the notch's west edge); sign-off reads 6 M6
       short items and 1 M2 spacing
     - 6
   * - setup slack, SS
     - -117.3 ps (6 endpoints), ``rd_valid`` to
       ``u_dispatcher.credits[1][5]``; -19.2 ps at TT
     - -196.3 ps (20 endpoints); -70.4 ps at TT
   * - hold slack, worst corner
     - -16.7 ps at SS (2 endpoints); -13.3 ps at FF on 55 endpoints, engine
       0's ``ul_data[20]`` into the collector; -13.3 ps in shift at FF
     - -206.1 ps (shift, SS); -155.4 ps at FF on 254 endpoints
   * - port skew, every corner
     - within 62.5 ps at SS, TT and FF
     - 101.8 ps at SS on 45 of 491 port registers
   * - clock slew, TT
     - 194.6 ps on 43 of 6,048 pins
     - 159.6 ps on 62 pins
   * - signal slew over 0.32 ns
     - 260 pins at SS, 11 at TT and FF, worst 0.548 ns; 1 port with no
       buffer (``scan_out[6]``)
     - 304 pins, worst 1.751 ns; 170 ports
   * - static drop
     - VDD 2.55%, VSS 2.25%, both inside engine 1
     - VSS 3.22% at engine 7, VDD 11.54% at the notch's edge
   * - LVS
     - 2 shorts (the router's two M6 shorts)
     - 1 short
   * - DRC deck
     - 2 markers (M6.AUX.3, at engine 5's core edge, the router's short there),
       in the windows the deck ran on
     - 2 markers
   * - power
     - 814.1 mW
     - 810.4 mW
   * - crossings, grid, mutants, coverage, gate runs, equivalence, RTL
       comparison
     - pass
     - pass

The register trunk brought every port register within the port skew limit
and the top's hold from -155.4 ps to -13.3 ps at FF. The worst setup path is
the read port's: its capture group hangs on a tap that the balancer moved
it to, with a delay cell, and is clocked about 124 ps before the mean
arrival at SS with the derates, and its data path runs one 237 ps wire
between two repair buffers (``wire12587`` to ``wire12586``). The clock
slew is on the leaves of the collector's gated pair banks, whose leaf
buffers stand in upper B beside the clock gate and reach the flops in the
strip over up to 143 um, most of it on M2 and M3. The drop now lies inside
the engines rather than on the top's rails: each engine is fed from M7 onto
its M6 straps, and the worst point is the middle of engine 1.

Top, T75 before its closing step
--------------------------------

T75 (runs/top_route.rst, T75) is the first top on the current RTL's engine,
judged with E27's final views and GDS on a copy of its final report, before
any closing step: ``signoff run signoff/pipit_top.toml -D
top=/var/cache/pipit/t75_pre -j 4 --out build/signoff/pipit_top_t75pre``,
beside the engine's respin and a CI run. It was not recorded, since the
database is not the top's final one.

.. list-table::
   :header-rows: 1

   * - figure
     - T75
     - T70b
   * - router violations
     - 45 (35 at the south edge beside the read port's held flops, 4 at the
       notch's output pins, 6 at engine edges)
     - 5
   * - setup slack, SS
     - -85.8 ps on 190 endpoints, ``rd_valid`` to
       ``u_read_port.beat_count[2]``
     - -117.3 ps (6 endpoints)
   * - hold slack, worst corner
     - -19.5 ps at FF on 4 endpoints, a spare flop into
       ``u_collector.port_open[7]``'s scan input; -10.4 ps at TT; the same
       in shift
     - -13.3 ps at FF on 55 endpoints
   * - port skew
     - 81.9 ps at SS, 71.4 ps at TT, 64.6 ps at FF on 10 of 493 port
       registers, the read port's
     - within 62.5 ps at every corner
   * - clock slew, TT
     - 123.2 ps on 33 of 6,048 pins
     - 194.6 ps on 43 pins
   * - signal slew over 0.32 ns
     - 232 pins at SS, 4 at TT, 3 at FF, worst 0.458 ns
     - 260 pins at SS, worst 0.548 ns
   * - static drop
     - VDD 4.32%, VSS 3.82%, inside engine 1, with every engine at E27's
       169.1 mW
     - VDD 2.55%, VSS 2.25%, with engines at 99.59 mW
   * - LVS
     - 10 shorts, the router's
     - 2 shorts
   * - crossings, grid, corners, coverage, gate runs, mutants, RTL
       comparison
     - pass
     - pass

The setup miss and the port skew have one cause: the read port's flops
hang on a register tap clocked 210 ps before the port budgets' reference
at SS (runs/top_route.rst, T75), as T70b's read port group was 124 ps
early. The drop rose with the engines' power, which the saturated
workload's activity and the twelve register files raised from 99.59 to
169.1 mW; the grid was not changed.

Top, T76 before its closing step
--------------------------------

T76 (runs/top_route.rst, T76) is the top on E27's final views with the
read port's flops spread, the early register groups delayed on the global
route and repair aimed 20% under the slew limit, judged on a copy of its
final report before any closing step: ``signoff run
signoff/pipit_top.toml -D top=/var/cache/pipit/t76_pre -j 8 --out
build/signoff/pipit_top`` (52 minutes). That run
failed ``record`` on T70b's rows, and a second whole run with
``--record`` (``-j 7``, 68 minutes beside the top's respin) wrote T76's
figures to runs/signoff.csv and ended with the same items:

.. code-block:: text

   SIGNOFF OPEN pipit_top (not signed off): 21 passed; open: routing, ir, drc, lvs, slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - T76
     - T75
   * - router violations
     - 3 (2 at the notch's output pins, 1 at engine 6's edge); sign-off's
       checker lists VDD and ``net15344`` on M4 at (481.14, 225.74) um too
     - 45
   * - setup slack, SS
     - -71.2 ps on 32 endpoints, ``u_collector.u_merge.q[144]`` to
       ``u_collector.u_finish_queue.head_select[5]``
     - -85.8 ps on 190 endpoints from ``rd_valid``
   * - hold slack, worst corner
     - -15.8 ps at FF on 59 endpoints, ``u_collector.gen_pair[4].u_beat``
       into ``gen_channel[2].u_beat``; -5.7 ps at TT on 3; the same in
       shift
     - -19.5 ps at FF on 4 endpoints
   * - port skew
     - within 62.5 ps at every corner
     - 81.9 ps at SS on the read port's 10 flops
   * - clock slew, TT
     - 87.3 ps on 17 of 6,048 pins
     - 123.2 ps on 33 pins
   * - signal slew over 0.32 ns
     - 83 pins at SS, 1 at TT and FF, worst 0.396 ns
     - 232 pins at SS
   * - static drop
     - VDD 4.32%, VSS 3.82%, inside engine 1 (pending, ``tool:``);
       ``make ir-spread-top`` 1.439% and 1.313%
     - the same at sign-off
   * - LVS
     - 1 short, VDD to ``out_data[90]``, the router's
     - 10 shorts
   * - DRC, 675 of 3,375 windows
     - 2 markers of M4.S.1 at (481.14, 225.74) um
     - M4.AUX.3 and M4.S.2 at the south edge, M6.W.3 at ``clk``'s pin
   * - crossings, grid, corners, coverage, bench, gate runs, equivalence,
       mutants, RTL comparison
     - pass
     - pass

The read port's setup paths and the top's port skew are mended by the
delayed register groups (runs/top_route.rst, T76). What fails now is in
the collector and at the notch's edge, and the closing step, which would
repair the hold and slew misses, was not run.
