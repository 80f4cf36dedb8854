Allier-IIE floorplan
====================

``allier_top`` is an L: the bounding box less its northeast corner, which the scaler
partition takes. The four hardened tiles form one row along the south edge. The band above
them holds the top's own logic, the feature store and the line store. The northwest quadrant
holds the sixteen band banks and the spine that brings their buses down to the hub. The
figures below come from the views and runs named with them, and the flow reads every macro
size from its LEF, so the sums hold when a view changes.

Inputs
------

.. list-table::
   :header-rows: 1

   * - block
     - size (um)
     - pins
     - source
   * - ``allier_tile``
     - 823.68 x 570.78
     - 287 west and 287 east on Metal3, 143 north on Metal2, supplies as Metal5 straps
     - ``build/tile/views/allier_tile.lef`` (routed tile)
   * - ``RM_IHPSG13_1P_256x32_c2_bm_bist`` (bank)
     - 416.64 x 118.78
     - all signals on Metal2 along the south edge; ``VDD!``, ``VDDARRAY!``, ``VSS!`` on Metal4;
       obstructs Metal1 to Metal4
     - kit LEF
   * - ``RM_IHPSG13_2P_256x32_c2_bm_bist`` (line store)
     - 702.83 x 136.97
     - as the bank
     - kit LEF
   * - ``RM_IHPSG13_1P_256x64_c2_bm_bist`` (feature store)
     - 784.48 x 118.78
     - as the bank
     - kit LEF

The top's own logic comes from ``make synth-top`` (``build/top/synth/results.txt``): 36,078
cells of which 25 are macros, 7,786 registers and 644,972 um2 of standard cells. The scan
twins add 14.5 um2 a flop, 113,013 um2 in all, so we place about 758,000 um2 before the clock
tree and repair.

Until the tile was routed we sized its slot from its synthesized area at 54%; the routed
abstract above has replaced that estimate.

The three sums
--------------

Site width 0.48 um and row height 3.78 um set the grid. The die is 10.08 um wider than the
core on each side and 11.34 um taller.

Tile row
~~~~~~~~

Tile 0's west edge takes 287 chain and scan wires (``fwd_in_*``, ``ret_out_*``,
``scan_in[3:0]`` at ``LANES`` = 10). They come down from the band on Metal4, which keeps 85%
of its 0.48 um tracks after the router's adjustment, while the cells placed in the strip use
the layers below: 287 x 0.48 / 0.85 = 162.1 um, so the west access is 163.20 um.

.. list-table::
   :header-rows: 1

   * - item
     - width (um)
   * - die margin
     - 10.08
   * - west access
     - 163.20
   * - four tiles
     - 4 x 823.68 = 3,294.72
   * - three channels
     - 3 x 19.20 = 57.60
   * - east access
     - 10.08
   * - die margin
     - 10.08
   * - total, W
     - 3,545.76

The channels carry each east pin straight across to its partner on the next tile's west
edge, on the same Metal3 track, and hold no cells. The east access only keeps the grid's
rails off tile 3's edge.

NW quadrant width
~~~~~~~~~~~~~~~~~

Four banks sit side by side with 4.80 um gaps, and the spine runs along the notch-facing edge.

Each bank exchanges 31 wires with the hub (8 address, 3 enables, 20 read data) once its
registers stand in front of it (see Placement), and the write data comes up once as a
20-bit broadcast bus. With clock, reset, scan enable and chains, about 526 wires cross the
foot of the quadrant. On Metal2 and Metal4 alone at 80% of their raw tracks this needs
526 / (2 x 2.083 x 0.8) = 158 um, so the spine is 158.40 um.

.. list-table::
   :header-rows: 1

   * - item
     - width (um)
   * - die margin
     - 10.08
   * - four banks
     - 4 x 416.64 = 1,666.56
   * - three gaps
     - 3 x 4.80 = 14.40
   * - spine
     - 158.40
   * - total, notch x
     - 1,859.52

This leaves 1,686.24 um of notch, less than W/2. Note that the quadrant's width no longer
fixes W: the tile row does.

Heights
~~~~~~~

