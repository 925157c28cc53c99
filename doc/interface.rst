Cleavers-ARQ interface
======================

Cleavers-ARQ receives LPDUs from the FEC decoder, checks them, keeps a
selective-repeat window of 64 segments for each flow, delivers in-order LLC
frames to the host bridge and reports selective ACKs to the transmit MAC. This
note gives what is seen at the ports and registers of ``arq_top`` and of the
hardened slice ``arq_slice``. The pipeline, floorplan and budgets are in the
plan.

All figures are for the planned size, ``FLOWS_PER_SLICE`` = 4 (16 flows). At
other sizes the global flow count is 4 x ``FLOWS_PER_SLICE``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 115 MHz (8.695 ns). Every port but the ring's is timed to it.
   * - ``ring_clk``
     - in
     - Register-ring clock, 25 MHz, asynchronous to ``clk``.
   * - ``rst_n``
     - in
     - Core reset, active low. Asserted asynchronously, released after two
       ``clk`` edges.
   * - ``ring_rst_n``
     - in
     - Ring reset, active low. Asserted asynchronously, held low over at least
       one rising edge of ``ring_clk``, released after two ``ring_clk`` edges.
   * - ``scan_en``
     - in
     - Scan shift enable. Held at 0 in functional use.
   * - ``test_mode``
     - in
     - Held at 1 for scan. It bypasses the reset synchronizers so that
       ``rst_n`` and ``ring_rst_n`` act directly. Held at 0 in functional use.
   * - ``scan_in[8:0]``
     - in
     - Scan chain inputs. Bits 7 to 0 are the core chains, bit 8 the ring chain.
   * - ``scan_out[8:0]``
     - out
     - Scan chain outputs, in the same order.

Ingress
-------

A 64-bit AXI4-Stream slave from the FEC decoder.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``ingress_tdata[63:0]``
     - in
     - LPDU beat.
   * - ``ingress_tvalid``
     - in
     - Beat valid.
   * - ``ingress_tready``
     - out
     - 1 whenever the core is out of reset and the slices have left reset. The
       block never throttles the decoder. It drops LPDUs instead.
   * - ``ingress_tlast``
     - in
     - Last beat of an LPDU (beat 16).
   * - ``ingress_tuser[1:0]``
     - in
     - Bit 0, on any beat: decoder failure in this LPDU. Bit 1, on the beat
       with ``ingress_tlast``: last LPDU of a PHY frame (the frame end).

A beat is accepted in a cycle with ``ingress_tvalid`` and ``ingress_tready``
both high. The decoder may leave gaps between beats.

LPDU format
~~~~~~~~~~~

An LPDU is 17 beats. At most one LPDU starts in any 17 cycles, and frame ends
are at least 64 cycles apart. Both spacings start afresh when
``ingress_tready`` rises after a core reset.

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Content
   * - 0
     - 4:0
     - Global flow number. Flows 16 and above are unknown and dropped.
   * - 0
     - 31:16
     - Segment sequence number (SSN).
   * - 0
     - 38:32
     - Boundary offset: the byte of the block at which the next LLC frame
       starts (0 to 119), or 127 when no frame starts in this block.
   * - 0
     - 39
     - Padding flag. When set, the offset (0 to 120) is where padding starts:
       the frame in progress ends at the byte before it, and bytes from there
       up to the next frame start are discarded.
   * - 0
     - others
     - Zero. Ignored on receipt.
   * - 1 to 15
     - 63:0
     - The 120-byte block. Byte 0 is bits 7:0 of beat 1, byte 8k+j is bits
       8j+7:8j of beat k+1.
   * - 16
     - 31:0
     - CRC-32 (IEEE 802.3: reflected, preset to all ones, inverted) over the
       128 bytes of beats 0 to 15, header included, bytes in the order above.
       Bits 63:32 are ignored.

A header whose offset is 120 to 126 with the padding flag clear, or 121 to 127
with it set, is malformed. Its LPDU gets a bad verdict and counts as bad.

Framing
~~~~~~~

