Models
======

Two Murphi models check the matching protocol before and beside the RTL, a
third checks the clear handshake of the crossing FIFOs, and a Python model
sizes the request queues and the counter RAM schedule. The Murphi models are
checked with Rumur. ``make model`` runs all four outside CI.

Matching message model
----------------------

``model/murphi/matching.m`` follows every message that takes part in
matching. The host posts into the reorder buffer in any sequence order, the
buffer releases postings in sequence and rejects wildcards, the parser sends
headers through the header FIFO, and the dispatcher moves either source into
the bank's request queue. The bank keeps, for each bucket, a posted list and
an unexpected list as linked lists with head, tail and next pointers, and two
free lists that start as entries 0, 1 and so on and take freed entries back at
the head. A header walks the posted list and takes the oldest entry with an
equal key, and an insert walks the unexpected list the same way. A request
that finds no match is appended to its own list, or is rejected when its store
is full. A rejected header sends a no-buffer command and a rejected insert is
counted. The DMA engine takes the commands in any order.

The bank handles one request at a time. The reference that the bank is
compared against holds each store as a single list in dispatch order, with the
store size shared by all buckets.

A message that arrives in a state that does not expect it is an error. A
posting for a slot that is taken, a bank request of another kind, and a
command for a posting or header that is not outstanding all stop the check.

.. list-table:: Model size
   :header-rows: 1

   * - Constant
     - Value
     - Meaning
   * - ``POSTINGS``
     - 3
     - postings, sequence numbers 0 to 2
   * - ``HEADERS``
     - 3
     - headers from the parser
   * - ``KEYS``
     - 3
     - keys 0 and 2 share bucket 0, key 1 has bucket 1
   * - ``BUCKETS``
     - 2
     - buckets of the bank
   * - ``ENTRIES``
     - 2
     - entries of each store
   * - ``HEADER_FIFO_DEPTH``, ``QUEUE_DEPTH``, ``RESPONSE_SLOTS``
     - 2
     - header FIFO, bank request queue, commands in flight

This is the smallest size at which a header and an insert meet on one key, a
walk passes an entry of another key in the same bucket, and each store can be
full when a request arrives.

.. list-table:: Checks
   :header-rows: 1

   * - Property
     - How it is checked
   * - Every DMA command pairs a posting and a header with equal keys
     - The DMA engine compares the keys that the host and the parser sent.
   * - A posting or header is used at most once
     - A command for a posting or header that is no longer outstanding is an
       error.
   * - A header takes the oldest matching posting, an insert the oldest
       matching header
     - The bank's choice must be the entry that the reference finds.
   * - A request is queued or rejected exactly when the reference does so
     - The bank's outcome is compared with the reference for every request.
   * - No match is missed
     - No key is in a posted list and an unexpected list at once. Since the
       bank handles one request at a time, this holds in every state, not
       only at rest.
   * - Every rejected header yields exactly one no-buffer command
     - A no-buffer command is accepted only for a rejected header, and none
       is left rejected once every request has settled.
   * - Lists lose no entry
     - Free entries and listed entries add up to the store size in both
       stores.
   * - Wildcards never reach the bank and are counted
     - An insert of a wildcard posting is an error, and the count equals the
       number of wildcard postings released.
   * - Inserts arrive in sequence
     - An insert whose sequence number is below that of an earlier one is an
       error.
   * - No deadlock
     - From every reachable state, a state where every request has settled
       can be reached (a Rumur liveness property).

Deadlock detection is off in the generated checker, because the settled final
state has no successor and would count as a deadlock. The liveness property
covers the case instead.

.. list-table:: Result
   :header-rows: 1

   * - States
     - Rules fired
     - State size
     - Check time
     - Result
   * - 364,904
     - 1,236,992
     - 216 bits
     - 8 s on two threads
     - No error found

Generating and compiling the checker takes another 8 seconds.

The checks were seen to fail on copies of the model changed in one place each
and kept out of the repository:

.. list-table:: Changed copies
   :header-rows: 1

   * - Change
     - Reported failure
   * - A walk takes an equal key only at the tail of the list
     - match is not the oldest with that key
   * - An insert does not search the unexpected list
     - queued where the reference matches or rejects
   * - A rejected header sends no command
     - invariant "settled headers and postings" failed
   * - A wildcard posting is dropped at the port instead of written into its
       slot
     - liveness property "every request settles" violated