The band above the tiles is sized for the placed cell area plus 15% for the tree, repair and
hold buffers (872,000 um2) at 55%, with the feature and line stores (469,000 um2) and less the
west access beside tile 0 (93,000 um2): 1.96 mm2 over the core's width of 3,525.60 um, or
556 um. The first placement study (below) ran at 544.32 um, sized on an earlier cell count,
and found the band crowded around the spine's foot and the feature store. The band is now
620.10 um, which the core's row grid rounds to 623.70 um.

.. list-table::
   :header-rows: 1

   * - south half
     - height (um)
   * - die margin
     - 11.34
   * - tiles
     - 570.78
   * - logic below the feature store
     - 272.74
   * - feature store, lower row
     - 118.78
   * - sequencer channel
     - 75.60
   * - feature store, upper row
     - 118.78
   * - gap to the notch line
     - 37.80
   * - total, notch y
     - 1,217.16 (die), 1,205.82 (core)

.. list-table::
   :header-rows: 1

   * - NW quadrant, from the notch line at 1,205.82 um
     - height (um)
   * - gap under bank row 0
     - 18.90
   * - rows 0 and 1 with their pin channel
     - 118.78 + 60.48 + 118.78
   * - backs of rows 1 and 2
     - 7.56
   * - rows 2 and 3 with their pin channel
     - 118.78 + 60.48 + 118.78
   * - gap above row 3, 7.56 rounded to the row grid
     - 8.72
   * - total, core top
     - 1,837.08 (die 1,848.42, H)

Outline
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - bounding box
     - 3,545.76 x 1,848.42 um
   * - notch
     - x > 1,859.52 um and y > 1,217.16 um (1,686.24 x 631.26 um)
   * - die area
     - 5.490 mm2
   * - core area
     - 5.372 mm2 (core inset 10.08 um in x and 11.34 um in y along every edge)
   * - macros
     - tiles 4 x 0.470 mm2, SRAMs 1.261 mm2
   * - standard cells after placement
     - 774,059 um2, a legaliser's utilisation of 62.1% (``build/top/logs/3_place.log``)

Macro placement
---------------

Positions are lower-left corners in um. MX puts an SRAM's pins on its north edge.

.. list-table::
   :header-rows: 1

   * - instance
     - x
     - y
     - orientation
   * - ``u_tile0`` to ``u_tile3``
     - 173.28, 1,016.16, 1,859.04, 2,701.92
     - 11.34
     - R0
   * - ``g_bank[0..3]`` (row 0)
     - 10.08 + 421.44 c
     - 1,224.72
     - MX
   * - ``g_bank[4..7]`` (row 1)
     - 10.08 + 421.44 c
     - 1,403.98
     - R0
   * - ``g_bank[8..11]`` (row 2)
     - 10.08 + 421.44 c
     - 1,530.32
     - MX
   * - ``g_bank[12..15]`` (row 3)
     - 10.08 + 421.44 c
     - 1,709.58
     - R0
   * - ``u_feature_store.g_macro[0]``, ``[1]``
     - 97.44, 887.04
     - 854.86
     - MX
   * - ``u_feature_store.g_macro[2]``, ``[3]``
     - 97.44, 887.04
     - 1,049.24
     - R0
   * - ``u_builder.u_line_store``
     - 2,007.84
     - 1,031.05
     - R0

Bank b is in row b / 4 and column c = b % 4. Rows 0 and 1 face each other across one pin
channel, rows 2 and 3 across the other, and both channels open east into the spine. The
feature store ends 19.52 um short of the spine (one tile channel, rounded to the site grid),
so that the spine reaches the band clear of it. The line store stands one spine width east of the inner corner with its pins facing the
builder, which keeps the spine's foot open where the bank buses turn into the hub.

Pins
----

All top pins are on Metal3, 1 um long, on tracks.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - position
   * - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - west
     - from y = 40, every 2.52 um, beside tile 0's chain pins
   * - ``m_axis_det_*``
     - west
     - from 200 um below the tile row's top, beside the scheduler
   * - ``clk``, ``cfg_clk``, ``rst_n``, ``cfg_rst_n``
     - west
     - from 20 um above the tile row, every 10.08 um, level with the trunk's path east
   * - ``s_axil_*``
     - west
     - from 80 um above the tile row, beside the registers and the slave
   * - ``s_axis_pix_*``
     - notch-facing edge of the NW quadrant
     - from 20 um above the inner corner, nearest the builder and the band store

