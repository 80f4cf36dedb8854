Allier-IIE verification
=======================

Allier-IIE is verified at its ports. Two self-checking testbenches drive ``allier_top`` and
``allier_tile`` and judge every detection word, result beat, AXI4-Lite response and corner
latency against the reference model, the interface (Allier-IIE interface) and the tile rules
of the specification (Allier-IIE specification, sections "Classifier tile" and "Bank
crossbar"). Neither bench looks inside the design, overrides a parameter or depends on X, so
both run unchanged on gate-level netlists that start from random flop states.

The order of service inside the top is also checked from inside, by monitors of the bank
arbiters and the window scheduler in ``tb/allier_monitors.sv``. They are bound into the RTL
only in a separate monitor run of the top bench (see "RTL monitors" below), because the
sign-off runs allow no bench that reaches inside the design and their netlists and mutants
are flat.

The expected results are never computed in the bench. ``tests/gen_cases.py`` runs the
reference model with fixed seeds and writes the stimulus and the expected words as hex files
under ``tests/cases``, which the benches read with ``$readmemh``. Running the generator again
gives the same files byte for byte.

Top testbench
-------------

``allier_tb`` holds ``allier_top`` as ``dut``, with ``scan_en``, ``test_mode`` and ``scan_in``
at 0.

Clocking
~~~~~~~~

``clk`` has the period given by ``+period_ns`` (7.3 ns when absent). ``cfg_clk`` toggles on
every rising edge of ``clk``, so it has twice the period and its rising edges coincide with
every other rising edge of ``clk``. Bench inputs change at a falling edge of ``clk`` and outputs
are sampled a quarter period later, just before the next rising edge. A handshake seen at that
sample is the transfer of the coming edge. This keeps the bench free of races both in RTL and
in zero-delay netlists. The AXI4-Lite signals change only at the falling edge that follows a
rising edge of ``cfg_clk`` and are sampled before the next rising edge of ``cfg_clk``.

Agents
~~~~~~

* The pixel source plays beats from the case file with a set share of idle cycles. A presented
  beat is never withdrawn, even across a reset.
* The detection sink holds ``m_axis_det_tready`` high, drives it at random with a set share of
  high cycles, applies long hold-offs (low for 100 to 600 cycles, then high for 1 to 40), or
  holds it low.
* The AXI4-Lite master runs one write and one read at a time, which may overlap. W or AW can be
  delayed by a number of cycles, and ``bready`` and ``rready`` can lag the address phase by a
  random number of cycles. When the bench asserts ``cfg_rst_n`` the master drops its valid
  signals and abandons the access, as the system side of the interface would.
* The reset driver lowers ``rst_n``, ``cfg_rst_n`` or both at a falling edge of ``clk`` and
  raises them a given number of ``clk`` cycles later. The first reset of every run holds both
  for 16 cycles, and no output is judged before it.

Checks that run throughout
~~~~~~~~~~~~~~~~~~~~~~~~~~

* ``m_axis_det_tvalid`` stays 1 and ``m_axis_det_tdata`` stays unchanged from a stalled cycle to
  the transfer.
* The outputs behind a reset are 0 from the edge at which the reset takes effect, as the
  reset rules of the interface give it (table below). Every reset of a run is judged, the
  minimum length of 8 ``clk`` cycles included.
* ``s_axis_pix_tready`` is 0 while the bench has ``CTRL.enable`` cleared (from the response of
  the write that clears it, and after a core reset).
* ``bvalid`` and ``rvalid`` never appear with no access outstanding, and ``bresp``, ``rresp`` and
  ``rdata`` hold from a stalled cycle to the handshake.
* Every access checks its response code against the register map, and reads check the value.

A reset pin changes at a falling edge of ``clk``, and the outputs are sampled a quarter period
before every rising edge of ``clk``. An output is checked at an edge by the sample just before
it. For the core reset we count edges as the interface does: edge 0 is the first rising edge
of ``clk`` after ``rst_n`` falls, and again after it rises.

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - reset
     - outputs held at 0
     - checked at
   * - ``rst_n``
     - ``s_axis_pix_tready``, ``m_axis_det_tvalid``
     - every ``clk`` edge from edge 4 after the fall to edge 3 after the rise
   * - ``rst_n``
     - ``awready``, ``wready``, ``arready``
     - every ``cfg_clk`` edge from edge 4 after the fall to edge 6 after the rise, and the
       ``clk`` edges between them
   * - ``cfg_rst_n``
     - ``awready``, ``wready``, ``arready``
     - every ``clk`` edge after the 2nd ``cfg_clk`` edge after the fall, up to the 3rd
       ``cfg_clk`` edge after the rise

The core is in reset after edge 3, so its outputs are 0 from edge 4, and the reset ends after
edge 3 of the release. The AXI4-Lite slave sees the core reset after edge 1. Its readies are
registers of ``cfg_clk``, and they are 0 at every ``cfg_clk`` edge from edge 4 and may be 1
again only from the first ``cfg_clk`` edge after edge 6 of the release. For the configuration
reset the check ends one edge after the slave leaves its reset, because its readies are
registers that change at the next edge.

Detections are compared per stripe. The words received in a phase are cut into consecutive
runs, one per expected stripe and as long as that stripe's list, and each run must equal its
list as a multiset. This accepts any order inside a stripe and fails any word that leaves
before a word of an earlier stripe, or is lost, duplicated or extra. After the last expected
word the bench waits for ``STATUS.busy`` = 0 and 200 more cycles before it counts the words.

Runs
~~~~

Every run ends with ``BENCH PASS`` only if it made checks and none failed. Each test has a
cycle watchdog from its start (400,000 for ``workload``, 600,000 for ``reset_sweep``,
1,000,000 for ``saturation``, 150,000 otherwise), and every wait inside a run has its own
limit, so a hang ends in ``BENCH FAIL`` with the reason. A run can be given another seed with
``+seed=N``.

Sign-off allows twelve runs, so three tests run as a second part of the run whose subject they
share, after that run's own test:

.. list-table::
   :header-rows: 1

   * - run
     - second part
   * - ``stripes``
     - ``empty_rects``
   * - ``malformed``
     - ``flush_beats``
   * - ``reset_core``
     - ``reset_readies``

Before the second part both resets are held for 16 cycles, as at the start of a run, and the
agents return to their defaults. A beat that the first part left presented is taken and
discarded with the block enabled, and a second reset closes any stripe that it opened. The
second part is seeded as its own run would be (with N + 1 under ``+seed=N``), and the log
gives each part's checks and errors. A part that makes no check fails the run. Each of the
three can still be run alone with its own ``+test=``.

.. list-table::
   :header-rows: 1
   :widths: 12 50 38

   * - run
     - stimulus and checks
     - interface rules covered
   * - ``workload``
     - Three 48-row stripes, 12-stage cascade from the model's realistic generator, scale tag 3,
       3 % idle input cycles and random ``tready`` (90 % high), flush at the end. Exact
       detections per stripe, ``STATUS`` = 0 at the end. Prints ``FIGURE cycles`` from the first
       pixel to the later of the last detection and the read that sees ``busy`` = 0.
     - Pixel input, Windows and the cascade, Detection output
   * - ``peak``
     - A 24-row stripe with one stage of back-to-back two-rectangle features, all windows
       passing (stage threshold -32768). The features have odd widths and were chosen with the
       model's conflict check so that the first group (x0 = 0 to 62, y0 = 0) meets no bank
       conflict. The stage runs once with 8 and once with 24 features. Each time is taken from
       the beat that completes row 23 to the last of the 32 detections of that group, and
       ``feat2`` is the difference over 16 features, scaled by 32 / (4 * LANES). The rest of the
       stripe follows after a flush and is checked exactly. ``LATENCY`` is read at the end.
       Four more passes run 8 and 24 features of three rectangles and of one rectangle,
       whose rectangles share the columns of one conflict-free rectangle. The walk covers the
       used rectangles only, one item a cycle, so three rectangles must take exactly
       16 * 3 * LANES cycles more (24.0 cycles a feature on 32 windows, 480 measured). One
       rectangle is shorter than the time a tile needs to free a context, which the
       documents do not give, so it is held below the two-rectangle walk (under 16.0 cycles,
       10.4 measured).
     - Detection output, ``LATENCY``; Classifier tile (issue of one and three rectangles)
   * - ``reset_core``
     - ``rst_n`` alone for 24 cycles while a stripe streams, one cycle after a feature-store
       write to an unused feature has been accepted, with the stripe near row 30, column 40.
       The write must end with SLVERR. A read of ``STAGES`` is presented at the first
       ``cfg_clk`` cycle after the release and must return 1. Then every register must read its
       reset value, the interrupted word must be the old or the new one, and the cascade's
       feature words must be intact. After the stage table is rewritten and the block enabled,
       the rest of the interrupted stripe is presented and must give nothing, and a fresh stripe
       must give exactly its detections.
     - Clocks and resets, Pixel input (discard until ``tuser``)
   * - ``reset_cfg``
     - ``cfg_rst_n`` alone for 20 cycles in mid-frame while a read of ``STATUS`` is
       outstanding. The read is abandoned and no response may appear afterwards. ``CTRL`` is
       read at the first cycle after the release and must still show enable. ``STAGES``,
       ``SCALE`` and the stage table must be unchanged, ``busy`` must be 1, and the two-stripe
       frame must complete with exactly the model's detections. Responses are accepted with a
       lag of up to two cycles.
     - Clocks and resets
   * - ``reset_sweep``
     - First measures the cycles from presenting a feature-store write to its response. Then,
       for ``rst_n`` alone, ``cfg_rst_n`` alone and both, one
       minimum-length reset (8 ``clk`` cycles) is asserted at every offset from 0 to that
       length plus one ``clk`` cycles after the write is presented. Under ``rst_n`` alone the
       response must be SLVERR if the write was taken before edge 4 and answered from the
       first ``cfg_clk`` edge after edge 1 on, and OKAY otherwise. Under a configuration reset
       it must be OKAY or none. The word must read back as the old or
       the new value, and as the new one after OKAY. After each point the stage table and the
       word are rewritten and a 24-row stripe must give exactly its detections. Finally each
       kind of reset is asserted once at a random beat of a running stripe. After a
       configuration reset that stripe must still complete exactly, after the others a fresh
       stripe must. The log shows one outcome per offset (O, S or A for OKAY, SLVERR or
       abandoned, then o or n for the old or new word).
     - Clocks and resets (old or new word, SLVERR, no hang)
   * - ``stripes``
     - Two stripes (36 and 30 rows) back to back, a 4-stage cascade calibrated on them so that
       survivors wait in the pool at the change of stripe. The last stage holds only
       rectangles that touch the top or left window edge, and the generator confirms that 21 of
       the 38 edge windows of the second stripe that reach it would change if row -1 or column
       -1 read the band instead of zero. The bench also checks that the second stripe's
       third beat is not taken while more than six detections of the first stripe are still
       to come (the detection queue and the output word cannot hold more), and writes a flush
       while that beat is held.
     - Pixel input (stripe change, flush with a held ``tuser`` beat), Windows and the cascade
       (row -1 and column -1 read zero)
   * - ``holdoff``
     - A 32-row stripe with a 3-stage cascade that every window passes, so full groups of 32
       detections arrive, against long random hold-offs. All 265 detections must arrive once.
     - Detection output
   * - ``conflicts``
     - A 56-row stripe, 4-stage cascade made only of even-width rectangles (widths 2 to 20,
       many of 16), which the model puts in conflict on every cycle of the first group's stage
       0 (about half of the requests retried). The pixel input idles 40 % of cycles so that the
       builder writes into the band while groups read it. Exact detections. Then two directed
       crossbar groups (see "Crossbar timing"), each the first group after a core reset: a
       24-row stripe at full rate, one feature that every window passes, ``LATENCY`` read
       once the first 40 detections are out and held to the figure of the crossbar timing
       (9 and 6), then the flush and the exact 53 detections.
     - Where requests meet (bank conflicts, builder write against window read, two corner
       ports on one bank), ``LATENCY``
   * - ``malformed``
     - Nine beats before the first ``tuser`` (discarded), a line ended by ``tlast`` at column
       70, a line without ``tlast`` followed by three beats up to a ``tlast`` (discarded), and a
       second stripe whose ``tuser`` beat arrives at column 50. The detections of both stripes
       follow the model's stream reading. ``STATUS.line_error`` must be 0 before and 1 after,
       survive a write of 0 and clear on a write of 1.
     - Pixel input (malformed input), ``STATUS``
   * - ``axil``
     - Idle: reset values of every register, write and read-back with unused bits, ``STAGES``
       of 0, 33 and 63 refused, 32 accepted, DECERR and zero data outside the map, ignored
       ``awaddr[1:0]`` and ``wstrb``, W three cycles after AW and AW four cycles after W, write
       and read presented together (the read returns the new value after the write response),
       and the same on a feature word. Enabled with no stripe open: feature access refused.
       Running: feature read and write, stage table, ``SCALE`` and ``STAGES`` writes refused
       with no effect, reads of the tables allowed, ``CTRL``, ``STATUS`` and ``LATENCY``
       working, DECERR outside the map, exact detections. Idle again: nothing changed, a flush
       with enable clear does nothing, ``LATENCY`` holds 6 to 15 and clears on any write.
       Responses are accepted with a lag of up to four cycles.
     - Register map, Control, Where requests meet (AXI4-Lite cases)
   * - ``disable``
     - A flush with enable clear and a flush with no stripe open must do nothing. Then a stripe
       of an all-pass cascade runs with ``tready`` held low until the output has been stalled
       for 300 cycles, and enable is cleared. The presented word must stay valid and unchanged,
       ``busy`` must stay 1, and once ``tready`` rises exactly that word and nothing more may
       arrive in 1,500 cycles. Every word of that stripe must belong to its model list. After
       enable is set again the rest of the stripe must give nothing and a fresh stripe must
       give exactly its detections.
     - Control (disable in mid-frame, flush)
   * - ``protocols``
     - Four stripes that turn the band-lifetime counterexamples of the Murphi model
       (Protocol models, "Bench tests") into full-size cases. A two-stage cascade
       whose features all have a rectangle at y = 0 runs on a 24-row stripe ended by the next
       ``tuser`` beat, a 24-row stripe ended by a ``tuser`` beat at column 50 of row 23, and a
       64-row stripe. At both stripe changes the third beat of the new stripe must not be taken
       while more than six detections of the old one are to come. On the 64-row stripe
       ``tready`` is held low for 1,500 to 3,000 cycles at a time until the pixel input has
       waited 1,000 cycles or more three times (the builder at the lifetime limit), then is
       random (90 % high). After a flush, the bench clears enable and writes a second cascade
       whose stage 0 passes 29 windows of an 80-row stripe, too few for a full stage-1 group,
       so they wait in the pool for the builder hold. Exact detections per stripe in both
       frames, ``STATUS.line_error`` = 1 after the first. A fifth stripe (64 rows, one stage
       of 12 two-rectangle features that every window passes, input always valid, output
       always ready) is slower to classify than to receive, so the builder stops at the
       lifetime limit at every other row. The input must wait 64 cycles or more at least 10
       times, take its last beat within 40,000 cycles, and the 1,113 detections must be
       exact.
     - Pixel input (stripe change, zero fill), Windows and the cascade (row y0 - 1), Band
       lifetime (rows left at a hold)
   * - ``empty_rects`` (in ``stripes``)
     - One stage of ten features in pairs on five empty rectangles (w = 0 or h = 0). Three of
       them lie at x = 0 or y = 0, so that all four corners are in column -1 or row -1 on the
       first window column or row. Both features of a pair set their bit of the score only
       when the rectangle's sum is 0, so every window scores 1023. A 40-row stripe under a
       stage of its own fills the band first, so that band row 31 and column 127 hold data.
       Then a 28-row stripe of random pixels is flushed. Exact detections of both stripes (159
       in the second, 0x000003FF at window (0, 0)).
     - Windows and the cascade (corners in column -1 and row -1)
   * - ``flush_beats`` (in ``malformed``)
     - One stage that every window passes, scale tag 13, with eleven features that each give a
       bit of the score from the window's bottom rows. Input A: a 32-row stripe at one beat a
       cycle with ``m_axis_det_tready`` held low, so the band lifetime stops the input after
       row 31, column 1 (3,970 beats). ``CTRL`` = 0x3 is written 2,000 cycles later with the next
       beat still presented, and ``tready`` then rises. Input B: rows 0 to 29, row 30 as one
       beat with ``tlast``, and row 31 offered at once. ``CTRL`` = 0x3 is written during the zero
       fill, once the input has waited 4 cycles with row 31's first beats taken. No beat may be
       taken from presenting the write to its response. Input B1 repeats input B with only
       the first beat of row 31 offered until the flush has been answered, which must happen
       within 127 cycles of row 30's beat, before its zero fill can have ended. Each stripe
       must give the model's 265 detections for row 31 made of the beats taken and zero fill,
       and the beat held at the flush of input A must be taken and discarded.
     - Pixel input (a flush keeps the beats taken before it)
   * - ``reset_readies`` (in ``reset_core``)
     - ``SCALE`` = 13, then the block enabled with no stripe open, so the pixel input takes and
       discards a beat every cycle. Reads of ``SCALE`` and writes with AW and W together run
       back to back. The writes clear ``LATENCY``, or set ``CTRL.enable`` again after a reset.
       ``rst_n`` falls 24 times for 10 cycles, with edge 0 moved over four ``clk`` cycles from a
       ``cfg_clk`` edge and along the traffic. No AW, W or AR handshake may fall on a
       ``cfg_clk`` edge from edge 4 to edge 6 after the release, nor on edges 0 to 3 once
       ``s_axis_pix_tready`` has fallen. Every access must end with OKAY, or with SLVERR
       exactly when it was taken before edge 4 and answered from the first ``cfg_clk`` edge
       after edge 1 on. Reads return 13 before the first reset and 0 after it. At least one
       write and one read must be held over a reset, and one handshake must fall on edge 2 or 3.
     - Clocks and resets (AXI4-Lite readies and responses under the core reset)

Crossbar timing
~~~~~~~~~~~~~~~

The detection set does not depend on the order in which the hub serves its ports, so that
order can only be judged at the ports through ``LATENCY``. The generator holds a
cycle-by-cycle model of one group of one feature, built from the step list of "Bank
crossbar" and the issue rules of "Classifier tile" in the specification:

* tile k starts 2k cycles after tile 0, and ports 2 and 3 one cycle after ports 0 and 1
* a port issues one item a cycle while it holds a credit (a null corner needs none) and its
  return queue of 8 has room, the entry freed by a combiner pop counting at once
* a request registered at edge e enters the hub queue at e + 1, can be granted in that
  cycle, returns its credit at the grant edge g, and its data is registered in the tile at
  g + 4, so 6 edges without contention
* each bank grants the first head at or after its pointer, and the pointer moves to the
  port after the granted one on a grant only
* a tile's combiner takes an item once all four of its corners are there, the corner that
  arrives in a cycle included
* ``LATENCY`` times a real request issued with nothing outstanding, saturates at 15, and is
  the largest such figure of the group

The directed groups are run as the first group after a core reset, on the 40 windows of row
0 at full input rate, so that every pointer starts at port 0 and no builder write meets a
read. We checked the model against the RTL on 180 groups of random features (widths 1 to 20,
one to three rectangles, rectangles on the window edge among them), with
``python3 tests/gen_cases.py crossbar SEED 30`` for seeds 5 to 10 and the ``conflicts`` run,
and every ``LATENCY`` agreed (values 6 to 14). The generator is then run again without the
argument.

The generator chooses two groups with a fixed seed:

.. list-table::
   :header-rows: 1
   :widths: 10 40 12 38

   * - group
     - chosen as
     - ``LATENCY``
     - model with a wrong arbiter
   * - 0
     - the most heads on one bank and the longest wait among 1,500 features: 9 heads and a
       wait of 15 cycles, one below the bound of 16
     - 9
     - 13 with bank 15's pointer bit for port 5 inverted, 15 with fixed priority
   * - 1
     - the first feature whose ``LATENCY`` changes when bank 11's pointer is cleared in a
       cycle without a head
     - 6
     - 8 with that pointer, 8 with port 3 served at bank 7 only when no other port asks,
       15 with fixed priority

The top's inputs cannot put all 16 ports on one bank for a whole group. In a group of one
row the lanes of a tile are 2 columns apart, so a rectangle of width 16 keeps the four tiles
on four banks at a time, and heads pile up on one bank only while queues back up (9 in the
generator's 1,500 features, 13 in the monitor run). A bank reached by every lane needs
windows whose x0 agree modulo 16, which are 7 an origin row. The band lifetime keeps 4
origin rows live, so at most 28 such windows form a group, and tile 3, which takes the last
10 windows of a group, gets none of them. The worst sustained case is therefore 12 ports on
one bank in a pool group, where the bank pointers at the start depend on the earlier groups
and the model cannot give the figure. The RTL monitors below measure the waits in every run
instead.

RTL monitors
~~~~~~~~~~~~

``tb/allier_monitors.sv`` binds a monitor into each of the 16 bank arbiters and one into the
window scheduler. The bench counts them: with ``+monitors`` it requires 16 and 1, and
without it and with none bound it prints that only the ports were checked. Each monitor
reports through the bench, so its errors fail the run and its figures are printed before
the verdict.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - monitor
     - checks, every cycle after a reset
     - prints
   * - bank
     - At most one grant, only to a head. No grant while the builder writes the bank. With
       heads and no write, the grant goes to the first head at or after the monitor's own
       pointer, which moves to the port after the granted one on a grant only. The builder
       writes a bank at most once in 16 cycles. No head is refused more than 16 cycles in a
       row (15 grants to the other ports and one write).
     - grants, refusals, longest wait and where, most heads on one bank
   * - scheduler
     - At each group start, the choice against the priority list of "Window scheduler",
       judged on the monitor's own count of pool windows per stage: a full group of the
       deepest stage, else raster windows if the pool has room for 40, else a partial group
       of the deepest stage if the pool has no room, the builder is held or a flush is on,
       else a wait. No wait while a rule applies. A full pool group has 40 windows, a
       partial one every window of its stage up to 40, and a raster group 40 unless a flush
       is on.
     - groups of each rule, and the choices where rules 1 and 2 both applied

The readiness of origin rows, the builder hold and the flush are taken from the scheduler's
own signals, so the scheduler monitor judges the order of the rules and not the row count
behind them.

What each check can see:

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - check
     - RTL bench run
     - monitor run (RTL)
     - netlists and mutants
   * - detections, AXI4-Lite, reset outputs
     - yes
     - yes
     - yes
   * - ``LATENCY`` of the directed groups, feature timing in ``peak``
     - yes
     - yes
     - yes
   * - RTL assertions of the hub queues and tile ports
     - yes
     - yes
     - no, they are not in the netlist
   * - bank and scheduler monitors
     - no
     - yes
     - no, the names do not exist

Release 1.1: DETECTIONS
-----------------------

Release 1.1 adds the ``DETECTIONS`` register (Allier-IIE interface, "Register map"). In
release 1.1 its bench changes were part of the ECO's one patch, applied with the RTL, model
and specification changes to a copy of the release's files. Release 1.2 merges them into
``tb/``, which is now release 1.1's bench. The checks were written from the interface alone.
The twelve runs keep their names, because the sign-off command allows twelve, and the new
checks sit in the runs whose traffic they need:

.. list-table::
   :header-rows: 1

   * - run
     - what it checks of ``DETECTIONS``
   * - ``workload``
     - a read about every 4,000 cycles lies between the bench's own count of transfers at
       the read's AR handshake and at its ``rvalid``, and the final read equals the count
       exactly. Bits 31:16 read 0 and the response is OKAY.
   * - ``axil``
     - writes of 0xFFFFFFFF and of 0 both clear it. A single transfer is swept over 16 start
       offsets against a clearing write and against a read: at each distance exactly one of
       them sees the transfer, so none is lost or counted twice. 0x0018 now stands for an
       unmapped address, since 0x0014 no longer gives DECERR.
   * - ``disable``
     - the count holds while ``CTRL.enable`` falls with words queued, rises by one when the
       presented word transfers, and is exact at the end
   * - ``reset_core``
     - a core reset while detections leave clears it, checked by a read presented as the
       reset ends, and the reset value is 0
   * - ``reset_cfg``
     - a configuration reset keeps the count, and the count is exact at the end of the frame
   * - ``saturation`` (``make bench-saturation``)
     - every window is a detection over stripes of 1,024, 1,024 and 500 rows: 65,773
       transfers read 0xFFFF, and a clear then restarts the count at 53

``saturation`` takes 330,565 cycles (3.3 s in the simulator), too long for the runs that
sign-off repeats on netlists and mutants, so it is not among the design's runs. It runs in
CI, and the top's configuration plants a count that wraps (``tests/faults/no_saturation.sh``)
to show that it fails then. The bench's cycle count for
``bench_cycles`` is unchanged (116,223), and the twelve runs grew by about 29,000 cycles,
mostly in ``axil`` and ``reset_core``.

Each new check was seen to fail on a copy of the patched RTL that broke its rule:

.. list-table::
   :header-rows: 1

   * - rule broken in the copy
     - runs that failed
   * - the clear drops a transfer registered at the same edge
     - ``axil`` (a transfer 3 edges after the handshake is lost)
   * - the increment wins over the clear
     - ``axil``
   * - the handshake ignores ``tready``
     - ``workload``, ``reset_core``, ``reset_cfg``, ``axil``, ``disable``
   * - the count does not saturate
     - ``saturation`` (reads 0x00ED)
   * - words dropped by ``CTRL.enable`` = 0 are counted
     - ``disable``
   * - the core reset keeps the count
     - ``reset_core`` (reads 54)
   * - the configuration reset clears the count
     - ``reset_cfg``
   * - a write loads its data instead of clearing
     - ``axil``
   * - 0x0014 decoded as ``LATENCY``
     - several runs
   * - the RTL of release 1.0
     - every run that reads 0x0014 (DECERR)

Under the ECO's configuration the mutant draw of sign-off caught 29 of 30 (96.7%) and 18 of
20 control mutants (90%). The survivors are the three of release 1.0 (see "Mutants"). The
draw put ``detection_ready`` stuck at 0 into the new logic, which ``disable`` caught, and two
further draws with other seeds put ``is_detections`` inverted there among others, all
caught. What the bench cannot see is listed under "Known limits".

Release 1.5: det_overflow in the saturation run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 adds ``STATUS.det_overflow`` (Allier-IIE interface, "Register map") by a
metal-only ECO of the routed top. As in release 1.1, the changes to RTL, model, bench and
specification were one patch, applied to a copy of the released sources, while ``rtl/`` and
``tb/`` stayed as released in 1.4. Release 1.6 merges that patch as it stands, so the runs
below now run on ``rtl/`` and ``tb/`` themselves.

Only a saturated count can set the flag, so every flag case runs in the saturation run
(``make bench-saturation``, a step of CI), which replaces the release 1.1 run described
above. The count must reach 0xFFFF twice. The case of a
transfer at the edge of a clearing write needs the flag at 0 and the count at 0xFFFF, and it
leaves the count at 1, so the cases after it need a second climb. Five stripes (four of 1,024
rows and one of 970) give 131,334 transfers. The run takes 660,841 ``clk`` cycles (4.4 to
4.8 s in the simulator) under a watchdog of 1,000,000, against 330,565 cycles (3.3 s) for
the released run.

The run begins with a sweep of single transfers against clears and reads of
``DETECTIONS``, which finds from the ports alone the distance at which a clearing write keeps
a transfer (3 edges after its handshake). The cases that place a transfer at an access's edge
use that distance. The cases then run in this order:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - case
     - expected
   * - ``DETECTIONS`` at 0xFFFF with a detection waiting, before any loss
     - flag 0
   * - one transfer lost
     - set
   * - writes of 0x2 and 0xFFFFFFFB to ``STATUS``
     - kept
   * - write of 0x4 to ``STATUS``
     - cleared, reads 0
   * - a loss after that W1C
     - set again
   * - a read and a W1C of ``STATUS`` swept against the edge of a loss
     - a set wins over a W1C at the same edge
   * - a loss at the edge of a read of ``DETECTIONS``
     - set
   * - a transfer at the edge of a clearing write
     - counted, ``DETECTIONS`` 1 and flag 0
   * - the first loss after a clearing write (second climb)
     - set
   * - write of 0xFFFFFFFF to ``DETECTIONS``
     - kept
   * - configuration reset in mid-traffic, a read of ``STATUS`` presented as the reset ends
     - kept, ``STATUS`` 0x5
   * - core reset in mid-traffic, a read of ``STATUS`` presented as the reset ends
     - cleared, ``STATUS`` 0

The core reset comes last. The run prints one line per case with the word "overflow", and
``make bench-saturation`` shows those lines. On the merged RTL of release 1.6 it ends with
3,177 checks and 0 errors after 660,841 cycles, as the patched run did in release 1.5. The
other twelve runs pass with the same check and cycle counts as in release 1.4.

The top's configuration (``signoff/allier_top.toml``) plants three faults of the flag in
``rtl/``, and the saturation run must fail on each with the text given:

.. list-table::
   :header-rows: 1

   * - fault
     - change
     - first error of the saturation run (release 1.6)
   * - ``tests/faults/flag_never_sets.sh``
     - no lost transfer sets the flag
     - "overflow set by a lost transfer: STATUS 00000001, det_overflow expected 1", 23 errors
   * - ``tests/faults/clear_wins.sh``
     - a W1C wins over a loss at the same edge
     - "overflow sweep: a transfer lost 3 edges after the handshake is seen by neither the read
       nor the W1C", then "a W1C at the edge that registers a lost transfer clears
       det_overflow", 3 errors
   * - ``tests/faults/no_read_term.sh``
     - a read of ``STATUS`` no longer returns the flag in bit 2
     - as ``flag_never_sets``, 23 errors

A flag that never sets and a missing read term look alike at the ports, since the flag's only
output is the read. The same run still catches a count that wraps (``no_saturation``), whose
frame now ends with ``DETECTIONS`` at 0x00D3 (65,747 transfers since the last clear) instead
of 0x00ED. ``signoff run signoff/allier_top.toml --only faults`` passed all five faults of the
top's configuration in 36 s without a layout.

``make flag-mutants`` (a step of CI) draws 34 mutants with ``scripts/flag_mutants.py`` from
the lines of ``rtl/allier_regs.sv`` that name ``det_overflow`` or lie in the block that assigns
it (the declaration, the read term and the register's nine lines) and runs each through the
saturation run. Each operand of the set and clear conditions is inverted and stuck at 0 and at
1, the two branches are swapped, the reset value is inverted, and the read bit is stuck at 0
and at 1. These are the same 34 mutants, edit for edit, that release 1.5 drew from the lines
that its patch added. All 34 are caught, and the table is ``build/flag_mutants/mutants.csv``.

The reference model holds the flag in ``DetectionCount`` and has four new tests for it, which
run with ``python3 model/test_allier_model.py`` (20 tests pass).

Release 1.2 against release 1.1
-------------------------------

Release 1.2 removes, merges and ties off registers of the top and puts others behind clock
gates. In functional mode it must behave at the top's ports exactly as release 1.1, cycle for
cycle, and the bench, the model and the detection words do not see order or timing. Three
checks therefore compare the RTL in ``rtl/`` with release 1.1's RTL in ``golden/release_1.1``:
a proof for each changed unit, two properties where a value at an SRAM's pins is a don't-care,
and a comparison of every port over the bench's runs. ``flow/proofs.mk`` holds the targets and
the views, checkers and black-box ports they use are in ``proofs/``. From release 1.6 the
proof of the whole top and the port comparison take release 1.5 as their reference instead
(see "Release 1.6 against release 1.5"), and the unit proofs and properties stay as below.

Unit proofs
~~~~~~~~~~~

Each unit is synthesized from the new RTL with the flow's settings, its netlist is proved
equal to that RTL as every netlist is, and the netlist is then proved equal at its ports to
the release 1.1 RTL (``make proofs``). The second proof has free registers, so that merged,
constant and newly enabled registers pass, and a clock gate may stand for an enable. It
starts from the unit's reset held for four ticks, and release 1.1 may power up in whatever
state serves. The one-way claim is needed because release 1.2 ties to 0 some bits that
release 1.1 kept in registers without a reset (bits 15 and 25 of the detection words, bits
112, 120 and 127 of the forward beat), and those show their power-up value in release 1.1
until the first write. A proof that started both designs from the same power-up found that
difference in the detection queue, and one that left the first ticks unseen found
``priority_mask[0]`` powering up as 1.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - unit
     - how it is compared
   * - ``allier_hub``
     - through ``allier_hub_view``, which leaves out the bank addresses and the shared write
       data (see the properties); the port queues and bank arbiters are black boxes
   * - ``allier_hub_bank_arbiter``
     - through ``allier_hub_bank_arbiter_view``, without the bank address
   * - ``allier_hub_port_queue``
     - through a view that only renames it, since release 1.2 added ``scan_en``
   * - ``allier_scheduler``
     - with ``seq_data`` bits 112, 120 and 127 held at 0, as the feature store drives them
   * - ``allier_scheduler_detections``
     - with ``push_word`` bits 15 and 25 held at 0, as the scheduler drives them
   * - ``allier_scheduler_pool``
     - through a view whose ``insert_early`` is ``insert`` or any further cycle
   * - ``allier_builder``, ``allier_feature_store``
     - as they stand, with the SRAM macros compared at their pins
   * - ``allier_top``
     - with the tiles, port queues and bank arbiters as black boxes, and the three SRAM
       wrappers swapped for views in ``proofs/`` that drive 0 on every pin the macro does
       not read at that edge; the band banks' address and data pins are left to the
       properties

Every proof holds ``scan_en`` (and at the top ``test_mode``) at 0. The hub and the top take the
port queues and bank arbiters as black boxes because the queues' entry gates open on a
superset of the load that holds only while the valid bits form a thermometer: the checker
finds that in one queue in 4 s but gave no answer within 600 s for sixteen. Release 1.1's
boxes take their ports from ``proofs/boxes/``, where the ``scan_en`` that its instances leave
open defaults to 0.

The modules that did not change are covered by the equivalence of the netlists with their
RTL, as before: ``allier_axil_slave``, ``allier_regs``, ``allier_chain_buffer`` (now on a gated
clock, which the scheduler's proof covers), ``allier_clock_gate``, ``allier_reset_sync``,
``allier_sync``, ``allier_scheduler_pick``, the three SRAM wrappers and the tile.

Properties
~~~~~~~~~~

A bank's address now holds on idle cycles, and one write-data register serves the sixteen
banks and loads only on a builder write. Release 1.1 loaded new values on such cycles that no
bank read, so the two designs agree at these pins only where the bank reads them. The
checker could not find that conditional relation (no answer within 600 s for the hub), so a
checker module rebuilds release 1.1's register beside the new RTL and SymbiYosys proves by
k-induction, with every clock edge a step of its own, that the two agree:

.. list-table::
   :header-rows: 1

   * - checker
     - assertion
   * - ``proofs/allier_hub_bank_arbiter_check.sv``
     - ``address_held``: while ``bank_enable`` is high, ``bank_address`` equals
       ``write ? write_address : granted_address`` of the edge before
   * - ``proofs/allier_hub_check.sv``
     - ``write_data_held``: while any ``bank_write`` is high, ``bank_write_data`` equals
       ``write_data`` of the edge before

No SRAM enable is asserted in fewer cycles than in release 1.1. ``bank_enable``,
``bank_write`` and ``bank_read`` are outputs of the hub and arbiter proofs, and the line store's
and feature store's enables are macro pins in the builder, feature store and top proofs, so
the proofs show them equal and no property on unused read data is needed.

Port comparison
~~~~~~~~~~~~~~~

``make port-compare`` runs the locked bench on both releases with ``proofs/allier_port_trace.sv``
bound into ``allier_top``. The trace samples every port 1 ps after each edge of ``clk`` and
``cfg_clk`` and writes the samples that changed, and ``scripts/compare_port_traces.py`` compares
the two files sample by sample. A missing or cut trace fails, and so does a run of another
length. A bit that release 1.1 shows as x matches any value of release 1.2 only on
``m_axis_det_tdata`` and only while ``m_axis_det_tvalid`` is not high in either trace, because
release 1.2 ties the two detection-word bits above to 0 and release 1.1 shows them as x until
the first write. Every other x is compared as it stands.

Planted faults
~~~~~~~~~~~~~~

``make proof-faults`` applies each script in ``tests/faults/`` to a copy of the RTL and
expects the checks named for it in ``flow/proofs.mk`` to fail by their verdict:

.. list-table::
   :header-rows: 1

   * - fault
     - caught by
   * - ``arbiter_priority``: ``priority_mask[0]`` reads 1
     - arbiter proof, port comparison (13 of 13 runs)
   * - ``arbiter_address_gate``: address clocked only on a granted read
     - arbiter property
   * - ``write_data_gate``: write data clocked only on writes to bank 0
     - hub property
   * - ``return_stage``: return tracking starts from the grant
     - hub and top proofs
   * - ``queue_head_gate``: head entry clocked only on a push
     - queue proof, port comparison (13 of 13 runs)
   * - ``forward_bit``: forward bit 121 tied to 0
     - scheduler proof
   * - ``detection_word_gate``: detection words clocked only on a push
     - detection queue proof
   * - ``pool_take_gate``: the pool's state gate leaves out the take
     - pool proof
   * - ``line_store_half``: the builder reads the half it writes
     - builder proof
   * - ``config_gate``: word half taken only on configuration writes
     - feature store proof

Release 1.3: spares and fill
----------------------------

Release 1.3 changes no RTL and no testbench. Its netlists differ from release 1.2's by spare,
tie, fill and layout-repair cells, so the function is checked again on them as before:

* sign-off's bench, gatesim, equiv and rtl checks at both levels, with the spares in the
  final netlists (runs 017 and 019);
* CI's proof of the placed tile netlist against the RTL, where the 48 spare flops stand as
  cells that only load a net;
* the scan-shift simulations, which leave out the spare flops by the spare lists, print how
  many, and fail on a spare flop that a list does not name (``make check-scan-tile``,
  ``make check-scan-top``);
* xcheck, which runs on the RTL and is unchanged.

The spare flops have their clocks tied and stand on no chain, so no bench or scan pattern
reaches them. A metal-only change that uses a spare must bring its own test.

Release 1.4: the tile's chain window
------------------------------------

Release 1.4 changes no RTL and no testbench either. Its netlists differ from release 1.3's by
hold, delay and repair cells only, and the same checks ran on them: sign-off's bench,
gatesim, equiv and rtl checks at both levels (run 022), CI's proof of the placed tile
netlist, and the scan-shift simulations of ``make own-checks``. The new early bound on the
chain and scan inputs rests on the bound between tiles, which ``make check-tile-spread``
measures, and flat timing proves every hop between tiles in both modes at both corners.

Release 1.6 against release 1.5
-------------------------------

Release 1.6 merges the flag into the RTL. Against release 1.1, which has no flag, the proof of
the whole top and the port comparison would both fail, so they now take release 1.5's RTL,
kept in ``golden/release_1.5``, as their reference. It is release 1.4's ``rtl/`` with release
1.5's patch applied, exactly the RTL that release 1.6 started from, and it is never edited.

* ``make proofs`` proves the whole top equal to release 1.5 as before, with free registers,
  from the two resets, and with the tiles, port queues, bank arbiters and scheduler as black
  boxes. Release 1.5 connects every ``scan_en``, so its boxes keep the ports of its own
  modules instead of those in ``proofs/boxes/``. The units that release 1.2 changed and the
  two properties are still proved against release 1.1.
* ``make port-compare`` runs the bench on both with the port trace and compares every port
  of ``allier_top`` in all thirteen runs, the saturation run included. Release 1.5 ties the
  same detection-word bits as the head, so every bit must match, x included.
* Each side simulates the tile from its own files, and the top's proof keeps the tile as a
  black box. A later change inside the tile is therefore compared wherever it reaches a port
  of the top, and the top's proof still holds as long as the tile's ports stay.

On the merged RTL (run 027) every proof passed (``allier_top`` against release 1.5 in 4 s) and all
thirteen runs matched at every port, for example "saturation: PASS 1321681 samples over
660841 clk cycles, every port equal". The planted faults whose checks compare the top with
release 1.5 are still caught by them:

.. list-table::
   :header-rows: 1

   * - fault
     - caught by
   * - ``arbiter_priority``
     - arbiter proof against release 1.1, port comparison against release 1.5 (13 of 13 runs)
   * - ``queue_head_gate``
     - queue proof against release 1.1, port comparison against release 1.5 (13 of 13 runs)
   * - ``return_stage``
     - hub proof against release 1.1, top proof against release 1.5

The other seven faults of ``make proof-faults`` are caught as in release 1.2.

Release 1.6: the tile against release 1.4
-----------------------------------------

Release 1.6 puts the tile's forward buffer behind clock gates (``allier_tile_fwd_buffer``).
Its out entry loads whenever it may advance and its skid entry on every push, so in cycles
where nothing reads them they can hold other values than release 1.4's buffer. The tile must
still show release 1.4's outputs and handshakes in every cycle with ``scan_en`` at 0.
``make tile-proof`` proves this in three parts against the tile files in ``golden/release_1.5``:

.. list-table::
   :header-rows: 1

   * - part
     - method
     - verdict (run 031)
   * - new netlist against its RTL
     - equivalence checker
     - EQUIVALENT
   * - each release's RTL against a copy that reads the buffer's head only while
       ``head_valid`` is high
     - Yosys, every register, gate latch and output paired by name and proved equal one step
       on by a single induction step over both copies, with the gates kept as latches
     - PROVED for both releases
   * - gated buffer against release 1.4's buffer
     - SBY, k-induction with a step for each clock edge
     - PASS

With the head masked, both tiles are the same logic around two buffers whose ``in_ready`` and
``out_valid`` agree in every cycle and whose heads agree whenever they are valid, so the tiles
agree at their ports from the first reset on. That composition is argued, not checked by a
tool.

The property does not read ``allier_chain_buffer`` itself. Its checker holds a model of release
1.4's buffer, four registers written beside the property, so ``make tile-proof`` has a fourth
step that proves this model equal to release 1.4's ``allier_chain_buffer`` (from
``golden/release_1.5``) at the tile's width:

* Both are wrapped with the ports of ``allier_chain_buffer`` at a width of ``FWD_W + 1`` (155
  bits), as the tile instantiates its forward buffer. The model's ``in_ready`` is the register
  that the checker compares with the gated buffer's ``in_ready``.
* The checker's inputs that carry the gated buffer's outputs are tied off in the model's
  wrapper, and the proof stops if any of them reaches a register of the model.
* Yosys pairs every output and register by name and proves all pairs equal by a single
  induction step, with every edge of ``clk`` or ``rst_n`` a solver step. Only PROVED passes.
  When the step fails, a search starting with ``rst_n`` low looks for an output that differs
  within 12 solver steps, so that a real fault ends with a trace.

The induction holds from any state in which the paired registers agree, and from such a state
the two show the same outputs for every input sequence. The data entries have no reset, so the
claim covers a model and buffer that power up with their registers equal.

``make tile-proof-faults`` plants two wrong gate enables in the buffer, which the property and
the equivalence checker's search against release 1.4 catch, and a forward output register that
takes the head while it is not valid, which the masked-read proof catches with a trace. The
fourth fault is in the model, which then loads its out entry whenever it may advance, as the
gated buffer does. The property compares the head only while ``out_valid`` is high, so it
cannot see this fault, and the model proof must catch it with a trace.

Release 2.0 against release 1.7
-------------------------------

Release 2.0 keeps release 1.7's RTL. A reshaped hub arbiter, whose gate enables took the OR
of the requests apart from the round-robin search, was tried for the 150 MHz grade and taken
back, because the top's layout then needed more repair (run 040). The check that would prove
such a change stays: ``make proofs-1.7`` synthesizes ``allier_hub_bank_arbiter`` from ``rtl/``
with the flow's settings, proves the netlist equal to that RTL as every netlist is, and then
proves it equal to release 1.7's RTL, kept in ``golden/release_1.7``, with the registers paired
by name. Every register's next state and every output is compared as a function of the
registers and inputs, with ``scan_en`` held at 0, and no reset or settling is assumed.
``make proof-faults-1.7`` plants ``arbiter_first_term``, the complement of the masked search's
term for the ports below, and the proof must then end NOT-EQUIVALENT, which it does with
``grant[8]`` the first output that differs. Both run in CI.

Tile testbench
--------------

``allier_tile_tb`` holds one ``allier_tile`` as ``dut`` and plays the roles of its west
neighbour, its east neighbour and the hub. It works in groups as the scheduler does: four load
beats, the stage's feature beats, then the tile's result and three results from the east, and
only then the next group.

* The hub model reads a 32 x 128 band from the case file. A request seen after edge k is
  granted at the earliest in cycle k + 2, when its credit is driven, and its data is driven in
  cycle k + 5, so the tile registers credit and data at edges k + 3 and k + 6. Grants of one
  port are at least a cycle apart, which keeps data in request order. In the ``stalls`` run a
  request is delayed by 1 to 6 further cycles with a chance of 30 %, and a credit by 0 to 3.
* Every request is compared with the model's issue schedule for that port (bank, row slot and
  column, in order), so null requests must not be sent. A request without a credit fails,
  and every port must end with its four credits.
* Forwarded beats must be load beats 1 to 3 and every feature beat, unchanged and in order.
* Three random result beats are injected on ``ret_in`` 0 to 30 cycles apart after the stage-end
  beat has gone east, so some arrive before the tile has finished. The tile's own result must
  come out first, followed by the three in order. Pass and, for passing lanes, score are
  compared with the model's ``lane_result`` for every valid lane. The latency field must be 6
  without stalls and at least 6 with them.

The first beat is presented right after reset (``+start=N`` delays it by N cycles), and
``+verbose`` prints every error and the chain and port traffic of the first 400 cycles. The case
``tile_features`` has 48 groups on the integral image of a synthetic image, with one
to six features each: two- and three-rectangle features, features with every weight code 0,
rectangles at the top and left window edge on lanes with ``first_row`` and ``first_col``,
rectangles up to 31 wide that wrap around the band, masked lanes and random start lanes.
Feature thresholds sit near the median lane sum and stage thresholds near the median stage sum,
so leaves and pass bits both vary.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - run
     - stimulus and checks
   * - ``features``
     - ``tile_features`` with no stalls.
   * - ``stalls``
     - ``tile_features`` with hub and credit delays, 20 % idle cycles on ``fwd_in``, and
       ``fwd_out_ready`` and ``ret_out_ready`` high 60 % and 70 % of cycles. Results must be
       identical. Group 24 is cut by a four-cycle reset twelve cycles after its first feature
       beat, with the neighbours and the hub reset too. Nothing may come out of it afterwards,
       and the next group's first load beat must be taken.
   * - ``peak``
     - Two groups of eight valid lanes with 4 and 20 back-to-back two-rectangle features and no
       stalls. ``feat2`` is the difference in cycles from the first feature beat taken to the
       result, over 16 features. ``corner_latency`` is the largest latency field.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run
     - goal
   * - ``cycles``
     - top ``workload``
     - none, recorded
   * - ``feat2_cycles``
     - top ``peak``, tile ``peak``
     - 16.0 or less
   * - ``corner_latency``
     - top ``peak`` (``LATENCY`` register), tile ``peak`` (result beat)
     - 7 or less
   * - three- and one-rectangle features (printed, no ``FIGURE`` line)
     - top ``peak``
     - exactly 24.0, and under 16.0

Case files
----------

Each top case folder holds four files. The tile cases hold their own set.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``meta.hex``
     - 32-bit words: register writes, beats, expected lists, expected ``line_error``, run
       parameters in words 4 to 15, and the length of list n in word 16 + n. In
       ``conflicts``, words 8 to 15 hold the expected ``LATENCY`` of directed group n in bits
       4(n mod 8) + 3 to 4(n mod 8) of word 8 + n / 8.
   * - ``regs.hex``
     - the cascade's register writes in the model's order, ``{addr[15:0], data[31:0]}``
   * - ``pix.hex``
     - beats as ``{tlast, tuser, tdata[7:0]}``
   * - ``det.hex``
     - the expected lists one after another
   * - ``beats.hex``, ``expect.hex``
     - tile: ``{kind, data[143:0]}`` per chain beat, and the expected lane fields per group
   * - ``reqs.hex``, ``req.hex``
     - tile: request count per group and port, and the requests as ``{bank, slot, column[6:4]}``
   * - ``band.hex``
     - tile: band row by row, 20 bits per column

Running
-------

The benches need the RTL (``allier_pkg.sv`` first), the behavioural clock-gate cell in
``tb/models`` and the kit's SRAM models, read from the PDK at run time::

    SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
    verilator --binary --timing -Wno-fatal -DFUNCTIONAL --top-module allier_tb \
        rtl/allier_pkg.sv $(ls rtl/*.sv | grep -v allier_pkg) tb/models/sg13g2_slgcp_1.sv \
        $SRAM/RM_IHPSG13_1P_256x32_c2_bm_bist.v $SRAM/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
        $SRAM/RM_IHPSG13_2P_256x32_c2_bm_bist.v $SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
        $SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v tb/allier_tb.sv
    obj_dir/Vallier_tb +test=workload +period_ns=7.3

The tile bench is built the same way with ``--top-module allier_tile_tb`` and
``tb/allier_tile_tb.sv``. Runs are started from the project root, which the case paths are
relative to. ``FUNCTIONAL`` selects the functional body of the SRAM models. After a change to
the model or to the generator, run ``python3 tests/gen_cases.py`` and commit the cases with it.

The monitor run adds ``tb/allier_monitors.sv`` after ``tb/allier_tb.sv`` to the same
command and gives every run ``+monitors``::

    obj_dir/Vallier_tb +test=workload +period_ns=7.3 +monitors

``make bench-monitors`` does the same for every run of the design's bench in the simulator and
is a step of CI. It prints each run's verdict and the monitors' figures, and the first error
of a failing run, and fails if any run fails.

In the bench check of run r20 (see "Mutants") the twelve top runs took 15.8 s together (the walltimes that
Verilator prints in each run's log), and built as above with the monitors and started one
after another 19.2 s. ``reset_sweep`` (about 220,000 cycles, 5.2 s) and ``workload`` (about
116,000, 2.9 s) take most of it. The three tile runs take well under a second.

Since ``empty_rects``, ``flush_beats`` and ``reset_readies`` run as second parts, the twelve
runs take 688,090 ``clk`` cycles, against 682,545 for the fifteen separate runs before. The
difference is input B1 of ``flush_beats`` and the reset before each second part. Built as
sign-off builds them and run one after another, the twelve runs took 35.9 s of processor time
where the fifteen took 34.3 s on the same host. Sign-off's bench check gave 41 to 42 s, over
its aim of 40 s, with ``reset_sweep`` at about 12 s and ``workload`` at 5 to 6 s. The figures
move by a quarter from one measurement to the next on a shared host.

Readings of the documents
-------------------------

Where the documents leave a choice, the benches take the reading below.

* Pixel input lets the ``tuser`` beat and one beat after it into the input buffer before
  ``tready`` falls, so the bench holds the third beat of the new stripe to the rule. It can
  only see the rule through detections still to come, so it tolerates up to six.
* The score of a lane that fails its stage is not defined, so the tile bench checks the score
  of passing lanes only.
* A result beat carries no tile number, so the tile's rule that its own result goes ahead of
  any result from the east is taken to hold even when an east tile finishes first (an east
  tile with few or no valid lanes).
* A response to an access that the bench abandoned at a configuration reset would be
  unexpected, and fails.
* Reserved feature bits are always written 0, because the documents do not say what they read.
* An AXI4-Lite access counts as answered at the ``cfg_clk`` edge that registers ``bvalid`` or
  ``rvalid``, one ``cfg_clk`` cycle before the bench's handshake, because the bench raises
  ``bready`` and ``rready`` as soon as the address is taken.
* With ``CTRL.enable`` set and no stripe open the pixel input takes and discards a beat every
  cycle, so in ``reset_readies`` a ``s_axis_pix_tready`` of 0 at edges 0 to 3 of a core reset is
  read as the core already in reset, when no address or data may be accepted. The run checks
  that the input took the 8 beats before each reset.
* The discard after a line without ``tlast`` is never given a ``tuser`` beat. Pixel input now
  says that such a beat ends the discard and starts a new stripe, and the model follows it,
  but no bench run drives the case yet.
* "Round robin per bank" is read as in the crossbar model (Protocol models, "Bank
  crossbar"): the pointer moves only on a grant, to the port after the granted one, and a
  builder write leaves it where it is. The bank monitor and the crossbar timing both use
  this reading.
* The builder writes one column a cycle, so a bank is written at most once in 16 cycles. The
  monitor's bound of 16 cycles on a head's wait rests on this, and the monitor checks it.
* ``LATENCY`` is 4 bits wide and is read as saturating at 15, as the tile's counter does.
  The directed groups are chosen below 15, where the figure still tells waits apart.

Mutants
-------

The sign-off command draws 30 mutants over all modules and 20 in control logic at each level.
The tile's latency counters first left two survivors (``g_port[3]`` and ``g_port[2]``), because
the result beat carries only the largest of the four ports' figures. The tile bench's
``features`` run now grants one port at a time late by a fixed amount and expects that port's
figure, and both are caught.

At the top, run 006 left six survivors. Four of them changed only the order of service and
are now handled as follows in run r20 (``signoff run signoff/allier_top.toml --only
lock,design,bench,coverage,mutants -j 3 --out build/signoff/r20_top``):

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - mutant
     - result
     - seen by
   * - bank 15's ``granted_before[5]`` inverted
     - caught
     - ``conflicts``, directed group 0: ``LATENCY`` 13, expected 9
   * - bank 11's ``any_request`` stuck at 1 in the pointer update
     - caught
     - ``conflicts``, directed group 1: ``LATENCY`` 8, expected 6
   * - tile 2's ``slot_last``, the constant of ``3'b111``
     - caught
     - ``peak``: a one-rectangle feature at 19.6 cycles, not below 16.0
   * - ``!choose_full`` stuck at 1 in ``from_raster``
     - survives
     - nothing can, see below

The message for tile 2's mutant names the line of ``3'b111``, but the constant is the
default arm of the multiplexer that synthesis builds for the case, so the mutant makes tile 2
walk two rectangles for a feature with at most one used rectangle. We saw this by building the
flattened mutant design of the run with the bench and running ``peak`` with
``+signoff_mutant=107``: three rectangles stay at 24.0 cycles a feature and one rectangle
rises from 10.4 to 19.6. The three-rectangle pass is kept, because it holds the issue rate
that the mutant was thought to break.

``!choose_full`` stuck at 1 only matters when rules 1 and 2 both apply, and they never can.
Rule 1 needs 40 windows of one stage in the pool and rule 2 needs room for 40 more in 64
entries, so at most 24 in the pool. The scheduler monitor counts the choices where both
applied, and found none in the twelve runs, which gave 93 full pool groups in all. A proof
from a start of zeros needs the pool's count to be tied to its per-stage totals, which is
why the mutant stands as a survivor rather than as equivalent.

Two survivors remain from run 006, for reasons that have not changed:

* ``u_tile3.ret_out_ready`` inverted in the tile's output room
  (``~ret_out_valid | ret_out_ready``). Tile 3 has its return input tied idle, so it holds
  at most one result beat per group, and the scheduler starts no group before it has taken
  all four. The inverted term only matters while the output register still holds a beat and
  another waits to enter it, which no input sequence reaches at tile 3.
* ``u_tile2.u_ret_buffer.skid_empty`` stuck at 1. The second entry of tile 2's return buffer
  fills only when two beats arrive from the east while the output is held, and tile 3 sends
  one beat per group. The tile bench, where the east side is free, reaches it.

Run r20 caught 29 of the 30 mutants drawn over all modules (96.7 %, two more proved
equivalent and replaced) and 18 of the 20 in control logic (90 %), against bars of 85 % and
70 %. Coverage in the same run stood at 98.5 % of lines (1,144 of 1,161) and 97.5 % of
branches (503 of 516). The tile bench and its cases did not change, and the same command on
``signoff/allier_tile.toml`` (``--out build/signoff/r20_tile``) gave 30 of 30 and 20 of 20
mutants caught, 99.4 % of lines and 98.4 % of branches.

In release 1.2 (run 014, commit ``065855c``) the top's draw caught 29 of the 30 mutants over
all modules, one more proved equivalent and replaced (96.7 %), and 16 of the 20 in control
logic (80 %). Coverage stood at 98.6 % of lines (1,157 of 1,174) and 97.5 % of branches (507 of
520). Besides the three survivors above (``!choose_full``, ``ret_out_ready`` and
``skid_empty``), two survive in logic that release 1.2 changed, and ``tb/pending`` lists them.
The arbiter's mask with ``any_request`` inverted as its load condition changes only the order of
grants, which reaches no port of the top, and sign-off's bench may not look inside the design.
The bank monitors judge every grant against round robin, so the top's configuration plants
this mutant as the fault ``arbiter_mask_load`` with ``make bench-monitors`` as its test. In
release 1.6 all twelve monitor runs fail on it, ``workload`` first with "grant to port 0, round
robin from port 7 over heads 0a01 gives 9" at bank 0, and the row in ``tb/pending`` says that
this fault covers it. The pool's stage
totals without their reset change nothing, because ``clear`` is high whenever the reset is and
clears them at the first edge. An earlier draw, on commit ``40cd09b``, also left ``push`` stuck
at 1 in a queue entry gate's enable, which only opens the gate in more cycles.

On release 2.1's RTL the draw caught 29 of 30 mutants over all modules and 16 of 20 in control
logic, with coverage at 98.7 % of lines and 97.4 % of branches (``make bench-top``). The
survivors are ``ret_out_ready`` (2), ``!choose_full`` (91), the arbiter's mask load at bank 14
(95), ``skid_empty`` (102) and one new one, 100:

* Mutant 100 inverts the case match of ``if (flush_now)`` in state LINE of ``allier_builder``,
  in the logic of ``pad_to_end_next`` only. The pad flag can then be wrong only when it was
  clear and the flush reaches the buffer head at column 1 in the first cycle of LINE there,
  as when column 0 of a line is the only beat taken before the flush, during the zero fill
  of a line ended early by ``tlast``. The zero fill that the flush starts then ends in LINE at
  column 0 of the next row instead of in the stripe end, and the flush, still pending, ends
  the stripe at the next edge. The write pipeline is busy for several cycles after the last
  column, so the request to end the stripe rises at the same edge as in the RTL, and no other
  output of the builder changes. Input B1 of ``flush_beats`` drives exactly this case. With
  the mutant made by hand, the trace of every port over the whole run equals that of the RTL,
  and the sign-off build of mutant 100 passes ``malformed``. By this argument no test at the
  ports can catch it, and it stands as a survivor.

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

Every check added in this revision was run once on a wrong design, made by hand in a scratch
copy of the RTL, with all twelve runs and ``+monitors``:

.. list-table::
   :header-rows: 1
   :widths: 30 36 34

   * - check
     - wrong design
     - result
   * - bank monitor, round-robin order
     - bank 15's pointer bit for port 5 inverted; bank 11's pointer cleared in a cycle
       without a head
     - 11 of 12 runs fail in the monitor, and ``conflicts`` at the ports in both
   * - bank monitor, wait bound
     - fixed priority at every bank; bank 7 serves port 3 only when no other port asks
     - "refused 17 cycles in a row" (ports 14 and 3), 11 of 12 runs fail, ``conflicts``
       ``LATENCY`` 15 and 8
   * - bank monitor, write spacing
     - bank 0 also takes the builder write of column 1
     - "builder writes 1 cycles apart" at bank 0, all 12 runs fail
   * - scheduler monitor
     - the pool's room test raised to 63 entries and raster groups ahead of full ones
     - "raster group of stage 0, the priority list gives rule 1 with stage 2" in
       ``holdoff``, 11 of 12 runs fail
   * - three-rectangle issue rate
     - tile 2 walks a fourth rectangle
     - ``peak`` at 41.45 cycles a feature, expected 24.00
   * - one-rectangle bound
     - the sign-off mutant 107 above
     - ``peak`` at 19.6 cycles, not below 16.0
   * - core reset outputs
     - one more flop after the core reset synchroniser
     - ``s_axis_pix_tready`` 1 two edges after ``rst_n`` fell (``reset_core``,
       ``conflicts``), AXI4-Lite ready 3 edges after (``reset_sweep``)
   * - configuration reset readies
     - one more flop after the configuration reset synchroniser
     - ``reset_sweep``
   * - readies under the core reset
     - the slave samples the core reset one ``cfg_clk`` edge late
     - ready 4 ``clk`` edges after ``rst_n`` fell (``conflicts``, ``reset_sweep``)
   * - rows ahead (``protocols``, stripe 5)
     - builder rule ``r <= y_oldest + 24``, stripe 5 run alone
     - "pixel input stalled, 4989 beats left", and 1 long input wait instead of 10

With ``!choose_full`` stuck at 1 made the same way, all twelve runs pass, as the argument
above predicts. The builder rule cut to 24 also stops most of the other runs, because their
stripes are slower to classify than to receive as well.

Known limits
------------

* The release 1.2 proof of the top takes the port queues, the bank arbiters and the scheduler
  as black boxes, proved on their own, and ties the band banks' address and write-data pins
  to 0. The properties cover those pins at the hub, so the wiring from the hub to the banks is
  checked only by the port comparison. The claim of the proofs is one way, from reset: every
  run of release 1.2 is a run of release 1.1 from some power-up. Scan mode is not compared.

* At the ports the order of service is judged only through ``LATENCY`` on two directed
  groups, which start from known bank pointers. Any other difference in the order shows at
  the ports only if it changes a detection. The bank monitors see every grant, but only in
  the monitor run, which is not part of the sign-off command's runs and runs as
  ``make bench-monitors`` in CI and as the test of the planted fault ``arbiter_mask_load``.
* The crossbar timing covers one group of one feature with no builder write. It has no
  figure for a group that starts from the pointers of earlier groups.
* The gate-level runs with the checks of this revision passed in the whole sign-off runs of
  runs 008 and 009 (``gatesim``, 24 of 24 items, on the synthesized and the final netlists),
  with the patched bench on the ECO's netlists in runs 010 and 011 (24 of 24), and on the
  netlists of release 1.2 in run 014 (24 of 24).
* Sixteen ports on one bank are out of reach of the inputs (see "Crossbar timing"), so the
  wait bound of 16 cycles is checked but never met. The longest wait seen is 15 cycles.
* ``scan_out`` is not checked (0 in the RTL, stitched after placement).
* Both benches take the lane count and chain widths as local constants equal to those of the
  package, so that they compile against a netlist without it. They must follow a change of
  ``LANES``.
* ``DETECTIONS``: the bench cannot see which ``clk`` edge takes a read or a clearing write, so
  a count that moved at the transfer's own edge rather than the next would pass. Clears are
  checked against single transfers, not in steady traffic. A count that does not saturate
  is caught only by ``make bench-saturation``, so a mutant of that kind would survive the
  sign-off runs. The planted fault ``no_saturation`` of the top's configuration shows that
  the long run catches it.
* ``STATUS.det_overflow`` can only be set by a saturated count, and the saturation run, the
  only run that sets it, is not among the runs that sign-off repeats on netlists and mutants.
  The flag's logic is judged at the ports by ``make bench-saturation``, its three planted
  faults and ``make flag-mutants``, all on the RTL. No netlist of release 1.6 has run it, and
  sign-off's coverage leaves the flag's set and clear arms unreached (run 027).
