Allier-IIE own checks
=====================

Sign-off judges each level of Allier-IIE alone. The tile is timed and analysed in its own
layout, and the top sees each of ``u_tile0`` to ``u_tile3`` only through the tile's abstract
and Liberty views. Some targets of the specification span both levels, and some are not
measured by sign-off at all. We check those with short scripts of our own, listed here.

All of them run with ``make own-checks`` (``flow/checks.mk``), which runs every check even
when an earlier one fails, and fails if any did. Each also has a target of its own. The checks
read the final files as they stand and never build them, so every check runs each time and
fails when an input is missing. The antenna check takes about 20 minutes, nearly all of it on
the top's GDS, and the other checks together about a minute and a half at four threads. The
results go to ``build/checks``, those of the checks that depend on the speed grade to a
folder per grade below it (see "Speed grades"). A check can be pointed at an altered copy of
its input by setting ``CHECK_TOP_DEF``, ``CHECK_TOP_NETLIST`` and the like, together with
``CHECK_OUT``.

In releases 1.1 and 1.5, ``make own-checks-eco`` ran the same checks on the ECO's top. In
release 1.5 it also ran the spare and scan checks with the list of used spares, the four-state
check of the patched RTL and a check that only Metal2 to Metal4 and Via1 to Via3 changed
against release 1.4. Each time the target left with the ECO's stages, and those of release 1.5
live only in its commit, ``dd42eee``. Release 1.6 merges the flag into the RTL, so the head
runs the checks on the layout that it builds from ``rtl/``. The results of every release are
under "Results".

Checks
------

