Run 041: release 2.0
====================

Release 2.0 is commit ``f4f0134``. A clean clone of it ran ``make signoff THREADS=8`` in
86 (85 min 55 s) minutes: both levels from RTL to GDS and views at ``GRADE=150``, the four sign-off
runs, and the own checks, those that read the period once in each grade. ``make handoff`` then
wrote both levels with an SDC per mode and grade. Every GDS is the same byte for byte as the
layout of run 040 (I): tile ``4aba46f2d694bdc3``, top ``ad899088f8fe12b7``.

.. code-block:: text

   SIGNOFF PASS allier_tile: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS allier_tile_150: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
   SIGNOFF OPEN allier_top (not signed off): 30 passed; open: drc; not applicable: lock, frozen, rebuilt
   SIGNOFF OPEN allier_top_150 (not signed off): 30 passed; open: drc; not applicable: lock, frozen, rebuilt

``signoff run --release`` passed at the tile in both grades, in the clone. The lock check is not
applicable in a clone outside the project's folder, and ``signoff lock`` passed in the working
tree. ``--release`` was not run at the top, whose density windows over the notch stay open.
Each top read its own grade's tile run: the 137 MHz top counted each tile with the 8.731 mW of
``build/signoff/allier_tile`` and the 150 MHz top with the 9.561 mW of
``build/signoff/allier_tile_150``.

Against release 1.7
-------------------

Sign-off figures of the four runs against release 1.7's (run 037). Slack in ns, power in mW,
area in um2.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.7, 137 MHz
     - 2.0 at 137 MHz
     - 2.0 at 150 MHz
   * - tile, setup, func, slow
     - +0.251
     - +0.244
     - +0.244
   * - tile, setup, func, fast
     - +0.980
     - +0.983
     - +0.983
   * - tile, setup, scan_shift, slow
     - +0.251
     - +0.244
     - +0.244
   * - tile, hold, func, fast
     - +0.069
     - +0.051
     - +0.051
   * - tile, hold, func, slow
     - +0.222
     - +0.188
     - +0.188
   * - tile, hold, scan_shift, fast
     - +0.069
     - +0.051
     - +0.051
   * - tile, power (mW)
     - 8.699
     - 8.731
     - 9.561
   * - tile, clock power (mW)
     - 2.426
     - 2.408
     - 2.637
   * - tile, clock skew (ns)
     - 0.103
     - 0.128
     - 0.128
   * - tile, IR drop (%)
     - 0.052
     - 0.039
     - 0.042
   * - tile, cell area (um2)
     - 286,487
     - 287,091
     - 287,091
   * - top, setup, func, slow
     - +0.312
     - +0.929
     - +0.295
   * - top, setup, func, fast
     - +2.469
     - +2.310
     - +1.874
   * - top, setup, scan_shift, slow
     - +22.244
     - +21.432
     - +21.432
   * - top, hold, func, fast
     - +0.094
     - +0.100
     - +0.100
   * - top, hold, func, slow
     - +0.265
     - +0.310
     - +0.310
   * - top, hold, scan_shift, fast
     - +0.094
     - +0.100
     - +0.100
   * - top, power (mW)
     - 61.863
     - 61.458
     - 67.301
   * - top, clock power (mW)
     - 9.666
     - 9.130
     - 9.999
   * - top, clock skew (ns)
     - 0.184
     - 0.201
     - 0.201
   * - top, IR drop (%)
     - 0.083
     - 0.084
     - 0.092
   * - top, cell area (um2)
     - 878,667
     - 886,799
     - 886,799

The tile's setup is the same in both grades, because its worst end is a port whose outside
delay moves with the period. The top's clock skew rose from 0.184 to 0.201 ns, within
its goal of 0.250 ns, with the tree's slew aim and the early SRAM clocks. Global route left no
edge over at either level. The SRAM paths and the area by group are in run 040.

Own checks
----------

``make own-checks`` ran inside ``make signoff``: flat timing, core skew, tile spread, IR split
and current density once for each grade, and the rest once. Every check passed. The figures
are in the own checks' results (Allier-IIE own checks, "Release 2.0"). In brief, flat timing
gives +0.927 ns of setup at 137 MHz and +0.293 ns at 150 MHz, hold +0.100 ns, and the hops
between tiles +0.527 ns of hold at the fast corner. Spare access is 1,152 of 1,152 pins in the
tile and 3,744 of 3,744 at the top, and the stricter antenna reading finds 0 markers.

Hand-off
--------

``make handoff`` took 40 s after the sign-off and wrote 30 files with ``HANDOFF MANIFEST
PASS``: each level's GDS, LEF, netlist, supply netlist, spare list, Liberty and SPEF for three
corners, and the SDCs ``NAME_func_137.sdc``, ``NAME_func_150.sdc``, ``NAME_scan_shift_137.sdc``
and ``NAME_scan_shift_150.sdc``. Every written SDC matched sign-off's port slack at its grade
(``HANDOFF SDC MATCH`` eight times). The manifest's head gives each of the four runs and its
verdict and lists the top's six open 'tool:' items in each grade, and the head of each 150 MHz
SDC names the run and its open items.

CI
--

``.ci/run`` on a clean clone of ``027d4ac`` (release 2.0 with this record's documents), with an
empty home, passed 27 of 27 steps in 19 min 2 s, nothing else running. It runs the flow through
global placement at 150 MHz with the equivalence proof of its netlist, ``signoff run --early``
on all four configurations, the tile's synthesized area check and its planted failure,
``make proofs-1.7`` with its planted fault and the hand-off manifest's planted reports of both
grades, beside release 1.7's steps. An earlier clone of ``f4f0134`` with a timing line
added to each step took 19 min 54 s while two top sign-off runs shared the machine; there the
top's bench, coverage and mutants took 7 min 18 s, the largest step.

Not done
--------

* ``signoff run --release`` was not run at the top.
* ``make check-drc-extra`` was not run on release 2.0's top.
