# Pipit-LDPC

Pipit-LDPC is the LDPC decoder cluster of an SSD controller's read path,
implemented in ASAP7 at 800 MHz. It decodes quasi-cyclic codewords of 19,200
bits (128-bit circulants, 20 block rows by 150 block columns) with a tabu
bit-flipping algorithm. The cluster top `pipit_top` takes codewords on a
256-bit valid/ready stream, dispatches each to one of eight hardened engines
`pipit_engine`, and returns the corrected 16,640 data bits with tag and status
on a 128-bit stream. A 32-bit APB3 port sets the decoding parameters.

![placed top](doc/images/pipit_top_place.png)

The placed top of run T23 (`make top-place top-congestion top-image`): eight
engines in five columns with a row channel between the lower and upper rows,
the notch in pink, the top's own cells in the south, row and vertical
channels and the collector's slices in the strip, and the global route's
overflow in magenta.

![placed engine](doc/images/pipit_engine_place.png)

The placed engine of run E26j on the current RTL (`make engine-place
engine-image`): the stamp pairs and, at the east end, the decision plane's
twelve register files along the north edge, the channel planes along the
south edge, the syndrome macros in the west strip with the throat's soft
blockage in pink, and the pins on the west edge. Its global route after the
tree has no overflow.

![routed engine](doc/images/pipit_engine_route.png)

The routed engine of run E27 after its closing step, from the flow's final
report (`make engine-eco`): the decision plane's and stamp pairs' wires
along the north edge, the channel planes' along the south edge and the pins
on the west edge.

![top after its global route](doc/images/pipit_top_global_route.png)

The top of run T70b after its global route on E24's views
(`make top-grt top-grt-image`): the power straps over the eight engines,
every 10.8 um on M8 and M9, the upper row 1.728 um west of the lower one and
the notch at the north-east. The route has no overflow, which would show in
magenta.

![routed top](doc/images/pipit_top_route.png)

The routed top of run T70b, from the flow's final report (`make top-final`):
the top's wires in the south channel, the row channel, the strip and the
vertical channels, its M7 wires over the lower engines, and the detailed
router's last five markers in white at three places, the notch's west edge
and the core edges of engines 4 and 5 (runs/top_route.rst, T70).

## Status

Neither level is signed off. The engine on the current RTL is routed,
closed and open on clock port skew alone (E27). Its revision B (B5) passes
the metal-only check, keeps revision A's abstract, and is open on the same
skew. The top is routed on E27's final views (T76) and not yet closed; its
revision B is not built on T76.

Since 9a6994b each bank's decision plane is six 64x64 one-read one-write
macros in place of one 256x128 single-port macro, so that an unload streams
one beat a cycle while its engine iterates, whatever the decoder flips. This
departs from the required memory plan (28 macros an engine against 18), and
the target table lists it as not met. The bench's sustained workload, 150
codewords at 6.67 mean iterations with a flip in every column, takes 150.0
cycles per codeword, and an unload beside iterations loses at most 6 output
cycles; on the single-port plane the same runs took 223.9 cycles and lost
1,445 (runs/throughput.rst). With six engines the same words at a limit of 5
(mean 4.77) take 150.0 cycles per codeword, 220.7 on the single-port plane
(`make bench-six`). Every bench run, coverage and the mutants pass at both
levels. The RTL was frozen at 9b4990a; 9a6994b and 7af36d0 changed it for
this throughput miss, which the sustained workload found.

E27 is the engine on this RTL with the floorplan of f8b6b8a, routed with
resistance-aware layer assignment of the critical nets (runs/engine_route.rst,
E27). Its global route has no overflow (637,681 um), the detailed route was
clean in seven rounds, and the routed clock runs 16.5% of its wire on M2 and
M3. After the closing ECO's three rounds and the closing step, its whole
sign-off run ends SIGNOFF OPEN with 27 checks passed, setup +23.6 ps at SS,
hold +10.3 ps, DRC, LVS, drop, equivalence, gate runs and mutants among
them. Port skew is 76.9 ps at SS and 65.8 ps at TT against 62.5 ps: the
gated trees' leaves come 46 to 82 ps after the port registers' mean and the
register tree's 67 to 87 ps before it, which only a new tree stage and
route can mend (runs/signoff.rst and runs/engine_route.rst, E27).

