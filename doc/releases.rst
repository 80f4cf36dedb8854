Allier-IIE releases
===================

Each release of ``allier_tile`` and ``allier_top`` is named by the commit that builds it, and
``make signoff`` on a clean clone of that commit rebuilds the release from RTL to GDS and
views and signs it off. Releases 1.1 and 1.5 are ECOs on a routed top. Their patch, stages
and sign-off configuration leave the head with the next release, so each is rebuilt from its
own commit, whose ``make signoff`` first rebuilds the release that it changes and then
applies the ECO. The head builds release 2.1, whose one layout of each level is signed off at
137 MHz and at 150 MHz.

.. list-table::
   :header-rows: 1
   :widths: 9 11 40 20 20

   * - release
     - commit
     - change
     - tile
     - top
   * - 1.0
     - ``9791627``
     - first layout of both levels, on the L
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - 1.1
     - ``a8ba081``
     - ``DETECTIONS`` by ECO 1 on release 1.0's routed top
     - release 1.0's, SIGNOFF PASS
     - SIGNOFF PASS
   * - 1.2
     - ``65919b3``
     - ``DETECTIONS`` in the RTL, clock gates, top laid out again
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - 1.3
     - ``d7e9f02``
     - spare clusters and fill at both levels
     - OPEN (area goal)
     - OPEN (density windows over the notch, levels)
   * - 1.4
     - ``a3ad750``
     - the tile's chain window from the bound between tiles, both levels laid out again
     - SIGNOFF PASS
     - OPEN (density windows over the notch)
   * - 1.5
     - ``dd42eee``
     - ``STATUS.det_overflow`` by a metal-only ECO on release 1.4's routed top
     - release 1.4's, SIGNOFF PASS
     - OPEN (density windows over the notch)
   * - 1.6
     - ``eb5201b``
     - the tile's forward buffer gated and its outline derived again, the flag in the RTL,
       both levels laid out again
     - SIGNOFF PASS
     - OPEN (density windows over the notch, cell area goal)
   * - 1.7
     - ``d0bcc42``
     - the tile's chain and scan hold bound per corner, one delay cell a forward input, both
       levels laid out again, the top's global route with no edge over
     - SIGNOFF PASS
     - OPEN (density windows over the notch)
   * - 2.0
     - ``f4f0134``
     - a 150 MHz grade: both levels laid out again at 6.666 ns on release 1.7's RTL and signed
       off at 137 MHz and 150 MHz
     - SIGNOFF PASS in both grades
     - OPEN in both grades (density windows over the notch)
   * - 2.1
     - ``76f9367``
     - three port defects mended (empty rectangles at the window's edge, the flush's
       buffered beats, AXI4-Lite in a core reset), registers that leave the core's reset
       domain reset at a clock edge, both levels laid out again and signed off at 137 MHz and
       150 MHz
     - SIGNOFF PASS in both grades
     - OPEN in both grades (density windows over the notch)

Every rebuild below ran at 8 threads in a clean clone and gave every GDS the same byte for
byte as the layout run that it repeats. GDS files are named by the first 16 digits of their
sha256.

Release 1.0
-----------

Release 1.0 is commit ``9791627``. It lays out both levels from the RTL frozen at ``017dd56``
(Allier-IIE specification, "RTL freeze"), with the top on an L whose notch is exactly the
northeast quarter of its bounding box. The layouts are those of run 008.

Run 009 rebuilt it with ``make signoff`` in 37 min 59 s. Both levels gave SIGNOFF PASS and the
own checks passed, and ``signoff run --release`` then passed at the tile (29 checks) and at the
top (31 checks). The tile's GDS is ``1a8881403d6bc5e4`` and the top's ``99fd21ea93cba232``.
Sign-off gave setup +0.079 ns at the tile and +0.220 ns at the top, hold +0.030 ns and
+0.085 ns, and static IR drop 0.039% and 0.103% (run 009).

After ``9791627``, ``5d17dc9`` joined the tile's ``scan_en`` buffers to the supplies at
placement, for the placed tile's check in CI (the routed tile is the same byte for byte), and
``d35f07d`` changed how the residual DRC rules are judged.

Not checked (run 009):

