Gordes-ITU integration notes
============================

Gordes-ITU is placed once for each DDR5 subchannel, 24 times on the processor, between the encryption engine (EE) on
its west edge and the DRAM controller (DC) on its east edge. It is one flat hard block in ASAP7 with twelve SRAM
macros, on a die of 273.132 x 181.980 um fixed at RTL freeze. The ports, channel rules and registers are specified in
the Gordes-ITU interface document, whose interface rules the EE, the DC and the AXI4-Lite master must keep. These
notes give what the chip needs around the block.

The block is not signed off. Run 40 is the first ``make signoff`` of the current RTL (be3ce3e) and flow with a
converged route: our own clock trunks and planned tree, scan reordering, global routing with setup repair, and a
detailed route with zero violations (run record Closure runs 40 to 42). The committed views come from run 40, and so
do the pin, clock, scan, drop and power figures below, each marked with its run. Run 16's figures (a ``make signoff``
of f6fd03a on the first frozen RTL, with the stock clock tree and the router stopped after its first iteration) are
kept beside them for comparison, or where run 40 has no such figure, and are marked as run 16's. Figures that rest on
the SRAMs' typical-only views are marked as estimates.

Outline and pins
----------------

The pin sides follow the data flow. The LEF of run 40, read back with the kit's technology LEF, gives:

=============================================== ============================= ===== ====
interface                                       edge                          layer pins
=============================================== ============================= ===== ====
``ee_``                                         west                          M4    260
``ee_``                                         west                          M6    397
``dc_``                                         east, below the macro row     M4    512
``dc_``                                         east, below the macro row     M6    88
clocks, resets, AXI4-Lite, test                 south, x from 0.8 to 44.9 um  M5    148
=============================================== ============================= ===== ====

Every signal pin has the same name, layer and shape as in run 16's LEF. The supply pins are the M9 straps, 45 shapes
of VDD and 45 of VSS in run 40 (33 and 34 in run 16, before the grid was rebuilt). Signals route on M1 to M7 inside
the block, and M8 and M9 carry power only. The LEF blocks every layer over the whole outline, so the chip routes no
signal across the block and reaches its grid only at the M9 supply pins.

Clocks
------

================== ======== =============================================== ==========================
clock              period   source                                          at the block's pins
================== ======== =============================================== ==========================
``clk``            943 ps   memory subsystem clock spine                    south-west corner
``cfg_clk``        1,886 ps ``clk`` divided at the source                   rises with every other
                                                                            ``clk`` edge
``scan_clk0`` to 3 5 ns     chip test controller, shift                     edges at 0, 1.25, 2.5 and
                                                                            3.75 ns
``scan_clk0`` to 3 10 ns    chip test controller, capture                   aligned
================== ======== =============================================== ==========================

Every path between ``clk`` and ``cfg_clk`` is timed as one ``clk`` period, and buffers at the root of the block's
``cfg_clk`` tree bring its mean register arrival to that of ``clk``. In run 40 the mean register arrival at SS is
342.2 ps for ``clk`` and 322.1 ps for ``cfg_clk`` (241.3 ps and 206.8 ps at FF). The chip must deliver both clocks to
the pins with the same arrival, since any difference comes straight out of those paths.

Insertion and balance with the DRAM controller
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock lands at the south-west corner, the corner farthest from the macros and the east datapath. The insertion
delay of ``clk`` is capped at 350 ps at SS with at most 80 ps of skew, so that the DC's channel registers can be
clocked at the same time as the block's port registers without a long delay in the DC's own tree. We balance to the
mean arrival at the block's port registers, not to the ``clk`` pin. Both port budgets are counted from that arrival
(Port budgets), so a difference d between the DC's register clock and the block's mean arrival moves d of margin from
one side of each channel to the other, in setup and in hold alike. The EE side is balanced the same way.

The chip timer gets the block's insertion from the Liberty view, as ``min clock tree path`` and ``max clock tree
path`` arcs on ``clk`` and ``cfg_clk``, and the reference register of each mode from the mode SDC. The block must be
timed with propagated clocks, because with an ideal clock OpenSTA takes the model's clock tree path off the arcs.

============================================= ============ ========= ============ =========
``clk`` at SS unless stated                   insertion    skew      FF insertion FF skew
============================================= ============ ========= ============ =========
run 16, stock tree, routed, with the SPEF     534.9 ps     141.4 ps  370.4 ps     123.5 ps
run 16, Liberty view, min and max arrival     290.7 to               195.2 to
                                              497.5 ps                348.5 ps
