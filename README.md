# Gordes-ITU

Gordes-ITU is the inline integrity-tag unit of a server memory-encryption controller, one instance per DDR5
subchannel. It sits between the encryption engine (EE) and the DRAM controller (DC). Every 64-byte ciphertext line
that is written gets a 32-bit Carter-Wegman tag (a GF(2^32) polynomial hash XOR an address-bound pad). The line is
compressed by base-delta and pattern encoders, and when the best format frees 32 bits the tag is stored inline.
Otherwise the line is stored raw and its tag goes to a spill region of DRAM, cached on chip in a 16 KB four-way
metadata cache of twelve SRAM macros. Reads decompress, recompute and compare. The block is one flat level,
`gordes_itu`, in the ASAP7 kit at 1.06 GHz (943 ps), with four staggered 200 MHz scan groups.

![routed layout of run 90 (9972cf4): macros, power straps, and the ECO route's violation markers (none left)](runs/routed.png)

## Status

The design is **not signed off**. The delivered layout is run 90 (`runs/closure_run90.rst`): HEAD's RTL, laid out
with the flow of ba99e8f, with its views committed at 9972cf4 and `make signoff THREADS=8 ROUTE_THREADS=14
SIGNOFF_ARGS=--record` run from a clean checkout of 9972cf4. Its verdict:

    SIGNOFF FAIL gordes_itu (not signed off): 24 passed; failed: slack, electrical, record; open: mutants, clocks;
    not applicable: lock, frozen, antenna, levels, faults

`electrical` and `record` failed only on pending rows that nothing fails under any longer (slew, and the three record
rows), and those rows are now removed: no pin is over the slew or capacitance limit in any mode or corner, and
`runs/signoff.csv` is run 90's record. `slack` failed on setup at SS (-129.6 ps, pending) and on three hold rows of
`func` that run 90 meets (removed), and hold in `shift` and `capture` misses on one scan input (-7.5 ps at SS,
pending). `clocks` is open on the `clk` port registers at SS, TT and FF (56.5, 51.4 and 48.8 ps against 47.15 ps), and
`mutants` on 25 of 30. The own checks passed except the clock tree report (insertion and skew over their budgets).
`lock` is not applicable in a clone outside the project's own folder. No release run of run 90's record has been made.

HEAD's RTL (from 92ecc54) carries two mends. A fill that has waited a cycle goes to `dc_rd` ahead of the next data
read, so a stream of reads no longer holds back an install's fill (bench run `fill_order`). The install queue and the
queue of expected DC responses have 32 entries, so the mix keeps 4.000 cycles a line at DC latencies of 60 to 120
cycles (`rate_sweep`). The DC must accept 32 outstanding reads (design review R34 and R35).

The ECO stage on the routed database first repairs each net whose extracted slew breaks the limit less its margin,
one net at a time with 40 um wires, then runs the estimate-based slew and capacitance repair, repairs setup by
threshold swaps and sizing, repairs hold to a 10 ps margin (`ECO_HOLD_MARGIN`), runs the slew repair again, and routes
every signal net again from the global routes. A stage of its own after that route (`flow/eco_swap.tcl`) reads the
route's extraction at SS and FF, slows early clock cells of the `clk` port registers, swaps cells to a faster flavour
on setup misses and a slower one on hold misses, and ends with a slew step.

## Targets and results

| target | specification | measured | run, commit | status |
|---|---|---|---|---|
| rate, incompressible read/write mix | at most 4.0 cycles per line | 4.000 | bench `workload`, run 90's sign-off (9972cf4) | met |
| writes alone, DC latency 40 | at most 17/3 cycles per line (three write buffers) | 5.331 | bench `workload`, run 90's sign-off | met |
| the mix at DC latencies of 60 to 120 cycles | at most 4.0 cycles per line | 4.000 at 60, 80, 100, 110 and 120 | `tb/run.sh rate_sweep` in run 90's `make signoff` | met |
| read latency, first DC beat to last EE beat | at most 15 cycles | 12 | bench `latency`, run 90's sign-off | met |
| rate with every spill access missing | stated, no limit | 12.573 cycles per line | bench `cache`, run 90's sign-off | stated |
| bench, coverage | every run passes; 90% lines and branches | bench 20 of 20 items, coverage 3 of 3 | run 90's sign-off | met |
| mutants | 85% of the draw, 14 of 20 control | 25 of 30 (83.3%; one more proved equivalent), survivors 9, 17, 19, 20 and 29 | run 90's sign-off | open (`signoff/pending`, `tb/README.rst`) |
| starting utilization, outline | 53%, 3:2 | 53.0%, 269.9 x 179.8 um core, 273.1 x 182.0 um die | frozen at RTL freeze | met |
| SLVT share | at most 28% of cells | 11.04% of 159,284 cells in the final netlist | `scripts/check_slvt.py`, run 90 | met |
| scan groups | a quarter of the flops each, within 5% | 5,935 to 6,244 of 24,223 flops (-1.99% to +3.11%); 16 chains shifted with no mismatch | `scripts/check_floorplan.py`, `scripts/scan_shift.sh`, run 90 | met |
| setup and hold after routing, every mode | slack at least 0 | func setup -129.6 ps at SS (39 of 51,984 endpoints, TNS -2.99 ns, `dc_wr_ready` to the enable of an arbiter write clock gate); hold met in func at every corner; shift and capture hold -7.5, -2.4 and -2.5 ps at SS, TT and FF on one endpoint (`test_si[15]` to `cache.tag_value[6]`) | run 90's sign-off | open (`signoff/pending`) |
| `test_se` in capture, 2.0 ns budget | slack at least 0 | setup 6.99 ns at SS, hold 55.3 ps at FF (`verify.ee_rsp_data[178]`), own session on the final database | `scripts/test_se_timing.tcl`, run 90 | met, not by sign-off |
| port registers within 47 ps of their mean clock arrival | sign-off's `clocks` bar | `clk`: 56.5 ps at SS, 51.4 ps at TT, 48.8 ps at FF (40, 40 and 26 of 1,343 over, worst `verify.ee_rsp_data[160]`) | run 90's sign-off | open (`signoff/pending`) |
| core clock insertion delay at SS, routed, SPEF | at most 350 ps | 414.8 ps (`clk` 286.0 to 414.8 ps) | `scripts/clock_tree_report.sh`, run 90 | open |
| core clock skew, routed, SPEF | at most 80 ps | 128.7 ps at SS, 103.0 ps at FF | `scripts/clock_tree_report.sh`, run 90 | open |
| scan clocks in shift at SS | 350 ps, 80 ps | scan_clk0 415.5/109.4, scan_clk1 412.6/95.4, scan_clk2 445.9/115.2, scan_clk3 416.8/91.1 ps | `scripts/clock_tree_report.sh`, run 90 | open |
| clock pin slew at TT | at most 60 ps | 45.8 ps | run 90's sign-off, `clocks` | met |
| static IR drop, functional | at most 2.4% per rail at the workload's power (3% at 1.25 times) | sign-off `ir`: 1.62% VDD, 1.60% VSS at 87.8 mW; `make ir-func` (vectorless): 2.03% VDD, 1.93% VSS at 1.25 times 134.8 mW | run 90's sign-off `ir`; `make ir-func`, run 90 | met |
| static IR drop, shift, at 1.25 times the power | at most 3% per rail | 0.53% VDD, 0.46% VSS (49.2 mW at 1.25 times) | `make ir-shift`, run 90 | met |
| detailed route | converges, about 3 hours, no swap | 0 violations; run 89's first route 1 h 21 min (peak 29.5 GB), run 90's route of every net after the ECO 55 min in the router (peak 28.6 GB), fourteen threads | runs 89 and 90 | met |
| DRC, LVS, routing | clean | DRC: no rule beyond a stock block's; routing: no open net, no short; LVS clean (LVS traces the metal to the pins; the kit has no LVS deck) | run 90's sign-off | met |
| electrical (slew, capacitance) | within the Liberty limits in every mode and corner | no pin over; worst slew 287.1 ps at SS, worst load 17.1 fF at FF | run 90's sign-off | met |
| CI time | about 20 min | 44 min 51 s for the landing CI of 3b3db42; 18 min 45 s in a fresh clone of a137872 on this machine (run 52) | landing CI; `runs/ci_time.rst` | open |
| make signoff from a clean checkout | about five hours | not measured whole: run 90 ran its stages in two sessions (synthesis to detailed route 3 h 54 min in run 89; ECO stage to views 2 h 23 min; `make signoff` 1 h 24 min, 07:14 to 08:38 UTC) | runs 89 and 90 | not measured whole |

The block is one flat level, so flat timing across a hierarchy does not apply.

## What is closed and what is open

Closed:

- The specification, interface, integration notes and design review (`doc/`), with run 90's layout figures.
- The two Murphi models of the ordering and the Python reference model with its vectors (`model/`, `tests/cases/`).
- The full RTL with four hash lanes and the mends of bb3f0c9 and 92ecc54, and the self-checking bench (`tb/`).
- Constraints for `func`, `shift` and `capture`, with `test_se` timed in capture.
- The flow from synthesis to GDS with the frozen outline, macro row, pins, power grid with bumps, scan stitching, the
  flow's own clock trunks and tree, global routing with setup repair, the ECO stage and the swap stage.
- Run 90's views (`views/`, rebuilt by `make views`, read back in OpenROAD, compared by sign-off's `rebuilt`) and
  record (`runs/signoff.csv`).
