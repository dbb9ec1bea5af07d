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

The picture shows the final `tmu_top` of the release build of commit 378473a, routed
through its eco stage with no violation and filled (run `signoff_top_rel378` in
[runs/runs.csv](runs/runs.csv), drawn by `flow/lib/image.tcl` with every layer shown):
the three banks in one row under the top's M6 and M7 routing and the M8/M9 supply
straps, the strip above them with the reorder-buffer and FIFO register files, the
column of pass-through flops west of them and the counter RAM in the east column.
`runs/tmu_top_placed.png`, `runs/tmu_top_routed.png` (after the eco's route, before
fill), `runs/tmu_top_congestion.png` (the global route's congestion report over the
die: 71 overflowing gcells, at the reorder-buffer register file and the west column)
and `runs/tmu_bank_final.png` come from the same build.

## Status

The design is not signed off: the bank passes sign-off, the top has no whole
build of the current flow, and release 1.0 has not been made.

**Bank: SIGNOFF PASS** (`signoff_bank_rel95_2`, 27 checks passed) on the bank of
a `make signoff` of commit 95c3639 begun in a fresh clone with an empty build
folder (`rel95_build`): setup +13.9 ps at SS, hold +7.8 ps at FF, clock slew
50.7 ps against 60, IR drop 0.50%, DRC, LVS, gate-level simulation and mutants
passing. Its figures are in `runs/signoff.csv` (`--record` run from this
checkout on the same files). That build's top did not finish: its detailed
route was killed for memory while a trial ran beside it, and the build, started
again in the same folder, was stopped before the top's route, eco, finishing
and sign-off, which no longer fitted in the working session (run record
*Release pass*, section Second whole build and the eco trial at 95c3639).

**Top: no whole build of the current flow.** The last whole build of the top is
the release build of 378473a (runs `*_rel378`, table below): SIGNOFF FAIL with
setup -180.4 ps, func hold -47.0 ps, shift hold -36.6 ps, 88 slew and 12
capacitance misses. The flow's eco has changed since (commits e07eed7 to
95c3639): the eco, final and view sessions read the parasitics before the
constraints, so that the port budgets count from the same register as in
sign-off; the top repairs hold at its core_clk and scan_clk input ports with a
65 ps margin, the gap to the register that the flat timing check counts from;
a net still over 256 ps after slew repair gets a BUFx6f at its driver; the eco's
global route allows congestion; and its route takes up to 16 passes. A trial of
that eco on the release build's routed top with a bank of the new eco
(`eco_fix_trial`, not a whole build) gave `SIGNOFF FAIL tmu_top: 25 passed;
failed: slack, record; open: electrical, levels`: setup +4.3 ps at SS, hold
+3.2 ps at FF, no capacitance miss, no route violation; slack failed only on
its stale pending row (since removed), record on figures that differ from the
release build's, levels on the trial bank's verdict, and electrical on one slew
pin (`wire11017/A`, 338.5 ps against 320). On the same files the own flat
timing and hold table checks pass (hold buffers 8.69% over both levels) and
the clock targets miss 20 times.

The table gives the release build of 378473a where no later whole build exists,
and names the run of each figure.

