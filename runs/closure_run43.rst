Release run and closure attempts after run 40
=============================================

Run 43 is the release run. Beside it, run 44 tried the hold repair at global route once more, and two probes on
copies of the RTL looked for a legal test that kills a surviving mutant. The grid's DRC marker was traced to its
cause on run 40's grid database.

Run 43: the release run
-----------------------

Run 43 is ``make signoff THREADS=8 ROUTE_THREADS=14 SIGNOFF_ARGS=--release`` in a fresh clone of 5de6b5b with an
empty ``build/``, started at 08:18 UTC. 5de6b5b holds run 40's record and views and differs from run 40's flow only
in the Makefile (the views three at a time, the own checks beside the sign-off run) and a comment, so its stages
should repeat run 40's at the same thread counts. Synthesis gave the same netlist (same checksum as run 40's) and the
tree ended with the same slack (``worst slack min -34.0``, ``tns min -98.3``).

The run ended at 13:11 UTC, 4 h 53 min after it started, with no restart. It reproduced run 40 exactly: the final
netlist and DEF are the same files, the SPEF differs only in its date line, and the views equal the committed ones
byte for byte. The sign-off run's record check found all 18 figures within 2% of ``runs/signoff.csv`` (run 40's).
Its verdict line::

    SIGNOFF FAIL gordes_itu (not signed off): 25 passed; failed: mutants, drc, slack, electrical; not applicable:
    lock, frozen, antenna, levels, faults

With ``--release`` the pending rows do not hold a check open, so the four open checks fail. Their figures are run
40's to the digit: setup -64.9 ps at SS (313 endpoints), hold -54.8 ps at FF (841 endpoints in func), 813 slew pins
at SS, V7.AUX.1 with 14 markers, mutants 25 of 30. ``lock`` is not applicable in a clone outside the project's
folder, which has no locked limits beside it. Every own check passed except ``scripts/clock_tree_report.sh`` (clk
402.3 ps, 110.3 ps at SS, as run 40): four-state, SLVT share 10.54%, floorplan, shift drop 0.49% a rail at 1.25
times, scan shift through 16 chains, and BIST on the final netlist.

=================================== ============ ====================================================
stage                               wall time    notes
=================================== ============ ====================================================
synthesis                           6 min        Yosys 5 min 41 s
floorplan, macros, grid             4 min
global placement                    9 min        placer 7 min 44 s
resizing and detailed placement     18 min
placement checks                    15 min       three modes, one after another
clock tree                          30 min
global route                        61 min       run 44 shared the cores (run 40: 54 min)
detailed route                      55 min       14 threads, peak 27.0 GB, 0 violations after 6 iterations
route stage, fill, final report     14 min
views                               6 min        three at a time
sign-off run (own checks beside)    75 min       ``-j 8``
total                               4 h 53 min
=================================== ============ ====================================================

Run 44: hold repair at global route with the parasitics held fixed
------------------------------------------------------------------

The hold repair at global route costs most of an hour (runs 35 and 41) because every move routes its nets again
incrementally, and the ECO after the detailed route costs a second route (run 42). Run 44 tried a third place: at
global route, with the global routes' parasitics written to a SPEF and read back, so that a move re-routes nothing,
and one incremental global route after the repair. It ran on run 40's global route database (``5_1_grt.odb``) with
six threads, in a scratch checkout, with a script of its own that re-runs the stage's global route (the database
keeps the guides, and ``read_guides`` gives no parasitics: ``GRT-0008``).

The first try estimated the parasitics from the global routes, read the SPEF and repaired. The repair kept the
global routes as its parasitic source and so re-routed each move again, at 180 iterations in five minutes; we
stopped it. The second try set the source to placement estimates after reading the SPEF (``est::set_parasitics_src
placement``), so that only the nets a move changes are estimated again, from their placement.

