Cell classes of the signed-off layouts
======================================

The signed-off layouts place 19,409 cells in each slice and 20,906 at the
top, 98,542 in the chip against the specification's about 76,000. Synthesis
gives 13,264 cells per slice (13,269 instances with the five SRAMs) and
14,324 at the top (14,328 with the four slices). We sorted the placed cells
of every stage database of both levels into classes with ``make
cell-classes`` (``flow/cell_classes.tcl``, two threads), on a copy of the
release build, which holds the layouts signed off in
13-clock-pins-and-ack-port.rst (commit c295ca1). The script knows a cell by
the name that synthesis or the flow's stage gave it, checked against its
master and connectivity, and stops on any cell that fits no class. Each
level's final total equals sign-off's placed cells, which count every
instance but fill, decap and tap cells and macros.

Final layouts
-------------

.. list-table::
   :header-rows: 1

   * - Class
     - Slice
     - Top
     - Added by
   * - synthesized logic
     - 9,362
     - 8,561
     - synthesis, less 876 and 1,171 cells that global placement (its
       buffers and inverters) and scan stitching (dead logic) took out
   * - flip-flops (scan flops from the scan stage on)
     - 2,999
     - 4,560
     - synthesis, swapped one for one
   * - clock gates
     - 25
     - 30
     - synthesis
   * - tie cells of synthesis
     - 1
     - 2
     - synthesis
   * - lockup latches and their tie cells
     - 0
     - 44
     - scan stitching
   * - clock tree
     - 991
     - 1,112
     - tree stage: buffers (851, 926), delay buffers (16, 102), dummy loads
       (103, none), split leaves and SRAM clock taps (21, 84)
   * - clock leaf and clock pin buffers
     - 14
     - 12
     - final ECO
   * - buffers of timing-driven global placement
     - 2,461
     - 3,618
     - global placement
   * - repair_design buffers
     - 676
     - 272
     - repair stage
   * - slew and load buffers
     - 10
     - 2
     - final ECO
   * - port buffers
     - 195
     - 100
     - final ECO, of which 145 and 28 were made delay cells for hold
   * - hold cells, functional paths
     - 512
     - 943
     - tree stage, routed ECOs, final ECO
   * - hold cells, functional paths into SRAMs
     - 254
     - 0
     - as above
   * - hold cells, scan shift paths
     - 652
     - 285
     - as above
   * - hold cells, paths of both modes
     - 77
     - 249
     - as above
   * - hold cells, scan enable
     - 7
     - 8
     - as above
   * - antenna diodes
     - 9
     - 1,108
     - global route, by the router's repair in the slice and at the top as a
       diode beside every slice input and every gate that a slice drives
   * - tie cells, one per load
     - 1,164
     - 0
     - repair stage
   * - placed cells
     - 19,409
     - 20,906
     -

A hold cell is classed by the pins that its output reaches through buffers
and delay cells. It serves shift paths where it reaches only scan inputs,
lockup latches and scan ports, and both modes where it reaches functional
pins as well.

Stage by stage
--------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Slice
     - Top
     - Added
   * - floorplan (synthesis)
     - 13,264
     - 14,324
     -
   * - global placement
     - 15,084
     - 16,780
     - 2,687 and 3,618 buffers, 867 and 1,162 synthesized cells out
   * - scan stitching
     - 15,073
     - 16,843
     - 36 lockup latches and 36 tie cells at the top, dead logic out
   * - repair stage
     - 16,688
     - 17,087
     - 676 and 272 buffers, in the slice 1,164 tie cells in place of 224
       buffers, at the top 28 lockup tie cells merged
   * - clock tree
     - 18,320
     - 19,066
     - tree 994 and 1,112, hold cells 638 and 867
   * - global route
     - 18,329
     - 20,174
     - diodes 9 and 1,108
   * - routed ECOs
     - 18,547
     - 20,284
     - hold cells 218 and 110
   * - final ECO
     - 19,409
     - 20,906
     - hold cells 646 and 508, port buffers 195 and 100, clock buffers 14
       and 12, slew buffers 10 and 2, 3 dummy loads out in the slice

What the function does not ask
------------------------------

Synthesis and the scan swap account for 12,387 cells of the slice and 13,153
of the top. The other 7,022 (36%) and 7,753 (37%) come from the layout. The
plan's 16,000 cells per slice counted buffers as a tenth of the cells and
tie and delay cells as 2%, about 1,600 and 320. The slice has 3,147 repair
buffers, 1,502 hold cells and 1,165 tie cells.

The largest such class is the buffers of timing-driven global placement
(2,461 and 3,618). Global placement's log gives its first repair pass 6.9% of
the cell area in the slice and 8.7% at the top. Counted with the repair
stage's and the final ECO's buffers, the class report follows each buffer up to
the source of its net and down to the loads of that net's tree:

.. list-table::
   :header-rows: 1

   * - Tree
     - Slice buffers
     - Least for fanout 8
     - Top buffers
     - Least for fanout 8
   * - scan enable pins
     - 633
     - 432
     - 823
     - 658
   * - reset pins
     - 278
     - 210
     - 370
     - 274
   * - constant on the reset pins of flops without reset
     - 334
     - 223
     - 457
     - 382
   * - flip-flop outputs
     - 854
     - 253
     - 603
     - 274
   * - other logic
     - 963
     - 732
     - 1,262
     - 884
   * - SRAM or slice outputs, one load each
     - 78
     - 0
     - 375
     - 0
   * - ports
     - 7
     - 0
     - 2
     - 0
   * - all
     - 3,147
     - 1,850
     - 3,892
     - 2,472

The Liberty's fanout limit of 8 asks for 59% of them in the slice and 64% at
the top. The widest nets are scan enable (2,999 and 4,560 scan flops), the
resets and a tie-high that holds the reset pins of the 1,548 flops without
reset in the slice (2,663 at the top), since the kit has no flop without a
reset. The other buffers serve slew and timing on long wires as the
placement estimates them, and those estimates read some channel nets several
times too long (the placement timing note in ``flow/physical.mk``). Whether
all of them are needed was not tried.

Avoidable classes
-----------------

.. list-table::
   :header-rows: 1

   * - Class
     - Now, chip
     - Estimate after the fix
     - Fix
   * - constants (tie cells and the buffers behind them)
     - 6,463
     - 1,699
     - tie cells of at most eight pins, in the repair stage
   * - hold cells on scan shift paths
     - 3,486
     - about 1,015
     - chains ordered by clock leaf after the tree
   * - diodes at the slices' pins
     - 1,108
     - about 59
     - the router's antenna repair on the abstract's antenna areas
   * - placed cells
     - 98,542
     - about 90,260
     -

Constants are the largest avoidable class. In each slice the repair stage
replaced the 224 buffers behind the SRAMs' tie cell with 1,164 tie cells,
one per tied SRAM pin, and the tie-high on the reset pins kept its tree of
334 buffers from global placement. So 1,499 cells hold 2,715 pins at two
constants. At eight pins to a tie cell, the rule that the plan set for the
SRAMs' tied inputs, 340 tie cells would serve them (the report's tie count).
At the top, 457 buffers carry the tie-high to 2,663 reset pins, where 338 tie
cells would do. The fix belongs to the repair stage: after repair_design,
the pins that a tie cell holds, directly or through buffers, are grouped by
polarity and position into groups of at most eight within a short span, each
group gets a tie cell at its middle, and the buffers and tie cells left
without a load are deleted. That saves about 1,160 cells per slice and 130
at the top, 4,760 in the chip. The per-pin tie cells stand in the full
channels beside the SRAM pin rows, and a tie net along eight pins of a row
takes Metal2 or Metal3 there, so the channels' routing must be judged again.

Hold cells on scan shift paths come next, 736 per slice and 542 at the top
(shift paths, both modes and scan enable in the first table).
The chains are stitched after global placement, in lanes by position, before
the tree exists. A link between two flops of one clock leaf net needs almost
no hold cell, since it sees one leaf's skew. Links across leaf nets take
them:

.. list-table::
   :header-rows: 1

   * - Scan link
     - Slice links
     - With hold cells
     - Hold cells
     - Top links
     - With hold cells
     - Hold cells
   * - flop to flop on one leaf net
     - 793
     - 1
     - 1
     - 946
     - 0
     - 0
   * - flop to flop across leaf nets
     - 2,197
     - 566
     - 715
     - 3,605
     - 272
     - 516

The tree stage repairs hold on these links to 0.1 ns, because the flow's
constraints leave ``scan_en`` free, and the routed and final ECOs again to
0.05 ns. A
second stitch in the tree stage, after the tree and before its hold repair,
that keeps the flops of one leaf net together and steps between leaves of
one branch, leaves about one cross-leaf link per leaf net (606 in the
slice, 816 at the top). At today's share of hold cells per cross-leaf link
that is about 200 and 120 hold cells instead of 715 and 516, some 2,470
fewer in the chip. Links within a leaf net run 16.7 um on average against
36.9 um across leaf nets, so the chains' wiring should not grow.

At the top, 1,108 diodes stand at the slices' pins, because
``flow/route_global.tcl`` takes the slice's abstract to carry no antenna
areas. It now gives each of its 101 inputs a gate area and each of its 185
outputs a diffusion area, with partial metal areas. We deleted the diodes
from the top's final DEF in a session of the router that read the slice's
abstract, and its antenna check then found 57 nets (59 pins) over the rule,
all of them crossing a slice's edge: 25 into the slices' inputs
(``lpdu_data``, ``lpdu_flow``, ``lpdu_valid``, ``ring_in_data``,
``test_mode``) and 32 from their outputs to the top's gates. The router's own
repair, with a diode or a jump to an upper layer, would take those, about 59
cells instead of 1,108.

Not run
-------

None of the fixes was built, and the figures after a fix are estimates from
counts on the final databases. Sign-off and the project's checks were not
run again, since no layout changed. The slice's final-ECO log in the release
build predates its database, which was rebuilt in a scratch folder
(13-clock-pins-and-ack-port.rst), and stops in the ECO's first route, so the
slice's 646 final-ECO hold cells are counted from the database alone.
OpenROAD's hold repair logs fewer buffers than its stages add (174 against
638 cells at the slice's tree stage, 8 against 205 in its first routed ECO),
so this record counts the databases.
