Run 032: release 1.6, the tile with its forward buffer gated
============================================================

Both levels were laid out again on the RTL of release 1.6: the tile's forward buffer behind
clock gates of eight registers (``allier_tile_fwd_buffer``), the tile's outline derived again
from its cells at 0.54, and the top inside its frozen outline with release 1.5's flag
synthesized from ``rtl/``. The goals are those of run 028. Commands, at 8 threads:
``make route-tile views-tile check-final-tile check-scan-tile route-top views-top``, then
``signoff run signoff/allier_tile.toml --record``, ``signoff run signoff/allier_top.toml
--record`` and ``make own-checks``.

Tile
----

The tile gives SIGNOFF PASS, 28 checks, with every goal met (``build/signoff/allier_tile``).
Its floorplan sized the core at 148 rows of 1,679 sites (805.92 x 559.44 um, utilization
0.5399), one row and 17 sites less than release 1.5's, and 287 of 287 east pins lie on their
west partners' tracks.

The first layout stopped at global route in the port diode stage: two gates behind Metal2 pins
on neighbouring tracks in the top row shut each other's diodes out of every row within
reach. The stage now places the diodes of gates in the edge rows first, and a gate behind a
Metal2 pin may still move along its row until its own diode is placed. 379 diodes went in,
the farthest 7.59 um from its gate.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.5 (run 022)
     - release 1.6
   * - outline (um)
     - 823.68 x 570.78
     - 815.52 x 567.00
   * - setup, slow / typical / fast, both modes (ns)
     - +0.250 / +0.718 / +0.991
     - +0.192 / +0.672 / +0.954
   * - hold, slow / typical / fast, both modes (ns)
     - +0.204 / +0.116 / +0.036
     - +0.236 / +0.138 / +0.074
   * - ``fwd_out_ready`` cone, slow, sign-off's parasitics (ns)
     - +0.364 at the worst out register
     - +0.664 at the worst gate enable, +0.721 at the worst register
   * - **cell area** (goal 294,300 um2)
     - 294,648 um2
     - **289,246 um2**
   * - routed utilization
     - 64.3%
     - 64.2%
   * - **power** (goal 9.007 mW)
     - 9.439 mW, clock 2.590 mW
     - **8.724 mW**, clock 2.427 mW
   * - clock skew (goal 0.170 ns)
     - 0.104 ns
     - 0.105 ns
   * - IR drop (goal 0.060%)
     - 0.045%
     - 0.052%
   * - global route
     - no edge over
     - no edge over
   * - cells, synthesis and placed
     - 9,984 and 14,362
     - 9,451 and 13,633

The saving in area is 5,402 um2 against the 2,724 um2 that run 028 predicted, and in power
0.715 mW against 0.463 mW. Logic lost 3,885 um2, the multiplexers less the 40 gates as run 028
counted them. The hold repair did not follow run 028's prediction of 149 added cells: on the
forward data inputs it placed 247 ``dlygate4sd3_1`` and 64 ``dlygate4sd2_1`` (release 1.5: 115,
20 and 20 ``dlygate4sd1_1``), but fewer hold cells elsewhere, so the tile's hold cells came to
9,502 um2 against 10,498 um2. The forward inputs' setup in the tile's slow view rose by
0.33 ns on average and 0.84 ns at most, which the top feels (below).

The ``fwd_out_ready`` cone was read on sign-off's parasitics and effective constraints at the
slow corner before the layout was kept. It now ends at the 20 out gates' enables, whose clock
pins lead their registers by about 0.25 ns, and keeps +0.664 ns there (Classifier tile
constraints, "Forward and return chain").

Top
---

The top's floorplan takes its outline from the frozen figures. The tile row keeps its west
access of 316.32 um and its 19.20 um channels, the east access grows to 62.88 um, and the
band above the tiles to 412.02 um. Every SRAM, ``u_tile0`` and every pin keep release 1.5's
places, and ``make check-pins-top`` on the final LEF finds 0 of 186 pins different.

