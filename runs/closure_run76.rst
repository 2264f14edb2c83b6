Runs 76 to 79: the release run of run 73's flow, and setup by threshold swaps and useful skew
=============================================================================================

Run 76 is the release run of 7c837b1, whose views and record are run 73's. Run 77 reads where run 73's setup misses
end on the clock tree and tries two repairs on its routed database that leave the routes of the rest valid; run 78
is ``make signoff`` of the commit that adds them to the ECO stage.

Run 76: the release run of 7c837b1
----------------------------------

``make signoff THREADS=8 ROUTE_THREADS=14 SIGNOFF_ARGS=--release`` in a clean clone of 7c837b1 with an empty
``build/``, from 21:53 UTC.

It ended at 02:02 UTC (4 h 9 min), with runs 77 to 79 beside it and its ECO session held with SIGSTOP for
41 min (see run 78). Detailed routing ended at 23:34 UTC; the ECO stage's own extraction read exactly run 73's
figures (setup -90.7 ps, hold at FF -35.0 ps). The verdict::

    SIGNOFF FAIL gordes_itu (not signed off): 27 passed; failed: mutants, slack; not applicable: lock, frozen,
    antenna, levels, faults

``rebuilt`` passed on run 73's committed views and ``record`` on all 18 figures of run 73's ``runs/signoff.csv``, so
a clean checkout repeats run 73, which had been resumed on run 65's build. With ``--release`` the pending rows count
as failures: setup at SS -90.7 ps (353 endpoints), hold at FF -35.0 ps (526 endpoints), 25 of 30 mutants.
``electrical``, ``clocks``, ``drc``, ``lvs``, ``ir`` and ``routing`` passed. Of the own checks,
``scripts/clock_tree_report.sh`` failed (clk 386.7 ps, 103.7 ps at SS; the scan clocks over the bars in shift and
capture); the SLVT share (10.49%) and the others passed.

Run 77: where the setup misses end, and two repairs that keep the routes
------------------------------------------------------------------------

OpenROAD sessions at four threads on run 73's database after its ECO (``5_2_route.odb``) with its extraction, in the
ECO stage's setup (``load_design``, one ``read_spef -corner`` a corner), which read setup -90.7 ps (TNS -8.15 ns) at
SS and hold -35.0 ps (TNS -3.57 ns) at FF, as sign-off did.

The 358 failing setup endpoints end on 128 leaf clock nets, 92 of them clones of one compress clock gate
(``_198530_``). At the worst endpoints the hold slack is 17 to 46 ps at FF and 44 to 115 ps at SS, and the paths that
these registers launch have 85 to 500 ps of setup slack. On the worst path the capture register is clocked 37 ps
before the launching one (group 1 against group 0).

Threshold swaps alone (``repair_timing -setup -sequence vt_swap``, after ``global_route -start_incremental``; without
it the swap crashes in ``grt::GlobalRouter::addDirtyNet`` as in run 74)::

    VT slow: setup -79.1 ps, hold -15.4 ps, setup TNS -1.87 ns, hold TNS -0.05 ns
    VT fast: setup 154.0 ps, hold -35.0 ps, setup TNS 0.00 ns, hold TNS -3.71 ns
    SWAPPED 282 SLVT 15817 of 154175

The kit's threshold flavours of a cell differ only in the implant layer of the LEF's obstruction (compared for all
212 cells), so a swapped cell keeps its pins and its routes.

Useful skew, after the swaps: a ``BUFx2_ASAP7_75t_R`` on the leaf net in front of the failing registers on it that
have room (flow/eco_skew.tcl). A first version bounded each register's new clock arrival by the 350 ps insertion
target and found no register with room, because the failing registers' late arrivals at SS are already about 323 ps.
Bounded instead by the latest register clock (386.7 ps at SS, 237.7 ps at FF), so that neither the insertion delay
nor the spread grows::

    [INFO FLW-0971] Useful skew: one step of BUFx2_ASAP7_75t_R is 50.7 ps at slow and 21.2 ps at fast (new nets without wires).
    [INFO FLW-0969] Useful skew round 1: 66 registers checked, skipped for insertion 20 launch 0 hold 5 port 0, 11 buffers added on 11 leaf nets; setup -67.6 ps (TNS -0.99 ns) at slow, hold -35.0 ps at fast, -15.4 ps at slow.
    [INFO FLW-0969] Useful skew round 2: 44 registers checked, skipped for insertion 39 launch 0 hold 1 port 0, 3 buffers added on 3 leaf nets; setup -67.6 ps (TNS -0.97 ns) at slow, hold -35.0 ps at fast, -15.4 ps at slow.
    SKEW slow: setup -67.6 ps, hold -15.4 ps, setup TNS -0.97 ns, hold TNS -0.05 ns

Most registers still failing are bounded by the latest arrival, not by hold. The worst path after both is
compress.in_line[114] to compress.u_base4_delta2.g_delta[12].element_base[3], -67.6 ps. The new nets have no
parasitics in these sessions, and neither probe legalized or routed. 3cc583b makes both repairs part of the ECO
stage (``ECO_REPAIRS = design vt skew``), with the swapped cells left locked and unrouted.

Run 78: make signoff of 3cc583b, resumed on run 73's build
----------------------------------------------------------