The parser counts beats from the first beat after reset, and after every
``ingress_tlast``, as beat 0.

- ``ingress_tlast`` on beat 16 ends the LPDU normally.
- ``ingress_tlast`` on an earlier beat (a short LPDU) aborts the LPDU on that
  beat. The next beat is a new beat 0.
- Beat 16 without ``ingress_tlast`` (a long LPDU) aborts the LPDU on beat 16.
  The parser then discards beats up to and including the next
  ``ingress_tlast``. If that beat has ``ingress_tuser[1]`` set, the frame end
  still reaches the ACK builder, on the same schedule as for an unknown flow.
- An LPDU of an unknown flow is dropped whole. A frame end on it still reaches
  the ACK builder and starts an ACK with the same latency as a known flow's.
- An aborted LPDU of a known flow gets a bad verdict in its slice: any slot it
  took is freed, and its ``state_*`` record carries its frame end, if any.

Egress
------

A 64-bit AXI4-Stream master to the host bridge, carrying LLC frames.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``egress_tdata[63:0]``
     - out
     - Frame bytes. The first byte of each frame is in bits 7:0 of its first
       beat.
   * - ``egress_tkeep[7:0]``
     - out
     - All ones but on the last beat of a frame, where bytes 0 to k-1 are
       valid and marked.
   * - ``egress_tvalid``
     - out
     - Beat valid. 0 while the core is in reset.
   * - ``egress_tready``
     - in
     - Host ready.
   * - ``egress_tlast``
     - out
     - Last beat of an LLC frame.
   * - ``egress_tdest[4:0]``
     - out
     - Global flow number.
   * - ``egress_tuser[1:0]``
     - out
     - Bit 0, on a last beat: the frame was aborted and is incomplete. Bit 1:
       first beat of a frame.

Each flow's frames come in order and each frame's bytes in order. Beats of
different flows interleave at chunk boundaries, where a chunk is the bytes of
one released segment, so the host bridge separates frames by
``egress_tdest``. A beat with ``egress_tuser[1]`` set tells the host bridge to
discard any unfinished frame of that flow. This happens after a core reset,
which clears the reassembly state without closing the frames in progress.

A frame is aborted (``egress_tuser[0]`` on its last beat) when its flow is
restarted. Its last beat may then carry no byte (``egress_tkeep`` 0), which
no other beat does. An aborted frame holds every byte of the flow read before
the restart. Bytes of a flow from a reset or restart up to its first
frame start are discarded and counted, padding flag or not. After that, with
the padding flag, bytes from the padding offset up to the next frame start
are discarded and not counted.

ACK port
--------

A 64-bit valid/ready master to the transmit MAC.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``ack_data[63:0]``
     - out
     - Payload beat.
   * - ``ack_valid``
     - out
     - Beat valid. 0 while the core is in reset.
   * - ``ack_ready``
     - in
     - MAC ready.
   * - ``ack_first``
     - out
     - First beat of a payload (its header).
   * - ``ack_last``
     - out
     - Last beat of a payload.

Payload format
~~~~~~~~~~~~~~

A payload is a header beat followed by two beats for each listed flow, in
ascending global flow order. A flow is listed when at least one of its LPDUs
with a good verdict (CRC match, no decoder failure, no abort, well-formed
header), committed or dropped by the receive rules, was recorded since the
previous payload's header was first valid.

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Content
   * - header
     - 7:0
     - Number of listed flows, N (0 to 16). With N = 0 the header is also the
       last beat.
   * - header
     - 15:8
     - Frame ends merged into this payload (1 to 255, saturating).
   * - header
     - 31:16
     - Payload sequence number, 0 after a core reset, plus 1 for each payload.
   * - entry, first beat
     - 4:0
     - Global flow number.
   * - entry, first beat
     - 31:16
     - Window start SSN.
   * - entry, first beat
     - 39:32
     - LPDUs of this flow with a good verdict, committed or dropped, since
       the flow's previous entry was loaded (saturating at 255).
   * - entry, first beat
     - 47:40
     - Bad LPDUs of this flow in the same interval (saturating at 255).
   * - entry, second beat
     - 63:0
     - Window bitmap: bit i set when SSN start + i has been received and is
       held. Bit 0 is always clear.

