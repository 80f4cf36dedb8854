Run 028: the tile's forward buffer before release 1.6
=====================================================

The tile's forward buffer (``u_fwd_buffer``, ``allier_chain_buffer`` with WIDTH = 155) holds 310
data bits in its out entry (``out_data``) and its skid entry (``skid_data``). Both load through
feedback multiplexers on ``fwd_clk``, which ``u_fwd_gate`` runs whenever a beat is present.
Release 1.6 puts each entry behind 20 clock gates (``sg13g2_slgcp_1``) of 8 registers each.
The skid entry loads on every push and the out entry on ``advance``. The out entry keeps its
select multiplexer (skid or input) and loses its feedback multiplexer, and the skid entry loses
its multiplexer. Before any change to the tile, we split release 1.4's tile by group with the
forward buffer apart, predicted the hold of every forward data branch once its multiplexer is
gone (design review R60), and derived the goals of release 1.6 from both.

The figures come from release 1.4's routed tile (``6_final.def``, SHA-256 ``50c710a7...``, the
layout of release 1.5 too) and its sign-off run of run 022 (SIGNOFF PASS, 294,648 um2,
9.439 mW), which signed off that same DEF. Commands, with the layout and the run copied into
``build/``:

.. code-block:: sh

   make breakdown-16 BREAKDOWN_16_LAYOUT=build/tile BREAKDOWN_16_RUN=build/signoff/allier_tile \
       BREAKDOWN_16_TOP_RUN=build/signoff/allier_top THREADS=4

The target stops unless the layout's DEF is the one that the run signed off. Every table below
was written by it (``build/breakdown_16/forward.rst``, from ``scripts/forward_breakdown.py``).

Method
------

* ``scripts/forward_buffer_cells.tcl`` walks back from each data register's D pin past its hold
  cells and collects the cells that drive nothing but the same bit. On the out entry a cell that
  reads a skid register is the select multiplexer, which stays, and the rest is the feedback
  multiplexer. The forward clock is ``u_fwd_gate.u_cell`` with every buffer below it down to
  the 312 register clock pins (310 data registers, ``out_valid`` and ``skid_empty``).
* ``scripts/tile_groups.tcl`` groups every other cell as in run 020. Power is sign-off's
  instance table at the typical corner, and each register's clock-pin share comes from
  ``scripts/power_clock_pins.tcl`` as in run 012.
* ``scripts/forward_hold.tcl`` loads the fast corner alone, with sign-off's fast parasitics and
  its effective functional constraints, and finds the shortest path of each of the 310 branches
  (``fwd_in_data[i]`` and ``fwd_in_kind`` to the skid and out register of the same bit). From
  its slack it takes the arcs of the cells that go on that path: the whole multiplexer on a skid
  branch, and the feedback multiplexer alone on an out branch (the ``o21ai_1`` that drives the
  register, which reads its own output through a ``nand2_1``). Each branch short of +0.029 ns
  gets the hold cells that the route stage's repair would give it: a ``buf_1`` first, then
  ``dlygate4sd1_1``, ``dlygate4sd2_1`` and ``dlygate4sd3_1`` until the branch meets the target,
  each at its mean delay on these paths.
* ``scripts/forward_ready_setup.tcl`` loads the slow corner alone and reads setup from
  ``fwd_out_ready`` to the 155 out registers.
* The bench run whose activity sign-off's power reads is run again on the RTL with a counter of
  the buffer's loads bound into it (``scripts/forward_load_counts.sv``). Sign-off's power uses
  the toggles of the routed netlist in the bench's ``features`` test (test seed 31, the
  simulator's seed 1, 60 us at 7.3 ns). The RTL run of that test gives 3,325 forward clock
  cycles of 8,322 (40.0%), and the activity that sign-off read gives the forward registers'
  clock 40.2% of the core clock's toggles.

Groups
------

