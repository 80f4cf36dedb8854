Allier-IIE specification
========================

Allier-IIE is the face-detection engine of a security-camera SoC. It builds the 20-bit
integral image of 128-column luma stripes, keeps the last 32 rows in a banked band store,
and runs a Haar cascade of up to 512 features over 24x24 windows on four identical
classifier tiles. It is implemented in IHP SG13G2 in two speed grades, 137 MHz and 150 MHz
(Clocks, resets and test), as two levels:
``allier_tile`` (hardened, four copies ``u_tile0`` to ``u_tile3`` from west to east) and
``allier_top`` (the L-shaped top with 21 SRAMs). The behaviour at the ports is given in the
interface (Allier-IIE interface), and this document gives the structure behind it.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - level
     - clock
   * - integral builder and line store
     - ``allier_builder``
     - top
     - clk
   * - band store, 16 banks
     - ``allier_band_bank`` (x16)
     - top
     - clk
   * - bank crossbar (hub)
     - ``allier_hub``
     - top
     - clk
   * - feature store and sequencer
     - ``allier_feature_store``
     - top
     - clk
   * - window scheduler
     - ``allier_scheduler``
     - top
     - clk
   * - registers and core side of the configuration handshake
     - ``allier_regs``
     - top
     - clk
   * - AXI4-Lite slave
     - ``allier_axil_slave``
     - top
     - cfg_clk
   * - reset synchronisers
     - ``allier_reset_sync`` (x2)
     - top
     - own clock
   * - classifier tile
     - ``allier_tile`` (x4)
     - tile
     - clk

Wrappers: ``allier_sram_1p_256x32``, ``allier_sram_1p_256x64`` and
``allier_sram_2p_256x32`` hold the kit's macros (``*_DLY`` tied to 1, BIST inputs inactive)
and the read-data register beside each macro. ``allier_clock_gate`` holds
``sg13g2_slgcp_1`` with its test enable on ``scan_en``. ``allier_sync`` is the two-flop
synchroniser used by the reset synchronisers.

The package ``allier_pkg`` holds the sizes. ``LANES`` (lanes per tile) is 10, and a group is
``4 * LANES`` = 40 windows. The first synthesis gave 8,749, 9,042 and 9,949 cells a tile at
6, 8 and 10 lanes (the cell-count record of the runs), so 10 comes nearest the estimate of
14,000.

Integral builder
----------------

The builder takes one pixel a cycle. It keeps a running row sum and adds it to the value of
the row above, read from the line store (``RM_IHPSG13_2P_256x32_c2_bm_bist``). Row y writes
half ``y[0]`` of the line store and reads half ``~y[0]``, so a read and a write never meet on
one address. Row 0 of a stripe reads zero as the row above. Each result I(x, y) is put on the
band write bus, which is broadcast to all 16 banks.

The pipeline is: the pixel is registered and the line-store read is issued; the macro reads;
the row-above value is registered beside the macro; the sum is registered; the sum goes onto
the write bus register and into the line store. A row is complete once its column-127 write
has been registered at its bank.

Band store
----------

Sixteen ``RM_IHPSG13_1P_256x32_c2_bm_bist`` banks hold a circular band of 32 rows by 128
columns. Column x is in bank ``x[3:0]`` at word ``{y[4:0], x[6:4]}``. Bits 19:0 are used.

Band lifetime. A window at origin row y0 reads rows y0 - 1 to y0 + 23. Its stage 0 may start
once row y0 + 23 is complete. The builder may start row r only if ``r <= y_oldest + 30``,
where ``y_oldest`` is the smallest origin row of any live window (queued, in the pool or
running), or the next origin row that the scheduler will issue if none is live. This keeps
row y_oldest - 1 in the band.

Bank crossbar
-------------

Each tile has four corner ports, so the hub has 16 ports and 16 banks. Each port has an
in-order queue of 4 entries, and each bank a round-robin arbiter that grants one queue head a
cycle. A builder write to a bank takes that bank's cycle, and the refused heads replay in the
next cycle. The tile holds one credit per queue entry, and a credit returns when its queue
head is granted.

These are all the registers on the route, one per step:

1. The tile registers the request at its corner-port output (edge 0).
2. The hub registers the request in the port queue (edge 1).
3. The arbiters grant. The bank's address, enable and write data are registered (edge 2),
   and so is the credit.
