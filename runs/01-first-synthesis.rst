First synthesis of both levels
==============================

Commit 10eb0fb, slow corner, registers kept, slices as boxes at the top.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Logic cells
     - Buffers
     - Registers
     - Estimate
   * - ``arq_slice``
     - 12,819
     - 12,131
     - 681
     - 2,999
     - 16,000
   * - ``arq_top``
     - 14,575
     - 13,434
     - 1,135
     - 4,528
     - 12,000

The slice's registers split as reassembler 856, window 655, receive 607,
registers and counters 472, SRAM wrappers 188, ring node 115, slot map 71 and
restart walk 31. At the top the merger holds 2,117 and the ACK builder 2,078
(mirror 1,280, counts 256, record registers 344, entry 101).

An eight-entry buffer a slice in the merger gave 18,300 cells at the top.
With five entries and a reservation for every cycle of ``frame_ready`` the
buffer still drains one beat a cycle across slice changes, and the top came
down to 14,500.

We keep ``FLOWS_PER_SLICE`` at 4 (the plan, Cell counts). Both levels proved
equal to the RTL. Not checked here: timing beyond the synthesis estimate,
which met 8.695 ns by 0.02 ns at the slice and 0.01 ns at the top.
