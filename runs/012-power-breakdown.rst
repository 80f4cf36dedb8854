Run 012: power of release 1.1 by group and by unit
==================================================

Before any change of release 1.2, we split the power of release 1.1 on the sustained workload
into groups and units. The figures come from sign-off's power analysis of the routed
databases of release 1.1 (the top after ECO 1 and the tile of release 1.0) at the typical
corner, as for the released figure, with the activity of the bench's workload run on the
final netlists. Commands, on the build of release 1.1 (commit ``a8ba081``, the same GDS as its
clean clone):

.. code-block:: sh

   signoff run signoff/allier_top_eco1.toml --only power --out build/power_1.1/top
   signoff run signoff/allier_tile.toml --only power --out build/power_1.1/tile
   make power-breakdown POWER_TOP_RUN=build/power_1.1/top POWER_TILE_RUN=build/power_1.1/tile \
       POWER_OUT=build/power_1.1/breakdown

Both runs reproduce the released figures, 86.76 mW for the top with its tiles and 9.437 mW
for one tile. ``make power-breakdown`` then reads each run's instance table, its layout and
its parasitics. The clock tree is every cell that drives a clock net of the layout. A
register's clock-pin share comes from a second analysis (``scripts/power_clock_pins.tcl``) in
which its data pins and output are held still. With the data still, a few registers draw
slightly more at the clock pin than with the workload's data (the kit's tables depend on the
data's state), so a share can read a little over 100%. The groups add up to the run's total
within 0.1%, or the script stops. Combinational cells are named by number after flat
synthesis, so they are counted as a group but not by unit.

Top with its tiles
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 12 10

   * - group
     - power (mW)
     - share (%)
   * - clock tree buffers
     - 14.97
     - 17.2
   * - clock gates
     - 0.27
     - 0.3
   * - register clock pins
     - 24.93
     - 28.7
   * - registers (data and leakage)
     - 3.62
     - 4.2
   * - combinational logic and layout buffers
     - 3.03
     - 3.5
   * - SRAM macros
     - 2.19
     - 2.5
   * - tiles
     - 37.75
     - 43.5
   * - **all**
     - **86.76**
     - 100.0

Units of the top, as in "Cell count of the top":

.. list-table::
   :header-rows: 1
   :widths: 28 8 9 9 8 8 8 9 9

   * - unit
     - registers
     - register clock pins (mW)
     - registers, data (mW)
     - clock gates (mW)
     - SRAM macros (mW)
     - clock tree (mW)
     - other cells (mW)
     - all (mW)
   * - bank crossbar (hub)
     - 2,432
     - 11.54
     - 1.64
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 13.18
   * - window scheduler, pool and detection FIFO
     - 3,017
     - 8.25
     - 1.15
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 9.40
   * - integral builder
     - 220
     - 1.04
     - 0.13
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 1.18
   * - feature store and sequencer
     - 530
     - 0.50
     - 0.11
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.60
   * - registers and AXI4-Lite slave
     - 1,004
     - 0.76
     - 0.17
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.92
   * - wrappers and synchronisers
     - 600
     - 2.85
     - 0.42
     - 0.27
     - 2.19
     - 0.00
     - 0.00
     - 5.73
   * - not in a unit (flat logic, clock tree, layout cells)
     - 0
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 14.97
     - 3.03
     - 18.00
   * - tiles (4 x 9.437 mW, their own run)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 37.75

The 20 register groups of the top that draw the most:

.. list-table::
   :header-rows: 1
   :widths: 50 8 10 10 10

   * - register
     - bits
     - power (mW)
     - per bit (uW)
     - at the clock pin (%)
   * - ``u_hub.g_port[].u_queue.address[][]$_DFFE_PP_``
     - 512
     - 2.37
     - 4.63
     - 102
   * - ``u_hub.response_data[]$_DFF_P_``
     - 320
     - 2.11
     - 6.60
     - 72
   * - ``u_scheduler.group_row[][]$_DFFE_PP_``
     - 360
     - 1.90
     - 5.27
     - 90
   * - ``g_bank[].u_bank.read_data[]$_DFF_P_``
     - 320
     - 1.73
     - 5.41
     - 88
   * - ``u_hub.bank_write_data[]$_DFF_P_``
     - 320
     - 1.63
     - 5.08
     - 93
   * - ``u_hub.g_port[].u_queue.head_select[]$_DFFE_PP_``
     - 256
     - 1.48
     - 5.78
     - 82
   * - ``u_feature_store.g_macro[].u_sram.read_data[]$_DFF_P_``
     - 256
     - 1.42
     - 5.55
     - 86
   * - ``u_hub.g_bank[].u_arbiter.priority_mask[]$_DFFE_PP0P_``
     - 256
     - 1.37
     - 5.37
     - 88
   * - ``u_scheduler.u_pool.stage_total[][]$_DFFE_PP0P_``
     - 217
     - 1.27
     - 5.86
     - 81
   * - ``u_hub.g_port[].u_queue.bank[][]$_DFFE_PP_``
     - 256
     - 1.23
     - 4.81
     - 99
   * - ``u_scheduler.group_column[][]$_DFFE_PP_``
     - 240
     - 1.08
     - 4.52
     - 105
   * - ``u_hub.return_bank[][][]$_DFF_P_``
     - 192
     - 0.99
     - 5.16
     - 92
   * - ``u_hub.g_bank[].u_arbiter.bank_address[]$_DFF_P_``
     - 128
     - 0.81
     - 6.31
     - 75
   * - ``u_scheduler.fwd_data[]$_DFFE_PP_``
     - 154
     - 0.80
     - 5.18
     - 92
   * - ``u_scheduler.u_detections.word[][]$_DFFE_PP_``
     - 128
     - 0.75
     - 5.89
     - 81
   * - ``u_scheduler.u_return.skid_data[]$_DFFE_PP_``
     - 124
     - 0.70
     - 5.67
     - 84
   * - ``u_scheduler.u_return.out_data[]$_DFFE_PP_``
     - 124
     - 0.70
     - 5.63
     - 84
   * - ``u_scheduler.result_score[][]$_DFFE_PP_``
     - 110
     - 0.62
     - 5.66
     - 84
   * - ``u_scheduler.u_pool.mark[]$_DFFE_PP0P_``
     - 64
     - 0.38
     - 5.86
     - 81
   * - ``u_hub.g_port[].u_queue.valid[]$_DFFE_PP0P_``
     - 64
     - 0.37
     - 5.80
     - 82

