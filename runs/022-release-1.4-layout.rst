Run 022: release 1.4, the tile's chain hold at its cause
========================================================

Both levels were laid out again on the RTL of release 1.3, with the tile's chain and scan
inputs under the early bound of -0.40 ns that run 021 derived. The outlines, pins, macros,
grid, tile row, channels and the spare and fill rules are those of release 1.3. Commands, at
8 threads: ``make route-tile views-tile check-final-tile route-top views-top``, then
``signoff run signoff/allier_tile.toml --record``, ``signoff run signoff/allier_tile.toml
--release`` and ``signoff run signoff/allier_top.toml --record``, then ``make own-checks``
and ``make check-drc-extra``.

Tile
----

The first layout on the new window met every goal, and the tile gives SIGNOFF PASS, 28
checks, and ``--release`` passes, 29 checks (``build/signoff/allier_tile``). The placement is
the same as release 1.3's, because the early bound first acts at the clock tree's hold
repair. The floorplan utilization stays at 0.540, and 287 of 287 east pins lie on their west
partners' tracks. The tile's views were written again, one corner a session. Their LEF keeps
every pin and changes only the pins' antenna figures.

``make tile-breakdown`` and ``make tile-port-slack`` on release 1.3's run and this one:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - group
     - release 1.3 (run 020)
     - release 1.4
   * - hold and delay cells, chain inputs
     - 2,270 cells, 32,521 um2, 0.103 mW
     - 872 cells, 10,288 um2, 0.024 mW
   * - hold and delay cells, scan inputs
     - 16 cells, 252 um2
     - 8 cells, 122 um2
   * - hold and delay cells, corner ports and internal
     - 48 cells, 435 um2, 0.011 mW
     - 49 cells, 442 um2, 0.011 mW
   * - hold cells on a chain input's shortest path, fast corner
     - 3.55 cells, 0.707 ns
     - 1.76 cells, 0.223 ns
   * - clock tree
     - 557 cells, 11,364 um2, 2.459 mW
     - 557 cells, 11,364 um2, 2.436 mW
   * - registers, gated and free
     - 2,385 and 450, 180,137 um2, 5.587 mW
     - the same
   * - logic and layout buffers
     - 8,952 cells, 79,638 um2, 1.233 mW
     - 8,755 cells, 77,472 um2, 1.227 mW
   * - spares, diodes, scan enable tree
     - 1,226 cells, 12,973 um2
     - the same
   * - **cell area** (goal 305,000 um2)
     - 319,171 um2
     - **294,648 um2**
   * - **power** (goal 9.484 mW)
     - 9.547 mW
     - **9.439 mW**

The chain group lost 22,233 um2 and 0.079 mW, against the 20,700 um2 and 0.066 mW that run
021 expected. Fewer delay cells also left the chain inputs more setup, so the layout buffers
fell by 2,257 um2. The hold and delay cells are drawn in ``doc/pictures/allier_tile_hold_1.3.png``
and ``doc/pictures/allier_tile_hold.png``, most of them along the west edge behind the chain
inputs.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - tile slack (ns), sign-off parasitics
     - release 1.3
     - release 1.4
   * - setup, slow, whole tile (both modes)
     - +0.096 (``ret_out_ready``)
     - +0.250 (``cp_credit[3]``)
   * - setup, slow, from the chain inputs
     - +0.096
     - +0.364
   * - setup, slow, from the scan inputs
     - +0.488
     - +1.818
   * - hold, fast, whole tile (both modes)
     - +0.046 (``ret_in_data[104]``)
     - +0.036 (``scan_in[0]``)
   * - hold, fast, from the chain inputs
     - +0.046
     - +0.062
   * - hold, slow, from the chain inputs
     - +1.411
     - +0.771
   * - skew
     - 0.111
     - 0.104
   * - static IR drop
     - 0.045%
     - 0.045%

Each mode gives the same figures for these groups, because the shift mode keeps the
functional allowances on the chain and scan ports.

Top
---

The top was laid out four times on the new tile views, each change from what the previous
run showed.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - try
     - change
     - result
   * - a
     - spare clusters kept out of the last 100 um of each bank pin channel and 50 um beyond
       its mouth, global-route gate at no edge over capacity
     - stopped at global route, one gcell edge one track over, at the lower channel's mouth
   * - b
     - release 1.3's gate (up to ten edges, two tracks)
     - sign-off setup -0.060 ns on two ends, bank 4's read data into the hub's response
       register; cell area 895,804 um2, over the goal of 890,700
   * - c
     - a new stage after detailed routing repairs setup on sign-off's parasitics, target
       +0.05 ns
     - setup +0.143 ns, under the goal of +0.150; area as b
   * - d
     - that stage's target +0.20 ns, and the spare slack at global route given back as
       smaller cells
     - every goal met, below

**Global route (R44).** Release 1.3's five edges over capacity lay at the lower bank pin
channel's east mouth, under a spare cluster. With the clusters out of the mouths one edge is
left, one track over, and the router reports free tracks under it. With the clusters kept out
of the channels' last 300 um as well, two edges were left. So the rest is the channel's own
traffic: the banks' read data leave it for the hub's multiplexers south of the feature store,
and their write data and addresses come in. A lower Metal3 adjustment (0.15 for 0.20) gave
eight edges. The cover distance holds at every register (``make check-spares-top``), but the
gate stays at release 1.3's bound for this reason. The final layout has two edges one track
over, and detailed routing clears them.

