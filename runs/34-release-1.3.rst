Release 1.3
===========

Release 1.3 mends three faults of 1.2's RTL, one of its constraints and one
of its checks, and lays out both levels once more from synthesis. The RTL
changes are in the ring node, which stands in the top and in every slice,
and in the slice's window records, so both levels change. The flow is that
of 1.2.

Faults
------

Ring tag wrap
~~~~~~~~~~~~~

The core side of a ring node kept the tag of the last access that ran with
status 0, and only such an access changed it. Requests that the register
block answered with status 2, and operations 2 to 7, which the ring side
answered without the core side, left it as it was. After 255 such accesses
to one node a master that keeps every rule sends the stored tag again, and
the new access was answered status 0 from the store without running.

The mend clears the valid bit on every request that is not answered with
status 0. Operations 2 to 7 now reach the core side, which answers them
status 2 and clears the bit; a core reset still answers status 1 from the
ring side. ``+test=ring`` gained the case on both paths (a write of
``flow_enable`` to node 1, 255 accesses that do not run, a write whose tag
wraps onto the first, a read back). On 1.2's RTL it fails, once for each
path:

.. code-block:: text

   BENCH ERROR: node 1 register 01 reads 0000000a, expected 00000005 (cycle 76500)
   BENCH ERROR: node 1 register 01 reads 0000000a, expected 00000005 (cycle 107545)

Core reset into the ring side
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``core_ready``, the output of a reset synchronizer on ``ring_clk`` that the
core reset clears at once, fell at any point of the ``ring_clk`` cycle, and
three ring-side registers sampled it through different logic: ``request``,
``response_ready`` and ``local_status``. Two flops that sample one
asynchronous edge can resolve it differently. The mend passes
``core_ready`` through an ``arq_sync`` on ``ring_clk`` that only the ring
reset clears (``u_core_ready_sync``), and every ring-side register reads
that one view; ``local_status`` is gone, since a ring-side answer is now
always status 1. The sign-off's crossing entry of the core reset names the
reset synchronizer on ``ring_clk`` as its only destination.

Zero-delay simulation cannot show the fault, so a new check does:
``make check-ring-node-reset`` synthesizes the node to generic gates with
Yosys, makes each ``ring_clk`` flop's D input 0.3 ns late in turn, and cuts
a write or a read with a core reset 0.1 ns before each of ten ``ring_clk``
edges, then retries and writes and reads back. Its self-test runs 1.2's
node, kept in tests/cases/ring_node_reset:

.. code-block:: text

   variant zero delay: PASS, 12 open cuts; edges 1-5 write open: cut access 1 0, new write 0, read 0; ...
   variant local_status: FAIL, 12 open cuts; edges 1-5 write open: cut access 2, new write 0, read 0 [status 2 on 0x01]; ...
   variant response_ready: FAIL, 12 open cuts; edges 1-5 write open: cut access no answer, new write no answer, read no answer [...]
   RING NODE RESET FAIL: 4 of 87 variants

The other two failing variants of 1.2 are ``local_status[0]`` alone (an
access answered 0 that never ran) and ``request`` (a second response after
the status 1 answer). On 1.3's node all 87 variants pass:

.. code-block:: text

   80 ring_clk flops in 24 registers, 87 variants
   RING NODE RESET PASS: 87 variants of 80 ring_clk flops, 10 cut edges for a write and a read

The check varies only ``ring_clk`` flops and only the reset's assertion,
one flop or register at a time, on a generic netlist without cell delays.

ACK listing after a lost ACK
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ACK builder lists a flow from ``state_good``, which the slice set only
for a committed LPDU. A transmitter whose ACK was lost resends LPDUs that
are then duplicates, so the flow was never listed again and stalled. The
mend sets ``state_good`` on every good verdict, committed or dropped, so
such a flow is listed with its window, and the entry's good count counts
the same LPDUs. The interface states the rule once, in the payload format.
The bench's model lists a flow on every good verdict. ``+test=window`` now
starts with the case (flow 7 sends SSN 0 to 2 with a frame end on SSN 2,
then the same three again), since the top's design check allows at most
twelve bench runs. On 1.2's RTL:

.. code-block:: text

   BENCH ERROR: flow 7 had a good LPDU but is missing from the ACK payload at cycle 156
   BENCH ERROR: round 1: the payload of the frame end on SSN 2 does not list flow 7 (header 0000000000010100) (cycle 157)