* Metal density at either level.
* Static IR drop over real bumps, since the grid is fed over every TopMetal2 pin.
* The top's ``scan_en`` skew in sign-off, which holds the enable constant.
* Three mutants that survive at the top, two that no top input reaches and one whose
  conditions cannot meet in a pool of 64.
* The 12 pixel pins on the notch's edge, which the flow's own router reports as shorts
  against the notch, a fault of its model of a non-rectangular die. Sign-off's routing
  check, DRC and LVS are clean there.

Release 1.1
-----------

Release 1.1 is commit ``a8ba081``. It is release 1.0 with the ``DETECTIONS`` register
(Allier-IIE interface, "Register map") added by ECO 1, a functional ECO on the routed top
(run 010). The change to RTL, bench, model and specification is one patch,
``eco/detections.patch``, which make applies to a copy under ``build/eco/src``. ``rtl/`` and
``tb/`` stay as released in 1.0, and the tile, its layout and its views are release 1.0's. The
ECO added 122 cells and rerouted 274 nets. The top gives setup +0.223 ns, hold +0.085 ns and
86.76 mW on the workload (run 010). Core chains 4 and 5 grow by 1 and 16 registers
(Allier-IIE integration notes, "Release 1.1").

Run 011 rebuilt it with ``make signoff`` in 77 min 16 s, with CI running beside it for 15
minutes. The tile, release 1.0's top and the ECO'd top all gave SIGNOFF PASS, both sets of own
checks passed, and ``signoff run signoff/allier_top_eco1.toml --release`` passed. The ECO'd
top's GDS is ``a6eb40c06ca64faa``. Commits after ``a8ba081`` change documents only.

The patch, the ECO's stages, ``signoff/allier_top_eco1.toml``, ``make own-checks-eco`` and
``make handoff-eco`` stand only in ``a8ba081``. Not checked:

* Metal density at either level.
* Static IR drop over real bumps.
* The top's ``scan_en`` skew (2.17 ns slow) in sign-off, which holds the enable constant in
  both modes.
* The three mutants of release 1.0 that survive at the top (Allier-IIE verification,
  "Mutants").
* Which ``clk`` edge takes a ``DETECTIONS`` read or clear, which the bench cannot see. A count
  that does not saturate is caught only by the ECO's saturation run (Allier-IIE verification,
  "Known limits").
* The 12 pixel pins on the notch's edge, as in release 1.0.

Release 1.2
-----------

Release 1.2 is commit ``65919b3``. It merges ``DETECTIONS`` into the RTL, takes out the 354
registers that the function does not need, and puts every register that holds its value, in
groups of eight bits or more, behind a clock gate. The RTL is frozen at ``065855c``. In
functional mode the top behaves at its ports as release 1.1, cycle for cycle, which a proof of
each changed unit and a comparison of every port over the bench's runs show (Allier-IIE
verification, "Release 1.2 against release 1.1"). The top is laid out again on the same
outline, macros, pins, grid, tile row and channels. The tile and its layout are release 1.0's,
and only its scan-shift constraints changed.

Both levels gave SIGNOFF PASS in run 014. Power on the workload fell from 86.76 mW to
64.86 mW and the top's standard-cell area from 894,907 um2 to 865,128 um2. The scan chains are
shorter, so their lengths and order are a change that the integrator must take (Allier-IIE
integration notes, "Release 1.2").

Run 015 rebuilt it with ``make signoff`` in 42 min 01 s, with SIGNOFF PASS at both levels and
the own checks passing. The top's GDS is ``2d1885ed7702253a``, and the tile's is still
``1a8881403d6bc5e4``. ``signoff run --release`` passed at both levels, and the kit's residual
DRC table found no marker on the top (run 015). Commits after ``65919b3`` change documents
only.

Not checked or not met:

* The top's fast-corner hold margin, +0.018 ns against +0.085 ns in release 1.1, on a path from
  the feature store's gated write data into a feature macro (run 014).
* Metal density at either level.
* Static IR drop over real bumps.
* Mutants that survive at the top, two in logic that release 1.2 changed (``tb/pending``) and
  three as in release 1.1.
