Allier-IIE integration notes
============================

``allier_top`` is delivered as a hard macro: four hardened ``allier_tile`` copies in a row
along the south edge, 21 SRAMs and the top's own logic, inside an L-shaped outline whose
notch is left for the scaler partition. These notes are for the SoC integrator. The behaviour
at the ports is in the interface (Allier-IIE interface), and the floorplan behind the
figures in the floorplan notes (Allier-IIE floorplan).

Figures below that come from a layout are from run 008, the layout of both levels that
gave SIGNOFF PASS in release 1.0, unless a section names a later run, and each names the file
or command that gave it. The sections on later releases give what changed since, and the
hand-off views in ``build/handoff`` are written from the head's layouts. The hand-off of
release 1.5 is written by ``make handoff-eco`` of its commit, ``dd42eee``, into
``build/handoff_eco``, from the ECO'd top of run 025.

Release 2.1
-----------

Release 2.1 mends three port defects of release 2.0 (runs 042 and 043) and is laid out again
in both levels, signed off at 137 MHz and 150 MHz. The ports, pins, outlines, floorplans,
grades and hand-off SDCs are release 2.0's.

.. list-table::
   :header-rows: 1

   * - grade
     - power on the workload (run 043)
     - cell area
   * - 137 MHz
     - top 61.48 mW, tile 8.652 mW
     - top 887,653 um2, tile 288,263 um2
   * - 150 MHz
     - top 67.33 mW, tile 9.475 mW
     - the same layout

For the integrator:

* **Which release.** Release 2.1 for either grade. Releases 2.0 and 1.7 have the three
  defects below.
* **Behaviour at the ports.** An empty rectangle at a window's first column or row now sums
  to 0, so detections of windows at x0 = 0 or y0 = 0 can differ from release 2.0's for such
  cascades. Beats taken before ``CTRL.flush`` belong to the stripe (Allier-IIE interface,
  "Pixel input"). No AXI4-Lite transfer is taken while the core is in reset.
* **Core reset.** ``rst_n`` now acts after the fourth ``clk`` edge that samples it low, two
  edges later than in release 2.0, and ends after the fourth edge that samples it high. The
  AXI4-Lite readies are 0 at every ``cfg_clk`` edge from edge 4 of the assertion through edge
  6 of the release (Allier-IIE interface, "Clocks and resets"). The minimum length stays 8
  ``clk`` cycles.
* **New views.** The netlists, timing models, SPEF and GDS of both levels are new. The spare
  lists and the core's chains are issued again, so test patterns must be generated again from
  the hand-off netlist.
* **Hand-off.** The tile gives SIGNOFF PASS in both grades. The top is open in both grades on
  the kit's density windows over the notch alone ('tool:' rows), with every goal met.

Release 2.0
-----------

Release 2.0 adds a 150 MHz grade of the same block (runs 038 to 041). One layout of each level
is closed at 150 MHz and signed off at 150 MHz and at 137 MHz. The function, the ports and the
cycle behaviour at every port are release 1.7's, and so are the RTL, the tile's outline, pins
and floorplan and the top's outline, pins, floorplan, tile row and channels.

.. list-table::
   :header-rows: 1

   * - grade
     - ``clk``
     - ``cfg_clk``
     - hand-off SDCs
     - power on the workload (run 041)
   * - 137 MHz
     - 7.30 ns
     - 14.60 ns
     - ``NAME_func_137.sdc``, ``NAME_scan_shift_137.sdc``
     - top 61.46 mW, tile 8.731 mW
   * - 150 MHz
     - 6.666 ns
     - 13.332 ns
     - ``NAME_func_150.sdc``, ``NAME_scan_shift_150.sdc``
     - top 67.30 mW, tile 9.561 mW

For the integrator:

* **Which release.** Release 1.7 (``d0bcc42``) has the smaller area at 137 MHz (top 878,667
  um2, tile 286,487 um2, 61.86 mW and 8.699 mW), and it is built from its own commit. Release
  2.0 serves both grades with one set of views. Its cells are 0.9% larger at the
  top and 0.2% in the tile. At 137 MHz its top draws 0.40 mW less than release 1.7's, because
  its clock tree is smaller, and its tile 0.03 mW more.
* **Constraints.** The SoC takes the SDC of its grade. The tile's outside delays are the period
  less 0.22 ns and the tile's allowances (Allier-IIE constraints, "Speed grades"), so a chain
  input has 2.746 ns outside at 150 MHz against 3.38 ns at 137 MHz. The top's external delays
  are the same in both grades.
* **New views.** The netlists, timing models, SPEF and GDS of both levels are new. The tile's
  LEF keeps release 1.7's outline, pins, layers and obstructions, with only the pins' antenna
  areas new, and the top's keeps every pin of release 1.5's hand-off.
* **Clock tree.** The feature store's and the line store's SRAMs are clocked one buffer ahead
  of the tree's leaves (Allier-IIE floorplan, "Clock tree and trunks"). An integrator who
  builds the top's tree again must keep those macros' clocks no later than their read
  registers', and the tiles' mean clock arrivals within 0.15 ns of each other.
* **Spares and scan.** The top's spare list is issued again, with the same plan and clusters,
  and the core's chains are stitched again, so test patterns must be generated again from the
  hand-off netlist.
* **Hand-off.** The tile gives SIGNOFF PASS in both grades. The top is open in both grades on
  the kit's density windows over the notch alone ('tool:' rows), with every goal met. ``make
  handoff`` judges each grade apart (Hand-off views, below).

Release 1.7
-----------

Release 1.7 lays both levels out again on release 1.6's RTL with the tile's hold bound on its
chain and scan inputs taken per corner (runs 034 to 036). The tile's outline, pins and
floorplan and the top's outline, pins, floorplan, tile row and channels are release 1.6's.
For the integrator:

* **New tile views.** The tile's timing models and netlist are new: its forward data inputs
  carry one delay cell a bit instead of two, and their setup in the slow view falls from
  1.071 to 0.698 ns on average (worst 1.410 to 0.884 ns). The LEF keeps release 1.6's outline,
  pins, layers and obstructions, and only its pins' antenna areas change with the routing.
  The GDS and SPEF are new. A placed release 1.6 tile need not move, but the SoC's timing and
  netlist must take the new views.