TopMetal1 over the banks
------------------------

The banks obstruct Metal1 to Metal4, so only Metal5 (horizontal) and TopMetal1 (vertical)
cross a bank row. TopMetal1 wires are 1.64 um wide with 1.64 um spacing. The platform's
technology LEF gives a 2.28 um pitch, which would let neighbouring tracks break the spacing,
so the flow makes TopMetal1 tracks at 3.28 um, as the kit's LEF does.

.. list-table::
   :header-rows: 1

   * - over one row of four banks (1,681.0 um)
     - tracks
   * - all tracks at 3.28 um
     - 512
   * - grid straps (2.20 um, one VDD and one VSS every 75.6 um, two tracks each)
     - 89
   * - left for signals
     - 423
   * - of that, after the router's 15% adjustment
     - 359
   * - R10's arrangement: rows 1 to 3 over row 4
     - 612 wires, does not fit
   * - this floorplan, measured over bank row 0 (``build/top/3_place.guide``)
     - 232 (65%)
   * - this floorplan, measured over bank row 2
     - 223 (62%)

The rest of the bank traffic comes down the spine: level with bank row 0 the spine carries
98 wires on Metal2 and 201 on Metal4, against 115 and 280 tracks after adjustment.

Channels
--------

.. list-table::
   :header-rows: 1

   * - channel
     - width (um)
     - cells
   * - between tiles
     - 19.20
     - none (hard blockage, rows removed)
   * - between banks and between feature macros side by side
     - 4.80
     - none
   * - backs of bank rows 1 and 2
     - 7.56
     - none
   * - bank pin channels
     - 60.48
     - banks' registers on the three rows at each side, the middle at 40% during global
       placement
   * - sequencer channel
     - 75.60
     - open
   * - spine
     - 158.40
     - 20% during global placement, for repeaters
   * - strip between the feature store and bank row 0
     - 56.70
     - 30% during global placement
   * - ring round the line store
     - 30.00
     - 40% during global placement
   * - halo around every macro
     - 3.78
     - none (rows removed)

Rows narrower than 25 um or lower than 10 um are removed too, because no grid strap reaches
them.

Placement
---------

Global placement alone puts a register between two two-pin nets anywhere on the line
between them, and it drew each bank's registers halfway to the hub. The flow therefore sets
each bank's read register and the hub's address, enable and write data registers for that
bank on the three rows nearest the bank's pins, each near its pin, and holds them there. The
write data then crosses into the quadrant once, not sixteen times.

The partial blockages only steer global placement. They go before repair, because the
legaliser takes them as full and pushed the tie cells of the banks' pins out of the channels.
Repair gives each tied-off macro pin its own tie cell (2,786 of them), and the flow moves each
to its pin before legalisation.

First placement study
---------------------

All figures are from ``make place-top`` (``build/top/logs/3_place.log``); congestion is the
router's against the adjusted capacities. The first two rows were run on the RTL before the
AXI4-Lite readies came from ``cfg_clk`` flops, which moved the placement WNS.

.. list-table::
   :header-rows: 1

   * - floorplan
     - global route
     - setup WNS at placement (ns)
   * - band 544.32 um, feature store 18.90 um below the notch line, line store 19.20 um from
       the corner
     - 6% of the die over, up to 166%; 221 gcell edges without a free track
     - -1.122
   * - band 620.10 um, gap 37.80 um
     - 2,306 edges over by 2,800 tracks, all with free tracks
     - -0.340
   * - and line store one spine width from the corner, present RTL
     - 1,311 edges over by 1,536 tracks, all with free tracks
     - +0.231 (TNS 0)
   * - and the strip above the feature store and the ring round the line store held to a
       lower density (kept)
     - 541 edges over by 578 tracks, all with free tracks
     - -0.800

The congestion map (``build/top/3_place_congestion.png``, from a second global route of the
placed DEF in the open router) gives these figures over all layers:

.. list-table::
   :header-rows: 1

   * - region
     - mean
     - 90%
     - gcells over 100%
   * - spine
     - 74%
     - 91%
     - 0 of 1,914
   * - pin channel, rows 0 and 1
     - 79%
     - 100%
     - 44 of 1,856
   * - pin channel, rows 2 and 3
     - 72%
     - 94%
     - 10 of 1,624
   * - spine foot, between the feature store and the line store
     - 92%
     - 97%
     - 5 of 1,260
   * - sequencer channel
     - 91%
     - 97%
     - 36 of 1,962

The east ends of the pin channels, where eight banks' buses turn into the spine, and the
spine's foot are the tightest places left.

Timing after placement is by placement parasitics and ideal clocks, with no timing repair.
Setup meets at the slow corner (worst +0.23 ns, the synchronised core reset into
``u_tile1/rst_n``). Hold misses by up to 0.56 ns at the fast corner before any hold repair.

At global route, still without repair, the worst setup paths are:

* ``u_tile0/fwd_in_ready`` to the enables of ``u_scheduler.fwd_data`` (-0.65 ns): the tile's
  ready leaves its flop 1.65 ns into the cycle and then fans out to the 154 data registers of
  the forward chain.
* ``u_scheduler.u_pool.stage_total`` to ``u_scheduler.group_stage`` (-0.57 ns).
* ``u_feature_store.read_pair`` to ``u_feature_store.g_entry[0].stored`` (-0.45 ns), across
  the sequencer channel.

The last row's placement is slower before the tree, because the hub's read multiplexers no
longer sit in the strip beside the spine. The tree and its repair recover it (next section).

Clock tree and trunks
---------------------

The tiles' timing views give the insertion delay from each tile's ``clk`` pin to its
registers (``max_clock_tree_path``): about 1.05 ns slow, 0.66 ns typical and 0.44 ns fast.
The tree builder takes these delays in, so one tree reaches the four tile pins, the 21 SRAM
clock pins and the top's registers, and each tile pin is reached that much earlier than the
top's registers. The SRAMs hang on the register tree like any other sink. The tree is built
within 0.15 ns of skew and ``cfg_clk`` gets a tree of its own.

The synchronised core reset reaches the tiles' ``rst_n`` pins over a trunk of its own: one
``sg13g2_buf_16`` above the middle of the tile row and one ``sg13g2_buf_8`` in front of each
tile's pin, kept from later repair. Repair builds ``scan_en`` into a tree of buffers and
inverter pairs with at most 8 loads a net.

After routing (run 005, ``build/top/logs/6_final.log``, nominal extraction) the arrivals are:

.. list-table::
   :header-rows: 1

   * - corner
     - top registers, mean (ns)
     - tile ``clk`` pins (ns)
     - tile pins plus the view's delay (ns)
   * - slow, late
     - 1.889
     - 0.844 to 0.891
     - 1.89 to 1.94
   * - fast, early
     - 0.832
     - 0.337 to 0.383
     - 0.78 to 0.82

So the tiles' registers lie within 0.05 ns of each other and within 0.06 ns of the top's
mean at either corner.

Global route
------------

Metal2 keeps 60% of its tracks for the router, Metal3 80% and Metal4 95%. Metal5 and
TopMetal1 carry no pins, so they keep all of theirs: cut like the layers below, TopMetal1
overflowed by 207 tracks over the feature store and the bank rows. The 4.8 um gaps between
SRAMs side by side, and one gcell (7.2 um) round each, are closed on Metal2 and Metal4,
because the router filled their few vertical tracks past capacity at the gaps' edges.

With these and the two density limits above, the route that the detailed router follows
(made afresh after repair) has no overflow, and the make rule stops the flow if it has any.
The first route of that stage has none either. Its incremental update after repair left
one gcell edge over by one track, which the fresh route cleared.

Pins on the notch
-----------------

The pixel stream's 12 pins touch the notch edge. The detailed router counts each as a
zero-width short against the notch, which it takes as an obstruction, and no wire can mend
it. Sign-off's routing check and the kit's deck find nothing there.

