Classifier tile constraints
===========================

The tile ``allier_tile`` is hardened once and placed four times in a row under the top, with
channels of 20 um or less between the copies that hold no cells. Its constraints are
``constraints/allier_tile_func.sdc`` and ``constraints/allier_tile_scan_shift.sdc``, one
for each mode. This note derives the port budgets in them from the top.

Clock and margins
-----------------

.. list-table::
   :header-rows: 1

   * - mode
     - period
     - setup uncertainty
     - hold uncertainty
     - derate
   * - ``func``
     - 7.30 ns (137 MHz), 6.666 ns (150 MHz)
     - 0.22 ns
     - 0.05 ns
     - 5% early and late, cells and nets
   * - ``scan_shift``
     - 40.0 ns
     - 0.22 ns
     - 0.05 ns
     - 5% early and late, cells and nets

Timing is judged at the slow corner (1.08 V, 125 C), and hold also at the fast corner.
``scan_en`` is held at 0 in ``func`` and timed from its port in ``scan_shift``. The layout
flow leaves it free in ``func`` too, so that repair also sees the shift paths.

Every budget counts from the mean clock arrival at the tile's registers
(``at_mean_arrival clk``). For a port, we first choose the time that the tile may use
inside its edge, the allowance ``a``, measured from that mean arrival to an output pin or
from an input pin to the capturing register with its setup time. The delay that the SDC
gives the outside is then ``period - 0.22 - a``, because the timer takes the setup
uncertainty off the required time once more.

Forward and return chain
------------------------

The chain ports join two neighbouring tiles across a channel. Inputs are registered on
entry and outputs come straight from flops. The launching tile gets 2.30 ns and the capturing
tile 3.70 ns of a hop, because the capturing side carries the hold delay. One tile-to-tile hop
then takes, at most:

.. list-table::
   :header-rows: 1

   * - part
     - setup
   * - launching tile, clock to its east pin
     - 2.30 ns
   * - channel wire, 20 um without cells
     - 0.05 ns
   * - difference in clock arrival between tiles (bound below)
     - 0.15 ns
   * - variation on the unshared clock path
     - 0.20 ns
   * - capturing tile, west pin to register with setup
     - 3.70 ns
   * - setup uncertainty
     - 0.22 ns
   * - total, against 7.30 ns
     - 6.62 ns

Hold is the harder side. The channels hold no cells, so a hold miss between tiles can only
be repaired inside the tile. The early input bound assumes that the data can leave the
neighbour at its own mean clock edge (no credit for its clock-to-output time or the channel)
and that the capturing tile is clocked late by the whole margin between tiles. That margin is
derived in "Chain and scan input window" below. It gives an input delay ``-min`` of
-0.29 ns at the fast corner and -0.40 ns at the slow one, and the tile's own check adds its
0.05 ns of hold uncertainty on top.

The output ``-min`` is 0, so the tile only has to change an output after its own mean clock
edge, which any flop does.

One east input is not registered on entry. ``fwd_out_ready`` decides whether the head of the
forward buffer moves on (``forward_room``, ``head_pop``, ``advance``), and since release 1.6
its cone ends at the enable pins of the 20 clock gates of the buffer's out entry, not at
registers. A gate's clock pin is reached before the eight registers that it drives, by the
gate's own clock-to-output delay and its wire. On the first layout of release 1.6 that lead
was 0.25 ns at the slow corner (the gate's clock pin at 0.70 ns of clock network delay, its
registers at about 0.95 ns), and the enable's setup is 0.10 ns shorter than a scan flop's
(0.22 against 0.32 ns). The allowance of 3.70 ns at a register therefore becomes
3.70 - 0.25 + 0.10 = 3.55 ns at a gate enable. The SDC keeps one input delay for every chain
input, and the timer measures the gate's check against its real clock arrival, so the lead is
covered by the margin of the path, not by a second budget. On sign-off's parasitics and
constraints the worst of the 20 enables keeps +0.664 ns at the slow corner, and the worst end
of the whole cone is no longer a register with +0.364 ns, as in release 1.5, but that enable
(run 032). The other east inputs (``ret_in_valid``, ``ret_in_data``) still end at registers.

