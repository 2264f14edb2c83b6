Gordes-ITU specification
========================

Gordes-ITU is the inline integrity-tag unit that sits between the encryption engine (EE) and the DRAM controller (DC)
of one DDR5 subchannel. Every 64-byte ciphertext line that is written gets a 32-bit Carter-Wegman tag. We try to
compress the line, and when the best format leaves 32 bits free the tag is stored inline with the compressed payload,
and the 4-bit format code travels in the DC's spare metadata beside its ECC. Otherwise the line is stored raw and its
tag goes to a spill region of DRAM, which is cached on chip in a 16 KB four-way metadata cache. Reads undo the
compression, recompute the tag and compare it with the stored one.

The block is one flat level, ``gordes_itu``, in the ASAP7 kit at 1.06 GHz (``clk`` period 943 ps). The processor
carries 24 instances, one a subchannel. The port list, channel rules and register map are in the Gordes-ITU interface
document, which is written to verify from. This document is the design: formats, hash, cache, ordering, pipelines,
clocks, resets, test, floorplan and the budgets that follow from them.

Function
--------

A write arrives as two 256-bit beats with its line address and a 32-bit pad from the EE. We hash the line, compress it
in parallel, and send one DRAM line of two beats to the DC with its format code. For a raw line the tag goes to the
install queue of the metadata cache, which keeps it in the spill line of that address and writes it back to DRAM when
the spill line is evicted or flushed.

A read request carries the line address and the pad of the version the EE expects. The read probes the metadata cache
when it is accepted, so a spilled tag is at hand (or its fill is on the way) before the data returns. The DC returns
the stored line and its format code. We decompress it, hash the ciphertext, XOR the pad and compare with the inline
tag or the captured spilled tag. The EE gets the line in two beats and an error flag on the last one.

The line address ``A[35:0]`` counts 64-byte lines. ``L`` is the number of hash lanes (parameter ``HASH_LANES``, 4 by
default). Two lanes also elaborate, and eight do not (Limitations).

Units
~~~~~

=================== =================================================================================== ==========
module              job                                                                                 region
=================== =================================================================================== ==========
``ee_write_in``     accepts write beats, address and pad, range and hazard checks, reservations         west
``ee_read_in``      accepts read requests, range and hazard checks, starts the cache probe              west
``hazard_table``    16 entries of accesses in flight, address match for reads and writes                centre
``line_compress``   ``bdi_encoder`` x 6, ``pattern_encoder``, format select and packer, four stages     south
``line_decompress`` unpacks the format, adds bases and deltas, two stages                               east
``hash_engine``     lane scheduler, ``L`` x ``hash_lane`` (one ``gf_mul32`` each), fold, ``key_powers`` centre
``read_tracker``    32 outstanding reads in acceptance order with pad, captured tag and state           centre
``tag_verify``      compare, error flag, EE response beats                                              west
``meta_cache``      probe, ``install_queue``, fill slots, ``writeback_buffer``, pseudo-LRU               north
``dc_arbiter``      orders data writes, write-backs, data reads and fills onto the DC, routes responses east
``axil_regs``       AXI4-Lite slave and configuration registers (``cfg_clk``)                           south-west
``core_config``     command edge detectors, key-load sequence, range copies, counters, channel gate     centre
``mbist``           March C- over the twelve macros                                                     north
wrappers            ``sram_256x64``, ``sram_64x28``, ``clock_gate``, ``clock_mux``, ``reset_sync``
=================== =================================================================================== ==========

The plan estimated about 11,500 flops and 55,500 cells with four lanes. The first synthesis gave 19,068 flops and
138,780 cells, and the lane count stays at four (Sizes and margins).

Formats and packing
-------------------

Line bits are ``[511:0]``. Byte b is bits ``[8b+7:8b]`` and 32-bit word i is bits ``[32i+31:32i]``. Element i of
width B bytes is bits ``[8B*i +: 8B]``.

==== ========================== ======== ============
code format                     elements payload bits
==== ========================== ======== ============
0    raw, tag spilled                    512
1    all zero                            0
2    repeated 8-byte word       8 x 64   64
3    base 8 bytes, delta 1 byte 8 x 64   136
4    base 8, delta 2            8 x 64   200
5    base 8, delta 4            8 x 64   328
6    base 4, delta 1            16 x 32  176
7    base 4, delta 2            16 x 32  304
8    base 2, delta 1            32 x 16  304
9-15 reserved
==== ========================== ======== ============

Base-delta formats (codes 3 to 8, base B bytes, delta D bytes, N = 64/B elements) follow these rules:

- Element i fits zero when it equals the sign extension of its own low 8D bits.
- The base is the element with the lowest i that does not fit zero. If every element fits zero, the base is 0.
- select_i is 0 when element i fits zero, and delta_i is then the low 8D bits of the element. Otherwise select_i is 1
  and delta_i is ``element_i - base`` modulo 2^(8B), which must equal the sign extension of its own low 8D bits.
- The format applies when every element fits one way or the other.
- The payload is packed from bit 0 upwards: the base at ``[8B-1:0]``, select_i at bit ``8B + i``, and delta_i at
  ``[8B + N + 8D*i +: 8D]``.

Code 2 applies when all eight 64-bit elements are equal, and its payload ``[63:0]`` is element 0. Code 1 applies to
the all-zero line and has no payload.

The smallest payload among the formats that apply wins, and a tie goes to the lower code (7 wins over 8). Code 1 wins
over 2, and 2 over every base-delta format. If nothing applies the line is raw (code 0).

The stored DRAM line of codes 1 to 8 holds the zero-padded payload in bits ``[479:0]`` and the tag in ``[511:480]``.
Every compressed payload is at most 328 bits, so every format that applies frees the 32 bits. A raw line is stored
unchanged.

Decompression ignores payload bits above the format's size. An element is ``sign_extend(delta)`` when its select bit is
0, and ``base + sign_extend(delta)`` modulo 2^(8B) when it is 1. A reserved code is reported as an integrity error on
read, and the EE then gets the DRAM line as returned.

Hash and tag
------------

We work in GF(2^32) with ``P(x) = x^32 + x^7 + x^3 + x^2 + 1``. Bit b of a 32-bit word is the coefficient of x^b. With
k the 32-bit key and w_i the 16 words of the ciphertext line::

    H(line) = XOR over i = 0..15 of  w_i * k^(16 - i)
    tag     = H(line) XOR pad

A write uses ``ee_wr_pad`` and a read ``ee_rd_pad``.

In hash cycle m (0 to 16/L - 1), lane j multiplies word ``L*m + j`` by ``k^(16 - L*m - j)`` and accumulates. The lane
sums are folded by XOR. ``gf_mul32`` has two stages (carry-less partial products, then reduction), each about ten XOR
levels. A lane first registers its word and power. Its multiplier is built with ``REDUCTION_REGISTER`` = 0, so the
reduction shares the cycle with the accumulation and the lane still takes two cycles after its input registers.
``key_powers`` keeps the registered reduction. A line occupies the engine for 16/L cycles. The engine serves two
requesters, the write path and the read path, round robin when both wait. The grant is decided from the request in the
same cycle, and the engine reads slice 0 in that cycle, so slots follow each other with no idle cycle. Each lane keeps
its own copy of the slot counter and of the round-robin state, and the copies make the same choice as the scheduler. A
lane registers the slice that it takes in the next cycle as a one-hot select, one bit per hash cycle, in four copies,
one per byte of its 32-bit word. Each byte copy also holds the source (write or read path) of the slot that is running.
In the grant cycle the lane reads slice 0, and the source comes from that cycle's request. A grant in cycle g gives the
result in cycle g + 16/L + 2 (g + 6 with four lanes), and results leave in grant order. No grant is given while the
powers are not ready or in the cycle of a key load.

