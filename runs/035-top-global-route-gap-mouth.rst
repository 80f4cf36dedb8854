Run 035: the feature store's lower gap at global route
======================================================

Release 1.6's top reached global route with one gcell edge one track over, at the mouth of the
gap in the feature store's lower row (design review R49). We traced the nets through that
edge, found why they go there, and changed the route that makes the detailed router's guides.

The trials started from release 1.6's clock tree database and tile views, copied into a build
folder of this worktree, and ran the global route stage alone at four threads. The chosen flow
was then run through detailed routing, fill and the final stage with ``make route-top``.
Sign-off was not run.

Cause
-----

Release 1.6's congestion report names the edge::

   violation type: Vertical congestion
       srcs: net:_28113_ net:_28127_ net:net16064 net:net17618
             net:u_feature_store.g_macro\[1\].u_sram.read_data\[45\]
             net:u_feature_store.g_macro\[3\].u_sram.read_data\[8\]
       comment: capacity:6 usage:6 congestion:1
       bbox = (900.0000, 993.6000) - (907.2000, 1000.8000) on Layer -

It is the edge at y = 1,000.8 um between the gcell row under the feature store and the row that
holds the macros' lower edge (y = 1,001.70 um). Its column, x = 900.0 to 907.2 um, holds the
last 1.44 um of the gap (896.32 to 901.44 um) and then macro 1. The gcell grid gives the short
layer:

.. list-table::
   :header-rows: 1

   * - layer
     - tracks
     - wires
   * - Metal2
     - 1
     - 1
   * - Metal4
     - 2
     - 3
   * - TopMetal1
     - 3
     - 2

The six nets run between the sequencer's channel and the band's top edge:

.. list-table::
   :header-rows: 1

   * - net
     - from
     - to
   * - ``_28113_``, ``_28127_``
     - two ``a22oi`` of the feature read path in the channel, (926, 1,147) and (926, 1,144)
     - their inverters in the band, (919, 913) and (919, 882)
   * - ``net17618``
     - a repair buffer in the channel, (905, 1,128)
     - the read register of macro 3's bit 0, placed under the gap at (904, 988)
   * - ``net16064``
     - a repair inverter at the band's top edge, (922, 962)
     - the next inverter of its chain in the channel, (627, 1,128)
   * - ``read_data[45]`` of macro 1, ``read_data[8]`` of macro 3
     - the read registers in the channel, (1,495, 1,162) and (987, 1,182)
     - ``a22oi`` at the band's top edge, x = 376 to 619 um

Four of them have their ends straight above and below the gap. The other two come down on
TopMetal1 far to the east, run west on Metal5 along the row over the macros' lower edge, drop
through the mouth on Metal4 and run west again in the band.

Three things send them there:

* 302 nets cross the feature store's lower row on a vertical layer, 226 between the channel
  and the band and 49 between the banks and the band. Over the macros only TopMetal1 runs
  vertically, and at y = 1,051 um 119 of its 221 gcells are full, 76 of the 101 between
  x = 570 and 1,300 um.
* The gaps between SRAMs are closed on Metal2, Metal4 and TopMetal1, but the router cuts no
  edge of the gcells that a closed region's border crosses. The guides show no wire in the gap
  from y = 1,008 to 1,116 um and wires at both ends, so the mouth keeps the gap's own tracks. It
  is the only place along the row where Metal2 and Metal4 reach the gcell row over the macros'
  lower edge, whose Metal5 is nearly empty (about 2 wires a gcell against 6 to 9 in the rows
  below).
* The route that makes the guides gives up the floorplan's tracks once a few edges stay over
  after some rounds, routes Metal4 at its least pitch and starts again. On release 1.6's
  layout that happened with 8 edges over, and the new route ended with the mouth's Metal4 one
  track over.

Placement density, the spare clusters and the SRAMs' pins are not the cause. The band's top
40 um from x = 741 to 1,056 um holds 5 to 15% cells, the nearest spare cluster stands 76 um
east of the gap and the spare keep-outs lie at the bank pin channels, and the feature
macros' pins face the channel. Two of the six nets are repair chains, and the tie-high net
of the 5,553 reset pins of registers without a reset is a tree of 1,185 repair buffers that
crosses the row 9 times, but none of its nets passes the edge in the final route.

Trials
------