Two new tree stages of the engine followed, neither closed nor signed off
(runs/engine_route.rst, E28 and E29). E28 delays the port registers' early
clock groups at the tree stage; routed, its port registers lie -41.8 to
+80.7 ps from the mean at SS, 69 beyond 62.5 ps, with the pipeline's stage3
leaves on the late side. E29 also moves the tree buffers above the late
groups to split their long wires, and its tree stage reads -31.2 to +60.0
ps with none beyond. Its global route ended with 2 overflow and clock nets
detoured to several times their length, which put the stage2 leaves 146 to
240 ps late, and was stopped; a probe route of the same tree with no
overflow read -42.8 to +52.1 ps. The global route stage of both levels now
checks the clock nets on its first route and stops if one is detoured
(`make clock-detour-cases`). E30, the current flow on a new machine, gave
E29's tree and first route again, and the check found 18 of 740 clock nets
detoured (up to 725 gcells against 389 allowed). Four ways of routing them
again inside the global router were tried, and none kept them short while
the route's two overflowing edges stay congested (runs/engine_route.rst,
E30), so the current flow stops at the engine's global route. The last
finished engine layout is E27, recorded at f93ba51; the top (T76) and
revision B of both levels stand on it, and the current flow has not built
a routed engine.

Revision B of the engine was rebuilt on E27 (B5, runs/engine_respin.rst):
89 spare pins through 28 new nets, the 48 touched nets routed with no
violation while the route keeps out of the engine's 2.16 um pin margin,
and the metal-only check passes. B's abstract lacks 11 of A's margin
shapes and adds none, with the same pins, so A's abstract, which the top
was routed against, stands for B (flow/pipit_engine/margin_compare.py).
Sign-off is open on revision A's port skew alone, with 29 checks passed.

T76 is the top on E27's final views, with the `clk` pin on the west edge
and its lead-in, the read port's and dispatcher's flops held beside
`rd_valid` one slot in eight, delay cells for the register groups that
come early on the global route, and repair 20% under the slew limit
(runs/top_route.rst, T76). Its global route has no overflow (811,617 um),
setup +3.75 ps and hold +7.9 ps after the route's repair. The detailed
route ended its 16 rounds with 3 violations (T75 45), two at the notch's
output pins and one at engine 6's edge; rerouting those nets alone left
the same three. The closing step was not run, for time. Sign-off on the
routed top before it passes crossings, grid, corners, coverage, the bench,
gate runs, equivalence, mutants and the top's port skew, and reads setup
-71.2 ps at SS on 32 endpoints inside the collector, hold -15.8 ps at FF
on 59, 83 pins over the slew limit, clock slew 87.3 ps at TT on 17 pins,
one LVS short (VDD to `out_data[90]`) and two DRC markers at one route
violation (runs/signoff.rst, Top, T76).

Sign-off's drop analysis gives each engine its whole current at one node
and reads 4.32% inside engine 1 at the top, against 1.5%. That row is
pending with a reason that starts with `tool:`; `make ir-spread-top`
stands in, with each engine's current spread over the V6 arrays on its
supply pins (runs/own_checks.rst, Static drop with the engines' current
spread). On T76 it reads 1.439% on VDD and 1.313% on VSS, the engine's
own 0.947% included.

