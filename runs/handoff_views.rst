Hand-off views from run 16
==========================

``make views`` writes the views that chip integration takes, from the final routed database of the back end
(``6_final.odb`` with ``6_final.spef`` of the ``pass3`` variant) and the committed scripts ``flow/views_layout.tcl``
and ``flow/views_timing.tcl``. ``make signoff`` runs it before the sign-off command, whose ``rebuilt`` check compares
the three abstracts committed in ``views/`` with the ones just written to ``build/views/``.

The committed abstracts come from run 51, the latest ``make signoff`` of the current RTL and flow, in a clean clone
of a137872. Run 16's abstracts, from the stock clock tree and a router stopped after iteration 0, were the first to be
written and read back, and run 40's were the first from a converged route. Their figures stay below for comparison.

The views
---------

.. list-table::
   :header-rows: 1

   * - view
     - file in ``build/views``
     - how it is made
   * - routed database, GDS
     - ``gordes_itu.odb``, ``gordes_itu.gds``
     - linked to the flow's ``6_final`` files
   * - netlist
     - ``gordes_itu.v``
     - ``write_verilog`` without the cells that have only supply pins (tap, decap, fill)
   * - netlist with supplies
     - ``gordes_itu.pg.v``
     - ``write_verilog -include_pwr_gnd`` with every cell, for LVS
   * - LEF abstract
     - ``gordes_itu.lef``
     - ``write_abstract_lef -bloat_occupied_layers``
   * - Liberty, func at SS and FF
     - ``gordes_itu_func_SS.lib``, ``gordes_itu_func_FF.lib``
     - ``write_timing_model``, one session a corner, with the SPEF
   * - parasitics
     - ``gordes_itu_SS.spef``, ``gordes_itu_FF.spef``
     - linked to ``6_final.spef``
   * - constraints
     - ``gordes_itu_func.sdc``, ``_shift.sdc``, ``_capture.sdc``
     - ``write_sdc`` after each mode's SDC is read on the database with the SPEF at SS
   * - scan chains
     - ``gordes_itu.chains``
     - copy of ``scan.chains``, which ``flow/scan_chains.py`` traces from the final netlist

Each Liberty view comes from a session with only its own corner's libraries. With both corners loaded, the fast view
takes the slow clock-to-output. The session reads ``constraints/func.sdc`` without the driving cell of the clock
ports, because the timing model counts that cell into every arc and the chip's own clock driver would count again.
The script stops if it finds no such line, or more than one. Clocks are propagated, and the 5% derates of the SDC are
in the arcs.

The kit's extraction rules hold one process corner, so both SPEF names point to the same extraction. The mode SDCs
give the port budgets against the reference register that ``at_mean_arrival`` chose on this database.

Read back
---------

``make views`` reads each Liberty view back with the LEF (``flow/views_check.tcl``). The LEF is read with the kit's
technology LEF, and the Liberty view is read into a small top that places the block and times ``dc_rd_ready``
(input) and ``ee_rsp_valid`` (output, 4 fF) against a propagated 943 ps clock at ``clk``. The check fails when the
macro or cell is missing, when the LEF has no signal pin, when the two views name different pins, or when a path
through either port is missing. Both read-backs of run 16 ended in ``VIEWS PASS``::

    lef             gordes_itu.lef, 273.132 x 181.980 um, class BLOCK
    supply pin      GROUND VSS, shapes M9 34
    supply pin      POWER VDD, shapes M9 33
    signal pins     M4       east     512
    signal pins     M4       west     260
    signal pins     M5       south    148
    signal pins     M6       east      88
    signal pins     M6       west     397
    obstructions    LVTN 1 LVTP 1 RVTN 1 RVTP 1 SLVTN 1 SLVTP 1 M1 1 M2 1 M3 1 M4 1 M5 1 M6 1 M7 1 M8 1 M9 1
    liberty         gordes_itu_func_SS.lib, 1407 pins, arcs {min clock tree path} 2 {max clock tree path} 2 setup 739 hold 737 {Reg Clk to Q} 652

