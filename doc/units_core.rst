Dispatch and collection
=======================

``tmu_dispatch`` turns headers and released postings into bank requests, and
``tmu_collect`` turns bank responses into DMA commands. Both run on core_clk
and sit in the strip above the bank row, the dispatcher west of centre and
the collector east of it. The dispatcher keeps one ``tmu_request_queue`` per
bank. Requests on one bucket enter their bank in dispatch order, and every bank
answers its requests in the order it takes them.

Dispatch
--------

The dispatcher moves at most one request per core edge into its issue
register. The owner of each edge is chosen one cycle ahead, because a header
comes from the header FIFO macro one cycle after its read. A granted header is
read at the current edge (``header_read``) and registered with its hash at the
next one. A granted insert is taken at the next edge, with ``insert_ready``
driven straight from the grant register. When a header and an insert are both
waiting the grant alternates between them. An insert cannot be granted for two
edges in a row, since the insert on the port during its own grant cycle is the
one being taken. Inserts therefore run at up to one every two core cycles,
which is the host's own rate of one posting per hif cycle.

The key of the incoming word is hashed in the cycle before the issue register
loads. The hash is the CRC-16/CCITT of *Akutan-TMU interface*, section
Matching. Each hash bit is one XOR tree over the key bits that feed it. The
bank number is looked up in a 256-entry constant table indexed by
``h[15:8]``, so three or five banks cost no divider. At four banks the table
reduces to ``h[9:8]``.

The issue register has two entries. The head is offered to its bank, and the
second entry only fills when the head could not leave. A grant is made only
when at most one entry would remain after the coming edge, and a granted
insert counts as arriving even if ``insert_valid`` falls. The grant thus
depends on registers and on ``req_ready`` only, never on the hash of the word
in flight.

.. list-table:: ``tmu_dispatch`` ports (core_clk)
   :header-rows: 1
   :widths: 26 10 64

   * - Port
     - Dir
     - Function
   * - ``core_clk``, ``rst_n``, ``scan_en``
     - in
     - Clock, synchronous reset (``core_rst_n``), test enable of the clock
       gates
   * - ``header_available``
     - in
     - The header FIFO holds a header not yet read
   * - ``header_read``
     - out
     - Read the FIFO head at this edge
   * - ``header_data[91:0]``
     - in
     - Header from the FIFO macro, valid in the cycle after the read
   * - ``insert_valid``, ``insert_ready``, ``insert_data[127:0]``
     - in, out, in
     - Released posting from ``tmu_ingest``
   * - ``req_valid``, ``req_ready``, ``req_op``, ``req_first``,
       ``req_bucket[7:0]``, ``req_data[127:0]``
     - out, in, out
     - Bank request, one vector element or word per bank
   * - ``stat_headers``, ``stat_inserts``
     - out
     - One-cycle pulse per header and per insert registered

Request queues
~~~~~~~~~~~~~~

Each bank has a queue of ``QUEUE_DEPTH`` entries (4, set in ``tmu_pkg`` from
the throughput model). An entry holds the operation, the bucket and the
128-bit request word. Each entry has its own clock gate, so an entry is
clocked only when it is written. A push takes the lowest free entry, an age
matrix keeps the order of the entries, and a full queue accepts a push in the
same cycle as a pop.

The queue also keeps the buckets that its bank took recently, in four records
per bank. A record is written when the bank takes a request, from the queue
or by bypass, and lives for ``HOLD_CYCLES`` (5) cycles. Its count does not run
while the bank input still holds that request, so the five cycles are counted
from the start, which lets a request on the same bucket reach the bank input
just after the earlier one has been written back. An entry whose bucket
matches a live record is held.

The entry offered to the bank is chosen one cycle ahead and registered as a
one-hot select: the oldest entry that is not held. The bank port therefore
sees a register-selected multiplexer, as with a ring. Entries on one bucket
are held or offered together, so they leave in dispatch order, while an
entry on another bucket can pass a held one.

The bank sees the offered entry when there is one, and otherwise sees the
issue head directly if that head is addressed to it and not held. The head
is checked against the records of its bank as it loads, from the hash of the
arriving word or from the register it moves from, and the result is
registered with it. When no entry is offered, the head is not held and the
bank is ready, the head bypasses the queue and is registered by the bank at
the next edge. Otherwise the head enters the queue. When the queue is full
and does not pop, the head waits in the issue register and every request
behind it waits too. This head-of-line stall stops header reads within one
cycle.

``req_first`` is asserted only for a request that bypasses its queue at the
first edge after it entered the issue register. A request held behind a
stalled head has already missed the first-entry schedule, so it bypasses
without the flag. Only the issue head can bypass, so at most one flagged
request starts per cycle.