4. The SRAM captures the address (edge 3).
5. The data is registered beside the bank (edge 4).
6. The port's 16:1 return mux selects its bank, and the data is registered (edge 5).
7. The tile registers the data at its corner-port input (edge 6).

A corner read therefore takes 6 cycles without contention, within the bound of 7. The credit
loop is 4 cycles (request at edge 0, granted at 2, credit registered in the tile at 3, used
at 4), so 4 credits sustain one request a cycle on every port.

Classifier tile
---------------

Chain. The forward chain carries load beats and feature beats from west to east, and the
return chain carries result beats from east to west. Each has valid, data and a ready that is
registered in the receiving tile, so each tile has a two-entry input buffer. Tile 3's
forward outputs are left open with ``fwd_out_ready`` tied to 1, and its return inputs are
tied to idle.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - side
   * - ``fwd_in_valid``, ``fwd_in_kind``, ``fwd_in_data``, ``fwd_in_ready``
     - 1, 1, ``FWD_W``, 1
     - west
   * - ``fwd_out_valid``, ``fwd_out_kind``, ``fwd_out_data``, ``fwd_out_ready``
     - 1, 1, ``FWD_W``, 1
     - east
   * - ``ret_in_valid``, ``ret_in_data``, ``ret_in_ready``
     - 1, ``RET_W``, 1
     - east
   * - ``ret_out_valid``, ``ret_out_data``, ``ret_out_ready``
     - 1, ``RET_W``, 1
     - west
   * - ``scan_in[3:0]`` / ``scan_out[3:0]``
     - 4 / 4
     - west / east
   * - ``cp_req_valid[3:0]``, ``cp_req_bank[15:0]``, ``cp_req_addr[31:0]``
     - port p in bits 4p+3:4p and 8p+7:8p
     - north
   * - ``cp_rsp_valid[3:0]``, ``cp_rsp_data[79:0]``, ``cp_credit[3:0]``
     - port p data in bits 20p+19:20p
     - north
   * - ``clk``, ``rst_n``, ``scan_en``
     - 1 each
     - north

``FWD_W`` is the larger of 144 and ``15 * LANES + 4``, and ``RET_W`` is ``12 * LANES + 4``.

A load beat (``kind`` = 0) carries the windows of one tile. Lane l takes bits
``15l + 14 : 15l`` as {valid, first_row, first_col, row_slot[4:0], x0[6:0]}, and bits
``15 * LANES + 3 : 15 * LANES`` give the start lane. A feature beat (``kind`` = 1) carries the
128-bit feature word in bits 127:0 and the stage threshold in bits 143:128. A result beat
carries lane l in bits ``12l + 11 : 12l`` as {pass, score[10:0]} and the tile's largest
corner latency for the group in bits ``12 * LANES + 3 : 12 * LANES``.

A group is sent as four load beats, for tiles 0, 1, 2 and 3 in that order, and then the
stage's feature beats. A tile takes the first load beat that follows a feature beat (or a
reset) and forwards the later ones. It takes a feature beat, and forwards it east in the same
cycle, when one of its two feature contexts is free and its forward output can take the beat.
A load beat is taken only when the tile has no feature in progress and has sent its result.

Issue. For each feature the tile walks a list of items, one per used rectangle and lane:
rectangles in order, and within a rectangle the lanes from the start lane upward, modulo
``LANES``. A feature with no nonzero weight code uses rectangle 0 with weight 0. Port c
carries corner c of every item, which is request number ``4 * item + c``, so the four ports
carry equal shares at any lane count. Ports 2 and 3 start each group one item behind ports 0
and 1, so a tile's four requests in one cycle fall in four columns (corners c0 and c2 of one
item share a column). A request is null, and is not sent, for an invalid lane or for a corner
in row -1 or column -1. A port sends a real request when it holds a credit and its return
queue has room (8 entries, counted from issue to use). Each port moves on to the next feature
as soon as it has finished the current one and the next context is loaded.

