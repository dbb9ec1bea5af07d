Akutan-TMU interface
====================

This document defines what is seen at the ports and registers of ``tmu_top``.
A testbench needs nothing else to check the block. Figures marked
``NUM_BANKS`` scale with the bank count, which is 3 in the present build.

Every valid and ready pair transfers one word on a rising edge of the port's
clock at which both are high. The block holds an output word and its valid
until the word is taken. It does not rely on its neighbours doing the same,
and an input valid may fall at any time before its transfer.

Ports
-----

Budgets are external delays against the port's clock, measured from the mean
arrival of that clock at the block's port registers. Every input has a
minimum input delay of 60 ps, and every output must hold 40 ps for the
neighbour (output delay -40 ps at minimum). Each input is driven by a
BUFx2_ASAP7_75t_R and each output carries 4 fF.

North edge
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 32 8 12 48

   * - Port
     - Dir
     - Budget
     - Use
   * - ``core_clk``
     - in
     -
     - core clock, 1.25 ns
   * - ``hif_clk``
     - in
     -
     - host interface clock, 2.5 ns, synchronous 1:2 with core_clk
   * - ``hif_post_valid``, ``hif_post_ready``
     - in, out
     - 1.0 ns
     - posting handshake on hif_clk
   * - ``hif_post_data[127:0]``
     - in
     - 1.0 ns
     - posting word
   * - ``hif_post_ring[3:0]``
     - in
     - 1.0 ns
     - ring number of the posting
   * - ``hif_post_seq[15:0]``
     - in
     - 1.0 ns
     - posting sequence
   * - ``hif_cnt_req_valid``, ``hif_cnt_req_ready``
     - in, out
     - 1.0 ns
     - counter read request on hif_clk
   * - ``hif_cnt_req_index[9:0]``
     - in
     - 1.0 ns
     - counter to read
   * - ``hif_cnt_rsp_valid``
     - out
     - 1.0 ns
     - counter read response, one cycle, no ready
   * - ``hif_cnt_rsp_data[31:0]``
     - out
     - 1.0 ns
     - counter value

West edge
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 32 8 12 48

   * - Port
     - Dir
     - Budget
     - Use
   * - ``pkt_clk``
     - in
     -
     - packet clock, 1.0 ns
   * - ``pt_in_data[575:0]``
     - in
     - 550 ps
     - receive bus from the parser, no backpressure
   * - ``hdr_valid``, ``hdr_ready``
     - in, out
     - 450 ps
     - header handshake on pkt_clk
   * - ``hdr_data[91:0]``
     - in
     - 450 ps
     - header word

East edge
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 32 8 12 48

   * - Port
     - Dir
     - Budget
     - Use
   * - ``pt_out_data[575:0]``
     - out
     - 550 ps
     - receive bus to the DMA engine, ``pt_in_data`` two pkt_clk cycles later
   * - ``dma_cmd_valid``, ``dma_cmd_ready``
     - out, in
     - 450 ps
     - DMA command handshake on pkt_clk
   * - ``dma_cmd_data[79:0]``
     - out
     - 450 ps
     - DMA command word
   * - ``dma_tok_valid``, ``dma_tok_ready``
     - in, out
     - 450 ps
     - completion token handshake on pkt_clk
   * - ``dma_tok_index[9:0]``
     - in
     - 450 ps
     - counter that the token increments

South edge
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 32 8 12 48

   * - Port
     - Dir
     - Budget
     - Use
   * - ``apb_clk``
     - in
     -
     - APB clock, 10 ns
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 4.5 ns
     - APB4 control
   * - ``apb_paddr[11:0]``
     - in
     - 4.5 ns
     - byte address
   * - ``apb_pwdata[31:0]``, ``apb_pstrb[3:0]``
     - in
     - 4.5 ns
     - write data and byte strobes
   * - ``apb_pprot[2:0]``
     - in
     - 4.5 ns
     - ignored
   * - ``apb_pready``, ``apb_prdata[31:0]``, ``apb_pslverr``
     - out
     - 4.5 ns
     - APB4 response
   * - ``rst_core_n``, ``rst_hif_n``, ``rst_pkt_n``, ``rst_apb_n``
     - in
     - async
     - domain resets, active low, synchronized inside
   * - ``scan_clk``
     - in
     -
     - shift clock, 10 ns
   * - ``test_mode``
     - in
     - static
     - 1 in shift mode, 0 in functional mode
   * - ``scan_en``
     - in
     - 4.5 ns
     - shift enable, 0 in functional mode
   * - ``scan_in[SCAN_CHAINS-1:0]``
     - in
     - 4.5 ns
     - chain inputs, ``SCAN_CHAINS`` = 2 x ``NUM_BANKS`` + 4 (10)
   * - ``scan_out[SCAN_CHAINS-1:0]``
     - out
     - 4.5 ns
     - chain outputs

