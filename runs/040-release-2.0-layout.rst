Run 040: release 2.0's layouts at 6.666 ns
==========================================

Both levels were synthesized and laid out at the 150 MHz grade (``GRADE=150``, 8 threads), on
release 1.7's RTL, with the fixes that run 038 gave each class of ends and run 039's reference
as the measure at the tree stage. Each layout below differs from the one before it by the
change named, and each change came from the paths, the area by group or the power of the one
before. The kept layouts are I's, signed off in both grades in run 041.

Tile
----

Synthesis at 6.666 ns gives 202,004 um2 (release 1.7: 202,204 um2), so the tile keeps release
1.7's core at 0.5394. The floorplan used to derive the core again at 0.54, which took one site
off the width for these 200 um2. Since layout H the core is fixed (Allier-IIE floorplan, "Tile
outline"), and the tile's LEF has release 1.7's outline, pins, layers and obstructions, with
only the pins' antenna areas new.

At the tree stage the tile stopped at its setup margin of 0.05 ns with +0.117 ns, short of
release 1.7's +0.148 ns at 7.30 ns. A margin of 0.20 ns gives +0.219 ns for 435 um2 less at that
stage, and the routed tile keeps +0.202 ns in the flow.

The own check of spare access then found ``spare_005_xor2/B`` shut in by routed wires
(1,151 of 1,152 pins). The tile now has the top's spare escape stage after detailed routing,
which held a Metal2 corridor from the pin and routed the one net across it again (layout I,
1,152 of 1,152 pins, setup +0.207 ns in the flow).

Top
---

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - tree stage setup (ns)
     - global route
     - cell area (um2)
     - result
   * - A
     - synthesis at 6.666 ns, release 1.7's flow
     - -0.631
     - 
     - 
     - the moved channel repeaters stretched the bank arbiters' mask gate enables
   * - B
     - tree margin 0.80 ns, setup repaired again after the move
     - +0.380
     - 0 over
     - 905,360
     - sign-off +0.285 ns at 150 MHz, over the budget of 905,027 um2: 811 buffers at the
       setup stage, 5,000 um2 more clock buffers
   * - C
     - tree margin 0.05 ns again
     - +0.378
     - 1 edge 1 track over
     - 
     - stopped at global route (Metal3, at 1,677.6, 914.4 um)
   * - D
     - feature store and line store clocked one buffer earlier
     - +0.489
     - 0 over
     - 891,652
     - setup +0.256 ns, hold +0.0848 ns on a pixel input (goal 0.085), power 68.69 mW at
       150 MHz (goal 68.55)
   * - E
     - tree slew aim 0.105 ns, route stage hold margin 0.10 ns
     - +0.354
     - 0 over
     - 893,770
     - power 67.23 / 61.40 mW, hold +0.126 ns, but 6,500 um2 more hold cells
   * - F
     - hold margin 0.05 ns again, the top's data inputs in the route stage's hold class
     - +0.354
     - 0 over
     - 890,181
     - 
   * - G
     - hub arbiters with their gate enables apart from the search (RTL)
     - +0.485
     - 0 over
     - 913,086
     - synthesis lengthened the grant and pop paths, and repair added 19,000 um2 of buffers;
       the RTL was taken back
   * - H
     - the tile's core fixed at release 1.7's
     - +0.399
     - 0 over
     - 887,370
     - both grades signed off, but the tile's spare access failed
   * - I
     - the tile's spare escape stage
     - +0.486
     - 0 over
     - 886,799
     - kept

The causes, in the order found:

* **Repeaters moved after repair (A).** The tree stage moves the repair buffers that carry
  the upper banks' read data out of the lower bank pin channel (R49), after its repair. At
  6.666 ns that left ``u_hub.g_bank[8].u_arbiter.u_mask_gate`` at -0.63 ns with a
  ``nand2_1`` driving 0.06 pF through four moved inverters. Setup is now repaired again once
  the repeaters stand in their own channel.
* **Feature store reads (B, C).** With the hub repaired, the tree stage stopped at +0.38 ns
  on the feature store's read registers whatever its margin: the macro's clock arrived
  0.23 ns after its registers' and its access is 5.5 ns at the slow corner. A margin of 0.80 ns
  cost 8,500 um2 there for nothing at sign-off. Each leaf buffer that clocks only the feature
  store's or the line store's macros is now taken out after the tree is built, which clocks
  them one buffer earlier on its parent net (three leaves, 5 to 8 loads after the move). Run
  038 bounds that offset by the macros' input setup (+3.24 ns at least at the slow corner),
  and their input hold at the fast corner grows with it.
* **Clock tree (D).** The tree builder takes its slew aim from the period. At 6.666 ns it
  sharpened the top's tree from 103.5 to 84.6 ps at the registers, with 571 ``buf_8`` and 303
  ``buf_2`` where release 1.7 had 372 and 697. That was 5,000 um2 and 0.74 mW of clock power
  over release 1.7's scaled to 150 MHz, and the top missed its power goal. The tree now aims
  at release 1.7's 0.105 ns, and the clock buffers are back at 26,770 um2 (release 1.7:
  26,750 um2).
