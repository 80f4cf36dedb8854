Allier-IIE floorplan
====================

``allier_top`` is an L: the bounding box less its northeast quarter, x >= W/2 and y >= H/2,
which the scaler partition takes. The four hardened tiles form one row along the south
edge, and the band above them holds the top's own logic and the line store. The northwest
quadrant holds the sixteen band banks, the feature store under them and the spine that
brings the bank buses down to the hub. The figures below come from the views and runs named
with them, and the flow reads every macro size from its LEF, so the sums hold when a view
changes.

Inputs
------

.. list-table::
   :header-rows: 1

   * - block
     - size (um)
     - pins
     - source
   * - ``allier_tile``
     - 815.52 x 567.00
     - 287 west and 287 east on Metal3, 143 north on Metal2, supplies as Metal5 straps
     - the tile's floorplan at release 1.6's first synthesis (see Tile outline)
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

The tile's floorplan sets its outline from its synthesized area (see Tile outline), and the
routed abstract keeps that outline. The tile size above comes from the first synthesis of
release 1.6's RTL and may still move by a site or two. Release 1.4's tile was 823.68 x
570.78 um.

The three sums
--------------

Site width 0.48 um and row height 3.78 um set the grid. The core is inset from every edge of
the die, the notch's edges included, by 10.08 um across and 11.34 um up (21 sites and 3
rows). The inner corner must land exactly on W/2 and H/2 with both on that grid, so W is a
multiple of 0.96 um and H/2 a multiple of 3.78 um. Rounding the corner outward instead would
put the die into the scaler's quarter.

The sums below set the outline before RTL freeze. Since then W = 3,719.04 um and
H/2 = 990.36 um are frozen, and the flow takes them from its settings. A new tile changes
only the tile row's east access and the height of the band above it.

NW quadrant width, W/2
~~~~~~~~~~~~~~~~~~~~~~

Four banks sit side by side with 4.80 um gaps, and the spine runs along the notch-facing
edge. Each bank exchanges 31 wires with the hub (8 address, 3 enables, 20 read data) once its
registers stand in front of it (see Placement), and the write data comes up once as a 20-bit
broadcast bus. With clock, reset, scan enable and chains, about 526 wires cross the foot of
the quadrant. On Metal2 and Metal4 alone at 80% of their raw tracks this needs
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
   * - core margin at the notch
     - 10.08
   * - total, W/2
     - 1,859.52 (3,874 sites)

We also took the other way, a 72.00 um spine that keeps the tile row's width
(W = 3,546.24 um) and sends more of the bank buses over the banks on TopMetal1 and Metal5.
It routed once, then overflowed by 681 and 858 gcell edges in the spine beside the feature
store as soon as placement moved. Run 007 records both ways and the choice.

Tile row, W
~~~~~~~~~~~

W = 2 x 1,859.52 = 3,719.04 um, and the tile row takes what the quadrant leaves. Tile 0's
west edge takes 287 chain and scan wires (``fwd_in_*``, ``ret_out_*``, ``scan_in[3:0]``),
which need 287 x 0.48 / 0.85 = 162 um of Metal4, and the rest of the west access holds the
scheduler, the AXI4-Lite slave and the detection FIFO beside their pins. The channels carry
each east pin straight across to its partner on the next tile's west edge, on the same
Metal3 track, and hold no cells. Both keep their widths when the tile changes, so the east
access takes the rest:

    east access = W - 2 x 10.08 - 316.32 - 4 x tile width - 3 x 19.20

.. list-table::
   :header-rows: 1

   * - item
     - release 1.4 (um)
     - release 1.6, first synthesis (um)
   * - die margin
     - 10.08
     - 10.08
   * - west access
     - 316.32
     - 316.32
   * - four tiles
     - 4 x 823.68 = 3,294.72
     - 4 x 815.52 = 3,262.08
   * - three channels
     - 3 x 19.20 = 57.60
     - 3 x 19.20 = 57.60
   * - east access
     - 30.24
     - 62.88
   * - die margin
     - 10.08
     - 10.08
   * - total, W
     - 3,719.04
     - 3,719.04

The east access needs a few rows, so that the tie cells of tile 3's unused east inputs stand
beside their pins. At 10.08 um it held no rows, the ties stood in the band, and their wires
overflowed the strip east of tile 3. Release 1.4's 30.24 um is the narrowest that has been
routed, and the floorplan stops below it, so the tile can still widen by 8.16 um (17 sites)
from its release 1.6 size. Every tile width is a whole number of sites and the channel is 40
tracks, so each tile's origin stays on the 0.48 um tracks.

