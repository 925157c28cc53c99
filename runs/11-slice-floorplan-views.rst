Slice floorplan, clock layers and views
=======================================

Runs on the slice's flow after the whole sign-off of both levels
(10-whole-signoff.rst), each from the floorplan to ``17_eco``, with routing on
six threads.

Well spacing between SRAMs
--------------------------

The slice's only sign-off miss was NW.b1 (1.8 um of p-well between n-wells
of different nets). Its record named only the markers between slot SRAMs 1
and 2 (0.31 um apart), but the wells report of that run holds three groups:
132 items between SRAMs 1 and 2, 152 in the 1.16 um gap between the pointer
table and slot SRAM 0, and 224 inside the pointer table's top edge. The first
fix parted only SRAMs 1 and 2, and its DRC run still gave 152 markers, all
between the pointer table and slot SRAM 0. Both gaps now hold at
least 1.8 um, rounded up to the Metal5 reservation period, and the column's
height counts them.

Channels and utilization
------------------------

The column of SRAMs sets the slice's height. With channels of 30, 56 and
56 um the slice placed at 53.9%. Channel widths were judged at global route
and detailed route:

.. list-table::
   :header-rows: 1

   * - Pointer, pair 0, pair 1 (um)
     - Rows
     - Floorplan
     - Global route
     - Detailed route
   * - 31.29, 57.43, 57.43 (gap 0.31)
     - 289
     - 52.5%
     - 2,017 cells over adjusted capacity
     - 760 left after the first route, pair 0's channel; 16 to 69 in
       the reroutes at slot SRAM 0's logic-side corner
   * - 21.21, 50.7, 50.7
     - 283
     - 54.7%
     - 1,647 cells
     - 2,300 to 3,100 after ten rounds, pair 0's channel (stopped)
   * - 21.21, 54.07, 47.35
     - 283
     - 54.7%
     - 1,606 cells
     - 0 after every route and the ECO, 56.3% at placement
   * - 21.21, 52.39, 47.35 (both gaps 1.8 um)
     - 283
     - 54.7%
     - stopped: 4% of the die over capacity, up to 214%
     - not run
   * - 22.89, 54.07, 47.35 (both gaps)
     - 284
     - 54.3%
     - stopped: 3% of the die, up to 177%
     - not run
   * - 21.21, 55.75, 47.35 (both gaps)
     - 284
     - 54.3%
     - 1,958 cells
     - 466 left after the first route; the reroute after the hold ECO
       still had 9 after 30 minutes, at pair 0's mouth (stopped)
   * - As above, with cells kept off a 30 x 11 um box at each slot SRAM's
       pin corner
     - 284
     - 54.3%
     - stopped: 4% of the die over capacity
     - not run
   * - 21.21, 59.11, 47.35 (both gaps)
     - 285
     - 53.9%
     - 1,815 cells
     - 0 after the first route, both reroutes and the final ECO; 55.5%
       at placement

The last row is the floorplan of commit a050d91. Its final ECO moved 99 cells
out of the SRAM edge strips, moved 9 clock leaves, added 195 port buffers and
then changed 920 cells for hold, and its routes took 19 minutes to close.
OpenROAD's reports of ``17_eco`` in each mode:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ns)
     - Hold (ns)
   * - func, slow
     - +0.804
     - +0.240
   * - func, typical
     - +1.937
     - +0.025
   * - func, fast
     - +2.480
     - +0.011
   * - shift, slow
     - +20.327
     - +0.240
   * - shift, fast
     - +22.418
     - +0.011

The report that holds ``scan_en`` free shows -1.572 ns at the slow corner, on
shift paths timed at the functional period; neither mode has such paths.

Pair 0's channel is the wider because the two pairs' write-data registers
share their inputs and the placer puts most of pair 1's among pair 0's, whose
outputs then cross both channels.

Clock layers
------------

``set_routing_layers -clock Metal4-Metal5`` steered only the global routes of
the clock nets above the leaf level. The detailed router left their guides
wherever a lower layer was shorter, and the rule report counted 1,720 Metal2
and Metal3 segments of 2 to 25 um in the slice and 913 at the top. Other
levers were tried on one reroute of those nets:

.. list-table::
   :header-rows: 1

   * - Lever
     - Rule count (from 1,891)
     - Router violations
   * - Reroute of those nets first
     - 2,024
     - 863
   * - Lowest routing layer Metal4 for the reroute
     - 33
     - 65,059 (all Metal2 and Metal3 wire)
   * - Wide, widely spaced Metal2 and Metal3 rule on the nets
     - 1,186
     - 1,871
   * - A layer range of the nets' own (tools/route_hooks.tcl)
     - 16
     - 856, closed by the later routes

The routing stages now give every clock net above the leaf its own range.
The slice then routed clean with 7 stubs of 0.9 to 2.6 um left beside pins,
just past the report's 1 um of pin reach, which stay counted.

Views
-----

The timing views came from ``14_fill`` with ideal clocks, so their clock
tree paths were zero and the top's tree took the slices' clock pins as
sinks with no latency. They now come from ``17_eco`` with the tree
propagated: the slow view gives 1.49 to 2.36 ns from ``clk`` to the
registers. The abstract closes Metal1 to Metal5 over the whole outline.

Not run
-------

The whole sign-off of the slice on the 285-row layout is in the record of the
clean-checkout run (12-clean-signoff.rst). DRC, LVS and antenna were run alone
on the 283-row layout with the gap between SRAMs 1 and 2 only: LVS and antenna
passed, DRC gave the 152 markers above. The runs in the table were stopped at
the stage they name; none of the stopped layouts was signed off.
