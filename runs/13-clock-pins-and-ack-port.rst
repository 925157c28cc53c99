Clock pins, loads and the ACK port
==================================

Runs after the clean-checkout sign-off (12-clean-signoff.rst), which left
the slice failing on clock slew and pin loads and the top on setup from
``ack_ready``, on a lockup latch's clock slew and on flat timing. Each fix
below was built on the layout of the run before, from the stage that it
changed.

Slice clock pins and loads
--------------------------

Sign-off read 184 ps of clock slew on 14 registers at the typical corner,
all on two leaves in the channel between slot SRAMs 2 and 3. The flow's
extraction gives the same capacitance net by net as sign-off's, so the aim
of 140 ps was not the cause. The final ECO had moved both leaf buffers, but
with every other cell locked the legalizer put them 262 and 298 um away, at
the channel's end, and each leaf spread its registers along 310 um of the
SRAM edge::

   clkbuf_7_41_0_clk_regs (sg13g2_buf_8) placed 262.0 um from its target
   clkbuf_7_46_0_clk_regs (sg13g2_buf_8) placed 297.6 um from its target

A leaf that misses the aim is now split into groups at most 60 um across,
each buffer put by the script into the nearest row gap that takes it. A
trunk net keeps to 8 loads: a first run split four leaves of one trunk and
sign-off counted 9 on it, so the groups now share out the trunk's room. The
five pins over their 300 fF limit were a register's ``Q`` and four hold
delay cells on long nets; outputs within 10% of their Liberty limit are now
sized up or buffered as slew misses are.

.. list-table::
   :header-rows: 1

   * - Slice
     - Clean checkout
     - After the ECO changes
   * - clock slew, typical corner
     - 184.2 ps, 14 pins over 150
     - under 150 on every pin
   * - pin loads over the limit
     - 5 (366.3 fF worst)
     - 0
   * - fanout over 8
     - 0
     - 1 (9), then 0 with the trunk's room counted
   * - setup, hold (sign-off)
     - +0.821, +0.095 ns
     - +0.740, +0.108 ns; SIGNOFF PASS

Flat timing
-----------

The flat timing script sourced the slice's constraints in each copy, but
``get_cells`` run relative to a copy returned the same objects for all four,
so none of the slice's clock-crossing exceptions held. The -4.419 ns of
setup and -1.262 ns of hold were the ring handshake's paths between ``clk``
and ``ring_clk``, timed as if synchronous. Each pattern is now looked up by
its full name from the top. The 972 unannotated drivers all had no load (the
tree's dummy loads, unused SRAM output bits and one dead inverter in each
copy); they are now counted apart, and only a driver with a load fails. On
the clean-checkout layout this left setup at -0.033 ns, the ``ack_ready``
path below, and hold at +0.095 ns.

ACK port
--------

``ack_ready`` arrives 4.3 ns into the cycle. Synthesis folded the payload
counter's load enable into the increment's carry chain, 15 gates deep
(-0.182 ns). We first put the counter and the 101-bit entry register each
behind one clock gate; sign-off's port skew check then found the entry bits
1.1 ns after the mean arrival, since the tree balances a gate and not the
registers behind it. The entry register now has a gate for each eight bits,
each a leaf of the tree, and only the counting register
(``payload_number_next``) is gated; ``payload_number`` drives the port and
loads through one multiplexer.

Top clock tree
--------------

The tree builder balances the slices' clock pins against their views' clock
tree paths, which the slice's gated branches stretch to 3.45 ns, and delays
the top's registers by a chain of buffers at the root. The top's port
registers then came 0.5 ns after the slices' own. The slice's views now give
the mean latency of its port registers (1.816 ns at the slow corner), and
the tree stage takes buffers off every chain that leads only to the top's own
registers and gates until the top's port registers meet the slices' on
average. Trimming the registers' chain alone left the gates' chains 0.86 ns
late, and the hold repair then put 1.3 ns of delay cells on ``ack_ready``
(-1.37 ns of setup in the flow's report); all five chains now lose the same
delay::

   Port registers: the top's 751 at 3.771 ns on average, the blocks' at 2.883 ns (clock pins 1.064 plus 1.819)
   Port registers: 41 buffers taken off 5 chains, which now arrive earlier by 0.861 0.912 0.923 0.920 0.906 ns

A clock gate that drives its registers directly moves above its leaf buffer
when they come late by more than half that buffer's delay (14 gates at the
top).

