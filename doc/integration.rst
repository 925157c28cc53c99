Cleavers-ARQ integration notes
==============================

Cleavers-ARQ is the selective-ARQ receive engine of the G.hn modem. It takes
LPDUs from the FEC decoder, sends in-order LLC frames to the host bridge and
selective ACKs to the transmit MAC, and is configured over a register ring.
We hand it to the chip as one hard block, ``arq_top``, built in IHP SG13G2.
The block holds the spine logic and four placed copies of the hardened slice
``arq_slice``, with 20 SRAM macros in all. The core clock runs at 115 MHz and
the ring clock at 25 MHz.

What the ports and registers do is specified in the interface specification
(Cleavers-ARQ interface). The floorplan, clocking and budgets are derived in
the plan (Cleavers-ARQ plan). These notes give what the chip needs from the
block and what the block needs from the chip.

Unless a table says otherwise, figures come from the layouts of release 1.3
(runs/34, "the 1.3 layouts" below): the whole sign-off of each level, run as
the sign-off record (``signoff run --record``), and the project's checks and
``make power`` on the same layouts. Release 1.3 keeps the clock gates and
the clustered clock tree of 1.1, and the pin diodes, the port register
alignment and the 282-row SRAM column of 1.2 (runs/30 to runs/32). It
mends three faults of the RTL, holds both resets at 1 in scan shift, and
sizes gates behind the top's output delay cells in the final ECO (runs/34).

The slice's utilization at placement is
56.01% against the specification's 56% (56.04% at 1.2), and the flat port
register skew at the slow corner is 0.259 ns against 0.30 ns (0.283 ns at
1.2, see `Clock latency and skew`_). The rule report is clean and the
project's checks pass. signoff/pending now holds a single row, the
antennas at the slice pins, which is a fault of the sign-off command with a
stand-in check that passes (see `Hand-off views`_).

The record runs of the 1.3 layouts gave SIGNOFF PASS at both levels, and
every project check of ``make -k checks`` passed on the same layouts. The
clean-checkout release run of 0c6bd67 gave SIGNOFF PASS at both levels with
the release bars and every project check passing, with the same final DEF
files (runs/34).

Hand-off views
--------------

``make handoff`` builds every view of both levels from the repository into
build/handoff. ``LEVEL`` is ``arq_top`` or ``arq_slice`` and ``CORNER`` is
``slow`` (1.08 V, 125 C), ``typ`` (1.20 V, 25 C) or ``fast`` (1.32 V, -40 C).
The chip needs only the top's views. The slice's are handed over for flat
timing and for checks inside the block.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents and use
   * - GDS
     - ``LEVEL.gds``
     - The routed layout. The top's has the slices' own layout merged in, so
       it is complete for the chip's DRC and LVS.
   * - LEF
     - ``LEVEL.lef``
     - Abstract for placement and routing: outline, signal pins, supply pins
       and obstructions. The top's is the block for the chip.
   * - Liberty
     - ``LEVEL_CORNER.lib``
     - Timing view at one corner, written in a session that loads only that
       corner, from the final layout with the clock tree propagated. Its
       arcs and clock tree paths carry the insertion delay.
   * - Netlist
     - ``LEVEL.v``, ``LEVEL_supply.v``
     - The routed netlist with scan stitched, without filler cells. The
       first serves simulation and timing. The second joins every cell's
       supply pins to ``VDD`` and ``VSS``, which become ports, for the chip's
       LVS.
   * - SPEF
     - ``LEVEL_CORNER.spef``
     - Parasitics of the routed layout for each corner.
   * - SDC
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - Plain constraints of the functional and scan shift modes, with the
       budgets below. The timer writes them from the project's constraints
       on the routed level, with each budget's reference register named, so
       they source no other file.

The target reads each file back once, with the tool that its user reads it
with, and fails on any fault. The reports go to build/handoff_checks.

