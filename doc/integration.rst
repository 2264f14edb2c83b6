Gordes-ITU integration notes
============================

Gordes-ITU is placed once for each DDR5 subchannel, 24 times on the processor, between the encryption engine (EE) on
its west edge and the DRAM controller (DC) on its east edge. It is one flat hard block in ASAP7 with twelve SRAM
macros, on a die of 273.132 x 181.980 um fixed at RTL freeze. The ports, channel rules and registers are specified in
the Gordes-ITU interface document, whose interface rules the EE, the DC and the AXI4-Lite master must keep. These
notes give what the chip needs around the block.

The block is not signed off. The current release is commit 7c837b1, and its release run is run 76, ``make signoff``
with ``--release`` from a clean checkout. Run 76 repeated run 73 (``make signoff`` of b28c858 with ``--record``),
whose views and record 7c837b1 holds. Sign-off's ``rebuilt`` check passed on the committed views, and its ``record``
check on all 18 recorded figures. Run 76 ended in SIGNOFF FAIL on mutants and slack, and our clock tree check failed
(Known limitations). The run records "Runs 69 to 75" and "Runs 76 to 79" describe both runs.

The RTL changed after that release, at bb3f0c9 (the key load against a configuration reset, the install count and the
look-ahead fills). The first layout of it, run 84, was stopped in its ECO stage and has no sign-off, no views and no
figure of a final database (run record "Run 84"). Every layout figure below is therefore of the RTL before bb3f0c9,
while the functional statements are of bb3f0c9.

Run 73's flow keeps run 51's clock trunks and planned tree, with a buffer for each arm of the four core clock roots, its
repair margins, its grid via hook and its setup repair at global route, and it routes in detail to zero violations.
Since run 51 the flow ends each scan chain on a leaf that arrives just before the mean register arrival, puts each leaf
clock gate on the scan enable leaf of its own flops, and repairs slew and capacitance on the routed database in an ECO
stage, with routed long nets repaired one at a time. The figures below are run 76's wherever its outputs give them, and
each names its run. Run 51 (run record "Run 51 through sign-off, the slew ECO on its database, and the release run") and
run 40, the first run with a converged route (run record "Closure runs 40 to 42"), are given beside them for comparison.
A figure that run 76 did not measure names the run that did, and says so. Figures that rest on the SRAMs' typical-only
views are marked as estimates.

Outline and pins
----------------

The pin sides follow the data flow. The LEF of run 76, read back with the kit's technology LEF, gives:

=============================================== ============================= ===== ====
interface                                       edge                          layer pins
=============================================== ============================= ===== ====
``ee_``                                         west                          M4    260
``ee_``                                         west                          M6    397
``dc_``                                         east, below the macro row     M4    512
``dc_``                                         east, below the macro row     M6    88
clocks, resets, AXI4-Lite, test                 south, x from 0.8 to 44.9 um  M5    148
=============================================== ============================= ===== ====

Every pin of run 76's LEF has the same name, layer and shape as in run 51's, and every signal pin as in the LEFs of
runs 16 and 40. The supply pins are the M9 straps, 45 shapes of VDD and 45 of VSS in runs 40, 51 and 76 (33 and 34
in run 16, before the grid was rebuilt). Signals route on M1 to M7 inside the block, and M8 and M9 carry power only.
The LEF of run 76 blocks every layer from the south edge up to y = 181.805 um, so the chip routes no signal across the
block and reaches its grid only at the M9 supply pins. The strip of 0.175 um above it, along the north edge, is not
blocked (0.169 um in run 51's LEF, 0.256 um in run 40's), and the chip should cover it with a routing blockage of its
own.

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
``cfg_clk`` tree bring its mean register arrival to that of ``clk``. In run 76 the mean late register arrival at SS
is 333.5 ps for ``clk`` and 322.4 ps for ``cfg_clk`` (233.7 ps and 206.9 ps at FF), against 330.0 ps and 322.1 ps in
run 51 and 342.2 ps and 322.1 ps in run 40. The chip must deliver both clocks to the pins with the same arrival,
since any difference comes straight out of those paths.

