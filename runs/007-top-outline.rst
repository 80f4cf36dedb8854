Run 007: the top on a true L, two ways to build the spine
=========================================================

The top was laid out again with its notch exactly the northeast quarter of the bounding box
(Allier-IIE floorplan). The feature store moved from the band into the NW quadrant under the
banks. Both ways of building the spine were taken through placement and the flow's global
route (``make build/top_<way>/5_1_grt.odb`` with ``TOP_SPINE=wide`` or ``narrow``, 4
threads, on the tile views of run 006), and the floorplan was corrected between trials from
the congestion map and the overflow report. Placement and global routing take about four
minutes a trial at this size.

.. list-table::
   :header-rows: 1

   * - way
     - bounding box
     - spine
     - west access
     - L area
   * - wide
     - 3,719.04 x 1,980.72 um (7.366 mm2)
     - 158.40 um
     - 336.48 um, later 316.32 um with a 30.24 um east access
     - 5.525 mm2
   * - narrow
     - 3,546.24 x 2,033.64 um (7.212 mm2)
     - 72.00 um
     - 163.20 um
     - 5.409 mm2

Trials
------

"Judge" is the placement stage's own global route, with the tighter layer adjustments of the
placement script, and "flow" is the global-route stage after the clock tree and repair, from
a fresh route. Overflow is the count of gcell edges over capacity (GRT-9010), and slack is
the slow corner's setup on global-route parasitics.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - wide
     - narrow
   * - 1
     - feature store at the quadrant's west edge, line store 120 um east of the inner corner
     - judge -28.38 ns, 13,137 congestion records
     - judge -5.90 ns, 6,149 records
   * - 2
     - feature store flush with the banks, a 106 um strip west of it
     - judge -4.20 ns, 4,711 records
     - judge -2.85 ns, 8,236 records
   * - 3
     - line store at the east end of the band
     - judge 2,438 edges, -9.84 ns; flow 92 edges, -5.51 ns
     - judge 6,483 edges, -1.25 ns; flow 0 edges, -1.34 ns
   * - 4
     - planned scan_en tree (item below)
     - flow 78 edges, -3.22 ns, with the feature store 62.4 um into the spine
     - flow 681 edges (tree before timing-driven placement), 858 edges (after)
   * - 5
     - strip west of the feature store closed to cells
     - flow 162 edges, -3.96 ns
     -
   * - 6
     - sequencer channel at 35% density, east access of 30.24 um
     - flow 17 edges, -2.00 ns
     -
   * - 7
     - 40% density at the spine's foot
     - judge 0 edges; flow 4 edges, -0.45 ns
     -
   * - 8
     - feature store one macro gap short of the banks, scan_en fanout 7
     - flow 4 edges of one track, +0.53 ns
     -
   * - 9
     - bank pin channels 64.26 um
     - flow 1 edge of one track, -0.14 ns
     -
   * - 10
     - no cells at the mouth of the gap in the feature store's lower row
     - flow 3 edges of one track, +0.19 ns; routed, +0.62 ns and hold +0.09 ns at the flow's
       extraction
     -

The last edge in trials 9 and 10 sits at the mouth of the 4.8 um gap between the lower feature
macros, where vertical capacity is six tracks with or without cells. The stage now stops
only when more than ten edges are over or any is over by more than one track, since
detailed routing clears such single tracks (Allier-IIE floorplan, Global route). Trial 10 is
the floorplan of run 008, where the top routed with one such edge.

In trial 3 the narrow way routed without overflow and reached +0.563 ns setup and +0.077 ns
hold at the flow's own extraction after detailed routing, with repair's own scan_en
buffering. With the planned scan_en tree it overflowed by 681 and 858 edges, all in the
72 um spine beside the feature store and bank row 0 (x 1,700 to 1,800 um, y 1,000 to
1,400 um). The narrow spine has no margin, so a change elsewhere in placement tips it over.
The wide spine never overflowed. Its trouble was the strip west of the feature store, where
the sequencer's links to the scheduler and tile 0 come down, and the band logic that
placement put into the sequencer's channel (807 nets between that channel and the band in
trial 5). Trials 5 to 10 fixed those at their cause.

Paths that judge the floorplan, placement stage, trial 3:

.. list-table::
   :header-rows: 1

   * - paths
     - wide
     - narrow
   * - hub to the tiles' corner ports
     - +3.683 ns
     - +3.854 ns
   * - corner ports to the hub
     - +2.270 ns
     - +2.325 ns
   * - scheduler to tile 0's west pins
     - +1.860 ns
     - +1.755 ns
   * - SRAM read data to its register
     - +0.568 ns
     - +0.556 ns
   * - into the SRAMs
     - +4.723 ns
     - +4.089 ns

Decision
--------

We took the wide spine. The two ways give the same paths within 0.13 ns, so routability
decided: the narrow spine overflowed as soon as placement moved, and the wide one closed
with margin once the strip west of the feature store and the sequencer's channel were
corrected. It costs 2.1% in L area against the narrow way.

Not checked: the narrow way was not taken past global routing with the corrections of
trials 5 to 10, since they concern the strip and channel that both ways share and would not
widen its spine.
