Run 038: release 1.7's layouts at the 150 MHz grade, by class
==============================================================

Release 2.0 adds a 150 MHz grade: clk at 6.666 ns and cfg_clk at 13.332 ns, with every other
constraint as in release 1.7. Before any change to the RTL, the constraints or the flow, we
timed release 1.7's routed tile, its top alone and the flat netlist at the grade's clocks,
classed every endpoint short of zero, and derived the fixes and the goals of release 2.0.

The layouts are release 1.7's (d0bcc42) from a clean clone, with the sign-off runs and
parasitics held in that clone. The grade's SDCs are release 1.7's, read from d0bcc42, with the
period and the budgets that derive from it substituted (tile budgets 2.746, 4.146, 4.946 and
2.946 ns, top scan ports 1.6665 and 3.333 ns). Scan shift keeps 40 ns. Command, with the
clone's ``build`` folder linked at ``build/r17``:

.. code-block:: sh

   make breakdown-20 THREADS=4
   make breakdown-20-faults THREADS=4

The first target runs 14 timing sessions in 23 s (tile, top and flat in both modes at both
corners, and the tile's slow view as the flow writes it at 7.30 and 6.666 ns) and writes
``build/breakdown_20/breakdown.rst``, from which the tables below are taken. The second plants
six faults in the constraint and table scripts' inputs and sees each stopped.

Method
------

* ``scripts/grade_constraints.py`` reads each budget's old value from the old period and stops
  unless the SDC holds exactly that value. Its output is the same, byte for byte, as the
  150 MHz SDCs of the probe (sign-off's timing group alone, run on release 1.7's layouts before
  this record, with the period and its budgets substituted).
* ``scripts/grade_timing.tcl`` links each level from its routed netlist with sign-off's SPEF,
  the top alone with the tile's views, flat with each tile's own parasitics under its
  instance. It keeps every endpoint below zero with its worst path, splits the path into the
  launch's clock-to-output, cells and wires, and reads the worst path of each group of ends
  (each SRAM's read and inputs, each tile's ports, the paths between the tiles and the top,
  and between clk and cfg_clk).
* ``scripts/grade_breakdown.py`` classes each endpoint by its ends and clocks, in this order:
  recovery and removal, clk against cfg_clk, clock-gate enables, SRAM reads, SRAM inputs,
  tile ports, top ports, inside a tile, registers of the top. The unit is the first name of
  the endpoint's instance path.

These sessions use the router's timer, not sign-off's. On the same endpoints they agree with
the probe to 0.003 ns (tile setup +0.075 against +0.076 ns, worst recovery -0.204 against
-0.201 ns) and on the top's setup TNS to 0.14 ns (-16.65 against -16.51 ns).

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - mode, corner
     - setup ends short
     - setup WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
   * - tile
     - func, slow
     - 0
     - +0.075
     - 0
     - +0.222
   * - tile
     - func, fast
     - 0
     - +0.980
     - 0
     - +0.069
   * - top alone
     - func, slow
     - 162 (146 setup, 16 recovery)
     - -0.322
     - -19.337 (setup -16.647)
     - +0.266
   * - top alone
     - func, fast
     - 0
     - +1.835
     - 0
     - +0.094
   * - flat
     - func, slow
     - 162, the same ends
     - -0.322
     - -19.337
     - +0.249
   * - flat
     - func, fast
     - 0
     - +1.870
     - 0
     - +0.080

Scan shift passes at both levels and both corners. No hold check is short anywhere, and hold
does not move with the period except between clk and cfg_clk. The flat netlist adds no short
endpoint to the top alone, so the tile's views stand in for the tiles at the top.

Endpoints short of zero, flat, func, slow corner (the worst path of each endpoint; cells
include no clock-to-output):

.. list-table::
   :header-rows: 1

   * - class
     - ends
     - worst (ns)
     - total (ns)
     - levels on the worst
     - cells / wires on the worst (ns)
   * - 1. SRAM reads
     - 3
     - -0.201
     - -0.278
     - 1
     - 0.478 / 0.016
   * - 2. tile ports and hops
     - 0
     - 
     - 
     - 
     - 
   * - 3. registers of the top
     - 139
     - -0.322
     - -15.951
     - 27
     - 5.314 / 0.172
   * - 4. clock-gate enables
     - 4
     - -0.137
     - -0.418
     - 12
     - 4.593 / 0.311
   * - 5. clk and cfg_clk
     - 0
     - 
     - 
     - 
     - 
   * - 6. recovery and removal
     - 16
     - -0.204
     - -2.690
     - 36
     - 5.771 / 0.125

Besides these, the top's minimum period check on ``u_tile0/clk`` fails by 0.121 ns (the
probe's figure), which the last section explains.

1. SRAM reads
-------------

The margin is the period less the setup uncertainty, the SRAM's access time as timed at the
layout's slew and load (late derate included) and the capturing scan flop's setup. The slack
is the margin less the logic and wires after the output and the clock part, the SRAM's clock
arrival less the capturing register's, less pessimism removal. The input columns are the
worst slack at each group of pins, setup at the slow corner and hold at the fast one.

.. list-table::
   :header-rows: 1

   * - SRAM
     - read slack (ns)
     - margin (ns)
     - logic / wires after (ns)
     - clock part (ns)
     - A_MEN setup (ns)
     - A_WEN setup (ns)
     - input hold, fast (ns)
     - read hold, fast (ns)
   * - bank 0 to 15 (16 macros)
     - +0.575 to +0.730
     - 0.681 to 0.692
     - 0 / 0
     - -0.043 to +0.113
     - +4.51 to +4.89
     - +4.52 to +4.96
     - +0.116 to +0.206
     - +1.672 to +1.753
   * - line store
     - +0.427
     - 0.531
     - 0.169 / 0.003
     - -0.068
     - +3.789
     - +3.800
     - +0.115
     - +1.743
   * - feature store 0
     - -0.010
     - 0.514
     - 0.414 / 0.015
     - +0.095
     - +4.445
     - +4.899
     - +0.123
     - +1.716
   * - feature store 1
     - -0.067
     - 0.464
     - 0.429 / 0.015
     - +0.087
     - +4.145
     - +4.057
     - +0.135
     - +1.747
   * - feature store 2
     - +0.027
     - 0.542
     - 0.391 / 0.010
     - +0.114
     - +4.762
     - +4.853
     - +0.123
     - +1.715
   * - feature store 3
     - -0.201
     - 0.432
     - 0.478 / 0.016
     - +0.140
     - +3.242
     - +4.057
     - +0.134
     - +1.733

The table of each macro is in ``breakdown.rst``, with the address and data setup.

* **Cause.** The banks' outputs go straight into their read registers and keep +0.58 ns. The
  feature store's outputs pass a repair buffer (``rebuffer4285``, a ``buf_1`` of 0.478 ns on
  macro 3) and its clock arrives 0.09 to 0.14 ns after the capturing register's. Its access
  time is 0.02 to 0.11 ns longer than the banks', so its margin is 0.43 to 0.54 ns, below the
  0.66 to 0.68 ns of the others.