* Which ``clk`` edge takes a ``DETECTIONS`` read or clear, and the order of grants, which the
  bench cannot see. A count that does not saturate is caught only by
  ``make bench-saturation``.
* The tile's forward buffer, 2.7 mW of ungated registers in four tiles, which waits for a
  revision of the tile (run 012).
* The 12 pixel pins on the notch's edge, as in release 1.0.

Release 1.3
-----------

Release 1.3 is commit ``d7e9f02``. On the RTL of release 1.2 it adds spare clusters and fill at
both levels and restores the top's fast-corner hold margin (runs 016 and 017). Each tile
carries 24 clusters and the top 85, each of eight gates, two scan flops with reset, a clock
gate, two unconnected diodes and five ties, within 200 um of every register. Each level's GDS
is filled and marks its outline with prBoundary, the L at the top. The top's hold at the fast
corner is +0.103 ns (release 1.2: +0.018 ns). A trial of a metal-only change on these spares
passed sign-off's frozen, routing, antenna and LVS checks (run 018).

**Release 1.3 is not signed off.** The tile's cell area, 319,171 um2, misses the goal of
315,900 um2 that run 016 set, so the tile's sign-off is OPEN and the top's levels check is
OPEN with it. The top is also open on the kit's density windows that overlap the notch (38
markers), which the deck reads as empty beyond the L. Every other check of both levels passes,
and every goal of the top is met (run 019).

Run 019 rebuilt it with ``make signoff`` in 52 minutes. The tile's GDS is
``7773821626c573f0`` and the top's ``8219df241d892540``. The flat timing check stopped in the
clone's first run on a spare's open output, and the own checks passed on ``70d52bb``, whose flow
files are those of ``d7e9f02``. ``signoff run --release`` was not run, since both levels are
open. The kit's residual DRC rules found no marker on the top (run 019).

Not checked or not met:

* The tile's cell area after three attempts (run 017).
* The kit's density windows over the notch ('tool:' in ``tb/pending``), which
  ``make check-density-windows`` judges over the L.
* Static IR drop over real bumps.
* The surviving mutants at the top and the bench's limits, as in release 1.2.
* The tile's forward buffer, as in release 1.2.
* The 12 pixel pins on the notch's edge, as in release 1.0.

Release 1.4
-----------

Release 1.4 is commit ``a3ad750``. It removes the tile's hold repair on its chain and scan
inputs at its cause. Their early bound was -0.85 ns, from the core's whole 0.6 ns skew ceiling
between adjacent tiles. It is now -0.40 ns, from a bound of 0.15 ns on the difference in clock
arrival between tiles, which ``make check-tile-spread`` measures in every flat session
(Classifier tile constraints, "Chain and scan input window"). The RTL and the bench are those of
release 1.3. Run 020 split the tile's area and power by group before any change, run 021 set
the goals, and run 022 laid out both levels again. The chain inputs' hold cells went from
32,521 um2 to 10,288 um2, and the tile from 319,171 um2 and 9.547 mW to 294,648 um2 and
9.439 mW (run 022).

**The tile is signed off.** It gives SIGNOFF PASS with every goal met, and ``--release``
passes. **The top is not signed off.** Every check passes, the levels check and all nine goals
included, but for the kit's density windows over the notch (39 markers), as in release 1.3.

Run 023 rebuilt it with ``make signoff`` in 53 minutes, with the own checks passing. The tile's
GDS is ``d72d7b0868f8a809`` and the top's ``612cecb423157a3b``. ``--release`` passed at the
tile, and it cannot pass at the top while the 'tool:' rows stand. The kit's residual DRC rules
found 0 markers with both tables read, and CI passed 16 of 16 steps on ``eb1fce6``, whose flow
is that of ``a3ad750`` (run 023). Commits after ``a3ad750`` change documents only. The
``make signoff`` of release 1.5 also rebuilds release 1.4's tile and top before its ECO, and
run 026 found both GDS files the same.

Not checked or not met:

* The kit's density windows over the notch, as in release 1.3.
* Static IR drop over real bumps.
* The surviving mutants at the top and the bench's limits, as in release 1.2.
* The tile's forward buffer, which waits for a revision of the tile that derives its outline
  and the top's tile row again, since gating it would take the tile's utilization out of
  0.54 +- 0.01 and break setup on ``fwd_out_ready`` (design review R45 to R47).
