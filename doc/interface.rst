Gordes-ITU interface
====================

Gordes-ITU has three sides. The encryption engine (EE) writes and reads 64-byte ciphertext lines on the west edge.
The DRAM controller (DC) stores lines, format codes and spill lines on the east edge. Software reaches the key, the
protected range, the commands and the counters over AXI4-Lite at the south-west corner, beside the clocks, resets and
test pins. This document gives what is seen at the ports and registers, fully enough to verify from. The design behind
it is in the Gordes-ITU specification.

Every EE and DC port is timed on ``clk`` and every AXI4-Lite port on ``cfg_clk``. All ports are active high unless
the name ends in ``_n``. A line address counts 64-byte lines, and line bits are numbered ``[511:0]``.

Channels
--------

Every channel is a valid/ready channel, and these rules hold for the block and for its neighbours alike:

- A beat transfers at a rising ``clk`` edge at which valid and ready are both 1.
- Once valid is 1 it stays 1, with its payload stable, until the beat transfers.
- Valid never waits for ready. Ready may rise and fall at any time.
- Every ready and valid output of the block is driven straight from a flop, and no combinational path runs from an
  input port to an output port.
- A line is two beats: beat 0 carries line bits ``[255:0]`` with last = 0, beat 1 carries ``[511:256]`` with last = 1.
  Address, pad and format code go with beat 0 (and, at the DC write channel, are repeated on beat 1).
- The block counts beats itself. A beat is used by its position in that count whatever its last flag, and one whose
  flag is not the expected one is also counted in PROTOCOL_ERRORS. A beat too many or too few therefore shifts every
  later line of that channel until a core reset.

Clocks and resets
~~~~~~~~~~~~~~~~~

+--------------------------------+-----+--------+-------+------------------------------------------------------------+
| port                           | dir | width  | clock | meaning                                                    |
+================================+=====+========+=======+============================================================+
| ``clk``                        | in  | 1      |       | core clock, 943 ps                                         |
+--------------------------------+-----+--------+-------+------------------------------------------------------------+
| ``cfg_clk``                    | in  | 1      |       | configuration clock, 1,886 ps, rising with every other     |
|                                |     |        |       | ``clk`` edge                                               |
+--------------------------------+-----+--------+-------+------------------------------------------------------------+
| ``scan_clk0`` to ``scan_clk3`` | in  | 1 each |       | scan group clocks, 5 ns in shift (edges at 0, 1.25, 2.5,   |
|                                |     |        |       | 3.75 ns), 10 ns in capture                                 |
+--------------------------------+-----+--------+-------+------------------------------------------------------------+
| ``rst_n``                      | in  | 1      | async | core reset, low active; the EE and DC channel ends share   |
|                                |     |        |       | it                                                         |
+--------------------------------+-----+--------+-------+------------------------------------------------------------+
| ``cfg_rst_n``                  | in  | 1      | async | configuration reset, low active; the AXI4-Lite master      |
|                                |     |        |       | shares it                                                  |
+--------------------------------+-----+--------+-------+------------------------------------------------------------+

EE write
~~~~~~~~

=============== === ===== ======= ==================================================
port            dir width clock   meaning
=============== === ===== ======= ==================================================
``ee_wr_valid`` in  1     ``clk`` write beat valid
``ee_wr_ready`` out 1     ``clk`` block takes the beat
``ee_wr_addr``  in  36    ``clk`` line address, sampled with beat 0
``ee_wr_pad``   in  32    ``clk`` tag pad of this version, sampled with beat 0
``ee_wr_data``  in  256   ``clk`` beat 0 line bits ``[255:0]``, beat 1 ``[511:256]``
``ee_wr_last``  in  1     ``clk`` 0 on beat 0, 1 on beat 1
=============== === ===== ======= ==================================================

Beat 0 is taken only when the write can be carried to its end. Once beat 0 is taken, ready is 1 for beat 1 whatever
else happens, so the EE never sees a line stall between its beats for a reason other than its own valid. Ready is 0 in
the cycle after beat 1 when beat 1 followed beat 0 directly, so the port takes at most one line every three cycles.