* **Chain window.** The tile's early bound on its chain and scan inputs is -0.29 ns at the
  fast corner and -0.40 ns at the slow one (Allier-IIE constraints, "Chain and scan input
  window"). It assumes that every register launching into a tile, tile 0's feeders at the top
  included, is clocked no more than 0.15 ns before the tile's mean clock arrival. An
  integrator who builds the top's tree again must keep that bound, which
  ``make check-tile-spread`` measures.
* **Power.** On the workload the tile draws 8.699 mW (release 1.6: 8.724 mW) and the top
  61.86 mW (62.44 mW) (run 036).
* **Spares.** The tile's spare list is release 1.6's. The top's is issued again, with 81
  clusters (release 1.6: 84), because the top is placed again.
* **Scan.** The tile's chains keep their lengths. The core's chains are stitched again on
  the new placement, so test patterns must be generated again from the hand-off netlist.
* **Hand-off.** The tile gives SIGNOFF PASS. The top is not signed off: its sign-off is open on
  the kit's density windows over the notch alone, whose rows in ``tb/pending`` start with
  'tool:', and the manifest accepts that (Hand-off views, below). ``make handoff`` of the
  release commit writes both levels with the manifest, whose head names the top's verdict and
  each open item with its reason.

Release 1.6
-----------

Release 1.6 is a revision of the tile, laid out again at both levels inside release 1.5's
top outline (runs 028 to 032). The top's ports, pins, register map and function are release
1.5's, with ``STATUS[2]`` ``det_overflow`` now synthesized from the RTL. For the integrator:

* **New tile views.** The tile's forward buffer loads through clock gates instead of load
  multiplexers, and the tile's outline is derived again from its cells at 0.54. The tile is
  815.52 x 567.00 um (release 1.5: 823.68 x 570.78 um). Its pins keep their names, layers and
  order along each edge, and every east pin stays on its west partner's track, but their
  positions move with the outline:

  .. list-table::
     :header-rows: 1

     * - edge
       - pins
       - layer
       - release 1.5 (um)
       - release 1.6 (um)
     * - west and east
       - 287 each, at 1.26 um
       - Metal3
       - y = 105.00 to 465.36
       - y = 102.90 to 463.26
     * - north
       - 143
       - Metal2
       - x = 70.08 to 753.12
       - x = 69.12 to 744.96

  The LEF, GDS, netlist, Liberty and SPEF of the tile are all new, and the top is timed and
  verified on them. An integrator who placed release 1.5's tile must place this one again.
* **Top.** The outline (3,719.04 x 1,980.72 um), every top pin, the supply straps, the 21
  SRAMs and ``u_tile0`` keep release 1.5's positions. The top's floorplan check and
  ``make check-pins-top`` compare the pins with release 1.5's. Tiles 1 to 3 move west by
  8.16, 16.32 and 24.48 um, so that the channels stay at 19.20 um, and the east access
  widens to 62.88 um.
* **Power.** On the workload the tile draws 8.724 mW (release 1.5: 9.439 mW) and the top
  62.44 mW (65.46 mW). The four tiles give 2.86 mW of the top's saving and its own relayout
  the rest (run 032).
* **Scan.** The tile's chains keep their lengths (708, 709, 709 and 709). The core's chains
  are stitched again on the new placement and hold 2,452, 2,453, 2,453 and 92 registers, the
  flag's register included. Test patterns must be generated again from the hand-off netlist.
* **Spares.** The spare lists are issued again. The tile keeps its 24 clusters, and the top
  has 84. Every pin of every spare is reachable on Metal2 to Metal4 with every other net held
  (``make check-spare-access-tile`` and ``check-spare-access-top``), so a metal-only change can
  use any of them.
* **Register map.** ``STATUS[2]`` (RO / W1C, reset 0) behaves as in release 1.5 (Allier-IIE
  interface, "Register map"), and it is now in the RTL, the netlist and the test patterns.
* **Hand-off.** ``make handoff`` of release 1.6 writes no views. Run 033's sign-off report of
  the top gives the cell area goal's three attempts in prose, and the manifest accepts an open
  goal only with its attempts numbered (Hand-off views, below). The views are in
  ``build/tile/views`` and ``build/top/views`` after ``make signoff`` of ``eb5201b``.

Release 1.5
-----------

Release 1.5 adds ``STATUS[2]`` ``det_overflow`` (Allier-IIE interface, "Register map") by a
metal-only ECO on release 1.4's routed top, wired from the top's spare cells (runs 024 and
025). The tile, its views and every cell of the top keep their place. For the integrator:

* **New register bit.** ``STATUS[2]`` (RO / W1C, reset 0) is set when a registered transfer
  finds ``DETECTIONS`` at 0xFFFF and is not counted. Up to release 1.4 the bit reads 0.
* **Masks.** Against release 1.4 the change is on Metal2, Metal3 and Metal4 (wires and fill)
  and on Via1, Via2 and Via3, six masks (``make check-eco-masks`` of ``dd42eee``). Every
  base layer, Metal1 and every layer from Via4 up are those of release 1.4, so the grid and
  the tiles' feeds are untouched.
* **Views.** The outline, pins, pin order, supply straps and abstract are release 1.4's, and
  the ECO's LEF is compared equal to release 1.4's, byte for byte, before any view is handed
  off. The top's netlist, Liberty, SPEF and GDS are new. ``make handoff-eco`` of ``dd42eee``
  writes them into ``build/handoff_eco`` with release 1.4's tile and a manifest that names
  the ECO's sign-off run (``build/signoff/allier_top_eco``).
* **Scan.** The flag's register (``spare_053_flop0``) is stitched between
  ``u_regs.g_stage[3].threshold[15]`` and ``u_regs.g_stage[0].threshold[9]``, so core chain
  6 (``scan_in[6]`` to ``scan_out[6]``) grows by one register, from 2,453 to 2,454. The other
  chains keep their lengths. Test patterns must be generated again from
  the ECO's netlist.
* **Spares.** Release 1.4's spare list stands as issued. The ECO used ten spares, six in
  cluster 53 (its flop0, nand2, nor2, inv, mux2 and aoi21) and four in cluster 49 (nand2,
  nor2, mux2 and aoi21), listed with their use in ``build/eco/top/6_final_used_spares.csv``
  by the flow of ``dd42eee``. The hand-off's spare list marks them in a ``use`` column. Both clusters keep their other
  cells, ties and diodes for a later change, and the other 81 clusters are whole. Cluster
  53's oai21 and cluster 49's inverter have their outputs under held Metal2 wiring, so a later
  change that needs them must also move that wiring.

Release 1.4
-----------

Release 1.4 is release 1.3 with the tile's hold budget on its chain and scan inputs derived
from the bound between tiles, and both levels laid out again (runs 020 to 022). The RTL, the
function and the outline, pins, macros, grid, tile row and channels are those of release 1.3.
For the integrator:

* **New tile views.** The tile's netlist and timing models change, because it carries about
  1,400 fewer hold and delay cells on its chain and scan inputs. Its LEF keeps every pin's
  place, layer and size, and only the pins' antenna figures change. The top must be timed
  and verified again on the new ``allier_tile`` Liberty, SPEF and netlist.
* **Bound between tiles.** The tile's early bound on its chain and scan inputs is -0.40 ns
  from its mean clock arrival (release 1.3: -0.85 ns). It assumes that the four tiles' mean
  clock arrivals lie within 0.15 ns of each other at every corner, with the top's 0.05 ns of
  hold uncertainty and 0.20 ns for variation on the top's unshared clock path
  (Classifier tile constraints, "Chain and scan input window"). An integrator who builds the
  top's clock tree again must keep the tiles within 0.15 ns, which
  ``make check-tile-spread`` measures at the tiles' clock pins and over their chain registers.
  Release 1.4's tree keeps them within 0.039 ns. The specification's 0.6 ns for the whole core
  still stands and is checked by ``make check-core-skew``.
* The spare lists are issued again. The tile keeps its 24 clusters. The top has 83 clusters
  (release 1.3: 85), none at the east mouths of the bank pin channels.
* The chain lengths are those of release 1.3 (2,452, 2,452, 2,453 and 92 in the core, 708 and
  709 in each tile). The core's chains are stitched again on the new placement, so test
  patterns must be generated again from the hand-off netlist.

Release 1.3
-----------

Release 1.3 is release 1.2 with spare cells and fill at both levels (runs 016 and 017). The
RTL and the function are those of release 1.2. For the integrator:

* The block is filled. Each level's GDS carries metal fill (datatype 22 of Metal1 to Metal5,
  and at the top TopMetal1 and TopMetal2) and front-end fill (Activ and GatPoly, datatype
  22), kept at least 1.0 um inside its outline, the notch's edges included, and prBoundary
  (189/0) on its outline, the L at the top. Chip fill must stay out of the block's outline,
  and the chip's density check reads the block's own figures below.
