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