H/2
~~~

H/2 is the taller of two stacks. The NW quadrant holds, from the notch line up, the feature
store as two face-to-face rows around the sequencer's channel, then the four bank rows.

.. list-table::
   :header-rows: 1

   * - NW quadrant, from y = H/2
     - height (um)
   * - gap under the feature store
     - 11.34
   * - feature store, lower row, sequencer channel, upper row
     - 118.78 + 75.60 + 118.78
   * - backs of the feature store and bank row 0
     - 7.56
   * - rows 0 and 1 with their pin channel
     - 118.78 + 64.26 + 118.78
   * - backs of rows 1 and 2
     - 7.56
   * - rows 2 and 3 with their pin channel
     - 118.78 + 64.26 + 118.78
   * - core margin
     - 11.34
   * - total
     - 954.60

The south half holds the tile row and the band above it. The band takes the top's own
cells, 894,376 um2 after repair in the first full pass, and the line store (96,268 um2), and
the west access beside tile 0 (316.32 um wide, as tall as the tile) takes some of the cells.
At 60% density over the band's width of 3,698.88 um, release 1.4's tile (570.78 um) asked
for a band of

    (894,376 / 0.60 + 96,268 - 316.32 x 570.78) / 3,698.88 = 380.2 um

We kept 408.24 um, 56% by the same sum, because the spine's foot and the sequencer's
channel were the places that overflowed in the trials, and both lie at the band's top edge.
So H/2 = 11.34 + 570.78 + 408.24 = 990.36 um (262 rows), which leaves the NW quadrant 35.76
um above its stack. The narrow way took H/2 = 1,016.82 um for the same density over its
shorter row.

H/2 is now frozen, and the band takes what the tile row leaves:

    band = 990.36 - 11.34 - tile height

Release 1.6's first synthesis gives a tile of 567.00 um, so the band is 412.02 um, 3.78 um
(one row) more than before. The same sum asks for 380.5 um, and the band holds the cells at
55.7%. The east access (62.88 x 567.00 um) is not counted in the sum.

The band's own regions hang from H/2 and do not move: the spine's foot reaches 100 um below
H/2 (down to y = 890.36 um), and the ring round the line store down to y = 800.71 um, which
is 222.37 um above the tile row's top (578.34 um). The floorplan stops if either comes within
a macro halo (3.78 um) of the tile row, and so if a taller tile no longer fits under the
band. The blockages in the channels between the tiles end at the tile row's top, so they
follow the tile.

Outline
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - bounding box
     - 3,719.04 x 1,980.72 um (7.366 mm2)
   * - notch, and the inner corner
     - x >= 1,859.52 um and y >= 990.36 um, corner at (1,859.52, 990.36) um
   * - die area (the L)
     - 5.525 mm2
   * - macros
     - tiles 4 x 0.462 mm2 (release 1.6, first synthesis), SRAMs 1.261 mm2

The floorplan check (``make check-floorplan-top``, in CI) holds the outline to the box less
exactly its northeast quarter, W to 0.96 um, H/2 to 3.78 um, no cell or macro in the notch,
every pin shape inside the die, the west-edge ports on the west edge and the pixel ports on
a notch edge. It fails on the withdrawn outline of run 006 with six findings (the outline,
both grids, the line store in the quarter, and the pixel pins twice). It also holds the box
to the frozen 3,719.04 x 1,980.72 um and to the limit on its area, the three west pin
columns above the scan ports to their published heights (see Pins), and the tile row to its
settings: tile 0 at the west access, channels of 19.20 um, origins on the tracks and rows,
and an east access of at least 30.24 um. The old derivation, run on the 567.00 um tile,
fails it four times (the box, and each of the three columns 3.78 um low). The placed density
by region comes from the same script on the placed DEF:

.. list-table::
   :header-rows: 1

   * - region
     - placed
     - routed, without fill
   * - band, tile row's top to H/2
     - 47.1% (645,447 of 1,370,384 um2)
     - 49.9% (683,279 um2)
   * - NW quadrant
     - 21.7% (114,289 of 527,602 um2)
     - 25.4% (134,195 um2)

