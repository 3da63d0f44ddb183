Design review
=============

The plan was reviewed before design work from the requirements and the plan
alone. A second reading of the plan and the requirements added the cases
marked S. Each row gives the failing case as found, its severity, the fix now
in the specification, and the testbench run or flow run that covers it.
Testbench runs are named by their ``+test`` plusarg.

Ordinary operation
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - O1
     - Unloads used only the next codeword's syndrome pass. Two engines
       finishing 10 cycles apart shared the output, and the second held its
       next iteration for about 100 cycles, more than six engines at five
       iterations can absorb.
     - serious
     - Each bank's decision plane has a read port of its own, and the
       unloader reads in every cycle in which the decoder does not read that
       bank's decisions (D1). Codewords return oldest first, and the capacity
       counts the stop cycles.
     - ``workload`` (cycles per codeword), ``stalls``, ``make bench-six``
   * - O2
     - The stop was decided after column 149's decision write, on the edge on
       which column 0 of the next iteration writes its syndrome row, so a
       flip-free iteration left a flip in the syndrome with no decision.
     - serious
     - The stop is decided in the cycle after column 149's syndrome write from
       registered row zero flags and the flip flag, and the writes of the
       columns in flight are gated in that cycle.
     - ``stop`` (codewords whose column 0 would flip in the next iteration)
   * - O3
     - A round-robin return sent engine 6's codeword, finished at cycle 110,
       before engine 1's, finished at cycle 100.
     - minor
     - A queue of engine numbers in finish order drives the grant. The
       interface states that the order is otherwise free.
     - ``stalls`` (staggered finishes)
   * - S1
     - The iteration count never left the engine, so the top's respin could
       not tell a codeword that converged after 3 iterations from one that
       converged after 15.
     - serious
     - The status byte carries the iteration count next to the outcome, from
       ``ul_status`` to ``out_status``.
     - every run that checks status, ``workload`` first

Limits, errors and mode changes
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - With ``presetn`` pulsed and ``psel`` low, the configuration bank's clock
       gate stayed closed, so its synchronous reset never acted.
     - serious
     - The synchronized reset is ORed into every clock-gate enable.
     - four-state reset simulation, ``apb_reset``
   * - L2
     - After ``rst_n`` alone the core returned to defaults while ``prdata``
       still showed the programmed values.
     - serious
     - The end of either reset starts a full configuration transfer, and the
       ports stay closed until the core holds a configuration.
     - ``core_reset``, ``apb_reset``, ``resets``
   * - L3
     - No base outcome restarted an iteration and the reserved status bits
       were constant, so logic kept for the respins would be removed or would
       serve nothing.
     - serious
     - No dead logic is kept. The base has a live stop path and a start at
       column 0, and the respins take their cells from spares on ``clk`` and
       ``pclk``.
     - respin rehearsal on the first routed base (not run yet)
   * - L4
     - Six or seven identical unrotated engines cannot fill the L outline.
     - serious
     - ``NUM_ENGINES`` is eight, or six with a new outline reviewed before
       placement. Seven is not used.
     - trial synthesis record, floorplan check
   * - S2
     - ``cfg_`` was stable only while the engine was idle. A limit lowered from
       20 to 10 during iteration 12 was passed by an equality compare.
     - serious
     - The engine copies the configuration when a codeword's syndrome pass
       starts and uses that copy to its end.
     - ``config``
   * - S3
     - After ``rst_n`` alone in mid-codeword the source resumed at beat 75, and
       the read port stored it as column 0.
     - serious
     - Codewords are framed on ``rd_last``. A codeword of the wrong length
       returns framing status, and the beat after ``rd_last`` is column 0.
     - ``core_reset``, ``framing``

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - B1
     - A 133 by 198 um engine gave 34.6% starting utilization instead of 46%.
     - serious
     - The outline is derived from 46% of the cells that enter placement
       (a 138.672 by 205.2 um core for the synthesized netlist), the syndrome
       macros move to the west strip, and the lanes use the pin channels and
       the band.
     - floorplan check, engine placement congestion map
   * - B2
     - With a row channel, E7's pin edge had about 6 um before the notch's
       west edge.
     - serious
     - The upper row is placed with the lower one, and the box is solved
       with the channels, so that E7's pin edge has 8.96 um before the
       notch's west edge. The strip above the east engines is a logic
       region. The engines of a column first abutted, which left 5.18 um
       vertical channels that run T12 could not route, so a 10.8 um row
       channel now separates them.
     - floorplan check (every gap measured)
   * - B3
     - Four unload streams in a 12 um row channel needed about 600 tracks
       against 437.
     - serious
     - No row channel for the streams. The streams of each engine pair
       merge at their port groups, and channel C's read register is fed from
       channel B's. The row channel that R1 to R6 review carries at most the
       merged unload buses.
     - top global route overflow per channel (``make top-channels``), which
       still fails: see the top's placement record
   * - B4
     - The capacity left out the unload stall and the stop cycles.
     - serious
     - As O1, with 6.96 and 4.96 mean iterations for eight and six engines.
     - ``workload``
   * - B5
     - About 3,060 top flops need more than nine chains, and ``pclk`` flops
       need their own.
     - minor
     - 23 top chains, 22 on ``clk`` and one on ``pclk``, for the 5,643 flops
       of the pipelined top.
     - scan shift simulation (``make scan-sim-engine``, ``make scan-sim-top``)
   * - B6
     - An engine of 29,900 to 34,500 cells made seven the nearest total.
     - minor
     - As L4.
     - trial synthesis record

