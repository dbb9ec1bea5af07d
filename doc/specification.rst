Akutan-TMU specification
========================

Akutan-TMU is the tag-matching unit of one 400G port of the NIC. The host posts
receive descriptors (postings) and the packet parser delivers message headers.
Both meet in hashed match banks, where a header takes the oldest posting with
an equal key and a posting takes the oldest waiting header with an equal key.
Every match leaves the block as an 80-bit DMA command. The DMA engine returns
one completion token per command, and each token increments one of 1,024
counters that kernels poll through the host port. The 576-bit
parser-to-DMA receive bus also crosses the block through two register stages.

The block is built on ASAP7 as one top level (``tmu_top``) that contains
``NUM_BANKS`` copies of a hardened match bank (``tmu_bank``). ``NUM_BANKS`` is
set in ``tmu_pkg``. Four were planned and 3 to 5 are allowed, with throughput
in proportion (Akutan-TMU requirements, Function). The first synthesis set it
to 3 (see Size).
Everything seen at the ports and registers is specified in *Akutan-TMU
interface*, and that document is the one to verify from.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 16 12 52 20

   * - Unit
     - Domain
     - Function
     - Macros
   * - ``tmu_ingest``
     - hif to core
     - Takes postings, writes each accepted one into slot ``seq[5:0]`` of the
       64-entry reorder buffer, releases them in sequence and rejects
       wildcard postings at release.
     - 2 fakeregfile_64x64 (write on hif_clk, read on core_clk)
   * - ``tmu_hdr_fifo``
     - pkt to core
     - Header FIFO, 32 deep, with Gray pointers.
     - 2 fakeregfile_32x46
   * - ``tmu_dispatch``
     - core
     - Chooses between a header and an insert, hashes the key to a bank and a
       bucket, and keeps one request queue per bank.
     -
   * - ``tmu_bank``
     - core
     - Keeps the posted and unexpected lists of 256 buckets and matches
       requests against them.
     - 2 fakeram_256x128, 1 fakeram7_256x34
   * - ``tmu_collect``
     - core
     - Takes bank responses, writes DMA commands and counts matches and
       rejects.
     -
   * - ``tmu_dma_fifo``
     - core to pkt
     - DMA command FIFO, 32 deep, with a read-ahead register on the pkt side.
     - 2 fakeregfile_32x46
   * - ``tmu_token``
     - pkt to core
     - Flop FIFO of token indices, 8 deep.
     -
   * - ``tmu_counters``
     - core, host port on hif
     - 1,024 counters of 32 bits, a pending table that combines tokens by
       row, and reads from the host and from APB.
     - 1 fakeram_256x128
   * - ``tmu_apb``, ``tmu_apb_core``
     - apb to core
     - APB4 slave and the handshake that carries each access to the
       registers, statistics and debug reads in the core domain.
     -
   * - ``tmu_passthru``
     - pkt
     - Two 576-bit register stages with no reset and no enable.
     -
   * - ``tmu_clock_reset``
     - all
     - Test clock muxes and reset synchronizers for every domain.
     -

Every kit cell sits behind a wrapper: ``tmu_sram_256x128``,
``tmu_sram_256x34``, ``tmu_regfile_64x64`` and ``tmu_regfile_32x46`` around the
macros, ``tmu_clock_gate`` around ICGx1_ASAP7_75t_R, ``tmu_sync`` around the
two-flop synchronizer and ``tmu_clock_mux`` around the test clock mux. The
project keeps its own simulation models of the four macro types in
``rtl/macros``, because the kit's register file models have different ports.

The units are described in *Match bank*, *Dispatch and collection*,
*Host-side units* and *Clock-domain crossings*.

Data flow
---------

A header enters ``tmu_hdr_fifo`` from the west edge on pkt_clk and is read on
core_clk by ``tmu_dispatch``. A posting enters ``tmu_ingest`` from the north
edge on hif_clk. It is held in the reorder buffer until every posting with a
lower sequence has been released, and then it is offered to ``tmu_dispatch`` as
an insert. The dispatcher takes at most one request per core cycle and
alternates between headers and inserts when both are waiting. Inserts enter
at most every second core cycle, which is the host's rate of one posting per
hif cycle. It hashes the
56-bit key to a bank and a bucket and places the request in that bank's queue.
A queue is bypassed when it has no request to offer and its bank is ready.

