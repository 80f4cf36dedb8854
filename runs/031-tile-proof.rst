Run 031: the gated forward buffer against release 1.4
=====================================================

The tile revision of release 1.6 replaces the forward buffer's load multiplexers with clock
gates (``allier_tile_fwd_buffer``). Its entries load in cycles where release 1.4's held their
values, so the tile can match release 1.4 only at its ports. We ran the new targets of
``flow/tile_proof.mk`` at four threads or fewer, with ``TILE_GOLDEN_DIR`` pointed at a copy of
release 1.4's tile files taken from commit ``6d74d14``, because ``golden/release_1.5`` was not
yet in the tree.

Proof
-----

The first attempt proved the tile's netlist against release 1.4's RTL directly, with free
registers. The search gave no answer (INCONCLUSIVE) when its share of the budget ran out at
477 s. It found no trace that parts the designs, but no relation either. The out entry agrees with
release 1.4's only while ``out_valid`` is high, and the skid entry only while it is full, and
the search pairs registers by equality alone. The proof was therefore split. A property now
carries the two conditional agreements by k-induction, and the equivalence checker was asked to show that each
release reads the out entry only while it is valid.

.. list-table::
   :header-rows: 1

   * - part
     - verdict
     - time
   * - new netlist against its RTL (equivalence checker)
     - EQUIVALENT
     - under 20 s
   * - gated buffer against release 1.4's registers (k-induction, depth 12)
     - PASS, successful proof by k-induction
     - 2 s
   * - new netlist against the tile with head masked by head_valid (equivalence checker, reset named)
     - INCONCLUSIVE, no relation found within 300 s
     - 14 min at two threads on a loaded machine
   * - release 1.4 against its masked copy (equivalence checker, reset not named)
     - INCONCLUSIVE
     - 6 min

The masked copies differ only in the data inputs of registers behind gates whose enables imply
``head_valid`` (the forward output, the lanes, the contexts). The search still finds no
relation for them, and names ``fwd_out_data`` as the suspect. ``make tile-proof`` therefore
fails, and the claim that the tiles agree at their ports is not proved. The release 1.4 half
was not repeated with the reset named.

Planted faults
--------------

Both faults in the gates' enables are caught by the property and by the equivalence checker's search against
release 1.4, which finds a trace within about 20 s:

.. list-table::
   :header-rows: 1

   * - fault
     - property
     - release 1.4 search
   * - ``fwd_skid_gate`` (skid gates on ``in_valid``)
     - counterexample, ``skid_data_held``
     - NOT-EQUIVALENT at ``fwd_out_data[104]``
   * - ``fwd_out_gate`` (out gates on ``out_ready``)
     - counterexample, ``out_data_held``
     - NOT-EQUIVALENT at ``fwd_out_data[101]``

At depth 6 the skid fault ended UNKNOWN (the base case is too short to show it), so the
property runs at depth 12.

``make fault-tile-scan-gate`` ties the skid gates' ``scan_en`` to 0 in a copy of the RTL,
builds that tile to placement and runs the scan shift on ``3_place.v``. Three of four chains
fail, with the line ``scan shift: chain 0 does not pass the pattern from scan_in[0] to scan_out[0]``.
The whole target took 9.5 s, so it runs in CI.

Other checks on the new RTL
---------------------------

* ``make place-tile`` and the scan shift on the placed netlist: ``SCAN SHIFT PASS: 4 chains,
  2835 registers``.
* ``make xcheck``: XCHECK PASS.
* ``make bench-tile``: design, bench, coverage and mutants pass (30 of 30 and 20 of 20 mutants
  caught, one control mutant replaced as proved equivalent, no survivor). The lock check fails
  on ``rtl/allier_regs.sv`` and ``tb/allier_tb.sv``, which differ from the locked copies.

Open
----

* The tile-level claim waits on the masked-read proofs, which the equivalence checker leaves undecided.
* The routed tile and sign-off were not run on the new RTL.