* The outline, pins, pin order, supply straps, macro placement, tile row and channels are
  those of release 1.2. The tile keeps its 287 east pins on their west partners' tracks.
* Spare clusters stand at both levels for a metal-only change: 24 in each tile and 85 in the
  top, each with eight gates, two scan flops with reset, a clock gate, two unconnected
  antenna diodes and five tie cells, inputs tied and outputs open. ``make handoff`` writes
  each level's spare list (instance, cell, place, cluster). A change wires a spare by metal
  alone and redoes the fill over the touched region (``refill_region`` in
  ``flow/fill_region.tcl``). Every register lies within 200 um of a cluster's centre, so an
  input of a NAND2, NOR2, inverter or AOI stays inside the antenna rule without a diode, and
  a longer wire or a buffer's input takes one of the cluster's diodes.
* The spare flops are on no chain and no clock. The chain lengths are those of release 1.2
  (Scan, below). The order of the core's chains follows the new placement, so test patterns
  must be generated again from ``build/handoff/allier_top/allier_top.v``. ``make handoff``
  writes each level's spare list as ``allier_tile_spares.csv`` and ``allier_top_spares.csv``.
* Density over the L, from sign-off's deck on the top (run 019): Activ 35.51%, GatPoly
  21.76%, Metal1 39.51%, Metal2 36.93%, Metal3 36.43%, Metal4 40.43%, Metal5 44.20%,
  TopMetal1 38.42%, TopMetal2 46.35%. The deck's 800 um windows over the notch count the scaler's quarter as
  empty. Over their part inside the L every window meets the kit's minimum
  (``make check-density-windows``), the lowest 28.74% on Metal5. The tile alone, one window: Activ 37.0%, GatPoly 21.1%,
  Metal1 32.5%, Metal2 32.0%, Metal3 30.0%, Metal4 39.7%, Metal5 53.0%.
* The top's fast-corner hold is back above release 1.1's +0.085 ns, and the tile's views,
  LEF, Liberty, SPEF and GDS are new.

Release 1.2
-----------

Release 1.2 lays the top out again from revised RTL (run 014). In functional mode the block
behaves at its ports exactly as release 1.1, cycle for cycle. For the integrator:

* The outline, pins, pin order, supply straps, macro placement and tile row are those of
  release 1.1. The tile and its views are unchanged.
* The top's LEF, Liberty, SPEF, GDS and netlists are new, and ``make handoff`` writes them. On
  run 014 it wrote 24 files for the two levels, with a manifest that names both sign-off runs
  as PASS.
  The mean ``clk`` arrival at the top's registers is 2.224 ns at the slow corner (2.209 ns in
  release 1.1), and the port skew 0.117 ns.
* The scan chains change, and test patterns must be generated again. The core chains are
  shorter and rebalanced, and their order follows the new placement (Scan, below).
* ``scan_shift`` now times ``scan_en`` from its port with 10 ns of input delay at the mean
  clock arrival, the budget of the scan ports, at both levels. In the top it reaches 7,728
  loads with 23.02 ns of setup slack. The tile's own budget assumes the enable within 10 ns of
  its clock, while the top delivers it up to 4.7 ns after its port, so the enable reaches the
  tile's pins later than the tile alone assumes. The own flat timing check, which times
  through the tiles' routed netlists, holds it with +23.02 ns of setup at the slow corner
  (``make check-flat-timing``).
