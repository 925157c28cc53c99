Release 1.2
===========

Release 1.2 closes the boundary between the top and the slices: a diode
beside each slice data input, so that the top's metal on a slice pin has
room under the antenna ratio (runs/30-slice-pin-antennas.rst), the port
registers of both levels aligned on the extracted routes
(runs/31-port-register-alignment.rst), and the slice's SRAM column at 56%
(runs/32-slice-column.rst). Its flow is that of commit 1e984bf, with the
floorplan check of 0aaf95b, which changes no layout; its layouts' sign-off
record is commit e2d1d24, and release 1.2 is commit 63644da, which adds
the documents. The RTL and the testbench are those of 1.1.

Runs
----

Runs 1, 2, 3 and 4 here are runs 29 and 30, 31, 32 and 33 of
runs/runs.rst.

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

2. On a new machine, ``make -j3 all`` of 0aaf95b rebuilt both levels
   (about 15 minutes) with the same final DEF files as run 1. On those
   layouts ``signoff run --record`` of the slice and then the top
   (``--record`` cannot be combined with ``--release``; the sign-off refuses
   it) wrote the new figures into runs/signoff.csv (commit e2d1d24). Both
   runs passed every check:

   .. code-block:: text

      N/A   record       19 figures were written to runs/signoff.csv, not compared
      SIGNOFF PASS arq_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
      N/A   record       19 figures were written to runs/signoff.csv, not compared
      SIGNOFF PASS arq_top: 30 passed; not applicable: frozen, rebuilt, faults, record

   ``make density`` and ``make power`` then ran on the same build (see
   `Density`_ and `Power`_).

3. A clean checkout of e2d1d24 (a fresh clone beside the specification's
   folder, build/ a link to an empty folder) ran ``make -j3 release``. It
   took 23.1 minutes and exited 0, with the same final DEF files:

   .. code-block:: text

      PASS  record       21 of 21 items passed, 0 s
      SIGNOFF PASS arq_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
      PASS  levels       1 of 1 items passed, 0 s
      PASS  record       21 of 21 items passed, 0 s
      SIGNOFF PASS arq_top: 31 passed; not applicable: frozen, rebuilt, faults

   Every project check of ``make -k checks`` passed (`Project checks`_), the
   hand-off views were rebuilt and each read back, and the hand-off
   netlists with and without supplies were proved equal to the RTL at both
   levels.

4. A clean checkout of 63644da, release 1.2, which differs from e2d1d24
   only in documents, ran ``make -j3 release`` in the same way. It took
   25.5 minutes and exited 0 with the same final DEF files, the same
   verdicts and the same project checks as run 3:

   .. code-block:: text

      SIGNOFF PASS arq_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
      SIGNOFF PASS arq_top: 31 passed; not applicable: frozen, rebuilt, faults

   A local CI run of 63644da (``.ci/run`` from a fresh clone with an empty
   HOME) passed in 7 min 1 s.

The final DEF files of both levels (SHA-256, first 16 digits): slice
``7faafd458c19c2f1``, top ``10cbcc0582269efb``. The GDS files differ between
builds of the same DEF only in their time stamps.

Figures
-------

