Host-side units
===============

Four units face the host and software. ``tmu_ingest`` takes postings from the
host on hif_clk, orders them by sequence in the reorder buffer and releases
them to the dispatcher on core_clk. ``tmu_counters`` keeps the 1,024
completion counters, adds the DMA tokens to them and answers counter reads
from the host and from APB. ``tmu_apb`` is the APB4 slave on apb_clk, and
``tmu_apb_core`` holds the registers and statistics in the core domain. All
four sit in the strip above the bank row and the column east of it,
``tmu_ingest`` under the west half of the hif pins, ``tmu_counters`` beside
its macro at the top of the column, and the two APB units where the placer
puts them between the APB pins and the core.

core_clk and hif_clk are synchronous at 1:2, and every hif rising edge falls on
a core rising edge. Paths between the two domains are ordinary single-cycle
paths with no synchronizer. A core edge that falls between two hif edges is
called a mid edge below. Core state that the hif side reads changes only on
mid edges, so it is steady across every hif edge. The core finds the mid
edges by comparing a hif flop that toggles every hif cycle with its own copy
of that flop.

Reorder buffer and doorbell
---------------------------

The reorder buffer has 64 slots in two fakeregfile_64x64 macros, bits [63:0]
in one and [127:64] in the other. The write port runs on hif_clk and the read
port on core_clk. Slot ``seq[5:0]`` holds the posting with sequence ``seq``,
with ``hif_post_ring`` in bits [5:2].

Each slot has a fill toggle in the hif domain and a drain toggle in the core
domain. The slot is full when the two differ. The hif side flips the fill
toggle on the edge that writes the slot, and the core flips the drain toggle
on the edge that reads it. The core keeps the head sequence ``head``. At
every hif edge the hif side registers a view of ``head``, of the drain toggles
and of ``ingest_en``. All three change together on a mid edge, so the view is
a consistent picture of the core one hif cycle old. An old view can only make
a slot look full or a posting look early, never the reverse.

Window
~~~~~~

With ``d = (seq - head) mod 65,536`` taken against the view, a posting at the
port is handled as in the table. The sequence compare decides
``hif_post_ready`` in the cycle the posting is presented, so a posting that
must wait stays at the port and is never taken into the unit. This is a
path from ``hif_post_seq`` to ``hif_post_ready`` inside one hif cycle, which
has the 0.5 ns left between the 1.0 ns input and output delays.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Condition
     - ``hif_post_ready``
     - Outcome one hif cycle after acceptance
   * - ``ingest_en`` = 0 in the view
     - 1
     - dropped, ``stat_post_flushed``
   * - ``d`` < 64, slot empty
     - 1
     - written into slot ``seq[5:0]``, fill toggle flipped
   * - ``d`` < 64, slot full
     - 1
     - dropped, ``stat_post_dropped``, slot kept
   * - ``d`` >= 32,768
     - 1
     - dropped, ``stat_post_dropped``
   * - 64 <= ``d`` < 32,768
     - 0
     - waits at the port

An accepted posting is held in a stage register for one hif cycle and then
written, dropped or flushed, so the port takes one posting every hif cycle.
The stage checks the slot again against the current fill toggles, so a
posting that repeats the one accepted just before it is dropped as a
duplicate. The flush decision is the one made at the port.

Release
~~~~~~~

On a mid edge the core reads the slot at ``head`` when its toggles differ,
flips its drain toggle and advances ``head`` by one modulo 65,536. The macro
output, which holds its value while the read port is idle, is the read stage
and keeps the posting until the insert register is free. A posting with
flag bit 0 or bit 1 set is then dropped with a ``stat_wildcard`` pulse, and any
other posting is loaded into the insert register that drives ``insert_valid``
and ``insert_data``. Releases therefore run at one per hif cycle, the rate of
the port. Writes complete only on hif edges and reads start only on mid
edges, so the core never reads a slot on the edge that completes its write.

``stat_post_dropped`` and ``stat_post_flushed`` are hif events. The core
registers each of them on the mid edge of the hif cycle in which it is
visible, which gives one core-cycle pulse per event.

