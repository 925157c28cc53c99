Runs
====

One row a run that reached a stage worth recording. WNS, TNS and hold are
slow-corner setup and fast-corner hold in ns, from OpenROAD on the stage's
database (estimated wires before routing, extracted after). Overflow is the
global router's, DRC the detailed router's markers. Area is the slice's core and the top's die.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - 1
     - 10eb0fb
     - both
     - synthesis
     - met (estimate)
     - 0
     - not timed
     - not run
     - not run
     - not placed
     - `first synthesis <01-first-synthesis.rst>`_
   * - 2
     - 2dbc0fc
     - slice
     - placement
     - +0.35
     - 0
     - not timed
     - none estimated
     - not run
     - 1,692,200
     - `first placement <02-first-placement.rst>`_
   * - 3
     - 2dbc0fc
     - top
     - placement
     - +0.81
     - 0
     - not timed
     - none estimated
     - not run
     - 7,942,800
     - `first placement <02-first-placement.rst>`_
   * - 4
     - 7e940c1
     - slice
     - early sign-off
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 1,692,200
     - `platform LEF <03-signoff-platform-lef.rst>`_
   * - 5
     - 52e4164
     - slice
     - whole sign-off
     - +0.726
     - 0
     - +0.060
     - none
     - 559 (DRC deck)
     - 1,790,200
     - `slice first sign-off <07-slice-first-signoff.rst>`_
   * - 6
     - 1f3989b
     - slice
     - ECO, whole sign-off
     - +0.703
     - 0
     - +0.092
     - none
     - 284 (DRC deck)
     - 1,790,200
     - `slice ECO <08-slice-eco.rst>`_, `whole sign-off <10-whole-signoff.rst>`_
   * - 7
     - 53bb4f5
     - top
     - route, whole sign-off
     - -0.827
     - -11.05
     - +0.050
     - none
     - not finished
     - 8,429,300
     - `top route <09-top-route.rst>`_, `whole sign-off <10-whole-signoff.rst>`_
   * - 8
     - 3216dff
     - slice
     - route; DRC, LVS and antenna alone
     - +0.220
     - 0
     - +0.075
     - none
     - 152 (DRC deck)
     - 1,716,500
     - `slice floorplan and views <11-slice-floorplan-views.rst>`_
   * - 9
     - a050d91
     - slice
     - whole sign-off, clean checkout
     - +0.821
     - 0
     - +0.095
     - none
     - 0
     - 1,741,100
     - `clean-checkout sign-off <12-clean-signoff.rst>`_
   * - 10
     - 6edb7e7
     - top
     - whole sign-off, clean checkout
     - -0.182
     - -0.38
     - +0.083
     - none
     - 0
     - 8,233,200
     - `clean-checkout sign-off <12-clean-signoff.rst>`_
   * - 11
     - a24fce0
     - slice
     - final ECO, whole sign-off
     - +0.740
     - 0
     - +0.108
     - none
     - 0
     - 1,741,100
     - `clock pins and ACK port <13-clock-pins-and-ack-port.rst>`_
   * - 12
     - c295ca1
     - top
     - tree alignment, final ECO, whole sign-off
     - +0.350
     - 0
     - +0.103
     - none
     - 0
     - 8,231,000
     - `clock pins and ACK port <13-clock-pins-and-ack-port.rst>`_
   * - 13
     - 12fbf25
     - slice
     - chains by clock leaf, final ECO
     - +0.187
     - 0
     - +0.102
     - none
     - 0
     - 1,728,800
     - `scan chains by leaf <16-scan-order-by-leaf.rst>`_
   * - 14
     - 12fbf25
     - top
     - chains by clock leaf, final ECO
     - +0.727
     - 0
     - +0.087
     - none
     - 0
     - 8,183,800
     - `scan chains by leaf <16-scan-order-by-leaf.rst>`_
   * - 15
     - 8bfc51d
     - slice
     - clean-checkout ``make signoff``
     - +0.212
     - 0
     - +0.125
     - none
     - 0
     - 1,728,800
     - `clean sign-off <19-clean-signoff.rst>`_
   * - 16
     - 8bfc51d
     - top
     - clean-checkout ``make signoff``
     - +0.587
     - 0
     - +0.118
     - none
     - 0
     - 8,183,800
     - `clean sign-off <19-clean-signoff.rst>`_
   * - 17
     - 39ba3b9
     - slice
     - whole sign-off, ``--record``
     - +0.384
     - 0
     - +0.124
     - none
     - 0
     - 1,728,800
     - `port register gates <20-port-register-gates.rst>`_
   * - 18
     - 39ba3b9
     - top
     - whole sign-off, ``--record`` (antenna and clocks fail)
     - +0.582
     - 0
     - +0.103
     - none
     - 0
     - 8,183,800
     - `clock pin access and top <21-clock-pin-access-and-top.rst>`_
   * - 19
     - 3254ac8
     - slice
     - release run, clean checkout (``make release``)
     - +0.384
     - 0
     - +0.124
     - none
     - 0
     - 1,728,800
     - `release 1.0 <22-release-1.0.rst>`_
   * - 20
     - 3254ac8
     - top
     - release run, clean checkout (``make release``)
     - +0.494
     - 0
     - +0.074
     - none
     - 0
     - 8,183,800
     - `release 1.0 <22-release-1.0.rst>`_
   * - 21
     - 42dd941
     - slice
     - release bars, clean checkout on a new machine (``make release``)
     - +0.384
     - 0
     - +0.124
     - none
     - 0
     - 1,728,800
     - `strict antenna <23-strict-antenna.rst>`_
   * - 22
     - 42dd941
     - top
     - release bars, clean checkout on a new machine (``make release``)
     - +0.494
     - 0
     - +0.074
     - none
     - 0
     - 8,183,800
     - `strict antenna <23-strict-antenna.rst>`_
   * - 23
     - 9b92f97
     - slice
     - release bars, checkout of the release flow on another new machine
       (``make release``), then density rules (``make density``)
     - +0.384
     - 0
     - +0.124
     - none
     - 0
     - 1,728,800
     - `rebuild and density <24-rebuild-and-density.rst>`_
   * - 24
     - 9b92f97
     - top
     - release bars, checkout of the release flow on another new machine
       (``make release``), then density rules (``make density``)
     - +0.494
     - 0
     - +0.074
     - none
     - 0
     - 8,183,800
     - `rebuild and density <24-rebuild-and-density.rst>`_
   * - 25
     - 6f4f066
     - both
     - whole flow from the 1.0 placement with clustered clock sinks,
       ``signoff --only power,slack,clocks,electrical``
     - +0.433 / +0.693
     - 0
     - +0.114 / +0.109
     - none
     - not run
     - 1,728,800 / 8,183,800
     - `clock tree clustering <26-clock-tree-clustering.rst>`_
   * - 26
     - f3ba0e5
     - slice
     - release 1.1: clean-checkout ``make release``, then ``signoff
       --record``
     - +0.483
     - 0
     - +0.080
     - none
     - 0
     - 1,728,800
     - `release 1.1 <29-release-1.1.rst>`_
   * - 27
     - f3ba0e5
     - top
     - release 1.1: clean-checkout ``make release``, then ``signoff
       --record``
     - +0.426
     - 0
     - +0.097
     - none
     - 0
     - 8,118,500
     - `release 1.1 <29-release-1.1.rst>`_
   * - 28
     - 1e984bf
     - both
     - whole flow (working build), ``signoff --only timing``; final ECO
       again without the port register alignment
     - +0.469 / +0.287
     - 0
     - +0.110 / +0.113
     - none
     - 0
     - 1,704,342 / 8,011,652
     - `slice pin antennas <30-slice-pin-antennas.rst>`_,
       `port register alignment <31-port-register-alignment.rst>`_,
       `slice column <32-slice-column.rst>`_
   * - 29
     - 1e984bf
     - slice
     - release 1.2: clean-checkout ``make release``, then ``signoff
       --record``
     - +0.469
     - 0
     - +0.110
     - none
     - 0
     - 1,704,342
     - `release 1.2 <33-release-1.2.rst>`_
   * - 30
     - 1e984bf
     - top
     - release 1.2: clean-checkout ``make release``, then ``signoff
       --record``
     - +0.287
     - 0
     - +0.113
     - none
     - 0
     - 8,011,652
     - `release 1.2 <33-release-1.2.rst>`_
   * - 31
     - 0aaf95b
     - both
     - whole flow on a new machine, ``signoff --record`` (SIGNOFF PASS
       both), ``make density``, ``make power``
     - +0.469 / +0.287
     - 0
     - +0.110 / +0.113
     - none
     - 0
     - 1,704,342 / 8,011,652
     - `release 1.2 <33-release-1.2.rst>`_
   * - 32
     - e2d1d24
     - both
     - clean-checkout ``make release`` (SIGNOFF PASS both, every project
       check passing)
     - +0.469 / +0.287
     - 0
     - +0.110 / +0.113
     - none
     - 0
     - 1,704,342 / 8,011,652
     - `release 1.2 <33-release-1.2.rst>`_
   * - 33
     - 63644da
     - both
     - release 1.2: clean-checkout ``make release`` (SIGNOFF PASS both,
       every project check passing)
     - +0.469 / +0.287
     - 0
     - +0.110 / +0.113
     - none
     - 0
     - 1,704,342 / 8,011,652
     - `release 1.2 <33-release-1.2.rst>`_
   * - 34
     - 19acbed
     - both
     - whole flow on a new machine and whole sign-off (slice: record only fails; top: design, levels and record fail)
     - +0.964 / +0.152
     - 0
     - +0.108 / +0.087
     - none
     - 0
     - 1,704,342 / 8,011,652
     - `release 1.3 <34-release-1.3.rst>`_
   * - 35
     - 9876cf4
     - both
     - ``signoff --record`` (SIGNOFF PASS both); flat timing fails (-0.124 at ``ack_data[49]``), skew 0.30046
     - +0.964 / +0.152
     - 0
     - +0.108 / +0.087
     - none
     - 0
     - 1,704,342 / 8,011,652
     - `release 1.3 <34-release-1.3.rst>`_
   * - 36
     - not committed
     - top
     - final ECO with setup sizing behind the output delay cells: flat setup +0.154, skew 0.3005
     - +0.156 (flow)
     - 0
     - +0.081 (flow)
     - none
     - 0
     - 8,011,652
     - `release 1.3 <34-release-1.3.rst>`_
   * - 37
     - not committed
     - top
     - alignment cells up to the fourth round: flat skew 0.3080, setup +0.066; not used
     - +0.083 (flow)
     - 0
     - +0.080 (flow)
     - none
     - 0
     - 8,011,652
     - `release 1.3 <34-release-1.3.rst>`_
   * - 38
     - 0c6bd67
     - top
     - final ECO with sizing and a third alignment round, ``signoff --record`` (SIGNOFF PASS), ``make checks``, ``make power``, density
     - +0.964 / +0.223
     - 0
     - +0.108 / +0.087
     - none
     - 0
     - 8,011,652
     - `release 1.3 <34-release-1.3.rst>`_
   * - 39
     - 0c6bd67
     - both
     - clean-checkout ``make release`` (SIGNOFF PASS both, every project check passing)
     - +0.964 / +0.223
     - 0
     - +0.108 / +0.087
     - none
     - 0
     - 1,704,342 / 8,011,652
     - `release 1.3 <34-release-1.3.rst>`_
   * - 40
     - 1893935
     - both
     - release 1.3: clean-checkout ``make release`` (SIGNOFF PASS both, every project check passing)
     - +0.964 / +0.223
     - 0
     - +0.108 / +0.087
     - none
     - 0
     - 1,704,342 / 8,011,652
     - `release 1.3 <34-release-1.3.rst>`_

