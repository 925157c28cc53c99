Scan chains ordered by clock leaf
=================================

The record "Cell classes of the signed-off layouts" counted 736 hold cells on
shift paths in each slice and 542 at the top. The chains are stitched by
location after the first global placement, before the clock tree exists, so
consecutive flops of a chain often sit on different leaves, and the skew
between leaves then asks for hold cells. In that record a link between two
flops of one leaf carried 1 hold cell over 793 links, and links across
leaves carried 715 hold cells on 566 of 2,197 links.

Change
------

The clock tree stage (``flow/cts.tcl``) now stitches the chains again after
the tree, its split leaves, SRAM taps and the top's leaf moves, and before
its timing repair. The work is in ``flow/scan_order.tcl``:

- Each chain is traced from its ``scan_in`` port. Its first and last flop,
  which the stitch stage chose nearest its ports and never on a
  synchronizer's first stage, its ports, its lockup latch and its length
  stay as they are. Chains 0 to 7 keep the core flops and chain 8 the ring
  flops.
- Every scan flop must reach its clock port through buffers and clock gates
  alone, so a chain changes neither clock nor edge. A flop behind a clock
  gate belongs to the leaf net at its clock pin, below its gate.
- The other core flops are dealt to chains 0 to 7 by leaf, leaves from the
  south, each chain taking as many as it had, so that only the leaf at a
  boundary between two chains is split.
- A chain's leaves are ordered for short wire between its fixed ends
  (nearest leaf first, then reversed stretches while they shorten the path),
  and the flops of a leaf by the shortest path from the flop before towards
  the next leaf.
- Buffers left without a load are removed (18 in the slice, 15 at the top),
  and each scan input joins the launching flop's output net, or a buffered
  branch of it with room under the fanout limit of 8. The chains are traced
  again and must hold the same flops.

Runs
----

Both levels were built from the placed slice of the 284-row outline at
the second stitch's script of commit 12fbf25, four threads, from the tree
stage on in the slice and from the floorplan on at the top, since the top
reads the slice's new views. Neither build had the top's tree changes of
1fddf58 to 68c0e91. The comparison is a control build at the tie-cell change
(e24ba6b), the same flow without the second stitch, also at four threads. Its slice gave the same final netlist, byte for
byte, as an earlier build at six threads, so the flow is deterministic and
the slice's differences come from the stitch alone. The control counts fewer
shift hold cells than the record (376 against 652 in the slice), since its
outline and repair stage are newer. The
two tops read their own slice's views, so they differ from global placement
on. Hold cells are counted with ``make build/LEVEL/cell_classes.txt``, timing
is the routed report (``17_eco.timing.rpt``) and the mode reports.

The tree stage's log::

   Scan chains before: 2990 links between flops, 2122 of them across leaves, 89554 um apart in all
   Scan chains after: 2990 links between flops, 605 of them across leaves, 84688 um apart in all
   Scan links changed: 2675, buffers and delay cells left without a load removed: 18

.. list-table:: Slice
   :header-rows: 1

   * - Figure
     - Control
     - Chains by leaf
   * - scan links across leaves (of 2,990)
     - 2,122
     - 605
   * - tree stage: hold endpoints, hold cells
     - 483, 537
     - 398, 451
   * - hold cells, shift paths (final)
     - 376
     - 116
   * - hold cells, both modes and scan enable
     - 48
     - 49
   * - hold cells, functional paths
     - 178
     - 180
   * - hold cells, functional paths into SRAMs
     - 341
     - 456
   * - placed cells (final)
     - 17,727
     - 17,571
   * - scan links within a leaf, across leaves, mean length (final)
     - 17.1, 35.3 um
     - 24.5, 43.7 um
   * - scan links, cell to cell, in all (final)
     - 89.7 mm
     - 84.9 mm
   * - setup, slow corner (routed report)
     - +0.355 ns
     - +0.187 ns
   * - hold, fast corner
     - +0.094 ns
     - +0.102 ns
   * - functional mode, slow setup
     - +0.419 ns
     - +0.187 ns
   * - shift mode, slow setup and fast hold
     - +20.287, +0.094 ns
     - +20.231, +0.102 ns
   * - routed wire (detailed route, final)
     - 1,250.3, 1,266.8 mm
     - 1,246.7, 1,263.6 mm
   * - global route over the adjusted capacity
     - 208 edges, 487 tracks
     - 205 edges, 405 tracks
   * - scan shift check
     - not run
     - pass, nine chains

