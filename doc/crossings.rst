Clock-domain crossings
======================

Three FIFOs carry data between pkt_clk and core_clk. Headers cross from the
parser into ``tmu_hdr_fifo``, DMA commands leave through ``tmu_dma_fifo``, and
completion tokens return through ``tmu_token``. Each FIFO keeps a binary and a
Gray pointer on each side. Only the Gray pointers and the levels of the clear
handshake cross, every one of them straight from a flop and through a
two-flop ``tmu_sync``. The core side is the master of each FIFO's clear
handshake (``tmu_fifo_clear_master``) and the pkt side is the slave
(``tmu_fifo_clear_slave``). The same unit also holds ``tmu_passthru`` and
``tmu_clock_reset``.

Header FIFO
-----------

``tmu_hdr_fifo`` holds 32 headers in two ``tmu_regfile_32x46`` macros. The
low macro stores ``hdr_data[45:0]`` and the high macro ``hdr_data[91:46]``.
The write ports run on pkt_clk and the read ports on core_clk.

.. list-table::
   :header-rows: 1
   :widths: 22 10 12 56

   * - Port
     - Dir
     - Clock
     - Function
   * - ``hdr_valid``
     - in
     - pkt
     - A header is offered.
   * - ``hdr_ready``
     - out
     - pkt
     - Register. The FIFO takes ``hdr_data`` at every edge where both are high.
   * - ``hdr_data[91:0]``
     - in
     - pkt
     - Written into the macros at the transfer edge.
   * - ``header_available``
     - out
     - core
     - Register. At least one header has not been read.
   * - ``header_read``
     - in
     - core
     - Reads the head at this edge. It is ignored while ``header_available``
       is low.
   * - ``header_data[91:0]``
     - out
     - core
     - Macro output, valid in the cycle after the edge of ``header_read``.

``header_available`` already accounts for a read at the same edge, so
``tmu_dispatch`` can read one header per core cycle. ``hdr_ready`` likewise
accounts for a write at the same edge. A header becomes readable only after
its write pointer has passed the synchronizer, so a slot is never read in the
core cycle in which its write completes.

DMA command FIFO
----------------

``tmu_dma_fifo`` holds 32 commands in two ``tmu_regfile_32x46`` macros,
``dma_data[39:0]`` in the low macro and ``dma_data[79:40]`` in the high one,
with the top six bits of each written as zero. The write ports run on
core_clk and the read ports on pkt_clk.

.. list-table::
   :header-rows: 1
   :widths: 22 10 12 56

   * - Port
     - Dir
     - Clock
     - Function
   * - ``dma_write``
     - in
     - core
     - Writes ``dma_data`` at this edge. It must be low while ``dma_full`` is
       high.
   * - ``dma_data[79:0]``
     - in
     - core
     - Written into the macros at the write edge.
   * - ``dma_full``
     - out
     - core
     - Register. It counts the write at the same edge, so every write made
       while it is low is kept. It is also high during a reset and the clear
       handshake.
   * - ``dma_cmd_valid``
     - out
     - pkt
     - Register. A command is offered.
   * - ``dma_cmd_ready``
     - in
     - pkt
     - The DMA engine takes the command at every edge where both are high.
   * - ``dma_cmd_data[79:0]``
     - out
     - pkt
     - Register.

The pkt side reads ahead. A command read from the macros waits at the macro
output, moves to a skid register when the port register is busy, and reaches
the port register as soon as it is free. The read is issued whenever fewer than
three commands are held in these stages, so the read address never depends on
``dma_cmd_ready``, and commands leave back to back at one per pkt cycle. The
FIFO therefore holds up to 35 commands, 32 in the macros and three in the
read-ahead stages.

Token FIFO
----------

``tmu_token`` is an eight-entry flop FIFO of 10-bit counter indices. The flops
are written on pkt_clk. The core side reads the head through a multiplexer
that is selected by its own read pointer. This is safe because a slot is read
only after its write pointer has passed the synchronizer.

