Run 87: run 86 again, with hold steps in the clock tree and ECO stages (lost after the ECO stage)
==================================================================================================

Run 86 was lost with its machine in the detailed route. Run 87 is the same command, ``make signoff THREADS=8
ROUTE_THREADS=14 SIGNOFF_ARGS=--record``, in a clean clone, on the same RTL (92ecc54). The placement is ``make place``
of d549b1d. The clock tree stage, global route and detailed route ran at 51291e7, whose only flow change is the
clock tree stage's hold step below (FLW-0996). The ECO stage runs at a4f7454, which adds sizing and hold repair
to it (below).

Stages
------

========================== ================ ==============================================================
stage                      UTC              result
========================== ================ ==============================================================
synthesis to placement     06:25 to 07:16   ``make place THREADS=8`` of d549b1d; the same scan groups as
                                            run 86 (6,065, 6,244, 5,935 and 5,979 flops); placed design
                                            clean in ``func``, ``shift`` and ``capture``
clock tree                 07:16 to 07:52   35 min 49 s; port register step as in run 86; hold step and
                                            repair below
global route               07:52 to 09:04   1 h 12 min; no overflow after 19 extra iterations (21 min in
                                            the router); 1,933,392 um; setup repair from -147.3 ps
detailed route             09:04 to 10:34   fourteen threads; 50,144, 7,817, 5,753, 113, 1 and 0
                                            violations
ECO stage, 51291e7         10:34 to 10:46   extraction before the ECO (below); the ECO session with the
                                            old repairs (``design vt``) was stopped
ECO stage, a4f7454         from 10:51       extraction 10:51 to 10:57; ECO session 10:57 to 11:20 (below);
                                            route of every signal net from 11:20: 52,500, 8,385, 6,049,
                                            151, 16, 14, 14 and 0 violations; extraction after it
========================== ================ ==============================================================

Hold repair after the tree
--------------------------

In run 86 the repair stopped at -37.2 ps on ``write_in.port_addr[9]``, whose input buffer also drives address
compares with 20.4 ps of setup slack, so the repair never padded it (``closure_run86.rst``). ``flow/cts.tcl`` now
gives such an endpoint a buffer of its own before the repair, and any endpoint still under zero after it::

    [INFO FLW-0996] before hold repair: 704 hold endpoints under 15 ps, 65 given a buffer of their own.
    [INFO RSZ-0046] Found 9048 endpoints with hold violations.
    ...
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO FLW-0996] after hold repair: 0 hold endpoints under 0 ps, 0 given a buffer of their own.
    worst slack max -0.3
    worst slack min 0.7
    tns max -0.5
    tns min 0.0

The repair went from -75.1 ps to +0.5 ps and then spent its last 300 or so iterations on one shift path,
``compress.payload_8[148]`` at its SI pin, without reaching the 15 ps margin there. Every endpoint left the stage
above zero hold slack, with the flow's wire estimates. In run 86 the same point read -37.2 ps.

Global route
------------

The stage's setup repair worked from -147.3 ps (692 endpoints) to +0.002 ps by its own count. Its closing report,
after legalization and the incremental route, read::

    worst slack max -90.2
    worst slack min -37.6
    tns max -955.7
    tns min -17862.3

Run 86 read -70.9 ps of setup and -49.3 ps of hold there, with a hold total of -2.5 ns. We read the paths in probes on
the stage's database (``make run``, one thread, the global routes' parasitics unless stated).