Insertion and balance with the DRAM controller
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock lands at the south-west corner, the corner farthest from the macros and the east datapath. The insertion
delay of ``clk`` is capped at 350 ps at SS with at most 80 ps of skew, so that the DC's channel registers can be
clocked at the same time as the block's port registers without a long delay in the DC's own tree. We balance to the
mean arrival at the block's registers, not to the ``clk`` pin. Both port budgets are counted from that arrival (Port
budgets), so a difference d between the DC's register clock and the block's mean arrival moves d of margin from one
side of each channel to the other, in setup and in hold alike. The EE side is balanced the same way.

The chip timer gets the block's insertion from the Liberty view, as ``min clock tree path`` and ``max clock tree
path`` arcs on ``clk`` and ``cfg_clk``, and the reference register of each mode from the mode SDC. The block must be
timed with propagated clocks, because with an ideal clock OpenSTA takes the model's clock tree path off the arcs.

============================================= ============ ========= ============ =========
``clk`` at SS unless stated                   insertion    skew      FF insertion FF skew
============================================= ============ ========= ============ =========
run 16, stock tree, routed, with the SPEF     534.9 ps     141.4 ps  370.4 ps     123.5 ps
run 35, own trunk and tree, placed            366.5 ps     77.1 ps   268.8 ps     75.3 ps
run 40, own trunk and tree, routed, SPEF      402.3 ps     110.3 ps  291.7 ps     95.6 ps
run 40, Liberty view, min and max arrival     255.8 to               175.7 to
                                              375.9 ps                274.4 ps
run 53, run 51's tree at global route         397.8 ps     112.9 ps
run 51, with arm buffers, routed, SPEF        398.1 ps     114.2 ps  282.9 ps     90.4 ps
run 51, Liberty view, min and max arrival     249.3 to               171.3 to
                                              372.4 ps                266.2 ps
run 76, after the ECO stage, routed, SPEF     386.7 ps     103.7 ps  275.2 ps     78.3 ps
run 76, Liberty view, min and max arrival     249.0 to               175.6 to
                                              361.3 ps                258.7 ps
budget                                        350 ps       80 ps     350 ps       80 ps
============================================= ============ ========= ============ =========

Run 35 built our own trunk and planned tree on the closure run's placement, with the clock wires estimated on M5,
and met the skew budget there. The spread grows once the clock is routed. Run 40 routed the same tree, and run 51
added a ``BUFx16f`` beside each of the four core roots for each of its arms. Run 53 read run 51's tree after global
routing, without repair, and its spread is already that of the routed run. Run 76 keeps that tree plan, and its
insertion and skew at SS lie within 12 ps of run 51's. In run 76 ``clk`` reaches the registers 282.9 to 386.7 ps
after the port at SS (mean 333.5 ps), and the SRAM clock pins 327.8 to 357.1 ps after it. The worst clock pin slew is
159.5 ps at SS, at the input of ``group0_mux_tree_3`` (136.3 ps at ``group1_mux_tree_3`` in run 51, 220.0 ps at
``group1_mux_tree_2`` in run 40). At FF the skew is 78.3 ps, within its budget, but at SS both the insertion and the
skew miss their budgets, so the DRAM controller's balancing should use the Liberty view's arcs, not the budget.

The Liberty rows give the rising arcs. The falling ones reach 393.6 ps at SS and 278.7 ps at FF in run 76 (404.3 ps
and 286.5 ps in run 51, 409.8 ps and 298.8 ps in run 40).

The other clocks in the same report, with the scan clocks in shift:

============= ================== ================== ================== ================== ==================
clock         run 76, SS         run 76, FF         run 51, SS         run 51, FF         run 40, SS
              insertion, skew    insertion, skew    insertion, skew    insertion, skew    insertion, skew