.. list-table::
   :header-rows: 1
   :widths: 22 10 12 56

   * - Port
     - Dir
     - Clock
     - Function
   * - ``dma_tok_valid``
     - in
     - pkt
     - A token is offered.
   * - ``dma_tok_ready``
     - out
     - pkt
     - Register. The FIFO takes ``dma_tok_index`` at every edge where both
       are high.
   * - ``dma_tok_index[9:0]``
     - in
     - pkt
     - Counter index of the token.
   * - ``token_valid``
     - out
     - core
     - Register. A token is waiting.
   * - ``token_ready``
     - in
     - core
     - ``tmu_counters`` takes the token at every edge where both are high.
   * - ``token_index[9:0]``
     - out
     - core
     - Index of the head token.

Crossing latency
----------------

The latencies below hold for an idle FIFO whose two sides are running. In
simulation they depend only on the order of the clock edges, because
``tmu_sync`` has no metastability model. A receiving edge that coincides with
the sending edge samples the value from before that edge, so it does not
count. In silicon a synchronizer can take one more receiving edge.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - FIFO
     - From
     - To
   * - header
     - pkt edge that completes ``hdr_valid`` and ``hdr_ready``
     - ``header_available`` rises at the 3rd core rising edge strictly after
       it, so a ``tmu_dispatch`` that reads at once reads the header at the
       4th core rising edge strictly after the pkt write edge. That read is
       edge 0 of the first-entry hit schedule.
   * - DMA
     - core edge at which ``dma_write`` is taken
     - ``dma_cmd_valid`` rises at the 4th pkt rising edge strictly after it,
       and the command can be taken at the 5th.
   * - token
     - pkt edge that completes ``dma_tok_valid`` and ``dma_tok_ready``
     - ``token_valid`` rises at the 3rd core rising edge strictly after it,
       and the token can be taken at the 4th.

A full FIFO frees its space with the same delay in the other direction. A
slot freed by a read at one edge can be written again after the read pointer
has crossed, which takes three edges of the writing clock.

Clear handshake
---------------

A reset never moves a pointer that the other domain synchronizes. A FIFO
empties instead through a four-phase handshake, in which the master drives
the levels ``master_request`` and ``master_permit`` and the slave drives
``slave_request`` and ``slave_acknowledge``. Each level comes from a flop and
is synchronized by two flops on the other side. A domain's reset enters the handshake only as an
input to its state machine. It never forces a state, so a reset cannot drop a
level that the other side still waits on.

The sequence for a reset of either side is as follows:

1. The side entering reset stops its port. The master raises
   ``master_request`` and drops ``master_permit``. The slave raises
   ``slave_request``, and the master answers in the same way.
2. The slave sees ``master_request``, stops its port, holds its pointers at
   zero and raises ``slave_acknowledge``.
3. The master sees ``slave_acknowledge``. It holds its pointers at zero while
   ``master_request`` stays high, and it keeps it high until its own reset
   has ended and ``slave_request`` is low.
4. The master drops ``master_request`` and raises ``master_permit``. The
   slave sees the request fall, and once its own reset has ended it drops
   ``slave_acknowledge``, waits at least one settling cycle and restarts its
   port when it sees ``master_permit``.
5. The master sees ``slave_acknowledge`` fall, waits one settling cycle and
   restarts its port.

The slave stays in step 2 while its own reset lasts, and the master stays in
step 3 while its reset lasts. The slave's port is open only while it sees
``master_permit``, which falls at the core edge that takes a core reset, so
the pkt port closes within four pkt cycles of that edge and does not open
again until the core logic has left reset. A master that takes a reset after
step 4 withdraws the permit in ``RECALL``, holds its pointers at zero until it
sees ``slave_acknowledge`` fall, and then starts a new round. A reset that
arrives in the middle of a handshake is served by the same round or by one more round. Both sides in
reset together follow the same sequence. The settling cycles allow for a
synchronizer that resolves a pointer bit one edge later than the handshake
level, so a side never restarts from a pointer copy that is still changing.
Every port flag is a register loaded from the next state of its side, so a
port is low in every cycle after an edge that sampled its own reset, and it
can be high in the first cycle after the edge at which its side restarts.