A bank processes the requests of each bucket in dispatch order. A match produces a response
that ``tmu_collect`` writes into ``tmu_dma_fifo``, and the command leaves on the
east edge on pkt_clk. Tokens come back on the east edge, cross in ``tmu_token``
and are added to the counters in ``tmu_counters``. The host reads counters
through its own port on hif_clk, and software reads them, the statistics and
the bank contents over APB.

Because a header and an insert with the same key always hash to the same bank
and bucket, every decision about one key is taken inside one bank in dispatch
order. The matching rules and the hash are given in *Akutan-TMU interface*,
section Matching.

Pipeline and throughput
-----------------------

Every bank input except ``rsp_ready`` is registered at the bank edge, and
every bank output comes from a bank register. The bank's bucket RAM is single-ported and needs one
read and one write per request, so a bank accepts a new request every two core
cycles while the lists it walks are at most two entries deep. Every entry
walked beyond that costs one more cycle. The writeback of a request has a
fixed slot three edges after its last walk read, whatever the outcome. A new
list entry waits in a two-slot write buffer until its RAM has an idle cycle. A
request on the same bucket as one still in flight, or as an entry still in the
write buffer, does not start until that one has been written back, so no
forwarding between requests is needed. The bank pipeline is described in
*Match bank*.

With three banks taking one request every two cycles, the capacity is 1.5
times the dispatch rate of one request per core cycle. The request queues absorb the
bursts that random keys put on one bank. Their depth is ``QUEUE_DEPTH`` in
``tmu_pkg``, 4, the smallest at which the throughput model of random keys
sustains 0.995 requests per cycle at three and at four banks (run record
*Request queue depth*). Each entry holds 137 flops, so the depth is also an
area decision.

A request on the same bucket as one that its bank took in the last
``HOLD_CYCLES`` (5) cycles after the bank input emptied is held in its queue,
and the bank is offered the oldest queued request on another bucket
meanwhile. The five cycles cover the start, walk and writeback of the earlier
request and the drain of its new entry. A header close behind its posting
therefore waits in the queue rather than in the bank input, where it would
stop every later request to that bank for about five cycles.

The first-entry schedule below is the path of a header whose bank queue is
empty and whose key matches the first posted entry in its bucket. A header on
the same bucket as a request still in its bank does not meet it, because it
waits for that request's writeback.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Edge
     - Unit
     - Event
   * - 0
     - ``tmu_hdr_fifo``
     - FIFO read (read enable and address sampled by the macro)
   * - 1
     - ``tmu_dispatch``
     - header and hash registered
   * - 2
     - ``tmu_bank``
     - request registered at the bank edge
   * - 3
     - ``tmu_bank``
     - bucket RAM read
   * - 4
     - ``tmu_bank``
     - posted RAM read at the list head, addressed from the bucket RAM output
   * - 5
     - ``tmu_bank``
     - entry registered
   * - 6
     - ``tmu_bank``
     - key compare and hit select registered
   * - 7
     - ``tmu_bank``
     - response registered and ``rsp_valid`` asserted
   * - 8
     - ``tmu_collect``
     - DMA FIFO write

The bound of 8 core cycles from the header FIFO read to the DMA FIFO write
holds when all of these are true:

* no request ahead of the header waits in the dispatcher for a full queue,
* the header's bank queue offers no request, no request on its bucket was
  taken by the bank in the last ``HOLD_CYCLES`` cycles, and the bank is ready
  when the header reaches the head of the dispatcher, so the request bypasses
  the queue and carries ``req_first``,
* no request on the same bucket is in flight in the bank or its write
  buffer,
* the match is found at the first entry of the posted list,
* the DMA FIFO is not full.

The schedule has no spare cycle. ``tmu_collect`` writes a response flagged
``rsp_first`` at the next edge, ahead of every other response. Other responses
wait in a buffer per bank and are served round robin, so a held response never
blocks a flagged one. Two flagged responses cannot meet, because at most one
request with ``req_first`` starts per cycle. Merging edges 6 and 7 would give
one cycle of margin if the compare path allowed it. An assertion in the RTL
checks the bound under load.

Word formats
------------

The posting is 128 bits, and its four reserved flag bits carry the ring
number once the posting has been accepted, so a posted entry fits one 128-bit
RAM word and one pair of 64-bit reorder-buffer macros. A header is 92 bits
with a 20-bit packet slot. The DMA command keeps 80 bits by carrying only the
low 14 bits of the slot, and the parser allocates slots below 16,384 to
allow it. The exact bit positions are given in *Akutan-TMU interface*, section
Word formats.

