Run 014: release 1.2, the top laid out again and signed off
===========================================================

The top was laid out again from synthesis of the frozen RTL (commit ``065855c``) on the
outline, macro and pin placement, grid, tile row and channels of release 1.1. The tile is
not laid out again, since its RTL did not change. Its constraints changed (``scan_en`` is
timed in shift), so its whole sign-off ran again. Commands, at 8 threads:
``make route-top views-top pictures-top``, then ``signoff run signoff/allier_tile.toml
--record`` and ``signoff run signoff/allier_top.toml --record``, then ``make own-checks``.
Each top layout run takes about 70 seconds from synthesis to GDS and views.

The flow is that of commit ``0741c83`` with the picture rule of ``99280af``: repair after
routing in OpenROAD's commands (R29), the ``scan_en`` hold stage (R30) and the write-data
register placed by query (R34).

What the first layouts showed
-----------------------------

* The first run stopped at global routing with 34 gcell edges over the adjusted capacity at
  the notch's inner corner. The sources were the sixteen arbiter gates' clock nets, each of
  which joined the mask beside the hub to the address registers at the bank's pins. Each
  group got a gate of its own (commit ``b5d68cc``), and the corner cleared.
* The next run left 10 edges at most 2 tracks over, at the west channel and the east end of
  the middle bank channel, where bank read data leave the array. For that run the gate of the
  stage was opened to two tracks, and detailed routing ended with the 12 known markers at the
  notch's edge only. The layout of the frozen RTL (``065855c``) routes globally with no edge
  over capacity, so the gate is back at one track. A clean clone then showed that the stage
  had read the report of an older run, because the router writes none when no edge is over.
  The stage now removes the old report first, and a missing one means none. The rebuilt
  layout is the same byte for byte.
* Sign-off's electrical check then found three bank read-data nets at up to 386 fF (limit
  300 fF) and two feature-macro read enables at 0.643 ns slew (limit 0.595 ns). Repair had
  buffered them on the first extraction, and the routes of the new buffers took detours.
  The repair after routing now repeats on a fresh extraction until it changes nothing (two
  rounds here), and the check passes.
* Sign-off's RTL check could not read the revised RTL, whose per-entry gated arrays became
  memories with write ports on several clocks. They are packed arrays now (commit
  ``065855c``), with the same values.
* Sign-off's structure check found ``m_axis_det_tdata[15]`` and ``[25]`` constant, as the
  revision intends. They are listed with their reason in the top's configuration.

Hold at the fast corner
-----------------------

The worst hold path at the fast corner runs from ``u_feature_store.macro_write_data[21]``,
now on the feature store's new gated clock, into ``A_DIN[21]`` of a feature macro, whose
hold time is 0.377 ns. Sign-off gives it +0.018 ns, where the flow's own extraction read
+0.074 ns. A run with a hold margin of 0.10 ns after routing, in place of 0.05 ns, added 832
hold buffers and left that path as it was, so it was not kept. The margin stands at +0.018 ns
against release 1.1's +0.085 ns.

Results
-------

Sign-off of the top: SIGNOFF PASS, 31 checks, on the GDS with sha256 ``2d1885ed7702253a``.
The tile: SIGNOFF PASS, 28 checks. Before and after against release 1.1 (runs 010 and 012):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - figure
     - release 1.1
     - release 1.2
   * - registers of the top, synthesis
     - 7,803
     - 7,449
   * - cells of the top, synthesis (flat)
     - 35,900
     - 35,533
   * - cell area of the top, synthesis (um2)
     - 643,211
     - 628,318
   * - clock gates
     - 132
     - 275
   * - placed cells of the top, routed
     - 50,384
     - 49,506
   * - standard-cell area of the top, routed (um2); goal 883,800
     - 894,907
     - 865,128
   * - power on the workload (mW); goal 76.4
     - 86.76
     - 64.86
   * - func setup slack, slow / typical / fast (ns)
     - +0.223 / +1.876 / +2.449
     - +0.239 / +1.808 / +2.393
   * - func hold slack, slow / typical / fast (ns)
     - +0.230 / +0.149 / +0.085
     - +0.263 / +0.098 / +0.018
   * - scan_shift setup slack, slow / typical / fast (ns)
     - +25.95 / +27.43 / +28.24
     - +23.02 / +25.57 / +27.01
   * - scan_shift hold slack, slow / typical / fast (ns)
     - as func
     - +0.263 / +0.098 / +0.018
   * - timed endpoints
     - 38,503
     - 45,056
   * - clock skew (sign-off) / port skew (ns)
     - 0.262 / 0.113
     - 0.210 / 0.117
   * - static IR drop
     - 0.103%
     - 0.090%
   * - core chains 4, 5, 6 and the configuration chain 7
     - 2,565, 2,581, 2,565, 92
     - 2,452, 2,452, 2,453, 92