.. list-table:: ``tmu_ingest`` ports
   :header-rows: 1
   :widths: 34 10 56

   * - Port
     - Dir
     - Function
   * - ``core_clk``, ``hif_clk``
     - in
     - Clocks
   * - ``core_rst_n``
     - in
     - Core reset (core_clk), clears the read stage, the insert register and
       ``stat_wildcard``
   * - ``hif_rst_n``
     - in
     - hif reset (hif_clk)
   * - ``rob_rst_n``
     - in
     - Reorder-buffer reset (core_clk), resets the rest of the core side
       and, from the first hif edge that samples it, the hif side
   * - ``scan_en``
     - in
     - Test enable of the clock gates
   * - ``hif_post_valid``, ``hif_post_ready``, ``hif_post_data[127:0]``,
       ``hif_post_ring[3:0]``, ``hif_post_seq[15:0]``
     - in, out, in
     - Posting port (hif_clk)
   * - ``insert_valid``, ``insert_ready``, ``insert_data[127:0]``
     - out, in, out
     - Released posting, wildcards removed (core_clk, registered)
   * - ``ingest_en``
     - in
     - From ``CTRL``
   * - ``rob_head[15:0]``
     - out
     - ``head``, for ``STATUS``
   * - ``stat_post_dropped``, ``stat_post_flushed``, ``stat_wildcard``
     - out
     - One-cycle pulses (core_clk)

Counters
--------

The 1,024 counters of 32 bits are held in one fakeram_256x128, four to a row.
Counter ``i`` is in row ``i[9:2]``, lane ``i[1:0]``, with lane 0 in bits
[31:0]. The RAM is single-ported, and adding a token to a row costs a read
and a write.

Pending table
~~~~~~~~~~~~~

Tokens pass through a two-entry input buffer into a pending table of 32
entries (``PENDING``). An entry holds a row number and a 4-bit count for each
of the four lanes. The token at the head of the buffer is compared with the
row of every valid entry. A token for a row already in the table adds one to
its lane, and a token for any other row takes the lowest free entry. The head
stays in the buffer when its row is not in the table and no entry is free, or
when its lane count is at 15. The largest count seen at 0.5 random tokens per cycle is 3, so the 4-bit count costs no throughput. Each entry has its own clock gate and is
clocked only when it changes.

``token_ready`` is a register output. It is low during the zeroing walk and
while both buffer entries are full, which happens one cycle after the table
first refuses a token. The buffer keeps the compare against 32 rows off the path
into ``tmu_token`` and adds one core cycle before a token is counted.

Entries are drained in round-robin order starting after the last one chosen.
The next entry to drain is chosen one cycle ahead and registered together with
its row. The choice leaves out the entry being drained, so a row is never read
again before its write. A drain reads the row and writes it back in the next
cycle that the RAM gives it, with each lane increased by the entry's count at
the write edge. The entry is freed at that edge, except that a token for the
same row arriving on that edge stays behind as a count of 1. Only one drain is
in flight at a time.

RAM cycles
~~~~~~~~~~

Two core cycles in every 32 are reserved for counter reads. The host cycle is
the last of the 32, and the APB cycle falls halfway between two host cycles.
The RAM serves one request per cycle in this order:

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Order
     - Access
     - When
   * - 1
     - zeroing write
     - during the walk of rows 0 to 255 after the core reset
   * - 2
     - reserved read
     - in the host cycle when a read waits, host before APB, and in the APB
       cycle when an APB read waits
   * - 3
     - drain write
     - one drain read is waiting for its write
   * - 4
     - drain read
     - an entry has been chosen
   * - 5
     - idle read
     - nothing else wants the cycle, APB before host

A host keeping two reads outstanding has a read waiting in nearly every host
cycle, so the APB cycle is kept for APB reads alone. Otherwise an APB read
would get the RAM only when the pending table had emptied, which at the rated
token rate can take longer than the APB timeout.

A reserved read that falls between a drain read and its write would replace
the RAM output, so the row read by the drain is then held in a 128-bit
register and written one cycle later. In this way a reserved cycle costs
the drains one cycle and no more. An idle reserved cycle goes to the drains.

A read returns the RAM word for its row plus the pending count for its
counter, both taken on the edge that starts the read. The count is
cleared from the table on the same edge that writes it into the RAM, so the
sum counts every token taken into the table before the read edge exactly
once. Tokens taken on the read edge or still in the input buffer are not
included.

Sustained rate
~~~~~~~~~~~~~~

A drain needs two RAM cycles. With a read in both reserved cycles, 30 cycles
in 32 are left for drains, so the table drains 15/32 rows per core cycle
(0.469). With host reads alone it drains 31/64 rows per cycle (0.484), and
without reads half a row. This is the sustained rate for tokens to distinct
rows.

