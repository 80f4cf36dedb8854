Run 006: whole sign-off of both levels on the frozen RTL
========================================================

Run 005 left one open check at the top, ``gatesim``: from the third random start the tile's
``data_overflow`` assertion fired in ``u_tile1`` on the first edges, while the core reset
still sat in its synchroniser and the tiles ran on random state. Commit ``017dd56`` arms every
RTL assertion only once a reset has acted. The synthesized tile netlist is unchanged (byte
for byte), so the layouts of both levels stand as built in run 005. Commit ``80a7cbd`` then
made the bench hold the peak figures to their goals, watch the slave for two edges after a
configuration reset, and write every stage-table entry, which killed three mutants that had
survived at the top.

Commands: ``signoff run signoff/allier_tile.toml --out build/signoff/allier_tile --record``
(4 minutes), then ``signoff run signoff/allier_top.toml --out build/signoff/allier_top
--record`` (12 minutes), then ``make own-checks`` (1.5 minutes).

Verdicts::

    SIGNOFF PASS allier_tile: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record
    SIGNOFF PASS allier_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 005 (top)
     - run 006 (top)
   * - gatesim
     - open, fails from seed 2
     - 22 of 22 items
   * - mutants caught, all / control
     - 90% / 70%
     - 90% / 80%
   * - setup WNS slow, func / scan_shift
     - +0.251 / +25.9 ns
     - +0.251 / +25.9 ns
   * - hold WNS fast, func / scan_shift
     - +0.059 / +0.059 ns
     - +0.059 / +0.059 ns
   * - power (top bench workload)
     - 85.8 mW
     - 85.7 mW

Slack per mode and corner, sign-off's extraction:

.. list-table::
   :header-rows: 1

   * - level, mode
     - setup slow / typical / fast
     - hold slow / typical / fast
   * - tile, func
     - +0.032 / +0.662 / +0.959 ns
     - +0.348 / +0.201 / +0.048 ns
   * - tile, scan_shift
     - +0.032 / +0.662 / +0.959 ns
     - +0.349 / +0.201 / +0.048 ns
   * - top, func
     - +0.251 / +1.818 / +2.385 ns
     - +0.238 / +0.144 / +0.059 ns
   * - top, scan_shift
     - +25.93 / +27.41 / +28.22 ns
     - +0.238 / +0.144 / +0.059 ns

Flat timing across the hierarchy (``make own-checks``), no negative slack and TNS 0:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS
     - hold WNS
   * - func, slow
     - +0.251 ns
     - +0.238 ns
   * - func, fast
     - +2.402 ns
     - +0.059 ns
   * - scan_shift, slow / fast
     - +25.97 / +28.23 ns
     - +0.238 / +0.059 ns

The tile-to-tile chain paths keep at least +1.44 ns of setup at the slow corner and +1.05 ns
of hold at the fast corner. Skew across the four tiles' 11,340 registers is 0.195 ns slow and
0.120 ns fast, inside the aim of 0.3 ns. The static drop is 0.039% in the tile and 0.094% at
the top on VDD (0.123% together).

What was not checked
--------------------

* Metal density and the kit's extra DRC rules at the top, which the top's configuration
  leaves out at this size. The stricter antenna deck of the closing notes was not run.
* The flat sessions report 250 drivers without parasitics (nets that neither SPEF covers);
  their delays rest on the wire load of the session.
* The static drop is fed over every TopMetal2 pin of the top, not over real bumps.
* Six mutants survive at the top (Allier-IIE verification, "Mutants").

Repeats
-------

* After the ``protocols`` run was added to the top bench (twelve runs), the top's whole run
  was repeated with ``--record``: SIGNOFF PASS, 30 checks passed, with the same slack and
  the same six mutant survivors.
* ``make signoff`` on a fresh clone of commit ``e2cded0``, with nothing built, rebuilt both
  levels from RTL to GDS and ran the command on each in 19 minutes at 8 threads. Both gave
  SIGNOFF PASS, their ``record`` checks found every main figure within 2% of
  ``runs/signoff.csv``, and ``make own-checks`` passed.
