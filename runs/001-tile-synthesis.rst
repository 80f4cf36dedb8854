Run 001: first synthesis of the tile
====================================

The tile RTL (``LANES`` = 8) was synthesized at the slow corner against
``constraints/allier_tile_func.sdc``, with registers kept under their RTL names and
polarity and the 56 instantiated clock gates kept. Command: ``make synth-tile``.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells
     - 9,042 (203 of them buffers and tie cells)
   * - registers
     - 2,616
   * - area
     - 188,245 um2 (68% in registers)
   * - slack by the synthesis estimate
     - +0.06 ns at 7.30 ns
   * - latest path
     - ``u_combiner.b_weight[1]`` to ``u_combiner.c_total[21]``

The tile is register-heavy. The chain buffers, the forward and return output registers and
the two feature contexts hold most of the flops, and every IHP flop has a reset pin.

Lanes
-----

``LANES`` is to be set within 6 to 10 to come nearest 14,000 cells a tile. We synthesized
copies of the package with ``LANES`` changed in ``build/`` only:

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - cells
     - registers
     - area
   * - 6
     - 8,749
     - 2,438
     - 177,681 um2
   * - 8
     - 9,042
     - 2,616
     - 188,245 um2
   * - 10
     - 9,949
     - 2,835
     - 205,533 um2

No setting within the accepted range reaches 14,000 cells. ``LANES`` = 10 comes nearest,
at 9,949. The count grows by about 300 cells a lane, because the chain and the feature
path have fixed widths (``FWD_W`` stays at 144 up to 9 lanes) and each lane adds only its
accumulator, window record and result field. The ceiling of 28,000 cells is far off at any
setting.

Not checked here: the count after scan, repair and the clock tree, which run 002 begins to
show.