- The equivalence checker proves both netlists equal to the RTL.
- The open timer links each netlist with the kit's libraries of one corner
  (at the top, with the slice's view of that corner), reads that corner's
  SPEF and each mode's SDC, and fails on a warning, a loaded net without
  parasitics or an unconstrained endpoint. It then links the level's own
  Liberty view as one instance.
- KLayout reads each GDS and LEF and compares top cell, outline and pin
  names, and checks that the top's abstract and GDS leave the reserved
  Metal5 tracks open.

Some properties of the views that the chip team will meet:

- The SPEF files come from one extraction with the kit's rules, which are
  nominal. The slow file scales capacitance by 1.12 and the fast one by
  0.88 through its ``*C_UNIT`` line, and resistance is the same in all three.
- The LEF abstracts give each input's gate area on its pin's own layer, as if
  the gate joined the pin there. The block's own wire may reach the gate
  only on a higher layer, so this is the cautious reading for the chip's
  antenna check; the sign-off counts a pin's gate the same way.
- The layouts hold filler cells but no metal fill. Density fill is left to
  the chip, whose fill then covers the block's outline too. ``make density``
  runs the sign-off's DRC with the kit's density rules on the GDS files with
  the SRAMs' layout and, at the top, the slices' merged in. On the 1.3
  layouts (runs/34) it fails only minimum rules: at the top global Activ
  31.96%, Metal1 25.91%, Metal2 to Metal4 20.28 to 21.17%, Metal5 7.21% and
  TopMetal2 9.71% (35%, and 25% for TopMetal2), and the 25% minimum of the
  800 um windows on Metal1 to Metal5 (14, 30, 26, 30 and 45 markers). In the
  slice Activ is 33.25%, Metal1 26.89%, Metal2 to Metal4 21.30 to 22.72%,
  Metal5 7.76% and TopMetal2 0%. GatPoly (21.46% at the top) and TopMetal1
  (45.50%) pass, and no maximum rule has a marker, so fill alone brings
  every layer into range; Metal5 needs the most.
- Sign-off's DRC runs the kit's 590 main rules on each level, with the level
  below as a black box (the SRAMs are the kit's). The slice's record run on
  the 1.3 layouts also ran the kit's extra rules (862 rules in all). The
  release run leaves them out at both levels, as the sign-off does for a
  release of over 10,000 cells, and the top's configuration leaves them out
  in every run. Neither level has a violation on the 1.3 layouts. The
  density rules are left out of those runs and stand apart, as above.
- The sign-off's antenna check passes both routed levels (no net over a
  rule). At the top it counts a slice input as a gate of the area that the
  slice's abstract gives, but it leaves out the slice's own metal on the pin
  (ANTENNAPARTIALMETALAREA), which the merged GDS holds. This is listed in
  signoff/pending as a fault of the sign-off command (runs/30).
- ``make check-block-antennas`` stands in for it. It is the router's check
  of the top's final routes with each slice pin's metal and diode area taken
  from the slice's abstract, and it fails on any net over the ratio. On the
  1.3 layouts it finds none, as on those of 1.2. It evaluates all 404 slice
  input pins, on 302 nets, and the worst ratio at a slice pin is 193.84
  against 200 (``u_slice1/ring_in_data[0]``, Metal4). The worst net into a
  slice reads 198.54 against 200 at the input of a top buffer
  (build/checks/block_antennas).
- Each slice holds 99 pin diodes (``sg13g2_antennanp``) and none from the
  router's repair. One diode stands at the row's east end beside each input
  other than ``clk`` and ``ring_clk``. On 88 of these inputs the slice's
  router joins it to the pin, and the slice's abstract gives its diffusion
  area (ANTENNADIFFAREA). On the other eleven (``ring_in_data[0]`` to
  ``ring_in_data[3]``, ``ring_in_data[5]`` to ``ring_in_data[7]``,
  ``ring_in_frame``, ``rst_n``, ``scan_en`` and ``test_mode``) a buffer
  stands between the pin and its diode (the final ECO's port buffer, and at
  ``rst_n`` a buffer of the repair stage), so the pin's net reaches only the
  buffer's gate. The top holds 3 diodes, all from the router's repair after
  global routing, and none beside a slice pin, since no row lies within the
  slices' 20 um halo (build/arq_slice/cell_classes.txt and
  build/arq_top/cell_classes.txt).
- The chip's antenna check at the block's pins should add the pin metal that
  the top's LEF gives (ANTENNAPARTIALMETALAREA) to the chip's own wire, as
  the router does. A check that counts only the gate area, as the sign-off's
  does at a block pin, leaves the block's share out. The strict copy of the
  kit's antenna deck of 1.0 (runs/23), which counts each layer's metal up to
  the joining of the driver, read the merged top GDS of the 1.3 layouts
  with no marker (runs/34), as it did on the 1.2 layouts (runs/30).

Outline and pins
----------------

