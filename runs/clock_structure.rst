Fourth clock structure
======================

Release 1.0 passes sign-off at both levels but misses the clock targets 20
times (run record *Release pass*). The three structures tried before it shared
four causes: about 190 ps from the core_clk port to a bank clock pin, a bank
tree four buffers deep ahead of its entry gates, the tree builder's latency
balancing at the top (five BUFx24 delay stages ahead of the ungated
registers), and root pads that took pkt_clk and apb_clk above core_clk's
mean. This pass built a fourth structure from those causes on the frozen RTL
and tried it with ``make clock-trial`` before any route. Figures are at SS
unless a line says otherwise, and each names its run in ``runs/runs.csv``.

Bank tree trials
----------------

Each tree was built on the placed and stitched bank of this pass by the tree
stage's own steps, with a BUFx24 driving the clock pin, and measured with
placement parasitics (``bank_tree_trials``). Arrivals count from the clock
port.

.. list-table::
   :header-rows: 1
   :widths: 46 10 10 10 12 12

   * - Tree
     - Earliest
     - Mean
     - Latest
     - Gated mean
     - Ungated mean
   * - release 1.0 settings (gate clusters of 4, gates copied beyond 70 um)
     - 146.2
     - 171.2
     - 195.6
     - 170.7
     - 172.5
   * - gate clusters of 12 within 50 um
     - 132.2
     - 165.8
     - 190.8
     - 163.5
     - 170.8
   * - gate clusters of 16 and flop clusters of 24 within 40 um, a buffer
       every 60 um
     - 137.0
     - 162.2
     - 189.4
     - 164.0
     - 158.0
   * - as above, gates copied beyond 40 um
     - 138.8
     - 163.0
     - 184.4
     - 165.7
     - 157.2

The last row is the bank's tree now. Gate clusters and flop clusters each sit
three buffers below the pin, against three and four before. The latest
register of the earlier rows sat behind an entry gate whose nine pins spread
over 60 um, 49 ps from the gate's clock pin to its far flop against 33 ps on
average, which the 40 um copy limit removes.

First trial
-----------

The first full trial (``clock_trial_1``) had the trunk driver at the strip's
lower edge with a BUFx16f branch buffer above every bank pin, the top's clock
gates copied to at most eight flops within 40 um (85 gates, 669 copies) and
the top's tree built on the four mux nets only. It missed nine times::

    miss: SS core_clk: insertion 395.5 ps, limit 350 ps
    miss: SS scan_clk: skew 100.0 ps, limit 80 ps
    miss: SS scan_clk: insertion 450.5 ps, limit 350 ps
    FAIL clock_targets: 9 misses (inputs build/clock_trial)

Five causes were read from the paths of the tree stage's database:

- The bank's clock pin read 20.6 fF in the bank's view, the wire from the pin
  to the tree's root and the root's input. Three such pins behind 86 um of
  wire each way took the trunk's BUFx24 to 42 ps and each branch to 31 ps.
  The bank now has a BUFx24 beside its clock pin, which leaves 2.6 fF.
- The root pads stopped only within 6 ps of their target, so core_clk's top
  tree overshot the bank registers' mean by 10 ps, and the bank trunk was
  then padded to follow it, 25 ps on every bank register. The pads now stop
  within half a stage, and the trunk is padded only for a top tree deeper
  than that.
- scan_clk reached its four muxes through the LVT BUFx2 that placement gives
  every input port, 27 ps later than each functional clock reaches its own
  mux. The tree stage now takes that buffer out.
- The tree builder's repair put a BUFx16f repeater (65 ps) on the long branch
  to the pass-through flops at the west edge, and two BUFx12f on apb_clk's
  gated branch only, 50 ps between its gated and ungated registers. The tree
  stage now moves a leaf or gate whose registers lie more than 15 ps after
  its tree's mean up to the net above its driver, and back again where that
  did not help.
- The pads stood beside the mux and drove the whole way to the tree's root.
  Each new pad now stands a stage length further toward the root.

Second trial
------------

