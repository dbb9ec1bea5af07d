Integration
===========

Akutan-TMU is placed once per 400G port, with the host interface to the north,
the packet parser to the west, the DMA engine to the east and the APB and test
controls to the south. The die is 291.438 x 208.17 um and its core runs from
1.08 to 290.358 um in x and from 1.08 to 207.09 um in y. The three banks stand
in one row along the south core edge, up to y = 156.24 um, under the strip
that holds the top logic. The receive bus from the parser to the DMA engine
passes through the block with a fixed latency of two pkt_clk cycles. Every
port and its word format are defined in *Akutan-TMU interface*.

Hand-off views
--------------

``make handoff`` gathers the views of both levels under
``build/handoff/tmu_top/`` and ``build/handoff/tmu_bank/``, with a
``SHA256SUMS`` file over them. It fails, and gathers nothing, when any view
is missing. The GDS of ``tmu_top`` contains the three banks.

The figures in these notes name the runs of the third whole build
(``rel3b_build`` and ``rel3c_build``, commit d972125). The release run of
1.0 (``release_1_0_build``, commit 69f4fec) produced the same final netlists,
DEF and SPEF at both levels, so they hold for the release.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - View
     - Files a level
     - Contents
   * - database
     - ``<level>.odb``
     - the routed and filled layout
   * - GDS
     - ``<level>.gds``
     - the layout with the standard cells, the SRAM and register-file
       macros as abstracts only
   * - LEF
     - ``<level>.lef``
     - outline, pins and obstructions
   * - Liberty
     - ``<level>_SS.lib``, ``_TT.lib``, ``_FF.lib``;
       ``<level>_shift_SS.lib``, ``_shift_TT.lib``, ``_shift_FF.lib``
     - timing model of the functional mode and of shift mode, one corner
       and mode a file, each written in a timer session of its own
   * - netlist
     - ``<level>.v``
     - the final Verilog netlist with the scan chains
   * - SPEF
     - ``<level>_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - parasitics extracted from the final layout
   * - SDC
     - ``<level>.func.sdc``, ``<level>.shift.sdc``
     - constraints of each mode, as the timer resolves them on the final
       layout

ASAP7 has one set of RC extraction rules, with one process corner, so the
three SPEF files of a level are one extraction, as the sign-off's are. The
top is built and signed off on the bank's functional timing views; the
shift-mode views are for the chip's own shift timing, and sign-off times
both modes flat on the netlists and the SPEF. The SDC of ``tmu_top`` leaves out the neighbour's driving
cell, and that of ``tmu_bank`` keeps the driver it is signed off with. The
hold table by corner, mode and clock pair, with the shift rows split by the
clock tree at each end and the hold-buffer area of each level, is written by
``make check-hold-table`` (document *Own checks*, section *Hold table*).

The macros have a typical timing view only, which the constraints derate by
10% in each direction, so every figure that depends on a macro is an
estimate.

Pins
----

Signal pins lie on M5 on the north and south edges and on M6 on the west and
east edges. Each group is confined to the region below. Within a region the
pins are placed again after global placement, so the exact positions are
those of the hand-off LEF.

.. list-table::
   :header-rows: 1
   :widths: 34 10 8 30 18

   * - Ports
     - Edge
     - Layer
     - Region (um)
     - Pins
   * - ``scan_clk``, ``pkt_clk``, ``core_clk``, ``hif_clk``, ``apb_clk``
     - north
     - M5
     - x = 143.772, 144.732, 145.692, 146.652, 147.612
     - 5, fixed
   * - ``hif_*``
     - north
     - M5
     - x = 41.08 to 250.358
     - 195
   * - ``pt_in_data``
     - west
     - M6
     - y = 2.08 to 156.24, beside the bank row
     - 576
   * - ``hdr_*``
     - west
     - M6
     - y = 157.24 to 205.09, beside the strip
     - 94
   * - ``pt_out_data``, ``dma_*``
     - east
     - M6
     - y = 3.08 to 205.09
     - 670
   * - ``apb_*``, ``rst_*``, ``scan_*``, ``test_mode``
     - south
     - M5
     - x = 265.408 to 290.358, east of the bank row
     - 114
   * - ``VSS``, ``VDD``
     - over the core
     - M9
     - straps 1.6 um wide over the core height, VSS centred at
       x = 6.08 + 21.6k and VDD at x = 8.08 + 21.6k, k = 0 to 13
     - 14 each

The five clock pins are 0.024 x 0.084 um and stand 0.96 um apart, with the
four test clock muxes fixed one a row beneath them.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Clock
     - Period
     - What the chip must supply
   * - ``core_clk``
     - 1.25 ns
     - from the NIC PLL
   * - ``hif_clk``
     - 2.5 ns
     - from the same PLL, divided outside the block, with its rising edges
       on every other core_clk rising edge at the pins
   * - ``pkt_clk``
     - 1.0 ns
     - from the Ethernet PLL, asynchronous to the others
   * - ``apb_clk``
     - 10 ns
     - asynchronous to the others
   * - ``scan_clk``
     - 10 ns
     - from the tester, used in shift mode only

