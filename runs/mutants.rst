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
   * - main and extra bench at 413de47
     - 30 of 30 (100%)
     - 20 of 20 (100%)
     - none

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
other two stood until 413de47:

* ``tmu_fifo_clear_master.sv:96``, one constant bit of ``state == CLEARED`` in
  the DMA FIFO's core-side clear handshake. The inverted compare changes when
  the core side leaves its cleared state, which no run then distinguished.
* ``tmu_ingest_below.sv:30``, one equal term of the 15-bit stale compare stuck
  at 1, caught at 9a9a316.
* ``tmu_bank.sv:639``, ``read_valid`` stuck at 0 as the condition that sets
  ``entry_first`` in bank 0. It changes only ``rsp_first``, which the ports
  show only when two requests to one bank collide, a case for which the
  specification promises no latency.

Both were answered with tests at 413de47. The DMA FIFO mutant clears the
core-side write pointer one cycle late, in the first cycle of ``RELEASE``
rather than in ``CLEARED``. At the nominal clocks the pkt side restarts only
after the cleared pointer has crossed, but with a pkt clock more than twice as
fast as the core clock the restarted read side still sees the old pointer and
reads stale words. The extra bench's ``pkt_rate`` run takes the pkt clock at
0.4 ns and repeats the resets with commands held in the FIFO. The mutant fails
at the first core reset::

  BENCH FAIL unexpected DMA command: address 60d4c91276 length 60644 slot 0 counter 362

The bank mutant keeps ``entry_first`` at its power-up value, so with all flops
starting at 1 every match of a flagged request is flagged, including one at the
third entry. Such a response lands in the first-entry slot of the next flagged
request to the same bank and is written one cycle early, ahead of the collect
buffer. The extra bench's ``latency`` run now posts a match at entry 2, 3 and 4
(counted from 0) of an unexpected list in every bank, once alone and once with a second posting
of the same bank one hif cycle behind it, and requires the same write edge in
both::

  BENCH FAIL bank 0 match at entry 2 written after 15 cycles with a posting behind it, 16 alone

Run: ``signoff run signoff/tmu_top.toml --only lock,design,bench,mutants -j 4``
at 413de47, which passes with 30 of 30 and 20 of 20 caught and one control
mutant proved equivalent. The main bench alone catches 90% of each draw. The
same run at 281dbb7, with debug reads added to the main bench's workload run,
gives the same result.