Other bits are zero.

Timing
~~~~~~

With ``ack_ready`` high, the header of the payload that a frame end starts is
valid at most 11 cycles after the cycle in which the beat carrying that frame
end was accepted. The design gives 9; the plan has the schedule.

Every ``state_*`` record reaches the mirror 8 cycles after its LPDU's last
beat was accepted, and an entry read in that cycle includes it, so records
and frame ends keep their order.

Both beats of an entry come from one read of the flow's window into an 80-bit
entry register. The read is made in the cycle before the entry's first beat
is first valid. The window read is the mirror of that cycle, so an entry
equals the flow's window at one instant between the frame end and the entry's
first beat. Records that land later, or while ``ack_ready`` is low, change
the mirror but not the entry register.

A frame end that arrives while a payload is being sent makes a pending
payload, which starts after the last beat of the current one: its header is
valid in the cycle after that last beat is accepted. Further frame
ends before the pending payload starts are merged into it and counted in its
header. No frame end is dropped. The flows listed in a payload are fixed when
its header is decided (in the cycle before the header is first valid), so
every LPDU with a good verdict whose beat 16 was
accepted no later than the frame-end beat is listed in the payload that the
frame end starts.

Register ring
-------------

A daisy chain in the ``ring_clk`` domain with 8 data bits and a frame strobe.
The ring runs from ``ring_in_*`` through the top (node 0), slices 0 to 3
(nodes 1 to 4), back through the top, to ``ring_out_*``. Each node registers
its output.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``ring_in_data[7:0]``
     - in
     - Ring byte.
   * - ``ring_in_frame``
     - in
     - High on each byte of a packet.
   * - ``ring_out_data[7:0]``
     - out
     - Ring byte.
   * - ``ring_out_frame``
     - out
     - High on each byte of a packet. 0 while the ring is in reset.

Packets
~~~~~~~

A packet is seven consecutive bytes with the frame strobe high, and at least
one idle byte between packets.

.. list-table::
   :header-rows: 1

   * - Byte
     - Request
     - Response
   * - 0
     - Bit 7 = 0, bits 6:4 = operation, bits 3:0 = hop count
     - Bit 7 = 1, bits 6:4 = status, bits 3:0 = 0
   * - 1
     - Tag
     - Tag of the request
   * - 2
     - Register address
     - Register address of the request
   * - 3 to 6
     - Write data, least significant byte first
     - Read data, least significant byte first (0 for writes)

Operations: 0 read, 1 write. Status: 0 done, 1 core in reset (not executed),
2 no such register (not executed), 3 busy (not executed). Status 1 wins over
status 2.

Operations 2 to 7 are answered with status 2 and not executed.

A node that receives a request with hop count 0 takes it off the ring and
executes it once its seventh byte has arrived. A shorter packet addressed to
the node is discarded. Any other request is passed on with its hop count less 1, and a
response is passed on unchanged. So hop count n addresses node n. A request
that comes back to ``ring_out`` addressed no node.

The node executes a request in its core domain through a four-phase request
and acknowledge with two-flop synchronizers, then sends the response on its
output once its input is idle, with at least one idle byte before and after
it. A node holds one request at a time. A request with hop count 0 that
reaches a node already holding one is dropped without a response, and a
packet that starts while a node sends a response is dropped whole. With one
access in flight only an early retry of the master meets either case, and it
is retried again.

Status 1 is given when the core is in reset at the request's seventh byte,
or when a core reset comes while the request is open and before the core has
acknowledged it. A request left open across a core reset never runs
afterwards. The register block behind a node answers within 16 ``clk``
cycles. The ring
master keeps one access in flight and waits for its response, retrying after
a time-out of its own (at least 64 ``ring_clk`` cycles).

Tags
~~~~

The master matches a response to its request by the tag.