The top's floorplan now keeps the rails' via stacks and the M5 straps out
of a corridor 1.5 um wide beside the output pins, from 5.4 um under the
notch's south edge, where T76 shorted `out_data[90]` to a VDD via stack
(the floorplan check's `out_ access` item). A trial top on the placed
engine's views, with the corridor from 0.54 um under the edge (T77p),
ended its sixteen rounds with 21 router violations: 14 round the notch's
corner where the output nets turn north, 2 of them against via stacks
under that corridor, 3 M2 wires too close to the notch's west edge, and 6
shorts at an engine's edge (runs/top_route.rst, T77p). No top has been
routed with the corridor as it is now.

The top's revision B on T76 is not built: its plan fits, with two spare
NAND2 gates standing in for inverters at the APB site, but the route of its
touched nets ended with 17, 28 and 32 violations in three attempts, most
in the strip between the east engines and the notch, where the
collector's relays meet held wiring (runs/top_respin.rst, T76). Revision B
of the top was last built and checked on T69.

The engine's routed figures in the table below are E27's and B5's. Other
routed figures (E24 for the spares, T69, T70b and earlier) were measured on
the RTL before 9a6994b, with the single-port decision plane, and on the
flow of their commits. They show how far the flow got on that design; they
are not figures of the current design.

The strip between the east engines and the notch is 22.14 um wide against
the 12 um channel limit (design review R2), and the floorplan check fails
on it. `make signoff` rebuilds both levels to GDS, builds revision B of each
(`make respin-engine`, `make respin-top`), runs the command on all four,
compares each respin with its base (`make respin-engine-metal-only`,
`make respin-top-metal-only`) and runs the own checks, the scan shift among
them on the final netlists of both revisions. Every step runs even when an
earlier one failed, and the target fails if any did. It has not been run
end to end as one target. Open items stand in `signoff/pending`.

One script in the tree is outside the build: flow/pipit_top/rename_nets.tcl
renames nets that share a cell's name in a routed database. It was run by
hand on T28 at 98647c9, before the clock tree's buffers gave their nets
names of their own, and no current database needs it.

Figures come from main at the commits of the runs named; the run records in
`runs/` give the tool's own lines and the history of each run.

| target | limit | measured | run |
| --- | --- | --- | --- |
| engine placed setup slack, SS, ideal clocks | >= -62 ps (trial), 0 at sign-off | +39.8 ps, TNS 0 on the current RTL (E22 +84.6 ps) | E26j, runs/engine_route.rst |
| engine global route overflow, current RTL | none | none after the tree (637,681 um) with resistance-aware layer assignment; after the route's repair setup +0.3 ps and hold +10.0 ps | E27, runs/engine_route.rst |
| engine slack, routed and extracted | 0 at sign-off | setup +23.6 ps at SS and hold +10.3 ps, met at every corner in sign-off | E27, runs/signoff.rst |
| engine routing | no overflow, clean detailed route | 0 tracks over, 0 router violations, DRC passes, GDS built | E27, runs/engine_route.rst |
| top placed setup slack, SS, ideal clocks | >= -62 ps (trial), 0 at sign-off | +0.4 ps, TNS 0 (T69 -3.3 ps) | T70, runs/top_route.rst |
| top global route overflow | none | none in the flow's route after the tree (811,617 um; T75 807,659 um, T70b none on E24's views, T66 11, T63 74, T58 841, T28 69,773), setup +3.75 ps and hold +7.9 ps after the route's own repair | T76, runs/top_route.rst |
| top channels | at most 12 um | not met: the strip between the east engines and the notch is 22.14 um (design review R2); lower row 11.232 um vertical, upper A 9.504 um, upper B 10.692 um, 10.8 um row and south | T66, floorplan check |
| engine scan chains | <= 300 flops | 20 of 287 and one of 269, all 6,009 scan flops (160 spares among them) shifted in simulation | E22 placement in CI, `make scan-sim-engine` |
| top scan chains | <= 300 flops | 23 chains hold all 6,048 scan flops; all 191 chains of the top with its engines shifted in simulation of T76's routed netlist | T76, `make scan-sim-top SCAN_STAGE=6_final` |
| control outputs after reset, four-state RTL | no X | none in 3,057 clk and 378 pclk samples | `make xcheck` |
| cycles per codeword, sustained workload (150 codewords of the saturated set, second half) | <= 150 | 150.0, input never stalled; each unload beside iterations loses at most 6 output cycles | `signoff run --only bench`, runs/throughput.rst |
| mean iterations of the workload | >= 6.5 | 6.67 | same |
| mutants caught | 85% | engine 27 of 30 (90%), top 30 of 30; control 19 of 20 and 18 of 20; the six left change no port (runs/mutants.rst) | E22 sign-off, top `--only mutants` |
| coverage, lines and branches | >= 90% | 100% at both levels | `signoff run --only coverage` |
| engine SLVT share | <= 32% | 8.2% of cells at placement, floorplan check | E22 |
| top SLVT share | <= 32% | 4.3% of cells, floorplan check | T28 |
| engine memories | ten 256x128 single-port and eight 64x64 1R1W macros an engine, 18 (144 in the cluster) | not met: eight 256x128 single-port and twenty 64x64 1R1W an engine, 28 (224 in the cluster), and 5.6 mW more macro power an engine at 2.0 and 0.8 mW a macro. A single-port decision plane leaves an unload no access while the decoder flips in every column, so the required throughput and this memory plan cannot both hold (design review, Decision plane) | E27, floorplan check |
| cells, engine (synthesis) | 56,000 planned, 84,000 allowed | 36,044 (sign-off's count) | E22, runs/signoff.rst |
| cells, top (synthesis) | 20,000 planned, 30,000 allowed | 15,807 | T28, runs/signoff.rst |
| top clock tree | balanced against the engines' insertion | a register trunk with 43 taps fed from the `clk` pin on the west edge by a lead-in of four BUFx24, and 27 delay cells for the register groups more than 25 ps early on the global route (155 groups from -97.8..+58.6 to -38.6..+42.2 ps around the median); at sign-off the top's port skew is within its limit at every corner (T75 81.9 ps at SS) and clock slew is 87.3 ps at TT on 17 pins (T75 123.2 ps on 33) | T76, runs/top_route.rst, runs/signoff.rst |
| engine spares | 3% of cell area, every cell within 20 um | 3.18% of the routed cell area, every cell within 17.41 um, 160 spare flops clocked and stitched; ECO rehearsal passes | E24 (spares), E22 (rehearsal), `make check-spares SPARES_STAGE=6_final`, `make eco-rehearsal-engine` |
| top spares | 3% of cell area, every cell within 20 um | on the routed T70b 4.66% of the cell area, every cell within 17.94 um, all 188 spare flops (184 on clk, 4 on pclk) stitched through the scan enable tree, and the ECO rehearsal passes at its three sites | T70b, `make check-spares SPARES_STAGE=6_final`, `make eco-rehearsal-top` |
| flat timing, top with its engines | met, every corner | setup -73.3 ps at the slow corner, hold -26.6 ps at the fast one on the top's endpoints and down to -15.0 ps inside engine 5, and -48.0 ps in shift (T69 -129.0, -155.4 and -302.9 ps); before the top's closing step | T70b, `make flat-timing`, runs/own_checks.rst |
| engine sign-off | SIGNOFF PASS | SIGNOFF OPEN on clock port skew alone (76.9 ps at SS and 65.8 ps at TT against 62.5, within at FF); 27 checks pass, setup, hold, slew, routing, static drop, DRC, LVS, equivalence, gate runs and mutants among them | E27, runs/signoff.rst |
| engine revision B sign-off | SIGNOFF PASS | SIGNOFF OPEN on revision A's port skew alone (77.2 ps at SS); 29 checks pass, equivalence to B's RTL, frozen base, setup +21.8 ps, hold +10.5 ps, slew, routing, DRC, LVS, drop and record among them | B5 on E27, runs/engine_respin.rst |
| top sign-off | SIGNOFF PASS | SIGNOFF OPEN before the closing step: 21 checks pass, crossings, grid, corners, coverage, bench, gate runs, equivalence, mutants and the top's port skew among them; open on routing, drop (`tool:`), DRC, LVS, slack, clock slew, electrical and levels (the engine's own run is open) | T76, recorded, runs/signoff.rst |
| metal-only change, engine revision B | no cell added, removed, resized or moved, nothing below M1 | passes: 94,573 instances on each side unchanged, front-end layers unchanged, M1 to M6 and V1 to V5 changed; B's abstract is a subset of A's, so A's stands | B5, `make respin-engine-metal-only`, `make respin-engine-views` |
| top routing, IR drop, DRC, LVS | as locked | 3 router violations after 16 rounds (2 at the notch's output pins, 1 at engine 6's edge), and sign-off's checker lists a fourth (VDD and net15344 on M4); 1 LVS short (VDD to `out_data[90]`); 2 DRC markers (M4.S.1) at that fourth spot in the 675 windows run; drop 4.32% on VDD and 3.82% on VSS at sign-off's single node inside engine 1 (pending, `tool:`), and 1.439% on VDD and 1.313% on VSS with the engines' current spread over their V6 arrays, `make ir-spread-top`; before the closing step | T76, runs/signoff.rst, runs/own_checks.rst |

