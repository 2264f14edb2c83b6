Runs 69 to 75: the release run of run 65's flow, the slew misses that routes left, and setup by sizing
======================================================================================================

Run 69 is the release run of the commit that holds run 65's record. Runs 70 to 72 read the cause of run 65's last
slew misses and test a fix of the ECO stage on run 65's routed database; run 73 is ``make signoff`` of the commit
with that fix, resumed on run 65's build. Run 74 tries setup repair by resizing only, and run 75 is ``make signoff``
of the commit that adds it.

Run 69: the release run of 866fab3
----------------------------------

``make signoff THREADS=8 ROUTE_THREADS=14 SIGNOFF_ARGS=--release`` in a clean clone of 866fab3 (run 65's record,
views and flow; later commits changed documents and pending rows only) with an empty ``build/``, from 15:11 UTC.

It ended at 19:39 UTC (4 h 28 min), with runs 70 to 75 beside it. Stage ends from the result files: synthesis
15:15, floorplan 15:17, placement 15:39, clock tree 16:02, global route 16:41, detailed route 17:31 (14 threads),
ECO stage 17:59, final report and GDS 18:04; views, own checks and the sign-off run took the rest, 95 min, slowed by
runs 71, 73 and 75 on the same cores (the ECO stage's router of run 75 was held with SIGSTOP from 19:15 to 19:39
while the machine swapped). The verdict::

    SIGNOFF FAIL gordes_itu (not signed off): 26 passed; failed: mutants, slack, electrical; not applicable:
    lock, frozen, antenna, levels, faults

``rebuilt`` passed on run 65's committed views and ``record`` on all 18 figures of run 65's ``runs/signoff.csv``:
the release run repeated run 65, with the same misses: setup at SS -91.4 ps, hold at
FF -35.6 ps, 15 slew pins at SS (0.3514 ns on _123816_/A), 25 of 30 mutants. With ``--release`` the pending rows
count as failures. Of the own checks, ``scripts/clock_tree_report.sh`` failed as in run 65 (clk 386.4 ps, 103.6 ps
of skew at SS; scan clocks over the bars in shift and capture); four-state, SLVT share (10.48%), floorplan, shift
drop (0.50% VDD, 0.44% VSS at 1.25 times), scan shift and the BIST netlist check passed.

Run 70: the nets behind run 65's slew misses
--------------------------------------------

OpenSTA and OpenROAD sessions on run 65's databases with sign-off's libraries and extraction (SS). Run 65's 15 slew
misses at SS lie on three nets:

=========================== ====================== ======== ============ ============== =========================
net                         driver                 loads    routed       load box       misses (worst)
=========================== ====================== ======== ============ ============== =========================
net11776                    wire11777, BUFx12f     7        181.1 um     98.8 to 196 um five NOR2/INV inputs
                            at x 98.8 um                    (M2 16, M3   in x           (0.351 ns)
                                                            42, M4 75,
                                                            M5 30, M6 8,
                                                            M7 10)
scan_enable_branch_82005    scan_enable_branch     36       183.2 um     failing leaves nine scan enable leaves
                            _82006, BUFx12f                              x 124 to 140,  (0.351 ns)
                            at x 121.3 um                                y 52 to 76 um
dc_wr_last (output)         its port register      port     --           --             0.321 ns
=========================== ====================== ======== ============ ============== =========================

net11776 lies on the worst setup path: the group 0 register compress.in_line[114] drives wire11777 (at x 98.8 um),
which drives the compress logic at x 190 to 196 um, and 115 of the 353 failing setup endpoints start at that
register. The net's driver and loads lie about 98 um apart in x and within 5 um in y, and its route is 181 um long.
The scan enable branch is one of the tree's 48 um blocks with all 36 of its 8 um tiles filled.