The master states are ``RUN``, ``REQUEST``, ``CLEARED``, ``RELEASE``,
``RECALL`` and ``SETTLE``, and the slave states are ``RUN``, ``REQUEST``,
``ACKNOWLEDGE`` and ``SETTLE``. An unused encoding, or an unknown state in a four-state
simulation, leads to ``REQUEST``.

What is dropped
~~~~~~~~~~~~~~~

Every word in the FIFO when the pointers clear is lost, including commands in
the DMA read-ahead stages. A side that is not in reset keeps its port open
until it sees the request, or on the pkt side the permit fall, which takes up
to four cycles of its own clock after the other side's reset has reached its
logic. Words that it accepts in that time are lost with the rest. A word that
is still waiting at a port when the port closes is not taken and stays with
its sender. Nothing is dropped
without a reset, and no word accepted before a clear is delivered after it.

How long the ports stay low
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A side's port is low from the edge at which its own synchronized reset is
applied or from the edge at which it sees the request. The table gives the
number of edges of each clock, counted from the first edge that samples both
synchronized resets high, up to and including the edge after which the port
may be high again. For a domain's own reset that first edge is the second
edge after the first one that samples its pin high, and for the core reset
the fourth or the fifth, whichever falls between two hif edges, since the
core logic takes its reset through a register that changes only on hif
edges. The figures are
the range measured by the unit bench at 1.0 ns and 1.25 ns over 40 random
clock phases, with resets long enough for the handshake to wait on their
release.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Reset
     - pkt_clk cycles
     - core_clk cycles
   * - pkt alone
     - 2
     - 4 to 5
   * - core alone
     - 5 to 6
     - 6 to 7
   * - both, counted from the later release
     - 5 to 6
     - 6 to 7

A reset that ends before its handshake has reached step 3 adds the rest of
the handshake after its release. In the random runs, with resets of 1 to 12
cycles, every port was open again at most 14 pkt cycles and 12 core cycles
after the later release.

Power-up
~~~~~~~~

At power-up the handshake and synchronizer flops start at random values.
``rst_core_n`` and ``rst_pkt_n`` must be asserted together for at least 16
core_clk cycles, and they may then be released in any order. ``hdr_ready``,
``dma_tok_ready`` and ``dma_cmd_valid`` are low from the fourth pkt edge
after the core logic takes its reset until it has left reset and the
handshake is complete, and every word that a port takes after that is
delivered. Any later reset of one domain may be as short as one cycle.

The Murphi model ``crossing_clear.m`` checks these rules for both machines
with their synchronizers, from any value of every handshake and synchronizer
flop, with either clock up to three times the other and any handshake level
resolving a change one edge late. The pointer copies resolve without delay in
the checked runs. The resets may change at any time after
the power-up reset. The model checks that the pkt port is low from the
fourth pkt edge after the core logic takes its reset, that no word is
delivered after a clear that followed it, that no word taken outside the
four-cycle closing window of a reset is lost, and that both sides reach
``RUN`` within 48 core_clk edges once both resets stay high.

Pass-through
------------

``tmu_passthru`` moves ``pt_in_data[575:0]`` to ``pt_out_data[575:0]`` through
two registers on pkt_clk, with no reset and no enable, so the output follows
the input after two cycles. The two stages are separate ``always_ff`` blocks
so that the floorplan can place the first at the west end of the strip and the
second at the east end. The long path between them clears hold without
buffers.

Clocks and resets
-----------------

``tmu_clock_reset`` feeds every domain of ``tmu_top``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Output
     - Function
   * - ``core_clk_int``, ``hif_clk_int``, ``pkt_clk_int``, ``apb_clk_int``
     - The port clock through ``tmu_clock_mux``, or ``scan_clk`` when
       ``test_mode`` is high.
   * - ``hif_rst_n``, ``pkt_rst_n``, ``apb_rst_n``
     - The port reset through a two-flop ``tmu_sync`` on the domain clock.
       When ``test_mode`` is high the port reset is used directly, so the
       tester controls it.
   * - ``core_rst_n``
     - The synchronized core reset at the next core edge that a hif edge
       shares, held for at least two core cycles. When ``test_mode`` is high
       it is ``rst_core_n``.
   * - ``rob_rst_n``
     - The AND of the synchronized core reset and ``hif_rst_n`` at the next
       core edge that a hif edge shares, held for at least two core cycles.
       When ``test_mode`` is high it is the AND of the two port resets.