============= ================== ================== ================== ================== ==================
``cfg_clk``   326.0 ps, 14.6 ps  209.7 ps, 9.5 ps   326.6 ps, 15.7 ps  210.3 ps, 10.4 ps  326.7 ps, 15.8 ps
``scan_clk0`` 403.3 ps, 106.6 ps 287.7 ps, 87.7 ps  390.9 ps, 99.7 ps  260.3 ps, 64.4 ps  402.9 ps, 90.5 ps
``scan_clk1`` 391.6 ps, 86.6 ps  278.5 ps, 75.5 ps  402.6 ps, 103.4 ps 286.6 ps, 89.0 ps  409.8 ps, 120.5 ps
``scan_clk2`` 378.9 ps, 80.1 ps  265.3 ps, 62.0 ps  371.0 ps, 71.1 ps  257.4 ps, 58.0 ps  354.7 ps, 50.1 ps
``scan_clk3`` 406.9 ps, 94.8 ps  290.9 ps, 76.0 ps  401.7 ps, 89.2 ps  286.0 ps, 71.2 ps  425.6 ps, 100.8 ps
budget        350 ps, 80 ps      350 ps, 80 ps      350 ps, 80 ps      350 ps, 80 ps      350 ps, 80 ps
============= ================== ================== ================== ================== ==================

Port budgets
------------

