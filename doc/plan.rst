Cleavers-ARQ plan
=================

Cleavers-ARQ is the selective-ARQ receive engine of the G.hn modem. It takes
LPDUs from the FEC decoder, checks their CRC, holds out-of-order segments in
SRAM, delivers in-order LLC frames to the host bridge and sends selective ACKs
to the transmit MAC. We build it in IHP SG13G2 at 115 MHz as one top level,
``arq_top``, which holds the spine logic and four copies of one hardened slice,
``arq_slice`` (instances ``u_slice0`` to ``u_slice3``). Each slice serves
``FLOWS_PER_SLICE`` flows, planned 4, so the design serves 16 flows.

What is seen at the ports and registers is specified in the interface
specification (Cleavers-ARQ interface). This plan gives the units, pipeline,
memories, clocking, test structure, floorplan and the budgets behind them.

No synthesis, placement or timing run has been made yet. Every figure below is
read from the kit's Liberty and LEF views (named where used), derived from
them by the arithmetic shown, or marked as an estimate. The first synthesis of
each level replaces the estimates (see `Cell counts`_).

Overview
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Contents
     - Cells (estimate)
     - SRAMs
   * - ``arq_top``
     - parser, frame-end delay line, merger, ACK builder, ring head, reset
       synchronizers, the top's side of every slice port
     - 12,000
     - none
   * - ``arq_slice`` (4 instances)
     - receive, header check, window unit, slot store, pointer table,
       reassembler, ring node with configuration and counters
     - 16,000 each
     - 4 x ``RM_IHPSG13_2P_512x32_c2_bm_bist``, 1 x
       ``RM_IHPSG13_1P_64x64_c2_bm_bist``

The design holds about 76,000 cells and 20 SRAMs. Beats flow from the south
edge (ingress) through the parser at the south end of the spine, across the
spine into the slices, back into the spine and out at the north edge (egress
and ACK). Every slice port is registered on both sides.

Top-level units
---------------

In data-flow order:

- Ingress and parser. The ingress register is the parser's output register.
  Framing (beat count, tlast checks), the flow decode of beat 0 and the
  per-slice valid are worked out on the input path, inside the 8.695 ns less
  the 3.5 ns ingress budget. ``ingress_tready`` is 1 whenever the core and
  every slice are out of reset. The parser broadcasts each beat on one
  registered ``lpdu_*`` bus with a valid per slice, the beat number, the
  local flow, an abort mark, the decoder-error mark and the frame-end mark.
  A short LPDU (tlast before beat 16) is aborted on its last beat. A long one
  (no tlast on beat 16) is aborted on beat 16, and the parser then discards
  beats up to the next tlast while it watches ``ingress_tuser[1]`` on that
  beat. Unknown flows, short, long and decoder-error LPDUs are counted.
- Frame-end delay line. A frame end that reaches no slice (an unknown flow,
  or the end of a discard after a long LPDU) enters a seven-stage delay line
  from the ingress pins, whose first stage stands beside the parser output
  register, and reaches the ACK builder in the same cycle as a slice record
  would (cycle 7 in the latency table).
- Slices (next section).
- Merger. It takes the four ``frame_*`` streams into the egress
  AXI4-Stream, round robin at chunk boundaries. Each slice has a 5-beat
  input buffer. ``frame_ready`` is registered in the top and again in the
  slice, and the slice sends only while its copy is high, so a beat can land
  up to four cycles after the top raised ``frame_ready``. Each cycle with
  ``frame_ready`` high therefore reserves one entry for four cycles, and
  ``frame_ready`` stays high only while an entry is left after the
  reservations. Five entries keep egress at one beat a cycle across slice
  changes (6,050 beats in 6,050 cycles in a simulation with all four slices
  holding beats), where eight with a fixed threshold cost about 950 more
  flops. ``egress_tdest`` is slice x
  ``FLOWS_PER_SLICE`` + local flow. ``egress_tuser[1]`` comes from
  ``frame_first`` and ``egress_tuser[0]`` from ``frame_abort``.
- ACK builder. It keeps a mirror of every flow's window (start SSN and 64-bit
  bitmap, 16 x 80 flops) and each flow's good and bad counts since its last
  entry (16 x 16 flops), written from the slices' ``state_*`` records and
  the frame-end delay line. A record with a frame end starts a payload: the
  header beat (with ``ack_first``), then two beats for each listed flow,
  ``ack_last`` on the final beat. Both beats of an entry are loaded from one
  mirror read into an 80-bit entry register in the cycle before the entry's
  first beat is valid. A frame end during a payload sets one pending payload,
  and later frame ends merge into it until it starts.
- Register ring head (node 0). It holds the top's identification and
  counters, passes other packets on and closes the ring to ``ring_out_*``.
- Reset synchronizers for ``clk`` and ``ring_clk``, bypassed by
  ``test_mode``.

Slice units
-----------

In data-flow order:

1. Receive. Input registers on ``lpdu_*``. CRC-32 at 64 bits a cycle, with
   the data term of each 64-bit step computed a cycle ahead so that the loop
   holds one XOR level. A four-beat buffer holds the first beats while the
   header check waits (see the pipeline). Slot allocation takes the lowest
   free slot of a 64-bit free map. Beats are written on the SRAM A ports.
   The verdict is registered one cycle after beat 16. It is good only with a
   matching CRC, no abort, no decoder error and a well-formed header. An
   abort on any beat gives a bad verdict at the same pipeline point, and an
   LPDU aborted before its header check takes no slot.
2. Header check. It computes d = (SSN - start) mod 2^16 and applies the
   receive rules of the interface specification (disabled or restarting
   flow, duplicate, out of window with d < 64 - u, slot reserve) to the
   flow's window as left by the update of every earlier LPDU of the slice.
3. Slot reserve. An LPDU with d > 0 takes a slot only while more than
   ``FLOWS_PER_SLICE`` slots are free, and d = 0 takes any free slot, so the
   flow at the window start can always advance.
4. Window unit, two cycles fixed after the verdict. W1 computes d again,
   repeats the duplicate test, sets bit d and writes the flow's pointer-table
   field. W2 finds the first hole (count of trailing ones of the bitmap),
   shifts the bitmap by n, adds n to start and to u. The first-hole search
   is a binary recursive leading-zero tree on the reversed, inverted bitmap,
   after the binary recursive detection of "Research on Several Prefix
   Computation Problems in Computer Arithmetic", chapter 4. Every LPDU of a
   known flow, good, bad or dropped, leaves one ``state_*`` record.
5. Pointer table. Row = SSN mod 64, one 16-bit field per flow. W1 writes one
   field through the bit mask. Writes win and a read waits one cycle.
6. Reassembler. It picks a flow with u > 0 round robin, reads the pointer
   row, then the 15 block beats two per cycle from the B ports of both pairs,
   and frees the slot. Bytes are shifted so that each LLC frame starts in
   lane 0. Because 120 is a multiple of 8, the shift is constant within a
   frame, so each flow keeps a residue of up to 7 bytes and one held last
   beat. A boundary offset ends the frame before it. With the padding flag
   the offset is where padding starts, and bytes up to the next frame start
   are dropped. Bytes before the first frame start after a reset or restart
   are discarded and counted.
