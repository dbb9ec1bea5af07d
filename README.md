# Akutan-TMU

Akutan-TMU is the tag-matching unit of one 400G NIC port. Host postings (posted
receives) and parser headers meet in hashed match banks, every match leaves the block
as an 80-bit DMA command, and DMA completion tokens increment 1,024 counters that the
host polls. A 576-bit receive bus also crosses the block in two register stages. The
design is SystemVerilog on ASAP7 with a make-driven Tcl flow. The top level `tmu_top`
holds three copies (`NUM_BANKS`) of the hardened match bank `tmu_bank`, and 16 SRAMs
in all: three per bank, one for the counters, two for the reorder buffer and four for
the header and DMA FIFOs.

![tmu_top after its clock tree](runs/tmu_top_cts.png)

The picture shows `tmu_top` after its clock tree (run `cts_top` in
[runs/runs.csv](runs/runs.csv), drawn by `flow/lib/image.tcl` with every layer
shown): the three banks in two rows with the M5 to M9 grid over them, the band
between them with the FIFO macros at its ends, the counter RAM in the place of a
fourth bank, and the pass-through pins on the west and east edges, which reach well
beyond the band. `runs/tmu_bank_cts.png` shows the bank at the same stage.

## Status

The design is not signed off. The RTL is frozen (see below). The bank has been taken
through its clock tree and global route into detailed routing, the top through its
clock tree and a global-route trial, which does not route (run record *Top clock tree
and global route*). Figures come from the flow at commit 5449fc6 unless a row names
another run; the testbench figures come from `make test` at commit ad0acdf, on the
same RTL apart from one assertion.

The bank routes on M2 to M6 and passes global route with no overflow, but its
detailed route did not finish in this pass: the first of its passes took 69 minutes
and ended with 24,214 violations (run record *Bank clock tree and routing*). So
neither level has a routed database or GDS yet. Whole `signoff run`s at both levels
end open: lock, design, bench, coverage and mutants pass at both, size at the bank
and goals at the top, and every layout, decks and timing check waits for a final
database (run record *First whole sign-off runs*). On the databases that exist,
equiv, rtl, structure, crossings, macros, placement and gatesim pass on the bank
after global route, and rtl, crossings, structure, equiv and macros on the top after
its tree.

| Target (the specification's) | Limit | Measured | Where |
|---|---|---|---|
| Throughput, headers and inserts | 750 per 1,000 core cycles at three banks | 969 (ratio 1.29) | bench `test=workload` |
| First-entry hit, header FIFO read to DMA FIFO write | 8 core cycles | 8 | bench `test=basic` |
| Coverage, lines and branches | 90% | top 99.6% and 98.5%, bank 100% and 100% | run record *Coverage* |
| Setup at SS, core_clk 1.25 ns | WNS >= 0 | bank +7.7 ps after global route and repair; top +76.0 ps after the tree, placement parasitics | run records *Bank clock tree and routing*, *Clock trees* |
| Setup at SS, hif_clk 2.5 ns | WNS >= 0 | +8.3 ps after the tree, placement parasitics; -88.0 ps at placement with port buffers | run record *Clock trees* |
| Setup at SS, pkt_clk 1.0 ns | WNS >= 0 | +20.4 ps after the tree, placement parasitics | run record *Clock trees* |
| Setup at SS, apb_clk 10 ns | WNS >= 0 | +4,613.5 ps after the tree | run record *Clock trees* |
| Hold at SS, TT, FF in both modes | slack >= 0 | repaired at SS and FF with a 5 ps margin at both levels; not timed after routing | run record *Clock trees* |
| Skew per domain | 80 ps | bank 59 ps at SS after the tree; flat not measured | run record *Clock trees* |
| Insertion | 350 ps | about 650 ps at SS for core_clk and hif_clk, estimate after the tree (miss) | run record *Clock trees* |
| core_clk against hif_clk, mean insertion | 30 ps | 9.4 ps at SS after the delay chain, top registers | run record *Clock trees* |
| Hold buffers | 10% of standard-cell area | bank 3.4% after global route, top 8.1% after its tree, 4.6% for both levels with three banks | hold buffers counted by name in the databases |
| Starting utilization | 52% | 50.3% (cells at both levels and SRAMs over the core) | specification, Outline at RTL freeze |
| Outline | 1.4:1, long side east-west | 291.4 x 208.2 um | specification, Outline at RTL freeze |
| Cells | about 50,000 (estimate); at most 30,000 logic cells per level at the size check | 27,624 logic cells per bank and 27,890 at the top; about 124,800 in all at three banks | run record *First synthesis and the bank count* |
| SLVT share | 35% of cells | 11.5% bank, 11.7% top, at synthesis | synthesis reports |
| Static IR drop | 3% (2.0% top, 1.0% bank) | not run (no routed database) | |

RTL freeze: the RTL is frozen at commit 63c7774. The outline at freeze is a die of
291.438 x 208.17 um (core 289.278 x 206.01 um, 1.40:1), derived in the specification
(Outline at RTL freeze) from 52% starting utilization and the bank rows; the banks
are 126.792 x 88.56 um. Later RTL changes need a reason from a report, a review or a
failing test. The only change after the first full synthesis of this RTL is the
assertion `rob_reset_on_hif_edges`, which is now not checked while a port reset is
low, after gate-level simulation from all ones fired it before any reset had
settled (synthesized netlist unchanged). The first global route of the top shows
that every west and east pin must lie within the band's span and that the band must
grow (run record *Top clock tree and global route*), which changes the floorplan and
not the RTL.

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
  levels. The top lists its clock-domain crossings and unread inputs, and crossings,
  structure, equiv and macros pass on the top's clock-tree database.
* Floorplans, power grids, scan-flop swap, port buffers and placement at both levels,
  with the floorplan and scan target check (`scripts/check_floorplan.tcl`) and its
  fault run; scan chains stitched by location and flushed by a shift simulation.
* Clock trees at both levels with SS and FF loaded together, RAM clock pins on the
  register tree, and core_clk and hif_clk balanced at the top's root.
* The own post-route checks (`make check-own`: flat timing, hold table, clock targets,
  SLVT share, flat utilization) are written and each fails on its bad inputs
  (`make check-own-fault`, document *Own checks*); they have not run on final files.

What is open is listed in `signoff/pending` with figures and reasons. The largest
items: the top does not route, because the banks block M1 to M6 once they route on M6,
so the pass-through pins beside the bank rows and the band, 28.9 um high, have too
little room (69,422 overflows in a global-route trial, 40,428 with every west and east
pin in the band's span); clock insertion is about 650 ps against 350 ps; the bank's
detailed route did not finish at 76% utilization; the hif port-to-port window test
is 88 ps short at placement with port buffers; and the design is about
2.5 times the customer's cell estimate, though each level passes the size check.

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
| `runs/` | run table, run records and layout pictures |
| `scripts/`, `tests/` | own checks and unit benches |