The LEF has the die of the frozen outline and the M9 straps as supply pins. Of its 1,405 signal pins, the 657 EE
pins lie on the west edge, the 600 DC pins on the east edge, and the clock, reset, AXI4-Lite and test pins on the
south edge. The Liberty views have the same 1,405 pins, plus VDD and VSS. Fourteen pins have no arc in func: the
four scan clocks, ``test_mode`` and ``test_se`` (held by case analysis), the four AXI4-Lite byte-offset address bits,
the two constant response bits, and the supplies.

.. list-table:: Port arcs read back, run 16 (ps)
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - ``clk`` insertion, min and max (rise)
     - 290.7, 497.5
     - 195.2, 348.5
   * - ``cfg_clk`` insertion, min and max (rise)
     - 409.3, 438.7
     - 258.3, 277.1
   * - ``dc_rd_ready`` setup to ``clk``
     - 111.9
     - -16.5
   * - ``dc_rd_ready`` hold to ``clk``
     - 302.3
     - 239.0
   * - ``clk`` to ``ee_rsp_valid``, max (fall)
     - 1,179.8
     - 860.4
   * - ``clk`` to ``ee_rsp_valid``, min (rise)
     - 1,146.0
     - 812.0

Every arc that we read is shorter in the FF view, so that view did not take the slow delays. The hold times are long
because the input registers see the clock 290 ps (SS) after the port, which the top must balance.

Run 51's views
--------------

``make -j 3 views`` on run 51's final database took about 4 minutes, from the GDS at 19:42 UTC to the last mode SDC
at 19:46 UTC, with each session on one thread. Both read-backs ended in ``VIEWS PASS``, and the SS one printed::

    lef             gordes_itu.lef, 273.132 x 181.980 um, class BLOCK
    supply pin      GROUND VSS, shapes M9 45
    supply pin      POWER VDD, shapes M9 45
    signal pins     M4       east     512
    signal pins     M4       west     260
    signal pins     M5       south    148
    signal pins     M6       east      88
    signal pins     M6       west     397
    obstructions    LVTN 1 LVTP 1 RVTN 1 RVTP 1 SLVTN 1 SLVTP 1 M1 1 M2 1 M3 1 M4 1 M5 1 M6 1 M7 1 M8 1 M9 1
    liberty         gordes_itu_func_SS.lib, 1407 pins, arcs {min clock tree path} 2 {max clock tree path} 2 setup 739 hold 737 {Reg Clk to Q} 652

The LEF has the same die and the same 1,405 signal pins on the same layers and edges as the LEFs of runs 16 and 40.
The rebuilt grid gives 45 M9 supply shapes a rail in runs 40 and 51 (33 and 34 in run 16). The only change against
run 40's LEF is the obstruction on every layer, which ends at y = 181.811 um instead of 181.724 um, so a strip of
0.169 um along the north edge is left out of it. Both Liberty views again have 1,407 pins with 2 clock tree path
arcs, 739 setup, 737 hold and 652 clock-to-output arcs. The insertion rows below are read from the tables of the
committed views, and the other rows from the read-back, which agrees with those tables:

.. list-table:: Port arcs read back, runs 51 and 40 (ps)
   :header-rows: 1

   * - figure
     - run 51, SS
     - run 51, FF
     - run 40, SS
     - run 40, FF
   * - ``clk`` insertion, min and max (rise)
     - 249.3, 372.4
     - 171.3, 266.2
     - 255.8, 375.9
     - 175.7, 274.4
   * - ``cfg_clk`` insertion, min and max (rise)
     - 282.8, 307.4
     - 183.5, 198.5
     - 282.9, 307.5
     - 183.6, 197.7
   * - ``dc_rd_ready`` setup to ``clk``
     - 94.2
     - 21.5
     - 67.9
     - 8.2
   * - ``dc_rd_ready`` hold to ``clk``
     - 200.6
     - 162.0
     - 217.6
     - 184.1
   * - ``clk`` to ``ee_rsp_valid``, max (rise)
     - 455.0
     - 283.8
     - 455.6
     - 285.7
   * - ``clk`` to ``ee_rsp_valid``, min (fall)
     - 454.3
     - 283.5
     - 454.3
     - 285.3

