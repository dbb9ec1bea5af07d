Release pass
============

This pass traced the misses that the closure pass left on its final files
(runs ``signoff_top_rebuilt`` and ``signoff_bank_split``), put a fix for
each traced cause into the flow, and built both levels once more from an
empty build folder for release 1.0. Figures are at SS unless a line says
otherwise; each names its run, and ``runs/runs.csv`` has a row for it.

Causes traced on the previous final files
-----------------------------------------

Each cause below was read in an OpenROAD session on the closure pass's
final files (the top of ``signoff_top_rebuilt`` and its bank), with the
constraints of the mode named and one corner loaded.

**Registers behind clock gates were untimed in the flow's shift mode.**
Sign-off failed shift-mode hold on 838 SI pins at FF, worst::

    fail hold/shift/FF: -0.063775 ns (at least 0), u_counters.g_response[0].data[16]$_DFF_P_/QN to u_counters.done_published[1]$_SDFFE_PN0P_/SI; 838 of 7665 endpoints miss

With the shift constraints loaded as the flow's shift-mode hold repair
loads them (``scan_en`` held at 1 by case analysis), ``report_checks -to``
that SI pin gave ``No paths found``: OpenSTA passes no clock edge through a
clock gate whose test enable is held at 1, so the launching register
(behind ``u_counters.g_response[0].u_gate``) had no clock, and neither the
repair nor the own checks saw the path. With ``scan_en`` left free the same
session reports the path at -63.8 ps, sign-off's figure: the gated branch
reaches the launching flop at 237.0 ps and the ungated leaf reaches the
capturing flop at 324.1 ps. The shift-mode hold repair (``flow/eco_shift.tcl``)
and the own flat checks in shift mode (``load_flat`` in
``scripts/own_checks.tcl``) now leave ``scan_en`` free; the shift constraints'
own false path keeps the D pins out. On the same final files the own hold
table's FF shift row went from +2.1 ps on 16,028 endpoints to -63.8 ps on
45,520, 838 below zero and -8,523.1 ps in all, sign-off's figures.

**The eco's repairs time the nets they create with no wire.** The worst
slew of ``signoff_top_rebuilt`` (1.355 ns at ``place7758/A``) and the setup
path into ``pt_out_data[161]`` (-168.6 ps at SS in this session) run through
``wire13856``, a BUFx2 that the eco's slew repair placed at (5.0, 102.3) um
on a net to (84.9, 158.2) um; routed, it drives 97.6 fF with a 632 ps edge.
The eco's log shows why the repair took it::

    [WARNING EST-0027] no estimated parasitics. Using wire load models.

The unchanged nets carry their extracted parasitics, and a net that a
repair creates carries none, so any buffer looks strong enough. Reading
estimates first and the extracted parasitics over them stops the repair
(``[ERROR EST-0104] inconsistent parasitics state``). Two changes follow:
the eco stage now runs in two rounds (``flow/eco.sh``), the second
repairing the first round's result on the parasitics extracted from it,
and the top's slew repair takes BUFx4f or stronger
(``flow/tmu_top/eco_settings.tcl``). A trial of that repair on the same
files chose BUFx4f for all 40 of its new buffers, where it had chosen BUFx2
before.

**Five slow clock leaves.** Sign-off's clock slew of 115.3 ps at TT on 44
pins falls on five leaves of two gated branches, whose flops are spread
along the strip:

.. list-table::
   :header-rows: 1
   :widths: 46 14 20 20

   * - Leaf
     - Sinks
     - Over 60 ps at TT
     - Worst at SS
   * - ``clknet_2_3__leaf_u_apb.field_clk``
     - 10
     - 8, up to 115.2 ps
     - 116.6 ps
   * - ``clknet_2_2__leaf_u_apb.field_clk``
     - 11
     - 10, up to 94.6 ps
     - 104.5 ps
   * - ``clknet_2_1__leaf_u_apb.field_clk``
     - 7
     - 3, up to 89.9 ps
     - 92.6 ps
   * - ``clknet_4_2__leaf_u_ingest.stage_clk``
     - 15
     - 14, up to 65.7 ps
     - 67.6 ps
   * - ``clknet_4_1__leaf_u_ingest.stage_clk``
     - 10
     - 9, up to 66.8 ps
     - 68.1 ps

The leaf buffer (``clkbuf_2_3__f_u_apb.field_clk``, BUFx24) drives 25.2 fF,
and 33 ps of its 50 ps to the far flop is wire. Each eco round now gives
such a leaf's slow flops (over 57 ps at SS, where these leaves read 1 to
3 ps above TT) a BUFx12f tree buffer at their centre; on the same files the
procedure found exactly these five leaves and no macro pin.

**Bank setup.** The bank's only miss (-10.2 ps) lay behind a net of 65
loads from ``tail_valid`` into the bucket RAM's write data; the bank's
repairs now split nets over 32 loads (``max_fanout`` in
``flow/tmu_bank/route.tcl``, the flow's own limit, not a constraint that
sign-off reads).

**A bank output that drives a long top net.** Traced, not fixed in this
pass: ``g_bank[0].u_bank/dbg_rsp_data[29]`` drives 74.1 fF of the top's
wire to the debug read mux in the strip with a 484 ps edge; the repeater
that the top placed (``wire13991``) sits at the far end, and no repair
buffers the near end. The bank's output port buffers are small, and the top
cannot resize them.

Second eco round, tried on the previous top
-------------------------------------------