- CI through global placement with the early sign-off run and the scan group check, and the four-state run.
- In run 90's sign-off: DRC, LVS, routing, electrical (no slew or capacitance miss in any mode or corner), IR drop,
  power, equivalence, crossings, SDC and exceptions, gate-level simulation, the bench and coverage, and hold in `func`
  at every corner. The own checks: four-state run, SLVT share, floorplan and scan groups, scan shift through all 16
  chains, BIST on the final netlist, `rate_sweep`, and the drop in `make ir-shift` and `make ir-func`.

Open, each with its figure in `signoff/pending` or in the table above:

- Setup at SS (`slack`): -129.6 ps on 39 endpoints, worst from the `dc_wr_ready` input to the enables of the
  arbiter's write clock gates. The ECO session counted +0.1 ps, because it times the nets that it changed without
  their wires (`EST-0027`), and the route of every net after it read -129.0 ps. The swap stage's setup rounds end at
  -127.7 ps by their own count.
- Hold in `shift` and `capture` (`slack`): one endpoint, `test_si[15]` to `cache.tag_value[6]` at SI, -7.5 ps at SS.
- Port register skew (`clocks`): 56.5, 51.4 and 48.8 ps at SS, TT and FF against 47.15 ps, worst
  `verify.ee_rsp_data[160]`. The swap stage walks 1,318 `clk` port registers, not the 1,343 that sign-off counts,
  and read 39.0 ps at SS and 38.7 ps at FF. The late registers sit behind `verify.output_gate` clones, whose clock
  gates are SLVT already. TT is not loaded in the stage.
