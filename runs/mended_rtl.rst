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
1a87041, a bench change made after this run; the bank's ``--release`` run
at 361e889 (``signoff_bank_release_eco``), on the same bank files, passes
with 28 items and leaves 7, 103 and 111.

The top's sign-off with ``--record`` (``signoff_top_record_mends``) was cut
short by the end of its session, before ``drc``, ``levels`` and ``record``,
and had failed three checks by then::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_clk
    fail setup/func/SS: -0.000911 ns (at least 0), access_address[2]$_DFF_P_/QN to access_rdata[3]$_SDFFCE_PN0P_/D; 1 of 8501 endpoints miss
    fail port_skew/func/SS/pkt_clk: 0.067311 ns (at most 0.05), u_passthru.stage_west[93]$_DFF_P_/CLK at 0.3901, mean 0.3228; 387 of 1415 port registers over
    fail slew/func/TT: 109.38 ps (at most 60), u_collect.refused[2]$_SDFF_PN0_/CLK; 22 of 6799 pins over

Port skew on pkt_clk failed at TT (61.1 ps) and FF (57.8 ps) too, and the
clock slew in shift mode at TT. The own checks on the final files: clock
targets 34 misses, counted at register and SRAM clock pins (core_clk
latest 418.8 ps and skew 145.4 ps, scan_clk 496.5 ps and 233.4 ps); the
hold table fails on flat hold at FF of -3.5 ps on 3 core_clk endpoints,
with hold buffers at 8.50% of the bank's cell area, 6.54% of the top's and
7.97% over both levels.

Causes, read from the final files:

* The fourth clock structure's tree stage takes the scan_clk port buffer
  out (an LVT BUFx2, 27 ps on every shift-mode clock path), and nothing put
  one back.
* The 22 slow clock pins were all on one buffer of the eco's slow-leaf
  split. The 22 slow sinks of one core_clk leaf stood in two groups 110 um
  apart (the collect unit at x 182 to 188 um and the first dispatch
  queue's hold records at x 69 to 77 um), and each round put one buffer at
  their middle.
* The tree builder's pkt_clk tree reaches the pass-through flops at the
  south of the west column from the strip, 100 to 170 um away, so they
  arrive about 100 ps after those at the column's north end. Half of the
  east column's output flops also arrive 60 ps before the other half. In
  the eco's own session the port registers spread from 262.4 to 390.1 ps
  at SS, mean 324.9 ps, as in sign-off.
* The flat hold miss is bank 1's ``rsp_data[62]`` into the collect unit's
  buffer. The top's session, with the bank's FF view, reads +13.9 ps there,
  and flat timing reads the data 17.3 ps sooner. Why the view's
  clock-to-output is that much later than flat timing's was not found.

Eco for sign-off
----------------

The top's eco stage was changed (361e889, 0d9c0df) and run again from the
routed top, by make, in the same build folder, with the bank's stamps and
the top's tree stamp held (``make -o build/tmu_bank/cts.hash -o
build/tmu_bank/eco.hash -o build/tmu_bank/eco_wire.hash -o
build/tmu_top/cts.hash``). The changed files are read by those stages only
for settings that the bank does not set, and the bank's eco report lists
no violation, so the bank's result does not depend on them. That has not
been shown by a rebuild. The changes:

* A BUFx16f in SLVT at the scan_clk port, ahead of its four muxes.
* The slow sinks of one leaf are split into groups of at most 40 um
  before each group gets its buffer.
