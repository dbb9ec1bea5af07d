# Akutan-TMU

Akutan-TMU is the tag-matching unit of one 400G NIC port. Host postings (posted
receives) and parser headers meet in hashed match banks, every match leaves the block
as an 80-bit DMA command, and DMA completion tokens increment 1,024 counters that the
host polls. A 576-bit receive bus also crosses the block in two register stages. The
design is SystemVerilog on ASAP7 with a make-driven Tcl flow. The top level `tmu_top`
holds three copies (`NUM_BANKS`) of the hardened match bank `tmu_bank`, and 16 SRAMs
in all: three per bank, one for the counters, two for the reorder buffer and four for
the header and DMA FIFOs.

![tmu_top after global placement](runs/tmu_top_placed.png)

The picture shows `tmu_top` after global placement (run `place_top` in
[runs/runs.csv](runs/runs.csv)): the three banks in two rows, the band between them
with the FIFO macros at its ends, and the counter RAM in the place of a fourth bank.

## Status

The design is not signed off. It has been taken through global placement at both
levels, with scan flops, per-entry clock gates, 5% derates and the specification's
uncertainty, but no clock tree, routing or GDS yet, so no `signoff run` has been made
beyond the function checks and the early constraint checks. The placement figures
come from `make place` at commit 1d201d1 and the testbench figures from
`make test` at commit 9a9a316; the RTL is the same in both.

| Target (the specification's) | Limit | Measured | Where |
|---|---|---|---|
| Throughput, headers and inserts | 750 per 1,000 core cycles at three banks | 969 (ratio 1.29) | bench `test=workload` |
| First-entry hit, header FIFO read to DMA FIFO write | 8 core cycles | 8 | bench `test=basic` |
| Setup at SS, core_clk 1.25 ns | WNS >= 0 | bank +34.1 ps, top +113.4 ps, ideal clocks | `place_bank`, `place_top` |
| Setup at SS, hif_clk 2.5 ns | WNS >= 0 | -26.8 ps (the port-to-port window test), ideal clocks | `place_top` |
| Setup at SS, pkt_clk 1.0 ns | WNS >= 0 | +22.1 ps, ideal clocks | `place_top` |
| Setup at SS, apb_clk 10 ns | WNS >= 0 | +4,862.7 ps, ideal clocks | `place_top` |
| Starting utilization | 52% | 50.7% (cells at both levels and SRAMs over the core) | `make check-floorplan-top` |
| Outline | 1.4:1, long side east-west | 291.4 x 208.2 um | `place_top` |
| Cells | about 50,000 (estimate); 20,000 planned per level, at most 30,000 logic cells at the size check | 27,624 logic cells per bank and 27,890 at the top (size check passes at both levels); about 124,800 cells in all at three banks | run record *First synthesis and the bank count*, `signoff --only size` |
| SLVT share | 35% of cells | 11.5% bank, 11.7% top, at synthesis | synthesis reports |
| Hold at SS, TT, FF in both modes | slack >= 0 | not run (no clock tree) | |
| Skew, insertion, core/hif insertion match | 80 ps, 350 ps, 30 ps | not run | |
| Hold buffers | 10% of standard-cell area | not run | |
| Static IR drop | 3% (2.0% top, 1.0% bank) | not run | |

What is closed:

* Specification, interface and review table in `doc/`, with the findings of both
  reviews of the plan and their fixes.
* Both Murphi models (`make model`): the matching messages (364,904 states) and the
  bank pipeline (13.7 million states at three entries per store), no error.
* Full RTL at full size and the self-checking testbench against the reference model:
  `signoff run signoff/tmu_top.toml --only lock,design,bench` passes all eleven runs,
  and the bank is tested where it stands (`designs/tmu_bank.json`). With the extra
  bench (`tests/extra/`), `make test` catches 30 of 30 mutants over all modules and 20 of 20 in control logic at 413de47 (run record *Mutants*).
* Unit benches for every unit (`tests/unit/`), each with fault runs that must fail.
* Constraints for both modes at both levels; `signoff run --early` passes at both
  levels.
* Floorplans, power grids, scan-flop swap and global placement at both levels, with
  the floorplan and scan target check (`scripts/check_floorplan.tcl`) and its fault
  run; scan chains stitched by location and flushed by a shift simulation.

What is open is listed in `signoff/pending` with figures and reasons. The largest
items: the clock tree, routing, hold repair, GDS and whole sign-off runs are still to
come; the bank does not yet route on M2-M5 at global route (overflow 1,682 in a
trial, run record *Bank macro arrangement*); the hif port-to-port window test is 26.8 ps short at
placement; the design is about 2.5 times the customer's cell estimate, though each
level passes the size check; and the project's own flat timing, hold table, clock
tree, SLVT and four-state reset scripts are not written yet. The bank outline
(126.8 x 88.6 um with its list RAMs at both ends) and the 35.6 um channel between
the north banks differ from the first plan, for the reasons in the run records
*Bank macro arrangement* and *Top placement*.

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
| `make test` | `signoff run signoff/tmu_top.toml --only lock,design,bench,mutants` |
| `make place` | both levels through global placement (`build/tmu_bank`, `build/tmu_top`) |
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
| `flow/` | Tcl flow library and per-block setup, floorplan, power, placement and scan scripts |
| `signoff/`, `designs/` | sign-off configurations, locked limits and design descriptions |
| `doc/` | the specification (reStructuredText) |
| `runs/` | run table, run records and layout pictures |
| `scripts/`, `tests/` | own checks and unit benches |
