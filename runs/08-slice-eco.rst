Slice ECO on the routed database
================================

The first whole sign-off of the slice (07-slice-first-signoff.rst) left four
layout misses that an ECO on the routed database could mend. The stage
``17_eco`` (flow/eco_slice.tcl, commit 1f3989b) runs on ``14_fill``
in 61 s at six threads.

- A buffer at every port that lacked one: all 185 outputs, the nine
  ``ring_in_*`` inputs and ``test_mode`` (195 cells). The other inputs already
  met a delay cell or a buffer.
- Two buffers after the hold cells that drive SRAM data inputs, and one
  resize, for the five slew misses.
- Thirteen clock leaf buffers moved to their registers and sized down from
  ``buf_16`` to ``buf_8``, for the 39 clock pins over 150 ps at the typical
  corner.
- A 3.44 um placement blockage on the logic-side edge of every SRAM, which
  moved 86 cells out, for the well-spacing markers at x = 789.75 um.
- Reroute, a second slew and clock round on the extracted result, then hold
  repair at the fast corner (758 buffers, mostly on scan paths that the
  flow's constraints leave free).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``14_fill``
     - ``17_eco``
   * - Setup, func, slow (ns)
     - +0.726
     - +0.703
   * - Hold, fast (ns)
     - +0.060
     - +0.092
   * - Slew misses, slow
     - 5
     - 0
   * - Clock pins over 150 ps, typical
     - 39
     - 0
   * - Ports with no buffer
     - 194
     - 0
   * - Router and antenna violations
     - 0 and 0
     - 0 and 0

The stacked SRAMs stand too close for the well rules: the pointer table's top
edge is 1.16 um from slot SRAM 0 and slot SRAM 1's is 0.31 um from slot
SRAM 2. About 350 of the 625 well markers of the first run come from those
gaps, which only a new floorplan mends.
