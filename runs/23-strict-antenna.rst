Strict antenna check and typical flat timing
============================================

The sign-off's antenna check, like the kit's own antenna deck, treats a gate
as protected once any layer up to TopMetal2 joins its net to diffusion, and
every driver's drain counts as such a diode. A net that collects its metal
on Metal2 and meets its driver only on Metal3 is then held to the ratio with
a diode (20,000) where the ratio without one (200) applies while Metal2 is
etched. The layout tool's own check at the top counted four nets into slice
inputs over the rule after detailed routing (runs/21), while OpenROAD's
check and the sign-off passed them, and the top's GDS had not been read by a
check that counts layer by layer.

We added ``make check-antenna`` to the project's checks. It writes a
run-time copy of the kit's deck (``checks/antenna/strict_deck.py``) in which
each layer's ratio is taken over the net as joined up to that layer, and is
zero once that net reaches more than 0.16 um2 of diffusion. Every net is then
held to the ratio without a diode. The script stops if any of its three edits
does not match the kit's deck exactly once. KLayout runs the copy on each
level's GDS as streamed, the top's with its four slices merged in, and
``checks/antenna/antenna_report.py`` counts the report's items rule by rule
and fails on any item or on any of the 31 rules missing from the report.

Self-test
---------

The case (``tests/cases/antenna/antenna_case.py``) places an inverter whose
input carries 400 um of 0.3 um Metal2, with a buffer 20 um away that joins
the wire only on Metal3.

.. list-table::
   :header-rows: 1

   * - Deck on the case
     - Items
     - Worst ratio
   * - the kit's deck as installed
     - 0
     -
   * - the strict copy (``make check-antenna-selftest``)
     - 12 (both of the inverter's gates, Metal2 to TopMetal2)
     - 496.9 (Ant.b, at most 200)

Release layouts
---------------

The strict copy ran first by hand on the GDS files of the release run
(runs/22), and then as ``make check-antenna`` of commit 5acfc32 in the
development build, made by ``make all`` at commit 54a2cee, whose final DEF
files of both levels are byte for byte those of the release run.

.. code-block:: text

   arq_slice strict antenna, 31 of 31 rules run
   antenna violations 0
   ANTENNA PASS
   arq_top strict antenna, 31 of 31 rules run
   antenna violations 0
   ANTENNA PASS

No gate of either level is over the ratio, so the four nets that the layout
tool counts are not over it in the GDS either. The deck reports only the
gates over the ratio, so the margin of the passing nets is not known. The
slice took 13 minutes and the top 28, each on one thread, since the deck's
net evaluation does not use KLayout's tiling threads.

Typical flat timing
-------------------

Flat timing now runs at the typical corner as well, for the chip's notes,
which gave no typical insertion delay or port register skew from flat
timing. On the same build:

.. list-table::
   :header-rows: 1

   * - Flat timing, func
     - Slow
     - Typical
     - Fast
   * - setup worst (ns)
     - +0.361
     - +1.717
     - +2.489
   * - hold worst (ns)
     - +0.231
     - +0.120
     - +0.052
   * - insertion delay (ns)
     - 3.508
     - 2.248
     - 1.561
   * - port register skew, both levels (ns, at most 0.30)
     - 0.251
     - 0.168
     - 0.122

Shift mode gives the same hold and skew, with setup +17.772, +18.504 and
+18.901 ns at the three corners.

Timing views
------------

The slice's timing views are written one corner a session
(``flow/views.tcl``), each with that corner's libraries and parasitics only.
The clock-to-output arc of ``frame_abort`` at the smallest load and slew
reads 2.080 ns in the slow view, 1.309 ns in the typical view and 0.875 ns in
the fast view, so no slow delay reaches the fast view that the top's hold
repair reads.

Clean checkout
--------------

A fresh clone of commit 42dd941, on a newly set up machine with build/ a
link to an empty folder, ran ``make release SIGNOFF_CORES=11``: the flow
from synthesis to GDS and the hand-off views with their readbacks, the whole
sign-off of the slice and then the top with the release bars, and then
``make -k checks``. It took 40 minutes; the strict antenna check ran the two
levels side by side, 6 minutes for the slice and 14 for the top.

.. code-block:: text

   SIGNOFF PASS arq_slice: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS arq_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   (report.json of each level: "release": true)
   slice figures: setup_slack_ns=0.38385 hold_slack_ns=0.12373 power_mw=11.276 die_area_um2=1.7582e+06
   top figures:   setup_slack_ns=0.49376 hold_slack_ns=0.074295 power_mw=77.767 die_area_um2=8.1838e+06
   SCAN SHIFT PASS: 9 chains (each level)
   FOUR-STATE PASS: 15 controls known in 427 samples
   rule clock_layers violations 0, padding 0, metal5_tracks 0 (each level)
   flat timing func: setup +0.361 (slow), +1.717 (typ), +2.489 (fast); hold +0.231, +0.120, +0.052
   port register skew slow  pass  0.251 ns over 1723 clock pins (0.30 ns), mode func
   arq_slice strict antenna, 31 of 31 rules run, antenna violations 0, ANTENNA PASS
   arq_top strict antenna, 31 of 31 rules run, antenna violations 0, ANTENNA PASS
   make release: rc=0

Every figure that the sign-off records equals the release's in
runs/signoff.csv, so the flow rebuilds the release layouts from the
repository alone on another machine. The utilization of 55.4% at placement
passes the targets script (56% within 4 points) and stays listed in
signoff/pending against the requirement's 56%.

Not run: a density check, and the strict deck on any layout other than the
release layouts.
