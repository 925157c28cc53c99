Top: clock tree, route and GDS
==============================

The top on e272b02's RTL, flow of commit 53bb4f5, eight threads.

Clock tree
----------

The first tree stage ran 23 minutes and failed legalization: the tree
builder put 1,366 ``buf_16`` over the slices, where there are no rows, and
the dummy loads it added had no layout (CTS-0118). The legalizer, with every
earlier cell locked, spent most of the time searching.

- Placement blockages over each slice and its 20.16 um halo keep the tree in
  the spine and the channels.
- ``buf_8`` branches, ``buf_4`` leaves and repeaters every 300 um: about 866
  buffers instead of 1,366.
- No locked cells at a level with blocks.
- Spine rows at 50% instead of 56% (339 um wide, die 3,716.64 x 2,268 um):
  at 56% the bins beside the slices went over 100% and 36 to 238 cells could
  not be legalized.

The tree then took 119 s. Scan stitching gained 27 lockup latches between
slices (nine chains, three crossings each): placement had buffered every
slice-to-slice scan net, and the stitch now traces through those buffers.

Route
-----

No overflow (8,353 gcell edges over the adjusted capacity, each with free
tracks), no router violation after each of the three routes, 1,135 antenna
diodes beside the slices' inputs and the gates they drive, and 57 hold
buffers in the first routed ECO round.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, slow
     - Setup, typical
     - Setup, fast
     - Hold, fast
   * - func
     - -1.077 (TNS -21.5)
     - +1.694
     - +2.578
     - +0.050
   * - shift
     - +17.249
     - +18.113
     - +18.599
     - +0.050

OpenROAD on extracted parasitics, one corner a session. The worst path runs
from ``u_ack_builder.payload_flows[0]`` to ``entry_bitmap[*]``: 14 levels of
logic and a chain of ten ``buf_2`` left by placement's rebuffering, about
2.5 ns. The estimates at the tree stage had read +0.25 to +0.55 ns.

Two attempts were dropped: removing the buffer chains and buffering again
gave -0.997 ns but TNS -44.3 ns, and setup repair on global routes at the
tree stage had not finished after 6 minutes. The ACK builder's entry path
wants a register stage or a shallower select, which is the next RTL change.