Reset exceptions in scan shift
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both levels' constraints bounded the reset pins by 8.695 ns and took their
hold check away in both modes, because the release is synchronized. In
shift ``test_mode`` bypasses every synchronizer, so the pins reach the
asynchronous resets directly. The exceptions now hold in the functional
mode only, and in shift both resets are held at 1 by case analysis, as the
scan test protocol holds them. The sign-off counts the change:

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice 1.2
     - Slice 1.3
     - Top 1.2
     - Top 1.3
   * - timed endpoints
     - 16,043
     - 14,593
     - 23,315
     - 21,413
   * - excepted endpoints
     - 3,300
     - 358
     - 4,416
     - 562

The shift mode's recovery and removal checks of the reset pins are gone
with the case analysis, as are their exceptions.

Four-state check on the netlists
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make check-four-state`` ran on the RTL although both levels have had
final netlists since 1.0. It now runs on the final netlists of both levels
with the kit's cell and SRAM models, and fails when a netlist is missing,
when no control starts unknown, or when the LPDU or its ACK does not pass.
On the 1.3 netlists:

.. code-block:: text

   15 of 15 controls unknown before the resets
   FOUR-STATE PASS: 15 controls known in 427 samples

One register that is not a control stays unknown: node 0's ``in_pass``.
The ring head's four-stage delay line has no reset, and the check holds
``ring_rst_n`` low over one ``ring_clk`` edge, so node 0 takes a power-up
value from the line at its first active edge, where the RTL's ``if`` hides
it. No control output is unknown. In silicon a power-up value there can
start a one-byte packet after the first ring reset; the integration notes
do not yet say how long that reset must be to clear the line, and the
README lists it as open.

Layout runs
-----------

Runs 1 to 7 here are runs 34 to 40 of runs/runs.rst. Each ran on one
machine with build/ a link to a folder outside the checkout.

1. ``make -j3 all`` of 19acbed, which holds the three RTL mends and the
   constraints, took 14 minutes from an empty build. The whole sign-off of
   the slice passed every check but the record, whose figures were still
   1.2's. The top's failed the record, the levels check (which reads the
   slice's verdict) and its design check, which allows the top's bench at
   most twelve runs:

   .. code-block:: text

      FAIL  design       13 of 14 items passed, 3 s
              fail bench/runs: 13 runs (at most 12)

   The lost-ACK case, a run of its own at first, moved to the start of
   ``+test=window`` (c7f5832).

2. ``signoff run --record`` of the slice and then the top on the layouts of
   run 1 passed both levels (commit 9876cf4). ``make -k checks`` on the same
   layouts then failed flat timing at the slow corner:

   .. code-block:: text

      setup worst -0.124 total -0.239
      port registers skew 0.300 over 1723 pins

   The failing path runs from ``u_ack_builder.beat_bitmap`` to
   ``ack_data[49]`` through a ``dlygate4sd1_1`` of 1.17 ns, which the final
   ECO puts ahead of each top output whose hold slack is under its margin,
   on the word of a comment that their setup had over 3 ns to spare. The
   ECO's own report had read -0.286 ns after those cells and -0.139 ns
   after its closing rounds, and the final ECO repaired no setup. The
   printed skew of 0.300 ns was 0.30046 ns: the targets script judged the
   rounded figure and passed it.

3. The final ECO now sizes gates up in place behind the delay cells where the
   ECO's setup falls under 0.1 ns (``repair_timing -setup -sequence
   sizeup,swap``, then the same incremental route and extraction as the
   other ECO edits, and hold again if it fell under its margin). It resized
   33 cells, and the ECO's setup went from -0.286 to +0.105 ns. Flat setup
   read +0.154 ns, but the skew stayed at 0.3005 ns. The earliest port
   registers were 24 single registers of the parser and the ACK builder at
   3.450 to 3.481 ns, with two buffers each ahead of their clock pins, and
   the latest the slices' ``u_receive.in_abort`` at 3.750 ns. The
   alignment adds cells in its first two rounds only and changes them
   later, and no change of the last buffer closed the gap of those
   registers. Commit 9f49a6f makes flat timing print setup, hold and skew
   to 0.1 ps and the targets script judge that figure, so this layout now
   fails the skew target.

