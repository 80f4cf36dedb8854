Run 036: release 1.7, the tile's forward hold at its cause and the top on the new views
=====================================================================================

Both levels were laid out again on release 1.6's RTL. The tile takes its chain and scan
inputs' early bound per corner, -0.29 ns at the fast corner and -0.40 ns at the slow one
(run 034, Allier-IIE constraints, "Chain and scan input window"), and its global route gives
spare setup back as smaller cells outside the data ports' cones. The top is synthesized and
laid out again on the new tile views with release 1.6's floorplan, and its global route keeps
to the floorplan's tracks (run 035). Commands, at 8 threads: ``make route-tile views-tile
route-top views-top``, ``signoff run`` on both configurations with ``--record``, then ``make
own-checks`` and ``make check-drc-extra``.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - tile a
     - early bound per corner
     - sign-off FAIL on its port budgets, which still asked for -0.40 ns at the fast corner;
       the configuration's ``[[timing.port]]`` entries follow the constraint notes since
   * - tile b
     - as a, with the budgets
     - FAIL on power alone, 8.7258 mW against 8.724 mW: setup repair at the tree stage rebuilt
       more logic (400 ``remap`` cells against 101, +65 uW) and left +0.25 ns of setup
   * - tile c
     - power recovery at global route to a setup margin of 0.10 ns, with the cones of the data
       ports held, because the views carry their delays into the top
     - SIGNOFF PASS, kept
   * - top trial
     - the top through placement and the tree stage on the views of tile c
     - 872,418 um2 after the tree, 9,248 um2 below release 1.6 at the same stage (table below);
       global route stopped on one Metal4 edge three tracks over at the feature store's gap
   * - top d
     - the same with run 035's fresh route on the floorplan's tracks
     - no edge over; sign-off open on the density windows over the notch, on the record of its
       figures and on the cell area row that ``tb/pending`` still held; ``check-spare-access-top``
       failed on one input of 3,888 (``spare_020_xor2/B``)
   * - top e
     - a spare escape stage after setup repair: each shut-in spare pin gets a Metal2 corridor
       past the reach, and the nets across it are routed again (two nets here)
     - all 3,888 spare pins reachable; sign-off open on the density windows over the notch
       alone, kept

The gate of the top's global route now allows no edge over anywhere. On one of run 035's
placements of release 1.6's netlist, the route without the floorplan's tracks stops it with
one Metal4 edge at the feature store's gap.

Tile
----

The tile gives SIGNOFF PASS, 29 checks, and with ``--record`` 28 (GDS ``47f24bcb6d2da916``).
Its outline, pins and floorplan are release 1.6's.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.6 (run 032)
     - release 1.7
   * - setup, slow / typical / fast, both modes (ns)
     - +0.192 / +0.672 / +0.954
     - +0.251 / +0.714 / +0.980
   * - hold, slow / typical / fast, both modes (ns)
     - +0.236 / +0.138 / +0.074
     - +0.222 / +0.129 / +0.069
   * - forward data inputs: setup slow, hold slow, hold fast (ns)
     - +1.209, +0.868, +0.075
     - +1.739, +0.571, +0.073
   * - forward data inputs' setup in the slow view, mean / worst (ns; release 1.5: 0.843 / 1.114)
     - 1.071 / 1.410
     - **0.698 / 0.884**
   * - delay cells on the forward data branches (goal 289)
     - 329 (264 ``dlygate4sd3_1``, 65 ``dlygate4sd2_1``)
     - **241** (173, 5 and 63 ``dlygate4sd1_1``)
   * - **cell area** (goal 289,246 um2)
     - 289,246 um2
     - **286,487 um2**
   * - logic / repair buffers / hold cells (um2)
     - 239,753 / 19,862 / 9,502
     - 240,560 / 18,449 / 7,348
   * - clock buffers / antenna diodes / spares (um2)
     - 11,273 / 2,063 / 6,793
     - the same
   * - routed utilization
     - 64.2%
     - 63.5%
   * - **power** (goal 8.724 mW)
     - 8.724 mW, clock 2.427 mW
     - **8.699 mW**, clock 2.426 mW
   * - clock skew (goal 0.170 ns)
     - 0.105 ns
     - 0.103 ns
   * - IR drop (goal 0.060%)
     - 0.052%
     - 0.052%
   * - global route
     - no edge over
     - no edge over after the stage's last route (the first route had one edge over the
       adjusted capacity, with free tracks)

Setup and hold of the forward data inputs come from ``make tile-port-slack`` on each sign-off
run, and the view's setup from ``scripts/view_input_setup.py``. The fast-corner bound takes
0.11 ns off each input's need, as run 034 predicted: the skid branches need 0.219 ns on
average and get 0.320 ns, and the tree stage strung one ``dlygate4sd3_1`` a bit, and a second
cell where the need with its margin was longer.

