Run 85: the mended RTL through sign-off
=======================================

Run 85 is ``make signoff THREADS=8 ROUTE_THREADS=14 SIGNOFF_ARGS=--record`` of 3b3db42 in run 84's clone, with run
84's ``build/``. 3b3db42 changes no input of a flow stage against bb3f0c9, and every stage digest matched, so make
started at the ECO stage on run 84's detailed route (5_2_route_pre_eco.odb) and ran the ECO, fill, final report,
GDS, views, ``signoff run`` and every own check. The stages before it are run 84's (``closure_run84.rst``). The
checkout itself was clean at 3b3db42.

Stages
------

============================== ================ ===========================================================
stage                          UTC              result
============================== ================ ===========================================================
extraction before the ECO      00:57 to 01:02   setup -51.4 ps slow, hold -25.0 ps fast, as in run 84
ECO session (design vt)        01:02 to 01:10   49 nets repaired one by one for slew; 181 threshold swaps;
                                                381 cells new or resized
ECO route of every net         01:10 to 02:34   148,277 signal nets from the global routes; 43,336, 6,351,
                                                4,585, 79, 4, 4 and 0 violations; 1 h 11 min in the router,
                                                peak 26.7 GB at 14 threads
extraction after the ECO       02:34 to 02:39   see below
fill, final report, GDS        02:39 to 02:53
views                          02:53 to 02:57   both Liberty corners ``VIEWS PASS``
signoff run and own checks     03:00 to 04:45
============================== ================ ===========================================================

The ECO route converged like run 84's first detailed route (43,554 to 0 in seven iterations) and took about as long.

Timing
------

The ECO stage's own extraction, in OpenROAD's slow and fast corners::

    [INFO FLW-0960] routed, slow: setup -51.4 ps, hold -15.3 ps, setup TNS -2.8 ns, hold TNS -0.1 ns
    [INFO FLW-0960] routed, fast: setup 152.0 ps, hold -25.0 ps, setup TNS 0.0 ns, hold TNS -5.1 ns
    [INFO FLW-0960] after the ECO, slow: setup -55.3 ps, hold -16.5 ps, setup TNS -0.5 ns, hold TNS -0.2 ns
    [INFO FLW-0960] after the ECO, fast: setup 158.5 ps, hold -26.0 ps, setup TNS 0.0 ns, hold TNS -5.4 ns

The threshold swaps took the setup total from -2.8 to -0.5 ns but not the worst endpoint, which the route of every
net moved from -51.4 to -55.3 ps. Sign-off's figures:

===================== ============================================== ==================================================
item                  worst slack, endpoints, total                  worst path
===================== ============================================== ==================================================
setup/func/SS         -55.3 ps, 48 of 48,938, -0.48 ns               verify.port_slice[1].output_select[1] to
                                                                     verify.ee_rsp_data[59]
hold/func/SS          -5.9 ps, 8, -13.1 ps                           ee_wr_data[60] to write_in.port_data[60]
hold/func/TT          -11.9 ps, 92, -0.30 ns                         ee_wr_data[60] to write_in.port_data[60]
hold/func/FF          -24.4 ps, 519, -4.36 ns                        compress.stage_line[38] to compress.payload_7[70]
hold/shift/SS         -12.6 ps, 3, -23.8 ps                          hash.key_powers.powers[274] to key_value[29]/SI
hold/shift/TT         -10.3 ps, 5, -31.1 ps                          compress.in_line[417] to compress.in_line[294]/SI
hold/shift/FF         -24.4 ps, 160, -0.73 ns                        compress.stage_line[38] to compress.payload_7[70]
hold/capture/SS       -12.6 ps, 3, -23.8 ps                          hash.key_powers.powers[274] to key_value[29]/SI
hold/capture/TT       -10.3 ps, 9, -60.7 ps                          compress.in_line[417] to compress.in_line[294]/SI
hold/capture/FF       -25.9 ps, 423, -1.90 ns                        decompress.out_line[193] to
                                                                     verify.buffer[1].low_held[193]
===================== ============================================== ==================================================

The worst setup path leaves the output select register of one response slice and passes seven ``BUFx16f`` in
series, each driving about 32 loads of the slice (about 400 ps), before the response data register. The slew repair
buffered that net as a chain, not as a tree. Run 73's worst setup paths, hops across the compress unit, are no
longer the worst.

Verdict::

    SIGNOFF FAIL gordes_itu (not signed off): 24 passed; failed: clocks, rebuilt; open: mutants, slack;
    not applicable: lock, frozen, antenna, levels, faults, record

