Clock pin access, block pin antennas and the ACK gates
======================================================

The whole sign-off of the top on the layouts of runs/20 (commit 39ba3b9,
run in the development build folder with ``--record``) failed two checks
that had passed on the layouts of runs/19:

.. code-block:: text

   FAIL  antenna      net1154 on Metal4 at u_slice1/lpdu_data[14] (ratio 221.93, at most 200.00)
   FAIL  clocks       port_skew/func/slow_1p08V_125C/clk: 0.56463 ns (at most 0.5),
                      u_ack_builder.entry_q[37]$_DFF_P_/CLK at 3.235, mean 2.671; 32 of 717 port registers over
   SIGNOFF FAIL arq_top (not signed off): 27 passed; failed: antenna, clocks

The slice's own run with ``--record`` passed (setup +0.384 ns, hold +0.124
ns). This record covers those two fails and the clock-layer rule, which
still counted 3 pieces in the slice and 3 at the top. Each trial below ran
the flow in a scratch build folder from the stage that it changes.

Antenna at a slice input
------------------------

The top's flow runs its antenna check and repair in the layout tool, whose
check passed every stage of this layout. OpenROAD's check on the same DEF
files (the slice's abstract read as the top's flow reads it) finds
``net1154`` from the first detailed route (11_route) on, as sign-off does:

.. list-table::
   :header-rows: 1

   * - Check on the top's DEF
     - 11_route
     - 13_reroute
     - 16_reroute
     - 14_fill
     - 17_eco
   * - OpenROAD, nets over the rule
     - 1
     - 1
     - 1
     - 1
     - 1
   * - layout tool, nets over the rule
     -
     -
     -
     -
     - 0

The slice's abstract gives each input's gate area on the layer where the
slice's own wire reaches the gate: Metal5 for 51 of its 101 inputs. The
layout tool's check counts the top's wire below that layer against no gate.
Sign-off counts it against the gate, and so does OpenROAD's check. The net
reaches the pin on 112 um of Metal4 that joins the diode beside the pin
only through Metal5, so at Metal4 its ratio is 221.93. With the gate areas
given on the pins' own layer (Metal3), the layout tool's check on the same
DEF finds ``net1154`` and two more nets into slice inputs
(``u_slice2/lpdu_data[8]``, ``u_slice1/lpdu_data[37]``).

Fix: flow/views.tcl writes each input's gate area on its pin's layer, so
that the top's antenna check and repair count as sign-off does.

ACK registers behind their gates
--------------------------------

The ACK builder's entry registers sit behind one clock gate for each eight
bits, and each gate that drives its registers directly moves above its leaf
buffer in the tree stage when they come late by more than half that buffer's
delay. With the slice's earlier port registers the top's chains changed
(four buffers ahead of each of five chains, where there were three ahead of
each of seven), and ``u_ack_builder.g_entry[32]`` was 0.342 ns late before
its one move. Its registers stayed 0.56 ns after the mean at sign-off.

Fix: flow/cts.tcl moves such a gate up again while it stays late by more than
half the next buffer's delay and the net above has room.

Clock pin access
----------------

Without the double-spacing rule on any tree net (``-apply_ndr none``), the
router climbed at every pin of the slice, but the extra coupling cost timing
and port skew:

.. list-table::
   :header-rows: 1

   * - Figure
     - Rule on every tree net (runs/20)
     - No rule on any tree net
   * - rule report, clock layers (slice, top)
     - 3, 3
     - 0, 1
   * - slice func setup, slow (flow report)
     - +0.365 ns
     - +0.178 ns
   * - top func setup, slow (flow report)
     - +0.525 ns
     - +0.191 ns
   * - flat func setup slow, hold fast
     - +0.365, +0.084 ns
     - +0.042, +0.073 ns
   * - flat port register skew, slow
     - 0.257 ns
     - 0.311 ns
   * - slice port registers from its pin, slow
     - 1.270 to 1.415 ns
     - 1.272 to 1.486 ns

The final ECO (flow/eco_final.tcl, clock pin access) now finds each tree
net with a Metal2 or Metal3 piece beyond 1 um of its pins, takes the rule
off it and off the tree nets whose wires pass within 3 um of the piece, and
routes them again, in up to three rounds. Taking the rule off the jogging
nets alone mended one of the slice's three in three rounds; with their
neighbours all three went in one round:

.. code-block:: text

   Clock pin access: clk runs on Metal2 or Metal3 from (1617.500, 412.550) to (1618.780, 412.750)
   Clock pin access: clknet_2_1_0_clk runs on Metal2 or Metal3 from (964.700, 668.330) to (966.340, 668.530)
   Clock pin access: clknet_2_0_0__00447_ runs on Metal2 or Metal3 from (831.980, 838.850) to (833.860, 839.050)
   Clock pin access, round 1: 3 nets that jog and 3 beside them lose the double-spacing rule and are routed again
   Clock pin access: 0 clock nets still run on Metal2 or Metal3 away from their pins

With the clock pin access in place, the top's first whole sign-off on these
layouts failed one more check, which had passed on the layouts of runs/19:

.. code-block:: text

   FAIL  electrical   capacitance/func/slow_1p08V_125C: 3 pins over; worst rebuffer2182/X 320.6 fF (at most 300)

The final ECO repairs data nets that miss their slew limit or come within
10% of their load limit in its first two rounds only, and the output delay
cells and the clock pin access route nets again after them: the ECO's own
report counted eight such nets at its end. The clock pin access now runs as
closing rounds that repair those data nets together with the jogging tree
nets until neither is left:

.. code-block:: text

   Closing round 1: 2 tree nets that jog and 4 beside them lose the double-spacing rule and are routed again; 8 data nets over their slew or load limits
   After the closing rounds: 0 clock nets run on Metal2 or Metal3 away from their pins, 0 data nets miss their slew or load limits

Results
-------

The layouts of commit a1517f2 (slice and top through the flow again from the
tree stage, with the slice's abstract rewritten), against those of runs/20:

.. list-table::
   :header-rows: 1

   * - Figure
     - runs/20 (39ba3b9)
     - a1517f2
   * - rule report, clock layers (slice, top)
     - 3, 3
     - 0, 0
   * - rule report, padding and Metal5 tracks (both)
     - 0, 0
     - 0, 0
   * - slice func setup slow, hold fast (flow report)
     - +0.365, +0.101 ns
     - +0.365, +0.101 ns
   * - top func setup slow, hold fast (flow report)
     - +0.525, +0.084 ns
     - +0.362, +0.052 ns
   * - flat func setup slow, hold fast
     - +0.365, +0.084 ns
     - +0.361, +0.052 ns
   * - flat port register skew, slow and fast
     - 0.257, 0.127 ns
     - 0.251, 0.122 ns
   * - top gates moved above their leaf buffer (tree stage)
     - 18
     - 21
   * - OpenROAD's antenna check on the top's final DEF
     - 1 net
     - 0 nets
   * - top sign-off, antenna, clocks and electrical
     - fail, fail, pass
     - pass, pass, pass

The layout tool's own antenna check at the top now counts four nets into
slice inputs over the rule after detailed routing (``lpdu_beat[2]`` into
slices 1 and 2, ``lpdu_data[63]`` into each slice), which its repair does not
mend (GRT-0243) and which OpenROAD's check and sign-off pass. They stand in
the stage logs.

The top's whole sign-off on this layout, run in the development build folder
before the release run, passed each of its checks that finished, mutants and
IR drop included; it was stopped during LVS and DRC so that the clean
checkout's runs could start, and its ``levels`` check had no slice run
beside it there. The record and release runs of the same layouts from a
clean checkout are runs/22.