EE read request and response
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================ === ===== ======= ==================================================
port             dir width clock   meaning
================ === ===== ======= ==================================================
``ee_rd_valid``  in  1     ``clk`` read request valid (one beat)
``ee_rd_ready``  out 1     ``clk`` block takes the request
``ee_rd_addr``   in  36    ``clk`` line address
``ee_rd_pad``    in  32    ``clk`` tag pad of the version the EE expects
``ee_rsp_valid`` out 1     ``clk`` response beat valid
``ee_rsp_ready`` in  1     ``clk`` EE takes the beat
``ee_rsp_data``  out 256   ``clk`` beat 0 line bits ``[255:0]``, beat 1 ``[511:256]``
``ee_rsp_last``  out 1     ``clk`` 1 on beat 1
``ee_rsp_error`` out 1     ``clk`` integrity error, on beat 1; 0 on beat 0
================ === ===== ======= ==================================================

Every accepted read gets exactly two response beats, in the order in which the reads were accepted. For a read in the
protected range, error is 1 when the stored format code is reserved (9 to 15), or when
``H(line) XOR ee_rd_pad`` differs from the stored tag. The data is the decompressed line, or the DRAM line as
returned for a reserved code. A read outside the range gets two beats of zero data with error = 1.

The two beats of a response go out in consecutive cycles when the EE takes them. No response starts in the cycle in
which the last beat of the one before first shows at the port, so with ``ee_rsp_ready`` held at 1 each response takes
at least three cycles, two beats and one idle cycle. A response whose line is still being hashed waits for its hash.

DC write
~~~~~~~~

=============== === ===== ======= ==========================================================
port            dir width clock   meaning
=============== === ===== ======= ==========================================================
``dc_wr_valid`` out 1     ``clk`` DRAM line beat valid
``dc_wr_ready`` in  1     ``clk`` DC takes the beat
``dc_wr_addr``  out 36    ``clk`` DRAM line address, same on both beats
``dc_wr_meta``  out 4     ``clk`` format code, same on both beats, 0 for spill lines
``dc_wr_data``  out 256   ``clk`` stored line bits, beat 0 ``[255:0]``, beat 1 ``[511:256]``
``dc_wr_last``  out 1     ``clk`` 1 on beat 1
=============== === ===== ======= ==========================================================

