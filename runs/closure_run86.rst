Run 86: the 32-entry queues and the port register clocks (in progress)
======================================================================

Run 86 is ``make signoff THREADS=8 ROUTE_THREADS=14 SIGNOFF_ARGS=--record`` in a clean clone of this repository. It
is the layout of the RTL of 92ecc54: a fill that has waited goes ahead of later data reads on ``dc_rd``, the install
queue and the queue of expected DC responses have 32 entries, the cache's write-back buffer is in scan group 1 and the
core configuration in group 0. The record below gives what had finished when the session ended. The run goes on from
its stage digests.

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
clock tree, 0fe03e1        from 19:28       placement carried over by its digests; port register step
                                            done, hold repair running at 20:05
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

======================================= ============== ============= ========================
probe                                   worst from mean over 20 ps   change
======================================= ============== ============= ========================
before                                  54.3 ps        574 of 1,251
delay cell BUFx2_ASAP7_75t_R, one pass  32.2 ps        115           70 buffers of 26.9 ps
delay cell BUFx2_ASAP7_75t_SL, two      21.0 ps        63            146 buffers of 15.1 ps,
passes                                                               4 cells moved
======================================= ============== ============= ========================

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

Not yet run
-----------

Clock tree, global and detailed routing, the ECO stage, final, views, ``signoff run`` and the own checks.
