Closure attempts after the release run: tree plan, repair margins, grid vias, ECO
=================================================================================

Runs 46 to 50 tried the next attempts that run 43's record names: second-level clock branches of equal length, a
margin on the flow's slew and capacitance repair, the grid hook that removes the vias behind the DRC miss, and the
ECO stage with slew and hold repair only. Run 47 is a full ``make signoff`` of e195e07 from a clean clone; the others
are probes on run 43's and run 47's databases.

Run 46: the tree plan, two by two, at placement
-----------------------------------------------

Run 40's tree plan splits a level's leaf drivers twice across the wider side of their box. A group spread along the
die (group 0: x from 33 to 266 um, y from 38 to 96 um) then gets its four second-level buffers in a row, and the
star's arms run 34 to 107 um from ``group0_mux_tree`` at (146.6, 71.3) um. The changed plan splits across the wider
side and then across the other, as an H-tree does. Run 46 built both plans on run 43's placed database
(``3_place.odb``) with the tree hook's own scripts, slow corner, placement parasitics (M5 estimate for the clock),
before the group balance and without repair, two threads each:

================================== ============================ ============================
figure (SS, placement estimate)    run 40's plan                two by two
================================== ============================ ============================
second-level arrivals in a group   16, 31, 16 and 30 ps spread   6, 8, 7 and 19 ps spread
clk register arrivals              245.2 to 366.6 ps            252.2 to 362.9 ps
================================== ============================ ============================

On these estimates the plan looked better, and it went into run 47 (e195e07).

Run 47: make signoff of e195e07 with --record
---------------------------------------------

``make signoff THREADS=8 ROUTE_THREADS=14 SIGNOFF_ARGS=--record`` in a clean clone of e195e07 with an empty
``build/``, from 14:05 UTC. e195e07 has three changes against run 40's flow: the grid hook (``flow/pdn_vias.tcl``,
eac3222), the two-by-two tree plan, and ``SLEW_MARGIN = 20`` with ``CAP_MARGIN = 10`` for every ``repair_design`` of
the flow (after placement and at global route).

