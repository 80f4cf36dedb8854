Run 024: release 1.5 before the edit
====================================

Release 1.5 adds ``STATUS[2]`` ``det_overflow`` (RO / W1C, reset 0) to release 1.4's routed
top (commit ``a3ad750``) by metal alone, on the spare cells that release 1.3 placed. This
record is written before any ECO stage changes a database. Its figures come from
``make eco-pre-edit`` (``eco/pre_edit.tcl`` with the change table ``eco/det_overflow.tcl``),
which reads release 1.4's final top with the parasitics of its sign-off run, and from
``eco/find_nets.py`` (``make eco-find-nets``), which finds the release nets that the change
can reuse.

The logic
---------

The flag's next state is ``set | (flag & !clear)``, where ``set`` is a registered transfer at a
full count with no write to ``DETECTIONS`` at the same edge and ``clear`` is a write to
``STATUS`` with bit 2 set. We simulated the routed netlist on 4,096 random words, with the
count's bits weighted towards ones and half the access addresses drawn from the decoded words
(the other half at random), and looked for nets equal to each term or its complement:

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - term
     - net of release 1.4
     - driver
   * - registered transfer
     - ``u_regs.detection_transfer``
     - the register itself
   * - count not all ones
     - ``_24290_``
     - ``sg13g2_nand2_1``, one load
   * - no write to ``DETECTIONS``
     - ``net11116``
     - ``sg13g2_inv_1``, four loads
   * - ``STATUS`` decoded
     - ``_23193_``
     - ``sg13g2_and3_1``, three loads
   * - no write in DECODE
     - ``net17934``
     - ``sg13g2_or2_1``, one load
   * - no read in DECODE
     - ``_23312_``
     - ``sg13g2_inv_1``, six loads
   * - ``read_data[2]``'s old next state
     - ``_23432_``
     - ``sg13g2_a21o_1``, the register's D pin alone

``read_data[2]``'s old next state is the net on its D pin. No net holds a whole write or
read of ``STATUS``, so those are decoded in spares. A match on
random words is a candidate only, and the ECO's equivalence against the patched RTL proves
the choice.

The cells, all spares:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - cell
     - use
   * - ``spare_053_flop0``
     - the ``det_overflow`` register
   * - ``spare_053_nand2``
     - transfer kept (transfer AND no write to ``DETECTIONS``), inverted
   * - ``spare_053_nor2``
     - ``set``, the lost transfer: kept transfer at a full count
   * - ``spare_053_aoi21``, ``spare_053_inv``
     - next state ``set | (flag & !clear)``
   * - ``spare_053_mux2``
     - read term at ``read_data[2]``'s D pin
   * - ``spare_049_aoi21``
     - ``STATUS`` decoded, inverted (A1 and A2 stay on their tie, so the cell is an inverter)
   * - ``spare_049_nor2``
     - ``STATUS`` read in DECODE
   * - ``spare_049_mux2``
     - ``STATUS`` write in DECODE (A1 stays on its tie, so the cell is A0 AND NOT S)
   * - ``spare_049_nand2``
     - ``clear``, inverted (with ``access_data[2]``)

The read term is a multiplexer that passes the flag in a ``STATUS`` read in DECODE and the old
next state otherwise. In such a read the old next state is 0, because no register of
releases up to 1.4 sits in bit 2 of ``STATUS``, so the multiplexer equals the old next state
OR the flag in that read, with one cell on the old path in place of two.

Clusters near the flag
----------------------

The flag sits in cluster 53, 30 um from ``read_data[2]`` and about 60 um from the count's
logic. The clusters within 200 um of it:

.. list-table::
   :header-rows: 1
   :widths: 12 16 36 36

   * - cluster
     - distance
     - cells taken
     - cells left
   * - 53
     - 0 um
     - flop0, nand2, nor2, inv, mux2, aoi21
     - buf, xor2, oai21, flop1, clock gate
   * - 13
     - 138 um
     - none
     - all
   * - 22
     - 141 um
     - none
     - all
   * - 49
     - 155 um
     - nand2, nor2, mux2, aoi21
     - flop0, inv, buf, xor2, oai21, flop1, clock gate
   * - 56
     - 155 um
     - none
     - all

Each cluster's ties, diodes and unused cells stay as placed.

New wires
---------

The antenna ratio of 200 allows 242 um of minimum-width Metal2 on a 0.2418 um2 gate input
(run 016). Each new wire, measured as the Manhattan distance from the new pin to the nearest
pin already on its net:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - new pin
     - net
     - wire
   * - ``spare_053_aoi21/A2``
     - ``clear``, from cluster 49
     - 235 um
   * - ``spare_053_mux2/S``
     - ``STATUS`` read, from cluster 49
     - 226 um
   * - ``spare_053_nand2/A``, ``spare_053_nor2/A``
     - transfer, count
     - 102 um each
   * - ``spare_049_nor2/A``
     - ``_23312_``
     - 95 um
   * - ``spare_049_nand2/B``
     - ``u_regs.access_data[2]``
     - 84 um
   * - ``spare_053_nand2/B``
     - ``net11116``
     - 72 um
   * - ``spare_049_mux2/S``
     - ``net17934``
     - 70 um
   * - ``spare_053_mux2/A0``, ``read_data[2]``'s D pin
     - old next state, new next state
     - 48 um each
   * - the rest
     - within a cluster or to a neighbour
     - 2 to 30 um

