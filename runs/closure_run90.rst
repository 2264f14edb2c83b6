Run 90: HEAD's RTL through the ECO, the swap stage, final and sign-off
======================================================================

Run 90 takes run 89's stages through the detailed route, in the same clone, on to a finished layout. Those stages'
inputs are equal at 8e1e4fd and at ba99e8f, so their digests carried over and only the ECO stage and later ran again,
with ba99e8f's flow (``make route THREADS=8 ROUTE_THREADS=14``, then ``make final`` and ``make -j 3 views``). The
views were committed as 9972cf4, and ``make signoff THREADS=8 ROUTE_THREADS=14 SIGNOFF_ARGS=--record`` ran from that
commit in the clone, whose checkout held no change of its own. The RTL is that of 92ecc54.

Stages
------

========================== ================ ==============================================================
stage                      UTC              result
========================== ================ ==============================================================
synthesis to detailed      run 89           as in runs 87 to 89 (``closure_run89.rst``)
route
ECO extraction             04:48 to 04:53   setup -142.3 ps, hold -20.7 ps at SS, hold -37.9 ps at FF
ECO session                04:53 to 05:15   293 nets repaired one at a time with 40 um wires, then
                                            ``repair_design`` (1 buffer, 9 nets), 393 threshold swaps
                                            and one resize for setup, 125 hold buffers for 1,973
                                            endpoints under 10 ps, ``repair_design`` again (8 nets, no
                                            buffer); 2,588 cells new or resized, 4,893 nets to route
ECO route of every net     05:15 to 06:18   fourteen threads, 55 min in the router, peak 28.6 GB;
                                            52,411, 8,423, 5,983, 109 and 0 violations
extraction after the ECO   06:18 to 06:22   setup -129.0 ps at SS (TNS -5.6 ns), hold +10.9 ps at SS,
                                            -6.6 ps at FF
swap stage                 06:22 to 06:41   below
fill, final, GDS           06:55 to 07:04   final report 1.09% worst drop (the flow's own estimate)
views                      07:04 to 07:11   both Liberty views ``VIEWS PASS``, 1,407 pins, 739 setup
                                            and 737 hold arcs
sign-off                   07:14 to 08:38   ``make signoff``, below
========================== ================ ==============================================================

The ECO session again counted setup as met (+0.1 ps at its margin), as in run 87, and the route of every net read
-129.0 ps. The session times the nets that a move changed without their wires (``EST-0027``), and 293 nets were
rebuffered here against 63 in run 87, so more of its count rests on estimates.

The swap stage
--------------

================================ ============================== ==============================================
step                             before                         after
================================ ============================== ==============================================
``clk`` port registers, SS       47.8 ps from the mean of       39.0 ps after two rounds (94 and 95 clock
                                 334.1 ps (1,318 registers)     cells)
``clk`` port registers, FF       42.0 ps from 234.6 ps          38.7 ps
setup at SS                      -129.0 ps, TNS -5.6 ns         -162.7 ps after the port rounds, -127.7 ps
                                                                and TNS -2.9 ns after four setup rounds (710,
                                                                56, 14 and 13 swaps)
hold at FF                       -6.6 ps                        0.0 ps
slew over 304 ps (test_se free)  3 nets (326.7, 318.6 and       none; three ``INVx1`` drivers from RVT to LVT
                                 305.1 ps)
================================ ============================== ==============================================

The port rounds slow the early clock cells, which cost 33.7 ps of setup on paths launched from those registers. The
setup rounds won that back and 1.3 ps more, so the stage ended close to where the route of every net had left setup.

Sign-off
--------

::

    SIGNOFF FAIL gordes_itu (not signed off): 24 passed; failed: slack, electrical, record; open: mutants, clocks;
    not applicable: lock, frozen, antenna, levels, faults

==================================== ====================================== ======================================
item                                 before (pending row)                   run 90
==================================== ====================================== ======================================
setup, func, SS                      -55.3 ps (run 85)                      -129.6 ps, 39 endpoints, TNS -2.99 ns,
                                                                            ``dc_wr_ready`` to
                                                                            ``arbiter.wr_group[0].gate.gate_clone_7``
                                                                            ENA
hold, func, SS / TT / FF             -5.9 / -11.9 / -24.4 ps (run 85)       met
hold, shift and capture, SS / TT /   -12.6 / -10.3 / -24.4 ps and           -7.5 / -2.4 / -2.5 ps, one endpoint
FF                                   -25.9 ps at FF in capture (run 85)     (``test_si[15]`` to
                                                                            ``cache.tag_value[6]`` SI)
``clk`` port registers, SS / TT / FF 50.1 ps at SS (run 85); 52.5 and       56.5 / 51.4 / 48.8 ps, worst
                                     49.7 ps at TT and FF (8e1e4fd, made    ``verify.ee_rsp_data[160]``
                                     outside the project's runs)
slew                                 13 pins over at SS, worst 365.1 ps     no pin over, worst 287.1 ps at SS
                                     (8e1e4fd)
record                               run 85's                               written: cell area 24,865.5 um2,
                                                                            power 87.81 mW, 1,539 excepted
                                                                            endpoints
==================================== ====================================== ======================================

``electrical`` and ``record`` failed only on pending rows under which nothing fails any longer, and ``slack`` also on
the three func hold rows; those rows were removed afterwards. The own checks passed except the clock tree report
(``clk`` 414.8 ps of insertion and 128.7 ps of skew at SS, 103.0 ps at FF), which stays a pending row.

The swap stage's own port count (39.0 ps at SS) is far from sign-off's 56.5 ps: sign-off counts 1,343 registers and
the stage walks 1,318, and the worst register, ``verify.ee_rsp_data[160]``, is one the stage does not reach. Why the
stage's walk misses those 25 registers was not read in this run.

``scripts/test_se_timing.tcl`` ran afterwards on the final database (own session, four threads)::

    TEST_SE slow max slack 6990.3 ps to cache.gen_tag[1].tag_macro.macro/ce_in
    TEST_SE slow min slack 145.5 ps to verify.ee_rsp_data[178]$_SDFF_PP0_/SE
    TEST_SE fast max slack 7315.0 ps to write_in.buffer[2].low_gate.gate_clone_18/SE
    TEST_SE fast min slack 55.3 ps to verify.ee_rsp_data[178]$_SDFF_PP0_/SE

Not done in this run: a release run, and a new reading of the views' read-back arcs for the integration notes. ``lock`` reads N/A because the clone has no locked limits beside it.