``rebuilt`` compared run 73's committed views, which run 85's now replace. ``clocks`` failed on one of 36 items::

    fail port_skew/func/SS/clk: 0.050091 ns (at most 0.04715), arbiter.dc_wr_data[36]$_DFF_P_/CLK at 0.3643,
    mean 0.3142; 79 of 1341 port registers over

At TT and FF no port register is over (42.8 and 39.2 ps). This is a new miss: run 76 read 36.4 ps at SS on the RTL
before bb3f0c9. It stands in ``signoff/pending`` with the clock tree's spread as its cause; no attempt was made.

The ECO session's log warns ``EST-0027 no estimated parasitics`` before the threshold swaps, as run 84's did. It was
not read further whether the swaps saw the extraction or a wire load estimate on the nets that ``repair_design``
changed.

Clock tree
----------

``scripts/clock_tree_report.sh`` on the final database with its SPEF (own check, fails)::

    clk             insertion min   278.1  max   395.4  mean   338.8 ps, skew  117.3 ps
    cfg_clk         insertion min   313.3  max   327.4  mean   323.6 ps, skew   14.1 ps
    slew            28985 clock tree pins, worst 141.1 ps at group1_mux_tree_2/A

At the fast corner ``clk`` reads 193.3 to 282.2 ps, a skew of 88.9 ps. The tree is the flow's own, unchanged since
run 73 (386.7 and 103.7 ps at SS, 78.3 ps at FF); this placement of the mended RTL spreads it further, and the cause
was not read.

Own checks
----------

=============================== ============================================================================
check                           result
=============================== ============================================================================
``scripts/four_state.sh``       FAIL: yosys-slang rejected ``rtl/install_queue.sv`` (``ahead`` and
                                ``ahead_offset_next`` used before their declaration, which synthesis accepts
                                under ``--compat=vcs``). 3a99e52 declares them first; the check then passes
                                (``FOUR_STATE PASS``, 17 control outputs over 800 cycles), and synthesis of
                                3a99e52 gives the same netlist apart from source line attributes and a
                                byte-identical ``1_synth.odb``
``scripts/check_slvt.py``       PASS, 10.97% of 148,199 cells
``scripts/check_floorplan.py``  PASS, scan groups -4.62% to +3.66% of a quarter of 22,901 flops
``clock_tree_report.sh``        FAIL, above
``make ir-shift``               PASS, 0.46% VDD and 0.44% VSS at 1.25 times the shift power of 36.2 mW
``scripts/scan_shift.sh``       PASS on the final netlist
``scripts/bist_netlist.sh``     PASS on the final netlist
``tb/run.sh rate_sweep``        FAIL, 4.000, 4.000, 4.374, 4.686 and 4.998 cycles a line at DC latencies 60 to
                                120 (``signoff/pending``)
=============================== ============================================================================

``test_se`` in capture
----------------------

``scripts/test_se_timing.tcl`` through the flow's ``make run`` on ``6_final.odb`` with ``6_final.spef`` and a copy of
``constraints/capture.sdc`` (own session, not part of ``make signoff``). The worst path of each scan clock::

    TEST_SE slow max slack 7036.4 ps to cache.gen_slot[2].gen_beat[1].gate.gate_clone_6/SE
    TEST_SE slow min slack 176.2 ps to cache.data_base[34]$_DFF_P_/SE
    TEST_SE fast max slack 7326.2 ps to cache.gen_slot[2].gen_beat[1].gate.gate_clone_6/SE
    TEST_SE fast min slack 94.4 ps to cache.data_base[34]$_DFF_P_/SE

So ``test_se`` meets its 2.0 ns budget with 7.0 ns to spare and hold with 94.4 ps at the fast corner.

Not done
--------

- No release run of the record. ``rebuilt`` compared run 73's committed views, which this run replaces; a later
  ``signoff run --only rebuilt,clocks`` in the same clone, with run 85's views committed, passed ``rebuilt`` (3 of 3
  items). Its ``clocks`` check, with the port register row now pending, did not finish within the hour given to it
  (stopped by ``timeout 3600``), so whether it reads open with that row is not known.
- ``make ir-func`` and ``make pictures`` ran after sign-off, outside ``make signoff``: 1.59% on VDD and 1.39% on VSS at
  125.3 mW (1.99% and 1.74% at 1.25 times), and the committed maps. ``runs/routed.png`` came out byte for byte as
  run 73's, since it draws the macros, straps and violation markers only.