Both requesters take the grant into a register. The write path steps its buffer state a cycle after the grant and
makes no request in that cycle, which costs nothing because the engine is still busy with the slot. The read path
registers its next request for both outcomes of the grant, and the registered grant picks one.

``key_powers`` holds k^1 to k^16 and computes them with its own multiplier (``k^(n+1) = k^n * k``). The powers are
not ready for 31 cycles after a key load, and a key load during the computation restarts it. A key load happens
after a write of the KEY register, and at the end of every core reset when KEY_VALID is 1. The key itself lives in
the configuration domain, so a core reset alone does not lose it. A request that waits while the powers are not
ready does not count as in flight, so it is hashed with the new key.

Metadata cache and spill
------------------------

The protected range is ``DATA_BASE <= A < DATA_LIMIT``. DATA_BASE, DATA_LIMIT and SPILL_BASE are multiples of 16 lines
(their low four bits read 0). The tag of a raw line A lives in spill line::

    S(A) = SPILL_BASE + (A[35:4] - DATA_BASE[35:4])        (36-bit arithmetic, wraps)

Inside the spill line, the tag is 64-bit word ``j = A[3:1]``, half ``h = A[0]``, that is bits
``[64j + 32h +: 32]``. Beat 0 of a spill line holds words 0 to 3, beat 1 words 4 to 7. One spill line covers 16 data
lines, and because the range starts on a multiple of 16 the 16 lines of one cache line always map to one spill line.
The spill region needs ``(DATA_LIMIT - DATA_BASE) / 16`` lines and must lie outside the protected range.

The core takes its own copies of the three range registers at each key load, so a configuration reset alone never
moves the spill region under traffic. The cache keeps ``SPILL_BASE - DATA_BASE[35:4]`` in a register of its own, which
follows the copies one cycle later, and forms every spill address with one add.

The cache has 64 sets (``A[9:4]``) of four ways.

- A way-tag entry is 28 bits, ``{valid, dirty, A[35:10]}``, in tag macro w (``fakeram7_64x28``) at address set.
- Way w keeps words 0 to 3 of each spill line in data macro 2w and words 4 to 7 in macro 2w + 1
  (``fakeram_256x64``), at address ``{A[9:4], A[2:1]}``. The word of line A is in macro ``2w + A[3]``.
- A lookup reads the four tag macros and the data macro of each way that holds the word, compares the 26-bit tags,
  and selects way and half into a register in one cycle.
- The victim is the first invalid way, or else the pseudo-LRU way (3 bits a set), which hits, installs and fills
  update. The updates are registered and applied a cycle later, and the victim choice applies those still held, so
  the victims are those of an immediate update.
- A fill writes its word pairs in probe-free cycles. The way is marked invalid with the first pair and valid with the
  last, so a probe never sees half a line.

The project has its own simulation models of both macros, with plain overwrite on write, because the kit ships none
for the 64x28 macro and its 256x64 model ORs each write into the stored word. The design uses ``rd_out`` only in the
cycle after a read, and the chip enables are 0 when idle and whenever ``test_se`` is 1.

Probes and fills
~~~~~~~~~~~~~~~~

An in-range read probes the cache when it is accepted, one probe a cycle in acceptance order. The probe also searches
the install queue, where the youngest match wins because it is newer than the macro, and the fill slots. The fill-slot
match is formed when the probe address is registered, against the address each slot holds after that edge, so a slot
claimed in the same cycle is matched too. The free slot takes the address of every lookup.

- Hit: the tag is captured into the read tracker.
- Miss: a fill of the spill line is queued to the DC ahead of the read's own data request, or the read joins a fill
  of the same spill line already in flight. The tag is captured when the fill returns.
- The read's data request is queued only after its probe has settled, so its fill always returns first (the DC answers
  in order). A data response therefore never waits for a fill queued behind it.
- A read that finds its spill line in a fill slot whose data has arrived but is not yet written joins the slot and
  takes its tag from the slot on the serve path below, so the lookup has no slot read. It counts as a hit. A probe
  that joins a fill in the cycle its response arrives, or between its two beats, takes the tag from the arriving
  response (a finding of the pipeline model).

If the line turns out to be compressed, the captured tag is simply not used.

A hit on a probe accepted in cycle t returns its tag in t + 2 and its acknowledgement in t + 3. A hit in the install
queue is the same. A read that joins a slot whose data has arrived is acknowledged in t + 3 as well, but gets its tag on
the serve path, in t + 4 at the earliest. A miss is acknowledged two cycles after its fill request is accepted, at t + 5
at the earliest, and every acknowledgement leaves in probe order. A read that allocates a slot is marked waiting a cycle
after its lookup, which loses nothing because its slot cannot complete sooner. Each waiting read sees its slot complete
from a register of its own (``waiting_complete``), which follows the slot a cycle late, so the tag of a miss leaves on
the serve path one cycle after its slot completes. A read in its lookup takes the flag of the slot that it joins, so a
read that joins a slot whose data has arrived still gets its tag in t + 4. The serve path picks the waiting read with
the lowest tracker id whose flag is set, in a cycle without a probe, and reads its tag from the slot in the next cycle
through a one-hot select per slot word (64 flops). The cache has four fill slots and four acknowledgement entries, and
it takes a probe only when a slot and an entry are free for every probe in flight. That free count is formed without
this cycle's allocation, which settles late from the tag read and only picks one of two compares.

Installs
~~~~~~~~

A raw write installs its tag by read-modify-write of one 64-bit macro word and sets the way's dirty bit. A miss fills
the spill line first.

- The install queue has 32 entries. Installs are applied in queue order, and one word is never in two
  read-modify-writes at once, because lines 2k and 2k+1 share a word and the macro has no write mask.
- An install whose line has a younger entry in the queue is dropped when it reaches the head, and the younger one
  takes its place.
- The install waiting on a fill is applied right after the fill is written, before anything else can evict the line.
- A fill first serves its waiting reads from the data as returned, then the queued installs are applied.
- Only the head of the queue keeps its spill line in its way. Installs behind the head may start their fills ahead of it
  (look-ahead), but they pin no way and leave one fill slot spare for reads and the head.
- The look-ahead looks up one entry for each new spill line. An entry whose spill line equals that of the entry pushed
  before it is marked at its push, and the look-ahead passes it without a lookup, one entry a cycle, because the
  lookup of the entry before it already fetches the line.
- The engine looks ahead while the head waits on its fill. It also looks ahead between two head installs when the
  look-ahead entry is beyond the second position and a fill slot is spare, and then goes straight on to the head
  install. The fill of the next spill line then overlaps the installs of the one before it.

Write-backs
~~~~~~~~~~~

A dirty victim is read out into the write-back buffer (one line) before its way is refilled. A fill of a spill line
whose write-back the DC has not yet accepted waits for it, and its request goes out at the earliest in the cycle
after the write-back's last beat is accepted. Write-backs share ``dc_wr`` with data writes and carry format code 0.
When both wait, ``dc_arbiter`` alternates between them line by line, so neither starves.

Macro ports
~~~~~~~~~~~

Probes have priority on the macros. Fill writes, installs, victim read-outs, the flush walk and the tag clear use the
probe-free cycles, one operation at a time.