Both columns are from run 008 (the release's layout), the placed one from
``build/top/3_place.def`` and the routed one from ``build/top/6_final.def``.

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
     - 326.40, 1,161.12, 1,995.84, 2,830.56
     - 11.34
     - R0
   * - ``u_feature_store.g_macro[0]``, ``[1]``
     - 111.84, 901.44
     - 1,001.70
     - MX
   * - ``u_feature_store.g_macro[2]``, ``[3]``
     - 111.84, 901.44
     - 1,196.08
     - R0
   * - ``g_bank[0..3]`` (row 0)
     - 10.08 + 421.44 c
     - 1,322.42
     - MX
   * - ``g_bank[4..7]`` (row 1)
     - 10.08 + 421.44 c
     - 1,505.46
     - R0
   * - ``g_bank[8..11]`` (row 2)
     - 10.08 + 421.44 c
     - 1,631.80
     - MX
   * - ``g_bank[12..15]`` (row 3)
     - 10.08 + 421.44 c
     - 1,814.84
     - R0
   * - ``u_builder.u_line_store``
     - 2,994.72
     - 830.71
     - R0

The tiles' x follow from the tile width (release 1.6's first synthesis here). Release 1.4's
wider tile stood at 326.40, 1,169.28, 2,012.16 and 2,855.04 um. Every SRAM stands exactly
where release 1.4 placed it. Run with release 1.4's tile abstract, the floorplan script gives
release 1.4's floorplan DEF again, macros, pins, rows and blockages alike.

Bank b is in row b / 4 and column c = b % 4. Rows 0 and 1 face each other across one pin
channel, rows 2 and 3 across the other, and both channels open east into the spine. The
feature store ends one macro gap short of the banks' east edge, so the spine runs down to
the band at its full width. Its sequencer channel opens west into a strip of 101.76 um that
goes straight down to the scheduler and tile 0's west pins. The line store stands at the
east end of the band with its pins facing south to the builder. Next to the inner corner it
cut the band to 248 um over the hub's port queues for tiles 2 and 3, which global routing
could not carry (run 007, trial 3).

Pins
----

The west-edge pins are on Metal3 and the pixel pins on Metal4, all 1 um long, on tracks.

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
     - from y = 382.20, every 2.52 um, beside the scheduler
   * - ``clk``, ``cfg_clk``, ``rst_n``, ``cfg_rst_n``
     - west
     - from y = 602.28, every 10.08 um, just above the tile row
   * - ``s_axil_*``
     - west
     - from y = 661.92, every 2.52 um, beside the registers and the slave
   * - ``s_axis_pix_*``
     - notch's south edge, y = H/2
     - from 70 um west of the line store, 2.52 um apart rounded to the Metal4 tracks (2.40 or 2.88 um), straight above the builder

Up to release 1.5 the detection, clock and AXI4-Lite columns were placed 200 um below, 20 um
above and 80 um above the tile row's top. A tile one row shorter would have moved all 154 of
their pins 3.78 um south of the positions published in Allier-IIE integration notes, "Pins
and supply straps". Their lowest pins are now settings at those positions, independent of
the tile.

