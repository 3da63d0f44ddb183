Own checks
==========

The project's own checks cover what the sign-off command does not. Each runs
from make and rejects its spoiled cases in tests/cases.

Four-state reset simulation
---------------------------

``make xcheck`` runs the top's RTL in Icarus Verilog with every register
starting unknown. Both resets are held for 40 ns with both clocks running and
released, then each is asserted alone for 40 ns. The bench reads every
register and an unlisted address over APB, polls STATUS until CORE_READY is
set, and writes THRESH, FLIPS and EVENTS. No control output (``rd_ready``,
``out_valid``, ``out_last``, ``pready``, ``pslverr``, ``scan_out``, and
``prdata`` while ``pready`` is high) was unknown in 3,057 ``clk`` samples and
378 ``pclk`` samples. The two spoiled copies fail it:

===================== ============================== =========================
case                  change                         first unknown
===================== ============================== =========================
xcheck_queue_reset    output queue's fill count      ``out_valid`` at 47.8 ns
                      without reset
xcheck_clear_reset    event clear request without    ``pready`` at 702 ns
                      reset
===================== ============================== =========================

Icarus 13 rejects a variable bit select into a two-dimensional packed array
(``remaining[v][16]`` in the histogram) and the kit memory model's specify
block, so the simulated copies use a shift and leave the specify block out.
The check is optimistic about unknowns in the usual way. With the
dispatcher's credit reset removed, ``rd_ready`` stayed low instead of
turning unknown, and only the bench's requirement that ``rd_ready`` rise
caught it.

Scan shift simulation
---------------------

``make scan-sim-engine`` and ``make scan-sim-top`` trace every chain of a
netlist written from the level's database from its ``scan_in`` port, shift
a pseudo-random pattern with ``scan_en`` high in Icarus on the kit's cell
models, and require each ``scan_out`` to return it after exactly the
chain's length, inverted where the chain has an odd number of SDFH stages.
The top is simulated with the engine's netlist from the same stage in each
of its eight engines.

``SCAN_STAGE`` picks the databases. CI builds only to placement and keeps
3_place. ``make own-checks-final`` sets 6_final, which the check accepts only
where the closing step's 6_eco.done is newer than the database, and also
runs ``make scan-sim-engine-b`` and ``make scan-sim-top-b`` on revision B's
final databases, the top's with B's engines. The final netlists carry what
placement does not: the clock and scan enable trees, hold buffers, the
closing step's delay cells at scan inputs and B's rewired spare flops.

========== ============ ============================================ ==================
level      placement    chains                                       spoiled case
========== ============ ============================================ ==================
engine     C2           20 of 279 flops and one of 269 (5,849)       rejected
top        T12          22 on clk of 260 or 261, one on pclk of 119, rejected
                        and 168 through the engines
========== ============ ============================================ ==================

C2 is the engine that ``make ci`` placed in a fresh clone at e500821.

The kit has Verilog models for RVT cells only, so the simulated netlist names
each LVT and SLVT cell by its RVT twin, which is exact in a simulation
without delays.

Spare cells
-----------

``make check-spares`` reads each level's placed database with its ``func``
constraints and the slow Liberty of its own configuration. Spares are the
instances named ``spare_<group>_*``. Their area is taken over that of every
other standard cell, taps and tie cells included, because the engine's core
was sized that way, and it must be at least 3%. Fill, decap cells and macros
are left out. Every logic cell (a standard cell that is not a spare, tap,
tie or fill cell) must lie within 20 um of a group, measured from the cell's
centre to the group's bounding box. Every clock of the level (``clk`` in the
engine, ``clk`` and ``pclk`` at the top) needs a spare flop whose ``CLK``
pin OpenSTA puts on that clock, whose ``SI`` is driven through buffers by
another flop or a ``scan_in`` port and whose ``SE`` by ``scan_en``, and whose
output reaches another scan input or a ``scan_out`` port. A spare flop that
misses any of these fails the check. The check prints a table of group
types, one for each mix of cells.

==================== ================ ============ ============ ==========
database             spare area       farthest     spare flops  result
                                      cell
==================== ================ ============ ============ ==========
engine E10, placed   none             no group     none         failed
engine E11, placed   225.4 um2, 3.97% 17.12 um     166 on clk   passed
engine E11, tree     225.4 um2, 3.57% 17.12 um     166 on clk   passed
top T12, placed      none             no group     none         failed
top T13, placed      none             no group     none         failed
engine E14, placed   219.4 um2, 3.87% 17.41 um     160 on clk   passed
top T17, placed      186.3 um2, 4.54% 33.97 um     138 clk,     failed
                                                   4 pclk
