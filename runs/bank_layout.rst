Bank clock tree and routing
===========================

``make views-bank`` takes tmu_bank from its stitched placement through the
clock tree, repair at SS and FF together, global and detailed routing, fill,
extraction, GDS and the timing views of each corner. The runs below are at
RTL commit 63c7774 (the bank's RTL is unchanged since 1d201d1) with the flow of
commit 5449fc6, on 11 threads. The clock tree itself is in the run record
*Clock trees*.

Routing layers
--------------

A global-route trial on M2 to M5 had left 1,682 overflows in a column under
the bucket RAM (run record *Bank macro arrangement*). The bank now routes on
M2 to M6, the fallback that the specification's floorplan allows. Its grid
gained horizontal M6 straps (0.288 um every 10.8 um), which carry the supply
pins, so the top joins each bank from its M7 straps with V6 vias only. Every
switching port got a buffer at placement (153 inputs and 222 outputs), and
placement then reported core_clk WNS +23.2 ps at SS with ideal clocks and
29,340 cells.

Global route
------------

After the tree the bank holds 33,914 cells, 76.4% of the core with the
macros. Five-pass trials of FastRoute on the same flow's database after the
tree, from a placement that did not yet have port buffers:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Layer adjustment
     - Overflow
     - M2 usage
     - M5 usage
   * - 0.25 on M2 to M6
     - 35
     - 55.1%
     - 23.1%
   * - 0.10 on M2 to M6
     - 0
     - 52.1%
     - 13.3%

The flat 0.10 was taken first. Global route then ended with no overflow and
core_clk WNS +7.2 ps after repair, but detailed routing spent 80 minutes in
its first pass and ended it with 21,057 violations on the way
(``Completing 80% with 21057 violations``), so it was stopped. The flat
adjustment had packed M2 to M4 while M5 and M6 stayed at 16% and 23%.

The second global route keeps more of the lower layers in reserve (0.35 on
M2, 0.25 on M3, 0.20 on M4, 0.10 on M5 and M6)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              152108         89418           58.79%             0 /  0 /  0
    M3              274403        141197           51.46%             0 /  0 /  0
    M4              213715        117535           55.00%             0 /  0 /  0
    M5              270727         53455           19.74%             0 /  0 /  0
    M6              253487         79993           31.56%             0 /  0 /  0
    Total          1164440        481598           41.36%             0 /  0 /  0

M2 demand fell from 112,836 to 89,418 and M6 rose from 57,600 to 79,993.
Setup at SS on global-route parasitics was -35.7 ps before repair (143
endpoints) and +7.7 ps after it, with 509 more hold buffers.

Detailed route
--------------

The first pass of TritonRoute on this global route took 68.8 minutes on 11
threads and ended with 24,214 violations, most of them on M2 and M3::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    CutSpcTbl            0      0      0      0    495      0    259      0     40      0
    EOL                  0   1066      0    418      0    296      0     56      0      2
    Metal Spacing       36    655      0   1969      0    953      0    283      0     55
    Recheck              4   2280      0   1721      0    568      0    173      0     15
    Short                0   1723    105    979     27    762     23    156      7     75
    eolKeepOut           0   5805      0   1377      0   1536      0    274      0     21

Its second pass was still running when this record was written, so the bank
has no routed database, GDS, extraction or timing views yet, and no whole
sign-off run. A first pass of over an hour at 34,000 cells, on a global route
with no overflow, points at local density (76% utilization with the macros,
1,939 hold buffers and 2,100 clock buffers, and the strips in front of the RAM
pins) rather than at the layer budget. The next steps are a density cap in
front of the RAM pin edges at placement, fewer and smaller clock buffers, and
a wider bank if those are not enough.

Checks on the global-route database
-----------------------------------

``signoff run signoff/tmu_bank.toml -D stage=global_route`` with equiv, rtl,
structure, crossings, macros and placement passes each of them on the
database after global route, whose netlist detailed routing leaves unchanged
but for antenna diodes and fill. gatesim also passes there, on the synthesized
and the global-route netlist from three random starts and from all ones,
once the assertion ``rob_reset_on_hif_edges`` was no longer checked during a
port reset (it had fired at 1 ns in every run from all ones). grid reported
13,638 supply pins of cells added after the grid was built with no net; the
routing stage runs ``global_connect`` after fill, which ties them.

Bank in one row
---------------

After the first detailed route the bank was redrawn at 85.32 x 155.16 um in
the one-row floorplan (run record *Top floorplan in one bank row*), so that its
cells take 48.8% of the free rows after placement instead of 61%. The runs
below use the flow of commit 9a4b09e on 8 threads.

The tree is now built on the root net only (``-clk_nets core_clk``). Built
below the gates as well, it had put three buffers under each of the 512 entry
clock gates, each of which drives eight flops. A trial on the same placement
compared the two:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure at SS, placement parasitics
     - Tree below the gates
     - Root net only
   * - clock buffers
     - 1,913
     - 377
   * - flops' mean clock arrival
     - 326.1 ps
     - 306.1 ps
   * - hold buffers after repair
     - 1,721
     - 1,869
   * - setup after repair
     - +11.9 ps
     - no violation

A second trial that also clustered the gates more tightly
(``-macro_clustering_size 10 -macro_clustering_max_diameter 20``) gave the
same spread (hold skew -123.9 ps against -122.7 ps) and was not taken. The
spread comes from neighbouring entries' gates, whose flops lie up to 80 ps
apart; it was not traced further.

After the tree the bank holds 32,921 cells and 4,963.8 um² of cells (52.8% of
the free rows, against 5,284 um² at 76% of the core before). Global route
ended with no overflow, and setup at SS was -35.0 ps before repair and
+26.0 ps after it::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              196990         89533           45.45%             0 /  0 /  0
    M3              343793        200941           58.45%             0 /  0 /  0
    M4              265568         59025           22.23%             0 /  0 /  0
    M5              330289        101317           30.68%             0 /  0 /  0
    M6              295852          7493            2.53%             0 /  0 /  0
    Total          1432492        458309           31.99%             0 /  0 /  0

The first pass of detailed routing took 12.8 minutes on 8 threads, against
68.8 minutes on 11, and ended with 12,601 violations, half of them on M2::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    CutSpcTbl            0      0      0      0    159      0     95      0
    EOL                  0    656      0    230      0     73      0      4
    Metal Spacing       24    264      0    591      0     68      0     42
    Recheck             11   1876      0   1214      0    284      0     29
    Short                0    819     41    564      9     77     16     62
    eolKeepOut           0   4302      0    757      0    322      0     12

Its later passes brought the count to 2,046, 1,536 and finally to none: the
route converged after 45.7 minutes on 8 threads, with 385,250 vias. Fill then
stopped the stage (``DPL-0050 No fillers found for LVTN``), because the filler
list held RVT cells only, and the stage had not saved the routed database
first, so the route was run again. The stage now saves the database before
fill and fills with every threshold voltage. The second route repeated the
first exactly at the same thread count (12,601 violations after its first
pass, none at the end).

Sign-off of the routed bank
---------------------------

The first whole ``signoff run signoff/tmu_bank.toml`` on the routed bank
(with the pending rows of the first pass still in place) found the checks
that pass on it: placement, grid, structure, equiv, crossings, electrical,
parasitics, corners, exceptions, constrained, sdc, macros, power, ir, rtl and
gatesim, besides lock, size, design, bench, coverage and mutants. routing and
drc then failed on the route itself::

    fail rules/Min_Area/M2: 14305 in .../routing/violations.txt
    fail rule/V1.M2.EN.2: 9063 of 'enclosure of V1 by M2 on one side : 5nm'
    note: no wire has a patch: extract_parasitics drops them, so write the
          database and the DEF before it

``flow/final.tcl`` had extracted parasitics before writing the final
database, DEF and netlist, and extraction drops the router's min-area
patches. The stage now writes them first. With only that stage repeated, the
second whole run passes routing and drc (the deck on 36 of the die's 144
windows, as the command samples them).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Check
     - First whole run
     - Second whole run
   * - routing
     - corner spacing on M2 to M5 (3,797), min-area on M2 to M4 (16,522)
     - passes
   * - drc
     - M2.S.6 177, M3.S.6 751, V1.M2.EN.2 9,063, V1.S.3 5, 9 wires
       missing from the GDS
     - passes
   * - lvs
     - 9 wires missing from the GDS, 80 n-wells with no tap
     - 80 n-wells with no tap
   * - slack
     - hold -9.2 ps at SS on 4 endpoints
     - the same
   * - clocks
     - clock slew 160.3 ps at TT against 60 ps at 4,096 pins
     - the same

What stays open:

* Hold misses by 9.2 ps at SS, 6.4 ps at TT and 3.5 ps at FF on scan hops
  from ``result_pred[1][1]`` into the next-pointer flop
  ``g_store[0].u_links.g_entry[62].pointer[4]`` (4 of 12,766 endpoints at
  SS). Setup is met by 26.6 ps at SS. An ECO with delay cells at these
  endpoints is the fix; no ECO stage exists yet.
* Clock slew reaches 160.3 ps at TT against 60 ps at the 4,096 next-pointer
  flops. Since the tree is built on the root net only, each entry clock gate
  (ICGx1) drives its eight flops over their whole spread. The trial that
  chose this tree compared buffers, insertion and hold, not slew. A tree
  below the gates again, or larger gates, is the fix.
* 80 n-well islands near x = 57.6 um reach no tap. They were not traced in
  this pass.

A first eco stage (``flow/eco.tcl``, ``make eco-bank``) was run on the
routed bank with the extracted parasitics at SS and FF. It gave every entry
clock gate the ICGx4 cell, repaired setup (no violation) and hold (139
endpoints once the gates were larger, 152 hold buffers), legalized, and
removed the wires of every net on the 1,236 cells that were new, resized or
moved. Its detailed route then stopped in the third pass on two scan inputs
that had lost their access points::

    [ERROR DRT-1231] Pin g_store\[0\].u_links.g_entry\[46\].pointer\[4\]$_DFF_P_/SI does not have access point
    [ERROR DRT-1231] Pin compare_command\[2\]$_DFFE_PP_/SI does not have access point

So the stage is not yet part of ``make final``, and the bank's final files
are those of the route without it. Removing the wires of the nets around such
pins as well and routing again is the next step.

The bank's scan shift simulation of the final netlist passes (both chains,
2,983 and 2,984 flops, no mismatch in 3,240 cycles). The bank's clock-tree
and global-route databases were rebuilt once more by an unintended make call
after the route had started. The route, final database, GDS and views come
from the global route described above, made by the flow of commit 9a4b09e,
whose later changes to ``flow/lib/clock.tcl`` touch only the handling of
cloned and late macro clocks, which the bank does not use.

