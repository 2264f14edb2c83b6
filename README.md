# Gordes-ITU

Gordes-ITU is the inline integrity-tag unit of a server memory-encryption controller, one instance per DDR5
subchannel. It sits between the encryption engine (EE) and the DRAM controller (DC). Every 64-byte ciphertext line
that is written gets a 32-bit Carter-Wegman tag (a GF(2^32) polynomial hash XOR an address-bound pad). The line is
compressed by base-delta and pattern encoders, and when the best format frees 32 bits the tag is stored inline.
Otherwise the line is stored raw and its tag goes to a spill region of DRAM, cached on chip in a 16 KB four-way
metadata cache of twelve SRAM macros. Reads decompress, recompute and compare. The block is one flat level,
`gordes_itu`, in the ASAP7 kit at 1.06 GHz (943 ps), with four staggered 200 MHz scan groups.

![routed layout of run 85 (3b3db42): macros, power straps, and the ECO route's violation markers (none left)](runs/routed.png)

## Status

The design is **not signed off**. HEAD's RTL has one finished layout, not made here: a
clean-checkout `make signoff` of 8e1e4fd, made outside the project's runs, ended in SIGNOFF FAIL on items outside `signoff/pending`. Only the
figures quoted from that run are known here (below, each marked 8e1e4fd); its database, views, pictures and other
figures are not. They are slew (13 pins over 0.32 ns at SS in `func` and `shift`, worst 0.3651 ns at
`verify.ee_rsp_data[185]`, one pin at TT, three more electrical items counted but not named), the `clk` port
registers at TT and FF (52.5 and 49.7 ps from their mean against 47.15 ps), and three figures of run 85's record
(cell area 24,855 um2, excepted endpoints 1,539, power 87.803 mW). Each is now a row of `signoff/pending`. The
flow now repairs the routed slew misses before its estimate-based repair (b9b2b3a), bounds slew after the ECO's
hold buffers and after the swap stage (db27389), and reads the port registers at SS and FF in the swap stage
(3d5c353). No layout has run with these. Run 89 (`runs/closure_run89.rst`) laid out 8e1e4fd again through the
detailed route and the ECO session, for the probes that found the slew misses' cause; its route after the ECO was
stopped, and it has no fill, final or sign-off.

HEAD's RTL (from 92ecc54) mends two faults found after run 85. A fill that has waited a cycle now goes to `dc_rd`
ahead of the next data read, so a stream of reads no longer holds back an install's fill (bench run `fill_order`).
The install queue and the queue of expected DC responses have 32 entries, so the mix keeps 4.000 cycles a line at DC
latencies of 60 to 120 cycles (`rate_sweep`). This changes the DC interface: the DC must accept 32 outstanding reads
(design review R34 and R35). The cache's write-back buffer moved to scan group 1 and the core configuration to
group 0, which keeps every group within 3.2% of a quarter of the 24,223 flops. The clock tree stage also centres the
`clk` port registers on their mean arrival (`flow/port_leaves.tcl`).

The last layout finished here is run 85 of 3b3db42, whose RTL has neither of these mends. Here, run 87 (`runs/closure_run87.rst`) routed it clean through the ECO stage, and its build folder was lost with
its machine before fill, final and sign-off.

The layout figures below come from run 85, `make signoff --record` of 3b3db42 (`runs/closure_run85.rst`), the layout
of the RTL before 92ecc54, whose ECO stage ran `ECO_REPAIRS = design vt`. Its verdict:

    SIGNOFF FAIL gordes_itu (not signed off): 24 passed; failed: clocks, rebuilt; open: mutants, slack;
    not applicable: lock, frozen, antenna, levels, faults, record

`rebuilt` failed because the committed views were then run 73's. `clocks` failed on the skew of the `clk` port
registers at SS (pending). Setup and hold (`slack`) and `mutants` are on the pending list. Run 85's record
(`runs/signoff.csv`) and views (`views/`) are committed and are not of HEAD's RTL. No release run of this RTL has been
made. The last release, 7c837b1 (release run 76), is of the RTL before bb3f0c9.

The ECO stage on the routed database repairs slew and capacitance, repairs setup by threshold swaps and then by
sizing, repairs hold to a 10 ps margin (`ECO_HOLD_MARGIN`), and routes every signal net again from the global routes
(`ECO_REPAIRS = design vt sizing hold`, `ECO_ROUTE = all`). A stage of its own after that route then swaps cells to
a faster flavour on setup misses and to a slower one on hold misses, with the route's own extraction, which needs no
further route (`flow/eco_swap.tcl`, setup to 5 ps and hold to 2 ps). From db27389 the ECO runs its slew and
capacitance repair again after the hold buffers, and the swap stage ends with a slew step: the driver of each net over
0.32 ns less 5% goes back to its flavour from before the stage if the stage slowed it, or else to a faster one.

## Targets and results

| target | specification | measured | run, commit | status |
|---|---|---|---|---|
| rate, incompressible read/write mix | at most 4.0 cycles per line | 4.000 | bench `workload`, run 85's sign-off (3b3db42) | met |
| writes alone, DC latency 40 | at most 17/3 cycles per line (three write buffers) | 5.331 | bench `workload`, run 85's sign-off | met |
| the mix at DC latencies of 60 to 120 cycles | at most 4.0 cycles per line | 4.000 at 60, 80, 100, 110 and 120 | `tb/run.sh rate_sweep` at 92ecc54 | met in the bench; no layout yet |
| read latency, first DC beat to last EE beat | at most 15 cycles | 12 | bench `latency`, run 85's sign-off | met |
| rate with every spill access missing | stated, no limit | 12.573 cycles per line | bench `cache` at 92ecc54 (12.810 in run 85's sign-off) | stated |
| bench, coverage | every run passes; 90% lines and branches | bench 20 of 20 items, coverage 3 of 3 | run 85's sign-off | met |
| mutants | 85% of the draw, 14 of 20 control | 25 of 30 (83.3%; one more proved equivalent), survivors 9, 17, 19, 20 and 28 | run 85's sign-off | open (`signoff/pending`, `tb/README.rst`) |
| starting utilization, outline | 53%, 3:2 | 53.0%, 269.9 x 179.8 um core, 273.1 x 182.0 um die | frozen at RTL freeze | met |
| SLVT share | at most 28% of cells | 10.97% of 148,199 cells in the final netlist | `scripts/check_slvt.py`, run 85 | met |
| scan groups | a quarter of the flops each, within 5% | 5,461 to 5,935 of 22,901 flops (-4.62% to +3.66%); 16 chains shifted with no mismatch | `scripts/check_floorplan.py`, `scripts/scan_shift.sh`, run 85 | met |
| setup and hold after routing, every mode | slack at least 0 | func setup -55.3 ps at SS (48 of 48,938 endpoints, TNS -0.48 ns); hold -5.9, -11.9 and -24.4 ps at SS, TT and FF in func (519 endpoints at FF, TNS -4.36 ns), -12.6, -10.3 and -24.4 ps in shift, -12.6, -10.3 and -25.9 ps in capture | run 85's sign-off | open (`signoff/pending`) |
| `test_se` in capture, 2.0 ns budget | slack at least 0 | setup 7.04 ns, hold 94.4 ps at FF (own session on the final database) | `scripts/test_se_timing.tcl`, run 85 | met, not by sign-off |
| port registers within 47 ps of their mean clock arrival | sign-off's `clocks` bar | run 85: 50.1 ps at SS on `clk` (79 of 1,341 port registers over, worst `arbiter.dc_wr_data[36]`), none over at TT or FF; 8e1e4fd: 52.5 ps at TT and 49.7 ps at FF (40 of 1,343 over, worst `verify.ee_rsp_data[160]`), SS not quoted | run 85's sign-off; 8e1e4fd's clean-checkout sign-off outside the project's runs | open (`signoff/pending`) |
| core clock insertion delay at SS, routed, SPEF | at most 350 ps | 395.4 ps (`clk` 278.1 to 395.4 ps) | `scripts/clock_tree_report.sh`, run 85 | open |
| core clock skew, routed, SPEF | at most 80 ps | 117.3 ps at SS, 88.9 ps at FF | `scripts/clock_tree_report.sh`, run 85 | open |
| scan clocks in shift at SS | 350 ps, 80 ps | scan_clk0 400.9/104.0, scan_clk1 399.9/106.3, scan_clk2 394.0/94.1, scan_clk3 389.5/83.8 ps | `scripts/clock_tree_report.sh`, run 85 | open |
| clock pin slew at TT | at most 60 ps | 40.7 ps | run 85's sign-off, `clocks` | met |
| static IR drop, functional | at most 2.4% per rail at the workload's power (3% at 1.25 times) | sign-off `ir`: 1.62% VDD, 1.60% VSS at 86.0 mW; `make ir-func` (vectorless): 1.99% VDD, 1.74% VSS at 1.25 times 125.3 mW | run 85's sign-off `ir`; `make ir-func`, run 85 | met |
| static IR drop, shift, at 1.25 times the power | at most 3% per rail | 0.46% VDD, 0.44% VSS (45.2 mW at 1.25 times) | `make ir-shift`, run 85 | met |
| detailed route | converges, about 3 hours, no swap | 0 violations; run 84's first route 1 h 20 min, run 85's route of every net after the ECO 1 h 11 min in the router, peak 28.0 GB (run 84) and 26.7 GB (run 85) at 14 threads | runs 84 and 85 | met |
| DRC, LVS, routing | clean | DRC: no rule beyond a stock block's; routing: no open net; LVS clean (LVS traces the metal to the pins; the kit has no LVS deck) | run 85's sign-off | met |
| electrical (slew, capacitance) | within the Liberty limits in every mode and corner | run 85: no pin over the slew or capacitance limit (19 of 19 items); 8e1e4fd: 13 pins over 0.32 ns at SS in `func` and `shift` (worst 0.3651 ns), 1 at TT in `func` (0.3224 ns), three more items counted | run 85's sign-off; 8e1e4fd's clean-checkout sign-off outside the project's runs | open (`signoff/pending`) |
| CI time | about 20 min | 44 min 51 s for the landing CI of 3b3db42; 18 min 45 s in a fresh clone of a137872 on this machine (run 52) | landing CI; `runs/ci_time.rst` | open |
| make signoff from a clean checkout | about five hours | run 84 (clean clone of bb3f0c9, stopped) reached the ECO route in 3 h 55 min; run 85 took the ECO stage to the verdict in 3 h 48 min (00:57 to 04:45 UTC); the last whole run, release run 76 of 7c837b1, took 4 h 9 min | runs 84, 85 and 76 | not measured whole for this RTL |

The block is one flat level, so flat timing across a hierarchy does not apply.

## What is closed and what is open

Closed:

- The specification, interface and integration documents and the design review table (`doc/`).
- The two Murphi models of the ordering and the Python reference model with its vectors (`model/`, `tests/cases/`).
- The full RTL with four hash lanes and the mends of bb3f0c9 and 92ecc54, and the self-checking bench (`tb/`).
- Constraints for `func`, `shift` and `capture`, with `test_se` timed in capture.
- The flow from synthesis to GDS with the frozen outline, macro row, pins, power grid with bumps, scan stitching, the
  flow's own clock trunks and tree, global routing with setup repair, and the ECO stage on the routed database.
- Run 85's views (`views/`, rebuilt by `make views`, read back in OpenROAD) and record (`runs/signoff.csv`).
- CI through global placement with the early sign-off run and the scan group check, and the four-state run.
- In run 85's sign-off: DRC, LVS, routing, electrical (no slew or capacitance miss in any mode or corner), IR drop,
  power, equivalence, crossings, SDC and exceptions, and the bench and coverage.

Open, each with its figure in `signoff/pending` or in the table above:

- Timing after routing (`slack`): setup -55.3 ps at SS on 48 endpoints, from a high-fanout select in `verify` that
  is buffered as a chain, and hold in every mode and corner, worst -25.9 ps at FF. Hold is repaired after the tree
  against placement estimates of the clock, and the routed clock spreads further. Run 85's ECO stage repaired no
  hold. Since a4f7454 it does, and its route with the hold buffers routed clean in run 87.
- Port register skew (`clocks`): 79 of 1,341 `clk` port registers lie more than 47.15 ps from the mean at SS (worst
  50.1 ps). Every port register met it on the RTL before bb3f0c9 (run 76).
- The clock tree (`scripts/clock_tree_report.sh`): 395.4 ps of insertion and 117.3 ps of skew at SS (350 ps and
  80 ps), and the scan clocks likewise. The far arms of the second-level stars arrive late.
- Mutants: 25 of 30 (83.3%, one more proved equivalent by sign-off). The five survivors change no output for any
  input the specification allows (`tb/README.rst`), and the RTL is not changed to remove a mutant.
- HEAD's RTL has no layout finished here; its one finished layout is the clean-checkout run of 8e1e4fd made outside
  the project's runs, and only the figures quoted from it are known. The other layout rows above are of run 85 and of the RTL
  before 92ecc54.
- Slew (`electrical`, 8e1e4fd): 13 pins over 0.32 ns at SS, worst 0.3651 ns at `verify.ee_rsp_data[185]` and
  0.3601 ns at `cache.gen_slot[1].gen_beat[1].beat_data[191]`. In run 89's detailed route of the same commit the
  first pin's net reads 473.1 ps before the ECO, and the ECO's `repair_design` buffered it from its Steiner
  estimate before the ECO listed the extraction's misses, so it was never listed for the repair with shorter wires
  (`runs/closure_run89.rst`). b9b2b3a lists them first; db27389 bounds slew after the hold buffers and the swap
  stage's hold rounds. None of these has run through a finished layout. They ran in probes: on ORFS `gcd`, the swap stage on
  run 89's global and detailed route (a faster flavour took 4 to 12% off a net's slew), and b9b2b3a's ECO session on
  run 89's detailed route, which listed 293 nets, this one among them, with no route after it. The three
  electrical items that the run counts without naming are covered by the pending row `slew/*` only if they are
  slew items.
- Record (`record`, 8e1e4fd): cell area, excepted endpoints and power differ from run 85's record, which is of the
  RTL before 92ecc54 and of an ECO without sizing, hold buffers or the swap stage. No `--record` run of HEAD's layout
  has finished here.
- Port register skew at TT and FF (8e1e4fd): 52.5 and 49.7 ps, 40 of 1,343 registers over, worst
  `verify.ee_rsp_data[160]`. At 8e1e4fd the swap stage's port step read the latest arrival over its loaded corners,
  which is SS's, so it balanced at SS alone. From 3d5c353 it reads SS and FF each with its own mean,
  each register midway between its early and late arrival as sign-off does; TT is not loaded in the stage. The late
  registers' clock gates are SLVT already, so no flavour makes them earlier.
- The clock tree stage's port register step (`flow/port_leaves.tcl`) works from placement estimates at SS. In runs
  87 and 88 it took the `clk` port registers from 45.9 to 18.1 ps off their mean with 34 delay buffers, but at run
  88's global route they read 60.8 ps, and 58.7 ps on its detailed route (1,318 registers walked through logic,
  against 1,251 that the tree step walks through buffers and inverters). The late ones sit on `verify.output_gate` clones, whose SLVT clock gates cannot be
  made faster, so the swap stage only slows the early ones, which took the figure to 49.1 ps in a probe on the global
  route (`runs/closure_run88.rst`). The script builds its list of tree nets twice, in two near-copies of one loop.
