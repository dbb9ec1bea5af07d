# Akutan-TMU

Akutan-TMU is the tag-matching unit of one 400G NIC port. Host postings (posted
receives) and parser headers meet in hashed match banks, every match leaves the block
as an 80-bit DMA command, and DMA completion tokens increment 1,024 counters that the
host polls. A 576-bit receive bus also crosses the block in two register stages. The
design is SystemVerilog on ASAP7 with a make-driven Tcl flow. The top level `tmu_top`
holds three copies (`NUM_BANKS`) of the hardened match bank `tmu_bank`, and 16 SRAMs
in all: three per bank, one for the counters, two for the reorder buffer and four for
the header and DMA FIFOs.

![tmu_bank routed and filled](runs/tmu_bank_final.png)

The picture shows one `tmu_bank` routed on M2 to M5 and filled (run `signoff_bank_m5`
in [runs/runs.csv](runs/runs.csv), drawn by `flow/lib/image.tcl` with every layer
shown): the posted and unexpected list RAMs stand at the two sides against the
bank's south edge with the bucket RAM between them, the logic fills the rows between
and above them, the ports lie on the north edge, which faces the top's strip, and M6
holds only the supply straps, so the top routes over the bank between them.
`runs/tmu_top_placed.png` shows the top's one-row floorplan with its placement.

## Status

The design is not signed off: the bank is, the top is not. The RTL is frozen (see
below). Bank figures come from the flow at commit 7d1beda (run `signoff_bank_m5`),
top figures from the same flow and the runs named in each row; the testbench
figures come from `make test` at commit ad0acdf, on the same RTL apart from one
assertion.

The three banks stand in one row under a 49.85 um strip that carries every east to
west net, on the 291.4 x 208.2 um outline (run record *Top floorplan in one bank
row*). **The bank is signed off**: it now routes on M2 to M5 and leaves M6 between
its supply straps to the top, and a whole `signoff run signoff/tmu_bank.toml` on its
final files ends in SIGNOFF PASS (27 checks pass, both modes; setup +10.3 ps and hold
+13.0 ps at the worst corner; run `signoff_bank_m5`, recorded in `runs/signoff.csv`).
Its eco stage (`flow/eco.sh`) ran twice: the first route stopped on a pin without
access point (DRT-1231) on an untouched flop, and the second, with that flop's nets
routed again, converged (run record *Bank clock tree and routing*, section *The bank
on M2 to M5*).

