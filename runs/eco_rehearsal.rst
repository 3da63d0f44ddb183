ECO rehearsal
=============

The respin carries two changes that must go in as metal-only ECOs, with no
cell added or moved and spares taking the new logic. Both are written as
patches on the frozen sources in ``eco/`` and are rehearsed here: bench runs
on a patched copy, the spare cells that each change needs, and the spares
that the placed databases hold beside each change's landing place. Figures
are from main at 2b0b21e.

========================= =========================================== ============================================
change                    function                                    patches
========================= =========================================== ============================================
``engine_threshold_step`` an iteration that flips nothing lowers the  ``eco/engine_threshold_step.patch`` (RTL),
                          next threshold by one from column 2, at     ``_tb.patch`` (bench and model),
                          most twice a codeword, instead of ending    ``_doc.patch`` (spec and interface)
                          the codeword as stalled
``top_late_convergence``  ``EVENTS.LATE`` (bit 2, reset 0, write one  ``eco/top_late_convergence.patch``,
                          to clear) is set by a codeword that         ``_tb.patch``, ``_doc.patch``
                          converges with ``2 n > ITER_LIMIT``
========================= =========================================== ============================================

The engine's step loads the threshold copies in the cycle of the stop
decision, when columns 0 and 1 of the next iteration have already been
decided, so the lowered threshold applies from column 2. The specification
patch states this, and the model, the bench's reference decoder and the
RTL agree on it in every run below. The top's flag is computed in the
collector from the output register's status and the core's ``ITER_LIMIT``,
registered once more beside the event flags, and crosses to APB in the
status word, which grows from 36 to 37 bits.

Bench
-----

``make eco`` copies the committed ``rtl``, ``tb``, ``model``, ``macros``,
``doc`` and vector sets into ``build/eco/<change>/``, applies the change's
three patches, and builds ``tb/pipit_tb.sv`` with the Verilator command line
of signoff's bench. For the engine the patched model writes new vector sets
(``model/gen_vectors.py``) and passes ``model/check_model.py`` first. The
stop set now holds eight limit codewords and the stuck set runs with
``T_min = 4``, zero weights and ``N = 6``, because under the step rule
almost no stall is left whose next column 0 would flip. The new checks are
folded into the ``stuck`` and ``registers`` runs, so the bench stays at
twelve runs, and each can also run alone (``+test=threshold_steps``,
``+test=late_flag``).

The step check picks four workload codewords under zero weights or a tenure
of three, one for each rule, such that a faulty reference (no step, a third
step, a step of two, the step already at column 0) gives another result, and
sends each as eight copies, one to every engine. The flag check sends one
codeword that converges after 3 iterations with ``N = 6`` (not late),
``N = 1`` (limit outcome, not late) and ``N = 5`` (late), then checks that
the flag holds through a later early codeword and a write of zero, and that a
write of one clears it. The bench's event model sets LATE for every returned
codeword, and accepts either value while a configuration change leaves the
core's limit uncertain.

=================== ============================== ============================================
run                 patched copy                   frozen RTL, patched bench
=================== ============================== ============================================
engine, 12 runs     all BENCH PASS, 150.000 cycles not run
                    a codeword, 4.521 iterations
``threshold_steps`` BENCH PASS, 4 of 4 rules       BENCH FAIL, all four rules
top, 12 runs        all BENCH PASS, 150.000 cycles not run
                    a codeword, 4.312 iterations
``late_flag``       BENCH PASS                     BENCH FAIL, set, sticky and write of zero
=================== ============================== ============================================

``make eco-unpatched`` runs the new checks on the frozen RTL and requires
their own failure lines:

.. code-block:: text

   BENCH FAIL threshold step rule 0: 8 of 8 copies of codeword 8 of workload returned status 11, 3c expected
   BENCH FAIL threshold step rule 1: 8 of 8 copies of codeword 7 of workload returned status 11, 21 expected
   BENCH FAIL threshold step rule 2: 8 of 8 copies of codeword 25 of workload returned status 11, 2d expected
   BENCH FAIL threshold step rule 3: 8 of 8 copies of codeword 33 of workload returned status 11, 39 expected
   BENCH FAIL late flag: EVENTS 00000000 after a codeword that converged past half the limit, expected 00000004
   BENCH FAIL late flag: EVENTS 00000000 after a codeword that converged at half the limit, expected 00000004
   BENCH FAIL late flag: EVENTS 00000000 after a write of zero to LATE, expected 00000004

The clear by a write of one cannot fail on the frozen RTL, whose bit 2 always
reads zero. It is checked on the patched copy only.

With the step rule the model's results for the default configuration
(``model/tune.py --count 400``) move as in the specification patch:

======= ================= ================ ================== =================
raw BER converged, frozen converged, steps iterations, frozen iterations, steps
======= ================= ================ ================== =================
0.004   95.0%             97.8%            3.84               3.94
0.005   88.5%             93.8%            5.33               5.61
0.0055  84.8%             92.0%            6.07               6.47
======= ================= ================ ================== =================

Spare needs
-----------

``make eco-spare-needs`` synthesizes each changed module with Yosys
(``read_slang``, the flow's slow-corner LVT, RVT and SLVT libraries and
don't-use list), base and patched. A whole-module difference is swamped by
ABC's restructuring (the histogram moved by up to 28 cells per type for a
change of about ten), so ``eco/synth.tcl`` maps only the changed cone: the
input cone of the registers and nets that the patch changes, bounded by
flops and clock gates, less the cones of unchanged signals it reads
(``histogram_level``, ``limited``, ``begin_decode``, ``ready_now`` and the
like). Flops come from the whole-module count, which is exact. A second run
allows only the cells of a spare group (``flow/common/spares.tcl``), which
gives the needs below. Types whose count falls (histogram NAND2x1 -3,
sequencer AOI21x1 -1, APB NAND2x1 -2) are taken as zero.

================ ======================= ======= ==========================================================
site             module                  flops   gates
================ ======================= ======= ==========================================================
threshold        ``u_pipeline.``         0       NOR2x1 5, OAI21x1 3, INVx2 2, AOI21x1 1, AOI22x1 1,
                 ``u_histogram``                 NOR3x1 1, XOR2x2 1 (14)
sequencer        ``u_sequencer``         2 clk   INVx2 5, NOR2x1 4, NAND3x1 3, OAI21x1 2, NOR3x1 1 (15)
collector        ``u_collector``         1 clk   INVx2 8, AOI21x1 2, AOI22x1 2, NOR2x1 2, AO22x1 1,
                                                 OAI21x1 1, OAI22x1 1 (17)
core events      ``u_core_regs``         4 clk   INVx2 3, NAND2x1 3, AOI22x1 1, NOR2x1 1, OAI21x1 1,
                                                 XOR2x2 1 (10)
APB events       ``u_apb_regs``          2 pclk  INVx2 3, OAI21x1 2, AOI21x1 1, NAND3x1 1, NOR2x1 1 (8)
================ ======================= ======= ==========================================================

The engine change needs 2 flops and 29 gates in each engine, the top change
7 flops (5 on ``clk``, 2 on ``pclk``) and 35 gates. On the flow's own cells
the same cones come to 8 more gates in the histogram, 15 in the sequencer,
12 in the collector, 8 in the core registers and 5 in the APB registers.
The core's four flops are the late register, ``EVENTS.LATE``, bit 2 of the
clear mask and bit 2 of the status word, and the APB side's two are the
clear mask bit and the status word bit.

Rehearsal
---------

``scripts/eco_rehearsal.tcl`` (``make eco-rehearsal``) reads a level's
database, finds each site's registers by name (the patterns in the script,
taken from the registers each patch touches), and counts the cells named
``spare_*`` of each type within 20 um of any of them, nearest first, with no
spare counted for two sites. A site fails when any type has fewer spares
than it needs. ``make eco-rehearsal-cases`` runs it on the placed top with
every site's spares added beside its first register, which passes, and with
one inverter fewer, which fails with one type short.

