Run 005: clock tree, routing and sign-off of the top
=====================================================

The placed top was taken through the clock tree and trunks, global and detailed routing,
fill, a GDS merged with the tile's and the kit's SRAM layouts, and the hand-off views, and
signed off in both modes at every corner. Commands: ``make route-top views-top``, at 8
threads, then ``signoff run signoff/allier_top.toml --out build/signoff/allier_top
--record``. Layout takes about five minutes from the floorplan, and the sign-off run 15.

Verdict::

    SIGNOFF OPEN allier_top (not signed off): 29 passed; open: gatesim; not applicable: frozen, rebuilt, faults, record

The one open check, ``gatesim``, is listed in ``signoff/pending``. It is not a layout
fault (see below).

Results
-------

Slack is at the slow corner for setup and the fast corner for hold, in ``func``. Figures up
to global routing are the flow's own, on estimated wires; the routed column is the flow's
nominal extraction; the last column is sign-off's.

.. list-table::
   :header-rows: 1

   * - figure
     - placed
     - clock tree
     - global route
     - routed
     - sign-off
   * - setup WNS
     - -0.800 ns
     - +0.662 ns
     - -0.217 ns
     - +0.552 ns
     - +0.251 ns
   * - setup TNS
     - -0.950 ns
     - 0
     - -0.530 ns
     - 0
     - 0
   * - hold WNS
     - -0.589 ns
     - +0.100 ns
     - +0.068 ns
     - +0.081 ns
     - +0.059 ns
   * - global-route overflow
     - 541 edges
     - 
     - 0 (route for the detailed router)
     - 
     - 
   * - router violations
     - 
     - 
     - 
     - 12 at the notch pins
     - 0

In ``scan_shift`` hold is +0.059 ns at the fast corner and setup +25.9 ns. At the typical
corner setup meets by +1.82 ns and hold by +0.14 ns.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - clock latency (slow), skew, slew at typical
     - 2.03 ns, 0.17 ns, 53.7 ps
   * - port registers from the mean
     - 0.057 ns
   * - tile ``clk`` pins plus view delay, slow (top mean 1.889 ns)
     - 1.89 to 1.94 ns
   * - tile ``clk`` pins plus view delay, fast (top mean 0.832 ns)
     - 0.78 to 0.82 ns
   * - clock buffers (``clk``, ``cfg_clk``), hold buffers
     - 1,694 and 15, 1,302 at the tree
   * - ``scan_en`` tree
     - 7,922 loads, 1,579 buffers and inverters, 30 levels, 8 loads a net at most
   * - tile antenna diodes
     - 1,335
   * - die, core (bounding box)
     - 3,545.76 x 1,848.42 um, 3,525.60 x 1,825.74 um
   * - cell area, utilisation
     - 894,376 um2, 62.7%
   * - DRC, LVS, routing
     - 0 markers, clean, 0 violations
   * - power (top bench workload), IR drop
     - 85.8 mW, 0.094% (1.13 mV)
   * - wire length
     - 4.85 m, Metal5 1.65 m, Metal3 1.39 m, TopMetal1 0.21 m, TopMetal2 none

Sign-off reports::

    PASS  slack        42 of 42 items passed, 152 s
    PASS  clocks       16 of 16 items passed, 255 s
    PASS  electrical   19 of 19 items passed, 149 s
    PASS  ir           2 of 2 items passed, 453 s
    PASS  drc          3 of 3 items passed, 670 s
    PASS  lvs          13 of 13 items passed, 673 s
    PASS  levels       1 of 1 items passed, 0 s

The own checks (``make own-checks``) pass on this layout: flat timing in both modes at both
corners, core skew across the tiles (0.195 ns slow, 0.120 ns fast, against the aim of 0.3),
the IR split between the levels (top 0.094%, tile 0.039%), current density in the SRAM grids
(worst 16% of the limit), TopMetal2 spacing, the channels (19.20 um, no cells), and a scan
shift through all 8 chains (19,126 registers). The worst hold flat into an SRAM is +0.059 ns
(``g_bank[3]`` ``A_MEN``).

Causes and fixes
----------------

The first whole run failed on five counts, all from the flow or the constraints:

* The script that builds the reset trunk removed every buffer whose output net had no other
  cell, which took the 83 output port buffers with it, and named an instance and a net
  alike, which stopped the netlist reader. The trunk now removes only the old reset chain,
  and its buffers are named ``reset_trunk_leaf_*``.
* The scan ports in ``func`` and the functional ports in ``scan_shift`` counted from the
  clock at the pin, while sign-off holds every budget against the registers' mean arrival.
  The pixel inputs then missed hold in shift by 1.85 ns. Both SDCs now count them from the
  mean arrival.

The second run left three checks. The 14 AXI4-Lite inputs that the register map ignores got
an ``[[allow]]`` entry, and the resets' crossing entry for ``scan_shift`` went, because sign-off
does not search a mode that only shifts. Two nets from the feature store's read data broke
the slew limit at the slow corner by 3% (2.59 ns against 2.51). Repair now works with slew,
load and setup margins that cover the slow corner's 12% more capacitance. That margin also
closed the scheduler's ``stage_total`` to ``group_stage`` path, which the first routed run
missed by 0.22 ns at the slow corner.

Global route had overflowed on 1,311 gcell edges at placement. TopMetal1 and Metal5 now keep
all their tracks, the gaps between SRAMs side by side are closed on Metal2 and Metal4, and
the strip above the feature store and the ring round the line store are held to a lower
density in placement (Allier-IIE floorplan, "Global route"). The route that the detailed
router follows then has no overflow, and the make rule stops the flow if it has any.

Open
----

* ``gatesim``: every run fails from the third random start (seed2), on both netlists. The
  ``data_overflow`` assertion of ``allier_tile_port`` fires in ``u_tile1`` on the first
  clock edges, while the core reset synchroniser still holds its random start, so the tiles
  leave reset for two cycles with random state. The checks in the tile need arming by a reset
  that has acted; this is an RTL change.
* The detailed router counts the 12 pixel pins on the notch edge as shorts against the
  notch. Sign-off's routing check and the kit's deck find nothing there.

What was not checked
--------------------

* Metal density and the kit's extra rules (``[decks] extra_rules = false`` at this size).
* The antennas of the tile's pins under the kit's stricter deck.
* IR drop is static, fed over all 24 TopMetal2 supply pins, not from real bumps.