* Power on the workload is 64.86 mW against 86.76 mW, the static IR drop 0.090% on the top's
  VSS against 0.103%.
* ``m_axis_det_tdata[15]`` and ``[25]`` are tied to 0. They carry the low bits of x0 and y0,
  which are always even.

Release 1.1
-----------

Release 1.1 adds the ``DETECTIONS`` register (Allier-IIE interface, "Register map") by an ECO
on the routed top of release 1.0 (run 010). For the integrator:

* The outline, pins, pin order, supply straps and abstract are those of release 1.0. The
  ECO's LEF is written again from its layout and compared equal, byte for byte, to the
  release's before any view is handed off.
* The tile and its views are unchanged.
* The top's Liberty, SPEF, GDS and netlists are new, and ``make handoff-eco`` of commit
  ``a8ba081`` writes them into
  ``build/handoff_eco`` with the release's tile and a manifest naming the ECO's sign-off run
  (``build/signoff/allier_top_eco1``). On run 010 it wrote 24 files, the abstract checks and
  the four constraint comparisons passed, and the manifest named both sign-off runs as PASS. Port budgets, clocks and resets are as below; the
  ECO's sign-off gives the same mean ``clk`` arrival at the slow corner to the nanosecond
  (2.209 ns) and a port skew of 0.113 ns.
* Two core chains are longer: chain 4 by one register and chain 5 by 16 (Scan, below).
* Power on the workload is 86.76 mW against 86.61 mW, and the static IR drop is unchanged.

Outline and notch
-----------------

The outline is the bounding box less its northeast quarter: the notch holds every point with
x >= W/2 and y >= H/2, for a box of W by H with its origin at the southwest corner. The
abstract states the L as a polygon on the ``OVERLAP`` layer, and its obstructions cover the L
alone. The notch holds no obstruction, no pin and, in the GDS, no shape, so the scaler
partition can be placed in it.

.. list-table::
   :header-rows: 1

   * - figure
     - run 008
   * - bounding box, W x H
     - 3,719.04 x 1,980.72 um
   * - notch corner, (W/2, H/2)
     - (1,859.52, 990.36) um
   * - area of the L, 0.75 W H
     - 5.525 mm2 (5,524,783 um2)
   * - area of the notch
     - 1,841,594 um2, with no shape of the GDS in it

The figures are those of the abstract check (``make check-abstract``) on the run 008 views. It
found the ``OVERLAP`` polygon equal to the layout's ``DIEAREA`` (6 points) and obstructions on
11 layers. The floorplan notes derive W and H.

Channels
~~~~~~~~

The core is inset by 10.08 um from every vertical edge and by 11.34 um from every horizontal
edge, the notch edges included (rows of ``build/top/6_final.def``, run 008). No cell of that
DEF, fillers included, lies closer than that to the outline. Only the signal pins, 1 um
long, reach the outline, and only the TopMetal2 straps end nearer to it than the core does
(see below). The SoC needs no halo inside the outline.

Inside the block, the three channels between the tiles are 19.20 um wide and hold no cells
(``make check-channels``, run 008). They carry the chain wires from tile to tile and are
obstructed in the abstract like the rest of the L. The 12 pixel-stream pins lie on the
notch's south edge (y = 990.36 um), where the scaler partition meets them from the north.
Their centres span 27.36 um.

Pins and supply straps
----------------------

The west-edge pins are on Metal3 and the pixel pins on Metal4. The pixel stream faces north
from the notch's south edge, and everything else is on the west edge. The pixel pins stand in
groups of four at 2.40 um, with 2.88 um between the groups, so the table lists them in three
rows.

.. pin tables begin: generated by scripts/pin_table.py, do not edit

The two tables below are generated by ``scripts/pin_table.py`` from the abstract of the run
008 layout. Positions are pin centres in um from the block's origin.

.. list-table::
   :header-rows: 1
   :widths: 14 30 10 6 26 8

   * - edge
     - ports
     - layer
     - pins
     - position (um)
     - pitch (um)
   * - west
     - ``scan_en``, ``test_mode``, ``scan_in[0:7]``, ``scan_out[0:7]``
     - Metal3
     - 18
     - y = 39.90 to 82.74
     - 2.52
   * - west
     - ``m_axis_det_tdata[0:31]``, ``m_axis_det_tready``, ``m_axis_det_tvalid``
     - Metal3
     - 34
     - y = 382.20 to 465.36
     - 2.52
   * - west
     - ``clk``, ``cfg_clk``, ``rst_n``, ``cfg_rst_n``
     - Metal3
     - 4
     - y = 602.28 to 632.52
     - 10.08
   * - west
     - ``s_axil_araddr[0:13]``, ``s_axil_arprot[0:2]``, ``s_axil_arready``, ``s_axil_arvalid``, ``s_axil_awaddr[0:13]``, ``s_axil_awprot[0:2]``, ``s_axil_awready``, ``s_axil_awvalid``, ``s_axil_bready``, ``s_axil_bresp[0:1]``, ``s_axil_bvalid``, ``s_axil_rdata[0:31]``, ``s_axil_rready``, ``s_axil_rresp[0:1]``, ``s_axil_rvalid``, ``s_axil_wdata[0:31]``, ``s_axil_wready``, ``s_axil_wstrb[0:3]``, ``s_axil_wvalid``
     - Metal3
     - 116
     - y = 661.92 to 951.72
     - 2.52
   * - notch, facing north
     - ``s_axis_pix_tdata[0:3]``
     - Metal4
     - 4
     - x = 2924.64 to 2931.84
     - 2.40
   * - notch, facing north
     - ``s_axis_pix_tdata[4:7]``
     - Metal4
     - 4
     - x = 2934.72 to 2941.92
     - 2.40
   * - notch, facing north
     - ``s_axis_pix_tlast``, ``s_axis_pix_tready``, ``s_axis_pix_tuser``, ``s_axis_pix_tvalid``
     - Metal4
     - 4
     - x = 2944.80 to 2952.00
     - 2.40

