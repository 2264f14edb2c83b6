Runs 60 to 63: the chain tails through sign-off, the leaf gates' scan enable, and the ECO stage by default
============================================================================================================

Run 60 took the chain-tail change of run 58 (58fcfac) through a full run and sign-off. Run 61 probed the ECO
stage's setup and hold repairs on run 51's routed database, run 62 the tree stage with the leaf clock gates on
their cluster's scan enable leaf, and run 63 is the full run of both (424d107).

Run 60: the chain tails through sign-off
----------------------------------------

``make signoff THREADS=8 ROUTE_THREADS=14 SIGNOFF_ARGS=--record`` in a clean clone of 3020133 (chain tails by clock
arrival, the ECO stage off), started at 00:28 UTC. The session stopped it in global route; the same command in the
same clone went on at 02:12 UTC from the stages that had ended (each stage's inputs are compared by content), and
ended at about 05:40 UTC. Its placement is byte for byte run 51's and its tree stage run 58's. Stage times from the
stamps and the flow's logs (run 63's tree stage and routes ran beside its detailed route, and run 63's detailed
route and ECO beside its sign-off run, so these are slower than run 51's):

============================ ============ =========
stage                        time         peak
============================ ============ =========
synthesis                    4.5 min      1.0 GB
floorplan, macros, grid      3.7 min      1.5 GB
placement and its checks     21.5 min     2.2 GB
clock tree                   27 min       3.0 GB
global route with repair     34 min       5.4 GB
detailed route, 14 threads   54 min       28.1 GB
fill, final report, GDS      14 min       5.6 GB
views                        about 7 min
sign-off run                 93 min
============================ ============ =========

The detailed route converged to 0 violations in its iterations (44,624 after the first, 6,645 after the second).
The sign-off run's verdict::

    SIGNOFF FAIL gordes_itu (not signed off): 23 passed; failed: clocks, rebuilt; open: mutants, slack, electrical;
    not applicable: lock, frozen, antenna, levels, faults, record

``clocks`` failed on one item only::

    fail pending/port_skew/func/SS/clk: nothing fails under the pending row gordes_itu:clocks:port_skew/func/SS/clk:
    remove the row

so every port register lies within the bar at every corner, and every other clocks item passed. ``rebuilt``
compared run 51's committed views with run 60's. Figures against run 51 (sign-off, SS unless named):

================================= ================================== ==================================
figure                            run 51                             run 60
================================= ================================== ==================================
setup, func                       -85.7 ps, 317 endpoints, -4.9 ns   -79.3 ps, 268 endpoints, -4.13 ns
hold, func, SS / TT / FF          -39.2 / -35.6 / -43.3 ps           -37.0 / -46.5 / -54.4 ps
hold, func, FF endpoints          766, -10.7 ns                      866, -12.4 ns
hold, shift, FF                   -21.8 ps (32 endpoints)            -23.9 ps (65 endpoints)
hold, capture, FF                 -27.0 ps (346 endpoints)           -38.6 ps (473 endpoints, -3.37 ns)
slew misses, SS / TT / FF         50 / 7 / 5 pins, 0.437 ns          46 / 19 / 19 pins, 0.540 ns
capacitance misses                none                               none
port registers, every corner      52.9 ps at SS, 2 of 1,346 over     within 47.15 ps (no item fails)
clk insertion and skew, SS        283.9 to 398.1 ps, 114.2 ps        284.0 to 402.6 ps, 118.5 ps
worst clock pin slew, SS          136.3 ps                           147.6 ps (group0_mux_tree_3/A)
functional power                  84.63 mW                           84.64 mW
cell area                         23,136 um2                         23,134 um2
DRC                               pass                               pass
================================= ================================== ==================================

The chain tails did what they were chosen for: the port register item, which run 51 missed on two chain tails, now
passes at every corner. The new worst setup path (``compress.stage_line[80]`` to ``compress.pick_1``, read in the
sign-off run's ``setup.rpt``) is a clock spread path: the launch register is clocked at 401.6 ps through group 1's
far arm (``group1_mux_tree_3``, 79.8 ps of stage delay on 27 fF), the capture register at 290.2 ps through the near
arm, so the path loses 111 ps to the tree, which is the clock tree row's cause. The worst slew pins are now SE pins of
the clones of another compress stage gate (``_198527__clone_10/SE``, 0.540 ns at SS and 0.527 ns at FF), the same
cause as in run 59 (the clones share their gate's scan enable net), which run 62 fixes at its root. Hold at FF is
11 ps worse, as run 58 showed at global route. The own checks passed but for ``scripts/clock_tree_report.sh``.

Run 61: the ECO's repairs on run 51's routed database
-----------------------------------------------------

A probe session (four threads, 16 min) read run 51's ``5_2_route_pre_eco.odb`` with run 54's extraction (the one the
ECO reads), and made the ECO stage's repairs without legalizing or routing, reading the timing after each (OpenSTA on
that extraction; a net that a repair changed has no parasitics there, so the figures after a repair are
optimistic). It also printed the scan enable net of the SE pins that runs 54 and 59 left:

.. code-block:: text

    Net net25493   Wire capacitance: 39.572   Total capacitance: 48.975-51.159   Number of loads: 23
    Driver pins    wire25494/Y output (BUFx16f_ASAP7_75t_R) (140, 40)
    Load pins      _198531__clone_70/SE ... _198531__clone_95/SE, load_slew13520/A   (134..193, 4..41)
    _198531__clone_94/SE ^ 315.093:335.078 v 309.603:334.283

``repair_design`` with the flow's margins found 243 slew violations, inserted 267 buffers and left the four SE pins
as they were: its estimate of that net, on which it decides, stays under the limit. Then:

================================= ============================== ==============================
repair (in this order)            hold, FF                       setup, SS
================================= ============================== ==============================
after repair_design               -43.3 ps, TNS -11.0 ns         -65.1 ps (-95.0 ps before it)
hold repair (15 ps margin)        -3.0 ps, TNS -6.9 ps           -63.5 ps, TNS -5.6 ns
setup repair                      -14.3 ps, TNS -64.7 ps         -3.7 ps, TNS -3.7 ps
================================= ============================== ==============================

The setup figure before any repair is run 54's, on the same extraction; the 206 nets that ``repair_design``
buffered have no parasitics after it, which accounts for part of the 30 ps. The hold repair found 1,858 endpoints under the margin and added 0.9% of cell area; the setup repair resized 311
cells (201 of them to a faster threshold), swapped pins on 25 and cloned 5. The ECO stage's order is slew, setup,
then hold, so that hold is repaired last against the setup slack. On these figures the ECO stage was turned on by default
with all three repairs in 9374c0a; after run 63 it keeps slew and capacitance repair only.

Run 62: the leaf gates on their cluster's scan enable leaf
----------------------------------------------------------

The clone script (``flow/clock_gate_clones.tcl``) gave every copy of a gate the gate's own SE net, a leaf of the
scan enable tree next to where synthesis had placed the gate, so the copies of one gate pulled that leaf across the
die. Each leaf gate now takes the scan enable leaf that most of its cluster's scan flops share, after a walk up the
buffers of both nets to ``test_se`` shows that they carry the same signal. Run 62 ran the tree stage on run 51's
placed database at four threads (stopped at global route, since run 63 repeats it)::

    [INFO FLW-0951] 296 clock gates split into 2326 leaf gates of ICGx4_ASAP7_75t_SL.
    [INFO FLW-0975] 2239 leaf gates moved to the scan enable leaf of their cluster's flops.
    [INFO FLW-0974] Chain tails from -14.4 to -3.4 ps against the mean clock arrival of 324.4 ps.

Run 63: both through the flow, up to the ECO
--------------------------------------------

``make signoff THREADS=8 ROUTE_THREADS=14 SIGNOFF_ARGS=--record`` in a clone of 424d107 from 02:31 UTC, with its
``build/`` seeded from run 60's, so that synthesis, floorplan and placement (whose inputs are unchanged) were kept
and the tree stage ran first. It is therefore not a run from an empty build. Its detailed route waited for run 60's
to end. At the end of the tree stage: setup +0.1 ps, hold -20.2 ps (TNS -67 ps), as in run 60. At global route:
setup -60.1 ps (TNS -1.66 ns), hold -40.2 ps (TNS -5.5 ns), against run 60's -2.3 and -56.7 ps. The first detailed
route converged to 0 violations; the ECO stage then read, on its own extraction, setup -90.8 ps (TNS -7.8 ns) at SS
and hold -36.0 ps (TNS -3.3 ns) at FF, and changed 3,518 cells, with 6,610 nets to route again. The router stopped in
its third iteration on ``DRT-1231`` (``verify.buffer[0].high_held[147]$_DFF_P_/SE``), and the stage's retry removed
that cell's wires and routed again. The second route stopped the same way in its third iteration
(``verify.buffer[0].low_held[169]$_DFF_P_/D``), and the third ran its 64 iterations to the end without converging::

    [INFO DRT-0199]   Number of violations = 28529.
    [INFO DRT-0199]   Number of violations = 6510.
    [INFO DRT-0199]   Number of violations = 5143.
    ...
    [INFO DRT-0199]   Number of violations = 4669.

Of the 4,669 markers in ``5_route_drc_eco.rpt``, 3,279 lie in one 60 by 30 um window (x 150 to 210 um, y 30 to 60
um), where the compress stage's registers and the copies of its clock gates stand and where the worst hold endpoints
(``compress.stage_line``) were; by type, mostly shorts and end-of-line keep-out on M2. The hold buffers were
legalized into the free sites there and crowded its M2 and M3. The extraction after the ECO, on that unconverged
route, read:

================================= ============================== ==============================
figure (OpenSTA, own extraction)  routed, before the ECO         after the ECO
================================= ============================== ==============================
setup, SS                         -90.8 ps, TNS -7.8 ns          -163.7 ps, TNS -27.3 ns
hold, SS                          -16.5 ps                       +20.5 ps
hold, FF                          -36.0 ps, TNS -3.3 ns          -9.8 ps, TNS -0.1 ns
detailed route                    0 violations                   4,669 violations
================================= ============================== ==============================

The hold repair on the routed database does what it should for hold, but at this density its buffers cannot be
routed where the misses gather, and setup then falls by 73 ps. The run was stopped at 06:36 UTC before fill and
sign-off, since a route with 4,669 violations gives no sign-off figure worth its 90 minutes. The ECO stage keeps slew
and capacitance repair by default, without hold; a second ``DRT-1231`` stop now routes every signal net again from
the global routes (b770cf4), as the second and third stops here show the one-cell retry is not enough.

Run 64: the ECO with slew and setup repair on run 63's route
------------------------------------------------------------

Run 64 runs ``flow/eco.tcl`` with ``ECO_REPAIRS="design setup"`` on a copy of run 63's ``5_2_route_pre_eco.odb``
and run 63's extraction before the ECO, in a scratch work folder, 14 threads, from 06:35 UTC. The same extraction,
read in OpenSTA before any repair, has 27 slew misses over every corner and none on an SE pin of a clock gate copy
(run 51: 50, run 60 in sign-off: 46 at SS, the worst on such pins), so the scan enable leaves of the leaf gates did
what they were for; what remains are inputs of a few scan enable leaf buffers (up to 351.7 ps), logic inputs (up to
359.7 ps) and the ``dc_wr_last`` output (322.7 ps). The repairs::

    [INFO RSZ-0051] Resized 217 instances: 68 up, 0 up match, 0 down, 149 VT
    [INFO RSZ-0043] Swapped pins on 33 instances.
    [INFO RSZ-0049] Cloned 2 instances.
    [INFO FLW-0961] 538 cells new or resized, 1233 nets to route again.
    [INFO DRT-0199]   Number of violations = 9323.
    [INFO DRT-0199]   Number of violations = 579.
    [ERROR DRT-1231] Pin compress.payload_6\[98\]$_DFF_P_/D does not have access point
    [ERROR DRT-1231] Pin cache.gen_slot\[3\].gen_beat\[0\].beat_data\[39\]$_DFF_P_/SE does not have access point

It stopped in its third iteration on two flops at once, with no hold buffer in the design: the stops follow the
ECO's moves, not only the hold buffers' crowding. The stage's retry cleared the first cell's nets only (since
803767b it clears every cell named), and the second route stopped in its third iteration on the other flop::

    [INFO DRT-0199]   Number of violations = 9853.
    [INFO DRT-0199]   Number of violations = 1067.
    [ERROR DRT-1231] Pin cache.gen_slot\[3\].gen_beat\[0\].beat_data\[39\]$_DFF_P_/SE does not have access point
    [WARNING FLW-0965] Stopped again at cache.gen_slot\[3\].gen_beat\[0\].beat_data\[39\]$_DFF_P_: routing all
    148241 signal nets again from the global routes.

The third route, of every signal net from the global routes, ran from 07:36 to 08:23 UTC and did not converge::

    [INFO DRT-0199]   Number of violations = 45419.
    [INFO DRT-0199]   Number of violations = 7353.
    [INFO DRT-0199]   Number of violations = 5684.
    [INFO DRT-0199]   Number of violations = 1076.
    [INFO DRT-0199]   Number of violations = 990.
    [INFO DRT-0199]   Number of violations = 985.
    ...
    [INFO DRT-0199]   Number of violations = 984.

After ``write_db`` of ``5_2_route.odb`` the session ended on ``Error: eco.tcl, 138 invalid command name
"db::dbWire_destroy"``, whose cause was not found (line 138 of the script read at the start is not a call of that
name). The extraction after the ECO and the slew count did not run. So the ECO with setup repair did not route
either, even without hold buffers: each stop cost about 25 minutes, and the route of every net left 984 violations,
where run 63's own first route of the same database had converged. The ECO stage keeps its default of slew and
capacitance repair only, which on run 51's route converged in four iterations (run 59) but has not been through a
full run since the scan enable change.