In shift mode every functional port other than the clocks is held to the
4.5 ns budget against scan_clk.

Word formats
------------

Bit numbers are exact. Fields not listed do not exist.

Posting
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - ``hif_post_data``
     - Width
     - Field
   * - [127:72]
     - 56
     - key
   * - [71:32]
     - 40
     - buffer address
   * - [31:16]
     - 16
     - length
   * - [15:6]
     - 10
     - counter index
   * - [5:2]
     - 4
     - reserved, written as zero and ignored
   * - [1]
     - 1
     - tag wildcard
   * - [0]
     - 1
     - source wildcard

The key is formed as {context[15:0], source[23:0], tag[15:0]}, so the context
is key[55:40], the source key[39:16] and the tag key[15:0].

A posted entry, as held in the reorder buffer and in a bank's posted store and
as returned by a debug read, is the posting with bits [5:2] replaced by
``hif_post_ring[3:0]``.

Header
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - ``hdr_data``
     - Width
     - Field
   * - [91:36]
     - 56
     - key
   * - [35:20]
     - 16
     - length
   * - [19:0]
     - 20
     - packet slot, below 16,384

An unexpected entry, as held in a bank's unexpected store and returned by a
debug read, is 128 bits: key in [127:72], packet slot in [71:52], zero in
[51:32], length in [31:16] and zero in [15:0].

DMA command
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - ``dma_cmd_data``
     - Width
     - Field
   * - [79:40]
     - 40
     - buffer address
   * - [39:24]
     - 16
     - length
   * - [23:10]
     - 14
     - packet slot [13:0]
   * - [9:0]
     - 10
     - counter index

A match gives the posting's buffer address and counter index, the header's
packet slot, and the smaller of the two lengths.

A header that finds no match and no free unexpected entry gives a no-buffer
command instead. Its buffer address is the reserved value 40'hFF_FFFF_FFFF,
its length is the header length, its slot is the header's slot[13:0] and its
counter index is 0. The DMA engine drops the message, frees the slot and
returns no token for it.

Token
~~~~~

``dma_tok_index[9:0]`` names one counter. Each accepted token adds 1 to that
counter. Counters are 32 bits wide and wrap.

Matching
--------

The routing of a key is fixed. The hash ``h`` is CRC-16/CCITT over the 56 key
bits, key bit 55 first, with polynomial 0x1021, initial value 0x0000, no
reflection and no final XOR. The bucket is ``h[7:0]`` and the bank is
``h[15:8]`` modulo ``NUM_BANKS``.

``tmu_dispatch`` takes at most one request per core cycle, either a header from
the header FIFO or a released posting. When both are waiting it alternates
between them. A bank behaves exactly as if it processed its requests one at a
time, those of each bucket in dispatch order. A request on a bucket that its
bank has just taken can wait while a later request on another bucket of that
bank goes ahead of it (*Akutan-TMU specification*, Pipeline and throughput,
gives the rule). Keys are compared exactly over 56 bits.

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - Request
     - Outcome
     - Output and statistic
   * - header
     - The bucket's posted list is walked from its oldest entry, and the first
       entry with an equal key is unlinked and freed.
     - DMA command, ``STAT_MATCHES``, ``RING_CONSUMED`` of the entry's ring
   * - header, no match
     - The header is appended to the bucket's unexpected list.
     - ``STAT_HDR_QUEUED``
   * - header, no match, unexpected store full
     - The header is rejected.
     - no-buffer command, ``STAT_HDR_DROPPED``
   * - insert
     - The bucket's unexpected list is walked from its oldest entry, and the
       first entry with an equal key is unlinked and freed.
     - DMA command, ``STAT_MATCHES``, ``RING_CONSUMED`` of the posting's ring
   * - insert, no match
     - The posting is appended to the bucket's posted list.
     - ``STAT_INS_QUEUED``
   * - insert, no match, posted store full
     - The posting is rejected.
     - no command, ``STAT_INS_DROPPED``

Every header read from the header FIFO counts in ``STAT_HEADERS`` and every
insert dispatched counts in ``STAT_INSERTS``. Wildcard postings never reach a
bank (see Postings).

Each store of 256 entries keeps its free entries in a list. After the init
walk the list holds entries 0, 1, 2 up to 255 in that order, with entry 0 at
the head. An allocation takes the head, and a freed entry is pushed back at
the head. Allocation and freeing happen in the order in which the bank takes
the requests. Requests on different buckets of one bank can be taken in
either order, so the entry index that a debug read shows is free when such
requests meet, and so is the request that gets a store's last free entry.

