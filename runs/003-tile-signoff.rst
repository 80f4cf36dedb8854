Run 003: clock tree, routing and sign-off of the tile
====================================================

The placed tile (``LANES`` = 10) was taken through the clock tree, global and detailed
routing, fill and GDS, and signed off in both modes. Command: ``make signoff-tile``, at 8
threads, then ``signoff run signoff/allier_tile.toml --out build/signoff/allier_tile
--record``. The verdict is SIGNOFF OPEN: every check passes except ``slack``, whose two
failing items are listed in ``signoff/pending``.

Results
-------

Slack is at the slow corner for setup and the fast corner for hold. Figures up to global
routing are the flow's own, on estimated wires. The last column is sign-off's, extracted,
and the same in ``func`` and ``scan_shift``.

.. list-table::
   :header-rows: 1

   * - figure
     - placed
     - clock tree
     - global route
     - sign-off
   * - setup WNS
     - +0.14 ns
     - -0.90 ns
     - -1.18 ns
     - -1.13 ns
   * - setup TNS
     - 0
     - -466 ns
     - -503 ns
     - -461 ns (588 endpoints)
   * - hold WNS
     - -0.76 ns
     - +0.10 ns
     - +0.10 ns
     - +0.03 ns
   * - hold TNS
     - -350 ns
     - 0
     - 0
     - 0
   * - cell area
     - 263,701 um2
     - 299,548 um2
     - 303,834 um2
     - 303,867 um2
   * - utilization
     - 57.7%
     - 65.5%
     - 66.5%
     - 66.5%

Every setup miss starts at a chain or scan input. From registers the worst setup slack is
+0.25 ns, and from the other inputs +0.13 ns (``build/tile/reports/6_slow_1p08V_125C_origins.rpt``).
At the typical corner setup meets by +0.24 ns.

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - value
   * - die / core
     - 821.28 x 570.78 um (468,770 um2) / 811.68 x 563.22 um (457,154 um2)
   * - placed cells
     - 14,950, with 550 clock buffers and 1,960 hold cells
   * - clock latency, skew, slew
     - 0.99 ns at the slow corner, 0.09 ns, 56.5 ps at the typical corner
   * - port register skew
     - 0.053 ns from the mean at the slow corner (limit 0.3 ns)
   * - router violations, DRC, LVS
     - 0, 0 (862 rules), clean (31,557 instances, 15,272 nets)
   * - wire
     - 850,742 um, 113,913 vias, on Metal2 to Metal4
   * - power, IR drop
     - 9.65 mW (clock 2.64 mW), at most 0.57 mV (0.05%)

Clock tree and repair
---------------------

The tree is built with leaf clusters of at most 8 sinks, Liberty's fanout limit, and a skew
bound of 0.15 ns. Without a bound on the cluster span it took 550 buffers in 6 levels; a
span of 60 um took 988 and 100 um took 668, with more latency::

   [INFO CTS-0901]  Latency 980.3 - 1056.4 ps, skew 76.1 ps, largest slew at a register 77.9 ps, wire 74458 um

The SDC is read again behind the tree, so that the port delays count from the registers'
mean arrival. ``scan_en`` reaches its 2,895 loads through 506 buffers and inverters in 13
levels, at most 8 loads a net. Global routing takes 0.65 of Metal2's capacity off and
0.15 of Metal3's and Metal4's, and ends with three gcell edges over that cut, each with free
tracks left, so without overflow. Antenna repair puts 52 diodes on the global routes and
detailed routing 2 more, and it ends clean after its sixth pass (203 violations after the
first).

Chain and scan input window
---------------------------

The early bound of -0.85 ns on the chain and scan inputs asks their paths for about
0.83 ns at the fast corner, and the late bound of 4.58 ns allows them about 2.05 ns at the
slow corner. With the derates, a delay cell is about 2.7 times slower at the slow corner,
so no path can meet both. The derivation is in the constraint notes (Classifier tile
constraints, "Chain and scan input window"). We tried three settings:

.. list-table::
   :header-rows: 1

   * - hold repair
     - setup WNS
     - hold WNS
   * - keeping setup, 0.05 ns margin (clock tree stage)
     - +0.05 ns
     - -0.75 ns
   * - hold first, 0.05 ns margin (routed, own extraction)
     - -1.01 ns
     - -0.014 ns
   * - hold first, 0.10 ns margin (kept)
     - -1.13 ns
     - +0.03 ns

The kept flow closes hold on these inputs and gives up setup on their paths alone, because
hold between tiles cannot be mended in the channels and the top has 1.23 ns of setup to
spare on each hop. The delay cells are then kept out of later setup repair. The constraint
notes propose a split of the hop (2.20 ns for outputs, 3.80 ns for inputs) that would close
both, which is for the top to decide.

From the sign-off report::

   OPEN  slack        40 of 42 items passed, 27 s
           fail setup/func/slow_1p08V_125C: -1.1263 ns (at least 0), ret_in_valid to u_ret_buffer.skid_data[36]$_DFFE_PP_/D; 588 of 5730 endpoints miss, by 460.7 ns in all
   PASS  clocks       10 of 10 items passed, 63 s
   PASS  drc          3 of 3 items passed, 190 s
   SIGNOFF OPEN allier_tile (not signed off): 26 passed; open: slack; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

Views
-----

``make views-tile`` writes the hand-off views to ``build/tile/views/``: ``allier_tile.lef``
(signal pins on Metal2 and Metal3 as placed, supply pins on the Metal5 straps, Metal1 to
Metal5 blocked), ``allier_tile.gds``, ``allier_tile.v``, and ``allier_tile_CORNER.lib`` and
``allier_tile_CORNER.spef`` for ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
``fast_1p32V_m40C``. Each Liberty view is written in a session with its own corner alone,
from the functional SDC less its ``set_driving_cell`` lines and with ``scan_en`` free, so
that the scan arcs are in it. The clock-to-output of ``fwd_out_data[0]`` reads 1.59, 0.99
and 0.65 ns in the three views. The SPEF files are extracted with the kit's nominal rules,
with capacitance scaled by 1.12 and 0.88 at the slow and fast corners, as sign-off does.

Own checks
----------

* Scan shift (``make check-scan-tile``): a 16-bit LFSR pattern is shifted through each
  chain of the routed netlist in the simulator, with cell models written from Liberty. All
  four chains pass, with 708, 709, 709 and 709 registers, 2,835 in all. On a copy of the
  netlist with one scan input tied low it failed:
  ``scan shift: chain 3 does not pass the pattern from scan_in[3] to scan_out[3]``.
* Floorplan on the final DEF (``make check-final-tile``): all items pass, utilization
  0.665 without fill against a ceiling of 0.70 for the routed tile. On a copy of the DEF with
  ``fwd_out_data[17]`` one track up it failed with exit code 1.
* The SDC sets no clock-path transition limit, so no clock slew check of our own applies.
  Sign-off holds the clock pins to 150 ps at the typical corner, and reads 56.5 ps.

Two faults in our checks were fixed on the way. ``check_floorplan.py`` counted fill cells as
logic, which read 100% on a routed DEF, and now leaves out cells of class CORE SPACER. The
cell models took the plain flop of a scan flop's ``test_cell`` group as a second flop.

Not checked
-----------

* Metal density (sign-off leaves it out unless asked) and glitch power.
* The top: flat timing across the hierarchy, and whether the top's tree and skew fit the
  views.
* Setup on the chain and scan inputs, until the split of a hop is settled.
