Protocol models
===============

The window, slot and release rules of a slice are a replay and ordering
protocol, so we check them with two small Murphi models before the RTL relies
on them. The message model covers the link: a transmitter, a lossy reordering
channel, the receiver window and selective ACKs. The pipeline model covers one
slice cycle by cycle, with its window state, pointer table, free map,
reassembler and restart walk. Both are written at the smallest sizes at which
requests collide, and both are run by Rumur, an explicit-state checker for the
Murphi language.

Running
-------

``make model`` runs both models and a set of seeded faults. It runs outside
CI. The top-level Makefile includes ``model/model.mk``. For each run,
``model/run.sh`` applies the configuration to a copy of the model, generates
the verifier with Rumur, compiles it with ``gcc -O2 -mcx16`` and runs it under
a 300 s limit. Output goes to ``build/model/``.

- A model run passes only when the verifier reports no error. A time-out, a
  crash or a missing state count fails.
- A seeded-fault run passes only when the verifier reports an error. A fault
  that is not rejected fails the target.
- A configuration edit that changes nothing in the model fails, so a renamed
  constant cannot leave a size or a fault silently unapplied.
- Model runs use 4 threads. Fault runs use 1 thread, so that every run prints
  the same counterexample.

Every cover statement must be hit, or the run fails. Rumur's liveness
property means that a state satisfying it can be reached from every
reachable state. We use it for deadlock. Deadlock detection of the stuck kind
is off, because a clocked model always has an enabled rule.

Message model
-------------

``model/arq_messages.m`` holds one flow between a transmitter and a receiver.

- The transmitter keeps a base and a selective-ACK map of its window. It may
  send or resend any unacknowledged segment of its window at any time, which
  covers every retransmission timer.
- The data channel holds up to three copies, at most two of one segment. It
  loses and reorders freely.
- The receiver follows the receive rules of the interface: d = (SSN - start)
  mod the SSN space, a duplicate at d >= half the space or a set bit, out of
  window at d >= window - u, otherwise the bit is set, the pointer row is
  written and the window advances over the first hole. The reassembler reads
  released rows in order and decrements u.
- A frame end sends an ACK with one snapshot of start and bitmap. The ACK
  channel holds up to two ACKs and loses and reorders them.
- On an ACK, the transmitter computes k = (ACK start - base) mod the space.
  It takes the ACK when k is at most its window, moves its base by k and marks
  the bitmap's segments. Otherwise it drops the ACK as stale.
- Copies and ACKs leave the channel once the transmitter has moved past them
  by more than their lifetimes (see Findings).

Every segment carries its true, unwrapped number as a ghost value, which the
receiver and transmitter never use. Each outcome of the receive rules is
checked against it.

.. list-table::
   :header-rows: 1

   * - Size
     - Model
     - Design
   * - Receiver window
     - 4
     - 64
   * - SSN space, duplicate boundary
     - 8, d >= 4
     - 65536, d >= 32768
   * - Transmitter window
     - 4
     - 64 assumed
   * - Segments sent
     - 10 (the start wraps once)
     - unbounded
   * - Copies and ACKs in flight
     - 3 and 2
     - unbounded

Checks:

- A live segment is never dropped as a duplicate, and a stale copy is never
  taken as a new segment nor counted out of window.
- A pointer row is never written while it holds an unread segment.
- The reassembler reads exactly the next segment in order.
- An ACK start decodes to the true start, and an ACK never claims a segment
  that the receiver has not received.
- The transmitter base never passes the receiver start, and bit 0 of the
  bitmap is clear.
- Liveness: every segment can still be delivered from every state.
- Covers: the start wraps the SSN space, the window fills with released rows,
  a stale ACK is in flight, and a stale copy is in flight exactly at the
  duplicate boundary.

Left out: slots and the reserve rule, pipeline timing (the receiver acts
atomically), more than one flow, the ACK builder's mirror and pending ACKs
(an ACK is a snapshot taken at once), counts, and restart.

Pipeline model
--------------

``model/arq_pipeline.m`` holds one slice as a single clocked rule. Each cycle
takes three inputs: an ingress action (idle, next beat, abort or bad CRC, or a
header with flow and SSN), a restart command, and the egress stall of the
reassembler. Every stage reads the registered state and all writes land at the
end of the cycle.

