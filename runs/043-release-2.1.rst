Run 043: release 2.1
====================

Release 2.1 is commit ``76f9367``. ``make signoff THREADS=8`` in the working tree built
both levels from RTL to GDS and views at ``GRADE=150`` (layout D of run 042), ran the four
sign-off runs and the own checks in both grades. The figures were then written to
``runs/signoff.csv`` by a second run of each configuration with ``--record``, which gave the
same verdicts. ``make handoff`` then wrote both levels (30 files, HANDOFF MANIFEST PASS).

A clean clone of ``76f9367`` then ran ``make signoff THREADS=8`` in 113 min 33 s and ``make
handoff`` in 58 s. Every GDS was the same byte for byte, the four runs gave the verdicts below
with the record check passing (the lock check is not applicable in a clone outside the
project's folder, and passed in the working tree), every own check passed in both grades, and the hand-off wrote 30 files
with HANDOFF MANIFEST PASS.

.. code-block:: text

   SIGNOFF PASS allier_tile: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS allier_tile_150: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
   SIGNOFF OPEN allier_top (not signed off): 30 passed; open: drc; not applicable: lock, frozen, rebuilt
   SIGNOFF OPEN allier_top_150 (not signed off): 30 passed; open: drc; not applicable: lock, frozen, rebuilt

The top's runs before the record failed only its record check, on the wire length (4.815e+06
um against release 2.0's 4.922e+06), which ``--record`` then wrote. The density windows over
the notch were tried again and are still open ('tool:'): the deck's 39 window markers all lie
on windows that overlap the notch, and ``make check-density-windows`` judges every window over
its part inside the L (lowest 26.89%, Metal5). GDS: tile ``470561e8cc3b0013``, top
``0d9f0057109bacb2``, the same as layout D's in its own build folder.

Against release 2.0
-------------------

Slack in ns, power in mW, area in um2.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0, 137 / 150 MHz
     - 2.1 at 137 MHz
     - 2.1 at 150 MHz
   * - tile setup, slow
     - +0.244
     - +0.223
     - +0.223
   * - tile hold, fast
     - +0.051
     - +0.055
     - +0.055
   * - tile power
     - 8.731 / 9.561
     - 8.652
     - 9.475
   * - tile cell area
     - 287,091
     - 288,263
     - the same
   * - top setup, slow
     - +0.929 / +0.295
     - +0.929
     - +0.295
   * - top hold, fast
     - +0.100
     - +0.100
     - +0.100
   * - top power
     - 61.46 / 67.30
     - 61.48
     - 67.33
   * - top cell area
     - 886,799
     - 887,653
     - the same
   * - top clock skew
     - 0.201
     - 0.207
     - 0.207
   * - top IR drop
     - 0.084% / 0.092%
     - 0.083%
     - 0.091%

The tile's synthesis is 203,761 um2 against its goal of 205,400 (release 2.0: 202,004), with
the two new edge bits of each slot in both contexts and their compares. The top is 854 um2
larger than release 2.0's and keeps every goal, 4,947 um2 under the area goal and 1.18 and
1.22 mW under the power goals.

Own checks
----------

Every own check passed in both grades, the four-state check among them (Allier-IIE own checks,
"Release 2.1"). The reset arcs' groups found no path out of the core's domain through a clear
pin, except the configuration reset into the AXI4-Lite outputs (+5.794 and +4.526 ns setup,
+1.157 ns hold). The stricter antenna reading found 0 markers on both GDS files, and ``make
check-drc-extra`` found 0 markers on the top's GDS in 132 minutes. ``signoff run --release``
passed at the tile in both grades.

Bench, proofs and comparison
----------------------------

* ``make bench-top``: bench 16 of 16, coverage 98.7% of lines and 97.4% of branches, mutants
  29 of 30 and 16 of 20; survivors 2, 91, 95, 100 and 102.
* ``make proofs``: every unit equal to release 1.1 with the mends, the top equal to release 1.5
  with the mends, both properties proved. ``make tile-proof``: all four parts.
* ``make port-compare``: all 13 runs, the saturation run included, equal at every port to
  release 1.5 with the mends.
* ``make proof-faults``: all ten planted faults caught.

CI
--

``.ci/run`` on a clean clone of ``76f9367`` passed 30 of 30 steps in 28 min 9 s, with the clean
clone's ``make signoff`` running beside it on the same machine. The new steps are ``xcheck``,
``fault-xcheck`` and ``fault-reset-arcs``.

Not checked
-----------

* ``--release`` at the top, whose density windows stay open.
* The SRAM read paths apart from the whole setup WNS (run 040's table was not made again).
* Mutant 100 stands as a survivor on an argument (Allier-IIE verification, "Mutants").