Corner ports
------------

A corner-port request leaves a register at the tile's north edge (edge 0 of the route) and
is captured in the hub's port queue one cycle later (edge 1). The wire is up to about
2 mm long and has no register of its own. Responses and credits take the same way back
from registers beside the hub. The top needs, at most:

.. list-table::
   :header-rows: 1

   * - part
     - request
     - response, credit
   * - hub register, clock to output
     - 
     - 0.50 ns
   * - 2 mm of repeated wire with derate
     - 1.00 ns
     - 1.00 ns
   * - hub logic ahead of the queue register, with setup
     - 1.50 ns
     - 
   * - skew and variation between tile and hub
     - 0.80 ns
     - 0.80 ns
   * - total
     - 3.30 ns
     - 2.30 ns

We give the tile an allowance of 1.50 ns, enough for a flop and an output buffer, or an input
buffer and the credit counter's few gates. The outside gets 7.30 - 0.22 - 1.50 = 5.58 ns,
which leaves the top 2.3 ns of spare on a request and 3.3 ns on a response. Hold on these
paths is settled at the top, where the route north of the tiles can hold buffers, so their
early bounds are 0.

The request outputs carry 20 fF, for the first repeater of the route within about 100 um of
the pin.

Reset and scan enable
---------------------

``rst_n`` comes from the core reset synchroniser at the top and is timed by recovery and
removal. Inside the tile it fans out to every register, so it gets an allowance of 3.50 ns
for its buffer tree: 7.30 - 0.22 - 3.50 = 3.58 ns. That leaves the top 3.58 ns for the
synchroniser's clock to output (0.5 ns), its distribution to the four tiles, skew and
variation. ``scan_en`` carries the same figures in ``func``, where it is held at 0 outside the
flow. In ``scan_shift`` it is free and gets the top's budget for the scan ports, a quarter of
the shift period (0 / 10.00 ns), so that its tree is timed to every SCE pin.

Scan chains
-----------

The tile has four scan chains, ``scan_in[i]`` on the west edge to ``scan_out[i]`` on the
east edge, which thread through the four tiles in series. They hop between tiles like the
chain ports, so they take the same allowances and the same early bound. At the shift
period this gives 40.0 - 0.22 - 3.70 = 36.08 ns on the inputs and 40.0 - 0.22 - 2.30 =
37.48 ns on the outputs. In ``scan_shift`` the other ports keep
their allowances at 40.0 ns, since the flops behind them shift.

Chain and scan input window
---------------------------

A hop depends only on the difference in clock arrival between the launching and the
capturing register. Each tile's own sign-off already covers its registers' spread around its
mean arrival, at both ends of the hop, because its port budgets count from that mean. The
launching tile shows that its outputs change after its mean edge, with its tree early at the
register and late at the reference. The capturing tile shows that its inputs meet hold from its
mean edge, with its tree early at the reference and late at the register. What is left for
the window is the part between the tiles:

* The bound between tiles, ``B``, on the difference of the tiles' mean clock arrivals. The
  top's tree is built to a skew target of 0.15 ns, and we take ``B`` = 0.15 ns. On release
  1.3's layout the tiles' clock pins were within 0.083 ns of each other at the slow corner and
  0.037 ns at the fast one, and the means over their chain registers within 0.086 ns and
  0.039 ns (``check-tile-spread``). That own check holds every layout to ``B``, at both
  corners and in both modes.
