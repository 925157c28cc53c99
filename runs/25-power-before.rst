Power of release 1.0 by group
=============================

We measured where the power of release 1.0 (commit 3254ac8, tag v1.0) goes,
before any power work. No RTL, flow or sign-off setting was changed. The
inputs are the release's final layouts of both levels (DEF, netlist and
typical SPEF of the final ECO) and the sign-off's run folders of that
release, which give the reference figures.

The sign-off gives the slice 11.28 mW and the top 77.77 mW at the typical
corner over the whole workload run (``+test=workload +seed=1``, 232.4 us),
where the top counts its own cells (32.66 mW) and each of the four slices at
the slice's own 11.28 mW.

Method
------

- The workload run was simulated on both final netlists together (top and
  four slices, kit cell models, zero delay) with the rules of
  ``tools/power.mk``. It gave BENCH PASS with the sign-off's figures (26726
  cycles, 17.00 cycles per LPDU in). The simulator wrote SAIF activity of
  the whole run and of the line-rate window, 2652.0 to 59412.9 ns (the
  bench's steady start and end), which a second top
  (``flow/power/window_end.sv``) closes.
- ``flow/power/power.tcl`` read each level's final DEF with the kit's LEFs,
  the typical cell and SRAM Liberty (and the slice's typical Liberty and LEF
  at the top), the typical SPEF and the sign-off's port loads. Every pin
  took its net's simulated activity, as the sign-off annotates its own run.
  The slice takes the activity of ``dut.u_slice0``, as the sign-off does.
- The clock tree is traced from the ``clk`` and ``ring_clk`` nets through
  buffers, inverters and the clock gates' CLK pins, ending at flops,
  latches and macros. Registers are the flops and latches. A tree cell's
  power is shared out among the modules of the registers below it, in
  proportion to their number.
- Clock gates and load enables come from the synthesis netlist
  (``1_synth.v``, a flop is gated when its CLK net is a clock gate's GCLK,
  and its name's ``$_DFFE_`` suffix marks an enable) and from Yosys on the
  RTL (``flow/power/enables.ys``: ``proc``, ``flatten``, ``memory``,
  ``opt_dff -nosdff``, counting ``$dffe`` and ``$adffe`` as enabled flops).
  The RTL as Yosys read it was written back and simulated on the same
  workload, so that each enable is a named wire. A group's load fraction is
  the fraction of time its enable is asserted, which in the zero-delay run is
  the fraction of its clock's cycles.

Calibration
-----------

The same method over the whole run, against the sign-off's report.

.. list-table::
   :header-rows: 1

   * - Figure (mW)
     - Sign-off
     - This run
     - Difference
   * - Slice total
     - 11.28
     - 11.23
     - -0.4%
   * - Slice clock / registers
     - 5.93 / 4.78
     - 6.01 / 4.65
     - +1.3% / -2.7%
   * - Top own total
     - 32.66
     - 32.59
     - -0.2%
   * - Top own clock / registers / logic
     - 17.07 / 14.68 / 0.91
     - 17.31 / 14.39 / 0.88
     - +1.4% / -2.0% / -3%
   * - Top, own + 4 x slice
     - 77.77
     - 77.51
     - -0.3%

The totals agree within 0.4%. The groups differ by a few percent because
the sign-off counts the clock gates with the registers and classes its clock
cells by the clocks on their outputs, where we trace the nets. Coverage: the
slice has 62886 of 63900 signal pins annotated from the run (98.4%), the
top 71068 of 73972 (96.1%); the rest had no net of the same name in the
activity file and were not identified further. Our slice activity comes
from the slice netlist inside the top netlist, where the sign-off runs the
slice netlist in the RTL top and the top netlist with RTL slices.

Power by group
--------------

.. list-table:: Slice, typical corner
   :header-rows: 1

   * - Group
     - Cells
     - Whole run (mW)
     - Window (mW)
   * - Clock tree
     - 932
     - 6.01
     - 6.69
   * - Registers
     - 2999
     - 4.65
     - 5.95
   * - Logic
     - 69441
     - 0.41
     - 1.39
   * - SRAMs
     - 5
     - 0.15
     - 0.77
   * - Total
     -
     - 11.23
     - 14.79

.. list-table:: Top, own cells, typical corner
   :header-rows: 1

   * - Group
     - Cells
     - Whole run (mW)
     - Window (mW)
   * - Clock tree
     - 1135
     - 17.31
     - 17.37
   * - Registers
     - 4596
     - 14.39
     - 14.51
   * - Logic
     - 51456
     - 0.88
     - 3.00
   * - Top own total
     -
     - 32.59
     - 34.88
   * - Four slices at the slice's figure
     - 4
     - 44.92
     - 59.16
   * - Top, own + 4 x slice
     -
     - 77.51
     - 94.04

Over the line-rate window the top reaches 94.0 mW in the sign-off's way,
21% above the whole-run figure, since the whole run also holds the start,
the drain and idle time. Clock and register power hardly change between
the two, because they are mostly the clock pins switching every cycle. The
slices were not computed each with its own activity: the figure takes
``u_slice0`` four times.

Clock tree and registers by module
----------------------------------

.. list-table:: Slice, whole run (window in brackets), mW
   :header-rows: 1

   * - Module
     - Clock tree share
     - Registers
     - Register power
   * - u_receive
     - 1.52 (1.93)
     - 607
     - 1.41 (2.21)
   * - u_window
     - 0.80 (0.83)
     - 655
     - 0.59 (0.62)
   * - u_reassembler
     - 0.64 (0.72)
     - 482
     - 0.52 (0.66)
   * - u_registers
     - 0.57 (0.58)
     - 472
     - 0.43 (0.45)
   * - u_slots
     - 0.40 (0.40)
     - 71
     - 0.35 (0.35)
   * - u_ring_node
     - 0.37 (0.37)
     - 115
     - 0.31 (0.32)
   * - u_pointer_sram
     - 0.36 (0.36)
     - 60
     - 0.21 (0.24)
   * - u_reassembler.u_align
     - 0.24 (0.40)
     - 374
     - 0.17 (0.39)
   * - g_store[0..3].u_slot_sram
     - 0.86 (0.86)
     - 128
     - 0.50 (0.53)
   * - u_restart
     - 0.17 (0.17)
     - 31
     - 0.15 (0.15)
   * - u_core_reset, u_ring_reset, no register below
     - 0.08 (0.08)
     - 4
     - 0.01 (0.01)

.. list-table:: Top own cells, whole run (window in brackets), mW
   :header-rows: 1

   * - Module
     - Clock tree share
     - Registers
     - Register power
   * - u_merger
     - 10.37 (10.37)
     - 2117
     - 9.44 (9.28)
   * - u_ack_builder
     - 5.26 (5.32)
     - 2111
     - 3.49 (3.53)
   * - u_parser
     - 0.51
     - 107
     - 0.59
   * - u_registers
     - 0.38
     - 80
     - 0.39
   * - u_ring_node
     - 0.27
     - 96
     - 0.28
   * - top level (port registers)
     - 0.22
     - 81
     - 0.19
   * - slice clock pins (four)
     - 0.15
     - 
     - 
   * - others
     - 0.15
     - 4
     - 0.01

By cell type, 809 sg13g2_buf_16 carry 5.87 mW (97.6%) of the slice's
tree of 932 cells (27 buf_2, 5 buf_4, 66 inverters as loads, 25 clock gates
at 0.05 mW). At the top, 822 sg13g2_buf_16 carry 13.83 mW (79.9%) and
278 sg13g2_buf_8 3.43 mW (19.8%), with 30 clock gates at 0.06 mW. Registers
are sg13g2_sdfrbpq_1 (2976 of 2999 in the slice, 4508 of 4596 at the top;
the top also has 36 sg13g2_dllrq_1 latches).

Clock gates and load enables
----------------------------

.. list-table:: Flops per module: gated / ungated with enable / ungated without enable
   :header-rows: 1

   * - Module
     - Synthesis netlist
     - Yosys on the RTL (bits)
   * - u_window (with u_first_hole)
     - 534 / 79 / 42
     - 534 / 162 / 42
   * - u_receive (with u_crc)
     - 384 / 117 / 106
     - 384 / 115 / 15
   * - u_reassembler
     - 384 / 84 / 14
     - 384 / 49 / 14
   * - u_reassembler.u_align
     - 359 / 5 / 10
     - 359 / 8 / 10
   * - u_registers
     - 384 / 85 / 3
     - 384 / 71 / 3
   * - u_ring_node (slice)
     - 0 / 97 / 18
     - 0 / 93 / 16
   * - u_restart
     - 0 / 28 / 3
     - 0 / 25 / 3
   * - u_slots
     - 0 / 0 / 71
     - 0 / 6 / 71
   * - u_pointer_sram
     - 0 / 0 / 60
     - 0 / 9 / 70
   * - g_store[0..3].u_slot_sram
     - 0 / 0 / 128
     - 0 / 36 / 128
   * - u_merger
     - 0 / 1769 / 348
     - 0 / 1769 / 348
   * - u_ack_builder
     - 1397 / 322 / 392
     - 1397 / 322 / 392
   * - u_parser
     - 0 / 89 / 18
     - 0 / 14 / 18
   * - u_registers (top)
     - 0 / 80 / 0
     - 0 / 89 / 0
   * - u_ring_node (top)
     - 0 / 78 / 18
     - 0 / 69 / 18

The gated counts agree between the two. The enable counts differ where
synthesis folded an enable into the data logic or drew one out of it, and
because Yosys's flops are put in a module by their wire names, which for
u_parser (32 bits against 107 flops) and u_registers (89 against 80) fall
partly in a neighbouring module. The
slice has 2045 gated flops of 2999, the top 1397 of 4596. All of u_merger is
ungated: 1769 of its flops have an enable and share the clock of the tree's
largest branch.

Largest ungated groups and their load fractions (slice figures from
``u_slice0``; fractions are of the whole run and of the window):

.. list-table::
   :header-rows: 1

   * - Module and registers
     - Enable
     - Bits
     - Whole run
     - Window
   * - u_merger.g_slice[*].u_buffer words (four frame buffers)
     - one write enable a word
     - 1604 in 1588 groups
     - 1.35% (mean)
     - 4.69% (mean)
   * - u_merger.out_control, out_payload
     - output beat taken
     - 80
     - 25.5%
     - 88.5%
   * - u_merger.skid_beat
     - skid load
     - 80
     - 0.0%
     - 0.0%
   * - u_ack_builder, 39 groups (entry_select, payload_flows, header_beat ...)
     - per group
     - 322
     - 0.38% (mean)
     - 1.27% (mean)
   * - u_receive.lpdu_data, lpdu_beat, lpdu_flow ...
     - u_parser.accept
     - 75
     - 29.5%
     - 100%
   * - u_window.verdict_*
     - u_receive.end_now
     - 35
     - 0.43%
     - 1.47%
   * - u_window.header_*
     - u_receive.header_now
     - 24
     - 0.43%
     - 1.47%
   * - u_window, 10 groups in all
     - per group
     - 162
     - 0.37% (mean)
     - 1.26% (mean)
   * - u_registers.reg_read_data, reg_status
     - access_valid
     - 34
     - 0.11%
     - 0.0%
   * - u_receive.u_crc.crc_in
     - CRC load
     - 32
     - 7.4%
     - 25.0%
   * - u_ring_node.stored_* (ring clock)
     - store strobe
     - 41
     - 0.1%
     - 0.0%

Ungated flops without an enable load every cycle: in the slice the slot
SRAM wrappers' 128, u_slots 71, u_pointer_sram 70 and u_window 42; at the
top u_ack_builder 392 and u_merger 348 (the buffers' counts and flags).

Not done
--------

- The slices were not computed each with its own activity; the top's
  figure takes ``u_slice0`` four times, as the sign-off does.
- The 1014 slice pins and 2904 top pins without activity were not traced.
- Yosys's enable groups carry its internal wire names where the RTL has no
  name for an enable; the tables name them by their registers.
- No IR-drop, slow-corner or fast-corner power was computed.

Files
-----

``tools/power.mk`` holds the simulator's rules, ``flow/power/`` the scripts:
``power.mk`` (power and enable rules), ``power.tcl``, ``saif_activity.py``,
``groups.py``, ``enables.ys``, ``enables.py`` and ``window_end.sv``. We ran
them with ``BUILD`` and ``POWER_LAYOUT`` pointing at the release's layouts
and ``POWER_SIGNOFF`` at its sign-off folders.