run 19, clock gates as leaf drivers, placed   366.9 ps     82.4 ps   250.9 ps     63.9 ps
run 29, own trunk and tree, placed            353.3 ps     79.8 ps
run 35, own trunk and tree, placed            366.5 ps     77.1 ps   268.8 ps     75.3 ps
run 38, run 35's tree at global route         400.7 ps     106.4 ps
run 40, own trunk and tree, routed, SPEF      402.3 ps     110.3 ps  291.7 ps     95.6 ps
run 40, Liberty view, min and max arrival     255.8 to               175.7 to
                                              375.9 ps                274.4 ps
budget                                        350 ps       80 ps     350 ps       80 ps
============================================= ============ ========= ============ =========

Runs 19 and 29 were built on the placement of run 14 and estimate the clock wires on M5, and neither was routed.
Run 29 is a trial of our own trunk and planned tree (run record Clock trunks and a planned tree). Run 35 built the
same tree on the closure run's own placement, and run 38 read it with the global routes' parasitics, with the clock
nets on M5 to M7 and the trunk's rule on the tree's upper levels. Run 40 built the same tree as run 35 and routed it
in detail. Its ``clk`` reaches the registers 291.9 to 402.3 ps after the port at SS (mean 342.2 ps), and the SRAM
clock pins 345.4 to 365.0 ps after it. The worst clock pin slew is 220.0 ps, at the input of ``group1_mux_tree_2``.
Both the insertion and the skew miss their budgets, so the DRAM controller's balancing should use the Liberty view's
arcs, not the budget.

The Liberty rows give the rising arcs. The falling ones reach 409.8 ps at SS and 298.8 ps at FF in run 40 (533.4 ps
and 375.2 ps in run 16).

The other clocks in the same report, with the scan clocks in shift:

============= ================== ================== ==================
clock         run 40, SS         run 40, FF         run 16, SS
              insertion, skew    insertion, skew    insertion, skew
============= ================== ================== ==================
``cfg_clk``   326.7 ps, 15.8 ps  209.3 ps, 9.4 ps   471.1 ps, 10.4 ps
``scan_clk0`` 402.9 ps, 90.5 ps  292.0 ps, 76.1 ps  630.1 ps, 175.0 ps
``scan_clk1`` 409.8 ps, 120.5 ps 300.5 ps, 111.0 ps 518.2 ps, 69.6 ps
``scan_clk2`` 354.7 ps, 50.1 ps  245.4 ps, 36.7 ps  565.3 ps, 74.7 ps
``scan_clk3`` 425.6 ps, 100.8 ps 313.2 ps, 86.4 ps  535.2 ps, 82.2 ps
budget        350 ps, 80 ps      350 ps, 80 ps      350 ps, 80 ps
============= ================== ================== ==================

Port budgets
------------

Every port is registered at the pin. A budget is the share of the period that lies outside the block, counted from
the mean clock arrival at the block's port registers, so the block's insertion delay is not part of it. The
constraints take as reference the register whose clock arrival is nearest that mean at every corner, and the
delivered mode SDCs name it.

========================== ======== ======== =========== ======== ===========================
interface                  period   outside  uncertainty inside   reference
========================== ======== ======== =========== ======== ===========================
``ee_``                    943 ps   380 ps   28 ps       535 ps   mean ``clk`` arrival
``dc_``                    943 ps   470 ps   28 ps       445 ps   mean ``clk`` arrival
``s_axi_``                 1,886 ps 1,040 ps 28 ps       818 ps   mean ``cfg_clk`` arrival
``test_si``, ``test_so``   5 ns     2.0 ns   150 ps      2.85 ns  mean arrival of the chain's
                                                                  group clock
========================== ======== ======== =========== ======== ===========================

The scan ports are shown in shift, and keep their 2.0 ns in capture at 10 ns. The minimum input and output delay is
0 on every port. In capture the functional ports keep the budgets above against the mean arrival of ``scan_clk0``,
because the neighbours capture on the same pulse. In shift the functional ports are bounded by one shift period,
since the tester observes only ``test_so``. ``rst_n`` and ``cfg_rst_n`` are asynchronous and reach only the first
stage of their synchronizers, bounded by one period of their clock (943 ps and 1,886 ps, 2.0 ns in capture).

