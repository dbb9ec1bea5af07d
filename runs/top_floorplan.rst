Top floorplan in one bank row
=============================

The first floorplan put the three banks in two rows with a 28.9 um band
between them. Neither level routed in it (run records *Bank clock tree and
routing* and *Top clock tree and global route*): the banks sat at 76% of their
core after the tree, and the band had too few horizontal tracks once the banks
took M1 to M6. The outline stays at 291.438 x 208.17 um, since 52% starting
utilization sets it, and its area was shared out again. The runs below use
the flow of commit 9a4b09e and later, on 8 threads for the bank and 6 for the
top, with the RTL of commit 63c7774.

Arrangement
-----------

The three banks now stand in one row against the south core edge, each
85.32 x 155.16 um and placed R0 with its ports on its north edge. The strip
above them carries every east to west net, and the counter RAM stands upright
in a column east of the row. The specification gives the sizes (Floorplan,
Bank row, strip and column).

Global-route trials of the top
------------------------------

Each trial is two passes of FastRoute that allow congestion, on the stitched
placement with the bank's early views and the layer reserves of
``flow/tmu_top/route.tcl``.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Floorplan
     - Overflow
     - Over a bank
     - In the strip
   * - two bank rows, pins in the band's span (first arrangement)
     - 40,428
     - 37,921
     -
   * - one bank row, 163.08 um banks, 41.9 um strip, reorder buffer at the
       strip's centre, rows under the counter RAM
     - 24,491
     - 9,577
     - 14,914
   * - one bank row, 155.16 um banks, 49.85 um strip, reorder buffer under
       the west half of the hif pins, no rows under the counter RAM, narrow
       pass-through arrays
     - 2,808
     - 0
     - 2,808

In the second trial the overflow over the banks came from about 1,000 cells
that the placer had put in the column below the counter RAM (counter,
APB and debug logic and their buffers). Their nets to the strip and to the
banks' ports crossed the banks on horizontal edges with no capacity::

    violation type: Horizontal congestion
        srcs: net:net6243 net:net6197
        comment: capacity:0 usage:2 overflow:2
        bbox = (258.2100, 149.9100) - (258.7800, 150.4800) on Layer -

In the strip the overflow gathered around the reorder-buffer macros at the
centre, which block M1 to M4 over 28 of the strip's 41.9 um, and at the two
pass-through arrays, which the script packed into the bottom 12 um of the
strip while their pins spread over its whole height.

The third trial removes the rows below the counter RAM but for 6 um at the
bottom for the port buffers, moves the reorder buffer west, makes each
pass-through array 8 um wide so that it spans the pins' height, and lowers the
banks by 7.9 um to widen the strip. What overflow remains lies at the
reorder buffer (1,890) and at the two arrays::

    M2              360732        117301           32.52%             7 /  0 / 812
    M4              509902        254824           49.98%             5 /  0 / 1649
    M6              454120        242384           53.37%             3 /  0 / 303
    Total          2954612        898164           30.40%            15 /  5 / 2808

Placement figures
-----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Two bank rows
     - One bank row
   * - bank cells after placement
     - 29,340, 4,540 um²
     - 29,961, 4,589.1 um²
   * - bank cells over free rows after placement
     - 61%
     - 48.8%
   * - bank core_clk WNS at SS, placement
     - +23.2 ps
     - +50.0 ps
   * - top core_clk, hif_clk, pkt_clk WNS at SS, placement
     - +113, -88.0, +22 ps
     - +188.1, -29.5, +33.7 ps

The hif_clk miss is the port-to-port window test from ``hif_post_seq`` to
``hif_post_ready``, left to the repair after the tree as before.

Scan stitching of the top then stopped on one long-wire buffer of the
scan-enable tree that the legalizer could not move off a bank within 100
rows (``DPL-0036``, ``wire9157``). The stitching stage now lets the legalizer
search 700 rows.