* **Bounds of a clock offset.** An earlier clock at a macro helps its reads and costs its
  inputs' setup and its reads' hold: A_MEN setup keeps at least +3.24 ns and the read hold at
  the fast corner at least +1.67 ns. A later clock costs the inputs' hold, which keeps only
  +0.115 to +0.206 ns at the fast corner. These bounds differ from the expected ranges
  (A_MEN/A_WEN setup +0.32 to +0.97 ns, fast hold 0.85 to 1.05 ns). The early side has far
  more room than expected and the late side far less.
* **Fix.** Drive the read registers of the four feature-store macros from the macro's output
  without the ``buf_1`` (or with a ``buf_4``), and ask the tree for the macro's clock
  0.20 ns ahead of its read registers.
* **Predicted gain.** The buffer is 0.39 to 0.48 ns, of which a direct wire or a larger cell
  keeps 0.1 to 0.2 ns, so 0.25 ns. The offset gives its 0.20 ns within both bounds. Together
  they put macro 3 at about +0.25 ns, and either alone clears all three ends.

2. Tile ports and the paths through them
----------------------------------------

Worst slack of each port group on the tile alone against the grade's budgets, functional mode
(scan shift gives the same port figures):

.. list-table::
   :header-rows: 1

   * - ports
     - budget at 6.666 ns
     - setup, slow (ns)
     - hold, fast (ns)
   * - chain inputs
     - 2.746
     - +0.512
     - +0.071
   * - chain outputs
     - 4.146
     - +0.393
     - +0.105
   * - scan inputs
     - 2.746
     - +2.098
     - +0.097
   * - scan outputs
     - 4.146
     - +1.615
     - +0.115
   * - corner inputs
     - 4.946
     - +0.251
     - +0.069
   * - corner outputs
     - 4.946
     - +0.447
     - +0.128
   * - ``rst_n``, ``scan_en``
     - 2.946
     - +0.760
     - +0.205
   * - registers
     - 
     - +0.075
     - +0.102

