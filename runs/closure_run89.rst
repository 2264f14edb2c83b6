Run 89: 8e1e4fd again from synthesis, and the swap stage's new slew and port steps in probes
============================================================================================

A clean-checkout ``make signoff`` of 8e1e4fd, run on two machines outside this project's runs, ended in
``SIGNOFF FAIL`` on items outside ``signoff/pending``: slew at SS and TT (worst 0.3651 ns at the D pin
of ``verify.ee_rsp_data[185]``), the ``clk`` port registers at TT (52.5 ps) and FF (49.7 ps), and three figures of
run 85's record. Only the figures quoted from that run are known here. The machine had been replaced again, so run
89 lays out 8e1e4fd from an empty ``build/`` in a clean clone (``make route THREADS=8 ROUTE_THREADS=14``), to have a
routed database of HEAD's RTL on which to read these items. The stage inputs up to the detailed route are those of
run 88.

Stages
------

========================== ================ ==============================================================
stage                      UTC              result
========================== ================ ==============================================================
synthesis to placement     23:14 to 23:59   45 min (1 h in run 88); 28,674 um2 design area, 59%
                                            utilization, as in runs 87 and 88
clock tree                 23:59 to 00:33   34 min; 1,251 port registers 45.9 to 18.1 ps off the mean
                                            with 34 delay buffers; 704 hold endpoints under 15 ps, 65
                                            given a buffer of their own; as in run 88
global route               00:33 to 01:47   1 h 14 min; 1,933,392 um; closing report -90.2 ps setup,
                                            -37.6 ps hold, hold TNS -17.9 ns, as in runs 87 and 88
detailed route             01:47 to 03:08   fourteen threads, 1 h 21 min, peak 29.5 GB; 50,144, 7,817,
                                            5,753, 113, 1 and 0 violations, as in runs 87 and 88
ECO stage                  03:08 to 03:42   extraction to 03:11: setup -142.3 ps, hold -20.7 ps at SS,
                                            hold -37.9 ps at FF, as in run 88; ECO session 03:14 to
                                            03:32 (63 nets repaired with 40 um wires after
                                            repair_design; 2,337 cells new or resized, as in runs 87
                                            and 88); its route of every net, stopped at 03:42 for the
                                            probe of b9b2b3a's ECO session (below)
========================== ================ ==============================================================

The swap stage on the global route
----------------------------------

The swap stage as committed in 3d5c353 ran on run 89's global route in a probe (``scripts/probes/swap_grt.tcl``:
every read of the extraction estimates the global routes' parasitics again; eight threads, 01:48 to 02:07, beside
the detailed route), with the flow's defaults. Its port step now reads each loaded corner with its own mean, each
register midway between its early and late arrival, as sign-off does; TT is not loaded in the stage.

================================ ============================== ==============================================
step                             before                         after
================================ ============================== ==============================================
``clk`` port registers, SS       56.5 ps from the mean of       46.6 ps after four rounds (98, 94, 30 and 5
                                 334.7 ps (1,318 registers)     clock cells), against the stage's 40 ps
``clk`` port registers, FF       49.6 ps from the mean of       45.8 ps
                                 234.1 ps
setup at SS                      -90.2 ps, TNS -1.0 ns          -38.8 ps, TNS -0.4 ns, after four rounds
                                                                (546, 42, 3 and 6 swaps)
hold at FF                       -37.6 ps, TNS -17.9 ns         -34.2 ps, TNS -8.7 ns (671 and 23 swaps)
slew over 304 ps (test_se free)  11 nets                        8 nets over 304 ps and 4 over 320 ps after
                                                                three rounds (9 drivers made faster)
================================ ============================== ==============================================

Last session's reading (the latest arrival over the corners, which is SS's) gave 60.8 ps before and 49.1 ps after on
run 88's identical global route; the midway reading gives 56.5 ps at SS. These are estimates of the global routes,
not sign-off's extraction.

The slew step put back no driver here, since the hold rounds had slowed none of the nets over the limit. A faster
flavour took 4 to 12% off a net's slew: ``cache.queue.gen_entry[7].addr[2]`` (``SDFHx1``, L to SL) from 367.6 to
325.1 ps, and ``wire4093`` (``BUFx16f``, R to L to SL) from 426.3 to 418.4 ps. So the step mends nets that are
near the limit, and a net far over it needs the ECO's buffering, which is why the ECO now runs ``repair_design``
again after its hold buffers. The four nets left over 320 ps in this probe are driven by SLVT cells already:
``net4092`` (418.4 ps), ``_016967_`` (352.7 ps), ``_016945_`` (333.6 ps) and ``_006311_`` (325.1 ps).

Probes on a small block
-----------------------

On the flow's stock ``gcd`` design, routed with LVT, RVT and SLVT (``scripts/probes/run.sh`` and
``swap_gcd.tcl``), with the slew margin at 75% (80 ps) and the hold rounds forced with a 70 ps target, the slew step
put two drivers back to the flavour that they had before the stage (``DFFHQx4`` R to L, ``FAx1`` R to SL), made
three faster and left two that are SLVT already. With the defaults it changed nothing. The port step read 2.3 ps at
the slow corner and 1.3 ps at the fast one; at a 1 ps target its one round widened the spread to 7.7 ps and was
taken back. The tag check stopped the session when ``CORNERS`` named only one of the two loaded corners
(``scripts/probes/bad_tag.tcl``)::

    [ERROR FLW-1011] The clock path tag '20 fast ^max clk ^ (clock prop) clk_src clk crpr_pin null' at ctrl.state.out[0]$_DFF_P_/CLK names no loaded corner.