**Setup after routing.** In try b the route stage read the whole top at +0.444 ns before its
repair and +0.364 ns at the end, while sign-off read -0.060 ns. On the failing path a
``sg13g2_inv_1`` drives 0.238 pF of wire from the channel's mouth, through many
vias, and the stage's extraction keeps a tenth of the LEF's cut resistances and nominal
capacitance. ``flow/top/setup_repair.tcl`` now reads the routed top with sign-off's cut
resistances and corner scaling, as the hold repair of release 1.3 does, repairs setup to a
target, routes the changed nets again and checks antennas. In try d it read -0.107 ns, and
one round with 179 nets routed again gave +0.234 ns. Sign-off reads +0.327 ns.

**Area.** The top's synthesis reads the tile's Liberty, and on the new views it mapped for
area where it had mapped for speed: 35,377 cells against 36,342 on release 1.3's views, with
fewer strong cells (``sg13g2_buf_4`` 20 against 182). Placement's repair then buffered more,
and try b came out 7,514 um2 above release 1.3. Two trials with smaller setup margins before
routing gave 890,825 and 891,917 um2. ``repair_timing -recover_power`` after the repair at
global route, with the same 0.35 ns margin, gave 888,172 um2, and the new stage then restores
the paths that sign-off reads short.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - top figure
     - release 1.3 (run 019)
     - release 1.4
   * - cell area (goal 890,700 um2)
     - 888,290 um2
     - 888,172 um2
   * - spare clusters
     - 85, 24,059 um2
     - 83, 23,493 um2
   * - power with the tiles (goal 65.69 mW)
     - 65.45 mW
     - 65.45 mW (top's own cells 27.70 mW)
   * - setup, slow (goal +0.150 ns)
     - +0.380 ns
     - +0.327 ns
   * - hold, fast (goal +0.085 ns)
     - +0.103 ns
     - +0.090 ns
   * - global route overflow
     - 5 edges, 1 track
     - 2 edges, 1 track

Sign-off
--------

* **Tile**: SIGNOFF PASS, 28 checks, every goal met (cell area 294,648 um2, power 9.439 mW,
  setup +0.250 ns, hold +0.036 ns, skew 0.104 ns, IR drop 0.045%). ``--release`` passes,
  29 checks. The tile's row of release 1.3 in ``tb/pending`` is closed.
* **Top**: SIGNOFF OPEN on drc alone, 30 checks passed, levels and goals (9 of 9) among them:
  cell area 888,172 um2, power 65.45 mW, setup +0.327 ns, hold +0.090 ns at the fast corner,
  skew 0.187 ns, IR drop 0.090%. The drc check's 39 markers all lie on the kit's density
  windows that overlap the notch (7 of AFil.g2, 32 of M1Fil.h to M5Fil.h), with 23.8% to
  73.8% of their area inside the L. The sign-off command still lays its windows on the
  bounding box, so the 'tool:' rows stay in ``tb/pending`` with these figures.
  ``make check-density-windows`` judges the 32 windows of each rule over their part inside
  prBoundary, the lowest at 30.29% Activ and 29.18% Metal3.

Excerpts of the two reports:

.. code-block:: text

   SIGNOFF PASS allier_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS allier_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        9 of 9 items passed, 0 s
   OPEN  drc          3 of 9 items passed, 1263 s
   SIGNOFF OPEN allier_top (not signed off): 30 passed; open: drc; not applicable: frozen, rebuilt, record

Across the hierarchy
--------------------

``make check-flat-timing check-core-skew check-tile-spread`` on both levels' routed netlists.
Release 1.3's row comes from its own layout with the top's parasitics of its views (the
sign-off parasitics kept from that release belong to an earlier layout), release 1.4's from
sign-off's. The hops are the worst path between neighbouring tiles either way: chain, scan
and readies.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - flat timing (ns)
     - release 1.3
     - release 1.4
   * - hops, setup, slow (func / scan_shift)
     - +1.388 / +34.088
     - +1.909 / +34.609
   * - hops, hold, fast (both modes)
     - +1.098
     - +0.611
   * - hops, hold, slow (both modes)
     - +2.806
     - +1.680
   * - whole design, setup, slow (func)
     - +0.180
     - +0.327
   * - whole design, hold, fast (both modes)
     - +0.078
     - +0.081
   * - tiles' clock pins, spread slow / fast
     - 0.083 / 0.037
     - 0.036 / 0.025
   * - tiles' chain register means, spread slow / fast
     - 0.086 / 0.039
     - 0.039 / 0.033
   * - core skew across the tiles, slow / fast
     - 0.197 / 0.088
     - 0.142 / 0.085

Every flat session passes in both modes at both corners. The hops keep 0.611 ns of hold at
the fast corner against the window's 0.40 ns, and the spread between tiles is a quarter of
the 0.15 ns bound.
