Gordes-ITU integration notes
============================

Gordes-ITU is placed once for each DDR5 subchannel, 24 times on the processor, between the encryption engine (EE) on
its west edge and the DRAM controller (DC) on its east edge. It is one flat hard block in ASAP7 with twelve SRAM
macros, on a die of 273.132 x 181.980 um fixed at RTL freeze. The ports, channel rules and registers are specified in
the Gordes-ITU interface document, whose interface rules the EE, the DC and the AXI4-Lite master must keep. These
notes give what the chip needs around the block.

The block is not signed off. The delivered layout is run 90, ``make signoff`` with ``--record`` of commit 9972cf4,
whose RTL is HEAD's: the install queue and the queue of expected DC responses have 32 entries, and a fill that has
waited goes ahead of later data reads. The DC must therefore accept 32 outstanding reads (interface document, DC read
request and response). The views committed in ``views/`` and the record are run 90's, and its sign-off verdict and open
items are in the README and in ``signoff/pending``.

The figures below are run 90's unless a paragraph names another run. Some paragraphs give older runs' figures where run 90 did not measure them, and
name those runs. No release of this RTL has been made. Figures
that rest on the SRAMs' typical-only views are marked as estimates.

Outline and pins
----------------

The pin sides follow the data flow. The LEF of run 90 (9972cf4), read back with the kit's technology LEF, gives:

=============================================== ============================= ===== ====
interface                                       edge                          layer pins
=============================================== ============================= ===== ====
``ee_``                                         west                          M4    260
``ee_``                                         west                          M6    397
``dc_``                                         east, below the macro row     M4    512
``dc_``                                         east, below the macro row     M6    88
clocks, resets, AXI4-Lite, test                 south, x from 0.8 to 44.9 um  M5    148
=============================================== ============================= ===== ====

The supply pins are the M9 straps, 45 shapes of VDD and 45 of VSS. Signals route on M1 to M7 inside the block, and
M8 and M9 carry power only. The LEF blocks every layer from the south edge up to y = 181.667 um, so the chip routes
no signal across the block and reaches its grid only at the M9 supply pins. The strip of 0.313 um above it, along the
north edge, is not blocked, and the chip should cover it with a routing blockage of its own.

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
``cfg_clk`` tree bring its mean register arrival to that of ``clk``. In run 90 (9972cf4) the mean register
arrival at SS is 350.9 ps for ``clk`` and 344.8 ps for ``cfg_clk`` (244.9 ps and 221.1 ps at FF). The chip must deliver both clocks to
the pins with the same arrival, since any difference comes straight out of those paths.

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
``clk``, run 90 (9972cf4)                     insertion    skew      FF insertion FF skew
                                              at SS        at SS
============================================= ============ ========= ============ =========
final database, with the SPEF                 414.8 ps     128.7 ps  299.2 ps     103.0 ps
Liberty view, min and max arrival, rising     249.1 to               174.1 to
                                              387.9 ps               281.5 ps
budget                                        350 ps       80 ps     350 ps       80 ps
============================================= ============ ========= ============ =========

``clk`` reaches the registers 286.0 to 414.8 ps after the port at SS (mean 350.9 ps), and the SRAM clock pins 336.8
to 384.2 ps after it. The falling Liberty arcs reach 420.6 ps at SS and 305.1 ps at FF. The worst clock pin slew is
134.5 ps at SS, at the input of ``group2_mux_tree_0``. The skew misses its budget at both corners and the insertion
misses it at SS, so the DRAM controller's balancing should use the Liberty view's arcs, not the budget.

The other clocks in the same report, with the scan clocks in shift:

============= ================== ================== ==================
clock         run 90, SS         run 90, FF         budget
              insertion, skew    insertion, skew    insertion, skew
============= ================== ================== ==================
``cfg_clk``   350.4 ps, 18.9 ps  224.8 ps, 11.9 ps  350 ps, 80 ps
``scan_clk0`` 415.5 ps, 109.4 ps 281.8 ps, 74.8 ps  350 ps, 80 ps
``scan_clk1`` 412.6 ps, 95.4 ps  289.6 ps, 84.2 ps  350 ps, 80 ps
``scan_clk2`` 445.9 ps, 115.2 ps 320.9 ps, 93.0 ps  350 ps, 80 ps
``scan_clk3`` 416.8 ps, 91.1 ps  292.9 ps, 75.2 ps  350 ps, 80 ps
============= ================== ================== ==================

