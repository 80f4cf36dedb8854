Run 010: ECO 1, the DETECTIONS register on the routed top
=========================================================

Release 1.1 adds ``DETECTIONS`` (Allier-IIE interface, "Register map") to the top of release
1.0 as a functional ECO on its routed database. The RTL change is one patch of the frozen files
(``eco/detections.patch``: ``allier_regs.sv``, ``allier_top.sv``, the bench, the reference
model and the specification), applied to a copy under ``build/eco/src``. The tile is not
touched. Commands, at 8 threads: ``make route-eco views-eco eco-equiv eco-saturation``, then
``signoff run signoff/allier_top_eco1.toml --record`` (14 minutes) and
``make own-checks-eco``. The stages, the bench and the sign-off configuration are those of
commit ``814d261``.

Goals, set before the first sign-off run
----------------------------------------

The plan estimates about 17 registers and under 200 cells with the hook-up and repair
buffers, and no cell removed. The ECO's own goals in ``signoff/allier_top_eco1.toml`` follow
from that and were written before any run gave a figure:

* ``cells_added`` at most 200, the plan's bound, hook-up and repair buffers counted;
* ``cells_removed`` at most 0, since the D pins are patched and no cone is copied;
* ``cells_moved`` at most 0, since the release's cells stay locked through legalization;
* ``nets_rerouted`` at most 700. Each added cell drives at most one new net (200), and a net
  of the release is rerouted when a new cell's input joins it. The kit's cells used here have
  one to four inputs, 2.5 on average, which bounds the joined nets at 500.

Stages
------

All four stages read and write databases under ``build/eco/top`` and together take about a
minute. They start from ``build/top/6_final.odb`` and use the release's parasitics from its
views for the nets they do not touch.

1. ``eco/patch.tcl``: the 17 registers as scan flops, named as synthesis names them in the
   patched netlist, 81 gates, and placement. Fill is taken out, the gates at the D pins
   start on their registers, the handshake register on the ``tready`` port buffer, the
   counter at the mean of the pins it joins, and each decode gate at the mean of its own
   pins. Legalization runs with every release cell locked. The hook-up then puts each clock,
   reset and scan-enable pin on a leaf with room under the fanout limit of 8, or on a new copy
   of the nearest leaf driver whose input net has room (3 clock, 1 reset and 3 scan-enable
   leaf drivers). Clock leaves are taken only within 0.15 ns of the mean arrival at the slow
   corner (2.352 ns). The 16 counter flops go into chain 5 between
   ``u_feature_store.active`` and ``u_regs.stage_count[0]``, and the handshake register into
   chain 4 between two words of the detection queue. Fanout repair adds 10 buffers with the
   release's cells kept from sizing. The 53 nets whose pins changed lose their wires, and the
   incremental global route routes them.
2. ``eco/route.tcl``: detailed route of the unrouted nets. The router's only markers are the
   12 at the notch's edge that the release has too.
3. ``eco/timing.tcl``: extraction, then repair of what misses: one slew violation (1 buffer)
   and one hold endpoint (6 hold buffers), with a hold margin of 0.05 ns and no setup margin,
   the release's cells kept from sizing. Incremental route of the new buffers.
4. ``eco/final.tcl``: rounds of antenna check, repair and detailed route until none is left
   (none was needed), fill, the final database, DEF and netlists.

