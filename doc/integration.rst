Gordes-ITU integration notes
============================

Gordes-ITU is placed once for each DDR5 subchannel, between the encryption engine (EE) on its west edge and the DRAM
controller (DC) on its east edge. It is one flat hard block in ASAP7 with twelve SRAM macros. The die is 261.8 x 174.4
um, set from the first synthesis at 53% utilization. These notes give what the chip needs from its neighbours and from
software. The ports, the channel rules and the registers are specified in the Gordes-ITU interface document.

Clocks
------

+----------------------------+---------------------------+-----------------------------+-----------------------------+
| clock                      | period                    | from                        | relation                    |
+============================+===========================+=============================+=============================+
| ``clk``                    | 943 ps                    | memory subsystem clock      | core clock of the block,    |
|                            |                           | spine                       | the EE and the DC channels  |
+----------------------------+---------------------------+-----------------------------+-----------------------------+
| ``cfg_clk``                | 1,886 ps                  | the same source, divided    | rises with every other      |
|                            |                           |                             | ``clk`` edge; synchronous,  |
|                            |                           |                             | no synchronizer between     |
|                            |                           |                             | them                        |
+----------------------------+---------------------------+-----------------------------+-----------------------------+
| ``scan_clk0`` to           | 5 ns shift, 10 ns capture | chip test controller        | shift edges at 0, 1.25, 2.5 |
| ``scan_clk3``              |                           |                             | and 3.75 ns; capture edges  |
|                            |                           |                             | aligned                     |
+----------------------------+---------------------------+-----------------------------+-----------------------------+

All clocks enter at the south-west corner. ``cfg_clk`` must keep its phase to ``clk``, because every path between the
two is timed as one ``clk`` period. The block's clock insertion delay is at most 350 ps at SS with at most 80 ps of
skew, and the EE and DC channel registers are to be balanced to that insertion. A trial tree with the stock
builder reached 558 ps and 264 ps at SS (estimate, run record Trial clock tree at placement), so the block's own tree
scripts must still bring it to these figures. The port budgets (380 ps at the EE,
470 ps at the DC, 1,040 ps on AXI4-Lite, 2.0 ns on test ports) are the share of the period that belongs outside the
block, counted from the mean clock arrival at the block's port registers.

The shift clocks are staggered so that the 24 instances do not all shift on one edge. Keep the stagger at the chip
level, and never shift all four groups on one edge.

Resets
------

``rst_n`` resets the core and ``cfg_rst_n`` the configuration registers. Both are asynchronous inputs and are
synchronized inside the block. They must be held low for at least 4 ``clk`` cycles and 4 ``cfg_clk`` cycles,
respectively.

- The EE and DC channel ends must be reset by the same ``rst_n`` as the block, so that no half-sent line or stale
  response survives a core reset. The block has one synchronizer of ``rst_n``. Its output closes every EE and DC
  ready and valid of the block, and the core reset follows it one ``clk`` cycle later, so the ports always close a
  cycle ahead of the core. A valid may fall without a transfer in that cycle, which the EE and DC ends must treat
  like any other transfer cut by their own reset.
- The AXI4-Lite master must be reset by the same ``cfg_rst_n``.
- At power-on both resets are asserted together. They can be released in either order, but the channels stay closed
  until software has written a key. AXI writes stall while the core is still in reset, so software can start as soon
  as ``cfg_rst_n`` is released.
- Either reset may be asserted alone in operation. A configuration reset alone keeps the core running for lines
  already accepted, clears KEY_VALID and holds off new lines. A core reset alone keeps the registers and the key, and
  the block reloads the key powers by itself after the reset.

Interface rules for the neighbours
----------------------------------

The block is correct only when its neighbours keep these rules, which the interface document states in full:

- Every channel uses valid/ready, and valid stays high with stable payload until its transfer.
- The DC answers read requests in order, two beats each.
- For a read, the DC returns the data and format code of the last write to that address whose last beat it accepted
  before it accepted the read request.
- The DC accepts writes whatever the state of its response channel.
- The DC stores the 4-bit format code with each line and returns it with the line.
- The EE accepts read responses whatever the state of its write channel.
- The EE sends a fresh pad for every address and version, and sends the same pad with a read as with the write that it
  expects to read.

The rate of one line every four cycles, reads and writes combined, is claimed at a DC read latency of 40 cycles. The
block is correct at any latency. At most 16 DC reads are outstanding, so a read-only stream keeps the full rate up to
a latency of about 60 cycles, and the mix up to about 120. A write-only stream runs at about one line every five and a
half cycles, limited by the three write buffers.

Software sequences
------------------

Bring-up
~~~~~~~~

