First placement of both levels
==============================

Commit 2dbc0fc flow on the netlists of 16:44 (slice RTL not yet complete),
eight threads, slow corner with 5% derates and the constraints' uncertainty,
ideal clocks.

.. list-table::
   :header-rows: 1

   * - Level
     - WNS (ns)
     - TNS (ns)
     - Worst path
     - Congestion estimate
   * - ``arq_slice``
     - +0.35
     - 0
     - ``u_receive.in_beat[4]`` to ``crc_q[17]``, about 30 levels of the CRC
       XOR tree
     - 118% at the mouth of the pair-0 channel, no overflow
   * - ``arq_top``
     - +0.81
     - 0
     - ACK builder ``payload_flows`` to ``payload_number``
     - 117% along the spine's west edge at slice 0's pins, no overflow

The router's own timing estimate gave -24 ns on the placed slice, against
+0.37 ns from the same slice routed and extracted with the kit's rules and
+0.35 ns from OpenROAD's estimate on the placed DEF. The error grows near the
SRAMs. Placement timing is therefore reported by OpenROAD (tools/README.rst).

On the top a global-placement density of 0.66 gave an average legalization
move of 7.8 um, against 10.5 um at 0.72 and 16.9 um at 0.80, so 0.66 stays.

Lockup latches went to the top: with one inside the slice, ``scan_out``
waited for the falling edge and missed its functional budget by 1.4 ns.