Tokens at 0.5 per core cycle to uniformly random counters need fewer drains
than tokens, because a token whose row is pending costs no drain. With ``n``
rows pending, the drains needed are 0.5 x (1 - n/256) per cycle. This is 0.469
at ``n`` = 16, as much as the table drains with both reserved cycles read, and
a table of 16 entries therefore runs full. At ``n`` = 32 it is 0.438, 0.031
below the lowest drain rate, so a table of 32 entries settles near 16 rows
with rows to spare even when every reserved cycle is read.

Through APB the reads cannot come that often. A ``COUNTER_DATA`` access lasts
at least six apb_clk cycles with its setup cycle, 48 core cycles at the
nominal clocks, so APB reads take at most one RAM cycle in 48, and the drains
get at least 0.474 rows per cycle. The unit bench drives the counter read
port directly, takes the APB cycle in most turns, and so comes close to the
lowest drain rate. There a token waits for ``token_ready`` in 1.7% of the
cycles at this rate, against 48.8% when the same bench is built with 16
entries. The bench fails when tokens wait in 5% of the cycles or more.
Tokens to one counter or to one row combine in one entry and are taken at one
per cycle without a stall.

Host port
~~~~~~~~~

The hif side keeps a two-entry request buffer and a response pointer.
``hif_cnt_req_ready`` is high while fewer than two requests are outstanding.
A request stops being outstanding in the cycle of its response, so
``hif_cnt_req_ready`` can be high in that cycle. The core serves the requests
in order, one at a time, and writes each result into a
two-entry response buffer. A pointer to the served requests is copied for the
hif side on mid edges. The hif side answers with a registered
``hif_cnt_rsp_valid`` and ``hif_cnt_rsp_data`` at most once per hif cycle. The
host port is reset by ``rob_rst_n``, which a core reset asserts at the same
core edge as ``core_rst_n``, so a core reset or a hif reset drops the reads in
flight on both sides together.

A request that has reached the core waits at most 32 core cycles for a
reserved cycle when it is first in line. Requests accepted during the zeroing
walk are answered after it.

APB port
~~~~~~~~

``tmu_apb_core`` reads one counter at a time through ``cnt_read_valid``,
``cnt_read_ready`` and ``cnt_read_index``. The result comes back as a
one-cycle ``cnt_read_rsp_valid`` with ``cnt_read_rsp_data``, two core edges
after the edge that starts the RAM read. A read taken at the port after the
zeroing walk starts its RAM read within 32 core cycles, in the APB cycle at
the latest.

A ``COUNTER_DATA`` access therefore has a bound. ``tmu_apb`` raises
``access_req`` on the second apb_clk edge of the access phase. From the first
core edge that sees it, the request synchronizer and the decode take two core
edges and the port handshake one more. The read then waits at most 31 cycles,
and ``access_ack`` rises three edges after its RAM read starts, so at most 38
core cycles after ``access_req``. The ``access_ack`` synchronizer and the
``apb_pready`` register take three apb_clk edges from the first apb_clk edge
after the acknowledge. The access phase lasts at most 4 apb_clk cycles plus
38 core_clk cycles rounded up to whole apb_clk cycles, which is 9 apb_clk
cycles at the nominal clocks, against the timeout of 1,024.

.. list-table:: ``tmu_counters`` ports
   :header-rows: 1
   :widths: 34 10 56

   * - Port
     - Dir
     - Function
   * - ``core_clk``, ``hif_clk``
     - in
     - Clocks
   * - ``core_rst_n``
     - in
     - Core reset, clears the table and starts the zeroing walk
   * - ``hif_rst_n``
     - in
     - hif reset
   * - ``rob_rst_n``
     - in
     - Resets the host port on both sides
   * - ``scan_en``
     - in
     - Test enable of the clock gates
   * - ``token_valid``, ``token_ready``, ``token_index[9:0]``
     - in, out, in
     - Tokens from ``tmu_token`` (core_clk)
   * - ``hif_cnt_req_valid``, ``hif_cnt_req_ready``, ``hif_cnt_req_index[9:0]``
     - in, out, in
     - Host read requests (hif_clk)
   * - ``hif_cnt_rsp_valid``, ``hif_cnt_rsp_data[31:0]``
     - out
     - Host read responses in request order (hif_clk)
   * - ``cnt_read_valid``, ``cnt_read_ready``, ``cnt_read_index[9:0]``
     - in, out, in
     - APB counter read (core_clk)
   * - ``cnt_read_rsp_valid``, ``cnt_read_rsp_data[31:0]``
     - out
     - APB counter read result (core_clk)
   * - ``counters_ready``
     - out
     - High once the zeroing walk has ended
   * - ``stat_tokens``
     - out
     - One-cycle pulse per accepted token