* Two gcell edges one track over at the mouth of the lower bank pin channel after the top's
  global route, which detailed routing clears. The flow's gate allows up to ten (design review
  R44, run 022).
* The 12 pixel pins on the notch's edge, as in release 1.0.

Release 1.5
-----------

Release 1.5 is commit ``dd42eee``. It adds ``STATUS[2]`` ``det_overflow`` (RO / W1C), set by a
registered transfer that finds ``DETECTIONS`` at 0xFFFF, by a metal-only ECO on release 1.4's
routed top (runs 024 and 025). ``rtl/`` and ``tb/`` stay as released in 1.4, and the change to
RTL, model, bench and specification is one patch, ``eco/det_overflow.patch``, which make
applies to a copy under ``build/eco/src``. Ten spare cells of clusters 53 and 49 take the new
logic. No cell is added, moved, resized or removed, 28 nets and the fill are routed again, and
only Metal2 to Metal4 and Via1 to Via3 change. Core chain 6 grows by one register (Allier-IIE
integration notes, "Release 1.5"). The tile is release 1.4's and stays signed off.

**The ECO'd top is not signed off**, for the same reason as release 1.4's top. Its sign-off on
``signoff/allier_top_eco.toml`` is OPEN on the kit's density windows over the notch alone, and
every other check passes, the frozen check, both equivalence checks, the three planted faults
of the flag and all 14 goals included. The own checks pass on it, with the used spares judged
from their own list (run 025).

Run 026 rebuilt it with ``make signoff`` in 103 minutes, with CI running beside it for 16 of
them. The clone built the tile, release 1.4's top and the ECO'd top, signed off each and ran
the own checks after each run. The ECO'd top's GDS is ``99306e9eb4c11237``, and the tile and
release 1.4's top are those of release 1.4. ``--release`` passed at the tile. CI passed 18 of
18 steps in 15 min 40 s (run 026). Later commits change documents only and add
``make eco-find-nets``, which repeats run 024's net search and builds nothing.

The ECO's stages and configuration (``eco/`` and ``signoff/allier_top_eco.toml``) are not in
the head after release 1.5, because release 1.6 merges the flag into the RTL. Release 1.5, its
sign-off and its hand-off views (``make handoff-eco``) are rebuilt from ``dd42eee``.

The pending list kept two rows of the ECO'd top until release 1.7, which takes them out
because the head builds no such level. Both were 'tool:' rows, as for release 1.4's top:

* ``allier_top_eco:drc:rule/AFil.g2``: all 7 markers lie on 800 um windows that overlap the
  notch, where the kit's deck divides each window's Activ by the whole window (run 025).
  ``make check-density-windows`` judged every window over its part inside the boundary and
  stood in.
* ``allier_top_eco:drc:rule/M*Fil.h``: the same on Metal1 to Metal5, 6 or 7 markers a layer and
  32 in all, every one on a window that overlaps the notch.

The ECO'd top against release 1.4's top, from the sign-off runs of runs 022 and 025, which the
clean clone of run 026 repeated:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - release 1.5
   * - worst setup and hold, func (ns)
     - +0.327 slow, +0.090 fast
     - +0.327 slow, +0.090 fast
   * - ``read_data[2]``'s setup, slow (ns)
     - +1.254
     - +0.936, with the read term
   * - the flag's D pin, setup slow and hold fast (ns)
     - none
     - +0.694 and +0.273
   * - power on the workload
     - 65.452 mW
     - 65.460 mW
   * - clock skew, IR drop
     - 0.187 ns, 0.090%
     - 0.187 ns, 0.090%
   * - cells added, removed, moved, resized
     - none
     - 0, 0, 0, 0, and 10 spares wired in
   * - nets rerouted
     - none
     - 29 (28 touched nets and the fill; goal 29)
   * - masks changed
     - none
     - Metal2, Metal3, Metal4, Via1, Via2, Via3
   * - core scan chain 6
     - 2,453 registers
     - 2,454

