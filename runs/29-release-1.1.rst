Release 1.1
===========

Release 1.1 takes the block's power from 77.8 to 30.5 mW on the workload
(the goal in the top's configuration is 60 mW) with every level signed off.
Its flow is that of commit f3ba0e5; commit 9a3401b adds the sign-off record
of its layouts.

Runs
----

1. A clean checkout of f3ba0e5 (a fresh clone, build/ a link to an empty
   folder) ran ``make release SIGNOFF_CORES=8``: synthesis to GDS of both
   levels with the hand-off views, the whole sign-off of the slice and then
   the top with the release bars, and ``make -k checks``. It took 34.5
   minutes and exited 2. Every check of both sign-offs passed but two: the
   record check, whose figures still were release 1.0's in
   runs/signoff.csv (power 11.28 and 77.77 mW, synthesis cells, cell area,
   excepted endpoints), and at the top the levels check, which reads the
   slice's verdict. Every project check passed, the targets script with its
   two listed misses.
2. On those layouts, ``signoff run --record`` of the slice and then the top
   (the sign-off refuses ``--record`` with the release bars) wrote the new
   figures into runs/signoff.csv: SIGNOFF PASS at both levels, the slice
   with 28 checks passed and the top with 29 (lock, frozen, rebuilt, faults
   and record not applicable; the slice's levels check too). Commit 9a3401b
   holds that record.
3. A clean checkout of 9a3401b ran ``make release SIGNOFF_CORES=10`` again.
   It took 34.2 minutes and exited 0, with the same final DEF files:

   .. code-block:: text

      SIGNOFF PASS arq_slice: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
      SIGNOFF PASS arq_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
      slice figures: setup_slack_ns=0.48257 hold_slack_ns=0.079567 power_mw=4.141
      top figures:   setup_slack_ns=0.425675 hold_slack_ns=0.096574 power_mw=30.502
      goals power_mw pass 30.502 (at most 60)
      port register skew slow  miss  0.371 ns over 1723 clock pins (0.30 ns), mode func (listed in signoff/pending)
      make release: rc=0

The sign-off's lock check compares the project with the specification's
locked copy, which the clones did not have beside them, so it was not
applicable there; ``signoff lock`` in the working checkout passed (8 locked
files equal, no pending row outside the locked list). The
final DEF files of both release runs:

.. code-block:: text

   9806d4eb45266232c89a1db1525db2760204225ca5ade3e37d72a49188ff4dd7  build/arq_slice/17_eco.def
   afece21bb2a96cd48cb413bdd0aaf85dcc43f3253ae473dcc43a0a42d7e20945  build/arq_top/17_eco.def

Power
-----

The sign-off's power at the typical corner on the workload
(``+test=workload +seed=1``, 232.4 us), by group:

.. list-table::
   :header-rows: 1

   * - mW
     - Slice 1.0
     - Slice 1.1
     - Top 1.0
     - Top 1.1
   * - clock tree
     - 5.93
     - 1.79
     - 17.07
     - 6.01
   * - registers
     - 4.78
     - 1.82
     - 14.68
     - 7.00
   * - logic
     - 0.41
     - 0.38
     - 0.91
     - 0.93
   * - SRAMs
     - 0.15
     - 0.15
     -
     -
   * - level's own
     - 11.28
     - 4.14
     - 32.66
     - 13.94
   * - four slices
     -
     -
     - 45.10
     - 16.57
   * - block
     -
     -
     - 77.77
     - 30.50

The workload's energy is 7,089 nJ, against 18,074 nJ at 1.0. The window at
line rate (2.65 to 59.41 us), which runs/25 measured at 94.0 mW for 1.0,
was not measured again.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice 1.0
     - Slice 1.1
     - Top 1.0
     - Top 1.1
   * - setup, slow (ns)
     - +0.384
     - +0.483
     - +0.494
     - +0.426
   * - hold, fast (ns)
     - +0.124
     - +0.080
     - +0.074
     - +0.097
   * - scan shift setup, slow (ns)
     - +20.333
     - +20.331
     - +17.794
     - +17.659
   * - clock slew, typical (ps)
     - 92.2
     - 93.4
     - 63.6
     - 89.2
   * - port register skew from the mean, slow (ns)
     - 0.156
     - 0.154
     - 0.499
     - 0.210
   * - IR drop VDD / VSS (%)
     - 0.025 / 0.023
     - 0.018 / 0.014
     - 0.044 / 0.048
     - 0.026 / 0.021
   * - synthesis cells
     - 13,264
     - 12,725
     - 14,324
     - 10,469
   * - placed instances
     - 17,703
     - 16,773
     - 20,309
     - 17,230
   * - die area (um2)
     - 1,758,154
     - 1,758,154
     - 8,183,812
     - 8,118,487
   * - coverage lines / branches (%)
     - 99.61 / 98.68
     - 99.63 / 98.46
     - 99.71 / 99.03
     - 99.72 / 98.83
   * - mutants all / control (%)
     - 96.7 / 85
     - 93.3 / 85
     - 96.7 / 85
     - 96.7 / 90

Placed instances are 84,322 in all, from 91,121. The top's spine is 29.28 um
narrower (core 318.24 um wide), since its floorplan sizes the spine from
its cell area. Throughput (17.0 cycles per LPDU in, 15.2 out) and the ACK
latency (9 cycles) are as at 1.0.

Worst paths
-----------

The five worst setup paths at the slow corner and hold paths at the fast
corner in ``func``, from the sign-off's reports (timing/func):

.. code-block:: text

   slice setup, slow
     +0.483  u_window.g_flow[1].start_q[1]  ->  u_window.check_take
     +0.704  u_window.g_flow[1].start_q[1]  ->  u_window.allocate
     +0.751  u_window.g_flow[1].start_q[1]  ->  u_window.check_class[0]
     +0.847  u_restart.position[1]  ->  u_reassembler.u_segment_gate.u_cell (gate enable)
     +0.865  u_window.g_flow[1].start_q[1]  ->  u_window.check_class[1]
   slice hold, fast
     +0.080  u_receive.pair1_data[9]  ->  g_store[2].u_slot_sram.u_macro
     +0.108  u_receive.pair1_data[15]  ->  g_store[2].u_slot_sram.u_macro
     +0.120  u_reassembler.u_align.g_flow[2].residue_q[27]  ->  u_reassembler.u_align.g_flow[3].residue_q[27]
     +0.121  u_receive.pair1_address[4]  ->  g_store[2].u_slot_sram.u_macro
     +0.122  u_receive.pair1_address[4]  ->  g_store[3].u_slot_sram.u_macro
   top setup, slow
     +0.426  ack_ready  ->  u_ack_builder.g_entry[72].u_gate.u_cell (gate enable)
     +0.451  ack_ready  ->  u_ack_builder.g_entry[40].u_gate.u_cell (gate enable)
     +0.518  ack_ready  ->  u_ack_builder.g_entry[80].u_gate.u_cell (gate enable)
     +0.529  ack_ready  ->  u_ack_builder.g_entry[32].u_gate.u_cell (gate enable)
     +0.549  ack_ready  ->  u_ack_builder.g_flow[2].good_count[0]
   top hold, fast
     +0.097  u_merger.g_slice[3].u_buffer.g_entry[1].beat_q[40]  ->  u_merger.g_slice[3].u_buffer.g_entry[3].beat_q[24]
     +0.110  u_merger.g_slice[0].u_buffer.g_entry[0].beat_q[19]  ->  u_merger.skid_beat[22]
     +0.112  u_ack_builder.g_flow[1].mirror_bitmap[37]  ->  u_ack_builder.g_flow[0].mirror_bitmap[41]
     +0.114  u_merger.g_slice[2].u_buffer.g_entry[4].beat_q[63]  ->  u_merger.g_slice[3].u_buffer.g_entry[1].beat_q[64]
     +0.115  u_parser.data_q[23]  ->  scan_lockup_top_4

The slice's SRAM inputs keep the least hold, as at 1.0. At the top the worst
setup paths end at the ACK entry gates' enables, which ``ack_ready`` drives
from its 4.3 ns input budget.

Project checks
--------------

From ``make -k checks`` in both release runs:

.. code-block:: text

   SCAN SHIFT PASS: 9 chains                    (each level; top chains of 2,027 cycles)
   FOUR-STATE PASS: 15 controls known in 427 samples
   rule clock_layers violations 0 / padding 0 / metal5_tracks 0   (each level)
   flat func slow: setup +0.272, hold +0.237; fast: setup +2.560, hold +0.070 (shift passes too)
   slice utilization        miss  55.21% ... (listed in signoff/pending)
   port register skew slow  miss  0.371 ns over 1723 clock pins (0.30 ns), mode func (listed in signoff/pending)
   port register skew fast  pass  0.156 ns over 1723 clock pins (0.30 ns), mode func
   IR drop VDD              pass  slice 0.018% (2%) + top 0.026% (1%) = 0.043% (3%)

Misses
------

Both stand in signoff/pending with their figures and causes:

- The slice's utilization at placement, 55.2% against 56% (55.4% at 1.0):
  the outline keeps its 284 rows and the gated RTL has fewer cells.
- The flat skew of the port registers of both levels, 0.371 ns at the slow
  corner against 0.30 (0.251 at 1.0); runs/28-clock-gating.rst gives its
  parts. Flat setup and hold across the slice boundary pass at all three
  corners.

``make release`` also built the hand-off views (build/handoff) and read each
back: 20 readbacks passed (layouts, timing views and models of both levels
at three corners), and the hand-off netlists with and without supplies were
proved equal to the RTL at both levels.

Not run: the density rules on the 1.1 GDS, ATPG, and the power over the
line-rate window.
