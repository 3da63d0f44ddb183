Top respin, revision B
======================

Revision B of the top carries the late flag, bit 2 of ``EVENTS``, which a
codeword sets when it converges with ``2 n > ITER_LIMIT`` and a write of one
clears, as revision B's interface document states it in section Registers.
It goes in as a metal-only respin of the top's routed base, on revision B of
the engine. ``make respin-top`` builds it into ``build/respin_top`` from the
base that ``RESPIN_TOP_BASE`` names, ``make respin-top-metal-only`` compares
it with that base, and ``make respin-top-proof`` proves it with its own
sign-off configuration.

This run rehearses the respin on the frozen copy of T69's routed base, which
stays as it is. T69 is not clean (six detailed-route violations, setup and
hold misses and the slew pins of the pending list), so the figures below
show what the respin changes, not a revision to sign off.

Sources and engine
------------------

The make copies the committed RTL twice, as revision A and as revision B,
and applies the engine's threshold-step change and the top's late-flag
change to B. B's bench, model and documents take both changes' patches and
the bench's ``+cases`` patch, and B's model writes B's vector sets. The
flow's steps run on a copy of the committed flow. An earlier try read the
work tree's flow while its global-route script was being changed, and a
route session stopped (``can't rename "::repair_timing_helper"``); the
script now checks for the procedure first.

Revision B of the engine is the engine respin's database and GDS (B2, on
E24). Its folder held no views, so the top's respin writes them from that
database with the engine's own flow, one corner a session, and the abstract
equals the one that T69 was built on. The top needs no new engine pin: the
iteration count already crosses in the status byte, bits 7 to 2 of
``out_status``.

Patch and spares
----------------

The change needs seven new registers and the logic around them, placed at
three sites. The collector's site computes the flag into one spare flop
beside the returned flops. The core's site holds the flag's capture, the
sticky event bit, bit 2 of the clear mask and bit 2 of the status word on
four spare flops of the ``events`` groups, on ``clk``. The APB site holds
bit 2 of the clear mask and of the captured status word on two spare flops
of the ``apb`` groups, which are the die's only spare flops on ``pclk``, and
ORs the flag into ``prdata[2]`` by moving that flop's D pin onto the patch.

Each site's patch is synthesized onto the spare groups' gates and placed on
the nearest free spares. The table gives the spares used against those
within 20 um of the site's cells. The APB site found too few INVx2 within
20 um once the core's site had taken its share, and took its gates from
within 30 um.

========= ======== ==== =======================================
site      cell     used spares within 20 um of the site's cells
========= ======== ==== =======================================
collector SDFHx1   1    8, all on ``clk``
collector AOI21x1  1    4
collector AOI22x1  2    3
collector INVx2    2    8
collector NAND2x1  1    8
collector NOR3x1   1    4
collector OAI21x1  3    4
collector OAI22x1  1    4
core      SDFHx1   4    8, all on ``clk``
core      AOI21x1  2    4
core      INVx2    5    8
core      NAND2x1  2    8
core      NOR2x1   2    8
core      OAI21x1  2    4
core      XOR2x2   2    3
APB       SDFHx1   2    10, 4 of them on ``pclk``
APB       AOI21x1  2    5
APB       INVx2    7    10, some taken by the core first
APB       NAND2x1  3    10
APB       NAND3x1  4    5
APB       NOR2x1   6    10
APB       NOR3x1   3    4
APB       OAI21x1  1    5
relays    BUFx2    15   repeaters on the way
relays    INVx2    18   repeaters on the way
========= ======== ==== =======================================

The count near a site is taken before any spare is used, so the core's and
the APB site's counts share the ``events`` groups. In all the respin uses
92 spare cells (7 flops, 52 gates and 33 repeaters) and connects 240 of
their pins.

Relays
------

T69 places the ``ITER_LIMIT`` registers in the south channel at x 32 to
35 um, 570 um from the collector's returned flops at (386, 228) um, and the
status byte's registers by the output pins, 200 um east of those flops. The
comparison needs the limit and the count in the same cycle, so both are
carried to the collector's site on spare buffers and inverters, and the
flag is carried back to the core's site. A repeater stands about every
70 um, and each chain takes the spares that make its longest hop shortest.