``make eco-equiv`` proves the routed ECO netlist equal to the patched RTL in functional mode
(the equivalence checker's verdict EQUIVALENT, 18 s), as sign-off's ``equiv`` and ``rtl``
checks do against the resynthesized netlist and the patched RTL.

Decisions on the way
--------------------

* Copying the new registers' fan-in cones from the resynthesized netlist would have brought
  1,329 cells (the decode's cone includes the refusal logic and ``STATUS.busy``), so the logic
  is built at the D pins from the release's register outputs, as R24 asks.
* A first hold repair over the whole design with a margin of 0.10 ns put 783 hold buffers on
  the release's own paths, whose margin at the fast corner is 0.085 ns. Repair now runs only
  after routing, on extracted wires, with the release's cells kept from sizing.
* A ripple carry through 15 gates took 3.8 ns at the slow corner. The carries now look ahead
  over groups of four bits.
* Leaves chosen by their depth in the tree put the handshake register 0.5 ns ahead of the
  mean arrival, at the clocks check's limit for a port register. Leaves are now chosen by
  arrival.
* The first sign-off run failed ``parasitics`` on 49 nets: the new registers were created
  with unescaped brackets in their names, so the extracted file named other instances than
  the netlist. They are now escaped as synthesis wrote them. Cells and nets that shared a name
  also stopped the netlist reader; new nets take the prefix ``eco1_net_``.
* With the decode placed as one group beside the counter, ``u_regs.state[1]`` drove 120 um more
  wire and the worst setup path (``state[1]`` to ``read_data[6]``) fell to +0.092 ns. The state
  is now decoded by a gate of its own beside the state registers, and the worst setup path is
  the release's own (bank read data into the hub, +0.223 ns).

Sign-off
--------

::

    SIGNOFF PASS allier_top_eco1: 32 passed; not applicable: rebuilt, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run 008)
     - release 1.1 (this run)
   * - cells added, removed, moved, resized
     - n/a
     - 122, 0, 0, 0 (goals 200, 0, 0)
   * - nets rerouted
     - n/a
     - 274 (goal 700)
   * - registers (synthesized)
     - 7,786
     - 7,803
   * - placed cells without fill
     - 50,262
     - 50,384
   * - setup, func, slow / typical / fast
     - +0.220 / +1.880 / +2.452 ns
     - +0.223 / +1.876 / +2.449 ns
   * - hold, func, slow / typical / fast
     - +0.230 / +0.149 / +0.085 ns
     - +0.230 / +0.149 / +0.085 ns
   * - setup, scan_shift, slow / typical / fast
     - +25.954 / +27.434 / +28.240 ns
     - +25.954 / +27.434 / +28.240 ns
   * - hold, scan_shift, slow / typical / fast
     - +0.230 / +0.149 / +0.085 ns
     - +0.230 / +0.149 / +0.085 ns
   * - TNS
     - 0
     - 0
   * - cell area
     - 892,607 um2
     - 894,907 um2
   * - die (bounding box)
     - 7,366,377 um2
     - 7,366,377 um2 (locked goal met)
   * - wire length, vias
     - 4,765,119 um, 421,348
     - 4,779,645 um, 422,831
   * - static IR drop
     - 0.103%
     - 0.103%
   * - power on the workload
     - 86.61 mW
     - 86.76 mW
   * - clock skew, port skew (slow)
     - 0.263, 0.113 ns
     - 0.262, 0.113 ns
   * - lines, branches, mutants all / control
     - 98.5%, 97.5%, 96.7% / 90%
     - 98.6%, 97.5%, 96.7% / 90%

Setup at the slow corner moved by +0.003 ns because the worst path of the release is left as
it was, and the paths through the new cells keep at least +0.66 ns of setup and +0.56 ns of
hold in the flow's own extraction (``build/eco/top/reports/6_final_eco_*.rpt``). ``frozen``
passed on ports, pins, pin order, outline, placement and the clock tree, with the 17 new
registers and the three new clock leaf drivers excepted (20 changes). The planted fault of a
count that wraps failed ``make eco-saturation`` as expected (``faults``, 1 of 1).

Own checks on the ECO's layout
------------------------------

``make own-checks-eco`` ran every own check on ``build/eco/top`` with the tile of release 1.0
and the ECO's sign-off run; its figures are in the release record (run 011). The scan-shift
simulation on the ECO netlist passes all eight chains, with chain 4 now 2,565 registers and
chain 5 2,581 (19,143 registers in all).

R27
---

With ``flow/checks.mk`` moved away, ``make -n signoff`` stopped at once::

    Makefile:38: flow/checks.mk: No such file or directory
    make: *** No rule to make target 'flow/checks.mk'.  Stop.

Not checked
-----------

* The routed timing of the new scan-enable leaves in shift; sign-off holds ``scan_en``
  constant, and the scan-shift simulation has no delays.
* Metal density and the kit's residual DRC rules on the ECO's GDS, as for release 1.0.