Registered selects
~~~~~~~~~~~~~~~~~~

The wide reads of the fill slots and of the install queue go through one-hot registers rather than pointers, so that
no pointer fans out over the slot or queue storage:

- The pair that a fill writes next is a one-hot slot-and-pair select, one copy per 32-bit quarter of the write data.
  It is set to pair 0 of the next complete slot while the fill engine is idle, and steps with each pair written.
- The install queue reads the entry behind the head, and the one behind the look-ahead, through one-hot selects that
  rotate with the pointers, with a copy each for the flags, the addresses and the tags. A push decides from the held
  valid flags of the head and the second entry.
- The head and second valid flags and the reservation limit are formed for both outcomes ahead of the pop, which
  settles late from the probe handshake and only picks between them.
- Every candidate address (probe, install head, look-ahead) is compared with the addresses held in the fill slots and
  with the address that a slot claimed in the same cycle takes. These compares are kept through synthesis, and the
  probe handshake, the engine state and the claim only pick among the results.

A probe, an install and a look-ahead lookup never compare in the same cycle, so at most one lookup counts as a hit or
a miss in a cycle, and the cache's hit and miss events are single bits. An install counts at its first lookup, which
is the look-ahead one when it had one. An entry that the look-ahead passed counts at its head lookup.

Ordering
--------

Order is by the cycle of acceptance at the EE ports. A read and a write to the same line accepted in the same cycle
are ordered read first, so the read sees the old data and tag. Every read returns the data of the last write to its
line ordered before it, checked against the tag of that write.

The hazard table has 16 entries ``{valid, is_read, line}``. Out-of-range accesses take no entry. A granted entry is
held one cycle in a pending register and written into the table from there, and lookups match the pending copy
meanwhile. Both sides look up from registers. The write path holds the line at its table pointer in a register and
makes no request in the cycle after a grant, and the read input stage makes none in the cycle after its own.
Completions from ``dc_arbiter`` are registered, so an entry is freed in the cycle after the DC accepts the last beat
of its write or its read request.

- A write holds an entry from its hazard check, two cycles after its last EE beat, until the DC has accepted its
  last beat. For a raw line its tag is in the install queue before that, which reads also probe. The write is still
  ordered by its beat 0, because reads that were in the read input stage before it are marked older and checked
  against it.
- A read holds an entry from acceptance until the DC has accepted its data read request. A later write to that line
  therefore cannot reach the DC first (R1).
- A new read waits while a write to its line is in the table, or older in the write input stage.
- A new write waits while any access to its line is in the table, or older or in the same cycle in the read input
  stage. The two incoming addresses are compared with each other as well as with the table.
- When a read and a write both ask for an entry, the table grants them alternately.

Spill write-backs are outside the hazard table, because a fill of the same spill line waits for them.

A write is accepted (beat 0) only when it can be carried to the end without stalling the hash engine: a free line
buffer, a free hazard entry and a reserved install-queue entry. The write path has three line buffers, and each is also
its line's slot in the DC write queue. The reservation is released if the line compresses. Without the reservation, a
full install queue waiting on fills behind earlier data reads would stall the shared hash engine, the read data could
not be hashed, and the fills would never arrive. Beat 1 of an accepted line is always accepted, whatever else happens.
The readiness for a new beat 0 is computed while the last beat 0 is still in the port register, so the port takes at
most one line every three cycles.

A read passes through these stages:

- the port registers and a read-tracker entry, which every read takes, refused ones too (the address is compared
  with the range in 9-bit quarters on the port side of the register, and the quarters are joined after it, in the
  write input stage as well);
- for an in-range read, a four-slot input stage, where its age against the write buffers is marked, and whose head
  slot is held in registers loaded with the slot that is the head after the edge;
- a hazard entry, whose grant is registered, so the head moves to the probe register a cycle after the grant;
- the probe register and a queue that holds it until the cache acknowledges the probe;
- only then its data request, to ``dc_arbiter``.

Without contention and at the ports, a read that hits the cache reaches the ``dc_rd`` handshake 10 cycles after its
EE acceptance, and a read that misses sends its fill after 9 cycles and its data request after 12.

EE responses leave in read-acceptance order from the head of the tracker, including refused reads. The tracker's head
and next entries are read through one-hot copies of the head pointer. An in-range read is answered only after its
captured tag has arrived. The tracker pops in the cycle in which the last beat of a response first shows at
``ee_rsp``, and no response starts in that cycle, so with the EE always ready one response takes at least three
cycles (two beats and a gap). The read buffer freed by the pop counts as free in the same cycle. The DC answers
in request order, so data reads and fills share one in-order request queue of four entries. A data read offered with
a fill goes first, since its own fill entered the queue before its probe was acknowledged. A fill that was refused in
the cycle before goes ahead of the next data read, so a stream of reads cannot hold back the fill of an install or of
a look-ahead lookup. A 32-entry queue of expected responses routes the DC response beats, so at most 32 DC reads are
outstanding. Its head entry (fill bit and tag) is
held in registers, so a response beat is routed without the entry select.

Commands
~~~~~~~~

Commands from the configuration domain (KEY write, FLUSH, BIST start) cross as pulses one ``cfg_clk`` cycle long.
``core_config`` detects their rising edge in ``clk`` with a history bit that resets to 1, so a reset of either domain
alone creates no command. Commands run one at a time. Of those waiting, the key load goes first, then FLUSH, then
BIST, and a key load waits for a running FLUSH or BIST. A FLUSH that arrives while another waits merges with it. A
FLUSH or BIST pulse still high when a core reset starts is lost, which costs nothing because the reset empties the
cache. The channel gate (``accept_enable``) is a register that falls one ``clk`` cycle after the command edge, so
READY in STATUS is already 0 when software reads it after the write response.

- Key load: lines accepted up to four ``clk`` cycles after the later address or data handshake of the KEY write are
  in flight and finish with the old key, its powers and the old range. Later lines are held off (beat 0 and new reads
  not ready), and accepted writes still take their second beat. Once the hash pipeline and the read tracker are
  empty, the key and the range copies are loaded and the powers computed. Then the channels open.
- FLUSH: new lines are held off until the hazard table, tracker, install queue, fill slots and write-back buffer are
  empty. Then every dirty line is written back and its dirty bit cleared. FLUSH finishes when the DC has accepted the
  last write-back.
- BIST start: the same drain and flush, then ``mbist`` takes the twelve macros, then the tag clear runs and the
  channels open. March C- runs up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0, with all-0 and all-1 words.
  The result goes to STATUS. A core reset during BIST ends it, STATUS then shows no result, and the post-reset tag
  clear runs.

Draining before the walk matters. An install that waits on a fill holds no hazard entry, and without the drain it
could make a set dirty behind the flush walk, so the tag would be lost at the core reset that software issues next.

Model checking
~~~~~~~~~~~~~~

The ordering is checked in two Murphi models (rumur) at the smallest sizes at which requests collide. ``make model``
runs them outside CI, and the model directory lists their sizes and what each leaves out. The run times below are
with one thread.

=========== ======================================================== ========== ==========
model       covers                                                   states     run time
=========== ======================================================== ========== ==========
messages    every request through the queues in any interleaving,    6.4 M      286 s
            two reads, a one-way cache, look-ahead fills, turns on
            ``dc_wr``, stalls on every channel
three_spill the message model with a third spill line in the set     2.3 M      101 s
            and one read, where a look-ahead fill can meet a
            pending write-back of its line