.. list-table::
   :header-rows: 1

   * - target
     - check
     - reads
     - limit
   * - flat timing across the hierarchy
     - ``check-flat-timing`` (``scripts/flat_timing.tcl``)
     - ``build/top/6_final.v``, ``build/tile/views/allier_tile.v`` for each tile, both levels'
       parasitics, the tile's Liberty view, both SDCs of the top
     - no negative setup or hold slack, in ``func`` and ``scan_shift``, at the slow and fast
       corners, on the reset arcs of the configuration handshake and the feature store as well,
       and no loaded net without parasitics at either level
   * - core skew across all tiles
     - ``check-core-skew`` (``scripts/check_core_skew.py``)
     - clock arrivals from the functional flat sessions
     - 0.6 ns, aim 0.3 ns
   * - clock spread between the tiles
     - ``check-tile-spread`` (``scripts/check_tile_spread.py``)
     - each tile's clock pin and chain registers, and the top's registers that launch into
       them, from all four flat sessions
     - 0.15 ns between the earliest and the latest tile, at the pins and in the register means,
       and 0.15 ns by which a launching register of the top may lead the tile's mean
   * - static drop split between the levels
     - ``check-ir-split`` (``scripts/check_ir_split.py``)
     - both levels' sign-off ``report.json``
     - tile 1.0 %, top 2.0 %, their sum 3.0 % on each rail
   * - current density of the top's grid
     - ``check-current-density`` (``scripts/check_current_density.py``)
     - sign-off's ``ir/VDD.current.csv`` and ``ir/VSS.current.csv`` of the top, with the layout
       that was solved
     - ``DCCURRENTDENSITY`` of the technology LEF, per um of width or per cut
   * - TopMetal2 spacing (the kit's TM2.bR)
     - ``check-tm2-spacing`` (``scripts/check_tm2_spacing.py``)
     - ``build/top/6_final.def`` (special nets, vias and pins) and ``build/top/6_final.gds``
       (layer 134/0)
     - 5 um between lines where one is wider than 5 um and they run side by side over 50 um
   * - channels between the tiles
     - ``check-channels`` (``scripts/check_channels.py`` and ``scripts/check_floorplan.py``)
     - ``build/top/6_final.def``, ``build/tile/6_final.def``
     - at most 20 um wide, no cell of any kind inside, chain pins on matching tracks
   * - tile utilization
     - ``check-tile-utilization`` (``scripts/check_floorplan.py``)
     - ``build/tile/2_3_pdn.def``, ``build/tile/6_final.def``
     - floorplan at 0.54 +- 0.01
   * - scan shift at the top
     - ``check-scan-top`` (``scripts/scan_shift_top_tb.sv``)
     - ``build/top/6_final.v``, ``build/tile/views/allier_tile.v``
     - all eight chains pass a pattern, and together hold every scan flop
   * - antenna ratios, gates behind the tiles' pins included
     - ``check-antenna-strict`` (``flow/antenna.mk``, ``scripts/antenna_deck.sh``,
       ``scripts/antenna_probe.py``, ``scripts/antenna_summary.py``)
     - ``build/top/6_final.gds``, ``build/tile/6_final.gds``, the kit's ``antenna.drc``
     - no marker of the kit's antenna rules in the stricter reading

No SDC of either level sets ``set_max_transition -clock_path``, so there is no clock-path
slew target to check.

Speed grades
~~~~~~~~~~~~

From release 2.0 one layout of each level is closed at 150 MHz and signed off at both
grades, 137 MHz and 150 MHz. Sign-off writes one run per level and grade:

.. list-table::
   :header-rows: 1

   * - grade
     - ``GRADE``
     - clk, cfg_clk (ns)
     - tile run
     - top run
   * - 137 MHz
     - ``137``
     - 7.30, 14.60
     - ``build/signoff/allier_tile``
     - ``build/signoff/allier_top``
   * - 150 MHz
     - ``150``
     - 6.666, 13.332
     - ``build/signoff/allier_tile_150``
     - ``build/signoff/allier_top_150``

Five checks depend on the grade, and ``make own-checks`` runs them once for each:

* flat timing reads the top's functional SDC, which takes its periods from ``GRADE``,
* core skew and tile clock spread read the tables of the flat sessions of the same grade,
* the IR drop split and the current density read the grade's sign-off runs, whose power, and
  so the drop and the grid's currents, are taken at the grade's clock.

Each grade writes to ``build/checks/GRADE`` (for example ``build/checks/150/flat_timing.log``
and ``build/checks/150/flat/``), and ``make own-checks-137`` or ``make own-checks-150`` runs
one grade alone. Without ``CHECK_TOP_SIGNOFF`` and ``CHECK_TILE_SIGNOFF`` a check reads the
runs of ``GRADE`` (150 unless set), and the IR drop split reads the limits of the same grade
(``signoff/allier_tile_150.limits.toml`` for 150). The split also fails when a run's clock
period differs from the functional period in those limits, so a run of the other grade is
never judged as this one. On copies of the 137 MHz runs named as the 150 MHz ones it fails
with "was run at a clk period of 7.3 ns". The current density check has no such test of its
own. It reads the same top run as the split of its grade, which fails in that case.

The other checks read the layout alone and run once (``make own-checks-once``), with their
logs in ``build/checks`` as before. Two of them read a sign-off run of ``GRADE``, the density
windows the top's density report and the forward delay cells the tile's fast SPEF and
constraints. Both runs of a level hold the same layout, and the hold paths that the delay
cell count follows do not depend on the period. ``make own-checks`` fails when any check of
either grade or of the single run fails, and names the part that failed.

The 150 MHz sessions of flat timing time the hops between the tiles at both corners, as the
137 MHz ones do. Each report lists the worst setup and hold path of every hop group
(``u_tileK > u_tileK+1 fwd_out``, ``u_tileK+1 > u_tileK ret_out`` and ``all`` either way,
24 lines a session), and ``flat_timing.log`` repeats them. The check fails when a report
holds fewer. With one hop line deleted from a copy of the fast functional report it failed
with "23 of 24 hop lines between tiles", although all four sessions had passed.

Flat timing
~~~~~~~~~~~

The top's netlist and the tile's netlist are linked flat from Liberty alone, and each tile's
SPEF is read under its instance (``read_spef -path u_tileK``). The top's parasitics are
sign-off's extraction (``build/signoff/allier_top/parasitics/CORNER.spef``) when it exists,
and otherwise the flow's views (``build/top/views/allier_top_CORNER.spef``). Either must be
newer than the top's netlist, because a stale SPEF leaves nets unannotated or summed
and the timing is then wrong. The SRAMs are timed by the kit's views, at -55 C for the fast
corner, as in the flow.

There is one session for each mode and corner, with only that corner loaded. The SDC is
read with ``::clock_tree_built`` set, so its port budgets count from the mean clock arrival,
and the SPEF is read again after it. Note that in a flat session this mean takes in the
tiles' registers as well as the top's, which moves the port budgets slightly against
sign-off's.

Each report gives setup and hold WNS and TNS, and places the worst setup and hold path by its
ends: inside a tile, from one tile to another, between a tile and the top, or in the top. It
then gives the worst setup and hold path of these groups:

* between neighbouring tiles, the forward chain (through ``u_tileK/fwd_out_*``), the return
  chain (through ``u_tileK+1/ret_out_*``) and every path either way, readies and scan included
  (review finding R11),
* the hub's registers (``u_hub.*``) to each tile's corner-port registers, and back,
* the paths inside each tile,
* paths from and into the SRAMs.

A net that runs through a tile's port takes its parasitics from both files. The tile's SPEF
holds the part between the port and the cells inside, and the top's SPEF the part outside.
Linked flat, such a net counts as annotated as long as one of the two files holds a part of
it, so a part missing from the other file goes unreported. With the top's entry for
``_01117_`` (``u_tile0/fwd_out_data[89]`` into ``u_tile1``) deleted, the flat design still
showed no driver without parasitics. Each session therefore checks the annotation three
times:

* the top alone, each tile linked as the cell of the tile's Liberty view, with the top's SPEF,
* the tile alone, with the tile's SPEF,
* the flat design, with both.

At each step a driver without parasitics fails the check when its net has a load, and so does
a driver whose parasitics cover only part of its loads. A net without a load is never routed,
so no extraction holds it. These drivers are counted apart, by kind, and are not timed. On
run 006 they are:

* 236 SRAM outputs, at both the top and the flat level: bits 20 to 31 of ``A_DOUT`` on the
  sixteen band banks, which are 32 bits wide for a 20-bit integral image, and the line
  store's ``A_DOUT`` and bits 20 to 31 of its ``B_DOUT``,
* 14 input ports that nothing reads: ``s_axil_awprot``, ``s_axil_arprot``, ``s_axil_wstrb``
  and bits 1 and 0 of both addresses,
* 157 outputs of ``u_tile3`` at the top, the forward chain's ``fwd_out_*`` and
  ``ret_in_ready``, which lead nowhere at the east end. Linked flat, their nets end in the
  tile's output buffers and are annotated by the tile's SPEF.

These account for the 250 drivers without parasitics that the flat sessions reported before,
so no change to the layout flow is needed. Sign-off's extraction leaves out the 14 unused
input ports, and the flow's views hold them, which is why the views gave 236.

The reader also warns that it sums several entries for 23 nets (STA-3280, 70 warnings each
time the tile's SPEF is read under ``u_tile3``). These are top nets that drive two to six of
``u_tile3``'s return-chain inputs at once. The tile's SPEF holds a separate port net for each
of those inputs, and linked flat they become one net, so adding their parasitics is right. For
the same reason a coupling capacitor between two such inputs is counted at both of its ends
(STA-3493).

The full paths are in ``build/checks/GRADE/flat/MODE_CORNER_paths.rpt``. A session writes its
report whatever the slack, and the verdict is taken over all four reports afterwards.

Reset arcs
~~~~~~~~~~

The specification times the configuration handshake as synchronous paths. A reset's
assertion reaches a register's output through its asynchronous set or clear, which the timer
leaves out unless ``sta_preset_clear_arcs_enabled`` is set, and neither sign-off nor the layout
flow sets it. The design keeps these arcs away from every end where the assertion matters: the
registers whose outputs leave the core's reset domain take the reset at a clock edge, and so
do the slave's ``request`` and ``request_write`` (Allier-IIE plan, "Clocks, resets and test").
Each flat session sets the variable after the figures above are taken
(``scripts/reset_arcs.tcl``) and reports the worst setup and hold path of five groups, with the
set or clear pin that the path passes:

.. list-table::
   :header-rows: 1

   * - group
     - set or clear pins
     - ends
     - judged
   * - ``clk clears > cfg_clk``
     - every register of ``clk``
     - the data pins of the ``cfg_clk`` registers (the slave)
     - yes
   * - ``cfg_clk clears > clk``
     - every register of ``cfg_clk``
     - the data pins of the ``clk`` registers (the core's side of the handshake)
     - yes
   * - ``clk clears > feature store``
     - every register of ``clk``
     - the feature store's four SRAMs, whose words a core reset keeps
     - yes
   * - ``clears > stream and AXI4-Lite``
     - every register of ``clk`` and ``cfg_clk``
     - the outputs of the pixel, detection and AXI4-Lite ports
     - yes
   * - ``clk clears > clk``
     - every register of ``clk``
     - the data pins of the ``clk`` registers and SRAMs
     - shown

The scan inputs and the set and clear pins themselves are not ends. A judged group fails on a
negative slack, and says ``none`` when it finds no path, which is the design's intent. The
shown group is the core reset into registers of its own domain: those are cleared at the same
edge, or hold data that is written again before it is read after a reset, and the line and the
band SRAMs' words are rebuilt, so its slack is printed with ``not judged``. It must find a
path, which shows that the arcs are on. A group also fails when it finds no registers, pins or
ends. In ``scan_shift`` the SDC holds ``rst_n`` and ``cfg_rst_n`` at 1 with ``test_mode`` high, so
every set and clear pin is constant and no such path exists. The line then says ``held``, which
passes only when every pin of the group carries a constant. ``make check-flat-timing`` fails
when a report lacks any of the ten lines, the line that the arcs are on or the line on the
reset ports, or when a ``func`` report shows a group held.

The functional SDC bounds ``rst_n`` and ``cfg_rst_n`` at 3.00 ns as wires to the first stages
of their synchronisers. With ``test_mode`` high and the resets free the ports would reach every
register's set or clear pin, and the bound would carry through to Q and into the logic. In
``func`` the synchronisers' bypass is held low, and in ``scan_shift`` the ports are constant, so
the bound still covers the wires alone. Each session checks this: no path from the reset ports
may pass a set or clear pin ("reset ports reach no set or clear pin").

``make fault-reset-arcs`` times a planted case of a few kit cells (``tests/reset_arcs``) with the
same procedures. It holds the three handshakes as release 2.0 built them, with a register set
by the core reset in the place of ``core_in_reset`` and twelve delay cells on the core reset's
branch to it. The target passes only when, at ``FAULT_GRADE``:

* with the arcs on, the setup line of ``clk clears > cfg_clk`` fails through that register and
  no other judged line fails, and the shown group finds a path,
* without the arcs, all ten lines find no path,
* with ``test_mode`` high and the resets free, a path from ``rst_n`` passes a set or clear pin,
* with the resets held as in ``scan_shift``, all ten lines are held and the case passes.

Core skew
~~~~~~~~~

The functional sessions also write the clock arrival, midway between early and late, at
every rising-edge register of ``clk`` (``build/checks/GRADE/flat/CORNER_arrivals.tsv``). Macros and
clock gates are left out. The skew is the latest arrival at any register of the four tiles
less the earliest, at each corner. The top's own registers are reported apart.

Tile clock spread
~~~~~~~~~~~~~~~~~

The tile's hold budget on its chain and scan inputs assumes that the tiles' clocks arrive
within 0.15 ns of each other, the skew target of the top's clock tree. Every flat session
therefore also writes, for each tile, the clock arrival at ``u_tileK/clk`` and the mean
arrival over the tile's chain registers (``build/checks/GRADE/flat/MODE_CORNER_tile_clocks.tsv``),
each midway between early and late as for the core skew. The chain registers are:

* those whose D or SCD input is reached from ``fwd_in_valid``, ``fwd_in_kind``,
  ``fwd_in_data``, ``fwd_out_ready``, ``ret_in_valid``, ``ret_in_data``, ``ret_out_ready`` or
  ``scan_in``,
* those that launch ``fwd_in_ready``, ``fwd_out_valid``, ``fwd_out_kind``, ``fwd_out_data``,
  ``ret_in_ready``, ``ret_out_valid``, ``ret_out_data`` or ``scan_out``.

The cones are traced on every arc from the port nets inside the tile, because the forward
outputs of ``u_tile3`` lead nowhere at the top and show no fanin through the tile's pins. On
release 1.3 each tile has 862 chain registers, 581 after the inputs and 287 before the
outputs (``build/checks_spread``). Note that the timer gives a hierarchical pin the arrival of
its driver in the top, so the top's wire into the tile shows in the register means only.

Each session also lists, for each tile, the top's own registers in the fanin of the tile's
chain and scan inputs, traced the same way, with their clock arrivals
(``build/checks/GRADE/flat/MODE_CORNER_tile_launch.tsv``). Each of them may arrive no more than
0.15 ns before the tile's chain register mean, and the earliest is printed with its margin.

The check fails when the spread of the pins or of the means, the latest tile less the
earliest, exceeds 0.15 ns in any session, or when a launching register of the top leads its
tile's mean by more than 0.15 ns. It also fails when a table is missing, lacks a tile or
holds a line that it cannot parse, when the counts differ between tiles or sessions, and when
no register of the top launches into ``u_tile0``, whose forward inputs come from the
scheduler.

``make fault-tile-spread`` writes a copy of the top's netlist with two
``sg13g2_dlygate4sd3_1`` in series on the clock of ``u_tile1``
(``scripts/plant_tile_clock_delay.py``, into ``build/faults/tile_spread/FAULT_GRADE``) and runs
the flat sessions and the check on it at ``FAULT_GRADE``, 150 unless set. The copy keeps the time stamp of its source, so that the top's
SPEF is still accepted. The flat reports then list the two new nets as loaded nets without
parasitics, and the leaf net that fed the tile as annotated in part. The target passes only when the check fails and every failing line names
``u_tile1`` as the latest tile. On release 1.3 the check failed in all four sessions. At the
slow corner the clock pin of ``u_tile1`` was at 2.630 ns against 1.211 to 1.294 ns for the
other tiles, a spread of 1.419 ns at the pins and 1.514 ns in the register means. At the fast
corner the spreads were 0.591 and 0.605 ns.

``make fault-tile-launch`` plants the same two cells on the clock of ``u_tile0`` (into
``build/faults/tile_launch/FAULT_GRADE``, at the same grade). It passes only when the launching registers of ``u_tile0``
fail the check in all four sessions and those of no other tile fail.

IR drop split
~~~~~~~~~~~~~

The drop of each rail is taken from the items ``drop/NET`` of sign-off's check ``ir`` at
both levels. The check fails when a report is missing, holds no drop per rail, or was made
on a DEF or GDS that has changed since.

Current density
~~~~~~~~~~~~~~~

Each row of sign-off's ``NET.current.csv`` is a wire segment (both nodes on one layer) or a
via (nodes on two layers). A segment takes the width of the supply shape that holds both of
its nodes: special wires of the DEF, and the supply pins of the cells, SRAMs and tiles from
their LEFs. A segment from one shape into another takes the narrower of the two. A via takes
the cut count of the DEF via nearest its node. A segment or via that finds no shape is judged
at the layer's least width or as one cut, which is pessimistic, and the count of these is
printed. The limits are parsed from ``DCCURRENTDENSITY AVERAGE`` in the technology LEF.
Every segment is judged, and the worst within 20 um of an SRAM is reported apart.

TopMetal2 spacing
~~~~~~~~~~~~~~~~~

The rule's three numbers are read from the kit's DRC rule values
(``sg13g2_tech_default.json``: ``TM2_bR``, ``TM2_bR_w``, ``TM2_bR_cr``). The wide lines are
found by shrinking and regrowing TopMetal2 by half the width, as the kit's deck does. The
closest pair within 50 um is printed so that the margin shows.

Channels
~~~~~~~~

Every component other than a block counts, fill, decap, taps and antenna diodes too,
because the channels carry the chain wires alone. The tiles must also share one row and one
orientation, and the tile's Metal3 tracks must fall on the top's, so that the pairing of
each east pin with its west partner in the tile's own DEF (``scripts/check_floorplan.py``)
carries over to the top.

Scan shift
~~~~~~~~~~

The testbench drives one 25 MHz tester clock into ``clk`` and ``cfg_clk``, holds ``scan_en``
and ``test_mode`` high, clears the registers through the bypassed resets, and shifts a 16-bit
LFSR pattern into each ``scan_in[i]``. Each chain's length is the delay at which
``scan_out[i]`` repeats its pattern exactly. The lengths must add up to the scan flops of the
top plus those of each tile instance. The cells are zero-delay models written from the
typical Liberty (``scripts/cell_models.py``), and the SRAMs are the kit's models.

Stricter antenna check
~~~~~~~~~~~~~~~~~~~~~~

Sign-off checks antennas on each level's routed database. At the top a tile is its abstract,
so the gates behind a tile's input pins are not seen with the top's wires that lead to them.
The kit's KLayout deck (``antenna.drc``, the kit's antenna rules 7.1) reads the whole GDS, but
it takes a net as protected once any diffusion of more than 0.16 um2 joins it, and then
applies the limits with a diode (Ant.e 20,000, Ant.f 500). The drain of the net's driver is
such a diffusion, even where only a higher metal joins it. While the lower metals are etched
that driver is not yet connected, so it does not protect the gate.

We run the kit's deck in a stricter reading on the GDS of both levels. The top's GDS holds
the tiles' full layouts, so the gates behind the tiles' pins are included. In this reading:

* the ratio of a layer counts as zero only where a diffusion of more than 0.16 um2 is joined
  to the gate by that layer or the layers below it,
* every net is judged against the limits without a diode, Ant.b (200, cumulative metal to
  gate area) and Ant.d (20, cumulative via to gate area).

The deck is derived at run time from the kit's ``antenna.drc`` by three substitutions
(``scripts/antenna_deck.sh``), and its values still come from the kit's
``sg13g2_tech_default.json``. No file of the kit is kept in the repository. Rules Ant.a, Ant.c
and Ant.g to Ant.i are as in the kit.

A small probe layout (``scripts/antenna_probe.py``) is checked first, with both decks. It
has three gates of 0.13 um2, each under a Metal1 plate of 64 um2 (ratio 492). The first has
no diode, the second a diode joined in Metal1, and the third a diode joined only through
Metal2. The kit's deck must flag the first net alone and the stricter deck the first and the
third, which shows that the derivation took effect and not only that the text changed.

``scripts/antenna_summary.py`` then counts the markers of each level by rule, with the worst
cumulative ratio, and by net. A marker is the gate area of its net, and its report entry
carries the ratio of each layer, from which the cumulative ratio is summed. Markers that the
report keeps in the tile's cell are placed at all four tiles. The net is named by following
the gate up through poly, contacts and metals, within 3 um and then 10 and 30 um, until a wire
with a net name is reached (the DEF reader writes the names onto the wires), with the tile
instance in front where that wire lies inside a tile. The check fails when:

* a substitution did not apply exactly once, or the derived deck equals the kit's,
* the probe does not give exactly its expected nets,
* the deck ends with an error, or its report is missing, unreadable or lacks any of the 31
  rules,
* any marker is left on either level.

The deck runs in deep mode and uses one core for most of its time. It took 17 minutes on the
top and 3 minutes on the tile, in 3.4 GB.

Extra DRC rules
~~~~~~~~~~~~~~~

Sign-off runs the kit's residual rule set (``sg13g2_maximal.drc``) on the tile but leaves it
out on a design of over 10,000 cells, so the top's GDS gets it from
``make check-drc-extra``. The kit's runner takes the merged GDS with the FEOL and BEOL tables,
off-grid, angle and density checks turned off, so that only the residual set runs, and merges
its reports into one. The check passes when the residual deck's log says that it completed
and the merged report holds no marker. It is not one of the own checks, because it takes
about an hour and a half at three threads. It was seen to fail on a copy of the merged report
with one marker added, and on a copy of the log without its completion line.

Each run starts in a fresh folder of its own under ``CHECK_OUT`` (``drc_extra.XXXXXX``), and
the runner goes into a process group of its own, which a stop of the target ends, so that a
stopped run can no longer write into a later run's folder. The verdict needs the main
table's and the maximal table's completion lines and the merged report of both. A lost main
table report now fails. Two runs of release 1.3 were stopped this way, and each printed that
its process group had ended, with no runner left.

On the layout of run 008 the residual deck completed in 5,296 s at three threads, and the
merged report holds no marker (``build/checks_final/drc_extra``). On the top of release 1.2
(run 015) it completed in 5,447 s at four threads with no marker
(``build/checks_drc12/drc_extra``). The top's GDS holds the
tiles' full layouts, so the tiles' geometry was checked there too. Release 1.3's run is under
"Results".

Spare clusters
~~~~~~~~~~~~~~

``make check-spares-tile`` and ``make check-spares-top`` read the final DEF, the cells' LEF
and the level's spare list (``3_place_spares.csv``, and for the tile its copy beside the
views). Every listed spare must be in the DEF at its listed place with its cell and fixed,
every ``spare_*`` instance of the DEF must be listed, and every cluster must hold its 18
roles, with each input on a tie net and each output open. The roles, their cells and the tie
of each input come from ``flow/spare_plan.txt``, the file that placement builds the clusters
from, so the two cannot drift apart. The check then measures the spare area over the level's
other cells, against 1.5% to 3.0%, and the Manhattan distance from each register's centre to
the nearest cluster's centre, against 200 um, and at the top 180 um for the registers of
``u_scheduler``, ``u_regs``, ``u_axil`` and the bank arbiters. It failed on a copy of the
tile with one cluster taken out (221 um, 17 registers beyond 200 um), and on a list with one
row left out.

The scan-shift simulations and CI's placement check of the tile read the same lists, leave
the spare flops out and print how many, and fail on a spare flop that the list does not name
or a listed one that the netlist lacks. Each was seen to fail with one spare left off its
list.

After a metal-only ECO the release's list stays as issued, and ``CHECK_TOP_USED_SPARES``
names a second list of the spares that the ECO wired in (``instance,cell,x_um,y_um,cluster,use``).
The spare check then holds each used row to the release list's place and cell, and requires
an input off the cluster's ties and a loaded output. Ties and open outputs are judged on the
unused spares alone, each of which must stay on the tie that placement gave it. The cover and
the share are judged on the release list as placed. ``scan_flops.py`` counts a used spare flop
as a chain register. ``make fault-spares-used`` and ``fault-scan-used`` fail each check on the
release's layout with a planted list (spares still tied, an unused spare flop one over the
chains, a design register that is no spare). In release 1.5 the same checks also failed on
the ECO'd top with a used gate or the flag's flop left off the list. The head has no ECO, so
it runs them with no used list.