top T22, placed      246.7 um2, 5.89% 18.26 um     184 clk,     passed
                                                   4 pclk
==================== ================ ============ ============ ==========

E11 is the first engine placed with ``flow/common/spares.tcl``. It has 87
groups, 83 of 19 cells with two SDFHx1 (2.62 um2 each) and four of 17 cells
without flops. The farthest cell is ``_34659_`` at (2.65, 95.98) um on the
west edge. After the tree the other cells grow from 5,672.9 to 6,318.4 um2,
and the share falls to 3.57%. Because the top fails, ``make check-spares``
stops before its spoiled cases, and ``make check-spares-cases`` ran them on
the placed E11 database:

======================= ================================= ==========================
case                    change                            rejected with
======================= ================================= ==========================
spares_removed_half     every second group removed        area 2.01%, a cell
                                                          52.56 um from a group
spares_moved_corner     every group moved to the core's   a cell 232.64 um from a
                        southwest corner                  group
spares_unhooked_clock   each spare flop's CLK on an       no stitched spare flop
                        undriven net                      on clk
spares_tied_scan_input  each spare flop's SI tied low     scan input from a tie
======================= ================================= ==========================

T17 was the first top placed with spares. Its insertion had stopped with a
row site in channel A 34.9 um from any group, and the check failed it on
1,486 cells beyond 20 um. T22, with the insertion mended, passes, and its
four ``pclk`` spare flops beside the APB registers were found on ``pclk``.
``make check-spares-cases`` rejected all four of its cases afterwards.

The floorplan check's starting utilization is taken from the floorplan
database, which is written before the spares go in at the first global
placement, so it reads the engine at 44.9% where the placed cells with
spares give about 46.6%. Both lie within 46 +- 2 points, but the check does
not see the spares' share.

Global route by channel
-----------------------

``make top-channels`` sums the overflow of the top's global-route
congestion report (``make top-congestion``) over the regions of the placed
top. The regions come from the engines and the notch blockage in the
database: the area over the engines, the notch, the south channel, the
collector strip between the east engines and the notch, each vertical
channel (named by the engines either side) and the row channel where the
engines of a column do not abut. A gcell belongs to the first region that
holds its centre, in that order. The check fails when a region overflows,
when the router's final table in the log does not total zero, or when the
report or log is missing, older than the database or has a line it cannot
parse. A report that overflows beside a log that totals zero is taken as
left from an earlier route.

GRT writes the report only when some gcell overflows, so a missing report
passes when the log's final table totals zero. Each direction's report holds at most 10,000
gcells, the default marker limit of the category, drawn at random. On a
congested top the region figures are therefore a sample, and the log's
total is the full figure.

======================= ================ ================ ================ ==========
region                  T12 overflow     T13 overflow     T15 overflow     direction
                        (gcells)         (gcells)         (gcells)
======================= ================ ================ ================ ==========
over the engines        16,501 (8,771)   11,968 (9,677)   15,564 (9,053)   horizontal
over the engines        20,750 (9,389)   14,786 (8,790)   17,915 (8,831)   vertical
notch                   852 (431)        308 (182)        486 (255)        both
south channel           3,434 (887)      225 (156)        2,847 (810)      horizontal
collector strip         19 (8)           0                3 (1)            both
channel A, 0 1 and 2 3  1,059 (245)      2,030 (581)      2,208 (519)      both
channel B, 4 5 and 6    1,376 (235)      2,284 (614)      2,149 (531)      both
channel C, 6 and 7      69 (34)          0                0                both
row channel             none in T12      0                0                both
log's final total       654,296          327,022          604,276
======================= ================ ================ ================ ==========

All three fail. They are the copies kept in the build cache (T15's under
``top_run_T14`` beside ``T15_3_place.odb``), because the top's own results
folder was being rebuilt. ``make top-channels-cases`` first runs a control, the
T12 log with its final table set to zero and no report, which passed. The
spoiled copies of the T12 inputs were rejected:

======================== ======================================= =============================
case                     change                                  rejected with
======================== ======================================= =============================
channels_truncated_log   log cut after the fourth rip-up round   no final congestion table
channels_stray_line      clean log, report of one unknown line   unparsed line 1
channels_missing_report  congested log without its report        report missing
channels_cut_record      report without its last line            report ends inside a record
channels_stale_report    clean log beside the congested report   report left from an earlier
                                                                 route
======================== ======================================= =============================

Flat timing
-----------