Each node's core side keeps the tag and response of the last request that
ran with status 0, with a valid bit. A read or write whose tag equals the
stored valid tag is not executed again: the stored response is returned. So a
retry after a lost response, for example after a ring reset, never repeats a
write or a restart. The valid bit is cleared by every other request that is
answered with a status other than 0 (2 or 3, of any operation) and by a core
reset, so a new access whose tag wraps onto the stored one after accesses
that did not run is executed. The stored response of a repeated tag is status
0 with the stored read data (0 for a write).

The ring master must keep one tag counter for each node, and must not reset
them with the ring: consecutive new accesses to one node carry different
tags, and a retry carries the same tag.

Registers
~~~~~~~~~

Registers are 32 bits. Reads of unused bits return 0. A write to a
read-only register is ignored and answered with status 0. Counters are 16 bits,
wrap, and are cleared by a core reset or by any write to them. A count
event in the cycle of a clearing write is counted after the clear, so the
counter reads 1.

Top, node 0:

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Description
   * - 0x00
     - ``id``
     - R
     - 0x4152_5100 + ``FLOWS_PER_SLICE``.
   * - 0x01
     - ``unknown_flow_count``
     - R/clear
     - LPDUs dropped for an unknown flow.
   * - 0x02
     - ``short_count``
     - R/clear
     - LPDUs aborted by ``ingress_tlast`` before beat 16.
   * - 0x03
     - ``long_count``
     - R/clear
     - LPDUs aborted for a missing ``ingress_tlast`` on beat 16.
   * - 0x04
     - ``decoder_error_count``
     - R/clear
     - LPDUs with ``ingress_tuser[0]`` on any beat.
   * - 0x05
     - ``ack_count``
     - R/clear
     - ACK payloads sent, counted when the last beat is accepted.

A write to ``id`` is ignored and answered with status 0. Addresses 0x06 and
above give status 2. The unknown, short, long and decoder-error counts can
each count one LPDU, so an unknown-flow LPDU that is also short counts in
both. The decoder-error count counts an LPDU once, at its last beat, and does
not look at beats discarded after a long LPDU.