Collect
-------

A bank response is either written straight through or held in a one-entry
buffer for its bank. A response counts as flagged when ``rsp_first`` is set,
``dma_full`` is low, the response is in its first cycle on the port, and that
cycle is its bank's first-entry slot. The slot is the cycle after the bank
edge that lies five edges after a request with ``req_first`` entered that
bank. ``tmu_top`` reports each such request to the collector on
``req_first_taken``, and the collector delays it through a six-stage shift
register per bank. A flagged response is accepted even when its bank buffer is
occupied and is written into the DMA FIFO at the next edge, ahead of every
held response. Every other response is accepted only into an empty buffer.
Held responses are written round robin, starting from the bank after the last
one served, one per cycle while ``dma_full`` is low and no flagged response is
being written.

Because at most one request with ``req_first`` enters the banks per cycle, at
most one bank has its slot in any cycle, and flagged responses never meet. A
bank can hold back a first-entry hit, for example while its own response
slots are full, and then presents it late with ``rsp_first`` still set. Such
a response, and one that arrives while ``dma_full`` is high or is refused for
a cycle, is written from its buffer like any other.

A response is transferred at an edge where ``rsp_valid`` and ``rsp_ready`` are
both high, and the bank uses ``rsp_ready`` in the same cycle to advance its
response register.

A flagged response can overtake an older response of its own bank that is
still held. The order of DMA commands is free at the interface, so this is
allowed.

.. list-table:: ``tmu_collect`` ports (core_clk)
   :header-rows: 1
   :widths: 30 10 60

   * - Port
     - Dir
     - Function
   * - ``core_clk``, ``rst_n``, ``scan_en``
     - in
     - Clock, synchronous reset (``core_rst_n``), test enable of the clock
       gates
   * - ``rsp_valid``, ``rsp_ready``, ``rsp_kind``, ``rsp_first``,
       ``rsp_ring[3:0]``, ``rsp_data[79:0]``
     - in, out, in
     - Bank response, one vector element or word per bank
   * - ``req_first_taken``
     - in
     - Per bank, a request with ``req_first`` is registered by the bank at
       this edge (``req_valid & req_ready & req_first``)
   * - ``dma_write``, ``dma_data[79:0]``
     - out
     - DMA FIFO write, asserted only while ``dma_full`` is low
   * - ``dma_full``
     - in
     - The DMA FIFO cannot take a write at this edge
   * - ``stat_matches``, ``stat_hdr_dropped``
     - out
     - One-cycle pulse per match command and per no-buffer command written
   * - ``ring_consumed_valid``, ``ring_consumed_ring[3:0]``
     - out
     - One-cycle pulse with the ring of the posting consumed by a match

``rsp_ready`` of a bank depends on the same cycle's ``rsp_valid`` and
``rsp_first`` of that bank and on ``dma_full``. Bank outputs come from bank
registers, so this forms no loop.

Hit latency
-----------

A header meets the first-entry schedule of *Akutan-TMU specification*,
section Pipeline and throughput, when all of these hold:

* no request ahead of it in the issue register waits for a full queue,
* its bank queue offers no request, its bucket is not held, and its bank is
  ready when the header reaches the issue head, so the request carries
  ``req_first``,
* the key matches the first entry of the list walked, and the bank registers
  the response at edge 7 without holding it back,
* ``dma_full`` is low in the cycle before edge 8.

The DMA FIFO then writes the command at edge 8 after the header FIFO read.
The grant for the read is made only when the issue register has room, so a
header once read always enters the issue register at edge 1.

An assertion in ``tmu_collect`` checks the last step under any load. For each
bank, a response with ``rsp_first`` set, in its first cycle on the port, in
its bank's slot and with ``dma_full`` low, must be the one written in that
cycle. ``tmu_top``
adds three assertions on the core handshakes: ``header_read`` only while
``header_available`` is high, ``dma_write`` never while ``dma_full`` is high,
and at most one request with ``req_first`` taken by the banks per cycle. The
assertions are left out of synthesis (``SYNTHESIS`` defined).

Size and timing
---------------

Each unit was synthesized alone with the project's Yosys settings at the SS
corner, a 1,250 ps target and three banks, then timed with ideal clocks. The
figures are estimates before placement and scan insertion.

.. list-table::
   :header-rows: 1
   :widths: 22 16 16 16 30

   * - Unit
     - Cells
     - Flops
     - Area (um²)
     - Clock gates
   * - ``tmu_dispatch``
     - 7,256
     - 2,147
     - 1,181
     - 14 (12 queue entries, 2 issue entries)
   * - ``tmu_collect``
     - 1,068
     - 287
     - 169
     - 3 (one per bank buffer)

