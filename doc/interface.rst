Allier-IIE interface
====================

Allier-IIE takes 8-bit luma as 128-column stripes on an AXI4-Stream input, builds a 20-bit
integral image of each stripe, and classifies every 24x24 window at a two-pixel step with a
Haar cascade held in its feature store. Windows that pass every stage leave as 32-bit
detection words on an AXI4-Stream output. The host loads the cascade and controls the block
over AXI4-Lite.

Everything on this page can be checked at the ports of ``allier_top``. The microarchitecture
is in the specification (Allier-IIE specification). Release 1.2 (RTL frozen at ``065855c``)
behaves at every port exactly as release 1.1 in functional mode, cycle for cycle. Only the
scan chains change. Release 1.5 adds one register bit, ``STATUS.det_overflow``, and every
later release keeps it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - description
   * - ``clk``
     - core clock, 137 MHz (7.30 ns); pixel and detection streams, band store, tiles
   * - ``cfg_clk``
     - configuration clock, 68.5 MHz (14.60 ns), divided by two upstream from the source of
       ``clk``, rising edges aligned with rising edges of ``clk``; AXI4-Lite only
   * - ``rst_n``
     - core reset, active low
   * - ``cfg_rst_n``
     - configuration reset, active low

Both clocks run while either reset is asserted. Each reset is sampled by a two-flop
synchroniser of its own clock. The configuration reset takes effect two ``cfg_clk`` edges
after it is asserted and ends two edges after it is released. The core reset passes two more
``clk`` stages after its synchroniser, so the AXI4-Lite slave, which sees it after the
synchroniser, has closed its readies before the core's logic is reset. The core reset's edges
are counted from the first ``clk`` edge that samples ``rst_n`` low, and again from the first
``clk`` edge that samples it high (edge 0 in each case):

.. list-table::
   :header-rows: 1

   * - ``rst_n``
     - ``clk`` edge
     - effect
   * - low
     - after edge 1
     - the core reset reaches the AXI4-Lite slave
   * - low
     - after edge 3
     - the core is in reset, and ``s_axis_pix_tready`` and ``m_axis_det_tvalid`` are 0
   * - low
     - every ``cfg_clk`` edge from edge 4 on
     - ``awready``, ``wready`` and ``arready`` are 0
   * - high
     - after edge 3
     - the core reset ends
   * - high
     - first ``cfg_clk`` edge after edge 6
     - ``awready``, ``wready`` and ``arready`` may be 1 again

Each reset must be held low for at least 4 ``cfg_clk`` cycles (8 ``clk`` cycles). This
covers the synchroniser stages and lets the configuration side see a core reset of minimum
length, since it samples the core reset on every other ``clk`` edge.

What a reset does:

* ``rst_n`` alone resets the core: every register in the register map below returns to its
  reset value, windows and detections in flight are dropped, and ``s_axis_pix_tready`` and
  ``m_axis_det_tvalid`` are 0 (table above). The feature store (an SRAM) keeps its contents.
  An AXI4-Lite access that has not been answered before the first ``cfg_clk`` edge after
  edge 1 ends with SLVERR. A write ended this way may or may not have taken effect. A feature
  word is then either the old or the new word, never a mix. No new AXI4-Lite address or data
  is accepted while the core is in reset.
* ``cfg_rst_n`` alone resets the AXI4-Lite slave only. An access in progress is abandoned
  with no response. The configuration and ``CTRL.enable`` are held in the core domain and are
  not changed, so a running frame goes on. A write that the core had already taken completes
  there, otherwise it is lost.
* While a domain is in reset none of the ports behind it accepts a transfer: ``awready``,
  ``wready`` and ``arready`` are 0 during either reset, ``s_axis_pix_tready`` is 0 during the
  core reset.