pipeline    the tables cycle by cycle, with only the stalls and      476 k      167 s
            bypasses stated here, two fill slots
=========== ======================================================== ========== ==========

Neither model covers the address range, key loads, FLUSH, BIST, resets or the two beats of an EE or DC transfer, and
the pipeline model also leaves out the compress and decompress stages and stalls of the EE response channel. Both
check the data and tag of every read, that no install is lost or applied out of order, that no write-back waits on
``dc_wr`` behind two data lines, and that the block can always drain.

Four rules above are each needed, and the message model gives a counterexample without any one of them: the install
reservation at beat 0 (a hang, as described above), the read's hazard entry (R1), the fill's wait for a pending
write-back of its line (a stale tag written back over the new one), and one read-modify-write per word (R2). The
pipeline model adds three: the same-cycle read ordered first, the probe's search of the install queue, and a probe
that joins a fill in the cycle its response arrives, which must take its tag from the response. Without the last,
the fill serves only the reads already waiting and the joining read never gets a tag. The RTL follows it, and the
cache unit bench probes a second read of the same spill word at every offset around a returning fill. The other
counterexamples are replayed by the top-level bench (``hazards``).

Writing the models fixed these details of the cache:

- Only the head of the install queue keeps its spill line pinned in its way until it is applied. If younger entries
  could pin ways too, a set whose ways were all pinned could not take the fill that the head waits for.
- A read that finds its spill line in a fill slot whose data has returned, but is not yet written to the way, takes
  its tag from the slot.

Both models follow the look-ahead fills and the turns on ``dc_wr``. While the head of the install queue waits on a
fill, the entry behind it may start the fill of its own spill line, and the turn on ``dc_wr`` passes to the
write-backs with every data write. The RTL also looks ahead between head installs, which the models leave out
(Limitations). With two spill lines the way always holds one of them once it has been
filled, so a look-ahead fill can meet a pending write-back only with a third spill line in the set, and the message
model runs a second time with one. With two spill lines no more than two fills are in flight at once, so the models
have two fill slots and no spare, which allows every look-ahead fill that the RTL's spare slot allows at that size.
With the third spill line a read that needs a third fill waits for a slot instead. The spare slot itself only keeps
probes moving, which is a matter of rate and is not model-checked. A look-ahead fill must wait for the write-back of
its line like any other fill: in a copy of the second run in which it does not, W(0)'s tag is lost (the model
directory gives the scenario). Two more rules are each needed, and both models give a counterexample without either
of them: only the head pins its line (otherwise an entry behind the head pins the line that the head's fill must
evict, and the queue hangs), and the turns on ``dc_wr`` (with data writes first, a write-back and any fill waiting on
it wait behind every data line). With all the rules in place none of the three runs finds a counterexample.

The pipeline model also predates the later pipelining of the RTL, so its cycle tables do not have the pending hazard
entry, the registered completions of ``dc_arbiter``, the registered grant of the read input stage, or the serve path
taken by a read that joins a slot whose data has arrived (the model gives it the tag at its lookup). These change
when things happen, not which rules hold. It also keeps a fill that waits for a write-back in the shared read-request
queue, where the RTL holds it in its slot and lets later requests pass. The message model covers those orders.

Pipelines and rate
------------------