- The clock tree (`scripts/clock_tree_report.sh`): 414.8 ps of insertion and 128.7 ps of skew at SS (350 ps and
  80 ps), and the scan clocks likewise. The far arms of the second-level stars arrive late.
- Mutants: 25 of 30 (83.3%, one more proved equivalent by sign-off). Survivors 9, 17, 19 and 20 change no output for
  any input the specification allows (`tb/README.rst`). Survivor 29 reads as run 85's survivor 28 under a new number,
  which has not been compared line by line. The RTL is not changed to remove a mutant.
- The clock tree stage's port register step (`flow/port_leaves.tcl`) works from placement estimates at SS (45.9 to
  18.1 ps off the mean with 34 delay buffers), and the routed figure is much wider. The script builds its list of
  tree nets twice, in two near-copies of one loop.
- `fill_order` checks the fill against reads offered more than 32 cycles after the first write, a bound taken from
  the specification's timelines, and its stalled step tries one fixed pattern of `dc_rd_ready` (one cycle in five).
- No release run of run 90's record, and no whole `make signoff` of this RTL from an empty `build/` in one session.
- CI time: the landing CI of 3b3db42 took 44 min 51 s against the 20 aimed at (`runs/ci_time.rst`).
- No bench step reaches the look-ahead lookup between head installs with a younger tag replacing the head during it,
  and neither ordering model has those lookups.
