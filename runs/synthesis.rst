First synthesis and the bank count
==================================

Both levels are synthesized by ``make synth-bank`` and ``make synth-top``
(Yosys with read_slang, SS Liberty at 0.63 V and 100 C, LVT first with RVT and
SLVT allowed, DFFHQx4 kept out because it has no scan twin, adders left to
ABC, ABC period 1,250 ps for the bank and 1,000 ps for the top). The top reads
the bank's placed timing view as a black box, so its counts leave the banks
out. Cells below are standard cells only, clock gates included and macros
excluded.

Cell counts
-----------

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Level, RTL commit
     - Cells
     - Flops
     - Clock gates
     - Cell area (um²)
     - Plan
   * - tmu_bank, e5e2767
     - 31,106
     - 5,991
     - 512
     - 4,150
     - 12,500
   * - tmu_bank, 8b6ed38
     - 30,378
     - 5,967
     - 512
     - 4,158
     - 12,500
   * - tmu_top at four banks, e5e2767
     - 37,811
     - 7,719
     - 90
     - 4,900
     - 11,000
   * - tmu_top at three banks, 5f546b1
     - 33,649
     - 7,106
     - 90
     - 4,521
     - 11,000

Totals against the requirement's estimate of about 50,000 cells:

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - NUM_BANKS
     - Cells in all
     - Source
   * - 3
     - 124,800
     - three banks at 8b6ed38 and the three-bank top at 5f546b1
   * - 4
     - 162,200
     - both levels at e5e2767
   * - 5
     - about 197,500
     - four-bank figures plus one bank and one request queue (4,160 cells)

Decision
--------

``NUM_BANKS`` is 3, the count in the allowed range of 3 to 5 nearest to
50,000 cells (``rtl/tmu_pkg.sv`` holds it). Even at three banks the block is
2.5 times the estimate, and each level is over the ceiling of 20,000 cells in
its limits file, which design review R12 set at twice the planned estimate.

Where the cells are
-------------------

In the bank, 4,096 of the flops and all 512 clock gates are the next-pointer
arrays. Each store reads its array at two addresses (the walk and the free
list head), so the bank has four 256-to-1 multiplexers of 8 bits. The library
has no multiplexer cell, so ABC builds them from NAND2, OA211
and AND2 cells, which together with the read decode account for most of the
24,000 cells that are not flops. Design review R12 estimated 16,900 cells
with a second read port. DFFHQN has only an inverted output, so 2,678
inverters sit next to the flops.

At the top the largest units in a hierarchical pass are the counters (pending
table with forwarding), the APB register block (statistics counters with
their adders), the request queues of the dispatch unit and the 1,152
pass-through flops.

Not covered
-----------

The five-bank total is extrapolated, not synthesized. Counts after placement,
with scan flops and repair buffers, are in the placement records.
