Runs
====

Every run is at the slow corner (SS, 0.63 V, 100 C) with scan flops, the
RTL's clock gates, 5% derates, 10% on the memory macros and the locked
uncertainty. Timing is with ideal clocks and placement parasitics. Overflow
is from a global route of the placed database (flow/common/congestion.tcl).
Area is the cell area with taps, without macros. Routed rows are the
sign-off command's figures from the extracted layout: setup at SS, hold at
the worst corner (FF), and the DRC count of its deck.

===== ====== ============ ======= ========= ======= ========= ====== ======== ======== ====================
run   level  stage        WNS ps  TNS ps    hold ps overflow  DRC    cells    area um2 record
===== ====== ============ ======= ========= ======= ========= ====== ======== ======== ====================
E1    engine placed       +69.9   0         -16.5   --        --     43,904   5,967    engine_placement.rst
E2    engine placed       -3.7    -7        -16.9   --        --     37,600   5,820    engine_placement.rst
E3    engine placed       +39.8   0         -15.9   363,886   --     37,947   5,902    engine_placement.rst
E4    engine placed       +10.5   0         -15.6   87,059    --     37,538   5,804    engine_placement.rst
E5    engine placed       +15.4   0         -4.5    9,330     --     37,257   5,711    engine_placement.rst
E6    engine placed       +28.2   0         -4.2    1,074     --     37,345   5,725    engine_placement.rst
E7    engine placed       +14.0   0         -4.7    602       --     37,128   5,706    engine_placement.rst
E8    engine placed       -9.8    -41       -4.1    371       --     36,945   5,693    engine_placement.rst
E9    engine clock tree   -53.9   -73       +6.3    --        --     49,344   6,833    engine_route.rst
E10   engine clock tree   0.0     0         -3.1    --        --     44,814   6,504    engine_route.rst
E10   engine global route --      --        --      82        --     --       --       engine_route.rst
E11   engine clock tree   +4.7    0         +9.5    --        --     42,626   6,544    engine_route.rst
E12   engine placed       +31.1   0         -4.5    --        --     38,412   5,898    engine_route.rst
E12   engine clock tree   +4.7    0         +9.5    722       --     42,626   6,544    engine_route.rst
E13   engine placed       +18.7   0         -4.5    --        --     38,365   5,891    engine_route.rst
E13   engine clock tree   -6.9    -7        +7.4    586       --     42,730   6,553    engine_route.rst
E14   engine placed       +7.3    0         -4.1    --        --     38,343   5,887    engine_route.rst
E14   engine clock tree   -0.6    -1        +8.0    402       --     42,988   6,571    engine_route.rst
E15   engine placed       +31.5   0         -4.2    --        --     38,357   5,891    engine_route.rst
E15   engine clock tree   +0.8    0         +4.5    --        --     43,208   6,602    engine_route.rst
E16   engine placed       +52.5   0         -4.4    --        --     38,398   5,867    engine_route.rst
E16   engine clock tree   +1.5    0         +9.7    2,424     --     42,412   6,495    engine_route.rst
E17   engine global route --      --        --      81        --     --       --       engine_route.rst
E18   engine global route --      --        --      81        --     --       --       engine_route.rst
E19   engine global route -17.1   --        --      0         --     --       --       engine_route.rst
E19   engine routed       -23.4   -146      -20.3   0         0      47,354   6,719    signoff.rst
E20   engine routed       -17.2   -76       +8.3    0         0      46,041   6,685    signoff.rst
E21   engine placed       +43.0   0         -4.1    --        --     38,364   5,891    engine_route.rst
E21   engine clock tree   -23.7   -70       +7.3    --        --     42,636   6,377    engine_route.rst
E21   engine global route --      --        --      0         --     --       --       engine_route.rst
E21   engine routed       -76.6   -3,682    -7.9    0         0      45,412   6,652    signoff.rst
E22   engine placed       +84.6   0         -4.3    --        --     38,273   5,883    engine_route.rst
E22   engine clock tree   +1.5    0         +9.2    --        --     --       --       engine_route.rst
E22   engine global route -0.2    --        --      0         --     --       --       engine_route.rst
E23   engine ECO round 1  +2.3    --        -34.1   0         0      --       --       engine_route.rst
E23   engine ECO round 2  -104.3  --        -48.6   0         0      --       7,104    engine_route.rst
B1    engine respin       +37.4   --        -7.1    0         0      --       6,937    engine_respin.rst
E24   engine routed       +40.3   --        +10.0   0         0      --       6,940    engine_route.rst
B2    engine respin       +36.3   --        +10.1   0         0      --       6,940    engine_respin.rst
B3    engine respin       +21.7   --        +10.5   0         0      --       6,748    engine_respin.rst
B5    engine respin       +21.8   --        +10.5   0         0      --       6,748    engine_respin.rst
E26a  engine placed       +32.7   0         -7.5    2,445     --     39,713   6,003    engine_route.rst
E26a  engine global route --      --        --      186       --     --       --       engine_route.rst
E26b  engine placed       +55.6   0         -5.5    --        --     39,746   6,010    engine_route.rst
E26b  engine global route --      --        --      62        --     --       --       engine_route.rst
E26c  engine placed       +53.8   0         -6.9    --        --     39,413   --       engine_route.rst
E26c  engine global route --      --        --      72        --     --       --       engine_route.rst
E26d  engine placed       +89.8   0         -7.1    --        --     38,696   5,939    engine_route.rst
E26d  engine global route --      --        --      102       --     --       --       engine_route.rst
E26e  engine placed       +27.9   0         -7.6    --        --     38,975   5,972    engine_route.rst
E26e  engine global route --      --        --      50        --     --       --       engine_route.rst
E26f  engine placed       -20.9   -207      --      --        --     39,228   --       engine_route.rst
E26g  engine placed       +1.8    0         --      --        --     39,200   --       engine_route.rst
E26h  engine placed       +74.7   0         --      --        --     --       --       engine_route.rst
E26j  engine placed       +39.8   0         --      --        --     39,120   --       engine_route.rst
E26j  engine global route -135.4  -1,733    -244.7  0         --     --       --       engine_route.rst
E27   engine global route +0.3    0         +10.0   0         --     --       --       engine_route.rst
E27   engine routed       -39.0   --        -17.3   0         0      --       --       engine_route.rst
E27   engine sign-off     +23.6   --        +10.3   0         0      --       6,748    signoff.rst
E28   engine clock tree   +0.2    0         +8.9    --        --     --       --       engine_route.rst
E29   engine clock tree   +1.9    0         +5.8    --        --     --       --       engine_route.rst
E29   engine global route --      --        --      2         --     --       --       engine_route.rst
E30   engine clock tree   +1.9    0         +5.8    --        --     --       --       engine_route.rst
E30   engine global route --      --        --      2         --     --       --       engine_route.rst
C1    engine placed       +115.6  0         -16.5   --        --     37,439   5,788    make ci at 9d64b14
C2    engine placed       -9.8    -41       -4.1    --        --     36,945   5,693    make ci at e500821
T1    top    global place --      --        --      --        --     --       --       not written yet
T2    top    placed       -3,100  -529 ns   --      --        --     16,730   3,196    not written yet
T3    top    global place --      --        --      --        --     --       --       not written yet
T6    top    global place --      --        --      --        --     --       --       top_placement.rst
T7    top    placed       -749.9  -758 ns   -2.5    --        --     22,810   4,381    top_placement.rst
T8    top    global place --      --        --      --        --     --       --       top_placement.rst
T9    top    placed       -53.8   -404      -2.2    590,904   --     19,991   3,881    top_placement.rst
T10   top    legalize     --      --        --      --        --     --       --       top_placement.rst
T11   top    placed       -286.6  -5,559    -2.1    --        --     21,977   4,235    top_placement.rst
T12   top    placed       +8.3    0         +2.3    654,296   --     20,847   3,979    top_placement.rst
T13   top    placed       +9.8    0         +0.1    327,022   --     20,441   3,863    top_placement.rst
T14   top    placed       -28.1   -28       -0.7    --        --     28,509   5,691    top_placement.rst
T15   top    placed       +8.3    0         -0.7    604,276   --     24,958   4,859    top_placement.rst
T16   top    placed       +13.8   0         -0.7    --        --     24,504   4,608    top_placement.rst
T17   top    placed       -92.5   -93       -2.0    160,274   --     22,248   4,294    top_placement.rst
T18   top    clock tree   -388.6  -4,354    -218.4  --        --     --       --       top_clock.rst
T19   top    placed       -92.7   -93       -2.1    178,766   --     22,701   4,371    top_placement.rst
T20   top    placed       -222.2  -1,007    -1.6    --        --     22,763   4,384    top_placement.rst
T21   top    clock tree   -381.0  -5,782    -244.7  --        --     --       --       top_clock.rst
T22   top    placed       -61.6   -62       -1.6    182,096   --     23,158   4,436    top_placement.rst
T23   top    placed       +5.7    0         -0.2    131,460   --     23,811   4,630    top_placement.rst
T24   top    placed       --      --        --      230,982   --     --       --       top_placement.rst
T25   top    clock tree   -172.3  -4,589    -1.3    --        --     32,788   5,594    top_clock.rst
T26   top    clock tree   -20.9   --        -3.7    --        --     --       --       top_clock.rst
T26   top    global route --      --        --      76,800    --     --       --       top_route.rst
T27   top    global route --      --        -37.9   75,386    --     23,007   4,497    top_route.rst
T28   top    placed       +16.0   0         -1.5    94,563    --     23,614   4,590    top_route.rst
T28   top    global route --      --        --      69,773    --     --       --       top_route.rst
T28   top    routed       -453.8  -17,890   -280.5  69,773    3,424  32,248   5,384    signoff.rst
T29b  top    placed       +0.4    0         +2.6    158,982   --     23,384   4,579    top_route.rst
T29d  top    placed       +19.4   0         +0.7    58,242    --     23,363   4,571    top_route.rst
T29e  top    placed       +9.8    0         +0.3    108,252   --     23,632   4,656    top_route.rst
T29g  top    placed       +1.1    0         +0.5    52,481    --     23,209   4,535    top_route.rst
T30   top    placed       +4.5    0         +0.5    59,895    --     23,201   4,535    top_route.rst
T30   top    global route --      --        --      48,245    --     --       --       top_route.rst
T31   top    placed       +23.0   0         -2.0    54,151    --     23,190   4,535    top_route.rst
T32   top    placed       +22.5   0         -1.8    --        --     23,223   4,542    top_route.rst
T32   top    global route -264.3  --        --      37,591    --     --       --       top_route.rst
T33   top    placed       +14.4   0         -2.0    --        --     23,199   4,538    top_route.rst
T33   top    global route -373.5  -4,138    --      38,990    --     --       --       top_route.rst
T34   top    global route -451.4  -5,874    --      40,341    --     --       --       top_route.rst
T35   top    placed       +13.3   0         -2.0    --        --     23,554   4,646    top_route.rst
T35   top    global route -392.4  -6,544    --      27,314    --     --       --       top_route.rst
T36   top    placed       +1.3    0         -1.9    --        --     24,058   4,731    top_route.rst
T36   top    global route -248.5  -2,196    --      13,814    --     --       --       top_route.rst
T38   top    placed       +4.0    0         -2.2    --        --     24,103   4,743    top_route.rst
T38   top    global route -350.4  -1,883    --      11,660    --     --       --       top_route.rst
T39   top    placed       +27.1   0         -1.8    --        --     24,121   4,765    top_route.rst
T39   top    global route -375.6  -3,292    --      88,317    --     --       --       top_route.rst
T40   top    placed       +8.7    0         -0.9    --        --     24,103   4,744    top_route.rst
T40   top    global route -137.2  -605      --      13,650    --     --       --       top_route.rst
T41   top    global route -349.4  -3,055    --      8,095     --     --       --       top_route.rst
T42   top    placed       +2.2    0         -2.2    --        --     24,065   4,736    top_route.rst
T42   top    global route -148.0  -881      --      12,137    --     --       --       top_route.rst
T43   top    placed       +21.0   0         -2.3    --        --     24,295   4,764    top_route.rst
T43   top    global route -118.4  -1,327    -148.1  9,472     --     --       --       top_route.rst
T44   top    placed       +11.1   0         -2.2    --        --     24,276   4,758    top_route.rst
T44   top    global route -137.7  -2,067    --      9,132     --     --       --       top_route.rst
T45   top    global route -251.3  -3,031    --      4,455     --     --       --       top_route.rst
T46   top    placed       +10.0   0         -2.3    --        --     24,267   4,756    top_route.rst
T46   top    global route -97.9   -700      --      4,309     --     --       --       top_route.rst
T47   top    placed       +9.1    0         -2.2    --        --     24,241   4,749    top_route.rst
T47   top    global route -108.6  -1,834    --      5,406     --     --       --       top_route.rst
T48   top    placed       +20.9   0         -2.3    --        --     24,271   4,760    top_route.rst
T48   top    global route -51.3   -478      -128.9  3,675     --     --       --       top_route.rst
T49   top    placed       +18.1   0         -2.4    --        --     24,278   4,760    top_route.rst
T49   top    global route -63.7   -800      -179.4  2,773     --     --       --       top_route.rst
T50   top    global route -58.8   -790      -191.8  2,370     --     --       --       top_route.rst
T51   top    placed       +21.4   0         -2.0    --        --     24,303   4,733    top_route.rst
T51   top    global route -101.1  -986      -94.8   4,057     --     --       --       top_route.rst
T52   top    global route -1504.9 -11,457   -448.9  2,033     --     --       --       top_route.rst
T54   top    placed       +13.5   0         -2.3    --        --     24,343   4,816    top_route.rst
T54   top    global route -367.0  -5,454    -344.8  1,940     --     --       --       top_route.rst
T54r  top    routed       --      --        --      1,940     1,460  --       --       top_route.rst
T55   top    placed       +14.5   0         -2.2    --        --     24,415   4,833    top_route.rst
T55   top    global route -175.3  -803      -88.8   2,212     --     --       --       top_route.rst
T55b  top    global route -1556.0 -259,117  -605.2  2,024     --     --       --       top_route.rst
T56   top    placed       +15.0   0         -2.2    --        --     24,415   4,833    top_route.rst
T56   top    global route -2580.4 -327,772  -643.7  1,928     --     --       --       top_route.rst
T56c  top    global route -85.2   -775      -92.4   2,262     --     --       --       top_route.rst
T57   top    global route -122.6  -585      -106.0  1,785     --     --       --       top_route.rst
T58   top    placed       +8.5    0         -1.7    --        --     23,723   4,705    top_route.rst
T58   top    global route -97.4   -1,351    -55.6   841       --     --       --       top_route.rst
T59   top    placed       +5.5    0         -2.5    --        --     23,727   4,691    top_route.rst
T59   top    global route -39.9   -302      -69.1   942       --     --       --       top_route.rst
T60   top    global route -121.6  -2,728    -70.8   280       --     --       --       top_route.rst
T61   top    global route -151.3  -2,410    -326.6  249       --     --       --       top_route.rst
T62   top    global route -117.3  -2,421    -48.1   246       --     --       --       top_route.rst
T62r  top    routed       --      --        --      246       3,814  --       --       top_route.rst
T63   top    global route -93.8   -1,371    -38.7   74        --     --       --       top_route.rst
T63r  top    routed       --      --        --      74        145    --       --       top_route.rst
T64   top    placed       +1.0    0         -2.2    --        --     23,680   4,697    top_route.rst
T64   top    global route -132.0  -3,706    -29.0   257       --     --       --       top_route.rst
T65   top    global route -164.0  -3,985    -43.0   14        --     --       --       top_route.rst
T66   top    placed       +0.4    0         -2.3    --        --     23,685   4,698    top_route.rst
T66   top    global route -81.1   -1,391    -43.3   11        --     --       --       top_route.rst
T66r  top    routed       --      --        --      11        237    --       --       top_route.rst
T66p  top    routed       --      --        --      11        246    --       --       top_route.rst
T67   top    global route --      --        --      5         --     --       --       top_route.rst
T67r  top    routed       --      --        --      5         290    --       --       top_route.rst
T68   top    placed       +1.2    0         -2.3    --        --     22,785   4,530    top_route.rst
T68   top    global route -108.2  -2,054    -25.3   0         --     --       --       top_route.rst
T68r  top    routed       -310.3  -3,462    -138.0  0         2      --       5,051    signoff.rst
T69   top    placed       -3.3    -3        -2.2    --        --     22,871   4,542    top_route.rst
T69   top    global route -125.7  -1,563    -52.5   0         --     --       --       top_route.rst
T69r  top    routed       -196.3  -1,088    -206.1  0         2      --       5,039    signoff.rst
T70   top    placed       +0.4    0         -2.3    --        --     23,144   4,577    top_route.rst
T70   top    global route -31.3   -60       +10.0   0         --     --       --       top_route.rst
T70b  top    global route -12.7   -28       +10.0   0         --     --       --       top_route.rst
T70br top    routed       -117.3  -409      -16.7   0         2      --       5,274    signoff.rst
T71p0 top    placed       -9.0    -9        -2.3    --        --     24,021   4,748    top_route.rst
T71p0 top    global route -67.0   -685      --      0         --     --       --       top_route.rst
T71p  top    placed       +8.4    0         -2.3    --        --     24,092   4,752    top_route.rst
T71p  top    global route -7.6    -12       --      0         --     --       --       top_route.rst
T71pr top    routed       --      --        --      0         1      --       --       top_route.rst
T72p  top    placed       +21.5   0         -2.3    --        --     24,108   4,755    top_route.rst
T72p  top    global route -31.5   -71       --      0         --     --       --       top_route.rst
T73p  top    global route -14.0   --        --      0         --     --       --       top_route.rst
T73q  top    global route -9.6    -14       --      0         --     --       --       top_route.rst
T74p  top    routed       -56.3   --        -5.2    0         18     --       --       top_route.rst
T75   top    global route +11.1   0         +7.9    0         --     --       --       top_route.rst
T75   top    routed       -85.8   -3,044    -19.5   0         --     --       --       signoff.rst
T76   top    global route +3.8    0         +7.9    0         --     --       --       top_route.rst
T76   top    routed       -71.2   -1,051    -15.8   0         2      --       --       signoff.rst
U1    top    placed       +5.9    0         -1.1    78,218    --     22,352   4,317    top_placement.rst
U2    top    placed       +4.6    0         -1.8    98,703    --     22,962   4,421    top_placement.rst
===== ====== ============ ======= ========= ======= ========= ====== ======== ======== ====================

