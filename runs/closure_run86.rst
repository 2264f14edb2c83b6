Run 86: the 32-entry queues and the port register clocks (not finished)
=======================================================================

Run 86 is ``make signoff THREADS=8 ROUTE_THREADS=14 SIGNOFF_ARGS=--record`` in a clean clone of this repository. It
is the layout of the RTL of 92ecc54: a fill that has waited goes ahead of later data reads on ``dc_rd``, the install
queue and the queue of expected DC responses have 32 entries, the cache's write-back buffer is in scan group 1 and the
core configuration in group 0. The record below gives what had finished when the run was lost.

Stages
------

========================== ================ ==============================================================
stage                      UTC              result
========================== ================ ==============================================================
synthesis to placement     15:37 to 16:29   ``make place`` of 92ecc54; 53.6% utilization at global
                                            placement; placed design clean in ``func``, ``shift`` and
                                            ``capture``
clock tree, d187d71        19:08 to 19:18   stopped on FLW-0990 in ``flow/port_leaves.tcl`` (no port
                                            registers found, see below)
clock tree, 0fe03e1        19:28 to 20:08   placement carried over by its digests; port register step,
                                            then hold repair, which left one endpoint at -37.2 ps (below)
global route, 63d5a52      21:25 to 23:03   the same command in the same clone at 63d5a52 (no flow file
                                            changed); the tree carried over by its digest; no overflow
                                            after 19 extra iterations; 1,934,739 um of wire
detailed route             from 23:03       fourteen threads, peak 28.5 GB; 50,691 violations after the
                                            first pass, 8,101 after the first optimization iteration,
                                            5,610 after the second (about 25, 25 and 18 minutes); in its
                                            third iteration at 02:10
========================== ================ ==============================================================

Scan groups at placement (``flow/scan_stitch.tcl``)::

    [INFO FLW-0955] Scan group 0: 6065 flops, +0.15 % from a quarter of 24223.
    [INFO FLW-0955] Scan group 1: 6244 flops, +3.11 % from a quarter of 24223.
    [INFO FLW-0955] Scan group 2: 5935 flops, -1.99 % from a quarter of 24223.
    [INFO FLW-0955] Scan group 3: 5979 flops, -1.27 % from a quarter of 24223.

Port register clocks
--------------------

Run 85 missed sign-off's port register bar at SS on ``clk`` (50.1 ps against 47.15 ps, 79 of 1,341 over). On run 85's
clock tree database with placement estimates at SS, the 1,251 ``clk`` port registers that the flow finds spread from
-54.3 to +28.9 ps around their mean, by unit: ``verify.ee_rsp_data`` -23.2 ps on average, ``read_in.port_addr``
-31.6 ps, ``arbiter.dc_wr_meta`` -50.6 ps, against ``arbiter.dc_wr_data`` +14.8 ps and ``write_in.port_pad`` +13.6 ps.
Nearly all of them hang directly on clock gate clones of 16 to 22 registers, with no tree buffer below the gate, so
they cannot take another leaf without leaving their gate.

``flow/port_leaves.tcl`` therefore works on the cell that clocks them. A late cell takes its clock input from a tree
net under the same gate that arrives earlier by the registers' mean offset, and an early cell gets delay buffers
(``BUFx2_ASAP7_75t_SL``) in front of its clock input. The tree's leaves arrive together, so a late cell seldom finds
such a net within 60 um. Probes of the script on run 85's clock tree database (``make run``, one thread, placement
estimates):

======================================= ================ ============= ========================
probe                                   worst from mean  over 20 ps    change
======================================= ================ ============= ========================
before                                  54.3 ps          574 of 1,251
delay cell BUFx2_ASAP7_75t_R, one pass  32.2 ps          115           70 buffers of 26.9 ps
delay cell BUFx2_ASAP7_75t_SL, two      21.0 ps          63            146 buffers of 15.1 ps,
passes                                                                 4 cells moved
======================================= ================ ============= ========================

In run 86's clock tree stage (0fe03e1) the step read, on its own tree::

    [INFO FLW-0991] 1251 clk port registers, mean arrival 341.4 ps, worst 45.9 ps from it, 61 over 20 ps.
    [INFO FLW-0994] A delay buffer in front of a clock cell moves its registers by 20.2 ps.
    [INFO FLW-0992] 0 clock cells of clk port registers moved to other tree nets, 34 delay buffers: mean
      arrival 343.0 ps, worst 18.1 ps from it, 0 over 20 ps.