The layouts of runs 11 and 12 are sorted by cell class, stage by stage, in
`cell classes <14-cell-classes.rst>`_.
The ring reset in node 0's take cycle is recorded in
`ring reset at the take <15-ring-reset-at-take.rst>`_; it ran the testbench only.

The 284-row outline, the grouped tie cells and the top's tree alignment that
runs 15 and 16 build are recorded in
`outline, ties and top tree <17-outline-ties-and-top-tree.rst>`_.

A trial repair of the clock-layer pieces in the final ECO, on the layouts of
c295ca1, is recorded in `clock pin access <18-clock-pin-access.rst>`_; it was
not taken into the flow.

The slice's port register gates are recorded in
`port register gates <20-port-register-gates.rst>`_, and the top's fails on
those layouts with their fixes (clock pin access, gate areas on the slice's
pins, the ACK gates, closing rounds) in
`clock pin access and top <21-clock-pin-access-and-top.rst>`_.
The release run of 1.0 is recorded in `release 1.0 <22-release-1.0.rst>`_.
The strict antenna check and flat timing at the typical corner, run on the
release layouts, are recorded in `strict antenna <23-strict-antenna.rst>`_,
with the clean-checkout run of runs 21 and 22, which rebuilt the release
layouts on a new machine with the same figures.