``make check-pins-top`` (in CI) compares every pin of the floorplan's abstract with a table
written from release 1.5's hand-off abstract by ``scripts/top_pins.py``
(``tests/cases/top_pins/release_1.5.tsv``): name, direction, layer and each rectangle, the
supply straps included. On release 1.6's floorplan all 186 pins agree, and the old
derivation on the same tile differs in 168 (every pin above the scan ports, the pixel pins
and both supplies, since its die was narrower). ``make fault-pins-top`` moves
``m_axis_det_tvalid`` one track north in a copy of the abstract, and the check must fail on
that pin alone.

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
   * - the run 006 layout, measured over bank row 0 (its placement's route guides)
     - 232 (65%)
   * - the run 006 layout, measured over bank row 2
     - 223 (62%)

In the run 006 layout the rest of the bank traffic came down the spine: level with bank row 0 the spine carried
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
   * - backs of bank rows 1 and 2, and of the feature store and bank row 0
     - 7.56
     - none
   * - bank pin channels
     - 64.26
     - banks' registers on the three rows at each side, the middle at 20% during global
       placement (40% up to release 1.5)
   * - sequencer channel
     - 75.60
     - 35% during global placement
   * - strip west of the feature store
     - 101.76
     - none (hard blockage)
   * - mouth of the gap in the feature store's lower row
     - 4.80 + 2 x 7.20, down to H/2
     - none (hard blockage)
   * - spine
     - 158.40
     - 20% during global placement, for repeaters
   * - spine's foot, 100 um into the band below the spine and east of it
     - 258.40 x 100
     - 40% during global placement
   * - ring round the line store
     - 30.00
     - 40% during global placement
   * - halo around every macro
     - 3.78
     - none (rows removed)

Rows narrower than 25 um or lower than 10 um are removed too, because no grid strap reaches
them. Each density limit answers an overflow seen at global route in run 007: band logic
drawn into the sequencer's channel (807 nets between it and the band), the strip west of the
feature store while it held cells (92 gcell edges over), and the spine's foot (a track or
two over with the hub packed to the placer's density).

Placement
---------

Global placement alone puts a register between two two-pin nets anywhere on the line
between them, and it drew each bank's registers halfway to the hub. The flow therefore sets
each bank's read register and the hub's address and enable registers for that bank on the
three rows nearest the bank's pins, each near its pin, and holds them there.

The hub's one write data register (``u_hub.bank_write_data[19:0]``) drives the data pins of
all sixteen banks. Their centroid lies on the seam between the two middle bank rows, which
has no rows. The placement script finds the register's flops by name and sets them at the
point on the rows of a bank pin channel, spine end included, with the shortest longest
Manhattan route to the 320 pins. They are held there through global placement, legalised
with the rest and then fixed, and repair buffers their loads. The final stage times the
path into the farthest bank at the slow corner and into the nearest at the fast corner
(``build/top/reports/6_final_write_data.rpt``), and ``make pictures-top`` draws the register
with its buffered nets (``build/top/6_final_write_data.png``).

The partial blockages only steer global placement. They go before repair, because the
legaliser takes them as full and pushed the tie cells of the banks' pins out of the channels.
Repair gives each tied-off macro pin its own tie cell (2,786 of them), and the flow moves each
to its pin before legalisation.

``scan_en`` is kept from placement's and repair's buffering and then gets a planned tree
(``flow/top/scan_tree.tcl``). The loads are cut in halves along the longer side of their box
until at most seven remain, one buffer drives each group from its centroid, and the same is
done to the buffers, from ``sg13g2_buf_2`` at the leaves to ``sg13g2_buf_16``. Seven, not the
kit's eight, leaves room for the antenna diode that global routing puts beside each tile's
``scan_en`` pin. Repair had built it as a chain 30 levels deep of 1,579 small buffers, and
when the tree was built before placement, it downsized the tree and strung it into 34
levels.

The placement stage ends with a global route of its own at tighter layer adjustments and a
report of the paths that judge the floorplan (hub to corner ports and back, scheduler to
tile 0, SRAM reads and inputs), which run 007 used to choose between the two ways.

Clock tree and trunks
---------------------

The tiles' timing views give the insertion delay from each tile's ``clk`` pin to its
registers (``max_clock_tree_path``): about 1.05 ns slow, 0.66 ns typical and 0.44 ns fast.
The tree builder takes these delays in, so one tree reaches the four tile pins, the 21 SRAM
clock pins and the top's registers, and each tile pin is reached that much earlier than the
top's registers. The SRAMs hang on the register tree like any other sink. The tree is built
within 0.15 ns of skew and ``cfg_clk`` gets a tree of its own. The builder can hang every
leaf buffer of a small clock straight on its port (13 for the 92 registers of ``cfg_clk`` in
release 2.1's first layout), and sign-off holds a port to the fanout limit of 8 too, so after
the tree is built a clock port with more than 8 loads has them split by position under
``sg13g2_buf_8`` cells of its own.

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

Since release 2.0 the tree aims at a clock slew of 0.105 ns at the registers, release 1.7's,
and the feature store's and the line store's SRAMs are clocked early. At 6.666 ns their read
paths have the least margin of the 21 macros, 0.43 to 0.54 ns on release 1.7's layout (run
038), because their access is the longest and the tree clocked them 0.09 to 0.14 ns after their
read registers. Once the tree is built, each leaf buffer that clocks only these macros (two
feature store macros each, or the line store's two ports) is taken out, and the macros hang
on its parent net, one buffer earlier. The parent may then carry 8 loads at most, which the
flow checks.

The offset is bounded on both sides by the macros' own pins. An earlier clock takes time from
the inputs' setup and from the reads' hold, and gives it to the reads' setup and the inputs'
hold. Run 038 read at least +3.24 ns of setup on ``A_MEN`` and ``A_WEN`` at the slow corner and
+1.67 ns of read hold at the fast corner, against a buffer's 0.1 to 0.2 ns. On the kept layout
(run 040, sign-off's parasitics at 6.666 ns):

.. list-table::
   :header-rows: 1

   * - SRAM
     - clock part (ns)
     - read slack (ns)
     - ``A_MEN`` / ``A_WEN`` setup, slow (ns)
     - input hold, fast (ns)
     - read hold, fast (ns)
   * - feature store 0 to 3
     - -0.149 to -0.008 (release 1.7: +0.087 to +0.140)
     - +0.490 to +0.570 (-0.201 to +0.027)
     - +2.716 at least
     - +0.124 to +0.248
     - +1.671 at least
   * - line store
     - -0.175 (-0.068)
     - +0.697 (+0.427)
     - +4.542 / +4.550
     - +0.121
     - +1.728
   * - banks 0 to 15, not moved
     - -0.005 to +0.151
     - +0.534 to +0.695
     - +4.690 at least
     - +0.117 at least
     - +1.703 at least

The clock part is the macro's clock arrival less its read register's, and the offset is
0.1 to 0.2 ns, well inside both bounds.

Global route
------------

Metal2 keeps 60% of its tracks for the router, Metal3 80% and Metal4 95%. Metal5 and
TopMetal1 carry no pins, so they keep all of theirs: cut like the layers below, TopMetal1
overflowed by 207 tracks over the feature store and the bank rows. The 4.8 um gaps between
SRAMs side by side, and one gcell (7.2 um) round each, are closed on Metal2, Metal4 and
TopMetal1, because the router filled their few vertical tracks past capacity at the gaps'
edges.

The route that the detailed router follows is made afresh after repair. The stage stops on
its congestion report when any gcell edge is over capacity in a bank pin channel or within
50 um beyond its mouth, when more than ten edges are over elsewhere, or when any is over by
more than one track, since detailed routing clears a few single-track overflows and nothing
more. Run 007's final floorplan leaves three edges, each one track over.

The lower bank pin channel's mouth carries its own banks' read data out to the hub. The clock
tree stage's repair also set repeaters of the upper banks' read data in that channel, where
their Steiner trees cross it, and their wires then left through the same mouth: 93 of them
in release 1.4 against 22 in release 1.2, which took two edges over capacity (run 030). The
stage now moves every buffer and inverter that carries one channel's bank signals out of the
other channel to the same place in its own channel, before legalisation, and the repair at
global route times them there. With the move no edge of the channels ran over on release
1.4's netlist. On release 1.6's tile views the lower channel still ran three edges over, now
inside it, with wires of band and scheduler logic that the placer had put in the channel's
middle beside the banks' own. The middle of each channel is therefore held to 20% of logic
instead of 40%. The gaps between SRAMs are also closed on TopMetal1, because their one or two
tracks there drew the wires that cross a macro row to the gap's mouth, while over the macros
TopMetal1 is free along the whole row. Release 1.6's top then reaches global route with no
edge over in the channels and one edge one track over at the mouth of the feature store's
lower gap (run 032). A gate of zero everywhere is not met, and the stage still allows one
track outside the channels.

Pins on the notch
-----------------

The pixel stream's 12 pins touch the notch's south edge from inside the die. The detailed
router takes the notch as an obstruction on every layer and reports each pin as a short
against it, 12 markers that no wire can mend. Sign-off's routing check and the kit's deck
find nothing there. A minimal case in ``tools/notch_case`` shows the router's model: a pin on
a notch edge gives a short, one 0.01 to 0.20 um inside gives a spacing violation, one 0.30 um
inside none, and a pin on the die's outer edge none. The pins stay on the edge, where the
scaler partition abuts them, and the markers stand as a listed fault of the router.

Tile outline
------------

Up to release 1.7 the tile's floorplan sized its core from the synthesized cells, each flop
counted as its scan twin, at a utilization of 0.54 and an aspect (width over height) of 1.45,
with the height rounded up to whole rows and then the width to whole sites. The core sits
4.80 um (ten sites) inside the outline across and 3.78 um (one row) up.

Since release 2.0 the outline is fixed, so that a grade's synthesis does not move the tile
under the top. The core keeps release 1.7's 148 rows of 1,679 sites while the cells fill it
to 0.55 at most, which is about 4,200 um2 of synthesized cells more than release 1.7's. Beyond
that the floorplan takes the RTL freeze's core (149 rows of 1,696 sites, outline 823.68 x
570.78 um) as it stands, and stops unless the cells fill it to 0.54 +- 0.01. An outline derived
again at 0.54 would pass the die limit of 470,141 um2 and the top's east access at about 2.5%
growth. At 6.666 ns the tile's synthesis gives 243,217 um2 as scan twins, 200 um2 less than
release 1.7's, so the core stays at 0.5394 (run 040). The derivation above would have taken
one site off its width. ``make check-tile-synth-area`` holds the synthesized cells to
205,400 um2 (run 038).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - release 1.6
   * - cell area, as scan twins (um2)
     - 247,461
     - 243,416
   * - core
     - 149 rows of 1,696 sites, 814.08 x 563.22 um
     - 148 rows of 1,679 sites, 805.92 x 559.44 um
   * - utilization
     - 0.5397
     - 0.5399
   * - outline (um)
     - 823.68 x 570.78
     - 815.52 x 567.00

Release 1.4's column is from its tile floorplan in run 026's rebuild, and release 1.6's from
run 032, whose synthesis gave the same cells as the first one of its RTL. Gating the buffer
took 4,044 um2 of cells out, so the core lost one row (3.78 um) and 17 sites (8.16 um).

The tile's origin stays where it was, and its north and east edges give way. In the top, the
tile row stands on the core's south edge and tile 0 on the west access, whose width is set
by tile 0's chain wires. The band above the tiles and the east access beyond tile 3 are the
only parts of the frozen outline that can take the change, so the north edge comes down into
the band and each east edge moves west, with the next tile following at the fixed channel.
Inside the tile, the chain pins are spread over 80% of the core's height about its middle,
and each corner port's north pins about the middle of its quarter of the width, so both sets
move with the outline. The top's channel wires stay straight, because every tile moves its
pins alike.

Tile scan enable tree
---------------------

The tile's ``scan_en`` reaches 2,895 pins: the scan enables of the 2,835 scan flops and the
test enables of the 60 clock gates. Liberty allows 8 loads a net, so we build the tree with
the fewest levels that reach them at 8 a level. That is four, because 8^4 = 4,096, and the
port buffer at the north pin is the first of them. The tree is built in placement, after the
timing-driven pass and before repair:

* the buffers and inverter pairs that the timing-driven pass put on the enable are taken out;
* each level splits the loads of its region by recursive bisection across the longer side,
  into as many parts as the levels below need, and shares the leaf groups of 8 evenly;
* each buffer is placed at the centroid of its region's loads and then legalised.

.. list-table::
   :header-rows: 1

   * - level
     - cell
     - cells
     - loads a net
   * - 1 (port buffer)
     - ``sg13g2_buf_16``
     - 1
     - 6
   * - 2
     - ``sg13g2_buf_8``
     - 6
     - 8
   * - 3
     - ``sg13g2_buf_4``
     - 48
     - 7 or 8
   * - 4
     - ``sg13g2_buf_2``
     - 362
     - 7 or 8

The tree's cells and nets are kept from repair. When repair was free to work on them, it put
buffers of its own into the upper levels, and the loads ended up behind four to six cells.
The clock tree and global route stages walk the tree again and stop the flow if a net has
more than 8 loads or a load sits behind any other number of cells than the plan's.

The same stages time the tree under the ``scan_shift`` constraints with the enable itself left
free, for the later of its rise and fall and with the constraints' derates. Figures from
``make route-tile`` (``build/tile/logs/4_cts.log`` and ``5_1_grt.log``):

.. list-table::
   :header-rows: 1

   * - parasitics
     - corner
     - insertion delay (ns)
     - skew (ns)
   * - placement
     - slow
     - 1.050 to 1.275
     - 0.225
   * - placement
     - fast
     - 0.518 to 0.638
     - 0.119
   * - global routes
     - slow
     - 0.994 to 1.245
     - 0.252
   * - global routes
     - fast
     - 0.446 to 0.577
     - 0.131

Both modes hold the enable constant, so sign-off times none of these paths. The tree that
repair built in run 006 had 518 cells in 14 levels and 38,700 um of routed wire. This one has
417 cells in 4 levels and 50,500 um, of which 34,300 um is in the 362 leaf nets.

Tile port diodes
----------------

The top routes to the tile's pins without seeing the gates behind them, and the kit's antenna
deck counts any diffusion on a net as protection, even a driver that only a higher metal
joins. We therefore give every gate on a tile input's net a diode (``sg13g2_antennanp``) of
its own before global routing. Each of the 378 inputs has one such gate: 215 hold delay cells
and 163 buffers.

A gate is protected if its diode joins it at a routing stage no later than the pin does, or
the pin's own layer if that is later, because a top wire can join the pin no earlier. The
diodes are placed to make that likely:

* behind a Metal3 pin (west and east edges), against the gate in its own row;
* behind a Metal2 pin (north edge), in a row up to three rows away with its pin on the gate
  pin's Metal2 track, so that a straight Metal2 wire can join them. Against the gate in its
  own row, the diode was joined through Metal3 for 71 of the 91 north gates, which protects
  them only where the pin, too, reaches them no lower than Metal3.

The rows beside the pins are nearly full. The legaliser alone took diodes up to 19.6 um from
their gates, so the cells in the way move along their row instead (2,785 cells). Gates and
diodes are then fixed, and the gates kept at their size, until repair on the global routes is
done, because that repair moved 17 pairs up to 20.4 um apart. The input nets are kept from
repair, so no cell comes between a pin and its diodes, and the detailed router routes them
first. The final stage fails unless every gate has a diode of its own within 12 um, centre to
centre. The farthest is 11.40 um.

Whether each diode joins in time depends on the detailed router, so it is checked on the GDS
with ``scripts/check_port_diodes.py``, which ``make check-final-tile`` runs. It extracts the
connectivity up to Metal2, Metal3 and Metal4 with KLayout and finds, for each gate, the stage
at which the diode and the pin join it.

On this layout all 378 gates have their diode in time, 204 of them through Metal2 (76 of the
91 behind Metal2 pins). On the run 006 tile it reports 29 of 378, the router's own diodes,
and exits 1. Without the input nets routed first, one north gate (``cp_rsp_data[24]``) was
joined to its diode only on Metal4.

We judged the GDS by hand with the kit's antenna deck in a stricter reading, derived from the
kit's deck at run time: a diffusion counts only from the stage at which it joins the gate,
so a driver that only a higher metal joins protects nothing below it, and the rules without
a diode apply throughout. It ran in deep mode for the markers (2 min 42 s), and a second
time in flat mode to log the worst ratios (6 min 51 s).

.. list-table::
   :header-rows: 1

   * - figure
     - run 006 tile
     - this tile
   * - diodes
     - 29, from the router's repair
     - 378, all beside input gates
   * - markers
     - 0
     - 0
   * - worst cumulative metal ratio (limit 200)
     - 199.4
     - 197.4
   * - worst cumulative via ratio (limit 20)
     - 1.40
     - 1.65
   * - input gates whose diode joins later than the pin
     - 349 of 378
     - 0 of 378

The worst metal ratio on this tile belongs to an internal net, the 477 um net
``u_fwd_buffer.out_data[48]`` into ``lane_x0[24]``. It lies 1.3% under the limit, where the
router's own check, which repaired with a 30% margin, sees no violation.

Release 1.3 adds a check in the detailed route stage that needs no GDS. It decodes each input
net's wire, finds the lowest routing layer over which the gate joins its diode and the pin,
and routes a net again whose diode joins later, with the nets whose wires cross its gate and
diode, after moving the gate one site along its row. On the release 1.3 tile one north gate
needed one round.

Spare cells
-----------

A metal-only change needs cells that are already placed. Each level carries clusters of
spares, inserted by ``flow/spares.tcl`` after global placement and before detailed placement,
each at the free site nearest a point that it queries from the rows, blockages, halos and
fixed cells. A cluster holds 18 cells in two abutting rows, 44.64 um by 7.56 um and 283 um2:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - row
     - cells
   * - lower
     - scan flop with reset, NAND2, NOR2, inverter, buffer, MUX2, XOR2, AOI21, OAI21, three
       tie-low cells, antenna diode
   * - upper
     - scan flop with reset, clock gate (``sg13g2_slgcp_1``), tie-low, tie-high, antenna
       diode

The cells and ties of a cluster are listed once, in ``flow/spare_plan.txt``, which placement
and the spare check both read. Every input is tied, at most seven to a tie cell, against
Liberty's fanout limit of 8. The flops' clock, data, scan data and scan enable are tied low
and their resets high, so they stand on no clock tree and no chain and draw no clock power.
The clock gate's clock is tied low too. Outputs stay open and the diodes unconnected. The
cells are fixed, and all but the flops are dont_touch, because the tree builder stops on a
dont_touch flop.

The distance from a register to a cluster is bounded by the antenna rule, not by timing. A
metal-only change cannot place a diode, and a NAND2, NOR2, inverter or AOI input (0.2418 um2
of gate) allows 48.4 um2 of metal below the layer that joins its driver, 242 um of
minimum-width Metal2, at the ratio of 200. The farthest input of a cluster lies 26 um from its
centre, and we keep 16 um for landings, so a register must lie within 200 um (Manhattan) of a
cluster's centre. Beside the window scheduler, the registers and AXI4-Lite slave and the
arbiters, where most late fixes are expected, the top takes 180 um, the buffer's own antenna
length, so clusters are denser there. A connection longer than an input allows takes one of
the cluster's two diodes. A NAND2 at the slow corner reaches its 0.3 pF limit at about
1,400 um of wire, so timing does not bind.

The clusters go first on a checkerboard, each at the free site nearest its point within half
the pitch, and then at every register still farther from a cluster's centre than its reach,
less an allowance for the moves of detailed placement (10 um in the tile, 5 um at the top).
Such a cluster goes to the median of the uncovered registers near the first one. Sites stay
clear of the macros' halos (3.78 um), of hard blockages, and so of the channels between the
tiles and the notch, which hold no rows. At the tile they stay 15 um from the gates on input
ports, where the port diodes go. At the top they also stay out of the east end of each bank
pin channel, the last 100 um inside it and 50 um beyond its mouth, where the banks' read data
leave for the hub (design review R44).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure (run 017)
     - tile
     - top
   * - checkerboard pitch
     - 112 um
     - 200 um
   * - clusters (checkerboard and cover)
     - 24 (23 and 1)
     - 85 (45 and 40)
   * - spare area, share of the level's other cells
     - 6,793 um2, 2.17%
     - 24,059 um2, 2.78%
   * - farthest register from a cluster (limit)
     - 142 um (200)
     - 194 um (200), 172 um (180) in the named units

The tile's pitch gives about 2% of its cells. The top's rows are broken up by the macros
and channels, so covering its registers takes more than the checkerboard, and its share is
higher. ``make check-spares-tile`` and ``make check-spares-top`` hold the final DEF to the
spare list and measure the distance and the share.

Pin access
~~~~~~~~~~

A metal-only change lands a Via1 on a spare's Metal1 pin and routes on Metal2 to Metal4 with
every other net held. A tied input keeps room for that, because its tie wire lands on it
and goes with it. An output or a diode has no net, so the detailed router is free to run
another net's Metal2 over it. In release 1.4 this shut in 42 pins of the tile and 94 of the
top (run 029), ``spare_053_oai21/Y`` and ``spare_049_inv/Y`` among them, which release
1.5's change then had to do without.

The rule is therefore:

* Every detailed routing pass keeps one shape of each open spare pin free on Metal2 and
  Metal3, by routing obstructions from ``spare_pin_keepouts`` in ``flow/spares.tcl``. The
  shape is the one that can take a Via1 (0.21 by 0.29 um) and lies farthest from the cell's
  tied pins.
* The obstructions stand in the stages that run the detailed router (the tile's route
  stage, and the top's route and setup stages) and are removed before each stage saves its
  database, so fill and the final stage follow the rules of release 1.3.
* ``make check-spare-access-tile`` and ``check-spare-access-top`` hold the final database
  to it.

That is one box on each layer for each of the 312 open pins of the tile and the 1,079 of the
top. Metal2 alone was not enough: three outputs in the tile's most crowded cluster took a
Via1, but every Metal3 track above them was taken and no wire could leave. Covering every
shape of a pin did not work either, because a NOR2's output then boxed in the Metal2 of its
tied B input, which broke the minimum area.

Fill
----

Each level's GDS carries fill that the kit's density rules can judge. prBoundary (189/0)
marks each level's outline, the L at the top, so that the global rules divide by the
level's own area.

* Metal fill goes into the database after detailed routing (``flow/tile/fill.tcl``,
  ``flow/top/fill.tcl``), so that the extraction sees it. It keeps MFil.c (0.42 um) from
  other metal, 1.2 um between fill shapes on Metal1, Metal4 and Metal5 and 0.6 um on Metal2
  and Metal3, and TM2.bR (5.0 um) from the TopMetal2 straps. It stays 1.0 um inside the
  outline, the notch's edges too, off every macro on the layers of its abstract, and off
  every pin.
* The tile fills Metal1 to Metal5 inside its outline. Its Metal1 stays off the rows, because
  the cells' abstracts leave out most of their Metal1.
* The top fills Metal1 to Metal5 outside the tiles, and TopMetal1 and TopMetal2 everywhere.
  Its Metal1 also fills the fill cells between their rails, because the cells and tiles alone
  gave 31.5% of the L, against the kit's 35%.
* Front-end fill (Activ with GatPoly) is added to the GDS alone by ``flow/frontend_fill.py``,
  1.1 um off every cell and 1.0 um off pins, and 1.0 um inside the outline. At the tile the
  rows leave only a ring for it, so the tile's Activ comes from its cells.
* ``refill_region`` in ``flow/fill_region.tcl`` removes the fill on given layers within a
  rectangle and fills it again around the wires there, for a metal-only change.

The kit's 800 um windows are laid on the bounding box, so a window over the notch counts the
scaler's quarter as empty. ``make check-density-windows`` judges each such window over its
part inside prBoundary. The tile is smaller than one window and has no TopMetal, so its own
layers are held to the window limits (``make check-density-tile``).
