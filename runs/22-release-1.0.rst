Release 1.0
===========

The release run of 1.0, on a fresh clone of the repository with build/ a
link to an empty folder. Release 1.0 is commit 3254ac8: the flow of commit
a1517f2 with the sign-off record of its layouts.

What ran, in order, on the one clone:

1. ``make all`` at commit a01aeeb (synthesis to GDS, the slice's views and
   the hand-off views with their readbacks).
2. The clone moved to a1517f2, whose final ECO adds the closing rounds
   (runs/21), and ``make all`` ran the final ECO of both levels and every
   stage after it again. The routed DEF of both levels and the slice's
   abstract came out byte for byte the same as in the development build of
   a1517f2.
3. The whole sign-off of the slice and then the top with ``--record``,
   which wrote runs/signoff.csv. Commit 3254ac8 adds that file alone; the
   sign-off refuses ``--record`` together with ``--release``.
4. The clone moved to 3254ac8, and ``make release SIGNOFF_CORES=11``
   found every stage up to date and ran the whole sign-off of the slice and
   then the top with the release bars, then the project's checks.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS arq_slice: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS arq_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   (report.json of each level: "verdict": "PASS", "release": true)
   slice figures: setup_slack_ns=0.38385 hold_slack_ns=0.12373 power_mw=11.276 cell_area_um2=3.564e+05
   top figures:   setup_slack_ns=0.49376 hold_slack_ns=0.074295 power_mw=77.767 placed_cells=20309

Excerpts of the reports (build/signoff/LEVEL/report.json):

.. code-block:: text

   arq_slice  clocks slew/func/typ_1p20V_25C   92.186 ps (at most 150), 0 of 2999 pins over
   arq_slice  clocks port_skew/func/slow_1p08V_125C/clk  0.15639 ns (at most 0.5), 0 of 258 port registers over
   arq_slice  ir drop/VDD                      0.0245 % (at most 2), 0.294 mV
   arq_slice  ir drop/VSS                      0.023 % (at most 2), 0.276 mV
   arq_slice  power                            11.28 mW on the workload, typical corner
   arq_top    clocks slew/func/typ_1p20V_25C   63.637 ps (at most 150), 0 of 4596 pins over
   arq_top    clocks port_skew/func/slow_1p08V_125C/clk  0.49935 ns (at most 0.5),
              u_ack_builder.entry_q[16]$_DFF_P_/CLK at 3.106, mean 2.606; 0 of 717 port registers over
   arq_top    ir drop/VDD                      0.04375 % (at most 1), 0.525 mV
   arq_top    ir drop/VSS                      0.048417 % (at most 1), 0.581 mV
   arq_top    power                            77.77 mW on the workload, typical corner (slices included)
   arq_top    slack output_setup/func/slow     1.2223 ns, u_ack_builder.beat_bitmap to ack_data[58]
   arq_top    slack output_hold/func/fast      0.25563 ns, u_merger.out_valid to egress_tvalid

The top's port registers pass the sign-off's skew limit with 0.6 ps to
spare. On the layouts of runs/19 that figure was 0.470 ns; the ACK entry
registers behind their gates set it at both.

Worst paths
-----------

Setup at the slow corner and hold at the fast one, from the sign-off's
timing reports of both modes (``timing/MODE/CORNER/setup.rpt`` and
``hold.rpt`` under build/signoff/LEVEL), five endpoints each.

.. list-table:: Slice
   :header-rows: 1

   * - Check
     - Slack (ns)
     - Mode
     - From
     - To
   * - setup
     - +0.384
     - func
     - ``g_store[3].u_slot_sram.u_macro``
     - ``g_store[3].u_slot_sram.read_data[14]``
   * - setup
     - +0.407
     - func
     - ``g_store[3].u_slot_sram.u_macro``
     - ``g_store[3].u_slot_sram.read_data[7]``
   * - setup
     - +0.415
     - func
     - ``g_store[3].u_slot_sram.u_macro``
     - ``g_store[3].u_slot_sram.read_data[10]``
   * - setup
     - +0.481
     - func
     - ``g_store[0].u_slot_sram.u_macro``
     - ``g_store[0].u_slot_sram.read_data[9]``
   * - setup
     - +0.492
     - func
     - ``g_store[2].u_slot_sram.u_macro``
     - ``g_store[2].u_slot_sram.read_data[14]``
   * - hold
     - +0.124
     - func, shift
     - ``u_reassembler.u_align.g_flow[1].residue_q[56]``
     - ``u_reassembler.u_align.g_flow[0].residue_q[25]``
   * - hold
     - +0.127
     - func, shift
     - ``u_receive.g_stage[2].data_q[32]``
     - ``u_receive.g_stage[1].data_q[32]``
   * - hold
     - +0.127
     - func, shift
     - ``u_receive.g_stage[3].data_q[38]``
     - ``u_receive.g_stage[2].data_q[39]``
   * - hold
     - +0.129
     - func, shift
     - ``u_receive.stage_beat[2][1]``
     - ``u_receive.stage_beat[3][1]``
   * - hold
     - +0.129
     - func, shift
     - ``u_receive.stage_beat[2][3]``
     - ``u_receive.stage_beat[3][3]``