======================================== =============== =============== ================ ============
step (run 44, second try)                setup SS (ps)   setup TNS SS    hold FF (ps)     hold TNS FF
======================================== =============== =============== ================ ============
global route of run 40's database        -172.6          -5.0 ns         -73.4            -23.1 ns
same, from the SPEF                      -168.4          -3.3 ns         -73.6            -24.2 ns
after the hold repair (10 min 18 s)      -168.4          -17.1 ns        -39.6            -0.1 ns
after the incremental global route       -829.3          -337.2 ns       -37.9            -0.0 ns
(4 min 42 s, 4,497 cells new or resized)
a fresh global route of that database    -297.5          -87.5 ns        -62.2            -47.1 ns
======================================== =============== =============== ================ ============

The repair itself is quick: 2,468 endpoints, TNS from -24.2 ns to -0.1 ns in ten minutes, with only a few endpoints
left at -39.6 ps (``RSZ-0064``, worst ``compress.payload_6[35]`` and the scan input of ``control.counters[115]``).
But it does not carry to the routes. With placement estimates on the whole database, setup went from -67.9 ps
(TNS -1.2 ns) before the repair to -123.1 ps (TNS -21.4 ns) after it; the worst path then runs from
``compress.in_line[83]`` through a hold buffer on its output (97.5 ps) into the base-delta encoders. The hold
buffers went onto the startpoints that the setup-critical encoder paths share with the short paths into
``compress.payload_6``. The incremental global route then routed the new nets much longer than their placement
estimate (-829.3 ps), and a fresh global route of the same netlist read -297.5 ps and hold at -62.2 ps again.

Note also that the global route of the same database differs by run: run 40's stage ended at -21.2 ps setup and
-53.7 ps hold (its incremental routes), where run 44's fresh global route of that database read -172.6 ps and
-73.4 ps. A repair judged on one global route does not hold on another.

The cause is the one that run 40 shows after the detailed route: the startpoints in ``compress.in_line`` drive both
the encoders' long paths and short paths into ``compress.payload_6``, and the clock skew between those registers
(110 ps across the tree) takes both the setup and the hold margin. We did not adopt the change. It is the fourth
attempt at the hold misses after the tree; the next step is the skew in that region, not another repair.

Supply vias on sliver overlaps (V7.AUX.1)
-----------------------------------------

Run 40's only DRC rule beyond a stock block, V7.AUX.1 ("V7 must be inside M7 and M8"), marks 14 cuts at y = 169.080
to 169.092 um, x = 132.4 to 135.3 um. Read from the GDS there:

- a tag macro grid M7 strap starts at y = 169.060 um, 20 nm below the end of the core's M8 strap (167.08 to
  169.08 um);
- pdngen still placed ``via7_8_544_8_1_7_78_78`` on that overlap: an M8 enclosure 8 nm tall and seven 32 nm cuts
  from 169.060 to 169.092 um, which stand 12 nm past the M8 strap.

A search of run 40's grid database for supply vias whose cuts are not inside their own metal found six such vias,
all ``via7_8_544_8_1_7_78_78`` on VDD along y = 169.06 um (the 14 markers are two of them, inside the windows that
sign-off samples). ``flow/pdn_vias.tcl`` (POST_PDN_TCL) now removes every supply via of that kind after pdngen and
stops the stage if any is left. On run 40's grid database it removed the six and found none left, and ``make grid`` of f63d716 removed the same six in the flow's own grid stage. The strap ends
keep their other vias. The change lands after the release commit and has not been through a full run, so sign-off
has not yet seen the grid without these vias.

Surviving mutants
-----------------

Two probes on copies of the RTL, each with one of the five surviving mutants (9, 17, 19, 20, 28) applied:

- A stress run with the DC ready on ``dc_rd`` and ``dc_wr`` only 2 to 50% of the time while the EE issues 3,000 reads
  and writes over 1,024 lines, with monitors on the hazard table's fill and the drain terms. Every mutated copy
  passed it and all bench runs. The fullest hazard table held 12 entries and the highest entry granted was 11, which
  led to the corrected bound in the survivors table (a grant sees at most 12 valid entries).