7. Frame output. A skid register drives ``frame_*``, with ``frame_first`` on
   the first beat of each frame and ``frame_chunk_end`` on the last beat of
   each released segment.
8. Ring node, configuration and counters. The ring side (``ring_clk``)
   shifts packets and holds one request. The core side executes it through a
   four-phase request and acknowledge (see `Clocks and resets`_) and keeps
   the last executed tag, its response and a valid bit.
9. Restart walk. From the command on, every LPDU of the flow is dropped,
   including one already in reception, which is marked at the command and
   dropped at its verdict with its slot freed. The walk waits for the
   reassembler to finish its current segment of the flow, reads the pointer
   rows of every slot the flow holds and frees them, aborts the frame in
   progress, loads the new start with an empty bitmap and u = 0, and sends a
   ``state_*`` record. Its pointer-table reads rank below W1 writes.

Pipeline and latency
--------------------

LPDU pipeline
~~~~~~~~~~~~~

Cycles count from the cycle in which beat 16 of an LPDU is accepted on ingress
(cycle 0). The window update of LPDU k lands in cycle 6, and with LPDUs back to
back the header of LPDU k+1 is in the slice input register in cycle 3. We hold
the header check three cycles rather than forward from W1 and W2, so the check
always runs three cycles after its header reaches the slice input register and
sees the update. The first beats wait in the receive buffer. Once the slot is
known, beats 2j and 2j+1 go to the two pairs in one cycle at the same address
(8s + j), so the buffer drains at two beats a cycle against one arriving, and
it is empty again four cycles after the check.

.. list-table::
   :header-rows: 1

   * - Cycle
     - LPDU k (beat 16)
     - LPDU k+1 (back to back)
   * - 0
     - accepted on ingress
     -
   * - 1
     - parser output register (top)
     - beat 0 accepted
   * - 2
     - ``lpdu_*`` input register (slice)
     - beat 0 in the parser output register
   * - 3
     - CRC verdict register
     - beat 0 in the slice input register
   * - 4
     - W1
     - waits
   * - 5
     - W2
     - waits
   * - 6
     - ``state_*`` output register, window updated
     - header check on the updated window, slot taken
   * - 7
     - ``state_*`` input register (top)
     - beats 0 and 1 written

ACK latency
~~~~~~~~~~~

With ``ack_ready`` high, from the cycle in which the final LPDU's beat 16 is
accepted (cycle 0):

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - 0
     - beat 16 accepted, framing and flow decode on the input path
   * - 1
     - parser output register (top)
   * - 2
     - ``lpdu_*`` input register (slice)
   * - 3
     - CRC verdict register
   * - 4
     - W1
   * - 5
     - W2
   * - 6
     - ``state_*`` output register (slice)
   * - 7
     - ``state_*`` input register (top), or the end of the frame-end delay
       line
   * - 8
     - mirror update and frame-end decision
   * - 9
     - header beat valid on ``ack_*``

That is 9 of the 11 cycles allowed. The two spare cycles are kept for a
pipeline stage on the spine if the placed wires need one. The first entry's
mirror read is made in cycle 9, so it includes the update of cycle 8. With
``ack_ready`` high a payload takes at most 1 + 2 x 16 = 33 cycles, less than
the 64 cycles between frame ends, so a frame end never waits behind a payload
unless the MAC holds ``ack_ready`` low.

Throughput
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Path
     - Need for one LPDU in 17 cycles
     - Capacity
   * - Ingress
     - 17 beats
     - one beat a cycle, never throttled
   * - Slot write
     - 16 beats, 8 on each pair
     - one write a cycle on each pair
   * - Slot read
     - 15 block beats
     - two beats a cycle (8 cycles a segment)
   * - Pointer table
     - one write, one read
     - one access a cycle
   * - Egress
     - at most 16 beats (15 block beats and one for the lane shift)
     - one beat a cycle
   * - ACK
     - at most 33 beats a PHY frame
     - one beat a cycle, frame ends 64 cycles apart

The workload run of the testbench measures ingress and egress cycles per LPDU
and the largest ACK latency.

Memories
--------

Slot store
~~~~~~~~~~

Four two-port 512x32 SRAMs per slice hold 64 slots of 16 beats (8 KiB). Beat
b (0 to 15) of slot s goes to pair b mod 2 at address 8s + b/2 (integer
division). Pair 0 is slot SRAMs 0 and 1, pair 1 is slot SRAMs 2 and 3, and
the low word (bits 31:0) of a beat is in the even SRAM. Writes use the A
ports and reads the B ports, so the reassembler reads beats 2j and 2j+1 from
both pairs at one address in one cycle. Beat 16 (the CRC) is not stored.

Pointer table
~~~~~~~~~~~~~

One single-port 64x64 SRAM per slice, row r = SSN mod 64 of the segment.

.. list-table::
   :header-rows: 1

   * - Bits of a row
     - Field
   * - 16f + 15 : 16f
     - local flow f (0 to 3)

.. list-table::
   :header-rows: 1

   * - Bits of a field
     - Content
   * - 5:0
     - slot
   * - 12:6
     - boundary offset (0 to 119, 127 for none, or 0 to 120 with the padding
       flag)
   * - 13
     - padding flag (header bit 39)
   * - 15:14
     - zero

The 16-bit write field is replicated to the four fields and the mask selects
one, so a write leaves the other flows' fields alone. The read row is narrowed
to one field after its register. Both happen in the table's pin channel. At 5
or 6 flows a row needs 80 or 96 bits and a second 64x64 holds flows 4 and 5 in
its fields 0 and 1.

Flop arrays
~~~~~~~~~~~

- Slice: the free map (64 bits), each flow's start (16), bitmap (64) and u
  (7), the configuration and the counters.
- Top: the window mirror (16 x 80), the per-flow good and bad counts
  (16 x 16), the entry register (80).

SRAM pins and ties
~~~~~~~~~~~~~~~~~~

Slot SRAM (``RM_IHPSG13_2P_512x32_c2_bm_bist``), both SRAMs of a pair
sharing their address and enable nets:

.. list-table::
   :header-rows: 1

   * - Pin
     - Connection
   * - ``A_CLK``, ``B_CLK``
     - ``clk``, tapped ahead of the wrapper registers (see the hold budget)
   * - ``A_MEN``, ``A_WEN``
     - write enable of the pair
   * - ``A_REN``
     - tied 0
   * - ``A_ADDR[8:0]``
     - write address 8s + b/2, from a register
   * - ``A_DIN[31:0]``
     - low or high word of the beat, from a register
   * - ``A_BM[31:0]``
     - tied 1
   * - ``B_MEN``, ``B_REN``
     - read enable of the pair
   * - ``B_WEN``
     - tied 0
   * - ``B_ADDR[8:0]``
     - read address, from a register
   * - ``B_DIN[31:0]``, ``B_BM[31:0]``
     - tied 0
   * - ``B_DOUT[31:0]``
     - straight into a register at the pins, no logic between
   * - ``A_DOUT[31:0]``
     - open
   * - ``A_DLY``, ``B_DLY``
     - tied 1
   * - ``A_BIST_*``, ``B_BIST_*``
     - tied 0

