Back end of run 14's placement
==============================

Run 15 takes run 14's placement of the frozen RTL (commit ae51631) through the back end in the flow variant
``pass3``, with the tree and routing settings of run 11 (``runs/full_pass_run10.rst``) and the router stopped after
iteration 0. It was started on eight threads, with six for the detailed router and the 48 GB swap file in place.

Clock tree
----------

The ``cfg_clk`` balance took 13 buffers again::

    [INFO FLW-0941] Mean register clock arrival: clk 463.2 ps, cfg_clk 202.0 ps.
    [INFO FLW-0942] 13 balance buffers of 22.0 ps on cfg_clk: mean arrival 470.6 ps against clk 463.2 ps.

Hold repair found 20,435 endpoints and inserted 20,694 buffers, most on the shift paths. Timing after the tree, both
corners loaded, placement parasitics::

    worst slack max -256.9
    worst slack min -57.8
    tns max -27363.2
    tns min -13725.3

``scripts/clock_tree_report.sh`` on ``4_cts.odb``, placement parasitics:

============ ================== ================== ================== ==================
clock        insertion SS (ps)  skew SS (ps)       insertion FF (ps)  skew FF (ps)
============ ================== ================== ================== ==================
clk          615                156                452                150
cfg_clk      487                19                 307                13
scan_clk0    649                173                454                147
scan_clk1    568                90                 399                86
scan_clk2    635                107                463                119
scan_clk3    668                113                459                97
budget       350                80                 350                80
============ ================== ================== ================== ==================

The scan clocks are those of shift mode. The worst clock-tree slew is 316 ps at SS, at the input of an SRAM clock
buffer that hangs 54 to 74 um from the leaf buffer it copies. The tree is the stock builder's and misses both budgets
as in run 11: the group muxes and the clock gates each start a tree of their own, and the builder balances them with
chains of delay buffers ahead of the muxes.

Global route
------------

Global routing converged without overflow in 18 minutes, with 1,655,224 um of wire (M2 52%, M3 45%, M4 49%, M5 16%,
M6 44%, M7 1%). With the global routes' parasitics::

    worst slack max -388.8
    worst slack min -78.3
    tns max -108627.4
    tns min -20302.7

Against run 11 at the same stage (-1,190 ps, TNS -1,704 ns), the timing rounds and the placement repair leave
-389 ps and -109 ns. What is lost between placement (-5.9 ps) and global route comes from the tree's skew
and the hold buffers; the flow repairs only hold after the tree.

Detailed route
--------------

The router's pin access and its iteration 0 took 1 h 23 min on six threads, with a peak of 47.1 GB (the swap file
held the rest), and left 72,618 violations over 1,372,851 um of wire and 1,946,938 vias::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0      0   1119      0    601      0    126      0     16      0
    EOL                  0      0   3942      0   1033      0    726      0     47      0     10      0      1
    Metal Spacing      347      0   1946      0   4264      0   1943      0    237      0     95      0     20
    Recheck             42      0   7908      0   5694      0   2270      0    547      0    137      0      9
    Short                0      1   7808    269   1904     54   2068     83    255     38    407     10      0
    eolKeepOut           0      0  19140      0   3572      0   3656      0    216      0     54      0      3

Most are on M2 (40,744), where the cells' pins are reached and the global router already used 52% of the tracks,
then M3 and M4. The router stopped here by the pass's setting, with no repair iterations.

Fill, final report and GDS
--------------------------

Fill cells, metal fill, the final report (parasitics extracted to ``6_final.spef``) and the GDS merge took 10
minutes, so the pass reached GDS 2 h 23 min after the tree started. The picture is the routed layout as the final
report draws it, with the router's violations marked:

.. image:: routed_run15.png

Own checks on the final netlist and database
--------------------------------------------

============================== ========================================================================== =======
check                          result                                                                     verdict
============================== ========================================================================== =======
``scripts/bist_netlist.sh``    bench run ``bist`` on ``6_final.v``, built in 440 s, passes in 11 s          pass
``scripts/scan_shift.sh``      16 chains, 22,824 scan flops, 64 bits through each, 0 mismatches            pass
``make ir-shift``              40.7 mW, drop 0.45% (VDD) and 0.59% (VSS) at 1.25 times, limit 3%          pass
``scripts/clock_tree_report``  clk 521 ps insertion and 128 ps skew at SS, 358 and 111 at FF (SPEF)       fail
============================== ========================================================================== =======

With the extracted parasitics the clock tree report first crashed in OpenSTA (a pin arrival queried before anything
had built the timing graph). It now times the design once before reading arrivals. The worst clock-tree slew with
the SPEF is 278 ps at SS, at a group mux input in shift and capture.

Sign-off
--------

``signoff run signoff/gordes_itu.toml --record`` was started on the routed database as soon as the GDS was written,
on twelve threads. What it reported within the session::

    PASS lock, size, placement, design, bench, grid, equiv, coverage, macros, gatesim, power, parasitics, corners,
         exceptions, constrained, sdc
    N/A  rebuilt, frozen, antenna (the kit has no antenna rules)
    OPEN mutants, slack, clocks
    FAIL structure, crossings, drc, lvs, electrical, rtl, ir

- ir: the functional static drop is 4.10% on VDD and 2.57% on VSS at the workload's power (limit 2.4%), worst at the
  tag macros in the middle of the north row.
- clocks: port register skew 60 ps against 47 ps, clock pin slew 106 ps against 60 ps at TT.

- slack: setup at SS -451 ps in func (2,059 endpoints, from the core reset flop to clock gate enables), hold -49 ps
  at SS and -72 ps at FF in func (1,415 endpoints at FF), setup -136 ps in shift, hold -551 ps in shift at the
  AXI4-Lite inputs.
- electrical: 9,793 pins over the slew limit at SS, worst 2.56 ns at the scan enable branch buffers. The flow marks
  the ``test_se`` root net dont_touch while it builds the scan enable tree, so nothing repairs the wire from the port
  to the branch buffers. Three outputs are 5 fF over their capacitance limit.
- drc: 17 rules broken on 107 of 532 windows, most on M4 (bend and spacing) near (150, 50) um, plus 95,853 markers
  of the 16 rules that stock blocks break too.
- lvs: 3,955 shorts, VDD to VSS among them: the router's 7,808 M2 shorts and the rest of its 72,618 violations.
- rtl: 106 of 22,990 registers' next states differ from the RTL (``cache.data_base`` and others), and two key-state
  registers of the final netlist have no partner. Equivalence of the final netlist with the synthesized one passes,
  so the difference lies between the RTL and synthesis. It was not read further in this session.
- structure: ``s_axi_bresp[0]`` and ``s_axi_rresp[0]`` are constant and ``s_axi_araddr[1:0]``, ``s_axi_awaddr[1:0]``
  unread, as the register map makes them (OKAY 0 and SLVERR 2, word addresses). The configuration lists no
  ``[[allow]]`` for them yet.
- crossings: in capture mode the four scan clocks are treated as unrelated (247,180 crossings). They keep a fixed
  phase from the test controller, which the configuration does not yet state as ``related_clocks``.

The structure and crossings misses were configuration: with ``[[allow]]`` entries for the AXI4-Lite bits and the
scan clocks stated as related, ``--only structure,crossings`` on the same database passes structure and leaves 1,327
crossings in capture mode from functional inputs that capture.sdc does not time. An early run on run 14's placement
passes with the new configuration. The routing, goals and record checks had not reported when the session ended.