* The hold uncertainty at the top, 0.05 ns.
* The variation on the top's unshared clock path, ``V``. Flat timing derates the launching
  tile's branch early and the capturing tile's branch late by 5%. Taking the whole path from
  the top's clock port to a tile's clock pin as unshared, as a tree rebuilt by an integrator
  could make it, that path is at most 1.29 ns at the slow corner and 0.57 ns at the fast one in
  release 1.3, so ``V`` is 0.13 ns and 0.06 ns. In release 1.3's tree the tiles share all but
  the last one or two buffers (0.21 to 0.45 ns). We allow an unshared path of 2.0 ns at the
  slow corner, which is 0.88 ns at the fast one by release 1.3's ratio (0.57 / 1.29), so
  ``V`` is taken as 0.20 ns slow and 0.09 ns fast. Release 1.6's top has 0.56 ns from its
  clock port to tile 0's clock pin at the fast corner.

.. list-table::
   :header-rows: 1

   * - part of the early bound
     - needed, slow
     - needed, fast
     - taken, slow
     - taken, fast
   * - bound between tiles ``B``
     - 0.15 ns
     - 0.15 ns
     - 0.15 ns
     - 0.15 ns
   * - hold uncertainty
     - 0.05 ns
     - 0.05 ns
     - 0.05 ns
     - 0.05 ns
   * - variation ``V``
     - 0.13 ns
     - 0.06 ns
     - 0.20 ns
     - 0.09 ns
   * - input ``-min``
     - -0.33 ns
     - -0.26 ns
     - -0.40 ns
     - -0.29 ns

The SDC takes each corner's bound. Sign-off names the corner of its session, and the layout
flow, which loads both corners in one session, takes the fast one. Hold binds at the fast
corner, where each input path needs its delay cells, while at the slow corner those cells
take about 2.7 times as long. Until release 1.6 the slow corner's -0.40 ns was used at both,
and run 034 found that 0.11 ns of every forward branch's hold delay came from it. At setup
the launching tile gives 2.30 ns and the capturing one 3.70 ns, at both corners, and the hop
closes with 0.68 ns to spare against 7.30 ns at the slow corner.

The launching side's share at hold is the same for every input. A tile gives its outputs no
earlier than its mean edge (``-min`` 0, plus its own 0.05 ns of uncertainty). Tile 0's
forward inputs come from the scheduler's forward registers at the top (``fwd_data``,
``fwd_kind``, ``fwd_valid``), which sit behind the scheduler's forward clock gate and drive
the pins through no logic. Their clock-to-output time is not counted, and their clock must
not arrive more than ``B`` before tile 0's mean. ``check-tile-spread`` measures every
register at the top that launches a tile's chain or scan input against that tile's mean, at
both corners and in both modes. In release 1.6 the scheduler's 152 launch registers arrived
between 0.003 and 0.033 ns after tile 0's mean at the fast corner.

Release 1.3 used 0.60 ns for ``B``, the specification's skew ceiling for the whole core, so
its bound was -0.85 ns. Hold at the fast corner then asked each input path for about 0.83 ns
of delay, and a delay cell takes about 2.7 times as long at the slow corner
(``sg13g2_dlygate4sd3_1``: 0.62 ns against 0.23 ns), so those cells also took about 2.2 ns of
the input's setup allowance. Run 020 found them to be 10% of the tile's cell area. The core's
0.6 ns ceiling stays checked as before, by ``check-core-skew``.

Every register on a hop is a rising-edge flip-flop of ``clk`` (``sg13g2_sdfrbpq``), and the
clock gates that drive some of them (``sg13g2_slgcp_1``) pass the rising edge. The chains
carry no lockup latch, so no hop depends on the clock's duty cycle, which the specification
does not give. Flat timing across the hierarchy proves every hop at both corners and in both
modes, with the same uncertainty and derates as sign-off.

An integrator who builds the top's tree again must keep the tiles' mean clock arrivals within
0.15 ns of each other at every corner.

Budgets
-------