``tb/pending`` lists what stays open, each with its figure and cause. Not checked or not met:

* The kit's density windows over the notch, which its deck reads as empty beyond the L
  ('tool:' in ``tb/pending``). ``make check-density-windows`` judges each over the L.
* Static IR drop over real bumps, since the grid is fed over every TopMetal2 pin.
* Mutants that survive at the top, two in logic that release 1.2 changed (``tb/pending``) and
  three as in release 1.1 (Allier-IIE verification, "Mutants").
* Which ``clk`` edge takes a ``DETECTIONS`` read or clear, and the order of grants, which the
  bench cannot see. A count that does not saturate is caught only by ``make bench-saturation``
  (Allier-IIE verification, "Known limits").
* The tile's forward buffer, 2.7 mW of ungated registers in four tiles, as in release 1.4
  (design review R45 to R47).
* The two gcell edges over after the top's global route, as in release 1.4. The cause is not
  yet shown, and design review R49 stays open until the top is laid out again.
* The flag, which only a saturated count sets, so sign-off's bench runs on the ECO's netlists
  never set it. The patched saturation run, its planted faults and its mutants cover it on
  the patched RTL (Allier-IIE verification, "Known limits").
* The 12 pixel pins on the notch's edge, which the flow's own router reports as shorts against
  the notch, a fault of its model of a non-rectangular die. Sign-off's routing check, DRC and
  LVS are clean there.

Release 1.6
-----------

Release 1.6 is commit ``eb5201b``. The tile's forward buffer loads through clock gates of
eight registers instead of load multiplexers, the tile's outline is derived again from its
cells at 0.54, release 1.5's flag is in ``rtl/``, and both levels are laid out again, the top
inside its frozen outline (runs 027 to 032). The tile gives SIGNOFF PASS and ``--release``
passes. The top is open on the density windows over the notch ('tool:') and on its cell area
goal, missed by 199 um2. ``make signoff`` on a clean clone rebuilt both levels with every GDS
the same (tile ``b78b0b76be566c8b``, top ``7d0cc4cb4b1f8215``, run 033).

Not met or not checked in release 1.6:

* the top's cell area, 890,899 um2 against its goal of 890,700 um2. Run 032 laid it to the
  forward data inputs' delay cells in the tile's view, and run 034 found it to be the spread
  of the top's synthesis between two outcomes about 9,000 um2 apart;
* the top's global route left one gcell edge one track over at the feature store's lower gap,
  so the gate was zero in the bank pin channels only (design review R49);
* ``make handoff`` stopped at its manifest, so no hand-off of release 1.6 was written;
* the tile proof's composition is argued, and its model of release 1.4's buffer was proved
  equal to ``allier_chain_buffer`` only after the release;
* ``make check-drc-extra`` was not run on release 1.6's top.

Release 1.7
-----------

Release 1.7 is commit ``d0bcc42``. The tile's early bound on its chain and scan inputs is taken
per corner, so that each forward data input carries one delay cell instead of two, the tile's
global route gives spare setup back as smaller cells outside its data ports' cones, and both
levels are laid out again on release 1.6's RTL. The top's global route keeps to the
floorplan's tracks and leaves no edge over, and a stage after setup repair opens any spare pin
that the wires shut in (runs 034 to 036). The tile gives SIGNOFF PASS and ``--release``
passes. The top is open on the density windows over the notch alone ('tool:'), with every goal
met, and ``make handoff`` writes both levels. ``make signoff`` on a clean clone rebuilt both
levels with every GDS the same (tile ``47f24bcb6d2da916``, top ``6191e3d23871d72a``) in 65
minutes, and every own check passed there (run 037).

Not met or not checked in release 1.7:

* the top's density windows over the notch ('tool:'), where ``make check-density-windows``
  stands in;
* the top's area rests on the lower of its synthesis's two outcomes (run 034), with a margin
  of 12,033 um2 to its goal;
* the tile's skid branches carry about 0.10 ns of hold beyond their need;
* the spare escape stage and the global route's zero gate were each seen working once on a
  real case, and ``fault-tile-launch`` and ``fault-forward-delay-cells`` need release 1.6's
  layouts, so they are not in CI;
