Run 87: run 86 again, with the input hold step in the clock tree stage (in progress)
====================================================================================

Run 86 was lost with its machine in the detailed route. Run 87 is the same command, ``make signoff THREADS=8
ROUTE_THREADS=14 SIGNOFF_ARGS=--record``, in a clean clone, on the same RTL (92ecc54). The placement is ``make place``
of d549b1d; the rest runs at 51291e7, whose only flow change is the clock tree stage's hold step below (FLW-0996).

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
global route               from 07:53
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
