Gordes-ITU design review
========================

The plan was read against the requirements by reviewers who had no part in it, each working concrete cases by hand:
ordinary operation, limits, errors and mode changes, and the budgets. R1 to R14 are their findings. R15 to R20 come from
a second reading of the corrected plan. R21 was found later by the pipeline model, R22 by the testbench, and R23 in
reading the RTL's later timing changes. R24 to R30 come from an independent reading of the reset change made after RTL
freeze (handshake ports driven from flops, the core reset copied per unit), which worked each reset case through the RTL
edge by edge and found no fault in the RTL. R31 to R33 are counterexamples that the ordering models give with one rule
turned off, and they concern the install queue's look-ahead fills, the ways that its entries hold and the turns on
``dc_wr``. In them W(x) and R(x) are a raw write and a read of line x, lines 0 and 1 share a word of spill line S0, and
lines 2 and 3 lie in spill lines S1 and S2 of the same cache set. The plan and the specification have been corrected for
every row up to R23, and the specification states the rules of R31 to R33 (Model checking). R34 and R35 come from
bench runs with long DC latencies after the layout of run 85, and the specification and the interface state their
fixes.

R11 and R12 are still open. The project's own tree scripts replaced the stock builder, but on run 90's routed
database the tree still misses both budgets at SS (414.8 ps of insertion, 128.7 ps of skew). R23 has been fixed in the RTL. R24, R25 and R29 are
covered by the ``resets`` run, and the interface now states the bound of R30.

Bench runs are named by their ``+test`` name. Flow runs are recorded under ``runs/``, with their row in the run table
and a short record of each.

