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

![routed engine](doc/images/pipit_engine_route.png)

The routed engine of run E22 after its third ECO round, as the flow's final
report draws it (`make engine-eco` writes it to the engine's reports folder):
the memory banks north and south along the east edge with logic between
them, and the pins on the west edge, the load and control groups at the
south and the unload group at the north end.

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

Neither level is signed off. Both are built at full size from RTL by
`make`. The engine E24 is routed clean and its whole `signoff run` is open
on clock port skew alone. The top T70b is routed on E24's views with a
register trunk of its own from the `clk` pin along the channels, its
global route after the tree has no overflow, and timing is repaired again
on that route; its detailed route ends with 5 violations at three places.
Its whole sign-off run, made before the top's closing step, ends SIGNOFF
OPEN with 21 checks passed: every check that fails is on the pending list.
Port skew is within its limit at every corner and hold is -16.7 ps at
worst, -13.3 ps at FF (T69 101.8 ps and -206.1 ps); setup (-117.3 ps at SS on the read port),
clock and signal slew, the drop inside the engines (2.55%), the route's
two M6 shorts and the levels stay open (runs/signoff.rst, runs/top_route.rst,
runs/top_clock.rst). The top's closing step (`make top-eco`) was not run
on T70b.

Since T70b the flow holds the read port's framing flops and the
dispatcher's credits beside the `rd_valid` pin, where the worst setup path
began, and buffers every scan output at its pin. Two probe tops built on
the placed engine's views showed the change at global route (setup -67.0 ps
without it, -7.6 ps with it) and a detailed route of one violation
(runs/top_route.rst, T71p0 and T71p); no top has yet been routed with it on
the routed engine's views, so the top's sign-off figures above are still
T70b's.

The engine E22 moves its `ul_` pins to the north end of the pin edge, as
the top's cut counts asked, after a review of the change (doc/design
review, P1 to P8). It routed clean. E24 is E22 after a final closing step
(`flow/common/eco_final.tcl`, run by `make engine-eco`), which times
one corner a session as sign-off does, puts delay cells at the last hold
endpoints, resizes three slow repair buffers, gives a slow clock leaf a
second driver of the same size, and routes only the nets it touched
(runs/engine_route.rst). Its whole sign-off run passes 28 checks, setup
(+40.3 ps at SS) and hold (+10.0 ps at FF) at every corner, slew, the
static drop, DRC, LVS, equivalence and the gate-level runs among them, and
is open on clock port skew alone (97.1 ps at SS against 62.5). A closing
ECO that also balanced the routed clock tree (E23, rebuilt from E22's
route) moved the late stage2 branch, whose wire runs round a syndrome
memory, and ended worse on every count (setup -104.3 ps, hold -48.6 ps,
port skew 99.5 ps at sign-off), so it was taken out. Port skew has now
missed its limit in E20, E21, E22 and E23, each with a different tree or
balance; the late branch round the memory limits it. Read by leaf on a
later build (scripts/port_arrivals.tcl), the late side is the pipeline's
gated stage trees, some 35 ps later once routed than the tree stage
estimates them.

The engine was built again from RTL on a new machine as E25, with E24's
flow (runs/engine_route.rst): its global route matched E22's and its
detailed route and closing rounds came out close to E22's and E24's. Its
whole sign-off run has not been made, so the engine's figures above are
E24's.

Revision B of the engine, the metal-only respin of revision A, is built by
`make respin-engine` (runs/engine_respin.rst), now on E24 (B2). It connects
29 spare gates and two spare flops and routes the 52 nets it touches again.
The project's metal-only check finds no cell added, removed, resized or
moved and nothing changed below M1, and its own sign-off run passes
equivalence to B's RTL, B's bench and gate-level runs, setup and hold
(+36.3 ps at SS, +10.1 ps at FF), slew, routing, DRC, LVS, power and drop.
It is open on revision A's port skew alone (97.0 ps). Revision B of the
top is built by `make respin-top` on revision B of the engine
(runs/top_respin.rst). Rehearsed on T69's routed base, it connects 92
spares and routes the 159 nets it touches clean; the metal-only check and
its cases, equivalence to B's RTL, the frozen base, B's bench, the
gate-level runs and the crossings pass. Its whole sign-off run and a run on
T70b were not made.