1. Write DATA_BASE and DATA_LIMIT, the protected range in lines, on multiples of 16 lines.
2. Write SPILL_BASE, on a multiple of 16 lines, for a spill region of ``(DATA_LIMIT - DATA_BASE) / 16`` lines that
   lies outside the protected range.
3. Write KEY. This sets KEY_VALID and starts a key load, which also copies the range registers into the core.
4. Poll STATUS until READY is 1.

The range registers take effect only at a key load, so a change of range is followed by a KEY write (the same key may
be written again). After a configuration reset, the range registers read 0 again, and they must be written before the
next KEY write, since that key load copies them.

Key change
~~~~~~~~~~

1. Write FLUSH to CONTROL and poll STATUS until FLUSH_BUSY is 0, so that the spilled tags written under the old key
   are in DRAM at the change.
2. Write KEY and poll STATUS until KEY_BUSY is 0 and READY is 1.

The block holds off new lines during the load and finishes the lines in flight with the old key. Lines written under
the old key no longer verify under the new one, so software rewrites the data it keeps.

Core reset
~~~~~~~~~~

A core reset empties the metadata cache. Spilled tags of dirty lines are lost, and later reads of those lines report
integrity errors. Before a planned core reset:

1. Stop the EE's writes to the protected range.
2. Write FLUSH and poll STATUS until FLUSH_BUSY is 0.
3. Assert ``rst_n``, with the EE and DC, for at least 4 ``clk`` cycles.

A core reset also loses the reads in flight (they get no response), every write whose last beat the DC had not yet
accepted, the counters and the BIST result. It keeps the key, KEY_VALID and the range registers. After the reset the
block clears its tag macros and reloads the key powers, and the EE channels can take their first line at the 70th
``clk`` edge after the release (a trace of the bench's ``resets`` run).

BIST
~~~~

1. Write BIST_START to CONTROL. Traffic may continue, and the block holds off new lines itself.
2. The block drains, flushes, runs March C- on all twelve macros and clears the tag macros. The test takes about
   2,600 cycles on top of the flush.
3. Poll STATUS until BIST_BUSY is 0, then read BIST_RESULT (1 pass, 2 fail) and BIST_FAIL (one bit a macro).

The cache is empty after BIST, and no tag is lost because of the flush. A core reset during BIST ends it, and
BIST_RESULT then reads 0.

Test
----

The block has full scan. ``test_mode`` = 1 selects the scan clocks for every flop, ``test_se`` is the scan enable and
the test enable of every clock gate, and the SRAM macros are disabled while ``test_se`` is 1.

========== ============= =========== =================================
mode       ``test_mode`` ``test_se`` clocks
========== ============= =========== =================================
functional 0             0           ``clk``, ``cfg_clk``
shift      1             1           scan clocks at 200 MHz, staggered
capture    1             0           scan clocks at 100 MHz, aligned
========== ============= =========== =================================

There are 16 chains in four groups. Chain c has ``test_si[c]`` and ``test_so[c]`` and is clocked by ``scan_clk<c/4>``,
and each group holds a quarter of the flops within 5% (5,224 to 5,576 of 21,546 on the stitched placement of run 10,
within 4%, before the later timing changes added flops). The chains are stitched at placement, and the second stage of
every synchronizer follows its first stage directly. The flow writes the scan chain definition, with the order, group
and clock of each chain and the flop count of each group, and it can be rebuilt from any netlist of the block. It is
delivered with the block. The SRAM macros are tested by BIST, run from the registers in functional mode.

Physical
--------

- EE pins are on the west edge, DC pins on the east edge below the macro row, on M4 and M6. Clocks, resets, AXI4-Lite
  and test pins are at the south-west corner.
- Signals use M1 to M7 inside the block. M8 and M9 carry power only.
- Power comes from bumps on a 50 um array over the block with 25 um pads, VDD and VSS in a checkerboard.
- Power is about 152 mW at TT in the sustained workload and 45 mW in shift, of which the SRAMs take 18 mW in the
  workload. These are estimates at placement (run record Power and static drop at placement), with a static drop of
  2.12% on the worse rail in the workload.
- The drivers and loads assumed at the ports are given in the interface document.

Hand-off views
--------------

The block is delivered with:

- the routed database and GDS;
- the abstract (LEF) and the timing model (Liberty) at the slow and fast corners;
- the final netlist with its SPEF;
- the constraints of each mode (``func``, ``shift`` and ``capture``);
- the scan chain definition with the flop count of each group;
- the static IR maps of the functional and shift workloads;
- the BIST run on the final netlist.

The Makefile builds the views from the routed database. The SRAM macros have typical-only timing views, so figures
that rest on them are estimates.
