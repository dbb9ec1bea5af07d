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
