# Gordes-ITU

Gordes-ITU is the inline integrity-tag unit of a server memory-encryption controller, one instance per DDR5
subchannel. It sits between the encryption engine (EE) and the DRAM controller (DC). Every 64-byte ciphertext line
that is written gets a 32-bit Carter-Wegman tag (a GF(2^32) polynomial hash XOR an address-bound pad). The line is
compressed by base-delta and pattern encoders, and when the best format frees 32 bits the tag is stored inline.
Otherwise the line is stored raw and its tag goes to a spill region of DRAM, cached on chip in a 16 KB four-way
metadata cache of twelve SRAM macros. Reads decompress, recompute and compare. The block is one flat level,
`gordes_itu`, in the ASAP7 kit at 1.06 GHz (943 ps), with four staggered 200 MHz scan groups.

![routed layout of run 40: macros, power straps, and the router's violation markers (none left)](runs/routed.png)

The design is **not signed off**. The RTL is frozen at commit be3ce3e. Run 43 is the release run: `make signoff
THREADS=8 ROUTE_THREADS=14 SIGNOFF_ARGS=--release` in a clean clone of 5de6b5b with an empty `build/`, in 4 h 53 min
without a restart. It reproduced run 40 exactly (the same final netlist, DEF, SPEF apart from its date line, and
views), so the figures below, which name run 40, are also run 43's; run 40's record (`runs/signoff.csv`, made with
`--record` because signoff refuses both options in one run) matched run 43 on all 18 figures. The release run's
verdict:

    SIGNOFF FAIL gordes_itu (not signed off): 25 passed; failed: mutants, drc, slack, electrical; not applicable:
    lock, frozen, antenna, levels, faults

Every own check passed except `scripts/clock_tree_report.sh` (clock insertion and skew). Each miss stands in
`signoff/pending` with its figure, its cause and the attempts made (`runs/closure_run40.rst`,
`runs/closure_run43.rst`).

Since the release commit the flow has changed, and no full run of the current flow has ended yet
(`runs/closure_run47.rst`). Run 47 (`make signoff` of e195e07 from a clean clone, 3 h 49 min) took the grid hook
and the repair margins through sign-off: DRC came out clean and the slew misses fell from 813 pins to 24, but its
two-by-two clock tree plan spread the clock further (setup -113.5 ps, port skew over its limit), so that plan was
reverted (8536fc5). The current flow (a137872) has run 40's plan with a buffer for each arm of the core roots. Added
to run 43's tree it halved the setup total and took the hold total from -9.2 to -1.4 ns at global route (run 50),
but built into the tree hook, whose balance steps then re-align the groups, it keeps only the setup gain (-38.3 ns
against -62.2 ns) and leaves hold and the spread as they were (run 53). Run 51, its
`make signoff` with `--record`, started from a clean clone of a137872 and had not ended at this landing; the figures
below stay those of run 40 and the release run, with run 47's where it shows the effect of a change.

## Targets and results

| target | specification | measured | run, commit | status |
|---|---|---|---|---|
| rate, incompressible read/write mix | at most 4.0 cycles per line | 4.000 | run 40 sign-off, bench `workload` | met |
| read latency, first DC beat to last EE beat | at most 15 cycles | 12 | run 40 sign-off, bench `latency` | met |
| rate with every spill access missing | stated, no limit | 13.322 cycles per line | run 40 sign-off, bench `cache` | stated |
| bench, coverage | every run passes; 90% lines and branches | 20 of 20 items; coverage 3 of 3 | run 40 sign-off | met |
| mutants | 85% of the draw (26 of 30), 14 of 20 control | 25 of 30 (83.3%; one more proved equivalent) | run 40 sign-off | open (`signoff/pending`, `tb/README.rst`) |
| starting utilization, outline | 53%, 3:2 | 53.0%, 269.9 x 179.8 um core, 273.1 x 182.0 um die | frozen at RTL freeze | met |
| SLVT share | at most 28% of cells | 10.54% (15,347 cells) in the final netlist | `scripts/check_slvt.py`, run 40 | met |
| scan groups | a quarter of the flops each, within 5% | 5,461 to 5,935 of 22,836 flops (-4.34% to +3.96%), 16 chains | `scripts/scan_shift.sh`, run 40 | met |
| placed setup at SS, 5% OCV, 28 ps, ideal clocks | at least -47 ps (5% of the period) | +0.004 ps after placement repair | run 35; run 40 repeats it (the same tree) | met |
| setup and hold after routing, every mode | slack at least 0 | func setup -64.9 ps at SS (313 endpoints); hold -35.0 ps at SS, -54.8 ps at FF (841 endpoints in func); shift and capture hold -54.8 ps at FF; run 16: -399 ps, -95 ps | run 40 sign-off | open |
| core clock insertion delay at SS, routed, SPEF | at most 350 ps | 402.3 ps (clk 291.9 to 402.3 ps); 535 ps in run 16 | `scripts/clock_tree_report.sh`, run 40 | open |
| core clock skew at SS, routed, SPEF | at most 80 ps | 110.3 ps at SS, 95.6 ps at FF; 141 ps in run 16 | `scripts/clock_tree_report.sh`, run 40 | open |
| scan clocks in shift at SS | 350 ps, 80 ps | scan_clk0 402.9/90.5, scan_clk1 409.8/120.5, scan_clk2 354.7/50.1, scan_clk3 425.6/100.8 ps | `scripts/clock_tree_report.sh`, run 40 | open |
| static IR drop, functional, at 1.25 times the power | at most 3% per rail (2.4% at the workload's power) | 1.79% VDD, 1.68% VSS (1.43%, 1.34% at 124.3 mW); sign-off `ir`: 1.46% VDD, 1.60% VSS at 84.3 mW against 2.4% | `make ir-func` and the sign-off run, run 40 | met |
| static IR drop, shift, at 1.25 times the power | at most 3% per rail | 0.49% VDD, 0.49% VSS (35.9 mW) | `make ir-shift`, run 40 | met |
| detailed route | converges, about 3 hours, no swap | 0 violations after 6 iterations, 54 min at 14 threads, peak 28.1 GB | run 40 | met |
| DRC, LVS, routing | clean | routing and LVS clean (LVS traces the metal to the pins; the kit has no LVS deck); DRC one rule beyond a stock block, V7.AUX.1, 14 markers over the tag macro grid (run 40); no rule beyond a stock block's with the grid hook (run 47) | run 40 sign-off; run 47, e195e07 | met with the grid hook (run 47); the release run predates it |
| electrical (slew, capacitance) | within the Liberty limits in every mode and corner | 813 pins over the slew limit at SS (0.56 ns), two drivers at 24.8 fF against 23.04 fF (run 40); 24 pins at SS (0.399 ns), none at TT and FF, no capacitance miss with the repair margins (run 47) | run 40 sign-off; run 47, e195e07 | open |
| CI time | about 20 min | 18 min 45 s, passing, in a fresh clone on this machine (run 52, a137872); the landing CI at 6d1788b took 32 min 20 s, and 35 min 24 s at e66e02d beside a placement run | `.ci/run`, run 52 (`runs/ci_time.rst`) | met on this machine; the landing CI gives its own figure |
| make signoff from a clean checkout | about five hours | 4 h 53 min without a restart: 3 h 32 min to the final database, views 6 min, sign-off run 75 min with the own checks beside it (`runs/closure_run43.rst`) | run 43, 5de6b5b | met |

The block is one flat level, so flat timing across a hierarchy does not apply.

## What is closed and what is open

Closed: the specification, interface and integration documents and the design review table (`doc/`); the two Murphi
models of the ordering, with the look-ahead fills and `dc_wr` turns added and their three scenarios as bench steps,
and the Python reference model with its vectors (`model/`, `tests/cases/`); the full RTL with four hash lanes, frozen
at be3ce3e; the self-checking bench with twelve runs; constraints for `func`, `shift` and `capture`; synthesis without
unused cells; the flow through placement with the frozen outline, macro row, pins, power grid with bumps, scan
replacement and stitching and the scan enable tree; the placed timing target; our own clock trunks and planned tree
with scan reordering by leaf; global routing with setup repair and the clock wire rule; a detailed route that
converges to zero violations in under an hour (runs 40 and 43); `make signoff` from a clean checkout in under five hours (run 43); both modes' static drop on the routed database; the hand-off
views of run 40 (`views/`, rebuilt by `make views`, read back in OpenROAD); CI through global placement with the
early sign-off run, passing in 18 min 45 s on this machine (run 52); DRC, clean in sign-off with the grid hook
(run 47).

Open, each with its figure in `signoff/pending` or above:

- Timing after routing (`signoff/pending`, slack): func setup -64.9 ps at SS on 313 endpoints in the base-delta
  encoders, and hold -35.0 ps at SS and -54.8 ps at FF (841 endpoints in func, fewer in shift and capture). Hold is
  repaired after the tree against placement estimates of the clock, and the routed clock spreads further. The three
  attempts at a later hold repair each failed on run time (runs 35, 41 and 42, `runs/closure_run40.rst`), so global
  route repairs setup only and the ECO stage is off (`make ECO=1` runs it, at the cost of a second detailed route).
  A fourth, the repair at global route with the parasitics held fixed (run 44), repaired hold in ten minutes but
  took setup from -168 ps to -829 ps. Both the worst setup and the worst hold path run through the long arms of
  two second-level clock buffers (`group0_mux_tree` to `group0_mux_tree_3`, 102.7 ps at SS; `group1_mux_tree` to
  `group1_mux_tree_2`, 96.3 ps at FF, against 20 to 40 ps on the short arms); the global router does not detour
  them, and the trunk's rule on them takes 31 ps off the spread (run 45). Equal arms (a two-by-two plan, runs 46,
  47 and 49) made it worse: the far arms are slow because they charge the near arms' wire through the star's shared
  trunk, not for their length (our reading of the routed delays). A buffer for each arm of the core roots, in the
  flow since a137872, takes the setup total at global route from -62.2 to -38.3 ns but leaves hold at FF where it
  was (-38.2 ps, TNS -10.6 ns; run 53); run 50's larger hold gain came from shifting the core clock against the
  other clocks and port references, which the flow's balance steps undo. Run 51 is its first full run
  (`runs/closure_run47.rst`).
- The clock tree: 402.3 ps of insertion and 110.3 ps of skew at SS routed (350 ps, 80 ps), worst clock pin slew
  220 ps at a tree net; the scan clocks likewise (`scripts/clock_tree_report.sh`, run 40). With the arm buffers in
  the hook the spread at global route is 112.9 ps against 106.4 (run 53): they do not fix the skew.
- Electrical: run 47, with every repair of the flow working to 20% under the slew limit and 10% under the
  capacitance limit, left 24 pins over the slew limit at SS (worst 0.399 ns) and none at TT or FF, against 813 pins
  and two capacitance misses in run 40. The ECO stage's slew and hold repair on run 43's routed database (run 48)
  repaired 224 nets in minutes, but its detailed route costs as much as the first and stopped on `DRT-1231`; the
  stage's retry is mended (0886a20) and the stage stays off by default.
- DRC: closed by the grid hook (`flow/pdn_vias.tcl`, eac3222), which removes the six via arrays that pdngen placed on
  a 20 nm overlap of tag macro M7 strap ends with an M8 strap: run 47's sign-off found no rule beyond a stock block's,
  and the pending row is gone. The release run (43) predates the hook and still shows V7.AUX.1.
- Mutants: 25 of 30 (83.3%, one more proved equivalent by sign-off). The five survivors change no output for any
  input the specification allows (`tb/README.rst`). On copies of the RTL with each survivor, a stress run with the DC
  mostly stalled and a cycle-by-cycle comparison of every output over all runs found no difference in any cycle
  (`runs/closure_run43.rst`); the RTL is not changed to remove a mutant.
- CI: `.ci/run` passed in 18 min 45 s in a fresh clone of a137872 on this machine (run 52), against the 20 aimed
  at; at e66e02d, with a placement run beside it for its whole length, it took 35 min 24 s, and the landing CI at
  6d1788b took 32 min 20 s (`runs/ci_time.rst`). What runs beside CI sets its time.
- Release 1.0: run 43 is the release run of 5de6b5b, not signed off. The flow has changed since (the grid hook, the
  repair margins, the arm buffers), so a new record run (run 51, not ended at this landing) and then a release run
  from a clean checkout of the commit holding its record are still to be made. The integration notes at that commit
  still gave run 16's figures in places (brought to run 40 in bd6cc12), and `runs/signoff.csv` is run 40's record,
  which run 43 matched exactly but did not write itself.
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
