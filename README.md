# Pipit-LDPC

Pipit-LDPC is the LDPC decoder cluster of an SSD controller's read path,
implemented in ASAP7 at 800 MHz. It decodes quasi-cyclic codewords of 19,200
bits (128-bit circulants, 20 block rows by 150 block columns) with a tabu
bit-flipping algorithm. The cluster top `pipit_top` takes codewords on a
256-bit valid/ready stream, dispatches each to one of eight hardened engines
`pipit_engine`, and returns the corrected 16,640 data bits with tag and status
on a 128-bit stream. A 32-bit APB3 port sets the decoding parameters.

![placed engine](doc/images/pipit_engine_place.png)

The placed engine (`make engine-place engine-image`), with the even and odd
bank macros along the north and south edges and the syndrome macros in the
west strip.

## Status

This is the trial netlist. Both levels are synthesized at full size, the
engine is placed on its designed floorplan, and the top's placement has not
finished yet. Nothing is routed and nothing is signed off. The engine's
placement overflows global routing over the bank macros, so the engine needs
rework before it can route (runs/engine_placement.rst), and the engine count
is open (runs/trial_synthesis.rst). Open items stand in
`signoff/pending` and `tb/pending`.

| target | limit | measured | run |
| --- | --- | --- | --- |
| engine placed setup slack, SS, ideal clocks | >= -62 ps (trial), 0 at sign-off | +115.6 ps | run C1 (`make ci` at 9d64b14) |
| engine utilization, start / placed | 46% | 44.7% / 46.2% | same |
| engine SLVT share | <= 32% | 8.4% of cells | same |
| engine scan chains | <= 300 flops | 21 chains, all 5,849 flops stitched, floorplan check passed | same |
| engine global route overflow | none | 87% of M2-M6 used, heavy overflow over the banks | run E3, runs/engine_placement.rst |
| cycles per codeword, sustained workload | <= 150 | 150 | `signoff run --only bench`, run C1 |
| mean iterations of the workload | >= 4.0 | 4.31 | same |
| mutants caught | 85% / 70% | top draw passed; engine draw 80% (open) | run C1 |
| cells, engine (synthesis) | 56,000 planned, 84,000 allowed | 36,057 | runs/trial_synthesis.rst |
| cells, top own logic (synthesis) | 20,000 planned, 30,000 allowed | 7,036 | same |
| top placement, clocks, routing, IR drop, DRC, LVS, spares | as locked | not run | |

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
cross-check, `signoff run --only lock,design,bench,mutants` at both levels,
the engine's flow through placement, the floorplan check on the placed engine
(with spoiled cases that must fail), and `signoff run --early` on the placed
engine and on the synthesized top.
