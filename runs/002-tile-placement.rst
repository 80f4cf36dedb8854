Run 002: first floorplan and placement of the tile
==================================================

The netlist of run 001 went through the tile flow up to a legal placement with stitched
scan chains. Command: ``make place-tile equiv-tile check-floorplan``, at 8 threads.

Floorplan
---------

The core is sized for the synthesized cells as their scan twins (226,281 um2) at 54%, with
a width of 1.45 times the height.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - core
     - 775.68 x 540.54 um (143 rows of 1,616 sites)
   * - die
     - 785.28 x 548.10 um
   * - utilization at the floorplan
     - 54.0%
   * - utilization after placement
     - 57.4% (240,863 um2), with 648 port buffers and the repair of long and wide nets
   * - pins
     - 253 pairs on Metal3 at the west and east edges, 143 on Metal2 at the north edge
   * - scan chains
     - 4 of 654 flops, scan_in[i] to scan_out[i]

Timing
------

Slow corner, ideal clocks, parasitics estimated from placement, 5% derates and 0.22 ns
of setup uncertainty in.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS / TNS
     - +0.21 ns / 0
   * - worst path
     - ``cp_credit[1]`` to ``g_port[1].u_port.credits[2]``
   * - worst path between registers
     - +0.28 ns, ``u_combiner.b_lane[0]`` to ``u_combiner.g_accumulator[0].value[21]``
   * - hold WNS / TNS (fast corner)
     - -0.76 ns / -287 ns

The worst path is the credit input. It takes 1.29 ns from the pin to the credit counter,
setup time included, within the 1.50 ns allowance of the corner ports::

   5.58    5.58 v input external delay
   0.13    5.73 v input2/X (sg13g2_buf_16)
   0.17    5.98 ^ _11014_/Y (sg13g2_xnor2_1)
   0.14    6.13 v _11017_/Y (sg13g2_nand2_1)
   0.19    6.31 ^ _11020_/Y (sg13g2_a221oi_1)
   0.20    6.51 ^ _11021_/Y (sg13g2_xnor2_1)
  -0.36    6.72   library setup time
           0.21   slack (MET)

Between registers, the longest path is the combiner's weighted add into a lane accumulator,
36 cells from ``b_lane`` through the 22-bit sum to ``value[21]``. It meets the clock with
0.28 ns to spare, which the clock tree and the routed wires will partly take.

The hold misses are all on ports whose early bound is -0.85 ns: the chain inputs and, in
this flow, the scan inputs, since the flow leaves ``scan_en`` free. They are expected, and
are repaired after the clock tree is built.

Checks
------

* The placed netlist is equivalent to the RTL, with ``scan_en`` held at 0 and the scan
  outputs left out (2 s).
* The flow's checks (nothing unconstrained, no constraint that matches nothing, no macro,
  every supply pin on the grid, legal placement) pass in both modes.
* ``signoff run --early`` on the placed DEF passes lock, sdc, constrained and exceptions.
* ``scripts/check_floorplan.py`` passes. On a copy of the DEF with ``fwd_out_data[17]`` one
  track above its partner it failed, as it should, with exit code 1.

Two faults in our floorplan check showed up on this run and were fixed. The scan trace
stopped where repair had put buffers and inverter pairs between a flop and the next scan
input, and now follows both. Utilization was first meant to be judged on the placed DEF,
but placement adds port and repair buffers that the core was not sized for (3.4 points).
It is now judged on the DEF of the floorplan with the grid, and the placed figure is held to
at most 60%.

.. list-table::
   :header-rows: 1

   * - scan chains traced to their scan_out, same DEF
     - chains
     - flops
   * - first check
     - 1 of 4
     - 1,363 of 2,615
   * - through buffers
     - 2 of 4
     - 1,941 of 2,615
   * - through buffers and inverter pairs
     - 4 of 4
     - 2,615 of 2,615

Not checked: routing, the clock tree and everything after it.

Repeated at 10 lanes
--------------------

After ``LANES`` was set to 10, the same stages (``make place-tile equiv-tile
check-floorplan``) gave 9,949 cells at synthesis, setup WNS +0.139 ns and TNS 0 at the slow
corner, and hold WNS -0.759 ns at the fast corner before any hold repair, all of it on the
chain and scan inputs. The placed netlist was proved equal to the RTL, and the floorplan
check passed at 54.0% utilization with four chains of 708 and 709 flops.
