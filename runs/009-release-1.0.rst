Run 009: release 1.0
====================

Release 1.0 is commit ``9791627``. A fresh clone of it, with nothing built, was taken through
``make signoff`` at 8 threads: both levels from RTL to GDS and views, the sign-off command on
each, and ``make own-checks``. The clone was then run again with ``--release`` at both levels,
from a folder beside the locked limits so that the ``lock`` check ran too. The layouts of the
release are byte for byte those of run 008 (top GDS ``99fd21ea93cba232``, tile GDS
``1a8881403d6bc5e4``, first 16 digits of sha256).

.. list-table::
   :header-rows: 1

   * - step
     - time
     - verdict
   * - ``make signoff`` (build, sign-off of both levels, own checks)
     - 37 min 59 s
     - SIGNOFF PASS at both levels, own checks pass
   * - ``signoff run signoff/allier_tile.toml --release``
     - 2 min 36 s
     - SIGNOFF PASS
   * - ``signoff run signoff/allier_top.toml --release``
     - 12 min 2 s
     - SIGNOFF PASS

Report lines::

    SIGNOFF PASS allier_tile: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS allier_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
    SIGNOFF PASS allier_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults   (--release)
    SIGNOFF PASS allier_top: 31 passed; not applicable: frozen, rebuilt, faults                    (--release)

The first two ran in the clone's first folder, where the locked limits are not beside it, so
``lock`` had nothing to compare. In the ``--release`` runs ``lock`` passed at both levels and
``record`` found every main figure within 2% of ``runs/signoff.csv`` (16 of 16 in the tile,
18 of 18 at the top).

Figures of the release
----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - tile
     - top
   * - setup WNS, slow corner, both modes
     - +0.079 ns
     - +0.220 ns (+25.95 ns in scan_shift)
   * - hold WNS, fast corner, both modes
     - +0.030 ns
     - +0.085 ns
   * - TNS
     - 0
     - 0
   * - static IR drop (sign-off)
     - 0.039%
     - 0.103%
   * - mutants caught, all / control
     - 100% / 100%
     - 96.7% / 90%
   * - die
     - 470,140 um2
     - box 7,366,377 um2, L 5.525 mm2

Confirmations from ``make own-checks`` in the same clone:

* pin alignment: 287 of 287 east chain pins on their west partner's layer and track;
* inter-tile channels: three of 19.20 um (at most 20), with no cells;
* tile utilization: 54.0% at the floorplan, 67.1% routed without fill (at most 70%);
* core skew across the four tiles: 0.238 ns slow, 0.135 ns fast (limit 0.6, aim 0.3);
* IR-drop split: tile 0.039% and top 0.090% on VDD, tile 0.037% and top 0.103% on VSS,
  0.129% and 0.140% together (shares 1.0%, 2.0% and 3.0%);
* flat timing with every loaded net annotated, the stricter antenna deck with no marker on
  either GDS, and the scan shift through all eight chains (19,126 registers).

``make handoff`` on the same layouts writes 24 files for the two levels with a manifest that
names these sign-off runs (Allier-IIE integration notes). The kit's residual DRC rules found no
marker on the top's GDS (run 008, ``make check-drc-extra``).

Later commits change documents, the placed-tile check's supply connection of the tile's
``scan_en`` tree and a comment in the top's clock-tree script. The tile's routed GDS rebuilt
with that change equals the released one byte for byte, and CI passed on a clean clone of
``5d17dc9`` in 6 min 41 s (12 of 12 steps).

Not checked
-----------

* Metal density at either level.
* Static IR drop over real bumps; the grid is fed over every TopMetal2 pin.
* The top's ``scan_en`` skew in sign-off, which holds the enable constant.
* Three mutants survive at the top (two that no top input reaches, one whose conditions
  cannot meet in a pool of 64).
* The flow's own router marks the 12 pixel pins on the notch's edge against the notch, a
  fault of its model (``tools/notch_case``); sign-off's routing check, DRC and LVS are clean.