Every output is driven from a flop. Most inputs are registered at the pin, but a few pass through logic first. The EE
address inputs are compared with the range registers before their registers, and the DC's two ready inputs reach the
enables of clock gates (for ``dc_wr_ready``, those of the arbiter's write registers). A budget is the share of the
period that lies outside the block, counted from the mean clock arrival at the block's registers, so the block's
insertion delay is not part of it. The constraints take as reference the register whose clock arrival is nearest that
mean at every corner, and the delivered mode SDCs name it (``verify.buffer[1].high_held[191]`` for ``clk`` in run 76,
``decompress.in_line[172]`` in run 51).

========================== ======== ======== =========== ======== ===========================
interface                  period   outside  uncertainty inside   reference
========================== ======== ======== =========== ======== ===========================
``ee_``                    943 ps   380 ps   28 ps       535 ps   mean ``clk`` arrival
``dc_``                    943 ps   470 ps   28 ps       445 ps   mean ``clk`` arrival
``s_axi_``                 1,886 ps 1,040 ps 28 ps       818 ps   mean ``cfg_clk`` arrival
``test_si``, ``test_so``   5 ns     2.0 ns   150 ps      2.85 ns  mean arrival of the chain's
                                                                  group clock
========================== ======== ======== =========== ======== ===========================

The scan ports are shown in shift, and keep their 2.0 ns in capture at 10 ns. ``test_se`` is held at its
mode's value in func and shift, and in capture it is timed with 2.0 ns against ``scan_clk0``, which bounds its fall
from shift to capture at every SE pin and clock gate test enable. On run 84's detailed route
before its ECO (own extraction, not sign-off) its worst setup slack is 7.0 ns and its worst hold slack 102.9 ps at the
fast corner. The minimum input and output delay is
0 on every port. In capture the functional ports keep the budgets above against the mean arrival of ``scan_clk0``,
because the neighbours capture on the same pulse. In shift the functional ports are bounded by one shift period,
since the tester observes only ``test_so``. ``rst_n`` and ``cfg_rst_n`` are asynchronous and reach only the first
stage of their synchronizers, bounded by one period of their clock (943 ps and 1,886 ps, 2.0 ns in capture).

Sign-off holds every port register within 5% of the period (47.15 ps for ``clk``, 94.3 ps for ``cfg_clk``) of the
mean arrival, at every corner, and takes each register's arrival midway between its early and late arrival. The mean
from which the budgets count is 309.3 ps for ``clk`` and 301.6 ps for ``cfg_clk`` at SS in run 76 (217.5 ps and
194.1 ps at FF), against 305.9 ps and 301.3 ps in run 51 and 317.8 ps and 301.4 ps in run 40. It lies below the late
arrivals of the clock tree report (Clocks).

In run 76 none of the 1,345 ``clk`` port registers is over at any corner. The farthest at SS is the EE channel
register ``write_in.port_data[206]``, 36.4 ps before the mean, and at TT and FF it is ``verify.ee_rsp_data[233]``,
32.4 ps and 30.8 ps before it. The 86 ``cfg_clk`` port registers lie within 4.0 ps of their mean. These figures are
sign-off's own, for func at each corner.

In run 51 two of the 1,346 ``clk`` port registers were over at SS, so the item failed. ``decompress.out_line[447]``
lay 52.9 ps after the mean (358.8 ps), and ``compress.payload_3[42]`` 47.2 ps. Both were the last flops of chains 6
and 5 in group 1, whose only port is the chain's ``test_so``, and the flow has since ended each chain on a leaf that
arrives just before the mean. In run 40 the farthest of 1,344 port registers lay 45.7 ps from the mean at SS
(``arbiter.dc_rd_addr[9]``), and none was over.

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

Edges 71 and 72 hold with KEY_VALID set. Every EE and DC channel end must take ``rst_n`` through at most two flops of
its own, so that it is in reset by edge 3, when the block's valids and readies fall. A beat may still transfer at
edge 3, and both ends then count it before the reset drops it. From edge 3 a valid of the block may fall without a
transfer, which a neighbour must take as part of its own reset. Run 16 and its views predate this change, and runs
40, 51 and 76 and the committed views include it.

Scan
----

The block has full scan with clock gating throughout. ``test_mode`` = 1 selects the group's scan clock for every flop
and ``scan_clk0`` for the configuration domain, and ``test_se`` is the scan enable and the test enable of every clock
gate. The SRAM macros are disabled while ``test_se`` is 1 and are tested by BIST in functional mode.

There are 16 chains in four groups. Chain c runs from ``test_si[c]`` to ``test_so[c]`` on ``scan_clk<c/4>``, and no
chain crosses a group. Each group holds a quarter of the flops within 5%. The counts below are run 76's, the same as
those of runs 40 and 51, from the chain definition traced from its final netlist (``gordes_itu.chains`` among the
views), with run 16's beside them. The chain definition also gives each chain's order, length and inversion.

===== ===================================================================================== ====== ============ ======
group units                                                                                 flops  chain length run 16
===== ===================================================================================== ====== ============ ======
0     ``ee_write_in``, ``hash_engine``, ``dc_arbiter``, ``axil_regs``, reset synchronizers  5,461  1,366, 1,365 5,457
1     ``line_compress``, ``line_decompress``, ``hazard_table``                              5,661  1,416, 1,415 5,658
2     ``tag_verify``, ``read_tracker``, ``ee_read_in``                                      5,935  1,484, 1,483 5,932
3     ``meta_cache``, ``core_config``                                                       5,779  1,445, 1,444 5,777
total                                                                                       22,836              22,824
===== ===================================================================================== ====== ============ ======

In run 76 the groups lie from 4.34% under to 3.96% over a quarter (5,709). The total is 12 flops over run 16's, and
the reset change is the only change to the RTL since run 16. A load takes 1,484 shifts, about 7.4 us at 200 MHz. The
scan shift simulation of run 76 shifted a pseudo-random sequence through all 16 chains of the final netlist, with the
four groups staggered, and the 64 bits that left each chain after it was filled all matched. It runs without the
cells' delays, so shift timing rests on sign-off (Known limitations). The simulations of runs 16, 40 and 51 also
passed.

The shift clocks are staggered by 1.25 ns so that the 24 instances do not all shift on one edge, which would exceed
the tester supply and the package droop budget. The chip must keep that stagger and never shift the four groups on
one edge. Capture edges are aligned at 100 MHz. In run 76 the four scan clocks reach the registers 296.7 to 406.9 ps
after their pins at SS in shift, and their latest arrivals (378.9 to 406.9 ps) differ by up to 28.0 ps. In capture
they reach the registers 282.1 to 378.1 ps after their pins at SS. In run 51 the latest arrivals in shift were 371.0
to 402.6 ps, up to 31.6 ps apart, and in run 40 354.7 to 425.6 ps, up to 70.9 ps apart.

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

The SRAMs count as 2.0 mW per 256x64 macro and 0.5 mW per 64x28 macro in functional mode and 0.05 mW each in shift, as
the specification gives them. Sign-off adds these figures to each macro's own Liberty power (about 3.0 mW each at the
typical corner in run 16). In run 76 its power gives the twelve macros 54.1 mW together, as in runs 40 and 51, 18.0 mW
of it the specification's figures. Our own estimate sets each macro to the figure alone. Every power and drop figure
below therefore rests on the SRAMs' typical-only views and is an estimate.