.. list-table::
   :header-rows: 1
   :widths: 8 12 12 8 8 24 24 8

   * - net
     - layer
     - direction
     - width (um)
     - straps
     - extent (um)
     - centres (um)
     - pitch (um)
   * - ``VDD``
     - TopMetal2
     - horizontal
     - 10.00
     - 13
     - x = 10.08 to 1857.52
     - y = 1051.94 to 1959.14
     - 75.60
   * - ``VDD``
     - TopMetal2
     - horizontal
     - 10.00
     - 13
     - x = 10.08 to 3708.96
     - y = 69.14 to 976.34
     - 75.60
   * - ``VSS``
     - TopMetal2
     - horizontal
     - 10.00
     - 13
     - x = 10.08 to 1857.52
     - y = 1014.14 to 1921.34
     - 75.60
   * - ``VSS``
     - TopMetal2
     - horizontal
     - 10.00
     - 13
     - x = 10.08 to 3708.96
     - y = 31.34 to 938.54
     - 75.60

.. pin tables end

The detailed router reports each pixel pin as a short against the notch, 12 markers in
``build/top/reports/5_2_route_drc.rpt`` of run 008. Sign-off's routing check and the kit's
deck find nothing there, and the floorplan notes ("Pins on the notch") show the router's model
on a minimal case. A router at the SoC level may report the same 12 markers.

TopMetal2 carries the supply straps and nothing else (sign-off's TopMetal2 signal wire length
is 0 in run 008). The straps run east to west, 10 um wide, with ``VDD`` and ``VSS``
alternating every 37.8 um, 13 of each net in the northwest part and 13 in the south part. Each
strap stops short of the outline, by 10.08 um at the west and east edges and by 2.00 um at
the notch edge.

TopMetal2 has no layer above it for a via, so the SoC's grid joins the block on TopMetal2
itself, with straps of the same net, height and width that meet each strap at an end. The
abstract leaves TopMetal2 open between every strap end and the outline for this, 104 ends in
run 008 (``make check-abstract``). Of these, 52 are on the west edge, 26 on the east edge of
the south part and 26 on the notch edge of the northwest part (x = 1,859.52 um). The rest of
TopMetal2 over the L is obstructed, so no SoC wire crosses the block.

