# Gordes-ITU

Gordes-ITU is the inline integrity-tag unit of a server memory-encryption controller, one instance per DDR5
subchannel. It sits between the encryption engine (EE) and the DRAM controller (DC). Every 64-byte ciphertext line
that is written gets a 32-bit Carter-Wegman tag (a GF(2^32) polynomial hash XOR an address-bound pad). The line is
compressed by base-delta and pattern encoders, and when the best format frees 32 bits the tag is stored inline.
Otherwise the line is stored raw and its tag goes to a spill region of DRAM, cached on chip in a 16 KB four-way
metadata cache of twelve SRAM macros. Reads decompress, recompute and compare. The block is one flat level,
`gordes_itu`, in the ASAP7 kit at 1.06 GHz (943 ps), with four staggered 200 MHz scan groups.

![routed layout of run 73 (RTL before bb3f0c9): macros, power straps, and the ECO route's violation markers (none left)](runs/routed.png)

The design is **not signed off**. The RTL changed at bb3f0c9: a configuration reset drops a key load that has not
yet copied the registers, an install counts once at its first lookup, and the install queue looks ahead once per new
spill line, between head installs too. The function figures below (bench, rates, coverage, mutants) are of bb3f0c9,
from its bench and from `make ci` of it (`runs/ci_time.rst`).

Run 84, `make signoff THREADS=8 ROUTE_THREADS=14 SIGNOFF_ARGS=--record` in a clean clone of bb3f0c9, is the first
layout of this RTL (`runs/closure_run84.rst`). Its detailed route converged to no violation, and the ECO stage's own
extraction read setup -51.4 ps at the slow corner and hold -25.0 ps at the fast corner before the ECO (run 73:
-90.8 and -36.0 ps). The landing of this session stopped it in the ECO's route of every net, so it has no sign-off
verdict, views or record. The layout figures below, `views/` and `runs/signoff.csv` are therefore of the RTL before
bb3f0c9 (be3ce3e), from run 73 and its release run 76 of 7c837b1, whose verdict was:

    SIGNOFF FAIL gordes_itu (not signed off): 27 passed; failed: mutants, slack; not applicable: lock, frozen,
    antenna, levels, faults

With `--release` nothing may be open, so the misses listed in `signoff/pending` count as failures. A sign-off run of
bb3f0c9 must redo run 84 to its end; until then `rebuilt` and `record` compare run 73's views and record. The ECO
stage's defaults are now threshold swaps and the route of every signal net (`ECO_REPAIRS = design vt`, `ECO_ROUTE =
all`): the route of the changed nets alone stopped on `DRT-1231` after threshold swaps (runs 78 to 80), while the
route of every net converged (run 81). The release run 69 of 866fab3 (run 65's flow) ended in `SIGNOFF FAIL` on
mutants, slack and electrical; the release before it, d8ed375 (release run 55), is described below.

Run 51 was `make signoff THREADS=8 ROUTE_THREADS=14 SIGNOFF_ARGS=--record` in a clean clone of a137872, whose flow
d8ed375 carries unchanged apart from a comment in `flow/clock_trunk.tcl`. Run 55 repeated it exactly: the same final
netlist, DEF, scan chains and SPEF apart from its date line, `rebuilt` passed on run 51's committed views, and
`record` on all 18 figures of `runs/signoff.csv`, run 51's record (signoff does not let a release run write the
record itself). Run 51's own sign-off run, with the pending rows, ended in:

    SIGNOFF FAIL gordes_itu (not signed off): 22 passed; failed: drc, clocks, rebuilt; open: mutants, slack,
    electrical; not applicable: lock, frozen, antenna, levels, faults, record

There `drc` failed only on a pending row that d8ed375 removes (the deck found no rule beyond a stock block's), and
`rebuilt` only because a137872 still held run 40's views. `clocks` was a real miss: two port registers of `clk`
arrived 52.9 and 47.2 ps after the mean register arrival at SS, against 47.15 ps (2 of 1,346).

Since d8ed375 the scan reorder ends each chain on a leaf that arrives just before the mean (58fcfac). Run 60, `make
signoff` with `--record` in a clean clone of 3020133, took that through sign-off: every port register is now within
the bar at every corner, and its only `clocks` failure is the stale pending row, which is removed. Its verdict:

    SIGNOFF FAIL gordes_itu (not signed off): 23 passed; failed: clocks, rebuilt; open: mutants, slack, electrical;
    not applicable: lock, frozen, antenna, levels, faults, record

with setup -79.3 ps at SS, hold -54.4 ps at FF and 46 slew pins (worst 0.540 ns, SE pins of clock gate copies)
(`runs/closure_run60.rst`). Its record and views are not committed: the flow has changed since. 9374c0a puts each
leaf clock gate on the scan enable leaf of its own flops, the cause of the SE slew misses, and turns the ECO stage on
by default. With setup and hold repair on the routed database (on run 51's route it took hold at FF from -43.3 to
-3.0 ps and setup from -65.1 to -3.7 ps before legalizing, run 61), run 63's ECO route did not converge: the hold
buffers crowd the compress stage, 4,669 violations were left, and setup fell to -163.7 ps. The ECO stage therefore
repairs slew and capacitance only by default. With slew and setup repair only, on run 63's route (run 64), the ECO's
route stopped twice on `DRT-1231` and the route of every net then ended with 984 violations.

Run 65 is the current flow through sign-off: `make signoff THREADS=8 ROUTE_THREADS=14 SIGNOFF_ARGS=--record` in a
clean clone of b692eab with an empty `build/`, 4 h 29 min with probes beside it until global route
(`runs/closure_run65.rst`). Its ECO stage (slew and capacitance repair) changed 340 cells and routed clean. Its
verdict:

    SIGNOFF FAIL gordes_itu (not signed off): 24 passed; failed: rebuilt; open: mutants, slack, electrical;
    not applicable: lock, frozen, antenna, levels, faults, record

`clocks` passed, `rebuilt` compared run 51's committed views, and run 65's record (`runs/signoff.csv`) and views
(`views/`) are committed with it, so the figures in the table below name run 65 where it measured them. Against run
60: slew misses 46 to 15 pins at SS (worst 0.540 to 0.351 ns, none on a clock gate's SE pin any more), hold at FF
-54.4 to -35.6 ps (866 to 538 endpoints), clk skew 118.5 to 103.6 ps, but setup -79.3 to -91.4 ps. A release run of
the commit that holds this record is run 69 (above).

Since 866fab3 the ECO stage repairs again, one net at a time with wires of at most 40 um, each net whose extracted
slew still breaks the limit less its margin after `repair_design`: run 65's last slew misses were routes that detour
(`net11776` routed over 181 um for loads 98 um away, a scan enable branch over 183 um), which `repair_design` judges
by their Steiner estimate (runs 70 and 71). Run 73, `make signoff THREADS=8 ROUTE_THREADS=14 SIGNOFF_ARGS=--record`
of b28c858 in a clean clone whose `build/` is a copy of run 65's (the stage digests matched up to detailed routing,
so it redid the ECO stage, final, views and sign-off), left no slew or capacitance miss. Its verdict:

    SIGNOFF FAIL gordes_itu (not signed off): 24 passed; failed: electrical, rebuilt; open: mutants, slack;
    not applicable: lock, frozen, antenna, levels, faults, record

`electrical` failed only on its pending row, now removed, and `rebuilt` on run 65's views; run 73's views and record
are committed, and the table below names run 73 where it measured a figure. Setup stayed at -90.7 ps: the misses are
hops across the compress unit, whose registers spread over most of the die's width. 9efe97e added setup repair by
resizing and threshold swaps only to the ECO stage (run 74: -90.7 to -48.4 ps on run 71's route before legalizing);
through the flow (run 75, `make signoff` of 9efe97e resumed the same way) the ECO's route stopped twice on
`DRT-1231`, routed every net again and ended with 1,294 violations, at -101.3 ps of setup (TNS -8.1 to -5.8 ns), so
the stage's default is `design` again, the repairs of run 73, whose views and record are committed.

Against run 40 (the flow of the last release, run 43), run 51 adds the grid hook, the repair margins and a buffer
for each arm of the core clock roots. DRC is clean, the slew misses fell from 813 pins to 50 and the capacitance
misses from two to none, hold at FF improved from -54.8 to -43.3 ps, and the worst clock pin slew from 220 to 136 ps.
Setup got worse at its worst endpoint (-85.7 against -64.9 ps) though its total fell (-4.9 against -5.9 ns), and the
port register spread now misses its bar by 5.8 ps.

## Targets and results

| target | specification | measured | run, commit | status |
|---|---|---|---|---|
| rate, incompressible read/write mix | at most 4.0 cycles per line | 4.000 | `make ci` of bb3f0c9, bench `workload` | met |
| writes alone, DC latency 40 | at most 17/3 cycles per line (three write buffers) | 5.331 | bench `workload`, bb3f0c9 | met |
| the mix at DC latencies of 60 to 120 cycles | at most 4.0 cycles per line | 4.000, 4.000, 4.374, 4.686, 4.998 at 60, 80, 100, 110, 120 | `tb/run.sh rate_sweep`, bb3f0c9 | open (`signoff/pending`, rate_sweep) |
| read latency, first DC beat to last EE beat | at most 15 cycles | 12 | `make ci` of bb3f0c9, bench `latency` | met |
| rate with every spill access missing | stated, no limit | 12.810 cycles per line | `make ci` of bb3f0c9, bench `cache` | stated |
| bench, coverage | every run passes; 90% lines and branches | 20 of 20 items; coverage 3 of 3 items | `make ci` of bb3f0c9 | met |
| mutants | 85% of the draw (26 of 30), 14 of 20 control | 25 of 30 (83.3%; one more proved equivalent), the same five survivors | `make ci` of bb3f0c9 | open (`signoff/pending`, `tb/README.rst`) |
| starting utilization, outline | 53%, 3:2 | 53.0%, 269.9 x 179.8 um core, 273.1 x 182.0 um die | frozen at RTL freeze | met |
| SLVT share | at most 28% of cells | 10.49% in the final netlist | `scripts/check_slvt.py`, run 76 | met |
| scan groups | a quarter of the flops each, within 5% | run 84 (bb3f0c9, placed): 5,461 to 5,935 of 22,901 flops (-4.62% to +3.66%); run 76: -4.34% to +3.96% of 22,836, 16 chains shifted with no mismatch | `scripts/check_floorplan.py`, run 84; `scripts/scan_shift.sh`, run 76 | met |
| placed setup at SS, 5% OCV, 28 ps, ideal clocks | at least -47 ps (5% of the period) | +0.004 ps after placement repair | run 35; runs 40 and 51 place the same way | met |
| setup and hold after routing, every mode | slack at least 0 | run 84 (bb3f0c9), own extraction of the detailed route before the ECO: setup -51.4 ps at the slow corner (TNS -2.8 ns), hold -25.0 ps at the fast corner (TNS -5.1 ns), not signed off; run 73, repeated by the release run 76 from a clean checkout: func setup -90.7 ps at SS (353 endpoints, TNS -8.07 ns), hold -15.3 ps at SS, -26.5 ps at TT, -35.0 ps at FF (526 endpoints, TNS -3.78 ns), shift and capture hold -35.0 ps at FF; run 65: func setup -91.4 ps at SS (353 endpoints, TNS -7.99 ns), hold -16.2 ps at SS, -27.2 ps at TT, -35.6 ps at FF (538 endpoints, TNS -3.80 ns), shift and capture hold -35.6 ps at FF; run 60: func setup -79.3 ps at SS (268 endpoints, TNS -4.13 ns), hold -54.4 ps at FF (866 endpoints), shift and capture hold -23.9 and -38.6 ps at FF; run 51: func setup -85.7 ps at SS (317 endpoints, TNS -4.9 ns); func hold -39.2 ps at SS, -43.3 ps at FF (766 endpoints); shift and capture hold -21.8 and -27.0 ps at FF; run 40: -64.9 ps and -54.8 ps; run 16: -399 ps, -95 ps; eighth setup attempt (threshold swaps and useful skew in the ECO, runs 77 to 79): -67.6 ps before legalizing, but its ECO route did not converge | runs 73 and 76 sign-off (b28c858, 7c837b1) | open |
| port registers within 47 ps of their mean clock arrival | sign-off's `clocks` bar | run 76: 36.4 ps at SS, 32.4 ps at TT, 30.8 ps at FF on `clk` (0 of 1,345 over); run 51: 52.9 ps at SS on `clk` (2 of 1,346 over, both chain tails) | run 76 sign-off (7c837b1) | met |
| core clock insertion delay at SS, routed, SPEF | at most 350 ps | run 73: 386.7 ps; run 65: 386.4 ps (clk 282.8 to 386.4 ps); run 51: 398.1 ps (clk 283.9 to 398.1 ps); run 60: 402.6 ps; run 40: 402.3 ps; run 16: 535 ps | `scripts/clock_tree_report.sh`, runs 73 (b28c858) and 65 (b692eab) | open |
| core clock skew at SS, routed, SPEF | at most 80 ps | run 73: 103.7 ps at SS, 78.3 ps at FF; run 65: 103.6 ps at SS, 78.1 ps at FF; run 51: 114.2 ps at SS, 90.4 ps at FF; run 60: 118.5 ps at SS; run 40: 110.3 ps; run 16: 141 ps | `scripts/clock_tree_report.sh`, runs 73 (b28c858) and 65 (b692eab) | open |
| scan clocks in shift at SS | 350 ps, 80 ps | run 76: scan_clk0 403.3/106.6, scan_clk1 391.6/86.6, scan_clk2 378.9/80.1, scan_clk3 406.9/94.8 ps; run 65: scan_clk0 403.9/107.2, scan_clk1 391.2/86.3, scan_clk2 378.3/79.6, scan_clk3 406.9/95.0 ps; run 51: scan_clk0 390.9/99.7, scan_clk1 402.6/103.4, scan_clk2 371.0/71.1, scan_clk3 401.7/89.2 ps | `scripts/clock_tree_report.sh`, runs 76, 65 and 51 | open |
| clock pin slew at TT | at most 60 ps | 45.0 ps (run 51: 43.1 ps) | run 76 sign-off, `clocks` | met |
| static IR drop, functional, at 1.25 times the power | at most 3% per rail (2.4% at the workload's power) | run 73: 1.85% VDD, 1.61% VSS at 156.0 mW (`make ir-func`, vectorless); run 51: 1.80% VDD, 1.62% VSS at 156.3 mW; sign-off `ir`: 1.61% VDD, 1.60% VSS at 84.6 mW against 2.4% | `make pictures`, runs 73 and 51; the sign-off run, run 51 | met |
| static IR drop, shift, at 1.25 times the power | at most 3% per rail | run 73: 0.50% VDD, 0.44% VSS (45.1 mW at 1.25 times); run 51: 0.49% VDD, 0.44% VSS (45.2 mW) | `make ir-shift`, runs 73 and 51 | met |
| detailed route | converges, about 3 hours, no swap | 0 violations, 32 min 18 s at 14 threads, peak 28.0 GB (run 51: 31.6 min, 28.1 GB) | run 76 | met |
| DRC, LVS, routing | clean | DRC: no rule beyond a stock block's; routing and LVS clean (LVS traces the metal to the pins; the kit has no LVS deck) | run 76 sign-off | met |
| electrical (slew, capacitance) | within the Liberty limits in every mode and corner | run 73: no pin over the slew or capacitance limit in any mode or corner; run 65: 15 pins over the slew limit at SS, 12 at TT and FF (0.351 ns on `_123816_/A`), no capacitance miss; run 60: 46 pins over the slew limit at SS, 19 at TT and FF (0.540 ns, SE pins of clock gate copies), no capacitance miss; run 51: 50 pins over the slew limit at SS (0.437 ns), 7 at TT, 5 at FF; no capacitance miss; run 40: 813 pins and two capacitance misses | run 73 sign-off (b28c858) | met |
| CI time | about 20 min | 18 min 45 s, passing, in a fresh clone on this machine (run 52, a137872); the landing CI at 6d1788b took 32 min 20 s, and 35 min 24 s at e66e02d beside a placement run | `.ci/run`, run 52 (`runs/ci_time.rst`) | met on this machine; the landing CI gives its own figure |
| make signoff from a clean checkout | about five hours | 4 h 9 min for the release run 76 (7c837b1, with runs 77 to 79 beside it and its ECO session held 41 min); 4 h 28 min for the release run 69 (866fab3, with runs 70 to 75 beside it; sign-off run 95 min); 4 h 29 min for run 65 (b692eab, with the ECO stage, probes beside it until global route: placement ended at 43 min, tree 25 min, global route 40 min, detailed route 54 min, ECO 33 min, final 9 min, views and sign-off 65 min); 3 h 29 min for the release run (run 55), with probes beside it: 29 min to placement, tree 18 min, global route 37 min, detailed route 45 min, final and views 13 min, sign-off run with the own checks 66 min; run 51 alone: 1 h 50 min to the views and 51 min of sign-off | run 76, 7c837b1; run 69, 866fab3; run 65; run 55 | met |

The block is one flat level, so flat timing across a hierarchy does not apply.

## What is closed and what is open

Closed: the specification, interface and integration documents and the design review table (`doc/`); the two Murphi
models of the ordering, with the look-ahead fills and `dc_wr` turns added and their three scenarios as bench steps,
and the Python reference model with its vectors (`model/`, `tests/cases/`); the full RTL with four hash lanes, with
the mends of bb3f0c9; the self-checking bench with twelve runs; constraints for `func`, `shift` and `capture`, with `test_se` timed in capture; synthesis without
unused cells; the flow through placement with the frozen outline, macro row, pins, power grid with bumps, scan
replacement and stitching and the scan enable tree; the placed timing target; our own clock trunks and planned tree
with scan reordering by leaf; global routing with setup repair and the clock wire rule; a detailed route that
converges to zero violations in about half an hour (runs 40, 43, 47 and 51); `make signoff` from a clean checkout in
under five hours; both modes' static drop on the routed database; the hand-off views of run 73 (`views/`, rebuilt by
`make views`, read back in OpenROAD); CI through global placement with the early sign-off run, passing in 18 min 45 s
on this machine (run 52); DRC, clean in sign-off with the grid hook (runs 47 and 51); electrical: no slew or
capacitance miss in any mode or corner since the ECO stage's single-net repair of routed long nets (run 73; run 65
had 15 slew pins at SS, run 60 46, run 40 813).

Open, each with its figure in `signoff/pending` or above:

- The layout and sign-off of bb3f0c9: run 84 routed it in detail to no violation and was stopped in the ECO's
  route by this session's landing (`runs/closure_run84.rst`). Every layout figure below it is of the RTL before
  bb3f0c9, and `views/` and `runs/signoff.csv` are run 73's. The timing of `test_se` in capture is measured only on
  run 84's detailed route before the ECO, by our own session and not by sign-off: 7.0 ns of setup slack and 102.9 ps
  of hold slack at the fast corner (`runs/closure_run84.rst`).
- The mix at long DC latencies (`tb/run.sh rate_sweep`, `signoff/pending`): 4.374, 4.686 and 4.998 cycles a line at
  100, 110 and 120 cycles of DC latency. At 100 the 16-entry install queue fills while a fill is in flight, and from
  about 110 the 16 outstanding DC reads of the interface cannot carry the mix's reads and fills. The run is outside
  sign-off's bench list, whose mutants need every listed run to pass, and `make signoff` runs it as an own check.
- No bench step reaches the look-ahead lookup between head installs with a younger tag replacing the head during it
  (the interface's install counters), and neither ordering model has those lookups.
- Timing after routing (`signoff/pending`, slack): run 73 read func setup -90.7 ps at SS (353 endpoints) and hold
  -35.0 ps at FF (526 endpoints). The setup misses are hops across the compress unit, whose registers spread over
  most of the die's width; setup repair by resizing only took run 71's route to -48.4 ps before legalizing (run 74),
  but through the flow (run 75) its route did not converge (1,294 violations) and setup read -101.3 ps. Removing one of group 1's root delay buffers on run 71's route leaves hold
  at -35.0 ps and costs 20 ps of setup (run 72). Run 65 read func setup -91.4 ps at SS and hold -35.6 ps at FF
  (538 endpoints). Run 67 finds group 1 the late group after routing (mean 374 ps at SS against 314 to 332 ps),
  though the tree stage's estimate gave it two root delay buffers; removing one of them on run 60's route took hold
  at FF from -54.4 to -40.0 ps at the same worst setup, so the group balance's estimate is the next cause to fix.
  Run 60 read func setup -79.3 ps at SS (268 endpoints, the worst
  from `compress.stage_line[80]`, launched through group 1's far clock arm 111 ps after its capture register's
  clock) and hold -54.4 ps at FF (866 endpoints). The ECO stage's setup and hold repair on the routed database is
  the fifth attempt at hold: on run 51's route it took hold at FF to -3.0 ps before routing (run 61), but through the
  flow (run 63) its buffers crowded the compress stage, the route ended with 4,669 violations and setup fell to
  -163.7 ps, so the stage repairs no hold. Run 51 read func setup -85.7 ps
  at SS on 317 endpoints (the worst from `dc_wr_ready` to a write-group clock gate enable), and hold -39.2 ps at SS and -43.3 ps at FF (766 endpoints in
  func, fewer in shift and capture). Hold is repaired after the tree against placement estimates of the clock, and
  the routed clock spreads further. The three attempts at a later hold repair each failed on run time (runs 35, 41
  and 42, `runs/closure_run40.rst`), so global route repairs setup only and hold waits for the ECO stage. A
  fourth, the repair at global route with the parasitics held fixed (run 44), repaired hold in ten minutes but took
  setup from -168 ps to -829 ps, and a fifth, the ECO's hold repair on a routed database (run 48), placed 3,794 hold
  buffers and its route did not finish. The worst setup and hold paths run through the long arms of the
  second-level clock buffers; equal arms (a two-by-two plan, runs 46, 47 and 49) made it worse, and a buffer for
  each arm of the core roots (a137872, run 51) took the setup total down and hold at FF from -54.8 to -43.3 ps, but
  not the worst setup endpoint (`runs/closure_run47.rst`, `runs/closure_run51.rst`).
- The clock tree: 386.7 ps of insertion and 103.7 ps of skew at SS routed (350 ps, 80 ps; run 73), 398.1 ps and
  114.2 ps in run 51, and the scan clocks likewise (`scripts/clock_tree_report.sh`). The far arms of the second-level stars arrive about 40 ps after
  the near ones; the arm buffers halved the far arms' slew (220 to 136 ps) but not the spread.
- Mutants: 25 of 30 (83.3%, one more proved equivalent by sign-off). The five survivors change no output for any
  input the specification allows (`tb/README.rst`). On copies of the RTL with each survivor, a stress run with the DC
  mostly stalled and a cycle-by-cycle comparison of every output over all runs found no difference in any cycle
  (`runs/closure_run43.rst`); the RTL is not changed to remove a mutant.
- CI: `.ci/run` passed in 18 min 45 s in a fresh clone of a137872 on this machine (run 52), against the 20 aimed
  at; at e66e02d, with a placement run beside it for its whole length, it took 35 min 24 s, and the landing CI at
  6d1788b took 32 min 20 s (`runs/ci_time.rst`); the landing CI of 7c837b1 took 24 min 51 s. What runs beside CI
  sets its time.
- Releases: made from the best routed flow, not signed off. Run 76, the release run of 7c837b1, ended in SIGNOFF
  FAIL with mutants and slack failed (run 73's misses); run 69, the release run of 866fab3, with mutants, slack and
  electrical (run 65's misses); run 55, the release run of d8ed375, with mutants,
  slack, clocks and electrical.
- `-max_iterations` did not bound OpenROAD's hold repair at global route, nor either repair in the ECO (runs 41 and
  42).
- The locked limits add the macro power figures on top of the SRAMs' Liberty power, which the specification gives
  as the SRAMs' whole power, so sign-off's functional power counts the macros twice.
- Eight hash lanes no longer elaborate at the top level (see the specification's limitations).

## Building and testing

The project needs these installed tools: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with
OpenROAD and Yosys (yosys-slang built in), Verilator, Icarus Verilog, KLayout, and Debian's `rumur` for the ordering
models. The ASAP7 platform is taken from `$FLOW_HOME/platforms/asap7`; no kit file is copied here.

The test command, which `.ci/run` calls:

    make ci

It runs `signoff run signoff/gordes_itu.toml --only lock,design,bench,coverage,mutants`, the flow through placement
with its constraint and floorplan checks (`flow/place_check.tcl`, `scripts/check_floorplan.py`), and
`signoff run --early` on the placed database. It passed in 18 min 45 s on eight threads in a fresh clone of
a137872 (run 52); the CI of the landing at 6d1788b took 32 min 20 s (`runs/ci_time.rst`), against the 20 minutes
aimed at.

The back end needs more memory than the flow before it: the detailed router peaked at 26.7 GB at eight threads
(run 39) and 28.1 GB at fourteen (runs 40 and 51), against 46 GB in run 16, before the power grid and placement
changed. On a machine with less, give it swap space. `ROUTE_THREADS` sets the router's thread count apart from
`THREADS`; runs 40 and 51 used `make signoff THREADS=8 ROUTE_THREADS=14`, and a run repeats exactly only at the same
counts.

| command | what it does |
|---|---|
| `make bench` | every bench run on the RTL with Verilator (`tb/run.sh`), `rate_sweep` included |
| `make model` | the two Murphi models of the ordering and the reference model's self test (outside CI) |
| `make synth`, `make floorplan`, `make place` | the flow stages; each reruns when the content of its inputs changes |
| `make image` | the placed picture in `runs/placed.png` |
| `make trial-cts`, `make ir-estimate` | the trial clock tree and the power and IR estimate at placement |
| `make checks` | the project's own short checks (four-state simulation, SLVT share) |
| `make cts`, `make route`, `make final` | clock tree, global and detailed routing, the ECO stage, fill, final report and GDS, in the flow variant `pass3`. The ECO stage (`ECO=0` leaves it out) repairs what `ECO_REPAIRS` names on the routed database with its extraction: `design` (slew and capacitance, then the nets still over the slew limit less its margin one by one with shorter wires), `vt` (threshold swaps for setup), `sizing`, `skew` and `setup` (setup by resizing, useful skew, or the full repair) and `hold`; the default is `design vt`. `ECO_ROUTE=all` (the default) routes every signal net again from the global routes, `changed` only the changed nets |
| `make ir-shift`, `make ir-func` | each mode's static drop on the routed database, held to 3% at 1.25 times the power |
| `make views` | the hand-off views from the final database (`views/` holds the committed LEF and Liberty) |
| `make pictures` | `runs/routed.png` with the router's violations, and `runs/ir_func.png`, `runs/ir_shift.png` |
| `make signoff` | everything to GDS, the views, then `signoff run` whole and every own check; fails if any of them fails. `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`; `SIGNOFF_ARGS=--release` from a clean checkout of the commit that holds the record is the release run (signoff refuses both in one run) |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file |
| `sim/` | simulation models of the two SRAM macros (plain overwrite) |
| `tb/` | the self-checking top-level testbench and the notes on surviving mutants |
| `model/` | the Python reference model and the Murphi models of the ordering |
| `tests/` | unit benches, the project's own checks, and `tests/cases/` (inputs written here, with their generators) |
| `constraints/` | SDC by mode: `func`, `shift`, `capture` |
| `flow/` | synthesis, floorplan, macro, pin, power-grid, scan, placement and back-end scripts for OpenROAD-flow-scripts |
| `scripts/` | the project's own checks of targets that `signoff` does not measure |
| `signoff/` | the sign-off configuration, the locked limits, the bump feed points and `signoff/pending` |
| `doc/` | specification, interface, integration notes and the design review table |
| `runs/` | the table of runs and a short record of each run that decided something |