========== ========================================================= ======== ================================
level      database                                                  spares   result
========== ========================================================= ======== ================================
engine     ``pipit_engine/base/3_place.odb``, 05:22 placement        1,645    passed, no type short at either
                                                                              site
engine     ``pipit_engine/base/3_4_place_resized.odb``, same run     1,645    passed
top        ``pipit_top/base/3_place.odb``, 05:17 placement           0        failed, 21 types short
========== ========================================================= ======== ================================

The engine's tightest types are XOR2x2 at the threshold site (1 needed, 9
within reach) and NAND3x1, NOR3x1 and OAI21x1 at the sequencer (6 within
reach each, against 3, 1 and 2):

.. code-block:: text

   site threshold of engine_threshold_step: 4 cells of u_pipeline.u_histogram.threshold* u_pipeline.u_histogram.u_icg_threshold.*, centre (83.3, 120.7) um, farthest 26.1 um from it
   site sequencer of engine_threshold_step: 14 cells of u_sequencer.iterations* u_sequencer.finish_status*, centre (24.0, 185.1) um, farthest 16.4 um from it
   eco rehearsal passed

The top's placed database has no spares yet, so every need of its three
sites is short and the top change cannot be made there:

.. code-block:: text

   site collector of top_late_convergence: 3 cells of u_collector.returned*, centre (401.2, 217.9) um, farthest 43.1 um from it
   site core_events of top_late_convergence: 6 cells of u_core_regs.events* u_core_regs.clear_mask_core* u_core_regs.outcome_q*, centre (148.7, 136.1) um, farthest 61.2 um from it
   site apb_events of top_late_convergence: 3 cells of u_apb_regs.clear_mask* u_apb_regs.prdata??2???_*, centre (122.6, 31.7) um, farthest 56.3 um from it
   eco rehearsal failed: 21 types short of spares

The top's flow now inserts spares (71 groups beside the status logic and on
a grid, run T20 in runs/top_placement.rst). ``make eco-rehearsal-top`` on
T20's placement finds every need covered but one: the collector site, whose
three outcome registers stand up to 87.3 um from their centre, needs eight
INVx2 and finds six within reach.

.. code-block:: text

   site collector of top_late_convergence: 3 cells of u_collector.returned*, centre (220.0, 196.6) um, farthest 87.3 um from it
     INVx2          8       6      2
   eco rehearsal failed: 1 types short of spares

The groups beside the collector were placed at the outcome registers' places
in the first global placement, before the main placement moved them. The
top's spare flops are on ``clk`` in every group but the two beside the APB
registers, whose flops are on ``pclk``.

Not checked
-----------

* Both databases are placements, not a routed base, so neither the new wires'
  routability nor their timing is known. The step's enable comes from the
  stop decision (``pass_end``), which already gates the columns in flight.
* The rehearsal takes any spare flop for a needed flop, and which clock each
  site's flops find near it is not counted.
* The top's sites are spread: the core's event and clear-mask registers stand
  about 60 um apart and the collector's two outcome registers about 85 um apart, so a
  spare group beside each register is needed rather than one per site.
* ``signoff run --only frozen`` and the equivalence of an ECO netlist with the
  patched RTL were not run, because no ECO netlist was made.

On T23
------

With the collector's slices in the strip, ``make eco-rehearsal-top`` passes
on T23's placement. The collector site's cells (``u_collector.returned*``)
now have ten INVx2 within 20 um against the eight that the change needs,
where T22 had six:

.. code-block:: text

   site collector of top_late_convergence: 3 cells of u_collector.returned*, centre (342.2, 224.3) um, farthest 42.6 um from it
     INVx2          8      10      0
   eco rehearsal passed

The rehearsal is still on a placement, not on a routed base, and still takes
any spare flop whatever its clock.