The static drop allowed is 3% per rail for the block. The tiles take 1.0% of it and the top
2.0%. Sign-off fed each level at every supply pin, 26 TopMetal2 shapes a net at the top, and
measured the drops below in run 008 (``ir`` figures of each level's ``report.json``). The sum
is that of ``make check-ir-split``.

.. list-table::
   :header-rows: 1

   * - rail
     - tile
     - top
     - both levels
   * - ``VDD``
     - 0.0391%
     - 0.0895%
     - 0.1286%
   * - ``VSS``
     - 0.0369%
     - 0.1034%
     - 0.1403%

The drop in the SoC's grid up to the strap ends is outside this share, so the SoC must bring
the rails to the strap ends at their nominal value less its own budget.

Clocks
------

``clk`` runs at 137 MHz (7.30 ns). ``cfg_clk`` runs at 68.5 MHz and must be ``clk`` divided by
two upstream, from the same source, with its rising edges aligned to those of ``clk``. The
block times every path between the two as a synchronous path and has no synchroniser on
them, so two unrelated clocks will fail.

The block's own trees start at its clock pins. The Liberty views give the insertion delay
from each pin to the registers as clock tree paths (below for a rising edge at an input slew
of 39 ps), and the mean arrival at the registers, from which the port budgets count, comes
from the hand-off timing sessions with a ``sg13g2_buf_4`` on each pin.

.. list-table::
   :header-rows: 1

   * - pin, corner
     - tree path min / max
     - mean arrival at the registers
   * - ``clk``, slow
     - 1.998 / 2.356 ns
     - 2.272 ns
   * - ``clk``, typical
     - 1.301 / 1.543 ns
     - 1.469 ns
   * - ``clk``, fast
     - 0.897 / 1.068 ns
     - 1.004 ns
   * - ``cfg_clk``, slow
     - 0.268 / 0.272 ns
     - 0.439 ns
   * - ``cfg_clk``, typical
     - 0.181 / 0.185 ns
     - 0.276 ns
   * - ``cfg_clk``, fast
     - 0.130 / 0.134 ns
     - 0.180 ns

These are from the views of run 008 (``allier_top_CORNER.lib``, and the head of each hand-off
SDC). The mean arrival counts from the input of the driving buffer, so it takes in that
buffer's delay into the pin's load. That load is 0.090 pF at ``cfg_clk`` and 0.018 pF at
``clk`` in the slow view. The SoC should bring each edge to the block's pin earlier than to
its own registers by about the mean arrival, as the top does for its tiles, so that the port
budgets hold against the SoC's registers.

The block was timed with the two edges aligned at its pins. Skew between the pins comes off
the slack of the paths between the domains. We timed those paths on the run 008 hand-off
views (netlist, SPEF and Liberty files of each corner) under the hand-off functional SDC,
with ``report_checks`` from one clock to the other.

.. list-table::
   :header-rows: 1

   * - paths
     - setup, slow
     - hold, fast
   * - ``clk`` to ``cfg_clk``
     - 2.743 ns
     - 1.067 ns
   * - ``cfg_clk`` to ``clk``
     - 1.734 ns
     - 0.204 ns

An early ``cfg_clk`` eats into the hold slack from ``cfg_clk`` to ``clk``, and a late one into
the hold slack from ``clk`` to ``cfg_clk``, and both run out before any setup slack does. So
``cfg_clk`` may reach its pin up to 0.20 ns before ``clk`` or up to 1.06 ns after it. We
checked both limits in the same sessions by giving one clock a source latency and timing the
three corners again. At 0.20 ns early and 1.06 ns late every path between the domains keeps at
least 0.004 ns, and at 0.21 ns and 1.07 ns hold fails at the fast corner.

Resets
------

``rst_n`` and ``cfg_rst_n`` are active low and may be asserted and released at any time. Each
passes a two-flop synchroniser of its own clock. ``cfg_rst_n`` acts two ``cfg_clk`` edges after
it changes. ``rst_n`` passes two more ``clk`` stages and acts four ``clk`` edges after it
changes, so the AXI4-Lite slave, which sees it after the synchroniser, has closed its readies
first. Each must be held low for at least 4 ``cfg_clk`` cycles (8 ``clk`` cycles), with both
clocks running.

* ``rst_n`` alone resets the core: the register map returns to its reset values, windows and
  detections in flight are dropped, and ``s_axis_pix_tready`` and ``m_axis_det_tvalid`` are
  0 after the fourth ``clk`` edge that samples it low. The feature store keeps its contents.
  An AXI4-Lite access in progress ends with SLVERR, and no new access is accepted while the
  core is in reset. The interface gives every edge.
* ``cfg_rst_n`` alone resets the AXI4-Lite slave: an access in progress is abandoned without
  a response. The configuration and ``CTRL.enable`` are unchanged, so a running frame goes
  on.

Each reset pin reaches only the first stage of its synchroniser. The constraints bound that
path to 3.00 ns without clock latency and leave it without a hold check.

Port budgets
------------

Each budget is the time left outside the block, counted from the mean clock arrival at the
block's registers, with a ``sg13g2_buf_4`` driving every input and 10 fF on every output.

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - input delay min / max
     - output delay min / max
   * - pixel stream, ``s_axis_pix_*``
     - ``clk``
     - 0 / 2.60 ns
     - 0 / 2.60 ns
   * - detection stream, ``m_axis_det_*``
     - ``clk``
     - 0 / 3.60 ns
     - 0 / 3.60 ns
   * - AXI4-Lite, ``s_axil_*``
     - ``cfg_clk``
     - 0 / 6.60 ns
     - 0 / 6.60 ns
   * - scan chains 0 to 6, functional mode
     - ``clk``
     - 0 / 1.825 ns
     - 0 / 1.825 ns
   * - scan chain 7, functional mode
     - ``cfg_clk``
     - 0 / 3.65 ns
     - 0 / 3.65 ns
   * - scan chains, shift
     - both, 40 ns
     - 0 / 10.0 ns
     - 0 / 10.0 ns

In shift, the functional ports keep their functional budgets against the shift clock. The
hand-off SDC of each mode writes these budgets as numbers against the block's clock pins. The
tile constraints (Classifier tile constraints, "Port budgets at the clock pin") derive those
numbers and say where they differ from sign-off's reference.

Scan
----

The block has eight scan chains, with ``scan_in`` and ``scan_out`` on the west edge. Chains 0
to 3 run through the tiles: ``scan_in[i]`` enters chain ``i`` of ``u_tile0`` on its west edge,
each tile's ``scan_out[i]`` on its east edge feeds the same chain of the next tile, and chain
``i`` of ``u_tile3`` drives ``scan_out[i]``. Chains 4 to 6 hold the core's own registers, and
chain 7 the configuration registers on ``cfg_clk``.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - registers, release 1.0 (run 008)
     - registers, release 1.1 (run 010)
     - registers, release 1.2 (run 014)
     - registers, release 1.3 (run 019)
   * - 0
     - ``clk``
     - 2,832 (4 x 708)
     - 2,832
     - 2,832
     - 2,832
   * - 1 to 3
     - ``clk``
     - 2,836 each (4 x 709)
     - 2,836 each
     - 2,836 each
     - 2,836 each
   * - 4, 5, 6
     - ``clk``
     - 2,564, 2,565, 2,565
     - 2,565, 2,581, 2,565
     - 2,452, 2,452, 2,453
     - 2,452, 2,452, 2,453
   * - 7
     - ``cfg_clk``
     - 92
     - 92
     - 92
     - 92

The 19,126 registers of release 1.0, the 19,143 of release 1.1 and the 18,789 of releases 1.2
and 1.3 are every register of the top and its four tiles, the spare flops of release 1.3
apart: those stand on no chain. The lengths are those of ``make check-scan-top`` on run 008
(``build/checks/scan_shift_top/scan_shift.log``) and of ``make own-checks-eco`` on run 010
(``build/checks_eco/scan_shift_top/scan_shift.log``), and of ``make own-checks`` on run 014,
which shifted a pattern through each chain of the routed netlists. In release 1.2 the
placement script stitches the core's registers into three chains of equal length by
location, so the order of release 1.1 does not carry over, and the netlist
``build/handoff/allier_top/allier_top.v`` gives the new order. In release 1.1 the handshake register of ``DETECTIONS`` sits in
chain 4 between two words of the detection queue, and the 16 counter registers in chain 5
between ``u_feature_store.active`` and ``u_regs.stage_count[0]``.

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode``
     - clocks and resets
   * - functional
     - 0
     - 0
     - as above
   * - shift
     - 1
     - 1
     - one 25 MHz tester clock on ``clk`` and ``cfg_clk``; both resets held high

``test_mode`` takes both resets past their synchronisers. Only the functional and shift modes
are timed. Capture with ``test_mode`` = 1 has no constraints of its own.

Scan enable
~~~~~~~~~~~

In the top, ``scan_en`` reaches 7,922 loads: the scan enables of the top's 7,786 scan flops,
the test enables of its 132 clock gates and the ``scan_en`` pins of the four tiles. It gets
there through a planned tree of 1,322 buffers in four levels, from ``sg13g2_buf_16`` down to
``sg13g2_buf_2``, with at most seven loads a net. Repair put a ``sg13g2_buf_4`` at the port
and a ``sg13g2_buf_2`` in front of half the tree, so every load is five or six buffers from
the pin (1,324 buffers in the run 008 netlist). Each tile then takes the enable to its own
2,895 loads through a tree of four levels (Allier-IIE floorplan, "Tile scan enable tree").

Arrivals from the pin, with the enable freed and given a zero input delay against ``clk``,
are as follows.

.. list-table::
   :header-rows: 1

   * - loads
     - source
     - corner
     - earliest
     - latest
   * - the top's 7,922
     - ``build/top/reports/6_final_scan_enable.rpt``, the flow's extraction
     - slow
     - 1.410 ns
     - 3.580 ns
   * - the top's 7,922
     - the same
     - fast
     - 0.560 ns
     - 1.490 ns
   * - all 19,498, inside the tiles too
     - flat session on the hand-off views, sign-off's SPEF for the top
     - slow
     - 1.48 ns
     - 4.69 ns
   * - all 19,498, inside the tiles too
     - the same
     - fast
     - 0.57 ns
     - 1.88 ns

In the flow's report the tile pins are reached at 1.86 to 3.07 ns (slow) and 0.75 to 1.31 ns
(fast). The flat session linked each tile's routed netlist with its SPEF read under the
instance, and timed the hand-off ``scan_shift`` SDC with the enable freed as above.

From release 1.2, ``scan_shift`` times the enable from its port to every load against both
clocks, with the scan ports' quarter of the period (0 / 10.00 ns from the mean clock
arrival), and the flow's ``6_final_scan_enable.rpt`` fails on a miss. Timed so, the layout
of release 1.1 misses hold by 0.25 ns: an enable launched at the mean clock arrival of
``cfg_clk`` reaches core registers whose clock arrives about 1.7 ns later. The flow now puts
delay cells at the port until every load keeps 0.2 ns of hold at both corners.

