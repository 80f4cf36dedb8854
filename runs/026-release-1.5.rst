Run 026: release 1.5
====================

Release 1.5 is release 1.4's tile and top, rebuilt from ``rtl/`` and the flow, with the ECO of
run 025 applied to the top. We cloned commit ``dd42eee`` into a clean folder and ran
``make signoff THREADS=8`` there: the tile, release 1.4's top and the ECO'd top, each to GDS and
views, each signed off, and the own checks after each sign-off run. It took 103 minutes at 8 threads, with CI running beside it for 16 of them. Later
commits change documents only, and add ``make eco-find-nets``, which repeats run 024's net
search and builds nothing.

Results
-------

Every GDS of the clone equals the working tree's, byte for byte:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - layout
     - GDS sha256 (first 16)
     - sign-off
   * - tile
     - ``d72d7b0868f8a809``
     - SIGNOFF PASS, 29 checks; ``--release`` PASS
   * - release 1.4's top
     - ``612cecb423157a3b``
     - SIGNOFF OPEN on drc alone (the density windows over the notch)
   * - release 1.5's ECO'd top
     - ``99306e9eb4c11237``
     - SIGNOFF OPEN on drc alone (the same windows), 32 checks passed

.. code-block:: text

   SIGNOFF PASS allier_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF OPEN allier_top (not signed off): 31 passed; open: drc; not applicable: frozen, rebuilt
   SIGNOFF OPEN allier_top_eco (not signed off): 32 passed; open: drc; not applicable: rebuilt

``signoff run signoff/allier_tile.toml --release`` passed in the clone, in a folder of its own
so that the ECO's levels check kept reading the tile's run. ``--release`` cannot pass at
either top while the 'tool:' rows of the density windows stand, so it was not run there.

Own checks in the clone passed at both tops (``make own-checks`` after release 1.4's top,
``make own-checks-eco`` after the ECO'd top). On the ECO'd top, with sign-off's parasitics:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - result
   * - flat timing
     - func setup +0.327 ns (slow, bank 0's read data into the hub), hold +0.081 ns (fast,
       ``s_axis_pix_tdata[0]`` into the builder); shift setup +22.59 ns; all as release 1.4
   * - core skew, spread between tiles
     - 0.142 ns slow and 0.085 ns fast; clock pins 0.036 ns and 0.025 ns, chain register means
       0.039 ns and 0.033 ns
   * - scan shift
     - 18,790 registers in 8 chains, core chain 6 at 2,454
   * - spares
     - 10 used and 1,484 unused, every check of both lists passing
   * - density windows, antennas
     - 0 window failures, lowest 29.18%; 0 markers in the stricter reading
   * - four-state check of the patched RTL, masks
     - XCHECK PASS; Metal2 to Metal4 and Via1 to Via3 alone

CI (``.ci/run`` with an empty home, on another clean clone of ``dd42eee``) passed 18 of 18
steps in 15 min 40 s, the patched saturation run and its 34 mutants among them, while the
sign-off clone ran beside it.

Release 1.5 against release 1.4
-------------------------------

From the ECO's sign-off against release 1.4's top, both in the clone:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - release 1.4
     - release 1.5
   * - worst setup and hold, func, slow / fast (ns)
     - +0.327 / +0.090
     - +0.327 / +0.090
   * - ``read_data[2]`` D, setup slow / hold fast (ns)
     - +1.254 / +0.409
     - +0.936 / +0.282
   * - flag D, setup slow / hold fast (ns)
     - none
     - +0.694 / +0.273
   * - power (mW), clock skew (ns), IR drop
     - 65.452, 0.187, 0.090%
     - 65.460, 0.187, 0.090%
   * - cells used, by cluster
     - none
     - 53: flop0, nand2, nor2, inv, mux2, aoi21; 49: nand2, nor2, mux2, aoi21
   * - nets rerouted, masks changed
     - none
     - 29; Metal2 to Metal4 and Via1 to Via3

Open
----

* The density windows over the notch at both tops ('tool:' rows in ``tb/pending``), so neither
  top is signed off. ``make check-density-windows`` stands in, lowest 29.18% (Metal3).
* R49: the top's global-route gate stays at release 1.3's until the next relayout finds the
  cause at the lower bank pin channel's mouth.
* R45 to R47, the tile's forward buffer, and the earlier limits of the README.
* The flag is set only by a saturated count, so sign-off's bench runs on the ECO's netlists
  never set it. The patched saturation run, its faults and its mutants cover it on the
  patched RTL.