``make flat-timing`` times the top and its eight engines flat in ``sta``.
It reads the engine's final netlist, which defines ``pipit_engine`` once, and
the top's, links ``pipit_top``, reads the top's SPEF and the engine's SPEF
once for each copy with ``read_spef -path``, and then the top's constraints
of one mode. Each of the four runs (``func`` and ``shift`` at the slow and
fast corners) is a session of its own, because with several corners loaded
a generated clock's latency mixes them. The slow corner reads the platform's
WC NLDM lists and the fast corner the BC lists, both with the two memory
views, as the engine's configuration expands them. A run fails on a missing
netlist, constraint file or Liberty, a leaf without a Liberty cell or an
engine left as a black box, a missing or unreadable SPEF, more than 10
drivers without parasitics, or negative setup or hold slack. It prints the
worst endpoint slack of the top's own logic and of each engine.

ORFS writes ``6_final.v`` and, because the platform has extraction rules,
``6_final.spef`` at its finish stage. Neither level has been routed yet, so
``make flat-timing`` fails at once on the missing netlists. To test the
rest, both placed databases were written as netlists without their
physical-only cells (E10's engine and the top T13), and the target was run
on them with ideal clocks (``FLAT_TOP_NETLIST``, ``FLAT_ENGINE_NETLIST``,
``FLAT_STAGE=3_place`` and ``FLAT_PROPAGATED=0``). Every run failed on the
missing SPEFs and the 330,847 drivers without parasitics.

======== ======= ============ ============ ============ ============
mode     corner  leaf cells   setup worst  hold worst   hold worst
                              ps           ps           in engines ps
======== ======= ============ ============ ============ ============
func     slow    316,145      253.9        8.2          32.5
func     fast    316,145      411.0        -10.9        -10.9
shift    slow    316,145      1,094.4      -14.0        4.4
shift    fast    316,145      1,170.8      -12.0        -10.9
======== ======= ============ ============ ============ ============

The four runs took 3 minutes 25 seconds on two threads. These figures have
neither a clock tree nor hold repair and show only that the flat design
links and times. The fast corner's hold misses inside the engines are at
the syndrome memories' ``raddr_in`` pins, which need 60 ps. A SPEF of one
net read with ``-path`` for each engine annotated exactly eight drivers, so
the paths match the copies. ``make flat-timing-cases`` ran the spoiled
inputs on the same placed netlists at the slow corner in ``func``:

================================ ===================================== ==========================
case                             change                                rejected with
================================ ===================================== ==========================
flat_timing_engine_alone_no_spef the engine timed alone, no SPEF       no ENGINE_SPEF for
                                                                       pipit_engine
flat_timing_lost_engine_module   engine module renamed                 8 engines are black boxes
flat_timing_broken_spef          engine SPEF cut inside its first net  not read for
                                                                       gen_engine[0].u_engine
flat_timing_missing_netlist      no top netlist                        netlist missing
flat_timing_short_period         ``clk`` at 300 ps                     setup worst slack -696.1
================================ ===================================== ==========================

The slow and fast runs read the same SPEF, because ORFS extracts a single
corner. Once the engine is routed, a run with ``FLAT_DESIGN=pipit_engine``
gives the engine's hold alone, to compare with the flat figure, which can be
some picoseconds worse.

Routed levels, E21 and T28
--------------------------

``make own-checks-final`` ran every own check on E21's and T28's routed
databases (6_final) after the second sign-off run of T28. The top's
congestion report of its placed database, which the channel check reads,
had not been written in that build, so ``make top-congestion`` was run and
the channel check again. Results:

=================== ============================================================== ==========
check               result                                                          verdict
=================== ============================================================== ==========
xcheck              no X on a control output; both spoiled copies rejected          pass
scan-sim-engine     21 chains, all 6,009 scan flops; the cut chain rejected         pass
scan-sim-top        191 chains (23 of the top, 168 through the engines); the cut    pass
                    chain rejected
check-floorplan     both levels: SLVT 8.2% and 4.3%, channels at most 11.232 um,     pass
                    pins and orientations as planned
check-spares        engine: 3.32% of the cell area, every cell within 17.35 um,      engine pass,
                    160 flops stitched; top: 4.51%, every cell within 18.70 um,     top fail
                    but 120 of 186 spare flops count as unstitched
flat-timing         see below                                                       fail
eco-rehearsal       engine: both sites covered; top: the collector site has six     engine pass,
                    INVx2 within 20 um against eight                                top fail
=================== ============================================================== ==========

The top's spare flops are clocked right: all 182 on ``clk`` and 4 on
``pclk`` trace to their ports through the tree. Their scan enables do not,
within the check's depth of 64 buffers: the repair that buffers the top's
``scan_en`` net after the tree (flow/pipit_top/cts.tcl) built it as a chain,
92 buffers deep from the port to ``spare_86_sdfhx1_1/SE``. The chain is a
fault of the build that the next one must mend with a tree; the check's
depth stays.

The ECO rehearsal's collector site on the routed top is centred at
(333.9, 222.2) um, with its cells up to 37.1 um from the centre; T23's
placed top had ten INVx2 near it, T28 has six.

Flat timing on the routed levels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Its first run on the routed netlists failed on annotation, with 15,528
drivers without parasitics. All of them drive no load: spare cells'
outputs, the trees' dummy loads and tie cells (1,711 in each engine). The
check now counts only drivers with a load, and says how many it left out.
It also counted the port budgets from the ideal clock edge, since the
constraints find the mean clock arrival only once they are told the tree is
built; a run by hand of the engine alone (``FLAT_DESIGN=pipit_engine``)
read hold -342.4 ps on ``scan_in[14]`` that way, and -62.1 ps setup and
+4.7 ps hold with the budgets counted as sign-off counts them (sign-off:
-76.6 and -7.9 ps). scripts/flat_timing.tcl now sets ``::clock_tree_built``
before it reads the constraints when the clocks are propagated. The five
spoiled cases were run again with the changed script on the routed
netlists and all were rejected, and a sixth, tests/cases/flat_timing_unannotated_loads
(the engine's SPEF cut after its first net), was rejected with ``FAIL spef:
368284 drivers with loads but without parasitics, more than 10``. The four
flat runs below were made before the script's last change, which only
replaced a count comparison that the sixth case tripped (385,164 listed
lines for 381,184 reported drivers) with a check that the listing is there;
they read 0 drivers with loads and without parasitics.

The flat runs of the top with its eight engines (395,688 leaf cells), each
with its own SPEF:

======== ======= ============ ============ =================================
mode     corner  setup ps     hold ps      hold inside engines 5 and 7
======== ======= ============ ============ =================================
func     slow    -453.8       -148.4       -138.6, -14.1
func     fast    -69.8        -174.1       -159.1, -29.7
shift    slow    +956.5       -178.0       -178.0, -37.7
======== ======= ============ ============ =================================

The top's own setup equals sign-off's (-453.8 ps). What sign-off does not
see is inside the engines: engines 5 and 7, whose pins the tree stage
clocked 100 and 66 ps past its target (runs/top_route.rst), miss hold at
endpoints inside them by up to 178 ps. The other six range from -3.3 ps
(engine 6, fast corner) to +42.3 ps. Which paths these are was not read
yet.

The channel check read T28's placed database and its congestion report
(``make top-congestion`` on 4 threads, 3_congestion.log): 94,563 tracks
over in all, 9,696 horizontal and 9,741 vertical over the engines, 1,239
vertical in channel A, 2,011 in channel B, 1,638 in the south channel, 421
and 283 in the notch and 2 in the collector strip. The flow's own global
route after the tree left 69,773 (runs/top_route.rst).

Routed top, T69
---------------

The own checks on T69's routed database (6_final, before the closing
step), each with its spoiled cases:

================ ========================================================== ==========================
check            result                                                     command
================ ========================================================== ==========================
channels         passes on the flow's global route after the tree: no       ``make top-channels``
                 overflow in any region; all five spoiled cases rejected
scan shift       all 191 chains of the top with its engines shift, 6,046    ``make scan-sim-top``
                 of 6,046 top scan flops (T69's placed netlist); the broken
                 chain case rejected
spares           4.82% of the cell area, every cell within 18.97 um, 182    ``make check-spares
                 spare flops on clk and 4 on pclk clocked and stitched      SPARES_STAGE=6_final``
ECO rehearsal    passes at its three sites                                  ``make eco-rehearsal-top``
flat timing      fails, see below                                           ``make flat-timing``
================ ========================================================== ==========================

The channel check now reads the flow's own global route after the tree
(5_1_grt.log, and congestion.rpt where the router writes one). The route
of the placed database that it read before (``make top-congestion``) gives
M7 over the engines no capacity, since it leaves M8 out of the range (see
the top's global route hook): on T69's placed database it reports 779
tracks over the engines and 1,234 in all, where the flow's route after the
tree has none. That congested route still serves as the input of the
spoiled cases.

Flat timing on T69, each mode and corner with its own SPEF:

======== ======= ============ ============ =======================================
mode     corner  setup ps     hold ps      hold inside the engines, worst
======== ======= ============ ============ =======================================
func     slow    -129.0       -75.7        +18.3 (all eight)
func     fast    +50.8        -155.4       -2.4 (engine 1), -0.7 (engine 3)
shift    slow    +798.9       -302.9       +3.7 (engine 5)
shift    fast    +966.9       -239.1       -18.4 (engine 1), -17.7 (engine 5)
======== ======= ============ ============ =======================================

The worst hold inside an engine in the functional mode is -2.4 ps, against
T68's -40.8 ps at the fast corner inside engines 1, 3 and 5. The top's own misses are the
register tree's skew and the scan inputs' first flops (runs/signoff.rst,
Top, T69).

Routed top, T70b
----------------

The own checks on T70b's routed database (6_final, before the closing
step), each with its spoiled cases:

================ ========================================================== ==========================
check            result                                                     command
================ ========================================================== ==========================
channels         passes on the flow's global route after the tree (no       ``make top-channels``
                 overflow, no report written); all five spoiled cases and
                 the clean control as expected
scan shift       all 191 chains of the top with its engines shift, 6,048    ``make scan-sim-top``
                 of 6,048 top scan flops; the broken chain case rejected
spares           4.66% of the cell area, every cell within 17.94 um, 184    ``make check-spares
                 spare flops on clk and 4 on pclk clocked and stitched;     SPARES_STAGE=6_final``
                 the four spoiled cases rejected
ECO rehearsal    passes at its three sites                                  ``make eco-rehearsal-top``
flat timing      fails, see below                                           ``make flat-timing``
================ ========================================================== ==========================

Flat timing on T70b, each mode and corner with its own SPEF:

======== ======= ============ ============ =======================================
mode     corner  setup ps     hold ps      hold inside the engines, worst
======== ======= ============ ============ =======================================
func     slow    -73.3        -17.5        +18.3 (all eight)
func     fast    +42.3        -26.6        -15.0 (engine 5), -5.3 (engine 7)
shift    slow    +768.3       -48.0        +19.8 (engine 5)
shift    fast    +941.9       -33.7        -22.6 (engine 5), -5.5 (engine 3)
======== ======= ============ ============ =======================================

Against T69 (-129.0 ps of setup, -155.4 ps of hold at the fast corner and
-302.9 ps in shift) the top's own misses are small, and the worst now lie
inside engines 5 and 7 at the fast corner, which E24's own run passes with
+10.0 ps of hold. Those paths were not traced. The engine pins are
balanced against the register trunk at the slow corner with one or two HB
delay cells each, whose delay falls further from SS to FF than the trunk's
(runs/top_clock.rst, T70), which is the likely cause.

Top abstract
------------

The flow's abstract step (``write_abstract_lef -bloat_occupied_layers``)
covers every occupied layer with one rectangle over the whole die, the notch
included, so a parent could neither place the buffer manager in the notch
nor reach the output pins, which end on the notch's west edge. The pins
themselves were right: in the floorplanned and placed tops every ``out_``
pin spans x = 448.972 to 449.172 um. flow/pipit_top/abstract.py now cuts
each obstruction to the L and writes the L on the ``OVERLAP`` layer, last in
``OBS``. It is a script rather than a writer of its own, because the flow's
step already writes the pins, supply pins and header as the other views
expect, and only ``OBS`` is wrong. It reads the notch from the database's
placement blockage and stops on a pin inside the notch, an ``out_`` pin off
its edge and a LEF that already has a footprint.

scripts/check_abstract.py holds a LEF to the database: ``SIZE`` is the die,
no obstruction on any layer overlaps the notch, the ``OVERLAP`` shapes are
exactly the die less the notch and come last, no pin enters the notch, and
every ``out_`` pin of the database ends on the notch's west edge. It runs in
``make top-views`` after the writer. scripts/parent_route.tcl builds a
parent of the block's size with rows in the notch and a stand-in buffer
manager 10 um east of the notch's edge, whose pins on every fourth M4 track
are centred on the notch's height, joins each of its pins to an ``out_``
pin, checks the placement, and routes on M2 to M7. It fails unless every
net is routed with no overflow and no violations and no wire reaches the
block west of its pins.

The top was floorplanned and placed on this machine from the placed
engine's views (``ENGINE_VIEW_SOURCE=3_place``) and abstracted from each
stage (``make top-views TOP_VIEW_SOURCE=2_floorplan`` and ``3_place``). On
the placed top:

================================ ================================ ===============================
                                 flow's abstract                  rewritten abstract
================================ ================================ ===============================
check                            fails: notch covered on 15       passes
                                 layers, no footprint
KLayout outline                  rectangle                        L
parent, global route overflow    46,088                           0
parent, detailed route           stops, no access point for       147 of 147 nets, 0 violations,
                                 ``out_data[0]`` (DRT-0073)       14,669 um, 402 vias
================================ ================================ ===============================

The flow's abstract was routed with the notch given by hand, since it has no
footprint. The placement check passed in both parents with the stand-in
over the block's bounding box. The floorplanned top's rewritten abstract
passed the check and routed the same 147 nets with no overflow and no
violations.

The first parent route of the rewritten abstract counted 188 overflow and
no violations, on the floorplanned and on the placed top alike. In
OpenROAD's source the global router takes a macro pin's side from the
nearest edge of the bounding box, the north edge for the ``out_`` pins, and
adds access resources only on that side. With the block at the parent's
origin the gcell edges fell at x = 448.59 and 449.16 um, 0.012 um short of
the notch's edge, so every pin lay in a gcell wholly inside the L, and the
overflow lay in the gcells from 447.45 to 449.73 um. Moving the block east
in the parent (floorplanned top):

============== ======================== ========== ==========
offset, um     notch's edge in its      overflow   violations
               gcell, um
============== ======================== ========== ==========
0              0.012                    188        0
0.048          0.060                    182        0
0.096          0.108                    0          0
0.144 to 0.528 0.156 to 0.540           0          0
============== ======================== ========== ==========

The route is clean once the notch's edge lies at least 0.1 um, half a pin's
length, into its gcell, so that the gcell that holds each pin's middle
reaches into the notch. ``make parent-route-top`` places
the block 0.432 um east of the origin, and the integration notes give the
rule to the parent.

``make check-abstract-cases`` repeats the writer, the check, the KLayout
outline and the parent route on a small top with the notch
(tests/cases/abstract_flow): the rewritten abstract passes with its four
nets routed, no overflow and no violations, while the flow's abstract is
rejected by the check (notch covered on 11 layers, no footprint), by
KLayout (rectangle) and by the parent route (overflow 32, DRT-0073), and the
rewritten abstract with one pin moved 0.1 um west is rejected by the check.

On a probe block of 20 by 10 um with the same notch, OpenROAD's
``detailed_placement`` moved standard cells of the parent out of the
bounding box with the kit's technology LEF and legalized them in the notch
once ``OVERLAP`` was defined, and ``check_placement`` then reported a
padding failure on the block (DPL-0011). ``cut_rows`` removed every row
under the bounding box, the notch's included, with either technology LEF.

Not run: a routed top, so the hand-off LEF from ``6_final`` is untried, and
the block's own wires near the output pins, which the L's obstruction
covers, were not seen. The parent used OpenROAD alone, with the block R0 and
a stand-in block in the notch. A mirrored block and any other router were
not tried.

Hand-off SDC and scan netlists on a trial build
-----------------------------------------------

Nothing was routed on the machine of this run, so the hand-off SDC check
and the scan shift on later netlists were tried on a build of the work
tree: the engine placed (``make engine-place``, 4 threads) and through its
tree (``make engine-cts``, 3 threads: 634 clock buffers and 3,979 hold
buffers), and the top placed on the placed engine's views (``make
engine-views top-place ENGINE_VIEW_SOURCE=3_place``). These databases have
no SPEF, so the trials time them without parasitics
(``HANDOFF_STAGE=4_cts`` and ``3_place``).

