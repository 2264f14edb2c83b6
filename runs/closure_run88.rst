Run 88: run 87 again from synthesis, with threshold swaps after the ECO's route
===============================================================================

Run 87's build folder was lost with its machine after its ECO stage. Run 88 lays out the same RTL (92ecc54) again
from an empty ``build/`` in a clean clone (``/var/cache`` on the build machine), one stage group at a time:

- ``make place THREADS=8 ROUTE_THREADS=14`` of bcc058f;
- the clock tree, global route and detailed route at 2bdd777, whose stage inputs differ from run 87's only in that
  ``flow/cts.tcl`` sources the hold endpoint procedure of ``flow/hold_isolate.tcl`` in place of its own copy;
- the ECO stage, the new swap stage, fill, final and the views at b3452e7, whose ECO stage inputs are a4f7454's
  apart from the shared reading of an extraction (``flow/eco_timing.tcl``).

The stages up to the global route repeat run 87 at the same thread counts, and every figure read so far matches it.

Stages
------

========================== ================ ==============================================================
stage                      UTC              result
========================== ================ ==============================================================
synthesis to placement     22:28 to 23:29   28,674 um2 design area, 59% utilization; scan groups of 6,065,
                                            6,244, 5,935 and 5,979 flops; placed design clean in ``func``,
                                            ``shift`` and ``capture``
clock tree                 23:30 to 00:13   43 min; 34 port register delay buffers (45.9 to 18.1 ps off
                                            the mean); 704 hold endpoints under 15 ps, 65 given a buffer
                                            of their own; setup -0.3 ps, hold +0.7 ps with the flow's
                                            wire estimates
global route               00:13 to 01:50   1 h 28 min (1 h 12 in run 87, with no probe beside it); no
                                            overflow, 1,933,392 um; setup repair from -147.3 ps (692
                                            endpoints); closing report -90.2 ps setup, -37.6 ps hold,
                                            hold TNS -17.9 ns, as in run 87
detailed route             01:50 to 03:08   fourteen threads, 1 h 18 min, peak 29.7 GB; 50,144, 7,817,
                                            5,753, 113, 1 and 0 violations, as in run 87
ECO stage                  from 03:08       extraction 03:08 to 03:14 (below); ECO session to 03:39, as in
                                            run 87 (1 cell sized up; 1,967 hold endpoints under 10 ps, 1
                                            given a buffer of its own; 2,337 cells new or resized); route
                                            of every net from 03:39, unfinished when the session landed
========================== ================ ==============================================================

The ECO stage's extraction of the detailed route reads what run 87's did::

    [INFO FLW-0960] routed, slow: setup -142.3 ps, hold -20.7 ps, setup TNS -6.8 ns, hold TNS -0.2 ns
    [INFO FLW-0960] routed, fast: setup 92.6 ps, hold -37.9 ps, setup TNS 0.0 ns, hold TNS -11.4 ns

Port registers on the detailed route
------------------------------------

A probe on the detailed route with that extraction read the ``clk`` port registers' clock arrivals at SS. The
1,318 registers walked through logic from the data ports lie up to 58.7 ps from their mean of 360.5 ps, and 48 are
more than 47.15 ps from it. The 1,251 that the tree stage walks through buffers and inverters read 57.8 ps. The
latest are ``verify.ee_rsp_data`` registers behind ``verify.output_gate.gate_clone_19`` (55.9 to 57.8 ps late), and
the earliest ``arbiter.dc_wr_data[3]`` and ``[59]`` (29.0 ps early). 1,245 of the registers hang on
``ICGx4_ASAP7_75t_SL`` clock gates and 6 on ``BUFx4_ASAP7_75t_SL``.

Reading that extraction warns ``STA-1652`` 285 times a corner, each on an inner node of a net that the tree stage's
port register step made (``port_clock_delay_N``), which has the name of its buffer. The reader takes such a node for
a pin of the buffer and drops the entry. The one such net read in the file, ``port_clock_delay_21``, has 65.7 ohm
and 0.09 fF, so its error is well under a picosecond, but the others were not read, and the flow's own timing of
them is not exact.

The swap stage
--------------

Run 87's ECO session counted +0.1 ps of setup at SS and +10.0 ps of hold, and its extraction after the route of
every net read -103.7 ps and -15.2 ps at FF. The new stage (``flow/eco_swap.tcl``) works on the database after that
route with that route's own extraction. It swaps cells on failing setup paths to a faster flavour and cells on
failing hold paths to a slower one, each guarded by the other check's slack, and needs no route, because the kit's
flavours differ only in the implant layer.

