Run 033: release 1.6
====================

Release 1.6 is commit ``eb5201b``. We cloned it into a clean folder and ran
``make signoff THREADS=8`` there: the tile and the top, each from RTL to GDS and views, each
signed off, and the own checks after the top's sign-off run. ``signoff run
signoff/allier_tile.toml --release`` ran in the clone in a folder of its own. CI ran beside it
on another clean clone of the same commit. Later commits change documents only.

Results
-------

Every GDS of the clone equals that of run 032, byte for byte:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - layout
     - GDS sha256 (first 16)
     - sign-off
   * - tile
     - ``b78b0b76be566c8b``
     - SIGNOFF PASS, 29 checks; ``--release`` PASS
   * - top
     - ``7d0cc4cb4b1f8215``
     - SIGNOFF OPEN on drc (the density windows over the notch) and goals (cell area)

.. code-block:: text

   SIGNOFF PASS allier_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF OPEN allier_top (not signed off): 30 passed; open: drc, goals; not applicable: frozen, rebuilt

The top's two open checks carry rows of ``tb/pending``. drc holds the kit's 39 density window
markers over the notch, all 'tool:' rows as in releases 1.4 and 1.5, for which
``make check-density-windows`` stands in. goals holds the cell area, 890,899 um2 against
890,700 um2, whose row gives the cause and the three attempts of run 032. That row is not a
'tool:' row, so release 1.6's top is open on a goal that the design misses, and
``--release`` was not run at the top.

The own checks ran after the top's sign-off run in the clone, and every one passed, with the
figures of run 032 (Allier-IIE own checks, "Release 1.6"). The whole ``make signoff`` took
61 minutes at 8 threads, with CI beside it for 23 of them. ``make handoff`` in the clone then
stopped at its manifest, which requires SIGNOFF PASS at both levels ("allier_top: the sign-off
run build/signoff/allier_top gave SIGNOFF OPEN, not PASS"), so no hand-off of release 1.6 was
written.

CI, ``.ci/run`` on a clean clone of ``eb5201b`` with an empty home, passed 22 of 22 steps in
23 min 9 s, with the sign-off run beside it at 8 threads. A second clean clone with only the top's stricter antenna
check beside it passed 22 of 22 in 19 min 15 s.

Against release 1.5
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.5 (runs 022, 025, 026)
     - release 1.6
   * - tile outline (um)
     - 823.68 x 570.78
     - 815.52 x 567.00
   * - tile setup / hold, both modes (ns)
     - +0.250 / +0.036
     - +0.192 / +0.074
   * - tile ``fwd_out_ready`` cone, slow (ns)
     - +0.364
     - +0.664
   * - tile cell area, power
     - 294,648 um2, 9.439 mW
     - 289,246 um2, 8.724 mW
   * - top setup / hold, func (ns)
     - +0.327 / +0.090
     - +0.332 / +0.088
   * - top setup / hold, scan shift (ns)
     - +22.512 / +0.090
     - +22.116 / +0.088
   * - top cell area, power
     - 888,172 um2, 65.46 mW
     - 890,899 um2, 62.44 mW
   * - global route of the top
     - 2 edges one track over, in the lower bank pin channel
     - 1 edge one track over, at the feature store's lower gap
   * - core skew, spread between tiles (slow)
     - 0.144 ns, 0.032 ns
     - 0.147 ns, 0.044 ns
   * - IR drop, tile and top
     - 0.045%, 0.090%
     - 0.052%, 0.084%
   * - spare pins reachable, tile and top
     - 1,110 of 1,152, 3,890 of 3,984
     - 1,152 of 1,152, 4,032 of 4,032

Not checked or not met
----------------------

* The top's cell area goal and a global route gate of zero outside the bank pin channels are
  not met (run 032).
* ``--release`` was not run at the top, which is open.
* ``make check-drc-extra`` was not run on release 1.6's top.
* ``make handoff`` stops at its manifest while the top's sign-off is open.
