Top placement
=============

The top was run from synthesis to placement on the views of E4's placed
engine (LEF and one Liberty view a corner, from the engine's SDC, which sets
no driving cell on clk). The die is 730.512 by 429.84 um, 1.70 to 1, with
the notch cut out of the rows and blocked for placement and for routing on
M1 to M9. Engines stand R0 and MY in five columns, the second and third back
to back, so the three vertical channels are 5.18 um and the south channel
10.8 um. The strip above the east engines is 16.2 um.

Synthesis gives 7,028 cells of the top's own (2,885 flops after the read
port change, 119 of them on pclk) beside the eight engines.

Placer
------

T1 diverged in global placement (GPL-0305) after the timing pass had kept
the buffers of its virtual repair (+33% area) and the routability pass had
inflated the channel cells. Without the routability pass, T2 placed but
spread each logic cone over every channel: fillers up to the 0.6 target
density fill the whole free area at 4% utilization. T3 took the density from
the lower bound and diverged again in the timing pass. T4 and T5 run without
the timing and routability passes. T4 also asked the placer for 2%
overflow, but it stalled at 20% and was stopped.

The layout picture (doc/images/pipit_top_global_place.png) is T5 after
global placement and repair, before legalization: the notch is pink, and the
repair's buffers lie in it and, hidden under the engines, over them.

The placer leaves a tenth of the cells in the notch and over the engines,
where the blocked area gives its density no slope. The legalizer then has to
carry them tens of um, took 39 minutes in T2 and failed with the default
27 um limit. From T5 on, a hook moves such cells to the nearest row before
repair.

Scan flops and exceptions
-------------------------

In T2 the worst path was a pclk to pclk path bounded by 1250 ps:

.. code-block:: text

   Startpoint: paddr[7] (input port clocked by pclk)
   Endpoint: u_apb_regs.clear_mask[1]$_SDFFE_PN0P_
   Path Group: path delay
                            -3100.6   slack (VIOLATED)

Swapping flops by destroying them had dropped every capture flop from the
crossing exceptions, which then read ``set_max_delay -from [get_clocks
pclk] 1250``. Synthesis now changes the flops' type in place, and the
floorplan's SDC keeps its ``-to`` lists.

Timing
------

The top misses by several ns. Repair after placement inserted 33,065 buffers
in T2 and 63,007 in T5, most of them on nets that cross the engines, where
there are no rows:

.. code-block:: text

   [INFO RSZ-0038] Inserted 63007 buffers in 8518 nets.
   final | ... | -5581.792 |  -927821.9 | ... | u_collector.u_finish_queue.queue\[3\]\[2\]$_SDFFCE_PP1P_/D

A path from rd_valid to the read port's engine choice crossed the die four
times (T2, 3.6 ns), and the APB decode runs 100 um between gates. The long
paths are listed in the notes for the RTL; the nets of the distribution and
the collector reach all eight engines, up to 700 um, with about three
register stages.

Not checked
-----------

The floorplan check passes the box, notch proportions, columns, channels,
pin edges, pin sides and the 11 chains (277 clk flops at most, 119 on pclk),
and fails two items on T5 before legalization, whose run was stopped after
90 minutes in the legalizer: 3,049 cells in the notch, and
supply pins on M1, M2, M6 and M8 beside M9, which pdngen adds where rails
and straps end on the die edge. A POST_PDN hook now takes those shapes off
the pins (tried on the floorplan database, not yet in a run). The top's
global route, the clock tree and hold are not run.