Every path between core_clk and hif_clk is timed as a synchronous path, so
the chip must deliver both clocks to their pins with the alignment it
assumes at the host-interface neighbour. The specification asks the two
trees inside the block to match within 30 ps in mean and in maximum
insertion, and limits insertion to 350 ps. The host-interface neighbour
matches the insertion below. The figures are those of the own clock-target
check (``scripts/clock_targets``), flat over both levels, on the final files
of the third whole build, commit d972125 (run ``rel3b_build``), from the
clock port to every register clock pin; they miss the 350 ps insertion at SS
and the 30 ps match in mean at SS, as the README's table says.

.. list-table::
   :header-rows: 1
   :widths: 12 14 37 37

   * - Corner
     - Clock
     - Mean insertion (ps)
     - Earliest and latest register (ps)
   * - SS
     - core_clk
     - 336.4
     - 300.7 to 430.8
   * - SS
     - hif_clk
     - 375.9
     - 360.4 to 409.5
   * - TT
     - core_clk
     - 271.7
     - 238.3 to 348.5
   * - TT
     - hif_clk
     - 299.3
     - 284.3 to 329.2
   * - FF
     - core_clk
     - 238.7
     - 206.2 to 307.4
   * - FF
     - hif_clk
     - 260.1
     - 244.9 to 287.9

Port budgets
------------

Budgets are external delays in ps against the mean arrival of the port's
clock at the block's registers. The constraints drive every input with a
BUFx2_ASAP7_75t_R and load every output with 4 fF. The chip's wiring and the
neighbour together must stay inside the maximum delay. Every input must
arrive no earlier than 60 ps after the clock edge, and the block holds every
output for at least 40 ps after it.

.. list-table::
   :header-rows: 1
   :widths: 34 16 25 25

   * - Ports
     - Clock
     - Input max / min
     - Output max / min
   * - ``hif_*``
     - hif_clk
     - 1000 / 60
     - 1000 / -40
   * - ``pt_in_data``, ``pt_out_data``
     - pkt_clk
     - 550 / 60
     - 550 / -40
   * - ``hdr_*``, ``dma_*``
     - pkt_clk
     - 450 / 60
     - 450 / -40
   * - ``apb_*``
     - apb_clk
     - 4500 / 60
     - 4500 / -40
   * - ``rst_*``
     -
     - 1000 to the synchronizers, clock latency ignored
     -

Shift mode puts scan_clk on every tree through the test clock muxes, with
``test_mode`` and ``scan_en`` at 1 and the functional clock ports at 0.

.. list-table::
   :header-rows: 1
   :widths: 34 16 25 25

   * - Ports
     - Clock
     - Input max / min
     - Output max / min
   * - every functional input, ``rst_*`` included
     - scan_clk
     - 4500 / 60
     -
   * - ``scan_in``, ``scan_out``
     - scan_clk
     - 4500 / 60
     - 4500 / -40

``test_mode`` and ``scan_en`` are held by case analysis in both modes, at 0
in functional mode and at 1 in shift mode, so their changes are not timed.
The chip must hold ``test_mode`` static and ``scan_en`` at 1 for every
scan_clk edge of a shift. These paths are left untimed on purpose:

.. list-table::
   :header-rows: 1
   :widths: 10 38 52

   * - Mode
     - Not timed
     - Reason
   * - func
     - paths from ``scan_in`` and to ``scan_out``
     - the chains stand still, so ``scan_in`` reaches no pin that is taken,
       and nothing captures ``scan_out``
   * - func
     - paths to the ``SI`` pin of every scan flop, apart from the hop out of
       the lockup latch
     - every ``SE`` pin is on the ``scan_en`` tree, which is held at 0
   * - func
     - hold from the reset ports, and hold between core_clk and pkt_clk or
       apb_clk
     - these are asynchronous and pass synchronizers, Gray-pointer FIFOs or
       the APB handshake, and their setup is bounded at 1.0 ns
   * - shift
     - paths to the ``D`` pin of every scan flop
     - ``scan_en`` is 1 at every shift edge, which the scan shift
       simulation's check asserts
   * - shift
     - paths to the functional outputs
     - the neighbours shift from their own scan inputs, so nothing captures
       these outputs

Neighbours in shift mode
------------------------

