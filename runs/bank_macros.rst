Bank macro arrangement
======================

The specification's floorplan puts the three bank macros side by side at the
bank's outer end with their pin edges toward the logic. Each list RAM
obstructs M1 to M4 over its whole 16.72 x 84 um, and the bank routes on M2 to
M5, where M5 is vertical. Of three macros standing side by side only the
innermost one faces the logic. The pins of the other two face the back of
their neighbour, and their only way east is through the rows above and below
the macros, which are 4 um high in all.

Both arrangements were placed and globally routed from the same bank netlist
(RTL commit 8b6ed38, 126.792 x 88.56 um, timing-driven placement at a density
of 0.65, FastRoute on M2 to M5 with no layer adjustment):

outer
  Posted RAM, unexpected RAM and bucket RAM side by side from the west edge,
  all MY (pins east), 2 um apart so that their 1 um keep-outs meet.

split
  Posted RAM at the west edge (MY, pins east), unexpected RAM at the east edge
  (R0, pins west), bucket RAM against the north edge in the middle (MY). This
  is the arrangement in flow/tmu_bank/floorplan.tcl.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Arrangement
     - Overflow M2
     - Overflow M4
     - Overflow total
     - Congested gcells
   * - outer
     - 6,240
     - 1,546
     - 9,233
     - 4,627
   * - split
     - 1,159
     - 501
     - 1,682
     - 1,064

In the outer arrangement 2,279 of the congestion entries are nets of the list
RAM stores, with zero horizontal capacity over the macros::

    violation type: Horizontal congestion
        srcs: net:posted_word\[84\]
        comment: capacity:0 usage:1 overflow:1

The split arrangement is kept. Its remaining overflow is a column at x = 60
to 70 um, under and beside the bucket RAM, where the traffic between the two
halves of the bank crosses.

Open
----

Neither arrangement routes on M2 to M5 at this density. Global routing is the
next stage: the choices are a bucket RAM away from the centre column, a wider
bank, or M6 in the bank as the specification allows, in which case the
pass-through bus moves into the band.