* **Pixel input hold (D, E).** The route stage repairs hold with 0.05 ns of margin on its own
  extraction, which read a pixel input 0.015 ns kinder than sign-off. A margin of 0.10 ns for
  the whole stage (E) mended it but took 6,500 um2 of hold cells. The pixel, detection-ready
  and AXI4-Lite inputs now join the scan inputs in the stage's hold class, timed on sign-off's
  parasitics to 0.12 ns, which took 15 cells in F and 1 in H.
* **Hub arbiters (G).** A one-line change took the arbiters' ``any_request`` and gate enables
  from an OR of their own requests, which cut those enables from 15 to 7 levels in synthesis
  and was proved equal to release 1.7 register by register. Synthesis then spent the time on
  the grant and pop paths, which grew 0.3 to 0.4 ns, and the top's repair needed 95,773 um2 of
  buffers against 76,764 um2 in F. The arbiter is release 1.7's again, and the proof stays in
  CI (``make proofs-1.7``).

Area by group
-------------

From each layout's final DEF (``scripts/instance_areas.tcl``, ``scripts/top_area_groups.py``).

.. list-table::
   :header-rows: 1

   * - group (um2)
     - release 1.7
     - D
     - F
     - H
     - I
   * - logic
     - 740,014
     - 740,678
     - 739,956
     - 740,996
     - 742,148
   * - clock buffers
     - 26,750
     - 31,743
     - 25,942
     - 26,770
     - 27,269
   * - repair buffers
     - 67,565
     - 74,577
     - 76,764
     - 73,534
     - 74,022
   * - hold cells
     - 12,768
     - 13,138
     - 16,030
     - 14,218
     - 12,040
   * - antenna diodes
     - 8,644
     - 8,589
     - 8,562
     - 9,210
     - 9,243
   * - spares
     - 22,927
     - 22,927
     - 22,927
     - 22,644
     - 22,078
   * - cell area
     - 878,667
     - 891,652
     - 890,181
     - 887,370
     - 886,799

The top went through placement and the tree stage on the tile's new views before the
tile's layout was kept (H, and again I after the tile's escape stage). At that stage:

.. list-table::
   :header-rows: 1

   * - group at the tree stage (um2)
     - release 1.7 at 7.30 ns
     - run 039 reference at 6.666 ns
     - H
     - I
   * - logic
     - 741,547
     - 740,264
     - 740,444
     - 740,099
   * - clock buffers
     - 26,750
     - 30,115
     - 26,770
     - 27,269
   * - repair buffers
     - 70,684
     - 73,643
     - 72,897
     - 75,532
   * - hold cells
     - 10,511
     - 10,066
     - 11,307
     - 10,035
   * - spares
     - 22,927
     - 22,644
     - 22,644
     - 22,078
   * - cell area
     - 872,418
     - 876,733
     - 874,062
     - 875,013

SRAM paths
----------

``make breakdown-20`` was run again on I's 150 MHz sign-off runs (``BREAKDOWN_20_TILE_RUN``,
``BREAKDOWN_20_TOP_RUN`` and ``BREAKDOWN_20_TILE_VIEWS`` pointed at them). No SRAM path is short.

.. list-table::
   :header-rows: 1

   * - SRAM
     - read slack (ns)
     - clock part (ns)
     - A_MEN / A_WEN setup, slow (ns)
     - input hold, fast (ns)
     - read hold, fast (ns)
   * - feature store 0
     - +0.570
     - -0.136
     - +4.796 / +4.052
     - +0.127
     - +1.721
   * - feature store 1
     - +0.523
     - -0.102
     - +2.716 / +2.967
     - +0.248
     - +1.674
   * - feature store 2
     - +0.490
     - -0.008
     - +4.814 / +4.056
     - +0.124
     - +1.722
   * - feature store 3
     - +0.547
     - -0.149
     - +4.455 / +2.968
     - +0.243
     - +1.671
   * - line store
     - +0.697
     - -0.175
     - +4.542 / +4.550
     - +0.121
     - +1.728
   * - banks 0 to 15
     - +0.534 to +0.695
     - -0.005 to +0.151
     - +4.690 / +4.777 at least
     - +0.117 at least
     - +1.703 at least

On release 1.7's layout at 6.666 ns (run 038) the feature store kept -0.201 to +0.027 ns and
the line store +0.427 ns, with the macros' clocks 0.09 to 0.14 ns after their registers'. The
logic after the feature store's outputs is 0.15 to 0.23 ns (run 038: 0.39 to 0.48 ns). The
same run gives the tile's slow view a ``minimum_period`` of 6.375 ns (release 1.7: 6.787 ns),
so the top's check on the tile's clock pin passes.

The tree stage gate
-------------------

The tile meets release 1.7's tree stage figure (+0.219 ns against +0.148 ns). The top does
not: every layout stopped between +0.354 and +0.489 ns against +0.792 ns, on the feature
store's read registers until they were clocked early (B to D), and then on the paths from
``m_axis_det_tready`` into the detection words (I: +0.49 ns), whose external delay does not
shrink with the period. Release 1.7's +0.792 ns was not a repaired figure (run 039), and the
only setting that moves this one, the tree's setup margin, reached +0.380 ns at 0.80 ns for
8,500 um2. Detailed routing went ahead on layouts D to I with no global route edge over, and
sign-off decided: I keeps +0.295 ns at 150 MHz.