Hand-off views
--------------

``make handoff`` writes both levels into ``build/handoff/allier_tile/`` and
``build/handoff/allier_top/`` (``HANDOFF`` moves them), with ``manifest.tsv`` beside them. It
builds the views that are missing, runs the checks below, and copies nothing until they pass.

From release 2.0 one layout of each level serves two speed grades, 137 MHz and 150 MHz, and is
signed off once at each. A level therefore has one set of views and an SDC for each mode and
grade. The hand-off reads four sign-off runs:

.. list-table::
   :header-rows: 1

   * - run
     - configuration
     - variable
   * - ``build/signoff/allier_tile``
     - ``allier_tile``, 137 MHz
     - ``HANDOFF_TILE_SIGNOFF``
   * - ``build/signoff/allier_tile_150``
     - ``allier_tile_150``, 150 MHz
     - ``HANDOFF_TILE_150_SIGNOFF``
   * - ``build/signoff/allier_top``
     - ``allier_top``, 137 MHz
     - ``HANDOFF_TOP_SIGNOFF``
   * - ``build/signoff/allier_top_150``
     - ``allier_top_150``, 150 MHz
     - ``HANDOFF_TOP_150_SIGNOFF``

.. list-table::
   :header-rows: 1

   * - view, for NAME = ``allier_tile`` and ``allier_top``
     - file
     - how it is made
   * - GDS
     - ``NAME.gds``
     - the merged layout of the flow, the same bytes that sign-off read
   * - netlist
     - ``NAME.v``
     - the router's final netlist, filler cells left out
   * - netlist with supply pins, for LVS
     - ``NAME_supply.v``
     - ``scripts/supply_netlist.tcl`` from the final DEF, filler cells left out; the SRAMs'
       ``VDD!`` and ``VDDARRAY!`` are on ``VDD``
   * - LEF abstract
     - ``NAME.lef``
     - ``flow/NAME/abstract.tcl`` from the final DEF; every used layer blocked over the outline
   * - Liberty, one per corner
     - ``NAME_slow_1p08V_125C.lib``, ``NAME_typ_1p20V_25C.lib``, ``NAME_fast_1p32V_m40C.lib``
     - one session per corner with only that corner's libraries loaded, from the functional
       constraints less ``set_driving_cell``
   * - SPEF, one per corner
     - ``NAME_CORNER.spef``
     - the same sessions, with the kit's extraction rules and capacitance scaled by 1.12, 1
       and 0.88
   * - SDC, one per mode and grade
     - ``NAME_func_137.sdc``, ``NAME_func_150.sdc``, ``NAME_scan_shift_137.sdc``,
       ``NAME_scan_shift_150.sdc``
     - ``scripts/handoff_sdc.py`` from the sign-off constraints at that grade, with no
       ``source``, no variable and every period and port delay a number

A view written with several corners loaded carries the slow clock-to-output into the fast
view and hides hold misses at the level above, hence one session a corner. The
``set_driving_cell`` lines are left out of those sessions because the timing model would
count the clock pin's driver into every arc.

The functional constraints take their periods from ``constraints/grades.tcl`` by ``GRADE``.
The SDC writer evaluates that file and the constraints' arithmetic at the grade it is given,
so the written file holds numbers only, and it stops on any line that would still need a
variable, a sourced file or ``GRADE``. The written SDCs are then timed with ``GRADE`` unset.
The ``scan_shift`` constraints name no period, but an SDC is still written for each grade, so
that an integrator takes every file of a grade by its suffix. The manifest checks that the two
differ only in their heads.

The manifest lists every file with its level, view, corner or mode and grade, size and sha256,
and the sign-off runs that judged it with their verdicts from their ``report.json``. A view
names the runs of both grades, and an SDC the run of its own grade. The manifest fails when a
report is missing, when a verdict is not one that the rules below accept, when either grade's
run did not read the GDS or the DEF that the views came from, when a grade's run did not read
the constraints behind its SDC, when a Liberty view's voltage and temperature are not its
corner's, or when a view is missing.

At 137 MHz the rule of release 1.7 holds. The tile must give SIGNOFF PASS. The top may also be
handed off from SIGNOFF OPEN, because the specification lets hand-off go on from the best
routed database when an item is a fault of the sign-off command or a goal that three attempts
have missed. Every item of the report that did not pass must then carry a pending reason,
copied by sign-off from ``tb/pending``, in one of two forms:

* A fault of the sign-off command starts with ``tool:``.
* A goal missed after three attempts is an item of the goals check whose reason contains
  ``Three attempts:`` followed by the attempts numbered ``(1)``, ``(2)`` and ``(3)``, each with
  text of its own, such as ``Three attempts: (1) power recovery at global route, (2) ..., and
  (3) ...``.

An item with no reason, a reason of any other form, a goal row that numbers fewer than three
attempts, an open check that names no item and a report that lists checks not run are
refused. The manifest's head gives each level's verdict and every open item with its check, item name and reason.