Port budgets
------------

Every output is driven from a flop. Most inputs are registered at the pin, but a few pass through logic first. The EE
address inputs are compared with the range registers before their registers, and the DC's two ready inputs reach the
enables of clock gates (for ``dc_wr_ready``, those of the arbiter's write registers). A budget is the share of the
period that lies outside the block, counted from the mean clock arrival at the block's registers, so the block's
insertion delay is not part of it. The constraints take as reference the register whose clock arrival is nearest that
mean at every corner, and the delivered mode SDCs name it. In run 90 (9972cf4) it is ``compress.in_line[339]`` for
``clk``.

========================== ======== ======== =========== ======== ===========================
interface                  period   outside  uncertainty inside   reference
========================== ======== ======== =========== ======== ===========================
``ee_``                    943 ps   380 ps   28 ps       535 ps   mean ``clk`` arrival
``dc_``                    943 ps   470 ps   28 ps       445 ps   mean ``clk`` arrival
``s_axi_``                 1,886 ps 1,040 ps 28 ps       818 ps   mean ``cfg_clk`` arrival
``test_si``, ``test_so``   5 ns     2.0 ns   150 ps      2.85 ns  mean arrival of the chain's
                                                                  group clock
========================== ======== ======== =========== ======== ===========================

The scan ports are shown in shift, and keep their 2.0 ns in capture at 10 ns. ``test_se`` is held at its mode's value in
func and shift, and in capture it is timed with 2.0 ns against ``scan_clk0``, which bounds its fall from shift to
capture at every SE pin and clock gate test enable. Our own session of ``scripts/test_se_timing.tcl`` on run 90's final
database with its SPEF gives 6.99 ns of setup slack at SS and 55.3 ps of hold slack at FF (at
``verify.ee_rsp_data[178]``), and these are not sign-off's figures. The minimum input and output delay is 0 on every port. In capture the functional
ports keep the budgets above against the mean arrival of ``scan_clk0``, because the neighbours capture on the same
pulse. In shift the functional ports are bounded by one shift period, since the tester observes only ``test_so``.
``rst_n`` and ``cfg_rst_n`` are asynchronous and reach only the first stage of their synchronizers, bounded by one
period of their clock (943 ps and 1,886 ps, 2.0 ns in capture).

Sign-off holds every port register within 5% of the period (47.15 ps for ``clk``, 94.3 ps for ``cfg_clk``) of the
mean arrival, at every corner, and takes each register's arrival midway between its early and late arrival. In run 90
the mean from which the budgets count is 325.4 ps for ``clk`` and 322.8 ps for ``cfg_clk`` at SS (227.8 ps and
207.5 ps at FF).

In run 90, 40 of the 1,343 ``clk`` port registers are over at SS and TT and 26 at FF. The farthest,
``verify.ee_rsp_data[160]``, is 56.5 ps after the mean at SS, 51.4 ps after the mean of 261.2 ps at TT and 48.8 ps
after the mean at FF. The 87 ``cfg_clk`` port registers lie within 11.7 ps of their mean at SS. These figures are
sign-off's own for func at each corner. The scan flow ends each chain on a leaf that arrives just before the mean,
because a chain's last flop is the port register of its ``test_so``.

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

To meet timing at the ports, the six EE and DC handshake outputs are flops that take the port reset on D, and the
core reset feeds one registered copy per unit. The ``clk`` edges below count from the first edge at which the
synchronizer samples ``rst_n`` cleanly:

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
transfer, which a neighbour must take as part of its own reset. The committed views include this reset scheme.

Scan
----

The block has full scan with clock gating throughout. ``test_mode`` = 1 selects the group's scan clock for every flop
and ``scan_clk0`` for the configuration domain, and ``test_se`` is the scan enable and the test enable of every clock
gate. The SRAM macros are disabled while ``test_se`` is 1 and are tested by BIST in functional mode.

There are 16 chains in four groups. Chain c runs from ``test_si[c]`` to ``test_so[c]`` on ``scan_clk<c/4>``, and no
chain crosses a group. Each group holds a quarter of the flops within 5%. The counts below are run 90's (9972cf4), from the
chain definition traced from its final netlist (``gordes_itu.chains`` among the views), which also gives each chain's
order, length and inversion.

===== ======================================================================================= ====== ============
group units                                                                                   flops  chain length
===== ======================================================================================= ====== ============
0     ``ee_write_in``, ``hash_engine``, ``dc_arbiter``, ``axil_regs``, ``core_config``, reset 6,065  1,517, 1,516
      synchronizers
1     ``line_compress``, ``line_decompress``, ``hazard_table``, the cache's write-back buffer 6,244  1,561
2     ``tag_verify``, ``read_tracker``, ``ee_read_in``                                        5,935  1,484, 1,483
3     ``meta_cache`` without its write-back buffer                                            5,979  1,495, 1,494
total                                                                                         24,223
===== ======================================================================================= ====== ============

The groups lie from 1.99% under to 3.11% over a quarter (6,056). A load takes 1,561 shifts, about 7.8 us at 200 MHz.
The scan shift simulation of run 90 shifted a pseudo-random sequence through all 16 chains of the final netlist, with
the four groups staggered, and the 64 bits that left each chain after it was filled all matched. It runs without the
cells' delays, so shift timing rests on sign-off (Known limitations).

The shift clocks are staggered by 1.25 ns so that the 24 instances do not all shift on one edge, which would exceed the
tester supply and the package droop budget. The chip must keep that stagger and never shift the four groups on one edge.
Capture edges are aligned at 100 MHz. In run 90 the four scan clocks reach their clock pins 306.1 to 445.9 ps after their
ports at SS in shift, and their latest arrivals (412.6 to 445.9 ps) differ by up to 33.3 ps. In capture they reach
them 295.1 to 413.8 ps after their ports at SS.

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
typical corner), and gives the twelve macros 54.1 mW together, 18.0 mW of it the specification's figures. Our own runs
set each macro to the figure alone. Every power and drop figure below therefore rests on the SRAMs' typical-only views
and is an estimate.