The order in which DMA commands leave is free. Every match and every
no-buffer reject gives exactly one command, and a testbench compares them by
packet slot.

Postings
--------

A posting carries a 16-bit sequence. Let ``head`` be the sequence of the
oldest posting not yet released from the reorder buffer, and
``d = (seq - head) mod 65,536``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Condition
     - Outcome
   * - ``ingest_en`` = 0
     - accepted, dropped, ``STAT_POST_FLUSHED``
   * - ``d`` < 64, slot ``seq[5:0]`` empty
     - accepted and written into slot ``seq[5:0]``
   * - ``d`` < 64, slot already full
     - accepted, dropped, ``STAT_POST_DROPPED``. The posting already in the
       slot is kept.
   * - ``d`` >= 32,768
     - accepted, dropped, ``STAT_POST_DROPPED`` (stale)
   * - 64 <= ``d`` < 32,768
     - ``hif_post_ready`` stays low until ``head`` has moved far enough

The window is checked against ``head`` as the hif side sees it, which trails
the core by a few cycles, so a waiting posting can be held for a few cycles
after the head has moved. ``hif_post_ready`` is decided in the same cycle from
the presented ``hif_post_seq``, and the host must not derive
``hif_post_valid`` or ``hif_post_seq`` from ``hif_post_ready`` in that cycle.
The window and the slot state are judged on a view of one moment, so a
re-sent posting that has already been released is always dropped and never
written into its freed slot.

Postings are released from ``head`` in sequence. A released posting with flag
bit 0 or bit 1 set is a wildcard. It is rejected, counted in
``STAT_WILDCARD`` and never dispatched, and ``head`` still advances past it.
Sequence 65,535 is followed by sequence 0.

Host counter reads
------------------

A request names a counter in ``hif_cnt_req_index``. Each response is one
cycle of ``hif_cnt_rsp_valid`` with the value in ``hif_cnt_rsp_data``.
Responses come in request order and have no ready. At most two requests are
outstanding, and ``hif_cnt_req_ready`` is low while two are. A request stops
being outstanding in the cycle of its response, so ``hif_cnt_req_ready`` can
be high in that cycle. The latency is not fixed. Two counter RAM cycles in 32
are reserved for reads. Host reads take the first before APB reads, so a
request that has reached the core first in line waits at most 32 core cycles
for the RAM. With the crossing both ways, a request is answered within 19 hif
cycles of the edge at which it becomes first in line, or of the end of the
zeroing walk when it was accepted during the walk. The second reserved cycle
is kept for APB reads, so a ``COUNTER_DATA`` read after the zeroing walk ends
within 9 apb_clk cycles of its access phase at the nominal clocks, whatever
the token rate and the host reads.

A read returns the counter's RAM value plus the increments still pending for
it. It includes every token counted before the read executes. Whether a token
still in flight when the read is issued is included is free. Once no token
has been accepted for 64 core cycles, every read returns the exact count.

Registers
---------

Registers are 32 bits wide at byte addresses on the APB. Reads of unmapped
addresses return 0, and writes to unmapped addresses or to read-only registers
are ignored, without an error. A write changes only the bytes whose
``apb_pstrb`` bit is set. Bits that a register does not list read as 0, and
writes to them are ignored. The statistics and the 16 ``RING_CONSUMED``
counts are 32-bit counts that wrap, and a core reset and ``stats_clear``
clear both.