- Reading the flow's own extraction warns `STA-1652` on inner nodes of the tree stage's `port_clock_delay_N` nets,
  which share their buffers' names, and drops those entries.
- The locked limits add the macro power figures on top of the SRAMs' Liberty power, which the specification gives
  as the SRAMs' whole power, so sign-off's functional power counts the macros twice.
- Eight hash lanes do not elaborate at the top level (see the specification's limitations).

`scripts/test_se_timing.tcl` stands outside the build and CI. It runs at HEAD through the flow's `make run` on a
final database, as `runs/closure_run85.rst` describes (`TEST_SE_ODB` and `TEST_SE_SPEF` are names in the results
folder), and ran so on run 90's.

## Building and testing

The project needs these installed tools: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with
OpenROAD and Yosys (yosys-slang built in), Verilator, Icarus Verilog, KLayout, and Debian's `rumur` for the ordering
models. The ASAP7 platform is taken from `$FLOW_HOME/platforms/asap7`; no kit file is copied here.

The test command, which `.ci/run` calls:

    make ci

It runs `signoff run signoff/gordes_itu.toml --only lock,design,bench,coverage,mutants` and then the four-state
run (`scripts/four_state.sh --elaborated`), the flow through global placement with its constraint and floorplan checks (`flow/place_check.tcl`, `scripts/check_floorplan.py`, which
also holds each scan group to 5% of a quarter of the flops), and `signoff run --early` on the placed database. The
landing CI of 3b3db42 took 44 min 51 s (`runs/ci_time.rst`).

The back end needs more memory than the flow before it: the detailed router peaks at about 28 GB at fourteen
threads. On a machine with less, give it swap space. `ROUTE_THREADS` sets the router's thread count apart from
`THREADS`, and a run repeats exactly only at the same counts (runs 84 and 85 used `make signoff THREADS=8
ROUTE_THREADS=14`).

| command | what it does |
|---|---|
| `make bench` | every bench run on the RTL with Verilator (`tb/run.sh`), `rate_sweep` and `fill_order` included |
| `make model` | the two Murphi models of the ordering and the reference model's self test (outside CI) |
| `make synth`, `make floorplan`, `make place` | the flow stages; each reruns when the content of its inputs changes |
| `make image` | the placed picture in `runs/placed.png` |
| `make trial-cts`, `make ir-estimate` | the trial clock tree and the power and IR estimate at placement |
| `make checks` | the project's own short checks (four-state simulation, SLVT share) |
| `make cts`, `make route`, `make final` | clock tree, global and detailed routing, the ECO stage, fill, final report and GDS, in the flow variant `pass3`. The ECO stage (`ECO=0` leaves it out) repairs what `ECO_REPAIRS` names on the routed database with its extraction: `design` (the nets over the slew limit less its margin in the extraction one by one with shorter wires, then slew and capacitance), `vt` (threshold swaps for setup), `sizing`, `skew` and `setup` (setup by resizing, useful skew, or the full repair) and `hold` (to `ECO_HOLD_MARGIN`, 10 ps, with `design` run again after it when named); the default is `design vt sizing hold`. After the ECO's route, the swap stage (`flow/eco_swap.tcl`) swaps thresholds for setup to `ECO_SWAP_MARGIN` (5 ps) and for hold to `ECO_SWAP_HOLD_MARGIN` (2 ps) with that route's extraction, then gives faster drivers to nets over 0.32 ns of slew less `ECO_SWAP_SLEW_MARGIN` (5%), and fill follows it. `ECO_ROUTE=all` (the default) routes every signal net again from the global routes, `changed` only the changed nets |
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
| `scripts/probes/` | probes of the ECO stage's scripts on ORFS's `gcd` and on the design's global route, outside the build and CI; they run at 3d5c353 and b9b2b3a, whose swap stage and ECO session HEAD keeps (`runs/closure_run89.rst`) |
| `signoff/` | the sign-off configuration, the locked limits, the bump feed points and `signoff/pending` |
| `doc/` | specification, interface, integration notes and the design review table |
| `runs/` | the table of runs and a short record of each run that decided something |
