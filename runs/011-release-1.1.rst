Run 011: release 1.1
====================

Release 1.1 is commit ``a8ba081``: release 1.0's RTL, tile and flow, with ECO 1 (run 010) on
the routed top. A fresh clone of it, beside the locked limits and with nothing built, was
taken through ``make signoff`` at 8 threads: release 1.0 from RTL to GDS and views at both
levels, the sign-off command and the own checks on it, then the ECO's stages on the clone's
own routed top, the ECO's sign-off run and ``make own-checks-eco``. The clone was then run
again with ``signoff run signoff/allier_top_eco1.toml --release``. Commits after ``a8ba081``
change documents only.

A first clone, of ``a2fcadb``, rebuilt release 1.0 with SIGNOFF PASS at both levels and the
own checks passing, and the ECO's layout byte for byte, but its ECO sign-off stopped at once:
its output folder held files of an interrupted run in the same path. That showed a fault of
``make signoff``: the recipes ran ``signoff run ...; echo $? > status`` in a shell with
``-e``, so a failing verdict ended the recipe before the own checks. ``a8ba081`` takes the
status with ``||`` instead, and the clone below was made in a fresh path.

.. list-table::
   :header-rows: 1

   * - step
     - time
     - verdict
   * - ``make signoff`` (release 1.0 at both levels, its own checks, ECO 1, its sign-off and
       own checks)
     - 77 min 16 s (at 8 threads, with CI running beside it for 15 minutes)
     - SIGNOFF PASS at all three runs, both sets of own checks pass
   * - ``signoff run signoff/allier_top_eco1.toml --release``
     - 11 min 20 s
     - SIGNOFF PASS

Report lines::

    SIGNOFF PASS allier_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS allier_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS allier_top_eco1: 33 passed; not applicable: rebuilt
    SIGNOFF PASS allier_top_eco1: 33 passed; not applicable: rebuilt   (--release)

The clone lies beside the locked limits, so ``lock`` passed in every run, and ``record`` found
the main figures of each within 2% of ``runs/signoff.csv``. The figures are those of run 010
and, for the tile and release 1.0's top, of runs 008 and 009: setup +0.079 ns (tile), +0.220
ns (top of 1.0) and +0.223 ns (top of 1.1), hold +0.030, +0.085 and +0.085 ns, 122 cells added
and 274 nets rerouted by the ECO, 86.76 mW, static IR drop 0.103% at the top.

Layouts
-------

The clone rebuilt the layouts byte for byte (first 16 digits of sha256):

.. list-table::
   :header-rows: 1

   * - file
     - clone
     - run 008, 009 and 010
   * - tile GDS
     - ``1a8881403d6bc5e4``
     - ``1a8881403d6bc5e4`` (release 1.0)
   * - top GDS of release 1.0
     - ``99fd21ea93cba232``
     - ``99fd21ea93cba232`` (release 1.0)
   * - top GDS of release 1.1
     - ``a6eb40c06ca64faa``
     - ``a6eb40c06ca64faa`` (run 010)

R28
---

Releases are named by commit. Release 1.0 is ``9791627``, and its figures come from the
layouts of run 008, which the clone of ``9791627`` (run 009) and this clone rebuilt byte for
byte. After ``9791627``, ``5d17dc9`` joined the tile's ``scan_en`` buffers to the supplies at
placement (the placed tile's check in CI needs it; the routed tile is unchanged) and
``d35f07d`` changed how the residual DRC rules are judged. Release 1.1's figures come from the
stages of ``814d261`` (run 010), which this clone of ``a8ba081`` rebuilt; between the two
only documents, the tools' README, the hand-off manifest and the status handling of
``make signoff`` changed.

CI
--

``.ci/run`` (``make ci``, 14 steps, the ECO's bench, coverage, mutants and saturation run
among them) passed on a fresh clone of ``a8ba081`` with an empty home folder in 881 s (15
minutes), with the release clone's ``make signoff`` running beside it. It took 964 s on
``a2fcadb`` and 753 s on ``2e36638`` under the same load.