.. list-table::
   :header-rows: 1
   :widths: 12 22 8 58

   * - Address
     - Name
     - Access
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - 0x544D_0000 plus ``NUM_BANKS`` (0x544D_0003)
   * - 0x004
     - ``CTRL``
     - RW
     - bit 0 ``ingest_en``, 0 after a core or hif reset. Bit 1
       ``stats_clear``, writing 1 clears every statistic and every
       ``RING_CONSUMED`` count, reads as 0. A write of ``ingest_en`` applies
       to every posting accepted after the write's ``apb_pready``. A posting
       accepted earlier is written or flushed as decided at its acceptance,
       postings already in the reorder buffer are released as usual, and
       flushed postings leave ``head`` unchanged.
   * - 0x008
     - ``STATUS``
     - RO
     - bit 0 ``init_done`` (every bank has finished its init walk and the
       counters are zeroed), bit 1 ``ingest_en``, bits [31:16] reorder-buffer
       ``head``
   * - 0x040
     - ``STAT_HEADERS``
     - RO
     - headers dispatched
   * - 0x044
     - ``STAT_INSERTS``
     - RO
     - postings dispatched as inserts, wildcards excluded
   * - 0x048
     - ``STAT_MATCHES``
     - RO
     - DMA commands for matches
   * - 0x04C
     - ``STAT_HDR_QUEUED``
     - RO
     - headers queued as unexpected
   * - 0x050
     - ``STAT_INS_QUEUED``
     - RO
     - postings queued as posted
   * - 0x054
     - ``STAT_HDR_DROPPED``
     - RO
     - headers rejected with a no-buffer command
   * - 0x058
     - ``STAT_INS_DROPPED``
     - RO
     - postings rejected because the posted store was full
   * - 0x05C
     - ``STAT_WILDCARD``
     - RO
     - wildcard postings rejected at release
   * - 0x060
     - ``STAT_POST_DROPPED``
     - RO
     - postings dropped at the port as duplicate or stale
   * - 0x064
     - ``STAT_POST_FLUSHED``
     - RO
     - postings dropped while ``ingest_en`` was 0
   * - 0x068
     - ``STAT_TOKENS``
     - RO
     - tokens counted
   * - 0x080 + 4 x ring
     - ``RING_CONSUMED``
     - RO
     - postings of that ring (0 to 15) consumed by a match
   * - 0x100
     - ``COUNTER_INDEX``
     - RW
     - bits [9:0], counter that ``COUNTER_DATA`` reads, 0 after a core reset
   * - 0x104
     - ``COUNTER_DATA``
     - RO
     - counter ``COUNTER_INDEX``, read as a host read is
   * - 0x200
     - ``DEBUG_SELECT``
     - RW
     - bits [18:16] bank, bits [10:8] select, bits [7:0] index, 0 after a
       core reset
   * - 0x210 to 0x21C
     - ``DEBUG_DATA0`` to ``DEBUG_DATA3``
     - RO
     - bits [31:0], [63:32], [95:64] and [127:96] of the selected debug word

Each read of a ``DEBUG_DATA`` register fetches the selected word from the
bank again and returns one quarter of it. The select field chooses the word.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Select
     - Word at ``index``
   * - 0
     - bucket row, 34 bits in [33:0]
   * - 1
     - posted entry, as in Word formats
   * - 2
     - unexpected entry, as in Word formats
   * - 3
     - next pointers of entry ``index`` and the free-list heads and counts

The layouts of the bucket row and of select 3 are given in *Match bank*.
Select values 4 to 7 return 0. A core reset does not clear the list RAMs, so
an entry keeps the last word written to it, also when it is freed, and an
entry never written since power-up reads as an unspecified value. A
list that becomes empty has its head and tail fields set to 0.

APB accesses
------------

Every access is carried to the core domain through a four-phase handshake,
so ``apb_pready`` is low for a number of apb_clk cycles that is not fixed. An
access ends with ``apb_pslverr`` in these cases:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Effect
   * - ``DEBUG_DATA`` read with a bank number of ``NUM_BANKS`` or more
     - no bank read, read data 0
   * - no answer from the core within 1,024 apb_clk cycles
     - the access ends, and the block is stale until the late answer arrives
   * - any access while stale
     - ends at once, not executed
   * - any access while the core is in reset
     - not executed

After a timeout the late answer of the old access is discarded when it
arrives, and the next access after that executes normally. After an apb reset,
an access waits until the core has finished any access it still holds, and
ends with ``apb_pslverr`` if that takes 1,024 apb_clk cycles. Debug reads use
idle RAM cycles of the bank and never wait for ``dma_cmd_ready``, so they
complete while the DMA path is stalled.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - header and insert with one key in one core cycle
     - The order is free. When the store that the first one would be queued
       in has a free entry, the DMA command and the keys in the lists are the
       same either way, and only the statistics (``STAT_HDR_QUEUED`` or
       ``STAT_INS_QUEUED``) and the entry indices seen by debug reads differ.
       When that store is full, the outcome depends on the order and either
       is correct.
   * - two requests to one bucket in flight
     - Processed in dispatch order. The second sees every change made by the
       first.
   * - two requests to different buckets of one bank in flight
     - The order is free. While the stores have free entries, the lists, the
       DMA commands and the statistics are the same either way, and only the
       entry indices seen by debug reads differ. When one store has a single
       free entry, either request may take it.
   * - token increment and host read of one counter
     - The order is free for a token in flight when the read is issued (see
       Host counter reads).
   * - APB read of a counter during traffic
     - As a host read.
   * - APB debug read during traffic
     - Each ``DEBUG_DATA`` read returns the word as the matching rules give it
       after some prefix of the requests the bank has accepted. The four
       quarters are fetched separately, so under traffic they may come from
       different prefixes. Once a bank has accepted no request for 800 core
       cycles with the DMA path flowing, every debug read returns the exact
       value.
   * - ``stats_clear`` and a counted event in one core cycle
     - The event is cleared with the rest and is not counted.
   * - posting to a full slot
     - The new posting is dropped and counted in ``STAT_POST_DROPPED``, and
       the posting in the slot is kept.
   * - sequence wrap
     - Arithmetic is modulo 65,536. Sequence 0 follows 65,535 and is in order.
   * - token with the pending table full
     - ``dma_tok_ready`` stays low until a row has drained.
   * - DMA FIFO full
     - Responses wait in the banks, the request queues fill and
       ``hdr_ready`` and the release of postings stop. Nothing is dropped.

