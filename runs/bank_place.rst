Bank placement
==============

``make place-bank`` takes tmu_bank from RTL through timing-driven global
placement, design repair and legalization. The run below is at RTL commit
8b6ed38, with constraints/tmu_bank.func.sdc.

Outline
-------

The bank is 126.792 x 88.56 um. The height is the 84 um list RAM plus the
rows above and below it. The width follows from the cells. Synthesis gives
4,158 um² of cells, and the scan swap adds 0.073 um² to each of the 5,967
flops, so about 4,590 um² must fit. At 60% that needs 7,650 um² of free rows.
The three macros with their 1 um keep-outs take 3,480 um², so the core is
11,130 um², which is 126.5 um at a core height of 88.02 um. The die width is
rounded to 2,348 sites. A site count of 4 modulo 8 keeps the bank's M5 pins on
the top's tracks in both the R0 and the MY placement.

The posted list RAM stands at the west end and the unexpected list RAM at the
east end, each with its pin edge toward the logic, and the bucket RAM stands
in the middle against the north edge. A strip 4 um wide in front of each pin
edge is held to 50% density to leave room for hold buffers. Every port is on
the south edge, with core_clk at its centre.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - cells after placement (taps excluded)
     - 28,993
   * - scan flops
     - 5,967
   * - cell area
     - 4,513 um²
   * - utilization, cells and macros over the core
     - 69.4%
   * - cell density in the free rows
     - 63.3%
   * - core_clk WNS at SS, ideal clock
     - +51.3 ps
   * - core_clk TNS
     - 0
   * - largest legalization move
     - 8.5 um
   * - ``make place-bank`` from a clean checkout, 8 threads
     - 6 min 55 s

The worst paths start at the rsp_ready port and end in the response queue::

    51.31 rsp_ready -> queue[0][118]$_DFFE_PP_
    51.39 rsp_ready -> queue[0][114]$_DFFE_PP_

Slack counts scan flops, the per-entry clock gates, 5% derates, 10% on the
macros and the setup uncertainty of 37.5 ps. The clock is ideal, so nothing
here includes insertion delay or skew.

Row-end caps
------------

At 8b6ed38 check_placement failed every stage of the bank with 786 endcaps
(DPL-0004, placed in rows). Each cap sat inside one of the 50% density strips in
front of a RAM's pins, which start at the keep-out's edge, and a blockage takes
its rows from the check. The strips now start 0.3 um past the caps (6feb750).
At 1d201d1 check_placement is clean and core_clk WNS is +34.1 ps after
placement.

Not covered
-----------

scan_en is left unbuffered (dont_touch) until the scan stage builds its tree.
Global routing, the clock tree and hold are later stages.