T1 and T3 diverged in global placement, T4 stalled at 20% overflow and was
stopped. T5's figures are the repair's after global placement (its cell
count includes the taps and end caps); its legalization was stopped after 90
minutes without a result. T2's hold is unbounded
because its crossing exceptions had lost their endpoints.

E3's overflow is from 50 rip-up rounds with the clock nets routed as signals,
E4's to E8's from ten rounds without nets of more than 500 pins, so E3 is
not comparable with the others. The engine's SLVT share is 8.4% from E2 on
(12.7% in E1).

E9's and E10's rows after the tree are with propagated clocks, setup at the
slow corner and hold at the fast one. E10's global route failed with 82
gcells over capacity after 30 rounds, so no run has reached detailed
routing.

From E11 on the engine carries spares, which its cell counts and areas
include. The overflow in the rows of E12 to E16 after the tree is from five
rounds of the platform's global route with the tree's non-default rules
taken off, to compare the floorplans. Thirty such rounds left 53 gcells over
on E14 and 69 on E15. The stock global route (make engine-grt, 30 rounds)
reached zero on none of E12 to E15, and E16's was stopped in its
eleventh round. E11's placement equals E12's.

T13 to T20 have the row channel. T14's and T16's global routes were
stopped, T14's on a fault in its register moves and T16's on its chains.
T18's figures are after the stock tree with placement parasitics and before
hold repair, whose 6,569 buffers stopped at the resizer's limit. U1 and U2 are
trials on an engine LEF with its pins moved by script, not engines that
exist.