The shift setup slack now ends on ``scan_en``, which is timed from its port, and the timed
endpoints include its 7,728 loads. The enable tree has an insertion of 4.690 ns and a skew of
2.159 ns at the slow corner, with +23.27 ns of setup and +0.855 ns of hold, and +0.306 ns of
hold at the fast corner (``build/top/reports/6_final_scan_enable.rpt``). The stage after the
clock tree added two delay cells at the port, which took the enable's hold from -0.243 ns to
+0.389 ns at the placement's estimate.

The write-data register sits at (784.27, 1484.97) um in the pin channel between the first
two bank rows. The point that the placement script chose was (783.00, 1498.00) um, with a
longest route of 1,085 um to the 320 pins, and 1,120 um after legalization. Its path has
+4.618 ns of setup at the slow corner into bank 12, the farthest (1,101 um), and +0.213 ns of
hold at the fast corner into bank 6, the nearest (93 um)
(``build/top/reports/6_final_write_data.rpt``). Its picture with the 91 buffers of its nets is
``doc/pictures/allier_top_write_data.png``.

Cells and registers by unit, from ``make breakdown`` (synthesis, hierarchy kept):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - unit
     - registers, 1.1 / 1.2
     - cells, 1.1 / 1.2
     - cell area (um2), 1.1 / 1.2
   * - bank crossbar (hub)
     - 2,432 / 2,100
     - 16,952 / 16,918
     - 253,096 / 238,927
   * - window scheduler, pool and detection FIFO
     - 3,017 / 3,003
     - 13,076 / 12,573
     - 238,982 / 233,966
   * - integral builder
     - 220 / 212
     - 689 / 687
     - 15,001 / 14,624
   * - feature store and sequencer
     - 530 / 530
     - 1,770 / 1,681
     - 37,694 / 36,944
   * - registers and AXI4-Lite slave
     - 1,004 / 1,004
     - 2,801 / 2,793
     - 65,973 / 65,908
   * - wrappers and synchronisers
     - 600 / 600
     - 1,305 / 1,546
     - 37,640 / 42,922

Power by group and by unit, from ``make power-breakdown`` on the two sign-off runs (typical
corner, the workload's activity):

.. list-table::
   :header-rows: 1
   :widths: 50 15 15

   * - group
     - 1.1 (mW)
     - 1.2 (mW)
   * - clock tree buffers
     - 14.97
     - 8.90
   * - clock gates
     - 0.27
     - 0.62
   * - register clock pins
     - 24.93
     - 9.95
   * - registers, data and leakage
     - 3.62
     - 2.32
   * - combinational logic and layout buffers
     - 3.03
     - 3.14
   * - SRAM macros
     - 2.19
     - 2.18
   * - four tiles
     - 37.75
     - 37.75
   * - all
     - 86.76
     - 64.86

.. list-table::
   :header-rows: 1
   :widths: 50 15 15

   * - unit (registers, clock gates and SRAMs)
     - 1.1 (mW)
     - 1.2 (mW)
   * - bank crossbar (hub)
     - 13.18
     - 5.32
   * - window scheduler, pool and detection FIFO
     - 9.40
     - 1.24
   * - integral builder
     - 1.18
     - 1.13
   * - feature store and sequencer
     - 0.60
     - 0.41
   * - registers and AXI4-Lite slave
     - 0.92
     - 0.92
   * - wrappers and synchronisers
     - 5.73
     - 6.06
   * - clock tree and the logic that synthesis names by number
     - 18.00
     - 12.04

The saving of 21.9 mW is above the 14.8 mW that run 013 estimated, because the clock tree's
share (6.07 mW), which the estimate left out, came as well. The area saving of 29,780 um2 is
above the estimate of 22,160 um2.

Excerpts of the sign-off logs (the top's run with ``--record``, then the tile's):

.. code-block:: text

   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       1 of 1 items passed, 13 s
   figures: ... cell_area_um2=8.6513e+05 wire_length_um=4.8904e+06 power_mw=64.865
            period_ns=7.3 setup_slack_ns=0.23894 hold_slack_ns=0.017786 timed_endpoints=45056
   SIGNOFF PASS allier_top: 31 passed; not applicable: frozen, rebuilt, record

   figures: ... power_mw=9.437 period_ns=7.3 setup_slack_ns=0.079201 hold_slack_ns=0.029513
            timed_endpoints=15441 exceptions=1 excepted_endpoints=0
   SIGNOFF PASS allier_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record

Not run or not met here
-----------------------

* The fast-corner hold margin is +0.018 ns, against +0.085 ns in release 1.1 (above).
* The kit's residual DRC rules on this GDS are in the release record (run 015).
* The tile's forward buffer, whose ungated registers draw 2.7 mW in four tiles (run 012), is
  left for a revision of the tile.