.. list-table::
   :header-rows: 1

   * - Cycle of an LPDU
     - Action in the model
   * - Header to last beat
     - Beats arrive one per cycle. The header check runs when the verdict, W1
       and W2 stages hold no LPDU, and takes the slot. An abort or a bad CRC
       may come on any beat.
   * - Verdict
     - A bad verdict or a restart mark frees the slot.
   * - W1
     - d again, the duplicate and window test, bit d set, pointer field
       written. A restart of the flow in this cycle drops the LPDU and frees
       its slot.
   * - W2
     - First-hole search, bitmap shift, start += n, u += n.

The other units work beside the pipeline:

- The reassembler picks a flow with u > 0 round robin, reads its oldest
  released pointer field, decrements u and holds the slot until its read ends,
  then frees it. Egress backpressure can stall the read.
- The pointer table has one port. W1 writes first, then the walk reads, then
  the reassembler reads. A read that loses waits a cycle.
- The free map allocates the lowest free slot. The reserve rule sees the
  registered free count.
- The restart walk waits until the reassembler is not reading a segment of
  the flow, frees one held row per cycle (released rows, then out-of-order
  rows), and in the cycle after the last row loads the new start, an empty
  bitmap and u = 0.

The model keeps the segment held by each slot, and the next SSN that each flow
must release, as ghost state. It stores every state with each flow's start at
0, by shifting the flow's SSNs and rotating its pointer field, which keeps all
distances and rows. Fields that no later step reads are cleared.

.. list-table::
   :header-rows: 1

   * - Size
     - ``pipeline``
     - ``pipeline_wide``
     - Design
   * - Flows per slice
     - 2
     - 2
     - 4
   * - Window positions, pointer rows
     - 4
     - 4
     - 64
   * - SSN space
     - 8
     - 8
     - 65536
   * - Slots, reserve
     - 4, 2
     - 5, 2
     - 64, 4
   * - Beats per LPDU
     - 4
     - 4
     - 17
   * - Slot-store read of a segment
     - 1 cycle and stalls
     - 1 cycle and stalls
     - 8 cycles and stalls
   * - Restarts per run
     - 1
     - 0
     - unbounded
   * - Liveness
     - checked
     - not checked
     -

Four beats is the least at which a back-to-back header check still resolves
by the LPDU's last beat. The restart budget keeps the liveness check honest:
with unlimited restarts every state could drain through a restart, and a
missing reserve rule would go unseen.

Checks:

- Ownership: every slot is free or referenced exactly once, by a pipeline
  stage, the reassembler or a held row. No slot is freed twice or allocated
  while taken. The free map is full whenever the slice is idle.
- Data: every field the reassembler or the walk reads holds the slot of that
  flow's segment for that SSN. No pointer field is rewritten before it is
  read.
- Order: the reassembler releases each flow's SSNs one by one from the start.
- Header check: at W1 the check is still valid (not a duplicate, inside the
  window, bit clear), and it has resolved by the last beat of a good LPDU.
- Reserve: out-of-order rows never hold every slot.
- Restart: the walk frees only slots of its flow's segments, leaves no pointer
  field unread, and loads the new window only after the reassembler has
  finished its segment of the flow.
- Liveness: from every state the slice can drain to all windows empty and all
  slots free (``pipeline`` only).
- Covers: a header check held behind a window update, an LPDU that can end
  before its held check, the reserve refusing an out-of-order LPDU, every slot
  taken, a window closed but for its start, a reassembler read waiting for
  W1, and, with restarts, the walk waiting for the reassembler, a walk read
  waiting for W1, a restart meeting an LPDU between verdict and W1, and a walk
  freeing both released and out-of-order rows.

Left out: data beats, the CRC and the realignment of bytes, frame boundaries,
``state_*`` records and the ACK builder, the register ring and its
synchronizers (a restart command is executed in one cycle), ``flow_enable``,
counters and resets. There are no gaps between the beats of one LPDU. The
walk is as short as possible instead (two cycles when nothing is held), which
is the harder case for the restart rules. The restart loads the old start
again, so that LPDUs of the old window still fall inside the new one. Any
other value is equivalent once SSNs are stored relative to the start.