============================= ====================================== ============== ========= =============
workload                      how it was measured                    cells, SRAMs   total     at 1.25 times
============================= ====================================== ============== ========= =============
functional mix, run 40        sign-off power on the final netlist    30.3, 54.1 mW  84.3 mW   105.4 mW
                              with the SPEF, the bench's
                              ``workload`` activity, typical corner
functional mix, run 51        sign-off power, as run 40              30.6, 54.1 mW  84.6 mW   105.8 mW
functional mix, run 76        sign-off power, as run 40              30.5, 54.1 mW  84.6 mW   105.7 mW
functional, run 40, routed    ``make ir-func``, vectorless, 0.2      106.3, 18.0 mW 124.3 mW  155.4 mW
                              toggles a cycle, no credit for clock
                              gating
functional, run 51, routed    ``make ir-func``, as run 40            107.1, 18.0 mW 125.1 mW  156.3 mW
shift, run 40, routed         ``make ir-shift``, typical libraries,  35.3, 0.6 mW   35.9 mW   44.8 mW
                              0.5 toggles a cycle at 200 MHz
shift, run 51, routed         ``make ir-shift``, as run 40           35.6, 0.6 mW   36.2 mW   45.2 mW
shift, run 76, routed         ``make ir-shift``, as run 40           35.5, 0.6 mW   36.1 mW   45.1 mW
============================= ====================================== ============== ========= =============

The vectorless figure takes every data pin at 0.2 toggles a cycle and every clock at the full rate, and we use it
only to load the grid with more cell current than the workload draws, not as the block's power. Run 76 has no
vectorless row, because ``make signoff`` runs ``make ir-shift`` but not ``make ir-func``. The workload's power on the
final tree is sign-off's 84.6 mW in run 76, as in run 51, and 0.3 mW over run 40's.

Drop by rail (VDD, VSS) at the workload's power:

====== ================ ================ ================ ==================== ==================== ==============
mode   run 40, routed   run 51, routed   run 76, routed   run 51 at 1.25 times run 76 at 1.25 times limit at 1.25
====== ================ ================ ================ ==================== ==================== ==============
func   1.43%, 1.34%     1.44%, 1.29%     not run          1.80%, 1.61%         not run              3%
shift  0.39%, 0.39%     0.39%, 0.35%     0.40%, 0.35%     0.49%, 0.44%         0.50%, 0.44%         3%
====== ================ ================ ================ ==================== ==================== ==============

Run 16 failed in ``func`` with 4.10% on VDD and 2.57% on VSS, at the four tag macros stacked in the middle of the north
row, which draw 3.5 mW each, 14 mW in 351 um2. Run 20 rebuilt the grid on run 16's routed database, with a grid of its
own over the tag macros, M8 and M9 straps at a 6 um pitch and the bump array phased to the stack, and read 1.46% and
1.60% with run 16's power. Run 40 placed and routed that grid with the new design. Run 51 adds the via hook, which
removes the six ``via7_8`` arrays at the tag macro stack whose cuts stood outside their own metal, the cause of run 40's
DRC markers. ``make ir-shift`` on run 76's final database read the shift drop above. ``make ir-func`` was not run on
run 76, so the newest ``func`` figures above are run 51's. Run 73, which run 76 repeated, read 1.85% on VDD and 1.61%
on VSS at 1.25 times (156.0 mW) with it, and ``make pictures`` drew the committed maps (``runs/ir_func.png``,
``runs/ir_shift.png``) from run 73's database. With the vectorless cell current and the SRAMs at their figures alone,
the worst ``func`` points of run 51 lie at clock cells, not at the tag macros. On VDD it is a clock gate at
(19.2, 79.1) um near the west edge, and on VSS a clock tree buffer at (158.8, 79.4) um, as read from the voltage files
that ``make ir-func`` wrote. They were not read on run 76.