At the top, flat, the worst setup between the top and a tile is +0.510 ns (``u_tile0`` to
``u_scheduler.fwd_data``) and the worst hop between tiles +1.232 ns (``u_tile3`` to
``u_tile2``) at the slow corner. At the fast corner the worst hold is +0.212 ns from a tile to
the top, +0.254 ns from the top into a tile and +0.507 ns between tiles. No path through a
tile's ports is short, so the budgets stay as the period gives them and need no fix.

3. Register paths by unit
-------------------------

.. list-table::
   :header-rows: 1

   * - unit of the endpoint
     - ends
     - worst (ns)
     - total (ns)
     - levels, worst / mean
     - cells with clock-to-output / wires on the worst (ns)
     - launch less capture clock (ns)
   * - ``u_hub``
     - 121
     - -0.322
     - -13.509
     - 27 / 20.3
     - 5.925 / 0.172
     - +0.338
   * - ``u_feature_store``
     - 13
     - -0.243
     - -2.093
     - 13 / 11.6
     - 6.175 / 0.112
     - +0.202
   * - ``u_builder``
     - 3
     - -0.125
     - -0.172
     - 11 / 11.0
     - 5.850 / 0.188
     - +0.241
   * - ``u_scheduler``
     - 1
     - -0.114
     - -0.114
     - 13 / 13.0
     - 5.961 / 0.063
     - +0.261
   * - ``u_regs``
     - 1
     - -0.062
     - -0.062
     - 14 / 14.0
     - 5.958 / 0.096
     - +0.283

The hub's ends fall into a few patterns:

.. list-table::
   :header-rows: 1

   * - from
     - to
     - ends
     - worst (ns)
     - total (ns)
     - mean levels
   * - queue ``head_select``, ``valid``
     - arbiter ``bank_address``
     - 45
     - -0.322
     - -6.863
     - 22.0
   * - queue ``head_select``
     - queue ``bank``, ``address``, ``head_select``
     - 40
     - -0.257
     - -3.849
     - 21.5
   * - bank ``read_data``
     - hub ``response_data``
     - 12
     - -0.243
     - -1.162
     - 7.1
   * - builder ``write_select``
     - arbiter and queues
     - 24
     - -0.198
     - -1.637
     - 21.8

* **Cause.** Logic depth. The arbiter and queue paths run 20 to 27 levels, and 792 of the
  1,099 cells on the worst paths of this class are of drive 1 (7,495 of 10,271 um2). Wires
  carry 0.05 to 0.22 ns. Release 1.7 was repaired against 7.30 ns, where these paths kept
  +0.31 ns, so repair left them small. On every pattern the launching clock comes late: on the
  worst path it arrives 2.474 ns (late) against 2.135 ns (early) at the capture, of which
  0.23 ns is the 5% variation on a tree of about 2.3 ns and 0.071 ns comes back as pessimism
  removal.
* **The hub's return path is still among the worst.** From the banks' read registers through
  the 16:1 multiplexer into ``response_data`` it has 12 ends short, the worst -0.243 ns, the
  8th worst endpoint of the top. At 7.30 ns that is about +0.39 ns, against +0.327 ns in
  release 1.4's flat timing. Its logic is short (7 levels), and its loss is in wires (0.21 ns) and
  clock (+0.31 ns), because the response registers stand on one side of the bank field.
