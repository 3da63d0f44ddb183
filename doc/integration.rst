Integration notes
=================

``pipit_top`` is delivered as a hardened block with its own power grid on M8
and M9, signal routing on M1 to M7, and the views built by ``make``: GDS, LEF,
Liberty for each corner, the netlist, SPEF and SDC for each mode. Two copies
are placed in the SSD controller, one for each group of eight flash channels.

``make handoff`` collects the views of each level into
``build/handoff/<level>`` with a manifest of checksums, and
``make handoff-engine-b`` and ``make handoff-top-b`` those of revision B
into ``build/handoff/pipit_engine_b`` and ``build/handoff/pipit_top_b``:

=============================== ==============================================
file                            contents
=============================== ==============================================
``<level>.gds``                 layout, the engines' GDS merged into the top's
``<level>.lef``                 abstract, from the routed database; the
                                engine's shows its own shapes in its pin
                                margin on M4 to M6 and V3 to V5, and the
                                top's footprint is the L
``<level>_<corner>.lib``        timing model at slow, typical and fast, each
                                written in a session of its own
``<level>.v``                   routed netlist
``<level>_<corner>.spef``       parasitics; ASAP7 has one set of extraction
                                rules, so the three files hold one extraction
``<level>.func.sdc``,           constraints of the two modes, as sign-off
``<level>.shift.sdc``           reads them, written as plain SDC from the
                                routed database
=============================== ==============================================

Each SDC loads on its own, with no other file. Its values are resolved on
the routed database: the port delays name their reference register by its
clock pin (the register nearest the mean clock arrival at all three
corners), and the derates and exceptions name library cells and instances.
Revision B's top also holds the bounds on its two spare crossing captures.
The SDC therefore belongs to the netlist and SPEF beside it and to no other
build.

Clocks and resets
-----------------

``clk`` is the 800 MHz core clock and ``pclk`` the APB clock. They are
asynchronous, and the cluster synchronizes everything that crosses between
them. The block's port budgets count from the mean clock arrival at its
registers, so the parent must balance its own tree to that arrival.

``rst_n`` and ``presetn`` may be asserted and released asynchronously. Each
must be held for at least 40 ns with both clocks running. Either may be used
alone: a core reset loses the codewords in the cluster, and an APB reset
returns the registers to their reset values while decoding goes on.

Inside the block ``clk`` reaches its registers about 0.92 ns after the pin
at the slow corner, and the engines' clock pins are delayed to match (the
tree stage of run T44: register median 915.9 ps, engine pins 402.6 to
409.4 ps against a target of 402.2 ps plus the engine's own 513.8 ps). The
registers on port paths must lie within 62.5 ps of their mean arrival. The
last routed top (T28) had 251.7 ps there, so these figures are targets and
tree-stage estimates until the top is routed and signed off.

Port budgets count from the mean clock arrival at the registers:

================================= ====== ============ ============
ports                             mode   input, ns    output, ns
================================= ====== ============ ============
``rd_*``, ``out_*``               func   0 to 0.625   0 to 0.5
APB                               func   0 to 4.0     0 to 4.0
every port                        shift  0 to 4.0     0 to 4.0
================================= ====== ============ ============

Each port is driven by a BUFx2 and loaded with 4 fF in the block's own
timing.

Start-up
--------

After both resets, the cluster transfers the reset configuration to the core
and then raises ``rd_ready``. To use other decoding parameters, software
writes THRESH, FLIPS, WEIGHTS and LIMIT and waits for ``STATUS.CFG_ACTIVE``
before the first codeword that must use them. ``STATUS.CORE_READY`` shows
that EVENTS and COUNT can be read.

Streams
-------

The read stream carries one block column per beat, hard bits in the low half
and reliability bits in the high half, 150 beats per codeword with
``rd_last`` on the last. The source may stall at any beat. It must mark the
last beat of every codeword, because framing follows ``rd_last``. A codeword
of the wrong length comes back with framing status, and the cluster resumes
with the next beat as column 0.

Codewords return in the order in which they finished, not in input order, so
the sink must match them by ``out_tag``. ``out_status`` gives the outcome and
the number of iterations.

Scan
----

The block has 191 scan chains of at most 300 flops. Chains 0 to 21 are the
top's ``clk`` flops, chain 22 its ``pclk`` flops, and chains 23 onwards the
engines' (21 for each engine, engine ``e`` chain ``c`` on bit
``23 + 21*e + c``). No chain mixes clocks. In the ``shift`` mode both clocks
run at 10 ns with ``scan_en`` high.