The top's routing was traced to its cause with a count of demand against
supply at every cut (`make top-cuts`, runs/top_route.rst): stage registers
far from their places, the lower pairs' unload buses climbing the lower
channels, and the read register feeding two channels along one stretch of
the south channel. With the registers held at their places through global
placement, the `rd_` pins at channel A's foot and E22's pins, the placed
top's global route fell from 94,563 tracks over (T28) to 54,151 (T31), and
the flow's route after the tree from 69,773 to 37,591 (T32, on E22's final
views). Holding each stage register's output inverter and its input gates
beside it, and carrying cells off the engines straight up or down, took
that route to 12,137 (T42). The read register and channel A's load stage
now stand over the `rd_` pins bit by bit, so that only channel B's copy of
the beat runs along the south channel (T43, 9,472). The global router had
given M7 over the engines no capacity, because M8 lay outside its range;
with M8 in the range at no capacity the route after T44's tree leaves 4,455
tracks over (T45). Cells between two channels now move off the engines
straight up or down, and each pair's flop of the engines' reset tree
stands among the engine reset flops it drives, which leaves 3,675 (T48).
The notch's corner could not be routed with the rows in line: 578 nets
must cross y = 243 um in channel B above the strip, which held 576 tracks
on M3, M5 and M7 before the straps. After an independent review (doc/design
review, section Upper row), engines 3 and 5 stand 2.160 um west of the
lower row, so upper A is 9.072 um and upper B 11.124 um wide, and the
scripts find each row's channels (T49, 2,773 tracks over, the corner 115
in place of 1,187). Repairs at the tree stage are now moved off the
engines like the placement's (T50, 2,370), M3 keeps a 15% reserve, and
channel A's load stage is held over the read pins as the specification
places it, which a misread bit index had undone since T43 (T54, 1,940
after thirty rounds, 1,324 at round 20). Moving the core event block off
the crowded part of the row channel and lifting repeaters whose wires cross
an engine between two vertical channels cleared their own regions, but the
total stayed at 1,928 to 2,212 (T55, T56). A count of the nets across each cut of the south channel then showed the
status register's bits running from the core event block in the row
channel to the APB under engine 0: the core registers now stand with the
APB, each channel's configuration flops with its own load register, and
channels B's and C's load registers end at their channel's west edge (T58,
841 tracks over, the south channel from 788 to 78). The router's reserve
was set to the cuts that remain (T62, 246), the register tree's balancing
keeps its taps on their side of an upper channel's mouth (T63, 74), and the
upper row now stands 1.728 um west, so that upper A is 9.504 um and upper
B 10.692 um, with the output pins packed lower on every second M4 and M6
track and a buffer in a horizontal channel for any net that would cross an
engine between two vertical channels, after a second review of the split
(doc/design review, section Upper row, second split). The flow's route
after the tree then left 11 tracks over (T66), but the detailed route
stalled: T63's fell from 19,259 violations to 145 in 28 rounds and T66's
from 14,828 to 237 in 14, and of T66's 246 after round 12, 109 lay at the
notch's corner among the output nets and 127 at the engines' pin edges,
where some pins were reached across the abstract's obstruction (T66p).
Cutting the M5 supply pair beside the output pins made the corner worse
(T67r). The engine's abstract now shows its own wires in its 2.16 um pin
margin in place of one obstruction from the pin edge, with each pin's wire
along its track as part of the pin, and the output pins take every fourth
M4 and M6 track (doc/design review, section Engine pin margin): the route
after the tree has no overflow, and the detailed route falls from 17,861
violations to 15 in twelve rounds and keeps them to round 16 (T68).
T68's sign-off was then read for causes, and one run fixed them together
(T69): the top row, whose VDD rail had no via, is gone, the notch's rows
end four sites short of it, M2 and M3 are obstructed over the engines'
back margins (T68's worst path ran three times 213 um of M3 there), clock
nets route on M4 to M7, the collector's queue control is held in the row
channel, the top's scan inputs get a buffer at the pin, and the chains keep
each synchronizer's two flops together; its detailed route ends at 6
violations. The
`clk` pin
stands in the middle of the south edge, the register tree is balanced group
by group and delayed at its root, and all eight engine pins come within
10 ps of their target (T48, and 403.8 to 410.5 ps against 407.0 ps in
T49). The worst setup path after the global route was -51.3 ps in T48 and
-58.8 ps in T50; T54's detours took it to -367.0 ps, and T68's was
-108.2 ps, on `rd_valid` through a hold buffer. On T68's routed database
the spare check and the ECO rehearsal pass, and flat timing fails (setup
-310.3 ps at SS, hold -65.2 ps at FF). The scan enable has a tree of its
own, through which the spare check stitches every spare flop.

`make signoff` rebuilds both levels to GDS, builds revision B of each
(`make respin-engine`, `make respin-top`), runs the command on all four,
compares each respin with its base (`make respin-engine-metal-only`,
`make respin-top-metal-only`) and runs the own checks. Every step runs even
when an earlier one failed, and the target fails if any did. It has not been
run end to end as one target; its pieces were run one by one. The top's figures below are T70b's, before its
closing step. Open items stand in `signoff/pending`.

The RTL is frozen at 9b4990a, the last commit that changed `rtl/`. Coverage
joined the checks that CI runs at the freeze. A later RTL change needs a
reason from a run report, a review or a failing test, given in its commit
message. The two respin changes are patches in `eco/` and leave the frozen
sources as they are.

Figures come from main at the commits of the runs named; the run records in
`runs/` give the tool's own lines.

| target | limit | measured | run |
| --- | --- | --- | --- |
| engine placed setup slack, SS, ideal clocks | >= -62 ps (trial), 0 at sign-off | +84.6 ps, TNS 0 | E22, runs/engine_route.rst |
| engine slack, routed and extracted | 0 at sign-off | setup +40.3 ps at SS and hold +10.0 ps at FF, met at every corner | E24, runs/engine_route.rst |
| engine routing | no overflow, clean detailed route | 0 tracks over, 0 router and deck violations, GDS built | E24, runs/engine_route.rst |
| top placed setup slack, SS, ideal clocks | >= -62 ps (trial), 0 at sign-off | +0.4 ps, TNS 0 (T69 -3.3 ps) | T70, runs/top_route.rst |
| top global route overflow | none | none in the flow's route after the tree (T70b, on E24's views; T69 none, T66 11, T63 74, T58 841, T57 1,785, T48 3,675, T42 12,137, T32 37,591, T28 69,773), setup -12.7 ps after the route's own repair; the channel check passes on it | T70b, runs/top_route.rst, `make top-channels` |
| top channels | at most 12 um | not met: the strip between the east engines and the notch is 22.14 um (design review R2); lower row 11.232 um vertical, upper A 9.504 um, upper B 10.692 um, 10.8 um row and south | T66, floorplan check |
| engine scan chains | <= 300 flops | 20 of 287 and one of 269, all 6,009 scan flops (160 spares among them) shifted in simulation | E22 placement in CI, `make scan-sim-engine` |
| top scan chains | <= 300 flops | 23 chains hold all 6,048 scan flops; all 191 chains of the top with its engines shifted in simulation | T70b, `make scan-sim-top` |
| control outputs after reset, four-state RTL | no X | none in 3,057 clk and 378 pclk samples | `make xcheck` |
| cycles per codeword, sustained workload (150 codewords of the saturated set, second half) | <= 150 | 150.0, input never stalled; each unload beside iterations loses at most 6 output cycles | `signoff run --only bench`, runs/throughput.rst |
| mean iterations of the workload | >= 6.5 | 6.67 | same |
| mutants caught | 85% | engine 27 of 30 (90%), top 30 of 30; control 19 of 20 and 18 of 20; the six left change no port (runs/mutants.rst) | E22 sign-off, top `--only mutants` |
| coverage, lines and branches | >= 90% | 100% at both levels | `signoff run --only coverage` |
| engine SLVT share | <= 32% | 8.2% of cells at placement, floorplan check | E22 |
| top SLVT share | <= 32% | 4.3% of cells, floorplan check | T28 |
| cells, engine (synthesis) | 56,000 planned, 84,000 allowed | 36,044 (sign-off's count) | E22, runs/signoff.rst |
| cells, top (synthesis) | 20,000 planned, 30,000 allowed | 15,807 | T28, runs/signoff.rst |
| top clock tree | balanced against the engines' insertion | a register trunk with 43 taps; register median 898.8 ps at SS after the tree stage, registers' 1st to 99th percentile within 52.0 ps at SS and 64.6 ps at FF (T69 118.0 and 124.6 ps); all eight engine pins at 382.9 to 400.5 ps against 385.7 ps; at sign-off port skew within its limit at every corner, clock slew 194.6 ps at TT on 43 pins | T70b, runs/top_clock.rst, runs/signoff.rst |
| engine spares | 3% of cell area, every cell within 20 um | 3.18% of the routed cell area, every cell within 17.41 um, 160 spare flops clocked and stitched; ECO rehearsal passes | E24 (spares), E22 (rehearsal), `make check-spares SPARES_STAGE=6_final`, `make eco-rehearsal-engine` |
| top spares | 3% of cell area, every cell within 20 um | on the routed T70b 4.66% of the cell area, every cell within 17.94 um, all 188 spare flops (184 on clk, 4 on pclk) stitched through the scan enable tree, and the ECO rehearsal passes at its three sites | T70b, `make check-spares SPARES_STAGE=6_final`, `make eco-rehearsal-top` |
| flat timing, top with its engines | met, every corner | setup -73.3 ps at the slow corner, hold -26.6 ps at the fast one on the top's endpoints and down to -15.0 ps inside engine 5, and -48.0 ps in shift (T69 -129.0, -155.4 and -302.9 ps); before the top's closing step | T70b, `make flat-timing`, runs/own_checks.rst |
| engine sign-off | SIGNOFF PASS | SIGNOFF OPEN on clock port skew alone (97.1 ps at SS against 62.5); 27 checks pass, setup, hold, slew, static drop (0.818%/0.872%), DRC, LVS, equivalence and gate runs among them | E24, runs/engine_route.rst |
| engine revision B sign-off | SIGNOFF PASS | SIGNOFF OPEN on revision A's port skew alone (97.0 ps at SS); 28 checks pass, equivalence to B's RTL, frozen base, setup, hold, slew, routing, DRC, LVS, power 101.6 mW and drop among them | B2, runs/engine_respin.rst |
| metal-only change, engine revision B | no cell added, removed, resized or moved, nothing below M1 | passes: 97,231 instances on each side unchanged, front-end layers unchanged, M1 to M6 and V1 to V5 changed | B2, `make respin-engine-metal-only` |
| top routing, IR drop, DRC, LVS | as locked | 5 router violations after 16 rounds (2 M6 shorts at the core edges of engines 4 and 5, 1 M2 spacing at the notch's west edge), 2 LVS shorts, drop 2.55% on VDD and 2.25% on VSS inside engine 1, 2 deck markers at engine 5's core edge; sign-off OPEN with 21 checks passed | T70b, runs/signoff.rst |

## Layout of the repository

| folder | contents |
| --- | --- |
| `doc/` | specification, interface, integration notes, design review |
| `rtl/` | SystemVerilog of the engine (`rtl/engine`), the top (`rtl/top`) and the shared wrappers |
| `macros/` | the behavioural model of the syndrome register file |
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
levels into `build/handoff/`, with a checksum manifest (doc/integration
notes). Each SDC is written by OpenSTA from the routed database with the
level's constraints read as sign-off reads them, and is then loaded alone in
a fresh session on the same database, where check_setup and the worst slacks
at every corner must equal those of the level's own constraints
(`make handoff-sdc-engine`, `handoff-sdc-top` and their `-b` twins). The
top's views come from its last routed database, which is still T28 and is
not signed off. The top's LEF is the flow's abstract cut to the L, with the
L as its footprint on the OVERLAP layer (flow/pipit_top/abstract.py), and
`make top-views` stops unless `scripts/check_abstract.py` finds the notch
free on every layer and every `out_` pin on its edge. `make
parent-route-top` routes a parent with a stand-in buffer manager in the
notch to all 147 output pins (no overflow and no violations on the
floorplanned top, integration notes, section Placing the block and the
buffer manager). `make handoff-engine-b` collects engine revision B's
eleven views into `build/handoff/pipit_engine_b` (tried on B1: its abstract
equals A's, its Liberty differs in arc values and in 13 pin capacitances by
up to 0.13 fF); the top's respin has no views yet.

## Test command

    make ci

This runs the girth check (with a planted 4-cycle that must fail), the model's
cross-check, the four-state reset simulation (with spoiled copies that must
fail), the top abstract's writer and check on a small top with the notch
(with the flow's own abstract and a pin off the notch's edge, which must
fail), `signoff run --only lock,design,bench,mutants` at both levels, the
engine's flow through placement, the floorplan check on the placed engine
(with spoiled cases that must fail), `signoff run --early` on the placed
engine, the scan shift simulation of the placed engine (with a cut chain that
must fail), and `signoff run --early` on the synthesized top. The top's
placement (`make top-place`) takes about 25 minutes and is not part of CI.