Floorplan
---------

The floorplan is drawn from the data flow. Headers and the pass-through bus
enter on the west edge, DMA commands and tokens leave on the east edge, the
host interface is on the north edge, and APB, scan and resets are on the south
edge (Akutan-TMU requirements, Edges and I/O). The block is a 1.4:1 rectangle
with its long side east to west, sized for 52% starting utilization
(Akutan-TMU requirements, Floorplan).

Size
~~~~

The outline was derived from the planned instance area before synthesis and
is kept at RTL freeze if the first synthesis still fits it.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Item
     - Cells
     - Area (um²)
   * - bank standard cells, planned after scan and repair
     - 12,500
     - 3,250
   * - bank macros: 2 fakeram_256x128 (16.72 x 84 um), 1 fakeram7_256x34
       (8.93 x 42 um)
     -
     - 3,184
   * - top standard cells (about 5,000 flops), planned
     - 11,000
     - 2,800
   * - top macros: 1 fakeram_256x128, 2 fakeregfile_64x64 (8.36 x 28 um),
       4 fakeregfile_32x46 (6.08 x 16.8 um)
     -
     - 2,281
   * - total at four banks, planned
     - 61,000
     - 30,817

Utilization counts every standard cell at both levels and the macros over
the core area. At 52% the planned area needs 30,817 / 0.52 = 59,263 um² of
core, which at 1.4:1 is 288.0 x 205.7 um. Rounded to the placement grid
(0.054 um sites, 0.27 um rows) with a 1.08 um margin, the die is
290.304 x 207.36 um and the core 288.14 x 205.20 um. The sign-off placement
figure counts a bank by its outline, so the project's utilization script
measures the flat figure.

The first synthesis gave about 30,400 cells for a bank and about 34,000 for the
top at four banks. Four banks came to about 158,000 cells, far above the
requirement's estimate of about 50,000, so ``NUM_BANKS`` was set to 3, the
smallest count allowed. The next-pointer structure dominates the bank (see
*Match bank*, Size and timing).

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The outline is fixed at RTL freeze from the placed areas of the frozen RTL
(run records *Bank placement* and *Top placement*).

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Item
     - Area (um²)
   * - bank standard cells after placement, three copies (3 x 4,512.3)
     - 13,536.9
   * - bank macros, three copies (3 x 3,184.0)
     - 9,552.1
   * - top standard cells after placement
     - 4,619.0
   * - top macros
     - 2,281.2
   * - total
     - 29,989.2

At 52% the total needs 57,671 um² of core, which at 1.4:1 is 284.2 x 203.0 um.
The core height cannot go below the bank row and the strip above it, which
must hold the 28 um high fakeregfile_64x64 with its keep-out and leave room
beneath it for the strip's horizontal traffic. The outline is therefore kept at
a die of 291.438 x 208.17 um and a core of 289.278 x 206.01 um (1.40:1), where
the same areas give a starting utilization of 50.3%.

The first arrangement of this outline, two bank rows of 126.792 x 88.56 um
with a 28.9 um band between them, did not route at either level (run records
*Bank clock tree and routing* and *Top clock tree and global route*). The
banks sat at 76% of their core after the tree, and the band had too few
horizontal tracks once the banks took M6. The outline stays, and its area is
shared out again as below.

Bank row, strip and column
~~~~~~~~~~~~~~~~~~~~~~~~~~

The fakeram_256x128 macro is 16.72 x 84 um, with every signal pin on its west
edge in M4 and M4 supply stripes across it. It is placed upright only and
never turned by 90 degrees. The floorplan is built around its height.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Region
     - Size
     - Contents
   * - west column
     - 4.3 um wide, beside the bank row
     - Rows for the pass-through stage 1 flops, one a row, and the input
       buffers of the ``pt_in_data`` pins that stand beside the bank row.
   * - bank row
     - three banks of 85.32 x 155.16 um, 1.03 um apart
     - One row against the south core edge, every bank placed R0 with its
       ports and clock pin on its north edge. Inside a bank the posted RAM
       stands upright at the west side with its pins facing east, the
       unexpected RAM at the east side with its pins facing west, and the
       bucket RAM between them, all three against the bank's south edge, so
       the logic fills the rows between the RAMs and the full width above
       them toward the ports.
   * - strip
     - 289.3 x 49.85 um
     - Above the bank row, east to west. From west to east: pass-through
       stage 1, ``tmu_hdr_fifo`` with its two macros, ``tmu_ingest`` with
       its two reorder-buffer macros under the west half of the hif pins,
       ``tmu_dispatch`` and the request queues, ``tmu_collect``,
       ``tmu_dma_fifo`` with its two macros, ``tmu_token``, pass-through
       stage 2. The macros stand against the north edge.
   * - column
     - 24.9 um wide, east of the bank row
     - ``tmu_counters`` with its macro upright against the strip, pins
       facing the 7.2 um of rows between it and the east bank. The macro's
       lower edge lies on a row boundary (71.28 um), so no row piece without
       a tap is left beside it. Below the
       macro only the APB, scan, test and reset port buffers are placed,
       in the bottom 6 um, because nets from there could leave only over
       the banks.

