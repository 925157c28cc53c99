Release 1.2
===========

Release 1.2 closes the boundary between the top and the slices: a diode
beside each slice data input, so that the top's metal on a slice pin has
room under the antenna ratio (runs/30-slice-pin-antennas.rst), the port
registers of both levels aligned on the extracted routes
(runs/31-port-register-alignment.rst), and the slice's SRAM column at 56%
(runs/32-slice-column.rst). Its flow is that of commit 1e984bf; release 1.2
waits for the sign-off record of its layouts (runs/signoff.csv). The RTL and the testbench are those of 1.1.

Runs
----

1. A clean checkout of 1e984bf (a fresh clone beside the specification's
   folder, so that the lock check applies, build/ a link to an empty folder)
   ran ``make -j3 release``: synthesis to GDS of both levels with the
   hand-off views and their readbacks, the whole sign-off of the slice and
   then the top with the release bars, and ``make -k checks``. It took 53.1
   minutes and exited 2. Every check of both sign-offs passed but two: the
   record check, whose figures still were release 1.1's in
   runs/signoff.csv, and at the top the levels check, which reads the
   slice's verdict. Every project check passed.

   .. code-block:: text

      FAIL  record       19 of 21 items passed, 0 s
              fail excepted_endpoints: 3300, recorded as 3292 (within 0.02)
              fail power_mw: 4.3825, recorded as 4.1413 (within 0.0828)
      SIGNOFF FAIL arq_slice (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
      FAIL  levels       0 of 1 items passed, 0 s
              fail arq_slice: build/signoff/arq_slice/report.json says FAIL
      FAIL  record       19 of 21 items passed, 0 s
              fail power_mw: 32.454, recorded as 30.502 (within 0.61)
              fail wire_length_um: 1.9e+06, recorded as 1.9626e+06 (within 3.93e+04)
      SIGNOFF FAIL arq_top (not signed off): 29 passed; failed: levels, record; not applicable: frozen, rebuilt, faults

2. On those layouts, ``signoff run --record`` of the slice and then the top
   (``--record`` cannot be combined with ``--release``) wrote the new
   figures into runs/signoff.csv. It was started and did not finish before
the session ended (the slice's run had passed every check up to LVS), so
runs/signoff.csv still holds 1.1's figures.

3. A clean-checkout ``make release`` after the record was not run.

The final DEF files of both levels (SHA-256, first 16 digits): slice
``7faafd458c19c2f1``, top ``10cbcc0582269efb``. The GDS files differ between
builds of the same DEF only in their time stamps.

Figures
-------

From the sign-off of run 1 (the slice's clock slew from a ``--only timing``
run on the working build of 1e984bf, the same layouts), with 1.1's release run beside them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice 1.1
     - Slice 1.2
     - Top 1.1
     - Top 1.2
   * - setup, slow (ns)
     - +0.483
     - +0.469
     - +0.426
     - +0.287
   * - hold, fast (ns)
     - +0.080
     - +0.110
     - +0.097
     - +0.113
   * - port register skew from the mean, slow (ns)
     - 0.154
     - 0.153
     - 0.210
     - 0.175
   * - clock slew, typical (ps)
     - 93.4
     - 127.2
     - 89.2
     - 91.1
   * - power, typical, workload (mW)
     - 4.14
     - 4.38
     - 30.50 (block)
     - 32.45 (block)
   * - IR drop VDD / VSS (%)
     - 0.018 / 0.014
     - 0.010 / 0.013
     - 0.026 / 0.021
     - 0.021 / 0.064
   * - placed instances
     - 16,773
     - 16,944
     - 17,230
     - 17,000
   * - die area (um2)
     - 1,758,154
     - 1,732,140
     - 8,118,487
     - 8,011,652

Placed instances are 84,776 in all, from 84,322: each slice holds 99 pin
diodes and 65 alignment cells more, and the top 230 cells fewer
(build/arq_*/cell_classes.txt of the working build of 1e984bf, the same
layouts). Throughput (17.0 cycles per LPDU in, 15.2 out) and the ACK
latency (9 cycles) are as at 1.1.

Figures of 1.1 that got worse, and why:

- Top setup, +0.426 to +0.287 ns: the same path as at 1.1 (``ack_ready``
  into the ACK entry gates' enables). runs/31-port-register-alignment.rst
  traces it to the alignment's reroutes in the ACK builder, which loaded the
  path's last two buffers; the final ECO does not repair setup.
- Slice setup, +0.483 to +0.469 ns: the worst path moved to
  ``u_restart.walk_flow[0]`` into the reassembler's segment gate enable, on
  the smaller core of runs/32-slice-column.rst.
- Power, 30.50 to 32.45 mW for the block (4.14 to 4.38 mW a slice): the
  top's clock power rose from 6.01 to 7.05 mW, which the 130 alignment delay
  cells and 46 port register leaves of the top's final ECO drive, and each
  slice's power rose by 0.24 mW, not broken down; the goal is 60 mW.
- Top VSS drop, 0.021% to 0.064% (1% share): not traced; well within the
  share.
- Placed instances, 84,322 to 84,776: the pin diodes and alignment cells
  above.

Worst paths
-----------

The five worst setup paths at the slow corner and hold paths at the fast
corner in ``func``, from the sign-off's reports (timing/func; the slice's
from a ``--only timing`` run on the working build of 1e984bf, the same
layouts):

.. code-block:: text

   slice setup, slow
     +0.469  u_restart.walk_flow[0]  ->  u_reassembler.u_segment_gate.u_cell (gate enable)
     +0.710  u_window.g_flow[2].start_q[1]  ->  u_window.check_take
     +0.837  u_window.g_flow[2].start_q[1]  ->  u_window.allocate
     +1.021  u_window.g_flow[2].start_q[1]  ->  u_window.check_class[1]
     +1.076  u_window.g_flow[2].start_q[1]  ->  u_window.check_class[0]
   slice hold, fast
     +0.110  u_receive.pair1_data[36]  ->  g_store[3].u_slot_sram.u_macro
     +0.115  u_receive.pair1_data[38]  ->  g_store[3].u_slot_sram.u_macro
     +0.115  u_receive.pair1_data[40]  ->  g_store[3].u_slot_sram.u_macro
     +0.116  u_reassembler.u_align.g_flow[0].residue_q[28]  ->  u_reassembler.u_align.g_flow[1].residue_q[28]
     +0.116  u_receive.pair1_data[59]  ->  g_store[3].u_slot_sram.u_macro
   top setup, slow
     +0.287  ack_ready  ->  u_ack_builder.g_entry[72].u_gate.u_cell (gate enable)
     +0.309  ack_ready  ->  u_ack_builder.g_entry[88].u_gate.u_cell (gate enable)
     +0.323  ack_ready  ->  u_ack_builder.g_entry[40].u_gate.u_cell (gate enable)
     +0.367  ack_ready  ->  u_ack_builder.g_entry[64].u_gate.u_cell (gate enable)
     +0.570  u_ack_builder.beat_header  ->  ack_data[51]
   top hold, fast
     +0.113  u_ack_builder.g_flow[1].mirror_bitmap[20]  ->  u_ack_builder.entry_q[30]
     +0.113  u_ack_builder.pending  ->  u_ack_builder.record_start[54]
     +0.116  u_parser.lone_delay[0]  ->  u_parser.beat_q[0]
     +0.118  u_merger.g_slice[2].u_buffer.g_entry[3].beat_q[39]  ->  u_merger.g_slice[3].u_buffer.g_entry[2].beat_q[39]
     +0.120  u_ack_builder.g_flow[9].mirror_bitmap[38]  ->  u_ack_builder.entry_q[63]

Project checks
--------------

From ``make -k checks`` in run 1:

.. code-block:: text

   SCAN SHIFT PASS: 9 chains                    (each level)
   FOUR-STATE PASS: 15 controls known in 427 samples
   flat timing: 6 reports (func and shift, slow, typical, fast) pass
   BLOCK ANTENNAS PASS: nets over the ratio 0, worst net1019 182.76 against 200.00 at rebuffer1020/A Metal4
   slice utilization        pass  56.04% of a 1598.88 x 1065.96 um core of 282 rows (56% within one row's share, 0.20 points)
   slice aspect ratio       pass  1.500:1 (1.5:1 within 0.02)
   top channels             pass  20.16 um everywhere (30 um at most)
   IR drop VDD              pass  slice 0.010% (2%) + top 0.021% (1%) = 0.030% (3%)
   IR drop VSS              pass  slice 0.013% (2%) + top 0.064% (1%) = 0.077% (3%)
   port register skew slow  pass  0.283 ns over 1723 clock pins (0.30 ns), mode func
   port register skew typ   pass  0.150 ns over 1723 clock pins (0.30 ns), mode func
   port register skew fast  pass  0.115 ns over 1723 clock pins (0.30 ns), mode func
   slice pin antennas       tool  stand-in BLOCK ANTENNAS PASS; the sign-off command's fault stays listed in signoff/pending

The hand-off views were built and each read back in run 1 (``make
release`` builds ``make handoff``), and the hand-off netlists with and
without supplies were proved equal to the RTL at both levels.

Not measured
------------

``make density`` on the 1.2 GDS and ``make power`` (whole run and line-rate
window) on the 1.2 layouts were started and did not finish. The slice's
clock slew (127.2 ps, from 93.4) and scan shift setup (+19.863 ns, from
+20.331) and the top's scan shift setup (+17.391 ns, from +17.659) are
worse than 1.1's and not traced; all are within their limits.

Open
----

- signoff/pending holds one row, ``slice_pin_antennas``, whose reason starts
  with ``tool:``: the sign-off's antenna check at the top leaves the slice's
  metal on a pin out. OpenROAD's check still reads the case of runs/27 at
  99.20 and passes (runs/30-slice-pin-antennas.rst).
- The top's setup loss above is not repaired.
- Not finished or not run: the sign-off record (run 2), a clean-checkout
  ``make release`` after it, density and power on 1.2, ATPG.
