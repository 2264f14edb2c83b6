Runs 65 to 68: the current flow through sign-off, hold buffers, and the group balance after routing
=====================================================================================================

Run 65 is the first full run of the flow with the leaf clock gates on their flops' scan enable leaf (9374c0a) and
the ECO stage on with slew and capacitance repair only (6c44c4a). Runs 66 and 67 are probes on earlier routed
databases, and run 68 is an ECO probe on run 63's routed database.

Run 65: make signoff of b692eab
-------------------------------

``make signoff THREADS=8 ROUTE_THREADS=14 SIGNOFF_ARGS=--record`` in a clean clone of b692eab with an empty
``build/``, 09:02 to 13:31 UTC (4 h 29 min), with runs 66 and 67 beside it until global route. Stage ends from the
stamps and logs:

============================ ============ ==========================================================
stage                        ended (UTC)  notes
============================ ============ ==========================================================
synthesis                    09:08
floorplan, macros, grid      09:13
placement and its checks     09:45
clock tree                   10:10        hold repair at the tree as in run 60 (8,722 endpoints)
global route with repair     10:50        setup -60.1 ps, hold -40.2 ps: the same as run 63's
detailed route, 14 threads   11:44        54 min, peak 28.1 GB, converged to 0 violations
ECO stage                    12:17        340 cells new or resized, 649 nets, routed to 0 violations,
                                          no ``DRT-1231`` stop
fill, final report, GDS      12:26
views and sign-off run       13:31        own checks beside it ended 13:01
============================ ============ ==========================================================

The verdict::

    SIGNOFF FAIL gordes_itu (not signed off): 24 passed; failed: rebuilt; open: mutants, slack, electrical;
    not applicable: lock, frozen, antenna, levels, faults, record

``rebuilt`` compared run 51's committed views with run 65's; the views of run 65 are committed with this record.
``clocks`` passed all 36 items. The ECO stage's own extraction read the same setup and hold as sign-off (flow log
``5_2_eco_after``: slow setup -91.4 ps, fast hold -35.6 ps). Figures against run 60 (sign-off, SS unless named):

================================= ================================== ==================================
figure                            run 60 (3020133)                   run 65 (b692eab)
================================= ================================== ==================================
setup, func                       -79.3 ps, 268 endpoints, -4.13 ns  -91.4 ps, 353 endpoints, -7.99 ns
hold, func, SS / TT / FF          -37.0 / -46.5 / -54.4 ps           -16.2 / -27.2 / -35.6 ps
hold, func, FF endpoints          866, -12.4 ns                      538, -3.80 ns
hold, shift / capture, FF         -23.9 / -38.6 ps                   -35.6 / -35.6 ps (115 / 318 endpoints)
slew misses, SS / TT / FF         46 / 19 / 19 pins, 0.540 ns        15 / 12 / 12 pins, 0.351 ns
capacitance misses                none                               none
clk insertion and skew, SS        284.0 to 402.6 ps, 118.5 ps        282.8 to 386.4 ps, 103.6 ps
worst clock pin slew, SS          147.6 ps                           160.9 ps (group0_mux_tree_3/A)
functional power                  84.64 mW                           84.59 mW
cell area                         23,134 um2                         23,121 um2
================================= ================================== ==================================

Clock figures are the project's ``scripts/clock_tree_report.sh`` in the run. The worst setup path runs from
compress.in_line[114] to compress.u_base4_delta2.g_delta[10].element_base[8], and the worst hold path from
compress.in_line[301] to compress.in_line[307]/SI. The slew misses now lie on data pins (_123816_/A and
_127287_/A at 0.351 ns against 0.32 ns); none is on a clock gate copy's SE pin, which was run 60's worst class. The
routed picture ``runs/routed.png`` was not drawn again in this run.

Run 66: hold repair with the hold buffer cells
----------------------------------------------

