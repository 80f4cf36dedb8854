Run 013: release 1.2, the revised RTL and its goals
===================================================

Release 1.2 is release 1.1 with ``DETECTIONS`` merged into the RTL (commit ``abd78bd``),
the 354 registers that the function does not need taken out, and registers that hold their
value put behind clock gates (commit ``40cd09b``). In functional mode the top behaves at its
ports as release 1.1, cycle for cycle. The tile is not changed.

Changes
-------

Each change cites a row of the cell count of release 1.1 or a line of run 012.

.. list-table::
   :header-rows: 1
   :widths: 30 34 36

   * - change
     - cause
     - registers
   * - one bank write-data register, loaded on a builder write
     - cell count: ``u_hub.bank_write_data[20:319]`` equal to bits 0 to 19 (300); run 012:
       320 bits, 1.63 mW
     - 320 to 20, gated
   * - ``credit`` as the first return stage
     - cell count: ``u_hub.return_valid[0]`` equal to ``credit`` (16)
     - 16 removed
   * - constant bits as wires
     - cell count: ``priority_mask[0]`` (16), detection word bits 15 and 25 (8),
       ``fwd_data`` (5), ``row_limit[0]`` (1)
     - 30 removed
   * - builder read address from ``stage1_column`` and ``stage1_slot[0]``
     - cell count: ``u_builder.read_address`` (8)
     - 8 removed
   * - port queue entries and head copies behind 64 gates
     - run 012: 1,024 bits, 5.08 mW
     - 1,024 gated
   * - group store behind 40 gates, one a window
     - run 012: 600 bits, 2.98 mW
     - 600 gated
   * - arbiter masks and bank addresses behind 16 gates; the address holds when the bank is
       idle
     - run 012: 256 + 128 bits, 2.18 mW
     - 368 gated
   * - pool valid, mark, count and stage totals behind one gate
     - run 012: valid, mark and stage totals 345 bits, 1.97 mW
     - 352 gated
   * - return buffer, forward beat, detection words, result scores and feature write data,
       a gate each
     - run 012: 250, 154, 128, 110 and 32 bits, 3.77 mW
     - 662 gated

Each gate's enable is a superset of its registers' load condition that is ready early in the
cycle, and the load condition stays in the RTL, so every gated register holds exactly release
1.1's value. The bank address is the exception: it now holds on an idle cycle where it loaded
0 before, and the bank's macro ignores it then. Gates over registers with an asynchronous
reset also open in reset.

Synthesis
---------

``make breakdown`` before (the head at ``abd78bd``) and after (``40cd09b``), flat:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - figure
     - release 1.1 RTL
     - release 1.2 RTL
   * - registers
     - 7,803
     - 7,449
   * - cells
     - 35,900
     - 35,465
   * - cell area (um2)
     - 643,211
     - 627,283
   * - clock gates
     - 132
     - 259
   * - slack estimate after synthesis (ns)
     - +0.01
     - +0.04

Goals
-----

The goals were written into ``signoff/allier_top.toml`` before the first layout run of the
revised RTL, on the figures that sign-off reports.

* Standard-cell area (``cell_area_um2``). Release 1.1's layout added 39.1% to its synthesis
  (894,907 against 643,211 um2) in clock tree, repair and hold buffers, port buffers and
  diodes. At that ratio the synthesis saving of 15,928 um2 becomes 22,160 um2. We keep half
  of it as margin, since the new gates add tree branches, which gives a goal of at most
  883,800 um2.
* Power on the workload (``power_mw``). For each gated group we take its power in run 012
  times the share of cycles in which its gate stays closed. The shares come from counting each
  enable over the workload run of release 1.1's RTL (120,737 cycles after reset): the queue
  entries are open in 12 to 20% of cycles, the arbiters in 13%, the pool in 13%, the builder
  writes in 15%, the forward beat in 4%, the return buffer in 5%, and the group store and
  detection words in under 1%. That gives 15.8 mW, the bank write data included. The gated
  registers still draw about 0.3 uW each (0.9 mW for 3,026) and the 127 new gates about
  2.1 uW each (0.27 mW), and the other 34 removed registers save 0.17 mW, which leaves
  14.8 mW. The clock tree's share is not counted. Less a margin of 30%, the goal is at most
  76.4 mW against 86.76 mW.

Every locked limit stands, the outline included.