From the sign-off of run 3, with 1.1's release run beside them. Runs 2 and
3 gave the same figures to the last digit (report.json, but for the
simulators' run times), and run 1 the same as far as it reported them.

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

Figures of 1.1 that got worse, and why (read from the sign-off's reports
of run 2 and from ``make power``; 1.1's reports are not on this machine, so
the paths are not compared one by one):

- Top setup, +0.426 to +0.287 ns: the same path as at 1.1 (``ack_ready``
  into the ACK entry gates' enables). runs/31-port-register-alignment.rst
  traces it to the alignment's reroutes in the ACK builder, which loaded the
  path's last two buffers; the final ECO does not repair setup.
- Slice setup, +0.483 to +0.469 ns: the worst path moved to
  ``u_restart.walk_flow[0]`` into the reassembler's segment gate enable, on
  the smaller core of runs/32-slice-column.rst.
- Power, 30.50 to 32.45 mW for the block: the top's clock power rose from
  6.01 to 7.02 mW (the sign-off's own power of each instance, sorted into
  the groups of ``make power``), which the 130 alignment delay cells and 46
  port register leaves of the top's final ECO drive. Each slice rose from
  4.14 to 4.38 mW, all of it in the clock tree (1.79 to 2.00 mW; registers
  1.82 to 1.83, logic 0.38 to 0.40, SRAMs 0.15); the slice's 65 alignment
  cells and port register leaves draw 0.153 mW of it
  (build/power/arq_slice_run.tsv). The goal is 60 mW.
- Slice clock slew, 93.4 to 127.2 ps (limit 150): the worst pin is a read
  data register of slot SRAM 0, ``g_store[0].u_slot_sram.read_data[4]``,
  on the leaf ``clknet_3_0__leaf__00460_`` under that SRAM's read clock
  gate. The tree builder put four of the gate's registers under one
  ``buf_8`` leaf at (619.7, 323.2) um, while the placer spread them from
  (302.9, 13.2) to (821.8, 304.3) um beside their loads, so the leaf drives
  0.15 pF of wire (the open timer on the final netlist and typical SPEF).
- Scan shift setup, slice +20.331 to +19.863 ns: the worst path of the
  shift mode is the ring clock's, the same in both modes, from
  ``ring_in_data[7]`` (16 ns of input delay) through the ring node's decode
  into ``u_ring_node.out_data[4]``. Its cells (a ``buf_1`` into 87 fF, a
  ``nand3_1`` into 36 fF) are as small as 20 ns of slack allows, so their
  delay follows the placement of the smaller core.
- Scan shift setup, top +17.659 to +17.391 ns: the worst path is the
  half-cycle path from the lockup latch ``scan_lockup_u_slice1_7`` into
  slice 1's scan input. Its slack is half the shift period less the
  latch's clock arrival (through 15 tree delay buffers of the register
  tree) against slice 1's clock pin (through the alignment's three
  ``u_slice1_clock_delay`` cells and its leaf delay), so it follows the
  alignment of runs/31.
- Top VSS drop, 0.021% to 0.064% (1% share): the worst point is one row's
  rail piece at the spine's west edge, with four repair buffers
  (``rebuffer1113`` to ``rebuffer1122``, x = 1,650.6 to 1,655.9 um,
  y = 323 um) at 0.77 mV, where the next row reads 0.28 mV
  (ir/VSS.voltage.csv). Well within the share.
- Placed instances, 84,322 to 84,776: the pin diodes and alignment cells
  above.

Worst paths
-----------

The five worst setup paths at the slow corner and hold paths at the fast
corner in ``func``, from the sign-off's reports (timing/func) of run 1,
the slice's from a ``--only timing`` run on the working build of 1e984bf,
the same layouts. Runs 2 and 3 give the same worst slacks.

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

From ``make -k checks`` in run 3 (run 1 printed the same lines):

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

The hand-off views were built and each read back in runs 1 and 3 (``make
release`` builds ``make handoff``), and the hand-off netlists with and
without supplies were proved equal to the RTL at both levels.

Density
-------

``make density`` on the build of run 2 (the sign-off's DRC with the kit's
density rules, on each level's GDS as handed off, without metal fill) took
8.4 minutes for the slice and 25.3 for the top, and failed, as it must on
layouts without fill, on minimum rules only:

.. code-block:: text

   arq_slice Activ      Density % = 33.27%  [Min = 35.00%,  Max = 55.00%]
   arq_slice GatPoly    Density % = 22.52%  [Min = 15.00%]
   arq_slice Metal1     Density % = 26.91%  [Min = 35.00%,  Max = 60.00%]
   arq_slice Metal2     Density % = 21.97%  [Min = 35.00%,  Max = 60.00%]
   arq_slice Metal3     Density % = 22.74%  [Min = 35.00%,  Max = 60.00%]
   arq_slice Metal4     Density % = 21.41%  [Min = 35.00%,  Max = 60.00%]
   arq_slice Metal5     Density % =  7.89%  [Min = 35.00%,  Max = 60.00%]
   arq_slice TopMetal1  Density % = 47.37%  [Min = 25.00%,  Max = 70.00%]
   arq_slice TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]
   arq_top Activ      Density % = 31.99%  [Min = 35.00%,  Max = 55.00%]
   arq_top GatPoly    Density % = 21.45%  [Min = 15.00%]
   arq_top Metal1     Density % = 25.95%  [Min = 35.00%,  Max = 60.00%]
   arq_top Metal2     Density % = 21.08%  [Min = 35.00%,  Max = 60.00%]
   arq_top Metal3     Density % = 20.91%  [Min = 35.00%,  Max = 60.00%]
   arq_top Metal4     Density % = 20.33%  [Min = 35.00%,  Max = 60.00%]
   arq_top Metal5     Density % =  7.31%  [Min = 35.00%,  Max = 60.00%]
   arq_top TopMetal1  Density % = 45.50%  [Min = 25.00%,  Max = 70.00%]
   arq_top TopMetal2  Density % =  9.71%  [Min = 25.00%,  Max = 70.00%]
   FAIL  drc          3 of 15 items passed      (each level)