After the core reset ends the block is disabled (``CTRL.enable`` = 0). After enable is set,
the pixel input accepts and discards beats until one with ``tuser`` = 1 (see below).

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``s_axis_pix_tdata``
     - in
     - 8
     - clk
     - luma
   * - ``s_axis_pix_tvalid``
     - in
     - 1
     - clk
     -
   * - ``s_axis_pix_tready``
     - out
     - 1
     - clk
     -
   * - ``s_axis_pix_tuser``
     - in
     - 1
     - clk
     - first pixel of a stripe
   * - ``s_axis_pix_tlast``
     - in
     - 1
     - clk
     - last pixel of a line (column 127)
   * - ``m_axis_det_tdata``
     - out
     - 32
     - clk
     - detection word
   * - ``m_axis_det_tvalid``
     - out
     - 1
     - clk
     -
   * - ``m_axis_det_tready``
     - in
     - 1
     - clk
     -
   * - ``s_axil_awaddr``, ``s_axil_awprot``, ``s_axil_awvalid``, ``s_axil_awready``
     - in/out
     - 14, 3, 1, 1
     - cfg_clk
     - write address
   * - ``s_axil_wdata``, ``s_axil_wstrb``, ``s_axil_wvalid``, ``s_axil_wready``
     - in/out
     - 32, 4, 1, 1
     - cfg_clk
     - write data
   * - ``s_axil_bresp``, ``s_axil_bvalid``, ``s_axil_bready``
     - out/in
     - 2, 1, 1
     - cfg_clk
     - write response
   * - ``s_axil_araddr``, ``s_axil_arprot``, ``s_axil_arvalid``, ``s_axil_arready``
     - in/out
     - 14, 3, 1, 1
     - cfg_clk
     - read address
   * - ``s_axil_rdata``, ``s_axil_rresp``, ``s_axil_rvalid``, ``s_axil_rready``
     - out/in
     - 32, 2, 1, 1
     - cfg_clk
     - read data
   * - ``scan_en``
     - in
     - 1
     - static
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - static
     - bypasses the reset synchronisers, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - clk, cfg_clk
     - scan chains (0 to 3 through the tiles, 4 to 6 the core's own flops, 7 the
       configuration flops); ``scan_out`` is 0 in the RTL and is stitched after placement

Pixel input
-----------

A stripe is 128 columns wide and from 24 to 1024 rows high. Pixels arrive in raster order,
one per handshake. The first pixel of a stripe has ``tuser`` = 1, and the last pixel of each
line (column 127) has ``tlast`` = 1. ``tready`` may be low for any number of cycles.

The block builds the integral image of the stripe, modulo 2\ :sup:`20`::

    I(x, y) = sum of p(i, j) over 0 <= i <= x, 0 <= j <= y, within the stripe

and keeps its last 32 rows. ``tready`` is held low while the row that the next pixel belongs
to would overwrite a row that a queued or running window still needs, while a previous stripe
drains, during a core reset and while ``CTRL.enable`` is 0.

Malformed input has a defined outcome:

* A beat with ``tlast`` = 1 before column 127 ends the line. The missing columns are filled
  with zero pixels and ``STATUS.line_error`` is set.
* A line without ``tlast`` on column 127 is ended there. Beats up to and including the next
  one with ``tlast`` = 1 are discarded, ``STATUS.line_error`` is set, and the next beat
  starts a new line. A beat with ``tuser`` = 1 ends the discard and starts a new stripe.
* A beat with ``tuser`` = 1 that is not the first of a line ends the current line as an early
  ``tlast`` would (zero fill, ``line_error``), and then starts a new stripe as below.
* After a core reset, after ``CTRL.enable`` rises, and after a flush by ``CTRL.flush``, beats
  are accepted and discarded until one with ``tuser`` = 1. This avoids taking the rest of an
  interrupted stripe as the start of a new one.

A stripe ends when a beat with ``tuser`` = 1 arrives, or when the host writes
``CTRL.flush``. Beats taken before the flush is written belong to the old stripe, and only
later beats are discarded until a ``tuser`` beat. A flush in the middle of a line fills the
rest of the line with zero pixels and does not set ``line_error``. The block finishes every
window of the old stripe whose 24 rows are complete, and only then uses the ``tuser`` beat as
row 0, column 0 of the new stripe. ``tready`` comes from a register in front of a two-entry input buffer, so the
``tuser`` beat and at most one beat after it can be accepted before ``tready`` falls. They
wait in the buffer until the old stripe has finished. Windows whose rows never arrived are
not classified.

Windows and the cascade
-----------------------

A window has its origin (x0, y0) at even x0 from 0 to 104 and even y0 from 0 up to H - 24,
for a stripe of H rows. Each window runs the cascade stage by stage. Stage s uses the
features from ``STAGE_FIRST[s]`` up to and including the first one whose stage-end flag is
set, or up to feature 511.

For each feature and window:

1. Each rectangle k with a nonzero weight code has the sum
   ``R = (I(c3) - I(c1) - I(c2) + I(c0)) mod 2^20``, where the corners are
   c0 = (X - 1, Y - 1), c1 = (X + W - 1, Y - 1), c2 = (X - 1, Y + H - 1) and
   c3 = (X + W - 1, Y + H - 1), with X = x0 + x and Y = y0 + y. A corner in column -1 or
   row -1 of the stripe reads zero. R is the exact rectangle sum (0 to 146,880) for a
   rectangle inside the window.
2. The feature sum is ``S = sum of weight(k) * R(k)``, as a signed 22-bit value, with the
   weights -1, 2 and 3 for the codes 1, 2 and 3. A feature with no nonzero weight code has
   S = 0.