Setup. 45 endpoints fail, and the worst four (``compress.u_base4_delta2.g_delta[*].element_base[1]``, -65.5 to
-90.2 ps) share one gate. ``_141476_``, an ``OR3x1_ASAP7_75t_SL``, drives 19.3 fF through a routed wire into its
repair buffers, with 213 ps of slew and 88 ps of delay at SS. With placement estimates the same database reads
-3.9 ps. Setup repair by sizing and threshold swaps alone (the ECO stage's ``sizing`` step) took it to 0.0 ps with
19 cells changed (15 sized up, 4 swapped), and left hold as it was.

Hold. 1,428 endpoints fail at FF. 1,228 of them are ``verify.buffer`` registers fed from ``decompress.out_line``
through one inverter. The launch is clocked by group 1's tree and the capture by group 2's, and the worst path
(``decompress.out_line[242]`` to ``verify.buffer[1].low_held[242]``, -37.6 ps) has its capture clock at 307.6 ps
against 187.2 ps for the launch at FF. Most of that comes from group 2's second-level net
``group2_mux_tree_3`` (49.5 fF, 63.1 ps) and the one below it (50.8 ps). The clock tree stage read every endpoint
above zero with its M5 clock wire estimate. Routed, the far arms of the second-level stars arrive late, as in run 85
(117.3 ps of ``clk`` skew at SS there). The tree stage's hold buffers number 12,343 here.

Routed, before the ECO
----------------------

The ECO stage's own extraction of the detailed route, in OpenROAD's slow and fast corners::

    [INFO FLW-0960] routed, slow: setup -142.3 ps, hold -20.7 ps, setup TNS -6.8 ns, hold TNS -0.2 ns
    [INFO FLW-0960] routed, fast: setup 92.6 ps, hold -37.9 ps, setup TNS 0.0 ns, hold TNS -11.4 ns

Run 85 read -51.4 ps of setup and -25.0 ps of hold at FF at the same point. The ECO stage of 51291e7 repaired slew and
setup by threshold swaps only. On these figures and the probes at global route, a4f7454 adds sizing after the swaps,
and hold repair at a 10 ps margin with the endpoint step of ``flow/hold_isolate.tcl`` (the tree stage's, limited to
endpoints whose driver lacks the setup slack for the padding). A probe of that hold step on the global route's
database (global routes' parasitics) went from -37.6 ps to +10.0 ps on every endpoint, six endpoints having a buffer
of their own, and setup stayed at -90.2 ps. Right after the six buffers went in, ``report_worst_slack`` in that
probe read -469.1 ps of setup. A second probe, with the same six buffers, reported the worst setup path at -90.2 ps
with ``report_checks``, on the same path as before them. The cause of the first reading was not found. Four of the six
buffers sit on ``compress`` registers, one on a ``verify.word_select`` register and one on a ``write_in`` SI pin.

ECO session
-----------

=============================== ==================================================================================
step                            result
=============================== ==================================================================================
slew and capacitance            63 nets repaired again with wires of at most 40 um (FLW-0968)
setup by threshold swaps        229 endpoints; 381 swaps; -142.3 to -32.3 ps, 4 endpoints left (RSZ-0062)
setup by sizing                 1 cell sized up; +0.1 ps by the repair's count
hold, 10 ps margin              1,967 endpoints under the margin, 1 given a buffer of its own; the repair met the
                                margin (+10.0 ps) with 0.5% more cell area; none under zero after it
legalization                    2,337 cells new or resized, at most 14.4 um moved
=============================== ==================================================================================

The repairs after the threshold swaps see no parasitics on the nets that the swaps' session changed
(``EST-0027``), so their figures are estimates until the extraction after the ECO.

After the ECO
-------------

The route of every net with the ECO's 2,337 changes converged to no violations. The extraction after it read::

    [INFO FLW-0960] after the ECO, slow: setup -103.7 ps, hold 10.7 ps, setup TNS -6.2 ns, hold TNS 0.0 ns
    [INFO FLW-0960] after the ECO, fast: setup 75.5 ps, hold -15.2 ps, setup TNS 0.0 ns, hold TNS -0.1 ns

Hold at FF went from -37.9 ps (TNS -11.4 ns) to -15.2 ps (TNS -0.1 ns). Setup at SS went from -142.3 to -103.7 ps,
against the ECO session's own count of +0.1 ps, so the route of every net gave back most of what the repair
estimated. Those paths were not read before the landing.

Lost
----

The build folder went with its machine between sessions, after the route stage was stamped and while fill and the
final stage ran. Fill, final, views, ``signoff run`` and the own checks never ended on this run. Run 88
(``closure_run88.rst``) lays out the same RTL again from synthesis.
