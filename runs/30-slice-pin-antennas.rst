Antennas at the slice pins
==========================

The sign-off's antenna check at the top counts a slice input as a gate of
the area that the slice's abstract gives, and leaves out the slice's own
metal on the pin (ANTENNAPARTIALMETALAREA), which the merged GDS holds. The
small case of runs/27-antennas-and-strips.rst (section "Antenna diodes at
the top") shows it: a gate of 0.1 um2 with 15 um2 of the block's own Metal3
and 10 um2 of top Metal3 passes at a ratio of 99.2, where the router's own
check, which adds both, gives 250 against 200. Since the strict copy of the
kit's antenna deck left ``make checks`` in 1.1, no check of the project
judged these gates.

Failing gates at 1.1
--------------------

On the layouts of the clean-checkout release run of 1.1 (9a3401b), the
router's report of the top's final routes (``17_eco.antenna.rpt``) counted
4 nets over the ratio, all into slice inputs: ``lpdu_data[34]`` and
``lpdu_data[35]`` of ``u_slice1`` to ``u_slice3``, from 209.23
(``lpdu_data[34]``) to 346.26 (``lpdu_data[35]``) against 200. The top's
route stages warned that they could not repair 4 nets, all leading into
blocks: a diode at the top joins the net outside the slice's 20 um halo,
on the top's metal, and cannot lower the ratio of the slice's own Metal3 on
the pin. In the slice, ``lpdu_data[35]`` carried 37.5 um2 of Metal3 from the
pin to its first gate of 0.109 um2, and its nearest diode was joined only
by Metal4.

The stand-in
------------

Two checks could judge the top with both levels' metal on each slice pin:

- The router's own check (``check_antennas`` of the layout tool) of the
  top's final DEF with the slice's abstract. It adds the slice's metal on
  each pin from the abstract's ANTENNAPARTIALMETALAREA, and counts a
  diode's area only from the layer that the abstract names for it
  (ANTENNADIFFAREA ... LAYER), that is the layer at which the slice's own
  wire joins the diode to the pin. It runs in under a second on the top
  (0.79 s measured on the 1.2 layouts) and gives each net's margin.
- The kit's deck changed at run time as in 1.0's strict check, on the merged
  GDS. It took 14 to 28 minutes on the top (runs/23-strict-antenna.rst),
  and it gives only the markers over its threshold.

The first was taken, as ``make check-block-antennas`` (checks/block_antennas.tcl),
in ``make checks`` ahead of the targets. It reads the router's report of
every net, stops on any line that it cannot read, then checks each net
that reaches a slice input alone with every pin's values, and fails on any
net over the ratio or when no slice input is evaluated. The targets script
judges the ``slice_pin_antennas`` row of signoff/pending, whose reason
starts with ``tool:``, by this report: the row stays while the stand-in
passes, and the target fails when it fails or is missing.

It was seen to fail twice:

- on its case (tests/cases/block_antennas: a 20 x 20 um block, a Metal3
  input of 0.1 um2 with 15 um2 of the block's Metal3 and a 49.7 um top
  Metal3 wire): ``BLOCK ANTENNAS FAIL: 1 net over the ratio``, 250.00
  against 200.00 (``make checks-selftest``);
- on the 1.1 release layouts: 4 nets over the ratio, the same 4 nets and
  figures as the router's report above; 404 of 404 slice input pins were
  evaluated, on 279 nets, the nearest passing net at 189.99
  (``u_slice1/lpdu_data[60]``, Metal4).

OpenROAD's own ``check_antennas`` (26Q2, the version installed here) was run
again on the case for this record: it still reads 99.20 against 200 and
passes, so the row stays with ``tool:``.

The fix
-------

The cause is in the slice: its own metal on an input pin leaves no room for
the top's. The slice's grid stage (flow/grid_slice.tcl, section PIN DIODES)
now puts an ``sg13g2_antennanp`` at the east end of the row beside each data
input pin (99 pins; the clock inputs have none), placed FIRM before global
placement, so that the slice's router joins it to the pin next to the pin. A
place that a supply stack or a Metal2 stitch crosses is passed over for the
next site to the west, since the legaliser could not move a diode off it.
The slice's abstract then gives such an input a diffusion area of
2.0154 um2 on the layer at which the diode joins (Metal3 for
``lpdu_data[35]``, Metal4 for ``lpdu_data[60]``). On six inputs
(``ring_in_data[0]`` to ``[2]``, ``ring_in_frame``, ``scan_en`` and
``test_mode``) the diode sits on the net behind the input's port buffer,
so the abstract gives a diode on 93 inputs. At the top the router's repair handles the rest,
as before.

Results
-------

From the router's check of the top's final routes (``make
check-block-antennas``) and the route stages' logs, on the 1.1 release
layouts and on the layouts of the working build of the 1.2 flow
(commit 1e984bf), whose final DEF files equal the 1.2 release run's
(runs/33-release-1.2.rst):

.. list-table::
   :header-rows: 1

   * - Top, final routes
     - 1.1
     - 1.2
   * - Nets over the ratio (router's check)
     - 4, all into slice inputs
     - 0
   * - Worst ratio at a slice pin against its limit
     - 346.26 against 200 (``lpdu_data[35]``)
     - 172.18 against 200 (``u_slice1/lpdu_data[60]``, Metal3, whose
       diode the slice joins on Metal4)
   * - ``lpdu_data[35]`` of ``u_slice1``
     - over, 346.26 against 200
     - 394.68 against 40,308 (the diode, which the slice joins on Metal3,
       counts)
   * - Worst ratio on a net into a slice, any pin
     - 346.26 against 200
     - 182.76 against 200 (``rebuffer1020/A``, Metal4, a top buffer)
   * - Slice input pins evaluated
     - 404 of 404, on 279 nets
     - 404 of 404, on 267 nets
   * - Route stages unable to repair
     - 4 nets, 4 leading into blocks
     - none; every route stage's antenna report is empty
   * - Pin diodes in a slice
     - 0
     - 99

The table's row for ``lpdu_data[35]`` reads the pin entry that the check
reports for ``u_slice1``; the three slices' pins read alike.

The sign-off's antenna check passes both levels on the 1.2 release layouts,
as at 1.1 (runs/33-release-1.2.rst). The slice's die area is that of the
1.2 column (runs/32-slice-column.rst).

As a cross-check apart from ``make checks``, the strict copy of the kit's
antenna deck (the kit's deck changed at run time as the sign-off's closing
notes give, so that it does not count a driver that only a higher metal
joins; run by KLayout in batch mode, as 1.0's strict check was) read the merged top GDS of the working build of 1e984bf, whose DEF
files equal the release run's: 31 rule categories, no marker, in 30 min 18 s
on one core. It was not run on the 1.1 GDS, so whether the released 1.1 GDS
holds a gate over the kit's ratio by that deck is not known; the router's
check says that it holds 4 nets over 200.