The written files load alone and give back the original constraints and
every figure of the check at the slow, typical and fast corners:

============================== ======= ============================================= ========== ======
database                       mode    port budgets count from                       figures    result
============================== ======= ============================================= ========== ======
engine, 4_cts                  func    ``u_pipeline.rotated_low2[20]$_DFF_P_/CLK``   91 of 91   pass
engine, 4_cts                  shift   ``spare_10_sdfhx1_0/CLK``                     92 of 92   pass
top, 3_place                   func    ``u_collector.u_merge.q[0]$_DFF_P_/CLK``,     111 of 111 pass
                                       ``u_apb_regs.u_limit.q[0]$_DFF_P_/CLK``
top, 3_place                   shift   ``spare_0_sdfhx1_0/CLK``,                     111 of 111 pass
                                       ``spare_apb0_sdfhx1_0/CLK``
top, 3_place, with B's bounds  func    as without them                               111 of 111 pass
top, 3_place, with B's bounds  shift   as without them                               111 of 111 pass
============================== ======= ============================================= ========== ======

The engine's functional file is 1,517 lines, since the tool writes each
port's delays and load on lines of their own. The engine's tree read setup
+139.7 ps and hold -64.3 ps at the slow corner with both files. Loaded by
hand in OpenSTA's own ``sta``, with the slow Liberty and the netlist written
from the same database and nothing else, the written functional file gives
the same setup and hold to the hundredth of a ps, and check_setup reports
nothing. B's bounds
were tried with a crossing file written as the top's respin writes it, for
the two spare flops that B's sign-off configuration names
(``spare_apb1_sdfhx1_1``, ``spare_events1_sdfhx1_1``). A first top trial on
two threads read the worst pclk to clk setup slack as 1139.97 ps with the
original constraints and 1423.06 ps with the written file, from the same
constraints; the same query in four later sessions read 1423.06 ps. The
writer and the check now time on one thread.