The hash engine is the shared resource. A line takes 16/L cycles of it, read or write, so with four lanes the block
sustains one line every four cycles, reads and writes combined (17 GB/s, two thirds of the subchannel's peak). The
other units handle a line every two cycles or better, except the EE write port, which takes a line every three cycles
at most, and the three write buffers (see Sizing by Little's law).

Write path as built, by cycle from the first EE beat, with four lanes and no contention:

===== ===========================================================================
cycle step
===== ===========================================================================
0, 1  EE beats accepted into the port registers, range compared in 9-bit quarters on the way in
1     range decided, beat 0, address and pad into a line buffer, install reserved
2     beat 1 into the buffer
3     hazard check and entry (pending register)
4-7   hash grant in cycle 4, four words a cycle into the lane input registers
4     compress line loaded from the hash line into the write input stage
5     compress stage 1, each encoder picks its base
6     compress stage 2, subtract
7     compress stage 3, range decision and format select, registered once per 64-bit slice
8     compress stage 4, packer
6-9   partial products, then reduction with the accumulation, fold
9     payload and format written into the buffer, once the hash has read the last slice
10    hash result, tag = hash XOR pad into the buffer or to the install queue
11    line offered to ``dc_arbiter`` from registers (valid, address, format code)
12,13 DC write beats
===== ===========================================================================

Read path as built, by cycle from the first DC response beat:

===== ===========================================================================
cycle step
===== ===========================================================================
0, 1  DC response beats accepted into the port registers
1     beat 0 and its format code into the first-beat register, a read line buffer claimed, the format decoded
      into a one-hot select per 64-bit slice and line bits [31:0] held once per 128-bit quarter
2, 3  decompressor stage 1 (unpack, low byte of each 16-bit chunk for both carry-ins),
      stage 2 (high bytes, carries between chunks), inline tag extracted
4-7   hash grant in cycle 4 (the line bypasses the buffer), four words a cycle
5-9   lane input registers, partial products, reduction with the accumulation, fold
10    hash XOR pad into the tracker head, stored tag (inline or captured) registered
11,12 EE response beats, the last with the compare of stored and expected tag as its error flag
12    tracker pop, integrity-error event
===== ===========================================================================

The ``latency`` run measures 12 cycles (``read_latency``), the worst over inline reads of every format and cached
spilled reads, against the target of 15 (19 with two lanes). With two lanes the hash takes eight cycles and the last
beat comes at cycle 16. A write reaches the DC 13 cycles after its first EE beat, where the plan had 8, because the
hazard check waits for the whole line in its buffer. The ``latency`` run holds uncontended reads to the read timeline
and writes to the write timeline, plus one read slot (16/L cycles) when the engine takes turns.

The write path's buffer selects are registers with one copy per 64-bit slice: the select for the hash, the select for
the DC write queue and the payload select. The read buffer select for the hash is a one-hot register with one copy per
32-bit word (16 copies). The words of the first hash cycle can also come straight from the decompressor, under a select
that is registered once per word with the grant already applied. The hash selects step on in the last cycle of a slot,
the payload select as each payload lands (in hash order) and the DC write select when the queue takes a line, and each
copy steps from its own value, so synthesis keeps the copies apart. The EE response beat is chosen the same way, by
per-slice copies of the output pointer and of a second-beat flag.

``dc_arbiter`` keeps one copy of its write state for each 64-bit slice of the beat registers and one for address and
format code. It reports a taken data line to the write path a cycle later and ignores the write path's stale offer
in that cycle. Two data lines ready at once therefore go out on ``dc_wr`` with one idle cycle between them, while a
write-back may follow a data line, or a data line a write-back, directly. The EE port takes at most one line every
three cycles, which is what ``dc_wr`` then carries, so the rate does not change.

The payload lands 5 cycles after the compress line is loaded, and the line is loaded 16/L - 5 cycles after the
grant, or in the grant cycle when that is negative. With two lanes it is loaded from its buffer three cycles after
the grant, and the payload lands eight cycles after it. The format must be in place by 16/L + 1 cycles after the
grant, one cycle before the tag. The fourth stage packs from the encoder payload registers a cycle after they load,
which holds because a new line comes at most every other cycle (one every 16/L).

Rate
~~~~

The rate is claimed for the incompressible mix of reads and writes as two sequential streams, at a DC read latency of
40 cycles (``dc_rd`` handshake to first ``dc_rsp`` beat) with the DC and the EE always ready. Sequential addresses
bring one fill and one write-back for every 16 raw lines. The bench counts lines as they finish, from line 100 to the
end of the write stream, with the reads trailing the writes by 256 lines.

============================ ====== ===================================== ============
bench figure                 limit  result                                run
============================ ====== ===================================== ============
``cycles_per_line``          4.0    4.000 (2,086 lines in 8,344 cycles)   ``workload``
``read_latency``             15     12                                    ``latency``
``all_miss_cycles_per_line`` none   12.573                                ``cache``
============================ ====== ===================================== ============

In the mix, eight cycles carry one write and one read. The DC write channel then carries 2 data beats and 2/16 of a
write-back, about 27% of its cycles. The response channel carries 2 data beats and two fills in 16 lines, about 28%.

With random addresses every raw line brings a fill, and every dirty victim a write-back. The ``cache`` run feeds
every access in a new spill line, so each write misses and evicts a dirty line and each read misses. The claim of
four cycles a line applies to the sequential mix only.

Sizing by Little's law
~~~~~~~~~~~~~~~~~~~~~~

At most 32 DC reads are outstanding, each from its ``dc_rd`` handshake to about three cycles after its first response
beat. The read tracker holds a read about 20 cycles longer than the DC side, and its 32 entries bind first for a
read-only stream, which keeps one line every four cycles up to a DC latency of about 105 cycles. The mix brings one
read every eight cycles and one fill for every 16 raw writes. Its DC reads are carried by 32 outstanding reads on
average up to a DC latency of about 225 cycles (with 16 only up to about 110), and its tracker entries up to about
230.

A write holds its line buffer from cycle 1 until the cycle after its last DC beat is accepted, and the next beat 0 can
take the buffer two or three cycles later, so each buffer turns a line around in 16 or 17 cycles. With three buffers a
stream of writes alone reaches one line every 16/3 to 17/3 cycles, about five and a half, and the ``workload`` run
measures 5.331 at a DC latency of 40 cycles (``write_only_cycles_per_line``, limit 17/3). The mix needs one write
every eight cycles, which two buffers carry. A stall of ``dc_wr_ready`` stops new writes once the three buffers are
full, while reads go on. The hazard table holds a write for about 12 cycles and a read for about 5 (to the cycle after
its DC request, more behind a fill), so its 16 entries are not the limit either. A raw write releases its entry once
its tag is in the install queue, instead of waiting for the fill (R5).

The install queue covers the installs that arrive while a fill is in flight. A fill takes about five cycles more than
the DC latency, and the look-ahead requests the fill of a new spill line when the first write of it is queued. At a DC
latency of 120 cycles the mix brings about 16 raw writes during one fill, and with the reservations of the writes in
the three buffers and the installs of the spill line before it about 30 entries are taken, so the queue has 32. A
sequential write-only stream of raw lines brings about 9 installs during one fill at 40 cycles. Four fill slots serve
misses to different spill lines, and the write-back buffer holds one line.

The ``rate_sweep`` run measures the mix at longer DC latencies, each from a cache full of dirty lines, against a
limit of 4.0 cycles a line:

========== =============
DC latency cycles a line
========== =============
60         4.000
80         4.000
100        4.000
110        4.000
120        4.000
========== =============

The mix therefore keeps one line every four cycles up to a DC latency of at least 120 cycles.

Clocks and modes
----------------

================== ======== ========================================================== ====================
clock              period   source and relation                                        use
================== ======== ========================================================== ====================
``clk``            943 ps   south-west corner                                          core
``cfg_clk``        1,886 ps divided at the source, rises with every other ``clk`` edge AXI4-Lite, registers
``scan_clk0`` to 3 5 ns     shift, edges at 0, 1.25, 2.5 and 3.75 ns                   scan groups 0 to 3
``scan_clk0`` to 3 10 ns    capture, aligned                                           scan groups 0 to 3
================== ======== ========================================================== ====================

``cfg_clk`` is synchronous to ``clk``. Every path between the two domains is timed as a one-period ``clk`` path,
because the nearest capture edge is always one ``clk`` period after the launch. Counters and sticky status live in
``clk`` and are read by the registers over this path. Counter events are registered before the adders, so every
counter moves one cycle later than its event. Commands are pulses into ``clk``, so no synchronizer is needed
between the two clocks.

=========== ============= =========== ====================================================
mode        ``test_mode`` ``test_se`` clocks
=========== ============= =========== ====================================================
``func``    0             0           ``clk``, ``cfg_clk``
``shift``   1             1           ``scan_clk0`` to ``scan_clk3`` at 200 MHz, staggered
``capture`` 1             0           ``scan_clk0`` to ``scan_clk3`` at 100 MHz, aligned
=========== ============= =========== ====================================================

Four ``clock_mux`` instances at the root give group clock g as ``test_mode ? scan_clk<g> : clk``. A fifth selects
``scan_clk0`` for ``cfg_clk`` in test mode. The mux is built from kit cells (``INVx2_ASAP7_75t_R`` on the select and
``AO22x2_ASAP7_75t_R``), so its structure is known to timing. Every register group with an enable is behind a
``clock_gate`` (the kit ICG) whose test enable is ``test_se``. The shift clocks are staggered so that the 24 instances
of the processor do not all shift on one edge, which would exceed the tester supply and the package droop budget.

Resets
------

``rst_n`` (core) and ``cfg_rst_n`` (configuration) are asynchronous at the ports, and each passes through one two-stage
``reset_sync`` in its own domain (``clk`` and ``cfg_clk``). The output of the ``rst_n`` synchronizer is the port reset.
It has seven loads:

- the six flops that drive the EE and DC handshake outputs (``ee_wr_ready``, ``ee_rd_ready``, ``ee_rsp_valid``,
  ``dc_wr_valid``, ``dc_rd_valid`` and ``dc_rsp_ready``), each of which takes the port reset on its D input and drives
  its pin with no gate behind it, so the ports close at the edge after the port reset is asserted;
- one flop whose output is the core reset, a cycle behind the port reset.

The core reset drives twelve copy flops, one for each unit, and every flop of a unit takes its reset from its own copy.
The copies are those of ``axil_regs`` (its view of the core reset), ``core_config``, ``hash_engine``, ``hazard_table``,
``ee_write_in``, ``line_compress``, ``ee_read_in``, ``read_tracker``, ``meta_cache``, ``dc_arbiter`` (with the flag
that keeps ``dc_rsp_ready`` low until the channels first open), ``line_decompress`` and ``tag_verify``. Each copy is
clocked by its unit's group clock and drives only that unit's flops and clock gate enables. The exception is the copy
of ``axil_regs``, which runs on ``clk`` while its loads run on ``cfg_clk``. Those loads read it over the synchronous
``clk`` to ``cfg_clk`` path, as they read the core reset before, and it releases at the same ``clk`` edge as the copy of
``core_config``, which keeps the commands and the core's release in step. All copies take the same D
input, so they assert and release at the same edge, and the units leave reset together. They carry ``keep``, because
synthesis merges flops that share their D input and clock, as it once merged a second reset synchronizer into the
core's.

The port, core and configuration resets are active-high synchronous resets. No flop of the design has an asynchronous
reset, because the kit's scan flops have none. Only control state is reset (valid bits, dirty bits, LRU, pointers,
state machines, counters). Datapath registers are qualified by valid bits, since ASAP7 has no flop with a synchronous
reset and each reset costs a gate on D.

Reset distribution
~~~~~~~~~~~~~~~~~~

The ports were first closed by ANDing each handshake flop with the inverted port reset, and a single core reset flop
drove every unit. Run 16 missed setup by 250 ps at ``ee_rsp_valid``, which was also gated by the core reset in
``tag_verify``, and its worst setup paths (-399 ps over 2,229 endpoints) ran from the core reset flop to clock gate
enables across the whole die. We changed two things.

- The port reset is folded into the D input of each handshake flop. The path from the synchronizer to a port is
  then one full ``clk`` cycle between flops, instead of a part of the port budget (535 ps at the EE side, 445 ps at
  the DC side, Port budgets), and the pins are registered as the budgets assume. Registered copies of the port reset
  at each edge were the other choice. They would keep an AND gate at every pin, or, if folded into D as well, add a
  second cycle to the port closing and so to the core reset, while the folded port reset reaches its six loads in
  one cycle.
- The core reset is copied per unit. The core reset flop drives only the twelve copies, and each copy drives only
  its own unit's resets and clock gate enables, so no reset net crosses the die in one cycle with thousands of
  loads.

The cost is one cycle of reset latency. The core's flops are reset one edge later than before, and the channels open
one edge later. This distribution has not been placed or timed yet.

Minimum lengths
~~~~~~~~~~~~~~~

``rst_n`` must be held low for at least 4 ``clk`` cycles (3.8 ns), and ``cfg_rst_n`` for at least 4 ``cfg_clk``
cycles (7.5 ns). The count is the same for both, in the clock of the domain:

- The first edge after the fall may catch the first synchronizer stage metastable, and it may resolve high. One cycle
  is lost.
- The remaining three edges sample the low cleanly, and after two stages the synchronous reset is asserted for three
  cycles. In the core the port reset is asserted for three cycles, the core reset for three cycles one later, and the
  unit copies for three cycles one later again.
- Every synchronous reset acts in the first of these cycles. The unit copies must also be seen by a ``cfg_clk`` edge,
  which comes with every second ``clk`` edge, so that AXI writes stall and STATUS shows the core reset. That needs two
  cycles, and the third is margin.
- The ports stay closed while the core is in reset whenever the port reset lasts two cycles or more. With the port
  reset asserted for n cycles, the handshake flops are held at 0 from edge 3 to edge n + 2 by the port reset and are
  reset by the unit copies from edge 5 on (Reset sequence), so the two spans meet for n of 2 or more.

Nothing in the other domain needs a longer reset, because the configuration registers that the core reads
(KEY_VALID, key, ranges, command pulses) are plain registers read over the timed synchronous path.

What each reset does
~~~~~~~~~~~~~~~~~~~~

A core reset alone (``rst_n``):

- Every EE and DC ready and valid of the block is 0 from edge 3 of the reset sequence, edge 1 being the first clean
  sample of ``rst_n`` low, one cycle before the unit copies are asserted (Reset sequence). The EE and DC channel ends are reset
  by the same ``rst_n`` (interface rule), so no burst is left half sent and no stale response returns.
  ``dc_rsp_ready`` stays 0 after the reset until the channels first open.
- The hazard table, tracker, queues, fill slots, write-back buffer, pipeline valid bits, counters and command
  detectors are cleared. Outstanding reads get no response. Writes whose last beat the DC had not accepted are lost.
- A running BIST ends, and the BIST result is cleared by every core reset.
- A FLUSH or BIST command whose pulse is still high when the reset starts is lost.
- After release, the four tag macros are cleared (64 cycles), and the key powers are recomputed from the held key if
  KEY_VALID is 1 (31 cycles, in parallel). The channels open when both are done, about 70 cycles after release
  (Reset sequence).
- The cache is empty afterwards, so spilled tags of dirty lines are lost, and later reads of those lines report
  integrity errors. Software flushes before a core reset.
- The configuration registers keep their values. AXI writes stall while the core is in reset, and STATUS shows
  CORE_RESET, with KEY_BUSY if KEY_VALID is set. AXI reads are served. ``s_axi_awready`` and ``s_axi_wready`` take
  the core reset from a ``cfg_clk`` register fed by the copy of ``axil_regs``, so they fall one ``cfg_clk`` cycle after
  the unit copies are asserted and rise one cycle after they are released. A write taken in that first cycle is held,
  and performed only when the reset has ended.

A configuration reset alone (``cfg_rst_n``):

- The registers return to their reset values. KEY_VALID clears, which holds off new lines until the next KEY write.
  Lines in flight finish with the powers they started with.
- The core keeps its range copies, so the spill region does not move, and keeps its counters and the cache.
- No command is created, because the command pulses reset to 0 and the detectors' history bits are untouched. A
  FLUSH or BIST that waits or runs finishes, and a key load that has not yet copied the registers is dropped.
- An AXI transaction in flight is lost. The AXI4-Lite master is reset with ``cfg_rst_n``.

Both together act as power-on. The channels stay closed until a KEY write after both have ended and the tag clear is
done.

Reset sequence
~~~~~~~~~~~~~~

The ``clk`` edges below are counted from the first edge at which the synchronizer samples ``rst_n`` low (assertion)
or high (release), with a clean sample:

========== ======================================================================================================
edge       assertion
========== ======================================================================================================
1          the first stage samples ``rst_n`` low
2          the port reset is asserted
3          the six EE and DC handshake flops take 0, so the ports are closed from here, and the core reset is asserted
4          the unit copies are asserted, after one cycle in which the core ran with its ports closed
5          the core's flops take their reset values
========== ======================================================================================================

========== ======================================================================================================
edge       release
========== ======================================================================================================
1          the first stage samples ``rst_n`` high
2          the port reset ends
3          the core reset ends, and the handshake flops stay 0 because the unit copies still reset them
4          the unit copies end, and this is the last edge at which the core's flops are reset
71         the first EE write beat or read request can be taken (``ee_wr_ready`` and ``ee_rd_ready`` are 1)
72         the first DC response beat can be taken (``dc_rsp_ready`` is 1)
========== ======================================================================================================

Edges 71 and 72 hold for a core reset with KEY_VALID set.

The ports therefore close one cycle ahead of the core's reset, and at release the port reset ends two cycles ahead of
the unit copies, but no port opens before the channels open. A handshake flop may still show 1 up to edge 3, and a
transfer at edge 3 happens at both ends, because every transfer inside the block is formed from the flop that drives
the pin. That transfer is then dropped with the rest of the work in flight. Between edges 3 and 4 the core runs with
its ports closed, and a valid of the block may fall without a transfer, which the neighbour takes as part of its own
reset. Beats that the core loads behind a closed port in that cycle are never offered, and the unit copies clear them.

What a bench sees of this at the ports is given in the Gordes-ITU interface (core reset in mid-transfer). The design
review lists the earlier split of two synchronizers as R23.

No port accepts a transfer while the logic behind it is in reset. The EE and DC handshake outputs are 0 from the
cycle before the unit copies are asserted until the post-reset work is done. The AXI4-Lite readies are 0 while
``cfg_rst_n`` is in effect and, for writes, while the core is in reset (one ``cfg_clk`` cycle late, as above).

The reset inputs reach only the first stages of their synchronizers. The constraints bound them by a maximum delay
of one period of their clock (943 ps for ``rst_n``, 1,886 ps for ``cfg_rst_n`` in ``func`` and 2,000 ps in
``capture``) and exclude them from hold checks, because they are asynchronous at the port and the synchronizer
resolves them.

Scan
----

The design has full scan with clock gating throughout. The flops are split into four groups, each clocked by its own
group mux, and each holding a quarter of all flops within 5%. The group of each unit is set in ``gordes_itu`` from the
first synthesis's flop counts, and a unit that alone exceeds a group takes a second group clock. ``clk`` and
``cfg_clk`` flops may share a group.

The table gives the flops that each group clock reaches in the final netlist of run 90 (commit 9972cf4), as its chain
definition traces them. Of 24,223 flops, the groups lie from 1.99% under to 3.11% over a quarter (6,056). The metadata
cache with its 32-entry install queue is more than a quarter plus 5%, so its write-back buffer is clocked from group 1.

===== ======================================================================================= ===============
group units                                                                                   flops in run 90
===== ======================================================================================= ===============
0     ``ee_write_in``, ``hash_engine``, ``dc_arbiter``, ``axil_regs``, ``core_config``, reset 6,065
      synchronizers
1     ``line_compress``, ``line_decompress``, ``hazard_table``, the cache's write-back buffer 6,244
2     ``tag_verify``, ``read_tracker``, ``ee_read_in``                                        5,935
3     ``meta_cache`` without its write-back buffer                                            5,979
===== ======================================================================================= ===============

``axil_regs`` is in group 0 because ``cfg_clk`` takes ``scan_clk0`` in test mode.

There are 16 chains. Chain c is in group c/4, with scan input ``test_si[c]`` and output ``test_so[c]``, and no chain
crosses a group, so no shift path crosses between staggered clocks. In the RTL ``test_so`` is tied 0 and ``test_si``
is read by nothing. The chains are stitched in the placement stage, ahead of the scan enable tree, along a serpentine
over each group's placed flops, and each group is cut into four chains of equal length. A synchronizer's second stage
follows its first stage directly in the chain. The flow writes the chain definition (``scan.chains``), and
``flow/scan_chains.py`` rebuilds it from any netlist. In run 90 a chain holds 1,483 to 1,561 flops, so a load takes
1,561 shifts, about 7.8 us at 200 MHz.

Floorplan and clocking
----------------------

Outline
~~~~~~~

The outline follows from the area at a starting utilization of 53%, as a 3:2 rectangle with the long edge east-west.
It was fixed at RTL freeze (commit ae51631) from the synthesis of the frozen RTL (placement run 14):

======================================== ==========
item                                     area
======================================== ==========
cells at synthesis of the frozen RTL     19,766 um2
8 x ``fakeram_256x64`` (16.72 x 42.0 um) 5,618 um2
4 x ``fakeram7_64x28`` (14.63 x 6.0 um)  351 um2
total                                    25,735 um2
core at 53%                              48,532 um2
======================================== ==========

The core is 269.9 x 179.8 um and the die 273.1 x 182.0 um (49,705 um2). The first synthesis of the full design had
17,654 um2 of cells and a die of 261.8 x 174.4 um. The pipelining and the two timing rounds added the rest.

Macro row
~~~~~~~~~

The eight data macros stand in a row along the north edge as four mirrored pairs (MY and R0). The macro pins are on
its west edge, so each pair's pins face a shared vertical channel of about 8 um that opens south. The four tag macros
are stacked (24 um high) at the middle of the row, next to the way compare. The row needs 192.4 um with its channels
and halos, well inside the 269.9 um width, so the fallback of two rows of four is not used. The row takes the top
42 um, leaving about 130 um below it.

Pins
~~~~

========================= =================== ==== =======================================
interface                 edge                pins room
========================= =================== ==== =======================================
``ee_``                   west                657  172 um, about 0.26 um a pin on M4 and M6
``dc_``                   east, below the row 600  about 128 um, 0.21 um a pin on M4 and M6
clocks, resets, AXI, test south-west corner   148
========================= =================== ==== =======================================

The write path runs west to east along the south half, the read path east to west above it, the hash engine in the
centre between them, and the cache control under the middle of the macro row. Signals route on M1 to M7. M8 and M9
carry power only.

Clock trunk and tree
~~~~~~~~~~~~~~~~~~~~

The clock lands at the south-west corner, where the memory subsystem's clock spine arrives, which is the corner
farthest from the macros and the east datapath. A buffered trunk with a non-default rule on M6 and M7 carries it about
176 um to the die centre, where the group muxes sit and the tree starts. ICGs are leaf drivers of the tree, and the
SRAM clock pins hang on the register tree, not on a tree of their own.

Insertion at SS is at most 350 ps, split as follows:

================================= ======
part                              budget
================================= ======
trunk, corner to centre           65 ps
group mux (AO22)                  45 ps
tree below the mux, ICGs included 240 ps
total                             350 ps
================================= ======

Clock cells are LVT or SLVT, and clock wires are estimated on M5 and above. Skew is at most 80 ps at every corner.
With 5% early and late derates, the up to 240 ps below the mux that two registers do not share costs up to 24 ps of
that, which leaves about 56 ps for the tree's own balance.

A trial tree (run record Trial clock tree at placement) decided the arrangement: the groups stay by unit, spread over
the die as placed, because a split by region gained only 10 to 16 ps at SS, and the clock buffers are SLVT, which
take 75 ps off the insertion at SS against LVT. The trial used the stock tree builder on a stand-in placement without
repair, so its figures are estimates. It misses both budgets:

============================ ============= ====== ======
part (groups by unit, SLVT)  SS            FF     budget
============================ ============= ====== ======
trunk                        77 ps                65 ps
balancing ahead of the mux   53 to 105 ps         0
group mux                    50 to 66 ps          45 ps
tree below the mux           308 to 377 ps        240 ps
insertion                    558 ps        380 ps 350 ps
spread of late arrivals      264 ps        201 ps 80 ps
============================ ============= ====== ======

The stock builder balances the five trees by delay buffers ahead of the muxes, and builds a separate tree over the
clock gates with a register tree below each, so a gated flop sits two trees deep. The tree scripts must make the
gates leaf drivers in one balanced tree per group, move the balancing below the mux and drive the mux harder.

Power grid
~~~~~~~~~~

The grid runs from the M1 rails to M9. Bumps sit on a 50 um array over the block with 25 um pads, VDD and VSS in a
checkerboard, and each bump is fed over its whole pad footprint on the M9 straps, which the flow writes from the
floorplan into the sign-off configuration as the power sources. The array is aligned so that a bump row runs
through the tag macro stack and the stack lies midway between a VDD and a VSS bump, with the first bump at
(13.566, 18.120) um from the die origin. The chip must place the block at that phase of its bump array.

============== ======== ======================================================================
layer          width    pitch
============== ======== ======================================================================
M8, M9         2.0 um   6 um, the kit's widest strap at the spacing that width needs
M7             0.544 um 10.8 um
M6             0.288 um 5.4 um
M5             0.12 um  10.8 um, one more pair at the east edge of the core
M5 over data   0.12 um  2.7 um, joined to the macros' M4 pins and the core's M6
tag macro grid          M5 at 1.08 um, M6 at 1.5 um, M7 at 2.4 um, joined up to M8
============== ======== ======================================================================

The four tag macros draw 3.5 mW each in the functional workload in 351 um2, about 60 times the density of the cells
around them, so they carry a grid of their own. The core M5 straps run at twice the kit's pitch, since every M5
strap lands an M2 to M5 via stack on each rail it crosses and each stack takes M3 and M4 tracks. The bump phase was
chosen on run 16's routed database (run record Power grid, run 20), where this grid read a functional drop of 1.46%
on VDD and 1.60% on VSS aligned, against 2.07% and 1.18% with the array centred on the die. On the final database of
run 90 (commit 9972cf4) sign-off reads 1.62% on VDD and 1.60% on VSS in ``func``, and ``make ir-shift`` 0.42% and
0.37% in shift, at the workloads' own power (estimates).

Sizes and margins
-----------------

Cells and lanes
~~~~~~~~~~~~~~~

The first synthesis (run record First synthesis of the full design) was run with four lanes at the 943 ps clock and
the slow corner. The design is far above the plan's estimate:

==================== ============= ============================
figure               plan          first synthesis, four lanes
==================== ============= ============================
cells                55,500        138,780
flops                11,500        19,068
clock gates                        243, all the RTL's own
cell area            7,200 um2     17,654 um2
SLVT share of cells  at most 28%   13.9%
==================== ============= ============================

Of the cells, 12,663 are ``BUFx2`` from the mapper. The flops alone are 66% over the plan, so the size comes from
the registers and the logic around them, not from the mapping. Unit synthesis at that time, before the pipelining,
gave these shares:

========================== ============================================================
unit                       size
========================== ============================================================
``hash_engine``            10,688, 15,179 and 24,215 generic cells at 2, 4 and 8 lanes
``gf_mul32``               about 2,000 cells each, L + 1 of them
``line_compress``          about 24,500 mapped cells, 2,006 flops
``line_decompress``        about 10,400 generic cells, 1,606 flops
``meta_cache``             about 4,700 flops
========================== ============================================================

We keep four lanes. The requirements accept two or eight after trial synthesis, but the lane count does not set the
size, which comes from the 512-bit datapaths and line buffers:

- Two lanes would save about 4,500 of about 139,000 cells, which leaves the block far from the 50,000-cell
  estimate, and give one line every 8 cycles, against the specification's rate of one line every 4 cycles.
- Eight lanes add about 9,000 cells for a rate that the DC channels cannot use, and they no longer elaborate
  (Limitations).

Port budgets
~~~~~~~~~~~~

Every output is driven from a flop, and most inputs are registered at the pin (the exceptions are listed in the
integration notes, Port budgets). Budgets count from the mean clock arrival at the port registers, so the insertion
delay does not enter them.

========== ======== ======== =========== ================
interface  period   outside  uncertainty inside
========== ======== ======== =========== ================
``ee_``    943 ps   380 ps   28 ps       535 ps
``dc_``    943 ps   470 ps   28 ps       445 ps
``s_axi_`` 1,886 ps 1,040 ps 28 ps       818 ps
``test_``  5,000 ps 2,000 ps 150 ps      2,850 ps (shift)
========== ======== ======== =========== ================

The skew among the port registers of one interface comes out of the inside budget. At the DC side, the 445 ps must hold
a clock-to-Q, the output buffer and up to about 100 um of wire to the east edge.

Cache lookup
~~~~~~~~~~~~

=============================================== ======
step                                            delay
=============================================== ======
macro clock to output (218 ps, with 10% derate) 240 ps
wire to the compare                             40 ps
26-bit compare                                  120 ps
way and half select                             100 ps
setup                                           25 ps
uncertainty                                     28 ps
total                                           553 ps
=============================================== ======

That leaves about 390 ps of the 943 ps period. The derate applies because the macros have a typical-only view, so the
macro figures are estimates.

Datapath stages
~~~~~~~~~~~~~~~

The estimate of a 64-bit subtract with its range check in one compress stage (a Brent-Kung adder is about eleven
AO21 levels) did not hold. Unit synthesis at SS with repair left the two-stage compressor at -854 ps, so the
encoders now pick their base in one stage, subtract in the next and decide the range after a second register, which
gave +35 ps. A fourth stage then took the format select into a register, one copy per 64-bit slice of the packer,
because each pick bit of the range decision drove over 300 packer bits. The base pick tree and the Brent-Kung prefix
of the subtract were kept as nets through synthesis, since ABC had folded them into chains once it met its target
without wires. Keeping them took the compressor's worst slack in unit synthesis of the whole block from 213 to
333 ps. The prefix is still kept. The pick is now a one-hot mark of the first element that needs the base (a prefix
AND of the zero fits below it) and an OR tree over the marked elements, with the marks and every level kept, so each
element passes one select of base width instead of one per tree level. Encoders with 16 or 32 elements hold the
picked base once every eight elements, or every four under deltas of two bytes or more (base 4 with 2-byte deltas,
four copies), so each copy drives only its own part of the line. The decompressor went from -82 to +38 ps once its
first stage took the low byte of every 16-bit chunk. Each stage of the GF(2^32) multiply is about ten XOR levels,
and in the lanes the reduction shares its cycle with the accumulation.

ABC maps against 700 ps, not 943 ps. It sees no wires, and at the real period it turned log-depth adders into ripple
chains.

Power and IR drop
~~~~~~~~~~~~~~~~~

The plan put the power at about 45 to 60 mW at TT in the workload. The SRAMs count as 2.0 mW per 256x64 and 0.5 mW
per 64x28 in functional mode, 18 mW together, and 0.05 mW each in shift (estimates).

The static drop may reach 3% per rail at 1.25 times the power of each workload. Static drop is linear in current, so
the limit at the workload's own power, which is what sign-off measures, is ``3% / 1.25 = 2.4%``. The shift workload
(random load data at 200 MHz) is checked by our own script against the same limit.

The design review expected the drop near that limit (R10), so power and drop were estimated at placement (run record
Power and static drop at placement). The estimate uses the typical libraries at 0.7 V, vectorless activity (0.2
toggles a cycle on data pins in ``func``, 0.5 in ``shift``, clocks at the full rate with no credit for gating), the
trial tree and a stand-in placement. These figures are estimates:

======= ======== ============== ============== ======
mode    power    drop VDD, VSS  at 1.25 times  limit
======= ======== ============== ============== ======
func    151.8 mW 1.99%, 2.12%   2.49%, 2.65%   3%
shift   44.5 mW  0.65%, 0.76%   0.81%, 0.95%   3%
======= ======== ============== ============== ======

The functional power is 2.5 times the plan's because the netlist is 2.5 times the plan's size, and the clock network
alone draws 46 mW. The worst drop is local, in the lower rails under a cluster of clock root buffers on the west side,
about 6 to 10 mV above the mean at that distance from a pad. Spreading those buffers, or a denser lower grid there,
takes it down. More pads or wider M9 straps take off at most the 3 mV of the global part.

Other limits
~~~~~~~~~~~~

SLVT is at most 28% of cells. Setup is checked at SS (0.63 V, 100 C) with 5% OCV, hold at SS and FF, in every mode.
Setup uncertainty is 28 ps in ``func`` and 150 ps in ``shift`` and ``capture``, hold uncertainty 10 ps.

Limitations
-----------

- ``HASH_LANES`` = 8 does not elaborate at the top level. The format must be in the line buffer by 16/L + 1 cycles
  after the grant, and the compress lands it 5 cycles after the grant at the earliest. With eight lanes the format is
  due 3 cycles after the grant and the tag comes in the fourth, so ``ee_write_in`` stops the elaboration. Two and
  four lanes elaborate.
- The ordering models leave out the RTL's spare fill slot, the look-ahead's pass over entries of the spill line
  before them, its lookups between head installs and the cycle of a look-ahead lookup that hits. The pipeline
  model keeps two spill lines, so only the message model's third size reaches a look-ahead fill against a pending
  write-back (Model checking).