The top was built again over that bank: placed, stitched, clocked (each macro clock
pin on a buffer of its own that leads the registers' mean; 3,710 hold buffers in the
tree stage's log against 7,804 before) and globally routed with 528 overflows
(869 before), most of them still over and in front of the high half of the reorder
buffer, in the strip itself. Its placement, tree and global route came from scratch
runs of the flow's scripts on 4 threads, not from make. Its routed stage ran five
passes under make and left 1,468 violations, most of them at the west and east die
edges, where 670 pass-through and header or DMA pins crowd each edge within the
strip's 49 um (`runs/tmu_top_routed.png`); the eco stage, which takes the route on,
did not run in this pass (run record *Top clock tree and global route*, section *Top
over the M2-to-M5 bank*). So the top has no eco, GDS or whole sign-off run yet, and
the own post-route checks have not run on final files. A scratch two-pass route of the
first pass, timed with `signoff run --only timing`, gave a first look at what comes
after routing: func hold -15.3 ps from the banks' response data, hold misses in
shift mode, and scan paths that cross the die from the south-east scan ports (run
record *Top clock tree and global route*, section *Timing on a two-pass route*).

| Target (the specification's) | Limit | Measured | Where |
|---|---|---|---|
| Throughput, headers and inserts | 750 per 1,000 core cycles at three banks | 969 (ratio 1.29) | bench `test=workload` |
| First-entry hit, header FIFO read to DMA FIFO write | 8 core cycles | 8 | bench `test=basic` |
| Coverage, lines and branches | 90% | top 99.6% and 98.5%, bank 100% and 100% | run record *Coverage* |
| Setup at SS, core_clk 1.25 ns | WNS >= 0 | bank +10.3 ps at the worst corner and mode, sign-off on the final bank; top -3.6 ps after the tree (1 endpoint, placement parasitics) and -76.8 ps on the global route before repair (30 endpoints); the top is not timed after routing | run `signoff_bank_m5` (record *Bank clock tree and routing*); runs `cts_top_m5`, `grt_top_m5` (record *Top clock tree and global route*) |
| Setup at SS, hif_clk 2.5 ns and pkt_clk 1.0 ns | WNS >= 0 | top +4.7 ps (hif_clk) and +8.8 ps (pkt_clk) after the tree, placement parasitics; -12.7 and -10.7 ps on the global route before repair | runs `cts_top_m5`, `grt_top_m5` |
| Hold at SS, TT, FF in both modes | slack >= 0 | bank +13.0 ps at the worst corner and mode, sign-off; top repaired with a 5 ps margin after the tree, not timed after routing | run `signoff_bank_m5`; run `cts_top_m5` |
| Skew per domain | 80 ps | bank: sign-off's clock checks pass; flat across both levels: not run, the top has no final files | run `signoff_bank_m5`; own check `scripts/clock_targets` |
| Insertion | 350 ps | 583 ps at SS for core_clk at the top registers on average after the tree (miss); flat: not run | run `cts_top_m5` |
| core_clk against hif_clk, mean insertion | 30 ps | 1.5 ps at SS after five delay cells on hif_clk, top registers | run `cts_top_m5` |
| Clock slew (sign-off limit) | 60 ps | bank passes (entry gates ICGx4); top not run | run `signoff_bank_m5` |
| Hold buffers | 10% of standard-cell area | bank 7.6% (5,469 buffers, final), top 6.5% (5,025 cells named hold* after its tree), 7.3% over both levels with three banks | hold buffers counted by name in the databases; own check `scripts/hold_table`, not run on final files |
| Starting utilization | 52% | 50.3% (cells at both levels and SRAMs over the core) | specification, Outline at RTL freeze |
| Outline | 1.4:1, long side east-west | 291.4 x 208.2 um | specification, Outline at RTL freeze |
| Cells | about 50,000 (estimate); at most 30,000 logic cells per level at the size check | 27,624 logic cells per bank and 27,890 at the top; about 124,800 in all at three banks | run record *First synthesis and the bank count* |
| SLVT share | 35% of cells | 11.5% bank, 11.7% top, at synthesis | synthesis reports |
| Static IR drop | 3% (2.0% top, 1.0% bank) | bank passes sign-off's ir check; top not run | run `signoff_bank_m5` |

RTL freeze: the RTL is frozen at commit 63c7774. The outline at freeze is a die of
291.438 x 208.17 um (core 289.278 x 206.01 um, 1.40:1), derived in the specification
(Outline at RTL freeze) from 52% starting utilization. The banks were first
hardened at 126.792 x 88.56 um in two rows and are now 85.32 x 155.16 um in one row;
that change moved area between the levels and left the outline and the RTL as they
were. Later RTL changes need a reason from a report, a review or a failing test.
The only change after the first full synthesis of this RTL is the assertion
`rob_reset_on_hif_edges`, which is now not checked while a port reset is low, after
gate-level simulation from all ones fired it before any reset had settled
(synthesized netlist unchanged).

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
  timing views per corner, signed off: SIGNOFF PASS in a whole run, recorded in
  `runs/signoff.csv` (written by `signoff run --record`), and its final netlist
  flushed by the scan shift simulation.
* The own post-route checks (`make check-own`: flat timing, hold table, clock targets,
  SLVT share, flat utilization) are written and each fails on its bad inputs
  (`make check-own-fault`, document *Own checks*). They have not run on final files, because the top has none yet.

What is open is listed in `signoff/pending` with figures and reasons. The largest items: the top has no eco stage, GDS or sign-off run, and the own post-route checks have not run on final files; the strip above the banks is still short of east-west tracks at the reorder-buffer register files, though M6 over the bank row is now the top's; clock insertion at the top registers is 583 ps against 350 ps; scan paths from the south-east scan ports cross the die and miss their max-delay budget; and the design is about 2.5 times the customer's cell estimate, though each level passes the size check.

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
| `make signoff` | every level from a clean checkout to GDS, `signoff run` at each level, the scan shift simulation of the final netlists, the four-state reset simulation and the own post-route checks |
| `make eco-bank`, `make eco-top` | the eco stage on the routed level (`flow/eco.sh`: scan-input port buffers, slew, setup and hold repair on extracted parasitics, rerouting of the changed nets and of those the route left in violation, run again when its route stops on a pin without access point), from which `make final` finishes the level |
| `make reset-xcheck` | the four-state reset simulation of the top, and `make reset-xcheck-fault` its fault run |
| `make check-own` | the own post-route checks on the final files, and `make check-own-fault` their fault run |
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
