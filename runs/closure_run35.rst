Closure run 35
==============

Run 35 is ``make final THREADS=8`` in a fresh clone of the repository, with ``build/`` empty, on a 15-core machine
with 47 GB of memory and a 48 GB swap file. It is the first run of the whole flow with the frozen outline, the new
power grid, placement at a density of 0.55, our own clock trunks and planned tree, scan reordering by clock leaf,
global-route layer adjustments with repair at global route, the detailed router run to its end, and the ECO stage.

The first try stopped at the clock tree (``Error: cts.tcl, 90 can't read "block": no such variable``). The flow
sources its hooks inside a procedure, and ``flow/scan_reorder.tcl`` read the block through ``global``. The procedure
now looks the block up itself (17d8d34), and ``make`` resumed at the clock tree with the placement kept, since the
placement's inputs had not changed. Everything below comes from the clone at 17d8d34.

Stages
------

=============================== =========== ===============================================================
stage                           time        result
=============================== =========== ===============================================================
synthesis                       6 min 56 s
floorplan, macros, taps, grid   3 min 36 s
global placement                8 min 48 s
resizing, detailed placement    18 min 9 s  setup +0.004 ps after placement repair (883 endpoints repaired),
and placement repair                        27,160 um2, 56% utilization
clock tree and repair           22 min 58 s setup 0.0 ps, hold -34.0 ps (TNS -0.1 ns) from placement
=============================== =========== ===============================================================

Clock tree
----------

The tree hook split 296 clock gates into 2,327 leaf gates and added 226 leaf buffers for the ungated loads, then built
each group's trunk and planned tree:

.. code-block:: text

    [INFO FLW-0980] group0_mux: trunk of 180.2 um with 2 buffers to (146.6, 71.3), 85 tree buffers over 491 leaf drivers of 5242 flops.
    [INFO FLW-0980] group1_mux: trunk of 162.5 um with 2 buffers to (136.0, 63.6), 85 tree buffers over 438 leaf drivers of 5661 flops.
    [INFO FLW-0980] group2_mux: trunk of 156.0 um with 2 buffers to (87.9, 108.3), 85 tree buffers over 971 leaf drivers of 5935 flops.
    [INFO FLW-0980] group3_mux: trunk of 224.3 um with 2 buffers to (155.1, 106.3), 85 tree buffers over 633 leaf drivers of 5791 flops.
    [INFO FLW-0971] Scan chains in leaf order: 19317 of 22820 links within one leaf, 7121 before; 74203 um between flops, 49594 um before; 2 synchronizer pairs kept; 43 buffers removed from the old scan paths.
    [INFO FLW-0983] group3_mux: 0 delay buffers, mean register clock arrival 324.0 ps, latest 366.3 ps.
    [INFO FLW-0942] 9 balance buffers of 21.7 ps on cfg_clk: mean arrival 320.6 ps against clk 325.4 ps.

``scripts/clock_tree_report.sh`` on the tree's database (``4_1_cts.odb``, clock wires estimated on M5, no SPEF):

=============== ================== ================== ===================
clock           SS insertion       SS skew            FF insertion, skew
=============== ================== ================== ===================
``clk``         289.4 to 366.5 ps  77.1 ps            193.5 to 268.8 ps,
                                                      75.3 ps
``cfg_clk``     314.0 to 329.2 ps  15.2 ps            201.8 to 210.6 ps
``scan_clk0``   up to 392.6 ps     99.2 ps            247.6 ps, 47.3 ps
``scan_clk3``   up to 411.0 ps     95.0 ps            299.9 ps, 80.9 ps
budget          350 ps             80 ps              350 ps, 80 ps
=============== ================== ================== ===================

So the core clock meets its skew and misses the insertion by 16.5 ps at SS, where run 16's stock tree read 535 ps
and 141 ps with its SPEF. Scan reordering put 85% of the chain links within one leaf (31% before), at the cost of
50% more scan wire.

Global route
------------

Pin access took 7 min 45 s and the global route 9 min 8 s, with no overflow and 1.752 m of wire:

.. code-block:: text

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              761240        467004           61.35%             0 /  0 /  0
    M3             1286915        660871           51.35%             0 /  0 /  0
    M4             1174620        666077           56.71%             0 /  0 /  0
    M5             1351302        273483           20.24%             0 /  0 /  0
    M6              918217        411183           44.78%             0 /  0 /  0
    M7              932681         17750            1.90%             0 /  0 /  0

Repair with the global routes' parasitics took most of the stage. ``repair_design`` fixed 375 slew and 4 capacitance
violations in 10 min 22 s (716 buffers). Setup repair started at -253.5 ps on 934 endpoints and, after 1,700
iterations and 40 min, ended at -37.1 ps on 99 endpoints (TNS -0.84 ns), mostly in the base-delta encoders
(``RSZ-0062``). Hold repair then started on 3,438 endpoints at -60.6 ps and a TNS of -54 ns, where the tree's stage had
left -34.0 ps and -0.1 ns.

Clock arrivals at global route (runs 36 and 37)
-----------------------------------------------

So the hold misses came from the step between the tree's placement estimate and the global routes. We ran the
global route again on the tree's database twice, without repair, at four threads each, and read the register clock
arrivals of ``clk`` at SS with the global routes' parasitics:

================================= ================== ========== ============ =========== ===========
run                               ``clk`` arrivals   spread     hold         hold TNS    setup
================================= ================== ========== ============ =========== ===========
tree, placement estimate (run 35) 289.4 to 366.5 ps  77.1 ps    -34.0 ps     -0.1 ns     0.0 ps
global route as the flow (36)     298.6 to 450.4 ps  151.8 ps   -68.2 ps     -56.0 ns    -219.1 ps
clocks on M5 to M7 only (37)      293.6 to 430.8 ps  137.2 ps   -48.0 ps     -27.6 ns    -238.1 ps
================================= ================== ========== ============ =========== ===========

The tree is balanced on wires estimated on M5, and the late leaves gain up to 84 ps once the global routes are in,
which doubles the spread. Keeping the clock nets on M5 to M7 takes 20 ps off the latest leaf and halves the hold TNS,
but leaves most of the spread, so the estimate itself is short of the routed clock wires.

The latest register of run 36 shows where the time goes. Its clock passes ``group0_mux_tree_3``, whose stage reads
124.7 ps from the root buffer's pin against 50.0 ps for its sibling ``group0_mux_tree_1``: the root net of the group's
tree (fanout 4, 59.5 fF) is long, and its branch to ``tree_3`` took the lower layers. The trunk nets carry the
double-width rule on M6 and M7, but the tree's upper levels did not. Run 38 gives the tree's root and first-level
nets (25 nets over the five groups) the trunk's rule, with the clock nets on M5 to M7:

================================= ================== ========== ============ =========== ===========
run                               ``clk`` arrivals   spread     hold         hold TNS    setup
================================= ================== ========== ============ =========== ===========
rule on the upper levels (38)     294.3 to 400.7 ps  106.4 ps   -29.7 ps     -9.2 ns     -238.1 ps
================================= ================== ========== ============ =========== ===========

The wirelength and the layers' usage stayed within 0.1% of run 36. The flow now does this in the global route
hook (``flow/global_route.tcl``, after run 35 was started), so run 35 itself goes on without it. The tree's estimate
is still short by about 34 ps at the latest leaf, which is what its insertion target has to absorb next.

Run 35 stopped
--------------

The hold repair at global route inserted no buffer. It resized cells on 3,438 endpoints, stayed at -60.6 ps on
``compress.payload_6[35]`` throughout, and brought the hold TNS from -54 ns to -1.6 ns in 2,150 iterations and about
two hours:

.. code-block:: text

    [INFO RSZ-0046] Found 3438 endpoints with hold violations.
          50 |       0 |      11 |            0 |    +0.1% | -60.601 | -54157.598 | arbiter.data_rsp_data[30]$_DFF_P_/D
        2150 |       9 |       6 |            0 |    +1.6% | -60.577 | -1574.262 | compress.payload_6[35]$_DFF_P_/D

By then the flow carried the clock wire rule of run 38, so the database run 35 was heading for no longer matched the
committed flow, and its detailed route would have started four and a half hours into the session with its ECO
stage and sign-off still to come. We stopped it there, after 3 h 38 min of ``make final``, and routed run 38's global
route in detail instead (run 39), to measure the router on the new grid, placement and layer adjustments.

Detailed route of run 38 (run 39)
---------------------------------

Run 39 is the stock detailed-route step (``do-5_2_route``, eight threads, no end iteration set) on run 38's global
route, which has the flow's current layer adjustments and clock wire rule but no repair at global route, so its
timing says nothing about the flow's. It measures the router on the new grid (halved via stacks), the placement at
0.55 and the layer adjustments. Memory is the router's own figure, and the resident size of its process was sampled
every minute besides.

=============================== ============= =============== =================================================
step                            time          memory (peak)   result
=============================== ============= =============== =================================================
pin access                      9 min 24 s    2.4 GB
track assignment, preparation   50 s          4.9 GB
iteration 0, 10%                1 min 38 s    10.2 GB         0 violations yet
iteration 0, 30%                5 min 24 s    19.5 GB         8,818
iteration 0, 80%                17 min 28 s   23.7 GB         23,899
iteration 0, end                23 min 23 s   25.1 GB         44,615
iteration 1                     26 min 10 s   26.1 GB         6,352
iteration 2                     18 min 11 s   26.1 GB         4,368
iteration 3                     6 min 11 s    26.1 GB         91
iterations 4 and 5              19 s          26.1 GB         7, 7
iteration 6 (stubborn tiles)    about 3 min   26.7 GB         0
whole step                      1 h 27 min 32 s  26.7 GB      0 (``5_route_drc.rpt`` empty)
=============================== ============= =============== =================================================

Against run 16 (stock grid and tree, placement at 0.62, stock layer capacity, six threads), iteration 0 took 23 min
instead of 1 h 23 min, held 25 GB instead of 46 GB, and left 44,615 violations instead of 72,704, without swap:

.. code-block:: text

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0      0    443      0    203      0    171      0     14      0
    EOL                  0      0   2260      0    405      0    380      0      9      0      7      0      2
    Metal Spacing      419      0   1058      0   1501      0    533      0     25      0     41      0     14
    Recheck             45      0   7295      0   5032      0   1774      0    572      0    164      0     18
    Short                0      2   3625    107    702     26    709     37    211     37    433      7      3
    eolKeepOut           0      0  12996      0   1437      0   1785      0     72      0     37      0      3

The cut spacing to the supply on V3 and V4, run 16's largest named class (1,076 and 594), fell to 443 and 203
after iteration 0 and to 175 and 86 after iteration 1, where most of what is left is end-of-line keep-out on M2
(1,914) and M4 (540) and spacing on M3 (662):

.. code-block:: text

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    175      0     86      0     28      0      7      0
    EOL                  0    409      0     98      0    124      0     12      0      2      0      0
    Metal Spacing      198     90      0    662      0    108      0     10      0      5      0      2
    Recheck             31    526      0    368      0     47      0      1      0      0      0      0
    Short                0    232      3    134      2    116      1      9      0      4      0      0
    eolKeepOut           0   1914      0    342      0    540      0     57      0      9      0      0

The router converged to zero violations in its sixth iteration, 1 h 27 min 32 s after the step started, at a peak
of 26.7 GB and without swap. The routed database's timing, DRC, LVS and antennas were not read, and its global route
had no repair, so its timing says nothing about the flow's.
