Slice outline, tie cells and the top's tree
===========================================

Runs after the whole sign-off of c295ca1 (13-clock-pins-and-ack-port.rst),
which left the slice one row over its outline goal (285 rows against 284)
and the top over its own, since the top is four slices wide. Each run below
was built from the stage that it changed, on four threads for placement and
six for routing.

Slice outline
-------------

Record 11 named two causes that the channel-width runs had not addressed.
Global placement put most of pair 1's write registers among pair 0's, since
both pairs take their data from the same pipeline stage: 45 of pair 1's 74
write registers stood in pair 0's channel, and their outputs crossed both
channels to reach SRAMs 2 and 3. And every SRAM started on a whole period of
the Metal5 reservation (1.68 um), so that one stripe offset served all of
them, which turned the two 1.8 um well gaps into 2.84 and 1.99 um and left
1.21 um, 0.35 um and 1.36 um over the pointer table's channel, pair 1's
channel and the north edge.

The floorplan now places the SRAMs exactly 1.8 um apart and each SRAM gets a
Metal5 grid of its own, whose offset from the SRAM's edge puts its stripes
on the same absolute phase between the reserved tracks. Each pair's write
address, enable and data registers and their clock gate form a placement
group over the pair's own channel, from the SRAMs' west edge to 20 um past
their east edge. The groups steer global placement only. The legalizer took
the first try's regions as fences that no other cell may enter, and failed
on 2,851 cells (DPL-0036), since the channels also hold the read registers,
tie cells and repair buffers, so the regions are removed before legal
placement. Scan swap keeps a flop's group when it replaces the flop.

.. list-table::
   :header-rows: 1

   * - Slice
     - c295ca1 (285 rows)
     - 284 rows, groups
   * - channels: pointer table, pair 0, pair 1 (um)
     - 21.21, 59.11, 47.35
     - 20.00, 59.48, 47.00
   * - gaps between back-to-back SRAMs (um)
     - 2.84, 1.99
     - 1.80, 1.80
   * - pair 1's write registers in pair 0's channel
     - 45 of 74
     - 0 (all 74 in their own channel, 5 of them in the 20 um past the SRAMs)
   * - routing cells over the adjusted capacity, global route
     - 1,815
     - 225
   * - detailed route, first round to the last
     - 
     - 381 to 0 violations
   * - clock leaves that the final ECO split or moved
     - 9 leaves, 20 buffers
     - none
   * - die (um2)
     - 1,769,867
     - 1,758,154 (goal 1,758,200)
   * - top die (um2)
     - 8,231,018
     - 8,183,812 (goal 8,190,000)

Tie cells
---------

The cell classes of the signed-off layouts (14-cell-classes.rst) found the
constants to be the largest class that does not follow from the function.
The repair stage gives each tied SRAM pin a tie cell of its own (RSZ-9912,
1,164 in a slice), since its estimates lead the wires along an SRAM's edge
round the SRAM, and the tie-high on the reset pins of the flops without a
reset kept the 334 buffers that global placement gave it for its fanout. A
first try rebuilt the constants before the repair, which then split the tie
nets at SRAM pins again (912 added). After the repair, every tree of tie
cells, buffers and inverters is now taken apart and its pins, grouped by
value into 40 um squares, get one tie cell for each eight pins at their
middle.

.. list-table::
   :header-rows: 1

   * - Slice
     - Before
     - After
   * - tie cells and the buffers behind them
     - 1,462
     - 527 tie cells
   * - routing cells over the adjusted capacity, global route
     - 225
     - 182
   * - placement utilization (cells and SRAMs)
     - 55.8%
     - 55.4%

The whole sign-off of the slice on this layout (outline and tie cells, at
e24ba6b) passed every check but ``record``, whose figures it had moved: setup
+0.438 ns, hold +0.106 ns, cell area 357,610 um2 against 376,011 um2, wire
1.267 m against 1.555 m, power 11.27 mW against 11.93 mW.

The top's tree
--------------

With the new slice the tree builder delayed the top's own registers much
less. The slice's views give a shorter clock tree path (1.57 ns at most,
against 3.29 ns, whose gated branches the outline's shorter channels no
longer stretch), and the tree stage found the top's port registers 0.50 ns
ahead of the slices' (1.960 ns against 2.464 ns), where its alignment could
only take buffers away::

   Port registers: the top's 751 at 1.960 ns on average, the blocks' at 2.464 ns (clock pins 1.028 plus 1.437)
   Port registers: 0 buffers taken off 0 chains, which now arrive earlier by  ns

The alignment now also grows the top's delay chains at their root end. A
first version sized the growth by a chain buffer's own delay and reached
2.162 ns, since buffers added at one place drive short wires. The chains now
grow in rounds sized by the last round's gain:

.. code-block:: text

   Port registers: 2 buffers added ahead of each of 7 chains; the top's now at 2.162 ns on average
   Port registers: 3 buffers added ahead of each of 7 chains; the top's now at 2.465 ns on average

Flat timing then met setup and hold, but the port registers' skew at the
slow corner was 0.607 ns against the spine transfer budget of 0.30 ns. The
north slices' registers came 0.32 ns after the south ones': the final ECO
had put a buffer at the north slices' clock pins for slew, at the end of
their 640 um branches, after the tree stage had balanced them. The tree
stage now puts a buffer at every slice's clock pin itself, and the final ECO
leaves them alone.

.. list-table::
   :header-rows: 1

   * - Flat timing, func
     - Aligned chains only
     - Buffers at the slices' clock pins
   * - slices' mean latency, slow (ns)
     - 2.437, 2.759, 2.709, 2.444
     - 2.576, 2.734, 2.684, 2.571
   * - port register skew, slow and fast (ns)
     - 0.607, 0.281
     - 0.447, 0.218
   * - setup slow, hold fast (ns)
     - +0.418, +0.088
     - +0.198, +0.054

Two tries did not serve. Buffers in front of the early slices' clock pins,
sized from the tree stage's estimates, made the detailed router stop after
its first round with 171,259 violations over 19,951 nets (DRT-9910, DRT-9984)
on a layout that differed by two buffers; this was not understood and the
code was taken out. Repeaters every 150 um on the top's tree, in place of
300, left the north slices 0.43 ns late (skew 0.716 ns). The slices' own
port registers spread over 0.28 ns at the slow corner (1.268 to 1.552 ns from
the slice's clock pin), so the budget leaves the top's tree 0.02 ns. The
skew stays listed.

Clock cells of the final ECO
----------------------------

The final ECO splits clock leaves that miss 140 ps at the typical corner,
moves leaf buffers, hangs registers of a full trunk on a net with room and
buffers clock pins. With the 284-row outline and the grouped tie cells, the
slice's tree comes out of the tree stage within that aim, and the ECO changes
no clock cell of the slice. The slices' clock pin buffers at the top are now
built by the tree stage. What the ECO still mends at the top is two leaves of
``ring_clk``, whose ring registers are spread along the spine.

.. list-table::
   :header-rows: 1

   * - Final ECO
     - c295ca1
     - 284-row layouts (runs 15, 16)
   * - slice: leaves over 140 ps, leaf buffers moved
     - 9, 20
     - 0, 0
   * - slice: clock cells added (leaf and pin buffers)
     - 14
     - 0
   * - top: leaves over 140 ps, leaf buffers moved
     - 4, 8
     - 2, 5
   * - top: clock cells added (leaf and pin buffers)
     - 12
     - 3

The tree builder's clustering for the SRAM channels and sites kept for tree
buffers in the channel rows were not tried, since the slice needs no ECO
repair now; the top's two ring-clock leaves stay with the final ECO.