Delays count from the mean clock arrival, and each port has the driver and load below.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - input delay min / max
     - output delay min / max
     - driver
     - load
   * - ``fwd_*``, ``ret_*``
     - func
     - -0.29 (slow: -0.40) / 3.38 ns
     - 0 / 4.78 ns
     - ``sg13g2_buf_4``
     - 10 fF
   * - ``scan_in``, ``scan_out``
     - func
     - -0.29 (slow: -0.40) / 3.38 ns
     - 0 / 4.78 ns
     - ``sg13g2_buf_4``
     - 10 fF
   * - ``cp_req_*``
     - func
     - 
     - 0 / 5.58 ns
     - 
     - 20 fF
   * - ``cp_rsp_*``, ``cp_credit``
     - func
     - 0 / 5.58 ns
     - 
     - ``sg13g2_buf_4``
     - 
   * - ``rst_n``, ``scan_en``
     - func
     - 0 / 3.58 ns
     - 
     - ``sg13g2_buf_4``
     - 
   * - ``fwd_*``, ``ret_*``, ``scan_in``, ``scan_out``
     - scan_shift
     - -0.29 (slow: -0.40) / 36.08 ns
     - 0 / 37.48 ns
     - ``sg13g2_buf_4``
     - 10 fF
   * - ``cp_*``
     - scan_shift
     - 0 / 38.28 ns
     - 0 / 38.28 ns
     - ``sg13g2_buf_4``
     - 20 fF on requests
   * - ``rst_n``
     - scan_shift
     - 0 / 36.28 ns
     - 
     - ``sg13g2_buf_4``
     - 
   * - ``scan_en``
     - scan_shift
     - 0 / 10.00 ns
     - 
     - ``sg13g2_buf_4``
     - 
   * - ``clk``
     - both
     - 
     - 
     - ``sg13g2_buf_8``
     - 

The table gives the 137 MHz grade. ``signoff/allier_tile.toml`` holds the same figures, so
that sign-off fails an SDC that is looser than this table, and ``signoff/allier_tile_150.toml``
holds those of the 150 MHz grade (Speed grades, below).

Speed grades
------------

The functional SDC takes its period from ``constraints/grades.tcl`` by ``GRADE`` (137 or
150) and writes every outside delay as the period less the setup uncertainty and the tile's
allowance, so the allowances are the only figures of the budget. They stay as derived above
at 6.666 ns, for these reasons:

* A hop needs 2.30 + 0.05 + 0.15 + 0.20 + 3.70 + 0.22 = 6.62 ns, which leaves 0.046 ns
  against 6.666 ns. On release 1.7's layouts timed at 6.666 ns (run 038) the worst hop kept
  +1.232 ns of setup, and the paths between the tiles and the top +0.510 ns, so no hop needs a
  different split between the launching and the capturing tile.
* A corner request needs 3.30 ns at the top and a response 2.30 ns, against 6.666 - 0.22 -
  1.50 = 4.946 ns.
* The reset leaves the top 6.666 - 0.22 - 3.50 = 2.946 ns for the synchroniser, its
  distribution and the skew. Its tree at the top is timed by recovery in the top's own
  sign-off, which run 038 found at -0.20 ns on release 1.7's top and which the top's layout
  closes.
* The early bounds at hold do not depend on the period.

.. list-table::
   :header-rows: 1

   * - ports (func)
     - allowance
     - outside delay at 137 MHz
     - outside delay at 150 MHz
   * - ``fwd_*``, ``ret_*``, ``scan_in`` (inputs)
     - 3.70 ns
     - 3.38 ns
     - 2.746 ns
   * - ``fwd_*``, ``ret_*``, ``scan_out`` (outputs)
     - 2.30 ns
     - 4.78 ns
     - 4.146 ns
   * - ``cp_*``
     - 1.50 ns
     - 5.58 ns
     - 4.946 ns
   * - ``rst_n``, ``scan_en``
     - 3.50 ns
     - 3.58 ns
     - 2.946 ns

