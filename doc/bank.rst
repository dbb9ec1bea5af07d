Match bank
==========

A match bank (``tmu_bank``) keeps, for each of its 256 buckets, an ordered
list of posted entries and an ordered list of unexpected headers. A header
walks its bucket's posted list from the oldest entry and takes the first entry
with an equal 56-bit key. An insert walks the unexpected list the same way. A
request that finds no match is appended to the other list of its bucket. The
bank is placed ``NUM_BANKS`` times and is hardened on its own.

The bank behaves exactly as if it processed its requests one at a time in the
order it accepted them. Every response, statistic pulse and debug read word
follows from that order and the rules in *Reference behaviour*.

Storage
-------

.. list-table::
   :header-rows: 1
   :widths: 25 30 45

   * - Table
     - Held in
     - Contents
   * - bucket rows
     - one fakeram7_256x34 through ``tmu_sram_256x34``
     - one 34-bit row per bucket
   * - posted store
     - one fakeram_256x128 through ``tmu_sram_256x128``
     - 256 posted entries (store 0)
   * - unexpected store
     - one fakeram_256x128 through ``tmu_sram_256x128``
     - 256 unexpected entries (store 1)
   * - next pointers
     - flops, 2 x 256 x 8 (``tmu_bank_links``, one per store)
     - the successor of each entry, in its bucket list or its free list
   * - free lists
     - flops
     - head (8 bits) and count (9 bits) per store

A posted entry is the insert's request word and an unexpected entry is the
header's request word, as given in *Akutan-TMU interface*, Word formats.

Each next-pointer entry has its own clock gate (``tmu_clock_gate``, test enable
on ``scan_en``), so a write enables one gate and the 8 flops behind it take the
shared write data. Each store has one write port into its next pointers and two
256:1 read ports. The walk port follows the list being walked. The free port
serves the free-list pop, the successor of a matched entry, and debug reads.

.. list-table:: Bucket row
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [7:0]
     - posted head
   * - [15:8]
     - posted tail
   * - [23:16]
     - unexpected head
   * - [31:24]
     - unexpected tail
   * - [32]
     - posted list non-empty
   * - [33]
     - unexpected list non-empty

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 25 10 65

   * - Port
     - Dir
     - Function
   * - ``core_clk``
     - in
     - clock
   * - ``rst_n``
     - in
     - synchronous reset, active low, registered once at the bank edge
   * - ``scan_en``
     - in
     - test enable of the next-pointer clock gates
   * - ``scan_in[1:0]``, ``scan_out[1:0]``
     - in, out
     - chains stitched after placement, ``scan_out`` tied low in RTL
   * - ``req_valid``, ``req_ready``
     - in, out
     - request handshake, ``req_ready`` is a register
   * - ``req_op``
     - in
     - 0 header, 1 insert
   * - ``req_first``
     - in
     - request bypassed an empty dispatch queue
   * - ``req_bucket[7:0]``, ``req_data[127:0]``
     - in
     - bucket and request word
   * - ``rsp_valid``, ``rsp_ready``
     - out, in
     - response handshake
   * - ``rsp_kind``
     - out
     - 0 match, 1 no-buffer reject of a header
   * - ``rsp_first``
     - out
     - match at the first entry of a request that arrived with ``req_first``
   * - ``rsp_ring[3:0]``
     - out
     - ring of the matched posting, 0 for a no-buffer reject
   * - ``rsp_data[79:0]``
     - out
     - DMA command
   * - ``stat_hdr_queued``, ``stat_ins_queued``, ``stat_ins_dropped``
     - out
     - one-cycle pulses
   * - ``init_done``
     - out
     - high once the init walk has finished
   * - ``dbg_req_valid``, ``dbg_req_ready``, ``dbg_req_address[10:0]``
     - in, out, in
     - debug read request
   * - ``dbg_rsp_valid``, ``dbg_rsp_data[127:0]``
     - out
     - debug read word, one cycle, no ready

Every output comes from a bank register. Request, debug and reset inputs go
into registers whose load is selected by a bank register (``req_ready``,
``dbg_req_ready``), so each port path is half a cycle. ``rsp_ready`` is the
exception. It enables the response register and the response queue in the
cycle it arrives, because a standard handshake needs it there.

A request is accepted at an edge where ``req_valid`` and ``req_ready`` are both
high. ``req_ready`` is high exactly when the bank input register is empty, so
a bank can accept a request every second cycle at most, which is also its
fastest initiation.

Pipeline
--------

A request moves through these registers in order. Only the walk stage holds a
request for a variable time.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Stage
     - Contents and work
   * - input
     - the accepted request
   * - row
     - the request after its bucket row has been read, waiting for the walker
   * - walk
     - issues one list RAM read per cycle through the next pointers
   * - read, entry, compare
     - read address, registered entry word, registered key compare and DMA
       command of each read, tagged with the request it belongs to
   * - tail
     - the request after its walk, for the two cycles up to its writeback

