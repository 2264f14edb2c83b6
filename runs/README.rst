Runs
====

Each row is one run of the flow on the full design, in the order they were made. Timing is at the slow corner
(SS, 0.63 V, 100 C) with 5% derates, 28 ps of setup uncertainty, scan flops and clock gates in, before the clock tree.
Area is the standard-cell area in um2, macros aside. Overflow is the global placer's: its density overflow where it was
stopped (run 2), else its final weighted routing congestion, a weighted mean of the usage of the most crowded tiles
(1.0 is full).

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - area
     - record
   * - 1
     - synthesis and floorplan
     -
     -
     -
     -
     -
     - 17,654
     - `trial_synthesis.rst`
   * - 2
     - global placement, stopped
     -
     -
     -
     - 0.634
     -
     - 17,654
     - `first_placement.rst`
   * - 3
     - detailed placement, setup repair stalled
     - -2,543
     - -5,581
     -
     - 1.068
     -
     - 17,811
     - `scan_enable_stall.rst`
   * - 4
     - global placement, stopped in the scan enable tree
     -
     -
     -
     - 1.036
     -
     - 17,820
     - `scan_enable_stall.rst`
   * - 5
     - detailed placement, no setup repair
     - -2,529
     - -5,332
     -
     - 1.030
     -
     - 17,809
     - `placed_timing.rst`, `clock_gates.rst`
   * - 6
     - global route of run 3's placement, stopped in the antenna check; timing after the tree (``pass1``)
     - -2,707
     - -6,176
     - -188 ps
     - 0 at global route
     -
     - 22,279
     - `first_full_pass.rst`
   * - 7
     - detailed route of run 5's placement, stopped in its first iteration; timing at global route (``pass1b``)
     - -4,215
     - -6,463
     - -183 ps
     - 0 at global route
     -
     - 22,262
     - `first_full_pass.rst`
   * - 8
     - detailed placement, pipelined RTL; placed check stopped on stitched scan outputs
     - -1,362
     - -1,025
     -
     -
     -
     - 18,249 at synthesis
     - `pipelined_placement.rst`
   * - 9
     - detailed placement, pipelined RTL, scan ports constrained; shift check stopped on gated scan paths
     - -1,228
     - -1,094
     -
     -
     -
     - 18,249 at synthesis
     - `pipelined_placement.rst`
   * - 10
     - detailed placement, pipelined RTL, scan groups rebalanced
     - -1,072
     - -1,090
     -
     -
     -
     - 18,249 at synthesis
     - `pipelined_placement.rst`
   * - 11
     - clock tree, global route and detailed route of run 10's placement (``pass2``); timing at global route
     - -1,190
     - -1,704
     - -89 ps
     - 0 at global route
     - 68,772 after the router's first iteration
     - 18,249 at synthesis
     - `full_pass_run10.rst`
   * - 12
     - detailed placement after timing round 3, no setup repair
     - -855
     - -110
     -
     - 1.007
     -
     - 20,178 at synthesis
     - `timing_round_placement.rst`
   * - 13
     - global placement, stopped when timing round 4 was merged
     -
     -
     -
     -
     -
     - 20,178 at synthesis
     - `timing_round_placement.rst`
   * - 14
     - detailed placement after timing round 4, with setup repair
     - -5.9
     - -0.0
     -
     - 1.001
     -
     - 19,766 at synthesis
     - `timing_round_placement.rst`
   * - 15
     - clock tree, global route, detailed route (iteration 0), GDS and sign-off of run 14's placement (``pass3``); timing at global route
     - -389
     - -109
     - -78 ps
     - 0 at global route
     - 72,618 after iteration 0
     - 19,766 at synthesis
     - `full_pass_run14.rst`
   * - 16
     - ``make signoff`` from a clean checkout of f6fd03a: the frozen RTL through placement, the stock tree, routing (iteration 0), GDS, ``signoff run`` whole and the own checks; timing from sign-off
     - -399
     - -176
     - -95 ps
     - 0 at global route
     - 72,704 after iteration 0
     - 19,766 at synthesis
     - `clean_signoff_run16.rst`
   * - 17
     - clock tree of run 14's placement with setup repair after the tree (``pass4a``); timing after the tree
     - -9.8
     - -0.0
     - -58 ps
     -
     -
     - 19,766 at synthesis
     - `leaf_gates.rst`
   * - 18
     - clock tree with the clock gates as leaf drivers and the muxes at the ports, and global route, of run 14's placement (``pass4d``); timing at global route
     - -171
     - -33
     - -83 ps
     - 0 at global route
     -
     - 19,766 at synthesis
     - `leaf_gates.rst`
   * - 19
     - run 18 with copies of the wide stars' drivers, and global route (``pass4e``); timing at global route
     - -141
     - -24
     - -37 ps
     - 0 at global route
     -
     - 19,766 at synthesis
     - `leaf_gates.rst`
   * - 20
     - power grid rebuilt on run 16's routed database, static drop in ``func`` and ``shift`` with run 16's power; no placement or routing
     -
     -
     -
     -
     -
     - 19,766 at synthesis
     - `power_grid.rst`
   * - 21
     - synthesis of the frozen RTL without unused cells, floorplan at the smaller outline derived from it, and global placement, the CI steps timed
     -
     -
     -
     - 1.022
     -
     - 17,125 at synthesis
     - `unused_cells.rst`, `ci_time.rst`
   * - 22
     - clock tree trial on run 14's placement, run 19's tree hooks in a scratch session (builder's H-trees); ``clk`` 283.6 to 366.9 ps at SS
     -
     -
     -
     -
     -
     - 19,766 at synthesis
     - `clock_trunk.rst`
   * - 23
     - clock tree trial: own trunks every 100 um and a planned tree of three levels; ``clk`` 256.3 to 365.8 ps at SS
     -
     -
     -
     -
     -
     - 19,766 at synthesis
     - `clock_trunk.rst`
   * - 24
     - clock tree trial: trunk buffer count shared by the core groups, upper levels at the centre of their children; ``clk`` 260.8 to 353.3 ps at SS
     -
     -
     -
     -
     -
     - 19,766 at synthesis
     - `clock_trunk.rst`
   * - 25
     - clock tree trial: run 24 with a ``BUFx24`` root and first level; ``clk`` 268.8 to 362.5 ps at SS
     -
     -
     -
     -
     -
     - 19,766 at synthesis
     - `clock_trunk.rst`
   * - 26
     - clock tree trial: run 24 with copies of wide upper buffers and weakened early branches; stopped with EST-0104
     -
     -
     -
     -
     -
     - 19,766 at synthesis
     - `clock_trunk.rst`
   * - 27
     - clock tree trial: run 26 with the parasitics estimated again; ``clk`` 252.7 to 352.4 ps at SS
     -
     -
     -
     -
     -
     - 19,766 at synthesis
     - `clock_trunk.rst`
   * - 28
     - clock tree trial: run 24 with copies of wide buffers below the root; ``clk`` 260.8 to 368.3 ps at SS
     -
     -
     -
     -
     -
     - 19,766 at synthesis
     - `clock_trunk.rst`
   * - 29
     - clock tree trial: run 24 with delay buffers on the outputs of the early core groups' muxes; ``clk`` 273.5 to 353.3 ps at SS
     -
     -
     -
     -
     -
     - 19,766 at synthesis
     - `clock_trunk.rst`
   * - 30
     - clock tree of run 14's placement with the own trunks, planned tree and group balance, and repair after the tree (``h6_f2``); timing after the tree
     - -0.2
     - -0.0
     - -40 ps
     -
     -
     - 19,766 at synthesis
     - `clock_trunk.rst`
   * - 31
     - global route of run 14's placement and run 19's tree with layer adjustments 0.55, 0.45, 0.30 on M2 to M4 and 0.15 on M5 to M7 (``grtadj``); no overflow, 1.796 m, 42 min
     - -532.7
     -
     - -54 ps
     - 0
     -
     -
     - `routing_closure.rst`
   * - 32
     - global route as run 31 with 0.45, 0.35, 0.25 on M2 to M4 (``grtmid``); no overflow, 1.694 m, 12 min
     - -266.8
     -
     - -37 ps
     - 0
     -
     -
     - `routing_closure.rst`
   * - 33
     - global placement of run 14's netlist at a density of 0.55 (``spread``), with placement repair
     - 0
     - 0
     -
     - 1.0086
     -
     - 27,098
     - `routing_closure.rst`
   * - 34
     - detailed route of run 31 with allocator settings, stopped in iteration 0 (30%: 9,818 violations, 33.0 GB)
     -
     -
     -
     - 0
     - 9,818 at 30%
     -
     - `routing_closure.rst`
   * - 35
     - ``make final`` in a fresh clone of 17d8d34 (own trunks, planned tree, scan reorder, repair at global route, router to its end, ECO stage); stopped in hold repair at global route after 3 h 38 min; setup after its repair
     - -37.1
     - -0.8
     - -61 ps
     - 0
     -
     - 27,160 at placement
     - `closure_run35.rst`
   * - 36
     - global route of run 35's tree without repair, as the flow; ``clk`` arrivals 298.6 to 450.4 ps at SS
     - -219.1
     - -44.1
     - -68 ps
     - 0
     -
     -
     - `closure_run35.rst`
   * - 37
     - as run 36 with the clock nets on M5 to M7; ``clk`` 293.6 to 430.8 ps
     - -238.1
     - -69.3
     - -48 ps
     - 0
     -
     -
     - `closure_run35.rst`
   * - 38
     - as run 37 with the trunk's rule on the tree's two upper levels; ``clk`` 294.3 to 400.7 ps
     - -238.1
     - -62.2
     - -30 ps
     - 0
     -
     -
     - `closure_run35.rst`
   * - 39
     - detailed route of run 38's global route (no repair at global route), eight threads; see the record for the iterations reached
     -
     -
     -
     - 0
     - 0 (converged, 1 h 28 min)
     -
     - `closure_run35.rst`
   * - 40
     - ``make signoff`` in a fresh clone (1aea7c3, restarted at global route on 9bb1a3e and at the route stage on dd01454), eight threads, router at fourteen; sign-off run with ``--record``
     - -64.9 (routed, SPEF)
     - -5.9
     - -54.8 ps at FF
     - 0
     - 0 (converged, 54 min)
     -
     - `closure_run40.rst`
   * - 41
     - global route of 1aea7c3 on run 35's tree database, six threads; hold repair stopped after 44 min
     - -4.0 (setup repair)
     -
     - -39.9 ps
     - 0
     -
     -
     - `closure_run40.rst`
   * - 42
     - the ECO stage on run 39's routed database; stopped in its detailed route, which routed the whole design again
     - -114.9 (after repair)
     -
     - -21.7 ps (after repair)
     -
     -
     -
     - `closure_run40.rst`
   * - 43
     - ``make signoff`` with ``--release`` in a fresh clone of 5de6b5b, eight threads, router at fourteen; 4 h 53 min, repeats run 40 exactly
     - -64.9 (routed, SPEF)
     - -5.9
     - -54.8 ps at FF
     - 0
     - 0 (converged, 55 min)
     -
     - `closure_run43.rst`
   * - 44
     - hold repair at global route with the global routes' parasitics held fixed, on run 40's global route database, six threads; not adopted
     - -829.3 (after the incremental global route)
     - -337.2
     - -37.9 ps at FF
     - 0
     -
     -
     - `closure_run43.rst`
   * - 45
     - two global routes of run 40's tree database, the trunk's rule on and off the 20 second-level clock nets, three threads each, no repair
     - -238.1 (both)
     - -62.2, -69.3
     - -29.7, -48.0 ps at FF
     - 0
     -
     -
     - `closure_run43.rst`
   * - 46
     - run 40's and a two-by-two tree plan built on run 43's placed database, placement estimates, no repair, two threads each
     -
     -
     -
     -
     -
     -
     - `closure_run47.rst`
   * - 47
     - ``make signoff`` of e195e07 (two-by-two plan, repair margins, grid hook) in a clean clone, eight threads, router at fourteen, ``--record``; 3 h 49 min
     - -113.5 (routed, SPEF)
     - -11.6
     - -52.9 ps at FF
     - 0
     - 0 (converged, 35 min); sign-off DRC clean
     - 23,157
     - `closure_run47.rst`
   * - 48
     - the ECO stage (slew and hold) on run 43's routed database, six threads; stopped on DRT-1231 in the router's third iteration
     - -64.9 (before)
     - -5.9 (before)
     - -54.8 ps at FF (before)
     -
     - 10,102 after iteration 1
     -
     - `closure_run47.rst`
   * - 49
     - global route of run 47's tree database, no repair, three threads
     - -242.3
     - -37.9
     - -45.1 ps at FF
     - 0
     -
     -
     - `closure_run47.rst`
   * - 50
     - global route of run 43's tree database with a buffer for each arm of the core roots, no repair, three threads
     - -221.3
     - -31.1
     - -34.3 ps at FF
     - 0
     -
     -
     - `closure_run47.rst`
   * - 51
     - ``make signoff`` of a137872 (run 40's plan with the arm buffers, repair margins, grid hook) in a clean clone, ``--record``; route converged to 0 violations; sign-off run made again in the same build after the session's end cut it (``SIGNOFF FAIL``: clocks; drc and rebuilt on stale files; slack, electrical, mutants open)
     - -85.7 (routed, SPEF)
     - -4.9
     - -43.3 ps at FF
     - 0
     - 0 (converged, 32 min); sign-off DRC clean
     - 23,136
     - `closure_run51.rst`
   * - 52
     - ``.ci/run`` in a fresh clone of a137872, eight threads, empty ``HOME``; passed in 18 min 45 s
     -
     -
     -
     -
     -
     -
     - `ci_time.rst`
   * - 53
     - global route of run 51's tree database (arm buffers built in the tree hook), no repair, four threads
     - -240.6
     - -38.3
     - -38.2 ps at FF
     - 0
     -
     -
     - `closure_run47.rst`
   * - 54
     - ECO stage, slew and capacitance repair only (``ECO_REPAIRS=design``), on run 51's routed database, six threads; 43 min; slew misses 50 to 8 pins (OpenSTA, own extraction)
     - -95.0 (own extraction)
     - -5.2
     - -43.2 ps at FF
     - 0
     - 0 (converged, 4 iterations)
     -
     - `closure_run51.rst`
   * - 55
     - release run: ``make signoff`` with ``--release`` in a clean clone of d8ed375 (run 51's record and views), 3 h 29 min; repeated run 51 exactly; ``SIGNOFF FAIL`` (mutants, slack, clocks, electrical)
     - -85.7 (routed, SPEF)
     - -4.9
     - -43.3 ps at FF
     - 0
     - 0; sign-off DRC clean
     - 23,136
     - `closure_run51.rst`
   * - 56
     - tree stage on run 51's placed database, chain tails chosen near their chain's own mean arrival, four threads; stopped once on ``FLW-0973`` (``cfg_clk`` registers), then ran; tails -33.5 to +14.7 ps
     -
     -
     -
     -
     -
     -
     - `closure_run51.rst`
   * - 57
     - as run 56, tails near the mean of all registers, chosen before the group balance; tails -27.5 to +19.7 ps
     -
     -
     -
     -
     -
     -
     - `closure_run51.rst`
   * - 58
     - as run 57, chosen after the group balance (58fcfac), then global route with repair, four threads; tails -33.7 to +19.4 ps at global route
     - -2.3 (global route)
     - -0.005
     - -56.7 ps at FF
     - 0
     -
     -
     - `closure_run51.rst`
   * - 59
     - ECO stage as run 54 with the flow's slew and capacitance margins, six threads; 58 min; slew misses 50 to 6 pins (OpenSTA, own extraction)
     - -100.7 (own extraction)
     - -5.9
     - -46.5 ps at FF
     - 0
     - 0 (converged, 4 iterations)
     -
     - `closure_run51.rst`
   * - 60
     - ``make signoff`` of 3020133 (chain tails by clock arrival) in a clean clone, ``--record``; stopped in global route with the session, then went on from the stages that had ended; ``SIGNOFF FAIL`` (open: slack, electrical, mutants; the port register row is stale: every port register within the bar)
     - -79.3 (sign-off)
     - -4.13
     - -54.4 ps at FF
     - 0
     - 0 (converged)
     - 23,134
     - `closure_run60.rst`
   * - 61
     - probe: the ECO stage's slew, hold and setup repairs on run 51's routed database, without legalizing or routing, four threads, 16 min; hold at FF -43.3 to -3.0 ps, then setup -65.1 to -3.7 ps (own extraction, optimistic for changed nets)
     - -3.7 (own extraction)
     - -0.004
     - -14.3 ps at FF
     -
     -
     -
     - `closure_run60.rst`
   * - 62
     - tree stage on run 51's placed database with each leaf clock gate on its cluster's scan enable leaf (9374c0a), four threads; 2,239 leaf gates moved; stopped in global route, since run 63 repeats it
     -
     -
     -
     -
     -
     -
     - `closure_run60.rst`
   * - 63
     - ``make signoff`` of 424d107 (scan enable leaves of the leaf gates, the ECO stage on with slew, setup and hold repair), ``--record``, with ``build/`` seeded from run 60's placement, 02:31 to 06:36 UTC; the ECO's route stopped twice on ``DRT-1231`` and then ended with 4,669 violations, 3,279 of them where the hold buffers crowd the compress stage; stopped before fill and sign-off
     - -163.7 (after the ECO, own extraction; -90.8 before)
     - -27.3
     - -9.8 ps at FF (-36.0 before)
     - 0
     - 4,669 (ECO route, not converged)
     -
     - `closure_run60.rst`
   * - 64
     - ECO stage with slew and setup repair only on run 63's routed database, 14 threads, from 06:35 UTC; before it, 27 slew misses (own extraction), none on a clock gate copy's SE pin; 538 cells changed, 1,233 nets; the route stopped on ``DRT-1231`` in its third iteration twice (two flops), and the third route, of every signal net, ended with 984 violations (07:36 to 08:23 UTC), then the session ended on a Tcl error after writing the database
     -
     -
     -
     -
     -
     -
     - `closure_run60.rst`
   * - 65
     - ``make signoff THREADS=8 ROUTE_THREADS=14 SIGNOFF_ARGS=--record`` in a clean clone of b692eab (scan enable leaves of the leaf gates, ECO stage with slew and capacitance repair), 09:09 to 13:31 UTC; global route identical to run 63's (-60.1 ps, -40.2 ps); ECO 340 cells and 649 nets, routed clean; ``SIGNOFF FAIL``: 24 passed; failed: rebuilt; open: mutants, slack, electrical; clocks passed
     - -91.4 (sign-off)
     - -7.99
     - -35.6 ps at FF (538 endpoints)
     - 0
     - 0 (drc passed)
     - 23,121
     - `closure_run65.rst`
   * - 66
     - probe: hold repair on run 63's routed database with its extraction, legalized, not routed, three threads each, with and without the library's hold buffers (HB1xp67 to HB4xp67)
     -
     -
     - -36.0 to +3.6 ps (2,513 BUFx2) and to -0.5 ps (1,772 HB4xp67 and 19 BUFx2)
     -
     -
     - +183 um2
     - `closure_run65.rst`
   * - 67
     - probe: what-if in OpenSTA on run 60's routed database with sign-off's libraries, extraction and ``func.sdc``, one corner a session: group 1's root delay buffers removed
     - -79.3 (one removed), -93.8 (both)
     - -7.9, -13.0
     - -54.4 to -40.0 ps at FF (one), -25.3 ps (both)
     -
     -
     -
     - `closure_run65.rst`
   * - 68
     - probe: the ECO stage on run 63's routed database with group 1's second root delay buffer removed and hold repair with the hold buffers freed, eight threads, from 14:18 UTC; first start stopped on an instance name of run 60's database; started again at 14:38 UTC: hold repair -36.0 to +6.0 ps with 1,613 cells, then the incremental global route stopped with congestion (GRT-0116)
     -
     -
     -
     -
     -
     -
     - `closure_run65.rst`
   * - 69
     - release run: ``make signoff THREADS=8 ROUTE_THREADS=14 SIGNOFF_ARGS=--release`` in a clean clone of 866fab3 (run 65's record and views), 15:11 to 19:39 UTC; repeated run 65 (``rebuilt`` and ``record`` passed); ``SIGNOFF FAIL``: 26 passed; failed: mutants, slack, electrical
     - -91.4 (sign-off)
     - -7.99
     - -35.6 ps at FF (538 endpoints)
     - 0
     - 0 (drc passed)
     - 23,121
     - `closure_run69.rst`
   * - 70
     - probe: the nets behind run 65's 15 slew misses (OpenSTA with sign-off's libraries and extraction), and the ECO's ``repair_design`` on run 65's routed database with and without the case analysis on ``test_se``, then the single-net repair with 40 um wires; not legalized or routed
     -
     -
     -
     -
     -
     -
     - `closure_run69.rst`
   * - 71
     - probe: the ECO stage with the single-net repair of routed long nets (b28c858) on a copy of run 65's build, six threads, then fill, final, GDS and ``signoff run --only timing``: 411 cells, 794 nets, routed to 0 violations; electrical has no miss left, slack open, clocks passed
     - -90.7 (sign-off)
     - -8.07
     - -35.0 ps at FF (526 endpoints)
     - 0
     - 0
     -
     - `closure_run69.rst`
   * - 72
     - probe: what-if in OpenSTA on run 71's signed-off database and extraction, group 1's root delay buffer group1_mux_delay_113526 removed
     - -110.8
     - -12.59
     - -35.0 ps at FF (TNS -3.78 to -1.53 ns)
     -
     -
     -
     - `closure_run69.rst`
   * - 73
     - ``make signoff THREADS=8 ROUTE_THREADS=14 SIGNOFF_ARGS=--record`` of b28c858 in a clone whose ``build/`` is a copy of run 65's: the stage digests matched through detailed routing, so the run redid the ECO stage, final, views and sign-off, 18:00 to 20:12 UTC; ECO 411 cells and 794 nets, routed clean; ``SIGNOFF FAIL``: 24 passed; failed: electrical (its stale pending row only), rebuilt (run 65's views); open: mutants, slack; no slew or capacitance miss
     - -90.7 (sign-off)
     - -8.07
     - -35.0 ps at FF (526 endpoints)
     - 0
     - 0 (drc passed)
     - 23,124
     - `closure_run69.rst`
   * - 74
     - probe: setup repair by resizing and threshold swaps only on run 71's routed database with its extraction, three threads; 304 cells resized, not legalized or routed (two starts without the incremental global route crashed in ``swapMaster``)
     - -48.4 (own extraction)
     - -0.34
     - -35.4 ps at FF
     -
     -
     -
     - `closure_run69.rst`
   * - 75
     - ``make signoff THREADS=8 ROUTE_THREADS=14 SIGNOFF_ARGS=--record`` of 9efe97e (ECO with the single-net slew repair and setup repair by sizing) in a clone whose ``build/`` is a copy of run 65's, 18:42 to 21:21 UTC; 398 cells resized; the ECO route stopped twice on ``DRT-1231``, then routed every net and ended with 1,294 violations; stopped during its sign-off run; figures from the ECO's own extraction
     - -101.3 (own extraction)
     - -5.8
     - -38.7 ps at FF
     - 0
     - 1,294 (router)
     -
     - `closure_run69.rst`
   * - 76
     - release run: ``make signoff THREADS=8 ROUTE_THREADS=14 SIGNOFF_ARGS=--release`` in a clean clone of 7c837b1 with an empty ``build/``, 21:53 to 02:02 UTC (4 h 9 min, ECO session held 41 min for run 78); repeated run 73 (``rebuilt`` and ``record`` 18/18 passed); SIGNOFF FAIL on mutants and slack
     - -90.7 (sign-off)
     - -8.07
     - -35.0 ps at FF (526 endpoints)
     - 0
     - 0 (drc passed)
     - 23,124
     - `closure_run76.rst`
   * - 77
     - probe: threshold swaps, then useful skew on early capture registers, on run 73's routed database with its extraction, four threads; 282 swaps, 14 delay buffers for 45 registers, not legalized or routed
     - -67.6 (own extraction)
     - -0.97
     - -35.0 ps at FF
     -
     -
     -
     - `closure_run76.rst`
   * - 78
     - ``make signoff ... --record`` of 3cc583b (ECO with threshold swaps and useful skew) on a copy of run 73's build; 254 resized (14 up), 16 skew buffers; ECO route stopped twice on ``DRT-1231``, then began the route of every net; stopped
     - -41.4 (ECO session, changed nets without wires)
     - -0.18
     - -37.3 ps at FF (same)
     - 0
     - stopped
     -
     - `closure_run76.rst`
   * - 79
     - ``make signoff ... --record`` of b9d427b (swaps without the last pass, four retries on ``DRT-1231``) on run 78's build; 247 swaps, 18 skew buffers; two ``DRT-1231`` stops, then 1,374 violations held; stopped before extraction
     - -45.8 (ECO session, changed nets without wires)
     - -0.36
     - -37.3 ps at FF (same)
     - 0
     - 1,374 (router)
     -
     - `closure_run76.rst`
   * - 80
     - probe: threshold swaps alone (298) on run 73's routed database with its extraction, stale preferred access points of the swapped pins cleared, then ``detailed_route`` of the database in a session of its own at 12 threads; stopped on ``DRT-1231`` at ``compress.payload_6[98]/D`` (not swapped) in its third iteration
     - -79.1 (resizer's figure, run 73's wires)
     -
     - -35.0 ps at FF
     - 0
     - 218 (router, second iteration)
     -
     - `closure_run80.rst`
   * - 81
     - probe: run 80's swaps with every signal wire removed, routed in a session of its own at 14 threads from the global routes; converged in 38 min 54 s, peak 27.4 GB
     - -65.6 (own extraction)
     - -1.7
     - -37.8 ps at FF, -18.2 ps at SS
     - 0
     - 0 (router)
     -
     - `closure_run80.rst`
   * - 82
     - ``make signoff THREADS=8 ROUTE_THREADS=14 SIGNOFF_ARGS=--record`` of 6fd6497 resumed on run 73's build (ECO with threshold swaps, every net routed again); ended by the session's stop in the ECO route's third iteration, build lost with the machine
     - -90.8 (before the ECO)
     -
     - -36.0 ps at FF (before the ECO)
     -
     - 6,642 (router, second iteration)
     -
     - `closure_run80.rst`
   * - 83
     - probe: sizing and useful skew in the ECO session on run 73's routed database (104 skew buffers, 255 cells resized); not routed before the stop
     - -25.4 (resizer's figure, before legalizing)
     - -0.08
     -
     -
     -
     -
     - `closure_run80.rst`
   * - 84
     - ``make signoff THREADS=8 ROUTE_THREADS=14 SIGNOFF_ARGS=--record`` in a clean clone of bb3f0c9 (the mended RTL); detailed route converged in 1 h 20 min (peak 28.0 GB); stopped by the session's landing in the ECO's route of every net
     - -51.4 (own extraction before the ECO, slow corner)
     - -2.8
     - -25.0 ps at the fast corner (before the ECO)
     - 0 (global route)
     - 0 (router, first route)
     -
     - `closure_run84.rst`
   * - 85
     - ``make signoff THREADS=8 ROUTE_THREADS=14 SIGNOFF_ARGS=--record`` of 3b3db42 on run 84's build (digests matched through detailed routing): ECO stage (181 threshold swaps, every net routed again, 1 h 11 min in the router), final, views and sign-off; ``SIGNOFF FAIL``, failed clocks and rebuilt, open mutants and slack; record and views committed
     - -55.3 (sign-off, func SS)
     - -0.48
     - -25.9 ps at FF (capture), every mode and corner misses
     - 0 (global route)
     - 0 (router); DRC no rule beyond a stock block's
     - 23,141 um2 of cells
     - `closure_run85.rst`
   * - 86
     - ``make signoff THREADS=8 ROUTE_THREADS=14 SIGNOFF_ARGS=--record`` in a clean clone (RTL of 92ecc54: 32-entry install and DC response queues, fill order on ``dc_rd``; port register clocks centred in the clock tree stage); clock tree of 0fe03e1 (the first start at d187d71 stopped on FLW-0990), global route at 63d5a52, detailed route in its third optimization iteration (5,610 violations) when the run was lost with its machine
     - -70.9 (global route, its own parasitics)
     - -3.62
     - -49.3 ps (global route); one input port register left at -37.2 ps by the tree stage's repair
     - 0 (global route)
     - 5,610 (router, second optimization iteration)
     - 28,674 um2 design area after placement, macros included (27,428 in run 84)
     - `closure_run86.rst`
   * - 87
     - run 86 again in a clean clone: placement of d549b1d; clock tree, global and detailed route at 51291e7 (input hold endpoints on shared nets get a buffer of their own in the clock tree stage); ECO stage at a4f7454 (sizing and hold repair added), routed clean; lost with its machine during fill and final, before sign-off
     - -103.7 after the ECO (own extraction); -142.3 before it; -90.2 at global route
     - -6.2
     - -15.2 ps at FF after the ECO (TNS -0.1 ns); -37.9 ps before it
     - 0 (global route)
     - 0 (detailed route and ECO route)
     - +0.5% cell area in the ECO's hold repair
     - `closure_run87.rst`
   * - 88
     - run 87 again from synthesis in a clean clone: placement of bcc058f; clock tree, global and detailed route at 2bdd777 (the tree stage sources the shared hold endpoint procedure); ECO stage, the new swap stage (threshold swaps for port register clocks, setup and hold after the ECO's route), fill, final and views at b3452e7; detailed route clean; the ECO's route of every net unfinished when the session landed
     - -142.3 on the detailed route (own extraction); -99.4 after two setup rounds of the swap stage in a probe there
     - -6.8
     - -37.9 ps at FF on the detailed route (TNS -11.4 ns)
     - 0 (global route)
     - 0 (detailed route)
     - 28,674 um2 design area after placement, as in run 87
     - `closure_run88.rst`
   * - 89
     - 8e1e4fd again from synthesis in a clean clone (``make route THREADS=8 ROUTE_THREADS=14``), to read the misses of a clean-checkout sign-off of 8e1e4fd made outside the project's runs on a routed database of HEAD's RTL; probes of the swap stage (3d5c353) on its global and detailed route, and of the ECO session (b9b2b3a) on its detailed route; its own ECO route was ended by the probe
     - -142.3 on the detailed route (own extraction); -90.2 at global route
     - -6.8
     - -37.9 ps at FF on the detailed route (TNS -11.4 ns)
     - 0 (global route)
     - 0 (detailed route)
     - 28,674 um2 design area after placement, as in runs 87 and 88
     - `closure_run89.rst`
   * - 90
     - run 89's stages through the detailed route, then the ECO stage, swap stage, fill, final and views at ba99e8f, and ``make signoff THREADS=8 ROUTE_THREADS=14 SIGNOFF_ARGS=--record`` of 9972cf4 in the same clean clone; ``SIGNOFF FAIL`` on setup at SS, one scan input's hold and the ``clk`` port registers; no pin over the slew limit
     - -129.6 (sign-off, SS); -129.0 after the ECO's route (own extraction)
     - -2.99
     - -7.5 ps at SS in shift and capture, one endpoint; func met
     - 0 (global route)
     - 0 (ECO route); DRC no rule beyond a stock block's
     - 24,865.5 um2 of cells
     - `closure_run90.rst`
