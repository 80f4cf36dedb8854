Run 027: release 1.5's flag merged into the RTL
===============================================

Release 1.5 kept ``STATUS.det_overflow`` as a patch that make applied to a copy of release
1.4's sources, with ECO stages and a sign-off configuration of its own. Release 1.6 merges the
patch into ``rtl/``, ``tb/``, the model and the specification as it stands, and takes the
ECO's stages and configuration out of the head. No layout was run. This record covers the
checks that need only the RTL, and CI.

Cause and fix
-------------

Three checks of CI took release 1.1's RTL or release 1.5's patched copy as their input, and
would have failed or gone stale on the merged RTL:

* the proof of the whole top and the port comparison against ``golden/release_1.1``, which
  has no flag, so the saturation run and every ``STATUS`` read would differ;
* the patched saturation run and its mutants, whose patch no longer applies to ``rtl/``;
* the flag's planted faults, which edited the patched copy under the ECO's build folder.

``golden/release_1.5`` now holds release 1.5's RTL (``rtl/`` of ``dd42eee`` with its patch,
equal file for file to ``rtl/`` of ``1cc5747``), and the top's proof and the port comparison
take it as the reference. The unit proofs of release 1.2 stay against release 1.1.
``make bench-saturation`` runs the merged bench's saturation run on ``rtl/``,
``make flag-mutants`` draws the flag's mutants from ``rtl/allier_regs.sv`` itself, and the
three faults of the flag moved into the top's configuration with scripts in ``tests/faults``.
The arbiter mask's load mutant (survivor 95) is planted there as well, with the monitor run as
its test.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - check
     - release 1.5 (run 026, ``dd42eee``)
     - release 1.6 merge
   * - saturation run with every flag case
     - 3,177 checks, 0 errors (patched copy)
     - 3,177 checks, 0 errors, 660,841 cycles (``rtl/``)
   * - flag mutants
     - 34 of 34 caught (patch lines)
     - 34 of 34 caught (the same 34, drawn from ``rtl/``)
   * - top proof, reference
     - EQUIVALENT, release 1.1
     - EQUIVALENT, release 1.5 (4 s)
   * - port comparison, reference
     - 13 of 13 equal, release 1.1
     - 13 of 13 equal, release 1.5, x compared exactly
   * - ``make proof-faults``
     - 10 of 10 caught
     - 10 of 10 caught
   * - faults of the top's configuration
     - 1 (``no_saturation``)
     - 5, all passing ``signoff run --only faults`` in 36 s without a layout
   * - top coverage, lines and branches
     - 98.6% and 97.5% (run 014)
     - 98.2% (1,160 of 1,181) and 97.1% (509 of 524)
   * - top mutants, all and control
     - 96.7% and 80% (run 014)
     - 96.7% and 80%, survivors 2, 91, 95, 107 and 110

From the saturation run and the proofs:

.. code-block:: text

   [327807] overflow: set wins over a W1C at the same edge (transfer at edge 327788, 3 edges after the handshake), det_overflow 1
   [660627] overflow: cleared by a core reset in mid-traffic (14 transfers from 20 edges before it), STATUS 00000000, DETECTIONS 0
   checks 3177 errors 0 cycles 660841
   allier_top                   EQUIVALENT       1.5      EQUIVALENT       2 4 4
   saturation: PASS 1321681 samples over 660841 clk cycles, every port equal
   return_stage: caught by allier_hub proof (NOT-EQUIVALENT), allier_top proof (NOT-EQUIVALENT)

Each planted fault was also applied by hand to a scratch copy of ``rtl/`` before it went into
the configuration:

.. list-table::
   :header-rows: 1

   * - fault
     - test
     - result
   * - ``flag_never_sets``
     - ``make bench-saturation``
     - 23 errors, first "overflow set by a lost transfer: STATUS 00000001, det_overflow
       expected 1"
   * - ``clear_wins``
     - ``make bench-saturation``
     - 3 errors, "a W1C at the edge that registers a lost transfer clears det_overflow"
   * - ``no_read_term``
     - ``make bench-saturation``
     - 23 errors, as ``flag_never_sets``
   * - ``no_saturation``
     - ``make bench-saturation``
     - 25 errors, the frame ends at ``DETECTIONS 000000d3`` (release 1.5's bench read 0x00ED
       with the old run, so the configuration's text changed)
   * - ``arbiter_mask_load``
     - ``make bench-monitors``
     - 12 of 12 runs fail, ``workload`` first with "grant to port 0, round robin from port 7
       over heads 0a01 gives 9"

CI
--

``.ci/run`` with an empty home passed 17 of 17 steps (``ci: 17 passed, 0 failed``) in
23 min 46 s from an empty build folder. It ran pinned to four cores of a machine that other
jobs shared, against 15 min 40 s for 18 steps in run 026, so the time is above the aim of 20
minutes here.

Not run or open
---------------

* No synthesis beyond CI's early top, no layout, no whole sign-off and no gate-level run of the
  merged RTL. The top of release 1.6 is yet to be laid out.
* Sign-off's coverage of the top leaves the flag's set and clear arms unreached
  (``rtl/allier_regs.sv`` lines 275 and 277), because no run of the design's plusargs
  saturates the count. Only the saturation run, its faults and ``make flag-mutants`` reach
  them.
* The rows ``allier_top_eco:*`` in ``tb/pending`` stay until a run closes them.
