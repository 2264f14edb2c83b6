Run 51 through sign-off, the slew ECO on its database, and the release run
==========================================================================

Run 51 is the first full run of the current flow (a137872): run 40's tree plan with a buffer for each arm of the four
core clock roots, the repair margins and the grid hook. Its stages up to the views are recorded in
``closure_run47.rst``. This record gives its sign-off run, the pictures and views taken from it, run 54 (the ECO
stage's slew repair on its routed database) and run 55 (the release run).

Run 51: the sign-off run
------------------------

``make signoff THREADS=8 ROUTE_THREADS=14 SIGNOFF_ARGS=--record`` in a clean clone of a137872, from 17:57 UTC. The
first try of its sign-off run was cut off with the session at about 19:50 UTC. The same command in the same clone
then found every stage up to date (each stage's inputs are compared by content) and made only the views check, the
sign-off run and the own checks, from 20:08 to 20:59 UTC. Stage times from the flow's logs:

============================ =========== =========
stage                        time        peak
============================ =========== =========
synthesis                    3.3 min     1.0 GB
floorplan, macros, grid      3.2 min     1.5 GB
placement and its checks     17.4 min    2.2 GB
clock tree                   13.9 min    3.0 GB
global route with repair     28.2 min    5.4 GB
detailed route, 14 threads   31.6 min    28.1 GB
fill, final report, GDS      7.8 min     5.6 GB
views                        about 5 min
sign-off run, own checks     51 min
============================ =========== =========

The sign-off run's verdict::

    SIGNOFF FAIL gordes_itu (not signed off): 22 passed; failed: drc, clocks, rebuilt; open: mutants, slack,
    electrical; not applicable: lock, frozen, antenna, levels, faults, record

``drc`` failed only on ``nothing fails under the pending row gordes_itu:drc: remove the row``; the row was removed
after run 47 on main, but a137872 still held it. ``rebuilt`` compared run 40's committed views with run 51's. Both are
settled by committing run 51's views and the pending file without the row. ``clocks`` is a new miss:

    fail port_skew/func/SS/clk: 0.052902 ns (at most 0.04715), decompress.out_line[447]$_DFF_P_/CLK at 0.3588,
    mean 0.3059; 2 of 1346 port registers over

================================= ================================== ==================================
figure                            run 40 (run 43 repeated it)        run 51
================================= ================================== ==================================
setup, func, SS                   -64.9 ps, 313 endpoints, -5.9 ns   -85.7 ps, 317 endpoints, -4.9 ns
hold, func, SS                    -35.0 ps, 3 endpoints              -39.2 ps, 15 endpoints
hold, func, FF                    -54.8 ps, 841 endpoints, -8.0 ns   -43.3 ps, 766 endpoints, -10.7 ns
hold, shift and capture, FF       -54.8 ps                           -21.8 ps and -27.0 ps
slew misses, SS, TT, FF           813, 23, 21 pins                   50, 7, 5 pins (worst 0.437 ns)
capacitance misses                2 drivers, 24.8 fF                 none (worst 18.9 fF of 23.04)
port register spread, clk, SS     45.7 ps                            52.9 ps (2 of 1,346 over 47.15)
clk insertion and skew, SS        291.9 to 402.3 ps, 110.3 ps        283.9 to 398.1 ps, 114.2 ps
worst clock pin slew, SS          220.0 ps                           136.3 ps
DRC                               V7.AUX.1, 14 markers               no rule beyond a stock block's
functional power (sign-off)       84.3 mW                            84.6 mW
static drop, func, 1.25 times     1.79% VDD, 1.68% VSS               1.80% VDD, 1.62% VSS
cell area                         22,848 um2                         23,136 um2
================================= ================================== ==================================

The worst setup endpoint moved from the base-delta encoders to a write-group clock gate's enable, reached from the
``dc_wr_ready`` input. Read in the release run's ``setup.rpt`` (func, SS), the path starts at the port's 470 ps budget after
the reference register (330.4 ps), goes through ``input283``, an OR2 with 26 loads (``_137455_``), an OA21 and
``rebuffer25801``, and then spends 102 ps on the wire to the clone's ENA (306 ps of slew at the pin). The clone
sees its clock at 262 ps, 68 ps before the reference register, so the enable has 68 ps less than a register beside
it would. The clones of ``arbiter.wr_group[4].gate`` stand by their registers across the die, and one repair buffer
drives four of them. A buffer tree for the enable of each cloned gate, placed with the clones, is the next step; the
setup repair at global route did not build one. The port register spread follows the core clock. Sign-off measures it from the mean arrival of
all ``clk`` registers, which fell from 317.8 to 305.9 ps at SS with the arm buffers, while the latest port register
(363.5 ps in run 40, 358.8 ps now) stayed on the far arms. The two registers over the bar are the last flops of scan
chains 6 and 5 (``decompress.out_line[447]`` at 52.9 ps and ``compress.payload_3[42]`` at 47.2 ps, flop 1414 of 1415
in ``gordes_itu.chains``), whose only port is ``test_so``; the farthest EE or DC channel register,
``write_in.port_data[206]``, is 40.6 ps from the mean. The scan clocks read 371.0 to 402.6 ps of insertion in shift at SS (run 40: 354.7 to 425.6 ps).

``make pictures`` in run 51's clone afterwards drew ``routed.png`` (no router marker), ``ir_func.png`` (1.80% VDD,
1.62% VSS at 1.25 times, 156.3 mW vectorless) and ``ir_shift.png`` (0.49% VDD, 0.44% VSS). The own checks passed
but for ``scripts/clock_tree_report.sh``; the scan shift simulation shifted all 16 chains with no mismatch, and BIST
passed on the final netlist.

Run 54: the slew ECO on run 51's routed database
------------------------------------------------

Run 54 ran the ECO stage (``flow/eco.tcl`` with ``ECO_REPAIRS=design``) on a copy of run 51's
``5_2_route_pre_eco.odb`` in a scratch work folder, six threads, to see whether the slew misses that the flow's
global-route estimates leave can be repaired on the extracted database at the cost of a small second route. It
took 43 min from 21:00 UTC, with the extractions before and after.

The extraction before the ECO read what sign-off read (hold -39.2 ps at SS and -43.3 ps at FF; setup -95.0 ps at SS
against sign-off's -85.7 ps), and OpenSTA on it counted the same 50 slew misses as sign-off at SS. The repair and
the route::

    [INFO RSZ-0034] Found 13 slew violations.
    [INFO RSZ-0039] Resized 2 instances.
    [INFO RSZ-0038] Inserted 10 buffers in 13 nets.
    [INFO FLW-0961] 12 cells new or resized, 28 nets to route again.
    [INFO DRT-0199]   Number of violations = 334.
    [INFO DRT-0199]   Number of violations = 14.
    [INFO DRT-0199]   Number of violations = 11.
    [INFO DRT-0199]   Number of violations = 0.

Pin access took 9 min and the four iterations 23 min at a peak of 29.3 GB, although only 28 nets were routed again:
the router's first iteration walks the whole die whatever the number of changed nets. No ``DRT-1231`` stop came.

================================= ============================ ============================
figure (OpenSTA, own extraction)  before the ECO               after the ECO
================================= ============================ ============================
slew misses, every corner         50 pins, worst 437.0 ps      8 pins, worst 339.4 ps
capacitance misses                none                         none
setup, SS                         -95.0 ps, TNS -5.0 ns        -95.0 ps, TNS -5.2 ns
hold, FF                          -43.3 ps, TNS -10.6 ns       -43.2 ps, TNS -10.6 ns
detailed route violations         0                            0
================================= ============================ ============================

The eight left are four SE pins of the compress stage's clock gate clones (``_198531__clone_91`` to ``_95``, 321.7
to 335.1 ps, the misses that sign-off reads at FF), ``_153329_/A2`` (339.4 ps), ``_153312_/Y``, ``load_slew13520/A`` and
``wire25351/A``. The ECO's ``repair_design`` runs without a slew margin, and the nets that it buffered were routed
again with wires longer than their estimate. The ECO's database was not taken through fill, GDS and a sign-off run,
so these are our own figures, not sign-off's. The stage stays off by default: the release run was already under way
with run 51's flow, and the next step is the same stage with ``repair_design -slew_margin 20``.

Runs 56 to 58: chain tails chosen by their clock arrival
--------------------------------------------------------

Sign-off's port register bar covers the last flop of each scan chain, since it drives ``test_so``. In run 51 the
three chain tails of group 1 that the leaf tour happened to end on arrived 47.0 to 52.9 ps after the mean at SS
routed, and two of them broke the bar. On run 51's tree-stage database, with the clock wires estimated on M5, the
estimated arrivals follow the routed ones (correlation 0.79 over 22,617 registers), and every register estimated 0 to
15 ps before the mean routed within -27.4 to +10.2 ps of it (4,932 registers). The reorder (``flow/scan_reorder.tcl``)
therefore takes, for each chain, the leaf nearest the scan output among those estimated 0 to 15 ps before the mean,
and tours the other leaves first. It needs the constraints and the propagated tree, so it moved after them in
``flow/cts.tcl``.

Each probe ran the tree stage on run 51's placed database, four threads (22 to 24 min). Tails against the mean of
all registers, estimated at the end of the tree stage:

=========================================== ========================== ===================
tail choice                                 chain tails                scan wire
=========================================== ========================== ===================
run 51, as the tour ends                    -28.6 to +24.8 ps          73,636 um
run 56, near the chain's own mean           -33.5 to +14.7 ps          75,074 um
run 57, near the mean, before the balance   -27.5 to +19.7 ps          75,333 um
run 58, near the mean, after the balance    -14.7 to -0.8 ps           75,333 um
=========================================== ========================== ===================

Run 56 stopped once on ``FLW-0973`` (no clock arrival at ``registers.s_axi_rdata[0]``), since the first version read
only ``clk`` registers and chain 0 holds ``cfg_clk`` ones; the arrivals now come from every register. Runs 56 and 57
chose before the group balance, which then moved group 1 (chains 4 to 7) 20 ps later with its two delay buffers, so
run 58 reorders after the balance.

Run 58 then went through global route with repair, four threads (52 min, beside the release run's detailed route).
Figures of the stage's own report, and chain tails with the global routes' parasitics at SS:

================================= ================================ ================================
figure at global route            run 51                           run 58
================================= ================================ ================================
chain tails against the mean      -37.4 to +55.8 ps                -33.7 to +19.4 ps
setup, stage report               -84.6 ps, TNS -0.45 ns           -2.3 ps, TNS -0.005 ns
hold, stage report                -44.6 ps, TNS -12.2 ns           -56.7 ps, TNS -14.7 ns
hold at SS alone                  -41.3 ps                         -38.9 ps
repair_design                     494 nets, 967 buffers            498 nets, 977 buffers
================================= ================================ ================================

The tails are where they were aimed, and the farthest (chain 15, -33.7 ps) is as far as run 51's
``write_in.port_data[206]`` routed (-40.6 ps), within the bar. The setup and hold changes come from the repairs
taking other turns on a database whose scan nets changed, not from the tails; the worst setup paths of run 51 (the
``arbiter.wr_group[4]`` clock gate enables) are not among run 58's worst. The worse hold total at FF is a cost to
watch in the next full run. The change is in the flow after the release commit and has not been through a full run.

Run 59: the ECO with the flow's margins
---------------------------------------

Run 59 repeated run 54 with the flow's margins given to the ECO's ``repair_design`` (``-slew_margin 20
-cap_margin 10``, as every other repair of the flow), on the same database and with run 54's extraction before the
ECO, six threads. It took 58 min, beside the release run's sign-off run::

    [INFO RSZ-0034] Found 243 slew violations.
    [INFO RSZ-0039] Resized 45 instances.
    [INFO RSZ-0038] Inserted 267 buffers in 206 nets.
    [INFO FLW-0961] 312 cells new or resized, 613 nets to route again.
    [INFO DRT-0199]   Number of violations = 6271.
    [INFO DRT-0199]   Number of violations = 242.
    [INFO DRT-0199]   Number of violations = 14.
    [INFO DRT-0199]   Number of violations = 0.

================================= ============================ ============================ ============================
figure (OpenSTA, own extraction)  before the ECO               run 54, no margin            run 59, margins
================================= ============================ ============================ ============================
slew misses, every corner         50 pins, worst 437.0 ps      8 pins, worst 339.4 ps       6 pins, worst 335.4 ps
setup, SS                         -95.0 ps, TNS -5.0 ns        -95.0 ps, TNS -5.2 ns        -100.7 ps, TNS -5.9 ns
hold, FF                          -43.3 ps, TNS -10.6 ns       -43.2 ps, TNS -10.6 ns       -46.5 ps, TNS -11.2 ns
detailed route                    0 violations                 4 iterations, 23 min         4 iterations, 36 min
================================= ============================ ============================ ============================

The margin took two more pins off and cost 5.7 ps of setup and 3.2 ps of hold. What is left is not a matter of
margin: four of the six are SE pins of clones of the compress stage's clock gate (``_198531_``, enabled by
``compress.stage_valid``; ``_198531__clone_91`` to ``_95``, 321.9 to 335.4 ps), 23 of which share one scan enable
net behind a single repair buffer (``wire25494``), and the other two are ``load_slew13520/A`` and ``wire25351/A``,
inputs of buffers that repair itself placed. The next step is at the cause: scan enable branches of their own for
the clock gate clones in ``flow/clock_gate_clones.tcl``. The ECO stage
stays off by default; ``make ECO=1`` now runs it with slew and capacitance repair only (``ECO_REPAIRS``), with the
flow's margins.

Run 55: the release run
-----------------------

``make signoff THREADS=8 ROUTE_THREADS=14 SIGNOFF_ARGS=--release`` in a clean clone of d8ed375, which holds run 51's
record, views, pictures and notes, with an empty ``build/``, from 21:16:47 to 00:45:27 UTC (3 h 29 min). Runs 54 and
56 to 59 ran beside it on up to six threads, so its stages ran slower than run 51's:

============================ ========== ==========
stage                        run 55     run 51
============================ ========== ==========
synthesis to placement       29 min     24 min
clock tree                   18 min     14 min
global route with repair     37 min     28 min
detailed route, 14 threads   45 min     32 min
fill, final report, views    13 min     13 min
sign-off run, own checks     66 min     51 min
============================ ========== ==========

It repeated run 51 exactly: the final netlist, DEF and scan chains are byte for byte run 51's, and so is the SPEF
apart from its date line. Sign-off's ``rebuilt`` passed on the committed views (3 of 3) and ``record`` on all 18
figures of run 51's ``runs/signoff.csv``. The verdict::

    SIGNOFF FAIL gordes_itu (not signed off): 25 passed; failed: mutants, slack, clocks, electrical; not applicable:
    lock, frozen, antenna, levels, faults

With ``--release`` the pending rows do not make a check open, so the four checks with misses fail. Their figures
are run 51's (the slack, electrical, port register and mutant rows of ``signoff/pending``). DRC passed. Every own
check passed except ``scripts/clock_tree_report.sh``.

Run 60: the chain tails through a full run
------------------------------------------

``make signoff THREADS=8 ROUTE_THREADS=14 SIGNOFF_ARGS=--record`` in a clean clone of 3020133 (the chain tails of
run 58, the ECO's margins with the stage off), from 00:28 UTC. Its placement should repeat run 51's, since nothing
before the tree stage changed. Its placed database is byte for byte run 51's, and its tree-stage database
(``4_cts.odb``, eight threads) is byte for byte run 58's (four threads), with the same chain tails (-14.5 to -3.4 ps
estimated) and the same slack after the tree (setup +0.1 ps, hold -20.2 ps, TNS -67 ps). It was in global route at
01:25 UTC and had not ended when this record was written; its build keeps every finished stage.