* The pkt_clk registers on port paths (1,416, against sign-off's 1,415)
  are brought within 35 ps of their mean at SS and FF by BUFx12f delay
  buffers between the early leaves and their sinks.
* Setup is repaired with 10 ps of margin in place of 5.
* Endpoints that a bank output reaches with under 22 ps of hold slack in
  the top's session get a BUFx2 (16 in the first round, 5 in the second).
* The eco_wire stage routes again the nets that the eco's last route left
  in violation.

The levelling in the eco's sessions, and on the extracted result of the
second round, from run ``eco_sign_off_trial`` (figures in ps):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - pkt_clk port registers
     - SS
     - TT
     - FF
   * - before (earliest, mean, latest)
     - 263.7, 326.8, 393.4
     - not timed
     - 189.2, 247.8, 304.7
   * - after round 1 in its session, 220 buffers
     - 343.7, 370.8, 393.4
     - not timed
     - 241.6, 276.2, 304.7
   * - second round's result, extracted
     - 334.1, 358.7, 400.7
     - 269.7, 299.9, 330.0
     - 236.8, 270.9, 296.3

So the port registers lie within 42.0 ps of their mean at SS, 30.2 ps at
TT and 34.2 ps at FF, against 50. The run made other things worse, in the
flow's own timing of the second round's extracted result (SS and FF):

* The pkt_clk output flops now arrive at the mean, where they had arrived
  up to 60 ps before it, and 11 endpoints miss setup, down to -88.9 ps at
  SS on ``pt_out_data[168]``. The flop drives 23.5 fF through two hold
  buffers 31 um apart (182.3 ps and 138.6 ps), which the early clock had
  hidden.
* ``access_address[2]`` to ``access_rdata[3]`` still reads -0.9 ps. Its
  path holds three hold buffers, and the setup repair with 10 ps of margin
  left it.
* Output hold on ``apb_prdata[29]`` reads -42.5 ps at FF.
* 93 register clock pins read over 55 ps at SS (up to 62.1 ps on the
  east column's output flops), where sign-off allows 60 ps at TT.
* Both rounds' routes ended with violations (152 and 193, all at the east
  edge, x 260 to 300 um and y 160 to 200 um, among the 236 delay buffers
  and the output flops).

The eco_wire stage found no slew to repair and routed the 104 nets in
violation again; after its 16 passes 134 violations were left, all around
x 279 um, y 186 um. Sign-off of these final files with ``--only
slack,clocks,electrical,routing`` (``signoff_top_eco_trial``)::

    PASS  electrical   13 of 13 items passed
    fail setup/func/SS: -0.000894 ns (at least 0), access_address[2]$_DFF_P_/QN to access_rdata[3]$_SDFFCE_PN0P_/D; 1 of 8501 endpoints miss
    fail output_setup/func/SS: -0.089286 ns (at least 0), pt_out_data[149]$_DFF_P_/QN to pt_out_data[149]; 12 of 728 endpoints miss
    fail hold/func/FF: -0.004411 ns (at least 0), u_dma_fifo.skid_data[64]$_DFFE_PP_/QN to dma_cmd_data[64]$_DFFE_PP_/D; 2 of 8448 endpoints miss
    fail hold/shift/FF: -0.0166 ns (at least 0), pt_out_data[203]$_DFF_P_/QN to pt_out_data[208]$_DFF_P_/SI; 15 of 8499 endpoints miss
    fail slew/func/TT: 85.436 ps (at most 60), pt_out_data[329]$_DFF_P_/CLK; 55 of 6799 pins over
    FAIL  routing      3 of 19 items passed

Shift-mode hold also misses at SS and TT (6 and 8 endpoints). Port skew
passes at every corner, and so does the scan_clk port buffer. The own hold
table on these files passes core_clk in func mode, where the bank-output
margin went in, and misses on pkt_clk at FF (-4.4 ps, 2 endpoints) and in
shift mode on the pkt and core trees (down to -16.6 ps at FF); hold
buffers are 7.93% of both levels' cell area. The own clock targets
(``clock_targets_eco_trial``) read 36 misses: at SS pkt_clk's latest pin
is 430.4 ps and its skew 205.1 ps (419.5 and 166.8 on ``mended_build``),
since the delay buffers lengthen the early branches and the SRAM read
clock of the DMA FIFO stays earliest, and scan_clk's latest is 519.6 ps
with the port buffer (496.5). The rest of sign-off and the other own
checks were not run on these files.

The levelling works on the skew but not in the eco: 236 BUFx12f, placed
where the east column's output flops and their hold buffers already
filled the rows, could be legalized only by pushing those cells apart,
and the route did not clear the crowd. The levelling belongs in the tree
stage, before placement is final; whether to level at each leaf or once
per subtree (far fewer buffers) is the next step. The output flops also
need their setup repaired once they are clocked at the mean.

Not checked
-----------

``make signoff`` was not run on the mended RTL, and neither was the top's
``--release`` run. On the final files of ``mended_build`` the scan shift
simulation of the final netlists, flat timing, SLVT share, flat
utilization and the own checks' fault runs were not run (the clock
targets' new fault case, a late SRAM clock pin, has not yet been run on
final files). On those of ``eco_sign_off_trial`` only the sign-off checks
named above, the hold table and the clock targets were run. The top's recorded figures in
``runs/signoff.csv`` are those of release 1.0. The build folder of
``eco_sign_off_trial`` is that of ``mended_build``, whose top final files
it replaced.