- The tree stage's hold repair in run 87 ended above zero everywhere but short of its 15 ps margin on one shift path
  (`compress.payload_8[148]` at SI), after about 10,000 iterations (RSZ-0064).
- The routed clock spreads further than the tree stage's estimate. In run 87 at global route, 1,228 `verify.buffer`
  registers missed hold at FF: launched by group 1's tree and captured by group 2's, whose far arms arrive late. The
  ECO stage now repairs hold for this reason. In run 87 that took hold at FF from -37.9 to -15.2 ps, and setup at SS
  read -103.7 ps after the ECO's route.
- On HEAD's RTL, global route read setup 67 ps worse than in run 85 (-70.9 against -3.4 ps, run 86), and the
  detailed router started from about 50,000 violations. Neither cause has been read.
- `fill_order` checks the fill against reads offered more than 32 cycles after the first write, a bound taken from
  the specification's timelines, and its stalled step tries one fixed pattern of `dc_rd_ready` (one cycle in five).
- No release run of run 85's record, and no whole `make signoff` of this RTL from an empty `build/` (run 84 reached
  the ECO route in 3 h 55 min and was stopped; run 85 did the rest).
- CI time: the landing CI of 3b3db42 took 44 min 51 s against the 20 aimed at (`runs/ci_time.rst`).
- No bench step reaches the look-ahead lookup between head installs with a younger tag replacing the head during it,
  and neither ordering model has those lookups.