Sign-off holds the port registers within 47 ps of their mean arrival at SS. In run 40 the farthest of the 1,344
``clk`` port registers lies 45.7 ps from the mean at SS (``arbiter.dc_rd_addr[9]``), and none is over. The mean
arrival from which the budgets count is 317.8 ps for ``clk`` and 301.4 ps for ``cfg_clk`` at SS in run 40 (224.7 ps
and 194.0 ps at FF). Run 16, with the stock tree, read 57 ps on 341 of its 1,347 port registers.

The drivers and loads assumed at the ports are given in the interface document (Drivers and loads).

Resets
------

``rst_n`` resets the core and ``cfg_rst_n`` the configuration registers. Both are asynchronous at the pins, and each
passes through a two-stage synchronizer in its own domain. The EE and DC channel ends must be reset by the same
``rst_n``, and the AXI4-Lite master by the same ``cfg_rst_n``.

================ ======================== ========================
reset            minimum low time         domain
================ ======================== ========================
``rst_n``        4 ``clk`` cycles, 3.8 ns core, EE and DC channels
``cfg_rst_n``    4 ``cfg_clk`` cycles,    registers, AXI4-Lite
                 7.5 ns
================ ======================== ========================

The first edge after the fall may lose the sample, and three clean samples then give every synchronous reset in the
chain a cycle to act, with the ``cfg_clk`` side seeing the core reset in time to stall AXI writes.

The reset scheme was changed after RTL freeze (commit be3ce3e) to meet timing at the ports. The six EE and DC
handshake outputs are now flops that take the port reset on D, and the core reset feeds one registered copy per unit.
The ``clk`` edges below count from the first edge at which the synchronizer samples ``rst_n`` cleanly:

===== ================================================== ==================================================
edge  assertion                                          release
===== ================================================== ==================================================
1     first stage samples ``rst_n`` low                  first stage samples ``rst_n`` high
2     port reset asserted                                port reset ends
3     EE and DC ready and valid outputs 0, core reset    core reset ends, handshake outputs stay 0
      asserted
4     unit copies asserted                               unit copies end, last edge of reset in the core
5     core flops take their reset values
71                                                       first EE write beat or read request can be taken
72                                                       first DC response beat can be taken
===== ================================================== ==================================================

Edges 71 and 72 hold with KEY_VALID set and come from the bench's ``resets`` run on the RTL of be3ce3e. A beat may
still transfer at edge 3, and both ends then count it before the reset drops it. From edge 3 a valid of the block may
fall without a transfer, which a neighbour must take as part of its own reset. A neighbour whose ``rst_n``
synchronizer is deeper than two stages enters its reset later than that, and the interface does not yet bound how
much later (Gordes-ITU design review, R30). Run 16 and its views predate this change, and run 40 and the committed
views include it.

Scan
----

The block has full scan with clock gating throughout. ``test_mode`` = 1 selects the group's scan clock for every flop
and ``scan_clk0`` for the configuration domain, and ``test_se`` is the scan enable and the test enable of every clock
gate. The SRAM macros are disabled while ``test_se`` is 1 and are tested by BIST in functional mode.

There are 16 chains in four groups. Chain c runs from ``test_si[c]`` to ``test_so[c]`` on ``scan_clk<c/4>``, and no
chain crosses a group. Each group holds a quarter of the flops within 5%. The counts below are run 40's, from the
chain definition traced from its final netlist (``gordes_itu.chains`` among the views), with run 16's beside them.
The chain definition also gives each chain's order, length and inversion.

===== ===================================================================================== ====== ============ ======
group units                                                                                 flops  chain length run 16
===== ===================================================================================== ====== ============ ======
0     ``ee_write_in``, ``hash_engine``, ``dc_arbiter``, ``axil_regs``, reset synchronizers  5,461  1,366, 1,365 5,457
1     ``line_compress``, ``line_decompress``, ``hazard_table``                              5,661  1,416, 1,415 5,658
2     ``tag_verify``, ``read_tracker``, ``ee_read_in``                                      5,935  1,484, 1,483 5,932
3     ``meta_cache``, ``core_config``                                                       5,779  1,445, 1,444 5,777
total                                                                                       22,836              22,824
===== ===================================================================================== ====== ============ ======