4. Cells added up to the fourth round overshot: the alignment's last round
   read ``u_parser.valid_q[3]`` 0.1 ns past the others, and flat timing
   read 0.3080 ns of skew and +0.066 ns of setup. Cells added in the third
   round only gave the layouts of 1.3 (5266f59, with the sizing of run 3):

   .. code-block:: text

      Port register alignment round 3: 25 delay cells added, 1 changed; spread 0.278 ns
      Port register alignment: 206 delay cells ahead of 149 groups; spread 0.265 ns, 0.556 before
      setup worst 0.1134 total 0.0000       (flat, func, slow)
      port registers skew 0.2589 over 1723 pins

   The slice's ECO does not change with either edit, and its final DEF is
   the same as run 1's.

5. ``signoff run --record`` of the top on those layouts passed (commit
   0c6bd67); the slice's record of run 2 stands. Every project check of
   ``make -k checks`` and every self-test of ``make -k checks-selftest``
   passed (`Project checks`_). ``make power``, ``make cell-classes`` and the
   top's density run followed on the same build.

6. and 7. Release runs: see `Release runs`_.

Figures
-------

From the sign-off record runs (runs 2 and 5), the project's checks and
``make cell-classes`` of run 5, with 1.2's release run beside them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice 1.2
     - Slice 1.3
     - Top 1.2
     - Top 1.3
   * - setup, slow (ns)
     - +0.469
     - +0.964
     - +0.287
     - +0.223
   * - hold, fast (ns)
     - +0.110
     - +0.108
     - +0.113
     - +0.087
   * - port register skew from the mean, slow (ns)
     - 0.153
     - 0.151
     - 0.175
     - 0.246
   * - clock slew, typical (ps)
     - 127.2
     - 89.8
     - 91.1
     - 60.8
   * - power, typical, workload (mW)
     - 4.38
     - 4.19
     - 32.45 (block)
     - 32.10 (block)
   * - IR drop VDD / VSS (%)
     - 0.010 / 0.013
     - 0.013 / 0.014
     - 0.021 / 0.064
     - 0.027 / 0.027
   * - scan shift setup, slow (ns)
     - +19.863
     - +20.631
     - +17.391
     - +17.103
   * - flat setup / hold (ns)
     -
     -
     - +0.209 / +0.097
     - +0.113 / +0.081
   * - flat port register skew, slow / typical / fast (ns)
     -
     -
     - 0.283 / 0.150 / 0.115
     - 0.259 / 0.170 / 0.144
   * - synthesized cells
     - 12,725
     - 13,035
     - 10,469
     - 10,470
   * - placed instances
     - 16,944
     - 16,945
     - 17,000
     - 16,529
   * - utilization at placement (%)
     - 56.04
     - 56.01
     -
     -
   * - die area (um2)
     - 1,732,140
     - 1,732,140
     - 8,011,652
     - 8,011,652

Throughput (17.0 cycles per LPDU in, 15.2 out) and the ACK latency (9
cycles) are as at 1.2, and the rule report counts no violation at either
level. Placed instances are 84,309 in all, from 84,776.

