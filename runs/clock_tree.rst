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
