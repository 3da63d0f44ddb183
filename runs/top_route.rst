Top routing
===========

The top routes on M2 to M7, with the engines' M1 to M6 obstructions leaving
only M7 over them, so every horizontal wire must run in the row channel, the
south channel or the strip. The global route keeps its overflow
(``-allow_congestion``) and the detailed route stops after five rounds, so
that this first pass shows where the channels fall short. The hooks are in
flow/pipit_top/global_route.tcl and the settings in the routing part of
flow/pipit_top/config.mk.

Global route
------------

T26's first global route ran the flow's thirty rounds. After ten rounds each
took three to five minutes on 6 threads, and the run was stopped in round 26
after 45 minutes. The next one ran ten rounds and reached 76,800 tracks over
in 7 minutes:

.. code-block:: text

   M2             1007068        314702           31.25%             7 /  1 / 20449
   M3             1245289        398189           31.98%             1 /  9 / 32082
   M5             1025904        249850           24.35%             1 /  8 / 16563
   Total          5870917       1492943           25.43%            20 / 25 / 76800

The antenna repair at the end of the stage then left no routes for the next
step, which stopped:

.. code-block:: text

   [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

The platform has no diode cell and the kit no antenna rules, so the top
skips that repair (SKIP_ANTENNA_REPAIR), as well as the repair after global
routing, whose parasitics follow the overflow's detours (timing is repaired
after the tree and is left to the closing ECO after routing). The stage then
passed in 12 minutes.

T27 is the top as ``make`` rebuilt it from synthesis once the engine's
views had been written again from E20 (the flow's stages follow their input
files' dates). Its placement matches T26's (23,007 cells, setup +7.3 ps with
ideal clocks), and its tree clocked engines 0 to 3 at 358 to 407 ps against
a target of 365.0 ps and engines 4 to 7 at 462 to 585 ps. Hold repair ended
at -37.9 ps on ``u_read_port.beat_count[1]``. Its global route left 75,386
tracks over:

.. code-block:: text

   Total          5758841       1487868           25.84%            19 / 22 / 75386

Detailed route
--------------

T27's detailed route ran on 7 threads and ended its first round with
185,898 violations:

.. code-block:: text

       Completing 100% with 173541 violations.
   [INFO DRT-0199]   Number of violations = 185898.

It was stopped in its second round. The top therefore has no routed
database and no GDS yet, and its sign-off run, flat timing and the ECO
rehearsal on a routed top were not run. With this overflow, five rounds
will not give a routed database worth signing off: the channels need the
engine's pin order changed first.

===== ======================================== =========== =============
run   change                                   overflow    stage reached
===== ======================================== =========== =============
T26   30 rounds, repair after global routing   --          stopped
T26   10 rounds, no repair, antenna repair     76,800      EST-0005
T26   10 rounds, no repair, no antenna repair  76,800      global route
T27   rebuilt by make with E20's views        75,386      detailed route
===== ======================================== =========== =============