Figures of 1.2 that got worse, and why (read from the reports of runs 2
and 5; 1.2's from a rebuild of 63644da on this machine where named):

- Top setup, +0.287 to +0.223 ns: the same path as at 1.2, ``ack_ready``
  into the enable of the ACK entry gate ``g_entry[72]``. The ACK builder is
  unchanged, but the placement of the new netlist left the 1.9 mm wire
  from the pin at the die's top edge to the builder's counters near its
  bottom edge with a ``buf_2`` repair buffer in mid-die driving 150 fF
  (0.50 ns, 0.48 ns slew), where 1.2's rebuild had a ``buf_16`` at the pin.
  Run 1's layout read +0.152 ns; the ECO's setup sizing and alignment of
  runs 3 and 4 left +0.223 ns.
- Top hold, +0.113 to +0.087 ns, and flat hold, +0.097 to +0.081 ns: the
  flow repairs hold to a margin of 0.05 ns and leaves what is above it as
  placed. The worst path is ``u_parser.held_local[0]`` into the scan input
  of ``u_parser.flow_q[1]``, a short path of one clock leaf.
- Top port register skew from the mean, 0.175 to 0.246 ns (limit 0.5):
  the third alignment round moved the top's early single port registers
  toward the slices, and the figure counts them against the mean of the
  top's own, so it grew while the flat skew of both levels fell from 0.283
  to 0.259 ns at the slow corner. At the typical and fast corners the flat
  skew grew, 0.150 to 0.170 and 0.115 to 0.144 ns, since the alignment
  aims at the slow corner.
- Flat setup, +0.209 to +0.113 ns: the worst path is the one of the
  sign-off's top setup above, with the slices' clock arrival.
- Scan shift setup at the top, +17.391 to +17.103 ns: the worst path runs
  from ``u_slice2/scan_out[6]`` into the lockup latch ahead of slice 3, a
  half-cycle path whose slack follows the alignment of the slices' clock
  pins.
- IR drop VDD, slice 0.010 to 0.013% (2% share) and top 0.021 to 0.027%
  (1% share): the worst points are tree buffers, ``clkbuf_1_0_0_clk`` in
  the slice at 0.16 mV and ``clkbuf_leaf_115_clk_regs`` at the top at 0.32
  mV, each where the new placement put it.
- Slice hold, +0.110 to +0.108 ns: within the same repair margin.
- Synthesized cells, slice 12,725 to 13,035 and top 10,469 to 10,470: the
  ring node gains a synchronizer of two flops, a held operation bit and the
  core side's answer to operations 2 to 7, and loses ``local_status``;
  most of the slice's growth is synthesis mapping the changed netlist
  otherwise (``a221oi`` up 124, ``a21oi`` down 80), for 0.27% more cell
  area.
- Placed instances of the slice, 16,944 to 16,945: synthesis gives 310
  cells more and the layout adds 309 fewer (build/arq_slice/cell_classes.txt).
- Block antennas, worst net 182.76 to 198.54 against 200, by the new
  routes; the check passes.
- Slice utilization at placement, 56.04 to 56.01%: within one row of 56%.

Worst paths
-----------

Five worst paths of ``func`` from the sign-off's reports of runs 2 and 5:

.. code-block:: text

   slice setup, slow
     +0.964  u_restart.position[0]  ->  u_reassembler.u_segment_gate.u_cell (gate enable)
     +1.008  u_window.g_flow[0].start_q[1]  ->  u_window.check_take
     +1.137  u_window.g_flow[0].start_q[1]  ->  u_window.check_class[1]
     +1.181  u_window.g_flow[0].start_q[1]  ->  u_window.check_class[0]
     +1.187  u_window.g_flow[0].start_q[1]  ->  u_window.allocate
   slice hold, fast
     +0.108  u_restart.load_start[11]  ->  u_restart.load_start[12]
     +0.116  u_receive.pair1_data[8]  ->  g_store[2].u_slot_sram.u_macro
     +0.119  u_receive.pair1_data[10]  ->  g_store[2].u_slot_sram.u_macro
     +0.119  u_reassembler.u_align.g_flow[2].residue_q[31]  ->  u_reassembler.u_align.g_flow[0].residue_q[31]
     +0.119  u_pointer_sram.read_flow_q1[0]  ->  u_receive.in_beat[1]
   top setup, slow
     +0.223  ack_ready  ->  u_ack_builder.g_entry[72].u_gate.u_cell (gate enable)
     +0.240  ack_ready  ->  u_ack_builder.g_flow[5].bad_count[0]
     +0.244  ack_ready  ->  u_ack_builder.g_flow[3].bad_count[0]
     +0.292  ack_ready  ->  u_ack_builder.g_flow[10].good_count[0]
     +0.328  ack_ready  ->  u_ack_builder.g_entry[64].u_gate.u_cell (gate enable)
   top hold, fast
     +0.087  u_parser.held_local[0]  ->  u_parser.flow_q[1]
     +0.090  u_merger.out_payload[30]  ->  u_merger.g_slice[1].u_buffer.in_beat[70]
     +0.092  u_merger.g_slice[3].u_buffer.write_pointer[0]  ->  u_ack_builder.record_bitmap[191]
     +0.094  u_ring_node.u_request_sync.stage2  ->  u_parser.data_q[17]
     +0.095  u_merger.out_payload[14]  ->  u_merger.g_slice[1].u_buffer.in_beat[68]

Project checks
--------------

From ``make -k checks`` of run 5:

.. code-block:: text

   SCAN SHIFT PASS: 9 chains                    (each level)
   FOUR-STATE PASS: 15 controls known in 427 samples
   RING NODE RESET PASS: 87 variants of 80 ring_clk flops, 10 cut edges for a write and a read
   flat timing: 6 reports (func and shift, slow, typical, fast) pass
   BLOCK ANTENNAS PASS: nets over the ratio 0, worst net1276 198.54 against 200.00 at rebuffer1277/A Metal4
   slice utilization        pass  56.01% of a 1598.88 x 1065.96 um core of 282 rows (56% within one row's share, 0.20 points)
   slice aspect ratio       pass  1.500:1 (1.5:1 within 0.02)
   top channels             pass  20.16 um everywhere (30 um at most)
   IR drop VDD              pass  slice 0.013% (2%) + top 0.026% (1%) = 0.040% (3%)
   IR drop VSS              pass  slice 0.014% (2%) + top 0.027% (1%) = 0.041% (3%)
   port register skew slow  pass  0.2589 ns over 1723 clock pins (0.30 ns), mode func
   port register skew typ   pass  0.1704 ns over 1723 clock pins (0.30 ns), mode func
   port register skew fast  pass  0.1435 ns over 1723 clock pins (0.30 ns), mode func
   slice pin antennas       tool  stand-in BLOCK ANTENNAS PASS; the sign-off command's fault stays listed in signoff/pending

Density
-------

The sign-off's DRC with the kit's density rules (``make density`` for the
slice, and the same run of the top alone after run 5, since the top's GDS
changed) on each level's GDS as handed off, without metal fill, took 10.6
minutes for the slice and 25.5 for the top, and failed on minimum rules
only, as it must without fill:

.. code-block:: text

   arq_slice Activ      Density % = 33.25%  [Min = 35.00%,  Max = 55.00%]
   arq_slice GatPoly    Density % = 22.51%  [Min = 15.00%]
   arq_slice Metal1     Density % = 26.89%  [Min = 35.00%,  Max = 60.00%]
   arq_slice Metal2     Density % = 22.07%  [Min = 35.00%,  Max = 60.00%]
   arq_slice Metal3     Density % = 22.72%  [Min = 35.00%,  Max = 60.00%]
   arq_slice Metal4     Density % = 21.30%  [Min = 35.00%,  Max = 60.00%]
   arq_slice Metal5     Density % =  7.76%  [Min = 35.00%,  Max = 60.00%]
   arq_slice TopMetal1  Density % = 47.37%  [Min = 25.00%,  Max = 70.00%]
   arq_slice TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]
   arq_top Activ      Density % = 31.96%  [Min = 35.00%,  Max = 55.00%]
   arq_top GatPoly    Density % = 21.46%  [Min = 15.00%]
   arq_top Metal1     Density % = 25.91%  [Min = 35.00%,  Max = 60.00%]
   arq_top Metal2     Density % = 21.17%  [Min = 35.00%,  Max = 60.00%]
   arq_top Metal3     Density % = 20.89%  [Min = 35.00%,  Max = 60.00%]
   arq_top Metal4     Density % = 20.28%  [Min = 35.00%,  Max = 60.00%]
   arq_top Metal5     Density % =  7.21%  [Min = 35.00%,  Max = 60.00%]
   arq_top TopMetal1  Density % = 45.50%  [Min = 25.00%,  Max = 70.00%]
   arq_top TopMetal2  Density % =  9.71%  [Min = 25.00%,  Max = 70.00%]
   FAIL  drc          3 of 15 items passed      (each level)

The 12 failing items of each level are the global minimum of Activ,
Metal1 to Metal5 and TopMetal2 and the 25% minimum of the 800 um windows on
Metal1 to Metal5 (the top's markers: 14, 30, 26, 30 and 45; 16, 30, 25, 29
and 45 at 1.2). No maximum rule has a marker. Against 1.2 every layer lies
within 0.15 points; the lower ones (the top's Metal5 at 7.21% from 7.31%)
follow the new routes and are made up by the chip's fill.

Power
-----

``make power`` on the build of run 5 (the workload on both final netlists,
26,726 cycles, BENCH PASS, each level's typical power by group with the
sign-off's port loads) over the whole run and the line-rate window, 2,652.0
to 59,412.9 ns. Its clock tree walk now passes delay cells (fe982a6): the
top's alignment puts ``dlygate`` cells ahead of 111 leaves, and the walk had
counted those 233 tree cells, 2.22 mW, as logic.

.. list-table::
   :header-rows: 1

   * - mW
     - Whole run
     - Line-rate window
   * - slice (u_slice0's activity)
     - 4.21: clock 1.86, registers 1.82, logic 0.38, SRAMs 0.15
     - 7.72: clock 2.41, registers 3.26, logic 1.28, SRAMs 0.77
   * - top's own cells
     - 15.07: clock 7.50, registers 6.70, logic 0.87
     - 18.93: clock 7.78, registers 8.18, logic 2.97
   * - block, top + 4 x slice
     - 31.92
     - 49.82

Against the sign-off of run 5 (slice 4.194, top's cells 15.32, block
32.10 mW), ``make power`` reads the slice 0.4% high and the top's cells
1.7% low. The window draws 49.8 mW (50.2 at 1.2), 41.5 mA at 1.20 V. The
slice draws less than at 1.2 in its clock tree (1.86 from 2.03 mW over the
run). The top's cells draw 0.40 mW more in the sign-off's figures (15.32
from 14.92), all but 0.02 mW of it in the clock (7.40 from 7.02 mW): the
alignment put 206 delay cells ahead of 149 groups, where 1.2's put 130, and
its 213 cells draw 0.88 mW (``make power``, whole run).

Strict antenna copy
-------------------

The strict copy of the kit's antenna deck of runs/23, taken from the
repository's history (the parent of f2227bd) and run outside the checkout
with KLayout on the merged top GDS of run 5, passed 31 of 31 rules with no
marker in 901 s on one thread, as on the 1.2 layouts (runs/30).

Pictures
--------

doc/figures/arq_top.png and doc/figures/arq_slice.png are drawn from the
layouts of run 5 (the flow of 5266f59) by ``make
build/arq_top/arq_top_gds.png`` and ``make build/arq_slice/17_eco.png``,
reduced to 600 pixels wide.

Release runs
------------

6. A clean checkout of 0c6bd67 (a fresh clone beside the specification's
   folder, so that the lock check applies, build/ a link to an empty
   folder) ran ``make -j3 release``. It took 23.4 minutes and exited 0,
   with the same final DEF files as runs 1 (slice) and 5 (top):

   .. code-block:: text

      PASS  record       21 of 21 items passed, 0 s
      SIGNOFF PASS arq_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
      PASS  levels       1 of 1 items passed, 0 s
      PASS  record       21 of 21 items passed, 0 s
      SIGNOFF PASS arq_top: 31 passed; not applicable: frozen, rebuilt, faults

   Every project check of ``make -k checks`` passed with the lines above,
   the four-state check on the final netlists and the ring node reset check
   among them, the hand-off views were rebuilt and each read back, and the
   hand-off netlists with and without supplies were proved equal to the RTL
   at both levels.

7. A clean checkout of 1893935, release 1.3, which differs from 0c6bd67 in
   documents and in the power groups of ``make power`` (not part of the
   release target), ran ``make -j3 release`` in the same way. It took 30.4
   minutes and exited 0, with the same final DEF files, the same verdicts
   and every project check passing:

   .. code-block:: text

      SIGNOFF PASS arq_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
      SIGNOFF PASS arq_top: 31 passed; not applicable: frozen, rebuilt, faults

   A local CI run of 7a6c73c (``.ci/run`` from a fresh clone with an empty
   HOME), whose code and flow are those of 1893935, passed in 6 min 47 s.

The final DEF files of both levels (SHA-256, first 16 digits): slice
``d5ec58129a5105da``, top ``ef244aca0dfcc09a``.

Open
----

- signoff/pending holds one row, ``slice_pin_antennas``, whose reason starts
  with ``tool:``; the stand-in passes.
- The top's setup loss against 1.2 (above) is not repaired further.
- Power-up values in the ring head's delay line (above, and in the README)
  are neither mended nor stated as a limit.
- The ring node reset check varies one ``ring_clk`` flop or register at a
  time, at the core reset's assertion only, on a generic netlist.
- Not run: ATPG and fault coverage.
