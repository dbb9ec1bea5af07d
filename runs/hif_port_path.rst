hif port path
=============

hif_post_ready must fall in the same cycle as a posting outside the reorder
window is presented, so the window test runs from hif_post_seq to
hif_post_ready. The hif input and output budgets of 1,000 ps each and 75 ps of
uncertainty leave 425 ps of the 2,500 ps cycle. Every run below is
``make place-top`` at SS with ideal clocks, on the bank placed at the same
commit.

.. list-table::
   :header-rows: 1
   :widths: 14 50 18 18

   * - RTL commit
     - Change
     - hif_clk WNS (ps)
     - Worst path
   * - 454987d
     - none (first three-bank placement)
     - -247.0
     - rob_rst_n register to hif_post_ready
   * - 3b56564
     - reorder-buffer reset moves only on hif-aligned core edges, with a
       multicycle exception and its assertion
     - -146.6
     - hif_post_seq to hif_post_ready
   * - 19f8a9b
     - window and stale tests without the 16-bit subtract
     - -86.2
     - same
   * - 3ab66d3
     - compares written as balanced trees in a function
     - -193.1
     - same
   * - 36714ca
     - compare trees in a module whose levels are kept wires
     - -32.4
     - same
   * - 1d201d1
     - the borrow selects between two finished block compares
     - -26.8
     - same

The first miss came from the reorder-buffer reset. Its core register could
change on the core edge in the middle of a hif cycle, which left 175 ps to the
hif ready ports. The register now waits for a core edge that a hif edge
shares, found from a hif-domain toggle seen in the core domain. The func
constraints give its paths into the hif domain a whole hif cycle
(``set_multicycle_path -setup 2 -start`` and ``-hold 1 -start``), and the
assertion ``rob_reset_on_hif_edges`` in tmu_clock_reset checks the rule in
every simulation. With the wait removed the assertion fired in the clock and
reset unit bench.

The window test then formed the 16-bit distance from the head, which ABC mapped
as a ripple of majority gates (14 cells). Splitting it into a 6-bit borrow, two
10-bit block compares and a 15-bit stale compare helped, but ABC still built
each compare as a carry chain. ABC maps the whole top for a 1,000 ps target and
cannot see that this path starts 1,000 ps into the cycle, so it traded depth for
area. A balanced tree written inside a function was folded back into a longer
chain (-193.1 ps). The compares are now ``tmu_ingest_below``, whose tree
levels are kept wires, so each level is mapped on its own::

    1000.00 1000.00 v input external delay
      27.35 1027.35 v hif_post_seq[0] (in)
      27.95 1444.06 ^ place4996/Y (BUFx6f_ASAP7_75t_L)
       7.75 1451.81 ^ hif_post_ready (out)
             -26.81   slack (VIOLATED)

The ingest unit bench (window edges, the wrap at 65,535, stale and duplicate
sequences, both resets) passed after every change. The remaining 26.8 ps is
left to timing repair after the clock tree, which can size the eleven cells on
the path. It is not yet known whether that closes it.