A port reset that is low at a rising edge of its domain clock is asserted in
the domain after the second such edge, and it is released the same way. The
core reset then waits for the next core edge that a hif edge shares, so it
is asserted after the third or fourth core edge, and a core reset of one
cycle lasts two. ``core_rst_n`` and ``rob_rst_n`` therefore start and end on
the same core edge when only the core reset is low. Every
flop applies its reset synchronously, because the ASAP7 scan flops have no
asynchronous reset, so each domain clock must run during its reset. The
reorder-buffer reset is formed on core_clk from ``hif_rst_n`` over the timed
hif to core path. Its register and that of ``core_rst_n`` change only on core
edges that a hif edge shares, found from a hif-domain toggle seen in the core
domain. Only the reorder-buffer reset enters the hif domain, and its paths
there have a whole hif cycle. The func constraints take that as a
multicycle exception, and the assertion ``rob_reset_on_hif_edges`` checks the
rule in every simulation. The hif side of ``tmu_ingest`` sees every
assertion at the hif edge on which it starts.

Verification
------------

The unit benches are in ``tests/unit/crossings`` and run with ``make`` in
that folder under Verilator (``--binary --timing``). One bench serves all
three FIFOs and gives each clock a random phase from the seed. The ``ratio``
option also draws both periods between 0.6 ns and 2.4 ns. The scoreboard
checks every delivered word against the words accepted, in order. A word may
be missing only if a reset fell within its time in the FIFO. A word accepted
before a handshake and delivered after it fails as stale. A port that is high
in a cycle after an edge that sampled its own reset fails, and so does a slot
read within one read-clock period of its write. Each reset ends with a write
waiting and the reader taking, so the first transfer after every reset is
checked.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Checks
   * - ``latency``
     - 20 idle transfers at random offsets, each at exactly the edge given
       under *Crossing latency*
   * - ``burst``
     - a full FIFO drains at one word per read cycle, 33 headers, 36
       commands and 9 tokens including a write that was waiting
   * - ``resume``
     - resets of 24 cycles, pkt alone, core alone and both, with the port-low
       lengths above
   * - ``random``
     - 60 rounds of random traffic, each ending in a reset of the write side,
       the read side or both, of 1 to 12 cycles at random offsets
   * - ``powerup``
     - 32 power-ups from random handshake and synchronizer values, with
       each master state forced in turn, words offered from the start, the
       core reset reaching the FIFO up to four core cycles after the pkt
       reset, and the two resets released together or the core reset up to
       60 core cycles later. A pkt port that is high from the fourth pkt
       edge after the core reset was taken fails, and so does a lost word
       that was taken outside the closing window of a reset
   * - ``faults``
     - pointers that are not cleared, and a port left open during the
       handshake, must each make the ``random`` run fail
   * - ``tb_clock_reset``
     - clock selection in both modes, the two-edge synchronizers of the
       hif, pkt and apb resets, resets moving only at their domain edges,
       ``rob_rst_n`` moving only on hif edges, low whenever the core logic
       takes a core reset and seen by a hif edge in every assertion. The
       core reset must be taken at the third or fourth core edge after the
       first low sample of ``rst_core_n``, whichever falls between two hif
       edges, and at the third edge when the hif reset is sampled low at
       the two hif edges before that core edge and at the one after it.
       Core pulses inside 24 long hif resets exercise that case. At the
       first and last hif edges of a hif reset either edge is allowed, and
       the edges off the hif pattern are counted. With the hif phase flag
       forced high (``+fault_phase``) the run must fail.
   * - ``tb_passthru``
     - 2,000 random bus words, each out two cycles after it went in

A four-state run under Icarus (``tb_crossing_xcheck``) checks that every
control output of the three FIFOs is known from the third reset edge on.
With 12 seeds all 266 runs passed, and every fault run failed as it should.
The benches do not model a synchronizer that resolves one edge late, which is
what the settling cycles of the handshake are for.