APB
---

``tmu_apb`` answers APB4 accesses on apb_clk and carries each of them to the
core domain through a four-phase handshake. In the first cycle of the access
phase, or as soon as the acknowledge of the previous access has fallen, it
registers the write flag, address, write data and strobes and raises
``access_req``. These fields have no reset and stay steady while
``access_req`` is high. ``tmu_apb_core`` synchronizes ``access_req`` with
``tmu_sync``, executes the access and raises ``access_ack`` with
``access_rdata`` and ``access_error`` already steady. ``tmu_apb`` sees the
synchronized ``access_ack``, ends the access with ``apb_pready`` and the
returned data and error, and drops ``access_req``. The core then drops
``access_ack``, and a new request is raised only after the dropped
acknowledge has been seen. ``apb_pprot`` is not checked.

Timeout and stale state
~~~~~~~~~~~~~~~~~~~~~~~

An access that has spent 1,024 apb_clk cycles in its access phase without an
answer ends with ``apb_pslverr`` and read data 0 in the next cycle. ``access_req`` stays high,
because the core may still answer it, and the unit is stale. While stale,
every access ends with ``apb_pslverr`` one cycle after its access phase starts
and is not carried to the core. When the late ``access_ack`` arrives it is
taken without completing any access, ``access_req`` falls, and the stale
state ends once ``access_ack`` has fallen again. A late answer can therefore
never complete a later access.

Core reset
~~~~~~~~~~

The request synchronizer in the core has no reset, so it keeps following
``access_req`` while the core is in reset. During the core reset
``tmu_apb_core`` acknowledges every request with ``access_error`` set and
read data 0, without executing it. A request being executed when the reset
starts, for example a debug read waiting for its bank, is answered the same
way. After the reset the acknowledge is held until that request falls, so no
request that was pending across the reset is executed. An answer that was
already up when the reset started is left unchanged until its request falls.

APB reset
~~~~~~~~~

An apb reset drops ``access_req`` and resets the access state. The core
register contents are not touched. A request that the core was executing when
``access_req`` fell still runs to its end, and its answer is not given. The
``access_ack`` synchronizer of ``tmu_apb`` leaves reset at 1, so the first
request after an apb reset is raised only when the core shows no acknowledge.
``apb_pready`` and ``apb_pslverr`` are low during the apb reset.

Register map
~~~~~~~~~~~~

The map is the one of *Akutan-TMU interface*, section Registers, with no
difference. Reads of unmapped addresses return 0, and writes to unmapped
addresses and to read-only registers are ignored without an error. A write
changes only the bytes whose ``apb_pstrb`` bit is set.

.. list-table::
   :header-rows: 1
   :widths: 16 22 8 54

   * - Address
     - Name
     - Access
     - Contents as implemented
   * - 0x000
     - ``ID``
     - RO
     - 0x544D_0000 plus ``NUM_BANKS``
   * - 0x004
     - ``CTRL``
     - RW
     - bit 0 ``ingest_en``, cleared by ``rob_rst_n``. Bit 1 ``stats_clear``
       clears every statistic in the write's own cycle and reads as 0.
   * - 0x008
     - ``STATUS``
     - RO
     - bit 0 set when every ``bank_init_done`` and ``counters_ready`` are set,
       bit 1 ``ingest_en``, bits [31:16] ``rob_head``
   * - 0x040 to 0x068
     - ``STAT_HEADERS`` to ``STAT_TOKENS``
     - RO
     - eleven statistics in the order of the interface
   * - 0x080 + 4 x ring
     - ``RING_CONSUMED``
     - RO
     - matches consumed per ring, 16 counts
   * - 0x100
     - ``COUNTER_INDEX``
     - RW
     - bits [9:0]
   * - 0x104
     - ``COUNTER_DATA``
     - RO
     - read of counter ``COUNTER_INDEX`` through ``cnt_read_*``
   * - 0x200
     - ``DEBUG_SELECT``
     - RW
     - bits [18:16] bank, [10:8] select, [7:0] index
   * - 0x210 to 0x21C
     - ``DEBUG_DATA0`` to ``DEBUG_DATA3``
     - RO
     - one 32-bit quarter of the word read from the selected bank

