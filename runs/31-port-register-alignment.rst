Port register alignment on the extracted routes
===============================================

The registers on both sides of a slice port must meet within the spine's
transfer budget of 0.30 ns. On the release layouts of 1.1 the flat skew of
these 1,723 port registers was 0.371 ns at the slow corner (0.220 typical,
0.156 fast), a listed miss; 1.0 had 0.251 ns.

Failing paths and diagnosis
---------------------------

runs/28-clock-gating.rst gives the two causes, which the flat clock
arrivals of the 1.1 layouts confirm:

- The clock pins under one leaf buffer arrive within 5 ps of each other, so
  the spread lies between leaves. The slice's tree clusters its sinks behind
  ``buf_4`` leaves, and its port registers share leaves with other
  registers; its port registers spread over 0.22 ns.
- The top's tree stage aligns the top's port registers with the slices'
  (each slice's clock pin plus the port register latency of its view) on
  placement estimates. Extraction then moved the top's leaves by up to
  0.12 ns between runs: in the 1.1 layouts the top's ACK builder and merger
  leaves arrived from 3.076 to 3.356 ns and the slices' from 3.00 to
  3.22 ns (flat, slow).

The failing item was the skew, not a path: flat setup and hold across the
boundary passed at every corner.

Fix
---

The final ECO (flow/eco_final.tcl, section PORT REGISTER ALIGNMENT) aligns
the port registers after its second round, on the routed and extracted
database at the slow corner, at both levels; the slices' latency comes from
their extracted slow view (``arq_slice_slow.latency``, written with the
view). The procedures that find the port registers moved from the tree
stage to flow/port_registers.tcl, which both stages read.

1. Port registers that share a buffer leaf with other registers move to a
   new leaf of the same master on the net above, at their middle, where
   that net has fewer than 8 loads (10 leaves in the slice, 46 at the top).
2. Each group, a leaf with only port registers, a single port register on a
   gate's or a shared net, or a slice (its clock pin plus the middle of its
   view's latency range), is timed on the extracted routes. The aim lies
   0.05 ns below the level's latest group; a slice aims at the middle of the
   range that the level's own groups then take.
3. A group earlier than its aim by more than 0.02 ns gets a delay cell ahead
   of its clock input, chosen by the gap; the gain of each master is
   measured on the new routes and taken by its median for the next round.
   Later rounds change the cell, and a change that took a group further
   from its aim is undone and the group left. Cells are added in the first
   two rounds only, over five rounds at most.

A first version aimed every group at the latest of both levels, the slices
included, and delayed shared leaves too. It made every register late (flat
insertion 4.45 ns at the slow corner) and broke the setup of the ACK outputs,
since the delays moved the ACK output registers that shared those leaves.
The leaves of their own and the aim below the level's latest group come
from that run.

Results
-------

To separate the alignment from the other changes of 1.2, the final ECO of
both levels was also run on the same routed databases of the 1.2 flow with
the alignment section left out (a scratch copy of flow/eco_final.tcl with no
split leaves and no rounds; the slice's views built from that slice, flat
timing by ``checks/flat_timing.tcl``). "1.2" is the working build of the
1.2 flow (commit 1e984bf), whose final DEF files equal the release run's
(runs/33-release-1.2.rst); the sign-off figures are its runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 release
     - 1.2 flow, no alignment
     - 1.2
   * - Flat port register skew, slow / typical / fast (ns)
     - 0.371 / 0.220 / 0.156
     - 0.519 / 0.311 / 0.224
     - 0.283 / 0.150 / 0.115
   * - Flat setup, slow (ns)
     - +0.272
     - +0.092
     - +0.209
   * - Flat hold, fast (ns)
     - +0.070
     - +0.083
     - +0.097
   * - Flat mean latency, top / slices, slow (ns)
     - not recorded / 3.054 to 3.114
     - 3.588 / 3.255 to 3.354
     - 3.603 / 3.479 to 3.525
   * - Slice's port register groups, slow, before / after (ns)
     -
     - 0.220
     - 0.220 / 0.158 (53 delay cells on 50 groups)
   * - Top's port register groups with the slices, slow, before / after (ns)
     -
     - 0.477 (no split leaves)
     - 0.378 / 0.238 (130 delay cells on 130 groups)
   * - Sign-off port register skew from the mean, slice / top, slow (ns)
     - 0.154 / 0.210
     - not run
     - 0.153 / 0.175
   * - Setup, slow, slice / top, flow's final report (ns)
     -
     - +0.296 / +0.351
     - +0.296 / +0.262
   * - Setup, slow, slice / top, sign-off (ns)
     - +0.483 / +0.426
     - not run
     - +0.469 / +0.287
   * - Hold, fast, slice / top, sign-off (ns)
     - +0.080 / +0.097
     - not run
     - +0.110 / +0.113

The flat skew is met at all three corners, and the signoff/pending row is
removed. Flat setup and hold pass in both modes at all three corners.

The slice's alignment overshot in its second round: the measured gains do
not rise along the ladder (``buf_4`` 0.133 ns, ``buf_1`` 0.128, ``buf_2``
0.109), and the single registers that got a second cell went past the aim;
the spread was 0.136 ns after round 1 and 0.158 after round 2. At the top
rounds 2 to 4 changed about 120 cells each and ended at 0.238 ns. Both stay
within the sign-off's bar and the transfer budget; a ladder ordered by the
measured gains would converge in fewer rounds.

The top's setup
---------------

The top's worst setup path is the same as at 1.1, ``ack_ready`` into the
enable of the ACK entry gate ``u_ack_builder.g_entry[72].u_gate.u_cell``,
which counts from the input's 4.3 ns budget. It lost 0.139 ns against 1.1 at
sign-off (+0.426 to +0.287). Against the run without alignment (flow's
report, +0.351 to +0.262), the input's reference, the mean clock arrival,
came 0.084 ns earlier (3.631 to 3.547 ns), and the data path took 0.161 ns
longer (2.658 to 2.819 ns from the port to the gate). The path's cells are
the same; the wires that the alignment's reroutes moved in the ACK builder,
where the top's port register leaves stand, added load on its last two
buffers (``rebuffer1334`` 98 to 117 fF, ``rebuffer1332``, a ``buf_1``, 87 to
94 fF) and took the slew at the gate from 0.553 to 0.606 ns. The path keeps
+0.287 ns at sign-off. The final ECO repairs hold, slew and load but not
setup; resizing those two buffers is left open.