.. list-table::
   :header-rows: 1

   * - group
     - cells
     - area (um2)
     - share of cell area (%)
     - power (mW)
     - share of power (%)
   * - forward buffer, skid entry registers
     - 155
     - 9,843
     - 3.3
     - 0.316
     - 3.3
   * - forward buffer, out entry registers
     - 155
     - 9,843
     - 3.3
     - 0.359
     - 3.8
   * - forward buffer, skid multiplexers
     - 310
     - 2,558
     - 0.9
     - 0.001
     - 0.0
   * - forward buffer, out feedback multiplexers
     - 311
     - 2,538
     - 0.9
     - 0.003
     - 0.0
   * - forward buffer, out select multiplexers
     - 147
     - 1,600
     - 0.5
     - 0.004
     - 0.0
   * - forward buffer, clock gate
     - 1
     - 31
     - 0.0
     - 0.004
     - 0.0
   * - forward buffer, clock branch
     - 56
     - 916
     - 0.3
     - 0.291
     - 3.1
   * - hold and delay cells, chain inputs
     - 872
     - 10,288
     - 3.5
     - 0.024
     - 0.3
   * - hold and delay cells, scan inputs
     - 8
     - 122
     - 0.0
     - 0.000
     - 0.0
   * - hold and delay cells, corner ports
     - 40
     - 377
     - 0.1
     - 0.011
     - 0.1
   * - hold and delay cells, internal
     - 9
     - 65
     - 0.0
     - 0.000
     - 0.0
   * - clock tree buffers
     - 501
     - 10,447
     - 3.5
     - 2.145
     - 22.7
   * - clock gates
     - 59
     - 1,820
     - 0.6
     - 0.149
     - 1.6
   * - registers behind a clock gate
     - 2,075
     - 131,773
     - 44.7
     - 2.088
     - 22.1
   * - registers on the free clock
     - 450
     - 28,678
     - 9.7
     - 2.824
     - 29.9
   * - logic
     - 5,816
     - 54,984
     - 18.7
     - 0.843
     - 8.9
   * - layout buffers
     - 2,171
     - 15,791
     - 5.4
     - 0.376
     - 4.0
   * - scan enable tree
     - 416
     - 4,122
     - 1.4
     - 0.000
     - 0.0
   * - antenna diodes
     - 378
     - 2,058
     - 0.7
     - 0.000
     - 0.0
   * - spares
     - 432
     - 6,793
     - 2.3
     - 0.000
     - 0.0
   * - fill
     - 17,849
     - 163,858
     - 
     - 0.000
     - 0.0
   * - **cell area and power**
     - 14,362
     - **294,648**
     - 100.0
     - **9.439**
     - 100.0

.. list-table::
   :header-rows: 1

   * - forward buffer group
     - cells by type
   * - skid entry registers
     - sdfrbpq_1 155
   * - out entry registers
     - sdfrbpq_1 155
   * - skid multiplexers
     - a21o_1 4, a22oi_1 145, inv_1 145, nand2_1 3, nand2b_1 3, nor2b_1 4, o21ai_1 6
   * - out feedback multiplexers
     - inv_1 1, nand2_1 154, nand2b_1 1, o21ai_1 155
   * - out select multiplexers
     - a22oi_1 147
   * - clock gate
     - slgcp_1 1
   * - clock branch
     - buf_16 1, buf_4 47, buf_8 8
   * - buffers that drive only multiplexers that go (inside logic and layout buffers above)
     - 120 cells, 1,027 um2, 0.010 mW

The multiplexers are gates of the kit, not ``mux2_1``. The 310 that go are 621 cells and
5,097 um2, against 5,625 um2 for 310 ``mux2_1`` cells. Their power is small (0.004 mW), because
the data toggle on about one cycle in 45. The forward buffer's registers and clock take
0.970 mW of the tile, 10.3%. Eight out bits have no select multiplexer of their own (its output
also feeds other logic, or a hold cell sits inside the multiplexer), so they are counted as
logic.

Hold on the forward data branches
---------------------------------

Today the worst of the 310 branches is +0.063 ns (run 022 gave +0.062 ns for the chain inputs).
With the multiplexers gone:

.. list-table::
   :header-rows: 1

   * - branches
     - count
     - worst slack today (ns)
     - mean slack today (ns)
     - mean delay that goes (ns)
     - largest delay that goes (ns)
     - worst predicted (ns)
     - mean predicted (ns)
     - under +0.029 ns
   * - skid entry
     - 155
     - +0.063
     - +0.089
     - 0.071
     - 0.120
     - -0.025
     - +0.018
     - 104
   * - out entry
     - 155
     - +0.064
     - +0.096
     - 0.051
     - 0.098
     - +0.006
     - +0.045
     - 45
.. list-table::
   :header-rows: 1

   * - hold cell
     - arcs on these paths
     - mean fast delay (ns)
     - area (um2)
     - mean power in the chain group (uW)
   * - sg13g2_buf_1
     - 294
     - 0.0425
     - 7.258
     - 0.01
   * - sg13g2_dlygate4sd1_1
     - 42
     - 0.0934
     - 14.515
     - 0.03
   * - sg13g2_dlygate4sd2_1
     - 38
     - 0.1208
     - 14.515
     - 0.03
   * - sg13g2_dlygate4sd3_1
     - 310
     - 0.2480
     - 16.330
     - 0.05

Predicted slack of the 310 branches at the fast corner:
Histogram of the predicted slack of the 310 branches at the fast corner:

