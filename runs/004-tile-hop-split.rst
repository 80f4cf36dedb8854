Run 004: tile sign-off with the new split of a chain hop
========================================================

Run 003 missed setup by 1.13 ns on 588 endpoints, all behind the chain and scan inputs,
because their window of -0.85 ns early and 4.58 ns late was narrower than the delay ratio of
the corners allows once hold is closed inside the tile. We moved time within a hop from the
launching tile to the capturing one (Allier-IIE constraints, "Chain and scan input window"):
the outputs now get 2.30 ns and the inputs 3.70 ns, which is 4.78 ns and 3.38 ns in the SDC
(37.48 ns and 36.08 ns in ``scan_shift``). The early bound of -0.85 ns is unchanged.

Commands: ``make signoff-tile`` (synthesis to GDS and views, then the own checks and the
whole sign-off), then ``signoff run signoff/allier_tile.toml --out build/signoff/allier_tile
--record``. Both took under five minutes at 8 threads after the layout.

Verdict::

    SIGNOFF PASS allier_tile: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 003
     - run 004
   * - setup WNS, slow, func and scan_shift
     - -1.13 ns
     - +0.032 ns
   * - setup TNS, slow
     - -461 ns
     - 0
   * - hold WNS, fast
     - +0.03 ns
     - +0.048 ns
   * - setup WNS, typical / fast
     - +0.24 / +0.94 ns
     - +0.66 / +0.96 ns
   * - hold WNS, slow / typical
     - +0.31 / +0.17 ns
     - +0.35 / +0.20 ns
   * - clock latency (slow) / skew
     - 0.99 / 0.09 ns
     - 1.05 / 0.13 ns
   * - port registers from the mean
     - 0.053 ns
     - 0.070 ns
   * - clock-pin slew at typical
     - 56.5 ps
     - 62.6 ps
   * - router violations, DRC, LVS
     - 0, 0, clean
     - 0, 0, clean
   * - die / core
     - 821.28 x 570.78 um
     - 823.68 x 570.78 um, core 814.08 x 563.22 um
   * - cell area, utilization
     - 303,867 um2, 66.5%
     - 303,736 um2, 66.2%
   * - power (tile bench workload), IR drop
     - 9.65 mW, 0.05%
     - 9.44 mW, 0.039% (0.47 mV)
   * - coverage (lines / branches), mutants (all / control)
     - 
     - 99.4% / 98.4%, 96.7% / 95.0%

The worst setup path is now ``fwd_in_data[103]`` to ``u_fwd_buffer.out_data[103]``, with
+0.032 ns, so the chain inputs are the critical paths by design. The worst recovery path
(``rst_n`` to the port data registers) has 1.11 ns to spare.

What was not checked
--------------------

* Metal density (sign-off notes that it was not checked).
* Flat timing against the top's tree, which is needed to confirm the 0.6 ns skew and the
  2.0 ns unshared clock path that the early bound assumes.
* The tile sits at 54% utilization at the floorplan and at 66% once the clock tree, hold
  cells and port buffers are in.