============== ====================================== ============== ========= =============
workload       how it is measured                     cells, SRAMs   total     at 1.25 times
============== ====================================== ============== ========= =============
functional mix sign-off power on the final netlist    33.7, 54.1 mW  87.8 mW   109.8 mW
               with the SPEF, the bench's
               ``workload`` activity, typical corner
shift          ``make ir-shift``, typical libraries,  38.77, 0.60 mW 39.37 mW  49.21 mW
               0.5 toggles a cycle at 200 MHz
============== ====================================== ============== ========= =============

Both rows are run 90's (9972cf4). The drop by rail (VDD, VSS) on its final database:

====== ============================== ================== ================== ==============
mode   measured by                    at the workload's  at 1.25 times      limit at 1.25
                                      power                                 times
====== ============================== ================== ================== ==============
func   sign-off ``ir``                1.62%, 1.60%       2.02%, 2.00%       3%
shift  ``make ir-shift``              0.42%, 0.37%       0.53%, 0.46%       3%
====== ============================== ================== ================== ==============

Sign-off's worst points lie at the tag macros (``cache.gen_tag[1]`` on VDD, ``cache.gen_tag[0]`` on VSS). The four
tag macros are stacked in the middle of the north row and draw far more current for their area than the cells
around them, so they carry a denser grid of their own, and the bump array is phased to the stack (Bump phase).

``make ir-func`` loads the grid with more cell current than the workload draws: every data pin at 0.2 toggles a cycle,
every clock at the full rate and no credit for clock gating. It is not the block's power. ``make signoff`` runs it
as an own check. On run 90's final database (9972cf4) it read 1.62% on VDD and 1.54% on VSS at 134.8 mW, 2.03% and
1.93% at 1.25 times (168.5 mW), and ``make pictures`` drew the committed maps (``runs/ir_func.png``,
``runs/ir_shift.png``) from that database. In run 51's vectorless map, the newest whose worst points were read, they lie at clock cells, not at the
tag macros: a clock gate at (19.2, 79.1) um near the west edge on VDD, and a clock tree buffer at (158.8, 79.4) um on
VSS.