Interface rules
---------------

The neighbours must keep these rules. The block does not check them.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Neighbour
     - Rule
   * - host
     - Every posting is within 63 of the oldest sequence that the host has
       not yet delivered. A posting outside the window waits at the port and
       blocks every posting behind it.
   * - host
     - No posting carries the buffer address 40'hFF_FFFF_FFFF.
   * - host
     - Bits [5:2] of the posting are written as zero.
   * - host and software
     - After a core or hif reset the host's old postings have drained before
       software sets ``ingest_en``, and the host then posts from sequence 0.
   * - parser
     - Packet slots are below 16,384, so ``hdr_data[19:14]`` is zero.
   * - DMA engine
     - A command with buffer address 40'hFF_FFFF_FFFF frees its packet slot
       and returns no token.

Resets
------

No port accepts a transfer while the logic behind it is in reset. A port is
low in every cycle after the edge at which its domain's synchronized reset is
applied, and a hif port also after an edge that samples the reorder-buffer
reset. That edge is the second edge of the port's clock after the first one
that samples the reset pin low. The core reset then passes through a register
that changes only on hif edges, so the core logic, the reorder buffer and the
host port take it together at the third or the fourth core edge after the
first one that samples ``rst_core_n`` low, whichever falls between two hif
edges, and a one-cycle core reset holds them for two core cycles. While the
hif domain is itself in reset, the core reset is taken at the third edge. The far port of a crossing FIFO closes when it
sees the clear request, within four cycles of its own clock after the reset
has reached the other side, and a word it accepts in that time is lost with
the FIFO contents. Both stay low until the clear handshake is complete. Once a
reset has ended, a port accepts a transfer in the first cycle in which its
ready is high.

At power-up the four resets must be asserted together for at least 16
core_clk cycles, and they may then be released in any order. ``hdr_ready``,
``dma_cmd_valid`` and ``dma_tok_ready`` stay low until the core logic has left
reset and the clear handshakes have completed. Later, a reset of one domain
may be as short as one cycle of its clock. Every clock must run while a reset
is asserted and until the handshakes have completed.

How long each FIFO port stays low after a reset is given in *Clock-domain
crossings*, section How long the ports stay low.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Reset
     - Seen at the ports
   * - core
     - ``hdr_ready``, ``dma_cmd_valid`` and ``dma_tok_ready`` are low until
       the FIFO handshakes complete. ``hif_post_ready`` is low during the
       reorder-buffer reset, and postings are then accepted and counted in
       ``STAT_POST_FLUSHED`` until ``ingest_en`` is set. ``hif_cnt_req_ready``
       is low during the reset. A counter read accepted before the first hif
       edge after the core logic enters reset is in flight and gets no
       response after that edge. Reads accepted during the zeroing walk answer
       after it. A pending APB access ends with ``apb_pslverr``.
       Registers read their reset values, ``STATUS.init_done`` is 0 until the
       init walks end, and matching resumes once it is 1.
   * - hif
     - ``hif_post_ready`` and ``hif_cnt_req_ready`` are low during the reset.
       Counter reads in flight get no response. Every released posting that
       is not a wildcard is still dispatched, and postings not yet released
       are lost. Postings are then counted in
       ``STAT_POST_FLUSHED`` until ``ingest_en`` is set, and the host restarts
       at sequence 0.
   * - pkt
     - ``hdr_ready``, ``dma_cmd_valid`` and ``dma_tok_ready`` are low until
       the handshakes complete. Headers, commands and tokens in the FIFOs are
       lost. ``pt_out_data`` keeps following ``pt_in_data``.
   * - apb
     - ``apb_pready`` and ``apb_pslverr`` are low during the reset. Register
       contents are unchanged.