We ran each trial on nine layouts: release 1.6's, the top placed on a later tile's views (the
same abstract, new timing views, its own synthesis of 35,280 cells, through its clock tree in
another build), and release 1.6's netlist placed from its power grid database with seven other
placement seeds (release 1.6's own placement is seed 1). Edges are counted from the gcell grid,
as the gate now does (below).

.. list-table::
   :header-rows: 1

   * - layout
     - release 1.6's flow
     - gaps closed through their ends
     - fresh route kept to the tracks
   * - release 1.6
     - 1, the mouth (Metal4)
     - 5, one Metal2 wire along the spine's west edge at x = 1,721 um
     - 0
   * - later tile's views
     - 2, the mouth (2 tracks) and the feature store's east end
     - 1, the east end
     - 0
   * - seed 2
     - 2, the mouth (2 tracks) and the east end
     - 0
     - 0
   * - seeds 3, 4, 5 and 7
     - 1 each, the mouth
     - 0
     - 0
   * - seed 6
     - 1, the spine's foot
     - 0
     - 0
   * - seed 8
     - 0
     - 0
     - 0

Closing the gaps through their ends (the regions reaching two gcells past the macros) removes
the mouth's edge everywhere, but the wires then overflow beside the feature store's east end,
and on release 1.6's layout the first routes, which repair times, grew longer: the stage ended
with 2,593 um2 more cells. Reopening TopMetal1 over the gaps as well left the east end over in
three layouts. Giving the reset pins' tie-high net a tie cell among every seven neighbours,
before timing-driven placement, made release 1.6's layout worse (4 edges, the mouth 2 tracks
over).

Holding the fresh route to the floorplan's tracks left no edge over in all nine layouts. The
mouth still carries wires, up to its tracks. The router's option for it lives with the make
rule (``route_fresh``, Tools, "Steps"), and the layout script takes it in ``FRESH_ROUTE_ARGS``.

Gate
----

With the fresh route clean, the stage first stopped on an old report. The router writes the
congestion report of a route that ends clean with the edges of the last earlier route in the
session that had any, here the incremental route's (2 tracks over at the mouth). The gate now
sums the overflow of each gcell and direction from the gcell grid that the route leaves in the
database, and removes the report when the grid shows none. On release 1.6's flow it finds the
same edge as the report, and on the later tile's layout it stops the stage on the same two
edges as before.

Results
-------

The table compares release 1.6 with this run at global route and, after ``make route-top``, at
the later stages. Timing is the flow's own, at the slow corner for setup and the fast corner for hold. Cell
area is the sum of the standard cells less fill, which gives 890,899 um2 on release 1.6's final
database, the sign-off figure.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.6
     - this run
   * - overflow at global route
     - 1 edge, 1 track (Metal4)
     - none
   * - setup WNS / TNS after the fresh route (ns)
     - -3.853 / -8.965
     - -2.317 / -24.860
   * - hold WNS after the fresh route (ns)
     - +0.086
     - +0.075
   * - cell area at global route (um2)
     - 889,243
     - 889,243
   * - detailed route before repair, setup / hold (ns)
     - -1.495 / +0.070
     - -1.367 / +0.084
   * - setup on sign-off's parasitics, by round (ns)
     - +0.034, +0.244
     - -0.266, -0.013, +0.249
   * - final stage, setup / hold (ns)
     - +0.470 / +0.116
     - +0.421 / +0.111
   * - cell area at the final stage (um2)
     - 890,899
     - 891,224
   * - router DRC
     - 12, all on the pixel pins at the notch
     - 12, the same
   * - ``scan_en`` hold in shift, slow / fast (ns)
     - +1.104 / +0.357
     - +1.052 / +0.335

The design area (``report_design_area``, macros included) is 3,948,407, 3,991,992 and
3,999,647 um2 at placement, clock tree and global route in both, and at the final stage
4,001,304 um2 with release 1.6 and 4,001,628 um2 with this run. The settings before the fresh
route are unchanged, so every cell at global route is the same. After detailed routing the
buffers grow by 223 um2, logic by 67, hold cells by 24 and diodes by 11. The fresh route
holds some of the feature store's wires longer, which the setup after it shows (the stored
features' registers near -1.2 ns), and the detailed route's repair pays for that.

Over seven layouts routed both ways the final cell area moved by +324 (release 1.6), +185,
+28, -76, -265, -96 and +174 um2 (mean +39), and the final setup by -0.049 to +0.093 ns. The
cost on release 1.6's layout is the largest of the seven, and no steady cost shows beyond the
spread that a new route brings.

Not checked or not met
----------------------

* Sign-off was not run on this layout. The final setup and hold above are the flow's.
* On release 1.6's layout the change costs 325 um2 of cells after routing, so the top would
  miss its cell area goal by 524 um2 instead of 199.
* The gate still allows ten edges a single track over outside the bank pin channels.
* The router's handling of a region's border gcells is read from the guides and the grid of
  these runs, not from its documentation.
* The layout on the later tile's views was taken through global route only. The seeds are
  placements of release 1.6's netlist, and six of them were routed in detail both ways.
* The tie-high net's buffer tree (8,245 um2 at placement) was tried only for this edge, not
  for the cell area goal.
