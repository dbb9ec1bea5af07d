Verification
============

The block is verified from *Akutan-TMU interface* by a self-checking
testbench at ``tmu_top``, written from that document and not from the RTL. A
reference model inside the testbench applies the matching rules, the hash,
the free-list order, the reorder-buffer window, the counters and the
statistics to every transfer that the ports accept. The scoreboard compares
each DMA command field by field, matched by packet slot, and at the end of a
run compares every statistic and a debug read of the lists. Where the
interface leaves an order free, the model accepts every allowed outcome.

The same testbench runs on the RTL and, through ``signoff``, on the
synthesized and final netlists. Each run ends with ``PASS`` or ``FAIL``, and a
run that cannot complete fails.

Testbench runs
--------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it drives and checks
   * - ``test=basic``
     - Postings and headers on an idle unit, matches in both directions,
       every command field, register reset values and ``ID``, one debug read
       of each select. Prints ``FIGURE hit_latency_cycles``.
   * - ``test=collide``
     - Back-to-back headers and postings on one key and one bucket, header
       and insert of one key in one core cycle, followers on one bucket,
       lists longer than two entries, and the three counterexample cases
       listed in *Match bank*, Pipeline model.
   * - ``test=full``
     - Filling the unexpected store (no-buffer commands with the reserved
       address, ``STAT_HDR_DROPPED``) and the posted store
       (``STAT_INS_DROPPED``), then draining both. Debug reads check the
       free-list order.
   * - ``test=rob``
     - A wildcard at the head, the wrap from 65,535 to 0, postings out of
       order within the window, a duplicate, a stale sequence, a posting that
       waits outside the window, and postings flushed with ``ingest_en`` at 0.
   * - ``test=reset_core``
     - Core reset in mid-traffic with headers, commands, tokens, counter reads
       and an APB access in flight, a posting waiting at the port, then an
       access on every port in the first cycle after the reset ends.
   * - ``test=reset_hif``
     - The same for the hif reset.
   * - ``test=reset_pkt``
     - The same for the pkt reset, with ``pt_out_data`` checked throughout.
   * - ``test=reset_apb``
     - APB reset during an access, register contents after it, and an
       access in the first cycle after the reset ends.
   * - ``test=stall``
     - ``dma_cmd_ready`` held low until the banks and queues are full, then
       debug reads of every bank and an APB counter read, then release with
       nothing lost.
   * - ``test=counters``
     - Tokens to random counters at 0.5 per core cycle with host polling.
       Every poll returns within the bounds of the interface and no token is
       lost.
   * - ``test=workload``
     - Random keys offered at one request per core cycle with polling.
       Prints ``FIGURE ops_per_kcycle`` and ``FIGURE banks``, checks the
       latency assertion under load and records the activity for the power
       analysis.

Two figures are held to goals in the sign-off configuration.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Goal
     - Formula
     - Limit
   * - ``throughput_ratio``
     - ops_per_kcycle / min(1000, 250 x banks)
     - at least 1.0
   * - ``bench_hit_latency_cycles``
     - hit_latency_cycles
     - at most 8

Each case in the design review names the run that covers it.

Models
------

Two Murphi models check the matching protocol, one of the messages and one
of the bank pipeline cycle by cycle, and a Python model sizes the request
queues and the counter RAM schedule. ``make model`` runs them outside CI.
Their sizes, checks, results and what each leaves out are given in *Models*.
Every counterexample that a model finds becomes a testbench case.

Unit benches
------------

Each unit group has its own Verilator benches under ``tests/unit``, run with
``make -C tests/unit/GROUP``, and a ``faults`` target that breaks the design
on purpose and requires every such run to fail. Their cases and results are
given with the units in *Dispatch and collection*, *Host-side units* and
*Clock-domain crossings*. The unit benches are written by the units' authors
and do not replace the top-level testbench.

Sign-off checks
---------------

``signoff`` runs the testbench on the RTL and on the netlists, and measures
coverage and mutants. Mutants are checked from the first landing whose
testbench passes: 85% of 30 mutants over all modules and 70% of 20 more in
control logic must be caught, and a mutant that survives gets a better test.
Coverage is checked from RTL freeze on: 90% of lines and branches, or 85% of
toggles of the emitted Verilog.

Own scripts
-----------

The scripts below cover what ``signoff`` does not measure. Each one must be
seen to fail on a bad input before its result is used, and a script that
cannot run fails. A figure
that misses its limit stands in ``signoff/pending`` under a key without a
colon until it is met.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Script
     - Measures
     - Limit
   * - scan shift simulation
     - Shifts a pattern through every chain of the final netlist in shift
       mode and checks the length and the contents of each chain at
       ``scan_out``.
     - every chain
   * - four-state reset simulation
     - Starts the RTL in Icarus with every flop unknown, asserts each reset
       and checks every valid, ready and APB response output after reset.
     - no unknown control output
   * - flat timing
     - Setup and hold across both levels, at every corner and mode.
     - no negative slack
   * - hold table
     - Hold slack by corner, mode and domain pair, and hold-buffer area per
       level and in total.
     - 10% of standard-cell area, whole block
   * - clock skew and insertion
     - Skew and insertion per domain, flat across both levels, at each
       corner, and core_clk against hif_clk.
     - 80 ps skew, 350 ps insertion, 30 ps between core and hif
   * - SLVT share
     - SLVT cells over all cells, both levels.
     - 35%
   * - utilization
     - Standard cells at both levels plus macros over the core area.
     - 52% at the start
   * - floorplan check (CI, ``scripts/check_floorplan.tcl``)
     - Utilization, aspect ratio, keep-outs, pin sides, macro orientation,
       scan chains and routing layers of the placed design against the flow
       settings. ``scripts/check_floorplan_fault.sh`` turns an SRAM by 90
       degrees and requires the check to fail.
     - as in the specification

Status
------

The message model and the throughput model have been run (see *Models* and
the run record *Request queue depth*). None of the testbench runs and none of
the own scripts above has been made on ``tmu_top`` yet. Results are recorded
in ``runs/`` as they are made.
