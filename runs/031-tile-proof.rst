Run 031: the gated forward buffer against release 1.4
=====================================================

The tile revision of release 1.6 replaces the forward buffer's load multiplexers with clock
gates (``allier_tile_fwd_buffer``). Its entries load in cycles where release 1.4's held their
values, so the tile can match release 1.4 only at its ports. We ran ``make tile-proof`` and
``make tile-proof-faults`` at four threads, against release 1.4's tile files in
``golden/release_1.5``.

Proof
-----

The claim is split in three parts. The new netlist is proved equal to its RTL. Each release's
RTL is proved equal to a copy of itself in which the buffer's head is masked
(``head_valid ? head : 0``), which shows that the tile reads the head only while it is valid.
A property proves by k-induction that the gated buffer shows release 1.4's ``in_ready`` and
``out_valid`` in every cycle and release 1.4's head whenever ``out_valid`` is high. With the
head masked, both tiles are the same logic around two buffers whose masked outputs agree, so
the tiles agree at their ports from the first reset on.

The masked-read parts first went to the equivalence checker with free registers, and both
ended INCONCLUSIVE. Its search takes the clock gates as enables and looks for a register
relation, and it found none within 300 s, naming ``fwd_out_data`` as the suspect. The two
copies have exactly the same registers, though, so the relation needs no search. Yosys now
reads both copies with the model of ``sg13g2_slgcp_1`` in ``tb/models``, ties ``scan_en`` to 0
and pairs every register, gate latch and output by name (``equiv_make -make_assert``). One
induction step (``sat -tempinduct-inductonly -maxsteps 1``) then proves every pair equal one
step on, from any state in which all pairs are equal. ``clk2fflogic -nopeepopt`` keeps the gates
as latches, so every edge of ``clk`` or of a gated clock is a solver step and the gates act as
in the circuit. The masked copies are still made by the same ``sed`` on a copy in the build
folder, and the proof stops if the two copies differ in any register, latch or output name.

From ``build/tile_proof/reads_1.6/proof.log``::

   register correspondence: 300 registers, latches and outputs paired
   [induction step 1] Solving problem with 396522 variables and 1044664 clauses..
   Induction step proven: SUCCESS!

.. list-table::
   :header-rows: 1

   * - part
     - before (run 027)
     - now
     - time now
   * - new netlist against its RTL (equivalence checker)
     - EQUIVALENT
     - EQUIVALENT
     - 2 s after synthesis
   * - release 1.6 against its masked copy
     - INCONCLUSIVE (netlist against the masked RTL, 14 min)
     - PROVED, 300 pairs (2,993 bits)
     - 69 s
   * - release 1.4 against its masked copy
     - INCONCLUSIVE (6 min)
     - PROVED, 260 pairs (2,953 bits)
     - 69 s
   * - gated buffer against release 1.4's registers (k-induction, depth 12)
     - PASS
     - PASS, successful proof by k-induction
     - 2 s

``make tile-proof`` took 81 s from an empty build folder, with the two masked-read proofs side
by side on one core each. Release 1.4 has 40 pairs fewer, the gate latches of the gated buffer.

Two faster forms were tried and set aside. Yosys's cut-point proof (``equiv_make``, then
``equiv_simple``) proved all 2,993 bits in about 10 s, but each pair is then proved with the
other pairs of the same step taken as equal. After ``clk2fflogic`` the copies hold structural
loops (four in release 1.6, five in its masked copy), each from a gate's enable through its latch
and gated clock to a register behind the same gate that feeds the enable. The loops are broken
by the clock's value, but the cut-point proof would lean on that argument, which no tool checks,
so the flow uses the induction on the whole copies. With the default rewrite of clock gates
into flops, the cut-point proof left the 40 gate latches inside the forward buffer unproved.

Planted faults
--------------

``make tile-proof-faults`` took 122 s. The new fault ``fwd_head_read`` clocks the tile's forward
output register on ``head_pop | ~head_valid``, so it takes the head while the head is not valid.
When the induction step fails, the pairs are proved one by one to name those left, and a search
from the all-zero state looks for a trace in which a port differs, up to 16 solver steps.

.. list-table::
   :header-rows: 1

   * - fault
     - checks
     - verdict
   * - ``fwd_skid_gate`` (skid gates on ``in_valid``)
     - property, release 1.4 search
     - counterexample at ``skid_data_held``, NOT-EQUIVALENT
   * - ``fwd_out_gate`` (out gates on ``out_ready``)
     - property, release 1.4 search
     - counterexample at ``out_data_held`` (step 5), NOT-EQUIVALENT
   * - ``fwd_head_read`` (forward output gate on ``head_pop | ~head_valid``)
     - masked-read proof
     - induction step failed, ``fwd_out_data`` (154 bits) and ``fwd_out_kind`` unproved,
       COUNTEREXAMPLE at step 4 (69 s)

The masked-read proof passes on the two enable faults, because they sit inside the buffer,
which the property covers. Its own checks were also seen to fail on bad inputs: a masked copy
with ``want_load`` renamed stopped with "the two copies differ in their registers, latches or
ports", a tile without the head assignment stopped at the ``sed`` check, a syntax error ended
as ERROR, and the fault with the search cut to 2 steps ended as UNPROVED.

``make fault-tile-scan-gate`` was not run again. In the first attempt it failed three of four
chains on the placed tile with the skid gates' ``scan_en`` tied to 0, in 9.5 s. The bench
(``make bench-tile``), ``make xcheck`` and the scan shift on the placed tile also ran then on
the same RTL, and passed.

Open
----

* The composition of the three parts is argued, and no run compares the two tiles as a whole.
* The property's release 1.4 buffer is a copy of ``allier_chain_buffer`` written into its
  checker, and no run proves that copy equal to the file in ``golden/release_1.5``.
* The masked-read proof holds from any state in which both copies agree, and the property from
  the first reset on, so the claim covers tiles whose other registers power up equal.
* ``scan_en`` is 0 in every part. The scan path is checked by the scan shift only.
* The routed tile and sign-off were not run on the new RTL.