Pointer table (``RM_IHPSG13_1P_64x64_c2_bm_bist``):

.. list-table::
   :header-rows: 1

   * - Pin
     - Connection
   * - ``A_CLK``
     - ``clk``, tapped ahead of the wrapper registers
   * - ``A_MEN``
     - write or read
   * - ``A_WEN``
     - write to a flow of this macro
   * - ``A_REN``
     - no write this cycle
   * - ``A_ADDR[5:0]``
     - write row when writing, else read row
   * - ``A_DIN[63:0]``
     - the 16-bit field, four times
   * - ``A_BM[63:0]``
     - the four field enables, 16 bits each (driven, never tied)
   * - ``A_DOUT[63:0]``
     - straight into a 64-bit register at the pins, then the field select
   * - ``A_DLY``
     - tied 1
   * - ``A_BIST_*``
     - tied 0

Tied inputs connect to tie cells beside the macro, at most eight pins to a
tie cell (the Liberty fanout limit). A slot SRAM has 256 tied pins and needs
about 33 tie cells, the pointer table 139 and about 18.

Clocks and resets
-----------------

Domains
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Registers
   * - ``clk``
     - 8.695 ns (115 MHz), 40 ns in scan shift
     - everything but the ring side of the ring nodes
   * - ``ring_clk``
     - 40 ns (25 MHz), asynchronous to ``clk``
     - the ring side of node 0 and of each slice's node

There is no divided or generated clock. Clock nets above the leaf level run
on Metal4 and Metal5, with double spacing; the final ECO takes that spacing
off the few tree nets whose way into a pin the router left on Metal2 or
Metal3, and off the tree nets beside them, and routes them again
(runs/21). Each slice has its own tree from its ``clk`` pin. The
top's tree builder balances the slices' clock pins against the clock tree
paths of the slice's Liberty views, which the slice's gated branches
stretch, so it delays the top's registers by a buffer chain at the root. The
tree stage then takes buffers off that chain until the top's registers at the
slice ports arrive, on average, with the slice's port registers (the slice's
views give their mean latency, 1.346 ns from the slice's clock pin at the
slow corner, runs/20). The SRAM clock
pins are taken from the tree ahead of their wrapper registers (see the hold
budget). Register groups with a common enable (per-flow state, counters,
configuration, mirror rows) run behind clock gates, ``sg13g2_slgcp_1`` inside
the ``arq_clock_gate`` wrapper. The ACK builder's entry register, which
``ack_ready`` loads, has one gate for each eight bits, so that each gate is a
leaf of the tree and the ACK port's registers stay near the mean arrival; at
the top a gate that drives its registers directly moves above its leaf buffer
when they come late by more than half that buffer's delay. In the slice the
egress and state registers sit behind two gates with subtrees of their own,
which the tree builder delays by a buffer ahead of both; the tree stage moves
each such gate above that buffer when its port registers come after the free
port registers' mean, so that the port registers of both levels meet within
the 0.30 ns that the transfer budget leaves for skew.

Clock gating
~~~~~~~~~~~~

Release 1.0 spent 96% of its 77.8 mW in the clock tree and the registers'
clock pins (runs/25-power-before.rst), with 3,442 of 7,559 flops of a slice
and the top behind a gate (the slice 2,045 of 2,999, the top 1,397 of 4,560,
all in the ACK builder). For 1.1 every register group that has one load
enable and is not on a port path goes behind an ``arq_clock_gate``. The rules:

- Every load condition of every register behind a gate implies the gate's
  enable, and the enable is made of registers and inputs that are not behind
  that gate. Where the enable equals the group's ``if``, the ``if`` is
  removed.
- A gate whose registers' reset values are read before their first load
  (the slot free map and count, the CRC group, the top's counters and the
  gates of 1.0) has ``!rst_n`` in its enable. In simulation the reset is held
  from time zero without a falling edge, so such a register takes its reset
  value only at a clock edge in reset. The other new gates take no reset
  term: their registers are read only after a load.
- ``SCE`` is ``scan_en`` on every gate, so every gated clock runs during
  shift. A gate's enable is computed in capture from the shifted-in state.
- A register read in a cycle in which it did not load keeps its value exactly,
  since the enable is never narrower than the old load condition. Registers
  read only in the cycle after a load (``in_beat``, ``record_*``) may hold
  anything in between.
- A gate drives 32 to 96 flops, wider groups get one gate per word with a
  common enable, and a group of a few flops joins a larger one with the same
  enable or stays free.
- The SRAM clock pins never hang below a gate.

New gates at the top:

.. list-table::
   :header-rows: 1

   * - Group
     - Flops
     - Gates
     - Enable
     - Loads (line rate)
   * - frame buffer entries, one per 79-bit word and slice
     - 1,580
     - 20
     - ``in_valid && write_pointer == k``
     - 4.7%
   * - merger skid register
     - 80
     - 1
     - ``move && !out_load``
     - 0
   * - top counters
     - 80
     - 1
     - ``reg_request || events != 0 || !rst_n``
     - under 1%
   * - node 0 stored response (``clk`` side)
     - 42
     - 1
     - ``request_seen || executing``
     - 0 (ring accesses only)

New gates and wider groups in the slice (one LPDU per 68 cycles a slice):

.. list-table::
   :header-rows: 1

   * - Group
     - Flops
     - Gates
     - Enable
   * - slot SRAM read data registers
     - 128
     - 4
     - the reassembler's read in flight (``flight[1]``)
   * - register interface access registers
     - 28
     - 1
     - ``reg_request``
   * - register interface response and restart registers
     - 53
     - 1
     - ``access_valid``
   * - reassembler segment state (addresses, lookup, queue)
     - 74
     - 1
     - ``walk_request || grant || lookup[2] || read_start || issue``
   * - slot free map and count
     - 71
     - 1
     - ``allocate || verdict_release || reader_release || walk_release || !rst_n``
   * - pointer SRAM output register
     - 58
     - 1
     - ``lookup[1] || pending[1]``
   * - ring node stored response (``clk`` side)
     - 42
     - 1
     - ``request_seen || executing``
   * - W1 control and pointer write registers
     - 41
     - 1
     - ``verdict_valid``
   * - verdict registers
     - 35
     - 1
     - ``end_now``
   * - CRC register, ``open``, ``error_seen``
     - 34
     - 1
     - ``in_valid || !rst_n``
   * - header registers
     - 32
     - 1
     - ``header_now``
   * - W2 control, pair write addresses, stage beats
     - 57
     - existing W2, pair and stage gates
     - their present enables