With those fixes (``clock_trial_2``, commit b5d1596's flow) the bank pins
came within 1.3 ps of each other, at 125 ps against 189 ps in release 1.0::

    bank clock branch bank_clock_branch_1: BUFx10_ASAP7_75t_SL, 0.5 ps from the pins on the trunk
    bank clock pins at 125.2 / 125.5 / 124.2 ps at SS
    core_clk register mean 330.0 ps at SS
    hif_clk register mean 327.1 ps at SS
    pkt_clk register mean 321.6 ps at SS
    apb_clk register mean 324.6 ps at SS

The four top trees reached the bank registers' mean within 9 ps at SS and
within 6 ps at FF (226.7, 223.2, 228.7 and 222.6 ps), so the pads track the
trees across corners. ``scripts/clock_targets`` on the trial's netlists and
estimated parasitics still missed 14 times. The table compares its figures
with release 1.0's final files (flat, extracted), so the trial's estimates
are not yet like for like with the first column.

.. list-table::
   :header-rows: 1
   :widths: 10 14 25 25 25

   * - Corner
     - Clock
     - Release 1.0, final files: earliest / latest / skew
     - First trial: earliest / latest / skew
     - Second trial: earliest / latest / skew
   * - SS
     - core_clk
     - 300.7 / 430.8 / 130.1
     - 323.2 / 395.5 / 72.3
     - 296.9 / 393.7 / 96.8
   * - SS
     - hif_clk
     - 360.4 / 409.5 / 49.1
     - 351.1 / 388.2 / 37.1
     - 324.7 / 366.8 / 42.1
   * - SS
     - pkt_clk
     - 398.6 / 478.7 / 80.1
     - 324.1 / 405.3 / 81.2
     - 300.9 / 392.6 / 91.7
   * - SS
     - apb_clk
     - 358.2 / 442.1 / 83.9
     - 346.4 / 424.3 / 77.9
     - 327.2 / 418.3 / 91.1
   * - SS
     - scan_clk
     - 327.6 / 505.6 / 178.0
     - 350.5 / 450.5 / 100.0
     - 307.9 / 428.2 / 120.3
   * - TT
     - core_clk
     - 238.3 / 348.5 / 110.2
     - 254.9 / 326.4 / 71.5
     - 235.6 / 315.4 / 79.8
   * - TT
     - hif_clk
     - 284.3 / 329.2 / 44.9
     - 277.6 / 309.2 / 31.6
     - 252.0 / 291.6 / 39.6
   * - TT
     - pkt_clk
     - 323.0 / 398.1 / 75.1
     - 258.0 / 335.0 / 77.0
     - 236.7 / 322.6 / 85.9
   * - TT
     - apb_clk
     - 281.7 / 363.0 / 81.3
     - 275.8 / 343.4 / 67.6
     - 258.0 / 338.6 / 80.6
   * - TT
     - scan_clk
     - 257.7 / 417.3 / 159.6
     - 274.4 / 362.3 / 87.9
     - 243.3 / 345.6 / 102.3
   * - FF
     - core_clk
     - 206.2 / 307.4 / 101.2
     - 220.5 / 293.2 / 72.7
     - 204.4 / 276.3 / 71.9
   * - FF
     - hif_clk
     - 244.9 / 287.9 / 43.0
     - 238.9 / 267.9 / 29.0
     - 214.5 / 255.4 / 40.9
   * - FF
     - pkt_clk
     - 283.1 / 358.1 / 75.0
     - 223.6 / 299.6 / 76.0
     - 203.5 / 287.4 / 83.9
   * - FF
     - apb_clk
     - 242.8 / 321.6 / 78.8
     - 238.5 / 301.0 / 62.5
     - 222.8 / 298.1 / 75.3
   * - FF
     - scan_clk
     - 221.5 / 373.3 / 151.8
     - 235.9 / 315.9 / 80.0
     - 209.5 / 303.5 / 94.0

core_clk against hif_clk, mean and latest:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Corner
     - Release 1.0
     - First trial
     - Second trial
   * - SS
     - -39.5 / +21.3
     - -7.0 / +7.3
     - -10.8 / +26.9
   * - TT
     - -27.6 / +19.3
     - -2.4 / +17.2
     - -2.7 / +23.8
   * - FF
     - -21.4 / +19.5
     - +1.4 / +25.3
     - +1.6 / +20.9

The core against hif match now passes at every corner, for the mean and the
latest register, on the trial's estimates. Flat, the bank registers of the
second trial lie at 296.9 to 362.7 ps (mean 333.7) and the top's core
registers at 314.6 to 393.7 ps (mean 353.7), 20 ps later than the tree
stage's own estimate of 330.0 ps. The latest registers and their causes, read
in the tree stage's database:

- core_clk: ``u_counters.drain_entry[*]`` at 393.7 ps. Behind eight pad
  stages (108 ps) the top's register tree has three BUFx24 levels of about
  60 ps each across the 290 um strip on the M5 wire estimate.
- apb_clk: ``access_address[*]`` at 418.3 ps, behind the tree builder's own
  repair buffers on the gated branch (``wire11916`` and ``load_slew11915``,
  74 ps), which moving the gates up did not undo.
- pkt_clk: ``u_passthru.stage_west[*]`` at 392.6 ps, behind the repeater
  ``wire11913`` on the branch to the west edge.
- The bank's own tree from its views on the global route: 176.4 ps earliest,
  205.5 ps mean and 230.0 ps latest at SS (151.5 mean at FF). The pin buffer
  costs about 20 ps inside the bank; moving the tree's root to the pin in its
  place would save most of that.

The trials' figures are estimates before routing. On release 1.0 the final
files read core_clk's mean 33 ps earlier than its trial had (336.4 against
369.4 ps), so the structure was not judged on the trial alone; a route of the
second trial's top follows below.

