Runs 80 to 83: the ECO route of every net, and threshold swaps through the flow
===============================================================================

Runs 78 and 79 carried threshold swaps and useful skew to the ECO's route of the changed nets, which stopped on
``DRT-1231`` at pins of cells that the ECO had not touched. Runs 80 and 81 take threshold swaps alone on run 73's
routed database and route them in sessions of their own, once the changed nets only and once every net. Run 82 is
``make signoff`` of the commit that follows from them, and run 83 estimates sizing and useful skew together.

Run 80: threshold swaps alone, the changed nets routed in a session of its own
------------------------------------------------------------------------------

An OpenROAD session at four threads on run 73's database after its ECO (``5_2_route.odb``) with its extraction, as
in run 77, made the swaps without the resizer's last pass and wrote the database after
``global_route -end_incremental``::

    [INFO RSZ-0051] Resized 298 instances: 0 up, 0 up match, 0 down, 298 VT
    SWAPPED 298
    APS swapped: 1011 signal iterms, 0 without a preferred access point, 1011 with one of another master

The swaps took 118 LVT and 180 RVT cells to SLVT, and the resizer's own figure for setup at SS went from -90.7 to
-79.1 ps (87 endpoints left), as in run 77. Every signal pin of a swapped cell keeps the preferred access point
that the first route chose on the old master (``dbITerm`` ``getPrefAccessPoints``). These were cleared with
``clearPrefAccessPoints``, and ``detailed_route`` ran in a new session at 12 threads on the database with every
wire kept::

    [INFO DRT-0199]   Number of violations = 4700.
    [INFO DRT-0199]   Number of violations = 218.
    [ERROR DRT-1231] Pin compress.payload_6\[98\]$_DFF_P_/D does not have access point

So the stop is not the state of a session after the ECO, and clearing the stale access points does not prevent it.
``compress.payload_6[98]`` was not swapped, like the pins of runs 75, 78 and 79. The same route without the cleared
access points was started beside it at six threads and stopped in its first iteration to free memory, so it tells
nothing.

Run 81: the same swaps, every net routed again
----------------------------------------------

Run 80's database with all 148,715 signal wires removed, routed in a new session at 14 threads from the global
routes, beside run 83's ECO session. It converged as the first detailed route does, in 38 min 54 s with a peak of
27.4 GB (run 76's first route: 32 min 18 s, 28.0 GB)::

    violations by iteration: 44,563, 6,604, 4,700, 76, 13, 13, 0

flow/eco_extract.tcl on the result, at eight threads::

    [INFO FLW-0960] vtD, slow: setup -65.6 ps, hold -18.2 ps, setup TNS -1.7 ns, hold TNS -0.0 ns
    [INFO FLW-0960] vtD, fast: setup 152.0 ps, hold -37.8 ps, setup TNS 0.0 ns, hold TNS -3.7 ns

=================================== ============ ============ ============
figure (own extraction)             run 73       run 77, est. run 81
=================================== ============ ============ ============
setup at SS                         -90.7 ps     -79.1 ps     -65.6 ps
setup TNS at SS                     -8.15 ns     -1.87 ns     -1.7 ns
hold at SS                          -15.3 ps     -15.4 ps     -18.2 ps
hold at FF                          -35.0 ps     -35.0 ps     -37.8 ps
=================================== ============ ============ ============

The new route gains 13.5 ps of setup over the estimate on run 73's wires, and hold at FF loses 2.8 ps. Which paths
moved was not read. 6fd6497 follows from runs 80 and 81. The ECO stage writes its database
without routing, flow/eco_route.tcl routes it in a session of its own, every signal net again by default
(``ECO_ROUTE=all``), a ``DRT-1231`` stop fails the stage, and ``ECO_REPAIRS`` defaults to ``design vt``.

Run 82: make signoff of 6fd6497, resumed on run 73's build
----------------------------------------------------------

In a clean clone of 6fd6497 whose ``build/`` is a copy of run 73's (its sign-off, views and checks folders removed),
``make signoff THREADS=8 ROUTE_THREADS=14 SIGNOFF_ARGS=--record`` from 06:04 UTC. Every digest matched up to
detailed routing, so the run redid the ECO stage, from run 73's first detailed route, and everything after it.

The run did not finish. At the end of its session (about 06:45 UTC) its ECO route was in the third iteration with
6,642 violations left after the second, and the stop ended it. The machine was then replaced, so its build, its
logs and the probes' databases are gone. It gave no verdict, and no figure of it is used anywhere.

Run 83: sizing and useful skew, estimated
-----------------------------------------

The ECO stage's repairs ``design sizing skew`` in a session at two threads on run 73's database after its ECO with
its extraction, up to the incremental global route (82 min, beside run 81's route)::

    [INFO FLW-0970] Useful skew: 104 delay buffers on the clocks of 194 registers.
    [INFO RSZ-0051] Resized 255 instances: 161 up, 0 up match, 0 down, 94 VT
        final |       0 |     255 |        0 |      0 |     0 |    +0.0% |  -25.422 |     -549.2 |      -78.0 |      5 | compress.u_base4_delta2.g_delta\[4\].element_base\[8\]$_DFF_P_/D
    [INFO FLW-0961] 259 cells new or resized, 644 nets to route again.

The skew rounds alone left the worst endpoint at -90.0 ps (TNS -7.59 to -5.23 ns), since its capture register had no
room, and sizing then brought setup to -25.4 ps on 5 endpoints, all before legalizing and with the changed nets
without wires. Useful skew took 66 of the 82 minutes. Its route of every net (queued behind run 82) and the route of the hold
repair probe beside it (``design vt hold``: 899 hold buffers for 2,117 endpoints, 2,890 cells new or resized) never
started before the stop, so neither was routed or extracted.