The second round (with the shift-mode repair leaving ``scan_en`` free, and
before the clock-leaf and BUFx4f changes) was run on the previous top's eco
result, in a build folder of its own at 4 threads (run
``eco2_trial_previous_top``). The shift-mode repair found 1,514 endpoints
and inserted 2,026 hold buffers; the round's slew repair found 211 slew and
20 capacitance violations and inserted 85 buffers in 208 nets, setup repair
mended 6 endpoints by Vt swaps and hold repair 41 endpoints. Its route of
2,263 changed cells went from 8,636 violations to none in eight passes.
``signoff run signoff/tmu_top.toml --only slack,electrical,clocks`` on the
finished result:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - ``signoff_top_rebuilt``
     - after the second round
   * - shift hold, FF
     - -63.8 ps, 838 endpoints
     - passes at every corner
   * - func setup, SS
     - -235.6 ps, 22 endpoints
     - -53.3 ps, 4 endpoints
   * - func output hold, FF
     - -2.5 ps, 6 outputs
     - -2.7 ps, 8 outputs
   * - slew, SS
     - 205 pins, up to 1.355 ns
     - 93 pins, up to 949 ps
   * - capacitance, SS
     - 14 pins
     - 11 pins
   * - clock slew, TT
     - 115.3 ps, 44 pins
     - 116.5 ps, 44 pins

First release build, cut off
----------------------------

A first release build was started from an empty build folder in a clone of
commit e71e357 (``make -j2 THREADS=7 SIGNOFF_CORES=8 signoff``). The clone
was moved forward by ``git pull`` twice while it ran, to 9839bfb and to
44c8dbb, each time before any stage that reads a changed file had started
(the changed files were ``flow/eco.tcl``, ``flow/tmu_top/eco_settings.tcl``,
the top's eco stamp in the ``Makefile``, ``scripts/own_checks.tcl`` and
``flow/checks.mk``); its stamps therefore carry e71e357's hash of
``flow/eco.tcl``. It was not a pure clean checkout, and its machine was shut
down during the top's first eco round, so its ``make signoff`` did not
finish and its build folder is lost. Its figures stand here because they
decided the eco settings of commit 5d8d377.

**Bank** (runs ``place_bank_release`` to ``signoff_bank_release_record``).
Placed at +37.9 ps (4,610.2 um² of cells), +14.3 ps after the tree, -42.1 ps
at global route before repair and +13.0 ps after it, with no overflow and
5,396.6 um². Detailed routing went from 14,628 violations to none in nine
passes. The first eco round split 69 clock leaves, inserted 52 buffers for
39 slew violations and 285 for 278 hold endpoints, and routed from 4,240
violations to none; the second split 19 more leaves, mended 7 slew
violations, inserted 299 buffers for 245 hold endpoints and routed from
1,469 to none. Synthesis gave a netlist byte-identical to that of the RTL
before commit 2889314, so the change to the bank's invariants (outside
synthesis) left the netlist unchanged. The flow's final report read
-33.7 ps (4 endpoints). The whole sign-off run with ``--record``
(``signoff_bank_release_record``, from this checkout) gave SIGNOFF FAIL with
25 checks passed:

- clocks: clock slew 141.8 ps at TT on 7 pins of ``g_entry[67]``'s gate, whose
  leaf the eco had split and rerouted;
- slack: setup -33.66 ps at SS on 4 endpoints, ``g_store[0]`` walk address into
  ``g_store[1].u_list_ram`` ``addr_in[7]`` through the eco's BUFx2 repeaters
  ``wire12660`` and ``wire12989``; hold -7.8 ps at TT and -20.9 ps at FF in
  both modes, ``g_entry[64]`` into ``g_entry[67]``'s SI pin, behind the same
  split leaf;
- electrical, IR drop, DRC, LVS, gate-level simulation (22 of 22), mutants and
  the rest passed.

The figures of that run are those in ``runs/signoff.csv`` until a later
``--record`` replaces them. ``--release`` and ``--record`` cannot be given
together; a release run is a run of its own.

**Top** (runs ``place_top_release`` to ``eco_top_release``). Placed with
core_clk at +133.7 ps and hif_clk at -30.3 ps. The tree gave the bank
registers a mean target of 344.5 ps (156.7 ps to the bank pins and the
bank's own 187.8 ps); after it core_clk read +101.8 ps, hif_clk +6.0 ps and
pkt_clk +12.6 ps. At global route, before repair, hif_clk read -7.7 ps and
pkt_clk -19.9 ps, and every clock was positive after it (core_clk +42.3 ps),
with 87 overflows (35 on M4, 25 on M6, 21 on M2). Detailed routing left 1
violation after eight passes. The first eco round repaired shift-mode hold
on 1,810 endpoints (2,224 cells changed), split 7 clock leaves, buffered 3
scan ports, inserted 234 buffers in 283 nets for 311 slew violations,
mended 5 setup endpoints and inserted 143 buffers for 144 hold endpoints;
its route started at 13,366 violations and was cut off.

**A bank eco trial at 5d8d377** (run ``eco_bank_trial_no_split``), in a work
tree of its own on the bank's routed database of this build, with no clock
leaf split and BUFx4f or stronger for slew: the first round changed 291
cells and routed to no violation; the second round was cut off with the
machine.

What followed: the bank's eco splits no clock leaf (the split leaf was
where both its clock slew and its hold misses lay), both levels' slew
repairs take BUFx4f or stronger (the setup miss ran through BUFx2
repeaters), and both levels had to be built again from an empty build
folder at the release commit.