The 12 failing items of each level are the global minimum of Activ,
Metal1 to Metal5 and TopMetal2 and the 25% minimum of the 800 um windows on
Metal1 to Metal5 (the top's markers: 16, 30, 25, 29 and 45). No maximum
rule has a marker. At 1.0 the top read Activ 32.2%, Metal1 26.1%, Metal5
7.2% and TopMetal2 9.6% (runs/24-rebuild-and-density.rst).

Power
-----

``make power`` on the build of run 2 (the workload simulated on both final
netlists, 26,726 cycles, BENCH PASS, and each level's typical power by
group with the sign-off's port loads from run 2) over the whole run and
over the line-rate window, 2,652.0 to 59,412.9 ns:

.. list-table::
   :header-rows: 1

   * - mW
     - Whole run
     - Line-rate window
   * - slice (u_slice0's activity)
     - 4.40: clock 2.03, registers 1.82, logic 0.40, SRAMs 0.15
     - 7.95: clock 2.58, registers 3.26, logic 1.34, SRAMs 0.77
   * - top's own cells
     - 14.63: clock 7.12, registers 6.65, logic 0.86
     - 18.39: clock 7.41, registers 8.12, logic 2.86
   * - block, top + 4 x slice
     - 32.23
     - 50.19

Against the sign-off of run 2 (slice 4.383, top's cells 14.924, block
32.454 mW), ``make power`` reads the slice 0.4% high and the top's cells
2.0% low. The line-rate window draws 50.2 mW, 1.56 times the whole run; at
1.0 it drew 94.0 mW, 1.21 times its run (runs/25-power-before.rst). At
1.20 V that is 41.8 mA on each supply over the window and 27.0 mA over the
run (sign-off). doc/integration.rst gives the split and the stripes' drop.

Views and the sign-off's antenna check
--------------------------------------

The sign-off's closing notes now say that a partition's timing view for
each corner must be written in a session of its own. The flow has done so
since 1.0 (flow/physical.mk, section VIEWS: one laypnr session a corner,
with that corner's Liberty only). In the views of these layouts the first
clock-to-output table of the slice starts at 2.343 ns slow, 1.449 typical
and 0.950 fast.

OpenROAD's ``check_antennas`` (26Q2) was run once more on the case of
runs/27 (tests/cases/block_antennas): 0 net and 0 pin violations, where the
router's check reads 250 against 200. The ``tool:`` row stays.

CI
--

The CI run of 76a9ccd failed after 543 s in the floorplan check of the
slice's global placement: ``utilization FAIL 55.54% ... target 56% within
one row's share``. The check had been made to judge to one row as the
targets script does, but it ran on the database before the placement's
repairs, which the floorplan counts in. Commit 0aaf95b judges utilization on
the placed slice only (56.04%, pass) and prints it as not judged at global
placement, and CI's layout runs on through placement to that check. A
local CI run of 0aaf95b from a fresh clone with an empty HOME passed in
6 min 17 s.

Open
----

- signoff/pending holds one row, ``slice_pin_antennas``, whose reason starts
  with ``tool:``: the sign-off's antenna check at the top leaves the slice's
  metal on a pin out. OpenROAD's check still passes the case of runs/27
  (above); the stand-in passes.
- The top's setup loss above is not repaired.
- The slice clock slew's long leaf under slot SRAM 0's read gate is not
  repaired.
- Not run: ATPG and fault coverage.