Sign-off's own drop on run 76, at the workload's 84.6 mW with the macros counted as above, reads 1.61% on VDD and
1.60% on VSS against 2.4% (2.02% and 2.00% at 1.25 times), as in run 51. Its worst points lie at the tag macros
(``cache.gen_tag[1]`` on VDD, ``cache.gen_tag[0]`` on VSS). Run 40 read 1.46% and 1.60% there.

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
compares them with the rebuilt ones. The committed Liberty views come from run 73's final database, and the LEF is
byte for byte run 65's. Run 76 built all three again from a clean checkout of 7c837b1, and they are byte for byte the
committed files, so its ``rebuilt`` check passed.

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
that we read. It has not been repeated on the databases of runs 40, 51 and 76. Clocks are propagated, and the arcs
include the block's 5% derates.

``make views`` reads each Liberty view back with the LEF into a small top and times one input and one output against
a propagated 943 ps clock. In run 76 both corners ended in ``VIEWS PASS``, each view with 1,407 pins, 739 setup,
737 hold and 652 clock-to-output arcs, as in runs 16, 40 and 51. The arcs read back, which equal the committed views'
tables (``ee_rsp_valid`` at its 4 fF load):

================================== ============ ============ ============ ============ ============ ============
figure                             run 76, SS   run 76, FF   run 51, SS   run 51, FF   run 40, SS   run 40, FF
================================== ============ ============ ============ ============ ============ ============
``dc_rd_ready`` setup to ``clk``   54.9 ps      -8.7 ps      94.2 ps      21.5 ps      67.9 ps      8.2 ps
``dc_rd_ready`` hold to ``clk``    230.5 ps     184.5 ps     200.6 ps     162.0 ps     217.6 ps     184.1 ps
``clk`` to ``ee_rsp_valid``, max   457.5 ps     286.6 ps     455.0 ps     283.8 ps     455.6 ps     285.7 ps
``clk`` to ``ee_rsp_valid``, min   456.4 ps     286.2 ps     454.3 ps     283.5 ps     454.3 ps     285.3 ps
================================== ============ ============ ============ ============ ============ ============

These arcs count from the ``clk`` pin, so they hold the block's insertion. The long hold times come from the registers
seeing the clock late (309.3 ps after the pin on average at SS in run 76, Port budgets), which the chip tree balances
as above. ``ee_rsp_valid`` comes straight from a flop, and its maximum is a rising edge and its minimum a falling one.
The setup time of ``dc_rd_ready`` fell from 94.2 ps in run 51 to 54.9 ps at SS in run 76, and at FF it is negative.
That of ``dc_wr_ready``, the input behind run 51's worst setup path, fell from 117.5 ps in run 51 to 76.4 ps at SS in
run 76 (49.5 ps in run 40), as the views' tables give it.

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

A KEY write that changes DATA_BASE or SPILL_BASE needs an empty cache, because the cache keeps its spill lines and
queued installs across a key load and writes them back with the new offset. Before such a KEY write, software stops
the EE's writes to the range, issues FLUSH, and resets the core (Planned core reset) or runs BIST.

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

A core reset during BIST ends it, and BIST_RESULT then reads 0. The bench's ``bist`` run passed on run 76's final
netlist (``scripts/bist_netlist.sh``), as it did on those of runs 40 and 51.

Known limitations
-----------------

The block is not signed off. Run 76, the release run, ended in ``SIGNOFF FAIL`` with mutants and slack failed, since a
release run counts the pending rows as failures, and our clock tree check failed on the same database. Each miss
stands in the pending list of sign-off with its figure. Runs 51 and 40 are given beside run 76:

.. list-table::
   :header-rows: 1
   :widths: 12 44 26 18

   * - item
     - run 76
     - run 51
     - run 40
   * - timing
     - func setup -90.7 ps at SS (353 of 48,734 endpoints, TNS -8.07 ns). The worst paths run from
       ``compress.in_line[114]`` into the base-delta encoder ``u_base4_delta2``, across the compress unit, whose
       registers spread over most of the die's width (runs 70 and 71). Of the failing endpoints, 195 lie in the
       compressor and 113 in the metadata cache. Setup passes at TT and FF and in shift and capture. Hold -15.3 ps
       at SS, -26.5 ps at TT and -35.0 ps at FF in func (10, 25 and 526 endpoints, TNS -3.78 ns at FF), and
       -35.0 ps in shift and in capture at FF (114 and 313 endpoints). Output hold passes.
     - func setup -85.7 ps at SS (317 endpoints, TNS -4.9 ns). The four worst paths run from ``dc_wr_ready`` to the
       enables of one write-group clock gate in the arbiter, and the next (-65.1 ps) lie in the base-delta encoders.
       Of the failing endpoints, 179 lie in the compressor and 90 in the metadata cache. Hold -39.2 ps at SS,
       -35.6 ps at TT and -43.3 ps at FF in func (15, 197 and 766 endpoints, TNS -10.7 ns at FF), and -21.8 ps in
       shift and -27.0 ps in capture at FF (32 and 346 endpoints)
     - func setup -64.9 ps at SS (313 endpoints, TNS -5.9 ns, in the base-delta encoders). Hold -35.0 ps at SS
       and -54.8 ps at FF (841 endpoints in func, 51 in shift, 443 in capture)
   * - clock tree
     - ``clk`` 386.7 ps of insertion and 103.7 ps of skew at SS with the SPEF (275.2 ps and 78.3 ps at FF), against
       350 ps and 80 ps. Scan clocks up to 406.9 ps and 106.6 ps in shift at SS. Worst clock pin slew 159.5 ps.
     - ``clk`` 398.1 ps and 114.2 ps (282.9 ps and 90.4 ps at FF), scan clocks up to 402.6 ps and 103.4 ps, worst
       clock pin slew 136.3 ps
     - ``clk`` 402.3 ps and 110.3 ps (291.7 ps and 95.6 ps at FF), scan clocks up to 425.6 ps and 120.5 ps, worst
       clock pin slew 220.0 ps
   * - mutants
     - 25 of 30 caught (83.3%) against a bar of 85%, one more proved equivalent
     - the same
     - the same

