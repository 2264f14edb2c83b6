Run 84: the first layout of the mended RTL
==========================================

Run 84 is ``make signoff THREADS=8 ROUTE_THREADS=14 SIGNOFF_ARGS=--record`` in a clean clone of bb3f0c9 with an
empty ``build/``, started at 19:15 UTC. bb3f0c9 carries the RTL mends of the key load against a configuration reset,
the install count at the first lookup and the look-ahead once per new spill line, ``test_se`` timed in capture, the
scan group check in CI, and the ECO defaults ``ECO_REPAIRS = design vt`` and ``ECO_ROUTE = all``. It did not reach
sign-off in this session: the session had to land while the ECO's route of every net was running, and the landing
ends every run. No figure of sign-off, of the views or of the final database exists for it.

Stages
------

=============================== ================ ===========================================================
stage                           UTC              result
=============================== ================ ===========================================================
synthesis to detailed placement 19:15 to 20:08   scan groups -4.62% to +3.66% of a quarter of 22,901 flops
clock tree                      20:08 to 20:39   5,199 hold buffers; group mean arrivals 323.2 to 335.6 ps
                                                 (estimate); chain tails -14.6 to -0.4 ps from the mean
global route with setup repair  20:39 to 21:36   57 min, no overflow left
detailed route, 14 threads      21:36 to 22:56   43,554, 6,270, 4,297, 70, 8, 8 and 0 violations; 1 h 20 min,
                                                 peak 28.0 GB
extraction before the ECO       22:56 to 23:01   see below
ECO session (design vt)         23:01 to 23:09   49 nets repaired one by one for slew; 181 threshold swaps;
                                                 381 cells new or resized
ECO route of every net          from 23:10       148,277 signal nets from the global routes; stopped by the
                                                 landing
=============================== ================ ===========================================================

The global route took 57 min against 40 min in run 65, and the detailed route 1 h 20 min against 32 min 18 s in
run 76, with nothing else running beside it after 19:55. The router took seven iterations. The cause of the longer
times was not read.

Timing before the ECO
---------------------

The ECO stage's own extraction of the detailed route (flow log ``5_2_eco_before``), in OpenROAD's slow and fast
corners, not sign-off's::

    [INFO FLW-0960] routed, slow: setup -51.4 ps, hold -15.3 ps, setup TNS -2.8 ns, hold TNS -0.1 ns
    [INFO FLW-0960] routed, fast: setup 152.0 ps, hold -25.0 ps, setup TNS 0.0 ns, hold TNS -5.1 ns

================================= ===================== =====================
figure, own extraction            run 73 (b28c858)      run 84 (bb3f0c9)
================================= ===================== =====================
setup, slow, before the ECO       -90.8 ps              -51.4 ps (TNS -2.8 ns)
hold, fast, before the ECO        -36.0 ps              -25.0 ps (TNS -5.1 ns)
threshold swaps in the ECO        none (``design``)     181, resizer's figure -30.4 ps (13 endpoints)
================================= ===================== =====================

The resizer's figure is taken before legalizing, with the changed nets' old wires. The route of every net then
decides the figure, as in run 81 (-65.6 ps after 298 swaps on run 73's route).

``test_se`` in capture
----------------------

``constraints/capture.sdc`` of bb3f0c9 leaves ``test_se`` free with 2.0 ns against ``scan_clk0``. ``scripts/test_se_timing.tcl``, run through the flow's ``make run`` as a copy with ``5_2_route_pre_eco.odb`` and the
ECO stage's extraction before it written in for ``TEST_SE_ODB`` and ``TEST_SE_SPEF``, in a session of its own on the detailed route before the ECO, with the ECO stage's extraction in OpenROAD's slow and fast corners, read the
SDC again once the tree was propagated (the mean register arrival that the budget counts from needs it) and timed
every path from ``test_se``. The worst of each scan clock's group::

    TEST_SE slow max slack 7034.7 ps to cache.gen_slot[1].gen_beat[1].gate.gate_clone_5/SE
    TEST_SE slow min slack 188.0 ps to hash.key_powers.multiplier.product[35]$_DFF_P_/SE
    TEST_SE fast max slack 7320.8 ps to cache.gen_slot[1].gen_beat[1].gate.gate_clone_5/SE
    TEST_SE fast min slack 102.9 ps to control.counters[72]$_SDFF_PP0_/SE

So ``test_se`` meets its 2.0 ns budget with 7.0 ns to spare, and hold with 102.9 ps at the fast corner. A first
session that read the SDC only before propagating the tree took the mean arrival as 0 and read hold -100.3 ps on the
same paths; that figure is not the constraint's. These are own figures on a database before the ECO, not sign-off's.

Not done
--------

- The ECO route, the extraction after it, fill, the final report, GDS, the views, ``signoff run`` and the own checks.
- No verdict, record or views. ``views/`` and ``runs/signoff.csv`` stay run 73's, of the RTL before bb3f0c9, so
  sign-off's ``rebuilt`` and ``record`` would fail against a layout of this RTL until a run of it is recorded.
- ``make ci`` of bb3f0c9 passed beside this run's front end (``runs/ci_time.rst``).
