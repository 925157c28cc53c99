Release rebuild on a new machine and density rules
==================================================

Two runs on the layouts of the release flow: a ``make release`` on another
newly set up machine, and the sign-off's DRC with the kit's density rules
added, which no earlier run had used.

Rebuild
-------

The checkout of commit 9b92f97 (the flow of the release, commit a1517f2, with
later records and checks), with no untracked or ignored file but build/, a
link to an empty folder, ran ``make release SIGNOFF_CORES=11``: synthesis to
GDS at both levels, the hand-off views with their readbacks, the whole
sign-off of the slice and then the top with the release bars, and then
``make -k checks``. It took 42 minutes and exited 0.

.. code-block:: text

   SIGNOFF PASS arq_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS arq_top: 31 passed; not applicable: frozen, rebuilt, faults
   slice figures: setup_slack_ns=0.38385 hold_slack_ns=0.12373 power_mw=11.276 die_area_um2=1.7582e+06
   top figures:   setup_slack_ns=0.49376 hold_slack_ns=0.074295 power_mw=77.767 die_area_um2=8.1838e+06
   port register skew slow  pass  0.251 ns over 1723 clock pins (0.30 ns), mode func
   port register skew fast  pass  0.122 ns over 1723 clock pins (0.30 ns), mode func
   ANTENNA PASS (each level)
   make release: rc=0

The sign-off's figures equal those of runs/22 and runs/23. Each level has
one check more than there, the lock check, which compares the limits files
with the specification's copy; it ran and passed here, where those runs
printed it as not applicable. The final DEF files of this build, whose
content a later rebuild can be held to (the GDS files carry the time they
were written, so their checksums differ from run to run), are:

.. code-block:: text

   b21bc2f0d52f40448e307426ab4782b46f3bcd74f768d9529ba166643ac06084  build/arq_slice/17_eco.def
   b5c3b9edaf1b265691793fca7506e7c2cc5997827f17832769d8f84c7a555405  build/arq_top/17_eco.def

Density rules
-------------

The layouts hold filler cells and no metal fill, and the chip's fill is to
cover the block's outline (doc/integration.rst). No run had read the kit's
density rules on them, so the chip team did not know how much fill each
layer needs, nor whether any layer is over a maximum, which fill cannot
mend. ``make density`` runs the sign-off's DRC with ``density = true``
(``signoff/density/arq_slice.toml`` and ``arq_top.toml``, each the level's
own configuration with that one key added) on the GDS files of the rebuild
above, each into build/signoff/density_LEVEL, and prints the kit's density
table. The GDS that the density rules read holds the SRAMs' own layout and,
at the top, the four slices'. The kit's density deck ran its 37 rules at
each level. The target fails, since the minimum rules
fail on an unfilled layout.

.. list-table:: Global density, from the kit's table
   :header-rows: 1

   * - Layer
     - Slice
     - Top
     - Rule (min / max)
   * - Activ
     - 33.46%
     - 32.21%
     - 35% / 55%
   * - GatPoly
     - 22.48%
     - 21.45%
     - 15% / none
   * - Metal1
     - 27.13%
     - 26.14%
     - 35% / 60%
   * - Metal2
     - 21.91%
     - 20.86%
     - 35% / 60%
   * - Metal3
     - 22.41%
     - 20.58%
     - 35% / 60%
   * - Metal4
     - 21.28%
     - 20.19%
     - 35% / 60%
   * - Metal5
     - 7.79%
     - 7.17%
     - 35% / 60%
   * - TopMetal1
     - 47.41%
     - 45.53%
     - 25% / 70%
   * - TopMetal2
     - 0.00%
     - 9.64%
     - 25% / 70%

The report's items, with the lowest window of each windowed rule (800 x 800
um, read from the report database's window values):

.. list-table::
   :header-rows: 1

   * - Rule
     - Slice
     - Top
   * - AFil.g, M1.j to M5.j, TM2.c (global minimum)
     - fail
     - fail
   * - M1Fil.h (25% in any window)
     - 3 windows, lowest 23.45%
     - 13 windows, lowest 19.84%
   * - M2Fil.h
     - 6 windows, lowest 12.26%
     - 30 windows, lowest 10.84%
   * - M3Fil.h
     - 5 windows, lowest 9.95%
     - 28 windows, lowest 7.61%
   * - M4Fil.h
     - 6 windows, lowest 7.29%
     - 30 windows, lowest 5.41%
   * - M5Fil.h
     - 8 windows, lowest 4.55%
     - 45 windows, lowest 3.69%
   * - every maximum rule (AFil.g1, AFil.g3, M1.k to M5.k, M1Fil.k to
       M5Fil.k, TM1.d, TM2.d, LBE.i), and AFil.g2, GFil.g, TM1.c and the
       seven slit rules Slt.i
     - pass
     - pass

Every item that fails is a minimum. No layer and no window is over its
maximum, so the chip's fill can bring each layer into range without a change
to the block. Metal5 needs the most (7.8% in the slice, where every fourth
track is kept free for the chip); TopMetal2 holds no shape in the slice and
only the top's supply stripes at the top.

The figures above are those of ``make density`` of commit 92bd9b2, which ran on
the rebuild's GDS files (the slice's DRC in 10 minutes, the top's in 26, at
eight cores), and exited with make's status 2 for the failed recipe, as
the target is written to do. Copies of the two configurations had run once
before from a scratch folder, with the same items and the same table.