The sizes follow from the macros and the cells:

* A bank holds about 4,600 um² of cells after placement and 3,634 um² of
  macros with their 1 um keep-outs. Three banks and the column fill the
  core width, which gives a bank 85.32 um (1,580 sites). Its height of
  155.16 um (574 rows) puts the cells at 49% of the free rows after
  placement, against 61% in the first arrangement, whose detailed routing did
  not converge. The width in sites is 4 modulo 8, as the first arrangement
  needed for its mirrored banks.
* The list RAMs stand at the two sides rather than side by side. Each RAM
  blocks M1 to M4 and M5 runs only north to south, so pins behind another
  macro have no way out. In a global-route trial the side-by-side
  arrangement overflowed by 9,233 and the one built by 1,682 (run record
  *Bank macro arrangement*).
* The strip is what the bank row leaves of the core height,
  206.01 - 155.16 - 1.0 = 49.85 um. A global-route trial of the top with a
  41.9 um strip and the reorder buffer at its centre still overflowed there
  (run record *Top floorplan in one bank row*).
* The column is the counter macro with its keep-outs and one gap of rows for
  the buffers in front of its pins.
* The banks route on M2 to M5 and leave M6 over the bank row to the top, so
  the west and east pins stand along the whole edge on M6. Without rows
  beside the bank row, the input buffers of the pass-through pins there
  piled up at the first bank's north-west corner, where the first full pass
  left 799 of its 1,003 routing violations. The banks therefore stand
  5.28 um further east and 1.03 um apart, which leaves the west column. A
  global-route trial without the tree then overflowed 15 times against 400
  (run record *Closure pass*).
* The two pass-through stages are placed by script in narrow arrays, stage 1
  one flop a row in the west column and stage 2 at the strip's east end,
  each as tall as the pins it serves, so the stage-to-stage path is long and
  clears hold without buffers.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 26 12 50

   * - Edge
     - Span (um)
     - Pins
     - Placement
   * - north
     - 208.2, all but 40 um at each end
     - 200
     - M5. The five clock pins stand together at the centre, 0.96 um
       apart (scan_clk, pkt_clk, core_clk, hif_clk, apb_clk from west to
       east), with the four test clock muxes fixed one a row beneath them.
   * - west
     - 1.1 to 156.2 for ``pt_in_data``, 157.2 to 205.0 for the header
       ports
     - 670
     - M6. The pass-through inputs stand beside the bank row, level with
       their stage 1 flops in the west column, and the header ports beside
       the strip, level with the header FIFO.
   * - east
     - 3.1 to 205.0, the whole edge
     - 670
     - M6
   * - south
     - 24.9, below the column
     - 114
     - M5, with the scan ports, ``test_mode`` and the resets

Layers and power grid
~~~~~~~~~~~~~~~~~~~~~

Signals route on M1 to M7, and M8 and M9 carry power. A bank routes its
signals on M2 to M5. It carries its grid on M1 and M2 rails with M5 and M6
straps, and its supply pins are its M6 straps, so over a bank the top routes
on M6 between those straps and on M7. The top grid uses M1 and M2 rails, M5
and M6 straps at 5.4 um, M7 straps at 10.8 um, an M8 mesh at 5.4 um and M9
at 21.6 um, whose straps stand for the chip grid above the block and are its
feed points. It joins each bank from its M7 straps to the bank's M6 straps.
Each register file has a grid of its own, M5 straps at 1.536 um across its
M4 stripes and M7 straps at 2.7 um, joined to M6 and to the M8 mesh, with a
0.5 um halo so that the rail below the macro keeps its via stacks. The first
full pass dropped 4.29% at the high DMA FIFO register file, whose whole
current climbed through one M5 strap, three M6 straps and one M7 strap to
M8; with these grids the sign-off drop on that top was 1.29% (run record
*Closure pass*).