+-----+---------------------------------+----------+---------------------------------+---------------------------------+
| id  | failing case                    | severity | fix                             | covered by                      |
+=====+=================================+==========+=================================+=================================+
| R1  | A read captures its spilled     | high     | A read holds a hazard entry     | ``hazards`` (``dc_rd_ready``    |
|     | tag, then its DC request waits. |          | until the DC accepts its data   | low across R(A), then W(A));    |
|     | A later write to the line       |          | request, and a write to that    | ``model/messages.m`` and        |
|     | passes the table, which held    |          | line waits.                     | ``model/pipeline.m`` with       |
|     | writes only, and reaches the DC |          |                                 | channel stalls                  |
|     | first. The read gets the new    |          |                                 |                                 |
|     | data and fails against the old  |          |                                 |                                 |
|     | tag.                            |          |                                 |                                 |
+-----+---------------------------------+----------+---------------------------------+---------------------------------+
| R2  | Lines 2k and 2k+1 share a       | high     | Installs are applied in queue   | ``hazards`` (sequential raw     |
|     | 64-bit spill word and the macro |          | order right after the fill, and | writes missing one spill line,  |
|     | has no write mask. Two installs |          | one word is never in two        | pairs 2k and 2k+1);             |
|     | waiting on one fill overlap,    |          | read-modify-writes.             | ``model/messages.m``            |
|     | and the second writes back the  |          |                                 |                                 |
|     | old tag of the first.           |          |                                 |                                 |
+-----+---------------------------------+----------+---------------------------------+---------------------------------+
| R3  | The kit's 256x64 model ORs each | high     | Our own models of both macros   | ``bist`` on RTL (on the final   |
|     | write into the word and gives X |          | with plain overwrite. The       | netlist not yet run); ``cache`` |
|     | while disabled, so March C-     |          | design reads ``rd_out`` only in | (fill over a dirty line)        |
|     | fails and a fill over an older  |          | the cycle after a read.         |                                 |
|     | line stores old OR new.         |          |                                 |                                 |
+-----+---------------------------------+----------+---------------------------------+---------------------------------+
| R4  | With the spill line at          | medium   | Protected-range registers,      | ``registers`` (reads and writes |
|     | ``SPILL_BASE + A[35:4]``, an EE |          | spill region outside the range, | in the spill region and beyond  |
|     | write into the spill region     |          | accesses outside refused and    | the limit)                      |
|     | replaces tags, and a later      |          | counted.                        |                                 |
|     | write-back overwrites EE data.  |          |                                 |                                 |
+-----+---------------------------------+----------+---------------------------------+---------------------------------+
| R5  | The rate rested on a DC latency | medium   | Rate claimed at 40 cycles and   | ``workload``                    |
|     | that was never stated. With 16  |          | used by the bench's DC model.   | (``cycles_per_line`` 4.000 at   |
|     | tracker entries and hazard      |          | Tracker of 32. A raw write      | 40 cycles); ``rate_sweep``      |
|     | entries held across fills,      |          | frees its entry once its tag is | (4.000 at 60 to 120 cycles,     |
|     | round trips above 50 to 110     |          | in the install queue.           | with R35)                       |
|     | cycles cap the rate.            |          |                                 |                                 |
+-----+---------------------------------+----------+---------------------------------+---------------------------------+
| R6  | A core reset clears the key     | high     | Powers recomputed from the held | ``resets`` (tags written after  |
|     | powers, and nothing recomputes  |          | key at the end of every core    | each reset verify; a write      |
|     | them. Every hash is then zero   |          | reset. KEY_VALID cleared by     | before any key is not accepted) |
|     | and every tag equals the pad.   |          | ``cfg_rst_n``. Channels closed  |                                 |
|     | Power-on is the same.           |          | until both are ready.           |                                 |
+-----+---------------------------------+----------+---------------------------------+---------------------------------+
| R7  | A core reset alone drops        | high     | Interface rule that the EE and  | ``resets`` (core reset in each  |
|     | ``dc_wr_valid`` mid-burst, lets |          | DC channel ends are reset by    | cycle of a burst on each        |
|     | stale DC responses match new    |          | the same ``rst_n``.             | channel)                        |
|     | reads, and pairs a lone EE beat |          |                                 |                                 |
|     | 1 with the next write.          |          |                                 |                                 |
+-----+---------------------------------+----------+---------------------------------+---------------------------------+
| R8  | BIST started under traffic:     | medium   | BIST starts only after the      | ``bist`` (started under         |
|     | fills land in macros under      |          | block drains and flushes. Every | traffic; reset during BIST)     |
|     | test, dirty lines and pending   |          | exit ends with the tag clear.   |                                 |
|     | installs are lost at the tag    |          | STATUS gives the outcome.       |                                 |
|     | clear, and a reset during BIST  |          |                                 |                                 |
|     | leaves it undefined.            |          |                                 |                                 |
+-----+---------------------------------+----------+---------------------------------+---------------------------------+
| R9  | A one-cycle ``clk`` event is    | medium   | Counters and sticky status in   | ``registers`` (back-to-back     |
|     | missed half the time by a       |          | ``clk``, read over the timed    | integrity failures against      |
|     | counter on ``cfg_clk``, and a   |          | synchronous path. Commands      | INTEGRITY_ERRORS; commands in   |
|     | ``cfg_clk`` strobe is seen      |          | cross as pulses with an edge    | both ``clk`` phases)            |
|     | twice in ``clk``.               |          | detector.                       |                                 |
+-----+---------------------------------+----------+---------------------------------+---------------------------------+
| R10 | About 60 mW at 1.25 times on    | high     | Power and drop estimated at     | run record Power and static     |
|     | 25,000 um2 gives 18 mA a bump.  |          | floorplan. Each bump fed over   | drop at placement (2.12% on     |
|     | Scaled from measured ASAP7      |          | its pad footprint, widest M8    | VSS, 2.65% at 1.25 times,       |
|     | grids, the drop is 8% with      |          | and M9 straps, tight clock      | estimate); run 90 on the routed |
|     | point feeds and 4% over pads,   |          | gating and SRAM enables.        | database: sign-off 1.62% VDD    |
|     | against 3%.                     |          |                                 | and 1.60% VSS at the workload's |
|     |                                 |          |                                 | power, make ir-func 2.03% and   |
|     |                                 |          |                                 | 1.93% and make ir-shift 0.53%   |
|     |                                 |          |                                 | and 0.46% at 1.25 times: met    |
+-----+---------------------------------+----------+---------------------------------+---------------------------------+
| R11 | A tuned tree of about 300 ps    | high     | Budget at SS of 65 ps trunk, 45 | run record Trial clock tree at  |
|     | plus trunk, mux and ICG gives   |          | ps mux, 240 ps below. LVT or    | placement (558 ps at SS with    |
|     | about 450 ps of insertion       |          | SLVT clock cells, ICGs as leaf  | the stock builder, estimate);   |
|     | against 350 ps.                 |          | drivers, clock wire on M5 and   | scripts/clock_tree_report.sh on |
|     |                                 |          | above.                          | run 90's routed database: 414.8 |
|     |                                 |          |                                 | ps at SS, open                  |
|     |                                 |          |                                 | (signoff/pending)               |
+-----+---------------------------------+----------+---------------------------------+---------------------------------+
| R12 | Four group trees balanced only  | medium   | Every gated net balanced below  | run record Trial clock tree at  |
|     | coarsely, many gated branches   |          | the trunk, SRAM clock pins on   | placement (264 ps at SS,        |
|     | and SRAMs on a tree of their    |          | the register tree, group        | estimate);                      |
|     | own spread the clock by 85 to   |          | arrangement chosen by a trial   | scripts/clock_tree_report.sh on |
|     | 165 ps against 80 ps.           |          | tree, OCV inside the skew       | run 90's routed database: 128.7 |
|     |                                 |          | budget.                         | ps at SS and 103.0 ps at FF,    |
|     |                                 |          |                                 | open (signoff/pending)          |
+-----+---------------------------------+----------+---------------------------------+---------------------------------+
| R13 | A synchronous reset on every    | medium   | Only control state is reset.    | run record First synthesis of   |
|     | flop costs a gate on D for      |          | Every unit is recounted at the  | the full design (138,780 cells, |
|     | each, about 9,900 cells and 30  |          | first synthesis.                | 19,068 flops); four-state run;  |
|     | to 45 ps on every D path.       |          |                                 | gate-level bench from random    |
|     |                                 |          |                                 | and all-ones starts (not yet    |
|     |                                 |          |                                 | written)                        |
+-----+---------------------------------+----------+---------------------------------+---------------------------------+
| R14 | With random addresses every raw | medium   | The workload's address pattern  | ``workload``; ``cache``         |
|     | line brings a fill or a         |          | is stated, the all-miss rate is | (``all_miss_cycles_per_line``   |
|     | write-back, and the DC channels |          | measured as its own figure, and | 12.573)                         |
|     | and macro ports saturate.       |          | fill words use probe-free       |                                 |
|     |                                 |          | cycles.                         |                                 |
+-----+---------------------------------+----------+---------------------------------+---------------------------------+
| R15 | Raw writes and reads that miss  | high     | Beat 0 is taken only with an    | ``model/messages.m`` (finite    |
|     | fill the install queue with     |          | install-queue entry reserved,   | install queue, shared hash      |
|     | entries waiting on fills that   |          | released if the line            | engine); ``hazards`` (scattered |
|     | are behind earlier data reads.  |          | compresses.                     | raw writes among reads that     |
|     | The next raw write cannot hand  |          |                                 | miss, and a full install queue  |
|     | over its tag and stalls the     |          |                                 | with ``dc_rd_ready`` pulsed)    |
|     | shared hash engine, read data   |          |                                 |                                 |
|     | cannot be hashed, and the fills |          |                                 |                                 |
|     | never arrive. The block hangs.  |          |                                 |                                 |
+-----+---------------------------------+----------+---------------------------------+---------------------------------+
| R16 | The plan gave two spill         | high     | One formula, ``SPILL_BASE +     | ``registers`` (non-zero         |
|     | formulas. With ``DATA_BASE =    |          | (A[35:4] - DATA_BASE[35:4])``,  | DATA_BASE, low bits read 0);    |
|     | 8``, lines 16 and 24 share a    |          | and range registers on          | ``cache``                       |
|     | cache line but map to two spill |          | multiples of 16 lines.          |                                 |
|     | lines, so a write-back puts     |          |                                 |                                 |
|     | both tags in one of them and a  |          |                                 |                                 |
|     | later read fills a stale tag.   |          |                                 |                                 |
+-----+---------------------------------+----------+---------------------------------+---------------------------------+
| R17 | Ready falls between the two     | high     | Only new lines are held off,    | ``resets`` (``cfg_rst_n`` in    |
|     | beats of a write (a             |          | beat 1 is always taken, and a   | each cycle of an EE write);     |
|     | configuration reset or a BIST   |          | key load or BIST waits for an   | ``stalls`` (KEY rewritten under |
|     | start), while the key reload    |          | empty hash pipeline and read    | traffic); ``bist`` (started     |
|     | waits for the hash pipeline,    |          | tracker.                        | under traffic)                  |
|     | which waits for beat 1. Only a  |          |                                 |                                 |
|     | core reset ends it. A key       |          |                                 |                                 |
|     | change also moved the powers    |          |                                 |                                 |
|     | under reads still at the DC.    |          |                                 |                                 |
+-----+---------------------------------+----------+---------------------------------+---------------------------------+
| R18 | An install waiting on a fill    | high     | FLUSH and BIST first drain the  | ``hazards`` (FLUSH right behind |
|     | holds no hazard entry. FLUSH    |          | hazard table, tracker, install  | a raw write whose tag waits for |
|     | walks past its set, the fill    |          | queue, fills and write-back     | its fill, then a core reset);   |
|     | returns and makes the set dirty |          | buffer, and finish when the DC  | ``bist`` (started with dirty    |
|     | behind the walk, and the core   |          | has accepted the last           | lines)                          |
|     | reset that follows loses the    |          | write-back.                     |                                 |
|     | tag. BIST has the same gap.     |          |                                 |                                 |
+-----+---------------------------------+----------+---------------------------------+---------------------------------+
| R19 | A read and a write to the same  | high     | The incoming addresses are      | ``hazards`` (same-cycle read    |
|     | line in one cycle both pass the |          | compared with each other as     | and write);                     |
|     | table. The read captures the    |          | well as the table. The read is  | ``model/pipeline.m``            |
|     | old tag, its DC request waits,  |          | ordered first and the write     |                                 |
|     | and the write reaches the DC    |          | held. Stated in the interface   |                                 |
|     | first.                          |          | document.                       |                                 |
+-----+---------------------------------+----------+---------------------------------+---------------------------------+
| R20 | Commands crossed as toggles. A  | medium   | Commands are pulses one         | ``resets`` (each reset alone    |
|     | reset of either domain alone    |          | ``cfg_clk`` cycle long,         | after one command)              |
|     | leaves the toggle and the       |          | detected on their rising edge   |                                 |
|     | detector's history apart, so a  |          | with a history bit that resets  |                                 |
|     | BIST, FLUSH or key load starts  |          | to 1. AXI writes stall while    |                                 |
|     | that software never issued.     |          | the core is in reset, and a     |                                 |
|     |                                 |          | write taken in its first        |                                 |
|     |                                 |          | ``cfg_clk`` cycle is held until |                                 |
|     |                                 |          | the reset ends.                 |                                 |
+-----+---------------------------------+----------+---------------------------------+---------------------------------+
| R21 | A read probes in exactly the    | high     | A probe that joins a fill as    | ``model/pipeline.m`` (its       |
|     | cycle in which the fill of its  |          | its response arrives takes the  | counterexample); the cache unit |
|     | spill line returns, or between  |          | tag from the arriving response. | bench (a second read of the     |
|     | the fill's two beats. The fill  |          | The RTL has it.                 | same spill word at each offset  |
|     | serves only the reads already   |          |                                 | around a returning fill, with   |
|     | waiting, the read joins the     |          |                                 | either beat and between beats   |
|     | slot after that, and its data   |          |                                 | two cycles apart)               |
|     | arrives with no tag, so it is   |          |                                 |                                 |
|     | never answered.                 |          |                                 |                                 |
+-----+---------------------------------+----------+---------------------------------+---------------------------------+
| R22 | The bench changed its inputs in | medium   | A bench fault, not a design     | ``registers`` (fails without    |
|     | the same time step as the clock |          | fault. The bench applies every  | the fix, passes with it); every |
|     | edge. The block's clocks pass   |          | input 0.1 ns after the edge     | bench run                       |
|     | through clock muxes and gates,  |          | that launched it, as a          |                                 |
|     | so the inputs raced them.       |          | registered neighbour would.     |                                 |
|     | AXI4-Lite reads driven on the   |          |                                 |                                 |
|     | ``clk`` edge between            |          |                                 |                                 |
|     | ``cfg_clk`` edges returned the  |          |                                 |                                 |
|     | previous read's data, and every |          |                                 |                                 |
|     | read after was one behind.      |          |                                 |                                 |
+-----+---------------------------------+----------+---------------------------------+---------------------------------+
| R23 | ``rst_n`` has two               | low      | Fixed in the RTL. ``rst_n`` has | ``resets`` (all six port        |
|     | synchronizers, one for the core |          | one synchronizer. Its output,   | outputs closed from the fourth  |
|     | and one that gates the DC port  |          | the port reset, closes all six  | edge of ``rst_n`` low until 64  |
|     | valids and ``dc_rsp_ready``.    |          | EE and DC port readies and      | edges after release, with       |
|     | When ``rst_n`` falls between    |          | valids and drives one flop, the | ``rst_n`` asserted in each of   |
|     | its arrivals at their first     |          | core reset, so the ports close  | four cycles of an EE write, a   |
|     | stages, the core reset can      |          | a cycle ahead of the core and   | DC write and a DC response).    |
|     | assert a cycle first.           |          | the two cannot split. A         | With the order swapped in a     |
|     | ``dc_rsp_ready`` then still     |          | response beat that              | copy of the RTL, the run fails  |
|     | shows 1 while the arbiter       |          | ``tag_verify`` counts as sent   | that check 37 times.            |
|     | behind it is in reset, so the   |          | in that cycle is dropped with   |                                 |
|     | DC can hand over a beat that    |          | every response in flight.       |                                 |
|     | nothing records.                |          |                                 |                                 |
+-----+---------------------------------+----------+---------------------------------+---------------------------------+
| R24 | The bench's neighbours drop     | medium   | In the ``resets`` run the EE    | ``resets``, which fails 33      |
|     | valid and ready at the first    |          | and DC models take ``rst_n``    | times on a copy of the RTL      |
|     | edge of ``rst_n`` low, so no    |          | through two flops of their own, | whose ``ee_rsp_valid`` flop     |
|     | beat is offered or taken at     |          | so beats move at edges 2 and 3. | ignores the port reset. The     |
|     | edges 2 and 3, and a copy of    |          | The monitor checks those beats  | bench before this change passed |
|     | the RTL whose ``ee_rsp_valid``  |          | as any other, and each model's  | that copy.                      |
|     | flop ignores the port reset     |          | count of beats taken must equal |                                 |
|     | passes the ``resets`` run.      |          | the count at the block's pins.  |                                 |
|     |                                 |          | ``rst_n`` also starts 0 to 3    |                                 |
|     |                                 |          | cycles after an EE response is  |                                 |
|     |                                 |          | first offered, with             |                                 |
|     |                                 |          | ``ee_rsp_ready`` held low and   |                                 |
|     |                                 |          | held high.                      |                                 |
+-----+---------------------------------+----------+---------------------------------+---------------------------------+
| R25 | Every flop starts at 0 in the   | medium   | The bench was at fault. Its pin | ``tb/run.sh`` repeats           |
|     | bench, although the resets are  |          | copy of ``cfg_rst_n`` kept its  | ``resets`` from random starts   |
|     | specified from any state. From  |          | random start value until 0.1 ns | (seeds 11 to 16).               |
|     | random start values (Verilator  |          | after the first ``clk`` edge.   |                                 |
|     | seed 12) the ``resets`` run     |          | Seed 12 started it at 1, so the |                                 |
|     | fails once at cycle 7 (``s_axi: |          | first ``cfg_clk`` edge sampled  |                                 |
|     | port not closed during          |          | it high, and a random 1 in      |                                 |
|     | configuration reset``), on the  |          | ``s_axi_rvalid`` was cleared    |                                 |
|     | frozen RTL as on the new.       |          | one edge after the check. The   |                                 |
|     |                                 |          | pins are now driven from time   |                                 |
|     |                                 |          | 0.                              |                                 |
+-----+---------------------------------+----------+---------------------------------+---------------------------------+
| R26 | The ``axil_regs`` copy of the   | low      | The specification states the    | ``registers`` and ``resets``    |
|     | core reset runs on ``clk``      |          | exception. The path is the      | (AXI writes around a core       |
|     | while its loads run on          |          | timed synchronous ``clk`` to    | reset).                         |
|     | ``cfg_clk``, and the            |          | ``cfg_clk`` path, as before,    |                                 |
|     | specification said each copy    |          | and releases with the copy of   |                                 |
|     | runs in its unit's domain.      |          | ``core_config``.                |                                 |
+-----+---------------------------------+----------+---------------------------------+---------------------------------+
| R27 | In capture a loaded state can   | low      | The interface states that the   | No simulation applies (a        |
|     | leave a handshake output at 1   |          | six outputs carry scan state in | scan-loaded state only).        |
|     | while its unit's copy of the    |          | shift and capture and must be   |                                 |
|     | core reset is asserted. Before  |          | ignored by the neighbours in    |                                 |
|     | the change ``ee_rsp_valid`` was |          | test mode.                      |                                 |
|     | gated by the ``tag_verify``     |          |                                 |                                 |
|     | reset in every state.           |          |                                 |                                 |
+-----+---------------------------------+----------+---------------------------------+---------------------------------+
| R28 | Two sentences counted the reset | low      | Both count from the first clean | ``resets`` (outputs closed from |
|     | edges differently from the      |          | sample, as the table does.      | the fourth low edge).           |
|     | sequence table: the             |          |                                 |                                 |
|     | specification's read as edge 4, |          |                                 |                                 |
|     | and the interface's left out    |          |                                 |                                 |
|     | the clean-sample condition.     |          |                                 |                                 |
+-----+---------------------------------+----------+---------------------------------+---------------------------------+
| R29 | The bench asserts and releases  | low      | The ``resets`` run overlaps the | ``resets`` (24 overlapped       |
|     | ``rst_n`` and ``cfg_rst_n`` on  |          | two resets in both orders,      | cases).                         |
|     | the same edge, never overlapped |          | asserted 0 to 5 cycles apart    |                                 |
|     | in either order.                |          | from the first beat of an EE    |                                 |
|     |                                 |          | write or a DC write, then       |                                 |
|     |                                 |          | checks that no line is taken    |                                 |
|     |                                 |          | before the KEY write and reads  |                                 |
|     |                                 |          | back old and new lines.         |                                 |
+-----+---------------------------------+----------+---------------------------------+---------------------------------+
| R30 | The interface sets no bound on  | low      | The interface requires each     | ``resets`` (the EE and DC       |
|     | when a neighbour must be in its |          | channel end to take ``rst_n``   | models take ``rst_n`` through   |
|     | own reset. The block's valids   |          | through at most two flops, so   | two flops and trade beats up to |
|     | can fall at edge 3 without a    |          | that it is in reset by edge 3.  | edge 3).                        |
|     | transfer, which a neighbour     |          |                                 |                                 |
|     | with a deeper synchronizer      |          |                                 |                                 |
|     | would read as a protocol        |          |                                 |                                 |
|     | violation.                      |          |                                 |                                 |
+-----+---------------------------------+----------+---------------------------------+---------------------------------+
| R31 | W(0) leaves spill line S0       | high     | A look-ahead fill waits for the | ``hazards`` (look-ahead step:   |
|     | dirty, and R(2)'s fill of S1    |          | write-back of its line like any | ``dc_wr_ready`` low from the    |
|     | evicts it into the write-back   |          | other fill. Found by the        | eviction, the fill of S0        |
|     | buffer. W(3) waits at the head  |          | message model with a third      | checked against the             |
|     | of the install queue on the     |          | spill line in the set           | write-back's last beat);        |
|     | fill of S2, and W(1) behind it  |          | (``three_spill``).              | ``model/messages.m``. The step  |
|     | fetches S0 ahead. If a          |          |                                 | fails on a copy of the RTL      |
|     | look-ahead fill does not wait   |          |                                 | whose look-ahead slots never    |
|     | for the write-back of its line, |          |                                 | wait.                           |
|     | it returns the old word, and    |          |                                 |                                 |
|     | W(0)'s tag is lost.             |          |                                 |                                 |
+-----+---------------------------------+----------+---------------------------------+---------------------------------+
| R32 | Every queued install keeps its  | high     | Only the head keeps its line,   | ``hazards`` (head pin step:     |
|     | spill line in its way. W(1)     |          | because it is applied right     | every way of a set holds a line |
|     | waits at the head on the fill   |          | after its own fill. Entries     | with an install queued behind a |
|     | of S0, R(2) has brought S1 into |          | behind it hold no way. Both     | head that misses the set);      |
|     | the way, and W(2) behind W(1)   |          | models give the hang without    | ``model/messages.m`` and        |
|     | holds S1. The fill of S0 cannot |          | the rule.                       | ``model/pipeline.m``. The step  |
|     | evict S1, and the queue never   |          |                                 | fails on a copy of the RTL in   |
|     | drains. With four ways the same |          |                                 | which every queued install      |
|     | happens once every way of the   |          |                                 | holds its line.                 |
|     | set is held.                    |          |                                 |                                 |
+-----+---------------------------------+----------+---------------------------------+---------------------------------+
| R33 | With data writes always first   | medium   | ``dc_arbiter`` passes the turn  | ``hazards`` (dc_wr turn step:   |
|     | on ``dc_wr``, a write-back      |          | to the write-backs after every  | the write-back is no later than |
|     | waits behind every data line,   |          | data write, so when both wait   | the second of two waiting data  |
|     | and so does a fill of its line. |          | they alternate line by line.    | lines); ``model/messages.m``    |
|     | W(0) waits on ``dc_wr`` while   |          | Both models give the wait       | and ``model/pipeline.m``. The   |
|     | its install makes S0 dirty,     |          | without the rule.               | step fails on a copy of the RTL |
|     | R(2)'s fill of S1 evicts S0,    |          |                                 | whose data writes keep the      |
|     | and the data line after W(0)    |          |                                 | turn.                           |
|     | goes out ahead of the           |          |                                 |                                 |
|     | write-back as well.             |          |                                 |                                 |
+-----+---------------------------------+----------+---------------------------------+---------------------------------+
| R34 | A stream of data reads fills    | high     | A fill that was refused in the  | ``fill_order`` and the end of   |
|     | the outstanding DC reads, and   |          | cycle before goes ahead of the  | ``hazards`` (reads at DC        |
|     | in every cycle in which the     |          | next data read. A read's own    | latency 100, and reads backed   |
|     | request queue frees a place a   |          | fill still enters before the    | up by a DC that is ready one    |
|     | data read is offered, which     |          | read, because the read is       | cycle in five, with writes to   |
|     | went first. The fill of a       |          | offered only once its probe is  | an uncached spill line). The    |
|     | queued install or of a          |          | acknowledged, after its fill.   | stalled step fails on the RTL   |
|     | look-ahead lookup then never    |          |                                 | in which data reads always go   |
|     | enters the queue, the install   |          |                                 | first.                          |
|     | queue fills and ee_wr_ready     |          |                                 |                                 |
|     | stays 0 while the reads go on.  |          |                                 |                                 |
+-----+---------------------------------+----------+---------------------------------+---------------------------------+
| R35 | With 16 outstanding DC reads    | medium   | The install queue has 32        | ``rate_sweep`` (the mix at DC   |
|     | and a 16-entry install queue    |          | entries and the queue of        | latencies of 60 to 120 cycles), |
|     | the mix misses one line every   |          | expected DC responses 32, so up | which fails with either queue   |
|     | four cycles from a DC latency   |          | to 32 DC reads are outstanding. | at 16.                          |
|     | of about 100 cycles: the        |          | This changes the DC interface,  |                                 |
|     | installs that arrive during a   |          | which must now accept 32        |                                 |
|     | fill, with the write buffers'   |          | outstanding reads.              |                                 |
|     | reservations, fill the queue    |          |                                 |                                 |
|     | and beat 0 waits, and from      |          |                                 |                                 |
|     | about 110 cycles the DC reads   |          |                                 |                                 |
|     | cannot carry the mix's reads    |          |                                 |                                 |
|     | and fills.                      |          |                                 |                                 |
+-----+---------------------------------+----------+---------------------------------+---------------------------------+

The review also noted, without a finding, that the 64-bit subtract with its range check has about 50 to 150 ps to
spare at SS, so the encoder may need a third stage. Unit synthesis decided it before placement. The two-stage
compressor was at -854 ps at SS with repair, and the encoders took three stages behind a held line (+35 ps), with
the write timeline unchanged. A fourth stage later registered the format select ahead of the packer, again without
changing the write timeline.