The ECO stage's ``repair_design`` on the routed database before the ECO (``5_2_route_pre_eco.odb`` with its
extraction) found 248 slew violations at the 20% margin and left these nets as they were, with the functional case
analysis on ``test_se`` and with it lifted alike (identical violator reports): it buffers a net from its Steiner
estimate, by which these nets are within the limit. The same nets after the repair, one at a time through the
resizer's single-net repair with the wire length cut to 40 um: 64 nets over the limit less the margin (256 ps),
30 buffers in 16 nets and 41 resized drivers; net11776 got two repeaters and the scan enable branch seven buffers.

Run 71: the ECO stage with the per-net repair, to sign-off's timing group
-------------------------------------------------------------------------

``flow/eco.tcl`` with that step (b28c858), on a copy of run 65's build from the routed database before the ECO,
six threads: the ECO stage (15:40 to 16:28 UTC), the extraction after it, fill, final report and GDS, then
``signoff run signoff/gordes_itu.toml --only timing``. The ECO changed 411 cells (340 in run 65) and routed 794 nets
again (649); its detailed route went 6,354, 334, 225, 2 and 0 violations. Its own extraction (flow log
``5_2_eco_after``) read setup -90.7 ps and hold at FF -35.0 ps, against run 65's -91.4 and -35.6 ps.