- Every top-level output written at every clock edge for the twelve bench runs, the six random-start reset runs and
  three stress variants, on the unmutated copy and on each mutated one, and compared. No output differs in any cycle,
  valid or not, for any of the five. A copy whose free search skips entries 2 to 4 (so that grants reach entry 13)
  with mutant 20 added differs from cycle 2,905 of ``stalls`` seed 1 and fails the bench at cycle 5,978, so the
  comparison sees a change at the ports when there is one.

So no check on the outputs, in valid cycles or idle ones, can catch these five under inputs the specification
allows. The probes' copies and scripts were scratch work and are not kept; the survivors table in the bench notes
has the reasons.

Where the routed clock spread comes from
----------------------------------------

Run 40's worst setup path (SS) and worst hold path (FF), read with one corner loaded and the final SPEF, each take
one slow branch of the tree's second level:

================================ ====================================================== ===========================
path                             clock branch (stage delay)                             slack
================================ ====================================================== ===========================
setup, ``compress.in_line[297]`` launch: ``group0_mux_tree`` to ``group0_mux_tree_3``   -64.9 ps at SS
to ``u_base2_delta1`` encoder    (102.7 ps); capture: ``group1_mux_tree`` to
                                 ``group1_mux_tree_1`` (33.2 ps)
hold, ``u_base4_delta1``         launch: ``group1_mux_tree`` to ``group1_mux_tree_1``   -54.8 ps at FF
``fits_zero[3]`` to              (21.9 ps); capture: ``group1_mux_tree`` to
``compress.payload_6[35]``       ``group1_mux_tree_2`` (96.3 ps)
================================ ====================================================== ===========================

The other branches of the same level take 20 to 40 ps. Each second-level buffer drives four children in a star
whose arms differ: ``group0_mux_tree`` at (146.6, 71.3) um reaches ``group0_mux_tree_3`` and ``group0_mux_tree_0``
about 97 um away on either side and the other two at 35 and 47 um, and ``group1_mux_tree`` at (136.0, 63.2) um
reaches ``group1_mux_tree_2`` at (204.8, 33.2) um. The tree was balanced on M5 wire estimates at placement (77 ps of
spread in run 35), and the long arms' routed RC is what grows. The clock pin slew of 220 ps at
``group1_mux_tree_2/A`` is at the end of such an arm.

Run 45 asked whether the trunk's rule (double width and spacing) on these nets makes the global router detour. Two
global routes of run 40's tree database, side by side at three threads, one as the flow has it and one with the rule
taken off the 20 second-level nets (the layers kept at M5 to M7):

============================== ========================== ==========================
figure at global route         rule on (as the flow)      rule off
============================== ========================== ==========================
``group0_mux_tree`` net        368.8 um                   369.4 um
``group1_mux_tree`` net        331.2 um                   339.2 um
``group0_mux_tree_2`` net      226.3 um                   226.3 um
clk register arrivals          294.3 to 400.7 ps (106.4)  293.6 to 430.8 ps (137.2)
hold at FF                     -29.7 ps, TNS -9.2 ns      -48.0 ps, TNS -27.6 ns
setup at SS                    -238.1 ps, TNS -62.2 ns    -238.1 ps, TNS -69.3 ns
============================== ========================== ==========================

The global router does not detour these nets much with or without the rule (the net lengths are within 3%), and the
rule takes 31 ps off the spread, so it stays. (These routes have no repair after the tree yet, so their setup is
that of the tree's database, not of the stage.)

The compressor's registers sit under all four leaves of groups 0 and 1: at SS ``compress.in_line`` reaches its
registers at 338.5 to 389.4 ps, ``compress.payload_6`` at 305.8 to 396.6 ps and the base-delta encoders at 294.1 to
401.5 ps. So the setup and the hold misses both come from these two branches, and run 44's hold buffers went onto
paths that the same skew makes setup-critical. The next attempt is on the tree: second-level arms of equal length, or a repeater on each long
arm so that its delay rests on cells rather than on the routed RC, judged by the branch delays at global route.