In chip-level shift every neighbour shifts too. No neighbour may capture a
functional output of the block, which toggles with the shift data. The
functional inputs, including the resets, may toggle and are timed at 4.5 ns
against scan_clk. The scan ports are timed at 4.5 ns against scan_clk.
``test_mode`` is 1 and static for the whole test, and each reset
synchronizer is then bypassed by its port reset, so the tester controls the
resets directly. In functional operation both ``test_mode`` and ``scan_en``
are 0 and ``scan_out`` carries nothing of use.

The block has ``SCAN_CHAINS`` = 2 x ``NUM_BANKS`` + 4 chains, 10 at three
banks, on ``scan_in[9:0]`` and ``scan_out[9:0]``.

Resets and ingest enable
------------------------

At power-up the four resets (``rst_core_n``, ``rst_hif_n``, ``rst_pkt_n``,
``rst_apb_n``) must be asserted low together for at least 16 core_clk cycles
with every clock running, and every clock must keep running until the clear
handshakes of the crossing FIFOs have completed. Software then brings the
block up as follows:

#. Wait until ``STATUS.init_done`` reads 1.
#. Write ``CTRL`` with bit 0 set and ``apb_pstrb[0]`` set.
#. Let the host post from sequence 0.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Address
     - Register
     - Bits used here
   * - 0x004
     - ``CTRL``
     - bit 0 ``ingest_en``, cleared by a core or hif reset, written only when
       ``apb_pstrb[0]`` is set. Bit 1 ``stats_clear``.
   * - 0x008
     - ``STATUS``
     - bit 0 ``init_done``, 1 once every bank has finished its init walk and
       the counters are zeroed. Bit 1 ``ingest_en``.
   * - 0x064
     - ``STAT_POST_FLUSHED``
     - postings dropped while ``ingest_en`` was 0

While ``ingest_en`` is 0 every posting is accepted and dropped. After a core
or hif reset, software must wait until the host's postings from before the
reset have drained, which it sees when ``STAT_POST_FLUSHED`` stops rising,
then set ``ingest_en`` again, and the host posts again from sequence 0.

A core reset loses every queued posting and header, every header, DMA
command and token in flight, and every counter value. A pkt reset loses the
headers, commands and tokens in the crossing FIFOs, and a match whose
command is lost has still consumed its posting. The chip's own error
handling must recover the packet slots and host buffers of those messages,
because the block keeps no record of them.

No-buffer command
-----------------

A header that finds neither a matching posting nor a free unexpected entry
leaves as one DMA command with the reserved buffer address and counts in
``STAT_HDR_DROPPED`` (0x054). The DMA engine drops the message, frees the
slot and returns no token for it.

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - ``dma_cmd_data``
     - Field
     - Value
   * - [79:40]
     - buffer address
     - 40'hFF_FFFF_FFFF
   * - [39:24]
     - length
     - ``hdr_data[35:20]``, the header's length
   * - [23:10]
     - packet slot
     - ``hdr_data[13:0]``, the header's slot [13:0]
   * - [9:0]
     - counter index
     - 0

The host must therefore never post the buffer address 40'hFF_FFFF_FFFF.

Power
-----

The figures are the sign-off's power check, which runs the workload on the
final netlist with extracted parasitics, core_clk at its 1.25 ns period, in
functional mode at TT, on the final files of the third whole build, commit
d972125 (run ``rel3c_build``). The SRAMs' share (95.7 mW of the top's figure) rests on their
typical-only views and is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 30 14 22 34

   * - Level
     - Mode
     - Power
     - Run
   * - ``tmu_top``, three banks included
     - func
     - 117.3 mW
     - ``rel3c_build``
   * - ``tmu_bank``, one copy
     - func
     - 20.4 mW
     - ``rel3c_build``
   * - both
     - shift
     - not measured: sign-off's power check runs the functional workload only
     -

The static IR drop limit of 3% per rail is shared between the levels because
their drops add: 2.0% for the top and 1.0% inside each bank. In the third
whole build, commit d972125, the top dropped 1.31% on VSS and 1.29% on VDD
and a bank 0.50% (run ``rel3c_build``). The analysis
feeds each rail at the block's M9 straps, which stand for the chip grid
above the block. The chip's own drop down to those straps is not part of
this limit and must be budgeted by the chip.

Layers
------

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Layer
     - Use in the block
     - Supply straps
   * - M1, M2
     - signals, and the supply rails of the rows
     - rails at 0.54 um
   * - M3, M4
     - signals
     -
   * - M5, M6
     - signals, with supply straps; a bank routes on M2 to M5 and leaves M6
       between its straps to the top
     - 5.4 um pitch
   * - M7
     - signals, with supply straps
     - 10.8 um pitch
   * - M8
     - supply only
     - 1.6 um wide at 5.4 um pitch
   * - M9
     - supply only, the block's supply pins
     - 1.6 um wide at 21.6 um pitch

The hand-off LEF obstructs every layer that the block occupies, so chip
signals do not cross the block, and the chip grid joins it on the M9 straps.