Statistics are 32-bit counts that wrap. ``STAT_HDR_QUEUED``,
``STAT_INS_QUEUED`` and ``STAT_INS_DROPPED`` add the pulses of all banks in a
cycle. Each statistic has its own clock gate and is clocked only on a count,
on ``stats_clear`` and during the core reset. When ``stats_clear`` meets a
count in one cycle the count is lost.

A ``DEBUG_DATA`` read raises ``dbg_req_valid`` of the selected bank until
``dbg_req_ready``, with ``dbg_req_address`` = ``DEBUG_SELECT[10:0]``, and
returns the quarter of ``dbg_rsp_data`` chosen by address bits [3:2] when
``dbg_rsp_valid`` arrives. A bank number of ``NUM_BANKS`` or more ends the
access with ``apb_pslverr`` and read data 0, and no bank is read. A
``COUNTER_DATA`` read is the same through the counter port.

.. list-table:: ``tmu_apb`` and ``tmu_apb_core`` ports
   :header-rows: 1
   :widths: 40 10 50

   * - Port
     - Dir
     - Function
   * - ``apb_clk``, ``apb_rst_n``, ``scan_en``
     - in
     - ``tmu_apb`` clock, apb reset, test enable of the field clock gate
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``,
       ``apb_pwdata[31:0]``, ``apb_pstrb[3:0]``, ``apb_pprot[2:0]``
     - in
     - APB4 request
   * - ``apb_pready``, ``apb_prdata[31:0]``, ``apb_pslverr``
     - out
     - APB4 response, registered
   * - ``access_req``, ``access_write``, ``access_address[11:0]``,
       ``access_wdata[31:0]``, ``access_strb[3:0]``
     - apb to core
     - Request level and fields
   * - ``access_ack``, ``access_rdata[31:0]``, ``access_error``
     - core to apb
     - Acknowledge level and answer
   * - ``core_clk``, ``core_rst_n``, ``rob_rst_n``
     - in
     - ``tmu_apb_core`` clock and resets
   * - ``ingest_en``, ``rob_head[15:0]``
     - out, in
     - Reorder buffer control and head
   * - ``bank_init_done[NUM_BANKS-1:0]``, ``counters_ready``
     - in
     - For ``STATUS``
   * - ``dbg_req_valid``, ``dbg_req_ready``, ``dbg_req_address[10:0]``,
       ``dbg_rsp_valid``, ``dbg_rsp_data[127:0]``
     - out, in, out, in, in
     - Debug port of each bank, one vector element or word per bank
   * - ``cnt_read_valid``, ``cnt_read_ready``, ``cnt_read_index[9:0]``,
       ``cnt_read_rsp_valid``, ``cnt_read_rsp_data[31:0]``
     - out, in, out, in, in
     - Counter read port
   * - ``stat_*``, ``ring_consumed_valid``, ``ring_consumed_ring[3:0]``
     - in
     - Statistic pulses, per-bank ones as vectors

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Reset
     - Outcome in these units
   * - core
     - ``rob_rst_n`` clears the reorder buffer, both toggle sets, ``head``
       and ``ingest_en`` together, and ``core_rst_n`` clears the read stage
       and the insert register at the same edge, so every queued posting is
       lost.
       The pending table is cleared and the counters are zeroed by the walk
       (256 core cycles). Host and APB counter reads in flight get no
       response. Statistics and ``CTRL``, ``COUNTER_INDEX`` and
       ``DEBUG_SELECT`` return to 0, and a pending APB access ends with
       ``apb_pslverr``.
   * - hif
     - ``rob_rst_n`` clears the reorder buffer, ``head`` and ``ingest_en``
       as for the core reset. The read stage and the insert register are
       kept and drain to the dispatcher, so every released posting that is
       not a wildcard reaches its bank. No slot is read while ``rob_rst_n``
       is low, because the fill toggles clear one core edge before the drain
       toggles. Host counter reads in flight get no response.
       The counters, the pending table, statistics and the other registers
       are kept.
   * - apb
     - The APB state and ``access_req`` are reset. An access the core was
       executing completes there without an answer. Registers are kept.