The channel carries data lines (at the EE's address) and spill-line write-backs (at the spill address). The two beats
of a line are sent in order, and no beat of another line comes between them. When the DC takes every beat at once, two
data lines go out with one idle cycle between them, while a write-back can follow a data line, or a data line a
write-back, with none. A stored line of codes 1 to 8 holds the payload in bits ``[479:0]`` and the tag in
``[511:480]``. A raw line (code 0) is the ciphertext unchanged.

DC read request and response
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================ === ===== ======= ==================================================
port             dir width clock   meaning
================ === ===== ======= ==================================================
``dc_rd_valid``  out 1     ``clk`` read request valid (one beat)
``dc_rd_ready``  in  1     ``clk`` DC takes the request
``dc_rd_addr``   out 36    ``clk`` DRAM line address, data or spill line
``dc_rsp_valid`` in  1     ``clk`` response beat valid
``dc_rsp_ready`` out 1     ``clk`` block takes the beat
``dc_rsp_data``  in  256   ``clk`` beat 0 line bits ``[255:0]``, beat 1 ``[511:256]``
``dc_rsp_meta``  in  4     ``clk`` format code as stored; the block uses beat 0's
``dc_rsp_last``  in  1     ``clk`` 1 on beat 1
================ === ===== ======= ==================================================

Data reads and spill fills share one request queue in the block, and a read's fill is always requested before the
read's data. A fill that waits goes ahead of the data reads offered after it. At most 32 requests are outstanding,
counted from the ``dc_rd`` handshake to the last response beat, so the DC must accept 32.
``dc_rsp_ready`` falls when the block's four read line buffers are full, for example while the EE holds its responses
back. It stays 0 after a core reset until the channels first open.

AXI4-Lite
~~~~~~~~~

==================================== ======= ===== =========== ========================
port                                 dir     width clock       meaning
==================================== ======= ===== =========== ========================
``s_axi_awvalid``, ``s_axi_awready`` in, out 1     ``cfg_clk`` write address handshake
``s_axi_awaddr``                     in      12    ``cfg_clk`` byte address
``s_axi_wvalid``, ``s_axi_wready``   in, out 1     ``cfg_clk`` write data handshake
``s_axi_wdata``                      in      32    ``cfg_clk`` write data
``s_axi_wstrb``                      in      4     ``cfg_clk`` byte strobes, honoured
``s_axi_bvalid``, ``s_axi_bready``   out, in 1     ``cfg_clk`` write response handshake
``s_axi_bresp``                      out     2     ``cfg_clk`` OKAY 0, SLVERR 2
``s_axi_arvalid``, ``s_axi_arready`` in, out 1     ``cfg_clk`` read address handshake
``s_axi_araddr``                     in      12    ``cfg_clk`` byte address
``s_axi_rvalid``, ``s_axi_rready``   out, in 1     ``cfg_clk`` read data handshake
``s_axi_rdata``                      out     32    ``cfg_clk`` read data
``s_axi_rresp``                      out     2     ``cfg_clk`` OKAY 0, SLVERR 2
==================================== ======= ===== =========== ========================

The slave has no protection signals. Address and data of a write may come in either order or together. It takes one
write and one read at a time. Registers are decoded on address bits ``[11:2]``, and the low two bits are ignored.
``s_axi_bvalid`` is first sampled 1 at the second ``cfg_clk`` edge after the edge of the later of the address and data
handshakes, and ``s_axi_rvalid`` at the first edge after the read address handshake.

Test
~~~~

============= === ===== ================= ============================================================================
port          dir width clock             meaning
============= === ===== ================= ============================================================================
``test_mode`` in  1     static            1 selects ``scan_clk<g>`` for every group, and ``scan_clk0`` for ``cfg_clk``
``test_se``   in  1     ``scan_clk*``     scan enable, also the test enable of every clock gate
``test_si``   in  16    ``scan_clk<c/4>`` scan input of chain c
``test_so``   out 16    ``scan_clk<c/4>`` scan output of chain c
============= === ===== ================= ============================================================================

In functional use ``test_mode``, ``test_se`` and ``test_si`` are 0 and the scan clocks are held at 0. In shift and
capture the six EE and DC handshake outputs carry scan state, and a capture can leave one at 1 while its unit is in
reset, so the neighbours must ignore them in test mode (or the chip holds the channel ends in reset).

Interface rules
---------------

The block is correct only with neighbours that keep these rules. The bench's EE and DC models keep them.

- The DC answers read requests in the order in which it accepted them, two beats each.
- For a read, the DC returns the data and format code of the last write to that address whose last beat it accepted
  before it accepted the read request.
- The DC accepts writes whatever the state of its response channel. ``dc_wr_ready`` never waits for
  ``dc_rsp_ready`` or for a response to be taken.
- The EE accepts read responses whatever the state of its write channel. ``ee_rsp_ready`` never waits for a write
  beat to be taken.
- The EE and DC channel ends are reset by the same ``rst_n`` as the block, and the AXI4-Lite master by the same
  ``cfg_rst_n``. A channel end takes ``rst_n`` through at most two flops of its own, so that it is in reset by edge 3
  of the reset sequence, when the block's valids and readies fall, and treats a valid that falls at edge 3 without a
  transfer as part of the reset.
- Software places the spill region outside the protected range, and sets the range and spill base on multiples of 16
  lines (the low four bits are not stored).

Read latency and rate
~~~~~~~~~~~~~~~~~~~~~

The DC read latency is the number of ``clk`` cycles from the ``dc_rd`` handshake to the first ``dc_rsp`` beat of that
request. The block works at any latency. Its rate of one line every four cycles (four hash lanes), reads and writes
combined, is claimed at a DC read latency of 40 cycles, with the DC always ready and the EE always ready, for two
sequential streams of incompressible lines. An uncontended read returns its last EE beat within 15 cycles of its
first DC beat (19 with two hash lanes).

============================================================== ============ ===========
figure                                                         target       result
============================================================== ============ ===========
cycles per line, mix at DC latency 40 (``workload``)           at most 4.0  4.000
first DC beat to last EE beat, uncontended read (``latency``)  at most 15   12
cycles per line, every spill access missing (``cache``)        none         12.573
first EE beat to last DC beat, uncontended write (``latency``) none         at most 13
cycles per line, writes alone at DC latency 40 (``workload``)  at most 17/3 5.331
============================================================== ============ ===========

The ``latency`` run allows a write one read slot (16/L cycles) more when the hash engine takes turns with reads.

The specification derives further limits from the buffer sizes (Sizing by Little's law). A stream of writes alone is
limited by the three write buffers to about one line every five and a half cycles, and a stream of reads alone keeps one
line every four cycles up to a DC read latency of about 105 cycles. The ``rate_sweep`` run measures the mix at 4.000
cycles a line at DC read latencies of 60, 80, 100, 110 and 120 cycles.

Drivers and loads
~~~~~~~~~~~~~~~~~

Every data, reset and test input is taken as driven by a kit buffer of strength 4 (``BUFx4_ASAP7_75t_R``), and the
clock inputs by one of strength 8 (``BUFx8_ASAP7_75t_R``). Every output drives 4 fF. The neighbours register their
ends at the block's edge, as this block does, so a data port sees the neighbour's port buffer on one side and a
register input across a short wire on the other. The clocks come from a spine, which drives harder.

Registers
---------

The registers sit in the ``cfg_clk`` domain at 12-bit byte addresses, 32 bits each. Any other address gets SLVERR,
and a read of it returns 0. Writes to read-only registers are ignored with OKAY.

============== ============= =========== ========== ===========================================================
offset         name          access      reset      content
============== ============= =========== ========== ===========================================================
0x000          ID            RO          0x49540001 block identifier
0x004          CONTROL       WO, reads 0            bit 0 FLUSH, bit 1 BIST_START; writing 1 issues the command
0x008          STATUS        RO                     see below
0x00C          KEY           WO, reads 0 0          32-bit key; a write sets KEY_VALID and issues a key load
0x010          DATA_BASE_LO  RW          0          line address bits [31:0], bits 3:0 read 0
0x014          DATA_BASE_HI  RW          0          line address bits [35:32] in bits 3:0
0x018          DATA_LIMIT_LO RW          0          first line above the range, bits [31:0], bits 3:0 read 0
0x01C          DATA_LIMIT_HI RW          0          bits [35:32] in bits 3:0
0x020          SPILL_BASE_LO RW          0          spill region base, bits [31:0], bits 3:0 read 0
0x024          SPILL_BASE_HI RW          0          bits [35:32] in bits 3:0
0x040 to 0x06C counters      RO          0          see below
============== ============= =========== ========== ===========================================================

A write with every strobe 0 changes nothing and issues no command. A KEY write changes the bytes whose strobes are 1
and issues a key load. A CONTROL write issues its commands only when strobe bit 0 is 1. KEY and the range registers
return to 0 at a configuration reset. The range registers take effect at the next key load, so a change of range
needs a KEY write after it (the same key may be written again). A range register written while a key load waits, or
held at the start of a core reset, may or may not be copied by that load or by the one that ends the reset.

The cache keeps its spill lines and queued installs across a key load and writes them back with the new offset. A KEY
write that changes DATA_BASE or SPILL_BASE therefore needs an empty cache. Software stops the EE's writes to the
range, issues FLUSH, and resets the core (or runs BIST) before the KEY write.

=========== =========== ======================================================================
STATUS bits name        meaning
=========== =========== ======================================================================
0           KEY_VALID   a key has been written since the last configuration reset
1           READY       the EE channels are open for new lines
2           KEY_BUSY    a key load is under way or waits to start, or the core is in reset while KEY_VALID is 1
3           FLUSH_BUSY  a flush is under way or waits to start
4           BIST_BUSY   a BIST is under way, drain, test and tag clear included
5           CORE_RESET  the core is in reset
9:8         BIST_RESULT 0 none, 1 pass, 2 fail; cleared by every core reset
27:16       BIST_FAIL   bit i set when macro i failed (data macros 0 to 7, tag macros 8 to 11)
=========== =========== ======================================================================

READY is 0 by the first STATUS read after a command's write response, and from that read KEY_BUSY shows after a KEY
write and FLUSH_BUSY after a FLUSH. READY can also be 0 with no busy bit set, for a cycle after a command ends and
until the tag clear that follows a core reset is done.

The counters are 32 bits, wrap, live in ``clk`` and are cleared by ``rst_n`` alone. They count exactly, however closely
the events follow each other. Events are registered before the adders, so a counter moves one ``clk`` cycle later than
its event inside the block, and a read right after an event at the ports may not show it yet. INTEGRITY_ERRORS, for
example, takes its event in the cycle in which the failing last beat first shows at ``ee_rsp``, whether or not the EE
takes it then, and holds the new count two cycles after that cycle. A probe that finds its tag in the install queue, or
in a fill slot whose data has arrived, counts as a hit, and a read that joins a fill still in flight counts as a miss.
An install counts once, at its first lookup. One whose first lookup finds its spill line in a fill still in flight
counts as a miss, as a read does.

Of two queued installs of one line, the older is either applied before the younger or dropped, and the spill word ends
with the younger tag. The older install is dropped in two cases: the younger tag has entered the install queue by the
cycle in which the older reaches the head of the queue, that cycle included, or the older's lookup found no free fill
slot and the younger tag arrives before one frees. An older install that reaches the head as the install ahead of it is
written into the cache starts its lookup at once, so the first case does not apply to it, unless the engine first makes
the look-ahead lookup of a queued install of a new spill line (the specification, Installs). A younger tag that enters
the queue during that look-ahead lookup then drops the older install too. A dropped install counts only when it was
looked up before it was dropped. Apart from such a look-ahead lookup, installs of other lines queued beside the two
change neither outcome, and each adds exactly its own lookup.

====== ================ ==============================================
offset name             counts
====== ================ ==============================================
0x040  WRITE_LINES      in-range writes accepted
0x044  READ_LINES       in-range reads accepted
0x048  INLINE_LINES     writes stored with an inline tag
0x04C  RAW_LINES        writes stored raw
0x050  INTEGRITY_ERRORS in-range reads answered with error = 1
0x054  REFUSED_READS    reads outside the protected range
0x058  DROPPED_WRITES   writes outside the protected range
0x05C  CACHE_HITS       probes and installs that hit
0x060  CACHE_MISSES     probes and installs that missed
0x064  FILLS            fill requests, counted when the block queues them for ``dc_rd``, up to four ahead of the
                        ``dc_rd`` handshakes
0x068  WRITEBACKS       spill lines written back
0x06C  PROTOCOL_ERRORS  beats whose last flag was not the expected one
====== ================ ==============================================

Where requests meet
-------------------

Order is by the cycle in which the EE request (beat 0 for a write) was accepted. Every read returns the data of the
last write to its line ordered before it, with error = 0 when nothing was corrupted in DRAM. The table gives the
outcome wherever two requests meet on one address or resource, or says that the order is free.

+------------------------------------+-------------------------------------------------------------------------------+
| case                               | outcome                                                                       |
+====================================+===============================================================================+
| write, then read of the same line  | the read waits at its input until the write's last beat has been accepted by  |
|                                    | the DC; it returns the new data                                               |
+------------------------------------+-------------------------------------------------------------------------------+
| read, then write of the same line  | the write waits until the DC has accepted the read's data request; the read   |
|                                    | returns the old data and tag                                                  |
+------------------------------------+-------------------------------------------------------------------------------+
| read and write of the same line in | the read is ordered first and returns the old data; the write is held one     |
| one cycle                          | cycle or more                                                                 |
+------------------------------------+-------------------------------------------------------------------------------+
| read and write of different lines  | both are accepted; neither waits for the other                                |
| in one cycle                       |                                                                               |
+------------------------------------+-------------------------------------------------------------------------------+
| two writes to the same line        | the second waits until the DC has accepted the first's last beat; the DC sees |
|                                    | them in order and a later read returns the second                             |
+------------------------------------+-------------------------------------------------------------------------------+
| two raw writes to one line whose   | the spill word holds the second tag, and the older install is dropped or      |
| installs are both queued           | applied first by the rule given with the counters                             |
+------------------------------------+-------------------------------------------------------------------------------+
| two reads of the same line         | both go ahead; the responses leave in acceptance order                        |
+------------------------------------+-------------------------------------------------------------------------------+
| lines 2k and 2k+1 (same spill      | both tags are kept; installs to one word are serialized                       |
| word) written raw                  |                                                                               |
+------------------------------------+-------------------------------------------------------------------------------+
| lines of one spill line written    | installs are applied in order; the first miss fetches the spill line and the  |
| raw together                       | others wait on that fill                                                      |
+------------------------------------+-------------------------------------------------------------------------------+
| reads of lines of one spill line   | the first read queues the fill and the others join it; one fill is sent       |
| that miss                          |                                                                               |
+------------------------------------+-------------------------------------------------------------------------------+
| a read probed while the fill of    | the read takes its tag from the arriving response, with either beat or        |
| its spill line returns             | between the two beats                                                         |
+------------------------------------+-------------------------------------------------------------------------------+
| a fill and installs waiting on it  | the fill first serves its waiting reads with the tags as returned, then the   |
|                                    | installs are applied, before anything can evict the line                      |
+------------------------------------+-------------------------------------------------------------------------------+
| a read of a raw line whose tag is  | the probe finds the queued tag (the youngest match) and uses it               |
| still in the install queue         |                                                                               |
+------------------------------------+-------------------------------------------------------------------------------+
| a fill of a spill line whose       | the fill waits until the DC has accepted the write-back, so it returns the    |
| write-back is not yet accepted     | written-back tags                                                             |
+------------------------------------+-------------------------------------------------------------------------------+
| data write and write-back on       | when both wait they alternate line by line, so neither starves; a data write  |
| ``dc_wr``                          | never waits on ``dc_rd_ready``                                                |
+------------------------------------+-------------------------------------------------------------------------------+
| data read and fill on ``dc_rd``    | one queue in request order; a read's fill comes before its data request       |
+------------------------------------+-------------------------------------------------------------------------------+
| read responses and the EE write    | a response never waits for a write beat; a raw write whose spill line must be |
| channel                            | filled can wait while the EE holds responses, since its fill returns behind   |
|                                    | the held data                                                                 |
+------------------------------------+-------------------------------------------------------------------------------+
| access outside the protected range | a read gets two beats of zero data with error = 1, in order with the other    |
|                                    | reads, and causes no DC access (REFUSED_READS); a write's two beats are taken |
|                                    | and dropped (DROPPED_WRITES); neither waits on the hazard table               |
+------------------------------------+-------------------------------------------------------------------------------+
| empty range (``DATA_LIMIT <=       | every access is outside the range                                             |
| DATA_BASE``)                       |                                                                               |
+------------------------------------+-------------------------------------------------------------------------------+
| access before the first KEY write  | not accepted: the EE readies stay 0 until a key has been loaded               |
+------------------------------------+-------------------------------------------------------------------------------+
| KEY write under traffic            | lines accepted up to four ``clk`` cycles after the later address or data      |
|                                    | handshake of the KEY write are in flight and use the old key and range; later |
|                                    | lines wait; accepted writes take their second beat; then the new key and      |
|                                    | range take effect and the channels open                                       |
+------------------------------------+-------------------------------------------------------------------------------+
| FLUSH under traffic                | new lines are held off until everything in flight is done, then every dirty   |
|                                    | spill line is written back; FLUSH_BUSY clears when the DC has accepted the    |
|                                    | last write-back, and the channels open                                        |
+------------------------------------+-------------------------------------------------------------------------------+
| BIST start under traffic           | the same drain and flush, then the test, then the tag clear; the cache is     |
|                                    | empty afterwards and the channels open                                        |
+------------------------------------+-------------------------------------------------------------------------------+
| a command written while the core   | the AXI write stalls until the core reset ends; a write taken in the first    |
| is in reset                        | ``cfg_clk`` cycle of the reset is held, and performed when the reset ends     |
+------------------------------------+-------------------------------------------------------------------------------+
| commands that meet                 | commands run one at a time; a command issued while another runs waits for it, |
|                                    | and of those waiting the key load goes first, then FLUSH, then BIST (so both  |
|                                    | bits in one CONTROL write give a flush, then a BIST); a FLUSH issued while    |
|                                    | another waits merges with it                                                  |
+------------------------------------+-------------------------------------------------------------------------------+
| core reset in mid-transfer         | see below                                                                     |
+------------------------------------+-------------------------------------------------------------------------------+

A core reset (``rst_n``) in mid-transfer ends every EE and DC transfer on both sides, since both ends are reset with
it. A half-sent line on ``ee_wr`` or ``dc_wr`` is dropped by both ends. Reads in flight get no response, and responses
in flight at the DC are dropped. A line is in DRAM only when the DC had accepted its last beat. Spilled tags of dirty
lines are lost with the cache. A running BIST ends, and the BIST result is cleared. A FLUSH or BIST command whose
pulse is still high when the reset starts is lost.

The six EE and DC handshake outputs (``ee_wr_ready``, ``ee_rd_ready``, ``ee_rsp_valid``, ``dc_wr_valid``,
``dc_rd_valid``, ``dc_rsp_ready``) are flops that take the output of the ``rst_n`` synchronizer on D, and the core
takes its reset two flops behind that output. Counting ``clk`` edges from the first at which ``rst_n`` is sampled low,
the synchronizer output rises at edge 2, the six outputs are 0 from edge 3, the core reset flop is set at edge 3
and the unit copies at edge 4, and the core's state is cleared at edge 5. A beat may still transfer at edge 3, and the block then counts it as the
neighbour does, before the reset drops it. A valid may fall without a transfer at edge 3. At release, counted from the
first edge at which ``rst_n`` is sampled high, the synchronizer output falls at edge 2 and the core's reset ends at
edge 4, but the outputs stay 0 until the channels open. With KEY_VALID set, the first EE write beat or read request
can be taken at edge 71 and the first DC response beat at edge 72.

Sampled at ``clk`` edges, the six outputs read 0 from the fourth edge at which ``rst_n`` is low until the channels
open, when the first of those edges samples the low cleanly. If that first sample resolves high, they read 0 from the
fifth.

A configuration reset (``cfg_rst_n``) in mid-transfer drops the AXI4-Lite transaction in flight, which the master
drops too. It clears KEY_VALID, so new lines are held off until the next KEY write, while lines already accepted
finish. It creates no command, and the core keeps its range copies, its counters and the cache. A FLUSH or BIST that
waits or runs finishes, and a key load that has not yet copied the registers is dropped.

Every ready of the block is 0 while the logic behind its port is in reset: the EE and DC readies during and after a
core reset until the tag clear and key powers are done, the AXI4-Lite readies while ``cfg_rst_n`` is in effect, and
``s_axi_awready`` and ``s_axi_wready`` also while the core is in reset. These two take the core reset from a
``cfg_clk`` register, so they fall one ``cfg_clk`` cycle after the core reset starts and rise one cycle after it ends.
A write taken in that first cycle is held, not performed, until the reset ends. The minimum reset lengths are 4
``clk`` cycles for ``rst_n`` and 4 ``cfg_clk`` cycles for ``cfg_rst_n``.