The port and slew steps on the detailed route
---------------------------------------------

The swap stage of 3d5c353 ran on run 89's detailed route before the ECO (``5_2_route_pre_eco.odb``) with the ECO
stage's extraction of it, with the setup and hold rounds left out (their targets set to -1,000,000 ps) and the rest
at the flow's defaults, 03:14 to 03:40, beside the ECO stage.

==================================== ==================================== ========================================
step                                 before                               after
==================================== ==================================== ========================================
``clk`` port registers, SS           54.2 ps from the mean of 334.6 ps    44.9 ps after four rounds (94, 96, 19
                                     (1,318 registers)                    and 3 clock cells)
``clk`` port registers, FF           47.5 ps from the mean of 235.2 ps    44.0 ps
setup at SS                          -142.3 ps, TNS -6.8 ns               -142.3 ps, TNS -7.9 ns
hold at SS and FF                    -20.7 ps; -37.9 ps, TNS -11.4 ns     -20.7 ps; -37.9 ps, TNS -11.0 ns
slew over 304 ps (test_se free)      25 nets, worst 473.1 ps              10 nets over 304 ps and 7 over 320 ps
                                                                          after three rounds (22 drivers made
                                                                          faster)
==================================== ==================================== ========================================

With the midway reading of each corner, the step brings the 1,318 registers that it walks within sign-off's 47.15 ps
at SS and FF on this route, but not within its own 40 ps target. Last session's reading of the same route (the
latest arrival, SS) gave 58.7 ps before and 47.8 ps after. Sign-off counts 1,343 registers and judges TT as well,
which the stage does not load, and this route is the one before the ECO, whose route of every net moves the clock
wires too; so these figures are the stage's own, not sign-off's.

The slew misses here are those before the ECO, whose repairs come next; the seven left over 320 ps are driven by
SLVT cells (``net4092`` 464.4 ps, ``_016967_`` 384.0 ps, ``dc_wr_valid`` 359.1 ps, ``_016945_`` 358.5 ps,
``_006311_`` 346.4 ps, ``net2668`` 336.0 ps, ``_022736_`` 335.4 ps).

``net4092`` is the net of the worst pin in that clean-checkout sign-off, the D pin of ``verify.ee_rsp_data[185]``: 473.1 ps
here, 0.3651 ns in that sign-off. The ECO session of this run (8e1e4fd's ``flow/eco.tcl``) ran ``repair_design``
first, which found 293 slew misses and inserted 294 buffers in 249 nets from their Steiner estimates, and only then
listed the nets still over 256 ps in the extraction for the repair one net at a time with 40 um wires. Its list
(``eco_routed_slew.rpt``, 139 pins) does not hold ``verify.ee_rsp_data[185]``: a net that ``repair_design`` has
changed has no parasitics and cannot be listed, so ``net4092`` kept the estimate's buffering, and the route of every
net after the ECO left it over the limit. So the first cause of the slew misses is the order of the ECO's two slew
repairs, not the hold buffers or the swap stage's hold rounds that db27389 bounded; those bounds stay, since they are
sound on their own. b9b2b3a reads the list from the extraction before ``repair_design`` and
repairs those nets one at a time first.

On ``gcd`` with ``SLEW_MARGIN`` at 70% (96 ps), the new order listed 2 nets and repaired them (10 and 2 buffers)
before ``repair_design``, where 8e1e4fd's order listed none after ``repair_design`` had buffered one of them from
its estimate. Both orders then stopped in the detailed placer there (DPL-0036, 12 and 3 cells), since ``gcd``'s small
core has no room for the buffers at that margin; at 60 and 67% no net was over and nothing changed. The new order
has not run on this design.

The ECO session of b9b2b3a on the detailed route
------------------------------------------------

HEAD's ``flow/eco.tcl`` (b9b2b3a) ran as a probe on run 89's detailed route before the ECO with the stage's
extraction, with the flow's ECO settings (``design vt sizing hold``, hold margin 10 ps, fourteen threads, 03:42 to
04:04), after the run's own route of every net was stopped. It writes ``5_2_eco.odb`` like the stage; the route after
it did not run.

============================================ ==================== ==============================
figure                                       8e1e4fd's session    b9b2b3a's session
============================================ ==================== ==============================
pins over 256 ps listed from the extraction  139 (after           1,305 (before repair_design)
                                             repair_design)
nets repaired one at a time, 40 um wires     63                   293, ``net4092`` among them
``repair_design`` after that                 --                   1 buffer, 9 nets
hold endpoints under 10 ps before repair     1,967                1,973
``repair_design`` after the hold repair      --                   8 slew misses found, no buffer
cells new or resized                         2,337                2,588
nets to route again                          4,409                4,893
============================================ ==================== ==============================

``verify.ee_rsp_data[185]/D`` is in the new list at 473.07 ps. The legalizer placed all 2,588 cells. Whether the
route of every net converges with the 251 extra cells, and what slew it leaves, is not known until the stage runs
whole.

What is left
------------

The route of every net after 8e1e4fd's ECO session was stopped, since HEAD's ECO differs, and none ran after
b9b2b3a's session; the swap stage, fill,
final, the views and sign-off of this run did not run. Its stamps through the detailed route stand if the build
folder comes back. With them, ``make route`` at HEAD reruns the ECO stage (its inputs changed in db27389 and
b9b2b3a) and the swap stage.
