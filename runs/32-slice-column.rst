The slice's SRAM column at 56%
==============================

This is the third attempt at the slice's utilization of 56% at 1.5:1. In
release 1.1 the outline kept 284 rows (core 1,610.40 x 1,073.52 um), since
the SRAM column took them: a pointer-table channel of 20.0 um, 59.5 um for
pair 0 and 47.0 um for pair 1. The cells alone took 280 rows, and with the
gated RTL, which has fewer cells than 1.0's, placement read 55.21%, a listed
miss.

Diagnosis
---------

The floorplan gave pair 1 its 47 um and pair 0 what the column left, at
least 58 um; pair 0's channel was so 12.5 um wider than pair 1's. In the
slice's global route of the 1.1 flow, pair 0 carried about a tenth more
wires out of its channel's east end than pair 1 (176 against 157), not a
quarter. The router found no real overflow in either channel: every gcell
edge over its adjusted capacity still had free tracks. The congestion map
of 1.1 and of the trials below puts the crowded edges at the channels' east
mouths, where the channels' wires meet the logic, not inside them.

The floorplan also sized the core on the synthesized cell area alone, while
placement's repairs add about 7% to it (281,241 to 301,644 um2 on the 1.2
netlist), so an outline sized to 56% of the netlist reads more than 56% at
placement.

Trials
------

Each trial changed only flow/floorplan_slice.tcl and ran the slice's flow to
its final ECO; the trials' builds were scratch copies and are no longer on
the machine, so their figures are those that their logs gave at the time.

.. list-table::
   :header-rows: 1

   * - Slice
     - 1.1 (284 rows)
     - trial at 279 rows
     - trial at 282 rows
   * - Core sized on
     - cell area
     - cell area, channels 45 and 47 um
     - cell area x 1.07, channels 45 and 47 um
   * - Utilization at placement
     - 55.21%
     - 57.22%
     - 56.04%
   * - Gcell edges over the adjusted capacity, global route
     - 1,579 tracks
     - 2,093 tracks
     - 453 tracks
   * - Real overflow, global route
     - 0
     - 0
     - 0
   * - Violations after detailed route
     - 0
     - 0
     - 0
   * - Setup after the tree, slow
     - not recorded
     - -0.033 ns
     - not recorded
   * - Antenna nets left after the final ECO
     - 0
     - 1
     - 0

At 279 rows the slice routed but overshot the target by 1.2 points, and its
setup after the tree and one antenna net were open. At 282 rows, with the
core sized on the cell area that placement will hold, the slice reads 56.04%
and routes with less crowding than at 1.1.

The fix
-------

flow/floorplan_slice.tcl gives pair 1 47 um and pair 0 the rest, at least
45 um (51.92 um in 1.2), and counts the placement's growth of 1.07 on the
cell area. The column then needs 281 rows and the area 282, so the column no
longer sets the height.

Results on the working build of the 1.2 flow (commit 1e984bf; the release
run's figures are in runs/33-release-1.2.rst), which also carries the pin
diodes of runs/30-slice-pin-antennas.rst:

.. list-table::
   :header-rows: 1

   * - Slice
     - 1.1
     - 1.2
   * - Rows, core
     - 284, 1,610.40 x 1,073.52 um
     - 282, 1,598.88 x 1,065.96 um
   * - Die
     - 1,620.00 x 1,085.28 um, 1,758,154 um2
     - 1,608.48 x 1,076.88 um, 1,732,140 um2
   * - Channels (pointer, pair 0, pair 1)
     - 20.0, 59.5, 47.0 um
     - 20.0, 51.92, 47.0 um
   * - Utilization at placement
     - 55.21% (miss, listed)
     - 56.04% (56% within one row's share, 0.20 points)
   * - Aspect ratio
     - 1.500:1
     - 1.500:1
   * - Gcell edges over the adjusted capacity, global route
     - 1,579 tracks, all with free tracks
     - 1,970 tracks on 1,024 edges, all with free tracks
   * - Violations after detailed route
     - 0
     - 0
   * - Setup, slow, after the tree / at sign-off
     - not recorded / +0.483 ns
     - +0.203 ns / +0.469 ns
   * - Hold, fast, at sign-off
     - +0.080 ns
     - +0.110 ns

The 1.2 build counts more tracks over the adjusted capacity than the 282-row
trial (1,970 against 453). It also holds the 99 pin diodes and the final
ECO's alignment; the trial's build is no longer on the machine, so the two
maps were not compared. Its congestion map
(``build/arq_slice/10_groute.congestion.rpt``, 750 entries, 1,970 tracks)
puts 1,566 of the tracks between x = 600 and 800 um, in the last 200 um of
the channels before their east mouths (the pointer table ends at
x = 789.28 um): in the pointer-table channel (y below 100 um), pair 0's
(y 300 to 400 um) and pair 1's (y 800 to 900 um); 218 lie further west in
the channels and 186 in the logic; the
router then routes with no violation, as in 1.1. The slice's setup at
sign-off is 14 ps below 1.1's: its worst path is the window's, as at 1.1
(runs/33-release-1.2.rst).

The top takes the smaller slice: its die is 3,618.24 x 2,214.24 um
(8,011,652 um2), from 8,118,487 um2. The slice_utilization row of
signoff/pending is removed, and the floorplan check that CI runs judges the
slice's utilization to one row as the targets script does (the run record of
the antennas at the slice pins names the check's change).