The segment state's enable is made of free registers and the union of its
registers' load conditions: ``lookup``, ``lookup_ready``, ``reading``,
``flight``, the queue and entry counts and ``last_flow`` stay free. The
slice then has 39 gates, with 2,698 of its 2,999 flops behind them.

Left free, each for its reason:

- Port registers whose gate would move the port register clock arrival: the
  top's ``in_beat`` (316 flops, loads 22%), ``record_*`` (344, 1.5%), the
  per-flow good and bad counts on the ACK path (256, 3%), and the slice's
  LPDU input registers (75, 25%). The top's port registers must stay within
  0.5 ns of the mean arrival and the port registers of both levels within
  0.30 ns of each other (see the transfer budget).
- Registers that load nearly every cycle (the parser's broadcast, the egress
  output registers), registers that must fall back to 0 on the next edge
  (their enable would contain their own value), synchronizers and
  ``ring_clk`` registers.
- Groups of a few flops with no larger group of the same enable
  (``flow_enable``, ``last_flow``).

Clock tree
~~~~~~~~~~

The 1.0 tree builder ran without sink clustering, so its H-tree buffers of
the largest kind drove the registers directly: 809 ``buf_16`` carried 98% of
the slice's tree power and 822 the top's 80%, each leaf driving about five
clock pins within 60 um. The 1.1 tree clusters the sinks in groups of up to
8 within 60 um behind ``buf_4`` leaves and builds the levels above them from
``buf_4`` and ``buf_8``, with a ``buf_8`` at each root, including the root of
each gated net. The fanout limit of 8 still binds every level. A trial on
the 1.0 placement halved the clock power estimate of both levels at equal
setup and hold after repair (runs/26).

Gating moves the mean clock arrival of a level's registers towards the gated
branches, and the port budgets and the sign-off's port register skew count
from that mean. The tree stage therefore reports, for each level and corner,
the mean arrival of all registers, of the gated ones and of the free port
registers, and aligns the port registers of both levels with each other
(within 0.30 ns) and with their level's mean (within 0.45 ns). The 0.30 ns
is a target of the tree: the derate on the clock paths that are not common,
5% of up to 2 ns on each side at the slow corner, comes on top of it, so
setup and hold across the slice boundary are judged by flat timing with the
derate on clock and data paths at the slow and fast corners.

Crossings
~~~~~~~~~

Only two kinds of signal cross between the domains:

- Resets, through ``arq_reset_sync`` (asynchronous assertion, release after
  two edges of the destination clock). In each ring node the core reset
  clears an ``arq_reset_sync`` on ``ring_clk`` at once, however short the
  pulse, and its output passes through an ``arq_sync`` on ``ring_clk`` that
  only the ring reset clears. That register, ``core_ready``, is the ring
  side's one view of the core reset: the request, the response flag and the
  status 1 answer all read it, so they all see a core reset on the same
  ``ring_clk`` edge.
- The ring node's request and acknowledge. The ring side loads the request
  registers (operation, address, data, tag) and raises the request. The core
  side sees it through a two-flop ``arq_sync``, reads the held data, executes
  and raises the acknowledge, which returns through another ``arq_sync``. The
  request falls, then the acknowledge. The ring side reloads its request
  registers only while the synchronized acknowledge is low, and the ring
  reset does not clear them, so the core never reads data that change under
  it. The response data come back on the same four-phase handshake and are
  held by the core side until the request falls.

Release order
~~~~~~~~~~~~~

The top synchronizes ``rst_n`` and ``ring_rst_n``, and each slice
synchronizes the top's outputs again, so the top's logic leaves reset after
the second ``clk`` edge following the release of ``rst_n`` and the slices
after the fourth. The parser holds ``ingress_tready`` at 0 for three more
cycles and raises it after the fifth edge, one cycle after the slices, so no
beat reaches a slice in reset. No port accepts a transfer while the logic
behind it is in reset: ``egress_tvalid`` and ``ack_valid`` are 0 until the
slices send data, and ``ring_out_frame`` is 0 until every node's ring side
has left reset.

What each reset does alone
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - Clears every window, slot, reassembly state, mirror, counter, pending
       ACK, the configuration and the stored tag's valid bit. The ring keeps
       running, and a request that finds the core in reset is answered at
       once with status 1 and not executed. The next frame of each flow
       starts with ``egress_tuser[1]`` and the next payload with
       ``ack_first``.
   * - ``ring_rst_n`` alone
     - Clears the ring side of every node except the request registers.
       Traffic goes on. An access in flight is lost and the ring master
       retries it with the same tag. If it had already run, the node answers
       the retry from its stored response.

Test mode
~~~~~~~~~

With ``test_mode`` = 1 every reset synchronizer passes its input straight
through, so ``rst_n`` and ``ring_rst_n`` control the asynchronous resets from
the pins during scan. In the ``shift`` mode both clocks run at 40 ns with
``scan_en`` = 1, and the scan test protocol holds both resets at 1, as the
shift constraints set them. In functional use ``scan_en`` and ``test_mode``
are held at 0.

DFT
---

- Full scan with mux-D flops (``sg13g2_sdfrbpq_1``), swapped in after the
  floorplan and stitched by location after a first global placement.
- The clock tree stage stitches each chain again, so that it visits the flops
  of one clock leaf together and a shift path sees one leaf's skew. A chain
  keeps its ends, ports, lockup latches, clock and length.
- Nine chains: ``scan_in[7:0]`` to ``scan_out[7:0]`` are core chains on
  ``clk``, ``scan_in[8]`` to ``scan_out[8]`` is the ring chain on
  ``ring_clk``. No chain changes clock.
- Each chain runs through the top, then slices 0, 1, 2 and 3, and out. A
  lockup latch (``sg13g2_dllrq_1``, reset tied high) ends every segment where
  the chain leaves a partition: 9 in the top and 9 in each slice.
- Chain lengths, traced in the 1.3 layouts by the scan shift check: 8 core
  chains of 2,027 cycles (2,001 for the last), each 559 flops in the top (553
  in the last), 367 in each slice (362) and the four lockup latches that
  pass it from slice to slice, and one ring chain of 371 cycles (95 flops in
  the top, 69 in each slice). One load takes 2,027 x 40 ns = 81 us.
- Clock gates are ``sg13g2_slgcp_1`` with ``SCE`` on ``scan_en``, so every
  gated clock runs during shift.
- No chain ends on the first stage of a synchronizer.
- Scan ports stand in the RTL of both levels, tied low until stitched. A
  scan shift simulation runs through every chain.

Sizes and margins
-----------------

Cell area (estimate)
~~~~~~~~~~~~~~~~~~~~

We take the area of a typical mix from the slow standard-cell Liberty
(``slow_1p08V_125C``). The flop share follows a count of the slice's
registers: about 650 in receive, 540 in the window unit and record, 100 at
the pointer table, 1,000 in the reassembler and its output, 600 in the ring
node, configuration and counters, 60 others, so about 3,000 of 16,000 cells.