A request starts when it leaves the input stage for the row stage. The cycle
it starts, the bucket RAM reads its row. The walker takes the request from the
row stage as soon as the previous walk has ended, using the bucket RAM output
directly in the cycle after the read and the registered row later.

Access slots
~~~~~~~~~~~~

Edges are counted from edge *s*, at which the request is registered at the
bank input. The table is for an idle bank and a walk of two cycles, which
covers every list of at most two entries.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Event
   * - *s*
     - request registered at the bank input, start
   * - *s* + 1
     - bucket RAM read
   * - *s* + 2
     - list RAM read of the head (first walk slot)
   * - *s* + 3
     - head entry registered, list RAM read of the second entry (second slot)
   * - *s* + 4
     - head compare and DMA command registered
   * - *s* + 5
     - first-entry response registered (``rsp_valid``), compare of the second
       entry registered
   * - *s* + 6
     - writeback: bucket row written, free list updated, new entry into the
       write buffer, next-pointer write registered, statistic pulse, no-buffer
       response
   * - *s* + 7
     - next-pointer write of the push or the link takes effect, earliest
       list RAM write of the new entry
   * - *s* + 8
     - next-pointer write of an unlinked middle entry takes effect

With *s* at edge 2 of the first-entry schedule in *Akutan-TMU specification*, the response
is registered at edge 7 and ``tmu_collect`` writes it at edge 8.

The walk takes *W* cycles, where *n* is the list length and *k* the position of
the first equal key (counted from 0, infinite when there is none):

  *W* = max(2, min(*n*, *k* + 3))

A walk ends when it has read the tail or when a match has been registered,
which happens two cycles after the read, so up to two entries after the match
are read and discarded. A list read never starts beyond the tail. The
writeback is three edges after the last walk slot whatever the outcome, so a
first-entry match still writes its row at *s* + 6.

The next request starts while the walk is in progress and its first list read
follows the last slot of the walk directly. Requests therefore start every *W*
cycles, two for lists at most two deep, and one more cycle for each further
entry walked.

Stalls
~~~~~~

These are the only stalls. There is no bypass between requests.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Stall
     - Rule
   * - start, row stage busy
     - A request starts only when the row stage is empty or its request enters
       the walker in the same cycle.
   * - start, bucket write
     - The writeback owns the bucket RAM at its edge. A start whose read would
       meet it waits one cycle, which the row stage absorbs, so no walk slot is
       lost.
   * - start, same bucket
     - A request does not start while a request on the same bucket is in the
       row, walk or tail stage, or while the write buffer holds an entry of that
       bucket. It then reads the row, the entries and the next pointers after
       the earlier request has written them, so no forwarding is needed.
   * - start, response credit
     - A request starts only when one of four response credits is free. A
       credit returns when the response leaves or, for a request with no
       response, at its writeback.
   * - start and walk entry, debug hold-off
     - See *Debug port*.
   * - walker yield
     - When both write buffer slots are full, the walker issues no read that
       cycle, so every store with a waiting entry drains one.

The list RAM write buffer has two slots shared by both stores. An appended
entry goes into it at the writeback and reaches its RAM at the next edge at
which the walker does not read that RAM. A write into a RAM therefore never
waits on a read of the same cycle. Entries of one store drain one per cycle,
and the two stores drain in parallel.

The response register and a three-entry queue behind it hold the responses.
With ``rsp_ready`` held high the credits never stop a start.

Reference behaviour
-------------------

The bank acts as if each request were processed alone, in acceptance order,
by these rules. Store *S* is the store the request walks (posted for a header,
unexpected for an insert) and store *Q* the other one.

After the init walk every bucket row is zero, ``next[i]`` is (*i* + 1) modulo
256 in both stores, each free head is 0 and each free count is 256. A list
RAM word that has never been written reads as an unspecified value.

The walk starts at the head of the bucket's *S* list, if that list is
non-empty, and follows ``next`` up to the tail. The first entry *e* whose key
equals the request key is a match. Its predecessor in the list is *p*.

On a match:

* If *e* is the head and the tail, the *S* list becomes empty and its head and
  tail fields are set to 0.
* If *e* is the head only, the head becomes ``next[e]``.
* If *e* is the tail only, the tail becomes *p* and ``next[p]`` keeps its value.
* If *e* is neither, ``next[p]`` becomes ``next[e]``.
* ``next[e]`` becomes the *S* free head, the free head becomes *e*, and the
  free count rises by one. The entry's word stays in its RAM.
* A response of kind 0 is sent (see *Responses*).

With no match and a free *Q* entry:

* The new entry *n* is the *Q* free head. The free head becomes ``next[n]`` and
  the free count falls by one. When the count reaches 0 the head keeps that
  value. ``next[n]`` keeps its value.