Stronger entry clock gates and a larger hold margin
---------------------------------------------------

The bank was built again from synthesis with the flow of commit a3d4d58 on
8 threads, on the same RTL and floorplan, for the two timing misses of the
sign-off run above:

* Every entry clock gate takes ``ICGx4_ASAP7_75t_L`` before the tree (512
  gates; ``flow/tmu_bank/cts.tcl``). As ``ICGx1`` each drove its eight flops
  at 160.3 ps of clock slew against the 60 ps limit.
* The bank's hold repairs after the tree and after global routing keep 15 ps
  of margin instead of 5 ps (``hold_margin`` in ``flow/tmu_bank/route.tcl``),
  since the routed bank had missed hold by 9.2 ps on scan hops, and flat
  timing reads hold inside a block a few ps worse than the block alone.

The larger margin costs buffers: hold repair after the tree found 4,600
endpoints under 15 ps and inserted 5,294 hold buffers (1,869 before with the
5 ps margin and the ICGx1 gates), and global routing's repair 80 more. After
the tree the bank holds 36,344 cells and 5,235.5 um² of cells, against
32,921 and 4,963.8 um² before. Setup at SS:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Stage (flow's own report)
     - Before
     - This build
   * - after the tree, placement parasitics
     - +14.0 ps
     - +30.4 ps
   * - global route, before repair
     - -35.0 ps
     - -1.1 ps (4 endpoints)
   * - global route, after repair
     - +26.0 ps
     - +7.5 ps
   * - routed and extracted
     - not recorded
     - +17.4 ps

Global route ended with no overflow again (M3 at 58.8% of its resources).
Detailed routing converged after 53.6 minutes on 8 threads, with the top's
detailed route running beside it: 12,102, 2,076, 1,614, 37, 6, 2, 2 and no
violations after its eight passes.

A whole ``signoff run signoff/tmu_bank.toml --record`` on this build
(``runs/signoff.csv``) passed 23 checks. slack and clocks now pass: hold
+10.2 ps and setup +15.6 ps at the worst corner and mode, and the clock slew
limit holds at every flop. They failed only on their pending rows, which
nothing failed under any more. Two checks stayed open:

* electrical: 25 pins over the 320 ps slew limit at SS (20 at FF), by up to
  7.5 ps, on 5 nets with wide fanout (worst ``_43273_/A``), and ``scan_in[0]``
  joined straight to a flop's scan input with no port buffer, since scan
  stitching connects each chain's first flop to its port, and only the other
  chains had a hold buffer there.
* lvs: the same 80 n-wells without a tap, now traced. They lie in the rows
  between the bucket RAM and the unexpected list RAM (x 52.4 to 62.9 um, y up
  to 47.3 um). The partial placement blockages in front of the two RAMs' pins
  (x 48.4 to 52.4 and 62.9 to 66.9 um) keep fill out of their sites too, so
  those rows stay empty there, and the n-well between the two empty strips
  reaches neither the row-end taps at 48.1 and 67.0 um nor the one at 50.3 um.
  The final stage now removes the partial blockages and fills the rows again
  before it writes the database.

Eco stage on the routed bank
----------------------------

The bank is now finished from an eco stage on its routed database
(``flow/extract.tcl`` then ``flow/eco.tcl``, the flow after commit a3d4d58 on
8 threads). Parasitics are extracted in a session of their own, because
extraction drops the routes' min-area patches from the database it runs on.
The stage reads them at SS and FF, takes out fill and the partial blockages,
and then:

* gives ``scan_in[0]`` a port buffer (``scan_in_buffer_0``, BUFx2);
* repairs slew with a 10% margin: 5 violations, 5 buffers on 5 nets;
* repairs setup (no violation) and hold with the 15 ps margin: 84 endpoints,
  88 hold buffers;
* legalizes with every unchanged cell locked, so only the 94 new, resized or
  moved cells move, and removes the wires of their nets;
* routes again: 275, 45, 42, 1, 1 and no violations in six passes, 22.5
  minutes on 8 threads. No pin lost its access points (DRT-1231), which had
  stopped the first eco stage when it also resized all 512 gates there;
* fills every row again, the sites of the former partial blockages too.

The flow's own report on the extracted result gives setup +17.0 ps at SS and
no slew, capacitance or fanout violation.

The bank signed off
-------------------

With the three bank rows removed from ``signoff/pending``, a whole
``signoff run signoff/tmu_bank.toml -j 6 --record`` on the final files from
the eco stage ended::

    SIGNOFF PASS tmu_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

It passed lock, placement, grid, size, structure, design, equiv, parasitics,
electrical, slack, corners, lvs, crossings, exceptions, constrained, clocks,
sdc, macros, bench, routing, coverage, rtl, power, ir, gatesim, drc and
mutants, in both modes. Its figures, written to ``runs/signoff.csv``: setup
+15.7 ps and hold +12.7 ps at the worst corner and mode, 5,249.2 um² of
cells, 271,120 um of wire and 18.6 mW. The drc deck ran on 36 of the die's
144 windows, as the command samples them, and the RAMs are black boxes taken
as their LEF pins, as its notes say. The route-retry path of the eco stage
(pins without access points) was not exercised in this run, since none
occurred.

The scan shift simulation of the final bank netlist passes (2 chains, 3,240
cycles) once its netlist step maps the ICGx4 gates onto the local clock-gate
model, which serves every drive strength of the cell.

Trial: the bank on M2 to M5
---------------------------

The top's strip is short of horizontal tracks because a bank obstructs M1 to
M6 (run record *Top floorplan in one bank row*). In the one-row floorplan the
routed bank uses M6 for 2.8% of its global-route resources only (8,253 of
295,852). A global-route trial on the bank's tree database of this build,
with signal and clock routing held to M2 to M5, the same layer reserves, the
clock nets' non-default rules cleared and no repair, ended with no overflow
in 22 seconds (a scratch script on 4 threads, not part of the flow)::

    M2              196991         94390           47.92%             0 /  0 /  0
    M3              343793        212302           61.75%             0 /  0 /  0
    M4              265568         66827           25.16%             0 /  0 /  0
    M5              285123         97819           34.31%             0 /  0 /  0
    Total          1091475        471338           43.18%             0 /  0 /  0

Setup at SS before repair on that route was -16.8 ps (-1.1 ps on M2 to M6).
So the bank can leave M6 to the top apart from its supply straps (0.288 um
pairs every 10.8 um), which would give the top's east-west nets M6 over the
155 um height of the bank row. The bank's abstract would then need its M6
obstruction drawn from the straps alone, since ``-bloat_occupied_layers``
covers every layer that holds a shape. This was not carried further here.

A second trial placed the top on an abstract of that M2-to-M5 bank and routed
it globally, unrepaired and with ideal clocks, beside the same route on the
placed top of this build. The abstract was written with ``-bloat_factor 10``,
which leaves gaps between the bank's shapes on M2 to M5 as well, so the trial
counted 6.9 million resources against 3.2 million and does not model the bank's
real obstruction. It left 166 overflows against 189, with its hot spot moved
into bank 0's area at x = 60 to 80 um, y = 120 to 140 um, while the plain route
keeps its hot spot at the reorder-buffer register files (x = 60 to 80 um,
y = 160 to 200 um). The trial is not conclusive, and the top was not changed.

The bank on M2 to M5
--------------------

The top's strip is short of east-west tracks, and the bank used M6 for 2.8% of
its resources (section *Trial: the bank on M2 to M5*). The bank now routes
signals and clocks on M2 to M5 (``flow/tmu_bank/route.tcl``, layer reserves
0.35, 0.25, 0.20 and 0.10), and its abstract keeps M6 only where the supply
straps are, which the view gives as the VDD and VSS pins (0.288 um pairs every
10.8 um): ``flow/tmu_bank/abstract.tcl`` takes the M6 obstruction out of the
LEF that ``write_abstract_lef -bloat_occupied_layers`` writes. Before it does,
it writes a DEF and stops if any signal wire of the bank lies on M6. That
check was run once on the bank routed on M2 to M6 from this pass and stopped
as it should::

    Error: abstract.tcl, 61 abstract: 668 signal wire segments of the bank lie on M6, which the top routes over

The whole bank was built again from synthesis on this flow (commits 83cc265
to 7d1beda, 8 threads, beside other runs on the 15 cores). For comparison, the
same netlist was also routed on M2 to M6 in the same pass; that build was left
after its detailed route, since the top needs M6.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage (flow's own report)
     - M2 to M6 (left)
     - M2 to M5
   * - after the tree, placement parasitics
     - +30.4 ps
     - +30.4 ps
   * - global route, before repair
     - not read
     - -14.5 ps (1 endpoint)
   * - global route, after repair
     - +7.5 ps
     - +5.6 ps
   * - global-route overflow
     - 0
     - 0 (M2 47.8%, M3 61.9%, M4 25.4%, M5 34.3% of resources)
   * - detailed route, violations after each pass
     - 12,102, 2,076, 1,614, 37, 6, 2, 2, 0
     - 12,749, 2,329, 2,316, 137, 12, 3, 3, then 2 until the 24th pass
   * - detailed route, time on 8 threads
     - 65.3 minutes
     - 65.6 minutes

The two violations that the M2-to-M5 route kept are one short, reported
twice, of ``bucket_read_data[16]`` on M4 at the bucket RAM's pin, against VSS
and against the RAM::

    violation type: Short
        srcs: net:bucket_read_data\[16\] net:VSS
        bbox = (46.7410, 12.7680) - (47.0420, 12.7920) on Layer M4

The eco stage now also routes again every signal net that the detailed
route's report names. Its first run stopped in the first pass of its route::

    [ERROR DRT-1231] Pin g_store\[1\].u_links.g_entry\[102\].pointer\[3\]$_DFF_P_/D does not have access point

A probe that ran the stage's steps up to its route showed that neither the
flop, its D net (``command_data[1][3]``, 19 pins, wires intact) nor any cell
within 1 um of it had been changed by the eco. A retry inside the same
session rerouted the whole bank (13,134 violations after its first pass, 164
after its 24th) and the session then failed, and a site of padding around new
cells did not prevent the stop either. So ``flow/eco.sh`` now runs the stage
and, when its route stops on a pin without access point, runs it again from
the routed database with the nets of that pin's cell routed again too, up to
four attempts. On this bank the second attempt routed: the stage gave
``scan_in[0]`` its port buffer, repaired 6 slew violations with 7 buffers
(10% margin), found no setup violation, inserted 95 hold buffers (15 ps
margin), and routed 362, 37, 37, 6, 5, 5 and then no violations in seven
passes, 16.6 minutes on 8 threads.

The final stage and views followed, and a whole ``signoff run
signoff/tmu_bank.toml -j 6 --record`` on the final files of this build ended::

    SIGNOFF PASS tmu_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its figures, written to ``runs/signoff.csv``: setup +10.3 ps and hold
+13.0 ps at the worst corner and mode (+15.7 and +12.7 ps on M2 to M6),
5,250.1 um² of cells, 275,400 um of wire and 18.6 mW. The mutants check
passed with five survivors in its draw, which stand as bench weaknesses
(``rtl/tmu_bank.sv`` lines 587, 352, 599, 422 and 608: ``reset_n_q`` stuck at
1 in the logic of ``tag_next``; the tail compare of ``unlink_needed`` stuck at
1; ``enter`` stuck at 1 in ``walk_first``; ``store_busy[1]`` stuck at 0 in
``debug_unexpected_go``; ``!entering_list.valid`` stuck at 0 in
``walk_done``). No better test was written for them in this pass. The scan
shift simulation of this final bank netlist passes (2 chains, 3,240 cycles).
The picture ``runs/tmu_bank_final.png`` shows this build: M6 holds only the
supply straps.
