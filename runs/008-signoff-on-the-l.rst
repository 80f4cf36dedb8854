Run 008: both levels signed off on the L
========================================

The tile was routed again with a planned ``scan_en`` tree and an antenna diode at the first
gate behind every input pin, and the top was laid out on the L of run 007 with the new tile
views and a planned ``scan_en`` tree of its own. Commands, at 8 threads for layout:
``make route-tile views-tile``, ``make route-top views-top``, then
``signoff run signoff/allier_tile.toml --out build/signoff/allier_tile --record`` (4.5
minutes), ``signoff run signoff/allier_top.toml --out build/signoff/allier_top --record``
(9.5 minutes) and ``make own-checks`` (25 minutes, most of it the stricter antenna deck on
the top). The layouts come from the flow of commit ``c20f09d``, sign-off and the own checks
ran at ``f765e3e``, and the figures were recorded at ``9791627``.

Verdicts::

    SIGNOFF PASS allier_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS allier_top: 30 passed; not applicable: frozen, rebuilt, faults, record

A first whole run of each level before ``--record`` failed only its ``record`` check: the tile's
wire length grew 3.8% with the tree and the diodes (886,097 um against 853,430 um), and the
top's die and core areas changed with the outline. Both runs were then repeated with
``--record``, and ``signoff run signoff/allier_tile.toml --release`` passed too (29 checks).

Slack
-----

Sign-off's extraction, both modes, every corner:

.. list-table::
   :header-rows: 1

   * - level, mode
     - setup slow / typical / fast
     - hold slow / typical / fast
     - TNS
   * - tile, func
     - +0.079 / +0.677 / +0.963 ns
     - +0.298 / +0.168 / +0.030 ns
     - 0
   * - tile, scan_shift
     - +0.079 / +0.677 / +0.963 ns
     - +0.298 / +0.168 / +0.030 ns
     - 0
   * - top, func
     - +0.220 / +1.880 / +2.452 ns
     - +0.230 / +0.149 / +0.085 ns
     - 0
   * - top, scan_shift
     - +25.954 / +27.434 / +28.240 ns
     - +0.230 / +0.149 / +0.085 ns
     - 0

Flat timing across the hierarchy (``make own-checks``), with every loaded net annotated at
both levels (407 unloaded drivers at the top, 250 flat: SRAM outputs that nothing reads and
14 unused input ports):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS, TNS
     - worst setup path
     - hold WNS, TNS
     - worst hold path
   * - func, slow
     - +0.220, 0 ns
     - top (bank read data to the hub)
     - +0.230, 0 ns
     - top (builder into the line store)
   * - func, fast
     - +2.471, 0 ns
     - top (``m_axis_det_tready`` to the detection FIFO)
     - +0.085, 0 ns
     - top (bank arbiter into the SRAM)
   * - scan_shift, slow
     - +26.002, 0 ns
     - top into ``u_tile0`` (``scan_in[1]``)
     - +0.230, 0 ns
     - top
   * - scan_shift, fast
     - +28.258, 0 ns
     - top into ``u_tile0``
     - +0.085, 0 ns
     - top

Between tiles the chain paths keep at least +1.52 ns of setup and +2.74 ns of hold, and
inside a tile the worst are +0.332 ns and +0.366 ns. Skew across the four tiles' registers
is 0.238 ns slow and 0.135 ns fast (limit 0.6 ns, aim 0.3 ns).

Layout figures
--------------

.. list-table::
   :header-rows: 1

   * - figure
     - tile
     - top
   * - die
     - 823.68 x 570.78 um, 470,140 um2
     - box 3,719.04 x 1,980.72 um (7.366 mm2), L 5.525 mm2, inner corner (1,859.52, 990.36)
   * - standard cell area
     - 307,655 um2 (67.1% of the core)
     - 892,607 um2
   * - router violations at sign-off, DRC, LVS
     - 0, 0, clean
     - 0, 0, clean
   * - static IR drop, VDD / VSS
     - 0.039% / 0.037%
     - 0.090% / 0.103% (sum with the tile 0.129% / 0.140%)
   * - stricter antenna deck (``check-antenna-strict``)
     - 0 markers
     - 0 markers
   * - scan_en tree
     - 4 levels (1, 6, 48, 362 buffers), 2,895 loads
     - 4 planned levels of 1,322 buffers, 7 from the port with the input buffer and two
       repeaters on the root net, 7,922 loads
   * - scan_en insertion and skew, scan_shift
     - slow 1.05 to 1.28 ns (0.23), fast 0.52 to 0.64 ns (0.12), placement parasitics
     - slow 1.41 to 3.58 ns (2.17), fast 0.56 to 1.49 ns (0.93), extracted
   * - power on the bench workload
     - 9.44 mW
     - 86.6 mW with the tiles' own figures

The flow's own detailed route of the top leaves the 12 pixel pins on the notch's edge as
markers against the notch, the router's fault shown by the minimal case in
``tools/notch_case``. Sign-off's routing check, DRC and LVS find nothing there.

Bench
-----

The top bench's twelve runs take 15.2 s on the RTL. Mutants caught at the top are 96.7% of
all and 90% of control (100% and 100% in the tile). The three survivors are mutant 2 (tile
3's output room) and mutant 104 (tile 2's return skid buffer), which no top input reaches,
and mutant 90 (the scheduler's raster-over-full choice), which needs 40 windows of one stage
and room for 40 more in a pool of 64 at once. Coverage is 98.5% of lines and 97.5% of
branches at the top, and the gate-level runs pass on the synthesized and the final netlists.

What was not checked
--------------------

* Metal density, which neither sign-off nor the own checks run at this size.
* The static drop is fed over every TopMetal2 pin, not over real bumps.
* The top's ``scan_en`` tree is balanced by fanout, not by delay, and its 2.17 ns of skew at
  the slow corner is timed only in the flow's report, because sign-off holds the enable
  constant in both modes.
* The top's die area is not yet a locked goal of its limits, so ``goals`` holds only the
  figures that were locked before.