Results
-------

Runs of ``make model`` on this machine, 4 threads for the models. The times
are the verifiers' own, without generation and compilation (about 5 to 10 s
each), and varied by a few seconds over four runs. The state counts were the
same in every run. The whole target took 4 minutes 32 s.

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Time
     - Result
   * - ``messages``
     - 1,516,745
     - 14,174,034
     - 33 s
     - no error
   * - ``pipeline``
     - 1,381,461
     - 7,521,523
     - 109 s (33 s search, the rest liveness)
     - no error
   * - ``pipeline_wide``
     - 1,803,803
     - 8,012,521
     - 40 s
     - no error

Each seeded fault is rejected, with one thread:

.. list-table::
   :header-rows: 1

   * - Fault
     - Model
     - First error
     - States
   * - ACK start and bitmap read at different instants
     - messages
     - ACK claims a missing segment as received
     - 1,408
   * - Window bound d < window, without u
     - messages
     - pointer row rewritten before it was read
     - 779
   * - Copies live one SSN longer than the bound
     - messages
     - stale copy counted out of window instead of duplicate
     - 95,495
   * - Transmitter takes any ACK start as new
     - messages
     - ACK start decoded to the wrong segment
     - 783
   * - No reserve rule
     - pipeline, no restart
     - out-of-order rows never hold every slot
     - 179,827
   * - Header check not held
     - pipeline
     - header check was stale at W1
     - 10,061
   * - Window bound d < window, without u
     - pipeline_wide
     - pointer field rewritten before it was read
     - 53,139
   * - Walk does not wait for the reassembler
     - pipeline
     - frame aborted while a segment of the flow is being read
     - 9,733
   * - Restart leaves LPDUs past their check alone
     - pipeline
     - walk left a pointer field unread
     - 1,082
   * - Walk frees out-of-order rows only
     - pipeline
     - walk left a pointer field unread
     - 4,620

Decisions
---------

The interface leaves some orders open. We fixed them as follows to write the
pipeline model, and propose them for the specification.

- The header check waits while the verdict, W1 or W2 stage holds any LPDU,
  whatever its verdict, and then reads the registered window. Behind a
  back-to-back LPDU it runs three cycles after its header, in the cycle of
  beat 3, so beats 0 to 3 arrive before the slot is known.
- The restart rule's window update is W1, which sets the bit and writes the
  pointer field. An LPDU in W1 in the command cycle is dropped and its slot
  freed in W1. An LPDU in W2 in that cycle completes, and the walk frees its
  slot with the others.
- The command marks every LPDU of the flow in reception, in the verdict stage
  and in W1 as dropped. A marked LPDU takes no slot at its check, or frees
  its slot at its verdict. A check of the flow while the walk runs drops the
  LPDU. A header that arrives during the walk but is checked after it ends is
  checked against the new window. The mark is needed because a walk with
  nothing held ends in two cycles, long before an LPDU in reception reaches
  W1.
- From the command cycle on, the reassembler picks no segment of the flow.
- The reassembler decrements u in the cycle its pointer read is granted, and
  frees the slot after the segment's last slot-store read.
- The pointer-table port goes to the W1 write, then the walk, then the
  reassembler.
- The walk frees one held row per cycle and skips positions with nothing
  held. It loads the new window in the cycle after its last row.
- A slot can be freed by the verdict stage, W1, the walk and the reassembler
  in one cycle, while one slot is allocated. The reserve rule counts the free
  slots before all of them, as the interface says.
- An LPDU aborted before its held check has run takes no slot. An LPDU whose
  check allocates in the cycle of its abort keeps the slot until its verdict
  frees it.
- The transmitter takes an ACK only when (ACK start - base) mod 65536 is at
  most its window, and drops any other ACK as stale.

Findings
--------

With the decisions above both models pass. We found the following.