Hold repair after the tree then started from -37.2 ps at ``write_in.port_addr[9]`` (an input port register), so the
delays on early port register clocks add hold work at the inputs. Whether that repair meets hold was not known when
this was written.

The first start of the stage at d187d71 found no port registers at all (FLW-0990). The flow sources the hook inside a
procedure, and the walk wrote a global that the script body, local to that procedure, never read. 0fe03e1 keeps
what the procedures share in globals, and a probe that sources the script inside a procedure gives the figures of the
last row. How the routed clock and the extraction move these figures is not yet known.

Hold repair after the tree
--------------------------

The stage's hold repair (``repair_timing -hold -hold_margin 15``, placement estimates, ``test_se`` free) found 9,048
endpoints under the margin, worst -75.1 ps, most of them input port registers (``write_in.port_data``,
``arbiter.data_rsp_data``) whose clocks the port register step had moved towards the mean. From about iteration 4,200
it held at -37.2 ps on ``write_in.port_addr[9]`` and ended there (RSZ-0064) after about 10,000 iterations, with the
rest of the endpoints met. Its database holds 12,336 hold buffers, against 10,741 in run 85's.

The cause, read in probes on the stage's database (``make run``, one thread, the flow's wire estimates): the input
buffer of ``ee_wr_addr[9]`` drives the register's D together with four gates of the address compares, and through
those the net has 20.4 ps of setup slack at SS (``write_in.port_limit_below[1]``). The repair pads a net only where
its driver keeps setup slack for the padding, so it never pads this register, whose own setup slack is 441 ps.

* With a buffer of its own in front of that D pin (``insert_buffer -load_pins``), the same repair met the margin
  with one hold buffer: -49.4 ps (this probe's estimate) to +11.7 ps.
* The procedure that the branch ``cts-hold-isolate`` (79ce14b) added to ``flow/cts.tcl`` does this for every hold
  endpoint under the margin that an input port drives through a net with other loads, before the repair, and for
  every endpoint still under zero after it. On this database it found 291 such endpoints, 16 on shared nets; the
  repair then met the 15 ps margin everywhere with 65 more hold buffers, setup unchanged at -0.3 ps (placement
  estimates). It was not run through the flow in run 86. The branch was lost with the machine, and 51291e7 puts the
  same step on ``main`` for run 87.

Global route
------------

The stage's setup repair at global route started at -232.7 ps (700 endpoints, ``compress`` first) and ended at
-22.5 ps by its own count. The stage's closing report, with the global routes' parasitics, read::

    worst slack max -70.9
    worst slack min -49.3
    tns max -3623.3
    tns min -2508.9

Run 85 read -3.4 ps of setup at the same point. With placement estimates the same database reads -0.3 ps of setup
(``cache.tag_value[9]``), so the difference is in the routed wire lengths; the paths at global route were not read.

Hold at the fast corner on run 85's routed database
---------------------------------------------------

A probe on run 85's final database with its SPEF (``make run``, two threads, ``func``) read -24.4 ps at the fast
corner on 369 endpoints and -55.3 ps of setup, as sign-off did. Of the 369:

* 186 start at an input port (156 from ``dc_rsp_data`` into ``arbiter.data_rsp_data``), worst -14.9 ps;
* 183 start at a register (139 of them inside ``compress``), worst -24.4 ps
  (``compress.stage_line[38]`` to ``compress.payload_7[70]``, launched from group 1's tree).

The same probe tried hold repair by threshold swaps alone (a cell on a failing path, clock cells and endpoints
aside, goes from LVT or SLVT to RVT where its setup slack stays above 20 ps), since a swap keeps the routed wires:
313 swaps, 5 undone; the endpoints at FF fell from 369 to 262, and the worst stayed at -24.4 ps, whose path cells
were already RVT. It was not adopted.

The router runs slower than run 85's, which converged in 1 h 20 min in all. Its first pass left about 50,000
violations here, and the congestion behind that was not read.

End of the run
--------------

The run did not end. Between the sessions of 31 December the machine was replaced, and the clone's build folder went
with it, the detailed route still in its third iteration. Nothing after that point was read: no route result, ECO,
sign-off or own check. Run 87 builds the same RTL again from a clean clone, with the hold step above on ``main``.
