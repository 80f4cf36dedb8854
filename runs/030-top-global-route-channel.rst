Run 030: the lower bank pin channel at global route
===================================================

Release 1.4's top reached global route with two gcell edges one track over at the east end of
the lower bank pin channel, where release 1.2 had none (design review R49). We found the cause
from both releases' global routes and moved the repeaters that caused it.

Both layouts were rebuilt through global route at four threads in a scratch folder: release
1.4's from its synthesized netlist and tile views with the present flow, and release 1.2's from
its netlist and tile views with the flow of its commit ``65919b3``. Each came out the same as
the release's own placement and route guides, byte for byte, so every figure below is read
from the releases' own routes. Release 1.2's saved route belongs to the build whose GDS has
sha256 ``2d1885ed7702253a``, the release's own (run 015), so nothing of release 1.2 had to be
rebuilt beyond this check.

Cause
-----

Release 1.4's congestion report names the two edges::

   comment: capacity:28 usage:29 congestion:1
   bbox = (1677.6000, 1461.6000) - (1684.8000, 1468.8000) on Layer -
   comment: capacity:26 usage:27 congestion:1
   bbox = (1641.6000, 1468.8000) - (1648.8000, 1476.0000) on Layer -

The horizontal use on Metal3 and Metal5 is higher along the whole last 100 um of the channel,
about 27 wires a gcell row against 21 in release 1.2. We traced every net whose guides cross
x = 1,652 um inside the channel back through buffers to its driver:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - lower channel at x = 1,652 um
     - release 1.2
     - release 1.4
     - release 1.4, repeaters moved
   * - nets crossing
     - 181
     - 246
     - 172
   * - read data of banks 0 to 7 (this channel)
     - 100
     - 83
     - n/a
   * - read data of banks 8 to 15 (the upper channel)
     - 22
     - 93
     - 5
   * - repeaters in the channel's last 100 um after the clock tree stage, banks 0 to 7
     - 35
     - 12
     - n/a
   * - the same, banks 8 to 15
     - 1
     - 32
     - n/a

The upper banks' read data reach the hub's multiplexers in the band. In release 1.2 about 230
of those multiplexers (``sg13g2_a22oi_1``) stood in the spine beside the feature store, and
in release 1.4 about 50, the rest in the band below H/2. The longer nets get repeaters in the
clock tree stage's setup repair, each where its Steiner tree crosses the lower channel,
because the channels are the only rows on the way. Their wires then leave through the lower
channel's mouth beside the lower banks' own, while the upper channel's mouth keeps about ten
free tracks a row.

We crossed the two releases' flows and inputs to find which change moved the multiplexers:

.. list-table::
   :header-rows: 1
   :widths: 16 30 24 30

   * - flow
     - top netlist
     - tile views
     - overflow at global route
   * - 1.2
     - 1.2
     - 1.2
     - none
   * - 1.2
     - 1.4
     - 1.4
     - 2 edges, lower channel's mouth
   * - 1.2
     - 1.4
     - 1.2
     - 3 edges at the lower channel's mouth, 1 under the feature store
   * - 1.2
     - 1.2
     - 1.4
     - 3 edges at the spine's foot
   * - 1.4
     - 1.2
     - 1.2
     - 2 edges under the feature store and at the spine's foot
   * - 1.4 without spares
     - 1.4
     - 1.4
     - 5 edges at the lower channel's mouth, 1 under the feature store
   * - 1.4 without the power recovery at global route
     - 1.4
     - 1.4
     - 1 edge at the lower channel's mouth

The channel's overflow follows release 1.4's top netlist, under either flow and either tile
timing. Its synthesis on release 1.4's tile views buffers each bank read bit differently
(644 buffers for the 320 read registers, against 789), and global placement left the
multiplexers in the band. Neither the spares, whose clusters stay out of the mouths, nor the
power recovery of release 1.4 is the cause. The table also shows that release 1.2's clean route
had no margin: the band's top edge under the feature store runs over with small changes.

Fix
---

``flow/top/channel_repeaters.tcl`` moves every buffer and inverter that the clock tree
stage's repair left in one bank pin channel, but that carries a signal of the other channel's
banks, to the same place in its own channel, before legalisation. A repeater belongs to the
bank of the register or macro that drives it, or to the banks that it alone reaches if they
lie on one channel. Write data and other broadcasts belong to none and stay. The global route
stage's repair then times the moved cells. The gate at global route allows no edge over
capacity in the bank pin channels or 50 um beyond their mouths, and elsewhere at most ten
edges one track over. Release 1.4's unfixed route fails it on its two channel edges.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - global route
     - release 1.4
     - release 1.4, repeaters moved
     - first release 1.6 top, repeaters moved
   * - repeaters moved
     - n/a
     - 148
     - 116
   * - edges over capacity
     - 2 (lower channel)
     - 2 (under the feature store)
     - 1 (under the feature store)
   * - setup, slow (ns)
     - +0.259
     - +0.138
     - -0.554
   * - hold, fast (ns)
     - +0.059
     - +0.082
     - +0.090

The release 1.6 column is the top on the views of release 1.6's first routed tile (815.52 x
567.00 um), made from a working copy of its RTL and tile flow before they were committed,
with the flow of this run and its own synthesis. Without the move the same top reached global route with
one edge at the same place and setup at -0.308 ns. Its worst path there runs from a feature
macro's read data into its register and holds no moved repeater.

Open
----

* The gate is not back at zero everywhere. One or two edges, one track over, stay on the
  band's top edge under the feature store, at the mouth of the gap in its lower row
  (x = 900 um) and at its east end (x = 1,678 um). Such an edge appeared in 12 of the 16
  runs behind this record, and in all six with the move. Opening Metal2 and Metal4 at the
  ends of the SRAM gaps made it three tracks over.
* None of these layouts was routed in detail or signed off, and the setup figures are the
  global route stage's own. The relayout on the release 1.6 tile must close setup after
  routing.
* The move follows the clock tree stage's repair only. The global route stage's repair adds a
  few foreign repeaters again (2 to 5 in these runs).