Row channel
-----------

The row channel between the lower and upper engines (doc/spec.rst, section
Floorplan) changed the plan after placement, and the plan was reviewed again
from the requirements and the changed sections alone. The review confirmed
the box (1.699 to 1), the channel widths (11.232 um vertical, 10.8 um row and
south) and, by count of the engine ports, about 456 wires in the lower half
of channels A and B against about 540 tracks after the router's reserve.
Run T17 measured 630 nets at 100 um in channel A, because the chains, the
configuration, resets and the registers' local wiring come on top.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With every channel register at the foot of its channel, an unload
       beat from the lower pair of A went about 505 um to the strip in one
       cycle, and the upper pair's went 210 um down first.
     - serious
     - The unload channel register stands at the head of its lower channel,
       in the row channel or the strip (flow/pipit_top/port_registers.tcl).
     - ``make top-channels`` and placement timing, T19
   * - R2
     - The strip between the east engines and the notch is 22.14 um against
       the 12 um channel limit. Under the notch the east columns have
       32.83 um of height beside the engine, so either the strip or the
       south channel exceeds 12 um in this outline. Abutting engines gave
       16.09 um.
     - serious
     - None in this outline. The strip holds the output queue, the merge and
       the output register, and is read as the collector's logic region, as
       in B2. The reading stands in signoff/pending until it is accepted.
     - floorplan check (strip 10 to 25 um), pending row
   * - R3
     - The notch's south edge is rounded to 82 rows, so the notch is 44.98%
       of the height.
     - minor
     - Open. Rounding down to 81 rows gives 45.04%. The floorplan check's
       tolerance is 2 points.
     - floorplan check
   * - R4
     - The notch's west edge lies inside channel B, so the upper part of B
       is 8.986 um wide and carries engine 5's ports and the output pins.
     - minor
     - The specification states it. 8.986 um holds about 432 tracks.
     - ``make top-channels``
   * - R5
     - Moving the engine's ``ul_`` pins to the north end of its pin edge
       cannot bring the upper engines' unload pins to the row channel, since
       engines facing east would need MX with MY, a rotation. It moves the
       upper pairs' unload buses into the upper channels instead.
     - minor
     - Not adopted. Two trials on the top with an edited engine LEF reduced
       T17's overflow of 160,274 to 78,218 and 98,703, so the change is
       weighed with the engine's next floorplan (runs/top_placement.rst).
     - top trials U1 and U2
   * - R6
     - The plan did not say where channel C lies.
     - minor
     - Channel C lies between the fourth and fifth columns, and engine 7 is
       placed R0 facing it.
     - floorplan check

Engine pin plan and top register placement
------------------------------------------