The ``clk`` insertion is 3.5 to 8.2 ps shorter than run 40's, with the arm buffers at the core roots, and the hold
time of ``dc_rd_ready`` is 17.0 ps (SS) and 22.1 ps (FF) shorter. Its setup time grew by 26.3 ps at SS and 13.4 ps
at FF. The insertion of run 40 was about 120 ps shorter than run 16's at SS, and so were the hold times of the input
ports. The clock port driver was not written again for runs 40 and 51, so the 11.9 ps below is run 16's figure.

Clock port driver
-----------------

We wrote the SS view once more from the whole ``func.sdc``, with the clock ports' ``BUFx8`` driving cell, in a
scratch copy of the script. The driver moved every arc that we read by 11.9 ps:

.. list-table:: SS view of run 16 (ps)
   :header-rows: 1

   * - figure
     - with the driver
     - without (as ``make views`` writes it)
   * - ``clk`` insertion, max (rise)
     - 509.4
     - 497.5
   * - ``dc_rd_ready`` setup
     - 100.1
     - 111.9
   * - ``dc_rd_ready`` hold
     - 314.2
     - 302.3
   * - ``clk`` to ``ee_rsp_valid``, max
     - 1,191.7
     - 1,179.8

Repeatability and sign-off
--------------------------

Two ``make -j2 views`` runs on run 16's database gave the same LEF, Liberty views and mode SDCs, byte for byte, and
an SS view written in a session on two threads equalled the one written on one. ``signoff run --only rebuilt``, with
run 16's three abstracts in ``build/views/``, passed 3 of 3 items (the LEF equal, 0 Liberty entries different). The
release run of run 40's flow (run 43) wrote views identical to run 40's. No release run of run 51's flow has been
made yet.

Run 51's sign-off run failed ``rebuilt`` on all three abstracts (the LEF differs, and 5,186 and 5,210 Liberty entries
differ at SS and FF), because its clone of a137872 still held run 40's views. The committed views are now run 51's,
equal byte for byte to the files in its build.

``make -j2 views`` took 9 to 10 minutes on run 16's database. Each timing session needed about 3.5 minutes and 2.6 GB
on one thread there, and the netlists and LEF 25 seconds and 1.2 GB. In run 51 the Liberty sessions took about 1.5
minutes each and the netlists and LEF about 17 seconds, as the times of their files show. Memory was not measured in
run 51.

Known limitations
-----------------

These limits were found on run 16's views and seen again on run 51's, except where a run is named:

- The Liberty views model func only. Shift and capture at the chip level need the netlist with the mode SDCs.
- ``write_timing_model`` gives VDD and VSS as plain inputs without capacitance, and its setup and hold values are
  scalars, not tables on the input slew.
- The arcs already hold the block's 5% derates. A chip-level derate on the block's cell applies them a second time.
- With an ideal clock, OpenSTA takes the clock tree path of the model off the arcs ("macro clock tree delay"), so the
  chip should time the block with propagated clocks (run 16, not repeated).
- The LEF blocks every layer that the block uses, M8 and M9 included, so the chip's grid reaches the block only on
  its M9 supply pins and routes no signal across it. The obstruction stops 0.169 um short of the north edge in run
  51's LEF (0.256 um in run 40's), and the chip should cover that strip with a routing blockage of its own.

Not done: the LEF has not been placed or routed in a chip flow, the netlist with supplies has not been through LVS,
and the mode SDCs and SPEF were not read back on their own (each timing session reads the SPEF).
