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

The picture shows the final `tmu_top` of this pass, routed through its eco stage with
no violation and filled (run `signoff_top_rebuilt` in [runs/runs.csv](runs/runs.csv),
drawn by `flow/lib/image.tcl` with every layer shown): the three banks in one row
under the top's M6 and M7 routing and the M8/M9 supply straps, the strip above them
with the reorder-buffer and FIFO register files, the column of pass-through flops
west of them and the counter RAM in the east column. `runs/tmu_top_placed.png`,
`runs/tmu_top_routed.png` and `runs/tmu_top_congestion.png` (the global route's
congestion report over the die) come from the same run; `runs/tmu_bank_final.png`
shows one bank of the first full pass.

## Status

The design is not signed off, and neither level passes its sign-off today.
Both levels were built by make from an empty build folder with the flow and
RTL of commit 84df1a2 (bank at 7 threads, top at 8; the bank's first eco, run
`signoff_bank_rebuilt`, had the slew margin of commit 5445324), the bank with
the gate split from its tree stage with the flow of commit ca830dc, and the
figures below come from those runs (run record *Closure pass*, sections Flow
rebuilt, gate copies in the tree stage, and Top routed, finished and judged),
unless a row names another run. The testbench figures come from `make test`
at commit ad0acdf and again in continuous integration at this pass.

**Top.** For the first time the top is routed to zero violations: eight
detailed-route passes left 43, and the eco stage (shift-mode hold repair,
then slew, setup and hold repair) routed to none in its first attempt, with
no stop on DRT-1231. Its whole sign-off run (`signoff_top_rebuilt`) passes 17
checks, and placement, macros, routing, IR drop, DRC and LVS, which all failed
in the first pass, now pass too (that run still counted them as failed, because
their pending rows of the first pass were listed; the rows are gone). It fails on setup (-235.6 ps at SS, 22
endpoints), shift-mode hold on scan inputs (-63.8 ps at FF, 838 endpoints),
output hold (-2.5 ps at FF, 6 outputs), slew (1.355 ns worst, 205 pins at SS)
and capacitance (14 outputs), and clock slew (115.3 ps at TT, 44 pins). The
setup and slew misses share one class: BUFx2 repeaters that the eco's repair
placed on long nets along the strip, timed on the wire estimate before its
route. Two more failures of that run are fixed at this commit and each
passed sign-off's check alone on the same final files: the crossing list
(scan_in into the bank scan pins, 10 of 10) and gate-level simulation (the
bank's invariants now wait for a first reset, 22 of 22).

**Bank.** The spread clock gates are now copied in the tree stage, split at
the widest gap between their flops, and the eco's slew repair keeps a 20%
margin for the nets it creates. Built so (`signoff_bank_split`), the bank
passes 25 checks, clocks and electrical among them, and misses setup by
10.2 ps on one endpoint, into the bucket RAM through a 65-load net that no
fanout limit splits. The top of this pass stands on the bank before the split
(`signoff_bank_margin`: setup +15.2 ps, clock slew 89.3 ps on 6 pins). The last
bank that passed is that of the first full pass (run `signoff_bank_m5`,
commit 7d1beda).

Own checks on this pass's final files (`make -k check-own`, top of `signoff_top_rebuilt`
and the bank before the split): flat timing 6 misses, hold table 4 misses, clock
targets 20 misses, SLVT share and flat utilization pass. The scan shift simulation of
both final netlists (10 chains, 3,240 cycles, `scan_en` high at every shift edge) and
the four-state reset simulation (31 signals known after 8 settling edges) pass.