* If the *Q* list is non-empty, ``next[tail]`` becomes *n* and the tail
  becomes *n*. Otherwise head and tail become *n* and the non-empty bit is set.
* The request word is written to entry *n* of store *Q*.
* ``stat_hdr_queued`` (header) or ``stat_ins_queued`` (insert) pulses.

With no match and the *Q* store full, a header is rejected with a no-buffer
response and an insert is dropped with a ``stat_ins_dropped`` pulse. Nothing
else changes.

Responses
---------

A response leaves in acceptance order through a standard valid and ready
handshake.

.. list-table::
   :header-rows: 1
   :widths: 18 27 27 14 14

   * - Request
     - ``rsp_data`` address, counter
     - ``rsp_data`` slot
     - ``rsp_ring``
     - ``rsp_kind``
   * - header, match
     - from the posted entry
     - header slot[13:0]
     - posted entry
     - 0
   * - insert, match
     - from the insert
     - entry's slot[13:0]
     - insert
     - 0
   * - header, rejected
     - 40'hFF_FFFF_FFFF, 0
     - header slot[13:0]
     - 0
     - 1

The length of a match is the smaller of the two lengths, and the length of a
no-buffer command is the header length. ``rsp_first`` is 1 only for a match at
position 0 of a request accepted with ``req_first`` = 1. An insert that is
queued or dropped sends no response.

Debug port
----------

``dbg_req_address`` is {select[2:0], index[7:0]}. One debug request is served
at a time and ``dbg_req_ready`` is a register. The answer comes in a single
cycle with ``dbg_rsp_valid`` and never waits for ``rsp_ready``.

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Select
     - Word
     - Served in
   * - 0
     - bucket row ``index`` in [33:0], zero above
     - an idle bucket RAM cycle
   * - 1
     - posted entry ``index``
     - an idle posted RAM cycle
   * - 2
     - unexpected entry ``index``
     - an idle unexpected RAM cycle
   * - 3
     - next pointers and free lists (below)
     - any cycle without a writeback
   * - 4 to 7
     - zero
     - the next cycle

.. list-table:: Select 3 word
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [7:0]
     - unexpected ``next[index]``
   * - [15:8]
     - posted ``next[index]``
   * - [39:32]
     - posted free head
   * - [56:48]
     - posted free count (0 to 256)
   * - [71:64]
     - unexpected free head
   * - [88:80]
     - unexpected free count (0 to 256)

Every other bit of the select 3 word is zero.

A RAM debug read takes a RAM cycle that no start, walk read, writeback or
buffer drain needs, and its word arrives two edges later. Once a debug request
has waited 8 cycles, no request starts and no request enters the walker until
it has been served. The walk in progress finishes, the buffer drains and the
RAM falls idle. A debug read is therefore answered at most 16 cycles after
the edge that accepted it when the walk in progress has at most two entries
left to read. Each further entry of that walk adds one cycle.

Each debug word equals the reference value after some prefix of the accepted
requests. When the bank has accepted no request for 800 cycles with
``rsp_ready`` high, every earlier request has been written back and drained,
and debug reads return the reference values exactly.

Init walk and reset
-------------------

``rst_n`` is registered once. While it is low, and for 256 cycles after it
rises, ``req_ready`` and ``dbg_req_ready`` are low. In those 256 cycles the
bank writes zero to bucket rows 0 to 255 and ``next[i]`` = *i* + 1 in both
stores, one index per cycle, and sets both free heads to 0 and both counts
to 256. ``init_done`` and ``req_ready`` rise together, 257 cycles after the
first cycle with ``rst_n`` high. The list RAMs are not cleared. A reset drops
every request and response in the bank.

Size and timing
---------------

The figures below come from synthesis of ``tmu_bank`` alone with the project's
mapping (SS libraries, 1,250 ps) and OpenSTA on the unplaced netlist with
ideal clocks and no wires, so they are estimates until the bank is placed.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Value
   * - standard cells
     - 31,343 (7,320 um2 with the macros)
   * - flops
     - 5,967, of which 4,096 are next pointers
   * - clock gates
     - 512
   * - worst internal path (tail request to the bucket RAM write data)
     - 596 ps slack
   * - walker next-pointer mux to the list RAM address
     - 625 ps slack
   * - ``rsp_ready`` (750 ps input delay) to the response queue enables
     - 198 ps slack

Most of the logic is the four 256:1 next-pointer read ports (walk and free,
one of each per store) and the write decoders. The walk port of each store
cannot be shared with its free port, because a writeback needs the free port
in the same cycle as the next walk reads through the walk port.

Pipeline model
--------------