Spoiled inputs:

========================= ===================================================================== ========
input                     first lines of the check                                              result
========================= ===================================================================== ========
``handoff_sdc_copied``    ``FAIL load: pipit_engine.func.sdc does not load alone: Error:        rejected
                          pipit_engine.func.sdc, 6 the file runs source
                          constraints/pipit_common.tcl``
``handoff_sdc_no_derate`` ``FAIL constraints: 14 lines of the original's are missing``,         rejected
                          ``FAIL figure setup slow worst: 139.67 with the original, 174.03
                          with the hand-off file``
top without B's bounds    ``FAIL constraints: 2 lines of the original's are missing``,          rejected
                          ``FAIL figure setup slow pclk to pclk: 1153.08 with the original,
                          5248.56 with the hand-off file``
========================= ===================================================================== ========

The first is the engine's own functional constraints as the hand-off
copied them, the second the written file without its derates (both in
tests/cases), and the third the top's trial file without the two
``set_max_delay`` lines on the spare flops, run by hand.

The scan shift on the same build:

=============================== ============================================= ==================
netlist                         result                                        broken chain case
=============================== ============================================= ==================
engine, 3_place                 21 chains, 6,009 of 6,009 scan flops shift    rejected
engine, 4_cts                   21 chains, 6,009 of 6,009 scan flops shift    rejected
top, 3_place, engines 3_place   191 chains, 6,048 of 6,048 top scan flops     rejected
                                shift (18 minutes)