Spare pin access
~~~~~~~~~~~~~~~~

A metal-only change reaches a spare through a Via1 on its Metal1 pin and new wire on Metal2
to Metal4, with every net that it does not touch left where it is. ``make
check-spare-access-tile`` and ``make check-spare-access-top`` test that for every signal pin of
every unused spare, inputs, outputs and the diodes' pins alike, on the level's final database
(``build/LEVEL/6_final.odb``) and its spare list. At the top ``CHECK_TOP_USED_SPARES`` leaves
out the spares that an ECO has used. A router session (``scripts/spare_access_shapes.tcl``)
writes every shape on Metal1 to Metal4 and Via1 to Via3 within 8.2 um of a cluster: routed and
special wiring, the pins and obstructions of cells and macros, ports and routing
obstructions. Fill is left out, because the change refills. ``scripts/check_spare_access.py``
then judges each pin against the spacing rules of the technology LEF:

* A Via1 must fit with its Metal1 enclosure inside the pin's shapes, its cut spaced from other
  nets' cuts (0.22 um, and 0.29 um where three cuts lie within 0.311 um), and both
  enclosures spaced from other nets' shapes.
* From that landing, a minimum-width wire on Metal2, Metal3 or Metal4, with Via2 and Via3
  where it changes layer, must get 7.2 um (one gcell of the global route) beyond the pin's
  box. The first run on each layer is long enough for the layer's minimum area. Wires keep to
  the tracks and the landing's own lines, in either direction on a layer.