Clocking
--------

.. list-table::
   :header-rows: 1
   :widths: 15 15 30 40

   * - Clock
     - Period
     - Source
     - Relation
   * - ``core_clk``
     - 1.25 ns
     - NIC PLL
     - reference for the core domain
   * - ``hif_clk``
     - 2.5 ns
     - the same PLL, divided outside the block
     - synchronous 1:2 with core_clk, rising edges coincide on every other
       core edge
   * - ``pkt_clk``
     - 1.0 ns
     - Ethernet PLL
     - asynchronous
   * - ``apb_clk``
     - 10 ns
     -
     - asynchronous
   * - ``scan_clk``
     - 10 ns
     - tester
     - shift mode only

The block has two modes, ``func`` and ``shift``. In shift mode ``test_mode``
selects scan_clk into the core, hif, pkt and apb trees through
``tmu_clock_mux``, so every flop and every macro clock runs from scan_clk.
The functional crossings then become paths on one clock, which shift mode
does not time (section *Timing of the two modes*).

Every path between core_clk and hif_clk is timed in both directions as an
ordinary synchronous path. The doorbell of the reorder buffer, the host
counter port and the reorder-buffer macros depend on it, so the two trees are
built and balanced together. Crossings to pkt_clk and apb_clk go through
Gray-pointer FIFOs or the APB handshake, and each is bounded by
``set_max_delay -ignore_clock_latency`` of 1.0 ns, the shortest period in
the block, with ``set_false_path -hold``. The block uses no clock
groups.

Clock tree targets are measured flat across both levels at every corner and
in both modes by the project's own script, at every register clock pin and
every SRAM clock pin, read and write. In shift mode scan_clk is one domain
made of all four trees. An SRAM clock pin counts in its domain's skew and is
held to the insertion limit as a register pin is, so the lead that the clock
structure gives the SRAM clocks is a skew miss wherever it takes a pin out of
its domain's 80 ps.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Target
     - Limit
   * - skew per domain
     - 80 ps
   * - insertion delay
     - 350 ps
   * - core_clk against hif_clk, mean and maximum insertion
     - within 30 ps of each other at each corner
   * - setup uncertainty
     - 3% of the period
   * - hold uncertainty
     - 10 ps

Setup is closed at SS, 0.63 V, 100 C, and hold at SS, TT and FF, in both
modes (Akutan-TMU requirements, Targets).

Clock structure
~~~~~~~~~~~~~~~

Insertion is counted flat from each clock port, through a bank where the
path enters one. Every clock port
stands at the centre of the north edge, each test clock mux is fixed beneath
its port, and every cell on a clock path is SLVT: the muxes (AO22x2), the
clock gates (ICGx4) and the tree buffers (BUFx6f, BUFx12f, BUFx16f, BUFx24),
about 860 cells a bank and about 1,000 at the top, well inside the 35% share.

The 350 ps and the 80 ps are shared out between the levels as below, at SS
on the tree stage's estimates. The margin is left for the route, the
extraction and the eco stage, which moved the trees by up to 40 ps in the
earlier builds. The last column is the clock trial of this structure (run
record *Fourth clock structure*, run ``clock_trial_2``), flat over both levels
on estimated parasitics, and shows where the plan is not yet met.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Share
     - Latest (ps)
     - Spread (ps)
     - Trial
   * - port to the bank clock pins
     - 110
     - 10 between the pins
     - 125 in the tree stage, pins within 1.3
   * - bank clock pin to the bank's registers (the bank's views)
     - 200
     - 45
     - 230.0 latest, 205.5 mean, 54 spread (global route)
   * - every register of every tree, flat
     - 310
     - 55, inside one window for all four trees
     - bank 296.9 to 362.7, top core 314.6 to 393.7
   * - SRAM clock pins
     - 20 to 70 ahead of their tree's register mean
     -
     - 22 to 52 ahead
   * - margin for route, extraction and eco
     - 40
     - 25
     -

The stages along core_clk are as follows, with their delays at SS in the tree
stage's own estimate after its repairs. Inside the bank they come from the
bank's tree trials with a strong driver at the pin (run record *Fourth clock
structure*, Bank tree trials), to which the global route adds about 20 ps.

