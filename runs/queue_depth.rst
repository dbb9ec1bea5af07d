Request queue depth
===================

The dispatcher sends one request per core cycle, in order, to the request
queue of the bank that the key hashes to. When that queue is full the
dispatcher stalls, and every later request waits behind it even if its own
bank is idle. The first plan had banks taking one request every four cycles
and no queue, which gives well under one request per cycle with random keys.
The fix is a bank that takes a request every two cycles and a queue per bank.
This run sets the depth of that queue (``QUEUE_DEPTH`` in ``tmu_pkg``).

The run was::

   python3 model/throughput.py

It takes about 20 seconds. Keys are random 56-bit values hashed with the
contract's CRC-16 to a bank and a bucket. Headers and postings alternate, as
under round robin with both sources full, and every header meets its posting
within 64 requests on either side, so the lists stay short. The model reported
these lines for the list walks::

   walks beyond 2 entries: 0.00001 of requests, longest 3, rejected 0
   queue depth: 4

Results
-------

Sustained requests per core cycle over 200,000 requests (seed 1):

.. list-table::
   :header-rows: 1

   * - Queue depth
     - 3 banks
     - 4 banks
     - 5 banks
   * - 1
     - 0.8721
     - 0.9247
     - 0.9511
   * - 2
     - 0.9649
     - 0.9904
     - 0.9963
   * - 3
     - 0.9895
     - 0.9987
     - 0.9997
   * - 4
     - 0.9966
     - 0.9998
     - 1.0000
   * - 5
     - 0.9988
     - 1.0000
     - 1.0000
   * - 6
     - 0.9996
     - 1.0000
     - 1.0000
   * - 7
     - 0.9999
     - 1.0000
     - 1.0000
   * - 8
     - 1.0000
     - 1.0000
     - 1.0000

The depth is the smallest that reaches 0.995 requests per cycle at three and
at four banks. That is 4, which gives 0.9966 at three banks and 0.9998 at
four. A depth of 3 falls short at three banks (0.9895). Seeds 2, 3 and 4 give
0.9967 to 0.9972 at three banks with depth 4, so the choice does not rest on
one key sequence. Three banks need only 0.75 requests per cycle, so depth 4
leaves a wide margin there, and the 0.995 limit is what sets it.

With the first plan's four-cycle bank interval the same script finds no depth
and exits with status 1::

   python3 -c "import sys; sys.path.insert(0, 'model'); import throughput; \
       throughput.BANK_INTERVAL = 4; sys.exit(throughput.main())"


.. list-table::
   :header-rows: 1

   * - Bank interval, depth 4
     - 3 banks
     - 4 banks
     - 5 banks
   * - 4 cycles
     - 0.6292
     - 0.7938
     - 0.9142
   * - 2 cycles
     - 0.9966
     - 0.9998
     - 1.0000

Counter unit
------------

The same script models the counter RAM. Tokens arrive at 0.5 per core cycle
to random counters, four counters share a row, and a pending table of 16 rows
combines tokens by row. Each drain is a read-modify-write of one row and takes
two RAM cycles. One RAM cycle in 32 is kept for reads, and a read-modify-write
never spans it. The host polls all the time, two reads outstanding. A token
that finds the table full waits outside the unit, which is where
``dma_tok_ready`` is low.

.. list-table::
   :header-rows: 1

   * - Tokens
     - Entries
     - Offered
     - Accepted
     - Ready low
     - Waiting, peak
     - Occupancy, mean
     - Polls
   * - random
     - 16
     - 0.5006
     - 0.4996
     - 0.4833
     - 545
     - 15.32
     - 0.0627
   * - distinct rows
     - 16
     - 0.4991
     - 0.4688
     - 0.5309
     - 12,129
     - 15.53
     - 0.0625
   * - random
     - 32
     - 0.4998
     - 0.4998
     - 0.0139
     - 21
     - 16.18
     - 0.0637

Offered, accepted and polls are per core cycle, and ready low is the share of cycles in which a
waiting token is refused. The largest increment held for one counter in a
pending entry was 3.

The RAM drains at most 15 rows in 32 cycles (0.469 per cycle), because the
reserved read leaves an odd number of cycles in each period. Tokens to
distinct rows are held to that rate. Random tokens reach 0.5 per cycle only if
one in 16 of them combines with a pending row, and a full table of 16 rows out
of 256 gives exactly one in 16. The 16-entry table therefore runs at its limit.
It is full almost all the time, refuses a token in nearly half the cycles, and
the number of tokens waiting outside keeps growing over a long run. With 32
entries the same traffic is refused in 1.4% of cycles and at most 21 tokens
wait.

Open points
-----------

The 16-entry pending table does not absorb 0.5 tokens per cycle to random
counters with any margin. The counter unit was changed to 32 entries as a
result, with the write half of a drain allowed to wait over the reserved read
cycle, which this model does not include. The counter unit bench then saw a
token wait in 0.2% of cycles at 0.5 random tokens per cycle, against 21% with
16 entries (*Host-side units*).

The model leaves out APB counter reads, the latency of a host read beyond a
fixed two cycles, and a token that could merge into a row while that row is
being written. The dispatcher sees each queue as it stood at the start of the
cycle, which is the conservative case for a queue that is read and written in
the same cycle.