.. list-table:: Top
   :header-rows: 1

   * - Figure
     - Control
     - Chains by leaf
   * - scan links across leaves (of 4,551)
     - 3,615
     - 830
   * - tree stage: hold endpoints, hold cells
     - 2,068, 1,016
     - 1,726, 807
   * - hold cells, shift paths (final)
     - 370
     - 141
   * - hold cells, both modes and scan enable
     - 264
     - 73
   * - hold cells, functional paths
     - 817
     - 927
   * - placed cells (final)
     - 20,705
     - 20,275
   * - setup, slow corner (routed report)
     - +0.648 ns
     - +0.727 ns
   * - hold, fast corner
     - +0.100 ns
     - +0.087 ns
   * - scan links within a leaf, across leaves, mean length (final)
     - 16.6, 29.2 um
     - 32.5, 54.5 um
   * - scan links, cell to cell, in all (final)
     - 121.1 mm
     - 166.2 mm
   * - routed wire (detailed route)
     - 1,901.8 mm
     - 1,942.4 mm
   * - global route over the adjusted capacity
     - 6,336 edges, 10,525 tracks
     - 7,266 edges, 12,231 tracks
   * - scan shift check
     - not run
     - pass, nine chains of 2,027 cycles (chain 7 2,001, chain 8 366)

Both levels route with no DRC marker and no antenna violation.

What got worse
--------------

- The slice's SRAM inputs took 115 more hold cells, 105 of them at the final
  ECO (153 against 48), which repairs every endpoint to 0.05 ns after it moves
  clock leaves. In a timing session on the filled layouts (outside the flow,
  with the ECO's corner scaling), 45 SRAM inputs had less than 0.1 ns of
  hold slack before the final ECO, against none in the control. The second
  stitch changes the load and the neighbours of the wrapper registers'
  outputs, and the wires in the SRAM channels were routed again. We did not
  trace the cause further.
- The slice's worst setup path is now an SRAM read into its wrapper
  register, +0.187 ns, where the detailed router took
  ``g_store[2]`` ``B_DOUT[14]``'s buffered net (``net4484``) round the top of
  the slice on Metal5 (0.205 pF on one load). In the control this net ran
  straight along the channel and the worst path was ``scan_en`` at
  +0.355 ns.
- At the top the leaves are wider (in the control's tree stage, a median half
  perimeter of 75 to 100 um over a leaf's flops, against 50 to 75 um in the
  slice), so the links within
  a leaf average 32.5 um against 16.6 um for the control's. The chains' wire
  grew by 45 mm, the routed wire by 2.1%, and the global router's edges over
  capacity by 15%. The top still routes cleanly and its setup improved.

The remaining shift hold cells of the slice stand on 28 of 2,385 links
within a leaf (36 cells) and on 98 of the 605 links across leaves (118
cells). Leaves are ordered for wire only; an order that also steps from a
later to an earlier clock arrival could take most of the rest, and a leaf
that spreads wide at the top could be walked in two parts.

Not run
-------

Sign-off was not run on either level, nor flat timing, the rule report or
the four-state check. The floorplan and scan check runs at 8_place, before
the second stitch, and follows buffers only, so on the final databases the
chains were checked by the scan shift simulation of both levels and by the
tree stage's own trace. The equivalence proofs cover synthesis and global
placement and were not run again. The control's shift check was not run.