As run 73, in a clean clone of 3cc583b whose ``build/`` is a copy of run 73's (its sign-off, views and checks folders
removed): every digest matched up to detailed routing, so the run redid the ECO stage and everything after it, from
23:31 UTC. Its ECO router and run 76's would not both fit in memory, so run 76's ECO session was held with SIGSTOP
from 23:41 to 00:22 UTC while run 78's ran. The ECO stage's log::

    [INFO FLW-0960] routed, slow: setup -90.8 ps, hold -16.5 ps, setup TNS -7.8 ns, hold TNS -0.0 ns
    [INFO FLW-0968] 64 nets over the slew limit less its margin after repair_design, repaired again with wires of at most 40.0 um.
    [INFO RSZ-0051] Resized 254 instances: 14 up, 0 up match, 0 down, 240 VT
    [INFO FLW-0969] Useful skew round 1: 37 registers checked, skipped for insertion 26 launch 0 hold 1 port 0, 5 buffers added on 5 leaf nets; setup -41.4 ps (TNS -0.39 ns) at slow, hold -37.3 ps at fast, -28.9 ps at slow.
    ...
    [INFO FLW-0970] Useful skew: 16 delay buffers on the clocks of 28 registers.
    [INFO FLW-0972] Useful skew: latest register clock 387.1 ps at slow, 237.8 ps at fast.
    [INFO FLW-0961] 441 cells new or resized, 867 nets to route again.
    [INFO DRT-0199]   Number of violations = 11216.
    [INFO DRT-0199]   Number of violations = 736.
    [ERROR DRT-1231] Pin compress.payload_5\[100\]$_DFF_P_/SI does not have access point
    [WARNING FLW-0962] Routing again without the wires of the nets on compress.payload_5\[100\]$_DFF_P_.
    [INFO DRT-0199]   Number of violations = 11972.
    [INFO DRT-0199]   Number of violations = 1471.
    [ERROR DRT-1231] Pin cache.gen_slot\[3\].gen_beat\[0\].beat_data\[39\]$_DFF_P_/SE does not have access point
    [WARNING FLW-0965] Stopped again at cache.gen_slot\[3\].gen_beat\[0\].beat_data\[39\]$_DFF_P_: routing all 148025 signal nets again from the global routes.

The setup and hold figures in the session are without wires on the 867 changed nets. The resizer's threshold-swap
pass also sized 14 cells up in its last pass, so those cells were legalized and their nets routed again. The second
stop is at the same pin as run 75's, whose setup repair also sized cells up, while run 73 (no setup repair) routed
without a stop; which cell took that pin's access was not read. Since the route of every net did not converge in
runs 63 and 75, the run was stopped at 00:22 UTC. b9d427b skips the resizer's last pass in the swap step and retries
up to four times without the named cells' wires before it routes every net again.

Run 79: make signoff of b9d427b, resumed on run 78's build
----------------------------------------------------------

The same clone, moved to b9d427b, from 00:22 UTC; the ECO stage and everything after it ran again. Its ECO session
was held with SIGSTOP from 00:26 to 00:38 UTC, while run 76's ECO session ran (the guard read the marker that it
waited for in run 78's old log, so it held the session before its route).

The ECO stage's log::

    [INFO RSZ-0051] Resized 247 instances: 0 up, 0 up match, 0 down, 247 VT
    [INFO FLW-0969] Useful skew round 1: 58 registers checked, skipped for insertion 43 launch 0 hold 1 port 0, 5 buffers added on 5 leaf nets; setup -45.8 ps (TNS -0.84 ns) at slow, hold -37.3 ps at fast
    ...
    [INFO FLW-0970] Useful skew: 18 delay buffers on the clocks of 47 registers.
    [INFO FLW-0972] Useful skew: latest register clock 387.1 ps at slow, 237.8 ps at fast.
    [INFO FLW-0961] 429 cells new or resized, 824 nets to route again.
    [ERROR DRT-1231] Pin compress.payload_5\[100\]$_DFF_P_/SI does not have access point
    [WARNING FLW-0962] Routing again without the wires of the nets on compress.payload_5\[100\]$_DFF_P_.
    [ERROR DRT-1231] Pin cache.gen_slot\[3\].gen_beat\[0\].beat_data\[39\]$_DFF_P_/SE does not have access point
    [WARNING FLW-0962] Routing again without the wires of the nets on cache.gen_slot\[3\].gen_beat\[0\].beat_data\[39\]$_DFF_P_.
    [INFO DRT-0199]   Number of violations = 1374.

With only threshold swaps (no cell sized up) the router stopped at the same two pins as in run 78, so the swaps or
the skew buffers, not the last pass's sizing, take those pins' access. After the second retry the route stayed at
1,374 violations through its later iterations, and the run was stopped at 03:24 UTC, before the extraction after the
ECO. The eighth setup attempt failed through the flow: the repairs gain 45 ps before legalizing, but the routed
database that carries them was not reached. The default of the ECO stage is ``design`` again, so HEAD makes run
73's (and run 76's) repairs; the ``vt`` and ``skew`` options stay, off.

Not read: which neighbour takes the access of the two pins (the swapped masters, whose pin access the router
computes anew, or a new buffer), whether threshold swaps alone, without new cells, route clean, and hold at the
skewed registers after extraction.