=============================== ============================================= ==================

The engine's 4_cts netlist has the clock tree and 3,976 HB4xp67 hold
buffers, 2,020 of them in strings that end at a flop's scan input, and
shifts like the placed one.

The paths of ``SCAN_STAGE=6_final``, ``make scan-sim-engine-b`` and
``make scan-sim-top-b`` were tried with stand-ins linked in place of the
final databases: the engine's 4_cts for the engines, and the placed top
for B's top. The engine shifts all 21 chains and the top all 191, with the
engine's 4_cts netlist in each of its engines, and both cut chains are
rejected. Without the closing step's 6_eco.done, or with it older than the
database, ``SCAN_STAGE=6_final`` stops with ``has no closing step after
it``. The links were removed afterwards.

Not run: the hand-off SDC and the scan shift on any routed database, with
its SPEF, its closing step's delay cells and revision B's rewired spares,
and ``make signoff`` itself, whose new steps were only read by ``make -n``
(on this machine they stop at the missing routed bases).

Final netlists and views, E27 and T75
-------------------------------------

On E27's final database, ``make handoff-engine`` (4 threads) wrote both
modes' SDC and loaded each alone in a fresh session with the final
extraction: the functional file gave 91 of 91 figures as the original
constraints (port budgets from ``u_pipeline.decision4[34]$_DFF_P_/CLK``),
the shift file 92 of 92 (from ``spare_18_sdfhx1_0/CLK``). The spoiled
copies failed as they must:

.. code-block:: text

   FAIL load: pipit_engine.func.sdc does not load alone: Error: pipit_engine.func.sdc, 6 the file runs source constraints/pipit_common.tcl
   FAIL figure setup slow worst: 22.79 with the original, 93.55 with the hand-off file

The hand-off folder holds the engine's 11 views. ``make scan-sim-engine
SCAN_STAGE=6_final`` shifted all 6,021 scan flops of E27's final netlist on
21 chains, after its closing step, and the cut chain was rejected.

On T75's final report, before any closing step, ``make top-views`` wrote
the top's three timing views and its abstract, which the abstract check
passes, and ``make parent-route-top`` routed a parent with the stand-in in
the notch to the routed top's output pins:

.. code-block:: text

   [INFO FLW-0964] 734 rows in the notch, placement check passed.
   parent route: 147 of 147 nets routed, overflow 0, 0 violations, 0 nets reach the block west of its pins
   abstract_outline.py: pipit_top reads as an L

``make scan-sim-top SCAN_STAGE=6_final`` on T75's final report (run with
``SCAN_CLOSED=`` empty, since the top's closing step did not end) first
failed 6 of its 191 chains, the top's chains 3, 5, 6, 7, 10 and 11:

.. code-block:: text

   chain 3: 107 of 180 bits differ after 270 cycles
   scan sim failed: 6 of 191 chains