3. The leaf is ``left`` if S < threshold, else ``right`` (threshold sign-extended).
4. The stage sum, which starts at 0 for each stage, becomes ``sat16(stage_sum + leaf)``,
   saturating at -32768 and 32767.
5. After the stage's last feature, the window passes the stage if
   ``stage_sum >= STAGE_THRESHOLD[s]``. A window that fails is dropped. A window that passes
   stage ``STAGES - 1`` is a detection.

Corner columns are taken modulo 128 and rows modulo 32 of the band, so a rectangle that
leaves the window (x + w > 24 or y + h > 24) gives a defined but meaningless sum.

Feature word
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 4:0, 9:5, 14:10, 19:15
     - rectangle 0: x, y, w, h (0 to 31)
   * - 21:20
     - rectangle 0 weight code: 0 unused, 1 is -1, 2 is +2, 3 is +3
   * - 41:22, 43:42
     - rectangle 1, as rectangle 0
   * - 63:44, 65:64
     - rectangle 2, as rectangle 0
   * - 81:66
     - threshold, signed 16-bit
   * - 93:82
     - left leaf, signed 12-bit
   * - 105:94
     - right leaf, signed 12-bit
   * - 106
     - stage end
   * - 127:107
     - reserved, write 0

Detection output
----------------

Each detection is one transfer on ``m_axis_det``.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31:25
     - x0, the window's column in the stripe
   * - 24:15
     - y0, the window's row in the stripe
   * - 14:11
     - ``SCALE`` tag
   * - 10:0
     - score: the last stage's ``stage_sum - STAGE_THRESHOLD``, limited to 2047

Windows start at even columns and rows, so bits 25 and 15 are always 0.

The detections of one stripe come out in an order that depends on timing, so a checker
must compare them as a set. Every detection of a stripe leaves before any detection of the
next stripe. ``m_axis_det_tready`` may be held low for any time, and no detection is lost
(the classifier stalls instead). Once ``tvalid`` is 1, ``tdata`` holds until the transfer.

Register map
------------

Addresses are byte addresses of 32-bit registers. ``awaddr[1:0]`` and ``araddr[1:0]`` are
ignored, and ``wstrb`` is ignored (every write writes the whole word). ``awprot`` and
``arprot`` are ignored. Unused bits read 0. The last column gives the release that first has
the register, and the release of any field added later. In release 1.0, address 0x0014 is
outside the map, and up to release 1.4 bit 2 of ``STATUS`` reads 0.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
     - release
   * - 0x0000
     - ``CTRL``
     - RW
     - 0
     - [0] enable; [1] flush, write 1 to end the current stripe, reads 0
     - 1.0
   * - 0x0004
     - ``STATUS``
     - RO / W1C
     - 0
     - [0] busy (RO); [1] line_error (write 1 to clear); [2] det_overflow (write 1 to clear)
     - 1.0, bit 2 in 1.5
   * - 0x0008
     - ``SCALE``
     - RW, idle only
     - 0
     - [3:0] scale tag copied into each detection
     - 1.0
   * - 0x000C
     - ``STAGES``
     - RW, idle only
     - 1
     - [5:0] number of stages, 1 to 32
     - 1.0
   * - 0x0010
     - ``LATENCY``
     - RO / W
     - 0
     - [3:0] largest corner latency seen since the last write to this register (any write
       clears it)
     - 1.0
   * - 0x0014
     - ``DETECTIONS``
     - RO / W
     - 0
     - [15:0] transfers on ``m_axis_det`` since the last write to this register or the last
       core reset, held at 0xFFFF (any write clears it)
     - 1.1
   * - 0x0100 + 4s
     - ``STAGE_THRESHOLD[s]``, s = 0 to 31
     - RW, idle only
     - 0
     - [15:0] signed stage threshold
     - 1.0
   * - 0x0180 + 4s
     - ``STAGE_FIRST[s]``, s = 0 to 31
     - RW, idle only
     - 0
     - [8:0] first feature of stage s
     - 1.0
   * - 0x2000 + 16i + 4j
     - ``FEATURE[i]``, i = 0 to 511, word j = 0 to 3
     - RW, idle only
     - not reset
     - bits 32j + 31 to 32j of feature i
     - 1.0

The block is idle when ``CTRL.enable`` = 0 and ``STATUS.busy`` = 0. A register marked
"idle only" can be read at any time, except the feature store, which takes the same rule for
reads and writes. An access that breaks the rule gets SLVERR and has no effect. So does a
write to ``STAGES`` whose 32-bit value is 0 or more than 32. An address outside the map gets
DECERR, and a read there returns 0.