No clock was moved, so the paths that an earlier forward clock would shorten keep their hold
(``scripts/forward_paths_hold.tcl``, fast corner, sign-off's parasitics):

.. list-table::
   :header-rows: 1

   * - paths
     - release 1.6 (ns)
     - release 1.7 (ns)
   * - out entry into the output registers (154 ends)
     - +0.173
     - +0.175
   * - ``head_kind`` onward (217 ends)
     - +0.177
     - +0.178
   * - the out gates' enables (20)
     - +0.083
     - +0.260
   * - ``want_load``
     - +0.093
     - +0.195
   * - ``fwd_out_valid``
     - +0.111
     - +0.081

Top
---

The trial, before the tile's layout was kept, against release 1.6 at the same stages (um2,
``scripts/top_area_groups.py`` on each stage's database):

.. list-table::
   :header-rows: 1

   * - group
     - 1.6 placed
     - 1.7 placed
     - 1.6 after the tree
     - 1.7 after the tree
     - 1.6 final
     - 1.7 final
   * - logic
     - 746,929
     - 741,152
     - 747,346
     - 741,547
     - 746,631
     - 740,014
   * - clock buffers
     - 0
     - 0
     - 32,605
     - 26,750
     - 32,605
     - 26,750
   * - repair buffers
     - 67,298
     - 67,416
     - 67,605
     - 70,684
     - 65,721
     - 67,565
   * - hold cells
     - 0
     - 0
     - 10,335
     - 10,511
     - 13,387
     - 12,768
   * - antenna diodes
     - 0
     - 0
     - 0
     - 0
     - 8,780
     - 8,644
   * - spares
     - 23,776
     - 22,927
     - 23,776
     - 22,927
     - 23,776
     - 22,927
   * - cell area
     - 838,002
     - 831,494
     - 881,666
     - 872,418
     - 890,899
     - 878,667

Synthesis gives 35,623 cells and 629,032 um2 without macros, the lower of the two outcomes of
run 034 (release 1.6: 636,798 um2). Repair buffers rise by 1,844 um2, not by the 11,879 um2 that
design review R69 feared, and the clock tree is 5,855 um2 smaller. The repair buffers'
figures group the cells by the names that the flow's stages give them, and run 032's groups
were counted another way, so only this table's columns compare.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.6 (run 032)
     - release 1.7
   * - setup, slow / typical / fast, func (ns)
     - +0.332 / +1.959 / +2.514
     - +0.312 / +1.909 / +2.469
   * - hold, slow / typical / fast, both modes (ns)
     - +0.285 / +0.183 / +0.088
     - +0.265 / +0.182 / +0.094
   * - tile 0's forward inputs, fast-corner hold at the top
     - +0.663 ns
     - +0.554 ns, no hold cell
   * - hops between tiles, flat: setup slow / hold fast (ns)
     - +1.455 / +0.654
     - +1.670 / +0.523
   * - **cell area** (goal 890,700 um2)
     - 890,899 um2
     - **878,667 um2**
   * - **power** (goal 62.44 mW)
     - 62.44 mW, clock 10.10 mW
     - **61.86 mW**, clock 9.67 mW
   * - clock skew (goal 0.250 ns)
     - 0.186 ns
     - 0.184 ns
   * - IR drop (goal 0.120%)
     - 0.084%
     - 0.083%
   * - global route
     - 1 edge one track over at the feature store's gap
     - **no edge over**
   * - spread between tiles, clock pins and chain means (at most 0.15 ns)
     - 0.044 / 0.046 ns slow, 0.039 / 0.041 ns fast
     - 0.074 / 0.074 ns slow, 0.047 / 0.047 ns fast
   * - tile 0's launch registers against its mean (at most 0.15 ns early)
     - 
     - 0.024 ns late at the fast corner, 0.113 ns late at the slow one
   * - spare clusters
     - 84
     - 81

Sign-off of top e is open on the kit's density windows over the notch alone ('tool:' rows, as
since release 1.4), and every goal is met (GDS ``6191e3d23871d72a``). The run of top d failed
its record check on the synthesis's cell count and the wire length, which moved with the new
netlist, and its goals check on the cell area row that ``tb/pending`` still held, which
nothing failed under. The row left the list, and the runs with ``--record`` renewed
``runs/signoff.csv``. Rerouting the two nets of the spare escape took the top's setup from
+0.327 to +0.312 ns.

The spare escape's plan comes from the own check's search (``scripts/spare_escape_plan.py``
imports it). The pin had a Via1 landing on one Metal2 track, but other nets' wires left that
track 0.84 um long, shorter than the first run that the check asks of a new wire before it may
change layer. Its corridor ran up from the pin, crossed by ``_12436_`` and ``net6308``.

Not checked or not met
----------------------

* The top's area rests on synthesis's lower outcome (run 034). At another seed or on slightly
  different views the top's synthesis can land about 9,000 um2 higher, which the goal's
  margin of 12,033 um2 still covers.
* The skid branches still get 0.10 ns beyond their need, the tree stage's margin of 0.06 ns and
  whole cells. Splitting the trunk string so that the out entry gets only its own need would
  add a cell a bit for setup that the top's synthesis does not read (run 034).
* The tile's port budgets in ``signoff/allier_tile.toml`` were changed with the constraints,
  so sign-off's sdc check holds the new bound, not the old one.