* An input's own tie net counts as free, because a change that uses the input takes it off
  that net and routes the net again. Every other net is held, the cluster's other tie nets
  included.

The test errs on the safe side, so a pin that passes has a real path to 7.2 um. Metal1 is not
drawn beyond the pin, because the cells' abstracts leave out most of their Metal1, as in
release 1.5's change, and on Metal2 to Metal4 each shape takes the spacing of its width at
the longest run. Two things are not checked: same-net rules of the new wire's own shapes
(notches and steps), and shapes that merge into a wider one, which are read one rectangle at
a time. The check takes about 20 s on the tile and 3 minutes on the top, and writes every pin
with its result to ``build/checks/spare_access/LEVEL_pins.tsv``.

It is not yet one of the own checks, because the layouts of releases 1.4 and 1.5 fail it.
On release 1.4 (run 029) it finds:

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - level
     - pins without access
     - kind
   * - tile
     - 42 of 1,152
     - 41 outputs and one diode, 40 of them with no Via1 landing
   * - top
     - 94 of 3,984
     - 90 outputs and four diodes, 93 of them with no Via1 landing

Every failing pin is open. Each tied input passes, since its tie wire lands on it. Of the
pins that release 1.5's change used in clusters 49 and 53, every one passes, and the two
that its router found shut in fail. ``make fault-spare-access-r14 RELEASE14_TOP=FOLDER`` runs
the top's check on release 1.4's routed top in that folder, and passes only if the check
fails with ``spare_053_oai21/Y`` and ``spare_049_inv/Y`` among the pins without access.

Density
~~~~~~~

The tile has no TopMetal and is smaller than one of the kit's 800 um windows, so the global
rules are judged at the top, on the die that holds the tiles. ``make check-density-tile``
runs the kit's density deck on the tile's GDS (``scripts/density_report.py``) and holds
Activ to 25% to 65% and Metal1 to Metal5 to 25% to 75%, the window limits. The script also
sums each layer itself and fails when its sum and the deck's differ. It failed with a goal of
31% on Metal3 (29.99%).

The kit's deck places its 800 um windows on the bounding box and divides each window's
material by the whole window, so a window that overlaps the notch counts the scaler's quarter
as empty. Four windows at the notch's south edge have only 23.8% of their area inside the L
and can never reach 25%. ``make check-density-windows`` (``scripts/density_windows.py``)
places the deck's windows and judges each over its part inside prBoundary, and reads the
deck's report from sign-off's drc check: a deck marker on a window that lies wholly inside
the L still fails. It passed on a uniform 40% layout on the L whose deck markers all sat on
notch windows, and failed with one window left unfilled.

