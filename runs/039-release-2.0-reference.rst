Run 039: release 1.7's netlists through the tree stage at 6.666 ns
==================================================================

The flow repairs setup and places hold cells only at the tree stage, so a placed slack says
little about sign-off. Before any layout of release 2.0 was judged, release 1.7's synthesized
netlists were taken once through floorplan, placement and the tree stage at 6.666 ns, with
release 1.7's flow and the grade's constraints (commit ``196963a``, where the constraints had
taken ``GRADE`` and nothing else had changed). Each later idea is judged against this
reference after the tree stage's repair, and detailed routing was to start when the tree
stage's setup at 6.666 ns is no worse than release 1.7's tree stage at 7.30 ns.

Command, in a checkout of ``196963a`` with release 1.7's netlists and tile views (run 037's
clean clone of ``d0bcc42``) copied into ``build/`` and held by ``-o``:

.. code-block:: sh

   make -o build/tile/synth/allier_tile.v -o build/top/synth.v -o build/tile/views/... \
       build/tile/4_cts.odb build/top/4_cts.odb THREADS=8

Both levels reached the tree stage in 32 s.

.. list-table::
   :header-rows: 1

   * - level, tree stage
     - release 1.7 at 7.30 ns
     - release 1.7's netlist at 6.666 ns
   * - tile setup / hold (ns)
     - +0.148 / +0.060
     - +0.105 / +0.061
   * - tile cell area (um2)
     - 283,391
     - 282,847
   * - top setup / hold (ns)
     - +0.792 / +0.100
     - +0.327 / +0.100
   * - top cell area (um2)
     - 872,418
     - 876,733
   * - top clock buffers (um2)
     - 26,750
     - 30,115

At 6.666 ns the tile's stage stops at its setup margin of 0.05 ns with +0.105 ns, and the top's
at +0.327 ns, limited by the feature store's read registers. The tree builder took a sharper
slew aim at the shorter period, and the top's clock buffers grew by 3,365 um2 on the same
placement. Release 1.7's +0.792 ns at the top was not a repaired figure: its repair found two
ends under the margin and resized 1,799 cells, which left the stage far above it.

The gate of the tile is met in run 040 with a setup margin of 0.20 ns at the tree stage
(+0.219 ns). The top's is not met: its layouts of run 040 stopped between +0.354 and +0.489 ns
at the tree stage, first on the feature store's read registers and, once those were clocked
early, on the paths from ``m_axis_det_tready`` into the detection words (+0.49 ns in the kept
layout), whose external delay of 3.6 ns does not shrink with the period. A tree-stage margin
of 0.80 ns reached only +0.380 ns and cost 8,500 um2. Detailed routing went ahead on those
layouts, and sign-off decided: +0.295 ns at 150 MHz on the kept layout (run 040).

Not done: the reference was not routed, and its sign-off was not run.
