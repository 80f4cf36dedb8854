Allier-IIE integration notes
============================

These notes are for the SoC integrator who places ``allier_top`` as a hard macro. The
behaviour at the ports is in the interface (Allier-IIE interface), and the outline and pin
edges in the floorplan notes (Allier-IIE floorplan).

Hand-off views
--------------

``make handoff`` copies the views below from the build into ``build/handoff/allier_tile/``
and ``build/handoff/allier_top/``, building them first where needed.

.. list-table::
   :header-rows: 1

   * - view
     - files, for NAME = ``allier_tile`` and ``allier_top``
   * - GDS
     - ``NAME.gds``
   * - LEF abstract
     - ``NAME.lef``
   * - Liberty, one per corner
     - ``NAME_slow_1p08V_125C.lib``, ``NAME_typ_1p20V_25C.lib``, ``NAME_fast_1p32V_m40C.lib``
   * - netlist
     - ``NAME.v``
   * - parasitics, one per corner
     - ``NAME_CORNER.spef``
   * - constraints the views were written from
     - ``NAME_views.sdc``

The constraints by mode are ``constraints/allier_top_func.sdc`` and
``constraints/allier_top_scan_shift.sdc``.

Each Liberty view is written in a session that has only its own corner loaded, from an SDC
without ``set_driving_cell``. A view written with several corners loaded carries the slow
clock-to-output into the fast view and hides hold misses at the level above.

Clocks and resets
-----------------

* ``clk`` and ``cfg_clk`` must come from one source, with ``cfg_clk`` divided by two and its
  rising edges aligned with those of ``clk``. The block times every path between them as a
  synchronous path and has no synchroniser on them. Two unrelated clocks here will fail.
* ``rst_n`` and ``cfg_rst_n`` may be asserted and released at any time. Each must stay low
  for at least 4 ``cfg_clk`` cycles, with both clocks running.
* In scan shift both clock ports carry the 25 MHz test clock, with ``scan_en`` = 1 and
  ``test_mode`` = 1. ``test_mode`` bypasses the reset synchronisers.

Port timing
-----------

Budgets count from the mean arrival of the clock at the block's registers.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay
     - output delay
   * - ``s_axis_pix_*``
     - clk
     - 2.6 ns
     - 2.6 ns
   * - ``m_axis_det_*``
     - clk
     - 3.6 ns
     - 3.6 ns
   * - ``s_axil_*``
     - cfg_clk
     - 6.6 ns
     - 6.6 ns
   * - ``scan_in``, ``scan_out``
     - scan clock
     - 10.0 ns
     - 10.0 ns

Placement
---------

* The outline is an L. The northeast quarter of its bounding box is left for the scaler
  partition, and the pixel input pins face it.
* The top routes signals up to TopMetal1 and carries power on TopMetal2. The SoC grid should
  join the block's TopMetal2 straps.
* The static drop budget is 3% per rail for the block as a whole, of which the tiles take
  1.0% and the top 2.0%. The SoC grid above the block's pins is not part of that budget.