On run 63's routed database with its extraction (the same global route as run 65), hold repair alone, then the
ECO's legalization of only the new cells, in two sessions of three threads: with the flow's ``DONT_USE_CELLS``,
whose ``*xp*`` bars the library's hold buffers, and with HB1xp67 to HB4xp67 freed::

    before       setup -90.8 ps tns -7.78 ns, hold -36.0 ps tns -3.31 ns
    BUFx2 only   setup -90.5 ps tns -11.38 ns, hold +3.6 ps; 2,513 cells, 183.2 um2
    with HB      setup -90.9 ps tns -15.13 ns, hold -0.5 ps; 1,772 HB4xp67 and 19 BUFx2, 182.2 um2

In the window of run 63's failed ECO route (x 150 to 210 um, y 30 to 60 um) the cell area rose from 64.0% to 66.3%
and 65.8%, and legalization moved no existing cell. So the hold buffers alone add little to that window; run 63's
ECO there also resized cells for setup. Neither variant was routed in run 66.

Run 67: the group balance after routing
---------------------------------------

OpenSTA in sessions of one corner on run 60's routed database, with sign-off's own library list, its extraction of
that corner and ``constraints/func.sdc``; it reproduces sign-off's figures (setup -79.3 ps at SS, TNS -4.13 ns;
hold -54.4 ps at FF, TNS -12.42 ns). Register clock arrivals at SS by level-one group (mean, range):

======= ================== ===============================================
group   mean               arms' means
======= ================== ===============================================
group0  331.5 ps           306.7 to 355.2 ps
group1  374.1 ps           338.2 to 391.8 ps (arm 1 early)
group2  313.9 ps           296.6 to 328.6 ps
group3  321.9 ps           305.4 to 341.5 ps
======= ================== ===============================================

The tree stage gave group 1 two of its root delay buffers, from placement estimates (FLW-0983: group 1 at 335.7 ps
with them, the others 315.3 to 326.5 ps), so its estimate missed the routed arrival by about 40 ps more than any
other group's. Removing group 1's delay buffers in the session (the joined net keeps the port net's extraction):

===================== ===================== =====================
removed               hold at FF            setup at SS
===================== ===================== =====================
none                  -54.4 ps, -12.42 ns   -79.3 ps, -4.13 ns
one                   -40.0 ps, -4.08 ns    -79.3 ps, -7.91 ns
both                  -25.3 ps, -2.18 ns    -93.8 ps, -12.99 ns
===================== ===================== =====================

Hold at SS went from -37.0 to -14.4 and -13.5 ps. The setup paths that get worse end on group 1's compress
registers (compress.u_base8_delta2.base[7]), so setup and hold trade across the groups in the compress stage. The
cause to fix next is the group balance's estimate of group 1's trunk; moving the buffers after routing only trades.

Run 68
------

The ECO stage on run 63's routed database with group 1's second root delay buffer removed and hold repair with the
hold buffers freed, eight threads, started at 14:18 UTC after run 65. It stopped at once with ``invalid command
name "NULL"``: it named the buffer by run 60's instance name (group1_mux_delay_113594), and in run 63's database,
as in run 65's, that buffer is group1_mux_delay_113526. Started again at 14:38 UTC with that name::

    [INFO FLW-0999] Probe: removed group1_mux_delay_113526, 1 loads onto net13524.
    [INFO RSZ-0046] Found 2572 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -35.950 | -1374.870 | compress.in_line[307]$_DFF_P_/SI
        final |       5 |       5 |            0 |    +0.6% |   5.971 |   0.000 | compress.u_base8_delta1.base[31]$_DFF_P_/D
    [INFO FLW-0961] 1613 cells new or resized, 3139 nets to route again.
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

On this route the removal left hold at -35.95 ps (run 67's gain was read on run 60's route, whose group 1 had the
larger lag). The repair reached +6.0 ps for 0.6% of area (1,613 new cells; the resizer's count of five is its last
pass), legalization moved them up to 10.9 um, and the incremental global route then ended with congestion, so the
probe stopped before detailed routing. This is the sixth attempt at hold, and it fails at global route.
