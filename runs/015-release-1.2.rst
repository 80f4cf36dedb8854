Run 015: release 1.2
====================

Release 1.2 is commit ``65919b3``. A clean clone of it, beside the locked limits, ran
``make signoff`` at 8 threads in 42 min 01 s with exit 0:

* the tile from RTL to GDS and views, its own checks, and SIGNOFF PASS (29 checks, the lock
  and the record included);
* the top from RTL to GDS and views, SIGNOFF PASS (32 checks), and ``make own-checks``, which
  passed at both levels.

Every GDS came out the same byte for byte as in run 014. The tile's, ``1a8881403d6bc5e4``, is
also that of releases 1.0 and 1.1, and the top's is ``2d1885ed7702253a``. In the same clone,
``signoff run signoff/allier_tile.toml --release`` and ``signoff run signoff/allier_top.toml
--release`` both gave SIGNOFF PASS (29 and 32 checks), with nothing pending in the sign-off
command's sense.

CI (``.ci/run``, with an empty ``HOME``) passed its 16 steps on another clean clone of
``65919b3`` in 17 min 33 s, while the release clone ran beside it. The proofs, the port
comparison and the planted faults of release 1.2 are among the steps.

``make handoff`` on the same layout wrote 24 files for the two levels, and its manifest names
both sign-off runs as PASS (``HANDOFF MANIFEST PASS``).

Excerpts of the clean clone's log:

.. code-block:: text

   SIGNOFF PASS allier_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS allier_top: 32 passed; not applicable: frozen, rebuilt
   FLAT TIMING PASS
   SCAN SHIFT PASS: 8 chains, 18789 registers
   antenna allier_top (build/checks/antenna/top.lyrdb): 0 markers, 0 rules, 0 nets
   real	42m0.940s

Commits after ``65919b3`` change documents only.

Residual DRC rules
------------------

``make check-drc-extra CHECK_OUT=build/checks_drc12`` ran the kit's residual rules (the
``sg13g2_maximal`` table) on the top's GDS of run 014, the same bytes as the release's
(``2d1885ed7702253a``), outside CI. The table completed in 5,447 s at four threads with no
marker (``build/checks_drc12/drc_extra/6_final_allier_top_sg13g2_maximal.lyrdb``).

The kit's script also runs its main table first, which sign-off's ``drc`` check already
covers. That table completed in 239 s, but an earlier, stopped run of the same target in the
same folder outlived its stop, wrote a merged report there at its own end and took the main
table's report with it, so the kit's script could not merge the two and the main table's
markers of this run were not read. The earlier run had started on an older layout, and its
merged report is not a result. The target passed, since it judges the residual table.
