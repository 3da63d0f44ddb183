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

The routed engine of run E20 after its second ECO round, as the flow's final
report draws it (`make engine-eco` writes it to the engine's reports folder):
the two macro banks north and south, the syndrome macros in the west strip
and the pins on the west edge.

## Status

Both levels are built at full size, and neither is signed off. The engine
is routed clean with its GDS, and its whole `signoff run` ends open (E20,
runs/signoff.rst): gate-level simulation, equivalence, RTL comparison, DRC,
LVS and the grid pass, while setup, clock port skew and slew, signal slew
and static drop are still just over their limits. Its closing ECO
(`make engine-eco`) repairs slew, setup and hold on the routed database and
routes it again. The top's collector stands as bit slices in the strip next
to the `out_` pins, and its clock tree delays each engine's trunk to the
register tree's median less the engine's insertion (T26,
runs/top_clock.rst), but the engines beyond channel A are still clocked
late. Its global route leaves 76,800 tracks over, beside the lower halves of
channels A and B, where the upper pairs' load buses and the lower pairs'
unload buses share about 520 tracks, so its detailed route is a first, dirty
pass. Trials with the engine's `ul_` pins at the north end of its pin edge
halved the overflow, so the engine's pin order is the next floorplan step.
`make signoff` rebuilds both levels to GDS and runs the command and the own
checks. Open items stand in `signoff/pending`.

The RTL is frozen at 9b4990a, the last commit that changed `rtl/`. Coverage
joined the checks that CI runs at the freeze. A later RTL change needs a
reason from a run report, a review or a failing test, given in its commit
message. The two respin changes are patches in `eco/` and leave the frozen
sources as they are.

Figures come from main at the commits of the runs named; the run records in
`runs/` give the tool's own lines.

| target | limit | measured | run |
| --- | --- | --- | --- |
| engine placed setup slack, SS, ideal clocks | >= -62 ps (trial), 0 at sign-off | +7.3 ps, TNS 0 | E14, runs/engine_route.rst |
| engine slack, routed and extracted | 0 at sign-off | setup -17.2 ps at SS (8 endpoints), hold +8.3 ps, after two rounds of the closing ECO | E20, runs/signoff.rst |
| engine routing | no overflow, clean detailed route | 0 tracks over, 0 router and deck violations, GDS built | E20, runs/engine_route.rst |
| top placed setup slack, SS, ideal clocks | >= -62 ps (trial), 0 at sign-off | +5.7 ps, TNS 0 | T23, runs/top_placement.rst |
| top global route overflow | none | 75,386 in the flow's ten-round route (T27), 99,985 in the placed estimate (T26); 78,218 on T17's flow with the engine's `ul_` pins moved north (trial U1) | runs/top_route.rst |
| top channels | at most 12 um | 11.232 um vertical, 10.8 um row and south; strip 22.14 um, read as a logic region (pending) | T23, floorplan check passed |
| engine scan chains | <= 300 flops | 20 of 279 and one of 269, all 5,849 shifted in simulation | `make scan-sim-engine` |
| top scan chains | <= 300 flops | 22 of at most 268 on clk, 123 on pclk, spares included; all 191 shifted in simulation | T19, `make scan-sim-top` |
| control outputs after reset, four-state RTL | no X | none in 3,057 clk and 378 pclk samples | `make xcheck` |
| cycles per codeword, sustained workload | <= 150 | 150 | `signoff run --only bench` |
| mean iterations of the workload | >= 4.0 | 4.31 | same |
| mutants caught | 85% | engine 27 of 30 (90%), top 30 of 30 | `signoff run --only mutants` |
| coverage, lines and branches | >= 90% | 100% at both levels | `signoff run --only coverage` |
| engine SLVT share | <= 32% | 8.2% of cells at placement, floorplan check | E14 |
| top SLVT share | <= 32% | 4.7% of cells, floorplan check | T23 |
| cells, engine (synthesis) | 56,000 planned, 84,000 allowed | 36,057 | runs/trial_synthesis.rst |
| cells, top (synthesis) | 20,000 planned, 30,000 allowed | 15,807 | same |
| top clock tree | balanced against the engines' insertion | engines 0 to 3 at 358 to 407 ps against a 365 ps target, engines 4 to 7 at 462 to 585 ps; hold -37.9 ps after repair | T27, runs/top_clock.rst and runs/top_route.rst |
| engine spares | 3% of cell area, every cell within 20 um | 3.87% at placement (3.45% after the tree), every cell within 17.41 um, 160 spare flops stitched | E14, `make check-spares` |
| top spares | 3% of cell area, every cell within 20 um | 5.56%, 182 clk and 4 pclk spare flops, every cell within 18.47 um; the ECO rehearsal passes, ten INVx2 near the collector site against eight needed (T23) | `make check-spares`, `make eco-rehearsal-top` |
| engine sign-off | SIGNOFF PASS | open: setup, clock port skew (77.6 ps) and slew, signal slew on 3 pins, static drop 1.07% VDD and 1.22% VSS against 1.0%; 23 checks pass, DRC, LVS, equivalence and gate runs among them | E20, runs/signoff.rst |
| top routing, IR drop, DRC, LVS | as locked | detailed route not finished, no GDS | T27, runs/top_route.rst |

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

## Test command

    make ci

This runs the girth check (with a planted 4-cycle that must fail), the model's
cross-check, the four-state reset simulation (with spoiled copies that must
fail), `signoff run --only lock,design,bench,mutants` at both levels, the
engine's flow through placement, the floorplan check on the placed engine
(with spoiled cases that must fail), `signoff run --early` on the placed
engine, the scan shift simulation of the placed engine (with a cut chain that
must fail), and `signoff run --early` on the synthesized top. The top's
placement (`make top-place`) takes about 25 minutes and is not part of CI.