Results
-------

Release 2.1
~~~~~~~~~~~

``make own-checks`` ran after ``make signoff`` on the layouts of run 043, with each grade's
sign-off runs. Every check passed in both grades:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - check
     - 137 MHz
     - 150 MHz
   * - flat timing
     - func setup +0.853 ns (inside a tile's combiner), hold +0.100 ns; hops between tiles
       +1.414 ns of setup at the slow corner and +0.504 ns of hold at the fast one
     - func setup +0.219 ns (the same path), hold +0.100 ns; hops +0.780 ns and +0.504 ns
   * - reset arcs
     - no path out of the core's domain through a clear pin but the configuration reset's
       into the AXI4-Lite outputs, +5.794 ns setup and +1.157 ns hold; the core reset into
       its own domain shown at -4.093 ns
     - the same, +4.526 ns and +1.157 ns; shown at -4.727 ns
   * - core skew across the tiles
     - 0.153 ns slow, 0.075 ns fast
     - the same
   * - clock spread between the tiles
     - clock pins within 0.058 ns slow and 0.026 ns fast, chain register means within
       0.048 ns and 0.032 ns; tile 0's 152 launching registers at the top 0.024 ns after its
       mean at the fast corner
     - the same
   * - IR split, current density
     - tile and top VSS 0.1278%, VDD 0.1132%
     - VSS 0.1399%, VDD 0.1239%
   * - TopMetal2 spacing, channels, tile utilization
     - closest wide pair 27.8 um; 19.20 um and no cell; 0.544 at the floorplan and 0.639
       routed
     - checked once
   * - scan shift of the top
     - 18,842 registers in 8 chains
     - checked once
   * - density
     - top windows over the L at least 26.89% (Metal5), the deck's 39 window markers all over
       the notch; tile within 25% to 75% on its own layers
     - checked once
   * - spares
     - tile 24 clusters; top 80 clusters, farthest register 193.95 um and 174.57 um in the
       dense units
     - checked once
   * - spare pin access
     - 1,152 of 1,152 tile pins and 3,840 of 3,840 top pins reachable
     - checked once
   * - forward delay cells
     - 258 delay cells on the tile's forward data branches, against 289
     - checked once
   * - four-state simulation
     - 733 checks, 0 errors
     - checked once
   * - stricter antenna reading
     - 0 markers on both GDS files
     - checked once

``make fault-xcheck`` fails with ``bvalid`` unknown after reset (7 errors), and ``make
fault-reset-arcs`` fails on its slow branch and finds no path without the arcs. Both are in CI.

Release 2.0
~~~~~~~~~~~

``make own-checks`` ran in the clean clone of run 041, on the layouts of run 040 (I), with
each grade's sign-off runs. Every check passed in both grades:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - check
     - 137 MHz
     - 150 MHz
   * - flat timing
     - func setup +0.927 ns (inside a tile's combiner), hold +0.100 ns; hops between tiles
       +1.936 ns of setup at the slow corner and +0.527 ns of hold at the fast one
     - func setup +0.293 ns (the same path), hold +0.100 ns; hops +1.302 ns and +0.527 ns
   * - core skew across the tiles
     - 0.146 ns slow, 0.076 ns fast
     - the same
   * - clock spread between the tiles
     - clock pins and chain register means within 0.018 ns slow and 0.017 ns fast; tile 0's
       152 launching registers at the top 0.072 ns after its mean at the fast corner
     - the same
   * - IR split, current density
     - tile VSS 0.0387%, top VSS 0.0837%, sum 0.1224%; worst 16.0% of the limit, 13.1%
       within 20 um of the SRAMs
     - tile VSS 0.0424%, top VSS 0.0916%, sum 0.1340%; worst 17.6%, 14.3% within 20 um of the
       SRAMs
   * - TopMetal2 spacing, channels, tile utilization
     - closest wide pair 27.8 um; 19.20 um and no cell; 0.539 at the floorplan and 0.637
       routed
     - checked once
   * - scan shift of the top
     - 18,790 registers in 8 chains
     - checked once
   * - density
     - top windows over the L at least 26.99% (Metal5), the deck's 39 window markers all over
       the notch; tile within 25% to 75% on its own layers
     - checked once
   * - spares
     - tile 24 clusters; top 78 clusters, farthest register 194.4 um and 174.5 um in the dense
       units
     - checked once
   * - spare pin access
     - 1,152 of 1,152 tile pins and 3,744 of 3,744 top pins reachable
     - checked once
   * - forward delay cells
     - 270 delay cells on the tile's forward data branches, against 289
     - checked once
   * - stricter antenna reading
     - 0 markers on both GDS files
     - checked once

The tile's spare access check failed on run 040's layout H with ``spare_005_xor2/B`` shut in
(1,151 of 1,152), and the tile's new escape stage opened it. ``make check-tile-synth-area``
passed with 202,004 um2 against 205,400 um2 and failed on the planted netlist (223,051 um2),
both in CI.

Release 1.7
~~~~~~~~~~~

``make own-checks`` ran on the layouts of run 036 (top e), with the top's parasitics from its
sign-off run. Every check passed:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - result
   * - flat timing
     - func setup +0.312 ns (a port queue's head select into bank 13's address register) and
       hold +0.087 ns (``m_axis_det_tready`` into the detections' occupied flag); shift setup
       +22.33 ns; the hops between tiles at least +0.523 ns of hold at the fast corner
   * - core skew across the tiles
     - 0.176 ns slow, 0.099 ns fast
   * - clock spread between the tiles
     - clock pins and chain register means 0.074 ns slow and 0.047 ns fast, against 0.15 ns;
       tile 0's 152 launching registers at the top 0.113 ns (slow) and 0.024 ns (fast) after
       its mean, against 0.15 ns before it
   * - IR split, current density
     - tile VSS 0.0516%, top VSS 0.0833%, sum 0.1349%; worst 16.9% of the limit, 16.5% within
       20 um of the SRAMs
   * - TopMetal2 spacing, channels, tile utilization
     - closest wide pair 27.8 um; 19.20 um and no cell; 0.540 at the floorplan and 0.635
       routed
   * - scan shift of the top
     - 18,790 registers in 8 chains
   * - density
     - tile 30.05% to 53.12% on its own layers; top windows over the L at least 26.10%
       (Metal5), the deck's 39 window markers all over the notch
   * - spares
     - tile 24 clusters, farthest register 139 um; top 81 clusters, 195.7 um and 174.5 um in
       the dense units
   * - spare pin access
     - 1,152 of 1,152 tile pins and 3,888 of 3,888 top pins reachable (top d: 3,887, with
       ``spare_020_xor2/B`` shut in, which the spare escape stage then opened)
   * - forward delay cells
     - 241 delay cells on the tile's forward data branches, against 289
   * - stricter antenna reading
     - 0 markers on both GDS files

``make fault-forward-delay-cells`` fails the forward delay cell check on release 1.6's tile
(329 cells), and ``make fault-tile-launch`` fails the launch bound with two delay cells on
``u_tile0``'s clock (release 1.6's layout, all 152 registers over the bound). The top's global
route gate, now at no edge, stopped a route of one of run 035's placements of release 1.6's
netlist without the floorplan's tracks (one Metal4 edge at the feature store's gap).

Release 1.6
~~~~~~~~~~~

``make own-checks`` ran on the layouts of run 032, with the top's parasitics from its sign-off
run. Every check passed:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - result
   * - flat timing
     - func setup +0.333 ns (a port queue's valid flag into bank 4's address register) and
       hold +0.085 ns (``m_axis_det_tready`` into the transfer register); shift setup
       +22.17 ns; the hops between tiles at least +0.654 ns of hold at the fast corner, and
       ``fwd_out_ready``'s cone across a hop +1.472 ns of setup at a gate enable
   * - core skew across the tiles
     - 0.147 ns slow, 0.092 ns fast
   * - clock spread between the tiles
     - clock pins 0.044 ns slow and 0.039 ns fast, chain register means 0.046 ns and
       0.041 ns, against 0.15 ns
   * - IR split, current density
     - tile VSS 0.0516%, top VSS 0.0836%, sum 0.1352%; worst 16.2% of the limit, 15.0% within
       20 um of the SRAMs
   * - TopMetal2 spacing, channels, tile utilization
     - closest wide pair 27.8 um; 19.20 um and no cell; 0.540 at the floorplan and 0.642
       routed
   * - scan shift of the top
     - 18,790 registers in 8 chains (tile chains 708, 709, 709, 709; core 2,452, 2,453, 2,453
       and 92)
   * - density
     - tile 30.05% to 53.12% on its own layers; top windows over the L at least 26.09%
       (Metal5), the deck's 39 window markers all over the notch
   * - spares
     - tile 24 clusters (2.41%), farthest register 139 um; top 84 clusters (2.74%), 193.8 um
       and 175.4 um in the dense units
   * - spare pin access
     - 1,152 of 1,152 tile pins and 4,032 of 4,032 top pins reachable
   * - stricter antenna reading
     - 0 markers on both GDS files

``make check-pins-top`` with the final LEF (``PIN_CHECK_LEF=build/top/views/allier_top.lef``)
found 0 of 186 pins different from release 1.5's.

Release 1.5
~~~~~~~~~~~

``make own-checks-eco`` of commit ``dd42eee`` ran on the ECO'd top of run 025 (GDS
``99306e9eb4c11237``) with release 1.4's tile and the used-spares list. The top's parasitics for flat timing were the
flow's views, which were newer than sign-off's there. Every check passed:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - result
   * - flat timing
     - func setup +0.067 ns and hold +0.072 ns on the flow's extraction (slow and fast, both
       paths of release 1.4); shift setup +22.28 ns
   * - core skew across the tiles
     - 0.144 ns slow, 0.088 ns fast
   * - clock spread between the tiles
     - clock pins 0.032 ns slow and 0.028 ns fast, chain register means 0.041 ns and
       0.036 ns, against 0.15 ns
   * - IR split, current density
     - top VDD 0.0895%, VSS 0.0902%; worst 20.7% of the limit, 12.4% within 20 um of the SRAMs
   * - TopMetal2 spacing, channels
     - closest wide pair 27.8 um; 19.20 um and no cell
   * - scan shift of the top
     - 18,790 registers in 8 chains (release 1.4: 18,789), core chain 6 at 2,454
   * - density windows over the L
     - every window at least 29.18%; the deck's 39 window markers all over the notch
   * - spares
     - 10 used and 1,484 unused; cover and share of the release list as placed (2.72%,
       193.8 um and 169.2 um)
   * - stricter antenna reading
     - 0 markers on both GDS files
   * - four-state check of the patched RTL
     - 733 checks, no unknown control output after reset
   * - masks against release 1.4
     - Metal2 to Metal4 and Via1 to Via3 alone

