Slice: route and first whole sign-off
=====================================

The slice on the RTL of e272b02, laid out by the flow of 52e4164, routed to
``14_fill`` and signed off whole (six cores, 27 minutes,
most of it DRC).

Route
-----

- The router's own clock tree, built on its channel estimates, gave 5.0 to
  7.5 ns of latency and 2.5 ns of skew, and its routed hold repair added 912
  cells for 103 misses and then stalled at 785 violations in the reroute. The
  tree and the routed hold ECO therefore run in OpenROAD, through DEF
  (tools/README.rst).
- Before the tree the SRAMs' tie cells were pushed about 650 um out of the
  full channels and global route overflowed on 13% of the die. Cells placed
  before the tree are now locked while the tree's buffers are legalized.
- The channels overflowed behind the tree and hold cells at 20 and 45 um, so
  they were widened to 30 um (pointer table) and 56 um (pairs). Utilization
  at placement fell from 57.0% to 53.9%, and is 57.0% after the tree and
  repairs.
- Global route left 693 routing cells over the adjusted capacity, all in the
  SRAM pin rows, and detailed route closed with 0 violations and 0 antenna
  faults.

Sign-off
--------

::

   SIGNOFF FAIL arq_slice (not signed off): 24 passed; failed: gatesim, drc, clocks, electrical, record
   setup_slack_ns=0.726 hold_slack_ns=0.060 clock_latency_ns=2.018 clock_skew_ns=0.717
   power_mw=11.995 ir_drop_pct=0.036 utilisation_pct=56.95 placed_cells=18373 router_violations=0

.. list-table::
   :header-rows: 1

   * - Check
     - Miss
     - Cause
   * - drc
     - NBL.c 21, NBL.d 128, NW.b1 410, all at x = 789.75 um
     - standard and fill cells abut the logic-side edge of the slot SRAMs;
       the wells need 1.8 to 3.2 um of p-well between them
   * - electrical
     - 5 pins over their slew limit at the slow corner (worst 0.646 ns
       against 0.595 on an SRAM data input), 194 ports with no buffer
     - the flow buffered no ports
   * - clocks
     - 308.8 ps of slew at the typical corner, 39 of 2,999 clock pins over
       150 ps
     - leaf buffers far from their loads on gated branches
   * - gatesim
     - every run fails from one random start and from all ones: ``egress
       tkeep 3a with tlast 0``
     - a register whose power-up value outlives the reset (under
       investigation)
   * - record
     - no row in runs/signoff.csv yet
     - the first run with ``--record`` comes with the fixed slice

Passed, among others: slack in both modes at three corners, equivalence with
the synthesized netlist, the RTL match (32 of 10,699 points on 20,000 random
cycles), crossings, structure, routing, antenna, grid, power, IR drop, LVS
and mutants. Figures that rest on the kit's nominal RC rules scaled by 1.12
and 0.88 are estimates, as the sign-off notes.
