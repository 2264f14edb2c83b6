Closure runs 40 to 42
=====================

Run 40 is ``make signoff THREADS=8 SIGNOFF_ARGS="--release --record"`` in a fresh clone of the repository, with
``build/`` empty, on the 15-core machine with 47 GB of memory and a 48 GB swap file. Runs 41 and 42 ran beside it on
copies of earlier databases, to learn what the stages after the tree would do an hour before run 40 reached them. The
three decided two changes to the flow while run 40 was under way, so run 40 was restarted twice at the stage that
changed, each time with ``make`` on the pulled clone, which kept every stage whose inputs had not changed:

=================================== ============ ===========================================================
part of run 40                      commit       stages
=================================== ============ ===========================================================
first start, 02:04 UTC              1aea7c3      synthesis to the clock tree; global route stopped at 25 min
restart at global route, 03:56      9bb1a3e      global route (setup repair only) and detailed route
restart at the route stage          efae6ba      ECO off, fill, final, views and sign-off
=================================== ============ ===========================================================

Stages of run 40
----------------

=============================== =========== ===============================================================
stage                           time        result
=============================== =========== ===============================================================
synthesis                       7 min 6 s
floorplan, macros, taps, grid   3 min 40 s
global placement                8 min 25 s
resizing, detailed placement    20 min 43 s
and placement repair
placement checks                15 min      (the three modes' timing on the placed database)
clock tree and repair           28 min 34 s identical to run 35: the same trunks, tree and scan order;
                                            setup 0.0 ps, hold -34.0 ps (TNS -0.1 ns) from placement
global route with setup repair  53 min 56 s pin access 7 min 52 s, global route 10 min 23 s (no overflow,
(eight threads)                             1,752,375 um, the same usage by layer as run 41), repair_design
                                            10 min 3 s (the same 386 slew and 1 capacitance violations),
                                            setup repair 22 min 55 s (-229.1 ps to -4.0 ps, as run 41);
                                            after it setup -21.2 ps (TNS -0.16 ns) and hold -53.7 ps (TNS
                                            -10.0 ns) over both corners with the global routes' parasitics
detailed route (fourteen        54 min 12 s pin access 5 min 31 s; iterations 0 to 6: 44,727, 6,180, 4,623,
threads)                                    85, 17, 17 and 0 violations (14 min 29 s, 15 min 40 s, 10 min 29 s,
                                            3 min 57 s, then under 2 min each); peak 28.1 GB, no swap
route stage (ECO off), fill,    about       ``6_final.odb``, ``6_final.spef``, ``6_final.gds``
final report, GDS               14 min
=============================== =========== ===============================================================

The router converged to zero violations in 54 minutes at fourteen threads, against 1 h 28 min at eight in run 39 and
iteration 0 alone taking 1 h 23 min at six (46 GB) in run 16. The global route, and so the router's input, is the
same as run 41's up to its hold repair, which run 40 no longer makes (below).

The clock tree's database is the same as run 35's in every figure that its log prints (trunks, leaf drivers, scan
links, group arrivals, 8,089 hold endpoints at the 15 ps margin of which the repair fixed what 103 buffers could), so
the run repeats exactly at eight threads up to this stage.

Run 41: the routing stages on run 35's tree
-------------------------------------------

Run 41 ran ``do-5_1_grt`` of 1aea7c3 (the clock wire rule of run 38, setup repair, then hold repair with
``-max_iterations 600``) at six threads on a copy of run 35's ``4_cts.odb``, beside run 40:

============================= =========== ===================================================================
step                          time        result
============================= =========== ===================================================================
pin access                    13 min 53 s
global route                  11 min 59 s no overflow; 1,752,375 um; M2 61%, M3 51%, M4 57%, M6 45%, M7 2%
repair_design                 12 min 57 s 386 slew and 1 capacitance violations; 732 buffers, 94 resized
setup repair                  28 min 10 s -229.1 ps on 835 endpoints to -4.0 ps on 1 endpoint (634 resized, 68
                                          buffers, 2 clones, 26 pin swaps)
hold repair                   44 min,     2,087 endpoints, TNS -8.4 ns to -0.21 ns at 1,240 iterations, worst
                              stopped     -39.9 ps at ``compress.payload_6[35]`` throughout
============================= =========== ===================================================================

``-max_iterations 600`` did not bound the hold repair: it went on past 600 iterations, and we stopped it at 1,240.
Each hold move at global route re-routes its nets incrementally before the next endpoint, which is where the time goes.

Run 42: the ECO stage on run 39's routed database
-------------------------------------------------

Run 42 ran the ECO stage (``flow/eco.tcl``) on run 39's routed database, which had no repair at global route, so
that its repair had much to do. The first try (two threads) extracted in the same session as the repair. A stored
OpenROAD issue (11471, "extract_parasitics corrupts the routing it measures") reports that ``extract_parasitics``
re-encodes the routed wires of the database it measures and that the re-encoding is not geometry-preserving: a
DRC-clean route read 599 violations once written back. The ECO wrote its database after extracting, so we stopped
the first try and split the stage: ``flow/eco_extract.tcl`` extracts and writes the SPEF in a session that writes no
database, and ``flow/eco.tcl`` reads that SPEF into a fresh load. The second try (four threads) ran the new stage:

============================= ========== ===================================================================
step                          time       result
============================= ========== ===================================================================
extraction                    5 min 36 s setup -328.5 ps (TNS -85.8 ns) at SS; hold -27.1 ps at SS and
                                         -32.6 ps (TNS -7.8 ns) at FF
repair_design                 minutes    567 slew and 6 capacitance violations; 688 buffers, 136 resized
setup repair                  about      878 endpoints, -239.0 ps to -114.9 ps; ``-max_iterations 20`` did
                              15 min     not bound it (897 iterations)
hold repair                   minutes    2,514 endpoints, -38.1 ps (TNS -8.4 ns) to -21.7 ps (TNS -0.21 ns);
                                         611 hold buffers
legalization                  minutes    5,421 cells new or resized, only they moved (max 17 um)
incremental global route      about      10,551 nets on the changed cells (no figure printed; the time is
                              30 min     between our reads of the log)
detailed route                stopped    pin access of the whole design 16 min 55 s; guides of every net
                                         (1,758,582); the first iteration at 20% after 7 min at 24.4 GB
============================= ========== ===================================================================

The repair itself is quick on the routed database: with the parasitics read from a SPEF, a move does not re-route
anything, and the hold repair that took most of an hour at global route (run 41) took minutes here. But the router
does not route only the changed nets: given the routed database, it ran pin access over the whole design and its
first iteration at the pace and memory of a first route. With the incremental global route, the stage would cost
more than the detailed route itself (1 h 28 min in run 39), so it was stopped, and the ECO stage is now off unless
``ECO=1`` is given (efae6ba).

What run 40 does with this
--------------------------

Global route repairs setup only (9bb1a3e), since its hold repair costs most of an hour; the ECO was meant to take
the hold repair with the routed clock, and is off after run 42. So run 40 goes to sign-off with the hold misses that
the tree leaves and the global routes' clock spread adds; they are listed below with their figures.

Sign-off
--------

``make signoff`` asked for ``--release --record`` in one run, which signoff refuses (``SIGNOFF ERROR: CI and releases
compare figures with the record; write it in a run of your own``). The make went on with the views and the own
checks, and we ran ``signoff run signoff/gordes_itu.toml --record --out build/signoff/record -j 8`` in the same clone
(dd01454). So no release run exists yet; ``make signoff`` now documents the two runs apart.

The own checks of ``make signoff`` on run 40 (35 min):

============================== ==================================================================================
check                          result
============================== ==================================================================================
``scripts/four_state.sh``      pass
``scripts/check_slvt.py``      pass: 15,347 SLVT cells, 10.54% of the final netlist (at most 28%)
``scripts/check_floorplan.py`` pass: 0 failures
``scripts/clock_tree_report``  fail: ``clk`` 291.9 to 402.3 ps, 110.3 ps skew at SS; 196.0 to 291.7 ps, 95.6 ps at
                               FF; ``cfg_clk`` 310.9 to 326.7 ps; SRAM clock pins 345.4 to 365.0 ps; worst clock
                               pin slew 220.0 ps at ``group1_mux_tree_2/A``. In shift at SS: scan_clk0 402.9 ps
                               and 90.5 ps, scan_clk1 409.8 and 120.5, scan_clk2 354.7 and 50.1, scan_clk3 425.6
                               and 100.8
``make ir-shift``              pass: 0.39% on each rail at 35.9 mW, 0.49% at 1.25 times
``scripts/scan_shift.sh``      pass: 16 chains shifted, 64 bits each, 0 mismatches; groups 5,461 / 5,661 /
                               5,935 / 5,779 flops (-4.34% to +3.96%)
``scripts/bist_netlist.sh``    pass on ``6_final.v``
============================== ==================================================================================

``make ir-func`` (run by ``make pictures`` beside it): 1.43% on VDD and 1.34% on VSS at 124.3 mW, 1.79% and 1.68% at
1.25 times, against 3%; the worst tiles lie in the west half of the core, not at the tag macros as in run 16.

The sign-off run's items, as it printed them:

- Passed: size, placement, structure, design, bench (20 of 20), equiv, coverage, grid, crossings, gatesim (24 of 24),
  parasitics, corners, power, rtl.
- lvs: 7 of 8 items passed; the one failure is the pending row, which no longer has a miss under it (the route's
  metal and vias trace to the cells' pins with no short or open). The row is removed.
- electrical: 813 pins over the slew limit at SS (worst 0.56 ns at ``_102943_/B``, 0.44 ns at ``dc_wr_valid``), 23 at
  TT, 21 at FF; two drivers at 24.8 fF against 23.04 fF. Run 16: 6,530 pins, 0.75 ns, 27.4 fF.
- slack: 44 of 54 items passed. func setup -64.9 ps at SS (313 of 48,735 endpoints, TNS -5.9 ns, from
  ``compress.in_line`` into ``u_base2_delta1``); hold -35.0 ps at SS (3 endpoints; ``ee_wr_addr[10]`` to its port
  register), -39.9 ps at TT (62), -54.8 ps at FF (841, 8.0 ns), worst from ``compress.u_base4_delta1.fits_zero[3]`` to
  ``compress.payload_6[35]``, the endpoint that run 41's hold repair could not move; shift and capture hold -54.8 ps at
  FF (51 and 443 endpoints). Shift setup passes.
- drc: 3 of 4 items; one rule beyond a stock block's, V7.AUX.1 ("V7 must be inside M7 and M8"), 14 markers at
  (132.4, 169.1) um and along that row, over the tag macro stack where its own grid meets the M8 straps.
- mutants: 25 of 30 (83.3%, bar 85%); sign-off proved one more mutant equivalent. Survivors 9, 17, 19, 20, 28 as before.
- rebuilt: the clone still held run 16's LEF and Liberty views, which differ from the rebuilt ones; 48847b3 commits
  run 40's.
- routing: 6 of 7 items; the one failure is the pending row, with nothing under it. ir: 1.46% on VDD and 1.60% on VSS
  at 84.3 mW against 2.4%, with only the pending row failing. clocks: 36 of 37, only the pending row failing (the port
  register skew and clock pin slew at the typical corner pass). These three rows and lvs's are removed.
- goals passed (4 cycles per line); levels, faults, frozen, antenna N/A; record wrote 16 figures to
  ``runs/signoff.csv``.

The whole run took 1 h 16 min at ``-j 8``. Its verdict line::

    SIGNOFF FAIL gordes_itu (not signed off): 19 passed; failed: routing, ir, lvs, clocks, rebuilt; open: mutants,
    drc, slack, electrical; not applicable: lock, frozen, antenna, levels, faults, record

lock was N/A only because the clone lies outside the project's own folder. The figures line: 4 cycles per line,
latency 12, 120,309 synthesized cells, 22,848 um2 of cells, 1,451,900 um of wire, 84.3 mW, setup -64.9 ps, hold
-54.8 ps, 148,147 timed endpoints.

What comes next, from these figures
-----------------------------------

- Hold: the repair after the tree works against placement estimates of the clock, and the global routes spread the
  arrivals from 77 ps to 106 ps and the route to 110 ps. A hold margin at the tree that covers the spread, with the
  repair's buffers placed before routing, costs no second route; the worst endpoint (``compress.payload_6[35]``) sits
  where the short and the long path share the last stage, so it needs its own look.
- The clock: the worst clock pin slew (220 ps at the input of ``group1_mux_tree_2``) and the spread come from the
  tree's long upper nets; more of the tree on the trunk's rule, or shorter upper nets, are the places to look.
- DRC V7.AUX.1 over the tag macro grid: the stack's own grid and the M8 straps.
- Electrical: 813 slew pins after routing, with no repair after the route while the ECO is off.
