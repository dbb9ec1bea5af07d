Power-up and hif reset mends
============================

Two more faults of the release 1.0 RTL, each shown by a top-level
simulation with legal input, were mended on top of the RTL of the run record
*Mended RTL build*, and a new layout of both levels with every mend of both
records was laid out in one build. Its bank is finished and signs off, and its
top has been taken through its eco stages and fails sign-off on four timing
and clock items. Figures are at SS unless a line says otherwise, and
each names its run in ``runs/runs.csv``.

RTL changes
-----------

**Clear handshake at power-up and under a core reset.** The master of each
crossing FIFO's clear handshake waited in ``RELEASE`` for the acknowledge to
fall whatever its own reset did, with its request low. At power-up its state
starts at a random value and the core reset reaches it through
``core_reset_held`` only three or four core edges after the pin, so it could
sit in ``RELEASE`` while the slave was held in ``ACKNOWLEDGE`` by the pkt
reset. Once the pkt reset ended, the slave reopened its port while the core
logic was still in reset, and the master's next request cleared the words
it had taken. The master now drives a third level, ``master_permit``, high
only from ``RELEASE`` on and low from the first core edge that takes a core
reset, and the slave goes from ``SETTLE`` to ``RUN`` only once it sees the
permit, and back to ``SETTLE`` if the permit falls. A reset that arrives in
``RELEASE`` while the acknowledge is still seen goes to a new state,
``RECALL``, with both levels low, until the acknowledge falls, so that an old
acknowledge is never taken as the answer to a new request. The port-open
figures of *Clock-domain crossings* (How long the ports stay low) did not
move in the unit bench's 40 phases.

**hif reset with a released posting waiting.** A released wildcard leaves
the read stage at once and is counted, while a normal posting waits in the
insert register until the dispatcher takes it. Both registers were cleared
by the reorder-buffer reset, which a hif reset asserts, so a hif reset lost
a released posting while a wildcard released after it had been counted. The
read stage and the insert register now take only the core reset, so a
released posting that is not a wildcard reaches its bank after a hif reset,
and no slot is read while the reorder-buffer reset is low, since the fill
toggles clear one core edge before the drain toggles.

Checks of the mends
-------------------

Each run below was seen to fail on the RTL before its mend:

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - Run
     - Before the mend
     - After
   * - main bench ``reset_hif`` (ends with a two-cycle hif reset while seq
       70 waits behind a counted wildcard at 71)
     - ``hif reset lost released postings: STAT_INSERTS reads 527,
       expected 529 (seq 70 and seq 72 released before the reset, head 73)``
     - passes (bench check, 19 of 19)
   * - extra bench ``powerup`` (ten power-ups, handshake and reset flops at
       random values, master states forced in turn)
     - ``power-up 1 (master state 1, pins low 40 core cycles, rst_core_n 0
       later): pkt port open while the core logic is in reset``
     - passes in the coverage check, and in the mutants check's flattened
       design
   * - crossings unit bench ``powerup`` (32 power-ups a run)
     - header and token FIFOs fail 16 of 16 runs on ``pkt port high while
       the core logic is in reset``
     - passes, 266 runs with 12 seeds
   * - host unit bench, hif reset behind a wildcard
     - ``hif reset behind a wildcard: inserts: 0, expected 2``
     - passes, one posting per hif cycle
   * - Murphi model ``crossing_clear.m``
     - without the permit, invariant "pkt port low while the core logic is
       in reset" fails (in ``make model`` after 1,962,082 states at eight
       threads)
     - no error: 17,913,735 states (header and token direction) and
       16,841,395 states (DMA direction)