Bump phase
~~~~~~~~~~

Power comes from bumps on a 50 um array over the block with 25 um pads, VDD and VSS in a checkerboard, and the drop
figures hold at one phase of the array only. The first bump, a VDD bump, is centred at (13.566, 18.120) um from the
die origin, and the block is fed by 6 x 4 bumps, VDD where the row and column numbers add to an even number. A bump
row then runs through the tag macro stack at (138.566, 168.120) um, midway between a VSS bump at
(113.566, 168.120) um and a VDD bump at (163.566, 168.120) um. Each bump feeds every M9 strap of its net under its
pad.

The chip must place the block at that phase of the package's array. The phase was compared with others only in
run 20, on run 16's routed database: aligned, the grid read 1.46% on VDD and 1.60% on VSS in func, with the array
centred on the die 2.07% and 1.18%, and with the checkerboard swapped 1.46% and 1.67%. No other phase has been run.

Abstracts and hand-off views
----------------------------

``make views`` writes every view from the final routed database with committed scripts, and ``make signoff`` runs it
before the sign-off command. The LEF and the two Liberty views are also committed in ``views/``, and sign-off
compares them with the rebuilt ones. The committed files are run 90's, committed before its
sign-off, whose ``rebuilt`` check passed (3 of 3). No release run has rebuilt them from another clean checkout.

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
it again. With the ``BUFx8`` driver, written once in a scratch run on run 16's database, the SS view moved by 11.9 ps
in every arc that we read. Clocks are propagated, and the arcs include the block's 5% derates.

``make views`` reads each Liberty view back with the LEF into a small top and times one input and one output against
a propagated 943 ps clock. In run 90 both corners ended in ``VIEWS PASS``, each view with 1,407 pins, 739 setup,
737 hold and 652 clock-to-output arcs. The read-back figures of run 90 (``ee_rsp_valid`` at its 4 fF load):

================================== ============ ============
figure, run 90                     SS           FF
================================== ============ ============
``dc_rd_ready`` setup to ``clk``   68.4 ps      12.9 ps
``dc_rd_ready`` hold to ``clk``    193.5 ps     145.0 ps
``clk`` to ``ee_rsp_valid``, max   558.0 ps     336.6 ps
``clk`` to ``ee_rsp_valid``, min   548.1 ps     336.4 ps
================================== ============ ============

These arcs count from the ``clk`` pin, so they hold the block's insertion. The hold times come from the registers
seeing the clock late (350.9 ps after the pin on average at SS, Clocks), which the chip tree balances as above.
``ee_rsp_valid`` comes straight from a flop. The setup time of ``dc_wr_ready``, whose path reaches the enables of the
arbiter's write-group clock gates, is 195.6 ps rising and 179.2 ps falling at SS in the views' tables (70.3 and
74.7 ps at FF). That path is the block's worst setup miss at SS (Known limitations).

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

A core reset during BIST ends it, and BIST_RESULT then reads 0. The bench's ``bist`` run passed on run 90's final
netlist (``scripts/bist_netlist.sh``).


Known limitations
-----------------

The block is not signed off. Run 90's sign-off verdict and open items are in the README and in ``signoff/pending``,
where each miss stands with its figure. Run 90 (9972cf4) misses these limits:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - item
     - run 90
   * - timing
     - func setup -129.6 ps at SS (39 of 51,984 endpoints, TNS -2.99 ns), worst from the ``dc_wr_ready`` input to
       the enable of ``arbiter.wr_group[0].gate.gate_clone_7``, a clock gate of the arbiter's write registers.
       Setup passes at TT (+26.6 ps) and FF and in shift and capture. Hold passes in func at every corner, and misses
       in shift and capture on one endpoint, ``test_si[15]`` to ``cache.tag_value[6]`` at SI (-7.5 ps at SS,
       -2.4 ps at TT, -2.5 ps at FF).
   * - port register skew
     - 40 of 1,343 ``clk`` port registers over at SS and TT and 26 at FF, the farthest 56.5, 51.4 and 48.8 ps from
       the mean against 47.15 ps (Port budgets)
   * - clock tree
     - In our own check ``clk`` is over its insertion and skew budgets at SS and over its skew budget at FF. Every
       scan clock is over its insertion and skew budgets at SS in shift and in capture, and ``scan_clk1`` and
       ``scan_clk2`` are over their skew budget in shift at FF (Clocks).
   * - mutants
     - 25 of 30 caught (83.3%) against a bar of 85%, one more proved equivalent

