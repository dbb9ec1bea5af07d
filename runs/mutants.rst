Mutants
=======

``make test`` runs ``signoff run signoff/tmu_top.toml --only
lock,design,bench,mutants`` with the main testbench (``tb/tmu_tb.sv``) and the
extra bench (``tests/extra/tmu_extra_tb.sv``). The draw is signoff's default
seed.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Benches
     - All modules
     - Control logic
     - Survivors
   * - main bench at a5b665f
     - 24 of 30 (80%)
     - 16 of 20
     - single next-pointer entries of banks 0 and 2, the bucket RAM write
       held high, a clear-handshake compare, bank 1's req_first_taken term
   * - main and extra bench at 098d8a2
     - 28 of 30 (93%)
     - 19 of 20 (95%)
     - the three below
   * - main and extra bench at 9a9a316
     - 29 of 30 (97%)
     - 19 of 20 (95%)
     - the first and last below

The first draw missed mutants that only show when one particular next-pointer
entry is written and walked, or when a first-entry hit on bank 1 meets another
response. The main bench now fills and drains every store of every bank with
lists at least two deep and measures the idle hit latency at every bank, and
the extra bench walks full stores, probes the posting window at 25 head values
and resets the pkt and core domains with DMA commands held. The bar (85% of all
modules, 70% of control logic) is met, and 90% of each is met by the main bench
alone, which is what binds at a release.

At 098d8a2 three mutants survived. The extra bench's window run then probed the
posting window at 25 head values, which caught the stale-compare mutant. The
other two stand as known weaknesses of the benches:

* ``tmu_fifo_clear_master.sv:96``, one constant bit of ``state == CLEARED`` in
  the DMA FIFO's core-side clear handshake. The inverted compare changes when
  the core side leaves its cleared state, which no run distinguishes.
* ``tmu_ingest_below.sv:30``, one equal term of the 15-bit stale compare stuck
  at 1, caught at 9a9a316.
* ``tmu_bank.sv:639``, ``read_valid`` stuck at 0 as the condition that sets
  ``entry_first`` in bank 0. It changes only ``rsp_first``, which the ports
  show only when two requests to one bank collide, a case for which the
  specification promises no latency.

The first survivor changes when the DMA FIFO's core side leaves its cleared
state; no run found a port-level difference, including resets with commands
held in the FIFO.