In run 40 the groups lie from 4.34% under to 3.96% over a quarter (5,709). The total is 12 flops over run 16's, and
the reset change is the only change to the RTL between the two runs. A load takes 1,484 shifts, about 7.4 us at
200 MHz. The scan shift simulation of run 40 shifted a pseudo-random sequence through all 16 chains of the final
netlist, with the four groups staggered, and the 64 bits that left each chain after it was filled all matched. It
runs without the cells' delays, so shift timing rests on sign-off (Known limitations). The simulation of run 16 also
passed.

The shift clocks are staggered by 1.25 ns so that the 24 instances do not all shift on one edge, which would exceed
the tester supply and the package droop budget. The chip must keep that stagger and never shift the four groups on
one edge. Capture edges are aligned at 100 MHz. In run 40 the four scan clocks reach the registers 289.3 to 425.6 ps
after their pins at SS in shift, and their latest arrivals (354.7 to 425.6 ps) differ by up to 70.9 ps. In capture
they reach the registers 270.5 to 393.0 ps after their pins at SS. In run 16 the latest arrivals in shift were 518 to
630 ps, up to 112 ps apart.

In shift and capture the six EE and DC handshake outputs carry scan state, so the neighbours must ignore them in test
mode, or the chip holds the channel ends in reset. The tester must hold ``rst_n`` and ``cfg_rst_n`` high while it
shifts, as the shift constraints assume.

Power and IR drop
-----------------

The specification limits the static drop to 3% per rail at 1.25 times the power of each of two workloads, the
sustained incompressible read/write mix and shift with random load data. Static drop is linear in current, so the
limit is 2.4% at the workload's own power, which is what sign-off measures. In a hierarchy the limit is shared between
the levels, but Gordes-ITU is one flat level, so it holds the whole 3% from its bumps to its cells. The chip's drop
ahead of the bumps is not part of it.

The SRAMs count as 2.0 mW per 256x64 macro and 0.5 mW per 64x28 macro in functional mode and 0.05 mW each in shift,
as the specification gives them. Sign-off adds these figures to each macro's own Liberty power (about 3.0 mW each at
the typical corner in run 16). In run 40 its power gives the twelve macros 54.1 mW together, 18.0 mW of it the
specification's figures. Our own estimate sets each macro to the figure alone. Every power and drop figure below
therefore rests on the SRAMs' typical-only views and is an estimate.

============================= ====================================== ============== ========= =============
workload                      how it was measured                    cells, SRAMs   total     at 1.25 times
============================= ====================================== ============== ========= =============
functional mix, run 16        sign-off power on the final netlist    28.3, 54.1 mW  82.4 mW   103.0 mW
                              with the SPEF, the bench's
                              ``workload`` activity, typical corner
functional mix, run 40        sign-off power, as run 16              30.3, 54.1 mW  84.3 mW   105.4 mW
shift, run 16                 ``make ir-shift``, typical libraries,  40.1, 0.6 mW   40.7 mW   50.9 mW
                              0.5 toggles a cycle at 200 MHz
functional, run 19 tree       vectorless, 0.2 toggles a cycle, no    105, 18 mW     123 mW    154 mW
                              credit for clock gating
functional, run 40, routed    ``make ir-func``, vectorless as run 19 106.3, 18.0 mW 124.3 mW  155.4 mW
shift, run 40, routed         ``make ir-shift``, as run 16           35.3, 0.6 mW   35.9 mW   44.8 mW
============================= ====================================== ============== ========= =============

The vectorless figure takes every data pin at 0.2 toggles a cycle and every clock at the full rate, and we use it
only to load the grid with more cell current than run 16 had, not as the block's power. The workload's power on the
final tree is sign-off's 84.3 mW of run 40, 1.9 mW over run 16's.

Drop by rail (VDD, VSS) at the workload's power:

====== ================ ================ ==================== ================ ==================== ==============
mode   run 16, routed   run 20, new grid run 20 at 1.25 times run 40, routed   run 40 at 1.25 times limit at 1.25
====== ================ ================ ==================== ================ ==================== ==============
func   4.10%, 2.57%     1.46%, 1.60%     1.83%, 2.00%         1.43%, 1.34%     1.79%, 1.68%         3%
shift  0.38%, 0.48%     0.52%, 0.58%     0.65%, 0.72%         0.39%, 0.39%     0.49%, 0.49%         3%
====== ================ ================ ==================== ================ ==================== ==============