.. list-table::
   :header-rows: 1

   * - predicted slack (ns)
     - branches
     - skid
     - out
   * - -0.05 to -0.04
     - 0
     - 0
     - 0
   * - -0.04 to -0.03
     - 0
     - 0
     - 0
   * - -0.03 to -0.02
     - 4
     - 4
     - 0
   * - -0.02 to -0.01
     - 9
     - 9
     - 0
   * - -0.01 to +0.00
     - 14
     - 14
     - 0
   * - +0.00 to +0.01
     - 31
     - 30
     - 1
   * - +0.01 to +0.02
     - 42
     - 27
     - 15
   * - +0.02 to +0.03
     - 54
     - 22
     - 32
   * - +0.03 to +0.04
     - 47
     - 24
     - 23
   * - +0.04 to +0.05
     - 48
     - 17
     - 31
   * - +0.05 to +0.06
     - 27
     - 6
     - 21
   * - +0.06 to +0.07
     - 8
     - 1
     - 7
   * - +0.07 to +0.08
     - 7
     - 0
     - 7
   * - +0.08 to +0.09
     - 11
     - 1
     - 10
   * - +0.09 to +0.10
     - 3
     - 0
     - 3
   * - +0.10 and above
     - 5
     - 0
     - 5

.. list-table::
   :header-rows: 1

   * - case
     - to (ns)
     - hold cells
     - by type
     - area (um2)
     - power (mW)
   * - predicted
     - +0.029
     - 149
     - buf_1 141, dlygate4sd1_1 8
     - 1,139
     - 0.0017
   * - predicted
     - +0.080
     - 291
     - buf_1 101, dlygate4sd1_1 182, dlygate4sd2_1 8
     - 3,491
     - 0.0066
   * - with an inverter back on the out entry
     - +0.029
     - 105
     - buf_1 97, dlygate4sd1_1 8
     - 820
     - 0.0013
   * - with an inverter back on the out entry
     - +0.080
     - 275
     - buf_1 145, dlygate4sd1_1 122, dlygate4sd2_1 8
     - 2,939
     - 0.0053

Mean inverter arc of the skid multiplexers at the fast corner: 0.0223 ns.

The skid branches lose 0.071 ns on average, so two thirds of them fall under the goal, and 27
go negative, the worst at -0.025 ns. The out branches lose 0.051 ns and only 45 fall under it.
Bringing every branch back to +0.029 ns takes 149 cells and 1,139 um2, almost all ``buf_1``.
The route stage repairs the chain ends to its own target of +0.080 ns, where setup allows, which
would take 291 cells and 3,491 um2.

Release 1.6's netlist has to invert the out entry's select multiplexer (an ``a22oi_1``), which
the ``o21ai_1`` does today. If that comes back as an inverter, the out branches lose about
0.022 ns less (the mean inverter arc of the skid multiplexers), and fewer hold cells are
needed. The goals are taken from the case without it.

Power of the gated entries
--------------------------

.. list-table::
   :header-rows: 1

   * - item
     - value
     - note
   * - forward clock runs (cycles of the bench run)
     - 3,325 of 8,322
     - 
   * - skid entry loads (push)
     - 378
     - 11.4% of the forward clock
   * - out entry loads (advance)
     - 435
     - 13.1% of the forward clock
   * - skid registers' clock pins today (mW)
     - 0.2956
     - 0.0336 gated
   * - out registers' clock pins today (mW)
     - 0.2957
     - 0.0387 gated
   * - multiplexers that go (mW)
     - 0.0042
     - 5,097 um2
   * - 40 clock gates (mW)
     - 0.0584
     - 1.44 uW a skid gate, 1.48 uW an out gate
   * - hold cells added, to the tile's goal (mW)
     - 0.0017
     - 149 cells, 1,139 um2
   * - **tile saving (mW)**
     - **0.4631**
     - 1.852 mW for four tiles

The registers' clock pins carry almost all of the saving: 0.519 mW of their 0.591 mW. Each new
gate is estimated as ``u_fwd_gate``'s internal power at the forward clock's rate, plus the
switching of one leaf net of today's branch at its entry's load rate. The whole branch of 56
buffers (0.291 mW) is kept in the estimate, although the gates take the place of its 47 leaf
buffers. The 120 buffers that drive only multiplexers that go (1,027 um2, 0.010 mW) are not
credited either.

The fwd_out_ready cone
----------------------

Today ``fwd_out_ready`` reaches ``forward_room``, ``head_pop`` and ``advance``, and ends at the
out entry's multiplexer selects, so at the registers' D pins. In release 1.6 the cone ends at the
enables of the out entry's 20 gates, and a gate's clock pin leads its registers by the gate's
insertion delay. We measured that delay with a probe gate put in place of the forward branch's
leaf buffer with 8 registers, on its wires, in the slow corner's session.

