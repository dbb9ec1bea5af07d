Mended RTL build
================

Three faults of the release 1.0 RTL, each shown by a top-level simulation
with legal input, were mended together, and both levels were laid out once
more with the flow on ``main`` (the fourth clock structure, run record
*Fourth clock structure*). Figures are at SS unless a line says otherwise,
and each names its run in ``runs/runs.csv``.

RTL changes
-----------

**Core reset.** The reorder-buffer reset moved only on core edges that a
hif edge shares, while the core logic took the synchronized core reset at
any core edge, so after a reset of one or two cycles the dispatcher left
reset while the reorder buffer's output register still held a posting, and
the host counter port's two sides were reset at different edges. The core
reset now passes through a register of its own that changes on the same
edges as the reorder-buffer reset (``core_reset_held`` in
``tmu_clock_reset``), so the core logic, the reorder buffer and the host
port enter and leave reset together, one core cycle ahead of a hif edge. No
new path crosses into the hif domain. A one-cycle core reset now holds the
core logic for two core cycles.

**Throughput with headers close behind their postings.** Each key's posting
and header, one core cycle or a few apart, met in their bank, where the
second waited on the first one's writeback, and the single issue register
then stopped every bank. Each bank's request queue now keeps the buckets
that its bank took in the last five cycles after its input emptied and
offers the oldest queued request on another bucket meanwhile. Requests on
one bucket keep dispatch order. Requests on different buckets of one bank
can pass each other, so entry indices and the request that takes a store's
last free entry are free when they meet (*Akutan-TMU interface*, Where
requests meet).

**APB counter reads at the rated token rate.** The reserved counter RAM
cycle went to host reads whenever one waited, and an APB read found an idle
cycle only once the pending table had emptied, so at 0.5 tokens per core
cycle some reads ran into the 1,024-cycle APB timeout. A second reserved
cycle in 32 is now kept for APB reads, which bounds a ``COUNTER_DATA`` read
at 9 apb_clk cycles of access phase. The drains keep 30 cycles in 32,
0.469 rows per core cycle, against the 0.438 that random tokens at the
rated rate need at 32 pending rows.

The request queue first kept its records in unpacked arrays, which the
four-state Icarus simulation could not compile; it keeps them in flat
vectors now. That simulation allows unknown outputs for ten edges with the
resets held, against eight before, because the core reset now reaches the
banks through two more registers and their outputs settle at the ninth core
edge.

Bench runs
----------

Each run below was seen to fail on the RTL before its mend
(``bench_mends``):

.. list-table::
   :header-rows: 1
   :widths: 20 44 36

   * - Run
     - Before the mend
     - After
   * - ``reset_short``
     - ``STAT_INSERTS reads 1 after a 1-cycle core reset 3 core edges after
       the head posting was taken, 1 waiting, expected 0``
     - pass: 18 resets of one to three cycles on both hif phases, with
       postings waiting and host reads at full rate
   * - ``workload``
     - 653 per 1,000 core cycles in the slowest of six pkt_clk phases
       (653 to 689)
     - 863 in the slowest window
   * - ``apb_counters`` (extra bench)
     - ``APB read 0 of COUNTER_DATA (counter 849) ended with pslverr after
       1024 apb cycles``
     - every read within 9 apb_clk cycles, the host reads within 19 hif
       cycles (16 at most)

The bench's ``full`` run and the dispatcher's unit bench now check only
what the interface fixes across buckets of one bank. With the extra bench,
``make test`` catches 30 of 30 mutants over all modules and 20 of 20 in
control logic, at 99.7% of lines and 98.6% of branches.

Layout run
----------

The build folder of a fresh clone started empty. The bank's stages ran at
a06ff47 (its RTL, constraints and flow are those of the release commit),
the top's at 8e24200. The top's eco then stopped on 11 hold buffers that it
could not legalize::

    [INFO DPL-0034] Detailed placement failed on the following 11 instances:
    [INFO DPL-0035]  hold17895
    [ERROR DPL-0036] Detailed placement failed.

They sit on ``pt_in_data`` inputs at the west edge beside the first bank
(x 0.6 to 2.4 um, y 39 to 43 um), where every site within the placer's
reach was taken while the eco locked the cells that it had not changed. The
eco now lets every cell move when its new cells alone fail, and routes the
moved cells' nets again (2d26f4d). That change restamped the bank's eco, so
make redid the bank from its eco stage on; its final netlist and DEF and all six timing views came out byte-identical to those of the first pass. The top's eco ran
from its routed database by make with the bank's views held as they were.

With every cell free to move, the first eco round changed 2,866 cells (new,
resized or moved), and its route went from 16,108 violations after its first
pass to 83 after its sixteenth. The second round changed 166 cells and its
route ended at 3 violations, and the eco_wire stage then added two repeaters
and routed to 0 violations::

    eco_wire: repeaters 2
    [INFO DRT-0199]   Number of violations = 0.

The top's final files were written at 04:10 on 2026-12-25. The run is
``mended_build`` in ``runs/runs.csv``.

Sign-off
--------

The bank passes (``signoff_bank_release_mends``, from a checkout beside the
locked limits)::

    SIGNOFF PASS tmu_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

At a release only the main bench counts for mutants; its draw left 7, 12, 20,
103 and 111. The main bench's ``collide`` run catches 12 and 20 since
1a87041, a bench change made after this run. The top's sign-off with ``--record``
(``signoff_top_record_mends``) fails two items::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_clk
    fail setup/func/SS: -0.000911 ns (at least 0), access_address[2]$_DFF_P_/QN to access_rdata[3]$_SDFFCE_PN0P_/D; 1 of 8501 endpoints miss

The first comes from the fourth clock structure, which took the scan_clk port
buffer out; the second is one APB register path that the eco left 0.9 ps
short. The own checks on the final files: clock targets 34 misses, counted at
register and SRAM clock pins (core_clk latest 418.8 ps and skew 145.4 ps,
scan_clk 496.5 ps and 233.4 ps); the hold table fails on flat hold at FF of
-3.5 ps on 3 core_clk endpoints, with hold buffers at 8.50% of the bank's
cell area, 6.54% of the top's and 7.97% over both levels.

Not checked
-----------

``make signoff`` was not run on these final files, and neither were the top's
``--release`` run, the scan shift simulation of the final netlists, flat
timing, SLVT share, flat utilization or the own checks' fault runs (the
clock targets' new fault case, a late SRAM clock pin, has not yet been run on
final files). The top's recorded figures in ``runs/signoff.csv`` are those of
release 1.0.