Every wire is within the bound, the two longest with 7 um and 16 um to spare. The router's
antenna check and sign-off judge the routed wires. If one of the two breaks the rule, the
cluster's unused diode goes on that input.

Read path (R52)
---------------

On release 1.4's sign-off parasitics, ``read_data[2]``'s D pin has +1.253 ns of setup slack at
the slow corner (worst path from ``u_regs.access_address[11]`` through the address decode)
and +0.409 ns of hold slack at the fast corner. Placement parasitics put the same pin at
+0.731 ns before the change and +0.442 ns after it, so the read term adds an estimated
0.289 ns of wire and gate delay (``spare_053_mux2`` alone takes 0.235 ns). That leaves about
+0.964 ns on sign-off parasitics against the top's setup goal of +0.150 ns. On placement
parasitics the flag's own D pin has +0.620 ns of setup and +0.265 ns of hold.

Clock, reset and scan
---------------------

.. list-table::
   :header-rows: 1
   :widths: 16 34 24 26

   * - pin
     - leaf
     - driver
     - loads before / after
   * - CLK
     - ``clknet_leaf_124_clk``, ``read_data[2]``'s own
     - ``sg13g2_buf_8``
     - 6 / 7
   * - RESET_B
     - ``net9174``, 29 um from the flag
     - ``sg13g2_buf_1``
     - 7 / 8
   * - SCE
     - ``scan_enable_0_309``, ``read_data[2]``'s own
     - ``sg13g2_buf_2``
     - 7 / 8

Liberty's fanout limit is 8. ``read_data[2]``'s reset leaf (``net9185``) already has 8 loads,
so the flag takes the nearest reset leaf with room, on the same tree of the core reset. The
flag shares ``read_data[2]``'s clock leaf, so its arrival is that register's.

In scan, ``u_regs.g_stage[3].threshold[15]`` drives ``u_regs.g_stage[0].threshold[9]``'s SCD
pin, 8 um and 14 um from the flag, with +0.142 ns of hold at the fast corner today. The flag
goes between them, so that chain grows by one. On placement parasitics the new shift paths
have +0.184 ns (into the flag) and +0.131 ns (out of it) of hold at the fast corner.

Touched nets and goals
----------------------

The change touches 28 nets: 10 new ones (the flag and the spares' outputs), 12 of the
release (the seven nets of the first table, ``u_regs.access_data[2]``, the clock, reset and
scan-enable leaves, and the threshold register's output, which trades the next register's SCD
pin for the flag's), and 6 spare tie nets that lose loads. With the refilled fill counted as one net, as in run 018, the
rerouted-net goal is 29.

The new wires may use Metal1 to Metal4 with Via1 to Via3. Via4, Metal5, TopVia1, TopMetal1,
TopVia2 and TopMetal2 are held, with every base layer, so at most seven masks change (Metal1
to Metal4 and Via1 to Via3).

The goals in ``signoff/allier_top_eco.toml``:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - figure
     - goal
     - derivation
   * - ``cells_added``, ``cells_removed``, ``cells_moved``, ``cells_resized``
     - 0 each
     - a metal-only change
   * - ``nets_rerouted``
     - at most 29
     - the touched nets and the fill
   * - ``setup_slack_ns``
     - at least +0.150
     - release 1.4's goal (estimate above: about +0.965 at ``read_data[2]``)
   * - ``hold_slack_ns``
     - at least +0.085
     - release 1.4's goal
   * - ``power_mw``
     - at most 65.69
     - release 1.4's goal
   * - ``cell_area_um2``
     - at most 890,700
     - release 1.4's goal; spares count in both
   * - ``clock_skew_ns``, ``ir_drop_pct``
     - at most 0.250, 0.120
     - release 1.4's goals

The ``[frozen]`` table keeps ports, pins, pin order, outline, placement, base layers and the
clock tree against release 1.4's final DEF, with ``spare_053_flop0`` listed under except as
the clock tree's one new sink.

Revisions before the release's ECO run
--------------------------------------

The first table of this record (commit ``8a70534``) was changed three times before the ECO's
layout was kept, each on a finding of the ECO's own stages:

* The router's scratch session found no access to ``spare_053_oai21/Y``, and later to
  ``spare_049_inv/Y``. Held wiring on Metal2 lies over both output pins, which the release
  left open. The ``STATUS`` read is now decoded in cluster 49 and sent to the multiplexer's
  select, and cluster 49's aoi21 inverts the ``STATUS`` decode.
* ``read_data[2]``'s own scan link, into ``u_feature_store.threshold[14]``, has wire on Metal5
  and Via4, which the change must hold. The flag now goes between the two stage thresholds
  nearest to it, whose link stays on Metal1 to Metal3. The connect stage now stops if a
  touched net has wire above Metal4.
* The first equivalence run found ``read_data[2]``'s next state wrong. The net taken for
  "``STATUS`` not decoded" (``_23230_``) agreed with it only on the listed addresses, which
  the first search drew every word from. The search now draws half its addresses at random,
  and ``_23230_`` no longer matches.

The estimates above are those of the final table. The goal went from 28 to 29 with the one
more touched net.

Not done here: no layout, timing repair or sign-off run of the ECO. The estimate uses
placement parasitics for the difference, and extraction of the routed change replaces it.
