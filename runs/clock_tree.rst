Clock trees
===========

The clock stage of both levels (``flow/tmu_bank/cts.tcl``,
``flow/tmu_top/cts.tcl``) builds the trees with LVT BUFx8 and BUFx12 at SS and
FF together, with clock wires estimated on M5, and then repairs setup and hold
with both corners loaded. The figures below are from those stages, with
placement parasitics, at RTL commit 1d201d1 and flow commit 5bf9bd4. They are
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

The top's tree reaches the bank clock pins at about 293 ps at SS. The tree
builder balances the top's registers against each bank's insertion from its
timing view (202 to 284 ps at SS), so core_clk reaches the top's registers at
a mean of 628 ps, and the flops inside the banks at about 575 ps. hif_clk came
out at a mean of 320 ps. The stage then delays the earlier of core_clk and
hif_clk at its root with a chain of HB4xp67 delay cells, sized from the delay
of the first one:

.. code-block:: text

    mean arrival at SS: core_clk 628.4 ps, hif_clk 320.3 ps
    mean arrival at SS: core_clk 628.4 ps, hif_clk 387.2 ps
    mean arrival at SS: core_clk 628.4 ps, hif_clk 570.2 ps
    mean arrival at SS: core_clk 628.4 ps, hif_clk 633.0 ps

Hold repair at the top inserted 5,841 buffers. Setup after repair, SS,
placement parasitics:

.. list-table::
   :header-rows: 1
   :widths: 40 30

   * - Clock
     - WNS (ps)
   * - core_clk
     - +22.3
   * - hif_clk
     - +9.3
   * - pkt_clk
     - +14.9
   * - apb_clk
     - +4,625.7

Open
----

The specification limits insertion to 350 ps. Flat, core_clk and hif_clk
reach about 630 ps at SS, so the limit is missed by about 280 ps. The causes
are a bank tree of about 280 ps, a top tree of about 290 ps to the bank pins
over a 291 x 208 um die from a root behind an AO22x1 clock mux, and the
balancing of every top register to the banks' insertion. A trunk of its own
to the three bank clock pins and a stronger cell at the clock mux are the
next steps. Skew and insertion are measured flat by ``scripts/clock_targets``.