Stage by stage against run 43 (run 40's flow):

=============================== ================================= =================================
figure                          run 43                            run 47
=============================== ================================= =================================
grid stage                      23 s                              2 min 14 s (the via hook)
placement repair_design         (no margin)                       4,790 slew, 261 capacitance nets
tree stage: group arrivals      mean 315.4 to 331.8 ps, latest    mean 309.5 to 319.4 ps, latest
(placement estimate)            up to 366.3 ps, 6 delay buffers   up to 381.6 ps, 3 delay buffers
tree stage end                  setup 0.0 ps, hold -34.0 ps       setup -3.8 ps, hold +13.4 ps
                                (TNS -98.3 ps), 30 min            (242 hold buffers), 22 min
global route repair_design      386 nets, 732 buffers, 12 min     478 nets, 943 buffers, 10 min
global route setup repair       835 endpoints, -229.1 to -4.0     861 endpoints, -232.9 to -55.9
                                ps in 24 min                      ps in 42 min
global route stage end          setup -21.2 ps, hold -53.7 ps     setup -88.4 ps (TNS -5.7 ns),
                                                                  hold -45.1 ps (TNS -9.8 ns), 69 min
detailed route                  0 violations, 55 min              0 violations, about 60 min
=============================== ================================= =================================

The run ended at 17:54 UTC, 3 h 49 min after it started, with no restart. Stage times: synthesis 4 min, grid 2 min
(the via hook), global placement 6 min, resizing 11 min, detailed placement 8 min, placement checks 10 min (one mode
after another; 5bd8e81 runs them side by side), tree 22 min, global route 69 min, detailed route 35 min at 14
threads (0 violations, peak 27.6 GB), final report and GDS 6 min, views 4 min, sign-off run 46 min with the own
checks beside it. Its verdict line::

    SIGNOFF FAIL gordes_itu (not signed off): 22 passed; failed: drc, clocks, rebuilt; open: mutants, slack,
    electrical; not applicable: lock, frozen, antenna, levels, faults, record

============================== ======================================= =======================================
item                           run 40 (= run 43)                        run 47
============================== ======================================= =======================================
DRC                            V7.AUX.1, 14 markers                     clean; fails only because the pending
                                                                        row has no miss under it
electrical, SS                 813 slew pins (0.56 ns), 2 caps          24 slew pins (worst 0.399 ns at
                               (24.8 fF)                                ``_153496_/A2``), no cap; TT and FF pass
setup, func SS                 -64.9 ps, 313 endpoints                  -113.5 ps, 400 endpoints (TNS -11.6 ns)
hold, func FF                  -54.8 ps, 841 endpoints                  -52.9 ps, 1,178 endpoints (13.7 ns)
output hold, func FF           passes                                   -5.1 ps, 97 of 652 port outputs
port skew (clocks)             passes                                   67.2 ps at SS against 47.2 ps, 236 of
                                                                        1,346 port registers
clk insertion and skew, SS     402.3 ps, 110.3 ps                       436.9 ps, 173.7 ps
scan clocks in shift, SS       354.7 to 425.6 ps, 50.1 to 120.5 ps      424.7 to 482.2 ps, 101.6 to 204.1 ps
rebuilt views                  equal                                    differ (a new design; not committed)
detailed route                 55 min                                   35 min
============================== ======================================= =======================================

The grid hook closes the DRC miss: sign-off's deck finds no rule beyond a stock block's, so the pending row goes.
The repair margins take the slew misses from 813 pins to 24 and the capacitance misses to none. The two-by-two plan
made the clock worse at every level that sign-off measures (run 49 shows it already at global route), and the
setup, hold, output hold and port skew misses follow it. The record that run 47 wrote is not committed, since the
plan went back (8536fc5) and the next design differs from run 47's.

Run 48: the ECO stage, slew and hold only, on run 43's routed database
----------------------------------------------------------------------

The ECO stage (``make ECO=1``) repairs the routed database with its extracted parasitics. Run 42 stopped it in its
detailed route. Run 48 ran it on run 43's routed database (``5_2_route_pre_eco.odb``) with ``ECO_REPAIRS = design
hold`` (5bd8e81), six threads, in a scratch work folder, beside run 47:

=============================== ============ =========================================================
step                            time         result
=============================== ============ =========================================================
extraction before               4 min 10 s   setup -64.9 ps at SS, hold -54.8 ps at FF (TNS -8.1 ns),
                                             as sign-off read run 40
repair_design                   minutes      224 slew and 2 capacitance nets: 277 buffers, 10 resized
hold repair (15 ps margin)      minutes      2,507 endpoints: 3,794 hold buffers
legalization                    minutes      4,081 cells new or resized, 7,362 nets to route again
incremental global route        about 20 min
detailed route, iteration 0     18 min 27 s  39,822 violations, 29.5 GB
detailed route, iteration 1     about 15 min 10,102 violations
detailed route, iteration 2     stopped      ``DRT-1231``: ``cache.writeback.gen_pair[0].high[54]``/SI
                                             has no access point
=============================== ============ =========================================================

The router worked the whole die at the pace of a first route (18 min 27 s for its first iteration at six threads,
29.5 GB), and the 4,081 new cells in the routed rows left nearly 40,000 violations for the later iterations. The
stage's retry on ``DRT-1231`` did not fire: the error carries only its id, and the retry looked for the pin in it.
0886a20 reads the pin from the router's output instead (tried on a stand-in route that raises the error). At this
size the ECO costs as much as the detailed route, so it stays off by default; its hold repair would need far fewer
buffers to be worth a second route.

Run 49: run 47's tree at global route
-------------------------------------

Run 49 globally routed run 47's tree database (``4_cts.odb``) as run 45 routed run 40's, with no repair, three
threads:

================================== ============================ ============================
figure at global route             run 40's plan (run 45)       two by two (run 47)
================================== ============================ ============================
clk register arrivals              294.3 to 400.7 ps (106.4)    276.4 to 422.3 ps (145.9)
hold at FF                         -29.7 ps, TNS -9.2 ns        -45.1 ps, TNS -9.1 ns
setup at SS                        -238.1 ps, TNS -62.2 ns      -242.3 ps, TNS -37.9 ns
``group1_mux_tree`` net            331.2 um                     349.4 um
lower nets, longest                226.3 um                     267.3 um (group2_mux_tree_3)
================================== ============================ ============================

The plan's lower levels keep the group's long shape, so their nets grew, and the spread grew with them. The worst
hold path again captures through ``group1_mux_tree`` to ``group1_mux_tree_2`` (99.3 ps), which now has an arm of
81 um, no longer than its neighbours'. So the arm's length alone is not the cause. The plan went back to run 40's
(8536fc5).

Where the slow branch's delay comes from
----------------------------------------

Read on run 43's routed database with its SPEF at SS, ``group1_mux_tree`` drives 65 fF (58.2 fF of wire over about
330 um, 5.6 kOhm in all) through one BUFx16f:

========================= ============ ============ ==========
load pin                  slew (ps)    arrival (ps) distance
========================= ============ ============ ==========
``group1_mux_tree_1/A``   49.7         185.3        8 um
``group1_mux_tree_0/A``   91.2         200.7        77 um
``group1_mux_tree_3/A``   200.5        242.7        105 um
``group1_mux_tree_2/A``   220.0        250.0        99 um
========================= ============ ============ ==========