The planted lists of ``make fault-eco-spares`` (``spare_049_aoi21`` left off) and
``make fault-eco-scan`` (the flag's flop left off: 18,790 registers on the chains against
18,789 counted) failed their checks, as did ``make fault-eco-masks``. These targets live in
that commit only.

Release 1.4
~~~~~~~~~~~

``make own-checks`` ran on the layouts of run 022 (tile GDS ``d72d7b0868f8a809``), with the
top's parasitics from its sign-off run. Every check passed, the new ``check-tile-spread``
included:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - result
   * - flat timing
     - func setup +0.327 ns (slow, bank 0's read data into the hub's response register), hold
       +0.081 ns (fast, ``s_axis_pix_tdata[0]`` into the builder); shift setup +22.59 ns; hops
       between tiles +1.909 ns setup and +0.611 ns hold
   * - core skew across the tiles
     - 0.142 ns slow, 0.085 ns fast
   * - clock spread between the tiles
     - clock pins 0.036 ns slow and 0.025 ns fast, chain register means 0.039 ns and
       0.033 ns, against 0.15 ns; ``make fault-tile-spread`` on the same layout fails it in
       all eight lines, with ``u_tile1`` 1.386 ns late at its pin and 1.481 ns in its mean
       at the slow corner
   * - IR split
     - VDD 0.1294%, VSS 0.1351% over both levels
   * - current density
     - worst 20.7% of the limit, 12.4% within 20 um of the SRAMs
   * - TopMetal2 spacing, with the fill
     - closest wide pair 27.8 um
   * - channels, tile utilization
     - 19.20 um and no cell; 54.0% and 64.3%
   * - scan shift of the top
     - 18,789 registers in 8 chains, 214 spare flops left out
   * - density of the tile
     - 29.70% to 53.00% on its own layers
   * - density windows over the L
     - every window at least 29.18%; the deck's 39 window markers all over the notch
   * - spares
     - tile 2.36%, 142.2 um; top 2.69%, 193.8 um and 169.2 um
   * - stricter antenna reading
     - 0 markers on both GDS files

``make check-drc-extra`` ran on the top's GDS of release 1.4 in ``build/checks_drc14``: the main
table in 146 s and the maximal table in 5,306 s at four threads, 0 markers in the merged
report of both.

Release 1.3
~~~~~~~~~~~

``make own-checks`` ran in the clean clone of run 019 on the layouts of release 1.3 (tile GDS
``7773821626c573f0``, top GDS ``8219df241d892540``). The flat timing check stopped there on a
spare's open output, whose net the query gives as NULL, and passed once it counted such a
driver as unloaded. Every check passed:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - result
   * - flat timing
     - func setup +0.233 ns (slow, inside ``u_tile1``), hold +0.093 ns (fast, at
       ``m_axis_det_tdata[26]``); shift setup +23.14 ns
   * - core skew across the tiles
     - 0.180 ns slow, 0.078 ns fast
   * - IR split
     - VDD 0.1302%, VSS 0.1359% over both levels
   * - current density
     - worst 19.0% of the limit, 14.4% within 20 um of the SRAMs
   * - TopMetal2 spacing, with the fill
     - closest wide pair 27.8 um
   * - channels, tile utilization
     - 19.20 um and no cell; 54.0% and 69.6%
   * - scan shift of the top
     - 18,789 registers in 8 chains, 218 spare flops left out
   * - density of the tile
     - 29.99% to 53.00% on its own layers
   * - density windows over the L
     - every window at least 28.74%; the deck's 38 window markers all over the notch
   * - spares
     - tile 2.17%, 142.2 um; top 2.78%, 194.5 um and 172.5 um
   * - stricter antenna reading
     - 0 markers on both GDS files

Release 1.2
~~~~~~~~~~~

