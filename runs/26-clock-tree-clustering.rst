Clock tree with clustered sinks
===============================

The power of release 1.0 (`power before <25-power-before.rst>`_) sat in the
clock trees: 809 ``buf_16`` carried 98% of the slice's tree and 822 the
top's 80%. The tree stage ran the tree builder without sink clustering, so
the buffers of its H-tree, of the largest kind in the list, drove the
registers themselves, about five clock pins each. The gated nets' trees
took the root buffer, also a ``buf_16``.

The stage now clusters the sinks in eights within 60 um behind a ``buf_4``
(the Liberty's fanout limit of 8 binds every level) and builds the levels
above from ``buf_4`` and ``buf_8``, with a ``buf_8`` at every root, the gated
nets' included. Dummy loads stay off at both levels. The SRAM clock taps
now count only leaves of the free tree, and fall back to the free leaf
nearest the SRAM's clock pins when every wrapper register is gated, so that
an SRAM can never be clocked from behind a gate; on this RTL they come out
as before.

The trial ran the whole flow of both levels from the 1.0 placement (the RTL
and every other script of 3254ac8), then ``signoff run --only
power,slack,clocks,electrical`` at each level. The top's run counts the
slices by their Liberty alone, so its figure is the top's own cells.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice 1.0
     - Slice trial
     - Top 1.0
     - Top trial
   * - clock buffers
     - 809 ``buf_16``, 5 ``buf_4``
     - 680 ``buf_8``, 139 ``buf_4``
     - 822 ``buf_16``, 278 ``buf_8``, 5 ``buf_4``
     - 533 ``buf_8``, 408 ``buf_4``
   * - cells from root to register
     - 3 to 10
     - 3 to 11
     - 4 to 24
     - 4 to 17
   * - clock power (mW)
     - 5.93
     - 2.85
     - 17.07
     - 7.16
   * - register power (mW)
     - 4.78
     - 4.75
     - 14.68
     - 14.52
   * - own power (mW)
     - 11.28
     - 8.16
     - 32.66
     - 22.60
   * - setup, slow (ns)
     - +0.384
     - +0.433
     - +0.494
     - +0.693
   * - hold, fast (ns)
     - +0.124
     - +0.114
     - +0.074
     - +0.109
   * - worst clock pin slew, typical (ps)
     - 92.2
     - 68.7
     - 63.6
     - 124.3
   * - port register skew, slow (ns)
     - 0.156
     - 0.267
     - 0.499
     - 0.354

The slice's port registers now spread further from its mean (0.267 ns,
``u_reassembler.u_align.frame_data[59]`` early), and the top's slowest clock
pin is a frame buffer register on a leaf that the final ECO did not split
(124 ps, within its 140 ps trigger). The top's worst port register moved
from ``u_ack_builder.entry_q[16]`` late (0.499 ns) to ``entry_q[77]`` early
(0.354 ns).

Counted the sign-off's way (the top's own cells and four slices at their
own run's figure) the block comes to 22.60 + 4 x 8.16 = 55.2 mW, against
77.8 mW at 1.0, with the RTL unchanged. The top's root delay chain is
shorter (17 cells at most from the root, against 24), since the slice's
port registers now arrive earlier (mean 1.239 ns from the slice's clock pin
at the slow corner, against 1.346).

Not run in this trial: the rest of the sign-off (DRC, LVS, antennas and
the function checks), flat timing and the scan shift check; the release
run of 1.1 runs them on the gated RTL.