.. list-table::
   :header-rows: 1

   * - Class
     - Share
     - Area (um2)
     - Contribution (um2)
   * - scan flop ``sdfrbpq_1``
     - 19 %
     - 63.50
     - 12.07
   * - clock gate ``slgcp_1``
     - 0.5 %
     - 30.84
     - 0.15
   * - ``xor2_1``, ``xnor2_1`` (CRC, counters)
     - 10 %
     - 14.52
     - 1.45
   * - ``mux2_1``
     - 8 %
     - 18.14
     - 1.45
   * - two-input gates (``nand2_1`` 7.26 to ``and2_1`` 9.07)
     - 22 %
     - 8.16
     - 1.80
   * - three-input gates (``a21oi_1``, ``o21ai_1``, ``nand3_1``)
     - 15 %
     - 9.07
     - 1.36
   * - four-input and complex gates (``a22oi_1`` to ``mux4_1``)
     - 5.5 %
     - 13.0
     - 0.72
   * - inverters
     - 8 %
     - 6.0
     - 0.48
   * - buffers
     - 10 %
     - 10.0
     - 1.00
   * - tie and delay cells
     - 2 %
     - 12.0
     - 0.24
   * - average
     - 100 %
     -
     - 20.7

A slice of 16,000 cells then takes 16,000 x 20.7 = 331,200 um2 (estimate).
The top, with a higher flop share (about 3,100 flops of 12,000 cells, most of
them in the window mirror), averages 0.26 x 63.50 + 0.74 x 10.55 = 24.4 um2,
so 12,000 x 24.4 = 293,000 um2 (estimate). Flops are more than half of the
area, so the first synthesis corrects mainly the flop count.

Cells with five or more signal pins get one site (0.48 um) of padding on
each side, outside the utilization figure. In the slice that is the scan
flops, clock gates and four-input gates, about 3,960 cells x 2 x 0.48 x 3.78
= 14,400 um2 (estimate).

Slice core
~~~~~~~~~~

The SRAM sizes come from the kit's SRAM LEFs:

.. list-table::
   :header-rows: 1

   * - SRAM
     - Size (um)
     - Area (um2)
     - Per slice
   * - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 685.49 x 219.77
     - 150,650
     - 4, 602,601 um2
   * - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - 784.48 x 64.36
     - 50,489
     - 1, 50,489 um2

At 56 % utilization, (cells + SRAMs) / core:

- core area = (331,200 + 653,090) / 0.56 = 1,757,700 um2 (derived)
- at 1.5:1, H = sqrt(1,757,700 / 1.5) = 1,082.5 um and W = 1,623.7 um
- rounded to whole rows (3.78 um) and sites (0.48 um): 287 rows, H =
  1,084.86 um, W = 3,390 sites = 1,627.20 um, ratio 1.4999
- utilization = 984,290 / (1,627.20 x 1,084.86) = 55.8 %

The core is 1,627.20 x 1,084.86 um. We measure utilization on the placed,
scan-inserted netlist before the clock tree. The tree and repair buffers
add 15 to 20 % to the cell area, 3 to 4 points of utilization (estimate).

The sizing parameter moves this most. At 2 flows (about 14,000 cells) the
area alone gives H = 1,059.5 um, less than the SRAM column's 1,084.9 um, and
at 6 flows (about 18,000 cells and a second 64x64) the column needs about
1,177 um against 1,131.9 um. At those sizes the column sets the core height
and the utilization falls to 53 % and 52 % at 1.5:1 (derived). The planned 4
flows fit both.

SRAM column and pin channels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SRAMs stand in one column along the edge away from the spine. All their
signal pins are on one long edge, on Metal2 (SRAM LEFs), and every channel
lies along a pin edge. From the south edge of the core:

.. list-table::
   :header-rows: 1

   * - Item
     - Height (um)
     - Orientation
   * - pointer-table pin channel
     - 26 or more
     -
   * - pointer table
     - 64.36
     - R0, pins down
   * - slot SRAM 0, back to back with the table
     - 219.77
     - MX, pins up
   * - pair 0 pin channel
     - 50 or more
     -
   * - slot SRAM 1
     - 219.77
     - R0, pins down
   * - slot SRAM 2, back to back with SRAM 1
     - 219.77
     - MX, pins up
   * - pair 1 pin channel
     - 50 or more
     -
   * - slot SRAM 3, flush with the north edge of the core
     - 219.77
     - R0, pins down

Each SRAM's origin stands on a whole period of the Metal5 reservation (1.68
um), so one stripe offset serves all of them. Back-to-back SRAMs are
therefore up to 1.68 um apart. The macros take 4 x 219.77 + 64.36 = 943.44 um
of the 1,084.86 um core height. With the pointer-table channel at 26 um and
about 3 um lost to the period, the two pair channels share the remaining
112 um, about 56 um each at the planned size. The column is 784.48 um wide
(the pointer table). The slot SRAMs are set flush with the logic side, so a
784.48 - 685.49 = 98.99 um strip lies beside them on the outer edge.

The channel widths follow from the nets that run along each channel and the
horizontal tracks it offers. Metal3 and Metal5 are horizontal at a 0.42 um
pitch (tech LEF), and one Metal5 track in four is reserved.

- Metal3 gives 1 / 0.42 = 2.38 tracks per um of channel height and Metal5
  gives 0.75 x 2.38 = 1.79, so 4.17 tracks per um.
- We deduct about 4 Metal3 tracks along each SRAM edge for pin access and 6
  tracks for the via stacks that feed the channel rows.
- We aim at no more than 80 % of the tracks at the densest cut.

.. list-table::
   :header-rows: 1

   * - Channel
     - Nets at the densest cut
     - Tracks needed at 80 %
     - Height
     - Tracks offered
     - Use
   * - pair 0 or 1
     - 148 (2 x 10 common address and enable, 64 write, 64 read) + about 6
       (clock, scan, reset, tie) = 154
     - 193
     - 50 um (56 um planned)
     - 119 + 89 - 14 = 194 (133 + 99 - 14 = 218)
     - 79 % (71 %)
   * - pointer table
     - 57 leaving (write field 16, rows 12, enables and flow 8, read field
       16, clock, scan, reset 5) + 4 field-enable spans + about 5 read-select
       spans = about 66
     - 83
     - 26 um
     - 61 + 45 - 10 = 96
     - 69 %

The pointer-table channel is wider than the nets leaving it would need, because
the replicated write bits and the four read copies of each bit span the whole
784 um macro inside the channel (in the LEF, ``A_DIN[16f + i]`` lies at about
3, 183, 433 and 612 um for f = 0 to 3, plus 11.3 i um). The strip beside the
slot SRAMs adds capacity to the pair channels. A net can run out to the strip
on Metal3, climb Metal4 there and cross an SRAM on Metal5, where about 390
tracks per SRAM are free of reservation before the grid stripes (219.77 / 0.42
x 0.75). The slice's global-route congestion map judges the channels, and a
channel that overflows is widened at the cost of the other.

Channel rows hold the wrapper registers at the pins and the hold delay cells:

- pair channel: 64 read-data flops, 20 address and enable flops and up to
  108 delay cells, about 2,060 um of row, 5 of its 13 rows at 70 % density
  (derived)
- pointer-table channel: 64 read-data flops, 16 ``mux4_1`` field selects,
  about 20 buffers and up to 137 delay cells, about 2,000 um of row, 4 of its
  6 rows

Rows stop 3.44 um beside the column, the strip that the kit's well rules
(NBL.c) want next to the SRAMs' n-well edge, and a whole row above and below
each SRAM, and the channels carry a partial placement blockage so that the
placer leaves them to the SRAMs' own cells. Logic fills the spine side of the
core, x = 785.4 to 1,627.2 um, so 841.8 x 1,084.86 = 913,200 um2. Receive and
the port registers stand along the spine edge, the window unit in the
middle, the reassembler between the channel mouths and the frame output. The
cells and padding need about (331,200 + 14,400 - 15,000 in the channels) /
913,200 = 36 % of it before the tree (estimate).

Slice outline and pins
~~~~~~~~~~~~~~~~~~~~~~

- Outline 1,636.80 x 1,095.36 um. The core is inset 4.80 um (10 sites) at
  the sides and 5.67 um at the south, the first place at least 4.8 um up
  where the row origin sits at 0.63 um in the Metal5 period (see
  `Metal5 reservation`_). The height is rounded up to whole periods (652 x
  1.68 um), which leaves 4.83 um at the north.
- Every signal pin is on the spine edge, on Metal3, never on Metal5, grouped
  by interface from south to north: ring (18), scan (20), ``lpdu_*`` (76),
  clocks and resets (4), ``state_*`` (87), ``frame_*`` (81). The 286 pins are
  spread over the core height on whole tracks, with a gap of eight pin
  positions between groups. (1,084.86 - 20) / 0.42 / (286 + 5 x 8) = 7.8
  tracks, rounded down to 7, so the pins are 2.94 um apart.
- Supply pins are the TopMetal1 stripes.
- The slices in the east column are the same layout mirrored about the
  vertical axis (MY). No slice is mirrored about the horizontal axis.

Top die and spine
~~~~~~~~~~~~~~~~~

The spine holds the top's 293,000 um2 of cells (estimate) at 56 %, over the
die height less 10 um of pin margin at each end:

- spine height = 2,251.20 - 20 = 2,231.20 um
- placement width = 293,000 / 0.56 / 2,231.20 = 234.5 um
- spine width = 234.5 + 2 x 5 um keep-out to the slices = 244.5, rounded to
  244.80 um (510 sites)

.. list-table::
   :header-rows: 1

   * - Across (west to east)
     - Width (um)
   * - die-edge channel
     - 20.16
   * - slice column (u_slice0 south, u_slice2 north)
     - 1,636.80
   * - spine
     - 244.80
   * - slice column, MY (u_slice1 south, u_slice3 north)
     - 1,636.80
   * - die-edge channel
     - 20.16
   * - die width
     - 3,558.72

.. list-table::
   :header-rows: 1

   * - Up (south to north)
     - Height (um)
   * - die-edge channel
     - 20.16
   * - south slices (origin y = 20.16)
     - 1,095.36
   * - channel between slices
     - 20.16
   * - north slices (origin y = 1,135.68)
     - 1,095.36
   * - die-edge channel
     - 20.16
   * - die height
     - 2,251.20

The die is 3,558.72 x 2,251.20 um, 8.01 mm2 (derived). Slice origins are at
x = 20.16 and 1,901.76 um (multiples of 0.48) and y = 20.16 and 1,135.68 um
(12 and 676 periods of 1.68 um).

- South edge, within the spine: ingress (69), clocks and resets (4), ring
  (18) and scan (20), 111 pins on Metal4 at a 1.92 um pitch, 213 um.
- North edge, within the spine: egress (82) and ACK (68), 150 pins on Metal4
  at a 1.44 um pitch, 216 um.
- Parser and ring head at the south end of the spine, merger and ACK builder
  at the north end.

Channels at the top
~~~~~~~~~~~~~~~~~~~

No signal crosses a channel, because every slice pin faces the spine and
every top pin lies within the spine. The channels are therefore sized by the
supply and by the Metal5 period, not by nets: 20.16 um (12 periods) leaves
room for a TopMetal2 stripe pair with its TopVia2 arrays and keeps the
slices' supply shapes away from the die edge and from each other. That is
within the 30 um allowed.

Metal5 reservation
~~~~~~~~~~~~~~~~~~

- Metal5 tracks run at 0.42 um (tech LEF) from each level's origin. Every
  fourth is kept free of block metal, so the period is 4 x 0.42 = 1.68 um
  and a quarter of Metal5 is the chip's.
- Standard-cell rails are 3.78 um apart (the row height, stdcell LEF).
  3.78 / 1.68 = 2.25, so each rail is 0.42 um further into the period than
  the one below, and the rails take four phases that repeat every four rails
  (15.12 um, nine periods).
- A via stack needs its Metal5 landing 0.62 um or more from a reserved track
  (half the 0.62 um TopVia1 landing, 0.31, plus the 0.21 um spacing, plus
  half a 0.20 um wire, tech LEF), so landing centers must lie between 0.62
  and 1.68 - 0.62 = 1.06 um in the period. That band is 0.44 um wide and
  the phases are 0.42 um apart, so two phases fit and a third would need
  0.84 um.
- We put the row origin at 0.63 um in the period (the band allows 0.62 to
  0.64). The rails then fall at 0.63 (VSS), 1.05 (VDD), 1.47 (VSS) and 0.21
  (VDD) um. The first two take via stacks. The other two lie 0.21 um from a
  reserved track, get no stack, and join their same-net neighbors two rows
  away (2 x 3.78 = 7.56 um) by Metal2 stitches under each TopMetal1 stripe
  of their net.
- A Metal5 stripe fits between reserved tracks from 0.10 + 0.21 = 0.31 to
  1.68 - 0.31 = 1.37 um, so at most 1.06 um wide. The SRAM stripes are
  1.0 um wide, centered 0.84 um into a period.
- At the top, slices stand at y multiples of 1.68 um and are never mirrored
  about the horizontal axis, so their reserved tracks fall on the top's. The
  top's rows use the same origin phase.
- The rule script checks supply shapes as well as signal wires on both
  routed databases.

SRAM read path
~~~~~~~~~~~~~~

From the SRAM clock to the wrapper register at the pins, slow corner:

.. list-table::
   :header-rows: 1

   * - Item
     - 512x32 (ns)
     - 64x64 (ns)
     - Source
   * - period
     - 8.695
     - 8.695
     -
   * - setup uncertainty
     - -0.26
     - -0.26
     - requirements
   * - clock-to-output, clock slew 0.19 ns, 5 fF
     - -6.62
     - -5.23
     - SRAM Liberty ``slow_1p08V_125C``
   * - 5 % late derate
     - -0.33
     - -0.26
     - requirements
   * - wire to the register at the pins
     - -0.01
     - -0.01
     - estimate
   * - register setup (``sdfrbpq_1``)
     - -0.34
     - -0.34
     - stdcell Liberty ``slow_1p08V_125C``
   * - derate on the clock paths that are not common
     - -0.03
     - -0.03
     - estimate
   * - slack
     - 1.10
     - 2.56
     - derived
   * - with the SRAM clocked 0.3 ns ahead
     - 1.40
     - 2.86
     - derived

