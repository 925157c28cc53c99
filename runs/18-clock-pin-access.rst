Clock pin access in the final ECO
=================================

The rule report found 7 clock-layer violations in the slice and 10 at the
top on the layouts of commit c295ca1: Metal2 and Metal3 pieces of 0.4 to
2.8 um beside pins of clock nets above the leaf, past the report's 1 um of
pin reach. A trial section of the final ECO found these pieces as the report
does and mended them in up to four rounds. We ran the stage with it on the
14_fill databases of c295ca1: the slice through make, the top directly with
the slice's views of that build. The trial was not taken into the flow (see
Open), and its script is not part of the repository.

Cause
-----

No piece stands beside a supply stripe or an SRAM. The router reaches a tree
pin at a Metal2 track across it, and the tree's wires keep twice the Metal4
spacing (0.42 um). Where another net's Metal4 wire runs within that spacing
of the track over the pin, the router leaves the pin on Metal3 (or Metal2)
for a Metal4 track with room, 1.3 to 2.8 um off. Two pieces at the top are
links between two pins of one net in adjacent rows or abutting cells (a tree
buffer and the next buffer, a buffer and its antenna diode). The slice's
``clk`` piece leaves the Metal3 port pin at the die edge, whose Metal4 track
carries ``ring_clk`` south from its own port 2.94 um away.

.. list-table::
   :header-rows: 1

   * - Level
     - Pin
     - What holds the Metal4 over it
   * - slice
     - port ``clk`` (Metal3)
     - ``ring_clk``; the router climbs 0.17 um past the reach
   * - slice
     - ``clkbuf_3_7_0__00450_/A``
     - clock net ``clknet_5_11_0_clk_regs`` 0.26 um off
   * - slice
     - ``clock_leaf_clknet_4_15_0_00449/A``
     - clock nets ``clknet_4_7_0__00448_``, ``clknet_2_0_0__00448_``
   * - slice
     - ``clkbuf_7_57_0_clk_regs/A``
     - signal ``net639``, clock ``clknet_2_2_0__00447_``
   * - slice
     - ``clkbuf_7_42_0_clk_regs/A``
     - clock ``clknet_4_1_0__00447_``
   * - slice
     - ``g_store[1].u_slot_sram.read_data[1]`` flop ``CLK`` (two pieces)
     - wrong-way Metal4 of signal nets beside the slot SRAM
   * - top
     - ``clkbuf_1_0_0_clk/X`` to ``delaybuf_104_clk/A``
     - a Metal2 link across two rows, under ``entry_q[26]`` on Metal4
   * - top
     - ``clock_pin_buffer_u_slice3_clk/A``
     - a Metal3 link to its antenna diode
   * - top
     - ``clknet_3_1_0_clk_regs_split_2/A``
     - ``clknet_9_65__leaf_clk_regs``, ``net721``, ``net743``
   * - top
     - ``u_ack_builder.g_flow[14].u_mirror_gate.u_cell/CLK``
     - nothing found; the router takes the net's own track 1.9 um off
   * - top
     - ``u_ack_builder.g_entry[24].u_gate.u_cell/CLK`` (two pieces)
     - the gate's own output trunk ``clknet_0__00748_``, two signals
   * - top
     - ``clkbuf_3_2_0__00771_/A``
     - three split clock nets
   * - top
     - ``clkbuf_3_0_0__00766_/A``
     - ``clknet_0__00765_``, two signals
   * - top
     - ``clkbuf_3_3_0__00768_/A``
     - the ``clk`` root net
   * - top
     - ``clkbuf_4_0__f__00767_/A``
     - two clock nets

Fix
---

A cell moves by the fewest sites that put its pin under the Metal4 track
that its jog climbs to. Where no such place is free the wires in the way of
a via stack on the pin are routed again with the clock net, and a pin that
jogs again moves to the nearest free place where a stack meets no supply
strap. A port gets a via stack drawn within its reach. The router offers no
pin access setting of its own for a single net.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (release build)
     - After
   * - slice clock layers
     - 7
     - 1 (the ``clk`` port)
   * - top clock layers
     - 10
     - 2
   * - padding, Metal5 tracks
     - 0, 0
     - 0, 0
   * - slice func setup, hold (slow; fast)
     - +0.724; -0.072 ns
     - +0.717; -0.074 ns
   * - top func setup, hold (slow; fast)
     - +0.217; +0.087 ns
     - +0.157; +0.056 ns
   * - top clk latency, mean and greatest
     - 3.226, 3.816 ns
     - 3.283, 3.906 ns
   * - router DRC, antenna
     - 0, 0
     - 0, 0
   * - stage time, 4 threads
     - not measured
     - slice 1,501 s; top 47 s

The timing figures are the flow's own reports of the stage
(``17_eco.func.rpt``), not sign-off. The rounds take about 5 minutes each in
the slice, since the trunk nets are routed again whole.

Open
----

- The ``clk`` port: the router drops a drawn stack that is not on its own
  Metal4 track; a stack on its track (1624.31 um) was kept in a trial.
- At the top each reroute of a trunk moves jogs to its other pins, and two
  pins find no free place near them. Rerouting the ``clk`` root and the
  ``clknet_0`` trunks cost 60 ps of setup, past what the task allows.
- Neither level has been signed off on these layouts.
- The slice's stage took 25 minutes in place of about 2. The layouts of
  the 284-row outline (17-outline-ties-and-top-tree.rst) have 3 pieces in the
  slice and 2 at the top without the trial, and the rule stays listed in the
  pending file with those figures.

The flow later took another way: the final ECO takes the double-spacing rule
off the jogging tree nets and their neighbours and routes them again, which
left no piece at either level (runs/21-clock-pin-access-and-top.rst).