A probe on a small routed block (the flow's stock ``gcd`` design with LVT, RVT and SLVT) decided how the stage is
built:

- ``repair_timing -sequence vt_swap`` crashed (signal 11 in ``addDirtyNet``) without an incremental global route.
  With one started, it removed the detailed wires of 120 of the 460 routed nets.
- ``replace_cell`` kept every wire, 460 of 460 nets after two setup and two hold rounds.
- A swapped cell's nets lost their extraction in the session. Hold at the slow corner read 38.8 ps after the swaps
  and 15.3 ps with the extraction read again, so each round reads it again before it is timed.
- Path objects did not outlive a swap (signal 11 in ``PathExpanded``), so the cells are listed first.
- The stage's check that a swap changed only the flavour failed as it should on an injected resize::

      [ERROR FLW-1001] The swap session changed _271_ from INVx1_ASAP7_75t_R to INVx2_ASAP7_75t_R, not a threshold swap.

The swap stage on the global route
----------------------------------

The stage ran on run 88's global route in a probe, with the global routes' parasitics estimated again after each
round in place of an extraction (``make run``, one thread, 02:13 to 02:39). It is the stage as committed in 1a7fe78.

================================ ============================== ==============================================
step                             before                         after
================================ ============================== ==============================================
``clk`` port registers           60.8 ps from the mean (1,318   49.1 ps after two rounds (99 and 105 clock
                                 registers)                     cells slowed); a third round read 50.6 ps and
                                                                was taken back
setup at SS                      -90.2 ps, TNS -1.0 ns          -38.8 ps, TNS -0.4 ns after four rounds (561,
                                                                42, 3 and 6 swaps)
hold at FF                       -37.6 ps, TNS -17.9 ns         -34.2 ps, TNS -8.7 ns (676 and 24 swaps)
================================ ============================== ==============================================

The late port registers are ``verify.ee_rsp_data`` on clones of ``verify.output_gate`` (up to 59.9 ps late), all
clocked by ``ICGx4_ASAP7_75t_SL`` cells, which have no faster flavour. The stage can only slow the early ones, and
that ends near 49 ps. The tree stage had put these registers within 18.1 ps of the mean with its wire estimates, so
the cause lies in the routed clock above those gates. The remaining hold misses are on paths whose cells are already
of the slowest flavour or whose drivers lack 30 ps of setup slack.

The swap stage on the detailed route
------------------------------------

A second probe ran the stage (2dced65) on the detailed route before the ECO with the ECO stage's extraction of it,
beside the ECO stage, from 03:19. Each round reads the extraction of both corners again, which makes a round about
four minutes.

======================= ============================= =================================================
round                   ``clk`` port registers        slow corner
======================= ============================= =================================================
before                  58.7 ps from the mean         setup -142.3 ps (TNS -6.8 ns), hold -20.7 ps
port, 93 clock cells    55.2 ps                       setup TNS -6.9 ns
port, 98 clock cells    49.0 ps                       setup TNS -7.9 ns
port, 25 clock cells    48.1 ps                       hold -26.3 ps
port, 10 clock cells    47.8 ps                       setup TNS -8.1 ns
setup, 1,258 swaps                                    setup -123.3 ps (TNS -2.8 ns)
setup, 126 swaps                                      setup -99.4 ps (TNS -1.7 ns)
======================= ============================= =================================================

Slowing the early clock cells brought the port registers to 47.8 ps, still 0.65 ps over the bar with this
extraction, at a cost of 5.6 ps of hold at the slow corner and 1.3 ns of setup total. Hold at FF stayed at -37.9 ps
through these rounds. The probe's later rounds had not ended when the session landed, and the stage has not yet run
on a database after the ECO's route.

Next
----

- Run the route stage again from the detailed route (the stamps up to ``droute`` hold), then the swap stage, fill,
  final and the views, and refresh the committed views from ``build/views`` before ``make signoff
  SIGNOFF_ARGS=--record``.
- The late port registers need an earlier clock above ``verify.output_gate.gate_clone_19``, which a flavour cannot
  give. Moving that gate's clock input to an earlier tree net is a metal change with a route of two nets.