Run 16 failed in ``func`` at the four tag macros stacked in the middle of the north row, which draw 3.5 mW each,
14 mW in 351 um2. Run 20 rebuilt the grid on run 16's routed database, with a grid of its own over the tag macros,
M8 and M9 straps at a 6 um pitch and the bump array phased to the stack, and recomputed the drop with run 16's
power. Run 40 placed and routed that grid with the new design. ``make ir-func`` and ``make ir-shift`` on its final
database read the drops above, and ``make pictures`` draws the maps (``runs/ir_func.png``, ``runs/ir_shift.png``).
With the vectorless cell current and the SRAMs at their figures alone, the worst ``func`` points lie at clock tree
cells, on VDD at (18.5, 87.2) um near the west edge and on VSS at (136.6, 63.2) um, not at the tag macros.

Sign-off's own drop on run 40, at the workload's 84.3 mW with the macros counted as above, reads 1.46% on VDD and
1.60% on VSS against 2.4% (1.83% and 2.00% at 1.25 times). Its worst points lie at the tag macros
(``cache.gen_tag[1]`` on VDD, ``cache.gen_tag[0]`` on VSS).

Bump phase
~~~~~~~~~~

Power comes from bumps on a 50 um array over the block with 25 um pads, VDD and VSS in a checkerboard. The drop
figures of run 20 need the array at one phase. The first bump, a VDD bump, is centred at (13.566, 18.120) um from the
die origin, and the block is fed by 6 x 4 bumps, VDD where the row and column numbers add to an even number. A bump
row then runs through the tag macro stack at (138.566, 168.120) um, midway between a VSS bump at
(113.566, 168.120) um and a VDD bump at (163.566, 168.120) um. Each bump feeds every M9 strap of its net under its
pad.

The chip must place the block at that phase of the package's array. Before the alignment, with the array centred on
the die, the new grid read 2.07% and 1.18%, and with the checkerboard swapped it reads 1.46% and 1.67% (run 20). No
other phase has been run.

Abstracts and hand-off views
----------------------------

``make views`` writes every view from the final routed database with committed scripts, and ``make signoff`` runs it
before the sign-off command. The LEF and the two Liberty views are also committed in ``views/``, and sign-off
compares them with the rebuilt ones. The committed views come from run 40's final database (commit 48847b3) and are
identical to the files in run 40's build. Run 40's sign-off run still compared run 16's views, which that commit
then replaced.

======================== ================================= ====================================================
view                     file                              how it is made
======================== ================================= ====================================================
routed database, GDS     ``gordes_itu.odb``, ``.gds``      the flow's final database and GDS
netlist                  ``gordes_itu.v``                  ``write_verilog`` without tap, decap and fill cells
netlist with supplies    ``gordes_itu.pg.v``               ``write_verilog -include_pwr_gnd``, every cell
LEF abstract             ``gordes_itu.lef``                ``write_abstract_lef -bloat_occupied_layers``
Liberty, func at SS, FF  ``gordes_itu_func_SS.lib``,       ``write_timing_model`` with the SPEF, one corner in
                         ``gordes_itu_func_FF.lib``        each session
SPEF                     ``gordes_itu_SS.spef``, ``_FF``   the final extraction
SDC per mode             ``gordes_itu_func.sdc``,          ``write_sdc`` after each mode's constraints are read
                         ``_shift.sdc``, ``_capture.sdc``  on the database with the SPEF
scan chains              ``gordes_itu.chains``             traced from the final netlist, with the order, group
                                                           and clock of each chain and each group's flop count
======================== ================================= ====================================================

Each Liberty view is written in a session that loads only its own corner's libraries, because with both corners
loaded the fast view took the slow clock-to-output. The session reads the functional constraints without the driving
cell of the clock ports, since the model counts that cell into every arc and the chip's own clock driver would count
it again. Written once with the ``BUFx8`` driver in a scratch run, run 16's SS view moved by 11.9 ps in every arc
that we read. It has not been repeated on run 40's database. Clocks are propagated, and the arcs include the block's
5% derates.

``make views`` reads each Liberty view back with the LEF into a small top and times one input and one output against
a propagated 943 ps clock. In run 40 both corners ended in ``VIEWS PASS``, each view with 1,407 pins, 739 setup,
737 hold and 652 clock-to-output arcs, as in run 16. The arcs read back:

================================================ ============ ============ ============ ============
figure                                           run 40, SS   run 40, FF   run 16, SS   run 16, FF
================================================ ============ ============ ============ ============
``dc_rd_ready`` setup to ``clk``                 67.9 ps      8.2 ps       111.9 ps     -16.5 ps
``dc_rd_ready`` hold to ``clk``                  217.6 ps     184.1 ps     302.3 ps     239.0 ps
``clk`` to ``ee_rsp_valid``, max                 455.6 ps     285.7 ps     1,179.8 ps   860.4 ps
``clk`` to ``ee_rsp_valid``, min                 454.3 ps     285.3 ps     1,146.0 ps   812.0 ps
================================================ ============ ============ ============ ============

These arcs count from the ``clk`` pin, so they hold the block's insertion. The long hold times come from the port
registers seeing the clock late (317.8 ps after the pin on average at SS in run 40, Port budgets), which the chip
tree balances as above. In run 40 ``ee_rsp_valid`` comes straight from a flop, and its maximum is a rising edge and
its minimum a falling one. Run 16's arcs come from the RTL before the reset change, in which that output was still
an AND of its flop and the port reset, with the maximum on a falling edge.

Software sequences
------------------

Bring-up
~~~~~~~~

1. Write DATA_BASE and DATA_LIMIT, the protected range in lines, on multiples of 16 lines.
2. Write SPILL_BASE, on a multiple of 16 lines, for a spill region of ``(DATA_LIMIT - DATA_BASE) / 16`` lines that
   lies outside the protected range.
3. Write KEY. This sets KEY_VALID and starts a key load, which also copies the range registers into the core.
4. Poll STATUS until READY is 1.

The range registers take effect only at a key load, so a change of range is followed by a KEY write, which may
repeat the same key. A configuration reset clears them, and they must be written again before the next KEY write.

Key change
~~~~~~~~~~

1. Write FLUSH to CONTROL and poll STATUS until FLUSH_BUSY is 0, so that the spilled tags written under the old key
   are in DRAM.
2. Write KEY and poll STATUS until KEY_BUSY is 0 and READY is 1.

The block holds off new lines during the load and finishes the lines in flight with the old key. Lines written under
the old key no longer verify under the new one, so software rewrites the data it keeps.

Planned core reset
~~~~~~~~~~~~~~~~~~

A core reset empties the metadata cache, so the spilled tags of dirty lines are lost unless they were flushed:

1. Stop the EE's writes to the protected range.
2. Write FLUSH and poll STATUS until FLUSH_BUSY is 0.
3. Assert ``rst_n`` to the block, the EE and the DC for at least 4 ``clk`` cycles.

The reset also loses the reads in flight, every write whose last beat the DC had not accepted, the counters and the
BIST result. It keeps the key, KEY_VALID and the range registers, and the block reloads the key powers and clears its
tag macros by itself before the channels open.

BIST
~~~~

1. Write BIST_START to CONTROL. Traffic may continue, since the block holds off new lines itself.
2. The block drains, flushes, runs March C- on all twelve macros and clears the tag macros, in about 2,600 cycles
   after the flush.
3. Poll STATUS until BIST_BUSY is 0, then read BIST_RESULT (1 pass, 2 fail) and BIST_FAIL (one bit a macro).

A core reset during BIST ends it, and BIST_RESULT then reads 0. The bench's ``bist`` run passed on run 40's final
netlist (``scripts/bist_netlist.sh``).

Known limitations
-----------------

The block is not signed off. Run 40's sign-off run ended in ``SIGNOFF FAIL`` with mutants, drc, slack and
electrical open, and our clock tree check failed on the same database. Each miss stands in the pending list of
sign-off with its run 40 figure, and run 16's is given beside it:

=================== ================================================================ ==============================
item                run 40                                                           run 16
=================== ================================================================ ==============================
timing              func setup -64.9 ps at SS (313 of 48,735 endpoints, TNS -5.9 ns, func setup -399 ps at SS,
                    in the base-delta encoders). Hold -35.0 ps at SS and -54.8 ps at worst hold -95 ps (in shift)
                    FF (841 endpoints in func, 51 in shift, 443 in capture). Shift
                    setup passes.
clock tree          ``clk`` 402.3 ps of insertion and 110.3 ps of skew at SS with    ``clk`` 534.9 ps and 141.4 ps,
                    the SPEF (291.7 ps and 95.6 ps at FF), against 350 ps and 80 ps. scan clocks up to 630.1 ps and
                    Scan clocks up to 425.6 ps and 120.5 ps in shift at SS. Worst    175.0 ps
                    clock pin slew 220.0 ps.
