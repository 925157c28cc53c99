Whole sign-off of both levels
=============================

Both levels on the files of commit 53bb4f5 (RTL of e272b02): the slice's
``17_eco`` with six cores and ``--record`` (38 minutes, 27 of them DRC), then
the top's ``14_fill`` with six cores, started while the slice's DRC ran.

Slice
-----

::

   SIGNOFF FAIL arq_slice (not signed off): 27 passed; failed: drc
   setup_slack_ns=0.703 hold_slack_ns=0.092 clock_latency_ns=2.018 clock_skew_ns=0.666
   clock_slew_ps=145.8 port_skew_ns=0.149 power_mw=11.93 ir_drop_pct=0.032
   utilisation_pct=57.49 placed_cells=19328 drc_violations=284
   fail rule/NW.b1: 284 of '5.1.NW.b1 : Min. PWell width between NWell regions
   (different net) is 1.8 um' at (780.82, 599.61) in arq_slice, ...

Against the first run (07-slice-first-signoff.rst) the ECO cleared
electrical, clocks and the well markers beside the SRAMs' logic edges, the
bench change cleared gatesim, and ``--record`` wrote runs/signoff.csv. The
284 markers left all lie at y = 599.61 um, between slot SRAMs 1 and 2.

Top
---

::

   FAIL  slack        44 of 45 items passed
     fail setup/func/slow_1p08V_125C: -0.82692 ns (at least 0),
     u_ack_builder.payload_flows[0]$_DFFE_PP0P_/Q to u_ack_builder.entry_bitmap[48]$_DFFE_PP_/D;
     37 of 9495 endpoints miss, by 11.05 ns in all
   FAIL  antenna      net1105 on Metal4 at u_slice3/lpdu_data[0] (ratio 234.56, at most 200.00)
   FAIL  electrical   port_buffers: 44 ports meet logic with no buffer or pad between
   FAIL  clocks       slew/typ_1p20V_25C: 192.44 ps (at most 150), scan_lockup_u_slice1_8/GATE_N
   FAIL  equiv        macros: 36 of 404 macro inputs differ: u_slice3/scan_in[0], ...
   FAIL  lvs          macro/arq_slice: 116 faults at the macro's edge: a wire touches its inner Metal2
                      shorts: 9, between block_diode_* antenna cells and neighbouring nets
                      inside/arq_slice: nothing shows that this macro is clean
   FAIL  rtl          registers: 20 of 4545 next states undecided (u_ack_builder.header_count, entry_flow)
                      macros: 36 of 404 macro inputs differ (the slices' scan inputs)

Passed: lock, size, design, structure, placement, crossings, grid, bench,
parasitics, corners, coverage, exceptions, constrained, sdc, macros, power,
gatesim, ir (0.06% on VDD, 0.05% on VSS), routing and mutants. DRC was
still running on the whole die when this record was written.

The slack miss is the ACK builder's entry path (09-top-route.rst). The scan
inputs of the slices are driven by lockup latches after stitching, and the
list of inserted ports takes only the top's own, so both equivalence checks
compare them; the scan shift check through every chain covers that wiring.
The edge faults in LVS say that the slice's abstract leaves Metal2 open near
its pins, where the top's router then ran.

Project checks
--------------

On the same databases (``make checks``, four threads):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift
     - slice: nine chains of 367 (seven), 362 and 68 cycles, no mismatch;
       top: eight core chains of 2,023 or 1,997 cycles and the ring chain of
       366, no mismatch
   * - Four-state reset
     - 15 control outputs known in 427 samples after reset
   * - Rule report
     - slice: clock layers 1,720, padding 0, Metal5 tracks 0 (144,089
       shapes); top: clock layers 913, padding 0, Metal5 tracks 0 (111,874
       shapes)
   * - Flat timing
     - func slow: setup -5.332 ns, hold -2.192 ns; func fast: setup
       -2.377 ns, hold -1.041 ns; shift: setup met, hold as func; 928 nets
       unannotated at the slices' edges
   * - Targets
     - slice 1.500:1 at 53.9% (placement), top channels 20.16 um

The flat report gives the cause of its misses: the top's 4,466 register
pins see 1.63 to 2.62 ns of clock latency and the slices' 2,931 each see
4.03 to 4.85 ns, because the top's tree took the slices' clock pins as sinks
with no latency. The slices' views must carry their insertion delay, and the
top's tree must balance it before flat timing can close.