``model/murphi/bank_pipeline.m`` follows the pipeline above cycle by cycle,
with its bucket rows, list RAM keys, next pointers, free lists, response
credits, write buffer and every stall in the table, and no other stall or
bypass. Each cycle it takes any request (header or insert, any bucket, any
key) or none. A sequential reference model carried in the state applies each
request when it is accepted and queues the response it expects. The model
checks:

* ownership and order: whenever the bank is quiet, the lists read through the
  next pointers equal the reference lists in order, every entry is in exactly
  one bucket list or its free list, and the free lists equal the reference
  free lists entry by entry,
* data: every response has the kind, matched entry and first-entry flag of the
  reference, and the walker never reads an entry that is free or still in
  the write buffer (such a read is a read of an undefined value),
* bounds: no write buffer or response queue overflow, no two next-pointer
  writes to one store in a cycle, and a free tail stage whenever a walk ends,
* deadlock: every state has a successor that differs from it.

``make -C model/murphi bank`` runs two sizes. Both have two buckets and two keys
(scalarsets).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Run
     - States
     - Time (3 threads)
     - Result
   * - 3 entries per store, 2 buffer slots, ``rsp_ready`` high
     - 13,664,592
     - 101 s
     - no error
   * - 2 entries per store, 1 buffer slot, ``rsp_ready`` free
     - 942,960
     - 11 s
     - no error

The second run lets ``rsp_ready`` fall in any cycle, so credits run out, and
fills its single buffer slot often, so the walker yields. Lists of three
entries with ``rsp_ready`` free ran past five minutes and were cut.

The model leaves out the debug port and its hold-off, the init walk (it starts
from the state after it), the payload fields (a response is checked by its
matched entry index), and ``req_first``. It renames the request tags so that
the walking request always carries tag 0, and it treats next pointers that
no rule reads again (the successor of a tail, of the last free entry, of a new
entry) as undefined. At three entries per store the list RAM is never busy
long enough to fill both buffer slots, so the buffer bound rests on the unit
testbench case below.

Each line below is a counterexample met while the pipeline was designed.
The top-level testbench must reproduce each case on one bank (buckets *b0* to
*b6* distinct, keys *k0* to *k2* distinct, requests back to back).

.. list-table::
   :header-rows: 1
   :widths: 28 38 34

   * - Case
     - Requests
     - Expected outcome
   * - follower behind a request in the tail stage (model, same-bucket check
       without the tail stage)
     - header *k0*/*b0*, header *k0*/*b1*, header *k0*/*b0*, then inserts
       *k0*/*b0*, *k0*/*b0*, *k0*/*b1*
     - the three headers are queued, and the inserts match the first, third
       and second header in that order
   * - follower reads an entry still in the write buffer (model, same-bucket
       check without the buffer)
     - header *k1*/*b0*, header *k0*/*b0*, header *k0*/*b1*, insert
       *k0*/*b0*, insert *k1*/*b0*, insert *k0*/*b1*
     - the first insert matches the second header, the second insert the
       first header, the third insert the third header
   * - two buffered postings and a third append (unit testbench, one shared
       buffer without the yield overflowed)
     - two postings with other keys in each of *b3* to *b6* (settled), then
       inserts *k0*/*b0*,
       *k1*/*b1* and headers *k2* to *b3*, *b4*, *b5*, *b6*, then headers
       *k0*/*b0*, *k1*/*b1*
     - the first four headers are queued as unexpected, the last two match
       the two inserts, no entry is lost

Unit testbench
--------------

``make -C tests/unit/tmu_bank`` builds ``tests/unit/tmu_bank/tb_bank.sv`` with
Verilator and the kit's clock gate model, runs it, and then runs it again with
a reference that takes the newest match instead of the oldest, which must
fail. The testbench compares every response and statistic with its own
sequential reference and, after each phase, reads every bucket row, every
next-pointer word and every written entry through the debug port.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Phase
     - Result
   * - init walk
     - ``init_done`` after 257 cycles, tables equal the reference
   * - first-entry match on an idle bank
     - ``rsp_valid`` registered 5 edges after the request
   * - 16 header and insert pairs on one key and one bucket, both orders
     - pass
   * - the three cases above
     - pass, both buffer slots held in 2 cycles
   * - 40 postings in one bucket matched out of order
     - pass
   * - 3,000 random requests on 12 keys and 4 buckets, 20% gaps, 30% of
       cycles with ``rsp_ready`` low
     - pass
   * - 64 headers on one-entry lists in distinct buckets
     - accepted in 127 cycles
   * - both stores full, rejects and drops, then drained
     - pass
   * - 60 debug reads during 600 back-to-back requests on one-entry lists
     - worst 4 cycles from acceptance to answer
   * - 20 debug reads during 200 headers walking two-entry lists, which keep
       the bucket and posted RAMs busy
     - worst 11 cycles, served through the hold-off
   * - whole run
     - 2,510 responses, 0 mismatches, fault run fails as it should