``LATENCY`` counts, for the first request that a corner port issues while it has nothing
outstanding, the ``clk`` edges from the one that registers the request in the tile to the one
that registers its data in the tile. It is the largest such count since the last write.

``DETECTIONS`` counts the ``clk`` edges at which ``m_axis_det_tvalid`` and
``m_axis_det_tready`` are both 1. The handshake is registered once before the counter, so the
count moves at the edge after the transfer. The register can be read and written at any time
and never answers SLVERR. A write of any value sets it to 0, and a transfer registered at the
same edge is counted after the clear. The count stops at 0xFFFF until the next write or core
reset. Words that ``CTRL.enable`` = 0 drops from the output queue are never transfers, so they
are not counted.

A count held at 0xFFFF cannot be told from one that has lost transfers, so release 1.5 adds
``STATUS.det_overflow``. It is set at the ``clk`` edge at which the registered handshake is 1,
the count is 0xFFFF and no write to ``DETECTIONS`` is taken, which is the edge at which a
transfer goes uncounted. A transfer registered at the edge of a clearing write is counted
after the clear (the register then reads 1), so it is not lost and does not set the flag. A
write to ``STATUS`` with bit 2 set clears the flag, and a loss at the same edge leaves it
set. A write to ``STATUS`` with bit 2 clear and a write to ``DETECTIONS`` leave it. The core
reset clears it, and a configuration reset alone leaves it, as it leaves the count.

``STATUS.busy`` is 1 while a stripe is open (from its ``tuser`` beat until its flush has
drained), while any window is queued or running, and while a detection is waiting in the
output. ``line_error`` and ``det_overflow`` are sticky. A line error at the edge of a write
that clears ``line_error`` leaves it set, as a loss does for ``det_overflow``.

Control
-------

* Writing ``CTRL.enable`` = 1 starts the block. The pixel input then discards beats until
  one with ``tuser`` = 1.
* Writing ``CTRL.flush`` = 1 with enable set ends the current stripe as a ``tuser`` beat
  would. Write it after the last beat of a frame has been taken and before the first beat of
  the next frame is offered. With enable clear it does nothing.
* Writing ``CTRL.enable`` = 0 in mid-frame stops the pixel input at once, and drops every
  queued and running window, every detection still in the output queue and the beats in the
  pixel input buffer, a held ``tuser`` beat included. A word already presented on
  ``m_axis_det`` stays valid and unchanged until it is accepted.
  ``STATUS.busy`` stays 1 until that transfer and until the running group has finished.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - AXI4-Lite write and read presented in the same cycle
     - the write is taken first; the read is taken after the write response
   * - AW and W in different cycles
     - either order; the write happens once both are held
   * - AXI4-Lite access to the feature store or stage table while not idle
     - SLVERR, no effect
   * - ``CTRL`` or ``STATUS`` access while running
     - always performed
   * - builder write and a window read on one band bank in one cycle
     - the write goes first; the read retries in the next cycle. No window reads a row that
       is being written.
   * - two corner ports on one band bank
     - one is granted, round robin per bank; the other retries. Data returns to each port in
       request order. The detection set does not change.
   * - ``tuser`` beat while the old stripe drains
     - held until the old stripe is finished
   * - ``tready`` low on the pixel input
     - the block waits
   * - ``m_axis_det_tready`` low
     - the classifier stalls; nothing is lost
   * - ``CTRL.flush`` while a ``tuser`` beat is already held
     - one flush; the held beat starts the next stripe
   * - write to ``DETECTIONS`` at the edge after a transfer (the edge that registers it)
     - the clear and then the transfer: the register reads 1 and no transfer is lost
   * - read of ``DETECTIONS`` while transfers go on
     - the value at the edge that takes the read, which counts every transfer up to the edge
       before it
   * - ``CTRL.enable`` = 0 with detections queued
     - the dropped words are not counted; the word already presented counts at its transfer
   * - transfer lost at the edge of a write of 1 to ``STATUS`` bit 2
     - the set wins: ``det_overflow`` stays 1, as ``line_error`` does for a new line error
   * - transfer registered at the edge of a write to ``DETECTIONS``, count at 0xFFFF
     - counted after the clear: ``DETECTIONS`` reads 1 and ``det_overflow`` is not set
   * - write to ``STATUS`` with bit 2 clear, or any write to ``DETECTIONS``
     - ``det_overflow`` keeps its value
   * - ``cfg_rst_n`` alone
     - ``DETECTIONS`` keeps its count and transfers go on being counted, and
       ``det_overflow`` keeps its value
   * - ``rst_n``
     - ``DETECTIONS`` and ``det_overflow`` return to 0 with the rest of the core
