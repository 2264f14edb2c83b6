Full pass of run 10's placement
===============================

The first full pass takes run 10's placed database through the clock tree, global and detailed routing, fill and
GDS, and through a whole ``signoff run``, so that every class of violation is seen once. It ran as run 11 in the flow
variant ``pass2`` (``flow/backend.mk``), on the RTL and flow of commit 29fce2b with the constraints of 3fe582c, while
placement went on in ``base`` with the timing rounds.

Clock tree
----------

The tree stage is the stock builder with SLVT buffers and clock wires estimated on M5, as in the older pass, with
three changes:

- ``flow/clock_balance.tcl`` adds delay buffers at the root of the ``cfg_clk`` tree until its mean register arrival
  matches that of ``clk``. The stock builder had left ``cfg_clk`` (219 sinks) 300 ps ahead of ``clk``, which was the
  main source of hold misses in the older pass. Here it took 13 ``BUFx4`` of 22 ps::

      [INFO FLW-0941] Mean register clock arrival: clk 461.0 ps, cfg_clk 187.7 ps.
      [INFO FLW-0942] 13 balance buffers of 22.0 ps on cfg_clk: mean arrival 456.3 ps against clk 461.0 ps.

- ``test_se`` is left free during hold repair, so the shift paths, which func.sdc hides, are repaired too.
- The SRAM clock buffers are named apart from their nets (the netlist BIST run found Verilator rejecting the names).

``scripts/clock_tree_report.sh`` on ``4_cts.odb`` (placement parasitics, one session per corner and mode)::

    corner slow, func.sdc
    clk             insertion min   425.4  max   607.0  mean   531.0 ps, skew  146.0 ps
    cfg_clk         insertion min   453.3  max   460.6  mean   458.4 ps, skew    7.3 ps
    corner fast, func.sdc
    clk             insertion min   315.6  max   467.1  mean   378.4 ps, skew  145.3 ps

In shift and capture the four group trees read 576 to 644 ps of insertion at SS, with 69 to 162 ps of skew (groups
1 and 2 near 70 ps, groups 0 and 3, which hold the cache and the SRAMs, near 150 ps). The worst clock-tree slew is
410 ps (SS) at the input of an SRAM clock buffer, which hangs 40 to 70 um from the leaf buffer that it copies.

The report first read 3.1 ns of insertion in shift: with ``test_se`` at 1 every clock gate is held open, and OpenSTA
passes only the falling edge through it. The report now measures such a pin from the port's falling edge.

Hold repair found 18,622 endpoints and inserted 18,624 buffers, most on the shift paths that the older pass never
repaired. Timing after the tree, with both corners loaded and placement parasitics::

    worst slack max -1094.7
    worst slack min -67.2
    tns max -1338803.0
    tns min -24204.8

Global route
------------

Global routing converged without overflow in 13 minutes, with 1,567,132 um of wire (M2 55%, M3 46%, M4 47%, M5 16%,
M6 43%, M7 1%). With the global routes' parasitics::

    worst slack max -1190.4
    worst slack min -88.8

Detailed route
--------------

The first attempt ran on eight threads and was ended by the out-of-memory killer at 70% of its first iteration,
holding 46 GB of the machine's 47 GB::

    Completing 70% with 31896 violations.
    elapsed time = 00:39:57, memory = 39639.89 (MB).
    Command terminated by signal 9

A second attempt with glibc's malloc arenas capped at two ran its pin access at about a third of the speed, and was
stopped. Six threads held 16.2 GB at 10% of the iteration against 15.7 GB with eight, so the memory follows the
routed design, not the threads: about 0.3 MB a cell, as the sign-off notes report for a flat 59,000-cell block. The
third attempt ran on six threads with a 48 GB swap file on the build disk and an end iteration of 1, which the
router reads as the last iteration to run, not the count. The first iteration took 1 h 39 min and left 68,772
violations (peak 45.7 GB)::

    Completing 100% with 54176 violations.
    elapsed time = 01:38:44, memory = 45309.45 (MB).
    [INFO DRT-0199]   Number of violations = 68772.

The second iteration reached 10% in 16 minutes with 8.6 GB of the router in swap, which would have put GDS after the
session, so it was stopped. No GDS, fill or final report came from this pass, and the whole sign-off run was not
made. The violations were not read by class: the router writes its report only at the end of the stage.

What follows
------------

By then the timing rounds had placed the RTL at -5.9 ps (run 14), so the back end was started again on that
placement in the variant ``pass3``, with the same tree and routing settings and the router stopped after iteration
0. The clock tree above, the hold repair with ``test_se`` free and the ``cfg_clk`` balance carry over unchanged.

Not checked in this pass: the clock tree against the routed parasitics, antennas, fill, DRC and LVS, the drop on the
routed grid, and every sign-off check after placement.

