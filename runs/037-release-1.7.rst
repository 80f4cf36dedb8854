Run 037: release 1.7
====================

Release 1.7 is commit ``d0bcc42``. We cloned it into a clean folder and ran
``make signoff THREADS=8`` there: the tile and the top, each from RTL to GDS and views, each
signed off, and the own checks after the top's sign-off run. ``make handoff`` followed in the
same clone, and ``signoff run signoff/allier_tile.toml --release`` ran there in a folder of its
own. CI ran on two other clean clones. Later commits change documents only.

Results
-------

Every GDS of the clone equals that of run 036, byte for byte:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - layout
     - GDS sha256 (first 16)
     - sign-off
   * - tile
     - ``47f24bcb6d2da916``
     - SIGNOFF PASS, 28 checks; ``--release`` PASS
   * - top
     - ``6191e3d23871d72a``
     - SIGNOFF OPEN on drc alone (the density windows over the notch)

.. code-block:: text

   SIGNOFF PASS allier_tile: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
   SIGNOFF OPEN allier_top (not signed off): 30 passed; open: drc; not applicable: lock, frozen, rebuilt

The clone has no lock folder beside it, so the lock check does not apply there. ``signoff
lock`` passes in the working copy. The top's open check holds the kit's 39 density window
markers over the notch, all 'tool:' rows as since release 1.4, for which ``make
check-density-windows`` stands in. Its goals (9 of 9) and record (18 of 18) pass. ``--release``
was not run at the top, because it allows nothing open.

The own checks ran after the top's sign-off run in the clone, and every one passed, with the
figures of run 036 (Allier-IIE own checks, "Release 1.7"). The whole ``make
signoff`` took 65 min 38 s at 8 threads, with CI and the residual DRC rules beside it for
part of it. ``make handoff`` in the clone then wrote both levels, 26 files, in 27 s:

.. code-block:: text

   # allier_tile: sign-off run build/signoff/allier_tile (report.json sha256 79ed35a4431f53dd), SIGNOFF PASS, signoff 1.6d
   # allier_top: sign-off run build/signoff/allier_top (report.json sha256 16095618c7a92d6c), SIGNOFF OPEN, signoff 1.6d
   # allier_top: 6 open items, which hand-off accepts only as faults of sign-off ('tool:') or as goals missed after three attempts
   manifest: 26 files of 2 levels in build/handoff/manifest.tsv
   HANDOFF MANIFEST PASS

The manifest's head names each of the six open density rules with its 'tool:' reason. Every
hand-off SDC matched sign-off's port slack (``HANDOFF SDC MATCH`` for both levels and modes).

``make check-drc-extra`` ran on the top's GDS (``6191e3d23871d72a``) of run 036 in
104 minutes, the main table in 140 s and the maximal deck in 102 minutes, and found 0 markers
in the merged report.

CI, ``.ci/run`` on clean clones with an empty home, passed 23 of 23 steps in 17 min 7 s on
``3dcdef2`` and in 22 min 41 s on ``d0bcc42``, the latter beside this run's sign-off, the
residual DRC rules and the own checks. On ``49af332``, which adds this record's first version,
it passed 23 of 23 in 18 min 48 s with nothing beside it.

Against release 1.6
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.6 (runs 032, 033)
     - release 1.7
   * - tile setup / hold, both modes (ns)
     - +0.192 / +0.074
     - +0.251 / +0.069
   * - tile forward data inputs: delay cells, setup in the slow view (mean / worst, ns)
     - 329, 1.071 / 1.410
     - 241, 0.698 / 0.884
   * - tile cell area, power
     - 289,246 um2, 8.724 mW
     - 286,487 um2, 8.699 mW
   * - top setup / hold, func (ns)
     - +0.332 / +0.088
     - +0.312 / +0.094
   * - top cell area, power
     - 890,899 um2, 62.44 mW
     - 878,667 um2, 61.86 mW
   * - top global route
     - 1 edge one track over
     - no edge over
   * - hops between tiles, flat, hold fast (ns)
     - +0.654
     - +0.523
   * - top sign-off
     - OPEN on drc ('tool:') and goals (cell area)
     - OPEN on drc ('tool:') alone
   * - hand-off
     - refused by the manifest
     - written, the top open on its 'tool:' rows