A third trial with the top's tree buffered every 40 um in place of 60 um
(``clock_trial_3``) looked tighter in the tree stage's own estimate (the top's
core registers at 312.4 to 352.4 ps at SS against 308.0 to 385.5 ps), but the
flat trial missed 16 times against 14: pkt_clk reached 401.6 ps, and the core
against hif latest came to +31.1 and +32.1 ps at TT and FF. The flow went back
to 60 um.

Routed build of the second trial
--------------------------------

To see how far the trial's estimates move once routed, the bank of the
second trial and its top were taken through the rest of the flow in a
working build folder (run ``clock_structure_route``: the bank and the top's
tree at commit b5d1596, the top's eco stage at a9f7972). This is not a build
from an empty folder and is not a release candidate.

The bank routed through its eco stage, and its final views give 170.6 ps
earliest, 194.6 ps mean and 221.1 ps latest from the clock pin at SS (139.5,
159.4 and 186.9 ps at TT, 123.4, 142.3 and 174.2 ps at FF), 11 ps below its
global-route views' mean. Sign-off of that bank alone (``signoff run
signoff/tmu_bank.toml``, run ``signoff_bank_structure``) passed 26 checks,
clocks among them, with setup +8.0 ps and hold +15.0 ps, and failed two::

    fail slew/func/SS: 13 pins over; worst _51008_/B 0.454 ns (at most 0.32), _41887_/A1 0.3463 ns (at most 0.32)
    fail power_mw: 19.242, recorded as 20.383 (within 0.408)

The slew misses lie on two nets that the bank's eco did not repair: a
two-pin net from the placement repeater ``wire11814`` (BUFx4f) and an
18-pin net from ``place3954`` (BUFx5). The top's eco_wire stage, which puts a
repeater on such nets after the eco, has no bank counterpart yet. The record
check fails because the power figure differs from the one recorded for
release 1.0.