| Target (the specification's) | Limit | Measured | Where |
|---|---|---|---|
| Throughput, headers and inserts | 750 per 1,000 core cycles at three banks | 969 (ratio 1.29) | bench `test=workload`; goals check, run `signoff_top_rel378` |
| First-entry hit, header FIFO read to DMA FIFO write | 8 core cycles | 8 | bench `test=basic`; goals check |
| Coverage, lines and branches | 90% | top 99.6% and 98.5%, bank 100% and 100% | runs `signoff_top_rel378`, `signoff_bank_rel378` |
| Setup at SS | WNS >= 0 | bank +13.9 ps; top -180.4 ps on 3 endpoints (pkt_clk, pass-through repeaters on detoured nets); eco trial of the current flow +4.3 ps | runs `signoff_bank_rel95_2`, `signoff_top_rel378`, `eco_fix_trial`; own check `scripts/flat_timing` |
| Hold at SS, TT, FF in both modes | slack >= 0 | bank +7.8 ps (`signoff_bank_rel95_2`); top func -30.9 / -40.9 / -47.0 ps at SS / TT / FF (9 endpoints), shift -14.0 / -12.5 / -36.6 ps (80 / 79 / 68); flat shift -45.0 ps at SS (93); eco trial of the current flow: top +3.2 ps, flat +3.2 ps (`eco_fix_trial`) | runs `signoff_bank_rel378`, `signoff_top_rel378`; own check `scripts/hold_table` ([doc/hold_table.txt](doc/hold_table.txt)) |
| Skew per domain | 80 ps | at SS: core_clk 130.5, hif_clk 124.2, pkt_clk 81.0, scan_clk 180.9 ps; at FF core_clk 101.4, hif_clk 112.7, scan_clk 150.7 ps; eco trial: core_clk 127.8, hif_clk 49.1, pkt_clk 80.1, apb_clk 83.9, scan_clk 175.8 ps at SS | own check `scripts/clock_targets` (release build; `eco_fix_trial`), run `own_checks_rel378` |
| Insertion | 350 ps | latest register at SS: core_clk 431.9, hif_clk 482.1, pkt_clk 477.1, apb_clk 421.2, scan_clk 509.1 ps; at FF hif_clk 355.8, pkt_clk 357.2, scan_clk 372.4 ps, the rest within 350; eco trial at SS: core_clk 430.8, hif_clk 409.5, pkt_clk 478.7, apb_clk 442.2, scan_clk 505.6 ps | own check `scripts/clock_targets` (release build; `eco_fix_trial`) |
| core_clk against hif_clk, mean and maximum insertion | 30 ps | mean -39.7 ps at SS (TT and FF pass), maximum -50.2 / -49.6 / -48.0 ps at SS / TT / FF; eco trial: mean -37.7 ps at SS, -19.9 ps at FF | own check `scripts/clock_targets` (release build; `eco_fix_trial`) |
| Clock slew (sign-off limit) | 60 ps | bank 50.7 ps; top 53.1 ps (both pass) | runs `signoff_bank_rel95_2`, `signoff_top_rel378` |
| Port-register skew (sign-off limit) | 5% of the period | every clock passes at both levels (hif_clk 99.3 ps against 125, pkt_clk 44.3 against 50) | runs `signoff_bank_rel378`, `signoff_top_rel378` |
| Hold buffers | 10% of standard-cell area | bank 9.52%, top 5.77%, 8.52% over both levels; eco trial: bank 9.86%, top 5.44%, 8.69% | own check `scripts/hold_table` |
| Starting utilization | 52% | 50.3% (cells at both levels and SRAMs over the core); 57.5% on the final files | specification, Outline at RTL freeze; own check `scripts/flat_utilization` |
| Outline | 1.4:1, at most 60,670 um² | 291.4 x 208.2 um, 60,669 um² | specification, Outline at RTL freeze; goals check, run `signoff_top_rel378` |
| Cells | about 50,000 (estimate); at most 30,000 logic cells per level at the size check | 27,624 logic cells per bank and 28,107 at the top; 155,314 cells in all on the final files at three banks, fill aside | size check, runs `signoff_bank_rel378`, `signoff_top_rel378`; own check `scripts/hold_table` |
| SLVT share | 35% of cells | 6.8% over both levels | own check `scripts/slvt_share` |
| Static IR drop | 3% (2.0% top, 1.0% bank) | top 1.32% on VSS and 1.29% on VDD; bank 0.50% (`signoff_bank_rel95_2`) | runs `signoff_top_rel378`, `signoff_bank_rel378` |
| Power, workload at TT | (reported) | top 117.3 mW with its banks; one bank 20.2 mW | runs `signoff_top_rel378`, `signoff_bank_rel378` |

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
* The bank, routed on M2 to M5, from synthesis through an eco stage to GDS and its
  timing views per corner; the bank of commit 95c3639, built from an empty
  folder, is signed off (SIGNOFF PASS, `signoff_bank_rel95_2`); its figures are in
  `runs/signoff.csv` (written by `signoff run --record`).
* The own post-route checks (`make -k check-own`: flat timing, hold table, clock targets,
  SLVT share, flat utilization), each seen to fail on its bad inputs (`make
  check-own-fault`, document *Own checks*), ran on the release build's final files of
  both levels: SLVT share and flat utilization pass; flat timing, the hold table and
  the clock targets fail with the misses in the table above. The hold table of those
  files is in `doc/hold_table.txt` (generated by `make doc-hold-table`).
* The top from floorplan to GDS by make, routed to zero violations through its eco
  stage, with placement, macros, routing, clocks, IR drop, DRC, LVS, gate-level
  simulation and mutants passing sign-off; its final netlist passes the scan shift
  simulation (10 chains, 3,240 cycles), and the four-state reset simulation passes
  (31 control outputs known after reset).

What is open is listed in `signoff/pending` with figures and reasons. The largest
items: a whole build of the top with the current flow, which has not been made (the
eco trial of the current flow, `eco_fix_trial`, left one slew pin at 338.5 ps
against 320, on a repeater net that the eco's last slew repair added and timed with
no wire); the clock targets (in that trial at SS insertion up to 505.6 ps on scan_clk
and 478.7 ps on pkt_clk against 350, skew up to 175.8 ps, core against hif -37.7 ps
in mean), after three clock structures; the header FIFO RAM's write clock, whose weak
lead buffer clocks it 50 to 80 ps late, so that its write-data inputs take about four
hold buffers each in shift mode; no capture mode is timed; and the design is about
2.4 times the customer's cell estimate at synthesis (155,314 cells on the final files
at three banks), though each level passes the size check. Next steps are in the run
record *Release pass*. The hand-off (`make handoff`) and release 1.0 wait for a
build that passes.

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
| `make final` | both levels through routing, GDS and the hand-off views |
| `make handoff` | what `make final` builds and the bank's constraints resolved on its final layout, gathered a level each under `build/handoff/`: database, GDS, LEF, Liberty per corner, netlist, SPEF, the SDC of each mode and their checksums; it fails and gathers nothing when a file is missing, and `make final` does not call it |
| `make signoff` | every level from a clean checkout to GDS, `signoff run` at each level, the scan shift simulation of the final netlists, the four-state reset simulation and the own post-route checks |
| `make eco-bank`, `make eco-top` | the eco stage on the routed level (`flow/eco.sh`), in two rounds, the second on the parasitics extracted from the first round's result, each session reading the parasitics before the constraints: at the top, shift-mode hold repair with `scan_en` free; then at the bank a copy of each clock gate with a flop over 62 ps at SS beside its far flops, at the top a tree buffer beside the flops of a clock leaf over 57 ps at SS, scan-input port buffers, slew repair (with BUFx4f or stronger, at the top with 20% of each capacitance limit kept), at the top a BUFx6f at the driver of each net still over 256 ps, setup and hold repair, at the top hold repair of the core_clk and scan_clk input ports with 65 ps of margin, and rerouting of the changed nets (an incremental global route that allows congestion where the level's own global route does) and of those the previous route left in violation, run again when its route stops on a pin without access point; `make final` finishes both levels from it |
| `make reset-xcheck` | the four-state reset simulation of the top, and `make reset-xcheck-fault` its fault run |
| `make -k check-own` | the own post-route checks on the final files (`-k` runs the rest when one fails, as `make signoff` does), and `make check-own-fault` their fault run |
| `make doc-hold-table RUN=<run>` | the hold table of the final files written to `doc/hold_table.txt` as a generated file that names its commit and run |
| `make images-congestion` | the top's congestion map, its global route's congestion report drawn over the die (`build/tmu_top/congestion.png`) |
| `make place` | both levels through placement (`build/tmu_bank`, `build/tmu_top`) |
| `make model` | both Murphi models and the throughput model, outside CI |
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