.. list-table::
   :header-rows: 1
   :widths: 16 22 38 12 12

   * - Stage
     - Cell
     - Load and wire
     - Delay (ps)
     - Arrival (ps)
   * - port
     - the neighbour's BUFx2
     - the mux beneath the port, 1 um of M5
     - 3
     - 3
   * - test clock mux
     - AO22x2
     - the mux buffer beside it
     - 20
     - 23
   * - mux buffer
     - BUFx6f
     - the top tree's first pad stage and 50 um down to the bank trunk
     - 31
     - 54
   * - bank trunk
     - BUFx24 at the strip's lower edge, midway between the outer banks'
       clock pins
     - the outer banks' clock pins, 86 um each way on the clock layers
       (M4 to M7), and the middle bank's branch buffer
     - 56
     - 110 at the outer pins
   * - bank branch
     - the one of BUFx6f to BUFx24 that levels the middle pin with the outer
       ones (BUFx10)
     - the middle bank's clock pin, 2 um
     - 15
     - 110
   * - bank pin buffer
     - BUFx24 beside the pin, inside the bank
     - 50 um on M4 and M5 to the bank tree's two roots
     - 20
     - 130
   * - bank tree
     - BUFx24 roots and two levels of BUFx16f or BUFx24, a buffer every
       60 um at most
     - entry gates in clusters of up to 16 within 40 um, flops in clusters
       of up to 24 within 40 um
     - 105 to 130
     - 152 to 167 at the entry gates
   * - entry gate
     - ICGx4 (the wrapper's ICGx1, resized before the tree)
     - the entry's eight flops, copied beside any group of them spread over
       40 um
     - 25 to 40
     - 187 mean, 206 latest from the pin
   * - bank ungated flops
     - on the tree's register leaves, which the tree builder sets one gate's
       delay later than the gates' leaves
     - clusters of up to 24 flops within 40 um
     -
     - 179 mean from the pin
   * - top pads
     - BUFx12f, each placed a stage further from the mux toward the tree's
       root
     - the next pad or the tree's root buffer
     - 13 to 20 each
     - as many as bring the tree's mean to the bank registers' mean
   * - top tree
     - BUFx24 roots and BUFx16f or BUFx24 levels, a buffer every 40 um at
       most
     - clock gates in clusters of up to 16 within 40 um, flops in
       clusters of up to 24 within 40 um
     - 120 to 190
     -
   * - top clock gate
     - ICGx4, copied until each copy drives at most eight flops within
       40 um
     - up to eight flops
     - 25 to 35
     - the bank registers' mean, within 12
   * - SRAM clock pin
     - BUFx12f lead buffer on the tree, moved up or given delay stages
     - the macro's clock pin (about 25 fF)
     - 20 to 30
     - 20 to 70 ahead of the tree's register mean

hif_clk, pkt_clk and apb_clk have the same port, mux, mux buffer, pads,
tree and gates as core_clk's top tree, without the trunk. scan_clk enters
the four muxes straight from its port in shift mode and drives the four
trees, so the shift-mode paths are the functional ones with the port of
scan_clk in front.

The bank's tree is built on its clock pin's net only, so each entry clock
gate drives its flops directly. A tree below the gates as well had put three
buffers under each of the 512 gates (run record *Bank clock tree and
routing*). An ICGx1 gate left 160 ps of clock slew at its flops against the
60 ps limit, so the gates take ICGx4 before the tree is built. A BUFx24 then
goes in beside the pin and drives the wire to the tree's roots, because the
pin read 20.6 fF without it and the trunk could not drive three such pins
over 86 um. The bank's hold repairs keep a 15 ps margin, since flat timing
and extraction read hold a few ps worse than placement. An eco stage on the
routed bank repairs slew and hold on extracted parasitics, gives each scan
input a port buffer and copies any gate that still has a flop over 62 ps at
SS. The clock slew limit is judged at TT, and the gate nets read 10 to 12 ps
slower at SS, so 62 ps there stands for about 54 ps at TT.

The top's clock gates are copied to the leaves before its tree is built, and
the tree is built on the four mux nets only. Built on every clock net, the
tree builder had given each gated net a tree of its own and balanced the
deepest of them with five BUFx24 delay buffers ahead of the ungated
registers. The tree builder takes the gates as macro sinks and allows for a
gate's own delay, so gated and ungated registers land together. The bank
clock pins and the SRAM clock pins are taken off the mux nets before the tree
is built, so the builder never balances the trunk. The trunk, the mux
buffers, the SRAM lead buffers and the pads are added after the tree, and a
leaf buffer or gate whose registers arrive more than 15 ps after its tree's
mean is moved up to the net above its driver, or further where that helps.
hif_clk shares edges with core_clk, and in shift mode scan_clk drives all
four trees as one clock, so every top tree is padded up to the bank
registers' mean and no higher. The pads are the trees' own cells, so they
scale across corners as the trees do, where delay cells tuned at SS did not.
The eco stage pads or unpads each top tree again on the extracted parasitics
and the bank's final views, copies a gate that has a flop over 57 ps at SS,
and leaves a clock leaf split only where no gate serves. Run record *Fourth
clock structure* gives the trials and the measured figures at each corner.

Power
-----

The static IR drop limit of 3% per rail is shared between the levels because
their drops add. The top takes 2.0% and each bank 1.0%. The analysis uses the
macro powers of the requirements: 2.0 mW per fakeram_256x128, 0.8 mW per
fakeram7_256x34 and 0.6 mW per two-clock macro. A bank's macros draw 4.8 mW
and the top's 5.6 mW, 20.0 mW for 16 macros at three banks (24.8 mW for 19
at four).