The limit starts from the base's own copies at x 310 to 316 um in the south
channel, where the flow's BUFx16f chain towards the distribution already
carries it, and needs three repeaters a bit. Bit 0 of the limit is not
relayed, since ``2 n > N`` does not depend on it. A first plan took the
limit at its registers, with eight repeaters a bit, and missed setup at the
flag's flop by 168.4 ps at the slow corner. A second read the count at the
collector's site from the registers' own INVx1 nets, which then ran 200 um
west and reached the patch's gates at up to 977 ps of slew, with two
capacitance misses on those INVx1.

================================= ==== ===================== =============
relay                             bits repeaters a bit         longest hop
================================= ==== ===================== =============
``ITER_LIMIT`` bits 5 to 1        5    3                     102 um
iteration count, ``out_status``   6    1 or 2                79 um
the flag, collector to core       1    8                     77 um
clear mask bit 2, APB to core     1    none                  33 um
status bit 2, core to APB         1    none                  27 um
================================= ==== ===================== =============

Two of the change's signals could not be found in the base by their value
under the plan's random draw: the clear's start, whose word decode is always
low in the draw, and the request, which has no net of its own in the base.
The APB site's patch rebuilds both from their terms.

Route
-----

The rewiring makes 85 new nets, connects 240 spare pins and moves one load
of revision A, ``prdata[2]``'s D pin. It touches 159 nets in all: the 85
new ones, the tie nets of 27 spare groups, the outputs of the 7 spare flops
and 40 nets of revision A that the patch reads or replaces. These 159 nets
are routed again in a session of their own with every other wire held, as
in the engine's respin, and no other net is.

The route session takes the top's own global-route settings, so that M7 over
the engines counts. The first route of the first plan ended with six shorts
at five spares whose pins the router could not reach past held wiring
(two on the limit's chains and one at each of the three sites), and the
plan leaves those five out since. The last plan's route ended clean after
six rounds in 11.5 minutes, with a peak of 7.4 GB, and the whole of
``make respin-top`` from the plan to the timing took 27.7 minutes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 688.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0998] Respin: 159 nets routed, 168 tiles of 10.0 um to check.
   [INFO FLW-0986] Respin: 168 tiles checked, 1 spots where a new wire breaks a rule beside a held one.

The new wiring is 5,816 um: 2,567 um on M2, 1,930 on M3, 596 on M4, 110 on
M5, 601 on M6 and 12 on M7. The router's check after the splice finds one
spot, a Corner_Spacing marker on M2 at (43.763, 3.978) um between the
rerouted tie net ``spare_events1_low`` and the held net ``_00663_``. The
route session did not see it, and it is left open here.

Metal-only check
----------------

``make respin-top-metal-only`` runs the project's own check on the
respin's copy of T69's database and GDS against revision B's. It passes with
133,757 instances on each side, none added, removed, resized, moved or
reoriented, and no front-end layer changed:

========= ======= ==================
layer     changed changed area, um2
========= ======= ==================
M1        yes     0.269882
V1        yes     1.615140
M2        yes     85.918392
V2        yes     4.109616
M3        yes     114.141096
V3        yes     2.089584
M4        yes     75.267600
V4        yes     0.893376
M5        yes     21.502968
V5        yes     0.844032
M6        yes     79.273088
V6        yes     0.016384
M7        yes     0.413184
V7 to M9  no      0
front-end no      0
========= ======= ==================

Both GDS hold their eight engines, T69's revision A and the respin's
revision B, so these areas count the engine respin's own wiring eight times
as well. By the engine's own check that is 4.94 um2 of M2, 9.63 of M3, 6.21
of M4 and 6.11 of M6 an engine, most of the change on M3, M4 and M6 here.

The check also fails as it should on the top's base:
``make respin-top-metal-only-cases`` passes an unchanged copy of T69's GDS
and rejects the two spoiled cases of the engine's respin, which serve the
top as they are:

.. code-block:: text

   unchanged copy: passed
   tests/cases/metal_only_moved: rejected
   FAIL instances: 1 moved
   tests/cases/metal_only_frontend: rejected
   FAIL gds: front-end layer 11/0 (Active drawing) changed, 0.250000 um2

Proof and bench
---------------