Global route first stopped on its gate: six edges over, three of them inside the lower bank
pin channel and one two tracks over at the feature store's lower gap, although run 030's
repeater move was in. The channel's congestion report named the banks' read data and
addresses beside nets of the scheduler's pool and repair buffers, whose cells the placer had
put in the channel's middle (1,166 logic cells in the lower channel at the tree stage). We
made three changes and judged each at global route:

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - change
     - global route
   * - none (the committed floorplan of run 030)
     - 6 edges, 3 in the channels, up to 2 tracks
   * - the channels' middle at 20% instead of 40%
     - 2 edges at the feature store's lower gap, up to 2 tracks
   * - and the gaps between SRAMs also closed on TopMetal1
     - 1 edge one track over at the same gap, kept
   * - or the gaps opened below the macros instead
     - 2 edges, up to 4 tracks, dropped
   * - or the gaps' margin doubled
     - 2 edges one track over at tile 0's west pins, dropped

So the channels are clear, but the gate of zero everywhere is not met, and the stage still
allows one track outside the channels. Detailed routing cleared the edge.

The top is SIGNOFF OPEN on two checks (``build/signoff/allier_top``). drc holds the kit's
density windows over the notch, 39 markers, which the 'tool:' rows of ``tb/pending`` carry as
in release 1.4. goals misses the cell area goal by 199 um2 (below). Every other check passes,
levels and the five planted faults included.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.5 (run 025)
     - release 1.6
   * - setup, slow / typical / fast, func (ns)
     - +0.327 / +1.914 / +2.462
     - +0.332 / +1.959 / +2.514
   * - hold, slow / typical / fast, func (ns)
     - +0.311 / +0.182 / +0.090
     - +0.285 / +0.183 / +0.088
   * - hold, fast, scan shift (ns)
     - +0.090
     - +0.088
   * - **cell area** (goal 890,700 um2)
     - 888,172 um2
     - **890,899 um2, not met**
   * - routed utilization
     - 55.6%
     - 55.2%
   * - **power** (goal 64.10 mW)
     - 65.46 mW, of which macros 39.94 mW
     - **62.44 mW**, of which macros 37.08 mW
   * - clock skew (goal 0.250 ns)
     - 0.187 ns
     - 0.186 ns
   * - IR drop (goal 0.120%)
     - 0.090%
     - 0.084%
   * - global route
     - 2 edges one track over, in the lower channel
     - 1 edge one track over, at the feature store's gap
   * - synthesis cells, placed cells
     - 35,556 and 51,823
     - 36,420 and 51,884
   * - spare clusters
     - 83
     - 84

Cell area of the top
--------------------

Run 028 kept release 1.4's area goal, since the tiles are macros at the top. By group the top
grew by 8,936 um2 of logic and 4,019 um2 of clock buffers, and lost 11,879 um2 of repair
buffers. The logic comes from synthesis on the new tile views: with release 1.4's tile views
synthesis gives 35,581 cells, with release 1.6's 36,445, and with release 1.6's views but
release 1.4's timing on tile 0's 157 forward data pins 35,443 cells and 9,082 um2 less. Those
pins are driven from the scheduler, and their setup in the tile's view rose with the two delay
cells that now carry their hold.

Three attempts to win back the 199 um2, each on a copy of the flow:

* power recovery at global route down to a margin of 0.25 ns instead of 0.35 ns, since
  sign-off's setup keeps +0.33 ns: 900,951 um2, because later repair put more back;
* power recovery on sign-off's parasitics after the last setup repair: no cell changed, as the
  routed cells are fixed there;
* finer hold cells on the tile's chain inputs, with ``dlygate4sd3_1`` barred from the tree
  stage's hold repair: the tile grew to 294,644 um2 with 495 ``dlygate4sd2_1``, over its own
  goal, so the top was not run.

The channels' middle back at 40% gave 890,791 um2 with two edges over in the channels again.
The goal stays unmet at 890,899 um2, a row of ``tb/pending`` gives the cause, and the flow is
kept as it is.

Own checks
----------

``make own-checks`` on both layouts: see the run's own check log, summarized in Allier-IIE own
checks, "Release 1.6". The spare pin access check finds 1,152 of 1,152 tile pins and 4,032 of
4,032 top pins reachable.

Not checked or not met
----------------------

* The top's cell area goal (890,700 um2) is missed by 199 um2, and the global route gate is
  not zero outside the bank pin channels.
* The tile's forward data inputs hold two ``dlygate4sd3_1`` each, more than run 028 predicted,
  and their setup in the tile's views costs the top's synthesis about 9,000 um2.
* ``make check-drc-extra`` was not run on release 1.6's top.