Register groups that change rarely are clock-gated through
``tmu_clock_gate``, whose test enable is ``scan_en``. These are the bank
next-pointer entries, the request-queue entries, the collect buffers, the
pending-table entries of the counters and the statistics. Hold buffers may take at most 10% of the standard-cell area of
the whole block, both levels together, and the figure is also reported for
each level. The SRAM clocks are taken ahead of their registers (*Clock
structure*) to hold that share, because the SRAM inputs have over 700 ps of
setup slack at SS.

Test
----

The block is full scan. Every flop becomes a scan flop (SDFHx1) after the
floorplan placement, and the chains are stitched by location after global
placement. The top has ``SCAN_CHAINS`` = 2 x ``NUM_BANKS`` + 4 chains, 10 at
three banks. Each bank has two chains of its own, which leave through the
bank's ``scan_in[1:0]`` and ``scan_out[1:0]`` and are joined to top ports at
the top. The four top chains hold the top's flops. Each chain segment holds
the flops of one domain, and a DLLx1 lockup latch is placed wherever a chain
passes from one clock tree to another. No chain ends on the first stage of a
synchronizer. In the RTL, ``scan_out`` is tied low and ``scan_in`` is unread,
because the chains exist only after placement.

In test mode each reset synchronizer is bypassed by its raw port reset so
that the tester controls the resets. Shift mode is timed with ``test_mode``
and ``scan_en`` at 1, and functional mode with both at 0.

Timing of the two modes
~~~~~~~~~~~~~~~~~~~~~~~

A scan flop takes ``SI`` while its ``SE`` pin is 1 and ``D`` while it is 0.
Its Liberty view carries, on each of the two pins, setup and hold checks
conditioned on ``SE`` and one more pair with no condition. Case analysis on
``scan_en`` removes the conditioned checks of the pin that is not taken, but
the timer keeps the unconditioned pair, so each mode would time a pin that
captures nothing. In shift mode every functional crossing then appears as a
path on scan_clk into a ``D`` pin. These paths are false, and the constraints
remove them as follows.

.. list-table::
   :header-rows: 1
   :widths: 10 38 52

   * - Mode
     - Not timed
     - Reason
   * - shift
     - paths to the ``D`` pin of every scan flop
     - ``scan_en`` is 1 at every shift edge, which the scan shift
       simulation's check asserts
   * - shift
     - paths to the functional outputs
     - in chip-level shift the neighbours' registers shift from their own
       scan inputs, so nothing captures these outputs
   * - func
     - paths to the ``SI`` pin of every scan flop, apart from the hop out of
       the lockup latch
     - every ``SE`` pin is on the ``scan_en`` buffer tree, and the top-level
       testbench holds ``scan_en`` at 0 in every functional run
   * - func
     - paths from ``scan_in`` and to ``scan_out``
     - the chains stand still here and in the banks, so ``scan_in`` reaches
       no pin that is taken, and nothing captures ``scan_out``

