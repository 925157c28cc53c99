Clean-checkout sign-off of the 284-row layouts
==============================================

``make signoff`` on a fresh clone of commit 8bfc51d, with build/ a link to an
empty folder. The flow ran first (``make all``, 30 minutes from synthesis to
the hand-off views and their readbacks at four threads, six for routing), on
the clone at commit 0bfe14e; the clone then moved to 8bfc51d, which adds only the sign-off record
(runs/signoff.csv), and ``make signoff`` found every stage up to date and ran
the whole sign-off of the slice and the top and the project's checks in 46
minutes (the target exits 2, since two project checks fail). The
routed DEF of both levels came out byte for byte the same as in the build
folder where the layouts were developed, whose whole sign-off with
``--record`` wrote the figures that 8bfc51d commits. Runs 15 and 16 of the
runs table are this run.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS arq_slice: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS arq_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

The clone stood where the specification's locked limits are out of its
reach, so the lock check had nothing to compare there; ``signoff lock`` in the
working checkout of the same commit gave LOCK PASS (0 of 2 locked files
missing or changed). The record check compared the run's figures with
runs/signoff.csv and passed.

.. code-block:: text

   arq_slice  clocks slew/func/typ_1p20V_25C   87.575 ps (at most 150), 0 of 2999 pins over
   arq_slice  ir drop/VDD                      0.025083 % (at most 2)
   arq_slice  ir drop/VSS                      0.022667 % (at most 2)
   arq_top    clocks slew/func/typ_1p20V_25C   61.192 ps (at most 150), 0 of 4596 pins over
   arq_top    ir drop/VDD                      0.040917 % (at most 1)
   arq_top    ir drop/VSS                      0.04425 % (at most 1)
   arq_top    slack setup/shift/slow_1p08V_125C  17.843 ns, scan_lockup_top_4/Q to u_slice0/scan_in[4]

Worst paths
-----------

Setup at the slow corner and hold at the fast one, from the sign-off's
timing reports of both modes (``timing/MODE/CORNER/setup.rpt`` and
``hold.rpt`` under build/signoff/LEVEL).

.. list-table:: Slice
   :header-rows: 1

   * - Check
     - Slack (ns)
     - Mode
     - From
     - To
   * - setup
     - +0.212
     - func
     - ``g_store[2].u_slot_sram.u_macro``
     - ``g_store[2].u_slot_sram.read_data[14]``
   * - setup
     - +0.346
     - func
     - ``g_store[3].u_slot_sram.u_macro``
     - ``g_store[3].u_slot_sram.read_data[14]``
   * - setup
     - +0.397
     - func
     - ``g_store[0].u_slot_sram.u_macro``
     - ``g_store[0].u_slot_sram.read_data[21]``
   * - setup
     - +0.423
     - func
     - ``g_store[0].u_slot_sram.u_macro``
     - ``g_store[0].u_slot_sram.read_data[9]``
   * - setup
     - +0.435
     - func
     - ``g_store[3].u_slot_sram.u_macro``
     - ``g_store[3].u_slot_sram.read_data[10]``
   * - hold
     - +0.125
     - func, shift
     - ``u_receive.g_stage[2].data_q[32]``
     - ``u_receive.g_stage[1].data_q[32]``
   * - hold
     - +0.127
     - func, shift
     - ``u_reassembler.u_align.g_flow[1].residue_q[56]``
     - ``u_reassembler.u_align.g_flow[0].residue_q[25]``
   * - hold
     - +0.127
     - func
     - ``u_receive.g_stage[3].data_q[38]``
     - ``u_receive.g_stage[2].data_q[39]``

.. list-table:: Top
   :header-rows: 1

   * - Check
     - Slack (ns)
     - Mode
     - From
     - To
   * - setup
     - +0.587
     - func
     - ``ack_ready``
     - ``u_ack_builder.entry_select[15]``
   * - setup
     - +0.654
     - func
     - ``ack_ready``
     - ``u_ack_builder.header_frame_ends[5]``
   * - setup
     - +0.677
     - func
     - ``ack_ready``
     - ``u_ack_builder.entry_select[1]``
   * - setup
     - +0.749
     - func
     - ``ack_ready``
     - ``u_ack_builder.header_frame_ends[7]``
   * - setup
     - +0.749
     - func
     - ``ack_ready``
     - ``u_ack_builder.header_frame_ends[4]``
   * - hold
     - +0.118
     - func, shift
     - ``u_ack_builder.g_flow[7].mirror_bitmap[15]``
     - ``u_ack_builder.g_flow[6].mirror_bitmap[31]``
   * - hold
     - +0.118
     - func, shift
     - ``u_ack_builder.g_flow[3].mirror_bitmap[37]``
     - ``u_ack_builder.g_flow[1].mirror_bitmap[9]``
   * - hold
     - +0.119
     - func
     - ``u_core_reset_sync.stage2``
     - ``scan_lockup_top_1``

The slice's worst setup paths are SRAM reads into their wrapper registers,
as planned. The worst, ``g_store[2]`` ``B_DOUT[14]``, drives a net that the
detailed router led round the north of the slice on Metal5 (0.205 pF on one
load, runs/16). The worst hold paths of both levels are scan links
(a later stage's flop into an earlier one's scan input), which the
functional mode times as well, since the scan input's arc stays enabled.

Project checks
--------------

.. code-block:: text

   SCAN SHIFT PASS: 9 chains                      (slice and top)
   FOUR-STATE PASS: 15 controls known in 427 samples
   rule clock_layers violations 3 (3 of 316 nets above the leaf level, 505 leaf nets)     slice
   rule clock_layers violations 2 (2 of 323 nets above the leaf level, 806 leaf nets)     top
   rule padding violations 0, rule metal5_tracks violations 0                            both
   flat func slow: setup worst 0.186, hold worst 0.335; fast: setup 2.617, hold 0.095
   port register skew slow  FAIL  0.410 ns over 1723 clock pins (0.30 ns), mode func
   port register skew fast  pass  0.179 ns over 1723 clock pins (0.30 ns), mode func
   slice utilization        pass  55.4% of a 1610.40 x 1073.52 um core (56% within 4 points)

By class: timing, electrical, layout, DRC and LVS are clean at both levels.
Two project checks fail, and both stand in signoff/pending with their
figures: the rule report (the clock-layer pieces, runs/18) and the port
register skew of the targets script (runs/17). The slice's utilization
passes the script's window and stays listed against the requirement's 56%.

Not run: the release run of the hand-off views (``signoff run --release``).