Over the Liberty's whole slew and load range the 512x32 clock-to-output is
6.45 to 6.86 ns. About 1 ns is left, so ``DOUT`` goes straight into a
register at the pins with no logic between, and address, data and enables
come from registers. The field select of the pointer table follows its
register.

SRAM input hold
~~~~~~~~~~~~~~~

At the fast corner (SRAM Liberty ``fast_1p32V_m55C``, stdcell
``fast_1p32V_m40C``):

.. list-table::
   :header-rows: 1

   * - Item
     - Value (ns)
     - Source
   * - ``A_ADDR`` hold, clock slew 0.03 to 0.11 ns, data slew 0.02 to 0.06 ns
     - 0.31 to 0.43
     - SRAM Liberty
   * - ``A_DIN``, ``A_BM`` hold, same slews (512x32, 64x64)
     - 0.36 to 0.42, 0.37 to 0.43
     - SRAM Liberty
   * - ``A_ADDR`` hold at a clock slew of 0.38 ns
     - up to 0.64
     - SRAM Liberty
   * - hold uncertainty
     - 0.05
     - requirements
   * - needed, clock slew up to 0.11 ns
     - up to 0.48
     - derived
   * - launch flop clock-to-output (``sdfrbpq_1``, 5 to 10 fF) with 5 % early
       derate
     - 0.16 to 0.19
     - stdcell Liberty
   * - SRAM clocked ahead of its wrapper registers (about 0.3 at the slow
       corner)
     - 0.15
     - this plan
   * - left to delay cells
     - up to 0.17
     - derived
   * - ``dlygate4sd1_1``, ``dlygate4sd3_1`` at the fast corner
     - 0.12 to 0.15, 0.28 to 0.32
     - stdcell Liberty

The SRAM clock pins' slew must stay under 0.11 ns at the fast corner, or the
need grows towards 0.69 ns. 353 inputs per slice need the margin (54 for
each slot SRAM, 137 for the pointer table). Common address, enable and
replicated data nets cut that to about 210 delay cells per slice, about 3,500
um2 (1 % of the cells), in the channel rows reserved above. The inputs' setup
keeps a wide margin, because a slow-corner input path with a delay cell and
the skew needs about 0.47 + 0.75 + 0.3 + 0.97 = 2.5 ns (clock-to-output,
delay cell, skew, the largest enable setup) of 8.435 ns. Hold repair works to
a margin of 0.1 ns on these inputs. Hold is judged at the fast corner after
the tree, on the slice alone and flat.

Slice port budgets
~~~~~~~~~~~~~~~~~~

Every slice port is registered inside the slice and the top registers its
side too, so a spine wire has a whole cycle. The longest spine wire is about
2.3 mm, the die height. We take Metal4 at the layer RC of the open flow's
IHP platform (0.63 ohm/um, 0.166 fF/um) plus 11 % for the maximum RC, so
0.70 ohm/um and 0.185 fF/um, or 1.61 kohm and 425 fF for the whole wire. A
``buf_8`` repeater has about 0.15 ns of intrinsic delay, 0.60 kohm of drive
and 8 fF of input (slow Liberty). The wire then takes (derived):

.. list-table::
   :header-rows: 1

   * - Repeaters
     - Spacing (um)
     - Delay (ns)
     - Slew (ns, rough)
   * - 1
     - 2,300
     - 0.68
     - 0.97
   * - 2
     - 1,150
     - 0.70
     - 0.35
   * - 3
     - 767
     - 0.82
     - 0.20
   * - 4
     - 575
     - 0.95
     - 0.14

We budget 0.82 ns (three repeaters) and allow 1.0 ns. The 8.695 ns of a spine
transfer divide as follows (slow corner):

.. list-table::
   :header-rows: 1

   * - Part
     - Estimate (ns)
     - Budget (ns)
   * - setup uncertainty
     - 0.26
     - 0.26
   * - top register clock-to-output (``sdfrbpq_1``, 10 fF)
     - 0.45
     - 5.0 for the top (register, wire and skew)
   * - spine wire with repeaters
     - 0.82
     -
   * - skew between the top's and the slice's registers
     - 0.30
     -
   * - slice port buffer
     - 0.15
     - 3.435 for the slice (port to register)
   * - slice register setup
     - 0.34
     -
   * - 5 % derate on the cells and wire
     - 0.09
     -
   * - total
     - 2.41
     - 8.695

The output direction is the mirror image. The slice's register and port
buffer take about 0.6 ns of its 3.435 ns, and the wire, skew and the top's
setup about 1.5 ns of the top's 5.0 ns. The slice's own constraints are,
from the mean clock arrival at its registers:

.. list-table::
   :header-rows: 1

   * - Slice ports
     - Mode
     - Input delay min, max (ns)
     - Output delay min, max (ns)
   * - ``lpdu_*``, ``frame_ready``
     - func
     - 0.0, 5.0
     -
   * - ``frame_*`` except ``frame_ready``, ``state_*``
     - func
     -
     - 0.0, 5.0
   * - core scan ports, ``scan_en``, ``test_mode``
     - func
     - 0.0, 5.0
     - 0.0, 5.0
   * - ``ring_in_*``, ``ring_out_*``, ``scan_in[8]``, ``scan_out[8]``
     - func, shift
     - 0.0, 16.0
     - 0.0, 16.0
   * - every port
     - shift
     - 0.0, 16.0
     - 0.0, 16.0

The 5.0 ns is 58 % of the period. The ring ports keep the top's ring budget
of 16 ns, and in shift every port has 16 ns of the 40 ns. Port drivers are
modeled as ``sg13g2_buf_4`` and loads as 20 fF, as at the top. The minimum
delay of 0.0 makes the slice fix its own hold at its ports. The margins are
then about 3.4 ns on the top's side and 2.9 ns on the slice's side
(estimate), which leaves room for the 0.3 ns of skew to grow.

IR budget
~~~~~~~~~

Static IR drop is at most 3 % per rail. The drops of the two levels add at a
slice cell, so we share it as 2 % inside the slice (21.6 mV at 1.08 V) and 1 %
at the top (10.8 mV), measured from the slice's TopMetal1 pins and from the
top's supply pins respectively. The slice's grid is Metal5 and TopMetal1
stripes with via stacks on two rails in four, the top's TopMetal1 in the spine
and TopMetal2 over the die. With the currents of the estimate below (about 50
mA in all, about 21 mA into a slice that takes all the traffic), the rail
segments between stacks drop microvolts and the grid's share depends mainly on
the stripe pitch and the supply points, which the sign-off's grid and ir checks
judge on the routed databases.