No hif port takes a transfer on a hif edge that samples ``hif_rst_n`` or
``rob_rst_n`` asserted. ``hif_post_ready`` and ``hif_cnt_req_ready`` are gated
directly by both resets and stay low until the first hif edge after the reset
has ended. The gate takes ``rob_rst_n`` from its core register, which changes only on
core edges that a hif edge shares (*Clock-domain crossings*), so the path to
the hif ports has a whole hif cycle less their 1.0 ns output delay.

After a core or hif reset ``ingest_en`` is 0, so every posting presented,
including one that was waiting at the port across the reset, is accepted,
dropped and counted in ``STAT_POST_FLUSHED`` until software sets
``ingest_en``. The host then posts from sequence 0.

Unit benches
------------

The benches in ``tests/unit/host`` run with Verilator (``make -C
tests/unit/host``). Each prints ``PASS`` or stops with an error. The
``faults`` target breaks the design on purpose and requires every such run to
fail with the error named below.

.. list-table::
   :header-rows: 1
   :widths: 16 52 32

   * - Bench
     - Cases
     - Result
   * - ``tb_ingest``
     - flush while disabled, in order, out of order, wildcards at the head,
       duplicate in the buffer, stale sequences, window edge at ``d`` = 63 and
       64, 65,530 postings with the dispatcher ready every other cycle, out of
       order across the wrap at 65,535, stale across the wrap, core reset and
       hif reset alone in mid-traffic with a posting waiting at the port and
       two released, ``rob_rst_n`` falling on a mid edge and on a hif edge
       with a posting presented every cycle, a hif reset of two hif cycles
       with a posting in the insert register and a counted wildcard behind
       it, alone and with a core reset inside it, the dispatcher freed before
       and after new postings
     - pass, one posting per hif cycle
   * - ``tb_counters``
     - zeroing walk with a read during it, random tokens at 0.5 per cycle for
       100,000 cycles, bursts at one per cycle, one counter and one row at one
       per cycle, all with host and APB polling, full read-back, core reset
       and hif reset in mid-traffic, ``rob_rst_n`` falling on a mid edge and
       on a hif edge with a read presented
     - pass, every token counted and every poll exact, see below
   * - ``tb_apb``
     - register map, strobes, statistics and ``stats_clear``, debug reads of
       every bank, bank out of range, counter read, timeout then stale
       accesses and the late answer, core reset during an access, apb reset
       during a bank read, after which the next access waits for that read
       and ends with ``apb_pslverr`` after 1,024 cycles when the read
       outlasts the timeout, first access after each reset
     - pass, timeout after 1,024 cycles

Both hif benches check on every hif edge that ready is low when either reset
is sampled asserted. The counter bench checks each poll against the count of
tokens taken into the table before the read edge, and checks at the end of
every run that each offered token was accepted and counted.

.. list-table:: ``tb_counters`` token runs, 32 entries, host and APB polling
   :header-rows: 1
   :widths: 28 14 14 16 14 14

   * - Run
     - Offered per cycle
     - Tokens
     - Cycles a token waited
     - Largest backlog
     - Host polls
   * - random, 100,000 cycles
     - 0.501
     - 50,123
     - 1,688
     - 26
     - 3,297
   * - bursts of 64 at 1.0, 20,000 cycles
     - 0.501
     - 10,016
     - 257
     - 8
     - 743
   * - one counter at 1.0, 4,000 cycles
     - 1.000
     - 4,000
     - 0
     - 1
     - 906
   * - one row at 1.0, 4,000 cycles
     - 1.000
     - 4,000
     - 0
     - 1
     - 897

.. list-table:: Fault runs
   :header-rows: 1
   :widths: 30 40 30

   * - Run
     - Break
     - Error
   * - ``tb_ingest +fault_duplicate``
     - slot-full check forced off
     - ``duplicate dropped``
   * - ``tb_counters +fault_forward``
     - read forwarding forced to 0
     - ``host read of``
   * - ``tb_apb +fault_stale``
     - stale flag forced to 0
     - ``stale access error``
   * - ``tb_ingest``, ``tb_counters`` on edited copies
     - ``rob_rst_n`` removed from the ready terms
     - ``high on a hif edge in reset``
   * - ``tb_ingest`` on an edited copy
     - read stage and insert register on ``rob_rst_n``
     - ``hif reset behind a wildcard: inserts``
   * - ``tb_counters`` with ``PENDING`` = 16
     - table of 16 entries
     - ``tokens waited``, 48.8% of cycles