The top's first eco round levelled its trees on the extracted parasitics and
the bank's final views::

    core_clk register mean 358.7 ps with 8 pad stages, target 316.2 ps at SS
    core_clk register mean 326.5 ps with 6 pad stages, target 316.2 ps at SS
    hif_clk register mean 320.1 ps with 12 pad stages, target 316.2 ps at SS
    pkt_clk register mean 371.0 ps with 6 pad stages, target 316.2 ps at SS
    pkt_clk register mean 330.6 ps with 3 pad stages, target 316.2 ps at SS
    apb_clk register mean 326.9 ps with 11 pad stages, target 316.2 ps at SS

Routed, the top's core and pkt trees came out 42 and 55 ps after the bank
registers' mean, which the trial had shown on estimates too; the eco took two
and three pad stages off them. pkt_clk stopped 14 ps above the target because
the step allowed only four changes a tree; it now allows eight. A first
attempt of this eco had found no pads at all, since insert_buffer numbers the
names it is given; the step now walks the chain from the mux's buffer. The
same round split two register leaves of core_clk's tree, one with 121.2 ps of
clock slew at SS on ten sinks.

The bank now has the eco_wire stage too. Tried on the same bank
(``bank_eco_wire_trial``, a copy of the working build folder), it put one
BUFx6f on each of the two nets, halfway to the slowest load::

    eco_wire: _51008_/B at 454.0 ps, 86.8 um from its driver wire11814: eco_wire_012049 at (4.7, 46.1)
    eco_wire: _41887_/A1 at 346.3 ps, 65.9 um from its driver place3954: eco_wire_112050 at (51.4, 19.0)
    eco_wire: repeaters 2

and ``signoff run signoff/tmu_bank.toml --only electrical,timing`` then passed
electrical, slack, corners and clocks (setup +8.1 ps, hold +15.0 ps); the rest
of sign-off was not run on it. Its first attempt had put a repeater for each
slow pin of the 18-pin net in turn, ten buffers one behind the other; the
stage now gives a net one repeater. The route of those two nets took 27
minutes on four threads, since detailed routing passes over the whole bank.

The top then went through its second eco round, which levelled the trees to
within 8 ps of the bank registers' mean (315.1 ps), its eco_wire stage and its
final files. Two final sessions ran at once on this folder, one from the eco
stage and one from eco_wire, so the final files come from one of the two; they
differ only by eco_wire's two data repeaters, and two runs of
``scripts/clock_targets`` on them read the same figures (run
``clock_structure_route``, 16 misses):

.. list-table::
   :header-rows: 1
   :widths: 12 20 20 20 28

   * - Corner
     - core_clk
     - hif_clk
     - pkt_clk / apb_clk
     - scan_clk (shift)
   * - SS
     - 275.5 to 409.9, skew 134.4
     - 317.8 to 384.5, skew 66.7
     - 300.1 to 380.7 / 320.0 to 412.2
     - 285.3 to 422.0, skew 136.7
   * - TT
     - 219.6 to 342.4, skew 122.8
     - 247.0 to 301.9
     - 245.2 to 321.8 / 253.6 to 336.0
     - 226.5 to 349.3, skew 122.8
   * - FF
     - 191.3 to 309.4, skew 118.1
     - 210.6 to 259.6
     - 217.0 to 292.8 / 219.8 to 297.2
     - 196.7 to 314.9, skew 118.2

core_clk against hif_clk: mean -6.4, +2.5 and +7.3 ps and latest +25.4, +40.5
and +49.8 ps at SS, TT and FF, so the mean now passes at every corner and the
latest misses at TT and FF. Routed, the routes did not come out faster than
the estimates, unlike release 1.0's. The bank registers lie at 288.8 to
387.9 ps at SS (mean 340.3 ps), which puts the bank pins near 146 ps against
125 ps in the trial, and the top's core registers at 275.5 to 409.9 ps; the
latest is again ``u_counters.drain_entry[*]`` behind the strip's slow register
tree. The insertion is 20 to 70 ps better than release 1.0's at SS on every
clock, and the skew is not yet better on core_clk. Not traced in this pass:
where the bank pins lose the 21 ps once routed, and the register leaves of
the strip tree that the eco had to split. Not run: sign-off of this top, the
hold table and the other own checks.