Power (estimate)
~~~~~~~~~~~~~~~~

At the typical corner (1.20 V, 25 C) and line rate, one LPDU every 17 cycles
(6.76 million a second), from the typical Liberty's internal energies:

.. list-table::
   :header-rows: 1

   * - Part
     - Basis
     - Power (mW)
   * - SRAM accesses
     - per LPDU 32 writes x 42.3 pJ, 30 reads x 36.0 pJ, one pointer-table
       write and read (50.5 and 39.1 pJ), 2.5 nJ in all
     - 17
   * - clock
     - 15,100 flops x 0.026 pJ a cycle (internal and pin), x 1.6 for the
       tree, half of the flops gated off
     - 36
   * - logic
     - 61,000 cells, 5 % toggling a cycle, 0.012 pJ a toggle
     - 4
   * - spine buses
     - about 170 wires of 0.4 pF toggling at 0.25 a cycle
     - 3
   * - leakage
     - typical Liberty
     - under 0.1
   * - total
     -
     - about 60

The sign-off power comes from the activity of the testbench's workload run.

Cell counts
~~~~~~~~~~~

Counts are those of synthesis at the slow corner, before scan, with registers
kept and the slices as boxes at the top. They replace the estimates used
above.

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate
     - First synthesis (10eb0fb)
     - Current (e272b02)
     - Registers
   * - ``arq_slice``
     - 16,000
     - 12,819
     - 13,269
     - 2,999
   * - ``arq_top``
     - 12,000
     - 14,575
     - 14,427
     - 4,528

We keep ``FLOWS_PER_SLICE`` at 4. The slice comes out 17% under its estimate
and the top 20% over it, mostly in the merger's buffers (2,117 flops) and
the ACK builder's mirror and counts (2,078). A fifth flow would add about a
quarter of the slice's per-flow state and 1,000 flops of mirror at the top,
and its pointer row of 80 bits would need a second 64x64 SRAM in every slice,
24 SRAMs instead of 20. Three flows would take the slice further from its
estimate. Four is therefore nearest at both levels, and no function was
added or cut to move the counts.

As built
~~~~~~~~

The layout moved from the derived figures above where routing asked for it.
The figures are those of the release layouts of 1.3
(runs/34-release-1.3.rst): the 282-row outline with the SRAM column of
runs/32-slice-column.rst, grouped tie cells, scan chains ordered by clock
leaf, the slice's port register gates, the pin diodes of
runs/30-slice-pin-antennas.rst and the final ECO's clock pin access and port
register alignment (runs/17-outline-ties-and-top-tree.rst,
runs/16-scan-order-by-leaf.rst, runs/20-port-register-gates.rst,
runs/21-clock-pin-access-and-top.rst and
runs/31-port-register-alignment.rst).

.. list-table::
   :header-rows: 1

   * - Item
     - Derived
     - As built
     - Why
   * - Slice core
     - 1,627.20 x 1,084.86 um
     - 1,598.88 x 1,065.96 um (282 rows), die 1,608.48 x 1,076.88 um
     - the area at placement sets the height (282 rows, the SRAM column
       needs 281), same 1.5:1
   * - Pointer-table and pair channels
     - 26 and 50 um
     - 20.0 um, 51.92 um (pair 0) and 47.0 um (pair 1)
     - each pair's write registers are steered to its own channel in global
       placement; narrower channels overflowed or stalled the router
       (runs/11-slice-floorplan-views.rst); pair 0 carries about a tenth
       more wires than pair 1 and takes what the column leaves
       (runs/32-slice-column.rst)
   * - Gap between back-to-back SRAMs
     - none
     - 1.8 um, each SRAM with a Metal5 grid offset to its own position
     - p-well between the SRAMs' n-wells (NW.b1)
   * - Slice utilization
     - 56%
     - 56.0% at placement (release 1.3, as at 1.2; 55.2% at 1.1)
     - the core counts the placement's growth of the cell area (1.07), and
       the column fits in the rows that the area takes
   * - Keep-out beside each SRAM's logic edge
     - two sites
     - 3.44 um
     - n-well spacing to the SRAMs' wells (NBL.c); rows stop there from the
       floorplan on
   * - Spine rows
     - 244.80 um at 56%
     - 320.64 um (release 1.3 as at 1.2; 318.24 at 1.1, 347.52 at 1.0), placed at a
       density of 0.55
     - the top's clock tree could not be legalized beside the slices at 56%;
       at a placement density of 0.66 the spine's vertical tracks overflowed
   * - Die
     - 3,558.72 x 2,251.20 um
     - 3,618.24 x 2,214.24 um (release 1.3 as at 1.2; 3,638.88 x 2,231.04 at
       1.1)
     - wider spine, lower slices
   * - Lockup latches
     - in the slices
     - at the top, 9 before slice 0 and 27 between slices
     - inside the slice, ``scan_out`` waited for the falling edge and missed
       its budget by 1.4 ns
   * - Cells per slice
     - 16,000
     - 13,035 from synthesis, 16,945 placed (release 1.3; 16,944 at 1.2)
     - the layout adds repair buffers, hold cells, tie cells, the clock tree,
       port buffers (runs/14-cell-classes.rst) and 99 pin diodes
       (runs/30-slice-pin-antennas.rst)
   * - Cells at the top
     - 12,000
     - 10,470 from synthesis, 16,529 placed (release 1.3; 17,000 at 1.2)
     - the layout adds repair buffers, hold cells, the clock tree, a few
       antenna diodes and 36 lockup latches
   * - Cells in all
     - about 76,000
     - 62,610 from synthesis, 84,309 placed (release 1.3; 84,776 at 1.2)
     - four slices and the top
   * - Tie cells per slice
     - about 150, eight pins each
     - 525 (release 1.3), at most eight pins each within 40 um
     - the repair stage gives each tied SRAM pin a tie cell of its own, and
       the flow groups them again after it
   * - Hold delay cells per slice
     - about 210, at the SRAM inputs
     - 55 at the SRAM inputs, 280 on other functional paths, 171 on scan
       shift paths and 8 on paths of both modes (release 1.3), besides 1
       port buffer sized to a delay cell
     - the chains are stitched again after the tree, each visiting one clock
       leaf's flops together

The cell counts are those of ``make cell-classes`` on these layouts
(runs/34-release-1.3.rst). The synthesized netlists hold 5 SRAMs besides the
slice's 13,035 cells and 4 slices besides the top's 10,470. The release
layouts of 1.2 placed 16,944 cells per slice and 17,000 at the top, 84,776
in all (runs/33-release-1.2.rst), and those of 1.1 placed 16,773 cells per slice and 17,230 at the top, 84,322 in
all (runs/29-release-1.1.rst). The layouts of runs/19 placed 17,571 cells per
slice and 20,729 at the top, 91,013 in all, and those of c295ca1 19,409 and
20,906, 98,542 in all (runs/14-cell-classes.rst).