electrical          813 pins over the 0.32 ns slew limit at SS, worst 0.56 ns        6,530 pins, worst 0.75 ns, one
                    (0.44 ns at the output ``dc_wr_valid``), and two drivers at      output at 27.4 fF
                    24.8 fF against 23.04 fF
DRC                 one rule beyond a stock block's, V7.AUX.1 (V7 not enclosed by M7 17 rules on the sampled
                    and M8), 14 markers over the tag macro stack's own grid          windows
mutants             25 of 30 caught (83.3%) against a bar of 85%, one more proved    24 of 30
                    equivalent
=================== ================================================================ ==============================

Hold is repaired after the clock tree against placement estimates of the clock, and the routed clock spreads further.
Global route repairs setup only and the ECO stage is off, because each later hold repair failed on run time (runs
35, 41 and 42, run record Closure runs 40 to 42). Nothing repairs slew or capacitance after the detailed route while
the ECO stage is off.

These misses of run 16 are closed in run 40:

=================== ================================================================ ==============================
item                run 40                                                           run 16
=================== ================================================================ ==============================
routing             0 violations at the end of the detailed route, 0 shorts and 0    72,704 violations after the
                    opens in sign-off                                                router's first iteration
LVS                 0 shorts, 0 of 147,025 nets open (the GDS traced to the cells'   3,983 shorts, VDD to VSS among
                    pins)                                                            them
static drop, func   1.46% on VDD, 1.60% on VSS at the workload's power, against 2.4% 4.10%, 2.57%
port register skew  45.7 ps at SS against 47 ps, none of 1,344 over                  57 ps on 341 of 1,347
clock pin slew      44.2 ps at TT against 60 ps, none of 22,836 pins over            126 ps on 24 pins
capture budgets     sdc passes 34 of 34 items                                        no budget on capture's
                                                                                     functional ports
=================== ================================================================ ==============================

Run 40's sign-off run failed routing, ir, lvs and clocks only on their pending rows, which had nothing left under
them, and rebuilt only on run 16's views, which its clone still held. The rows are removed and run 40's views are
committed since.

The views have these limits, first found on run 16's views (run record Hand-off views from run 16). An item that
names run 40 was seen again in run 40's files:

- They come from run 40, with the timing, clock and electrical misses above.
- The Liberty views model func only (run 40 writes func at SS and FF). Shift and capture at the chip level need the
  netlist with the mode SDCs.
- ``write_timing_model`` gives VDD and VSS as plain inputs with a capacitance of 0, and its setup and hold values are
  scalars, not tables on the input slew (run 40's SS view).
- The arcs already hold the block's 5% derates, and 10% on the SRAMs (run 40's model constraints), so a chip-level
  derate on the block's cell applies them twice.
- With an ideal clock the model's clock tree path is taken off the arcs, so the block must be timed with propagated
  clocks (run 16).
- The kit's extraction rules hold one process corner, so both SPEF files are the same extraction (in run 40 both
  names link to one file).
- The LEF blocks M1 to M9 over the whole outline, the supply layers as well as the signal layers (run 40's read-back).
- The LEF has not been placed or routed in a chip flow, the netlist with supplies has not been through LVS (the kit
  has no LVS deck, and sign-off's lvs traces the GDS to the cells' pins), and the mode SDCs and SPEF were not read
  back on their own.

Other limits:

- The interface does not yet bound how many edges a neighbour may take to enter its own reset (R30).
- The bump phase was judged on run 16's and run 40's databases only.
- The SRAM macros have typical-only views. Paths through them are timed with a 10% derate, so their slack is an
  estimate, and so is every power and drop figure.
- Sign-off's functional power adds the specification's SRAM figures to the SRAMs' Liberty power, although the
  specification gives those figures as the SRAMs' whole power, so it counts the macros twice (54.1 mW for the
  twelve in run 40).
- The release run (run 43, a clean checkout of 5de6b5b) reproduced run 40's database and views exactly and is not
  signed off: setup, hold, slew, one DRC rule and the mutation score fail, as listed above.
- ``HASH_LANES`` = 8 does not elaborate at the top level (the specification, Limitations).
- Two items of the block's own flow do not change the views. CI takes 32 min 20 s against the 20 minutes aimed at
  (the landing at 6d1788b), and ``-max_iterations`` bounded neither OpenROAD's hold repair at global route nor either
  repair in the ECO stage (runs 41 and 42).
