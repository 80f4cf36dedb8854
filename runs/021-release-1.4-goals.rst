Run 021: release 1.4 goals
==========================

Release 1.4 is release 1.3 (commit ``bf93ca9``) with the tile's hold budget on its chain and
scan inputs derived from the bound between tiles, and both levels laid out again. The RTL and
the testbench are unchanged, so the netlists change only by layout cells. We set the goals
below before the first layout run of release 1.4, from the breakdown of run 020 and from
release 1.3's sign-off reports (run 017, the same GDS as run 019). Every locked limit stands,
and so do both outlines, the tile's pins and the top's floorplan.

New input window
----------------

The early bound on the chain and scan inputs goes from -0.85 ns to -0.40 ns, so that each
input path needs 0.45 ns less delay at the fast corner. The derivation is in "Classifier tile
constraints", section "Chain and scan input window". In short, the 0.6 ns of skew between
tiles, which is the core's whole ceiling, is replaced by a bound of 0.15 ns on the difference
in clock arrival between tiles, which the top's tree is built to and which a new own check
measures. The hold uncertainty (0.05 ns) and the variation term (0.20 ns) stay as they were.

Saving
------

In run 020 each chain input's shortest path carries 0.707 ns of hold and delay cells at the
fast corner. Taking 0.45 ns off that leaves 0.257 ns, so we expect 64% of the chain group to go:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - chain inputs' hold group
     - release 1.3 (run 020)
     - expected saving (64%)
     - expected release 1.4
   * - cell area (um2)
     - 32,521
     - 20,700
     - 11,800
   * - power (mW)
     - 0.103
     - 0.066
     - 0.037

The scan inputs (252 um2) and every other group are left out of the saving, although the scan
inputs take the same window.

Goals
-----

.. list-table::
   :header-rows: 1
   :widths: 30 18 18 34

   * - figure
     - release 1.3
     - release 1.4 goal
     - derivation
   * - tile ``cell_area_um2``
     - 319,171
     - at most 305,000
     - less the saving (298,470), plus 6,530 um2 for the spread of hold repair between
       layouts (release 1.3's three attempts spanned 3,950 um2) and its granularity. Below
       release 1.3's goal of 315,900
   * - tile ``power_mw``
     - 9.547
     - at most 9.484
     - 9.55 less the saving of 0.066 mW
   * - tile ``hold_slack_ns`` (fast)
     - +0.046
     - at least +0.029
     - as release 1.3
   * - tile ``setup_slack_ns``
     - +0.096
     - at least +0.030
     - as release 1.3
   * - tile ``clock_skew_ns``
     - 0.111
     - at most 0.170
     - as release 1.3
   * - tile ``ir_drop_pct``
     - 0.045
     - at most 0.060
     - as release 1.3
   * - top ``cell_area_um2``
     - 888,290
     - at most 890,700
     - release 1.3's goal. The tiles are macros at the top, so their saving is not in this
       figure
   * - top ``power_mw``
     - 65.45
     - at most 65.69
     - 65.45 less four tiles' saving (0.26 mW), plus 0.50 mW for the top's relayout on the new
       views (release 1.2 to 1.3 moved it by 0.59 mW)
   * - top ``hold_slack_ns`` (fast)
     - +0.103
     - at least +0.085
     - as release 1.3 (design review R35)
   * - top ``setup_slack_ns``
     - +0.380
     - at least +0.150
     - as release 1.3
   * - top ``clock_skew_ns``
     - 0.240
     - at most 0.250
     - as release 1.3
   * - top ``ir_drop_pct``
     - 0.091
     - at most 0.120
     - as release 1.3

The goals stand as ``[[goal]]`` entries in the tile's and the top's sign-off configurations,
so that sign-off reports each one.

Layout
------

The tile is laid out first, on its fixed outline and pins, with release 1.3's spare and fill
rules. The top follows on the new tile views. At the top, release 1.3 opened the global-route
gate to two tracks over on up to ten gcell edges, because of five edges over capacity at the
bank pin channels' east mouth, where spare clusters sat (design review R44). Release 1.4 keeps
the clusters out of the channels' mouths and puts the gate back at no overflow, provided that
every register's cover distance still holds.
