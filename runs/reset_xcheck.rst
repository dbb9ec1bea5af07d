Four-state reset simulation
===========================

``make reset-xcheck`` ran ``scripts/reset_xcheck/run.sh`` on tmu_top at RTL
commit 1d201d1 with the testbench of 3b1efc1, in Icarus Verilog 13.0. Every
flop and every macro word started unknown, the four port resets were held low
for 16 apb_clk cycles and released together at 154.2 ns, and the unit idled for
400 core cycles and then carried two matching pairs through each of the three
banks. The run took 8 s and ended with
``PASS reset_xcheck: 31 signals known at every sampled edge after 8 settling
edges``. No control output was unknown after the reset, so nothing in the RTL
needs a change for this check.

Every ready and valid output was 0 at the release. The table gives the last
unknown sample of each signal, all of them with the resets held.

.. list-table::
   :header-rows: 1
   :widths: 50 15 35

   * - Signal
     - Clock
     - Last unknown sample
   * - ``hdr_ready``, ``dma_cmd_valid``, ``dma_tok_ready``
     - pkt_clk
     - edge 1 (0.37 ns)
   * - ``pt_out_data``
     - pkt_clk
     - edge 2 (1.37 ns)
   * - ``hif_post_ready``, ``hif_cnt_req_ready``
     - hif_clk
     - edge 2 (3.125 ns)
   * - ``hif_cnt_rsp_valid``
     - hif_clk
     - edge 3 (5.625 ns)
   * - ``apb_pready``, ``apb_pslverr``
     - apb_clk
     - edge 1 (3.1 ns)
   * - ``apb_prdata``, ``scan_out``
     - apb_clk, core_clk
     - never unknown when sampled
   * - internal ``core_rst_n``, ``pkt_rst_n``, ``hif_rst_n``, ``apb_rst_n``
     - own clock
     - edge 2
   * - internal ``req_ready``, ``rsp_valid``, ``bank_init_done``
     - core_clk
     - edge 4 (4.375 ns)
   * - internal ``rob_rst_n``
     - core_clk
     - edge 7 (8.125 ns)
   * - internal ``insert_valid``
     - core_clk
     - edge 8 (9.375 ns)

``insert_valid`` is the last to clear, at the eighth core edge and so at the
limit of the check. It waits for ``rob_rst_n``, which passes the core
synchronizer and two more registers and moves only on a core edge that a hif
edge shares.

No macro read returned an unknown word. Every macro was read after it was
written, from the init walk and the zeroing walk for the bucket and counter
RAMs, and from the traffic for the list RAMs and the register files. During
the first edges of the reset the read and write enables of every macro were
unknown (up to 6.875 ns for the reorder buffer, 4.375 ns for the banks). The
models ignore an unknown enable, whereas a real macro could write a word.
Every such word is rewritten or written before it is read, as the counts show.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Macro
     - Reads
     - Unknown words read
     - Writes
   * - bucket RAM, each bank
     - 4
     - 0
     - 260
   * - posted RAM, each bank
     - 1
     - 0
     - 1
   * - unexpected RAM, each bank
     - 1
     - 0
     - 1
   * - counter RAM
     - 11
     - 0
     - 260
   * - reorder buffer, header FIFO and DMA FIFO register files, each
     - 6
     - 0
     - 6

Fault run
---------

``make reset-xcheck-fault`` deleted ``response_read <= '0;`` from the reset
branch of the hif counter port in a copy of ``tmu_counters.sv`` and ran the
same testbench on it. The pointer then stays unknown after the reset, and so
do the response valid and the request ready. The check failed as required.

.. code-block:: text

   INFO <       response_read <= '0;
   FAIL unknown hif_cnt_req_ready at 165.625 ns (edge 67 of its clock, after reset)
   FAIL unknown hif_cnt_rsp_valid at 165.625 ns (edge 67 of its clock, after reset)
   FAIL unknown hif_cnt_rsp_data at 165.625 ns (edge 67 of its clock, after reset)
   FAIL traffic: counter read of 5 never answered
   FAIL reset_xcheck: 3389 failures
   PASS reset_xcheck fault: FAIL unknown hif_cnt_rsp_valid at 165.625 ns (edge 67 of its clock, after reset)

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Run
     - Result
     - Unknown samples after the resets
   * - RTL as committed
     - PASS
     - none
   * - response pointer without reset
     - FAIL
     - ``hif_cnt_req_ready``, ``hif_cnt_rsp_valid`` and ``hif_cnt_rsp_data``
       from the fifth hif edge after the release on

Not checked
-----------

* Icarus takes the else branch of an ``if`` whose condition is unknown, and a
  ``case`` with an unknown selector matches no item. An unknown control value
  can therefore be hidden in RTL simulation. A netlist simulation would show
  it and was not run.
* Icarus could not compile five constructs of the RTL, so ``tmu_bank.sv``,
  ``tmu_dispatch.sv``, ``tmu_collect.sv`` and ``tmu_clock_reset.sv`` were
  compiled from rewritten copies, and the concurrent assertions were not
  evaluated. The rewrites are listed in *Verification*, Four-state reset
  simulation.
* Only the release of all four resets together was simulated. A reset of one
  domain, staggered releases, test mode and scan shift were not.
* The traffic phase is short. It puts one entry into each list RAM and six
  words through each register file.