Release build at 378473a
------------------------

Both levels were built from an empty build folder in a fresh clone of
commit 378473a, by ``make -j2 THREADS=7 SIGNOFF_CORES=8 signoff`` (HOME set
to an empty folder), from 01:43 to 04:53 on 2026-12-23, with nothing
changed in the clone while it ran (runs ``*_rel378``). Every stage up to
the bank's routed database and the top's routed database gave the same
figures as the first release build, whose flow up to there was the same.
The figures below are the make run's own, except where a line names the
whole sign-off run with ``--record`` that was made from this checkout on the
same bank files (``signoff_bank_rel378_record``), whose figures are in
``runs/signoff.csv``.

**Bank.** Detailed routing took 14,628 violations to none in nine passes.
The first eco round inserted 53 buffers for 39 slew violations and 235 for
228 hold endpoints (291 cells new, resized or moved) and routed from 1,712
violations to none; the second mended 5 slew violations and 1 hold endpoint
and routed from 46 to none. The final report read +12.8 ps. Sign-off
(make's ``signoff-bank``, and the same with ``--record``): SIGNOFF FAIL, 24
checks passed (25 in the ``--record`` run, whose record check writes):

- clocks: clock slew 65.7 ps at TT against 60 on 32 of 5,967 clock pins,
  ``g_store[1].u_links.g_entry[119].pointer[4]``, in both modes;
- slack: setup +12.84 ps and hold +15.0 ps pass; the check fails only
  because the pending row of the earlier setup miss still stands;
- record (make's run only): the clone's ``runs/signoff.csv`` held the first
  release build's figures.

Electrical, IR drop, DRC, LVS, gate-level simulation (22 of 22), mutants
and the rest passed. The eight gates behind the clock slew misses are ICGx4
entry gates, each driving eight flops spread over 52 to 69 um (below the
tree stage's 70 um copy limit): ``g_entry[119]``'s gate drives 12.9 fF of
wire, with 33.3 ps at its output and 65.7 ps at the far flop at TT, 75.4 ps
at SS.

**Top.** Detailed routing left 1 violation after eight passes. The first
eco round found 1,810 shift-mode hold endpoints (2,224 cells changed, 45
hold buffers), split 7 clock leaves, buffered 3 scan input ports, inserted
234 buffers in 283 nets for 311 slew violations, mended 5 setup endpoints
(-5.8 to +6.5 ps) and inserted 143 hold buffers for 144 endpoints; its route
went from 13,366 violations to none in seven passes. The second round, on
the parasitics extracted from that result, found 84 shift-mode hold
endpoints (113 cells changed), 206 slew violations (75 buffers in 201
nets), 16 setup endpoints from -327.3 ps (left at -195.4 ps on 2) and 322
hold endpoints (657 buffers), and routed from 6,670 violations to none in
five passes. The final report read core_clk +7.5 ps, hif_clk +16.0 ps and
pkt_clk -180.3 ps (3 endpoints). Sign-off (make's ``signoff-top``): SIGNOFF
FAIL, 24 checks passed, DRC, LVS, IR drop, routing, gate-level simulation,
mutants and power among them:

- clocks: every item passes, clock slew and port-register skew included;
  the check fails only because the pending row of the earlier clock slew
  miss still stands;
- slack: setup -180.35 ps at SS on 3 of 7,667 endpoints
  (``u_passthru.stage_west[45]`` into ``pt_out_data[45]``); func hold
  -30.9 / -40.9 / -47.0 ps at SS / TT / FF on 9 endpoints, ``hif_post_data``
  inputs into ``u_ingest.stage_data``; shift hold -14.0 / -12.5 / -36.6 ps at
  SS / TT / FF on 80 / 79 / 68 endpoints (``hdr_data[45]`` into the header
  FIFO RAM's write data at SS, ``u_ingest.stage_data[101]`` into
  ``stage_data[34]``'s SI pin at TT and FF);
- electrical: slew over 320 ps on 88 pins at SS (44 to 47 at TT and FF), worst
  ``wire11141/A`` at 1.224 ns; capacitance over the limit on 12 outputs,
  worst ``_44961_/Y`` at 28.8 fF against 23.04;
- levels: the bank's own verdict is FAIL; record: not written for this top
  by make's run.

The whole sign-off run with ``--record`` from this checkout on the same top
(``signoff_top_rel378_record``) gave the same figures, 25 checks passed, and
wrote the top's figures to ``runs/signoff.csv``; its clocks and record
checks failed only on the pending rows of the earlier misses, which are now
gone.

The scan shift simulation of both final netlists passed (2 and 10 chains,
3,240 cycles, ``scan_en`` high at every shift edge), and so did the four-state
reset simulation (31 signals known after 8 settling edges). The own checks:
SLVT share (6.8%) and flat utilization (57.5%) pass; flat timing has 7
misses (the setup and hold misses above, in the flat reading: shift hold
-45.0 ps at SS on 93 endpoints); the hold table has 6 misses, with hold
buffers 9.52% of the bank's cell area, 5.77% of the top's and 8.52% over
both levels, within 10%; the clock targets have 25 misses (insertion at
SS 431.9 ps core_clk, 482.1 ps hif_clk, 477.1 ps pkt_clk, 421.2 ps apb_clk
and 509.1 ps scan_clk; skew 130.5 ps core_clk, 124.2 ps hif_clk and
180.9 ps scan_clk at SS; core against hif -39.7 ps in mean and -50.2 ps in
maximum). ``make signoff`` ended with ``failed: signoff-bank signoff-top
check-own``.

Causes traced on the final files
--------------------------------

**The eco's global route detours the nets it reroutes.** Setup and slew
misses lie on two-pin nets between the pass-through repeaters. A count of
routed length against the pins' bounding box (nets longer than twice the box
plus 40 um) gave 27 such nets on the top's routed database, all multi-pin,
and 136 after the first eco round, all two-pin and up to six times their box:
``net7918`` (``place7918`` at (4.4, 115.6) um to the eco's ``wire15862`` at
(51.4, 157.4) um) had 91.7 um of M6 and 64.2 um of M7 when routed, and
424.2 um of M7 after the eco, down to the die's south edge and back up over
the banks, 83.2 fF behind a BUFx3 and -285.9 ps at SS into
``pt_out_data[203]`` in the second round. Nine of the ten worst slew pins of
the sign-off run sit on such nets (``wire11141/A``: 168.9 um box, 643.3 um
routed). The level's global route allows congestion and limits its
overflow rounds to five (``flow/tmu_top/route.tcl``); the eco's incremental
global route did neither, and ran the default 50 rounds of overflow removal
on a design whose global route had left 87 overflows. The bank's eco has no
such detours (13 nets before, 12 after).

**A clock-leaf split behind a detoured net.** The nine func hold misses are
``hif_post_data`` inputs into ``u_ingest.stage_data`` flops that the eco's
split buffer ``eco1_clock_split_6`` (BUFx12f) clocks: in sign-off its leaf
buffer drives 40.0 fF to that one buffer, whose delay is 96.5 ps at FF, so
the flops behind it see the clock about 130 ps after the register that the
input budget counts from (``stage_data[111]``, nearest the mean arrival).
In the flow's own FF timing on the same files the mean-arrival register was
one behind the split buffer, and the path read +37.3 ps, so no repair saw
it. The split also puts up to 97 ps on those flops' insertion (hif_clk
482.1 ps at SS).

**Outputs lengthened by the last route.** The 12 capacitance misses are
logic cells driving two-pin nets into the banks' ``req_data`` pins, 62 to
101 um between their pins and routed 1.0 to 2.4 times that after the last
repair.

**Bank clock slew.** As above: eight entry gates whose flops spread over
52 to 69 um, below the tree stage's copy limit.

Fixes put into the flow after this build
----------------------------------------

- The eco copies a clock gate that has a flop over the level's slew limit
  at SS (bank: 62 ps, about 54 ps at TT) beside the farther group of its flops
  (``flow/eco.tcl``, ``flow/tmu_bank/eco_settings.tcl``). A trial on this
  build's routed bank (``gate_copy_trial``: 37 gates copied in the first round,
  3 in the second; final report +15.6 ps) passed sign-off's clocks,
  electrical, DRC, LVS, IR drop, gate-level simulation of the final netlist
  and every slack item (setup +15.6 ps, hold +10.9 ps); size, equiv and the
  synthesized-netlist part of gatesim could not run there, since the trial's
  build folder held no synthesized netlist, and slack and record failed on
  the stale pending row and the clone's old figures.
- A level that routes with congestion allows it in the eco's incremental
  global route, with the same five overflow rounds (``flow/eco.tcl``).
- The top's eco slew repair keeps 20% of each output's capacitance limit
  (``flow/tmu_top/eco_settings.tcl``).

Eco trials after the release build
----------------------------------

Both trials ran in build folders of their own on this build's routed
databases, at 7 threads, with the flow of the working tree at the time
(commits e07eed7 and 4b01645 hold what they tried).

**Slow clock gates copied** (``gate_copy_trial``): the bank's eco in two
rounds on its routed database, with the gate copy at 62 ps at SS. See the
list of fixes above for its sign-off figures.

**Congestion allowed in the eco's global route** (``eco_congestion_trial``):
the top's eco in two rounds on its routed database, on the bank views of
``gate_copy_trial``. The first round repaired as the release build's did
(1,810 shift-mode hold endpoints, 7 clock-leaf splits, 311 slew violations,
144 hold endpoints) and its route went from 11,456 violations to 17 in
eight passes; the detour count fell from 136 nets to 31, all of them the
multi-pin nets that the route stage had already, and the input net of the
split buffer ahead of the ``u_ingest.stage_clk`` flops from 222.3 um to
68.0 um. The second round found 64 shift-mode hold endpoints (71 buffers),
78 slew and 15 capacitance violations (18 buffers in 75 nets), 11 setup
endpoints (mended to +5.6 ps) and 294 hold endpoints (337 buffers); its
route went from 1,686 violations to 6 in nine passes. The final report read
core_clk +10.3 ps, hif_clk +23.6 ps and pkt_clk +15.7 ps. The whole sign-off
run on it, in that folder (whose pending rows were still those of the
closure pass, and whose bank verdict was the trial's):

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - ``signoff_top_rel378``
     - ``eco_congestion_trial``
   * - func setup, SS
     - -180.35 ps, 3 endpoints
     - passes
   * - func hold, SS / TT / FF
     - -30.9 / -40.9 / -47.0 ps, 9 endpoints
     - passes
   * - shift hold, SS / TT / FF
     - -14.0 / -12.5 / -36.6 ps, 80 / 79 / 68 endpoints
     - -16.2 / -13.0 / -7.6 ps, 84 / 85 / 76 endpoints
   * - slew, SS / TT / FF
     - 88 / 47 / 44 pins, up to 1.224 ns
     - 21 / 1 / 1 pins, up to 451 ps
   * - capacitance
     - 12 outputs, up to 28.8 fF
     - 10 to 11 outputs, up to 28.8 fF
   * - routing, LVS
     - pass
     - 6 violations and 3 shorts at x = 77.5 to 77.8 um, y = 178.6 to 181.6 um
   * - clocks, IR drop, gate-level simulation
     - pass
     - pass

The shift-mode hold misses are input ports into the header FIFO RAM's
write data (``hdr_data[45]`` into ``u_hdr_fifo.u_low.u_macro/wdata_in[45]``);
the eco's shift-mode repair reported that it could not mend all of them
within its margin (RSZ-0064). The capacitance misses are AOI21x1 cells, the
largest AOI21 of the kit, driving about 100 um into the banks' ``req_data``
pins (``_44961_`` at (115.8, 167.1) um into bank 2's ``req_data[126]`` at
(205.4, 156.2) um, 28.8 fF against 23.04); the eco's slew repair reported 13
and 15 capacitance violations in its two rounds and left them. The route
violations lie on the east pins of the ingest buffer's register file
(``u_ingest.u_high``, whose east edge is at x = 77.8 um), in the column of
overflowed gcells that the congestion map of the global route shows beside
the strip's register files (``runs/tmu_top_congestion.png``).

**A third round** (``eco_third_round_trial``), on the result of
``eco_congestion_trial`` with the top's 20% capacitance margin: its repair
found 63 slew and 29 capacitance violations (with the margin) and inserted 7
buffers; the flow's final report went from 10 capacitance misses to 3 and
from 21 slew misses to 15, and the route went from 628 violations to 10,
all on M6 and V6 at x = 76.9 to 78.1 um, y = 180.2 to 182.5 um, the same
pins. A third round was therefore not added to the eco stage.

**The global route's layer capacities in the eco** (``eco_adjusted_trial``):
the second round again, on the first round of ``eco_congestion_trial``, with
the top's layer adjustments set in the eco's global route as well. Its route
went from 1,777 violations to 13 in nine passes (1,777, 137, 106, 28, 20, 20,
16, 16, 13), against 1,686 to 6 without them; the change was not kept.

The port budgets' reference register
------------------------------------

The constraints count each port budget from the register nearest the tree's
mean clock arrival (``at_mean_arrival``), chosen once, when the constraints are
read. Two OpenROAD sessions on the final top of ``eco_congestion_trial`` read
the shift-mode hold path from ``hdr_data[45]`` into
``u_hdr_fifo.u_low.u_macro/wdata_in[45]`` at SS, which sign-off had read at
-16.2 ps from a reference register at 355.5 ps (``u_dispatch`` entry 231):

- constraints read before the parasitics, as every eco, final and view session
  of the flow did: reference ``u_passthru.stage_west[0]``, 434.1 ps once the
  parasitics were in, slack +62.4 ps;
- parasitics read first: reference ``u_token.slots[5][0]`` at 382.7 ps, slack
  +11.0 ps.

The first gap (78.6 ps) is the order of the reads, and the flow now reads the
parasitics first in its eco, final and view sessions. The second (27.2 ps)
stays, since the top's session times the banks by their views and chooses the
reference among the top's registers only, where sign-off times both levels
flat. The release build's func hold misses at the ``hif_post_data`` inputs
(+37.3 ps in the flow, -47.0 ps in sign-off) fit the same cause. The top's eco
therefore repairs hold on the paths from its input ports with a margin of
35 ps, with the paths from registers, latches and macros set false for hold
in that one repair, its session's last timing step (``flow/lib/eco.tcl``). On
the same files, with the shift constraints, that repair found 92 endpoints
under the margin and inserted 94 buffers; the worst went from +11.0 ps to
+35.4 ps (``port_hold_probe``).

On the same files, a net whose pins read over 256 ps (80% of the kit's
320 ps) after the slew repair counts 126 nets: 53 driven by AOI21x1 cells
(the nets into the banks' ``req_data``), 52 by BUFx2, BUFx3 and BUFx4
repeaters, the rest by inverters, NAND2, NOR2, AND4, AO21 and two scan flops,
and one by a tie cell, which is left out. The eco now puts a BUFx6f beside
each such driver, or swaps a buffer that drives such a net for a BUFx6f
(``flow/lib/eco.tcl``, ``eco_driver_slew`` in the top's eco settings).

Second whole build and the eco trial at 95c3639
-----------------------------------------------

**Whole build** (``rel95``): ``make -j2 THREADS=7 SIGNOFF_CORES=8 signoff``
in a fresh clone of commit 95c3639 with an empty build folder, started at
08:05 on 2026-12-23. Two earlier starts of the same build, at 1262877 and
6f0352a, were stopped within minutes when the eco trial below showed a fault
in the change they carried (a port hold repair over every clock's inputs, and
a strong buffer swapped for a weaker one). The top's detailed route of
``rel95`` was killed by the kernel for memory (OOM, 19.2 GB resident) at
09:31, while the bank's eco and the eco trial below ran beside it; ``make``
then stopped. The same ``make signoff`` was started again in the same folder,
which redid no stage whose inputs were unchanged, and was stopped at 11:32
with the bank finished and the top's detailed route under way, since the
top's route, eco, finishing and sign-off (about two and a half hours) no
longer fitted in the session. The bank's views and its sign-off were then made
in that folder (``make views-bank signoff-bank``). So this build gives the
bank at 95c3639 and no top.

The bank's eco copied 37 clock gates with a flop over 62 ps at SS in its first
round and 2 in its second. Its whole sign-off run (``signoff_bank_rel95``) failed only on the
pending row of the bank's clock slew, under which nothing failed any more
(clock slew 50.7 ps against 60, where the release build read 65.7 ps); setup
+13.9 ps at SS, hold +7.8 ps at FF, IR drop 0.50%, DRC, LVS, gate-level
simulation and mutants pass. The row was removed and sign-off run again on
the same files (``signoff_bank_rel95_2``): ``SIGNOFF PASS tmu_bank: 27
passed``. A run with ``--record`` from this checkout on the same files
(``signoff_bank_rel95_record``) wrote the bank's figures to
``runs/signoff.csv``.

**Eco trial** (``eco_fix_trial``): the eco stage of 95c3639 in its own build
folder on the routed top of the release build of 378473a, with the bank views
and final files of ``gate_copy_trial``, at 6 threads, then finishing and GDS.
The first round's shift-mode repair found 95 input endpoints under the 65 ps
port margin and inserted 376 buffers; its functional repair found none on
core_clk's ports; 140 nets over 256 ps had their driver buffered or swapped;
its route went from the incremental start to 0 violations. The second round
buffered 11 more drivers and its route ended at 0 violations (76, 3, 2, 2, 0
in its last passes). The flow's final report: core_clk +9.3 ps, hif_clk
+23.4 ps, pkt_clk +4.3 ps; one slew miss (``wire11017/A``, 338.5 ps against
320), no capacitance miss.

Its whole sign-off run, in that folder, whose bank verdict was that of
``gate_copy_trial`` (which had failed on the synthesized-netlist items it
could not run there), and whose pending rows were those of 95c3639:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - ``eco_congestion_trial``
     - ``eco_fix_trial``
   * - func setup, func and shift hold
     - setup and func hold pass; shift hold -16.2 / -13.0 / -7.6 ps
     - pass (the run failed only on the pending row of the top's slack)
   * - slew, capacitance
     - 21 / 1 / 1 slew pins, up to 451 ps; 10 to 11 capacitance misses
     - 1 pin at SS in each mode (``wire11017/A``, 338.5 ps); no capacitance miss
   * - routing, LVS
     - 6 violations and 3 shorts
     - pass
   * - clocks, IR drop, gate-level simulation, equivalence, DRC, mutants
     - pass
     - pass (IR drop 1.31%, clock slew 53.0 ps)
   * - levels, record
     - levels open
     - levels open (the bank verdict in that folder was ``gate_copy_trial``'s);
       record fails, since its setup, hold and wire length differ from the
       figures recorded for the release build

The run ended ``SIGNOFF FAIL tmu_top: 25 passed; failed: slack, record; open:
electrical, levels``: setup +4.3 ps at SS, hold +3.2 ps at FF (func) and
+4.9 ps at FF (shift), 16,070 timed endpoints.

The own checks on the same files, run by their scripts in that folder:
``scripts/flat_timing`` passes (worst setup +4.3 ps at SS on pkt_clk, worst
hold +3.2 ps at FF on hif_clk, shift hold +4.9 ps at FF, where the release
build read -180.3, -47.0 and -45.0 ps); ``scripts/hold_table`` passes (hold
buffers 9.86% of the bank's cell area, 5.44% of the top's, 8.69% over both
levels); ``scripts/clock_targets`` has 20 misses (25 in the release build): at
SS latest insertion core_clk 430.8, hif_clk 409.5, pkt_clk 478.7, apb_clk
442.2 and scan_clk 505.6 ps, skew core_clk 127.8, pkt_clk 80.1, apb_clk 83.9
and scan_clk 175.8 ps (hif_clk 49.1 passes), core against hif -37.7 ps in mean
(at FF -19.9 ps, passing). These figures are a trial's, on a routed top of an
earlier commit; no whole build of the top at 95c3639 exists.

Third whole build, the wire-estimate trial and the eco_wire stage
-----------------------------------------------------------------

**Wire-estimate trial** (``eco_estimate_trial``): the second eco round of
``eco_fix_trial`` run again in that folder, from its first round's result and
parasitics, with one change to the eco session: just before the slew repair,
every net given the kit's wire estimate along its placement
(``estimate_parasitics -placement``) and the extracted parasitics then read
over it, so that only the nets that the repairs touch or create are timed on
the estimate, where today they are timed with no wire (EST-0027). The slew
repair made the same decisions as without the change (20 slew violations
found, 2 cells resized, 12 buffers inserted in 18 nets) and the driver check
at 256 ps buffered or swapped the same 11 drivers; only the setup repair
differed (15 endpoints found on the estimate, 3 buffers inserted). So the
estimate along the placement does not see the net of ``wire11017/A``: its
repeater ``wire16737`` is placed where the repair places it either way, and
the 111 ps of wire delay that the route gave its 136 um net (the driver's
output at 129.0 ps, the load pin at 338.5 ps at SS) is not in the estimate.
The run was stopped in its detailed route, at 21.2 GB resident, when the
machine had 3 GB left beside the whole build below; the change was not kept.
A net that the last round's route loads over the limit is seen only on the
parasitics extracted after that route.

**Whole build** (``rel3_build``): ``make -j2 THREADS=7 SIGNOFF_CORES=8
signoff`` in a fresh clone of commit bd83fb2 with an empty build folder,
started at 12:44 on 2026-12-23 and ended at 15:50, with nothing beside it but
the trial above and the one below. Its bank came out with the same netlist and
parasitics as the bank of ``rel95`` (``final.v`` and ``final.spef``
identical but for the SPEF's date line) and passed sign-off again
(``SIGNOFF PASS tmu_bank: 27 passed``). The top's detailed route ended at 1
violation, its eco rounds at 0 and 0. Its sign-off: ``SIGNOFF FAIL tmu_top
(not signed off): 27 passed; failed: record; open: electrical``. Setup +6.7 ps
at SS, hold +3.2 ps at FF; electrical open under its pending row on one pin,
``wire11017/A`` at 335.8 ps at SS in both modes against 320; record failed on
setup, hold and wire length, which differ from the figures recorded for the
release build of 378473a. The own checks: flat timing, the hold table, SLVT
share, flat utilization, the scan shift simulation of both final netlists and
the four-state reset simulation pass; the clock targets miss 20 times.

The slew pin is the one that ``eco_fix_trial`` left, with the same cells:
the BUFx4f ``wire16736`` at (5.1, 106.8) um drives 136.6 um to the BUFx16f
``wire11017`` at (90.8, 157.8) um, 32.7 fF of wire, 108.8 ps at its output
and 335.8 ps at the far pin. The route stage's repair put ``wire11017`` and
``wire11018`` on this pass-through net (``u_passthru.stage_west[107]`` to
``pt_out_data[107]``); the first eco round added the BUFx4f ``wire16190``
and the second the BUFx4f ``wire16736``, each beside the driver (neither is in
the parasitics of the stage before it). The slew repair sees from the
extracted parasitics that the net is slow, not where its wire runs, and
isolates the load at the driver, so that each round leaves one weak buffer
driving the whole wire; a further round would do the same.

**The eco_wire stage** (``flow/eco_wire.tcl``, commit d972125): after the
eco, the eco's result is extracted, and each load pin over its own slew limit
on those parasitics gets a BUFx6f halfway between its net's driver and
itself, legalized with every other cell locked; only that buffer's two nets
are routed again (with the nets whose kept wires end on a gcell line over
their own pins, as in the eco), and the rows are filled again. A first
version compared every pin with 288 ps set on the design and listed 344 pins,
among them the 64 write-mask inputs of the high DMA FIFO register file at
2,758.7 ps: a constant net from one driver, which no check judges, since the
SRAM models' pins carry no slew limit; the stage now uses each pin's own
limit. **Trial** (``eco_wire_trial``): on a copy of ``rel3_build``'s eco
result, at 4 threads, the stage inserted one repeater, placed 25.7 um from the
halfway point at (48.0, 132.3) um where legalization found room; its route went
80, 10, 0 violations in three passes (33 minutes); on the parasitics extracted
after it, the flow's own session read no slew or capacitance violation,
setup +6.7 ps and hold +3.6 ps.

**Resumed build** (``rel3b_build``): the clone pulled d972125 and ``make
signoff`` ran again in the same folder; by the content of their inputs no stage
before eco_wire was redone at either level. eco_wire inserted the same
repeater and routed to 0 violations, and finishing, views, both sign-off runs
and the own checks followed. Bank: ``SIGNOFF PASS tmu_bank: 27 passed``. Top:
``SIGNOFF FAIL tmu_top (not signed off): 28 passed; failed: record``, the
electrical check passing (worst slew 279.2 ps at SS, worst capacitance 15.4 fF
against 23.04); record failed on the release build's recorded figures as
before. ``signoff run --record`` from this checkout on the same files
(``signoff_top_rel3b_record``, lock check included): ``SIGNOFF PASS tmu_top:
29 passed``, figures written to ``runs/signoff.csv``. ``make signoff`` in
the same folder at commit 2974dd4, which holds that record (``rel3c_build``),
redid only the sign-off runs and the own checks, ending at 18:16:
``SIGNOFF PASS tmu_bank: 27 passed`` and ``SIGNOFF PASS tmu_top: 29
passed``; the scan shift simulation of both final netlists, the four-state
reset simulation, flat timing (worst +3.2 ps), the hold table (8.63%), SLVT
share (6.9%) and flat utilization (57.7%) pass; the clock targets miss 20
times, as in ``rel3_build``, so ``make signoff`` ends failed on
``check-own``. This is the build that closes sign-off at both levels.

Top figures of these runs (the bank's are those of ``rel95``):

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - release build of 378473a (``signoff_top_rel378``)
     - ``rel3b_build``
   * - setup at SS
     - -180.4 ps
     - +6.7 ps
   * - hold func at SS / TT / FF
     - -30.9 / -40.9 / -47.0 ps
     - +8.2 / +11.1 / +3.2 ps
   * - hold shift at SS / TT / FF
     - -14.0 / -12.5 / -36.6 ps
     - +16.4 / +9.9 / +5.0 ps
   * - slew and capacitance misses
     - 88 and 12
     - 0 and 0
   * - route violations, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
   * - clock slew, IR drop (VSS)
     - 53.1 ps, 1.32%
     - 53.0 ps, 1.31%
   * - power, workload at TT
     - 117.3 mW
     - 117.3 mW
   * - wire length
     - 634,467 um
     - 617,335 um

Clock insertion, flat from each clock port to every register clock pin, by
``scripts/clock_targets`` on the final files of ``rel3b_build`` (ps; skew is
latest minus earliest; the 350 ps insertion, 80 ps skew and 30 ps core to hif
limits are the specification's):

.. list-table::
   :header-rows: 1
   :widths: 10 14 10 14 14 14 14

   * - Corner
     - Clock
     - Registers
     - Earliest
     - Mean
     - Latest
     - Skew
   * - SS
     - core_clk
     - 22,576
     - 300.7
     - 336.4
     - 430.8
     - 130.1
   * - SS
     - hif_clk
     - 367
     - 360.4
     - 375.9
     - 409.5
     - 49.1
   * - SS
     - pkt_clk
     - 1,478
     - 398.6
     - 431.2
     - 478.7
     - 80.1
   * - SS
     - apb_clk
     - 81
     - 358.2
     - 377.4
     - 442.1
     - 83.9
   * - SS
     - scan_clk (shift)
     - 24,502
     - 327.6
     - 369.7
     - 505.6
     - 178.0
   * - TT
     - core_clk
     - 22,576
     - 238.3
     - 271.7
     - 348.5
     - 110.2
   * - TT
     - hif_clk
     - 367
     - 284.3
     - 299.3
     - 329.2
     - 44.9
   * - TT
     - pkt_clk
     - 1,478
     - 323.0
     - 355.5
     - 398.1
     - 75.1
   * - TT
     - apb_clk
     - 81
     - 281.7
     - 301.2
     - 363.0
     - 81.3
   * - TT
     - scan_clk (shift)
     - 24,502
     - 257.7
     - 296.6
     - 417.3
     - 159.6
   * - FF
     - core_clk
     - 22,576
     - 206.2
     - 238.7
     - 307.4
     - 101.2
   * - FF
     - hif_clk
     - 367
     - 244.9
     - 260.1
     - 287.9
     - 43.0
   * - FF
     - pkt_clk
     - 1,478
     - 283.1
     - 317.5
     - 358.1
     - 75.0
   * - FF
     - apb_clk
     - 81
     - 242.8
     - 262.2
     - 321.6
     - 78.8
   * - FF
     - scan_clk (shift)
     - 24,502
     - 221.5
     - 259.2
     - 373.3
     - 151.8

core_clk against hif_clk: mean -39.5 / -27.6 / -21.4 ps and latest +21.3 /
+19.3 / +19.5 ps at SS / TT / FF; the mean misses the 30 ps limit at SS.

Release 1.0
-----------

**Release build** (``release_1_0_build``): ``make -j2 THREADS=7
SIGNOFF_CORES=8 signoff`` in a fresh clone of commit 69f4fec with an empty
build folder, started at 19:06 on 2026-12-23 and ended at 23:58. Between it
and the third whole build the eco's gcell-cut search moved into
``flow/lib/eco_route.tcl`` (the same code) and the hand-off gained shift-mode
Liberty. Both levels' eco rounds made the same decisions (the bank's cut
search found the same six nets), and the final netlists, DEF and SPEF of both
levels equal those of ``rel3b_build`` but for their date lines. The run
ended::

    SIGNOFF PASS tmu_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS tmu_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    PASS hold_table: worst hold 3.2 ps, hold buffers 8.63% of both levels' cell area
    PASS flat_timing: no negative slack over 6 corner and mode runs, worst 3.2 ps
    FAIL clock_targets: 20 misses
    make signoff: failed: check-own

The scan shift simulation of both final netlists, the four-state reset
simulation, SLVT share (6.9%) and flat utilization (57.7%) passed as well.
The lock check is not applicable from the clone's folder; the ``--release``
runs below, from a checkout beside the locked limits, pass it.

**Release sign-off** (``signoff_bank_release_1_0`` and
``signoff_top_release_1_0``, from a checkout of 69f4fec on the same build
folder, each with its own output folder)::

    SIGNOFF PASS tmu_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS tmu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

At a release only the main bench counts for mutants. It caught 90% of each
top draw (survivors 8, 18, 20, 97 and 109, which the extra bench catches) and
left five survivors in the bank's draw (7, 94, 103, 104 and 111). Tests for
94 and 104 were added to the main bench after the release commit (run record
*Mutants*). The figures: setup +6.7 ps at the top and +13.9 ps at the bank,
hold +3.2 ps (top, FF) and +7.8 ps (bank, FF), worst slew 279.2 ps at the
top and 302.3 ps at the bank (limit 320), capacitance 15.5 fF, IR drop 1.31% on VSS at the top and 0.50% at the bank,
power 117.3 mW (SRAMs an estimate).

**One-cycle core reset.** While the release build ran, a probe of the main
bench found that a one-cycle core reset on the later hif phase lets a posting
held in the reorder buffer reach its bank (run record *Mutants*,
``reset_short_sweep``). The ``reset_short`` run of the main bench shows it
and fails under ``make reset-short``; it stands in ``signoff/pending`` and is
not in the release commit's ``make signoff``. The RTL was not changed.

Next steps
----------

- The one-cycle core reset: clear the reorder buffer's output register on
  ``core_rst_n`` as well, or hold the dispatcher in reset until the
  reorder-buffer reset has been applied; then a whole build and sign-off.
- A main-bench test for bank mutant 103 (a first-entry flag taken from the
  request accepted two edges before a waiting request entered the walker).
- The header FIFO RAM's write clock: its lead buffer (a BUFx4 of LVT driving
  the 25 fF pin, 95.8 ps at SS) clocks the RAM 50 to 80 ps after the
  registers' mean, which is why its write-data inputs need about four hold
  buffers each in shift mode; a stronger lead buffer in the tree stage is the
  fix at the cause.
- The clock targets, missed after three structures.