``make own-checks`` on the layout of run 014 (``build/top`` with the tile of release 1.0,
sign-off runs ``build/signoff/allier_top`` and ``build/signoff/allier_tile``) passed every
check in 1,295 s (21 min 35 s, log ``build/own_checks_12.log``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, func
     - setup +0.050 ns slow and +2.421 ns fast, hold +0.249 ns slow and +0.030 ns fast, TNS 0
   * - flat timing, scan_shift
     - setup +23.02 ns slow and +27.01 ns fast (on ``scan_en`` into tile 3), hold +0.249 and
       +0.030 ns, TNS 0
   * - core skew across the tiles
     - 0.184 ns slow, 0.095 ns fast
   * - IR split
     - top 0.090% VSS; with the tile 0.129% VDD and 0.127% VSS
   * - SRAM grid current
     - at most 12.3% of the limit within 20 um of the SRAMs
   * - TopMetal2 spacing
     - closest wide pair 27.8 um
   * - channels, pin alignment, tile utilization
     - 19.20 um with no cells; 287 of 287 east pins on their partner's track
   * - scan shift through every chain
     - 8 chains, 18,789 registers (chains 4 to 6 2,452, 2,452 and 2,453)
   * - stricter antenna reading
     - no marker on the top's GDS nor on the tile's

The flat timing takes the top's parasitics from its slow view, which scales the flow's
extraction by 1.12. Its worst setup path, from ``u_feature_store.config_upper[3]`` into
``u_regs.read_data[19]``, has +0.050 ns there, where sign-off's own extraction gives the
top's worst path +0.239 ns. In release 1.1 both read +0.223 ns. The worst hold path is the one
that run 014 describes, into a feature macro's data pin.

Release 1.1
~~~~~~~~~~~

``make own-checks-eco`` on the layout of run 010 (``build/eco/top`` with the tile of release
1.0, sign-off run ``build/signoff/allier_top_eco1``) passed every check in 1,594 s (log
``build/eco_own_checks.log``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, func
     - setup +0.223 ns slow and +2.468 ns fast, hold +0.230 ns slow and +0.085 ns fast, TNS 0
   * - flat timing, scan_shift
     - setup +26.00 ns slow and +28.26 ns fast, hold +0.230 and +0.085 ns, TNS 0
   * - core skew across the tiles
     - 0.238 ns slow, 0.135 ns fast
   * - IR split
     - top 0.090% VDD and 0.103% VSS; with the tile 0.129% and 0.140%
   * - SRAM grid current
     - at most 18.4% of the limit
   * - TopMetal2 spacing
     - closest wide pair 27.8 um, in the DEF and the GDS
   * - channels, pin alignment, tile utilization
     - 19.20 um with no cells; 287 of 287 east pins on their partner's track; 54.0% and 67.1%
   * - scan shift through every chain
     - 8 chains, 19,143 registers (chain 4 2,565 and chain 5 2,581)
   * - stricter antenna reading
     - no marker on the ECO's top GDS nor on the tile's
   * - four-state check of the patched RTL
     - pass

Release 1.0
~~~~~~~~~~~

The figures below are from ``make own-checks`` (log ``build/checks/own_checks.log``) on the
top's final files of the flow run that wrote ``build/top/6_final.*`` at 03:30 (sha256 of
``6_final.v`` 16203fe4, ``6_final.def`` b1f2edbb, ``6_final.gds`` aa14b7c1), the tile's
signed-off run 004 (``build/tile/6_final.def`` 58da9063, views netlist 99db51cd), and the top's
sign-off run on that DEF in ``build/signoff/allier_top`` (verdict OPEN, gatesim pending). The
top's parasitics came from that run's extraction.

Flat timing, core skew and the antenna check were run again on the same files as kept for
run 006 (``build/top_006``, ``build/tile_006``, with the hashes above), with the top's
parasitics from sign-off's run 006 (``build/signoff/run006/allier_top``), after the changes
described in their sections. Those rows and the tables below come from these commands::

    make check-flat-timing check-core-skew CHECK_OUT=build/checks_dev/flat006 \
        CHECK_TOP_NETLIST=build/top_006/6_final.v CHECK_TOP_VIEWS=build/top_006/views \
        CHECK_TOP_SIGNOFF=build/signoff/run006/allier_top CHECK_TILE_VIEWS=build/tile_006/views
    make check-antenna-strict CHECK_OUT=build/checks_dev/run006 \
        CHECK_TOP_GDS=build/top_006/6_final.gds CHECK_TILE_GDS=build/tile_006/6_final.gds

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figures
   * - flat timing
     - pass
     - see the tables below; no loaded net without parasitics at the top, in the tile or
       flat; 407, 0 and 250 drivers of unloaded nets
   * - core skew
     - pass, aim met
     - 0.195 ns slow, 0.120 ns fast; the top's own registers 0.168 and 0.089 ns (0.181 slow
       while the SRAMs' clock pins were counted with them)
   * - IR drop split
     - pass
     - VDD 0.0345 % tile + 0.0890 % top = 0.1235 %; VSS 0.0389 % + 0.0938 % = 0.1328 %
   * - current density
     - pass
     - worst 16.3 % of the limit (Metal1 cell pin, VSS); within 20 um of the SRAMs 13.3 %;
       Metal5 straps 12.9 %, TopVia1 7.7 %, TopMetal2 0.0 %
   * - TopMetal2 spacing
     - pass
     - 48 lines, all 10 um wide; closest pair 27.8 um, in the DEF and in the GDS
   * - channels
     - pass
     - three channels of 19.20 um, no cells; 287 east pins paired on their partner's track
   * - tile utilization
     - pass
     - floorplan 0.540 (target 0.54 +- 0.01), final 0.662 without fill
   * - scan shift at the top
     - pass
     - chains 0 to 3: 2,832, 2,836, 2,836, 2,836; chains 4 to 7: 2,564, 2,565, 2,565, 92;
       19,126 registers in all
   * - stricter antenna check
     - pass
     - no marker on the tile or the top; the probe gave its expected nets with both decks

Flat timing by mode and corner (ns; TNS 0 everywhere):

.. list-table::
   :header-rows: 1

   * - session
     - setup WNS
     - hold WNS
     - worst chain hold
     - worst hub hold
     - worst SRAM hold
   * - ``func`` slow
     - +0.251
     - +0.238
     - +2.713
     - +1.110
     - +0.238 (``u_hub.bank_write_data[9]`` to ``g_bank[0]`` ``A_DIN[9]``)
   * - ``func`` fast
     - +2.402
     - +0.059
     - +1.052 (``u_tile1/ret_out_data[32]`` to ``u_tile0``)
     - +0.369 (``u_hub.credit[14]`` to ``u_tile3``)
     - +0.059 (``u_hub.g_bank[3].u_arbiter.bank_enable`` to ``g_bank[3]`` ``A_MEN``)
   * - ``scan_shift`` slow
     - +25.970
     - +0.238
     - +2.713
     - +1.110
     - +0.238
   * - ``scan_shift`` fast
     - +28.232
     - +0.059
     - +1.052
     - +0.369
     - +0.059

Where the worst path of each session lies (ns):

.. list-table::
   :header-rows: 1

   * - session
     - setup WNS
     - worst setup path
     - hold WNS
     - worst hold path
   * - ``func`` slow
     - +0.251
     - top, ``u_regs.access_write`` to ``u_regs.read_data[8]``
     - +0.238
     - top, ``u_hub.bank_write_data[9]`` to ``g_bank[0]`` ``A_DIN[9]``
   * - ``func`` fast
     - +2.402
     - top, port ``m_axis_det_tready`` to ``u_scheduler.u_detections.word[3][30]``
     - +0.059
     - top, ``u_hub.g_bank[3].u_arbiter.bank_enable`` to ``g_bank[3]`` ``A_MEN``
   * - ``scan_shift`` slow
     - +25.970
     - top into ``u_tile0``, port ``scan_in[3]`` to ``u_tile0/ret_out_data[93]`` (scan input)
     - +0.238
     - top, as in ``func``
   * - ``scan_shift`` fast
     - +28.232
     - ``u_tile3`` to the top, ``u_tile3/g_port[3].u_port.g_entry[5].value[11]`` to port
       ``scan_out[3]``
     - +0.059
     - top, as in ``func``

The whole-design WNS equals sign-off's for the top (setup +0.251, hold +0.059 ns), so the
worst paths lie in the top's own logic. Inside the tiles the worst setup slack is +0.659 ns
in ``func`` at the slow corner (``u_combiner.a_corner[22]`` to ``u_combiner.b_rect_sum[19]``,
alike in all four), and the worst hold slack +0.107 ns at the fast corner, on a scan path
between two of the combiner's stage sums. In ``func`` at the slow corner the worst setup paths
of the groups are +1.443 ns between tiles (``u_tile0/u_ret_buffer.skid_empty`` to ``u_tile1``),
+1.604 ns from a tile's corner port into the hub, and +0.658 ns from a feature store SRAM to
its read register. The chain hold margin of +1.05 ns at the fast corner stands on top of the
0.6 ns of skew that the tiles' input budgets allow (review finding R11).

The stricter antenna check leaves no marker on either level, but with little margin. We ran
the same deck once more by hand with the limits of Ant.b and Ant.d at a quarter (50 and 5),
which is not part of the check, and summed its reports with ``scripts/antenna_summary.py``
(``build/checks_dev/try/quarter_tile.summary`` and ``quarter_top.summary``). About 3,600
nets of the top and 590 of the tile exceed a quarter of Ant.b, none of Ant.d. The highest
ratios are:

.. list-table::
   :header-rows: 1

   * - net
     - where
     - ratio
     - from
   * - ``u_tileK/net147``
     - inside each tile
     - 199.4 (the same in the tile alone)
     - Metal3
   * - ``net5180``
     - top
     - 199.3
     - Metal5
   * - ``u_tileK/_02765_``
     - inside each tile
     - 199.2
     - Metal3
   * - ``net13484``
     - top
     - 198.3
     - Metal3
   * - ``g_bank[2].u_bank.read_data[6]``
     - top
     - 198.1
     - Metal4
   * - ``u_tile1/fwd_in_data[50]``, also in ``u_tile2`` and ``u_tile3``
     - top net from the west neighbour into a forward-chain pin
     - 191.2 (150.7 in the tile alone)
     - Metal3
   * - ``u_tile3/ret_in_data[97]``
     - top net into the return-chain pin at the east end
     - 181.8 (105.8 in the tile alone)
     - Metal3

The nets into the tiles' pins gain ratio at the top, so the top's wires up to Metal3 reach
the gate before its driver is joined. Gates inside the SRAMs reach 122.8 at Metal2, in the kit's own
macro layout.

The earlier finals of 02:59 and 03:10 were checked as they appeared. The one of 02:59 failed
two of these checks:

* In the final of 02:59 all 83 output ports of the top had no driver. The scan check saw no
  known value on any ``scan_out`` in 5,120 cycles, and flat timing reported the ports' nets as
  undriven. The port buffers were present in that run's ``3_place.odb`` and gone from its
  ``4_cts.odb`` on. The runs of 03:10 and 03:30 have them again.
* Flat timing on that netlist read the views' SPEF of 02:52, which lacked many of its nets
  (4,592 drivers unannotated) and gave a setup WNS of -2.835 ns. The check now refuses top
  parasitics older than the top's netlist.

Failing demonstrations
----------------------

Each check was run once on a deliberately altered copy of the 03:30 files under
``build/checks/fault/`` (not kept in the repository), with ``CHECK_OUT`` there too
(``build/checks/fault/faults.log``).

.. list-table::
   :header-rows: 1

   * - check
     - altered copy
     - result
   * - flat timing
     - ``6_final.v`` with two ``sg13g2_dlygate4sd3_1`` in series on the clock of ``u_tile1``
       (``clock_delay.v``, its time stamp kept so that the SPEF stays newer)
     - fail: ``func`` slow setup -0.042 ns, hold -0.439 ns; fast hold -0.231 ns
   * - core skew
     - the same netlist
     - fail: 1.587 ns slow, 0.639 ns fast
   * - IR drop split
     - the top's ``report.json`` with ``drop/VDD`` raised to 2.5 %; and no top report at all
     - fail: top VDD 2.5000 % (at most 2.0); the missing report stops the check
   * - current density
     - the top's ``VDD.current.csv`` with every current times 8
     - fail: 128.4 % on a Metal1 pin, 10 segments and vias over; Metal5 103.6 %
   * - TopMetal2 spacing
     - ``6_final.def`` with the VSS strap at y = 106.94 um widened from 10 to 57.6 um
     - fail: 4 edge pairs at 4.000 um
   * - channels
     - ``6_final.def`` with ``_30455_`` moved into the first channel and ``u_tile2`` 2.4 um east;
       the tile's DEF with ``fwd_out_data[0]`` one track up
     - fail: 1 cell in the first channel, the second 21.60 um wide; 1 pin pair off track
   * - tile utilization
     - ``2_3_pdn.def`` with every twelfth cell removed
     - fail: floorplan utilization 0.495
   * - scan shift at the top
     - ``6_final.v`` with bit 3 of ``u_tile1``'s ``scan_in`` tied to 0
     - fail: chain 3 does not pass the pattern; the other seven pass

The annotation steps of flat timing and the antenna check were shown failing in the same way
on copies of run 006's files under ``build/checks_dev/fault/`` (logs ``flat_top.log``,
``flat_tile.log`` and ``ant_*.log`` there).

