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
