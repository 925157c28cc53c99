Port register gates in the slice's tree
=======================================

The targets script found the skew of the port registers of both levels at
0.410 ns at the slow corner against the spine transfer budget of 0.30 ns, on
the 284-row layouts of runs/19. This run moves two clock gates of the slice
in the tree stage (commit 39ba3b9) and takes the slice and the top through
the flow again from that stage. The layouts before are those of commit
776642c, rebuilt from a clean build folder; their flat timing gave the same
figures as runs/19.

Cause
-----

The flat check takes the clock arrival at every register on either side of
a slice data port, in all four slices and at the top, and reports the spread.
Grouped by level (flat timing, func, slow):

.. list-table::
   :header-rows: 1

   * - Port registers
     - Pins
     - Min (ns)
     - Mean (ns)
     - Max (ns)
   * - ``u_slice0``
     - 243
     - 2.377
     - 2.535
     - 2.636
   * - ``u_slice3``
     - 243
     - 2.383
     - 2.541
     - 2.642
   * - ``u_slice2``
     - 243
     - 2.490
     - 2.648
     - 2.749
   * - ``u_slice1``
     - 243
     - 2.527
     - 2.685
     - 2.786
   * - top
     - 751
     - 2.455
     - 2.527
     - 2.609

Within one slice (routed slice alone, slow) the port registers fall into
three groups by their clock:

.. list-table::
   :header-rows: 1

   * - Registers
     - Clock
     - Pins
     - Arrival (ns)
   * - ``lpdu_*`` inputs, ``frame_ready``, ``state_valid``
     - free leaves of ``clk_regs``
     - 78
     - 1.521 to 1.617
   * - ``frame_*`` outputs
     - gate ``u_reassembler.u_align.u_out_gate``, 16 leaves of its own
     - 80
     - 1.685 to 1.700
   * - ``state_*`` outputs
     - gate ``u_window.u_record_gate``, 16 leaves of its own
     - 87
     - 1.750 to 1.780

The tree builder balances each gate as one sink against the free branches
and put a delay buffer (``delaybuf_0_clk``, 0.145 ns) ahead of both gates. In
the routed slice the gated branches then came 0.12 and 0.19 ns after the
free port registers' mean; on the tree stage's placement estimates the same
branches read only 0.057 and 0.070 ns late. The slice's spread (0.26 ns) and
the north slices' later clock (0.15 ns) together gave the 0.41 ns.

The paths into the gated registers had 0.92 ns of setup slack at the slow
corner, and the paths out of them 1.93 ns, so moving their clock earlier by
one buffer's delay costs no setup.

Fix
---

The tree stage of a level without hardened blocks (flow/cts.tcl, port
register gates) finds the clock gate above each port register's clock pin.
A gate whose port registers arrive on average after the free port registers'
mean moves its clock input to the net above its driver, while that net has
room for one more load. The threshold is the mean itself rather than half a
driver's delay, since the estimates put the gated branches up to 0.13 ns
early against extraction. The tree stage's log:

.. code-block:: text

   Port registers: 78 free, 2 clock gates with 165
   Port gate: u_reassembler.u_align.u_out_gate.u_cell moves above delaybuf_0_clk, its 79 port registers 0.057 ns after the free ones' mean of 1.611 ns
   Port gate: u_reassembler.u_align.u_out_gate.u_cell stays, its 79 port registers -0.067 ns after the free ones' mean of 1.611 ns; clkbuf_2_3_0_clk's delay is 0.127 ns
   Port gate: u_window.u_record_gate.u_cell moves above delaybuf_0_clk, its 86 port registers 0.070 ns after the free ones' mean of 1.611 ns
   Port gate: u_window.u_record_gate.u_cell stays, its 86 port registers -0.041 ns after the free ones' mean of 1.611 ns; clkbuf_2_3_0_clk's delay is 0.132 ns
   Port gates raised: 2

The top's tree stage aligns its own port registers to the slice's new mean
(1.346 ns from the slice's pin, from 1.426) by the same rounds as before:
four buffers ahead of each of five chains, where it took three ahead of
each of seven.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (776642c)
     - After (39ba3b9)
   * - slice port registers from the slice's pin, slow (views)
     - 1.268 to 1.528 ns, mean 1.426
     - 1.270 to 1.415 ns, mean 1.346
   * - slice func setup slow, hold fast (flow report)
     - +0.187, +0.102 ns
     - +0.365, +0.101 ns
   * - flat port register skew, slow and fast
     - 0.410, 0.179 ns
     - 0.257, 0.127 ns
   * - flat func setup slow, hold fast
     - +0.186, +0.095 ns
     - +0.365, +0.084 ns
   * - slices' port registers, flat slow (min to max)
     - 2.377 to 2.786 ns
     - 2.428 to 2.685 ns
   * - top's port registers, flat slow
     - 2.455 to 2.609 ns
     - 2.496 to 2.677 ns
   * - rule report, clock layers (slice, top)
     - 3, 2
     - 3, 3

The north slices' registers still come 0.11 ns after the south ones'
(2.615 and 2.616 ns against 2.504 and 2.505 ns, means, flat, slow); the
skew passes with that. The rule report's clock-layer pieces moved with the
new tree and stay listed (slice: the ``clk`` port, ``clknet_2_1_0_clk``,
``clknet_2_0_0__00447_``; top: ``clknet_0__00770_``, ``clknet_0__00771_``,
``clknet_0__00762__split_1_clock``).

The whole sign-off of the slice on this layout passed (setup +0.384 ns,
hold +0.124 ns); that of the top failed its antenna and clocks checks, which
runs/21 takes up.