* the tile proof's composition is argued, IR drop is read over the top straps, the flag is
  covered by the saturation run alone, and the known mutant survivors remain.

Release 2.0
-----------

Release 2.0 is commit ``f4f0134``. It adds a 150 MHz grade (``clk`` 6.666 ns, ``cfg_clk``
13.332 ns) to the 137 MHz one, with release 1.7's RTL. Both levels are laid out again at
6.666 ns (runs 038 to 040): the tile keeps release 1.7's core and gets a spare escape stage,
and the top's tree aims at release 1.7's clock slew, clocks the feature store's and the line
store's SRAMs one buffer early, repairs setup again after its channel repeaters move, and
mends the hold of its data inputs on sign-off's parasitics. The tile gives SIGNOFF PASS in both
grades and ``--release`` passes there. The top is open in both grades on the density windows
over the notch alone ('tool:'), with every goal met, and ``make handoff`` writes both levels
with an SDC per grade. ``make signoff`` on a clean clone rebuilt both levels with every GDS the
same (tile ``4aba46f2d694bdc3``, top ``ad899088f8fe12b7``) in 86 minutes, and every own check passed
there in both grades (run 041). Not met or not checked:

* the top's density windows over the notch ('tool:'), with ``make check-density-windows``
  standing in;
* the top's tree stage at 6.666 ns stopped at +0.486 ns against release 1.7's +0.792 ns;
* the margin to the top's area goal was 5,801 um2, against a spread of synthesis of about
  9,000 um2;
* ``STATUS.det_overflow`` covered only by the saturation run, its planted faults and the flag's
  mutants; the tile proof's composition argued; the known mutant survivors; IR drop read over
  the top straps; the 12 pixel pins on the notch's edge that the flow's router reports;
* ``--release`` was not run at the top, nor ``make check-drc-extra`` on its GDS;
* the three port defects that release 2.1 mends, and the reset arcs, which were not timed.

Release 1.7 has the smaller area at 137 MHz (top 878,667 um2, tile 286,487 um2, 61.86 mW), and
release 2.0 serves both grades with one set of views (top 886,799 um2, 61.46 mW at 137 MHz and
67.30 mW at 150 MHz).

Release 2.1
-----------

Release 2.1 is commit ``76f9367``. It mends three defects that release 2.0 shows at the
ports of the top, each with a test in the top's bench that fails on release 2.0 (run 042):

* an empty rectangle with x + w = 0 or y + h = 0 at a window's first column or row read its far
  corners from the band, because only the near corners took the column -1 and row -1 test;
* ``CTRL.flush`` dropped the beats waiting in the pixel input buffer, so a 32-row stripe ended
  by a flush gave 212 detections instead of 265;
* AXI4-Lite could take a transfer at the first ``cfg_clk`` edge after the core reset acted.
  The core reset now passes two more ``clk`` stages and acts after edge 3, and the slave sees
  it after the synchroniser (Allier-IIE interface, "Clocks and resets").

The registers whose outputs leave the core's reset domain take the reset at a clock edge, so
that no path leaves the domain through a set or clear pin, which the flat timing now times
(Allier-IIE own checks, "Reset arcs"). The four-state check runs among the own checks of
``make signoff`` again. The proofs against releases 1.1, 1.4 and 1.5 and the port comparison
take those releases with the mends applied (``golden/README.rst``). Both levels are laid out
again at 150 MHz (runs 042 and 043). The tile gives SIGNOFF PASS in both grades, and the top
is open in both on the density windows over the notch alone ('tool:'), with every goal met.
``make signoff`` on a clean clone rebuilt both levels with every GDS the same (tile
``470561e8cc3b0013``, top ``0d9f0057109bacb2``) in 114 minutes, every own check passed there in
both grades, ``--release`` passed at the tile in both, and ``make check-drc-extra`` found 0
markers on the top (run 043). Its open items are in the README.

Which release to take: release 2.1 for either grade. Releases 2.0 and 1.7 have the three
defects. Release 2.1's top is 887,653 um2 and draws 61.48 mW at 137 MHz and 67.33 mW at
150 MHz (release 2.0: 886,799 um2, 61.46 and 67.30 mW).

