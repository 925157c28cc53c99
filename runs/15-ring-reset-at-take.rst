Ring reset as node 0 takes a request
====================================

The design review's row on a ring reset during a configuration access was
covered by ``+test=ring_reset``, which reset the ring only after the core side
had run the access. The run now also cuts a write in the cycle in which node
0's core side takes it (commit 8b8050a).

The bench times the reset from the ports alone, so the same run serves the
RTL and both netlists, where the node's internal names differ. Node 0 takes
the seventh byte of a request on the tenth ``ring_clk`` rising edge after the
edge that samples its first byte, four of them in the ring head. The core
side's two-flop synchronizer passes the request on the second ``clk`` rising
edge after that, and the core side takes it in the cycle that ends on the
third. Each cut is a counter clear of node 0's unknown-flow counter, and the
reset is asserted in the middle of one ``clk`` cycle:

.. list-table::
   :header-rows: 1

   * - Offset
     - Reset asserted
     - Reset after the seventh byte (ns)
     - Clear ran
   * - 0
     - before the first ``clk`` edge
     - 0.78 to 3.83
     - on the retry, 5 of 5
   * - 1
     - in the cycle after the first edge
     - 4.46 to 12.32
     - before the reset, 5 of 5
   * - 2
     - in the cycle in which the core side takes the request
     - 13.46 to 21.32
     - before the reset, 5 of 5
   * - 3
     - in the cycle of the register access
     - 22.46 to 30.32
     - before the reset, 5 of 5
   * - 4
     - in the cycle of the acknowledge
     - 31.46 to 37.57
     - before the reset, 5 of 5

Each offset runs at five phases, one in each fifth of the ``clk`` period: the
seventh byte was taken 0.12 to 1.56, 1.78 to 3.00, 3.74 to 4.96, 5.70 to 6.92
and 7.14 to 8.58 ns after a ``clk`` rising edge. Five ring cycles last about
23 ``clk`` cycles, so the bench picks the start cycle that gives each phase.
Two unknown-flow LPDUs before the cut, one to three between the cut and the
retry, and one after the retry make the counter's value differ between a
clear run once at the cut, once on the retry, twice, never, or on another
counter. The ring master retries after its time-out with the same tag, and
every retry was answered with status 0.

A temporary probe, not committed, printed the core side's ``executing``
register, which keeps its name in the routed netlist. At every phase with
offset 2 it rose on the ``clk`` edge 4.348 ns after ``ring_rst_n`` fell, on
the RTL and on the routed netlist alike.

Results
-------

.. list-table::
   :header-rows: 1

   * - Command (``signoff run signoff/arq_top.toml -j 4``)
     - Result
   * - ``--only design,bench``
     - design 14 of 14, bench 16 of 16 items passed
   * - ``--only gatesim``
     - 24 of 24 items passed, synthesized and routed netlists from three
       random starts and from all ones
   * - ``--only bench,coverage,mutants``
     - lines 99.71%, branches 99.029%, mutants 29 of 30 and 17 of 20 in
       control logic, the same as before the change

The slice's sign-off runs the same bench with the slice as the design under
test, so ``signoff run signoff/arq_slice.toml -j 4`` was run too. There the
top and node 0 are RTL and only the slice is a netlist:

.. list-table::
   :header-rows: 1

   * - Command (``signoff run signoff/arq_slice.toml -j 4``)
     - Result
   * - ``--only design,bench``
     - design 14 of 14, bench 16 of 16 items passed
   * - ``--only gatesim``
     - 24 of 24 items passed
   * - ``--only bench,coverage,mutants``
     - lines 99.606%, branches 98.68%, mutants 29 of 30 and 17 of 20 in
       control logic, the same as before the change

The ring_reset run now simulates 399 us instead of 200 us. The top's bench
check gives 12.1 s of simulation for the twelve RTL runs in its
``--only bench,coverage,mutants`` run, against 9.7 s in ``--only bench`` at
4c6cd53.

A copy of the RTL outside the repository in which the ring reset also clears
the held request's tag, address and write bit fails 15 of the 25 cuts
(offsets 1 to 3), and passes all twelve runs of the bench before this
change. A copy that clears only the held tag, so that the retry runs the
clear a second time, fails the same 15.

Not covered: a new request loaded while the core side still reads the held
one. The bench's retry comes after its time-out of 100 ring cycles, long
after the core side has dropped its acknowledge, so the reload named in the
review's row is not exercised by this run. The slice's mutants check keeps
a survivor on that path before and after this change: the held write bit
reloaded from the operation of any packet that starts at the node
(``arq_ring_node.v`` line 136).