Global route repairs setup only. The ECO stage on the routed database repairs the nets whose extracted slew breaks
the limit less its margin one at a time with shorter wires, then slew and capacitance, setup by threshold swaps and
sizing, and hold at a 10 ps margin, and routes every signal net again. The swap stage after that route changes
threshold flavours for the port registers' clocks, setup, hold and slew with the route's extraction (882 cells in
run 90). The ECO session times the nets it changed without their wires, so it counted setup as met where the route
after it read -129.0 ps at SS. The slew and capacitance repair works with margins of 20% and 10%. The attempts at
setup and hold are described in the run records.

These items pass in run 90 (9972cf4):

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - item
     - run 90
   * - slew
     - 0 pins over the 0.32 ns limit in any mode or corner, worst 0.2871 ns at SS
   * - capacitance
     - 0 pins over, worst 17.14 fF at FF against 23.04 fF
   * - DRC
     - no rule beyond a stock block's (markers only in the 17 rules that stock blocks break too, on 107 of the
       die's 532 windows)
   * - routing
     - 0 violations at the end of the ECO stage's route, 0 shorts and 0 of 160,659 signal nets open in sign-off
   * - LVS
     - 0 shorts, 0 of 160,661 nets open (the GDS traced to the cells' pins)
   * - static drop, func
     - within 2.4% on both rails at the workload's power (Power and IR drop)
   * - register clock pin slew
     - 45.8 ps at TT against 60 ps, none of 24,223 pins over
   * - hold, func
     - met at SS, TT and FF
   * - capture budgets
     - sdc passes 34 of 34 items

The views have these limits:

- The committed views come from run 90's database. No release run has rebuilt them from a clean checkout.
- The Liberty views model func only, at SS and FF. Shift and capture at the chip level need the netlist with the mode
  SDCs.
- ``write_timing_model`` gives VDD and VSS as plain inputs with a capacitance of 0, and its setup and hold values are
  scalars, not tables on the input slew.
- The arcs already hold the block's 5% derates, and 10% on the SRAMs, so a chip-level derate on the block's cell
  applies them twice.
- With an ideal clock the model's clock tree path is taken off the arcs, so the block must be timed with propagated
  clocks (seen on run 16's views).
- The kit's extraction rules hold one process corner, so both SPEF files are the same extraction (both names link to
  one file).
- Run 90's LEF blocks M1 to M9, the supply layers as well as the signal layers, up to 0.313 um from the north
  edge.
- The LEF has not been placed or routed in a chip flow, the netlist with supplies has not been through LVS (the kit
  has no LVS deck, and sign-off's lvs traces the GDS to the cells' pins), and the mode SDCs and SPEF were not read
  back on their own.

Other limits:

- The bump phase was compared with other phases only in run 20 (Bump phase), and every later drop figure is read at
  the chosen phase.
- The SRAM macros have typical-only views. Paths through them are timed with a 10% derate, so their slack is an
  estimate, and so is every power and drop figure.
- Sign-off's functional power adds the specification's SRAM figures to the SRAMs' Liberty power, although the
  specification gives those figures as the SRAMs' whole power, so it counts the macros twice (54.1 mW for the
  twelve).
- A release is made from the best routed flow and is not signed off. Its release run from a clean checkout repeats
  the recorded run, as run 76 (7c837b1) repeated run 73.
- ``HASH_LANES`` = 8 does not elaborate at the top level (the specification, Limitations).
- ``-max_iterations`` bounded neither OpenROAD's hold repair at global route nor either repair in the ECO stage (runs
  41 and 42). This is a limit of the block's own flow and does not change the views.