| Target (the specification's) | Limit | Measured | Where |
|---|---|---|---|
| Throughput, headers and inserts | 750 per 1,000 core cycles at three banks | 969 (ratio 1.29) | bench `test=workload` |
| First-entry hit, header FIFO read to DMA FIFO write | 8 core cycles | 8 | bench `test=basic` |
| Coverage, lines and branches | 90% | top 99.1% and 97.8%, bank 100% and 100% | run record *Coverage*; the coverage check passes at both levels in this pass |
| Setup at SS | WNS >= 0 | bank -10.2 ps on 1 endpoint; top -235.6 ps on 22 endpoints (flat: core_clk -235.6, pkt_clk -192.6) | runs `signoff_bank_split`, `signoff_top_rebuilt`; own check `scripts/flat_timing` |
| Hold at SS, TT, FF in both modes | slack >= 0 | bank +13.8 ps; top: shift on SI pins -57.9 / -61.2 / -63.8 ps at SS / TT / FF, func output hold -2.5 ps at FF; flat: -3.2 ps at FF func, -2.0 ps at SS shift | runs `signoff_bank_split`, `signoff_top_rebuilt`; own check `scripts/hold_table` |
| Skew per domain | 80 ps | core_clk 120.4 / 100.7 / 92.4 ps at SS / TT / FF, hif_clk 39.9, pkt_clk 91.1, apb_clk 65.7, scan_clk 120.5 at SS | own check `scripts/clock_targets` on the final files |
| Insertion | 350 ps | latest register at SS: core_clk 446.5, hif_clk 373.0, pkt_clk 434.4, apb_clk 407.1, scan_clk 473.4; at FF every clock within 350 | own check `scripts/clock_targets` |
| core_clk against hif_clk, mean and maximum insertion | 30 ps | mean +4.9 / +5.6 / +6.0 ps (pass), maximum +73.5 / +55.8 / +47.7 ps (miss) | own check `scripts/clock_targets` |
| Clock slew (sign-off limit) | 60 ps | bank passes; top 115.3 ps at TT on 44 pins | runs `signoff_bank_split`, `signoff_top_rebuilt` |
| Port-register skew (sign-off limit) | 5% of the period | core_clk 49.3 ps against 62.5, every clock passes | run `signoff_top_rebuilt` |
| Hold buffers | 10% of standard-cell area | bank 7.66%, top 2.42%, 6.27% over both levels | own check `scripts/hold_table` |
| Starting utilization | 52% | 50.3% (cells at both levels and SRAMs over the core); 56.4% on the final files | specification, Outline at RTL freeze; own check `scripts/flat_utilization` |
| Outline | 1.4:1, at most 60,670 um² | 291.4 x 208.2 um, 60,669 um² | specification, Outline at RTL freeze; sign-off's goals check |
| Cells | about 50,000 (estimate); at most 30,000 logic cells per level at the size check | 27,624 logic cells per bank and 27,890 at the top; about 146,000 in all on the final files at three banks | run record *First synthesis and the bank count*; own check `scripts/hold_table` |
| SLVT share | 35% of cells | 7.1% over both levels (bank 6.4%, top 9.4%) | own check `scripts/slvt_share` |
| Static IR drop | 3% (2.0% top, 1.0% bank) | top 1.30% on VSS and 1.29% on VDD; bank passes its 1.0% | runs `signoff_top_rebuilt`, `signoff_bank_split` |
| Power, workload at TT | (reported) | top 115.7 mW with its banks | run `signoff_top_rebuilt` |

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
pipeline invariants wait until its port reset has been low for three edges (this
pass; every gate-level run of the final top had stopped at its first edge on 'entry
with no request'; the netlist has not been synthesized again since).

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
  timing views per corner; the bank of the first full pass was signed off (SIGNOFF
  PASS in a whole run, `signoff_bank_m5`), and this pass's bank passes every check
  but setup (-10.2 ps on one endpoint); its figures are in `runs/signoff.csv`
  (written by `signoff run --record`).
* The own post-route checks (`make -k check-own`: flat timing, hold table, clock targets,
  SLVT share, flat utilization), each seen to fail on its bad inputs (`make
  check-own-fault`, document *Own checks*), ran on the final files of both levels:
  SLVT share and flat utilization pass; flat timing, the hold table and the clock
  targets fail with the misses in the table above.
* The top from floorplan to GDS by make, routed to zero violations through its eco
  stage, with placement, macros, routing, IR drop, DRC and LVS passing sign-off; its
  final netlist passes the scan shift simulation (10 chains, 3,240 cycles), and the
  four-state reset simulation passes (31 control outputs known after reset).

What is open is listed in `signoff/pending` with figures and reasons. The largest
items: the top's timing and electrical misses (setup -235.6 ps and slew up to 1.355 ns,
both at the eco's BUFx2 repeaters on long strip nets that were timed on the wire
estimate before the eco's route; shift-mode hold on SI pins down to -63.8 ps; clock
slew 115.3 ps); the clock targets (insertion 446.5 ps at SS on core_clk against 350,
skew up to 120.4 ps, core against hif maximum +73.5 ps), after three clock structures;
the bank's setup miss of 10.2 ps on a 65-load net that no fanout limit splits; the
top's record of figures, not written in this pass; no capture mode is timed; and the
design is about 2.4 times the customer's cell estimate at synthesis (about 146,000
cells on the final files at three banks), though each level passes the size check. The RTL and the clock-gate
split changed after this pass's top was built, so the next `make` rebuilds both levels
from synthesis, and the top is built on the bank with the split for the first time.
The hand-off (`make handoff`), the generated hold table in `doc/` and release 1.0 wait
for a top that passes.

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
| `make eco-bank`, `make eco-top` | the eco stage on the routed level (`flow/eco.sh`), in two rounds, the second on the parasitics extracted from the first round's result: at the top, shift-mode hold repair with `scan_en` free; then a tree buffer beside the flops of a clock leaf over 57 ps at SS, scan-input port buffers, slew repair (at the top with BUFx4f or stronger), setup and hold repair, and rerouting of the changed nets and of those the previous route left in violation, run again when its route stops on a pin without access point; `make final` finishes both levels from it |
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
