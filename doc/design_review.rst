Design review
=============

Each row is a failing case found in the plan before design work or in later
changes to the architecture, with its fix and the testbench run (``+test=``)
or layout run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 20 10

   * - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - An ACK lists a flow, its start beat is taken, then ``ack_ready`` stays
       low while a new record advances that flow's mirror. The bitmap beat
       belongs to a later start, and a missing SSN reads as received.
     - serious
     - Both beats of an entry come from one mirror read held in an 80-bit
       entry register. A payload in progress finishes from its own
       snapshot, and later frame ends merge only into a payload not yet
       started.
     - ``+test=backpressure``, with ``ack_ready`` low between the two beats
       of an entry while that flow's mirror changes
     - passes (bench, e272b02)
   * - tlast comes on beat 9, after nine beats are in a slot. No beat 16
       follows, so the slot is never committed or freed and no record is
       made. A long LPDU can be committed while the parser counts it
       dropped.
     - serious
     - ``lpdu_*`` carries the beat number and an abort mark. An abort gives
       a bad verdict at the normal pipeline point (slot freed, record with
       its frame end). After a missing tlast the parser discards up to the
       next tlast.
     - ``+test=errors`` (short and long LPDUs in mid-traffic, then the free
       slot count), ``+test=core_reset``
     - passes (bench, e272b02)
   * - The last LPDU of a PHY frame has a corrupted flow number. The parser
       drops it, no slice makes a record, and no ACK leaves for that frame.
     - serious
     - The parser sends a frame-end-only record through a delay line that
       matches the slice path.
     - ``+test=errors`` (unknown flow on a frame's last LPDU, ACK within 11
       cycles)
     - passes (bench, e272b02)
   * - A flow holding 60 out-of-order slots is restarted while its LPDUs
       keep arriving. Loading the new start first lets a new LPDU rewrite a
       row before the walk reads it, and loading it last leaks the slots
       taken meanwhile.
     - serious
     - Every LPDU of the flow is out of window until the walk ends. The walk
       waits for the reassembler's current segment of the flow, frees
       released and out-of-order rows, and sends a record for the mirror.
     - ``+test=restart`` (free slots back to 64 when idle, no slot delivered
       twice)
     - passes (bench, e272b02)
   * - A restart runs and is acknowledged, then a ring reset loses the
       response. The master retries and the restart runs twice, so SSNs
       already acknowledged are expected again.
     - serious
     - Each access carries a tag. A node's core side keeps the last executed
       tag and response and answers a repeat without running it.
     - ``+test=ring_reset`` (reset between execution and response, then the
       retry takes effect once)
     - passes (bench, e272b02)
   * - Rails 3.78 um apart fall on four phases of the 1.68 um Metal5
       reservation, and two in four cannot take a via stack. They float or
       break the rule.
     - serious
     - Row origin at 0.63 um in the period, stacks on the two rails in the
       free band, Metal2 stitches from the other two to their same-net
       neighbors 7.56 um away. The rule script checks supply shapes.
     - rule report on the routed databases of both levels, signoff grid and
       ir
     - the rule report finds no Metal5 shape on a reserved track in the routed slice (144,089 shapes) or top (111,874), supply included, and sign-off's grid and ir pass at both levels (slice 0.032% drop)
   * - A channel used by both the pointer table (201 nets) and a slot SRAM
       needs about 264 tracks where a 45 um channel offers about 175, and
       nets cannot climb to Metal5 over the SRAMs.
     - serious
     - The two SRAMs of a pair face one channel and share its address
       registers (about 154 nets in 50 um). The pointer table has its own
       26 um channel with the field replicated and the row narrowed there.
       The slot SRAMs sit flush with the logic side, leaving a 99 um strip
       for climbs to Metal5.
     - the slice's global-route congestion map, no overflow in any channel
     - slice: the channels overflowed behind the tree and hold cells at 20 and 45 um; with the well gaps between SRAMs they are 21.2, 59.1 and 47.4 um, global route leaves 1,815 cells over adjusted capacity in the pin rows, and every detailed route closes with no violation (clean-checkout run)
   * - SRAM input hold at the fast corner was taken as 0.34 ns. The fast
       Liberty gives up to 0.64 ns at large clock slew and about 0.41 ns on
       data and mask at small slew.
     - minor
     - Budget 0.45 to 0.65 ns with uncertainty and keep the SRAM clock slew
       under 0.11 ns at the fast corner, which holds the need to 0.48 ns.
       Clock the SRAMs 0.15 ns ahead of their wrapper registers and reserve
       channel rows for delay cells.
     - hold at the fast corner after the tree, on the slice and flat
     - slice: fast-corner hold +0.108 ns in its passing sign-off (runs/13-clock-pins-and-ack-port.rst), with the SRAMs clocked ahead of their wrappers; flat timing passes in both modes at both corners, hold +0.059 ns at the fast corner (the -1.262 ns of an earlier record was the script's own fault, which left the slice's crossing exceptions out)
   * - The pointer table's write mask was tied. Writing flow 2's field then
       overwrites the unread fields of flows 0, 1 and 3 in the same row.
     - minor
     - ``A_BM`` is driven by the four field enables.
     - ``+test=slots`` (one table row shared by four flows, written in turn
       before any is read)
     - passes (bench, e272b02)
   * - The last LLC frame before a flow goes idle has no following boundary,
       so it never ends and the padding of its block is taken as frame
       bytes.
     - serious
     - Header bit 39 (padding flag) makes the offset the start of padding.
       The frame ends at the byte before it, and the bytes up to the next
       frame start are dropped.
     - ``+test=slots`` (padding ending a frame with no later traffic)
     - passes (bench, e272b02)
   * - A ring reset during a configuration access lets the core read
       request registers that the reset cleared or that a new request
       reloaded, and it executes a corrupted write.
     - serious
     - The request registers are kept out of the ring reset and are reloaded
       only while the synchronized acknowledge is low.
     - ``+test=ring_reset``, with a counter clear of node 0 cut by
       ``ring_rst_n`` in the cycle in which the core side takes it, in the
       cycle before, in the two after and before the first ``clk`` edge, each
       at five ``clk`` phases, and the count showing one clear after the retry
     - passes (bench and gate simulation of both netlists, 8b8050a): 20 of 25
       clears ran before the reset and 5 on the retry, none twice, as
       recorded in Ring reset as node 0 takes a request; a reload by a new
       request while the core side reads is not exercised
   * - A short restart ends while an LPDU of the flow is still being
       received. Its verdict comes after the new window is loaded, and it is
       committed into that window.
     - serious
     - An LPDU in reception at the command is marked and dropped at its
       verdict, and its slot is freed.
     - ``+test=restart``
     - passes (bench, e272b02); seen through free slots and no double delivery
   * - While the parser discards beats after a missing tlast, the beat that
       ends the discard carries the PHY frame's end mark. It is thrown away
       and no ACK leaves.
     - serious
     - The parser watches ``ingress_tuser[1]`` while discarding and sends the
       frame end through the unknown-flow delay line.
     - ``+test=errors``
     - passes (bench, e272b02)
   * - A new ring access carries the same tag as the last one that node
       executed, for example after the master's counter was reset, and is
       answered from the stored response without running.
     - serious
     - The ring master keeps a tag counter for each node through ring
       resets. The stored tag has a valid bit that a core reset clears.
     - ``+test=ring``, ``+test=core_reset``
     - passes (bench, e272b02)
   * - After a core reset the host bridge joins the unfinished frame of a
       flow to the next one, and the MAC takes the header of a new payload
       as an entry beat of the lost one.
     - serious
     - ``frame_first`` (``egress_tuser[1]``) marks each frame's first beat
       and ``ack_first`` each payload's header. The receivers discard the
       unfinished frame or payload.
     - ``+test=core_reset``
     - passes (bench, e272b02)
   * - Clock gating of 1.1: thousands of flops move behind gates, so the
       mean clock arrival of a level moves towards the gated branches
       (gated fraction at the top from 0.31 to about 0.70). Free port
       registers then sit further from the mean that the port budgets and
       the 0.5 ns port register skew count from, and with an unpadded gate
       and buffer the top's port registers would be 0.34 ns and the slice's
       0.44 ns off it, over the 0.30 ns transfer budget.
     - serious
     - The tree stage reports the mean arrival of all, gated and free port
       registers at each level and aligns the port registers of both levels
       with each other and with their level's mean (doc/plan.rst, Clock
       tree).
     - sign-off port register skew at both levels; flat port register
       skew at the slow and fast corners (``make checks``)
     - sign-off skew passes at both levels (top 0.210 ns, slice 0.154 ns,
       release 1.1); flat skew 0.371 ns at the slow corner, over 0.30 and
       listed in signoff/pending (runs/28, runs/29)
   * - The 0.30 ns transfer budget leaves out the derate on clock paths
       that are not common, and the gated paths lengthen them: 5% of about
       1.9 ns on each side adds about 0.19 ns.
     - minor
     - Setup and hold across the slice boundary are judged by flat timing
       with the derate on clock and data paths; the 0.30 ns stays a target
       of the tree.
     - flat timing at the slow and fast corners (``make checks``)
     - passes: flat setup +0.272 ns (slow) and hold +0.070 ns (fast) in
       both modes (release 1.1)
   * - A clock gate that drives eight flops directly (the ACK builder's
       entry gates) reaches the 150 ps clock pin slew limit at the typical
       corner with about 60 um of wire; eight padded flops in two rows need
       85 to 100 um.
     - minor
     - The final ECO splits every clock net whose pins miss 140 ps at the
       typical corner and puts the buffers beside their registers; the
       gates stay at eight bits, so the ACK port registers keep their
       place in the tree.
     - sign-off clock and electrical checks at the typical corner
     - passes: largest clock pin slew 89.2 ps at the top, 93.4 ps in the
       slice (release 1.1)
   * - A gate's enable made of registers behind the same gate (the
       reassembler's lookup and queue state in the first plan) stays low
       once they are all idle, and a register of the group that must load
       then never does: the frame stalls.
     - serious
     - Every load condition of every gated register implies the gate's
       enable, and the enable is made of registers and inputs outside the
       gate.
     - ``+test=workload``, ``+test=saturation``, ``+test=restart``, and the
       sign-off's mutant check of the bench on the 1.1 RTL
     - passes (bench and mutants at both levels, release 1.1)
   * - The ``|| !rst_n`` term of a gate's enable acts only at edges at which
       its flops are still held in reset, and adds a path from the reset
       tree into each gate's latch.
     - minor
     - Not taken as found. In simulation the reset is held from time zero
       without a falling edge, so an asynchronously reset register takes its
       reset value only at a clock edge in reset: with the new gates built
       without the term, every bench run failed. Gates whose registers'
       reset values are read before their first load keep the term; the
       others take none.
     - every bench run at RTL and on the netlists (three random starts and
       all ones); the four-state reset check (``make checks``)
     - passes: every bench run at RTL and on both netlists, four-state
       check (release 1.1)
   * - The plan's scan chain lengths (eight chains of 370 flops in the top
       and 360 in each slice, 750 at the top) add up to 15,230 flops
       against about 16,560 in the design.
     - minor
     - The chain lengths are counted again from the 1.1 layouts: 8 chains
       of 2,027 cycles (559 flops in the top, 367 in each slice and four
       lockup latches) and a ring chain of 366, every flop on a chain.
     - scan shift through every chain (``make checks``)
     - passes: scan shift through all nine chains at both levels (release
       1.1)
   * - The sign-off's antenna check at the top counts a slice input's gate
       area from the abstract but not the slice's own metal on the pin,
       which the merged GDS holds, so a gate inside a slice can pass the
       check over the kit's ratio: the router's check of the 1.1 top found
       4 nets into slice inputs over 200 (``lpdu_data[35]`` at 346.26).
     - serious
     - Each slice data input has an antenna diode beside its pin, joined by
       the slice's own wire, so that the top's metal on the pin has room
       under the ratio; the router's check of the top's final routes, with
       the slice's pin metal from its abstract, stands in for the sign-off
       and fails on any net over the ratio (``make check-block-antennas``,
       a ``tool:`` row in signoff/pending).
     - the stand-in in ``make checks`` and its case in ``make
       checks-selftest`` (runs/30-slice-pin-antennas.rst)
     - passes: 0 nets over the ratio on the 1.2 layouts, worst at a slice
       pin 172.18 against 200 (runs/30-slice-pin-antennas.rst); the
       sign-off's own check still leaves the slice's metal out
   * - The top aligns its port registers with the slices' on placement
       estimates, which extraction moves by up to 0.12 ns, and the slice's
       port registers share clustered leaves with other registers: the flat
       skew of the port registers of both levels was 0.371 ns at the slow
       corner against the transfer budget of 0.30 ns.
     - serious
     - The final ECO gives port registers leaves of their own and aligns
       them on the routed and extracted database at both levels, with the
       slices' latency from their extracted view.
     - flat timing at three corners and the targets script (``make
       checks``); the run without the alignment
       (runs/31-port-register-alignment.rst)
     - passes: flat skew 0.283 / 0.150 / 0.115 ns at slow / typical / fast
       on the 1.2 layouts (runs/31-port-register-alignment.rst)
   * - 255 accesses to one node that do not run (answered status 2 by the
       register block, or operations 2 to 7) bring the master's tag counter
       back to the tag of the last access that ran. The new access is
       answered status 0 from the stored response and does not run, so a
       write is lost.
     - serious
     - Every request that is not answered with status 0 clears the stored
       tag's valid bit, whatever its operation. Operations 2 to 7 reach the
       core side, which answers them status 2 and clears the bit.
     - ``+test=ring``: a write to node 1, 255 reads of an address with no
       register, a write whose tag wraps onto the first, a read back; then
       the same with operations 2 to 7. On 1.2's RTL it fails (register 01
       reads ``0000000a``, expected ``00000005``)
     - passes (bench, 19acbed; gate simulation in the sign-off's runs of the
       1.3 layouts)
   * - The core reset clears the ring side's ``core_ready`` at any point of
       the ``ring_clk`` cycle, and three ring-side registers sample it. With
       ``request`` cleared and ``response_ready`` not, the node never
       answers again and the ring stops; with ``response_ready`` set and
       ``local_status`` not, a cut write is answered status 2 and lost.
       Zero-delay simulation cannot show it.
     - serious
     - ``core_ready`` passes through an ``arq_sync`` on ``ring_clk`` that
       only the ring reset clears, and every ring-side register reads that
       one view. The sign-off's crossing entry of the core reset names only
       the reset synchronizer on ``ring_clk``.
     - ``make check-ring-node-reset``: the node synthesized to generic
       gates, each ``ring_clk`` flop's D input 0.3 ns late in turn while a
       core reset cuts a write or a read 0.1 ns before each of ten
       ``ring_clk`` edges; its self-test runs 1.2's node (4 of 87 variants
       fail, no answer with ``response_ready`` late, status 2 with
       ``local_status`` late)
     - passes: 87 of 87 variants (a1b8ff1); release and removal of the
       resets and delays on ``clk`` flops are not varied
   * - A flow's ACK payload is lost, and the transmitter resends the same
       LPDUs. They are duplicates, so they are never listed, and a
       transmitter whose window is full can only resend: the flow stalls.
     - serious
     - ``state_good`` marks every good verdict, committed or dropped, so
       such a flow is listed with its window; the entry's good count counts
       the same LPDUs.
     - ``+test=window`` starts with the case: flow 7 sends SSN 0 to 2 with
       a frame end, then the same three again, and the second payload must
       list flow 7 with start 3. On 1.2's RTL it fails (flow 7 not listed)
     - passes (bench, c7f5832)
   * - In scan shift ``test_mode`` bypasses every reset synchronizer, yet
       the reset pins kept their functional exceptions (a 40 ns bound and
       no hold check), so about 7,650 asynchronous resets had no removal
       check, and the hand-off's shift constraints carried them.
     - serious
     - The exceptions hold in the functional mode only. In shift both
       resets are held at 1 by case analysis, as the scan test protocol
       holds them.
     - sign-off timing of both modes and the hand-off's readback of its
       shift constraints
     - passes (sign-off of the 1.3 layouts)
   * - The four-state reset check ran on the RTL, whose ``if`` and ``case``
       hide the unknowns that gates spread, and which has none of the
       netlists' scan flops, latch clock gates, tie cells or lockup
       latches.
     - minor
     - The check runs on the final netlists of both levels with the kit's
       cell and SRAM models, and fails when a netlist is missing or no
       control starts unknown.
     - ``make check-four-state`` and its self-test
     - passes on the 1.3 netlists: 15 controls known in 427 samples. Node
       0's ``in_pass`` (not a control) stays unknown, since the ring head's
       delay line has no reset and the check's ring reset spans one
       ``ring_clk`` edge