The mutants check left survivor 14, the DMA FIFO's permit raised only in
``RUN``. At the bench's clock periods a pkt edge always fell between the
master reaching ``RUN`` and the first write, so the late permit cost nothing
at the ports. The main bench's ``reset_pkt`` run now ends with a pkt reset
alone, a full DMA FIFO with commands held behind it, and one pkt low phase
stretched past the latest write, and checks the reopening against *Clock-
domain crossings*; with the mutant it fails with ``dma_cmd_valid still low 4
pkt edges after core edge 3205.625 ns``. The mutants check then passes with
96.7% of the draw over all modules and 90.0% in control logic caught by the
main bench alone (survivors 20, 98 and 110 are caught by the extra bench,
107 is judged equivalent).

The crossings check on the stitched top found the three permits unlisted,
and they are now listed with the handshake levels.

Layout
------

Both levels were built in a fresh clone of ``main`` whose build folder
started empty (run ``mends2_build``), with seven threads a stage. The bank was
built first, from commit 18ac835, by ``make -j2 THREADS=7 abstract-bank
final-bank views-bank views-bank-shift`` (1 h 55 min). The checkout was then
brought forward to the mends and the flow changes below, none of which is an
input of any bank stage. The top was started by ``make -j2 THREADS=7
route-top`` with the bank stamps up to its global route held by ``-o``, since
the bank's make was still running its eco in the same folder, and its tree
stage and what follows were run again by a plain ``make -j2 THREADS=7
route-top`` once the bank had ended and the top's flow had changed (below).
That make redid nothing of the bank, and every stage of both levels ran from
the committed files.

The bank came out as in ``mended_build``, which had the same RTL and bank
flow: setup +8.1 ps at SS, hold +15.0 ps at FF, 5,368.6 um2 of cells, 0
route violations. ``make signoff-bank`` gives ``SIGNOFF PASS tmu_bank: 28
passed`` (run ``signoff_bank_mends2``), and ``signoff run --release`` from
the same checkout gives ``SIGNOFF PASS tmu_bank: 28 passed`` with the main
bench's survivors 7, 103 and 111 (run ``signoff_bank_release_mends2``).
With the ``basic`` run that now catches 103 (run record *Mutants*), the
``--release`` run passes again with survivors 7 and 111 only (run
``signoff_bank_release_mends2b``).

The top's flow differs from the one ``mended_build`` used in three ways, each
read from the failures of ``eco_sign_off_trial``:

* The tree stage levels the pkt_clk port registers to within 30 ps of their
  mean, ahead of the pad stages and its hold repair, and reads the
  constraints again after the pads. Levelled only in the eco, the east
  column's output flops had moved about 80 ps later behind hold buffers that
  their earlier clock had needed: sign-off read ``pt_out_data[149]`` at
  -89.3 ps of setup, and the same path had 178.6 ps of hold slack at FF.
  In this build the tree stage added 83 delay buffers in two rounds (the
  port registers from 214.2 to 290.6 ps at SS and 149.0 to 216.8 ps at FF
  before the pads, taken to 243.3 to 290.6 ps and 168.1 to 216.8 ps) and
  1,041 hold buffers, where ``mended_build``'s tree stage had added 1,738.
* The eco repairs setup with 15 ps of margin and hold with 12 ps in both
  modes (10 and 5 ps before).
* Legalization at the top runs again with a reach of 2,000 by 700 um when
  it finds no free site within its default reach. The first global route of
  this build stopped on DPL-0036 after its hold repair (608 buffers), with 19
  cells unplaced at the south end of the west column, where the 576
  pass-through flops of the first stage, their input buffers and hold
  buffers share the 4.3 um of rows between the core edge and the first bank:
  ``stage_west[0]`` to ``[11]`` and the buffers beside them. With the
  fallback the global route ended (27 cells unplaced at first, the largest
  move 76.8 um), and ``stage_west[37]``, ``[23]`` and ``[2]`` then missed
  setup by up to 47.1 ps on their input paths. The change is an input of the
  top's tree stage, so the tree stage and what follows were run again.

The top's tree stage and global route of this build read as follows:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - ``mended_build``
     - ``mends2_build``
   * - pkt_clk delay buffers at the tree stage
     - 0
     - 83
   * - hold buffers at the tree stage
     - 1,738
     - 1,041
   * - hold buffers at the global route
     - 649
     - 608
   * - global route overflow
     - 96
     - 91
   * - setup at the global route, pkt_clk
     - met
     - -161.4 ps (3 endpoints)

