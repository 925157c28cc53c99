Clock gating and port register alignment
========================================

The power table of release 1.0 (`power before <25-power-before.rst>`_)
showed the merger's 2,117 flops without a gate, its frame buffer words
loading in 1.4% of the workload's cycles, and most of the slice's remaining
free flops loading in a few percent. The gating plan (doc/plan.rst, Clock
gating) and its review (doc/design_review.rst) came first; the RTL then
took 23 gates at the top (node 0's ring node included) and 14 in the slice, on the clustered tree of
`clock tree clustering <26-clock-tree-clustering.rst>`_.

Gates
-----

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice 1.0
     - Slice 1.1
     - Top 1.0
     - Top 1.1
   * - clock gates
     - 25
     - 39
     - 30
     - 53
   * - flops behind a gate
     - 2,045 of 2,999
     - 2,698 of 2,999
     - 1,397 of 4,560
     - 3,179 of 4,560
   * - synthesis cells
     - 13,264
     - 12,730
     - 14,328
     - 10,469
   * - mutants caught (all / control)
     - 96.7% / 85%
     - 93.3% / 85%
     - 96.7% / 85%
     - 96.7% / 90%

The bench figures did not move (17.0 cycles per LPDU in, 15.2 out, ACK
latency 9). The fewer cells come from the enable multiplexers that the gates
replace. The slice's new mutant survivor, ``header_malformed is never
reset``, was drawn because moving the register changed the text of its
reset; the register loads on every header and is read only after one, as at
1.0. Equivalence of both synthesis netlists to the RTL was proved.

The first slice RTL left the reset term out of every new gate, as the review
had asked, and every bench run failed ("flow N had a good LPDU but is
missing from the ACK payload"): the bench holds the reset from time zero
without a falling edge, so an asynchronously reset register behind a shut
gate never took its reset value. The gates whose registers' reset values are
read before their first load (the free map and count, the CRC group, the
top's counters) take ``!rst_n`` in their enable; the review row records
the finding as not taken.

With the slot and pointer SRAMs' read registers behind gates, no wrapper
register is on the free tree any more, and the tree stage now taps each
SRAM from the free leaf nearest its clock pins, two levels up.

Power, from ``signoff run --only power,slack,clocks,electrical`` on the
first gated layouts (before the alignment below), counted the sign-off's
way:

.. list-table::
   :header-rows: 1

   * - mW
     - Slice 1.0
     - Slice, tree only
     - Slice gated
     - Top 1.0
     - Top, tree only
     - Top gated
   * - clock tree
     - 5.93
     - 2.85
     - 1.76
     - 17.07
     - 7.16
     - 5.88
   * - registers
     - 4.78
     - 4.75
     - 1.82
     - 14.68
     - 14.52
     - 7.01
   * - level's own
     - 11.28
     - 8.16
     - 4.12
     - 32.66
     - 22.60
     - 13.76
   * - block (top's own + 4 x slice)
     -
     -
     -
     - 77.77
     - 55.24
     - 30.23

Port register alignment
-----------------------

Those layouts met every sign-off slack and the top's port register skew
(0.186 ns against 0.5 at the slow corner), but the flat skew of the port
registers of both levels read 0.406 ns at the slow corner against the
transfer budget's 0.30. We took its parts in turn, each on the flat report's
pin list:

- The slices' clock pins arrived 0.14 ns apart: the buffers that the tree
  stage adds at the pins leave them unbalanced. The stage now adds buf_2
  links ahead of the earlier pins' buffers until they are within half a
  link (0.06 ns on estimates).
- The slice's port registers spread over 0.28 ns in its own timing, its
  clustered free leaves at the input registers early and the gated egress
  and state registers late. A leaf whose latest port register comes more
  than 0.1 ns before the latest gets a buf_2 ahead of it, without passing
  the latest: 64 links on 40 leaves, 0.217 ns in the routed slice. The top
  does the same for its port registers (20 links).
- The slice's port register latency that the top aligns with (its views'
  latency file) was measured from an ideal clock edge, 0.11 ns short of
  flat timing, where the top's pin buffer drives the pin. The views now
  measure it with a buf_8 driving the clock.
- The top's alignment moved its port registers in steps of a chain buffer
  (0.11 ns) and left them 0.06 ns early on estimates, and extraction moved
  them 0.06 ns earlier still. Its chains now grow by buf_2 links, aimed
  0.06 ns later than the estimate asks.

.. list-table::
   :header-rows: 1

   * - Flat port register skew (ns)
     - slow
     - typical
     - fast
   * - 1.0 (runs/22)
     - 0.251
     - 0.168
     - 0.122
   * - first gated layouts
     - 0.406
     -
     - 0.147
   * - with balanced pins and early leaves
     - 0.429
     -
     - 0.224
   * - with the latency and alignment fixes
     - 0.371
     - 0.220
     - 0.156

The alignment still rests on placement estimates, which moved the slices'
port registers by 0.12 ns against the top's between runs. The remaining
skew at the slow corner is listed in signoff/pending; flat setup and hold
pass in both modes at all three corners (slow setup +0.272 ns, fast hold
+0.070 ns on the last layouts).

The top's global route stage stopped on a note of the router's timer
(STA-3792, in tools/route_hooks.tcl) that it cannot know whether the
scan inputs of slices 1 to 3 that lockup latches feed from chains ending on
gated registers switch together. The stage lets that note through; shift
timing across the slices is judged by the sign-off's shift mode and by flat
timing, and scan shift through all nine chains passes at both levels.

The top's rule report then found one clock net above the leaf level on
Metal3, the pin buffer of slice 2, 2.1 um away from its pins, which three
closing rounds of the final ECO had routed again without the double-spacing
rule. The closing rounds now also route again every net whose wire passes
within 3 um of a piece that jogs a second time.