.. list-table::
   :header-rows: 1

   * - check
     - altered copy
     - result
   * - flat timing
     - the top's slow SPEF without the entry of ``_01117_`` (``u_tile0/fwd_out_data[89]`` into
       ``u_tile1``), given as ``FLAT_TOP_SPEF_slow_1p08V_125C``
     - fail in both slow sessions: no parasitics in the top on ``u_tile0/fwd_out_data[89]``;
       the flat step alone still found every loaded net annotated
   * - flat timing
     - the tile's slow SPEF without the entry of ``fwd_in_data[89]``, in a copy of the tile's
       views given as ``CHECK_TILE_VIEWS``
     - fail in both slow sessions: no parasitics in the tile on ``fwd_in_data[89]``; again
       nothing at the flat step
   * - antenna
     - a copy of the kit's ``antenna.drc`` with ``>=`` for ``>`` in the diode test, given as
       ``ANTENNA_DECKS``; and a deck on which no substitution applies
     - fail: the derivation did not apply, ``put('has_diode', 0)`` found 0 times
   * - antenna
     - ``KLAYOUT=true``, so that no report is written; and the tile's report cut off after
       2,000 bytes, given to ``scripts/antenna_summary.py`` directly
     - fail: cannot read the report (file missing at the probe; XML parser error)
   * - antenna
     - the probe layout renamed ``allier_tile``, given as ``CHECK_TILE_GDS``
     - fail: 14 markers on 2 nets, ``probe_bare`` and ``probe_diode_metal2``, ratio 492.3 from
       Ant.b_Metal1 up

Open points
-----------

* The flat sessions time the top's port budgets from the mean clock arrival of all
  registers of ``clk``, the tiles' included, where sign-off counts the top's registers only.
  The difference is the few tens of picoseconds between the two means, and touches only the
  top's own ports.
* The current density check took 89 vias on VDD and 19 on VSS as one cut because no DEF via
  lay near their nodes. That is pessimistic, and the worst via is still at 2.4 % of its limit.
* The core skew covers the rising-edge registers of ``clk``. The registers of ``cfg_clk``
  (chain 7) are outside it.
* The TopMetal2 check reads the DEF's special pins as placed in orientation N and fails on
  any other.
* The stricter antenna reading passes at 199.4 of 200 on the tile and 199.3 at the top, so a
  small change of the routing can tip it over. It must be repeated on every new layout.
* The antenna summary names a net by the first named wire it reaches from the gate. A gate
  that reaches none within 30 um, such as one inside an SRAM, is named by the instances that
  hold it. On run 006 no marker of the check needed a name, so the naming was tried on the
  probe and on the quarter-limit run only.
* Where a diode joins a net, the stricter reading counts that layer and those above it as
  zero, and does not judge them against the limits with a diode (Ant.e 20,000, Ant.f 500).
  So it is not tighter than the kit's reading in every respect. No ratio seen here comes
  near those limits (metal at most 199.4, no via over 5).
