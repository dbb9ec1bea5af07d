Design review
=============

The plan of Akutan-TMU was checked before design work by working concrete
cases through it: throughput, the bank pipeline, the reorder buffer, resets of
one domain, field widths, floorplan and pin counts, clock insertion and the
hold budget. Findings R1 to R14 come from that check, S1 to S5 from a
second reading of the fixed plan, V1 to V5 from a reading of the plan's
revision after the first full pass, which moved the clock structure and the
shift-mode timing, and W1 to W6 from a reading of the fourth clock structure,
given the requirements and the specification only. X1 to X4 come from a
reading of three later changes: the core reset held to hif-shared core edges,
the dispatcher's hold on recently taken buckets, and the counters' second
reserved RAM cycle for APB reads. Every fix below is part of the
specification. Severity H means lost or wrong data, a deadlock or a missed
target, M means a degraded figure or a case that needs an unusual
sequence, and L means a document or record that disagrees with the RTL or a
stated bound that no run checks.

The covering run is a testbench run (``test=NAME``) or a flow run. A status of
planned means that the run has not yet been made. A testbench run that passes
does so in ``signoff run signoff/tmu_top.toml --only lock,design,bench``, which
CI runs at every landing.

.. list-table::
   :header-rows: 1
   :widths: 5 5 30 30 20 10

   * - ID
     - Sev
     - Failing case
     - Fix or reason
     - Covered by
     - Status
   * - R1
     - H
     - Dispatch is in order into banks that take one request every four
       cycles and have no queue. Random keys then give 0.48 to 0.72 requests
       per cycle at four banks against the required one.
     - A request queue per bank, 4 deep and bypassed when empty. A bank
       accepts a request every two cycles for lists up to two deep.
     - Throughput model of random keys (run record *Request queue depth*),
       ``test=workload`` (``ops_per_kcycle``, goal ``throughput_ratio``)
     - model run, depth 4 gives 0.9966 at three banks and 0.9998 at four,
       testbench run passes
   * - R2
     - H
     - The bucket RAM is single-ported. A's bucket write meets B's bucket
       read on one edge, and A's list write meets B's list reads. Moving the
       write later makes B compare against an entry not yet written, so a
       header and its posting both wait for good.
     - The writeback has a fixed slot after the walk whatever the outcome.
       New entries wait in a two-slot write buffer that drains into idle RAM
       cycles, and the walker yields when both slots are full. A request on
       the same bucket as one in flight or in the buffer does not start until
       that one is written back. This replaces the planned bypass and
       forwarding.
     - Murphi model of the bank pipeline (*Models*, *Match bank*), bank unit
       testbench, ``test=collide``
     - model run at two sizes with no error, bank unit testbench run,
       ``test=collide`` passes
   * - R3
     - H
     - A wildcard posting rejected before its slot is written leaves the
       head stuck. The posting at head + 64 then waits with
       ``hif_post_ready`` low for good. An unsigned compare at the 16-bit
       wrap drops a valid posting the same way.
     - Every accepted posting is written into its slot, and wildcards are
       rejected at release. Window arithmetic is modulo 65,536. The host
       window rule is part of the interface.
     - Message model (*Models*), ``test=rob`` (wildcard at the head, wrap
       at 65,535, out of order within the window, duplicate, stale)
     - model run, no error, and the changed copy that drops a wildcard at
       the port fails, testbench run passes
   * - R4
     - H
     - A hif reset alone clears the fill toggles while the drain toggles
       stay set, so stale slots look full and old postings are released again
       against buffers the host has reclaimed. A core reset alone leaves the
       host ahead of the head with ``hif_post_ready`` low for good.
     - One reorder-buffer reset, the OR of the core and hif resets formed on
       core_clk and held for a hif cycle, with ``hif_post_ready`` low
       during it. The host restarts at sequence 0.
     - ``test=reset_hif``, ``test=reset_core``, each with a posting in the
       first cycle after the reset
     - testbench runs pass
   * - R5
     - H
     - A core reset alone moves a Gray write pointer from 001011 to 000000
       in one cycle. The pkt synchronizer can capture 001000 and replay two
       stale commands, or 000011 and see 56 entries in a 32-entry FIFO. The
       header and token FIFOs fail the same way.
     - No reset moves a synchronized pointer. Each crossing FIFO clears
       through a request and acknowledge handshake with both ports held
       not ready until it completes.
     - ``test=reset_pkt``, ``test=reset_core``, with headers, commands and
       tokens in flight and an access in the first cycle after the reset
     - testbench runs pass
   * - R6
     - H
     - Matches run at 0.5 per cycle, so tokens at 0.5 per cycle fill the
       single-port counter RAM with reads and writes. Host and APB reads
       starve, or ``dma_tok_ready`` stays low.
     - Tokens combine by row in flops, reads forward the pending
       increments, and RAM cycles are reserved for reads. S2 sets the
       figures.
     - ``test=counters``, ``test=workload`` (polling while matching)
     - testbench runs pass
   * - R7
     - M
     - With ``dma_cmd_ready`` low the DMA FIFO fills, the banks hold their
       responses and stop taking requests, and a debug read queued behind
       them never returns.
     - A separate bank debug port that takes idle RAM cycles, and an APB
       timeout of 1,024 apb_clk cycles that ends with ``apb_pslverr``.
     - ``test=stall`` (debug reads of every bank and a counter read with
       ``dma_cmd_ready`` low)
     - testbench runs pass
   * - R8
     - M
     - A second-entry response and a first-entry response reach
       ``tmu_collect`` on one edge, and the first-entry one loses the round
       robin and is written at edge 9.
     - First-entry responses are served first. The 8-cycle bound applies to
       a header whose bank queue is empty.
     - ``test=basic`` (``hit_latency_cycles`` on an idle unit),
       ``test=workload`` (RTL assertion under load)
     - testbench runs pass
   * - R9
     - M
     - Address, counter index, ring, length and a 20-bit slot make 90 bits
       against the 80-bit command, and ring plus posting make 132 bits against
       the two 64-bit reorder-buffer macros.
     - The ring goes into the posting's four reserved flag bits. The command
       carries slot[13:0], and slots below 16,384 are an interface rule.
     - Every testbench run checks each DMA command field against the
       reference model
     - testbench runs pass
   * - R10
     - H
     - The 256x128 macro is 16.72 x 84 um with pins on one edge in M4 and
       cannot be turned. A north strip, a bank row, the band and a bank row
       need at least 212.8 um in a 204 um core, and 268.8 um with the
       counter macro.
     - Two bank rows against the north and south edges, 106 x 88 um each
       with upright macros at the outer ends, a 28 um band and a 50 to 73 um
       channel. Macros are placed upright only.
     - Trial placement at both levels with its picture in ``runs/``,
       floorplan check in CI
     - both levels placed, pictures in ``runs/``, floorplan check passes;
       the two rows did not route at either level, so the three banks now
       stand in one 155.16 um row with the macros upright at its south
       edge, a 49.85 um strip above and the counter macro in a column east
       of the row (run record *Top floorplan in one bank row*)
   * - R11
     - M
     - An RVT clock tree is estimated at 365 to 386 ps at SS before a 45 to
       53 ps per-entry clock gate, over the 350 ps limit. SLVT first puts
       the flops, about 45% of cells, over the 35% SLVT limit.
     - Flops and clock buffers start in LVT, clock wires are estimated on
       M5, and clock gates count in the insertion budget.
     - Flat skew and insertion script at every corner after the first tree
     - miss listed: on release 1.0's final files core_clk reaches
       430.8 ps at SS (``scripts/clock_targets``, run
       ``release_1_0_build``); the fourth structure reaches 393.7 ps on the
       trial's estimates (run ``clock_trial_2``)
   * - R12
     - M
     - The next-pointer structure alone is about 9,200 cells, so a bank is
       12,000 to 12,800 cells and the block about 61,000 at four banks,
       against about 50,000.
     - Estimate corrected. The first synthesis sets ``NUM_BANKS`` nearest
       to 50,000 cells.
     - First synthesis, cell counts per level and the ``NUM_BANKS``
       decision recorded in ``runs/``
     - synthesis run, 31,343 cells per bank, ``NUM_BANKS`` set to 3 (run
       record *First synthesis and the bank count*)
   * - R13
     - M
     - 526 flop-driven SRAM inputs against 50 ps macro hold, the
       ``pt_out_data`` bits and shift-mode hold need about 240 um² of hold
       buffers, already 10% of the top's 2,400 um² of cells.
     - The 10% limit is counted over the whole block, about 1,200 um²
       against about 700 um² needed, and reported per level. Clocking the
       top's SRAMs early is the option if the top alone grows.
     - Hold table script (corner, mode, domain pair, hold-buffer area per
       level and in total)
     - passes on release 1.0's final files: 8.63% over both levels, bank
       9.78% and top 5.44% (run ``release_1_0_build``)
   * - R14
     - M
     - One register per bank and four cycles per request give 0.613 to 0.702
       requests per cycle at four banks and 0.578 at three. A four-entry queue
       alone reaches 0.838.
     - As R1. A two-cycle bank interval with a four-entry queue gives 1.000
       at four banks and 0.999 at three in the model.
     - As R1
     - as R1
   * - S1
     - H
     - A posting waits at the port (64 <= ``d`` < 32,768) when a core or hif
       reset clears the head to 0. After the reset it either keeps waiting
       and blocks the port, or falls inside the new window and is written as
       a new posting against a buffer the host may have reclaimed.
     - ``ingest_en`` is 0 after either reset, so every posting is accepted,
       dropped and counted in ``STAT_POST_FLUSHED``. Software sets
       ``ingest_en`` once the host's old postings have drained, and the host
       restarts at sequence 0.
     - ``test=reset_core``, ``test=reset_hif``
     - testbench runs pass
   * - S2
     - H
     - Each token is a read and a write of one row of a single-port RAM, so
       0.5 tokens per core cycle take every RAM cycle. With one cycle in four
       reserved for reads the RAM takes at most 0.375 tokens per cycle and
       ``dma_tok_ready`` falls.
     - A pending table combines tokens by row, each drain is one
       read-modify-write of a row, and two RAM cycles in 32 are reserved for
       reads, one of them for APB alone. ``dma_tok_ready`` falls only when
       the table is full. The table was first sized at 16 entries, which ran
       at its limit, and has 32.
     - Throughput model (run record *Request queue depth*),
       ``test=counters`` (tokens to random counters at 0.5 per core cycle
       with polling, every poll returns, no token lost), ``test=workload``
     - Throughput model run (16 entries at their limit), counter unit bench
       run at 32 entries (*Host-side units*), ``test=counters`` passes
   * - S3
     - H
     - A header rejected because the unexpected store is full produces no
       command, so the DMA engine never frees its packet slot. Slots leak
       until the parser stalls.
     - The reject sends a no-buffer command with the reserved address
       40'hFF_FFFF_FFFF, and the DMA engine drops the message and frees the
       slot. Hosts never post that address.
     - ``test=full``
     - testbench runs pass
   * - S4
     - M
     - A first-entry hit of a queued request and the first-entry hit of a
       bypassed header reach ``tmu_collect`` on one edge. Served by
       first-entry priority alone, the bypassed header can lose and miss the
       8-cycle bound, and a held response can block the flagged one.
     - Only a request that bypasses its queue in the cycle after it is
       registered carries ``req_first``, and only its first-entry match
       returns ``rsp_first``. Flagged responses are written at the next
       edge, others wait in a buffer per bank.
     - ``test=basic``, ``test=workload`` (RTL assertion under load)
     - testbench runs pass
   * - S5
     - H
     - An access times out while its request is still raised. The late
       answer of the core then completes the next access, which returns the
       old read data or reports a write that was executed with the wrong
       address.
     - After a timeout ``tmu_apb`` is stale and ends every access at once
       with ``apb_pslverr`` until the old answer has arrived and been
       discarded. During a core reset the core acknowledges with an error
       and never executes a request held across the reset.
     - ``test=reset_core``, ``test=reset_apb``
     - testbench runs pass
   * - V1
     - H
     - The insertion budget split between the levels does not close. Hand
       estimates from the SS cells give about 145 ps from the core_clk port
       to the west bank's clock pin and about 260 ps from that pin to a flop
       at the bank's far end, near 400 ps in all against 350 ps, or about
       350 ps with SLVT clock cells. A pin where the bank's tree is shortest
       and entry gates as the last level were already in the first pass.
     - The tree is derived stage by stage at SS in the specification
       (*Clock structure*) and tried on one bank and on the top's trunk
       before the flow follows it; every clock cell is SLVT; a miss after
       the trials is listed with its best figure and cause.
     - Specification *Clock structure*; run record *Closure pass*, sections
       Bank tree trial, Top tree and Tree figures (``scripts/clock_targets``
       at SS, TT and FF on ``make clock-trial``)
     - miss listed: 430.8 ps at SS on release 1.0's final files after
       three structures (run ``release_1_0_build``); the fourth structure
       reaches 393.7 ps on the trial's estimates (run ``clock_trial_2``)
   * - V2
     - H
     - scan_clk entered on the south edge far from every test clock mux, so
       it reached the core and hif muxes at least 128 ps late, or, with each
       mux by its own port, the pkt mux at least 178 ps after the apb mux,
       against 80 ps of skew and 350 ps of insertion in shift mode.
     - All five clock ports stand together at the centre of the north edge,
       each test clock mux fixed beneath its port; the scan data and control
       ports stay on the south edge.
     - ``scripts/clock_targets`` on scan_clk in shift mode; sign-off's
       shift-mode timing of the top
     - miss listed: on release 1.0's final files scan_clk reaches its
       latest register at 505.6 ps at SS with 178.0 ps of skew
       (``scripts/clock_targets``, run ``release_1_0_build``), and 428.2 ps
       with 120.3 ps in the fourth structure's trial (run
       ``clock_trial_2``); sign-off's shift-mode timing of the release top
       passes (hold +5.0 ps at FF, run ``signoff_top_release_1_0``)
   * - V3
     - H
     - hif_clk matched to core_clk by delay cells tuned at SS does not track:
       about 65 ps of core_clk's path is wire, which does not speed up at FF,
       while cells take about 0.6 of their SS delay, so cells matched to
       6 ps at SS leave 22 ps at TT and 30 ps at FF.
     - hif_clk, pkt_clk and apb_clk are padded at their roots with the tree's
       own cell (BUFx12f) each driving about one tree stage of wire, up to the
       bank registers' mean, so each tree is built of the same cells and
       wire as core_clk.
     - ``scripts/clock_targets``, core against hif gaps at SS, TT and FF
       (``make clock-trial``)
     - miss listed on release 1.0's final files: mean -39.5 ps at SS
       (-27.6 and -21.4 ps at TT and FF pass), latest +21.3 ps (run
       ``release_1_0_build``); the fourth structure's trial passes both at
       every corner (mean -10.8, -2.7 and +1.6 ps, latest +26.9, +23.8 and
       +20.9 ps, run ``clock_trial_2``)
   * - V4
     - M
     - The SRAMs are not scan cells and capture their pins on scan_clk in
       every shift cycle, so a hif-tree flop into the counter RAM on the core
       tree is a real shift-mode path; and the scan flop's Liberty keeps a D
       check that is not conditioned on scan enable, so functional crossings
       are timed in shift mode (first pass: -545.6 ps on 1,298 endpoints).
     - Macro pins, clock-gate enables, the lockup latch and every SI pin stay
       timed in shift mode and the eco stage repairs hold against the shift
       constraints; only the D pins of scan flops are left out in shift mode,
       with the reason in the specification (*Timing of the two modes*) and
       the scan shift simulation's check that ``scan_en`` is 1 at every shift
       edge, which fails on a bad input (``make scan-sim-fault``).
     - Sign-off's shift-mode slack of the top; the scan shift simulation and
       its fault run
     - scan simulation check and fault run pass; sign-off's shift-mode
       slack of the release top passes (setup and hold in both modes,
       worst shift hold +5.0 ps at FF, run ``signoff_top_release_1_0``)
   * - V5
     - M
     - The corrected size did not add up (about 121,400 cells at three
       banks, not 124,800, which used an earlier top) and disagreed with the
       locked figure; the 50.3% starting utilization misses the 52% asked
       for, a die about 3.4% larger.
     - The size is stated once per level with its commit; each level is
       held to 30,000 logic cells at the size check; the 50.3% is recorded
       as a deviation in the specification (*Outline at RTL freeze*).
     - Sign-off's size check in every whole run; specification *Size* and
       *Outline at RTL freeze*
     - size check passes at both levels (27,624 logic cells a bank, 28,107
       at the top, run ``release_1_0_build``); deviation recorded
   * - W1
     - H
     - The skew shares do not close across the levels. The bank shares fill
       the 80 ps exactly (10 between pins, 45 inside, 25 of margin), and a
       top tree held only to a 50 ps spread and a mean within 12 ps of the
       bank registers' mean can reach below the bank's window: a core tree
       at 208 to 258 ps beside bank registers at 243 to 265 ps gives 57 ps,
       82 ps with the margin. In shift mode a pkt tree and an apb tree
       placed apart inside their own shares give 99 ps on scan_clk.
     - Every register of every tree is held to the bank registers' window:
       the top trees are padded to the bank registers' mean, their late
       leaves and gates are moved up until no group of registers lies more
       than 15 ps after its tree's mean, and the eco stage pads or unpads
       each tree again on extracted parasitics and the bank's final views.
     - ``scripts/clock_targets`` at SS, TT and FF in both modes on
       ``make clock-trial`` and on the final files
     - planned
   * - W2
     - H
     - SRAM clock pins clocked 20 to 70 ps ahead of their tree's mean would
       break the 80 ps skew if counted: a bank SRAM at 175 ps beside the
       latest bank register at 265 ps gives 90 ps.
     - None to the structure. The SRAM clock pins count in skew and
       insertion as register pins do, so a lead that takes a pin out of its
       domain's 80 ps is reported as a skew miss (specification,
       *Clocking*).
     - ``scripts/clock_targets`` at SS, TT and FF in both modes on the final
       files; sign-off's setup and hold of the SRAM pins
     - planned
   * - W3
     - H
     - Nothing bounded the core and hif maximum insertion against each
       other: a hif tree at 250 to 300 ps beside a core maximum of 265 ps
       gives 35 ps against 30.
     - As W1, with hif_clk built of the same cells as core_clk's top tree
       and its late gates moved up; the core against hif maximum is judged
       at each corner.
     - ``scripts/clock_targets``, core against hif at SS, TT and FF
     - planned
   * - W4
     - M
     - The stage table had no row for the bank's ungated registers; if the
       tree builder balanced the gates' clock pins against them, gated
       flops would land 35 to 45 ps after the ungated ones, 57 ps of spread
       in the bank.
     - The tree builder takes the entry gates as macro sinks and allows for
       the gate's own delay; in the tree trial the gated and ungated means
       came within 9 ps (165.7 and 157.2 ps behind a strong pin driver).
       The stage table now has the row.
     - Bank tree trials (run record *Fourth clock structure*), ``scripts/clock_targets``
     - trial run
   * - W5
     - H
     - The bank's eco copies a gate only for a flop over 62 ps, above the
       60 ps clock slew limit.
     - None. The limit is judged at TT, and the bank's gate nets read 10 to
       12 ps slower at SS, where the eco times them, so 62 ps at SS takes
       every gate over about 54 ps at TT (release build, g_entry[119]:
       65.7 ps at TT and 75.4 ps at SS).
     - Sign-off's clocks check of the bank
     - reason recorded
   * - W6
     - M
     - If the trunk stood on the core mux net while the top's tree is
       built, the tree builder would balance the bank pins as ordinary
       sinks and every top pad would delay the banks too (about 415 ps).
     - The bank clock pins and the SRAM clock pins are taken off the mux
       nets before the tree is built; the trunk, the mux buffers and the
       pads are added after it, and the pads drive the tree's root only.
     - Tree stage log (bank pins' drivers), ``scripts/clock_targets``
     - planned
   * - X1
     - L
     - The interface (*Akutan-TMU interface*, Matching) says that a request
       waits while its bucket was taken by its bank within the last five core
       cycles. ``tmu_request_queue`` stops the newest record's count while
       ``req_ready`` is low, and the bank drops ``req_ready`` for at least
       the cycle after every take. A queue run with bucket 0x2A taken and
       ``req_ready`` then low for four cycles still reports the bucket held
       seven cycles after the take.
     - The interface states the rule as the specification does, five
       cycles counted once the bank input no longer holds the earlier
       request.
     - ``tests/unit/core`` (``tb_dispatch``), stalled bank case
     - closed
   * - X2
     - L
     - *Clock-domain crossings*, How long the ports stay low, counts from the
       second edge after the first one that samples the reset pin high. The
       core logic now leaves reset through ``core_reset_held``, so for
       ``rst_core_n`` that edge is the third or fourth, and a check at the
       top that counts from the second finds the core ports low one or two
       core edges longer than the table allows.
     - The section names the core reset's own edge, the fourth or fifth
       after the first one that samples ``rst_core_n`` high, whichever
       falls between two hif edges.
     - ``tests/unit/crossings`` (``tb_clock_reset``), ``test=reset_short``,
       ``test=reset_core``
     - closed
   * - X3
     - L
     - The testbench document (Results) lists ``reset_short`` and
       ``workload`` as failing, and ``signoff/pending`` and the README keep
       ``core_reset_one_cycle`` with the RTL unchanged. On the present RTL
       both runs pass (``reset_short`` BENCH PASS, ``workload`` BENCH PASS
       with ``ops_per_kcycle`` 869).
     - The testbench document, the README and the pending row follow the
       next bench run of the sign-off, and ``core_reset_one_cycle`` leaves
       ``signoff/pending`` once that run passes.
     - ``signoff run signoff/tmu_top.toml --only lock,design,bench``
     - closed
   * - X4
     - L
     - The interface gives a ``COUNTER_DATA`` read bound of 9 apb_clk
       cycles and a host read bound of 19 hif cycles, but no run checks
       either. The extra bench's ``apb_counters`` fails a read only above
       ``APB_COUNTER_READ_LIMIT``, which is the 1,024-cycle APB timeout, so
       an APB slot that came every 64 core cycles, or a host read that took
       30 hif cycles, would still pass.
     - ``apb_counters`` fails an access phase over 9 apb_clk cycles and a
       host response later than 19 hif cycles after its request became
       first in line.
     - ``apb_counters`` in the extra bench, ``test=counters``; both fail
       when the host loses the reserved cycle or the slot comes every 64
       core cycles
     - closed