The kit's cell models have no delays. In a chain whose flops hang on
clock branches of different buffer depth, the later flop took its
neighbour's new value in the same time step. With 50 ps on every flop's
output in the simulated copy of the sequential models, tried by hand on the
same netlist, all 191 chains shifted, so the check now simulates that copy
(scripts/scan_sim_run.sh). Run again so, the engine's final netlist shifts
all 21 chains, the top's all 191, the engines' chains among them,
and the cut-chain case of each level is still rejected.

Static drop with the engines' current spread
---------------------------------------------

Sign-off's drop analysis puts each hardened engine's whole current into one
node at the middle of the engine's supply pin, so its reading at the top
follows the grid round that one point and not the engine's V6 via arrays
that carry the current in (about 490 a net an engine on T75) (the drop probe on T75 in
runs/top_route.rst). The pending row ``pipit_top:ir`` therefore carries a
reason that starts with ``tool:``, and ``make ir-spread-top``
(scripts/ir_spread.tcl) stands in for the check at the top.

The script loads the routed top, puts a load cell of its own on M6 under
each V6 array that lands on an engine's VDD or VSS pin, and shares the
engine's power from its own sign-off run equally among that engine's loads.
The top's own cells share the top's own power (its sign-off total less the
engines') by cell area. The sources are the top's M9 supply pins. The
worst drop of each net, at a load or a cell, plus the engine's own drop
from its sign-off run, must stay under the locked limit ``ir_drop_pct``.
It runs in two sessions, since the timer does not know cells made in its
own: one writes the loads into a copy of the database, the next solves.

``make ir-spread-cases`` runs it on the same top with nine in ten of engine
1's V6 arrays removed (``IR_CASE=cut_vias``), which it must reject. On T75's
final report, with E27's 169.1 mW an engine and 0.947% of own drop, 7,892
loads and the top's 38,335 cells at 21.23 mW:

.. code-block:: text

   ok drop/VDD: top 0.487 % (3.41 mV at PHY_EDGE_ROW_1076_2_Right_225 (151.4160, 291.0600)) + engine 0.947 % = 1.434 % (at most 1.5)
   ok drop/VSS: top 0.363 % (2.54 mV at PHY_EDGE_ROW_727_5_Left_3920 (595.5120, 196.8300)) + engine 0.947 % = 1.310 % (at most 1.5)

and with ``IR_CASE=cut_vias`` (858 arrays removed over engine 1):

.. code-block:: text

   FAIL drop/VDD: top 30.310 % (212.17 mV at ir_load_VDD_1_543 (131.3360, 239.5770)) + engine 0.947 % = 31.257 % (at most 1.5)
   FAIL drop/VSS: top 33.339 % (233.37 mV at ir_load_VSS_1_4895 (11.8000, 239.1930)) + engine 0.947 % = 34.286 % (at most 1.5)

On T75 the worst top reading of both nets was at a top cell, not at an
engine's load. On T76's final report (``make ir-spread-top
IR_TOP_DB=...``, with T76's sign-off run for the top's own power), the
same:

.. code-block:: text

   ir_spread: 8 engines at 169.15 mW over 7892 loads, the top's 39842 cells at 21.73 mW
   ok drop/VDD: top 0.492 % (3.45 mV at PHY_EDGE_ROW_1076_2_Right_225 (151.4160, 291.0600)) + engine 0.947 % = 1.439 % (at most 1.5)
   ok drop/VSS: top 0.367 % (2.57 mV at FILLER_192_11029 (595.6200, 52.1100)) + engine 0.947 % = 1.313 % (at most 1.5)

The check is simpler than sign-off's in two ways that are known: each
engine's current is spread evenly over its arrays, not by where the
engine's cells draw it, and the engine's own worst drop, wherever it falls
inside the engine, is added to the top's worst reading, wherever that
falls. The first may read low where an engine draws unevenly; the second
reads high.