* **Fix.** Time the layout's repair against the grade's period, so that it sizes the hub's
  arbiter and queue cones. Place the hub's response registers across the bank field, each near
  the banks it reads, so that their wires and clock branch follow the banks. For the arbiter's
  address select, RTL that registers the bank of each queue's head as a one-hot vector along
  with ``head_select`` would take the decode out of the path and keeps the cycle behaviour at
  every port. We keep that in reserve for the case where sizing falls short.
* **Predicted gain.** Sizing one drive step on the drive-1 cells gains 5 to 10% of the 5.3 ns
  of cells, 0.27 to 0.53 ns, which covers the arbiter's -0.322 ns and every smaller unit.
  The return path's move saves most of its wires and, on a shared branch, about half its
  clock part, 0.30 ns, which takes it to about +0.06 ns. The one-hot select would remove 6 to
  8 of the 21 to 27 levels, about 1 ns.

4. Clock-gate enables
---------------------

All four ends are the enables of the arbiters' address gates (``u_hub.g_bank[*].u_arbiter.
u_address_gate``), from the same queue and builder registers as class 3, 11 to 12 levels.

* **Cause.** The gate takes its clock near the root. The launching register's clock comes
  0.52 to 0.60 ns after the gate's, which costs about twice what the register paths lose.
* **Fix.** Let the tree builder place each address gate below the shared branches, next to the
  arbiter's address registers it feeds. Sizing of the shared cone (class 3) helps too.
* **Predicted gain.** Moving the gate down by one level of the tree's buffers gives about
  0.15 ns (a ``buf_8`` at the slow corner), and the cone's sizing 0.2 ns or more, together
  +0.2 ns on the worst end.

5. Between clk and cfg_clk
--------------------------

No end is short. The worst setup is +0.696 ns from cfg_clk into clk
(``u_axil.request`` to ``u_regs.access_data[27]``, through four hold-repair delay cells) and
+1.371 ns from clk into cfg_clk at the slow corner, and the worst hold +0.206 ns at the fast
corner. These paths lost their 0.634 ns and need no fix.

6. Recovery and removal
-----------------------

All 16 ends are reached from ``u_core_reset.u_sync.data_out``: ``u_builder.read_enable``,
``u_hub.credit``, bank 14's arbiter, and the hub's ``return_valid`` and ``response_valid``.

* **Cause.** The core reset is a chain, not a tree. To ``u_builder.read_enable`` it passes the
  bypass multiplexer and 35 buffers in series (22 ``buf_2``, 10 ``buf_8``, 2 ``buf_4``, 1
  ``buf_1``), 5.771 ns of cells, where wires are 0.125 ns.
* **Fix.** Buffer the core reset as a tree with bounded fanout from the synchroniser, which the
  repair's fanout and slew settings on that net can give, or replicate the synchroniser's last
  stage in each region of the core. Both keep the release edge on the same clock cycle at
  every register.
* **Predicted gain.** A tree of about 8 levels at 0.2 ns replaces 5.8 ns with about 1.6 ns,
  more than 3 ns. Removal at the fast corner keeps +0.33 ns or more on every reset today, and
  a shorter tree takes from it, so removal must be timed again with the tree.

The tile's minimum period
-------------------------

The tile's slow view carries ``minimum_period`` 6.787 ns, so the top's check on
``u_tile0/clk`` fails by 0.121 ns at 6.666 ns. The figure comes from the combiner's register
paths, which the view is written with ``scan_en`` free.

.. list-table::
   :header-rows: 1

   * - view written at
     - the timer's least period (ns)
     - the model's minimum_period (ns)
     - without ``b_rect_sum[19]``
     - without ``b_rect_sum[18]`` too
   * - 7.30 ns (release 1.7)
     - 6.74
     - 6.787
     - 6.750
     - 6.670
   * - 6.666 ns (grade)
     - 6.74
     - 6.787
     - 6.750
     - 6.670

* The worst path is ``u_combiner.a_corner[23]`` to ``u_combiner.b_rect_sum[19]``, 33 levels of
  drive-1 cells (6.068 ns with clock-to-output) on the view's netlist and parasitics. Taking
  that endpoint out lowers the model to 6.750 ns, taking ``b_rect_sum[18]`` out too to
  6.670 ns. With ``scan_en`` held by a false path the figure does not move, so no scan path
  sets it.
* A view written at 6.666 ns carries exactly 6.787 ns as well. The least period of a register
  path does not depend on the period, so writing the view again does not help.