The global route's legalization found no site for 10 cells within its
default reach and, with the wider one, moved a cell by up to 76.8 um, and
``stage_west[8]``, ``[9]`` and ``[11]`` then missed setup on their input
paths by up to 161.4 ps. The number of cells left unplaced at first differed
between the three runs of the stage on the same tree (19, 27 and 10).

The west column is where the top is tight. From y = 0 to 90 um its rows are
85 to 93% full, and about 1,720 of the top's hold buffers stand in it: 414
at the pass-through flops' D pins and 1,310 ahead of the input buffers,
about three for each ``pt_in_data`` input. On the global route's
parasitics at FF, ``stage_west[300]`` is clocked at 317.0 ps and the
reference register of the pkt ports (``pt_out_data[13]``) at 231.2 ps, 86
ps apart, against 32 ps at SS. The west column's leaves hang on long wires
(67 ps at FF from ``wire12210`` to ``clkbuf_leaf_11``), which the tree
stage's placement estimate put far lower, so the levelling there, to within
30 ps at SS and FF, left them late against that register at FF, and their
inputs take the hold buffers that fill the column. A tree whose last stages
stand in the column itself, or levelling on global-route parasitics, would
take these buffers out.

The top's detailed route ended its eight passes at 113 violations
(``mended_build``: 273), which the eco's route takes on.

A sign-off run on the routed database, ahead of the eco (run
``signoff_top_routed_mends2``, slack, clocks and electrical only), reads the
pkt_clk port registers within 40.7 ps of their mean at SS, TT and FF
(limit 50), so the levelling in the tree stage holds through the route. It
fails on these items:

* setup at SS, -246.2 ps on ``pt_in_data[8]`` to ``stage_west[8]`` (9
  endpoints), on the input path of a flop at the south end of the column,
  where the legalization fallback moved cells up to 76.8 um;
* hold at FF, -13.4 ps on bank 1's ``rsp_data`` into the collect buffers (14
  endpoints), and output hold, -4.6 ps on 38 ``pt_out_data``;
* shift-mode hold down to -78.1 ps (583 endpoints at FF);
* slew over 320 ps on up to 147 pins, and four ports with no buffer
  (scan_clk and ``scan_in[7]`` to ``[9]``);
* core_clk's one port register 63.1 ps from its tree's mean at SS (limit
  62.5), and clock slew at TT, 89.8 ps on 17 pins.

Eco stage
---------

The eco stage then ran on the routed top in the same build folder, by
``make -j2 THREADS=7 SIGNOFF_CORES=8 signoff`` from commit f387098. Its
first round repaired setup from -249.2 ps to +17.2 ps on the extracted
parasitics (37 cells resized, one cloned), levelled the pkt_clk port
registers with 63 delay buffers, buffered 155 slow drivers and changed 4,330
cells in all. Its route began at 17,740 violations and took eight passes to
reach 11. From the fifth pass on each pass took 13 to 17 minutes with one
thread busy (cpu time equal to elapsed time), in the one tile where the
routed database's 113 violations had all stood: x = 77 um, y = 178 um, the
corner of the ingest buffer's high register file, where the dispatch queue's
push data, the register file's read data and pass-through nets cross. The
second round changed 419 cells and routed to 0 violations in four passes,
and the eco_wire stage found no load over its slew limit and saved the
database unchanged.

``make signoff`` on these final files (run ``signoff_top_eco_mends2``)
passed the bank again (28 passed) and failed the top with 27 passed:

* setup at SS, -5.4 ps on bank 0's ``req_ready`` to
  ``u_dispatch.issue_held`` (one endpoint);
* shift-mode hold at FF, -12.3 ps on three scan hops, the worst into
  ``insert_data[71]/SI`` from a flop behind the leaf split
  ``eco1_clock_split_218330``, which the eco adds after its shift-mode hold
  repair;