.. list-table::
   :header-rows: 1

   * - item
     - value
     - note
   * - worst setup from fwd_out_ready to the out registers, slow corner (ns)
     - +0.479
     - u_fwd_buffer.out_data[147]\$_DFFE_PP_/D
   * - median of the 155 out registers (ns)
     - +0.730
     - 
   * - probe gate's CLK to GCLK delay (ns)
     - 0.252
     - on the wires of clkbuf_leaf_39__00011_ (8 registers), whose own delay is 0.152 ns
   * - setup of the gate's enable (ns)
     - 0.191
     - u_fwd_gate.u_cell
   * - setup of the out register (ns)
     - 0.330
     - 
   * - lead of the gate (ns)
     - 0.113
     - 
   * - **estimated worst slack at a gate enable (ns)**
     - **+0.366**
     -

The worst register today has +0.479 ns, so the gate enables are expected at about +0.37 ns,
well above the tile's +0.030 ns. The delay of the multiplexer's select arc, which leaves the
path, is not credited.

Goals
-----

.. list-table::
   :header-rows: 1

   * - configuration
     - figure
     - bound
     - release 1.6 goal
     - release 1.4
     - derivation
   * - allier_tile
     - cell_area_um2
     - max
     - 294300
     - 294,648
     - 291,924 predicted, plus 2,352 um2
   * - allier_tile
     - power_mw
     - max
     - 9.007
     - 9.439
     - 8.976 predicted, plus 0.030 mW
   * - allier_tile
     - setup_slack_ns
     - min
     - 0.030
     - +0.250
     - as release 1.4
   * - allier_tile
     - hold_slack_ns
     - min
     - 0.029
     - +0.036
     - as release 1.4
   * - allier_tile
     - clock_skew_ns
     - max
     - 0.170
     - 0.104
     - as release 1.4
   * - allier_tile
     - ir_drop_pct
     - max
     - 0.060
     - 0.045
     - as release 1.4
   * - allier_top
     - cell_area_um2
     - max
     - 890700
     - 888,172
     - as release 1.4, the tiles are macros at the top
   * - allier_top
     - power_mw
     - max
     - 64.10
     - 65.45
     - 63.60 predicted, plus 0.50 mW
   * - allier_top
     - setup_slack_ns
     - min
     - 0.150
     - +0.327
     - as release 1.4
   * - allier_top
     - hold_slack_ns
     - min
     - 0.085
     - +0.090
     - as release 1.4
   * - allier_top
     - clock_skew_ns
     - max
     - 0.250
     - 0.187
     - as release 1.4
   * - allier_top
     - ir_drop_pct
     - max
     - 0.120
     - 0.090
     - as release 1.4

* Tile area: 294,648 um2 less the multiplexers that go (5,097 um2), plus 40 gates (1,234 um2)
  and the predicted hold cells (1,139 um2), gives 291,924 um2. The margin is the route stage's
  repair to its own +0.080 ns instead of +0.029 ns (2,352 um2), which gives 294,276 um2. We left
  out the spread of the chain hold repair between release 1.3's three layouts (3,950 um2,
  run 021), because with it the goal would lie above release 1.4's area and would no longer
  show the saving that release 1.6 is for.
* Tile power: 9.439 mW less 0.519 mW at the clock pins and 0.004 mW of multiplexers, plus
  0.058 mW for the gates and 0.002 mW of hold cells, gives 8.976 mW. The margin of 0.030 mW is
  what release 1.4's layout moved outside its planned change (0.108 mW in all, 0.079 mW of it in
  the chain hold group).
* Top power: 65.45 mW less four tiles' saving (1.85 mW) is 63.60 mW, with release 1.4's margin
  of 0.50 mW for the top's layout on new tile views.
* Top area: the tiles are macros at the top, so their saving is not in this figure, and the
  top's own logic is unchanged. The goal stays at release 1.4's.
* Setup, hold, skew and IR drop stay at release 1.4's goals.

Each row is a ``[[goal]]`` entry (``figure``, then ``max`` or ``min``) in the tile's or the top's
sign-off configuration, where they were written with this record.

Not done or not checked
-----------------------

* Hold was read in the functional mode only. Run 022 found the same chain figures in the shift
  mode, which keeps the functional windows on these ports, but that was not read again here.
* The prediction keeps each path's other cells and wires, and release 1.6's layout will place
  and repair again. The new gates' enable paths from ``push`` and ``advance`` were not timed for
  hold.
* The load rates come from the RTL run of the sign-off bench's test, not from the routed
  netlist's run, and the gates' power is an estimate, not an analysis of a gated netlist.
* The lead of the gate rests on one probe on one leaf's wires. The tree builder will balance
  the registers behind the gates again, which can move it.
* No layout, synthesis or sign-off run of release 1.6 was made.