Runs 23 and 24 rebuilt the release layouts once more with the same figures,
and ran the kit's density rules on them for the first time, in
`rebuild and density <24-rebuild-and-density.rst>`_.

The power of release 1.0 by group (clock tree, registers, logic, SRAMs), its
load enables and the power over the workload's line-rate window are measured
in `power before <25-power-before.rst>`_, ahead of the power work of 1.1.

The tree stage's sink clustering, which halved the clock power of both
levels on the 1.0 RTL, is recorded in
`clock tree clustering <26-clock-tree-clustering.rst>`_.

The top's blanket antenna diodes, the SRAM edge strip cut from the rows at the
floorplan, the targets script's utilization judge and the end of the strict
antenna copy are recorded in `antennas and strips <27-antennas-and-strips.rst>`_.

The clock gates of 1.1, the power they took and the alignment of the port
registers that they moved are recorded in
`clock gating <28-clock-gating.rst>`_.

Runs 26 and 27, the release of 1.1 with its power record, are recorded in
`release 1.1 <29-release-1.1.rst>`_.

The diodes beside the slice's inputs and the stand-in for the sign-off's
antenna check at the slice pins are recorded in
`slice pin antennas <30-slice-pin-antennas.rst>`_, the final ECO's port
register alignment in
`port register alignment <31-port-register-alignment.rst>`_, the slice's
SRAM column at 56% in `slice column <32-slice-column.rst>`_, and runs 28 to
33, the release of 1.2 with its record, density and power, in
`release 1.2 <33-release-1.2.rst>`_.

Runs 34 to 40, the release of 1.3 with its three RTL mends, the ECO's setup
sizing and third alignment round, its record, density and power, are
recorded in `release 1.3 <34-release-1.3.rst>`_.