The last change is the reorder buffer deadlock of the design review (R3). The
head waits for a slot that is never written.

Choices made for the model:

* The dispatcher takes either source first, which covers round robin.
* The DMA engine takes commands in any order, which covers ``tmu_collect``
  serving a first-entry response ahead of others from the same bank.
* The bank stalls while no command slot is free, whatever the outcome of the
  request.
* The key of a wildcard posting is fixed at 0, because it is never compared.

The model leaves out:

* More than one bank. Banks share no state, and a header and an insert with
  one key always reach the same bank.
* The hash. A key's bucket is the key modulo ``BUCKETS``.
* Buffer addresses, lengths, packet slots and counter indices. A command
  carries only the posting and header it pairs.
* ``ingest_en``, duplicate and stale sequence numbers, the 64-entry window and
  resets of any domain.
* The bank pipeline, which is the subject of the second model.
* Tokens and counters, rings, ``rsp_first`` and debug reads.

Bank pipeline model
-------------------

``model/murphi/bank_pipeline.m``, run by ``make -C model/murphi bank``, follows
the bank's pipeline cycle by cycle with its bucket rows, next pointers, free
lists, write buffer and response queue. Its size, results, what it leaves out
and the counterexamples that became testbench cases are given in *Match bank*,
Pipeline model.

Clear handshake model
---------------------

``model/murphi/crossing_clear.m``, run by ``make -C model/murphi crossing``,
follows the master and slave of one crossing FIFO's clear handshake with
their synchronizers, from any value of every handshake and synchronizer flop
and with the resets changing at any time after the power-up reset. Its rules,
checks, results and what it leaves out are given in *Clock-domain crossings*,
Power-up. It runs once with the slave side writing (header and token FIFOs)
and once with the master side writing (DMA command FIFO), and once on the
handshake without the run permit, where the invariant "pkt port low while the
core logic is in reset" must fail.

Throughput model
----------------

``model/throughput.py`` is a cycle model of the dispatcher and the banks. Keys
are random 56-bit values, hashed with the CRC-16 of the key to a bank and a
bucket. Headers and postings alternate, one request per core cycle, and every
header meets its posting within 64 requests on either side so that lists stay
short. The dispatcher sends requests in order. A request goes straight to its
bank when the queue is empty and the bank is ready, or joins the queue, or
stalls the dispatcher when the queue is full. A bank takes a request every
two cycles, plus one cycle for each entry walked beyond two, and keeps its
lists to find how far each walk goes.

The model reports sustained requests per core cycle for three, four and five
banks and queue depths 1 to 8, and picks the smallest depth that reaches 0.995
at three and at four banks. It exits with status 1 when no depth does. The
chosen depth is 4. The figures are in the run record *Request queue depth*.

The same script models the counter RAM. Tokens to random counters arrive at
0.5 per core cycle into a 16-entry pending table that combines them by row.
Each drain is a two-cycle read-modify-write, one RAM cycle in 32 is kept for
reads, and the host polls all the time. The model reports the accepted token
rate, how often a token is refused, and the table occupancy, for random
counters, for tokens to distinct rows, and for a 32-entry table.

The model leaves out APB counter reads, host read latency beyond a fixed two
cycles, and the merge of a token into a row while that row is being written.
The dispatcher sees each queue as it stood at the start of the cycle. It
uses a fixed seed and runs in about 20 seconds.

Running the models
------------------

``model/murphi/Makefile`` generates each checker into ``build/murphi``,
compiles it with ``-O2 -mcx16`` and runs it. A target fails when the checker
reports an error, runs past the time limit, or ends without the line "No
error found".

.. list-table::
   :header-rows: 1

   * - Target
     - Model
   * - ``messages``
     - ``matching.m``
   * - ``bank``
     - ``bank_pipeline.m`` (rules in ``bank.mk``)
   * - ``crossing``
     - ``crossing_clear.m`` in its three forms (rules in ``crossing.mk``)
   * - ``all``
     - all three

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Use
   * - ``OUT``
     - ``build/murphi``
     - generated C, checkers and logs
   * - ``THREADS``
     - 2
     - threads of each checker
   * - ``TIMEOUT``
     - 300
     - seconds before a run counts as failed
   * - ``CROSSING_TIMEOUT``
     - 3600
     - the same for the clear handshake model