``make respin-top-proof`` runs sign-off's equivalence and frozen checks with
revision B's own configuration, whose design description names B's RTL,
bench, model and specification in ``build/respin_top/tree/b`` and whose
``[frozen]`` table names the respin's copy of its base, byte for byte T69's.
Both pass. Equivalence compares the final netlist with B's synthesis, and a
separate run of the RTL check compares it with B's RTL itself:

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 66 s
   PASS  equiv        6 of 6 items passed, 80 s
   PASS  rtl          6 of 6 items passed, 65 s
           note: compared only with scan_en = 0

The frozen check finds no cell added, removed, resized or moved, the clock
tree, ports, pins and outline unchanged, M8 and M9 unchanged, and 159 nets
routed again, the respin's own count.

B's bench at RTL passes all twelve runs (``signoff run --only bench``, 16 of
16 items, 42 s). Its registers run includes the late-flag sequence, which
picks workload codeword 0, converging after 3 iterations.
At gate level (``signoff run --only gatesim``) every run passes on B's
synthesis and on the respin's final netlist, from three random starts and
from all ones, 24 of 24 items in 124 s. On the final netlist the late-flag
sequence of the registers run reads the flag from the spare flops.
Sign-off's crossing check with B's configuration passes 6 of 6 items, with
the two spare flops named among the qualified sources.

Timing
------

``build/respin_top/timing.txt`` times both revisions on their own
extraction with sign-off's functional constraints at the slow and fast
corners, A with the engine's revision A views and B with revision B's, and
B with the bounds of its two crossing captures (below). The rows for the
change's endpoints take the seven spare flops' D pins and ``prdata[2]``.
Revision A has only ``prdata[2]`` there, since its spare flops are tied.

========================================= ========================= =========================
figure                                    revision A (T69)          revision B
========================================= ========================= =========================
setup, slow                               -178.7 ps, 18 ends        -178.8 ps, 17 ends
setup total negative, slow                -854.8 ps                 -854.1 ps
hold, slow                                -75.7 ps, 18 ends         -74.8 ps, 18 ends
setup, fast                               +12.8 ps                  +12.7 ps
hold, fast                                -155.4 ps, 258 ends       -154.8 ps, 256 ends
pins over the 320 ps slew limit           304                       327
pins over the capacitance limit           0                         0
setup into the change's endpoints, slow   +5,338.2 ps               +33.1 ps
hold into the change's endpoints, fast    +9.9 ps                   +14.1 ps
========================================= ========================= =========================

The misses are T69's: the worst figures move by less than 1 ps and the
counts by at most two endpoints. The change's worst
setup endpoint is the flag's flop at the collector. Its path leaves
``cfg_limit[5]``, whose clock arrives 146 ps later than the flag's flop's,
runs on the base's BUFx16f chain to x 314 um and then on three spare
repeaters to the comparator. The first repeater's 300 ps holds most of the
wire of its hop:

.. code-block:: text

                   19.7    0.4  991.6 ^ u_core_regs.cfg_limit[5]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
        2   44.9   21.8   96.8 1483.1 v wire16664/Y (BUFx16f_ASAP7_75t_R)
        1   10.9  203.3  300.1 1783.2 ^ spare_2_invx2_0/Y (INVx2_ASAP7_75t_L)
        1   11.3  109.0   79.6 1862.8 v spare_4_invx2_0/Y (INVx2_ASAP7_75t_L)
        2   14.2   77.0   83.2 1945.9 v spare_6_bufx2_0/Y (BUFx2_ASAP7_75t_L)
        1    2.0   51.5   24.8 2046.5 ^ spare_collector1_nor3x1_0/Y (NOR3x1_ASAP7_75t_L)
                   23.0    0.9 2095.7 ^ spare_collector0_sdfhx1_1/CLK (SDFHx1_ASAP7_75t_L)
                                 33.1   slack (MET)

Revision B has 23 pins over the slew limit that A does not. They lie on the
nets that the relays start from and on the relays' first repeaters: the six
INVx1 nets of the iteration count, which also feed the ``out_status[7:2]``
output buffers (up to 560 ps at ``output12182/A``), the first repeaters of
the count and the limit (up to 605 ps at ``spare_6_invx2_0/A``), and two D
pins of the distribution's configuration registers on the limit's copies
(421 ps). The relays' hops run 60 to 100 um, the first of each from a net of the
base whose route is rebuilt with that branch, and the count's INVx1 cannot
drive it. For the top's real base the first repeater should come from beside the
source's driver. That was not tried here.