A beat takes two cycles to cross a tile (its input register, then its output register), so
tile k starts each feature 2k cycles after tile 0. The scheduler gives tile k the start lane
``START_STEP * k mod LANES``, with ``START_STEP`` = 2 at 10 lanes and 4 at 8. A group in one
row then reads sixteen different banks in each cycle whenever every rectangle has an odd
width, apart from the cycles where a port moves from one rectangle or feature to the next.
This does not hold at 6 lanes, and a rectangle of even width puts all sixteen requests on
the eight banks of one column parity. The reference model's study (Allier-IIE reference
model) gives the conflict rate on a realistic cascade.

Combine. The combiner takes one item a cycle, once all four port queues hold its corner or
know it is null. It forms ``R = d3 - d1 - d2 + d0`` modulo 2\ :sup:`20`, weights it, and adds
it into the lane's 22-bit accumulator. After the lane's last rectangle it picks the leaf,
updates the saturating stage sum, and at stage end forms pass and score. After the stage's
last lane the tile sends its result beat west, ahead of any result that it forwards from the
east. A context is free once the combiner has finished it.

Feature store and sequencer
---------------------------

Four ``RM_IHPSG13_1P_256x64_c2_bm_bist`` hold the features. Macros 0 and 1 hold the low and
high halves of features 0 to 255, and macros 2 and 3 those of features 256 to 511. The
sequencer reads the stage's features in order from ``STAGE_FIRST[s]``, at most one a cycle,
and stops after the first one with the stage-end flag set, or after feature 511, which it
treats as a stage end. It adds the stage threshold to the stage-end beat. When enable is
cleared in mid-stage it marks its next beat as the stage end, and the results of that group
are dropped.

Window scheduler
----------------

The scheduler runs one group at a time: it gathers up to ``4 * LANES`` windows, sends their
load beats, starts the sequencer on their stage, and takes the four result beats. Windows
that pass go back into a pool of 64 entries (x0, y0, stage) with the next stage, or, after the
last stage, to the detection FIFO (4 entries). It takes a result lane only when the FIFO has
room, so a held-off output stalls the return chain and loses nothing.

It chooses the next group as follows.

1. The deepest stage with a full group in the pool.
2. Otherwise new stage-0 windows in raster order (x0 = 0, 2 ... 104, then y0 + 2), if the
   pool has room for a full group of survivors, once a full group is ready or the stripe is
   being flushed.
3. Otherwise a partial group of the deepest stage in the pool, if the pool has no room for
   new windows, if the builder is held by the band lifetime, or if the stripe is being
   flushed.
4. Otherwise it waits.

A ``tuser`` beat held at the builder, or ``CTRL.flush``, starts a flush. The stripe has
drained when the builder has finished the row in progress (zero fill included), no origin is
ready, the pool is empty and no group is running. The new stripe
then starts at row 0.

Registers and configuration handshake
-------------------------------------

Every register lives in the core domain, in ``allier_regs``, so a configuration reset changes
none of them. The AXI4-Lite slave in the ``cfg_clk`` domain turns each access into a
four-phase request to the core (request, acknowledge, request low, acknowledge low). The
clocks are related, so these are timed as synchronous paths. Each level is held for at least
two ``clk`` cycles because ``cfg_clk`` samples every other ``clk`` edge. The core captures the
address and data at the edge where it sees the request, so an access is performed whole or
not at all. The slave also samples the core reset two ``clk`` stages ahead of the core's
logic, ends an access in progress with SLVERR when it sees it, and accepts nothing new until
the core reset has ended. Its readies come from ``cfg_clk`` registers, so the two stages let
them fall before the core's logic is reset at either phase of ``cfg_clk``.

Release 1.1 adds ``DETECTIONS`` at word 0x005 (interface, "Register map"). A register in
``allier_regs`` takes the detection port's handshake (``m_axis_det_tvalid`` and
``m_axis_det_tready``) at every edge, because ``tready`` arrives 3.6 ns into the cycle and a
16-bit increment behind it would not close at the slow corner. A 16-bit count beside
``LATENCY`` adds the registered handshake at the next edge and stops at 0xFFFF. A write to the
register loads the count with the registered handshake, so a transfer at the clearing edge is
kept. The count is read and cleared through the same handshake as every other register, and
the core reset clears it.