The lockup latch at slice 1's ring chain input stood 1,264 um from its ring
clock leaf (595 ps of clock slew). Its trunk net was full, so the ECO could
not split it; a group on a full trunk now takes its clock from the nearest
net of the same clock with room.

Output hold at the top
----------------------

With both levels passing their sign-off, flat timing still read -0.109 ns
of hold at the fast corner on 77 of the top's outputs (egress and
``ingress_tready``). Their zero minimum delay counts from the clock arrival
at a reference register (``u_ack_builder.entry_q[2]``). The flat timer
takes that register's late arrival (1.460 ns with the 5% derate), the top's
sign-off its early one (1.302 ns there, 1.277 ns in the flat session), and
the sign-off passed the same outputs by +0.074 ns. The final ECO now gives
each output of the top that is driven by a buffer of its own a delay cell
in that buffer's place where its hold slack, in the flow's reading, is under
0.05 ns plus a share of the top registers' mean fast-corner latency:

.. list-table::
   :header-rows: 1

   * - Share of the latency
     - Margin
     - Outputs with a delay cell
     - Flat hold, fast corner
   * - none (sign-off layout above)
     - 0.05 ns
     - 0
     - -0.109 ns
   * - a tenth
     - 0.176 ns
     - 93
     - -0.027 ns
   * - a fifth
     - 0.301 ns
     - 100
     - +0.059 ns

The outputs' setup has over 3.6 ns to spare at the slow corner. The step
runs only at a level with hardened blocks, so the slice was not built again
for it.

Results
-------

The whole sign-off of each level, the slice's on the layout of commit
a24fce0 (``signoff run``, eight cores, 31 minutes) and the top's on that of
commit c295ca1, with the output delay cells (``--record``, twelve cores, 18
minutes). Commit c295ca1 builds the same slice, since its one change runs
only at the top::

   SIGNOFF PASS arq_slice: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS arq_top: 30 passed; not applicable: frozen, rebuilt, faults, record

A first whole run of the top stopped its netlist checks on the name
``00649_slew``, a net that the final ECO had named from ``_00649_`` and that
the written netlist gives as a plain identifier; new names now never begin
with a digit. The slice has no such name, and its ``17_eco.def`` was
rebuilt from ``14_fill`` in a scratch folder with the final script and
came out the same byte for byte.

.. list-table::
   :header-rows: 1

   * - Figure
     - Clean checkout (12-clean-signoff.rst)
     - Commit c295ca1
   * - slice setup, hold
     - +0.821, +0.095 ns
     - +0.740, +0.108 ns
   * - slice clock slew (typical)
     - 184.2 ps
     - 136.7 ps
   * - slice pins over their load limit
     - 5
     - 0
   * - top setup, hold
     - -0.182, +0.083 ns
     - +0.350, +0.103 ns
   * - top clock slew (typical)
     - 595.4 ps
     - 72.5 ps
   * - flat setup, hold (func, slow)
     - -4.419, -1.262 ns (script fault)
     - +0.217, +0.303 ns
   * - flat hold (func, fast)
     - -0.667 ns
     - +0.059 ns
   * - port register skew (flat, slow and fast)
     - 0.917, 0.368 ns
     - 0.296, 0.133 ns
   * - clock-layer rule, slice and top
     - 11, 49
     - 7, 10
   * - top placed cells
     - 22,994
     - 20,906

Not run on this state: ``make signoff`` from a clean checkout.