``group0_mux_tree`` reads the same (191.4 ps of slew and 250.6 ps at its far arm, 95.5 ps and 211.9 ps at its
near one). A lone wire of 100 um with these figures (about 17 Ohm and 0.18 fF per um) would add about 20 ps to
its far end, not 65 ps. Our reading, from the Elmore delay of a star and not from the routed topology: one driver
charges all 65 fF, and the far arms see the shared part of the wire with the other arms' capacitance behind it. Run
50 tests that by giving each arm a driver of its own. (The distance column is the Manhattan distance from the root.)

Run 50: a buffer for each arm of the core roots, at global route
----------------------------------------------------------------

Run 50 took run 43's tree database (run 40's plan), gave each of the 16 children of the four core roots a BUFx16f of
its own beside the root (``insert_buffer -load_pins``, legalized, the root's rule on the new nets), and routed it
globally with no repair, as run 45 did, three threads:

================================== ============================ ============================
figure at global route             run 40's tree (run 45)       with the arm buffers
================================== ============================ ============================
clk register arrivals              294.3 to 400.7 ps (106.4)    289.8 to 392.2 ps (102.4)
far-arm slew at the children       not read                     up to 111.6 ps
hold at FF                         -29.7 ps, TNS -9.2 ns        -34.3 ps, TNS -1.4 ns
setup at SS                        -238.1 ps, TNS -62.2 ns      -221.3 ps, TNS -31.1 ns
================================== ============================ ============================

The latest register arrives 8.5 ps earlier although every core register gains a buffer, and the hold and setup
totals fall by a factor of six and two. The spread itself falls only 4 ps: group 1's far arms still arrive 37 ps
after its near arm (239.8 against 202.6 ps at the children), so the arms' own length remains. a137872 builds the arm
buffers in the tree hook (``flow/clock_trunk.tcl``) and gives their nets the trunk's rule at global route.

Run 51: make signoff of a137872
-------------------------------

Run 51 is ``make signoff THREADS=8 ROUTE_THREADS=14 SIGNOFF_ARGS=--record`` in a clean clone of a137872 (run 40's
tree plan with the arm buffers, the repair margins, the grid hook, the placement checks side by side), started at
17:57 UTC. It is the candidate for the record and then the release. Its placement is run 47's (the same database
checksums after global placement, resizing and detailed placement), in 17 min instead of 25 on a less loaded machine.
Its tree stage took 14 min and ended at setup -1.2 ps and hold -20.2 ps (TNS -76 ps) on placement estimates, against
0.0 ps and -34.0 ps (TNS -98 ps) in run 43, with the group means at 315.3 to 335.7 ps and the latest register at
367.2 ps. Its global route stage took 28 min (run 47: 69 min): repair_design on 494 nets with 967 buffers, and the
setup repair took 591 endpoints to +0.036 ps in 5 min. After the stage's incremental global route it read setup
-84.6 ps (TNS -0.45 ns) and hold -44.6 ps (TNS -12.2 ns), against -21.2 ps (TNS -0.16 ns) and -53.7 ps (TNS -10.0
ns) in run 43. Its detailed route ran from 19:03 to about 19:40 UTC and converged to 0 violations (peak 27.4 GB), and
the final database, GDS and views were written by 19:47 UTC, when its sign-off run began. The run had not ended when
this record was written; its stages are kept in its build folder, so only the sign-off run is left to make. Its
sign-off run is recorded in ``closure_run51.rst``.

Run 53: run 51's tree at global route
-------------------------------------

Run 53 globally routed run 51's tree database as runs 45, 49 and 50 did, with no repair, four threads:

================================== ============================ ============================
figure at global route             run 40's tree (run 45)       run 51's tree (arm buffers)
================================== ============================ ============================
clk register arrivals              294.3 to 400.7 ps (106.4)    284.9 to 397.8 ps (112.9)
far-arm slew at the children       not read                     up to 123.6 ps
hold at FF                         -29.7 ps, TNS -9.2 ns        -38.2 ps, TNS -10.6 ns
setup at SS                        -238.1 ps, TNS -62.2 ns      -240.6 ps, TNS -38.3 ns
================================== ============================ ============================

Built into the tree hook, the arm buffers keep the setup total's gain but not run 50's hold gain. In run 50 they were
added after the tree stage had balanced the groups against ``cfg_clk`` and set the port budgets' reference, so every
core register moved one buffer later against those; most of the hold total that fell there lies on paths that this
shift helps, not on the skew inside the core. In run 51 the balance steps run after the arms and take that shift
back. The spread inside the core is no better (group 1's far arms still arrive about 40 ps after its near arm), so
the arm buffers are not the fix for the clock tree's skew; what they leave is a shorter setup total and far arms at
half the slew. Run 51 goes on with them, since its setup figure is still to be read after the detailed route.
