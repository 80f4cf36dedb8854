Run 025: release 1.5, the ECO on release 1.4's routed top
==========================================================

The change table of run 024 applied to release 1.4's final top (``build/top/6_final.odb``,
GDS ``612cecb423157a3b``) by scripted stages, at 8 threads:
``make route-eco views-eco eco-equiv``, then
``signoff run signoff/allier_top_eco.toml`` and ``make own-checks-eco``. The stages and the
configuration are those of this record's commit.

Stages
------

1. ``eco/connect.tcl`` moves 35 pins, 33 of ten spares and the D pin of ``read_data[2]`` and
   the SCD pin of a stage threshold, from their ties or old nets onto the nets of the change
   table (``eco/det_overflow.tcl``), stops if a touched
   net has wire above Metal4, takes the wires off the 28 touched nets and writes the
   connected DEF, the net list, the region to refill and the used-spares list.
2. ``eco/route.tcl`` reads that DEF in a scratch session and turns the other 51,028 nets
   into special wiring (985,827 shapes), which the router never moves. It takes the fill off
   Metal2 to Metal4 over the region (8,598 shapes) and routes the 28 nets on Metal2 to Metal4
   alone: global route 0.3 s, detailed route 3 s, no new violation and no antenna violation.
   The router's only markers are the 12 pixel pins at the notch's edge, which every release
   has.
3. ``eco/splice.py`` puts those 28 nets' wiring into the connected DEF and changes nothing
   else.
4. ``eco/final.tcl`` redoes the fill on Metal2 to Metal4 over the region (8,539 shapes),
   checks the fill's keep-outs, the placement and the antennas of the whole top, and writes
   the final database, DEF, netlists and the flow's extraction. Then the GDS, the views
   (the abstract compared equal to release 1.4's, byte for byte) and the netlist for the
   equivalence check.

The whole ECO runs in under a minute. No timing, hold or slew repair was needed, so no spare
buffer or inverter pair was used.

Results
-------

Sign-off on the ECO'd top, against release 1.4's (run 022), from each run's
``report.json`` and timing reports:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - release 1.4
     - release 1.5
   * - worst setup, func, slow / typical / fast (ns)
     - +0.327 / +1.914 / +2.462
     - +0.327 / +1.914 / +2.462
   * - worst hold, func, slow / typical / fast (ns)
     - +0.311 / +0.182 / +0.090
     - +0.311 / +0.182 / +0.090
   * - worst setup, shift, slow / typical / fast (ns)
     - +22.512 / +25.292 / +26.881
     - +22.512 / +25.292 / +26.881
   * - worst hold, shift, slow / typical / fast (ns)
     - +0.311 / +0.181 / +0.090
     - +0.311 / +0.181 / +0.090
   * - ``read_data[2]`` D, setup slow / hold fast (ns)
     - +1.254 / +0.409
     - +0.936 / +0.282
   * - flag D, setup slow / hold fast (ns)
     - none
     - +0.694 / +0.273
   * - flag SCD, hold fast; next register's SCD, hold fast (ns)
     - none; +0.142
     - +0.173; +0.140
   * - flag RESET_B, recovery slow / removal fast (ns)
     - none
     - +2.772 / +1.387
   * - power on the workload (mW)
     - 65.452
     - 65.460
   * - clock skew (ns)
     - 0.187
     - 0.187
   * - static IR drop
     - 0.090%
     - 0.090%
   * - cell area (um2)
     - 888,172
     - 888,172
   * - wire length (um)
     - 4,884,984
     - 4,886,329
   * - cells added, removed, moved, resized
     - none
     - 0, 0, 0, 0
   * - nets rerouted (goal 29)
     - none
     - 29: the 28 touched nets and the fill

The read term cost ``read_data[2]`` 0.318 ns of setup, against the 0.289 ns estimated before
the edit (run 024). No path of the change is among the worst, so every worst slack is release
1.4's.

Cells used, by cluster:

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - cluster
     - used
     - left
   * - 53
     - flop0 (the flag), nand2, nor2, inv, mux2, aoi21
     - buf, xor2, oai21, flop1, clock gate, ties, two diodes
   * - 49
     - nand2, nor2, mux2, aoi21
     - flop0, inv, buf, xor2, oai21, flop1, clock gate, ties, two diodes

Masks, from ``make check-eco-masks`` (the top cell's shapes and placed via cells of release
1.4's GDS against the ECO's):

.. code-block:: text

   layer 10/0 Metal2: 269765 shapes before, 269759 after, 103 removed, 97 added
   layer 10/22 Metal2: 135739 shapes before, 135691 after, 3820 removed, 3772 added
   layer 30/0 Metal3: 177069 shapes before, 177166 after, 59 removed, 156 added
   layer 30/22 Metal3: 94737 shapes before, 94720 after, 2604 removed, 2587 added
   layer 50/0 Metal4: 53575 shapes before, 53638 after, 22 removed, 85 added
   layer 50/22 Metal4: 90239 shapes before, 90245 after, 2174 removed, 2180 added
   cell VIA_Via1_XY: 2 placements removed, 9 added
   cell VIA_Via1_YY: 10 placements removed, 13 added
   cell VIA_Via2_YX: 53 placements removed, 84 added
   cell VIA_Via3_XY: 15 placements removed, 100 added
   MASKS PASS

So six masks change (Metal2, Metal3, Metal4, Via1, Via2, Via3). Metal1 and its fill stay as
they are, because the router reaches every pin by Via1 and the fill stage leaves Metal1
alone. ``make fault-eco-masks`` plants one box on Metal5 in a copy of the GDS, and the check
fails on it.

Sign-off, ``signoff/allier_top_eco.toml``:

.. code-block:: text

   PASS  frozen       14 of 14 items passed, 253 s
   PASS  equiv        6 of 6 items passed, 121 s
   PASS  rtl          6 of 6 items passed, 528 s
   PASS  lvs          13 of 13 items passed, 730 s
   FAIL  drc          3 of 9 items passed, 1296 s
   PASS  goals        14 of 14 items passed, 0 s
   PASS  faults       3 of 3 items passed, 32 s
   figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 29

The frozen check kept ports, pins, pin order, outline, placement, base layers and the clock
tree, with ``spare_053_flop0`` the one new sink that the except list names, and every layer
from Via4 up. The equivalence checks prove the ECO netlist equal to the resynthesized patched
RTL (``equiv``) and to the patched RTL (``rtl``), and the project's own equivalence run
(``make eco-equiv``) gives EQUIVALENT against the patched RTL. The faults check found all
three planted faults of the flag in the patched saturation run. drc fails only on the kit's
density windows over the notch, 7 AFil.g2 and 32 M1Fil.h to M5Fil.h markers as in release
1.4, which ``tb/pending`` lists for this configuration too. The first whole run also failed
``record``, because ``runs/signoff.csv`` had no row for the new configuration. A run with
``--record`` wrote them.

On the way
----------

* The first route found two spare output pins shut in by held Metal2 wiring, and the first
  equivalence run found ``read_data[2]``'s next state wrong on a decode net that the net
  search had matched on too few addresses. Both were fixed in the change table before this
  layout (run 024, "Revisions").
* The first layout redid the fill on Metal1 too, which changed the Metal1 mask with no
  Metal1 wire changed. The route now keeps Metal1's fill in place and the fill stage leaves
  Metal1 alone.

Not done here: the own checks and the clean-clone run are in run 026.