``arq_top`` is a rectangle of 3,618.24 x 2,214.24 um, 8,011,652 um2 (read
from its LEF and DEF and the sign-off's report, the 1.3 layouts).
Its height is exactly 1,318 periods of 1.68 um and its width 7,538 sites of
0.48 um (both sides divided by the period and the site width leave no
remainder). Inside, two columns of two slices stand about a vertical spine,
with 20.16 um channels between the slices and to the die edge.

Each slice is 1,608.48 x 1,076.88 um (read from its LEF), with 282 rows in
its core of 1,598.88 x 1,065.96 um (its DEF). Its sides are also whole
numbers of periods and sites (641 and 3,351). The floorplan sizes the
spine's rows from the top's own cells. The slice, the spine's rows and the
top have the same sizes as at 1.2. The spine's rows, 574 rows of 668 sites
or 320.64 x 2,169.72 um, are the top's core in the sign-off's report and in
the DEF's ROW statements.

.. list-table::
   :header-rows: 1

   * - Instance
     - Orientation
     - Lower left (um)
     - Upper right (um)
   * - ``u_slice0``
     - R0
     - 20.16, 20.16
     - 1,628.64, 1,097.04
   * - ``u_slice1``
     - R0
     - 20.16, 1,117.20
     - 1,628.64, 2,194.08
   * - spine rows
     -
     - 1,648.80, 20.79
     - 1,969.44, 2,190.51
   * - ``u_slice2``
     - MY
     - 1,989.60, 1,117.20
     - 3,598.08, 2,194.08
   * - ``u_slice3``
     - MY
     - 1,989.60, 20.16
     - 3,598.08, 1,097.04

The positions are read from the top's final DEF, the slices from their
COMPONENTS entries (where MY is written FN) and the spine from its ROW
statements.

Signal pins
~~~~~~~~~~~

Every signal pin is a 0.20 x 0.80 um shape on Metal4 at the die edge, within
the spine. On each edge the groups follow from west to east in the order of
the table, with one empty position between groups. Within a group the pins
are in name order, with bus bits ascending (``ingress_tdata[0]`` is the
westmost of its bus).

.. list-table::
   :header-rows: 1

   * - Edge
     - Group
     - Pins
     - x of pin centers (um)
     - Pitch (um)
   * - south
     - ``clk``, ``ring_clk``, ``ring_rst_n``, ``rst_n``
     - 4
     - 1,658.88 to 1,666.08
     - 2.40
   * - south
     - ``ingress_*``
     - 69
     - 1,670.88 to 1,834.08
     - 2.40
   * - south
     - ``ring_in_*``, ``ring_out_*``
     - 18
     - 1,838.88 to 1,879.68
     - 2.40
   * - south
     - ``scan_en``, ``scan_in[8:0]``, ``scan_out[8:0]``, ``test_mode``
     - 20
     - 1,884.48 to 1,930.08
     - 2.40
   * - north
     - ``egress_*``
     - 82
     - 1,658.88 to 1,814.40
     - 1.92
   * - north
     - ``ack_*``
     - 68
     - 1,818.24 to 1,946.88
     - 1.92

The 111 south pins and 150 north pins are all the block's signal ports. No
signal pin stands on the east or west edge. The centers are those of the
top's LEF of 1.3, the same as at 1.2.

Supply pins
~~~~~~~~~~~

``VDD`` and ``VSS`` are TopMetal2 stripes, 5.0 um wide, that run east to west
across the whole die. ``VSS`` has 22 stripes and ``VDD`` 21, each at a pitch
of 100.8 um, and the two nets alternate 50.4 um apart. The stripes are the
same as at 1.2, read from the pin shapes of the top's LEF and DEF of 1.3.

.. list-table::
   :header-rows: 1

   * - Net
     - Stripe centers (um)
     - Width (um)
   * - ``VSS``
     - y = 45.36 + 100.8 k, k = 0 to 21 (45.36 to 2,162.16)
     - 5.0
   * - ``VDD``
     - y = 95.76 + 100.8 k, k = 0 to 20 (95.76 to 2,111.76)
     - 5.0

Below them the block has TopMetal1 stripes along the spine and the slices'
own TopMetal1 and Metal5 grids. The SRAMs' array supply is joined to ``VDD``
inside the slices, so the block has one supply. No layer lies above
TopMetal2, so the chip reaches these stripes at the east and west edges of
the block. That matters for the IR drop (see `Power and IR drop`_).

Metal5 tracks and keep-outs
---------------------------

One Metal5 track in four, spread evenly over the whole outline with the slices
included, holds no metal of the block. The chip may route its own nets on
these tracks across the block.

- Metal5 tracks run east to west at a 0.42 um pitch from the block's origin.
  The reserved ones lie at y = 1.68 k um, k = 0 to 1,318, 1,319 tracks in
  all.
- Block metal of every net, supply and pins included, keeps 0.31 um from the
  center of a reserved track (half the 0.20 um minimum wire and the 0.21 um
  spacing). A chip wire on a reserved track must therefore be exactly the
  minimum width and centered on it.
- Every layer below Metal5 is closed over the outline, so a chip wire on a
  reserved track crosses the block without a via.
- The block's origin must lie on one of the chip's Metal5 tracks, so that
  the reserved tracks fall on the chip's. Since the height is a whole number
  of periods, they stay in place in R0, MX, MY or R180.

The top's LEF shows this in its obstructions. Metal1 to Metal4, TopMetal1
and TopMetal2 are closed over the whole outline. Metal5 is closed by one
rectangle between each two reserved tracks, 0.31 um clear of each track's
center. The rectangles carry the minimum Metal5 width as their design-rule
width, so the chip's router keeps only the minimum spacing to them and does
not lose the tracks. The chip places nothing else inside the outline and
meets the block only at its pins, its supply stripes and the reserved
tracks. The slice's LEF keeps Metal5 closed, since the top keeps the tracks
itself.

The rule report on the 1.3 layouts (runs/34) counts no block shape on a
reserved track: 129,588 Metal5 shapes in the slice and 101,939 at the top
(build/checks/rule_report.txt). The top's LEF closes Metal5 with
1,318 rectangles, one between each two of its 1,319 reserved tracks.

Clocks and port timing
----------------------

.. list-table::
   :header-rows: 1

   * - Port
     - At the boundary
   * - ``clk``
     - 115 MHz (8.695 ns) in functional use, 25 MHz (40 ns) in scan shift
   * - ``ring_clk``
     - 25 MHz (40 ns), asynchronous to ``clk``, in both modes
   * - ``rst_n``, ``ring_rst_n``
     - active low, asserted asynchronously, released through two-flop
       synchronizers inside the block
   * - ``test_mode``, ``scan_en``
     - held at 0 in functional use

The block is timed with 0.26 ns of setup and 0.05 ns of hold uncertainty, a
5% early and late derate on cells and wires, an ``sg13g2_buf_4`` driving each
input, 20 fF on each output and a fanout limit of 8. The sign-off times both
modes at all three corners.

Clock gates
~~~~~~~~~~~

From release 1.1 most register groups of ``clk`` run behind clock gates
(``arq_clock_gate``, an ``sg13g2_slgcp_1``), which is where the power of
1.1 comes from. Counted in the final netlists of the 1.3 layouts, with each
flop's clock traced back through buffers and delay cells to a gate or a
clock port, the gates and the flops behind them are those of 1.2:

.. list-table::
   :header-rows: 1

   * - Level
     - Gates
     - Flops behind a gate
     - Gated groups (gates, flops)
   * - top
     - 53
     - 3,179 of 4,561
     - frame buffer words of the merger (20, 1,580), ACK builder flow
       mirrors, entries and payload number (30, 1,397, gated since 1.0),
       merger skid register (1, 80), top counters (1, 80), node 0 stored
       response (1, 42)
   * - each slice
     - 39
     - 2,698 of 3,000
     - reassembler entries, alignment and segment state (9, 817), window
       flow state, record and W1/W2 registers (8, 598), receive stages,
       pairs, header, beat and verdict registers (9, 519), register
       interface flows, access and response (6, 465), slot and pointer SRAM
       read registers (5, 186), slot free map (1, 71), ring node stored
       response (1, 42)

The port registers whose arrival the budgets and the skew figures rest on
stay on the free tree at both levels (the top's ``in_beat``, ``record_*``
and the ACK path's per-flow counts, the slice's LPDU input registers), as do
the synchronizers, the ``ring_clk`` registers and the SRAMs' clock pins.

Every gate's scan enable (``SCE``) is ``scan_en``, through its buffer tree
and not inverted, so every gated clock runs while ``scan_en`` = 1 and shift
reaches every flop. The enables are made inside the block from its own
registers and inputs, and the chip has nothing to drive for the gates
beyond ``scan_en``. Note that the ACK builder's entry
gates take ``ack_ready`` into their enable, so that input's budget covers
the gate's enable setup; it is the top's worst setup path at the slow
corner (see `Timing results`_).

Port budgets
~~~~~~~~~~~~

Each budget is the share of the period that the chip's side of the port may
use, counted from the clock edge as it arrives at a reference register inside
the block. At each level that is the register whose clock arrival is nearest
the mean arrival of the level's own registers of that clock, at every corner.
The slices and clock gates do not count in the mean. In the 1.3
layouts the reference of ``clk`` is
``u_merger.g_slice[2].u_buffer.g_entry[4].beat_q[54]`` and that of
``ring_clk`` is ``ring_delay[6]`` (build/handoff/arq_top_func.sdc).

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Clock
     - Budget, func (ns)
   * - ``ingress_tdata``, ``ingress_tvalid``, ``ingress_tlast``,
       ``ingress_tuser``
     - in
     - ``clk``
     - 3.5
   * - ``ingress_tready``
     - out
     - ``clk``
     - 3.5
   * - ``egress_tdata``, ``egress_tkeep``, ``egress_tvalid``,
       ``egress_tlast``, ``egress_tdest``, ``egress_tuser``
     - out
     - ``clk``
     - 3.9
   * - ``egress_tready``
     - in
     - ``clk``
     - 3.9
   * - ``ack_data``, ``ack_valid``, ``ack_first``, ``ack_last``
     - out
     - ``clk``
     - 4.3
   * - ``ack_ready``
     - in
     - ``clk``
     - 4.3
   * - ``scan_in[7:0]``, ``scan_en``, ``test_mode``
     - in
     - ``clk``
     - 3.5
   * - ``scan_out[7:0]``
     - out
     - ``clk``
     - 3.5
   * - ``ring_in_data``, ``ring_in_frame``
     - in
     - ``ring_clk``
     - 16.0
   * - ``ring_out_data``, ``ring_out_frame``
     - out
     - ``ring_clk``
     - 16.0
   * - ``scan_in[8]``, ``scan_out[8]``
     - in, out
     - ``ring_clk``
     - 3.5
   * - ``rst_n``, ``ring_rst_n``
     - in
     -
     - at most 8.695 ns of delay to the synchronizers, no hold check

In scan shift every port has 16.0 ns of the 40 ns. Every minimum delay is 0.0
ns, so the block fixes hold at its own pins. An input may change at the edge
at the reference register, and an output does not change before that edge.

The chip meets the budgets when its interface registers see the clock at the
same time as the block's reference register, that is, the edge at the
block's ``clk`` pin plus the mean latency in the next table. Timing the chip
with the block's Liberty views gives the same result without that step,
because their arcs carry the insertion delay.

Clock latency and skew
~~~~~~~~~~~~~~~~~~~~~~

Latencies are counted from the block's clock pin.

.. list-table::
   :header-rows: 1

   * - Figure (ns)
     - Slow
     - Typical
     - Fast
     - Made by
   * - ``clk``: mean at the top's port registers (629 pins), and range
     - 3.146 (3.012 to 3.460)
     - 1.968 (1.875 to 2.162)
     - 1.336 (1.266 to 1.466)
     - the views' sessions of the 1.3 layouts (runs/34),
       build/arq_top/arq_top_CORNER.latency
   * - ``clk``: mean at the top's own registers, the budgets' reference
     - 3.175
     - 1.982
     - 1.333
     - whole sign-off of the 1.3 layouts (runs/34)
   * - ``clk``: skew of the top's port registers from that mean (637 pins)
     - 0.246
     - 0.141
     - 0.099
     - whole sign-off (runs/34) (at most 0.5; at slow
       ``u_parser.data_q[9]``, 0.246 ns late)
   * - ``clk``: skew of the port registers of both levels, flat (1,723 pins)
     - 0.259
     - 0.170
     - 0.144
     - flat timing of the 1.3 layouts (runs/34) (at most 0.30)
   * - ``clk``: largest insertion delay, flat
     - 3.910
     - 2.429
     - 1.607
     - flat timing of the 1.3 layouts (runs/34), at a register of
       ``u_slice3``
   * - ``ring_clk``: mean at the top's own registers
     - 1.078
     - 0.671
     - 0.444
     - whole sign-off of the 1.3 layouts (runs/34)
   * - ``ring_clk``: skew of the top's ring port registers (19 pins)
     - 0.020
     - 0.014
     - 0.011
     - whole sign-off of the 1.3 layouts (runs/34)

The slice's own views give 1.7970 ns (slow), 1.1181 ns (typical) and 0.7422
ns (fast) from its ``clk`` pin to its 243 port registers
(build/arq_slice/arq_slice_CORNER.latency), which spread over 0.167 ns at the
slow corner (1.730 to 1.897 ns). From 1.1 the views measure this latency with
a ``buf_8`` driving the clock pin, as the top's pin buffer does, where 1.0
took an ideal edge at the pin. The slice's tree delays each leaf whose latest
port register comes more than 0.1 ns before the latest by ``buf_2`` links.
The top's tree puts a buffer at each slice's clock pin, balances those pins by
``buf_2`` links, and grows the delay chains ahead of its own port registers
by ``buf_2`` links until these meet the slices' (runs/28). From 1.2 the final
ECO then aligns the port registers of each level on the routed and extracted
database. It moves port registers that share a leaf with other registers to
leaves of their own and adds delay cells chosen by their measured gain, and
at the top it takes the slices' latency from their extracted slow view
(runs/31). From 1.3 the top's alignment may add cells in a third round as
well (runs/34). The slice's sign-off puts its port registers within 0.151 ns
(slow), 0.094 ns (typical) and 0.091 ns (fast) of the mean of its registers.

The first row is the flow's reading of the late arrival, and the second and
third are the sign-off's, with its own extraction and the arrival taken
midway between early and late. In these readings the top's port registers
come about 0.03 ns (slow) before the mean of all its registers, where at 1.2
they came 0.04 ns after it. The budgets count from that mean, and the skew
check passes against it.

The flat skew of the port registers of both levels is 0.259 ns (slow),
0.170 ns (typical) and 0.144 ns (fast), within the spine transfer budget of
0.30 ns at every corner. At 1.2 it was 0.283 ns at the slow corner. Flat
setup and hold, with the derate on clock and data paths, pass in both modes
at all three corners (see `Timing results`_), and they are what the plan
judges the slice boundary by. The mean latencies of the four slices'
registers lie within 0.1 ns of each other (3.527, 3.498, 3.568 and
3.591 ns for slices 0 to 3, flat, slow), and the top's own registers
average 3.361 ns (build/checks/flat).

The top's Liberty views give the chip's clock tree builder these clock tree
paths from ``clk`` at zero input slew:

.. list-table::
   :header-rows: 1

   * - Corner
     - Minimum (ns)
     - Maximum (ns)
   * - slow
     - 1.869
     - 3.480
   * - typical
     - 1.690
     - 2.030
   * - fast
     - 1.149
     - 1.391

We read them from the ``clk`` pin of build/handoff/arq_top_CORNER.lib of the
1.3 layouts (runs/34). Each figure is the first entry, at an input
transition of 0 ns, of the ``cell_rise`` table of the pin's
``min_clock_tree_path`` or ``max_clock_tree_path`` arc. Flat timing gives at
most 3.678 ns at the top's registers and 3.910 ns in a slice (slow). To keep
the port budgets, the chip should balance its interface registers against
the mean latency above, not against the maximum.

Timing results
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure (ns)
     - Slice
     - Top
     - Flat
   * - setup, func, slow
     - +0.964
     - +0.223 (``ack_ready`` to the enable of the gate
       ``u_ack_builder.g_entry[72].u_gate``)
     - +0.113
   * - hold, func, fast
     - +0.108
     - +0.087
     - +0.081
   * - worst output setup, func, slow
     - +1.889
     - +0.608 (``ack_data[22]``)
     -
   * - worst output hold, func, fast
     - +0.166
     - +0.312 (``egress_tkeep[2]``)
     -
   * - setup, shift, slow
     - +20.631
     - +17.103
     - +17.090
   * - hold, shift, fast
     - +0.108
     - +0.087
     - +0.081
   * - clock slew, typical (at most 0.150)
     - 0.090
     - 0.061
     -

Slice and top are the whole sign-off of the 1.3 layouts (runs/34). The
flat column is the project's flat timing of the top with the four slices'
netlists and SPEF on the same layouts (build/checks/flat), at the slow,
typical and fast corners. At the typical corner it gives setup
+1.629 ns and hold +0.159 ns in the functional mode. The top's worst setup
path is the same as at 1.2 and has 0.064 ns less slack (+0.287 ns at 1.2),
since the placement of the new netlist left a ``buf_2`` repair buffer
driving 150 fF of the wire from the pin (runs/34).

Power and IR drop
-----------------

All power figures here are estimates. The sign-off computes power at the
typical corner only, from the typical Liberty of the cells and SRAMs, the
typical SPEF and the activity of the testbench's workload run on the final
netlist (``+test=workload``, zero-delay, so glitches are left out). At the top
it adds each slice's figure from the slice's own run, because the slice's
Liberty view carries no power.

.. list-table::
   :header-rows: 1

   * - Part
     - Power (mW)
     - Of which
   * - each slice
     - 4.19
     - clock 1.83, registers 1.83, logic 0.38, SRAMs 0.15, leakage 0.006
   * - the top's own cells
     - 15.32
     - clock 7.40, registers 7.01, logic 0.91, leakage 0.006
   * - four slices, as the top adds them
     - 16.78
     - 4 x 4.19
   * - the whole block, for the chip
     - 32.10
     - 7,460 nJ over the 232.4 us run

The totals are the sign-off's record runs on the 1.3 layouts (runs/34).
The split by group sorts the sign-off's own power of each instance
(``power/instances.tsv`` of those runs) into the groups of ``make power``,
run on the same layouts. At 1.2 the block drew 32.45 mW (each slice 4.38,
the top's cells 14.92).

The run lasts 26,726 cycles at 8.696 ns. LPDUs come in at line rate, one in
17 cycles, between 2.65 and 59.41 us. After that the bench fills the slots
with egress blocked, measures the egress drain and reads every counter over
the ring with the core idle. The average therefore lies below the power at a
sustained line rate. ``make power`` computes the power of each level's
final layout over the whole run and over that line-rate window, in the
sign-off's way (the slice counted four times with the activity of
``u_slice0``):

.. list-table::
   :header-rows: 1

   * - Part (mW)
     - Whole run
     - Line-rate window
   * - each slice
     - 4.21 (clock 1.86, registers 1.82, logic 0.38, SRAMs 0.15)
     - 7.72 (clock 2.41, registers 3.26, logic 1.28, SRAMs 0.77)
   * - the top's own cells
     - 15.07 (clock 7.50, registers 6.70, logic 0.87)
     - 18.93 (clock 7.78, registers 8.18, logic 2.97)
   * - the whole block
     - 31.92
     - 49.82

Over the whole run ``make power`` reads within 2% of the sign-off (slice
+0.4%, the top's cells -1.7%). The line-rate window draws 49.8 mW, 1.56
times the whole run's average. The clock gates of 1.1 took more power off
the idle parts of the run than off the window: a slice's clock tree and
registers draw 3.68 mW over the run and 5.68 mW in the window. Plan the
block's supply for the window, not the run's average.

The sign-off's SRAM share is lower than the SRAM Liberty's access energies
give. The kit's typical Liberty of the slot SRAM gives 42.3 pJ for each write
and 36.0 pJ for each read. In the workload run its enables are high in 3.47%
of the cycles for writes and 3.04% to 3.47% for reads (the activity
annotation of the slice's whole sign-off of the 1.3 layouts, runs/34), which
gives about 0.30 mW for each slot SRAM where the sign-off gives 0.020 mW.
Over the four slot SRAMs and the pointer table we derive about 1.26 mW for
each slice against the sign-off's 0.15 mW, so the block may draw about
4.4 mW more than the table shows over the whole run (estimate).

Supply current at 1.20 V, on each of ``VDD`` and ``VSS`` (from the figures
above; peak current was not analyzed):

.. list-table::
   :header-rows: 1

   * - Part (mA)
     - Whole run (sign-off)
     - Line-rate window (``make power``)
   * - each slice
     - 3.49
     - 6.44
   * - the top's own cells
     - 12.77
     - 15.77
   * - the whole block
     - 26.75
     - 41.52

The limit of 3% static drop per rail is shared as 2% inside the slice,
measured from its TopMetal1 pins, and 1% at the top, measured from its
TopMetal2 pins. The two drops add at a slice cell. The chip's own drop to the
block's pins comes on top.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - ``VDD``
     - ``VSS``
   * - slice
     - 2%
     - 0.013% (0.160 mV)
     - 0.014% (0.171 mV)
   * - top
     - 1%
     - 0.027% (0.318 mV)
     - 0.027% (0.322 mV)
   * - both, added
     - 3%
     - 0.040%
     - 0.041%

The levels' figures are the sign-off's static analysis of the 1.3
layouts (runs/34), as a share of 1.20 V, at the whole run's power.
The sum adds the two, as the project's target check does
(build/checks/targets). All rest on the estimated power. The top's ``VSS``
drop is less than half 1.2's 0.064%, and its worst point is ``_12245_`` in
the spine (x = 1,698.3 um, y = 164.6 um, 0.322 mV). Static drop grows in
proportion to the current, so over the line-rate window (1.55 times the
whole run's current) the sum would be about 0.06% on each of ``VDD`` and
``VSS`` (estimate), well within 3%.

The sign-off holds every supply pin shape at the ideal voltage, and the top's
pin shapes are the whole TopMetal2 stripes. The chip can feed those stripes
only at the east and west edges, so the stripes' own resistance comes on
top. We derive it from the kit's 0.0145 ohm per square for TopMetal2 (tech
LEF). A 5.0 um stripe has 0.0029 ohm/um. Each ``VDD`` stripe carries the
block's current over 21 stripes, 1.27 mA over the whole run and 1.98 mA
over the line-rate window. The slices draw their share along their width
and the top's cells theirs in the spine at the middle of the die. Fed from
both ends, the drop at the middle is about 2.4 mV (0.20% of 1.20 V) over
the whole run and 3.4 mV (0.29%) over the window (estimate). ``VSS`` spreads
the same current over 22 stripes and drops about 2.3 mV (0.19%) and 3.3 mV
(0.27%). That is within the top's 1% share, and grows in proportion to the
current.

Resets
------

Each domain has its own reset, and either may be applied alone in operation.
Both assert at once and release through synchronizers, so ``clk`` or
``ring_clk`` must run for the release to take effect. No port accepts a
transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - Step
     - Core (``rst_n``)
     - Ring (``ring_rst_n``)
   * - assertion
     - clears every window, slot, reassembly state, mirror, counter, pending
       ACK, the configuration and the valid bit of each node's stored tag.
       The ring keeps
       running, and a request that finds the core in reset is answered with
       status 1 and not executed.
     - held low over at least one rising edge of ``ring_clk``. Clears the
       ring side of every node except the request registers. Traffic goes
       on. An access in flight is lost.
   * - release
     - the top leaves reset after the second ``clk`` edge once ``rst_n``
       rises, the slices after the fourth
     - the top leaves reset after the second ``ring_clk`` edge once
       ``ring_rst_n`` rises, the slices after the fourth
   * - ports
     - ``ingress_tready`` rises on the fifth ``clk`` edge after ``rst_n``
       rises. A beat offered in that first cycle is taken. ``egress_tvalid``
       and ``ack_valid`` stay 0 until there is data.
     - ``ring_out_frame`` stays 0 until every node has left reset. A request
       may start in the first ``ring_clk`` cycle after ``ring_rst_n`` rises,
       because the top delays ``ring_in`` by four cycles.
   * - afterwards
     - the next frame of each flow starts with ``egress_tuser[1]`` and the
       next payload with ``ack_first``, payload numbers start at 0, and every
       flow discards bytes up to its first frame start
     - the ring master retries the lost access with the same tag

At power-up the testbench asserts both resets together for ten ``clk`` cycles
and releases ``rst_n`` first and ``ring_rst_n`` at the next ``ring_clk``
edge. Each reset alone, in mid-traffic, is a test of its own
(``+test=core_reset`` and ``+test=ring_reset``). With ``test_mode`` = 1 the
synchronizers are bypassed and both resets act straight from the pins.

Interfaces
----------

FEC decoder
~~~~~~~~~~~

- An LPDU is 17 beats. At most one starts in any 17 cycles, and PHY frame ends
  come at least 64 cycles apart.
- ``ingress_tready`` is 1 whenever the block is out of reset. The block never
  throttles. It drops and counts an LPDU that it cannot hold.

Host bridge
~~~~~~~~~~~

- Beats of different flows interleave at segment boundaries. Separate them by
  ``egress_tdest`` and reassemble each flow's frames in order.
- ``egress_tuser[1]`` marks the first beat of every frame. On such a beat,
  discard any unfinished frame of that flow. An unfinished frame is left
  behind by a core reset, which clears the reassembly without closing the
  frames in progress.
- ``egress_tuser[0]`` on a last beat ends an aborted, incomplete frame (a
  restart of the flow). That beat may carry no byte (``egress_tkeep`` 0).
- ``egress_tready`` may be held low. The block then fills its slots and drops
  LPDUs, which the transmitter resends.

Transmit MAC
~~~~~~~~~~~~

- ``ack_first`` marks the header beat of every payload and ``ack_last`` its
  final beat. On a header beat, discard any payload still unfinished. That
  happens only after a core reset.
- ``ack_ready`` may be held low at any beat. The header of a payload leaves
  at most 11 cycles after the frame-end beat was accepted while
  ``ack_ready`` is high (9 in the design, every bench run asserts it).
- SSNs are 16 bits, so the transmitter must bound how far its window base
  moves past a copy or an ACK still in flight. With a transmit window of 64:

  - a copy passed by more than 32,768 - 64 SSNs counts as out of window, not
    as a duplicate
  - a copy passed by more than 65,536 - 128 SSNs can be taken as a new
    segment
  - an ACK passed by more than 65,536 - 65 SSNs decodes as new

Ring master
~~~~~~~~~~~

The register ring runs from ``ring_in`` through the top (node 0) and slices 0
to 3 (nodes 1 to 4) to ``ring_out``. Packets are seven bytes with the frame
strobe high and at least one idle byte between them. The master must:

- keep one access in flight and wait for its response
- keep an 8-bit tag counter for each node and advance it for every new access
  to that node, so that consecutive new accesses to a node carry different
  tags
- keep those counters through ring resets, since a node answers a repeated
  tag from its stored response without running the access again
- retry an access after a time-out of its own of at least 64 ``ring_clk``
  cycles, with the same tag
- match responses by tag and ignore any other
- retry later, with the same tag, an access answered with status 1 (core in
  reset) or 3 (busy, a restart walk runs), since it was not executed
- not retry status 2 (no such register or operation)

A request that comes back on ``ring_out`` still a request had a hop count
above 4 and addressed no node.

Scan
----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - functional
     - 0
     - 0
     - ``clk`` 115 MHz, ``ring_clk`` 25 MHz
   * - scan shift
     - 1
     - 1
     - both 25 MHz
   * - scan capture
     - 1
     - 0
     - both 25 MHz

There are nine chains, with no chain changing clock. Each runs from its
``scan_in`` pin through the top's own flops, then slices 0, 1, 2 and 3, to
its ``scan_out`` pin. Within each level the chains are stitched again after
the clock tree, so that a chain visits the flops of one clock leaf together
(runs/16). The second stitch keeps each chain's first and last flop, its
clock and its length. A lockup latch (``sg13g2_dllrq_1``, open while the
launching clock is low) stands at the top after its own segment and between
slices, four on each chain and 36 in all. The latches add no shift cycle, and
no chain inverts.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Top flops
     - Flops in each slice
     - Length (shift cycles)
   * - 0 to 6
     - ``clk``
     - 559
     - 367
     - 2,027
   * - 7
     - ``clk``
     - 553
     - 362
     - 2,001
   * - 8
     - ``ring_clk``
     - 95
     - 69
     - 371

The counts come from the project's scan shift check, which shifted a pattern
through every chain of both levels with no mismatch
(build/checks/arq_top/scan). It ran on the final netlists of the 1.3
layouts (runs/34), with the chains in their leaf order, and every
gated clock ran in shift. One load takes 2,027 x 40 ns = 81.1 us.

The test protocol:

- Hold ``test_mode`` at 1 through shift and capture. ``rst_n`` and
  ``ring_rst_n`` then drive the flops' resets straight from the pins, so hold
  them at 1 unless a pattern tests the reset.
- Run both clocks at 25 MHz. The scan shift check samples ``scan_out`` and
  changes ``scan_in`` at each falling edge.
- Change ``scan_en`` only while both clocks are stopped. The constraints
  take it as static in each mode.
- Every clock gate is open while ``scan_en`` = 1.
- Capture has no constraint mode of its own. Paths within a clock are timed
  at the functional period, and paths between ``clk`` and ``ring_clk`` have
  a maximum delay and no hold check, so a capture should pulse one of the two
  clocks at a time.

We have not generated test patterns or measured fault coverage. The SRAM
arrays are not on the chains, and their self-test ports are tied off.