At 150 MHz the rule is wider. Either level may also be open on an item of any check, slack
included, whose reason numbers three attempts in the same form, and a ``tool:`` row is still
accepted for the top alone. When the tile is open, the top's ``levels`` item for the tile
fails with the reason ``listed at the block's level``. That item is accepted only when the
tile run that it read is the 150 MHz run and says OPEN. A grade that is open on any item which
only the wider rule accepts is not signed off. The views are still written, and the grade says
so in two places:

* The manifest's head gives the grade as not signed off and lists those items, each with its
  run, check, item name and reason.
* The head of each SDC of the grade gives its level's run and verdict, and the same list under
  ``The 150 MHz grade is not signed off``. The manifest checks that the head of every written
  SDC still matches the reports.

Each top's ``levels`` check must have read its own grade's tile run (``allier_top`` the run in
``HANDOFF_TILE_SIGNOFF``, ``allier_top_150`` the one in ``HANDOFF_TILE_150_SIGNOFF``). Sign-off
names the report in the item's text, as ``build/signoff/allier_tile_150/report.json says
PASS``. The manifest compares that folder with the grade's tile run and the verdict with that
run's verdict now, and refuses a top that read another run, a tile run since rerun with
another verdict, or a ``levels`` check without an item for the tile.

``scripts/handoff_manifest.py --verdict NAME GRADE RUN`` applies these rules to sign-off runs
alone, without layouts or views. A top must be given with its grade's tile run.
``make handoff`` runs it for each grade before it writes the SDCs, and takes their heads from
it. ``make fault-handoff-verdict``, which CI runs, plants small reports. At 137 MHz it must see
an open tile, a goal row with one attempt, an item without a reason and a failed top each
refused for that item alone, and a top open on ``tool:`` rows and a goal with three numbered
attempts accepted. At 150 MHz it must see a top that read the 137 MHz tile's run, a tile open
on a slack item with one attempt and a top open on a goal with one attempt each refused for
that item alone, and a tile open on a slack item with three attempts, with a top open on its
``levels`` item, accepted and named as not signed off.

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - check
     - command
     - fails when
   * - abstract
     - ``make check-abstract``, and in ``make handoff``
     - the outline is not the box less its northeast quarter, or an obstruction, a pin or a
       GDS shape lies in the notch, or a used layer leaves part of the L open
   * - abstract of the top's floorplan
     - ``make check-abstract-floorplan``
     - the same, on the floorplan with its pins and power grid, before routing
   * - hand-off constraints
     - in ``make handoff``, for each mode at each grade
     - a port's slack under the written SDC differs from its slack under sign-off's at the
       same grade beyond the limits in Classifier tile constraints, "Port budgets at the clock
       pin", or a port misses timing

``HANDOFF_NOTCH=outline`` judges a layout by its own outline instead of the quarter rule.
Only a layout that passes the quarter rule is fit to deliver, and the manifest records the
rule that was applied.

``make handoff`` passed on run 008 under the quarter rule, and wrote 24 files of the two
levels into ``build/handoff``. The results of its checks are in ``build/handoff_work`` and
the manifest.

.. list-table::
   :header-rows: 1

   * - check
     - run 008
   * - abstract, ``allier_top``
     - pass, with 186 pins, 184 of them signal pins (172 west, 12 on the notch facing north)
   * - abstract, ``allier_tile``
     - pass, with 719 pins, 717 of them signal pins (287 west, 287 east, 143 north)
   * - hand-off constraints, both modes of both levels
     - match, with inputs within 0.0005 ns of sign-off's slack, and outputs at most 0.086 ns
       worse for setup and 0.066 ns for hold at the top, 0.042 ns and 0.031 ns in the tile
   * - manifest
     - pass, with both sign-off runs at SIGNOFF PASS and the top's abstract checked under the
       quarter rule
   * - abstract of the top's floorplan
     - not run on the run 008 floorplan, whose routed abstract passed the same rules above

What was not checked
--------------------

* No LVS was run on the supply netlists. The top's includes 57 decap cells (33
  ``sg13g2_decap_4`` and 24 ``sg13g2_decap_8``) that sign-off's netlist of the layout
  (``build/signoff/allier_top/layout/final.v``) leaves out, and otherwise has the same 50,287
  instances by name. The tile's has the same 15,311 instances as sign-off's.
* No DRC was run on a grid joining the straps through the openings in the abstract.
* Sign-off's DRC of the top ran without the kit's residual rules. They ran once on the top's
  GDS of run 008 (``make check-drc-extra``, 5,296 s) and found no marker. Metal density was
  checked at neither level. The top's DRC and LVS take the tile and the SRAMs as black boxes. The tile passed both in
  its own run, and the SRAMs are the kit's.
* The Liberty views were not compared with timing of the netlist and parasitics. The SPEF is
  the flow's extraction, not sign-off's. Timed on it at the slow corner, the top's mean
  ``clk`` arrival (Clocks, above) is 0.063 ns later than the 2.209 ns in sign-off's
  ``report.json``, and the worst setup slack in the sessions of Clocks is 0.170 ns against
  sign-off's 0.220 ns. The skew allowance between the clock pins was measured on these views
  too.
* The hand-off SDCs give each port's slack as sign-off's constraints do only at the corner
  where each bound binds (Checks, above). At the typical corner, and for hold at the slow
  corner, they are off by the change in mean arrival. Timed at the slow corner, the top's
  written ``-min`` delays show hold misses of up to 0.80 ns on paths from
  ``m_axis_det_tready``, ``s_axis_pix_*`` and ``scan_in``, and none inside the block, so hold
  must be judged with them at the fast corner only.
* The figures for the whole ``scan_en`` tree come from a timing session run once on the
  hand-off views, not from a make target, and the routed tile's own tree was not timed apart
  from it.
* Release 1.1 was not checked with the kit's residual DRC rules or for metal density, and its
  new ``scan_en`` leaves were not timed in shift. From release 1.2, ``scan_shift`` times every
  enable pin at both levels. Metal density is still not checked.