## Layout of the repository

| folder | contents |
| --- | --- |
| `doc/` | specification, interface, integration notes, design review |
| `rtl/` | SystemVerilog of the engine (`rtl/engine`), the top (`rtl/top`) and the shared wrappers |
| `macros/` | the behavioural model of the 64x64 register file of the syndrome and decision planes |
| `model/` | reference model, codeword source, shift table and girth check |
| `tb/` | the self-checking testbench of `pipit_top` |
| `tests/cases/` | vector sets and spoiled inputs for the project's checks |
| `constraints/` | SDC of each level by mode |
| `flow/` | the Tcl flow library and make targets of each level |
| `signoff/` | sign-off configuration and locked limits |
| `runs/` | run records |

## Tools

The flow uses the machine's OpenROAD, OpenROAD-flow-scripts, Yosys with
`read_slang`, Verilator, KLayout and Python 3 with NumPy. Sign-off is the
installed `signoff` command. Only its SIGNOFF PASS counts as signed off.

## Hand-off views

`make handoff` collects the GDS, LEF, Liberty at the slow, typical and fast
corners, routed netlist, SPEF for each corner and SDC for each mode of both
levels into `build/handoff/`, with a checksum manifest (Integration
notes). Each SDC is written by OpenSTA from the routed database with the
level's constraints read as sign-off reads them, and is then loaded alone in
a fresh session on the same database, where check_setup and the worst slacks
at every corner must equal those of the level's own constraints
(`make handoff-sdc-engine`, `handoff-sdc-top` and their `-b` twins). The
top's views come from its last routed database, T76's final report, which
is neither closed nor signed off. The top's LEF is the flow's abstract cut
to the L, with the L as its footprint on the OVERLAP layer
(flow/pipit_top/abstract.py), and `make top-views` stops unless
`scripts/check_abstract.py` finds the notch free on every layer and every
`out_` pin on its edge. `make parent-route-top` routes a parent with a
stand-in buffer manager in the notch to all 147 output pins: on T76's
abstract, no overflow and no violations (runs/own_checks.rst, Final
netlists and views; integration notes, section Placing the block and the
buffer manager). The engine's hand-off SDC was written and checked on E27's
final database. `make handoff-engine-b` collects engine revision B's eleven
views into `build/handoff/pipit_engine_b`; its view step requires B's
abstract to keep A's pins and add no shape to A's pin margin, and then
hands off A's abstract. The top's respin has no views yet.

## Test command

    make ci

This runs the girth check (with a planted 4-cycle that must fail), the model's
cross-check, the four-state reset simulation (with spoiled copies that must
fail), the testbench's sustained workload on a top of six engines (`make
bench-six`, which fails above 150 input cycles per codeword), the top
abstract's writer and check on a small top with the notch
(with the flow's own abstract and a pin off the notch's edge, which must
fail), `signoff run --only lock,design,bench,mutants` at both levels, the
engine's flow through placement, the floorplan check on the placed engine
(with spoiled cases that must fail), `signoff run --early` on the placed
engine, the scan shift simulation of the placed engine (with a cut chain that
must fail), and `signoff run --early` on the synthesized top. The top's
placement (`make top-place`) takes about 25 minutes and is not part of CI.