T28's cut counts (runs/top_route.rst) led to a change of the engine's pin
edge: the ``ul_`` group at the north end, the ``ld_`` group at the south
end, and the top's stage registers placed before global placement. The
change, the requirements and the specification's floorplan were reviewed by
working cases through them with T28's placed top and E21's routed engine,
before the engine was routed with the new pins. Rows P2 and P3 compare the
planned buses with the free tracks of T28's cut table, and P4 counts the
engine's tracks over the decision bank.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - With channel A's unload register in the strip, pair 1's unload
       register at the north end of upper A was 485 to 643 um from it, more
       than the 505 um that R1 rated serious.
     - serious
     - Channel A's unload register stands at the head of lower A in the row
       channel, 197 um from pair 1 and 24 um from pair 0.
     - placement T29b, ``make top-cuts``
   * - P2
     - The lower channels are relieved only in their middle. Pair 1's and
       pair 3's load buses (302 nets with configuration) pass the foot and
       the head of lower A and B under any pin order, with 494 and 462
       planned nets against 569 free tracks at 50 and 215 um.
     - serious
     - The lower pairs' unload registers and merge gates stand at their pins
       at the head, the read register at channel A's foot, the APB and
       configuration under engine 0. The counts are measured on each
       placement and the global route is judged before detailed routing.
     - ``make top-cuts``, global route T29c
   * - P3
     - Upper channel B (8.986 um) beside the ``out_`` pins carries pair 3's
       load bus, its unload bus and the ``out_`` wires, about 650 nets
       against 447 tracks at 250 um. The count is the same before the
       change.
     - serious
     - Open. Measured on each placement and global route.
     - ``make top-cuts``, global route T29c
   * - P4
     - The new ``ul_`` pins face the decision plane's west bank, which
       obstructs M1 to M4 and stands 2.59 um inside the core, so no cell can
       stand at the pins. The 148 nets must rise to M5 and M6 within 4.75 um
       of the edge (about 284 free M5 and 323 free M6 tracks over the bank).
     - minor
     - The engine was placed and routed globally with the new pins before
       the top used them.
     - global route E22 (0 overflow)
   * - P5
     - Moved up to follow the ``ld_`` group, the control group would have
       put ``clk`` 28.4 um lower, away from the top's trunk taps.
     - minor
     - The control group keeps its height (``clk`` at 90.8 um in E21 and
       E22).
     - engine abstract E22
   * - P6
     - With the core registers under engine 0, the top respin's new flag
       would run 450 to 580 um from the collector, and the spare groups
       placed for those registers would be 250 to 330 um away.
     - serious
     - The core events, counters, clear mask and outcome stand in the row
       channel beside the collector's outcome, the APB side and the
       configuration under engine 0. The registers are placed before the
       spare groups, which follow them.
     - ``make eco-rehearsal`` on the next routed top
   * - P7
     - The engine respin's sequencer site lies where the ``ul_`` bus now
       lands in the decision channel.
     - minor
     - The ECO rehearsal is run again on the routed engine.
     - ``make eco-rehearsal`` on E22
   * - P8
     - The specification said that the ``ld_`` and ``ul_`` pins lie at the
       south end of the pin edge, gave one place per pair for the stage
       registers, and R5 said the change was not adopted.
     - minor
     - The specification's floorplan and top pipeline sections give the new
       pin groups and the place of every stage register. R5 is superseded
       by this review.
     - this document

P6's placement was changed after T57. With the core events, counters and
status register in the row channel, the 36 status bits ran from there to
the APB under engine 0, across engine 2 and along the south channel at
channel A's foot, where they were 51 of the 522 nets across x 175 um
(runs/top_route.rst, section T58 and T59). From T58 the core registers
stand with the APB again, and only the collector's outcome flops and the
reset root stay in the row channel. This brings back what P6 found: the
respin's late flag runs about 500 um from the collector's outcome to its
core register, as the respin's ``limit`` bits already do in the other
direction, since the configuration's core copy stood under engine 0 in
both placements. The spare groups are placed after the registers and
follow them, so the second half of P6 still holds. The top respin must
repeat those wires with spare buffers along their path; this has not been
built or timed.

Upper row
---------