B's two new crossing captures, the core's copy of bit 2 of the clear mask
and the APB side's copy of bit 2 of the status word, are spare flops, which
the top's committed crossing constraints do not name. Timed without bounds,
the clear mask's capture showed -706.2 ps of hold at the slow corner as a
synchronous path. The respin writes ``build/respin_top/crossings.sdc`` with
the committed bounds for the two flops that its plan took, B's timing here
reads it, and B's sign-off configuration lists it beside the committed
constraints in both modes.

Views and hand-off
------------------

``make respin-top-views`` writes B's abstract and its slow, typical and fast
timing views, one corner a session, in 78 s, and ``make handoff-top-b``
collects them with B's GDS, netlist and parasitics into
``build/handoff/pipit_top_b``, 11 files. The hand-off's constraints are the
committed ones and leave out B's crossing bounds.

Not run or open
---------------

* The router's check after the splice finds one Corner_Spacing spot on M2,
  between the rerouted tie net ``spare_events1_low`` and a held net. It was
  the same in the last two routes and was not mended.
* B has 23 more pins over the slew limit than A, on the relays' first hops,
  among them the inputs of the ``out_status[7:2]`` output buffers.
* The timing above is the respin's own, in the functional mode only.
  Sign-off's slack, electrical, routing, DRC, LVS, power and IR checks, and
  the whole run (``make respin-top-signoff``), were not run on B, since a
  whole run of the top takes over an hour on four threads.
* The crossing bounds and the crossing list of B's configuration name the
  spare flops that the plan took on T69. A respin on another base may take
  others, and the configuration's list must follow.
* The respin was not run on T70, the top's newer base, which was still
  being routed.
* Each relay, the limit's above all, is placed by distance alone. The route
  puts most of the new wire on M2 and M3 (4,497 of 5,816 um), and no route
  layer was set for the relays.

T76
---

``make respin-top`` on T76's final report, with engine revision B5's views,
4 threads. The view step passed: B5's abstract adds nothing to A's pin
margin, so A's abstract stands. The plan first stopped:

.. code-block:: text

   the apb site finds too few spares within 40 um: AOI21x1 4 of 3, INVx2 7 of 8, NAND2x1 10 of 3, NAND3x1 6 of 4, NOR2x1 10 of 7, NOR3x1 6 of 2, OAI21x1 4 of 1

The same plan stopped the same way on T75's final report. Where a site
lacks inverters and has NAND2x1 spares to spare, the plan now ties both
inputs of a spare NAND2x1 and uses it as an inverter
(``stand_in_inverters`` in eco/respin_top/plan.py). On T76 the apb site
then fits within 20 um, with two such gates:

.. code-block:: text

   stand-in apb: 2 INVx2 as NAND2x1 with tied inputs, within 20 um: ...
   new nets: 91, spare pins connected: 255, loads moved: 1
   [INFO FLW-0994] Respin: 91 new nets, 255 spare pins connected, 1 loads moved, 165 nets touched.

The route of the 165 touched nets, every other net held, did not end clean:

============ ========== ================================================
attempt      violations spares named in the way
============ ========== ================================================
1            17         10 (repeaters of the collector's relays and
                        ``spare_events0_nand2x1_1``)
2            28         13 (relay repeaters, ``spare_collector0_aoi22x1_0``)
3            32         13 (relay repeaters and gates of the collector
                        site)
============ ========== ================================================

After each attempt, the plan left the named spares out and placed the
patch again, and after the third ``make respin-top`` stopped, so B is not
built on T76 and its sign-off did not run. The second attempt's violations are 25 shorts and 3 spacing
faults, nearly all at x 440 to 460 um and y 210 to 250 um: the strip
between the east engines and the notch, where the collector's relays
(``respin_collector_limit_*``, ``respin_collector_iterations_*``) meet the
held nets on M2. On T69 the respin routed clean. Why T76's strip leaves
the relays no room was not looked into; each relay's repeaters are placed
by distance alone, and no layer is set for the relays. The third
attempt's 32 violations (22 shorts) lie at x 442 to 503 um: 19 at y 225
to 255 um, by the strip, 10 at y 35 to 65 um, in the vertical channel
between the lower engines, and 3 elsewhere.
