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

Bank draw survivors
-------------------

``signoff run signoff/tmu_bank.toml`` draws its mutants in ``rtl/tmu_bank.sv``
and runs the main bench alone. Five of them survived the whole run before the
``reset_core`` run gained a walked-list phase. That phase builds four
eight-entry unexpected lists in one bank, matches the tail of one of them,
reads unexpected entries while postings that match nothing walk the lists, and
resets the core for four cycles in the middle of a 60-entry walk.

.. list-table::
   :header-rows: 1
   :widths: 22 30 30 18

   * - Survivor
     - Scenario
     - Failing line
     - Run
   * - 94, ``tmu_bank.sv:352``, tail term of ``unlink_needed`` stuck at 1
     - a posting matches the tail of an eight-entry unexpected list, then the
       next pointer of the new tail is read through select 3
     - ``BENCH FAIL APB read of 0x210 returned 0x0000272b, expected 0x0000272a (mask 0xffffffff)``
     - ``mutants_bank_tests``
   * - 104, ``tmu_bank.sv:422``, ``store_busy[1]`` stuck at 0 in
       ``debug_unexpected_go``
     - unexpected entries read through select 2 while the walker reads the
       unexpected RAM in nearly every cycle
     - ``BENCH FAIL APB read of 0x21c returned 0xb84d06d6, expected 0x6be901c6 (mask 0xffffffff)``
     - ``mutants_bank_tests``

Two mutants still survive:

* 7, ``tmu_bank.sv:587``, the reset of ``tag_next`` lost. The two tag values
  are interchangeable. Every register indexed by a tag (``result_hit``) is
  reset, and every other tag register is only compared with another tag, so a
  request that starts with the other value behaves the same at every port.
  The reset in mid-walk does not change this, and no test can catch it.
* 111, ``tmu_bank.sv:608``, ``!entering_list.valid`` stuck at 0 in the load
  of ``walk_done``. An empty list always has head and tail 0, because the init
  walk writes zero rows and a list that empties is written back with head and
  tail 0. The mutant compares head with tail, which are then equal, so it sets
  ``walk_done`` exactly when the correct logic does.
Mutant 103, ``tmu_bank.sv:599``, loads ``walk_first`` in every cycle. A
request that starts on schedule enters the walker before the next request can
reach the row stage, so its first-entry compare still sees its own
``req_first``. The mutant shows only for a request without ``req_first`` that
waited in the row stage behind a longer walk, while a request with
``req_first`` was registered exactly two edges before it entered the walker.
Its head match is then flagged and lands in that request's first-entry slot,
so it reaches the DMA FIFO one edge early. The ``basic`` run sends, at
every bank, a header that walks eight posted entries and on the next pkt edge
a header that matches the head of another bucket's list, which is queued
behind the first and carries no ``req_first``. Its write edge is measured
alone and with a third header sent 3 to 10 pkt cycles later, and must not
move. With the mutation applied by hand to a copy of ``tmu_bank.sv``,
``basic`` fails at bank 0 in the case whose third header is read eight cycles
after the walking one, at seeds 1 to 3::

  BENCH FAIL bank 0 head match behind a walk of 8 entries written after 16 cycles with a flagged header read 8 cycles after the walk's, 17 alone

Two more bank mutants survived a later release run of the bank draw:

* 12, ``tmu_bank.sv:406``, ``slot_draining[0]`` inverted in ``insert_slot``.
  An append made while slot 0 holds an entry whose store the walker is
  reading overwrites that entry, so its list RAM word is never written.
* 20, bit 5 of ``tail_bucket`` inverted where ``buffer_bucket`` is written.
  A request on the bucket of an entry still in the write buffer then starts
  at once and can read the entry before it is written.

Both need an entry that stays in the write buffer because the walker reads
its store in every cycle, which only a posting taken between header walks of
other buckets of one bank gives. No run sent the two streams that way. The
``collide`` run now takes eight postings on an empty bucket between header
walks of posted lists of 12 and 6 entries on three other buckets, with the
posting's header one walk behind it in four of them and two walks behind in
the other four, and compares ``STAT_MATCHES`` once every request has ended.
With each mutation applied by hand to a copy of ``tmu_bank.sv``, ``collide``
fails and the other eleven runs pass:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Mutant
     - Failing line
   * - 12
     - ``BENCH FAIL bank 2 bucket 198 header behind its posting: STAT_MATCHES reads 23, expected 24``
   * - 20
     - ``BENCH FAIL bank 2 bucket 198 header behind its posting: STAT_MATCHES reads 19, expected 20``

Mutant 20 fails at the first posting, whose header follows one walk.
Mutant 12 fails at the fifth, the first whose header follows two walks, where
the first walk's header is appended while the posting's entry still waits.

The phase resets the core for four cycles rather than one. After a
one-cycle core reset, with postings waiting in the reorder buffer, a posting
still reached its bank once the init walk had ended (the posted free count
read 255 with no request taken). A sweep of that case (180 runs over seven
seeds, resets of one to four cycles, 8 or 30 postings queued and delays of 0
to 21 core cycles) failed only with a one-cycle reset, and then exactly when
the reorder buffer's output register held a posting and the reset fell on a
core cycle with no hif edge next. With 30 postings queued all 25 such runs
failed. The reorder-buffer reset (``rob_rst_n``) moves only on
core edges that a hif edge shares, so it follows ``core_rst_n`` by one or two
cycles, and on the later phase the dispatcher, already out of reset, takes
the posting held in the reorder buffer's output register. The main bench's
``reset_short`` run now shows it, and fails, under ``make reset-short``
(seeds 1 to 3, ``BENCH FAIL STAT_INSERTS reads 1, expected 0``); a copy of the
run with a two-cycle reset passes at seeds 1 and 2. It stands in
``signoff/pending`` as ``core_reset_one_cycle``, and the RTL is not changed.

Runs: ``signoff run signoff/tmu_bank.toml --only design,bench,mutants -j 3
--out mutants_bank_tests`` gives 29 of 30 caught over all modules and 18 of 20
in control logic, the survivors being 7, 103 and 111 above. With the
``collide`` cases above, ``signoff run signoff/tmu_bank.toml --only
design,bench,mutants -j 4`` again gives 29 of 30 and 18 of 20, mutants 12 and
20 caught by ``collide`` and 7, 103 and 111 surviving, and ``signoff run
signoff/tmu_top.toml --only design,bench -j 4`` passes its twelve runs in
12.9 s. ``signoff run signoff/tmu_top.toml --only
design,bench,coverage,mutants -j 4 --out mutants_top_tests`` with the same
bench passes design, bench (18 runs), coverage and mutants, 30 of 30 caught
over all modules and 20 of 20 in control logic, 90% of each by the main bench
alone.

With the ``basic`` cases for mutant 103, ``signoff run signoff/tmu_bank.toml
--only design,bench,mutants -j 3 --out so_bank_mut`` passes design, bench
(eleven runs, ``basic`` 12 us in 0.9 s) and mutants, 29 of 30 caught over all
modules and 19 of 20 in control logic, 103 caught by ``basic``::

  PASS  mutants      2 of 2 items passed, 334 s
          note: survivor 7 (all): rtl/tmu_bank.sv:587: reset_n_q stuck at 1 in 'if (reset) begin', in the logic of tag_next
          note: survivor 111 (control): rtl/tmu_bank.sv:608: '!entering_list.valid' stuck at 0, in the logic of walk_done