* core_clk port skew, 63.4 ps at SS against 62.5 (``rob_reset_held``);
* clock slew at TT, 93.0 ps against 60 on 24 pins, the sinks of one leaf
  split at the east edge (``eco_clock_split_119653``), 14 um apart behind
  23.7 ps of wire;
* ``record``, since ``runs/signoff.csv`` holds release 1.0's figures
  (throughput 969 against 863, cell area, cell count and wire length).

Routing, DRC, LVS, electrical, bench, gate-level simulation, power and IR
drop passed. The own checks failed on flat timing (setup -20.6 ps at SS on
two endpoints, the bank path above read 15 ps worse flat than with the
bank's views, and the shift-mode hold above), the hold table (the same
shift-mode hold) and the clock targets (30 misses). SLVT share (7.1%), flat
utilization (57.9%), the scan shift simulation of both final netlists and
the four-state reset simulation passed.

Last misses
-----------

A scripted stage on the routed database, ``flow/tmu_top/eco_fix.tcl``, now
follows eco_wire and feeds the final files. It runs a session a mode on the
parasitics extracted from eco_wire's result:

* clock, at TT: a clock net with a register sink over 55 ps of slew gets a
  copy of its driver beside the farther half of its sinks, fed from the
  driver's input;
* shift, at SS and FF: each register input under 5 ps of shift-mode hold at
  FF gets BUFx2 delay buffers at its pin, about 11 ps each;
* functional, at SS and FF: the core_clk port register gets a pad buffer on
  its clock pin while it is clocked over 55 ps ahead of its tree's mean at
  SS, and cells along each path under 25 ps of setup at SS are swapped to
  SLVT, slowest first, which keeps their footprint and wiring; the nets of
  the new cells are then routed.

The clock session runs first, since a split moves the clock of the scan hops
behind it. On a copy of the eco_wire database the shift session read the
three hops at -12.3, -10.1 and -2.9 ps, as sign-off did, and the functional
session read the setup path at -5.4 ps. Nets that the earlier sessions had
made carry no wire, and the incremental route of the functional session
takes up only the nets that change in its own window, so the first build of
the stage left them unrouted: the final SPEF had no parasitics for them and
sign-off read a new shift-mode hold miss behind the split clock net. The
stage now connects each new cell's pins again inside that window and fails
if a new cell's net has no wire after the route.

None of the three builds of the stage on this build's eco_wire database
gave final files with every new net routed. The first left the new cells'
output nets without wires, and its final SPEF without their parasitics; a
sign-off run on its final files, stopped after its slack check (run
``signoff_top_fix1_mends2``), read a new shift-mode hold miss of -8.9 ps at
FF behind the driver copy. Connecting the pins again in the window raised the
route's first pass from 31 to 85 violations, so more nets were taken up, and
the route still ended at 0, but the driver copy's net stayed without a wire,
as a clock net and as a signal net alike. Whether the delay buffers' nets
were routed then was not read, since the stage stops at the first net
without a wire. The final files on ``main`` therefore come from eco_wire again, and
the stage stays a target of its own (``make eco-fix-top``) until that net is
routed; creating the copy inside the functional session's window, as the eco
stage does with ``insert_buffer``, is the next step, with the shift-mode hold
repair after it.

Levelling on the global route (trial)
-------------------------------------

The west column's hold buffers come from the difference between the tree
stage's placement estimate and the global route's parasitics. On the routed
top's global-route database at SS, the pkt_clk tree's third-level buffer
``clkbuf_3_1__f_pkt_clk_int`` is reached at 216.2 ps on the placement
estimate and at 274.4 ps on the global route, and ``stage_west[300]`` is
clocked 20.4 ps after the reference register on the estimate and 47.7 ps
after it on the global route. A trial of the tree stage (run
``grt_level_trial``, not in the flow) ran a global route at its end,
levelled the pkt_clk port registers again on its parasitics (93 more delay
buffers, the port registers from 331.9 to 403.8 ps at SS brought within
383.0 to 414.2 ps) and made the tree stage's repairs on them:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - ``mends2_build``
     - trial
   * - hold buffers at the tree stage
     - 1,041
     - 14
   * - hold buffers at the global route
     - 608
     - 237
   * - global route overflow
     - 91
     - 59
   * - setup at the global route (core, hif, pkt)
     - +12.3, +8.2, -161.4 ps
     - +42.6, +7.1, +19.9 ps