Floorplan and power
-------------------

The block is an L of 748.656 by 440.64 um, notched at its northeast corner
for the buffer manager from x = 449.172 um and y = 242.46 um. Its LEF gives
the bounding box as ``SIZE`` and the L as the footprint, in two rectangles
on the ``OVERLAP`` layer. The obstructions cover the L on M1 to M9 and on
the implant layers, and the notch is free on every layer.

The read stream pins are on the south edge between x = 81.9 and 214.7 um, in
bit order with the chain pins of engines 0 and 2 in their middle. The 147
output pins are on M4 and M6 on the notch's west edge, from y = 242.88 to
260.38 um, and each ends on that edge. APB, ``clk``, ``pclk`` and resets
are on the west edge next to the south corner. Supply pins are the M9
straps, none of which enters the notch. The static drop inside the block is
held to 1.5% of the supply, from which the parent's share follows.

The eight engines inside are instances of one hardened block of 142.992
by 209.52 um, with its signal pins on M4 along one long edge and its supply
straps on M6. They stand R0 or MY, so that each pin edge faces a vertical
channel, and the top's grid reaches their M6 straps through stacks from M9.

Placing the block and the buffer manager
----------------------------------------

The block is placed R0 or mirrored, never rotated, so that the output pins
stay on the horizontal M4 and M6. A mirrored block takes the notch and the
output pins to the mirrored corner. The buffer manager is placed in the
notch, inside the block's bounding box, as a block of its own. It must leave
a channel along the notch's west edge for the output nets, because each
parent wire reaches its pin from the notch side, on the pin's layer and
track. The parent's rows, cells and supply grid may use the rest of the
notch.

The parent's technology LEF must define the ``OVERLAP`` layer
(``LAYER OVERLAP TYPE OVERLAP ; END OVERLAP``), which the kit's technology
LEF has commented out. Without it the readers fall back to the bounding
box:

========= ================================== ===========================
reader    kit's technology LEF               with ``OVERLAP`` defined
========= ================================== ===========================
OpenROAD  warns ODB-0176 and drops the       reads the L
          footprint
KLayout   puts the footprint on a layer of   outline is the L
          its own, outline is ``SIZE``
========= ================================== ===========================

OpenROAD drops every obstruction that follows an undefined layer in a
macro, so ``OVERLAP`` is the last layer in the block's ``OBS``, and the
routing obstructions are read either way.

OpenROAD (26Q2) still handles the block as a rectangle in three places:

* ``cut_rows`` removes the parent's rows under the whole bounding box, so the
  rows in the notch are made after it.
* ``check_placement`` accepts a block in the notch but reports a standard
  cell there as a padding failure (DPL-0011) against the block's bounding
  box, although ``detailed_placement`` legalizes cells into the notch.
* ``global_route`` takes each macro pin's side from the bounding box and
  gives the output pins no access allowance on the notch's side. When a gcell edge falls between
  x = 449.072 um of the block (the pins' middle) and the notch's edge, every
  output pin lies in a gcell wholly inside the L, and the route counts
  overflow around the pins although the detailed route is clean. The block
  must be placed so that no gcell edge falls there. With the kit's tracks
  the gcells are 0.57 um from the parent's origin.

``make parent-route-top`` routes the LEF in a parent of the block's size
with a stand-in buffer manager that fills the notch but for a 10 um channel
along the west edge, its own pins centred on the notch's height. With the
block 0.432 um east of the parent's origin, all 147 output nets of the
placed top's LEF routed from the notch with no overflow and no violations,
and the placement check passed.

Revisions
---------

Revision A is the base. Revision B is a metal-only respin of both levels:
its engine lowers the threshold twice before it reports a stalled codeword,
and its top adds the sticky flag ``EVENTS.LATE`` (revision B of Pipit-LDPC
interface, section Registers). Both revisions have the same outline, pins, cells and cell
places, and differ only in their connections from M1 up. The block has no
identification register, so the revision is told apart by the checksums in
the hand-off manifest and by ``EVENTS.LATE``, which revision A reads as zero
under every condition.

Estimates
---------

The engines' memory banks and syndrome register files have timing models
at the typical corner only. Every timing figure through them carries a 10%
derate in place of a slow or fast view, and so is an estimate, and the
memories' power is taken as 2.0 mW for each 256x128 macro and 0.8 mW for
each 64x64 macro.

