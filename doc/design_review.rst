Allier-IIE design review
========================

The plan was reviewed twice before the RTL was written, by readers who had only the
requirements and the plan. Each finding below came with a failing case worked through the
plan. All were fixed in the plan or in the specification, and none eases a requirement.
R17 to R23 came later, from reading the first full pass as a block owner would before
hand-off, and from checking the revised floorplan against its budgets. They were fixed in the
floorplan, the flow, the bench and the checks, and the RTL is unchanged. R24 to R28 concern
ECO 1 and release 1.1. R24 to R26 came from reading the ECO's plan against its budgets and
the sign-off checks of an ECO, and R27 and R28 from reading release 1.0 as a block owner
would. R24 to R26 were fixed in the ECO's stages, R27 in the Makefile and R28 in the README
and the run records. R29 to R34 concern release 1.2. R29 to R31 came from reading release 1.1
as a block owner would, and R32 to R34 from a reader who had only the requirements and the
plan with its release 1.2 section, and looked for faults in operation, at limits and mode
changes, and against the budgets. R35 to R42 concern release 1.3. R35 to R37 came from reading
release 1.2 as a block owner would, and R38 to R42 from a reader who had only the requirements
and the plan with its release 1.3 section. R43 to R48 concern release 1.4. R43 and R44 came
from reading release 1.3 as a block owner would, and R45 to R48 from a reader who had only the
requirements and the plan with a first release 1.4 section, which also gated the tile's
forward buffer and opened the tile's RTL. After R45 the forward buffer was taken out of
release 1.4, and the RTL stays as in release 1.3. R45 to R47 stayed open until the tile
revision that gates the buffer. R49 to R53 concern release 1.5. R49 came from reading release
1.4 as a block owner would, and R50 to R53 from a reader who had only the requirements and the
plan with its release 1.5 section, read against the trial of run 018. R50 to R53 were fixed in
the ECO's stages, its configuration and the own checks. R54 to R61 concern release 1.6. R54
to R56 came from reading release 1.5 as a block owner would, and R57 to R61 from a reader who
had only the requirements and the plan with its release 1.6 section. Release 1.6 closes R45
to R47 with the gated forward buffer and R54 to R61 in its flow, checks and configurations.
R49's cause is found and fixed in the bank pin channels, but one gcell edge under the feature
store stays a track over at global route in release 1.6 (run 032). Run 035 removes it, and
release 1.7 closes R49 with no edge over anywhere. R62 to R70 concern release 1.7. R62 to R65
came from reading release 1.6 as a block owner would, and R66 to R70 from a reader who had only
the requirements and the plan with its release 1.7 section. R71 to R75 concern release 2.0,
the 150 MHz grade, and came from a reading of its plan with the requirements, the project's
records and the SRAM libraries.
The last column names the bench run, model or flow run that shows the failing case passing.
Bench runs are those of the top-level testbench (``+test=NAME``), listed in the
verification plan (Allier-IIE verification).

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - A 480-row stripe ends with five windows at y0 = 456 waiting at stage 5 for a full
       group, and the next beat carries ``tuser``. Its row 0 needs slot 0, which no waiting
       window holds, so no rule issues the partial group and the builder waits forever.
     - A ``tuser`` beat held at the builder is a flush. The old stripe drains as partial
       groups, deepest stage first, before the new one starts.
     - ``stripes``, ``protocols``; band lifetime model (Allier-IIE protocol models)
   * - R2
     - high
     - With one feature context a tile waits for the last corner of a feature before taking
       the next, so a two-rectangle feature costs 23 to 24 cycles instead of 16.
     - Two feature contexts. Each corner port moves to the next feature as soon as it has
       issued its share of the current one.
     - ``peak``: ``feat2_cycles`` at most 16.0
   * - R3
     - high
     - The window at (0, 0) reads row -1 from slot 31, which holds the previous stripe, and
       column -1 wraps to column 127. Every window on a stripe's first row or column gets a
       wrong sum.
     - A corner in row -1 or column -1 reads zero and sends no request. The load beat
       carries first-row and first-column flags.
     - ``stripes`` (second stripe after nonzero data); model self-test
   * - R4
     - high
     - Unlisted per-port registers along the tile edges made the corner latency 8 cycles
       and a two-rectangle feature 20 to 24 cycles, because 4 credits only just cover a
       4-cycle loop.
     - Every register on the route is listed (7 steps, 6 cycles). Queue depth and credits
       equal the loop length, plus one for each added stage.
     - ``peak``: ``corner_latency`` at most 7; credit assertions in the tile and hub
   * - R5
     - medium
     - With port p serving lanes p and p + 4, six lanes give two ports twice the load of
       the others (21.3 cycles scaled), and ten lanes 19.2.
     - Request i of a feature goes to port i mod 4. With four corners per rectangle, port c
       carries corner c, which is an equal share at any lane count.
     - ``peak``; model study at 6, 8 and 10 lanes (Allier-IIE reference model)
   * - R6
     - high
     - ``cfg_rst_n`` alone while 20 survivors wait at stage 7 clears the stage table, so
       stage 8 starts at feature 0 with threshold 0. A feature write in the first cycle after
       the reset collides with the sequencer on the single-port macro.
     - The configuration lives in the core domain. AXI4-Lite reaches the stage table and
       feature store only while the core is idle, and otherwise gets SLVERR.
     - ``reset_cfg``, ``reset_core``, ``axil``
   * - R7
     - medium
     - All 32 lanes of a last-stage group pass while ``m_axis_det_tready`` is low for 100
       cycles. A 4-entry FIFO keeps four detections and 28 are lost.
     - The return chain has a registered ready, and the scheduler takes a result only when
       the FIFO has room.
     - ``holdoff``
   * - R8
     - medium
     - ``cfg_rst_n`` falls just before a ``clk`` edge during a feature write. Request,
       address and data clear asynchronously under the capture edge and a torn word is
       written. Static timing does not see these paths.
     - Each reset is asserted and released through a two-flop synchroniser of its own
       clock. The core captures address and data with the request.
     - ``reset_sweep``; sign-off crossings check
   * - R9
     - high
     - Four banks side by side need 1,666.56 um against a 1,650 um quadrant, and the tile
       row left 40 um at the west end for about 170 wires into tile 0.
     - The outline is derived from the sums, with the spine channel and the west access
       counted.
     - floorplan derivation (Allier-IIE floorplan); the top's route for detailed routing
       has no overflow (run 005)
   * - R10
     - high
     - The banks block Metal1 to Metal4. Rows 1 to 3 reach the hub only over row 4 on
       TopMetal1, about 503 tracks for 612 wires before the power joins.
     - Bank rows are paired face to face around pin channels that open into a spine
       channel. The write bus is broadcast, and the TopMetal1 tracks are budgeted.
     - top congestion map of the placement study (``doc/pictures/allier_top_congestion.png``)
   * - R11
     - medium
     - Tile ports padded for 0.3 ns of skew fail hold on about 170 chain bits once the top's
       tree has 0.45 ns of skew, which the 0.6 ns limit allows, and the channels hold no
       cells for repair.
     - Chain and scan input budgets carry hold margin for 0.6 ns plus 0.05 ns plus OCV.
     - tile hold slack on its chain inputs (run 004); flat timing at the fast corner (run 006)
   * - R12
     - high
     - The core is idle and the host writes a feature word. The slave has taken AW and W and
       raised its request when ``rst_n`` is asserted alone. The core never acknowledges,
       so ``bvalid`` never rises and the host bus hangs until ``cfg_rst_n``.
     - The slave samples the synchronised core reset and ends a pending access with SLVERR.
       It accepts nothing new until the core reset ends.
     - ``reset_core``, ``reset_sweep``
   * - R13
     - high
     - ``CTRL.enable`` sat in the configuration domain. ``cfg_rst_n`` alone in mid-frame
       stopped the frame, and ``rst_n`` alone cleared the stage table but left enable set, so
       the core classified with a cleared table.
     - Every register, enable and the stage count included, lives in the core domain and is
       cleared only by the core reset. The core comes out of reset disabled.
     - ``reset_cfg``, ``reset_core``
   * - R14
     - medium
     - Enable is cleared while a detection waits with ``tready`` low. Clearing the FIFO
       breaks AXI4-Stream, and keeping it emits a detection after the disable, which the
       plan forbade. Whether busy covers that word was open.
     - The presented word stays valid and stable until accepted, the rest of the FIFO is
       dropped, and ``STATUS.busy`` stays 1 until that transfer.
     - ``disable``
   * - R15
     - medium
     - After a disable or a core reset the scaler, which is not reset, still holds row 100,
       column 40 of the old stripe. A builder back at idle takes it as row 0, column 0, and
       the rest of the stripe is classified about 100 rows too high.
     - After a core reset, a rise of enable and a flush by ``CTRL.flush``, the input accepts
       and discards beats until one with ``tuser``.
     - ``disable``, ``reset_core``
   * - R16
     - medium
     - The host writes the scale tag for the next image while scale-1 windows are still in
       the pool, so they leave tagged as scale 2. Lowering the stage count from 20 to 10
       leaves stage-15 windows with no defined end.
     - ``SCALE`` and ``STAGES`` follow the stage table's rule: writes only while idle,
       otherwise SLVERR with no effect.
     - ``axil``
   * - R17
     - high
     - The first routed top notched x > 1,859.52 um and y > 1,217.16 um of a 3,545.76 x
       1,848.42 um box, 0.48 W by 0.34 H, so the die covered 0.57 mm2 of the northeast
       quarter that the scaler partition takes.
     - The notch is exactly x >= W/2 and y >= H/2. The feature store moved under the banks, so
       that the NW quadrant and the south half need about the same height, and W and H were
       derived again (Allier-IIE floorplan, The three sums).
     - ``check-floorplan-top`` in CI, seen to fail on the withdrawn outline; run 008, sign-off
       of the top on the L
   * - R18
     - high
     - Some 2 mm of top-level wire runs from the hub to each tile's north corner ports. The
       router's antenna check sees no gate behind a tile's pins, and the kit's deck credits a
       driver that only a higher metal joins, so an antenna over the limit there passes both.
     - An antenna diode at the first gate behind every tile input, inside the tile, and beside
       every tile input and every gate that a tile drives at the top. The kit's antenna rules
       in the stricter reading run on both GDS files.
     - ``check-antenna-strict`` in ``make signoff``; ``check_port_diodes.py`` in
       ``check-final-tile``
   * - R19
     - medium
     - Flat timing reported 250 drivers without parasitics, so those nets were timed on the
       session's wire load and the flat figures rested partly on estimates.
     - The cause was found and fixed at its source (Allier-IIE checks, Flat timing), and the
       flat check fails on any loaded net without parasitics.
     - ``check-flat-timing``, both modes at both corners
   * - R20
     - medium
     - Four mutants at the top (bank 15's round-robin state, bank 11's pointer update, the
       scheduler's raster-versus-pool choice, tile 2's last-rectangle index) survived because
       the bench checked only detections, and the reset output checks started 3 and 8 cycles
       late.
     - The bench checks each bank's grants against the round-robin rule and its bound on a
       port's wait, the group order against the priority list, and the outputs in the
       specified cycle after a reset, with directed cases for all 16 ports on one bank and for
       the rows left at a hold.
     - mutants at the top; the directed cases (Allier-IIE verification)
   * - R21
     - medium
     - The top's own logic is 36,053 cells against a planned 13,000, with no breakdown, so
       storage built of flops where the plan has SRAM, or queues deeper than their loop, would
       pass unseen.
     - A breakdown by unit with registers, cells and the reason for each size. No flop array
       stands in for an SRAM and every queue matches its loop. 354 registers that the function
       does not need are listed as findings for an RTL revision.
     - ``make breakdown`` (Allier-IIE cell count)
   * - R22
     - medium
     - With W kept at 3,545.76 um and H/2 at 990 um the band would hold the top's cells at 64%
       to 68%, against 60%, where the first top already ran 92% mean congestion at the
       spine's foot.
     - H/2 derived for each way of building the spine. The chosen wide spine has H/2 = 990.36
       um and a band sized at 56%.
     - band density 47.1% after placement and 49.9% routed (run 008)
   * - R23
     - medium
     - W/2 = 1,772.88 um is half a site off the grid, and rounding the inner corner up puts the
       die 0.24 um into the scaler's quarter over about 990 um.
     - W is a multiple of 0.96 um and H/2 of 3.78 um, so the corner lands exactly on W/2 and
       H/2 (3,719.04 and 990.36 x 2 um).
     - ``check-floorplan-top``, which compares the inner corner with W/2 and H/2 exactly

   * - R24
     - high
     - Address 0x0014 changes the next state of ``read_data[15:0]`` and ``response``. Copying
       their fan-in cones from the resynthesized netlist would copy the stage-table read mux
       (at least 275 cells, 1,329 cells for the counter's cones) and remove the old one, so the
       frozen placement check and the ECO's cell goals fail.
     - The ECO patches the D pins: ``read_data[k]`` takes its old next state OR (read of word
       0x005 AND ``count[k]``), and ``response`` its old next state AND NOT the decode. No
       release cell is removed.
     - ECO sign-off run: ``frozen``, ``equiv``, ``rtl`` and ``goals`` (run 010)
   * - R25
     - high
     - New registers from a netlist without a clock tree land on the clock and reset roots,
       about 2.1 ns off the mean arrival, short of hold from the counter into the read data,
       and over the fanout limit of 8.
     - A hook-up stage puts each new clock pin on a leaf with room within 0.15 ns of the mean
       arrival, or on a new copy of such a leaf's buffer, and each reset pin on a core reset
       leaf. Slew, capacitance and hold are then repaired on the new and touched nets.
     - ECO sign-off run: ``clocks``, ``electrical``, ``slack`` at every corner; scan shift on
       the ECO netlist (run 010)
   * - R26
     - low
     - Antenna repair after the last detailed route leaves its diodes joined only in the
       netlist, and a stitch to a chain end near ``scan_out`` runs over 300 um each way.
     - Rounds of antenna check, repair and detailed route until none is left, before fill.
       The new flops go into a core chain between two registers beside them.
     - ECO sign-off run: ``routing``, ``antenna``, ``lvs``; the stricter antenna check on
       the ECO's GDS (run 010)
   * - R27
     - medium
     - ``make signoff`` ran the own checks only where ``flow/checks.mk`` existed, and read the
       other flow makefiles with ``-include``, so a missing file ended the run with the
       verdict and no own checks.
     - Every flow makefile is included unconditionally, and the own checks always run.
     - ``make signoff`` from a clean checkout; with ``flow/checks.mk`` moved away, make stops
       at once (run 010)
   * - R28
     - low
     - The README named a tag that is not in the repository, and cited commit ``9791627`` for
       release 1.0 although flow files changed after it.
     - Releases are named by commit. The README, the release history and the run records say
       which commit each figure comes from and what changed after it.
     - The release record of release 1.1 (run 011)
   * - R29
     - medium
     - ``flow/top/detail_route.tcl`` called the router's own post-route repair command, so the
       top's layout scripts did not keep to OpenROAD's commands.
     - Extraction, ``repair_design`` and ``repair_timing`` on the extracted wires,
       legalization with the other cells locked and an incremental route of the changed nets,
       repeated for load and slew until nothing changes. ``extract_parasitics`` is followed
       by ``write_spef`` and ``read_spef`` everywhere.
     - The release 1.2 top layout (run 014) and the step table of the tools README
   * - R30
     - medium
     - ``scan_en`` was never timed. Both modes held it constant, so a late or racing enable at
       the shift-to-capture edge would pass every check.
     - Shift times ``scan_en`` from its port with the scan ports' quarter period at both
       levels. On the released top it missed hold by 0.25 ns, and a flow stage now adds
       delay cells at the port until every enable pin has 0.2 ns of hold.
     - Sign-off's ``scan_shift`` mode at both levels (run 014), and the flow's scan-enable
       report, which fails on a miss
   * - R31
     - low
     - The kit's residual DRC rules ran on the top of release 1.0 but not on the ECO's top of
       release 1.1.
     - They run on each released top GDS.
     - ``make check-drc-extra`` on the top of release 1.2 (run 015)
   * - R32
     - high
     - The changed units rest on the bench, the model and the detection stream, none of which
       sees order or timing. An arbiter whose ``priority_mask[0]`` reads 1 makes port 0 win
       every contested grant, yet every corner value and detection word stays the same.
     - Each changed unit is proved equal at its ports to release 1.1's RTL with free
       registers, two properties hold the bank address and shared write data where the bank
       reads them, and every port of the top is compared with release 1.1 at every edge over
       all bench runs. No SRAM enable changed. Each check fails on its planted fault, the
       arbiter above included. The two surviving mutants in changed logic are listed in
       ``tb/pending``.
     - ``make proofs``, ``make port-compare`` and ``make proof-faults`` in CI (Allier-IIE
       verification, "Release 1.2 against release 1.1")
   * - R33
     - medium
     - The plan claimed cycle equality in both modes, but shorter chains change every
       ``scan_out`` sequence of release 1.1.
     - Cycle equality is claimed in functional mode only. The new chain lengths and order are
       published as a change that the integrator must take.
     - The scan-shift simulation of the 1.2 netlist (own checks, run 014) and the
       integration notes
   * - R34
     - low
     - The centroid of the sixteen banks' write-data pins lies on the seam between the two
       middle bank rows, where there is no site.
     - The placement script puts the register by query at the point on a pin channel's rows
       with the shortest longest route to the 320 pins. The final stage times the farthest
       bank for setup and the nearest for hold.
     - The placement picture of the register with its buffered nets and the timing report of
       its path (run 014)
   * - R35
     - medium
     - Release 1.2 gave hold away at the top's fast corner: +0.018 ns against release 1.1's
       +0.085 ns, from the feature store's gated write data into a feature macro's
       ``A_DIN`` (hold time 0.377 ns). The flow's extraction read the path 56 ps kinder than
       sign-off's, and a global hold margin of 0.10 ns left it as it was.
     - The flow's extraction held the tenth of the technology LEF's cut resistances that the
       platform's RC script writes, and nominal capacitance at both corners. The detailed
       route stage now times every SRAM input pin on parasitics extracted as sign-off
       extracts them, and gives each pin short of 0.12 ns a delay cell at the pin.
     - Release 1.3 sign-off of the top, fast-corner hold at least +0.085 ns, with the path
       before and after in run 017
   * - R36
     - low
     - The README's port-budget row gives ``scan_en`` +0.018 ns of hold, which is the shift
       mode's worst path, not the enable's own.
     - Each figure stands beside the path that it belongs to.
     - The README of release 1.3
   * - R37
     - low
     - The residual DRC run on release 1.2's top lost its main table's report to an earlier,
       stopped run of the same target that outlived its stop and merged its reports into the
       same folder.
     - Each run of ``make check-drc-extra`` starts in a fresh folder of its own, runs the
       checker in its own process group, and a stop ends that group. The verdict needs both
       tables' completion lines and the merged report.
     - ``make check-drc-extra`` on release 1.3's top (run 017), and a stopped run whose group
       ended with it
   * - R38
     - high
     - The top's GDS marked its outline only on the die-area layer, so the kit's density deck
       took the bounding box as the chip. A window wholly in the notch read 0%, and the
       global Activ rule needed 46.7% inside the L. The tile alone has no TopMetal.
     - prBoundary on each level's outline, the L at the top. The windows that overlap the
       notch stand in the pending list with a 'tool:' reason, and an own script judges each
       window over its part inside prBoundary. The tile's goal covers its own layers.
     - The top's sign-off with ``[decks] density = true``, ``make check-density-windows``
       and ``make check-density-tile`` (run 017)
   * - R39
     - medium
     - Spare scan flops stand on no chain. The scan-shift check counted every scan flop and
       failed by the spares' count, and CI's unconstrained-endpoint check failed on each
       spare flop's tied clock.
     - Both read the spare list, leave those instances out and print their count, and fail
       on a spare that the list does not name. The floorplan check's chain trace does the
       same.
     - The scan-shift simulations, CI's placement check and the floorplan check on the
       release 1.3 layouts, each seen to fail once with a spare left off the list
   * - R40
     - medium
     - With fill set 0 um from the outline, tile fill ran to the tile's edge, 0.21 um from a
       top wire along the tile's north edge, against MFil.c's 0.42 um. The same held at the
       notch's edges.
     - Each level keeps its fill at least 1.0 um inside its outline, the notch's edges
       included, and the fill stage checks it.
     - The fill stage's own check and the top's DRC with the filled tiles in place (run 017)
   * - R41
     - medium
     - The area goal stayed at 883,800 um2, which leaves room for about 84 delay cells once
       spares take 2% of the area, while the hold goal may need several hundred.
     - The goal is replaced, like the power goal, by release 1.2's area plus the listed
       spares' area plus a stated margin for hold repair.
     - The goals of run 016 and the sign-off of both levels against them (run 017)
   * - R42
     - medium
     - A spare NAND2 input allows about 48 um2 of metal below its driver's layer at the
       antenna ratio of 200, about 240 um of Metal2, and a metal-only change cannot place a
       diode.
     - Two unconnected antenna diodes in each cluster, and the cluster distance bounded by
       the antenna length as well as by timing: 200 um from a register to a cluster's centre.
     - ``make check-spares-tile`` and ``check-spares-top``, and the trial of the ECO path with
       its antenna check (run 018)
   * - R43
     - high
     - Release 1.3's tile misses its own area goal, 319,171 um2 against 315,900 um2, so the
       tile is OPEN and the top's levels check with it. The goal allowed 2,000 um2 for hold
       repair without a breakdown. The chain and scan inputs' early bound of -0.85 ns takes the
       core's 0.6 ns skew ceiling between adjacent tiles and asks each of about 290 inputs for
       about 0.83 ns of delay cells at the fast corner, which also cost about 2.2 ns of
       slow-corner setup.
     - The budget is derived from the bound between tiles that the top's tree holds (0.15 ns),
       giving an early bound of -0.40 ns. An own check measures that bound and flat timing
       proves every hop. The goals come from a breakdown of the tile's area and power by group,
       made before any change.
     - Runs 020 and 021, and the tile's sign-off against the new goals (run 022)
   * - R44
     - low
     - Release 1.3's top reached global route with five gcell edges over capacity, at the east
       mouth of the bank pin channels where a spare cluster sat. The flow's gate was opened to
       two tracks over on up to ten edges, so a gate put back at zero stops the unchanged top.
     - The spare stage keeps the last 100 um of each bank pin channel and 50 um beyond its
       mouth clear, and the cover distance of every register is checked again. That took the
       mouth from five edges over to one. Kept clear over 300 um, two edges were left, so the
       rest is the channel's own traffic, and release 1.3's gate stays for that reason.
     - The top's global route and ``make check-spares-top`` (run 022)
   * - R45
     - high
     - The tile's core is fixed at 458,506 um2 at a floorplan utilization of 0.540. Gating the
       forward buffer would remove 310 ``sg13g2_mux2_1`` (about 5,620 um2) and take the
       utilization to about 0.528, and gating the shared chain buffer too to about 0.518.
       Either fails CI's floorplan check and the own utilization check, and sizing the outline
       again from area / 0.54 would move every edge pin.
     - Release 1.4 leaves the RTL as it is. The forward buffer waits for a revision that
       derives the tile's outline and the top's tile row again, under its own review. No logic
       is added to reach a size.
     - Closed in release 1.6: the forward buffer is gated in a module of the tile's own, and the
       tile's floorplan sizes the core again from its cells (148 rows of 1,679 sites,
       utilization 0.5399). CI's floorplan checks and the tile's sign-off (run 032)
   * - R46
     - high
     - Gating the forward buffer's entries would end the ``fwd_out_ready`` cone at the new
       gates' enable pins. Their clock pins lead the 155 registers by about 0.65 ns, and
       removing the multiplexer gives back only about 0.27 ns, so the path lands near -0.3 ns.
     - When the buffer is gated, load the skid entry on every push, split the out entry's gate
       into groups of at most eight registers, and carry the gate insertion delay in the input
       window's derivation.
     - Closed in release 1.6: the out entry's gates drive eight registers each, the skid entry
       loads on every push, and the lead is carried into the input window (Classifier tile
       constraints, "Forward and return chain"). On sign-off's parasitics the worst enable
       from ``fwd_out_ready`` keeps +0.664 ns at the slow corner, against +0.364 ns at release
       1.5's worst register of the cone (run 032)
   * - R47
     - medium
     - The clock-gate wrapper needs ``scan_en``, which ``allier_chain_buffer`` lacks, and the
       scheduler connects its instance by name. Without a default the scheduler's gates have an
       undriven enable, and with a default of 0 its 248 return-buffer flops miss edges in shift.
       A proof that ties ``scan_en`` to 0 passes in both cases.
     - Leave the shared buffer as it is and put a gated buffer in a module used only by the
       tile, or keep the present structure as the shared module's default, and run the top's
       scan-shift simulation as well as the proof.
     - Closed in release 1.6: ``allier_chain_buffer`` is unchanged and the gated buffer is
       ``allier_tile_fwd_buffer``, whose gates take the tile's ``scan_en``. The tile proof
       against release 1.4 (run 031), scan shift through every chain of the tile and the top
       (run 032), and ``make fault-tile-scan-gate``, which fails the shift with the skid gates'
       scan enable tied low
   * - R48
     - medium
     - No planned check measured the difference in clock arrival between tiles that the new
       budget rests on. Sign-off's skew at the top counts only the top's registers, and
       ``check-core-skew`` includes each tile's own spread, so two delay cells on
       ``u_tile1``'s clock pass both.
     - ``make check-tile-spread`` measures the spread of the tiles' clock-pin arrivals and of
       their mean arrivals at the chain registers in every flat session, against 0.15 ns.
       Sign-off's skew goals stay as they are.
     - ``make check-tile-spread`` on release 1.4 (run 022), and ``make fault-tile-spread``,
       which fails it with the two delay cells on ``u_tile1``'s clock (1.514 ns)
   * - R49
     - low
     - Release 1.4's top reaches global route with two gcell edges one track over at the lower
       bank pin channel's mouth, and the flow's gate stays at release 1.3's ten edges and two
       tracks. Release 1.2 routed globally with none on the same channels and pins, so the
       channel's own traffic is not shown to be the cause.
     - The cause is the clock tree stage's repair, which set repeaters of the upper banks' read
       data in the lower channel, so 93 of those wires left through its mouth against 22 in
       release 1.2. It follows release 1.4's top netlist under either release's flow, and
       neither the spares nor the power recovery causes it. The stage moves each such repeater
       to its own channel. On release 1.6's views the channel's middle still held logic from
       the band and the scheduler, so it is now held to 20% instead of 40%, and the gaps
       between SRAMs are closed on TopMetal1 as on the layers below. The gate allows no edge
       over capacity in the channels or at their mouths, and one track elsewhere. One edge
       under the feature store's lower gap stays a track over, so a gate of zero everywhere is
       not met. Sign-off has no check of global route, so this stands in the README's list of
       goals not met, with the three attempts in run 032. After release 1.6 the wires at that
       edge were traced to the gap's lower end, which the gap's closure leaves open, and to
       TopMetal1 full over the feature store. The route that makes the guides now keeps to the
       floorplan's tracks, and the gate reads the gcell grid instead of the router's report.
       Since release 1.7 the gate allows no edge over anywhere.
     - Run 030 (release 1.4's netlist and the first release 1.6 top through global route, no
       edge in the channels), run 032 (release 1.6's top: no edge in the channels, one edge
       one track over at the feature store's lower gap), run 035 (release 1.6's layout and
       eight others through global route with no edge over) and run 036 (release 1.7's top, no
       edge over, and the gate stopping a route without the floorplan's tracks)
   * - R50
     - high
     - In run 018 the router, working on the routed top, rewrote several hundred untouched
       nets, clock nets with non-default rules among them, and only the splice of the touched
       nets saved the trial. A connection of 150 to 200 um may also take Metal5, which breaks
       the held layers, and sign-off's count of rerouted nets would read several hundred.
     - The touched nets are routed in a scratch session read from the start DEF, where every
       other net is special wiring and the touched nets may use Metal2 to Metal4 alone. Only
       their wiring is spliced into the start DEF. The connect stage stops if a touched net
       has wire above Metal4, which moved the flag's scan link off ``read_data[2]`` (Metal5).
       The goal of rerouted nets counts the 28 touched nets and the fill (29).
     - ``eco/route.tcl`` and ``eco/splice.py`` of ``dd42eee``; the ECO's frozen check (layers,
       rerouted nets), its goals and ``make check-eco-masks`` (run 025)
   * - R51
     - medium
     - Only 65,536 transfers can set the flag, and sign-off's bench runs and CI's short cases
       never saturate the count. A flag that never sets, or whose clear wins over a set, would
       pass, and a mutant there could never get a better test.
     - Every flag case runs in one patched saturation run in CI, each case after the first
       with one more transfer at 0xFFFF where the count allows, the core reset last. The ECO's
       configuration plants a flag that never sets, a clear that wins and a missing read term,
       and ``make eco-mutants`` draws the changed logic's mutants into the same run.
     - ``make eco-saturation`` and ``make eco-mutants`` in CI and the faults check of the
       ECO's configuration (run 025); from release 1.6, on ``rtl/``, ``make bench-saturation``
       and ``make flag-mutants`` in CI and the same faults in ``signoff/allier_top.toml``
   * - R52
     - medium
     - The ``read_data`` cones were among the top's worst setup paths (+0.050 ns flat in
       release 1.2), and in ECO 1 120 um of extra wire took ``read_data[6]`` from at least
       +0.22 ns to +0.092 ns. A read term built 200 um away could cost 0.3 to 0.5 ns, and no
       cell may be moved or resized to win it back.
     - ``read_data[2]``'s slack was read on release 1.4's sign-off parasitics before the edit
       (+1.253 ns), the read term is a multiplexer in cluster 53, 30 um from the register, and
       its delay was estimated at 0.289 ns before the edit.
     - The pre-edit record (run 024) and the ECO's setup goal in its sign-off (run 025)
   * - R53
     - low
     - ``check_spares.py`` requires every listed spare's inputs on its ties and its outputs
       open, and fails on a spare left off the list, so the used cells fail either way.
       ``scan_flops.py`` subtracts every listed spare flop from the shifted count, so the flop
       stitched into a chain leaves it one short.
     - Release 1.4's spare list stays as issued, and the ECO writes a second list of the
       spares that it used. Both checks read it: ties and open outputs are judged on unused
       spares only, and the used flop counts as a chain register.
     - ``make check-spares-top`` and ``check-scan-top`` on the ECO'd top, and
       ``make fault-spares-used`` and ``fault-scan-used``, which fail each on a planted list
   * - R54
     - medium
     - In release 1.4's routed top the output pins of ``spare_053_oai21`` and ``spare_049_inv``
       lie under Metal2 wiring of other nets, so release 1.5's ECO could not reach them with
       every other net held and moved its decode to another cluster. No check finds such a
       spare before a change needs it.
     - The route stages put routing obstructions on Metal2 and Metal3 over one shape of each
       open spare pin while the router runs, and take them away before the fill. An own check
       on the final database finds a Via1 inside each pin of each unused spare and a way out
       on Metal2 to Metal4 with every other net held.
     - ``make check-spare-access-tile`` and ``check-spare-access-top`` on release 1.6 (1,152 and
       4,032 pins, all reachable, run 032), and ``make fault-spare-access-r14``, which fails on
       release 1.4's top at both shut-in outputs (94 pins in all, run 029)
   * - R55
     - low
     - ``check_spares.py`` held its own copy of the tie plan of ``flow/spares.tcl``, so a change
       of the plan in the flow alone would leave the check judging the old plan.
     - The cells and ties of a cluster are listed once in ``flow/spare_plan.txt``, which
       placement and the check both read.
     - ``make check-spares-tile`` and ``check-spares-top`` on release 1.6 (run 032), and the
       same placement and results as before on release 1.4 (run 029)
   * - R56
     - low
     - The README's status section had grown to a paragraph for each release since 1.0, about
       half of the file.
     - The README keeps the newest release's state, commit and open items, and the history of
       releases is in its own document (Allier-IIE releases).
     - Release 1.6's README
   * - R57
     - high
     - CI proved the top and compared every port over the bench's runs against release 1.1's
       RTL, which has no ``det_overflow``. After the merge the saturation run would end in
       BENCH FAIL on release 1.1, so the port comparison would stop, and the top's proof would
       find a flag register with no partner.
     - Release 1.5's RTL is kept in ``golden/release_1.5`` and never edited. The top's proof and
       the port comparison are taken against it, and the unit proofs of release 1.2 stay
       against release 1.1.
     - The top's proof and ``make port-compare`` in CI (13 of 13 runs equal) and
       ``make proof-faults`` (run 027)
   * - R58
     - high
     - The top's floorplan placed the west pin columns of ``m_axis_det_*``, the clocks and
       resets, and ``s_axil_*`` relative to the tile row's top edge. A tile one row shorter
       would move all 154 pins 3.78 um south of their published positions, and no check
       compared the pins with the last release.
     - The columns stand at their published heights, the outline is taken from the frozen
       figures, and ``make check-pins-top`` compares every pin of the top's abstract with a
       table written from release 1.5's hand-off LEF.
     - ``make check-pins-top`` and ``fault-pins-top`` in CI, the top's floorplan check, and
       ``make check-pins-top`` on the final LEF of run 032 (0 of 186 pins different)
   * - R59
     - medium
     - The arbiters' grant order is not visible at the top's ports and sign-off's bench may not
       reach inside the design, so the arbiter mask's load mutant (survivor 95) survives
       sign-off's draw. The bank monitors of ``make bench-monitors`` judge every grant, but
       nothing showed that they catch it.
     - The mutant is planted as fault ``arbiter_mask_load`` of the top's configuration with
       ``make bench-monitors`` as its command, and the survivor's row gives that reason.
     - The faults check of the top's sign-off (run 032)
   * - R60
     - medium
     - The 310 removed multiplexers sat on the fast-corner hold paths from the forward chain
       inputs. An area goal taken from the multiplexers less the gates would miss the hold
       cells that the layout adds, as release 1.3's did.
     - The breakdown read release 1.4's fast-corner hold on every forward branch, took off the
       delay of the multiplexer that goes, and counted the hold cells into the tile's goals
       (149 cells, 1,139 um2, worst branch -0.025 ns).
     - Run 028, and the tile's area and power goals in its sign-off (run 032)
   * - R61
     - low
     - Release 1.5 covered the flag with three planted faults in the ECO's configuration and a
       mutant draw over the patched lines. Both would leave the head with the ECO, and
       sign-off's bench cannot set the flag.
     - The three faults are in the top's configuration with ``make bench-saturation`` as their
       command, and ``make flag-mutants`` draws the flag's mutants from ``rtl/`` in CI.
     - The faults check of the top's sign-off (run 032) and ``make flag-mutants`` (34 of 34)
   * - R62
     - medium
     - The tile's forward data inputs carry two delay cells on most bits, about 0.50 ns at the
       fast corner, where run 028 put the worst branch's need at about 0.1 ns. Their setup in
       the tile's slow view rose by up to 0.84 ns, and the top missed its cell area goal by
       199 um2. No run found why repair placed that much delay.
     - Each branch's hold is split into its parts, with the stage, corner, mode and margin at
       which repair worked. The need was 0.32 ns, not 0.1 ns (run 028 kept release 1.5's hold
       cells), and 0.11 ns of it was the slow corner's allowance for clock variation taken at
       the fast corner. The early bound is now taken per corner. The top's 9,000 um2 turned out
       to be the spread of its synthesis, not an answer to the forward inputs.
     - Run 034, ``check-forward-delay-cells`` (241 delay cells against the goal of 289, run 036,
       and release 1.6's tile failing it with 329), and the top's cell area goal in its sign-off
       (878,667 um2, run 036)
   * - R63
     - medium
     - ``make handoff`` writes no views of release 1.6, because its manifest accepts only SIGNOFF
       PASS, while the specification lets hand-off go on from the best routed database for a
       fault of the command or a goal missed after three attempts.
     - The manifest accepts an open top only where every open item's pending reason starts
       with 'tool:' or, for a goal, numbers its three attempts, and names each open item in its
       head.
     - ``make handoff`` of release 1.7 (run 037) and the planted reports of R70
   * - R64
     - low
     - The pending list keeps rows of ``allier_top_eco``, a level that the head no longer builds.
     - The rows leave the list, and the release history keeps them with release 1.5.
     - Release 1.7's pending list
   * - R65
     - low
     - The tile proof's model of release 1.4's buffer is written beside the property and proved
       equal to nothing, and ``make check-drc-extra`` was not run on release 1.6's top.
     - ``make tile-proof`` proves the model equal to ``allier_chain_buffer`` at the tile's width
       (312 pairs, one induction step), with a planted fault in the model. The residual rules run
       on release 1.7's top.
     - ``make tile-proof`` and ``make tile-proof-faults`` in CI, and the residual rule run in run
       037 (0 markers)
   * - R66
     - high
     - An earlier clock at the forward registers raises the input's setup in the tile's slow
       view one for one, since the views are written with propagated clocks, so it wins about
       0.01 ns against 0.33 ns. The gap is in repair's sizing.
     - No clock was moved. The breakdown found the capture 0.034 ns after the mean, as in
       release 1.5. Of the delay placed beyond need, 0.11 ns was the corner's allowance and the
       rest the tree stage's margin and whole delay cells, which are the cheapest cells for that
       need. The trunk string sized for the skid entry serves the out entry as well, and
       splitting it would add a cell a bit for setup that the top does not read.
     - Run 034, and the forward inputs' setup in the slow view (0.698 ns mean and 0.884 ns
       worst, against release 1.5's 0.843 and 1.114 ns, run 036)
   * - R67
     - medium
     - The paths that an earlier forward clock would shorten are the out entry into the output
       registers and ``head_kind`` into the forward decision, the out gates' enables,
       ``want_load`` and ``fwd_out_valid``, and no goal carried hold cells there.
     - The clock was not moved. Their fast-corner hold was read on the kept layout all the same.
     - ``scripts/forward_paths_hold.tcl`` on release 1.7's tile (run 036): worst +0.081 ns at
       ``fwd_out_valid``, +0.175 ns into the output registers
   * - R68
     - medium
     - The goals had no margin for layout spread, which at 3,500 to 3,950 um2 is larger than
       the most that the forward repair could give back.
     - Each goal is the prediction plus a stated margin, and none is above release 1.6's figure,
       so the tile's area and power goals stay at release 1.6's.
     - The goals in run 034, met in run 036
   * - R69
     - medium
     - The top's recovery rested on synthesis alone, and repair could win back what the logic
       gives. Hold cells that tile 0's inputs may need at the top were counted nowhere, and the
       scheduler's forward registers were bounded against tile 0's mean by no check.
     - The top went through placement and the tree's repair on the new views before the tile's
       layout was kept, and its area by group is compared with release 1.6's. The scheduler's
       launch registers are measured against tile 0's mean by ``check-tile-spread``, which
       ``make fault-tile-launch`` fails.
     - Run 036 (top trial, tile 0's inputs at +0.554 ns of hold at the top with no hold cell)
       and ``check-tile-spread`` in the own checks
   * - R70
     - medium
     - A manifest that accepts any SIGNOFF OPEN would hand off a tile that misses a goal, and a
       planted FAIL is refused already, so it cannot show the new rule.
     - PASS is required at the tile. At the top an open row must start with 'tool:' or number
       three attempts. An open tile and a goal row with one attempt are planted.
     - ``make fault-handoff-verdict`` in CI
   * - R71
     - high
     - One tile GDS is signed off as ``allier_tile`` and as ``allier_tile_150``. A top's levels
       and power checks take the newest tile run on that GDS unless a report is named, so the
       137 MHz top would count four tiles at 150 MHz (65.17 mW against a 63.72 mW budget) and
       follow the 150 MHz tile's verdict, or the 150 MHz top would read 3.3 mW low.
     - Each top configuration names its own grade's tile report in its tile ``[[macro]]``, and
       the hand-off manifest checks that each top's levels item read that run.
     - The four sign-off runs of release 2.0 (run 041), where each top counts its grade's tile
       power, and ``make fault-handoff-verdict`` in CI, which refuses a planted 150 MHz top that
       read the 137 MHz tile's run
   * - R72
     - medium
     - The manifest refused an open tile and took three attempts only on goal rows, so a 150 MHz
       tile left short after three attempts would have stopped ``make handoff`` for both grades
       of the one set of views.
     - The manifest judges the grades apart. The 137 MHz reports keep release 1.7's rule. A
       150 MHz report may also be open on items, slack included, whose rows name three
       attempts, and the grade's SDC then names them in its head.
     - ``make fault-handoff-verdict`` in CI, with a 150 MHz tile open on slack with one attempt
       and a 150 MHz top open on a goal with one attempt refused, and a 150 MHz tile open on
       slack with three attempts accepted
   * - R73
     - medium
     - A gate on placed setup within 5% of the period judges ideas before the tree stage's
       repair and hold cells, which decide the slack (run 003: +0.14 ns placed, -1.13 ns at
       sign-off; release 1.6's top: -3.85 ns at global route, +0.33 ns at sign-off).
     - Release 1.7's netlists went through the tree stage at 6.666 ns once as the reference,
       and each idea was judged after that stage's repair. The tile met the gate of release
       1.7's tree stage at 7.30 ns. The top did not (+0.486 ns against +0.792 ns), and routing
       went ahead with the reason in the record.
     - Runs 039 and 040
   * - R74
     - medium
     - The floorplan derived the tile again at 0.54 with a fixed aspect, so a synthesis 2.5%
       larger would pass the die limit and the top's east access, while one 200 um2 smaller
       took a site off the tile's width.
     - Release 1.7's core stays while the cells fill it to 0.55. Beyond that the RTL freeze's
       outline is taken as it stands at 0.54 +- 0.01. The synthesized area has a goal of its
       own, 205,400 um2.
     - ``make check-tile-synth-area`` and ``make fault-tile-synth-area`` in CI, CI's floorplan
       check, and the die area goal in both grades' sign-off (run 041)
   * - R75
     - low
     - The plan gave the SRAM read paths 0.6 to 0.9 ns of margin and bounded a macro clock offset
       by the inputs, while with the scan flop's setup the margin is 0.43 to 0.69 ns, and the
       direction of an offset decides which bound applies.
     - Run 038 read each macro's margin and bounds at the layout's slews and loads. The feature
       store and the line store are clocked one buffer earlier, within their inputs' setup
       (+3.24 ns at least at the slow corner), and their inputs' hold at the fast corner grows.
     - Run 038's SRAM table and run 040's macro table
