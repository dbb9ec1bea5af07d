# Akutan-TMU

Akutan-TMU is the tag-matching unit of one 400G NIC port. Host postings (posted
receives) and parser headers meet in hashed match banks, every match leaves the block
as an 80-bit DMA command, and DMA completion tokens increment 1,024 counters that the
host polls. A 576-bit receive bus also crosses the block in two register stages. The
design is SystemVerilog on ASAP7 with a make-driven Tcl flow. The top level `tmu_top`
holds three copies (`NUM_BANKS`) of the hardened match bank `tmu_bank`, and 16 SRAMs
in all: three per bank, one for the counters, two for the reorder buffer and four for
the header and DMA FIFOs.

![tmu_top routed and filled](runs/tmu_top_final.png)

The picture shows the final `tmu_top` of run `mends2_build` (flow and RTL of
commit f387098, final files of its eco_wire stage; `make final` on `main` now
finishes the top from the eco_fix stage after it, which has not yet run on a
top; [runs/runs.csv](runs/runs.csv)), routed with no violation and
filled, drawn by `flow/lib/image.tcl` with every layer shown: the three banks
in one row under the top's M6 and M7 routing and the M8/M9 supply straps, and
the strip and columns around them. It fails sign-off on four timing and clock
items (Status). The other pictures in `runs/` come from release 1.0's build
(commit d972125).

## Status

`main` holds the RTL of release 1.0 with five faults mended, each shown after
that release by a top-level run with legal input: a core reset of one or two
cycles let a queued posting into its bank and answered host reads out of
turn; headers close behind their postings reached only 653 to 689 of the 750
operations per 1,000 core cycles; an APB counter read at the rated token rate
could time out; at power-up a crossing FIFO's pkt port could open while the
core logic was still in reset; and a hif reset lost a released posting while
a wildcard released after it had been counted. The bench runs `reset_short`,
`workload`, `apb_counters`, `reset_hif` and `powerup` fail on the release 1.0
RTL and pass on `main` (run records *Mended RTL build* and *Power-up and hif
reset mends*). `make test` passes, with 30 of 30 and 20 of 20 mutants caught,
and `make model` passes.

Both levels of `main` were laid out again with the flow on `main`, in a
clone whose build folder started empty (run `mends2_build`, run record
*Power-up and hif reset mends*). The bank signs off: `SIGNOFF PASS tmu_bank:
28 passed` from `make signoff` and with `--release` (main-bench mutant
survivors 7 and 111). The top was routed and taken through its eco stages to
0 route violations; `make signoff` on those final files (run
`signoff_top_eco_mends2`) passed routing, DRC, LVS, electrical, bench,
gate-level simulation, power and IR drop at the top and failed it on five
items: setup at SS by 5.4 ps on one bank path, shift-mode hold at FF by
12.3 ps on three scan hops, core_clk port skew (63.4 ps against 62.5), clock
slew at TT (93.0 ps on the 24 sinks of one clock net, against 60), and
`record`, since `runs/signoff.csv` still holds release 1.0's figures. The
own checks on those files failed on flat timing (setup -20.6 ps at SS on two
endpoints, and the same shift-mode hold), the hold table and the clock
targets (30 misses), and passed SLVT share, flat utilization, the scan shift
simulation and the four-state reset simulation. A
scripted stage on the routed database for the first four, `flow/tmu_top/eco_fix.tcl`,
follows the eco_wire stage, and the top's final files come from it. On
mends2_build's eco_wire database it timed exactly what sign-off read (-12.3,
-10.1 and -2.9 ps of shift-mode hold, -5.4 ps of setup) and routed to 0
violations, but left the net of its clock session's driver copy without a
wire. It now makes each new net that has no wire again inside its route
window; on a copy of the routed bank, a driver copy's net made in an earlier
session got no route guide with its pins connected again, and a guide and a
wire once made again there (run `renew_net_trial`). The stage has not yet
run on a top in this form.

Both levels were laid out again from an empty build folder on another
machine, with the flow and RTL of commit 6476eec (run `mends3_build`, run
record *Power-up and hif reset mends*, section Layout from an empty build
folder). The bank came out as in mends2_build (setup +8.1 ps at SS) and
`make signoff-bank` gives `SIGNOFF PASS tmu_bank: 28 passed` (run
`signoff_bank_mends3`). The top is routed, to 90 violations
(mends2_build: 113) that its eco's route takes on; its eco, eco_wire and
eco_fix stages, final files and sign-off have not run on this build.