Slice, nodes 1 to 4 (flow f is the slice's local flow, 0 to 3):

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Description
   * - 0x00
     - ``id``
     - R
     - 0x534C_0000 + ``FLOWS_PER_SLICE``.
   * - 0x01
     - ``flow_enable``
     - R/W
     - Bit f enables local flow f. Reset value all ones. LPDUs of a disabled
       flow are dropped at the header check and counted as out of window.
   * - 0x02
     - ``restart``
     - W
     - Restart: bits 15:0 the new start SSN, bits 18:16 the local flow. Bits
       31:19 are ignored. Busy
       (status 3) while a restart walk runs. No such register (status 2) for
       a flow at or above ``FLOWS_PER_SLICE``, which wins over busy. Reads
       return 0.
   * - 0x03
     - ``status``
     - R
     - Bits 6:0 free slots (0 to 64). Bit 8: restart walk running.
   * - 0x10 + 8f + 0
     - ``good_count``
     - R/clear
     - LPDUs committed.
   * - 0x10 + 8f + 1
     - ``bad_count``
     - R/clear
     - Bad verdicts: CRC, decoder failure, framing abort, malformed header.
   * - 0x10 + 8f + 2
     - ``duplicate_count``
     - R/clear
     - Duplicates dropped.
   * - 0x10 + 8f + 3
     - ``window_count``
     - R/clear
     - LPDUs dropped out of window, disabled, or during a restart.
   * - 0x10 + 8f + 4
     - ``no_slot_count``
     - R/clear
     - LPDUs dropped for want of a slot.
   * - 0x10 + 8f + 5
     - ``discard_count``
     - R/clear
     - Bytes discarded before the first frame start after a reset or restart.
   * - 0x10 + 8f + 6
     - ``start``
     - R
     - Bits 15:0 the flow's window start SSN, bits 22:16 its count u.

Each LPDU of a known flow increments exactly one of good, bad, duplicate,
window and no-slot counts of its flow. An LPDU with a bad verdict counts as
bad whatever the header check decided.

Receive rules
-------------

For an LPDU of flow f with window start S, bitmap B and count u (released
segments whose pointer row the reassembler has not yet read; u falls when
that read is granted), the slice computes
d = (SSN - S) mod 65536.

1. Not enabled, or a restart of f running: dropped, window count.
2. d >= 32768, or B[d] set with d < 64: duplicate, dropped.
3. d >= 64 - u: out of window, dropped.
4. d > 0 and free slots <= ``FLOWS_PER_SLICE``, or no free slot: dropped,
   no-slot count. d = 0 takes any free slot.
5. Otherwise the LPDU takes a slot and is written. On a good verdict (CRC
   match, no decoder failure, no abort, well-formed header) bit d is set and
   the window advances over every received position from the start, so S
   grows by n and u grows by n, where n is the number of set bits from bit 0
   up to the first clear one. On a bad verdict the slot is freed.

The check of an LPDU sees the window update of every earlier LPDU of its slice,
back to back included. Every LPDU of a known flow, good or bad, dropped or
not, ends in exactly one ``state_*`` record of its slice, so its frame end
reaches the ACK builder.

Restart
~~~~~~~

A restart of flow f to start SSN R is executed at once and answered with
status 0. The command takes effect within three core cycles of the node's
request, and from that cycle on, every LPDU of f is dropped, including one in
reception or between its verdict and its window update. Any slot it took is
freed. The walk then waits for the reassembler to finish the segment of f it
is reading, frees every slot that f holds, aborts f's frame in progress (an
aborted last beat on egress) and loads S = R, an empty bitmap and u = 0. A
``state_*`` record then brings the ACK builder's mirror up to date. The
walk's end clears bit 8 of ``status``. After it, bytes of f up to the next
frame start are discarded. An LPDU that the restart drops counts as out of
window, even if its header check had found a duplicate or no slot, unless its
verdict is bad. A restart leaves ``flow_enable`` as it is.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Slot allocation and a slot free in the same cycle
     - Both take effect. The freed slot can be allocated from the next cycle
       on, and the free count seen by the reserve rule is the count before
       both.
   * - Window update (W1) and reassembler read of one pointer-table row
     - The write goes first and the read waits one cycle. A row is never
       rewritten before it is read, because d < 64 - u.
   * - Window update and restart command for one flow
     - The restart wins: an LPDU whose W1 (bit set and pointer write) falls
       in the cycle of the command or later is dropped and its slot freed.
       One already in W2 completes, and the walk frees its slot.
   * - Restart walk and reassembler read of the pointer table
     - The walk reads first, and the reassembler waits.
   * - Reassembler pick of a flow and a restart of that flow in one cycle
     - The restart wins, and the reassembler picks nothing of that flow
       until the walk ends.
   * - Two flows' window updates to one pointer-table row
     - They fall in different cycles. Each write changes only its own field
       (bit mask), so neither is lost.
   * - Ring write of a counter and a count event
     - The counter reads 1 afterwards.
   * - Ring write of ``flow_enable`` and a header check of that flow
     - A check in the cycle after the write or later sees the new value.
   * - Two frame ends and the ACK port
     - The first starts a payload, the second makes it pending or merges.
       No frame end is lost.
   * - A record for a flow while its entry is being sent
     - The mirror changes, the entry register does not.
   * - Restart and an LPDU of that flow
     - See Restart.
   * - Ring request and core reset
     - The request gets status 1 at once while the core is in reset, and is
       not executed.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - Core (``rst_n``) alone
     - Clears every window, slot, reassembly state, mirror, counter, pending
       ACK and the configuration (flows enabled, start SSN 0). The ring keeps
       running. A ring request that finds the core in reset is answered at
       once with status 1 and not executed. ``ingress_tready``,
       ``egress_tvalid`` and ``ack_valid`` are 0 until the core and every
       slice have left reset. An LPDU, frame or payload in progress is lost.
       The next LLC frame of each flow starts with ``egress_tuser[1]`` and the
       next payload with ``ack_first``, so the receivers discard what was
       unfinished. After the reset every flow discards bytes up to its first
       frame start.
   * - Ring (``ring_rst_n``) alone
     - Clears the ring nodes' ring side. Traffic goes on. An access in flight
       is lost, and the ring master retries it with the same tag.
       ``ring_out_frame`` is 0 until the ring and every node have left reset.
       The request data that the core side may be reading are not cleared, so
       a request that the core has already seen runs with its true data or
       not at all.

