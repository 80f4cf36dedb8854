Run 023: release 1.4
====================

Release 1.4 is the layout of run 022 built from a clean clone. ``make signoff`` at 8 threads
ran in a clean clone of commit ``a3ad750`` beside the locked limits and rebuilt both levels
from synthesis to GDS and views in 53 minutes, its own checks included. Every GDS came out the same byte for
byte as in the working tree: the tile ``d72d7b0868f8a809``, the top ``612cecb423157a3b``. Later
commits change documents only.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS allier_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF OPEN allier_top (not signed off): 31 passed; open: drc; not applicable: frozen, rebuilt

Both runs compared their figures with ``runs/signoff.csv`` (record: 16 of 16 at the tile, 18 of
18 at the top). ``signoff run signoff/allier_tile.toml --release`` then passed in the clone, 29
checks. The top's only open check is drc, on the kit's density windows over the notch: 39
markers, all on windows that overlap the notch, listed in ``tb/pending`` with a 'tool:'
reason. ``--release`` allows nothing open, so it cannot pass at the top while those rows stand,
and it was not run there. The levels check and all nine goals of the top pass.

Own checks
----------

``make own-checks`` ran in the clone as the last step of ``make signoff``, on the same files
as run 022, and gave the same figures. Every check passed:

* flat timing at both corners in both modes: setup +0.327 ns, hold +0.081 ns;
* the spread between tiles: clock pins 0.036 ns and chain register means 0.039 ns at the slow
  corner, against 0.15 ns; ``make fault-tile-spread`` on release 1.4's top in the working tree
  fails the check in all eight lines, with ``u_tile1``'s mean 1.481 ns late;
* core skew 0.142 ns slow and 0.085 ns fast;
* IR split, current density, TopMetal2 spacing, channels and tile utilization;
* scan shift of the top: 8 chains, 18,789 registers;
* the tile's density, the density windows over the L (at least 29.18%), both spare checks;
* the stricter antenna reading: 0 markers on both GDS files.

Residual DRC
------------

``make check-drc-extra CHECK_OUT=build/checks_drc14`` on the top's GDS in the working tree,
the same file as the clone's, in a fresh folder of its own: the main table completed in 146 s
and the maximal table in 5,306 s at four threads, and the merged report of both holds 0
markers.

CI
--

``.ci/run`` with an empty home on a clean clone of ``eb1fce6``, whose flow is that of
``a3ad750``: 16 of 16 steps passed in 13 min 37 s.

Release 1.3 against release 1.4
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.3 (run 019)
     - release 1.4
   * - tile: chain inputs' hold and delay cells
     - 2,270 cells, 32,521 um2, 0.103 mW
     - 872 cells, 10,288 um2, 0.024 mW
   * - tile: scan inputs' hold and delay cells
     - 16 cells, 252 um2
     - 8 cells, 122 um2
   * - tile: cell area (goal)
     - 319,171 um2 (315,900, missed)
     - 294,648 um2 (305,000)
   * - tile: power (goal)
     - 9.547 mW (9.9)
     - 9.439 mW (9.484)
   * - tile: setup slow / hold fast, both modes
     - +0.096 / +0.046 ns
     - +0.250 / +0.036 ns
   * - tile: from the chain inputs, setup slow / hold fast
     - +0.096 / +0.046 ns
     - +0.364 / +0.062 ns
   * - top: cell area (goal 890,700 um2)
     - 888,290 um2
     - 888,172 um2
   * - top: power with the tiles (goal)
     - 65.45 mW (68.2)
     - 65.45 mW (65.69)
   * - top: setup slow / hold fast, both modes
     - +0.380 / +0.103 ns
     - +0.327 / +0.090 ns
   * - flat: hops between tiles, setup slow / hold fast
     - +1.388 / +1.098 ns
     - +1.909 / +0.611 ns
   * - spread between tiles, pins / chain register means, slow
     - 0.083 / 0.086 ns
     - 0.036 / 0.039 ns
   * - core skew, slow / fast
     - 0.180 / 0.078 ns
     - 0.142 / 0.085 ns
   * - top: global route overflow
     - 5 edges, 1 track
     - 2 edges, 1 track

The breakdown by group and the figures at each corner and mode are in runs 020 and 022. Of
release 1.3's top, only the worst slack of each check was kept, so run 022 compares the hops
and the spread on its layout with the top's view parasitics.
