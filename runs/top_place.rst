Top placement
=============

``make place-top`` places tmu_top with three copies of the placed bank
abstract (NUM_BANKS = 3, constraints/tmu_top.func.sdc). The outline was
derived from the synthesis at RTL commit 5f546b1.
The bank timing view is the placed bank's at SS with an ideal clock, so every
path into or out of a bank is an estimate.

Outline
-------

The outline is sized for 52% with every standard cell at both levels and
every SRAM counted over the core.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Area (um²)
   * - three banks, cells after the scan swap and macros (3 x 7,777)
     - 23,331
   * - top cells, 4,521 from synthesis and 518 for the scan swap
     - 5,040
   * - top macros: one fakeram_256x128, two fakeregfile_64x64, four
       fakeregfile_32x46
     - 2,281
   * - total
     - 30,652

At 52% the core needs 58,950 um². A 1.4:1 die with a 1.08 um margin gives a
core of 289.278 x 206.01 um (59,594 um²) in a die of 291.438 x 208.17 um.
Two bank rows of 88.56 um leave a band of 28.89 um, and two banks of
126.792 um leave a channel of 35.6 um between the north banks. The south row
keeps one bank, and the channel widens into the place of the fourth.

The header FIFO macros stand at the west end of the band and the DMA FIFO
macros at the east end, each pair with its pin edges turned apart. The
reorder-buffer macros stand at the north end of the channel under the hif
pins, and the counter RAM stands upright in the empty south-east bank place.
The pass-through stages are placed by script at opposite ends of the band
(576 flops each in a 19 um wide array) and held during global placement. The
pins are on M5 at the north and south edges and on M6 at the west and east
edges, so that pins beside a bank reach the band over it.

Results
-------

The figures below are from ``make place`` at RTL commit 1d201d1 (the bank at
the same commit, with the floorplan of 6feb750).

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 42

   * - Clock
     - Period (ps)
     - WNS (ps)
     - TNS (ps)
     - Worst path
   * - core_clk
     - 1,250
     - +113.4
     - 0
     - inside tmu_counters
   * - hif_clk
     - 2,500
     - -26.8
     - -26.8
     - hif_post_seq[0] to hif_post_ready, port to port
   * - pkt_clk
     - 1,000
     - +22.1
     - 0
     - pass-through port paths
   * - apb_clk
     - 10,000
     - +4,862.7
     - 0
     - apb_penable to apb_prdata

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - flat utilization (cells and SRAMs of both levels over the core)
     - 50.7%
   * - ``scripts/check_floorplan.tcl`` on the placed top
     - all passed
   * - ``make place-top`` after ``make place-bank``, 8 threads
     - about 7 min

The earlier run at 19f8a9b had 30,288 top cells after placement, 6,602 scan
flops and 4,630 um² of cells, with the largest legalization move 13.9 um.

Pass-through stages
~~~~~~~~~~~~~~~~~~~

Before the pass-through arrays (RTL commit 5f546b1), global placement spread
the stage 1 flops along the band, and every failing pkt_clk endpoint was a
pt_in port path with a chain of wire buffers::

    550.00  550.00 ^ input external delay
    115.81  665.81 ^ pt_in_data[185] (in)
     75.45  741.25 ^ wire7766/Y (BUFx12f_ASAP7_75t_R)
    136.07  877.32 ^ wire7765/Y (BUFx12f_ASAP7_75t_R)
                   -111.59   slack (VIOLATED)

With each stage placed in a 19 um array at its end of the band (RTL commit
454987d, with tmu_passthru unchanged), the pin placer puts the pt_in and
pt_out pins beside their stages.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - pkt_clk
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
   * - placer alone
     - -111.6
     - -4,752
     - 133
   * - stages placed by script
     - +16.3
     - 0
     - 0

hif_clk
~~~~~~~

At 454987d hif_clk also missed by 247 ps from u_clock_reset.rob_reset_held, a
core_clk register, to hif_post_ready and hif_cnt_req_ready. A core edge falls
in the middle of each hif cycle, which left 1,250 ps less the 1,000 ps output
budget. That path is gone at 3b56564.

The remaining miss is combinational from port to port, and its fixes are
recorded in *hif port path*. It is -26.8 ps at
1d201d1, 1.1% of the hif_clk period.

Not covered
-----------

No global route was run at the top. The pins on M5 at the north and south
edges and on M6 at the west and east edges are not yet checked against the
supply straps on the same layers.