.. list-table:: Top
   :header-rows: 1

   * - Check
     - Slack (ns)
     - Mode
     - From
     - To
   * - setup
     - +0.494
     - func
     - ``ack_ready``
     - ``u_ack_builder.header_frame_ends[5]``
   * - setup
     - +0.494
     - func
     - ``ack_ready``
     - ``u_ack_builder.entry_select[1]``
   * - setup
     - +0.556
     - func
     - ``ack_ready``
     - ``u_ack_builder.payload_flows[2]``
   * - setup
     - +0.565
     - func
     - ``ack_ready``
     - ``u_ack_builder.payload_flows[5]``
   * - setup
     - +0.571
     - func
     - ``ack_ready``
     - ``u_ack_builder.payload_flows[1]``
   * - hold
     - +0.074
     - func, shift
     - ``u_ack_builder.g_flow[6].mirror_bitmap[23]``
     - ``u_ack_builder.g_flow[0].mirror_bitmap[18]``
   * - hold
     - +0.082
     - func, shift
     - ``u_ack_builder.g_flow[5].mirror_bitmap[47]``
     - ``u_ack_builder.g_flow[2].mirror_bitmap[43]``
   * - hold
     - +0.086
     - func, shift
     - ``u_ack_builder.g_flow[5].mirror_bitmap[16]``
     - ``u_ack_builder.g_flow[3].mirror_start[2]``
   * - hold
     - +0.091
     - shift
     - ``u_ack_builder.g_flow[6].mirror_bitmap[17]``
     - ``u_ack_builder.g_flow[3].mirror_start[4]``
   * - hold
     - +0.098
     - func, shift
     - ``ring_delay[17]`` (``ring_clk``)
     - ``u_ring_node.request``

The slice's worst setup paths are SRAM reads into their wrapper registers,
as planned. The top's are ``ack_ready`` into the ACK builder, whose budget
counts from the reference register's clock. The worst hold paths are scan
links between mirror rows, which the functional mode times as well, since the
scan input's arc stays enabled.

Project checks
--------------

``make release`` ran the project's checks after both sign-offs and exited 0
(25 minutes for the two sign-offs and the checks, at eleven cores for the
sign-off and four threads for the checks):

.. code-block:: text

   SCAN SHIFT PASS: 9 chains                                  (slice and top)
   FOUR-STATE PASS: 15 controls known in 427 samples
   rule clock_layers violations 0 (0 of 316 nets above the leaf level, 505 leaf nets)     slice
   rule clock_layers violations 0 (0 of 302 nets above the leaf level, 806 leaf nets)     top
   rule padding violations 0, rule metal5_tracks violations 0                            both
   flat func slow: setup worst 0.361, hold worst 0.231; fast: setup 2.489, hold 0.052
   flat shift slow: setup worst 17.772; fast: hold 0.052
   slice utilization        pass  55.4% of a 1610.40 x 1073.52 um core (56% within 4 points)
   slice aspect ratio       pass  1.500:1 (1.5:1 within 0.02)
   top channels             pass  20.16 um on every edge and between slices (30 um at most)
   IR drop VDD              pass  slice 0.025% (2%) + top 0.044% (1%) = 0.068% (3%)
   IR drop VSS              pass  slice 0.023% (2%) + top 0.048% (1%) = 0.071% (3%)
   port register skew slow  pass  0.251 ns over 1723 clock pins (0.30 ns), mode func
   port register skew fast  pass  0.122 ns over 1723 clock pins (0.30 ns), mode func

Hand-off views
--------------

``make all`` in step 1 and again in step 2 built the hand-off views of both
levels in build/handoff and read each back (build/handoff_checks): the
netlists proved equal to the RTL, the Liberty views and SDC files read into
OpenROAD's timer with the netlists and SPEF, and the GDS and LEF files read
into KLayout with their top cells, outlines, pins and reserved Metal5 tracks
compared. Every readback passed.

Figures
-------

``doc/figures/arq_top.png`` (the merged GDS of the top) and
``doc/figures/arq_slice.png`` (the routed slice) were drawn from the
development build of a1517f2, whose routed DEF files and GDS content are
those of this run, by ``make build/arq_top/arq_top_gds.png`` and
``make build/arq_slice/17_eco.png``, and reduced to 600 pixels wide.

An earlier release run
----------------------

Earlier the same day, ``signoff run --release`` on a clean checkout of
commit 776642c (the layouts of runs/19) gave SIGNOFF PASS at both levels
(29 checks passed in the slice, 30 at the top). That state still had three
misses of the project's checks: the clock-layer rule, the port register skew
and the slice's utilization. Release 1.0 moved to the layouts of runs/20 and
21, which close the first two.

By class
--------

Timing, electrical, layout, DRC, LVS, the rule report and the project's
checks are clean at both levels. The one figure in signoff/pending is the
slice's utilization at placement, 55.4% against the requirement's 56%,
which the targets script passes within its window and which the outline's
die-area goal covers.

Not run: flat timing at the typical corner, a density check, and the
stricter copy of the kit's antenna deck for the top's GDS. Test patterns and
fault coverage have not been generated.