* With sign-off's parasitics the same path has +0.075 ns (6.59 ns). The view's own
  parasitics, whose slow corner the flow scales to 12% more capacitance, give 6.744 ns, and
  the timing model adds 0.043 ns over the timer's own least period.
* **Fix.** Repair the tile against the grade's period with the combiner's adder chain in
  view, and check the view's ``minimum_period`` in the tile's flow.
* **Predicted gain.** The path needs 0.121 ns in the model's terms, ``b_rect_sum[18]``
  0.084 ns and the next path 0.004 ns. Sizing one step on the chain's drive-1 cells gains 5 to
  10% of its 6.07 ns, 0.30 to 0.60 ns. The two short endpoints' paths hold 34 cells, all of
  drive 1 (326 um2).

Goals of release 2.0
--------------------

Each goal is the prediction with a margin for layout spread, below the grade's budget. Sizing
is priced at half the area of the drive-1 cells on the short paths, one drive step up, and
adds power in proportion to its share of the cell area. Power at 150 MHz is release 1.7's
power times 7.30 / 6.666, since leakage is 0.02% of the top's and 0.04% of the tile's. Sign-off
did not measure it. The area margins are run 034's: 3,950 um2 for the tile (release 1.3's three
layouts) and 10,000 um2 for the top (its synthesis spread). The power margins are release
1.6's breakdown figures, 0.030 mW for the tile and 0.50 mW for the top.

.. list-table::
   :header-rows: 1

   * - goal
     - prediction
     - margin
     - goal
     - budget
   * - top cell area
     - 878,667 + 3,750 (class 3 sizing) + 200 (classes 1, 4, 6) = 882,617 um2
     - 10,000 um2
     - at most 892,600 um2
     - 905,027 um2
   * - tile cell area
     - 286,487 + 300 (one step up on the combiner's short chains and the next two) = 286,787 um2
     - 3,950 um2
     - at most 290,700 um2
     - 295,082 um2
   * - tile synthesized area (release 1.7: 202,204 um2)
     - 202,504 um2
     - 2,900 um2 (the top's synthesis spread of 1.4%)
     - at most 205,400 um2
     - 210,799 um2 (the tile's budget less release 1.7's 84,283 um2 of layout)
   * - top power at 150 MHz
     - 61.86 x 1.0951 + 0.3 = 68.05 mW
     - 0.50 mW
     - at most 68.55 mW
     - 69.78 mW
   * - top power at 137 MHz
     - 61.86 + 0.3 = 62.16 mW
     - 0.50 mW
     - at most 62.66 mW
     - 63.72 mW
   * - tile power at 150 MHz
     - 8.699 x 1.0951 + 0.01 = 9.536 mW
     - 0.030 mW
     - at most 9.566 mW
     - 9.813 mW
   * - tile power at 137 MHz
     - 8.709 mW
     - 0.030 mW
     - at most 8.739 mW
     - 8.960 mW
   * - tile view's ``minimum_period``
     - 6.787 less 0.30 = 6.49 ns
     - 0.066 ns (1% of the period)
     - at most 6.600 ns
     - 6.666 ns
   * - setup, fast-corner hold, skew, IR drop
     - 
     - 
     - top setup >= 0.150 ns, hold >= 0.085 ns, skew <= 0.250 ns, IR <= 0.120%; tile setup
       >= 0.030 ns, hold >= 0.029 ns, skew <= 0.170 ns, IR <= 0.060%
     - release 1.7's goals

Not done or not checked
-----------------------

* No fix was tried, and every predicted gain is an estimate from the paths above.
* The sessions use the router's timer. Sign-off's timing group was not run again, and the
  figures of the probe are quoted only where named.
* The top's minimum period check was not reproduced here, because the router's sessions do
  not check a Liberty cell's ``minimum_period``. Its -0.121 ns is the probe's, and equals the
  view's 6.787 ns against 6.666 ns.
* Power at 150 MHz is scaled, not analysed, and the area of each fix is priced, not
  synthesized.
* The typical corner was not timed.
* The sessions count the drivers without parasitics (264 in the tile, 1,298 in the top alone,
  2,197 flat) but do not sort them into unloaded nets and faults, as the flat check does.