Tile
----

.. list-table::
   :header-rows: 1
   :widths: 40 12 10

   * - group
     - power (mW)
     - share (%)
   * - clock tree buffers
     - 2.35
     - 24.9
   * - clock gates
     - 0.15
     - 1.6
   * - register clock pins
     - 3.45
     - 36.5
   * - registers (data and leakage)
     - 2.14
     - 22.7
   * - combinational logic and layout buffers
     - 1.35
     - 14.3
   * - SRAM macros
     - 0.00
     - 0.0
   * - **all**
     - **9.44**
     - 100.0

.. list-table::
   :header-rows: 1
   :widths: 28 8 9 9 8 8 8 9 9

   * - unit
     - registers
     - register clock pins (mW)
     - registers, data (mW)
     - clock gates (mW)
     - SRAM macros (mW)
     - clock tree (mW)
     - other cells (mW)
     - all (mW)
   * - corner ports
     - 976
     - 1.73
     - 1.22
     - 0.08
     - 0.00
     - 0.00
     - 0.00
     - 3.03
   * - contexts
     - 289
     - 0.03
     - 0.05
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.08
   * - combiner
     - 561
     - 0.70
     - 0.69
     - 0.05
     - 0.00
     - 0.00
     - 0.00
     - 1.44
   * - forward and return buffers
     - 562
     - 0.89
     - 0.09
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.98
   * - tile control and chain registers
     - 377
     - 0.09
     - 0.09
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.18
   * - not in a unit (flat logic, clock tree, layout cells)
     - 70
     - 0.00
     - 0.01
     - 0.01
     - 0.00
     - 2.35
     - 1.35
     - 3.72

What the breakdown shows
------------------------

* Clock power dominates. The top's registers draw 24.93 mW at their clock pins and 3.62 mW
  for their data, and the clock tree another 14.97 mW. Together that is 46% of the design.
  A register clocked every cycle costs about 5 uW whatever its data does, one behind a clock
  gate about 0.1 to 0.5 uW. Of the top's 7,803 registers, only the pool's entries, the stage
  tables of the configuration registers and the feature queue are gated today.
* Most of the top's ungated registers hold their value through a load enable. The largest
  groups are the port queues (1,024 bits, 5.08 mW with the head copies), the group store (600
  bits, 2.98 mW), the arbiters' masks (256 bits, 1.37 mW), the pool's stage totals (217 bits,
  1.27 mW), the forward beat, detection FIFO, return buffer and result scores (640 bits,
  3.57 mW).
* Registers that load every cycle: the sixteen copies of the bank write data (320 bits,
  1.63 mW), the arbiters' bank addresses (128 bits, 0.81 mW, loaded with 0 on idle cycles),
  the return tracking (240 bits, 1.29 mW), the response data (320 bits, 2.11 mW) and the
  read-data registers beside the SRAMs (596 bits, 3.25 mW).
* The SRAMs draw 2.19 mW, 2.5%. Their enables are already asserted only on a real access: a
  bank on a builder write or a granted read, the line store on a builder read, and a feature
  macro on a sequencer issue or a configuration access.
* Combinational logic and the layout's buffers draw 3.03 mW at the top, 3.5%.
* Each tile draws 9.44 mW, and its registers are mostly gated already (1.3 uW a bit in the
  corner ports' entries). Its largest ungated group with a load enable is the forward buffer
  (310 bits, 0.68 mW a tile, 2.7 mW for four, 3.1%).

Candidates
----------

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - candidate
     - share
     - decision
   * - registers with a load enable, clocked every cycle
     - register clock pins 24.93 mW and clock tree 14.97 mW; groups above
     - kept: groups of eight bits or more that share an enable go behind the clock-gate
       wrapper, with the load condition kept, so the values stay those of release 1.1
   * - bank addresses loaded with 0 when idle
     - 128 bits, 0.81 mW
     - kept: held when the bank is not enabled, which the SRAM ignores
   * - sixteen copies of the bank write data
     - 320 bits, 1.63 mW
     - kept, as the area change of the plan: one register that loads on a builder write
   * - SRAM enables only on a real access
     - 2.19 mW
     - dropped: the enables of release 1.1 are already asserted only on a real access
   * - crossbar and return selects and data held when idle
     - register data 3.62 mW and combinational logic 3.03 mW in all
     - dropped for the return path: the response data is read every cycle by the tile's
       own input register, and the tile is not revised. The arbiters' addresses are held,
       as above
   * - read-data registers beside the SRAMs
     - 596 bits, 3.25 mW
     - dropped: their value after a cycle without a read rests on the macro holding its
       output, which no proof at the wrapper's pins covers
   * - the tile's forward buffer
     - 2.7 mW for four tiles, 3.1%
     - left for a later revision of the tile, which needs its own layout, views and proofs