The top's scan ports take a quarter of the period in func (1.825 and 3.65 ns at 137 MHz,
1.6665 and 3.333 ns at 150 MHz), and its external delays are absolute. Scan shift is the same
in both grades.

Port budgets at the clock pin
-----------------------------

The budgets above, and the top's (pixel 2.60 ns, detection 3.60 ns, AXI4-Lite 6.60 ns, scan
a quarter of the period), count from the mean clock arrival at the block's own registers.
The constraints reach that reference through sign-off's helper, which another team's tools
do not have. The hand-off constraints of each level (``make handoff``) therefore give every
port delay as a number against the clock edge at the block's clock pin.

Let ``M`` be the mean clock arrival at the registers of the port's clock, taken on the
hand-off netlist and parasitics under the sign-off constraints. The reference register is
late by the derate of 1.05 where it launches an input for setup or captures an output for
hold, and early by 0.95 in the other two cases. With ``D`` the budget of the sign-off
constraints:

.. list-table::
   :header-rows: 1

   * - delay
     - value at the clock pin
     - corner of ``M``
   * - input ``-max``
     - ``D + 1.05 M``
     - slow
   * - input ``-min``
     - ``D + 0.95 M``
     - fast
   * - output ``-max``
     - ``D - 0.95 M``
     - slow
   * - output ``-min``
     - ``D - 1.05 M``
     - fast

Setup is judged at the slow corner and hold at the fast corner, so each bound takes ``M``
from the corner where it binds. Clocks, uncertainty, derates, drivers, loads, case analysis
and the reset bound are copied unchanged, and the file ends with ``set_propagated_clock``.

The views of run 006, timed by ``make handoff`` on that layout, give these arrivals and
delays:

.. list-table::
   :header-rows: 1

   * - level, clock
     - ``M`` slow / fast
     - ports
     - input ``-max`` / ``-min``
     - output ``-max`` / ``-min``
   * - top, ``clk``
     - 2.068 / 0.913 ns
     - pixel stream
     - 4.772 / 0.868 ns
     - 0.635 / -0.959 ns
   * - top, ``clk``
     - 
     - detection stream
     - 5.772 / 0.868 ns
     - 1.635 / -0.959 ns
   * - top, ``cfg_clk``
     - 0.529 / 0.218 ns
     - AXI4-Lite
     - 7.156 / 0.207 ns
     - 6.097 / -0.228 ns
   * - tile, ``clk``
     - 1.056 / 0.444 ns
     - chain and scan, func
     - 4.488 / -0.428 ns
     - 3.777 / -0.466 ns
   * - tile, ``clk``
     - 
     - corner ports, func
     - 6.688 / 0.422 ns
     - 4.577 / -0.466 ns

The arrivals are 0.041 ns (top) and 0.002 ns (tile) later at the slow corner than sign-off's
own figures for run 006, because the views carry the flow's extraction, not sign-off's.

``make handoff`` times every port twice on the views, under the sign-off constraints and
under the written ones, and compares the worst slack of each port at the corner of each
bound. Inputs must agree within 5 ps, and they agree within 0.4 ps. Outputs may read worse by
up to the derate spread of ``M`` (0.1 ``M``), because a clock pin shares no clock path with
the launching register, while the reference register does and earns that part back. On run
006 the outputs read up to 0.165 ns worse at the slow corner (``m_axis_det_tdata``) and 0.043
ns worse at the fast corner (``s_axis_pix_tready``), and every port keeps positive slack.

At the typical corner, and for hold at the slow corner, the written delays are off by the
change in ``M``. The head of each written file lists ``M`` at all three corners (top ``clk``
2.068, 1.335 and 0.913 ns on run 006), so a team that times those cases can shift the delays
by the difference.

Open points
-----------

* The bound between tiles and the variation term are checked only once the top's tree is
  built, by ``check-tile-spread`` and by flat timing across the hierarchy.
* Run 004 signed off the tile with the new split of a hop (setup +0.032 ns, hold +0.048 ns).
