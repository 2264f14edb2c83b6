Trial clock tree at placement
=============================

The trial tree decides two things that the specification leaves to a run (Floorplan and clocking, Clock trunk and
tree): whether the four scan groups are clocked as units, spread over the die where the data flow puts them, or by
region, and whether the clock buffers are LVT or SLVT. It also checks the insertion budget of 65 ps trunk, 45 ps mux
and 240 ps below the mux (350 ps in all, skew at most 80 ps) at the slow and fast corners.

How it is built
---------------

``make trial-cts`` copies the placed database to ``build/estimate`` and runs ``flow/trial_cts.tcl`` for each variant:

- the five ``clock_mux`` instances move to the core centre;
- for the regional variant, every sink of a core group moves to the group of its quarter of the die, the quarters
  cut at the flop-weighted medians (each holds 23.3 to 25.6% of the flops);
- the SRAM clock pins leave their nets, the stock tree builder runs with ``BUFx4`` to ``BUFx16f`` of one threshold,
  and each SRAM then gets a twin of the leaf buffer nearest its pin, fed from the same net;
- a trunk of ``BUFx16f`` every 60 um with a double width and spacing rule replaces the unbuffered wire from each port
  (``clk``, ``cfg_clk``) to the tree builder's root near the muxes.

``flow/clock_latency.tcl`` then loads one corner at a time and reports, per group, the trunk delay on M7 wires, the
tree builder's balancing delay ahead of the mux, the mux, the tree below it on M5 wires, the insertion (latest
register or SRAM clock pin), and the spread of late arrivals. Clocks are propagated and the SDC's 5% derates apply.

Run
---

The flow's own placement was not written in time (its timing repair was still running), so these figures come from a
stand-in: the flow's floorplan, macros, pins and grid (``3_2_place_iop.odb``), placed by wirelength only, with no
repair. The netlist has about 134,000 instances, taps included, and 19,080 flops, and 244 clock gates. The trunk is
176 um for both ports, three buffers each.

Lines from the slow corner, groups by unit, SLVT::

    group                     sinks  trunk balance    mux  below insertion late_min early_min  spread
    config_mux.select_gate      218   77.1     9.9   74.8  142.8     304.5    293.6     247.7    10.9
    group0_mux.select_gate     4514   77.1    53.4   54.1  327.3     511.9    406.1     343.4   105.8
    group1_mux.select_gate     4851   77.1    88.0   66.3  307.6     539.1    465.8     400.3    73.3
    group2_mux.select_gate     4712   77.1    53.4   50.1  376.9     557.5    430.0     358.9   127.5
    group3_mux.select_gate     4797   77.1   104.8   57.4  311.0     550.3    362.3     308.4   188.0
    insertion slow 557.5 ps, late arrival spread 263.9 ps

    Clock clk
     540.97 source latency arbiter.wr_valid$_SDFFE_PP0P_/CLK ^
    -251.36 target latency arbiter.wr_gate.gate/CLK ^
      28.00 clock uncertainty
     -27.96 CRPR
    --------------
     289.65 setup skew

Insertion and spread of late arrivals at the registers and SRAMs, in ps:

============ ============= ========== ============= ==========
variant      insertion SS  spread SS  insertion FF  spread FF
============ ============= ========== ============= ==========
units, LVT   633           318        403           216
units, SLVT  558           264        380           201
region, LVT  617           302        393           206
region, SLVT 547           254        379           200
budget       350           80         350           80
============ ============= ========== ============= ==========

Decisions
---------

- Groups stay by unit, spread over the die as placed. The regional split gains 10 to 16 ps at SS and 1 ps at FF,
  which is within what a different placement moves. It would also need a group per flop by location, where the RTL
  gives each unit one group clock and the units cross the quarter lines.
- Clock buffers are SLVT. They take 75 ps off the insertion at SS and 20 ps at FF against LVT, for about 1,500
  buffers.

What misses and why
-------------------

The stock tree misses both budgets by far: 558 ps of insertion against 350 and 264 ps of spread against 80 at SS.

- The trunk is near its budget (77 ps against 65 at SS, on M7 without the double width).
- The tree builder balances the five trees by delay buffers ahead of the muxes, 53 to 105 ps that the budget does not
  have.
- The mux takes 50 to 66 ps against 45. It is ``AO22x2_ASAP7_75t_R`` (RVT), driving the roots of two trees.
- Below the mux the tree takes 310 to 380 ps against 240. The builder treats every clock gate as a macro sink and
  builds a separate tree over the gates, then a register tree below each gate, so a gated flop sits two trees deep.
- The spread is inside the groups, between gated and free branches and at the SRAMs (the cache group, 188 ps). The
  setup skew that the timer reports (290 ps) is that of clock gate enables, whose gate is clocked 290 ps before the
  launching flop.

The fixes are for the tree scripts: the gates as leaf drivers in one balanced tree per group (the tree builder with
the gated nets listed and balanced by our own script, or our own tree), the muxes in SLVT at a larger drive, and the
balancing moved below the mux. The trial runs again on the flow's own placement with ``make trial-cts``.

Not checked
-----------

- The flow's own repaired placement (see above).
- Routed parasitics. Clock wires are estimated on M5 (19 ohm/um) and the trunk on M7.
- The scan clocks, which have no trunk in the trial.