The trial was stopped in its detailed route to free memory for the eco_fix
stage of this build, and the pkt_clk insertion rises by about 80 ps with it.

Net made again in the route window (trial)
------------------------------------------

A scratch session on a copy of the routed bank of ``mends3_build`` (run
``renew_net_trial``, scripts outside the tree) made a copy of the buffer
``place3374`` (26 sinks on ``net3374``) outside any route window, moved
three sinks to it, legalized it and saved the database, as the clock session
of eco_fix does. A second session opened an incremental global route,
connected the pins of both cells' nets again and closed the window: the
copy's net got no route guide. With the net made again inside the window,
under its own name and with the same pins, it got 12 guides, and a detailed
route of four passes gave it a wire. The functional session of eco_fix now
makes every net of a new cell that has no wire again in its window and
destroys the emptied net after it, and the top's final files come from
eco_fix (commit 6476eec). The stage has not run on a top in this form.

Layout from an empty build folder
---------------------------------

The build folder of ``mends2_build`` was lost with its machine, and both
levels were laid out again from an empty folder with the flow and RTL of
commit 6476eec, whose stages up to eco_wire are those of f387098 (run
``mends3_build``): ``make -j2 THREADS=7 final-bank views-bank
views-bank-shift scan-stitch-top``, then ``make -j2 THREADS=7 cts-top`` and
``make THREADS=7 route-top`` beside it.

* The bank's final report reads setup +8.1 ps at SS, as in
  ``mends2_build``, and ``make signoff-bank`` on its final files passes
  (run ``signoff_bank_mends3``).
* The top's tree stage inserted 1,041 hold buffers, as in
  ``mends2_build``. Its first detailed route was killed by the kernel when
  the machine ran out of memory, with the bank's eco session and the trial
  above running beside it (about 20.6 GB for the route), and was run again.
  The route ended its passes at 90 violations (``mends2_build``: 113),
  which the eco's route takes on.
* The top's eco, eco_wire and eco_fix stages, its final files and its
  sign-off have not run on this build.

Not checked
-----------

* The Murphi model starts the pointers at 0 and the port flops low, takes
  the clocks at most three to one, and resolves the pointer copies without
  delay in its checked runs.
* ``reset_pkt`` now releases its 24-cycle pkt reset at five phases against
  core_clk and ``reset_core`` four core resets alone at four, each set by a
  stretched pkt low phase, which is a slowed clock, not the rated one. The
  core side's reopening after a core reset alone rests on the unit bench,
  since no command can be written before software sets ``ingest_en``, and
  the row for both resets together is not checked at the top.
* The other reset tasks of both benches change a reset pin right after a
  rising edge of its clock, and under Verilator the flops take the new value
  at that same edge, so the edge counts of ``reset_short`` and the hif
  checks rest on the simulator's order. Moving every pin between edges
  (branch ``h33_tb``, not on ``main``) left every reset check passing but
  shifted the extra bench's ``latency`` run, which then failed in the
  coverage build at seed 1 with ``bank 1 first-entry hit took 10 cycles,
  expected 8``, and built by hand at seeds 2 and 5. On ``main`` it fails
  at seed 5 when built by hand (``match at entry 2 written after 18 cycles
  with a posting behind it, 16 alone``). Whether the bench's expectation or
  the bank's timing is at fault is not settled.
* The power-up run randomizes the handshake, ``tmu_sync`` and reset flops
  only. FIFO pointers and port flags keep the simulator's values, and there
  is no metastability model.