Queue storage dominates the dispatcher. The three queues hold 1,860 flops,
1,644 of them in their four entries and 144 in their hold records, and the
logic of the queues makes up about three quarters of the remaining cells. The
entry clock gates replace one enable multiplexer per stored bit (at four banks
the dispatcher comes to 14,137 cells without them and 9,248 with them).

The timing run assumed the header FIFO data at 450 ps after the edge (the
macro's own clock-to-output is 218 ps) and ``req_ready`` at 350 ps. Each hash
bit is one XOR tree over the key bits that feed it, and the hash, the modulo
3 table and the issue register input end 308 ps before the next edge.
``header_read`` leaves the unit 636 ps after the edge, through the room check,
and reaches the FIFO macro's read enable in the same cycle.

Unit benches
------------

The benches are in ``tests/unit/core`` and run with ``make -C tests/unit/core``
(Verilator, ``--binary --timing --assert``, with the kit's cell models for the
clock gates). ``tb_core_path`` uses a bank model that answers every header
with a hit five edges after taking it, so the path timing is exact and
matching is not modelled. ``tb_core_banks`` places the real ``tmu_bank``
between the dispatcher and the collector. The results below are at three
banks.

.. list-table::
   :header-rows: 1
   :widths: 18 56 26

   * - Bench
     - Checks
     - Result
   * - ``tb_dispatch``
     - Bank, bucket, operation and word of every request against the hash.
       Request order on each bucket of a bank. A bucket taken again no
       sooner than six edges after the bank last took it, and offered no
       sooner than five cycles after the bank input emptied of it. A request
       passing an older one only if the bank took the older one's bucket
       within its last five ready cycles, and a later header on another
       bucket passing a held one. A bank not ready for four cycles after a
       take, with its held bucket offered exactly five cycles after the
       input emptied, another bucket offered and taken first, and the held
       bucket's requests taken in order. An idle header reaching its bank at edge 2
       with ``req_first``. A second header to a busy bank queued without it.
       ``req_first`` set exactly when a request reaches its bank one edge
       after registering. Strict alternation with both sources waiting.
       Head-of-line stall with one bank blocked (``QUEUE_DEPTH`` + 2 headers
       read, 2 left in the FIFO, nothing delivered past the stalled head).
       Random traffic with random bank stalls. Statistics pulses.
     - Pass. 4,000 random headers took 4,007 cycles (0.998 per cycle).
       48 passes of a held bucket in the random traffic. The stalled bank's
       other bucket was offered 8 cycles before its held one.
   * - ``tb_collect``
     - Every response written once and unflagged ones of a bank in order.
       A flagged response in its slot written at once while its own bank
       buffer holds an older response. No write while ``dma_full`` is high,
       with flagged and unflagged responses waiting. A held response passed
       over at most ``NUM_BANKS`` - 1 times. Flagged responses on time and
       late under random ``dma_full``. Statistics and ring pulses.
     - Pass
   * - ``tb_core_path``
     - Idle first-entry hit from FIFO read to DMA write. Headers h1 and h2
       to one bank and h3 to another, where h2 (from the queue) and h3
       (flagged) respond on one edge. 8 commands held behind a full DMA FIFO.
       3,000 random headers at full rate with ``dma_full`` asserted 3% of
       cycles, every command flagged in its slot checked at 8 cycles.
     - Pass. Latency 8 for the idle hit, h1 and h3, 10 for h2. 59 flagged
       commands in the random run, all at 8.
   * - ``tb_core_banks``
     - An idle hit through a real bank. 600 postings, then their headers in
       random order at full rate with ``dma_full`` asserted 3% of cycles.
       400 pairs in random order, so that matches are found from both sides.
       Every command field against the posting and header.
     - Pass. Idle hit at 8 cycles. 1,001 commands, 36 flagged, all at 8.

The ``sizes`` target runs ``tb_dispatch``, ``tb_collect`` and
``tb_core_path`` again at three, four and five banks, from a copy of
``tmu_pkg`` with ``NUM_BANKS`` changed. All pass. The sustained header rate is
0.998 per cycle at three banks and 1.000 at four and five.

The ``faults`` target reruns the benches with the design broken on purpose
through ``force`` (``req_first`` always set, the grant stuck on headers,
the bucket hold removed, the hold counting while ``req_ready`` is low,
flagged priority removed) and passes only when each run fails with the
expected message.