- The link must bound how long a copy stays in flight, measured by how far
  the transmitter base has moved past it. With a transmitter window of 64, a
  copy passed by more than 65536 - 128 SSNs can be accepted as a new segment,
  and one passed by more than 32768 - 64 is counted out of window instead of
  as a duplicate. An ACK passed by more than 65536 - 65 decodes as new. At
  the model's size both copy bounds are 0 and the ACK bound is 3. The model
  holds at these bounds, and one more SSN of copy lifetime fails. The slice
  cannot enforce them, so they belong in the integration notes as a
  condition on the transmit side.
- At 4 slots with a reserve of 2, the u bound is never needed, and the model
  with the bound removed passes. While the reassembler holds one slot and one
  released row waits, only 2 slots are free, so the reserve already refuses
  every d > 0. The u bound matters from
  FLOWS_PER_SLICE + 3 slots on, so ``pipeline_wide`` runs 5 slots. At the
  planned 64 slots and reserve 4 the u bound is essential.
- Without the reserve rule, two flows fill the 4 slots with out-of-order
  segments (flow 0 holds start + 1 to start + 3, flow 1 holds start + 1) and
  no window can advance.
- With the check held, W1's duplicate test never fires. A design that
  forwards the window instead of holding must forward u and the free count as
  well, because a stale u lets W1 rewrite a released row that has not been
  read.
- The walk's wait for the reassembler is not needed for slot ownership,
  because u counts only rows not yet granted to the reassembler. It is needed
  so that the flow's aborted last beat follows the segment being read.

Proposals for ``doc/interface.rst``:

- In Restart, say "an LPDU whose W1 (bit set and pointer write) falls in the
  cycle of the command or later", and likewise in the row on window update
  and restart under Where requests meet.
- Add rows to Where requests meet: the walk and the reassembler on the
  pointer table (the walk first), and the reassembler's pick and a restart of
  that flow in one cycle (the restart wins, and the reassembler picks no
  segment of it).
- State that u is decremented when the reassembler reads the pointer field.

Cases for the testbench
-----------------------

Each case comes from a counterexample, restated at the design's size. Flow f
is any local flow and S its start SSN when the case begins.

1. Back-to-back duplicate. An LPDU of flow f with SSN S, good, then a second
   with SSN S whose beat 0 comes in the cycle after the first one's beat 16.
   The second counts as a duplicate and takes no slot. The free count returns
   to 64 when idle.
2. Released row not yet read. Hold ``egress_tready`` low while the
   reassembler is inside segment S of flow f. Send S + 1, which is released
   and waits (u = 1, start S + 2). An LPDU with d = 63 (SSN S + 65, the same
   pointer row as S + 1) counts as out of window. One with d = 62 is
   accepted. Segment S + 1 is delivered intact when egress resumes.
3. Slots held out of order. Send d > 0 segments of several flows until 4
   slots remain free. The next d > 0 LPDU of any flow counts as no slot. Then
   a d = 0 LPDU of each flow takes a slot and its window advances.
4. Restart between verdict and W1. A good LPDU of flow f with SSN S, and a
   restart of f to start S executed in the cycles from that LPDU's beat 16 to
   its W1 (sweep the LPDU's arrival across the command). The LPDU counts as
   out of window and its slot is freed. After the walk the window is empty
   with u = 0, the free count returns to 64, and SSN S is accepted again.
5. Restart during a segment read. Hold ``egress_tready`` low while the
   reassembler is inside a segment of flow f, and restart f. The segment's
   bytes leave egress before the flow's aborted last beat, and
   ``status`` bit 8 stays set until then.
6. Restart with released and out-of-order rows. With egress held so that
   u > 0, and out-of-order segments held, restart f. Every slot returns to the
   free map (64 when idle).
7. Abort behind a held check. A good LPDU, then a second LPDU right behind it
   with ``ingress_tlast`` on beat 1, 2 or 3, then a third right behind that.
   The second counts as bad and takes no slot, or frees it at its verdict when
   the abort comes on beat 3. The third is checked against the first one's
   window update.
8. Duplicate boundary. With start S: SSN S + 32767 counts out of window, and
   S + 32768 and S + 65535 count as duplicates.
9. Torn ACK entry, as a model trace. The entry's start is read while SSN S is
   missing and S + 2 is held, S then arrives, and the bitmap is read after.
   The bench's backpressure test between the two beats of an entry covers it.
