Clock trees
===========

The clock stage of both levels (``flow/tmu_bank/cts.tcl``,
``flow/tmu_top/cts.tcl``) builds the trees with LVT BUFx8 and BUFx12 at SS and
FF together, with clock wires estimated on M5, and then repairs setup and hold
with both corners loaded. The figures below are from those stages, with
placement parasitics, at RTL commit 63c7774 and flow commit 5449fc6. They are
estimates ahead of extraction.

RAM clock pins
--------------

The tree builder puts macro clock pins on a macro tree of their own. The
stage takes the RAM clock pins off their nets before the tree is built,
hangs each on the nearest leaf of the register tree afterwards, and adds
delay buffers at a pin that arrives more than 20 ps ahead of the flops' mean.
In the bank::

    g_store\[1\].u_list_ram.u_macro/clk arrival 245.9 ps, register mean 292.3 ps
    g_store\[1\].u_list_ram.u_macro/clk arrival 289.6 ps, register mean 292.3 ps
    u_bucket_ram.u_macro/clk arrival 225.2 ps, register mean 292.3 ps
    u_bucket_ram.u_macro/clk arrival 290.5 ps, register mean 292.3 ps

The posted list RAM stays 40 ps late at 332.8 ps, since its nearest leaf
lies behind the flops' mean and no delay can be taken out.

Bank
----

After repair the bank's 5,967 flops are clocked between 263 and 322 ps at SS
(59 ps of skew), with 5,631 of them between 280 and 310 ps. 4,096 of the flops
are clocked through the 512 per-entry clock gates.

A first hold repair with a 15 ps margin inserted 5,704 buffers. With
``scan_en`` left free in the flow every scan input is a hold endpoint: 4,530
endpoints lay under 15 ps of hold slack, 1,320 under 5 ps and 615 under 0 ps,
485 of these on scan inputs. The margin was set to 5 ps, which covers the few
ps by which extracted and flat timing read worse, and the repair then
inserted 1,939 buffers.

Swapping the 512 clock gates to LVT (ICGx1 or ICGx2) in a trial moved the
median flop arrival from 287 to 273 and 270 ps only, so the gates stay as
synthesized.

Top
---

The top's tree reaches the bank clock pins at about 300 ps at SS. The tree
builder balances the top's registers against each bank's insertion from its
timing view (about 200 to 285 ps at SS), so core_clk reaches the top's
registers at a mean of 653 ps, and the flops inside the banks at about 590 ps.
hif_clk came out about 330 ps earlier. The stage then delays the earlier of
the two at its root, first with HB4xp67 delay cells sized from the delay of
the first one, then with BUFx4, and never delays the other:

.. code-block:: text

    core_clk ahead of hif_clk by -329.5 ps at SS
    core_clk ahead of hif_clk by -262.1 ps at SS
    core_clk ahead of hif_clk by -80.2 ps at SS
    core_clk ahead of hif_clk by -16.3 ps at SS
    core_clk ahead of hif_clk by 9.4 ps at SS
    core_clk ahead of hif_clk by 9.4 ps at SS after 6 delay cells on hif_clk

A first version of the loop delayed whichever clock was earlier in each
round, overshot with a whole delay cell, and then delayed core_clk in turn
(core_clk 725.5 ps, then 785.7 ps); it was stopped and replaced.

Hold repair at the top inserted 6,272 buffers. After repair the top holds
40,112 cells with 5,635.9 um² of cell area. Setup at SS with placement
parasitics:

.. list-table::
   :header-rows: 1
   :widths: 40 30

   * - Clock
     - WNS (ps)
   * - core_clk
     - +76.0
   * - hif_clk
     - +8.3
   * - pkt_clk
     - +20.4
   * - apb_clk
     - +4,613.5

Open
----

The specification limits insertion to 350 ps. Flat, core_clk and hif_clk
reach about 650 ps at SS, so the limit is missed by about 300 ps. The causes
are a bank tree of about 280 ps, a top tree of about 300 ps to the bank pins
over a 291 x 208 um die from a root behind an AO22x1 clock mux, and the
balancing of every top register to the banks' insertion. A trunk of its own
to the three bank clock pins and a stronger cell at the clock mux are the
next steps. Skew and insertion are measured flat by ``scripts/clock_targets``.

Top tree in the one-row floorplan
---------------------------------

The top was taken through its tree again in the one-row floorplan (run record
*Top floorplan in one bank row*), with the flow of commit d4a1a26 on 6 threads,
the bank's views from its global route, clock wires estimated on M5
(``set_wire_rc -clock -layer M5``), and each clock mux as AO22x2 in LVT.

The first two attempts stopped in hold repair when the resizer reached its cap
of buffers (``RSZ-0060 Max buffer count reached`` at 7,346 and 7,348). In the
first, the tree builder had cloned the pkt_clk mux and built two trees
(``clonenet_1_pkt_clk_int`` with 606 of the 1,478 sinks). The header FIFO
macros' write clocks were then hung on a leaf of the original tree 214 to
228 um away and reached at 762 to 771 ps against a register mean of 363 ps.
The macro clocks now look for a leaf in the clone's tree as well, and reach
the header FIFO at 406 and 417 ps. A ``dont_touch`` on the muxes does not
prevent the clone: the tree builder then stops on it (``ODB-0370``). A trial
that moved late macro clocks up the tree one buffer at a time made them later
(the reorder buffer's read clocks from 657 and 691 ps to about 787 ps), since
every step up lengthened the wire, and was dropped.

The endpoints with hold misses before repair, at SS and FF with placement
parasitics and scan_en free, come mostly from macro data pins behind late
macro clocks and from scan hops:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Endpoints
     - Clock
     - Count
     - Mean slack (ps)
   * - ``u_dispatch`` scan inputs
     - core_clk
     - 803
     - -9.7
   * - ``u_ingest`` data inputs
     - hif_clk
     - 180
     - -37.6
   * - counter RAM write data
     - core_clk
     - 128
     - -110.7
   * - reorder-buffer write data
     - hif_clk
     - 128
     - -110.2
   * - header FIFO write data
     - pkt_clk
     - 92
     - -64.9
   * - DMA FIFO write data
     - core_clk
     - 80
     - -65.4
   * - all endpoints
     -
     - 1,877
     -

The macros on core_clk sit on leaves 55 to 106 ps behind the register mean of
602 ps, because no register tree reaches the edges of the strip where they
stand, and the balancing adds delay only to early macros. With the cap raised
to 30% of the cells the third attempt completed with 8,325 hold buffers and
hold met with its 5 ps margin. The top then holds 42,612 cells with
5,838.7 um² of cell area. Setup at SS with placement parasitics and scan_en
free is -57.6 ps for core_clk (12 endpoints, every one a write-data pin of the
counter RAM, whose hold buffers for its late clock took the setup margin),
+3.5 ps for hif_clk, +6.2 ps for pkt_clk and +4,618.0 ps for apb_clk. Three
paths from or to scan ports miss their 1 ns bound by up to 465 ps in the
flow, where scan_en is free; the functional mode holds them off.

The top registers on core_clk reach 602 ps at SS on average. The tree reaches
the bank clock pins at 257 to 361 ps, and the bank adds about 306 ps inside,
so the banks' flops and the top's registers meet near 600 ps. hif_clk was
delayed at its root by 350 ps to match (six delay cells). The insertion limit
of 350 ps is missed by about 250 ps; meeting it needs a bank tree of about
200 ps and a top path to the bank pins of about 150 ps.
