Reset bypass as a kit cell, tried and dropped
=============================================

Synthesis warns that the ``test_mode`` bypass of the reset synchronizers,
built from gates, can glitch. We tried instantiating ``sg13g2_mux2_1`` in
the wrapper.

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate before
     - With the cell
   * - ``arq_slice``
     - met by 0.02 ns
     - missed by 0.65 ns
   * - ``arq_top``
     - met by 0.01 ns
     - missed by 0.70 ns

The new worst path runs from the synchronizer's second flop through the cell
into the 1,421-pin reset net and on to clock-gate enables, and the estimate
put 8.8 ns on that one net: synthesis left the net behind an instantiated
cell unbuffered. A miss of that size would relax the whole clock. The gate
form switches only when ``test_mode`` changes, between test and functional
use, so we kept it and dropped the cell. The index fixes made in the same
change were kept (commit e272b02).