Release 1.5 adds ``STATUS.det_overflow`` in bit 2 (RO / W1C, reset 0), so that software can
tell a count of 65,535 from one that lost transfers. A register beside the count is set at the
edge at which the registered handshake is 1, the count is 0xFFFF and no write to
``DETECTIONS`` is taken, which is the edge at which a transfer is not counted. A transfer
registered at the edge of a clearing write is counted after the clear and does not set it. A
write to ``STATUS`` with bit 2 set clears it, and a transfer lost at the same edge wins over
the clear, as a new line error does for ``line_error``. A write with bit 2 clear and a write to
``DETECTIONS`` leave it. The core reset clears it, and a configuration reset alone leaves it,
as it leaves the count. It is read in bit 2 of ``STATUS`` through the same handshake, and
releases up to 1.4 read 0 there.

Clocks, resets and test
-----------------------

``clk`` drives the tiles, the hub, the builder, the scheduler, the registers and all 21
SRAMs. ``cfg_clk`` drives the AXI4-Lite slave only. Each reset passes a two-flop synchroniser
of its own clock, which ``test_mode`` bypasses. The core reset then passes two more ``clk``
stages. The AXI4-Lite slave takes it after the synchroniser, so that its readies are 0 before
the core's logic is reset. The registers whose outputs leave the core's reset domain (the core
side of the configuration handshake, the feature store's macro controls, the pixel input
buffer with its ready and the detection queue's occupancy) take the reset at a clock edge from
the last two stages, at the same edges as the rest of the core, and the slave's ``request``
and ``request_write`` take the configuration reset the same way. No path then leaves a reset
domain through a register's set or clear pin, whose arc to the output the timer leaves out
unless asked (own checks, "Reset arcs"). The tiles take the core reset after the last stage.
The chain registers, the lane accumulators and the scheduler pool are clock-gated, and so is
every register of the top that holds its value through a load enable in groups of eight bits
or more: the hub's port queues, arbiter masks, bank addresses and shared write data, the
scheduler's group store, pool state, forward beat, return buffer, result scores and
detection words, and the feature store's write data. Each gate opens on an early superset of
its registers' load condition, and the load condition stays in the RTL. Scan shift runs both
clocks at 25 MHz with ``scan_en`` = 1 and ``test_mode`` = 1.

``cfg_clk`` is ``clk`` divided by two upstream, with rising edges aligned. Since release 2.0
one layout of each level serves two speed grades. It is closed at 150 MHz and signed off
at both.

.. list-table::
   :header-rows: 1

   * - grade
     - ``clk``
     - ``cfg_clk``
     - paths between the clocks
   * - 137 MHz
     - 7.30 ns
     - 14.60 ns
     - 7.30 ns
   * - 150 MHz
     - 6.666 ns
     - 13.332 ns
     - 6.666 ns

Both grades keep the setup uncertainty of 0.22 ns, the hold uncertainty of 0.05 ns, 5% OCV,
the slow and fast corners, scan shift at 25 MHz and the external delays, which do not scale
with the period (pixel 2.6 ns, detection 3.6 ns, AXI4-Lite 6.6 ns against ``cfg_clk``, scan
10 ns in shift). The function, the cycle behaviour at every port and the throughput in
cycles are the same in both grades. The constraints name the grade in ``GRADE``, and the
periods are set once, in ``constraints/grades.tcl``.

RTL freeze
----------

The RTL was frozen at commit ``017dd56``, after the first whole sign-off of both levels.
Coverage then stood at 99.4% of lines and 98.4% of branches in the tile and 98.5% and 97.4%
at the top, and it is checked in CI from then on. A later RTL change needs a reason from a
report, a review finding or a failing test, and is listed with it in the run records.
Release 1.1 changed the RTL once, by the ECO that adds ``DETECTIONS``, kept then as a patch
of the frozen files. Release 1.2 merges that patch into the RTL (commit ``abd78bd``), takes out
the 354 registers that the function does not need and puts registers that hold behind clock
gates (commits ``40cd09b``, ``b5d68cc`` and ``065855c``). Its RTL is frozen at commit
``065855c``, once the top's bench, coverage and mutants passed and every changed unit was
proved equal to release 1.1's RTL. In functional mode it behaves at the ports as release 1.1, cycle for cycle. The
scan chains are shorter, so their lengths and order change.

Release 1.5 changed the RTL once more, by the ECO that adds ``STATUS.det_overflow``, kept as a
patch of release 1.4's files. Release 1.6 merges that patch into the RTL unchanged, and later
changes of the top are proved against release 1.5's RTL.
