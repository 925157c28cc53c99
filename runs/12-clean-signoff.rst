Clean-checkout sign-off
=======================

``make signoff SIGNOFF_CORES=12`` in a fresh clone with an empty build
folder. The run went through four starts, each after a fix that it called
for; the build folder was kept between them, so only stages whose inputs
changed were built again.

.. list-table::
   :header-rows: 1

   * - Start
     - Commit
     - Reached
     - Outcome
   * - 1
     - a050d91
     - slice to GDS with views (24 minutes), top to global route
     - top global route stopped on vertical overflow in the spine, up to
       193% at y = 460 um, with the spine at 50% and a placement density
       of 0.66
   * - 2
     - 0ca3c3d
     - top placement
     - the spine at 45% failed the floorplan check (48% full, at least
       50%); reverted
   * - 3
     - 2913737
     - slice's final ECO again (its script changed), top to ``17_eco``
     - the top's final ECO stopped in its second round: the slice's
       ``ring_clk`` pin missed the slew aim behind its own new buffer, and a
       second buffer of the same name could not be made
   * - 4
     - 6edb7e7, with the pending rows of 3c2fb19
     - both levels to GDS and hand-off, whole sign-off of the slice, then
       of the top
     - recorded below

The slice's ``17_eco.def`` of each start equals, byte for byte, that of the
same floorplan built earlier in another folder (runs/11-slice-floorplan-views.rst),
so the layout repeats at the pinned thread counts. The top's density of 0.55
and its final ECO fixes were tried on a copy of the slice's build before they
were committed.

Slice
-----

::

   SIGNOFF FAIL arq_slice (not signed off): 25 passed; failed: clocks, electrical, record
   setup_slack_ns=0.82078 hold_slack_ns=0.094912 clock_latency_ns=2.007 clock_skew_ns=1.870
   clock_slew_ps=184.22 port_skew_ns=0.242 power_mw=12.07 ir_drop_pct=0.039
   utilisation_pct=59.11 placed_cells=19428 drc_violations=0 router_violations=0
   fail slew/func/typ_1p20V_25C: 184.22 ps (at most 150),
     g_store[3].u_slot_sram.read_data[18]$_DFF_P_/CLK; 14 of 2999 pins over
   fail capacitance/func/slow_1p08V_125C: 5 pins over; worst
     g_store[1].u_slot_sram.read_data[2]$_DFF_P_/Q 366.3 fF (at most 300)
   fail record: core_area_um2, die_area_um2 and wire_length_um moved with the
     new floorplan

DRC passed: the wells between the SRAMs are clean. The record check failed
because runs/signoff.csv held the earlier floorplan's areas; those four
figures were recorded again with ``--only placement,routing --record`` on the
same layout. The clock slew and load misses come from the final ECO, which
aims at 140 ps on the flow's extraction and repairs slew but not load.

Top
---

The first whole run of the top, with the pending rows of 3c2fb19 (989 s for
its DRC on twelve cores):

::

   SIGNOFF FAIL arq_top (not signed off): 22 passed; failed: rtl, antenna, lvs,
     electrical, levels, record; open: slack, clocks
   setup_slack_ns=-0.18202 hold_slack_ns=0.083345 power_mw=83.04
   fail setup/func/slow_1p08V_125C: -0.18202 ns, ack_ready to
     u_ack_builder.payload_number_next[15]$_DFFE_PP0P_/D; 3 of 9559 endpoints
   fail slew/func/typ_1p20V_25C: 595.44 ps (at most 150),
     scan_lockup_u_slice1_8/GATE_N; 2 of 4596 pins over
   fail levels: arq_slice's report.json says FAIL
   error record: runs/signoff.csv has no row for arq_top

DRC (the kit's main rules) and LVS passed, and so did equivalence with the
slices' scan inputs held at 0 alongside ``scan_en`` (the macro inputs that
stitching rewires now match). The fails of rtl, antenna, lvs and electrical
were only pending rows under which nothing failed any more: the RTL match
(with 3 of 14,242 points resting on random cycles), the antenna rule at the
slices' inputs, the slices' edges in LVS and the port buffers are all clean.
Those rows were taken out, and the top was run whole again with ``--record``
to write its figures:

::

   SIGNOFF OPEN arq_top (not signed off): 26 passed; open: slack, clocks, levels
   setup_slack_ns=-0.182021 hold_slack_ns=0.083345 clock_latency_ns=3.837
   clock_skew_ns=1.842 clock_slew_ps=595.44 port_skew_ns=0.421 power_mw=83.04
   ir_drop_pct=0.042 placed_cells=22990 drc_violations=0

The setup miss runs from ``ack_ready`` through 15 levels: synthesis folded
the load enable of the counted-ahead payload number into its increment's
carry chain, and the ACK builder's registers are clocked 0.42 ns before the
mean arrival from which the port budget is counted. The lockup latch's gate
is not among the clock pins that the final ECO repairs.

Project checks
--------------

``make -k checks`` ran after both whole runs:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift, slice and top
     - pass: nine chains each, 0 mismatches (2,027 cycles through the slices)
   * - Four-state reset (RTL)
     - pass: no control output unknown after reset
   * - Rule report
     - fail: clock layers 11 in the slice and 49 at the top; padding 0;
       Metal5 tracks 0
   * - Flat timing
     - fail: func slow setup -4.419 ns, hold -1.262 ns; func fast hold
       -0.667 ns; 972 nets unannotated at the slices' edges
   * - Targets
     - fail: port register skew 0.917 ns (slow) and 0.368 ns (fast) against
       0.30 ns; IR drop shared 0.075% (VDD) and 0.081% (VSS) against 3%,
       slice 55.5% at placement and 1.500:1, top channels 20.16 um pass

The flat report shows the slices' registers between 2.9 and 5.0 ns of
latency and the top's between 3.6 and 5.6 ns: the slices' views now carry
their insertion delay, but the slice's final ECO left 1.87 ns of skew inside
it, which no view can balance.

Tried and not kept
------------------

A final ECO with a 120 ps aim for clock pins and a 270 fF load check, on a
copy of the slice's build, also took clock buffers' outputs as loads to
repair, put slew buffers on clock nets and stopped on a second buffer of one
name. It is not in the flow.

Not run
-------

The model checks (``make model``) were not run again; the RTL changes of this
round touch only the ACK builder's registers, which the models do not hold.