So the top of `main` is not signed off: a top laid out through the eco_fix
stage, a `make signoff` that passes, and the top's `--record` and
`--release` runs are still to come. Each open item, with its figure, is in
`signoff/pending`.

Release 1.0 (commit 69f4fec) stays the release until a build of `main` signs
off with `--release` at both levels.

### Targets of mends2_build

Figures of run `signoff_top_eco_mends2` (`make signoff` on the final files of
the eco and eco_wire stages, commit f387098) and,
for the bank, of `signoff_bank_mends2`, unless another run is named. `make
final` on `main` now adds the eco_fix stage after eco_wire, so the top's
figures here are those of the files ahead of that stage.

| Target (the specification's) | Limit | Measured | Where |
|---|---|---|---|
| Throughput, headers and inserts | 750 per 1,000 core cycles at three banks | 863 (ratio 1.15), the slowest clock phase of the workload | bench `test=workload`; goals check |
| First-entry hit, header FIFO read to DMA FIFO write | 8 core cycles | 8 | bench `test=basic`; goals check |
| Coverage, lines and branches | 90% | top 100% and 99.0%, bank 100% and 100% | coverage check at both levels |
| Setup at SS | WNS >= 0 | bank +8.1 ps; top **-5.4 ps** (one endpoint); flat over both levels **-20.6 ps** (2 endpoints) | sign-off; own check `scripts/flat_timing` |
| Hold at SS, TT, FF in both modes | slack >= 0 | bank +15.0 ps at FF; top func +13.0 / +15.2 / +0.6 ps, shift +25.2 / +7.0 / **-12.3 ps** (3 endpoints) at SS / TT / FF | sign-off; own check `scripts/hold_table` |
| Skew per domain, register and SRAM clock pins | 80 ps | **missed** at SS: core_clk 142.6, pkt_clk 164.7, apb_clk 81.5, scan_clk 164.6 ps (hif_clk 39.8 passes); at TT core_clk 129.9, pkt_clk 136.0, scan_clk 137.9 ps | own check `scripts/clock_targets` |
| Insertion, register and SRAM clock pins | 350 ps | **missed** at SS: core_clk 405.0, hif_clk 354.7, pkt_clk 415.3, apb_clk 406.9, scan_clk 441.5 ps; the first bank's list and bucket RAMs at 351.0 to 368.8 ps on core_clk; at TT scan_clk 362.7 ps | own check `scripts/clock_targets` |
| core_clk against hif_clk, mean and maximum insertion | 30 ps | mean +3.4 / +8.4 / +10.9 ps at SS / TT / FF; **missed** in maximum: +50.3 / +48.6 / +49.9 ps | own check `scripts/clock_targets` |
| Clock slew (sign-off limit) | 60 ps | bank 47.9 ps; top **93.0 ps at TT** on 24 pins | sign-off, clocks check |
| Port-register skew (sign-off limit) | 5% of the period | top at SS: core_clk **63.4 ps** against 62.5, pkt_clk within 50; bank 28.3 ps | sign-off, clocks check |
| Slew and capacitance (sign-off limits) | 320 ps, 23.04 fF | both levels pass | sign-off, electrical check |
| Hold buffers | 10% of standard-cell area | bank 8.50%, top 7.85%, 8.32% over both levels | own check `scripts/hold_table` |
| Starting utilization | 52% | 57.9% flat on the final files | own check `scripts/flat_utilization` |
| Outline | 1.4:1, at most 60,670 um² | 291.4 x 208.2 um, 60,669 um² | goals check |
| Cells | about 50,000 (estimate); at most 30,000 logic cells per level at the size check | 27,624 logic cells per bank and 28,772 at the top; 155,503 cells in all on the final files at three banks, fill aside | size check; own check `scripts/hold_table` |
| SLVT share | 35% of cells | 7.1% over both levels | own check `scripts/slvt_share` |
| Static IR drop | 3% (2.0% top, 1.0% bank) | top 1.30%; bank 0.44% | sign-off, ir check |
| Routing, DRC, LVS | no violation | 0 route violations, DRC and LVS pass at both levels | sign-off |
| Power, workload at TT | (reported) | top 118.6 mW with its banks (SRAMs 92.4 mW of it, an estimate on their typical-only models); one bank 19.3 mW | sign-off, power check |

## Release 1.0

| Item | Result |
|---|---|
| Commit | 69f4fec |
| Run | `release_1_0_build`: `make -j2 THREADS=7 SIGNOFF_CORES=8 signoff` in a fresh clone with an empty build folder, 2026-12-23, 19:06 to 23:58 |
| tmu_bank | `SIGNOFF PASS tmu_bank: 27 passed` in the run; `signoff run --release`: `SIGNOFF PASS tmu_bank: 28 passed` (run `signoff_bank_release_1_0`) |
| tmu_top | `SIGNOFF PASS tmu_top: 29 passed` in the run; `signoff run --release`: `SIGNOFF PASS tmu_top: 30 passed` (run `signoff_top_release_1_0`) |
| Own checks | scan shift simulation (2 and 10 chains), four-state reset simulation, flat timing (+3.2 ps), hold table, SLVT share and flat utilization pass; clock targets fail (20 misses), so `make signoff` ends failed on `check-own` |
| Hold table | `PASS hold_table: worst hold 3.2 ps, hold buffers 8.63% of both levels' cell area` ([doc/hold_table.txt](doc/hold_table.txt)) |
| Hand-off | `make handoff` in the release run's folder (views listed under Use) |

The final files of this run equal those of the third whole build (`rel3b_build`,
commit d972125): the final netlists, DEF and SPEF of both levels are identical
but for their date lines, so the figures below hold for both.

Open at release, each in `signoff/pending` with its figure and cause:

* Clock targets (`clock_tree_targets`): insertion at SS up to 505.6 ps (scan_clk)
  and 478.7 ps (pkt_clk) against 350, skew up to 178.0 ps against 80, core_clk
  against hif_clk -39.5 ps in mean against 30. Cause: about 155 ps from the port to
  a bank's clock pin, the bank's own tree and the top's latency-balancing buffers;
  three clock structures tried.
* One-cycle core reset (`core_reset_one_cycle`, since mended on `main`): the
  main bench's `reset_short` run failed at seeds 1 to 3 with `BENCH FAIL
  STAT_INSERTS reads 1, expected 0`. Cause: the reorder-buffer reset followed
  `core_rst_n` by one or two core cycles, so on the later hif phase the
  dispatcher left reset while the reorder buffer still held a posting. The run
  was added after 69f4fec and was run on the same RTL.
* The top-level bench does not reach the 16-bit sequence wrap
  (`bench_sequence_wrap`).

The table's figures come from `release_1_0_build` and its `--release` runs (commit
69f4fec), the same as `rel3b_build` and `rel3c_build` (commit d972125), unless
another run is named.

| Target (the specification's) | Limit | Measured | Where |
|---|---|---|---|
| Throughput, headers and inserts | 750 per 1,000 core cycles at three banks | 969 (ratio 1.29) | bench `test=workload`; goals check |
| First-entry hit, header FIFO read to DMA FIFO write | 8 core cycles | 8 | bench `test=basic`; goals check |
| Coverage, lines and branches | 90% | top 99.6% and 98.5%, bank 100% and 100% | coverage check at both levels |
| Setup at SS | WNS >= 0 | bank +13.9 ps; top +6.7 ps (func); flat over both levels +6.7 ps | sign-off at both levels; own check `scripts/flat_timing` |
| Hold at SS, TT, FF in both modes | slack >= 0 | bank +7.8 ps; top func +8.2 / +11.1 / +3.2 ps at SS / TT / FF, shift +16.4 / +9.9 / +5.0 ps; flat worst +3.2 ps | sign-off; own check `scripts/hold_table` ([doc/hold_table.txt](doc/hold_table.txt)) |
| Skew per domain | 80 ps | **missed** at SS: core_clk 130.1, pkt_clk 80.1, apb_clk 83.9, scan_clk 178.0 ps (hif_clk 49.1 passes); at TT core_clk 110.2, apb_clk 81.3, scan_clk 159.6 ps; at FF core_clk 101.2, scan_clk 151.8 ps | own check `scripts/clock_targets` |
| Insertion | 350 ps | **missed**, latest register at SS: core_clk 430.8, hif_clk 409.5, pkt_clk 478.7, apb_clk 442.1, scan_clk 505.6 ps; at TT pkt_clk 398.1, apb_clk 363.0, scan_clk 417.3 ps; at FF pkt_clk 358.1, scan_clk 373.3 ps; the rest within 350 | own check `scripts/clock_targets` |
| core_clk against hif_clk, mean and maximum insertion | 30 ps | **missed** in mean at SS: -39.5 ps (TT -27.6, FF -21.4 pass); maximum +21.3 / +19.3 / +19.5 ps | own check `scripts/clock_targets` |
| Clock slew (sign-off limit) | 60 ps | bank 50.7 ps; top 53.0 ps | sign-off, clocks check |
| Port-register skew (sign-off limit) | 5% of the period | top at SS: core_clk 53.0 ps against 62.5, pkt_clk 43.9 against 50, hif_clk 31.1 against 125, apb_clk 60.9 against 500; bank passes | sign-off, clocks check |
| Slew and capacitance (sign-off limits) | 320 ps, 23.04 fF | top worst 279.2 ps and 15.4 fF; bank passes | sign-off, electrical check |
| Hold buffers | 10% of standard-cell area | bank 9.78%, top 5.44%, 8.63% over both levels | own check `scripts/hold_table` |
| Starting utilization | 52% | 50.3% (cells at both levels and SRAMs over the core); 57.7% on the final files | specification, Outline at RTL freeze; own check `scripts/flat_utilization` |
| Outline | 1.4:1, at most 60,670 um² | 291.4 x 208.2 um, 60,669 um² | specification, Outline at RTL freeze; goals check |
| Cells | about 50,000 (estimate); at most 30,000 logic cells per level at the size check | 27,624 logic cells per bank and 28,107 at the top; 155,905 cells in all on the final files at three banks, fill aside | size check; own check `scripts/hold_table` |
| SLVT share | 35% of cells | 6.9% over both levels | own check `scripts/slvt_share` |
| Static IR drop | 3% (2.0% top, 1.0% bank) | top 1.31% on VSS and 1.29% on VDD; bank 0.50% | sign-off, ir check |
| Routing, DRC, LVS | no violation | 0 route violations, DRC and LVS pass at both levels | sign-off |
| Power, workload at TT | (reported) | top 117.3 mW with its banks (SRAMs 95.7 mW of it, an estimate on their typical-only models); one bank 20.4 mW | sign-off, power check |

RTL freeze: the RTL is frozen at commit 63c7774. The outline at freeze is a die of
291.438 x 208.17 um (core 289.278 x 206.01 um, 1.40:1), derived in the specification
(Outline at RTL freeze) from 52% starting utilization. The banks were first
hardened at 126.792 x 88.56 um in two rows and are now 85.32 x 155.16 um in one row;
that change moved area between the levels and left the outline and the RTL as they
were. Later RTL changes need a reason from a report, a review or a failing test.
The changes after the first full synthesis of this RTL are all outside synthesis
(`ifndef SYNTHESIS`), each with a failing gate-level run as its reason: the assertion
`rob_reset_on_hif_edges` and the bank's 'free count above the store size' are not
checked while a port reset is low (synthesized netlists unchanged), and the bank's
pipeline invariants wait until its port reset has been low for three edges (every
gate-level run of the final top had stopped at its first edge on 'entry with no
request'; in the first release build the bank's netlist came out byte-identical to
the one synthesized before that change).

What is closed:

* Specification, interface and review table in `doc/`, with the findings of both
  reviews of the plan and their fixes.
* Both Murphi models (`make model`): the matching messages (364,904 states) and the
  bank pipeline (13.7 million states at three entries per store), no error.
* Full RTL at full size and the self-checking testbench against the reference model:
  `signoff run signoff/tmu_top.toml --only lock,design,bench,coverage` passes, and the
  bank is tested where it stands (`designs/tmu_bank.json`). With the extra bench
  (`tests/extra/`), `make test` catches 30 of 30 mutants over all modules and 20 of 20
  in control logic (run record *Mutants*). Coverage joins `make test` from the freeze.
* Unit benches for every unit (`tests/unit/`), each with fault runs that must fail.
* A four-state Icarus simulation of the top (`make reset-xcheck`): every control
  output is known after reset, and the fault run fails (run record *Four-state reset
  simulation*).
* Constraints for both modes at both levels; `signoff run --early` passes at both
  levels on the one-row floorplan.
* Floorplans, power grids, scan-flop swap, port buffers and placement at both levels,
  with the floorplan and scan target check (`scripts/check_floorplan.tcl`) and its
  fault run; scan chains stitched by location and flushed by a shift simulation,
  which also passes on the bank's final netlist.
* Both levels from an empty build folder to GDS, timing views and sign-off by
  `make signoff`: the bank routed on M2 to M5 through its eco stage, the top through
  its eco stage and the eco_wire stage to zero route violations; SIGNOFF PASS at both
  levels, with `--release` too (runs `release_1_0_build`, `signoff_bank_release_1_0`
  and `signoff_top_release_1_0`), the top's figures in `runs/signoff.csv` (written by
  `signoff run --record`, run `signoff_top_rel3b_record`, on final files identical to
  the release run's).
* The own post-route checks (`make -k check-own`: flat timing, hold table, clock targets,
  SLVT share, flat utilization), each seen to fail on its bad inputs (`make
  check-own-fault`, document *Own checks*), on the release run's final files: flat
  timing (worst +3.2 ps over six corner and mode runs), the hold table, SLVT share
  and flat utilization pass; the clock targets fail with the 20 misses in the table
  above. The hold table of those files is `doc/hold_table.txt` (generated by `make
  doc-hold-table`, run `release_1_0_build`).
* The scan shift simulation of both final netlists (bank 2 chains, top 10 chains,
  3,240 cycles each) and the four-state reset simulation of the top (31 control
  outputs known after reset) pass in the same run.
* The hand-off views of both levels (`make handoff`), including Liberty per corner in
  both modes.

What is open is listed in `signoff/pending` with figures and reasons:

* The clock targets (own check `scripts/clock_targets`, 20 misses on release 1.0):
  at SS insertion up to 505.6 ps on scan_clk and 478.7 ps on pkt_clk against 350,
  skew up to 178.0 ps against 80, core_clk against hif_clk -39.5 ps in mean against
  30. Three clock structures were tried (run records *Closure pass* and *Release
  pass*). The fourth, now in the flow, misses 14 times in its trial (table above):
  the bank clock pins at 125 ps at SS, the bank's own tree at 205.5 ps mean and
  230.0 ps latest on its global route, about 60 ps a stage in the top's register
  trees across the strip, and repair buffers on the branch to the west pass-through
  column and on apb_clk's gated branch (run record *Fourth clock structure*).
* The top-level bench does not reach the 16-bit sequence wrap (the ingest unit bench
  covers it).
* At `--release` only the main bench counts for mutants: it catches 90% of each draw
  at the top (survivors 8, 18, 20, 97 and 109, each caught by the extra bench), and
  the bank's draw on the mended build's release run left 7, 12, 20, 103 and 111.
  The main bench's `collide` run has since caught 12 and 20 (commit 1a87041, after
  that run; run record *Mutants*), and its `basic` run has since caught 103
  (commit f8fc419); 7 and 111 change no port, by the reasoning there.

Weaknesses noticed and left in release 1.0, both mended in the flow on `main` but
not yet in a release: the header FIFO RAM's write clock, whose weak lead buffer
clocks it 50 to 80 ps late, so that its write-data inputs take about four hold
buffers each in shift mode (now a BUFx12f lead buffer in SLVT); and the 64 write-mask
inputs of the high DMA FIFO register file, a constant net from one driver, which
read 2,758.7 ps of slew at SS, judged by no check since the SRAM models' pins carry
no slew limit (now a tie cell beside the macro for every eight pins). Left: eco_wire placed its one
repeater 25.7 um from the halfway point, where legalization found room; no capture
mode is timed; and the design is about 2.4 times the
customer's cell estimate at synthesis (155,905 cells on the final files at three
banks), though each level passes the size check. Next steps are in the run record
*Release pass*.

## Tools

The project needs, on the PATH: `signoff` (the sign-off command, which judges every
level; only its SIGNOFF PASS is sign-off), OpenROAD, Yosys with read_slang, Verilator,
Icarus Verilog, KLayout, Python 3 and, for `make model` only, rumur (Debian package).
The ASAP7 platform of OpenROAD-flow-scripts is read from `$FLOW_HOME`
(default `/opt/orfs/flow`).

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: `make test`, the bank flow through global placement, `signoff run --early` on both levels and the floorplan check with its fault run |
| `make test` | `signoff run` with lock, design, bench, coverage and mutants on the top, and lock, design, bench and coverage on the bank |
| `make final` | both levels through routing, GDS and the hand-off views (functional and shift Liberty per corner at both levels) |
| `make handoff` | what `make final` builds and the bank's constraints resolved on its final layout, gathered a level each under `build/handoff/`: database, GDS, LEF, Liberty per corner and mode (`<level>_<corner>.lib` functional, `<level>_shift_<corner>.lib` shift; the top is built and signed off on the bank's functional views, and sign-off times both modes flat), netlist, SPEF per corner (the kit's extraction rules hold one process corner, so the three are one extraction, as in sign-off), the SDC of each mode and their checksums; it fails and gathers nothing when a file is missing, and `make final` does not call it |
| `make signoff` | every level from a clean checkout to GDS, `signoff run` at each level, the scan shift simulation of the final netlists, the four-state reset simulation and the own post-route checks |
| `make eco-bank`, `make eco-top` | the eco stage on the routed level (`flow/eco.sh`), in two rounds, the second on the parasitics extracted from the first round's result, each session reading the parasitics before the constraints: at the top, shift-mode hold repair with `scan_en` free; then at the bank a copy of each clock gate with a flop over 62 ps at SS beside its far flops, at the top a tree buffer beside the flops of a clock leaf over 57 ps at SS, scan-input port buffers, slew repair (with BUFx4f or stronger, at the top with 20% of each capacitance limit kept), at the top a BUFx6f at the driver of each net still over 256 ps, setup and hold repair, at the top hold repair of the core_clk and scan_clk input ports with 65 ps of margin, and rerouting of the changed nets (an incremental global route that allows congestion where the level's own global route does) and of those the previous route left in violation, run again when its route stops on a pin without access point; at both levels the eco_wire stage then (`flow/eco_wire.tcl`) puts a BUFx6f halfway between the driver and the slowest load of each net whose load pin is over its slew limit on the parasitics extracted from the eco's result, one a net, and routes that net again; at the top, each tree's pad stages are added or taken off in the eco until its register mean lies within 12 ps of the bank registers' mean; `make final` finishes the bank from these and the top from the eco_fix stage below |
| `make eco-fix-top` | the top's eco_fix stage (`flow/tmu_top/eco_fix.tcl`) on the eco_wire database: a second driver for each clock net with a register sink over 55 ps of slew at TT, delay buffers at each shift-mode hold endpoint under 5 ps at FF, a pad buffer on the core_clk port register while it is over 55 ps ahead of its tree's mean at SS, SLVT swaps along each path under 25 ps of setup at SS, and the route of the new cells' nets, each net without a wire made again inside the route's window; it fails if a new net has no wire after the route, and the top's final files come from it |
| `make reset-xcheck` | the four-state reset simulation of the top, and `make reset-xcheck-fault` its fault run |
| `make -k check-own` | the own post-route checks on the final files (`-k` runs the rest when one fails, as `make signoff` does), and `make check-own-fault` their fault run |
| `make doc-hold-table RUN=<run>` | the hold table of the final files written to `doc/hold_table.txt` as a generated file that names its commit and run |
| `make clock-trial` | the bank through its global route and the top through its tree stage, then `scripts/clock_targets` on their netlists with estimated parasitics at SS, TT and FF in both modes |
| `make images-congestion` | the top's congestion map, its global route's congestion report drawn over the die (`build/tmu_top/congestion.png`) |
| `make place` | both levels through placement (`build/tmu_bank`, `build/tmu_top`) |
| `make model` | the three Murphi models and the throughput model, outside CI |
| `make -C tests/unit/<unit>` | a unit bench and its fault runs |

`build/` holds every result and is never committed; each stage is redone when the
content of its inputs changes.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | RTL, one module per file; `rtl/macros/` own models of the four SRAM types |
| `tb/`, `model/` | top-level testbench, reference model, Murphi and throughput models |
| `constraints/` | one SDC per mode and level, scan ports in their own file |
| `flow/` | Tcl flow library, per-block setup, floorplan, power, placement, scan, clock and view scripts, and the routing and finishing stages |
| `signoff/`, `designs/` | sign-off configurations, locked limits and design descriptions |
| `doc/` | the specification (reStructuredText) |
| `runs/` | run table, run records, layout pictures, and `signoff.csv`, written by `signoff run --record` |
| `scripts/`, `tests/` | own checks and unit benches |
