# Gordes-ITU

Gordes-ITU is the inline integrity-tag unit of a server memory-encryption controller, one instance per DDR5
subchannel. It sits between the encryption engine (EE) and the DRAM controller (DC). Every 64-byte ciphertext line
that is written gets a 32-bit Carter-Wegman tag (a GF(2^32) polynomial hash XOR an address-bound pad). The line is
compressed by base-delta and pattern encoders, and when the best format frees 32 bits the tag is stored inline.
Otherwise the line is stored raw and its tag goes to a spill region of DRAM, cached on chip in a 16 KB four-way
metadata cache of twelve SRAM macros. Reads decompress, recompute and compare. The block is one flat level,
`gordes_itu`, in the ASAP7 kit at 1.06 GHz (943 ps), with four staggered 200 MHz scan groups.

![placed layout, each unit's flops in their own colour](runs/placed.png)

The design is **not signed off**. The RTL is frozen at commit be3ce3e, which changed the reset distribution after
the first freeze (ae51631) to meet timing at the ports. The last `make signoff` that ran to the end is run 16 (commit
f6fd03a, the first frozen RTL, the stock clock tree, the router stopped after its first iteration): its sign-off
results stand in `runs/clean_signoff_run16.rst` and `signoff/pending`. The closure run 35 (`make final` in a fresh
clone of 17d8d34, `runs/closure_run35.rst`) rebuilt the new RTL through placement, our own clock trunks and planned
tree with scan reordering, and global routing with repair, and was stopped in its hold repair at global route, whose
cause (the clock wires) the flow now fixes (runs 36 to 38). Run 39 routed run 38's global route in detail and
converged to zero router violations, but it was not repaired at global route or read by sign-off, so no routed
figure of the new RTL, tree or grid is signed off. Runs 35 to 39 were made from commit 17d8d34, with the clock wire rule of
9524a0e added by hand in runs 37 to 39; the table names the run and commit of every other figure.

## Targets and results

| target | specification | measured | run, commit | status |
|---|---|---|---|---|
| rate, incompressible read/write mix | at most 4.0 cycles per line | 4.000 | bench `workload`, 10a7398 | met |
| read latency, first DC beat to last EE beat | at most 15 cycles | 12 | bench `latency`, 10a7398 | met |
| rate with every spill access missing | stated, no limit | 13.322 cycles per line | bench `cache`, 10a7398 | stated |
| bench, coverage | every run passes; 90% lines and branches | 20 of 20 items; coverage passes | `signoff run --only ...`, 10a7398 | met |
| mutants | 85% of the draw (26 of 30), 14 of 20 control | 25 of 30 (83%) | `signoff run --only mutants`, 10a7398 | open (`signoff/pending`, `tb/README.rst`) |
| starting utilization, outline | 53%, 3:2 | 53.0%, 269.9 x 179.8 um core, 273.1 x 182.0 um die | frozen at RTL freeze | met |
| SLVT share | at most 28% of cells | 15.2% at synthesis | `scripts/check_slvt.py`, run 16 | met at synthesis |
| scan groups | a quarter of the flops each, within 5% | 5,461 to 5,935 of 22,836 flops (-4.34% to +3.96%) | `flow/scan_stitch.tcl`, run 35, 17d8d34 | met |
| placed setup at SS, 5% OCV, 28 ps, ideal clocks | at least -47 ps (5% of the period) | +0.004 ps after placement repair | run 35, 17d8d34 | met |
| setup and hold after routing, every mode | slack at least 0 | run 16: func setup -399 ps, hold -55 ps (SS) and -79 ps (FF), shift setup -86 ps, hold -95 ps; run 35 at global route: setup -37.1 ps | run 16, f6fd03a; run 35 | open |
| core clock insertion delay at SS | at most 350 ps | 366.5 ps from placement; 535 ps routed with the stock tree | run 35 tree; run 16 | open |
| core clock skew at SS | at most 80 ps | 77.1 ps from placement, 152 ps at global route (106 ps with the clock wire rule, run 38); 141 ps routed with the stock tree | run 35, 36, 38; run 16 | open |
| static IR drop, functional, at 1.25 times the power | at most 3% per rail (2.4% at the workload's power) | 1.46% VDD, 1.60% VSS at the workload's power on the new grid (estimate on run 16's database); 4.10% and 2.57% on run 16's grid | run 20; run 16 | open until routed |
| static IR drop, shift, at 1.25 times the power | at most 3% per rail | 0.65% VDD, 0.72% VSS at 1.25 times (estimate) | run 20 | met as an estimate |
| DRC, LVS, routing | clean | run 16: 17 DRC rules, 3,983 LVS shorts, 40 of 44 routing items from 72,704 router violations after iteration 0; run 39: the router converged to 0 violations in 1 h 28 min (not yet checked by sign-off) | run 16; run 39 | open |
| CI time | about 20 min | 35 min 24 s, passing | `.ci/run`, e66e02d | open |

The block is one flat level, so flat timing across a hierarchy does not apply.

## What is closed and what is open

Closed: the specification, interface and integration documents and the design review table (`doc/`); the two Murphi
models of the ordering, with the look-ahead fills and `dc_wr` turns added and their three scenarios as bench steps,
and the Python reference model with its vectors (`model/`, `tests/cases/`); the full RTL with four hash lanes, frozen
at be3ce3e; the self-checking bench with twelve runs; constraints for `func`, `shift` and `capture`; synthesis without
unused cells; the flow through placement with the frozen outline, macro row, pins, power grid with bumps, scan
replacement and stitching and the scan enable tree; the placed timing target; our own clock trunks and planned tree
with scan reordering by leaf; repair at global route; CI through global placement with the early sign-off run,
passing. The ECO stage on the routed database (`flow/eco.tcl`), the hand-off views (`make views`) and the pictures
of the routed layout and drop maps (`make pictures`) are written, but only the views have run on a routed database
(run 16's), and the pictures only on a stand-in design.

Open, each with its figure in `signoff/pending` or above:

- A converged detailed route of the new design, and every check that rests on it (routing, DRC, LVS, electrical,
  the extracted timing and clock tree, the functional drop on the new grid). Run 35 was stopped in its hold repair
  at global route. Run 39 routed the global route of run 38 in detail: iteration 0 took 23 min at eight threads and
  25 GB (run 16: 1 h 23 min and 46 GB) and left 44,615 violations; it converged to zero violations in its sixth
  iteration, 1 h 28 min from the step's start, at a peak of 26.7 GB without swap (`runs/closure_run35.rst`). Its
  DRC, LVS and timing were not read. Its global route had no repair, so its timing says nothing about the flow's.
- The clock tree. Our tree meets the skew from placement but misses the insertion by 16.5 ps at SS, and the global
  routes spread the arrivals further (runs 36 to 38). The flow now gives the tree's upper levels the trunk's rule
  and keeps the clock nets on M5 to M7; no run has yet been routed with it.
- Hold at global route: the spread above put 3,438 endpoints on hold repair in run 35, which took over an hour.
- Mutants: 25 of 30. The five survivors change no output for any input the specification allows.
- CI takes 35 minutes, against the 20 aimed at; the early sign-off run is 14 of them.
- The hand-off views, IR maps and release 1.0 come from a routed database that has not been signed off yet. The
  committed views in `views/` are still those of run 16.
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
`signoff run --early` on the placed database. A whole `.ci/run` passed in 35 min 24 s on eight threads
(`runs/ci_time.rst`), against the 20 minutes aimed at.

The back end needs more memory than the flow before it: the detailed router peaked at 26.7 GB at eight threads
(run 39) and 28.1 GB at fourteen (run 40), against 46 GB in run 16, before the power grid and placement changed. On a machine
with less, give it swap space. `ROUTE_THREADS` sets the router's thread count apart from `THREADS`; run 40 used
`make signoff THREADS=8 ROUTE_THREADS=14`, and a run repeats exactly only at the same counts.

| command | what it does |
|---|---|
| `make bench` | every bench run on the RTL with Verilator (`tb/run.sh`) |
| `make model` | the two Murphi models of the ordering and the reference model's self test (outside CI) |
| `make synth`, `make floorplan`, `make place` | the flow stages; each reruns when the content of its inputs changes |
| `make image` | the placed picture in `runs/placed.png` |
| `make trial-cts`, `make ir-estimate` | the trial clock tree and the power and IR estimate at placement |
| `make checks` | the project's own short checks (four-state simulation, SLVT share) |
| `make cts`, `make route`, `make final` | clock tree (leaf gates since run 18), global and detailed routing, fill, final report and GDS, in the flow variant `pass3`; `ECO=1` adds the ECO stage on the routed database (off: the router routes the whole design again after it, run 42) |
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
