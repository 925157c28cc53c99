Cleavers-ARQ integration notes
==============================

Cleavers-ARQ is handed to chip integration as one hard block, ``arq_top``,
which contains four placed copies of the hardened slice ``arq_slice``. The
ports and registers are specified in the interface specification (Cleavers-ARQ
interface), and the floorplan, clocking and budgets in the plan. Sizes quoted
here are the plan's derived figures until the first layout replaces them.

Views
-----

The Makefile builds every view of both levels from the repository. The chip
needs only the top's. The slice's are handed over for flat timing.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - the routed layout, slices merged into the top
   * - LEF
     - abstract with outline, pins, supply pins, and obstructions that close
       Metal1 to Metal5 over the whole outline; TopMetal1 is left open, where
       the supply stripes stand as pins
   * - Liberty
     - one file per corner: slow (1.08 V, 125 C), typical (1.20 V, 25 C) and
       fast (1.32 V, -40 C), each written with only its corner loaded, from
       the final layout with the clock tree propagated, so that its arcs and
       clock tree paths carry the insertion delay
   * - netlist
     - the routed Verilog, with scan stitched
   * - SPEF
     - one per corner: maximum RC with slow, minimum RC with fast, nominal
       with typical
   * - SDC
     - the ``func`` and ``shift`` modes

Outline, pins and layers
------------------------

- ``arq_top`` is a rectangle of 3,679.20 x 2,237.76 um as built.
- South edge, within the spine in the middle of the edge: ingress, clocks,
  resets, ring and scan pins.
- North edge, within the spine: egress and ACK pins.
- Signal pins are on Metal4. Signals use Metal1 to Metal5 only.
- Supply pins ``VDD`` and ``VSS`` are the TopMetal2 stripes that run east to
  west over the whole die. The block's grid uses TopMetal1 and TopMetal2 at
  the top and Metal5 and TopMetal1 inside the slices. The SRAMs' array supply
  is joined to ``VDD``.
- Static IR drop inside the block is at most 3 % per rail (1 % at the top and
  2 % in the slices), counted from the TopMetal2 pins. The chip's own drop
  comes on top.

Metal5 reservation
------------------

One Metal5 track in four, spread evenly over the whole outline, slices
included, holds no block metal of any net, supply and pins included. The
chip may route on these tracks across the block.

- Metal5 tracks run east to west at a 0.42 um pitch from the block's origin.
  The reserved ones lie at y = 1.68 k um (k = 0, 1, 2 and so on).
- A wire on them takes the minimum Metal5 width (0.20 um).
- Place the block so that its origin lies on the chip's own 1.68 um period,
  and the reserved tracks continue across the block edges.

Clocks, resets and port timing
------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - At the boundary
   * - ``clk``
     - 115 MHz (8.695 ns) in functional use, 25 MHz in scan shift
   * - ``ring_clk``
     - 25 MHz, asynchronous to ``clk``
   * - ``rst_n``, ``ring_rst_n``
     - active low, may be asserted asynchronously, synchronized inside
   * - ``test_mode``, ``scan_en``
     - held at 0 in functional use

- The block holds ``ingress_tready``, ``egress_tvalid`` and ``ack_valid`` at
  0 until the core side has left reset, and ``ring_out_frame`` at 0 until the
  ring side has.
- Each reset may be applied alone. A core reset loses the frames and payload
  in progress, and the next ones carry start marks. A ring reset loses the
  ring access in flight.
- Port budgets, from the mean clock arrival at the block's registers: ingress
  3.5 ns, egress 3.9 ns, ACK 4.3 ns, ring 16 ns and every other port 3.5 ns.
  The chip delivers inputs and takes outputs within the rest of the period.
  The block is timed with a ``sg13g2_buf_4`` driving each input and 20 fF on
  each output.

FEC decoder
-----------

- LPDUs are 17 beats, at most one starting in any 17 cycles, with PHY frame
  ends at least 64 cycles apart.
- ``ingress_tready`` is never used to throttle. The block drops LPDUs that it
  cannot hold and counts them.

Ring master
-----------

The register ring is a daisy chain through the top (node 0) and the four
slices (nodes 1 to 4). The master must:

- keep one access in flight and wait for its response
- keep one 8-bit tag counter for each node and advance it for every new
  access to that node, so that consecutive new accesses to a node carry
  different tags
- keep those counters through ring resets (they belong to the master, not to
  the ring)
- retry an access after a time-out of its own, at least 64 ``ring_clk``
  cycles, with the same tag, so that an access that ran before its response
  was lost is answered from the node's stored response and not run again
- match responses by tag and ignore any other
- retry an access answered with status 1 (core in reset) or 3 (busy) later,
  since it was not executed

Host bridge
-----------

- Separate interleaved frames by ``egress_tdest`` and reassemble each flow's
  frames in order.
- On a beat with ``egress_tuser[1]`` (first beat of a frame), discard any
  unfinished frame of that flow. This happens after a core reset.
- Treat a last beat with ``egress_tuser[0]`` as the end of an aborted,
  incomplete frame.
- ``egress_tready`` may be held low. The block then fills its slots and drops
  LPDUs, and the transmitter resends them.

Transmit MAC
------------

- A beat with ``ack_first`` is the header of a new payload. Discard any
  payload still unfinished when it comes, which happens after a core reset.
- ``ack_last`` ends a payload. ``ack_ready`` may be held low at any beat.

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

- ``scan_in[7:0]`` and ``scan_out[7:0]`` are eight core chains on ``clk``,
  and ``scan_in[8]`` and ``scan_out[8]`` one ring chain on ``ring_clk``.
- Each chain runs through the top, then slices 0 to 3, with a lockup latch
  where it leaves a partition. Core chains hold about 1,800 flops each and
  the ring chain about 750 (estimate).
- With ``test_mode`` = 1 the reset synchronizers are bypassed, so ``rst_n``
  and ``ring_rst_n`` drive the resets directly. Clock gates are open while
  ``scan_en`` = 1.
- The SRAMs' built-in self-test ports are tied off and not brought out.
