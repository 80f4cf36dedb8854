Run 034: the forward inputs' hold on release 1.6's tile, by part
================================================================

Release 1.6's tile carries two delay cells on almost every forward data input, which raised
their setup in the tile's slow view. Before any change to the tile's constraints,
tree or repair, we split the hold of each of the 310 forward data branches (``fwd_in_data``
and ``fwd_in_kind`` to the skid and out register of the same bit) into its parts, found the
stage, corner, mode and margin at which repair placed its cells, split the top's extra
synthesis area, and derived the goals of release 1.7 from the result.

The figures come from release 1.6's routed tile (``6_final.def``, SHA-256 ``42ceda8d...``) and
its sign-off run of run 033, which signed off that DEF, beside release 1.5's tile (release
1.4's layout, ``50c710a7...``, sign-off run of run 022). Command, with both layouts and runs
in ``build/``:

.. code-block:: sh

   make breakdown-17 BREAKDOWN_17_LAYOUT=build/r16/tile BREAKDOWN_17_RUN=build/r16/signoff/allier_tile THREADS=4

The target stops unless each DEF is the one that its run signed off. It writes
``build/breakdown_17/forward_hold.rst``, from which the tables below are taken.

Method
------

* ``scripts/forward_hold_parts.tcl`` reads each branch's shortest path from the timer's own
  report at the fast corner: the launch reference and the input delay, every cell of the data
  path, the capture clock at the register, the uncertainty, pessimism removal and the
  library's hold time. The sign-off view loads the fast corner alone with sign-off's
  parasitics and effective constraints. The tree-stage view opens ``4_cts.odb`` as the flow
  does, with both corners, ``scan_en`` free, placement parasitics and the constraints of the
  release's own commit.
* A cell is a hold cell if repair named it (``hold<n>``, ``hold_class<n>``) or it is a delay
  cell. It serves both registers of its bit when it lies on both branches, that is, on the
  trunk ahead of the fork.
* ``scripts/hold_cell_names.tcl`` lists the hold cells of each stage's database, and a cell is
  counted at the first stage that holds it.
* The need of a branch is the delay that its path lacks for a slack of zero, the hold cells'
  delay less the slack.

Parts of the hold
-----------------

Means, with the worst in brackets (ns). The early bound is the input's arrival against the
mean clock arrival of the tile's registers. The capture is the register's clock against that
mean.

.. list-table::
   :header-rows: 1

   * - view
     - entry
     - early bound
     - capture
     - library hold
     - path without repair
     - need
     - placed
     - slack
   * - 1.6, sign-off
     - skid
     - -0.422
     - +0.034 (+0.041)
     - -0.101
     - 0.084 (0.056)
     - 0.321 (0.358)
     - 0.451
     - +0.130 (+0.075)
   * - 1.6, sign-off
     - out
     - -0.422
     - +0.035 (+0.043)
     - -0.098
     - 0.177 (0.130)
     - 0.233 (0.282)
     - 0.430
     - +0.197 (+0.079)
   * - 1.6, tree stage
     - skid
     - -0.423
     - +0.033 (+0.039)
     - -0.102
     - 0.087 (0.055)
     - 0.317 (0.358)
     - 0.447
     - +0.130 (+0.074)
   * - 1.6, tree stage
     - out
     - -0.423
     - +0.036 (+0.042)
     - -0.097
     - 0.184 (0.134)
     - 0.228 (0.279)
     - 0.430
     - +0.202 (+0.068)
   * - 1.5, sign-off
     - skid
     - -0.422
     - +0.035 (+0.044)
     - -0.095
     - 0.161 (0.107)
     - 0.251 (0.305)
     - 0.340
     - +0.089 (+0.063)
   * - 1.5, sign-off
     - out
     - -0.422
     - +0.035 (+0.044)
     - -0.095
     - 0.212 (0.151)
     - 0.199 (0.261)
     - 0.295
     - +0.096 (+0.064)
   * - 1.5, tree stage
     - skid
     - -0.401
     - +0.025 (+0.035)
     - -0.095
     - 0.167 (0.105)
     - 0.214 (0.276)
     - 0.303
     - +0.089 (+0.065)
   * - 1.5, tree stage
     - out
     - -0.401
     - +0.025 (+0.036)
     - -0.095
     - 0.223 (0.153)
     - 0.158 (0.230)
     - 0.282
     - +0.124 (+0.068)

The hold uncertainty is 0.05 ns and pessimism removal 0 on every branch. The early bound is
the SDC's -0.40 ns plus the reference register's offset from the mean, 0.022 ns early at the
fast corner in both sign-off views.

Hold cells on the branches:

.. list-table::
   :header-rows: 1

   * - view
     - cells
     - area (um2)
     - on both registers
     - on one register
     - ``dlygate4sd3_1``
     - ``dlygate4sd2_1``
     - ``dlygate4sd1_1``
     - ``buf_1``
   * - 1.6, sign-off
     - 385
     - 5,661
     - 272
     - 113
     - 264
     - 65
     - 0
     - 56
   * - 1.6, tree stage
     - 347
     - 5,385
     - 272
     - 75
     - 264
     - 65
     - 0
     - 18
   * - 1.5, sign-off
     - 544
     - 6,432
     - 142
     - 402
     - 238
     - 22
     - 22
     - 261
   * - 1.5, tree stage
     - 338
     - 4,937
     - 129
     - 209
     - 238
     - 22
     - 22
     - 55

Of release 1.6's 385 cells, 347 came at the tree stage, 14 at global route and 24 at detailed
route (the port stage's ``hold_class`` cells, repaired to +0.08 ns on extracted wires).

Cause
-----

* **The need rose when the skid multiplexer went.** The skid branch lost 0.077 ns of path (0.161
  to 0.084 ns) and the out branch 0.035 ns. Nothing else moved: the capture clock still
  arrives 0.034 ns after the mean, as in release 1.5, so the 40 new gates did not shift the
  registers, and the library's hold time changed by 0.006 ns. The mean need of a skid branch
  rose from 0.251 to 0.321 ns at sign-off.
* **Run 028 predicted the rest of the need, not the whole.** Its prediction of -0.025 ns at
  worst kept release 1.5's hold cells in place and took only the multiplexer out. A new layout
  repairs from nothing: at the tree stage the skid branches asked for 0.317 ns, 0.377 ns with
  the margin.
* **Repair filled that need with whole delay cells.** The tree stage's hold repair runs with
  both corners loaded, the fast one binding, in the functional mode with ``scan_en`` free and a
  margin of 0.06 ns. It strings a ``dlygate4sd3_1`` (0.243 ns) and then, for the last
  0.13 ns, a second ``dlygate4sd3_1`` on 90 bits or a ``dlygate4sd2_1`` on 65. The skid
  branches got 0.070 ns beyond need and margin. The cells stand on the trunk, where 272 of the
  385 serve both registers of a bit, so the out branches, which need 0.088 ns less, got
  0.137 ns beyond theirs.
* **The cells are the cheapest for that need.** Per unit of delay a ``dlygate4sd3_1`` costs
  less area than any smaller cell, so a second one costs no area against a ``dlygate4sd2_1``
  or two buffers. What the extra delay costs is setup: a ``dlygate4sd3_1`` takes about 2.7
  times as long at the slow corner, and the forward inputs' setup in the slow view rose from
  0.843 to 1.071 ns (mean) and from 1.114 to 1.410 ns (worst, ``make breakdown-17``'s
  ``view_setup.tsv``). The top does not pay for that setup, as the next section shows.
* **0.11 ns of every branch's need is the slow corner's allowance.** The early bound of
  -0.40 ns was derived for both corners at once (Allier-IIE constraints, "Chain and scan input
  window"). It takes 0.20 ns for the variation of the top's unshared clock path, which covers
  2.0 ns of path at the slow corner. The same path is about 0.88 ns at the fast corner, where
  hold binds, and its variation there is 0.09 ns. The fast corner needs an early bound of
  -0.29 ns.

Moving the forward registers' clock earlier was not used. The capture's 0.034 ns after the
mean is what an earlier clock could win, less than a ``buf_1``, and in the tile's slow view
it would cost the same setup again (design review R66).

Top synthesis on the tile's views
---------------------------------

Run 032 found the top's synthesis 9,082 um2 smaller on release 1.6's tile view with tile 0's
157 forward pins taken whole from release 1.5's view. We split that figure with
``make breakdown-17-top`` (release 1.6's views against release 1.5's, 44 syntheses and four
timing runs in 2 minutes at 4 threads), which synthesizes the top on both views and on
hybrids of release 1.6's slow view, over eight seeds of synthesis where it matters. Area is
less the macros.

.. list-table::
   :header-rows: 1

   * - tile view
     - seed 0 (um2)
     - eight seeds, mean (um2)
     - lowest / highest (um2)
   * - release 1.6
     - 636,798
     - 631,554
     - 627,372 / 637,642
   * - release 1.5
     - 629,022
     - 630,336
     - 626,873 / 636,909
   * - release 1.6, setup of the forward inputs from release 1.5
     - 636,798
     - 631,554
     - 627,372 / 637,642
   * - release 1.6, ``fwd_in_ready`` from release 1.5
     - 627,716
     - 632,871
     - 627,716 / 637,013

* **The forward inputs' setup changes nothing.** With release 1.5's setup on the 156 forward
  inputs the netlist is byte for byte release 1.6's at every seed. Their drivers are the
  scheduler's gated ``fwd_data`` registers and ``fwd_kind`` and ``fwd_valid``, with no logic
  between them and the pins (five data bits are tied low), and every such path keeps more
  than 4 ns of slack on either view.
* **Run 032's hybrid moved one output.** Its 157 pins included the output ``fwd_in_ready``,
  whose clock-to-output time rose by 0.343 ns in release 1.6 (2.489 to 2.833 ns). Taking that
  pin alone from release 1.5 gives the whole 9,083 um2. Shifting its arcs by 0.1 ns, or
  shifting ``cp_req_valid`` or ``ret_out_valid`` by 0.3 ns, gives 9,400 to 10,000 um2 as well.
* **The 9,000 um2 is the spread of synthesis.** Every view lands near 627,000 or near
  637,000 um2 depending on the seed, and the mean over eight seeds moves by 1,218 um2 between
  the two releases. The cells that release 1.6 adds at seed 0 over the hybrid (1,002 cells,
  mostly gates and buffers of drive 2 and up) are the same kind and size as release 1.6 adds
  over itself at seed 1 (1,057 cells, 9,426 um2), and they spread over every unit, from u_hub
  (1,722 um2) and u_scheduler (1,511 um2) down. The cone from ``fwd_in_ready`` grows by
  155 um2 only.

The top's miss in release 1.6 is therefore not an answer of synthesis to the forward inputs.
A small change in the tile's view puts the top's synthesis on one of two outcomes about
9,000 um2 apart. The statement of run 032 and release 1.6's pending row, that the top spent
9,000 um2 on the cone that drives tile 0's forward pins, does not hold. ``make
breakdown-17-top-faults`` plants eight faults in the split's inputs and sees each stopped.

Prediction
----------

With the fast corner's bound the need of every branch falls by 0.11 ns. We model the tree
stage's repair as it worked in release 1.6: one string on the trunk of each bit, sized for
the larger of its two needs plus the margin, a ``dlygate4sd3_1`` first while the need is
longer, then the shortest cell that closes the rest, each at its mean delay on these paths.

.. list-table::
   :header-rows: 1

   * - case
     - cells
     - area (um2)
     - mix
     - worst slack (ns)
   * - release 1.6's need (the model against the layout)
     - 310
     - 4,950
     - 248 ``dlygate4sd3_1``, 62 ``dlygate4sd2_1``
     - +0.060
   * - need less 0.11 ns
     - 289
     - 3,779
     - 155 ``dlygate4sd3_1``, 38 ``dlygate4sd2_1``, 96 ``buf_1``
     - +0.061

The model gives 134 bits a second cell. The slow view's setup on those inputs loses about one
``dlygate4sd3_1`` per bit, about 0.6 ns, which puts it below release 1.5's. The return chain
and the scan inputs take the same bound, and their hold cells were not modelled.

Goals of release 1.7
--------------------

Each goal is the prediction with a margin for layout spread, and none is above release 1.6's
figure. Hold cells away from the forward inputs moved by about 3,500 um2 between releases 1.5
and 1.6, and release 1.3's three layouts spread by 3,950 um2 (design review R68). That margin
is larger than the predicted saving, so the area and power goals stay at release 1.6's
figures.

.. list-table::
   :header-rows: 1

   * - goal
     - prediction
     - margin
     - goal
   * - tile cell area
     - 289,246 - 1,171 = 288,075 um2
     - 3,950 um2
     - at most 289,246 um2 (release 1.6)
   * - tile power
     - 8.724 mW less the cells removed
     - as for area
     - at most 8.724 mW (release 1.6)
   * - delay cells on the forward data branches (release 1.6: 329)
     - 155 to 289: one ``dlygate4sd3_1`` a bit and one more cell on each of the 134 bits
       whose need is longer
     - every second cell a delay cell
     - at most 289
   * - forward inputs' setup in the tile's slow view
     - about 0.6 ns below release 1.6
     - 
     - at most release 1.5's 0.843 ns mean and 1.114 ns worst
   * - top cell area
     - release 1.6's 890,899 um2, or 881,800 um2 on the lower synthesis outcome
     - the synthesis spread, about 10,000 um2
     - at most 890,700 um2, and not raised
   * - top power
     - 
     - 
     - at most 62.44 mW (release 1.6)
   * - setup, fast-corner hold, skew and IR drop
     - 
     - 
     - release 1.6's goals at both levels

The delay cells are counted as in this run, every ``dlygate4sd*`` cell on a forward data
branch. The hold cells that tile 0's inputs may need at the top are counted in the top's area
goal.

Not done or not checked
-----------------------

* The tree-stage view estimates wires from placement, as the stage did. Global route's own
  estimate was not rebuilt, so the 14 cells of that stage were not timed as it saw them.
* The model of repair is fitted to release 1.6's layout. It does not know which cell repair
  picks for the last part of a need, which sets the number of delay cells.
* Hold was read in the functional mode only.
* The top split uses the slow view alone, synthesis's own timing of its latest paths, and
  eight seeds. The layout's groups of run 032 (logic +8,936 um2, clock buffers +4,019 um2,
  repair buffers -11,879 um2) were not split again here.
* The top split was added to this record after the constraints of release 1.7 were
  committed. It reads release 1.5's and release 1.6's views only.