- The ECO session warns `EST-0027 no estimated parasitics` before its threshold swaps, and its repairs time the nets
  that a move changed without their wires, so its own setup count is optimistic (run 87: +0.1 ps counted, -103.7 ps
  after its route). The swap stage after the route reads the extraction again after each round of swaps.
- The swap stage has not yet run in a finished layout. In a probe on run 88's detailed route before the ECO it took
  the `clk` port registers from 58.7 to 47.8 ps (0.65 ps over the bar) and setup at SS from -142.3 to -99.4 ps in
  its first rounds, and cost 5.6 ps of hold at SS (`runs/closure_run88.rst`).
- Reading the flow's own extraction warns `STA-1652` on inner nodes of the tree stage's `port_clock_delay_N` nets,
  which share their buffers' names, and drops those entries (285 a corner in run 88).
- The locked limits add the macro power figures on top of the SRAMs' Liberty power, which the specification gives
  as the SRAMs' whole power, so sign-off's functional power counts the macros twice.
- Eight hash lanes do not elaborate at the top level (see the specification's limitations).

`scripts/test_se_timing.tcl` stands outside the build and CI. It runs at HEAD through the flow's `make run` on a
final database, as `runs/closure_run85.rst` describes.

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
| `scripts/probes/` | probes of the ECO stage's scripts on ORFS's `gcd` and on the design's global route, outside the build and CI (`runs/closure_run89.rst`) |
| `signoff/` | the sign-off configuration, the locked limits, the bump feed points and `signoff/pending` |
| `doc/` | specification, interface, integration notes and the design review table |
| `runs/` | the table of runs and a short record of each run that decided something |