Row P3 stayed open, and T44's count at the notch's corner (runs/top_route.rst,
section The notch's corner) showed that the part of channel B above the
strip cannot carry its nets: 578 against 576 tracks, 447 after the supply
straps and the router's reserve. A change was proposed that moves engines 3
and 5 west by 2.592 um, since the upper row need not line up with the lower
one. The proposal, the requirements and the specification's floorplan were
reviewed by working the cuts of both upper channels at every pin group's
height on T44's tree stage, and by running the flow's scripts on copies of
T44's databases with the engines moved in memory. Nothing was built.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - U1
     - With upper A at 8.64 um, 490 nets cross its foot (y 231.3 um)
       against 454 tracks after straps and reserve, a ratio of 1.08 (0.86
       today). The proposal had judged upper A at y 243 um only, with
       track counts before straps and reserve.
     - serious
     - Judge every split at the foot of upper A as well as at the notch's
       corner.
     - ``make top-cuts`` with those cuts (U6), then the global route
   * - U2
     - The two upper channels share 20.196 um. No split on the 0.432 um
       grid fits both binding cuts (490 and 583 nets) under the full
       reserve: the best, a move of 2.160 um, leaves ratios of 1.03 and
       1.04, and the proposed 2.592 um leaves upper B three spare tracks.
     - serious
     - Move by 2.160 um (upper A 9.072 um, upper B 11.124 um) and set a
       10% M3 reserve over the upper channels, where the cells fill about
       23% of the rows, which gives 0.96 at both cuts.
     - global and detailed route of the changed floorplan
   * - U3
     - port_registers.tcl derives the channels from the x spans of both
       rows. With the engines moved it finds neither lower A nor upper B,
       and 750 port registers (303 of engine 2, 447 of engine 5) get no
       place.
     - serious
     - Derive the channels for each row and pick the row by height.
     - FLW-0940 in the place log
   * - U4
     - check_floorplan.tcl groups engines by x. It fails with columns of
       {2 1 1 1 1 1 1} and leaves lower A and upper B out of the 12 um
       rule.
     - serious
     - Group by row and column, measure each row's channels, and add a
       shifted-row case that passes and a wide-channel case that fails.
     - the floorplan check and its cases
   * - U5
     - pins.tcl centres the north chain pins of engines 1 and 3 on the
       lower row's channel A, so ten of them would stand over engine 3.
     - serious
     - Take both north heads from the upper row's engines and the notch.
     - the floorplan check, pins line
   * - U6
     - route_cuts.tcl stops: it expects three channels and one
       back-to-back boundary and finds three of each.
     - serious
     - Find columns and channels for each row and add cuts at each upper
       channel's foot and above the notch's corner.
     - ``make top-cuts``
   * - U7
     - check_channels.tcl keys channels by x, so parts of lower A, upper B
       and the row channel would count as other regions.
     - minor
     - Build the regions for each row.
     - ``make top-channels``
   * - U8
     - macros.tcl gives both engines of a column one x, and cts.tcl places
       the trunk's upper taps by hand at x 148.5 and 444 um.
     - minor
     - One x for each row, and the upper taps from the upper channels'
       centres.
     - the tree stage's engine pin arrivals (FLW-0953)
   * - U9
     - The specification gave upper B as 8.986 um. The notch starts at
       x 449.172 um, so it is 8.964 um. The proposal's 11.578 um and track
       counts of 555 and 742 were before straps and reserve.
     - minor
     - The specification is corrected. The run record gives the reviewed
       figures.
     - this document
   * - U10
     - Moved, engine 3 is crossed by 12 of the top's M7 supply pairs in
       place of 13, as engines 0, 1 and 7 already are.
     - minor
     - The static drop is run again on the changed floorplan.
     - the final report's drop analysis

The review did not place, route or time the change, nor run the drop, the
spare check or the ECO rehearsal on it. The demands are T44's nets and will
move with a new placement.

The change was built from T49 on with the 2.160 um move. U3 to U8 were
fixed as listed: the port registers, the floorplan check, the chain pins,
the cut count, the channel check and the trunk's upper taps take each row's
channels, and T49 held all 2,241 engine port registers (FLW-0940). The
regional M3 reserve of U2 could not be set, since OpenROAD's regional
adjustment gave the wrong capacities (runs/top_route.rst, T49 to T54), so
M3 keeps 15% everywhere in place of 25%. For U4 a case with upper B at
12.852 um is rejected, and the moved floorplan itself passes the check,
since the case loop holds only cases that must fail. The chain pins at
upper A's head now leave the M5 supply pairs free, which the review had not
foreseen: covering the whole head, they stopped the power grid (PDN-0179).
Upper B's corner went from 1,187 tracks over to 115 (T49), and upper A's
foot took 137, then 49 with the 15% reserve (T54). U10's drop run waits for
a routed top.

Upper row, second split
-----------------------

After T63 the last overflow of the top's global route lay beside upper A's
foot, where every wire to the pins of engines 1 and 3 enters. A change was
proposed in three parts: the upper row 1.728 um west of the lower one in
place of 2.160 um (upper A 9.504 um, upper B 10.692 um), the ``out_`` pins
on every M4 and every M6 track from the notch's corner up, and a buffer in
a horizontal channel for a net that leads from one vertical channel across
an engine to another. The change, the requirements and the specification's
floorplan were reviewed by counting nets and free tracks at every cut of
both upper channels on the databases of T63 (present flow), T64 (the first
two parts) and T65 (all three), with read-only scripts. Nothing was routed
in detail for the review.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With a pin on every track, the approach to 42 ``out_`` pins is
       blocked by the M4 via pads under the M5 supply pair at x 448.44 um
       or by the M6 supply pair at y 243.64 to 244.31 um, and no
       neighbouring track is free for a jog. About 24 pins would have no
       legal path.
     - serious
     - Every second M4 and every second M6 track, none under the M6 pair.
       The 147 pins span 8.7 um in place of 14 um.
     - detailed route, no ``out_`` pin without access
   * - R2
     - Upper B's binding cut is the notch's corner, which every output net
       crosses however the pins are spread: 583 nets against 595 tracks
       with the change (T64), 587 against 621 before.
     - serious
     - Kept, since T64 and T66 show no overflow in upper B. Taking the M5
       pair at x 448.44 um out of the last micron before the notch would
       add about 18 tracks there and needs a new drop run.
     - global and detailed route of T66
   * - R3
     - Upper A's foot goes from 481 nets on 507 tracks to 488 on 526; part
       of the gain is T64's new placement.
     - minor
     - None.
     - detailed route of T66
   * - R4
     - The buffer pass, run at global placement, buffered a gated clock
       (collector pair 4), whose net was still a signal net then.
     - serious
     - Nets that reach a clock pin or leave a clock gate are skipped.
     - FLW-0939 lists every bridged net
   * - R5
     - The pass acted on positions before legalization, and a cell that
       moved later left a detour.
     - minor
     - The pass runs once, on legal positions, in the detailed placement
       stage (flow/pipit_top/bridges.tcl), before the tree and its repairs.
     - FLW-0939 in the 3_5 log
   * - R6
     - The new net's name was not checked, and loads on both sides of a
       driver shared one buffer.
     - minor
     - Both names are checked, and each side gets its own buffer.
     - reading the script
   * - R7
     - Comments, the specification and a test case's comment still gave
       2.160, 9.072 and 11.124 um.
     - minor
     - Updated with the change.
     - reading the diff
   * - R8
     - route_cuts.tcl still used the router's old reserve and understated
       the supply by about 10%.
     - minor
     - It takes the present reserve.
     - ``make top-cuts``
   * - R9
     - No effect on the spare groups or the respins' sites was found; the
       worst row site was 19.8 um from a spare group against 20 um.
     - minor
     - None.
     - the spare check and the ECO rehearsal on the routed top

Engine pin margin and the notch's supply pair
---------------------------------------------

After T66p two changes were proposed for the places where the top's
detailed route stalled: an engine abstract that shows the engine's own
M4 to M6 shapes in its 2.16 um pin margin in place of one obstruction from
the pin edge (flow/pipit_engine/abstract.py), and the M5 supply pair beside
the notch's west edge cut over the output pins.
The change, the requirements and the specification were reviewed by reading
both engine revisions' routed databases, T66's tree stage and T66p's route
with read-only scripts. Nothing was routed, extracted or analysed for drop
for the review.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - The path walk leaves out the router's patches. One M4 patch in the
       margin reached 0.023 um past its obstruction, where a legal top wire
       would stand 0.017 um from the real metal.
     - serious
     - Patches are read as the respin's router script reads them, from a
       shared module (flow/common/wire_patches.py).
     - the flat DRC of the routed top
   * - M2
     - A second run on a rewritten abstract doubled the cut obstructions,
       and an unknown OBS statement was dropped silently.
     - minor
     - The script stops on an abstract that is already rewritten and on any
       OBS line other than LAYER or RECT.
     - seen to fail on a rewritten abstract
   * - M3
     - The margin of revision B equals revision A's (30,928 shapes), but
       the respin's view step wrote the flow's abstract, and nothing kept a
       later respin out of the margin.
     - serious
     - The respin's view step runs the script with the base's abstract and
       stops when the obstructions differ.
     - seen to fail on a placed engine against the routed base
   * - M4
     - The specification said that a top wire crosses an engine only on
       M7, which was already untrue of the north and back margins in T66p.
     - minor
     - The engine and top sections describe the margins.
     - reading the diff
   * - M5
     - The first version opened the south and north margins too, beside
       engine M6 wires of about 110 um that neither parasitics file couples
       to the top's wires.
     - serious
     - Only the pin margin is opened. The coupling of up to 2.16 um there is
       stated in the specification as not extracted.
     - reading the script
   * - M6
     - The cut leaves about 60 rails above the corner with one feed, up to
       6.05 um away (about 164 ohm of M1 and M2), and M6 stubs of 3.9 um
       beside the pins. No cell stood east of x 446.2 um in T66.
     - moderate
     - The cut was dropped: on T66's tree stage it left 166 violations at
       the notch's corner after twelve rounds where T66p had 110 (T67r).
     - detailed route of T67r
   * - M7
     - Engines back to back leave a 4.32 um strip open on every layer, in
       both abstracts, which no channel count includes.
     - minor
     - Stated in the specification. The engine has no shape there.
     - reading the abstract

Decision plane
--------------

The sustained workload found that unloads starved beside iterations with
many flips, and the decision plane of each bank was changed from one
256x128 single-port macro to six 64x64 one-read one-write macros
(section Memories of the specification). The change was reviewed from the
statement of work, the specification and the engine's RTL by reading and
by hand calculation. Nothing was simulated, placed or analysed for drop for
the review.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - With a flip in every column the decoder takes both accesses of every
       two cycles of a single-port decision plane, so an unload beside
       iterations got no beat. On that plane 150 codewords at 6.67 mean
       iterations took 223.9 input cycles each, with 1,445 idle output
       cycles.
     - serious
     - Six 1R1W macros a bank, three blocks of 64 words in a low and a high
       half, the read data from the block read last. The unloader reads in
       every cycle in which the decoder does not read that bank.
     - ``workload`` on the saturated set (150.0 cycles per codeword),
       ``stalls`` (at most 8 idle cycles an unload), ``make bench-six``
       (150.0 cycles at 4.77 mean iterations)
   * - D2
     - The statement of work plans ten 256x128 single-port and eight 64x64
       1R1W macros an engine, 18, and 144 in the cluster. The engine now
       holds eight and twenty, 28, and the cluster 224. At 2.0 and 0.8 mW a
       macro an engine's macro power rises from 26.4 to 32.0 mW, 44.8 mW in
       the cluster, and the decision planes' power density from 1.42 to 3.42
       uW/um2 on an unchanged area of 1,404.48 um2 each.
     - serious
     - None in the memory plan: a single-port plane cannot serve the
       required throughput (D1). The departure is listed as not met in the
       target table, and the floorplan check holds the engine to the new
       set.
     - floorplan check, the engine's drop in sign-off
   * - D3
     - The specification's budget table still gave 18 macros an engine and
       144 in the cluster beside 28 in its unit table.
     - moderate
     - The table gives 28 and 224.
     - reading the diff
   * - D4
     - The Memories section said that the decision plane is written only for
       a column with a flip, but every column of a syndrome pass writes its
       hard decision, so the write port is busy in all 150 columns of that
       pass.
     - minor
     - The section states both cases.
     - reading the column pipeline
   * - D5
     - The top's drop figures assume 99.59 mW an engine, taken before the
       change. The engine's sign-off now reads 169.1 mW with the saturated
       workload's activity and the new macros, so the top's drop is not yet
       known for this engine.
     - moderate
     - None yet. The top's sign-off takes its drop from the engines' new
       power.
     - the top's sign-off drop
   * - D6
     - The block select and the macros' outputs are assumed to hold between
       reads. Only the project's register file model does so, and the
       kit's Verilog model of the macro has other ports and drives X after
       an edge without a read.
     - minor
     - None needed: the decoder's stage-2 register and the unloader's FIFO
       take the data in the cycle after each read.
     - bench runs on the project's model, equivalence in sign-off

Checked and found sound by the same reading: the macro area (six 64x64 macros
take the 1,404.48 um2 of one 256x128), the address map (words 150 to 191
unused, no word read and written in one cycle, since a slot is released only
after the unloader's last read of it), the decoder's read and write parity,
the write mask tied to the block's write enable for whole-word writes, and
the read mux, which lies in stage 1 outside the syndrome loop.
