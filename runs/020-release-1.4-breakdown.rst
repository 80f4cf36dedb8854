Run 020: the tile's area and power by group, before release 1.4
=================================================================

Release 1.3's tile (commit ``bf93ca9``, GDS ``7773821626c573f0``) missed its cell-area goal of
315,900 um2 by 3,271 um2. Before any change to its constraints or flow, we split its cell area
and power by group, as run 012 did for power, and the hold and delay cells by the ports that
start their paths. The figures come from release 1.3's tile sign-off run (run 017, the same GDS
as the clean clone of run 019), with its routed database, its parasitics, and its power at the
typical corner on the sustained workload's activity. Commands:

.. code-block:: sh

   make tile-breakdown BREAKDOWN_TILE_RUN=build/signoff/allier_tile BREAKDOWN_TILE_OUT=build/breakdown_tile/1.3

``scripts/tile_groups.tcl`` puts every instance of the routed database in one group. A hold or
delay cell (a cell named by the hold repair, or any ``dlygate``) goes to the first port group
among the ports that start its paths: chain inputs (``fwd_in_*``, ``fwd_out_ready``,
``ret_in_*``, ``ret_out_ready``), scan inputs, corner ports, then reset and scan enable. One that
only registers start is internal. A register is gated when the first cell other than a buffer
on its clock net, walking back from its clock pin, is a clock gate. The clock tree is every other
cell that drives a clock net. The groups add up to sign-off's cell area (319,171.1 um2) and
power (9.547 mW), or the script stops. Fill cells lie outside the cell area and are listed for
their count.

``scripts/chain_hold_delay.tcl`` then reads each chain and scan input's shortest path at the
fast corner, with sign-off's fast parasitics and its effective constraints, and sums the delay
of the hold and delay cells on it.

Groups
------

.. list-table::
   :header-rows: 1

   * - group
     - cells
     - area (um2)
     - share of cell area (%)
     - power (mW)
     - share of power (%)
   * - hold and delay cells, chain inputs
     - 2,270
     - 32,521
     - 10.2
     - 0.103
     - 1.1
   * - hold and delay cells, scan inputs
     - 16
     - 252
     - 0.1
     - 0.000
     - 0.0
   * - hold and delay cells, corner ports
     - 40
     - 377
     - 0.1
     - 0.011
     - 0.1
   * - hold and delay cells, internal
     - 8
     - 58
     - 0.0
     - 0.000
     - 0.0
   * - clock tree buffers
     - 557
     - 11,364
     - 3.6
     - 2.459
     - 25.8
   * - clock gates
     - 60
     - 1,851
     - 0.6
     - 0.154
     - 1.6
   * - registers behind a clock gate
     - 2,385
     - 151,459
     - 47.5
     - 2.763
     - 28.9
   * - registers on the free clock
     - 450
     - 28,678
     - 9.0
     - 2.824
     - 29.6
   * - logic
     - 6,566
     - 61,590
     - 19.3
     - 0.856
     - 9.0
   * - layout buffers
     - 2,386
     - 18,048
     - 5.7
     - 0.377
     - 3.9
   * - scan enable tree
     - 416
     - 4,122
     - 1.3
     - 0.000
     - 0.0
   * - antenna diodes
     - 378
     - 2,058
     - 0.6
     - 0.000
     - 0.0
   * - spares
     - 432
     - 6,793
     - 2.1
     - 0.000
     - 0.0
   * - fill
     - 15,162
     - 139,335
     - 
     - 0.000
     - 0.0
   * - **cell area and power**
     - 15,964
     - **319,171**
     - 100.0
     - **9.547**
     - 100.0

.. list-table::
   :header-rows: 1

   * - hold group
     - cells by type
   * - chain inputs
     - buf_1 415, buf_2 12, buf_4 23, dlygate4sd1_1 101, dlygate4sd2_1 259, dlygate4sd3_1 1460
   * - scan inputs
     - buf_1 1, dlygate4sd3_1 15
   * - corner ports
     - buf_1 28, dlygate4sd1_1 7, dlygate4sd2_1 5
   * - internal
     - buf_1 8

.. list-table::
   :header-rows: 1

   * - inputs
     - ports
     - hold cells a path
     - hold delay a path (ns)
     - worst hold slack (ns)
     - mean hold slack (ns)
   * - chain inputs
     - 283
     - 3.55
     - 0.707
     - 0.046
     - 0.108
   * - scan inputs
     - 4
     - 4.00
     - 0.914
     - 0.092
     - 0.138


Findings
--------

* The chain inputs' hold repair is the tile's third largest group: 2,270 cells and 32,521 um2,
  10.2% of the cell area, more than the logic's layout buffers and the clock tree together. Its
  power is small (0.103 mW), because the chain carries a beat only when a window moves.
* On the shortest path from each chain input, 3.55 cells give 0.707 ns at the fast corner. Most
  inputs fan out to two or more registers (the skid and out entries of the forward and return
  buffers), and each branch carries its own cells, so the group holds eight cells an input.
* Every other hold group is under 0.2% of the cell area. The scan inputs' four paths carry
  0.914 ns each.
* Spares take 2.1% of the cell area and the tile's registers 56.5%, as planned in release 1.3.

The early bound on the chain and scan inputs, -0.85 ns, is the whole cause of the chain group.
Its 0.6 ns term is the core's skew ceiling, while the four tiles' mean clock arrivals were
within 0.035 ns of each other at the fast corner and 0.041 ns at the slow one (flat timing of
release 1.3, ``check-core-skew``).