``ingress_tready`` rises on the fifth ``clk`` edge after ``rst_n`` rises,
once the top's and the slices' synchronizers have released. From the first
cycle with ``ingress_tready`` high, each port behaves as in any other cycle:
a beat offered then is taken. A ring request may start in the first
``ring_clk`` cycle after ``ring_rst_n`` rises; the top delays ``ring_in`` by
four cycles, so it reaches every node after the node has left reset.

Slice ports
-----------

The slice ``arq_slice`` has the clocks, resets, scan and ring ports of the
top, and three internal interfaces. Every slice port is registered inside the
slice, and the top registers its side too. The slice receives ``rst_n`` and
``ring_rst_n`` from the top's synchronizers and synchronizes them again.

The slice takes its first ``lpdu_*`` beat in the third cycle after its
``rst_n`` input rises. A beat with ``lpdu_flow`` at or above
``FLOWS_PER_SLICE`` is ignored. An end beat (abort or beat 16) with no beat 0
before it gives a bad record.

``lpdu_*``, from the parser, broadcast to every slice:

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``lpdu_valid``
     - 1
     - A beat for this slice.
   * - ``lpdu_beat``
     - 5
     - Beat number, 0 to 16.
   * - ``lpdu_data``
     - 64
     - Beat as received.
   * - ``lpdu_flow``
     - 3
     - Local flow, on every beat.
   * - ``lpdu_abort``
     - 1
     - The LPDU ends on this beat with an abort.
   * - ``lpdu_error``
     - 1
     - ``ingress_tuser[0]`` on this beat.
   * - ``lpdu_frame_end``
     - 1
     - The LPDU ends on this beat and carries a frame end.

``frame_*``, to the merger:

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``frame_valid``
     - 1
     - Beat valid.
   * - ``frame_ready``
     - 1
     - From the merger, registered on both sides. The slice sends a beat only
       while its own registered copy of ``frame_ready`` is high, and the
       merger takes every beat so sent. ``frame_valid`` can be high in cycle
       t only if ``frame_ready`` was high in cycle t - 1. A beat leaves the
       slice at most two
       cycles after a cycle in which the top's ``frame_ready`` was high, one
       beat for each such cycle.
   * - ``frame_data``
     - 64
     - As on egress.
   * - ``frame_keep``
     - 8
     - As on egress.
   * - ``frame_last``
     - 1
     - Last beat of an LLC frame.
   * - ``frame_abort``
     - 1
     - The frame was aborted (on its last beat).
   * - ``frame_first``
     - 1
     - First beat of an LLC frame.
   * - ``frame_flow``
     - 3
     - Local flow.
   * - ``frame_chunk_end``
     - 1
     - Last beat of a chunk. The merger may change slices after it. A
       restart's aborted last beat is a chunk of its own, and a segment
       whose bytes are all discarded makes no chunk.

``state_*``, to the ACK builder, one record per LPDU or restart, no
backpressure:

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``state_valid``
     - 1
     - Record valid.
   * - ``state_flow``
     - 3
     - Local flow.
   * - ``state_good``
     - 1
     - Good verdict, whether the LPDU was committed or dropped.
   * - ``state_bad``
     - 1
     - Bad verdict (counted as bad).
   * - ``state_start``
     - 16
     - Window start after the update.
   * - ``state_bitmap``
     - 64
     - Window bitmap after the update.
   * - ``state_frame_end``
     - 1
     - The LPDU carried a frame end.