Hold is repaired after the clock tree against placement estimates of the clock, and the routed clock spreads further.
Global route repairs setup only, and the ECO stage on the routed database repairs slew and capacitance only. Every
later repair of hold or setup so far failed on run time or in its route: runs 35, 41, 42 and 48 (run records "Closure
runs 40 to 42" and "Closure attempts after the release run: tree plan, repair margins, grid vias, ECO"), run 63
("Runs 60 to 63"), run 75 ("Runs 69 to 75") and runs 78 and 79 ("Runs 76 to 79"). The flow's slew and capacitance
repair works with margins of 20% and 10% since run 47, which took the slew misses from 813 pins in run 40 to 50 in
run 51. Since run 73 the ECO stage also repairs each routed net whose extracted slew still breaks the limit less its
margin, one net at a time with shorter wires, and runs 73 and 76 have no slew or capacitance miss.

These items pass in run 76:

.. list-table::
   :header-rows: 1
   :widths: 12 44 26 18

   * - item
     - run 76
     - run 51
     - run 40
   * - port register skew
     - 36.4 ps at SS against 47.15 ps, none of 1,345 over at any corner (Port budgets)
     - 52.9 ps at SS, 2 of 1,346 over, both behind ``test_so``, so the item failed. Met at TT and FF.
     - 45.7 ps, none of 1,344 over
   * - slew
     - 0 pins over the 0.32 ns limit in any mode or corner, worst 0.295 ns at SS
     - 50 pins over at SS, worst 0.437 ns, 7 at TT (0.339 ns) and 5 at FF (0.335 ns), no output port over
     - 813 pins at SS, worst 0.56 ns (0.44 ns at the output ``dc_wr_valid``)
   * - capacitance
     - 0 pins over, worst 18.56 fF at FF against 23.04 fF
     - 0 pins over, worst 18.97 fF
     - two drivers at 24.8 fF
   * - DRC
     - no rule beyond a stock block's (99,548 markers in 16 rules that stock blocks break too, on 107 of the die's
       532 windows)
     - the same, 99,584 markers
     - V7.AUX.1 (V7 not enclosed by M7 and M8), 14 markers over the tag macro stack's own grid
   * - routing
     - 0 violations at the end of the detailed route, 0 shorts and 0 of 149,577 signal nets open in sign-off
     - the same, 149,357 signal nets
     - the same, 0 violations
   * - LVS
     - 0 shorts, 0 of 149,579 nets open (the GDS traced to the cells' pins)
     - 0 shorts, 0 of 149,359 nets open
     - 0 shorts, 0 of 147,025 nets open
   * - static drop, func
     - 1.61% on VDD, 1.60% on VSS at the workload's power, against 2.4%
     - the same
     - 1.46%, 1.60%
   * - register clock pin slew
     - 45.0 ps at TT against 60 ps, none of 22,836 pins over
     - 43.1 ps
     - 44.2 ps
   * - capture budgets
     - sdc passes 34 of 34 items
     - the same
     - the same

Run 76's sign-off run also passed ``rebuilt`` on the committed views and ``record`` on all 18 recorded figures.

The views have these limits, first found on run 16's views (run record Hand-off views from run 16). An item that
names run 76 was seen again in run 76's files:

- They come from run 73's database, which run 76 rebuilt from a clean checkout, with the timing and clock misses
  above.
- The Liberty views model func only (run 76 writes func at SS and FF). Shift and capture at the chip level need the
  netlist with the mode SDCs.
- ``write_timing_model`` gives VDD and VSS as plain inputs with a capacitance of 0, and its setup and hold values are
  scalars, not tables on the input slew (run 76's SS view).
- The arcs already hold the block's 5% derates, and 10% on the SRAMs (run 76's model constraints), so a chip-level
  derate on the block's cell applies them twice.
- With an ideal clock the model's clock tree path is taken off the arcs, so the block must be timed with propagated
  clocks (run 16).
- The kit's extraction rules hold one process corner, so both SPEF files are the same extraction (in run 76 both
  names link to one file).
- The LEF blocks M1 to M9, the supply layers as well as the signal layers, up to 0.175 um from the north edge (run
  76's read-back and LEF).
- The LEF has not been placed or routed in a chip flow, the netlist with supplies has not been through LVS (the kit
  has no LVS deck, and sign-off's lvs traces the GDS to the cells' pins), and the mode SDCs and SPEF were not read
  back on their own.

Other limits:

- The bump phase was compared with other phases only on run 20's grid. Runs 40, 51 and 76 were read at the chosen phase.
- The SRAM macros have typical-only views. Paths through them are timed with a 10% derate, so their slack is an
  estimate, and so is every power and drop figure.
- Sign-off's functional power adds the specification's SRAM figures to the SRAMs' Liberty power, although the
  specification gives those figures as the SRAMs' whole power, so it counts the macros twice (54.1 mW for the
  twelve in runs 40, 51 and 76).
- A release is made from the best routed flow and is not signed off. Its release run from a clean checkout repeats
  the recorded run: run 76 (7c837b1) repeated run 73, run 55 (d8ed375) run 51, and run 43 (5de6b5b) run 40.
- ``HASH_LANES`` = 8 does not elaborate at the top level (the specification, Limitations).
- ``-max_iterations`` bounded neither OpenROAD's hold repair at global route nor either repair in the ECO stage (runs
  41 and 42). This is a limit of the block's own flow and does not change the views.
