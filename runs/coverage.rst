Coverage
========

Coverage is the sign-off command's coverage check, which counts the lines and
branches of the RTL reached by all bench runs together. The specification
requires 90% of each. At the top level the main bench's eleven runs and the
extra bench's runs count. The bank is measured where it stands, as
``dut.g_bank[0].u_bank`` under the main bench's eleven runs. The runs were::

  signoff run signoff/tmu_top.toml --only coverage -j 4 --out build/cov/top
  signoff run signoff/tmu_bank.toml --only coverage -j 4 --out build/cov/bank

The check reports a failure at both levels only because ``signoff/pending``
still lists coverage as open there, and a pending row under which nothing
fails must be removed. Both levels were above the bar before any new test. The new tests were written
for the two mutant survivors (run record *Mutants*) and for the branches left
in ``coverage/uncovered.txt``.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 16 14 20 20 30

   * - Level
     - Benches at
     - Lines
     - Branches
     - Main bench alone (lines, branches)
   * - tmu_top
     - e4c9af3
     - 99.1% (1,095 of 1,105)
     - 96.8% (450 of 465)
     - 98.9%, 96.6%
   * - tmu_top
     - ad0acdf
     - 99.6% (1,101 of 1,105)
     - 98.5% (458 of 465)
     - 99.1%, 97.8%
   * - tmu_bank
     - e4c9af3
     - 99.5% (362 of 364)
     - 99.3% (150 of 151)
     - same
   * - tmu_bank
     - ad0acdf
     - 100% (364 of 364)
     - 100% (151 of 151)
     - same

The bench time stays within budget. Under the mutants check at 281dbb7 the
main bench's eleven runs take 8.5 s together and the extra bench's five runs
28.4 s (24.4 s before), 36.9 s in all against the 40 s that the sign-off
command allows for all runs. The new extra run and the longer latency and
resets runs add about 18 us of simulated time.

New tests
---------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - What it reaches
   * - main ``test=basic``
     - byte-strobe writes of COUNTER_INDEX and DEBUG_SELECT with each strobe
       bit low in turn, and, after the traffic, reads of byte addresses inside
       CTRL, two statistics, COUNTER_INDEX and DEBUG_DATA1, which must read as
       unmapped (zero, no pslverr)
   * - main ``test=workload``
     - twelve debug reads of bank 0 under the workload traffic, after the
       throughput window so that the figure is unchanged, which reach the
       bank's debug wait counter at the bank level
   * - extra ``test=latency``
     - a match at entry 2, 3 and 4 (counted from 0) of an unexpected list in
       every bank, alone and with a second posting of the same bank one hif
       cycle behind it, whose write edges must agree
   * - extra ``test=resets``
     - two pkt resets 1 to 8 pkt cycles apart and two core resets 1 to 12 core
       cycles apart, so that the second lands in ``RELEASE`` or ``SETTLE`` of
       the first clear handshake at both ends of all three crossings. The pkt
       ports must open again after each pair, and traffic must flow afterwards.
   * - extra ``test=pkt_rate +pkt_ns=0.4``
     - resets with commands held in the DMA FIFO and traffic, with the pkt
       clock 2.5 times as fast as the core clock

Which check each new test was seen to fail on:

* The deeper-match timing fails on the ``entry_first`` mutant of bank 0.
* The ``pkt_rate`` run fails on the DMA FIFO clear-compare mutant.
* The back-to-back resets fail on a clear master that stays in ``RELEASE``
  when a new reset meets the falling acknowledge. That fault was planted in a
  local copy only, and the traffic after the pairs then never settles::

    BENCH FAIL requests unfinished: statistics account for 191, expected 184

* The byte-strobe writes fail on a local copy of the APB core that writes
  ``COUNTER_INDEX[9:8]`` whatever its strobe::

    BENCH FAIL APB read of 0x100 returned 0x0000035a, expected 0x0000015a (mask 0xffffffff)

* The byte-address reads fail on a local copy of the APB core whose read
  decode ignores the two low address bits::

    BENCH FAIL APB read of 0x041 returned 0x0000000e, expected 0x00000000 (mask 0xffffffff)

  The reference model read a statistic at such an address before, and now
  reads it as unmapped like the RTL.

The debug reads under traffic were not seen to fail. Their bound is the idle
read time plus three apb cycles, the same bound as in the extra bench's
``latency`` run. Bank 0 carries only a third of the workload traffic, so
in the 12 reads the worst wait was 5 apb cycles against 4 idle, and a local
copy of the bank without its hold-off passed as well.

Not covered
-----------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Point
     - Reason
   * - ``tmu_clock_reset.sv`` lines 91 to 94 and 128, the test-mode arm of
       each reset select
     - Every functional run holds ``test_mode`` low and no run toggles
       ``scan_clk``. The clock and reset unit bench in ``tests/unit/crossings``
       runs test mode.
   * - ``tmu_fifo_clear_master.sv:85``, ``default`` of the state case
     - The state register has no reset, and codes 5 to 7 occur only as a
       power-up value. The coverage runs start from zero.
   * - ``tmu_fifo_clear_slave.sv:60``, a new request seen in ``SETTLE``
     - The master raises its request again only after it has seen the
       acknowledge fall. That takes two core edges after the slave enters
       ``SETTLE``, which it leaves one pkt cycle later, so only a power-up
       state reaches this arm.

No exclusion is proposed, because both levels pass without one. No new test
found an RTL fault.