Everything else stays timed. In shift mode this covers every ``SI`` pin, the
lockup latch, the clock-gate enables, the bank pins and the SRAM pins, since
the SRAMs are not scan cells and capture their pins on scan_clk in every
shift cycle. The functional inputs and the scan ports are timed at 4.5 ns
against scan_clk. The hop out of the lockup latch runs from apb_clk to
hif_clk in functional mode and keeps its ordinary timing, because a path
between two clocks needs a bound. For the same reason each scan port is
declared in functional mode against the clock of the flops it meets (pkt_clk
for chain 8, apb_clk for ``scan_in[9]``, hif_clk for ``scan_out[9]`` and
core_clk for the rest), each input at the neighbours' minimum delay of
60 ps and each output at -40 ps minimum and half the core period maximum,
since the sign-off's constraint check wants an output's maximum above zero;
the false paths above leave all of them untimed.

Hold on the scan hops is timed in shift mode only, so hold repair must also
run against the shift constraints. A tool that holds ``scan_en`` at 1 by case
analysis also holds every clock gate's test enable at 1, and OpenSTA passes no
clock edge through such a gate; the flow's shift-mode repair and the own flat
checks therefore load the shift constraints and leave ``scan_en`` free, which
keeps the registers behind the gates timed. Sign-off times through the gates
as it is.

Figures that rest on the macros' typical views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The four SRAM types have one typical timing view each, which the constraints
derate by 10% either way at every corner. Every figure that includes an SRAM
arc is therefore an estimate: setup and hold of the paths into and out of the
SRAM pins (the bank's bucket RAM and its two list RAMs; the top's counter
RAM, the two reorder-buffer register files and the four FIFO register files) at SS, TT and FF, in both
modes; the SRAM pins' share of the hold table; the clock targets' figures for
the macro clock pins; and the SRAMs' part of the power figure. Register to
register paths, insertion and skew at register clock pins, slew, capacitance
and IR drop do not rest on them.

Resets
------

Each domain has its own reset (``rst_core_n``, ``rst_hif_n``, ``rst_pkt_n``,
``rst_apb_n``). A reset is asserted low at the port, synchronized inside its
domain by two flops and applied synchronously, because the ASAP7 scan flops
have no asynchronous reset. The synchronized core reset is applied on the
next core edge that a hif edge shares and held for at least one hif cycle,
and it drives every bank's ``rst_n``. The reorder buffer has one reset of its
own, the OR of the core and hif resets formed on core_clk in the same way, so
the toggles, the head and ``ingest_en`` clear together and a core reset
reaches them at the same core edge as the rest of the core logic. Postings
already released wait for the dispatcher in the read stage and the insert
register of ``tmu_ingest``, which only the core reset clears.

No reset moves a pointer that another domain synchronizes. Each crossing FIFO
is cleared through a four-phase handshake in which the side entering reset
asks, the other side stops its port and acknowledges, both sides clear their
pointers, and both ports keep ready and valid low until the handshake is
complete. Both sides in reset together is allowed. The handshake is described
in *Clock-domain crossings*.

The outcome of each domain's reset alone is given below. What the ports show
during and after each reset is in *Akutan-TMU interface*, section Resets.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Reset
     - Cleared
     - Lost or kept
   * - core
     - Bank lists and free lists are rebuilt by the init walk, with
       ``req_ready`` low for 257 cycles after the reset. The three crossing FIFOs clear
       through their handshakes. The reorder buffer clears and ``ingest_en``
       returns to 0. The counters are zeroed by a walk over 256 rows.
       Statistics and registers return to their reset values.
     - Every queued posting and header, every header, DMA command and token in
       flight, and every counter value is lost. Host counter reads in flight
       get no response. An APB access pending in the core is acknowledged
       with an error and never executed. The host
       reposts from sequence 0 once software has set ``ingest_en``.
   * - hif
     - The reorder buffer clears and ``ingest_en`` returns to 0.
     - Postings not yet released are lost, and host counter reads in flight
       get no response. Every released posting that is not a wildcard still
       reaches its bank. Banks keep their lists and counters keep their
       values. The host reposts from sequence 0 once software has set
       ``ingest_en``.
   * - pkt
     - The header, DMA command and token FIFOs clear through their
       handshakes. The pass-through stages have no reset.
     - Headers, DMA commands and tokens in the FIFOs are lost. A match whose
       command is lost has still consumed its posting. Banks keep their
       lists.
   * - apb
     - The APB state machine resets.
     - Core registers are unchanged. An access already passed to the core can
       still execute once, and its answer is discarded.