Sign-off's timing group::

    PASS  parasitics   3 of 3 items passed
    FAIL  electrical   19 of 20 items passed
            fail pending/*: nothing fails under the pending row gordes_itu:electrical: remove the row
    PASS  corners      14 of 14 items passed
    OPEN  slack        44 of 54 items passed
            fail setup/func/SS: -0.090747 ns, compress.in_line[114] to
                 compress.u_base4_delta2.g_delta[10].element_base[8]; 353 of 48734 endpoints miss, by 8.069 ns
            fail hold/func/FF: -0.034989 ns, compress.in_line[301] to compress.in_line[307]/SI; 526 of 48732
                 endpoints miss, by 3.777 ns

    PASS  exceptions   3 of 3 items passed
    PASS  clocks       36 of 36 items passed
    PASS  constrained  26 of 26 items passed
    PASS  sdc          34 of 34 items passed
    SIGNOFF FAIL gordes_itu (not signed off): 6 passed; failed: electrical; open: slack; not run: lock, design,
    ... (every other group; the run was started with --only timing)

The group took 47 min beside run 69.

No slew, capacitance or fanout miss is left at any corner: the only failed item of ``electrical`` is the pending row
that no longer has a miss under it. Setup is unchanged: on the worst path the input slew of _121009_ fell from 0.36
to about 0.08 ns and its delay from 130 to 47 ps, but the two repeaters (a BUFx2 and a BUFx4f, sized for slew) add
92 ps, so the hop from the register's output to _121009_'s output (x 98.8 to 190 um) takes 160 ps against 152 ps
before. The path's last net (wire24663, BUFx16f, 49 fF) is a second such hop, with 185 ps of slew at the endpoint's
D pin. The compress unit is spread across the die: between the 10th and 90th percentiles, its in_line registers lie
from x 102 to 204 um and the registers of u_base4_delta2 from x 86 to 244 um, of a 273 um die (run 65's final
database). Its setup misses are hops across the unit; they are not repaired by slew repair.

Run 72: group 1's root delay buffer on run 71's route
-----------------------------------------------------

Run 67's what-if on run 71's signed-off database and extraction (OpenSTA, one corner a session):

====================================== ===================== =====================
removed                                hold at FF            setup at SS
====================================== ===================== =====================
none                                   -35.0 ps, -3.78 ns    -90.7 ps, -8.07 ns
group1_mux_delay_113526                -35.0 ps, -1.53 ns    -110.8 ps, -12.59 ns
====================================== ===================== =====================

On this route the removal leaves the worst hold where it is and costs 20 ps of setup, so it is not made.

Run 73: make signoff of b28c858, resumed on run 65's build
----------------------------------------------------------

A clean clone of b28c858 whose ``build/`` is a copy of run 65's (its ``signoff`` folder removed). The flow's stamps
are content digests, and every digest matched run 65's up to detailed routing (``route.digest`` alone changed, with
``flow/eco.tcl``), so ``make signoff THREADS=8 ROUTE_THREADS=14 SIGNOFF_ARGS=--record``, from 18:00 UTC, redid the
ECO stage, fill, final report, GDS, views, the own checks and the sign-off run. Up to detailed routing its database
is the one that a clean run of b28c858 builds, since the stages repeat exactly at a fixed thread count.

The ECO stage ran from 18:00 to 18:31 UTC (411 cells, 794 nets, routed to 0 violations), final report and GDS
ended at 18:37, and the views, own checks and sign-off run at 20:12, beside runs 69 and 75. The ECO stage's own
extraction and sign-off read exactly what run 71 read at six threads. The verdict::

    SIGNOFF FAIL gordes_itu (not signed off): 24 passed; failed: electrical, rebuilt; open: mutants, slack;
    not applicable: lock, frozen, antenna, levels, faults, record

``electrical`` failed only on its pending row (``nothing fails under the pending row gordes_itu:electrical: remove
the row``), which is removed with this record, and ``rebuilt`` only on run 65's committed views; run 73's Liberty
views (the LEF is unchanged) and record (``runs/signoff.csv``) are committed with it. Against run 65 (sign-off, SS
unless named):

================================= ================================== ==================================
figure                            run 65 (b692eab)                   run 73 (b28c858)
================================= ================================== ==================================
setup, func                       -91.4 ps, 353 endpoints, -7.99 ns  -90.7 ps, 353 endpoints, -8.07 ns
hold, func, SS / TT / FF          -16.2 / -27.2 / -35.6 ps           -15.3 / -26.5 / -35.0 ps
hold, func, FF endpoints          538, -3.80 ns                      526, -3.78 ns
hold, shift / capture, FF         -35.6 / -35.6 ps (115 / 318)       -35.0 / -35.0 ps (114 / 313)
slew misses, SS / TT / FF         15 / 12 / 12 pins, 0.351 ns        none
capacitance misses                none                               none
clk insertion and skew, SS        282.8 to 386.4 ps, 103.6 ps        282.9 to 386.7 ps, 103.7 ps
worst clock pin slew, SS          160.9 ps                           159.5 ps (group0_mux_tree_3/A)
functional power                  84.59 mW                           84.59 mW
cell area                         23,121 um2                         23,124 um2
================================= ================================== ==================================

``clocks``, ``routing``, ``drc``, ``lvs`` and ``ir`` passed. Of the own checks, ``scripts/clock_tree_report.sh``
failed at SS as before (clk 386.7 ps, 103.7 ps); the others passed.

``make pictures THREADS=4`` in run 73's clone afterwards drew ``runs/routed.png`` (no marker in the ECO route's
report), ``runs/ir_func.png`` (1.85% VDD, 1.61% VSS at 1.25 times, 156.0 mW vectorless) and ``runs/ir_shift.png``
(0.50% VDD, 0.44% VSS).

Run 74: setup repair by resizing only
-------------------------------------

On run 71's routed database after its ECO, with its extraction, in the ECO stage's session setup (``load_design``,
the incremental global route started): ``repair_timing -setup -setup_margin 0 -repair_tns 100 -sequence
sizeup,vt_swap -skip_buffering -skip_gate_cloning -skip_pin_swap``. Two earlier starts crashed (signal 11 in
``grt::GlobalRouter::addDirtyNet`` under ``odb::dbInst::swapMaster``) because the probe had not started the
incremental global route; with it::

    [INFO RSZ-0094] Found 358 endpoints with setup violations.
    [INFO RSZ-0051] Resized 373 instances: 224 up, 0 up match, 0 down, 149 VT
    [WARNING RSZ-0062] Unable to repair all setup violations.
    SIZE after slow setup -48.4 ps tns -0.34 ns hold -16.4 ps tns -0.05 ns
    SIZE after fast setup 152.9 ps tns 0.00 ns hold -35.4 ps tns -4.01 ns

against -90.7 ps (TNS -8.15 ns) and -35.0 ps (TNS -3.57 ns) before; 304 cells changed their master (the resizer's
373 counts moves). The resized cells' nets keep their extraction, with the new pin capacitances; the database was
not legalized or routed in this run. 9efe97e made it the ECO stage's second repair (``ECO_REPAIRS = design
sizing``); after run 75 it is off again.

Run 75: make signoff of 9efe97e, resumed on run 65's build
----------------------------------------------------------

As run 73, in a clean clone of 9efe97e with a copy of run 65's build, from 18:42 UTC.

The ECO stage's log::

    [INFO FLW-0968] 64 nets over the slew limit less its margin after repair_design, repaired again with wires of at most 40.0 um.
    [INFO RSZ-0094] Found 350 endpoints with setup violations.
    [INFO RSZ-0051] Resized 398 instances: 260 up, 0 up match, 0 down, 138 VT
        final |       0 |     398 |        0 |      0 |     0 |    +0.0% |  -34.041 |    -6892.7 |     -104.5 |      5 | ...
    [INFO FLW-0961] 719 cells new or resized, 1685 nets to route again.
    [ERROR DRT-1231] Pin cache.engine_entry\[16\]$_DFF_P_/SE does not have access point
    [WARNING FLW-0962] Routing again without the wires of the nets on cache.engine_entry\[16\]$_DFF_P_.
    [ERROR DRT-1231] Pin compress.payload_6\[98\]$_DFF_P_/D does not have access point
    [ERROR DRT-1231] Pin cache.gen_slot\[3\].gen_beat\[0\].beat_data\[39\]$_DFF_P_/SE does not have access point
    [WARNING FLW-0965] Stopped again at ...: routing all 147868 signal nets again from the global routes.

In the session, with the changed nets unextracted, the sizing reached -34.0 ps (TNS -6.9 ns; the resizer's own
figures). The router's first pass over the 1,685 changed nets (iteration 0: 10,827 violations, iteration 1: 588) was
slowed by swap while runs 69 and 73 signed off, and its router was held with SIGSTOP from 19:15 to 19:39 UTC. It then
stopped on ``DRT-1231`` at a flop's SE pin; after the retry without that cell's wires (iteration 0: 11,562,
iteration 1: 1,288) it stopped again on two more flops' pins, and from 20:18 UTC the stage routes every signal net
again from the global routes, as run 63's ECO did. Why these pins lost their access points was not read; run 64's
ECO with setup repair stopped the same way.

The route of every net took 36 min 54 s (peak 26.6 GB) and stopped improving at 1,294 violations from about its
tenth iteration to its 64th. The extraction after the ECO (flow log ``5_2_eco_after``, which read sign-off's figures
exactly in runs 65 and 73)::

    [INFO FLW-0960] after the ECO, slow: setup -101.3 ps, hold -20.2 ps, setup TNS -5.8 ns, hold TNS -0.1 ns
    [INFO FLW-0960] after the ECO, fast: setup 151.9 ps, hold -38.7 ps, setup TNS 0.0 ns, hold TNS -4.6 ns

So the sizing lowered the setup total (-8.1 to -5.8 ns) but not the worst endpoint, which the new route made worse
(-90.7 to -101.3 ps), and the route did not converge. The run was stopped at 21:21 UTC during its sign-off run,
which could only have failed on routing and DRC. This is the seventh attempt at setup, and it fails like runs 63 and
64: an ECO that changes cells across the compress unit does not route again on this database. The ECO stage's
default goes back to ``design`` (the option ``sizing`` stays, off), so the flow at the head of the branch makes the
repairs of run 73.