E21 and T28 were built from RTL in one session, the top on E21's views
from its tree stage. T28's routed row is sign-off's reading of a detailed
route that stopped with 27,743 violations; its overflow is the global
route's, and its DRC count is the deck's markers.

T29b to T29g are on views from E22's placement, T30 and T31 on views from
E22's route before its ECO and T32 to T54 on E22's final views (T34 on T33's placement, T45 on T44's tree with M7 over the engines, T46 to T48 on T44's floorplan, T49 to T54 with the upper row moved, T50 on T49's placement, T52 to T54 with thirty rounds of global route, T54r a detailed route of T54 for ten rounds as a probe, T55 to T57 on E24's views with T55b and T56 at thirty rounds, T56c and T57 on T56's tree, T41 T38's tree with a 15% reserve on M2 and M3, a probe); T28's placed overflow is the same measure
on E21's tree-stage views. The E22 rows after the tree and the global route
are the flow's (placement and global-route parasitics).

T71p0 and T71p are probes on the views of the engine's placed database,
built while the engine was built again from RTL: their engines carry no
clock tree, so they compare with each other, not with T70. T71pr is T71p's
detailed route, whose DRC count is the router's.
T72p is such a probe on E26a's placed views, with the ``clk`` pin on the
west edge and its lead-in. E26a to E26g were stopped after their global
route, E26b's at its repair's legalization and E26c's at its incremental
route; E26f's and E26g's routes were stopped at round 15, and E26h at its
tree stage. E26j's global-route row gives setup after the route's repair
and hold before it; the stage stopped at its legalization. E27's
global-route row gives the flow's figures after that stage's repair, and
its routed row the flow's extraction before the closing ECO, read against
the source constraints as sign-off reads them, with the router's count,
and its last row sign-off's reading after the closing step (setup at SS,
hold at the worst corner, the deck's count). T73p and T73q are probes on
E26j's tree-stage views, T74p on E27's routed views before its closing
ECO; T74p's routed row is the closing step's first reading (setup at SS,
hold at FF) with the router's count, and the run was stopped there.
E28's and E29's clock-tree rows are the tree stage's own figures after its
repair (placement parasitics). E29's global route was stopped after its
first route and ``repair_design``, with 2 overflow; E28's routed database
was read for its port registers' clock arrivals only. E30's rows are E29's
tree stage and first route again; its stage stopped on the clock detour
check after that route in each of its four attempts.

E24's and B2's rows are sign-off's readings of the engine after its final ECO
and of revision B on it (setup at SS,
hold at FF). E23's rows are the flow's extraction after each round of a closing ECO
with a clock balance that was taken out; its round 2 row is sign-off's
reading (setup at SS, hold at FF). B1 is revision B of the engine, the
metal-only respin of E22, as sign-off reads it.
