Run 029: spare pin access on release 1.4, and a route trial with pin keep-outs
============================================================================

Release 1.5's change found two output pins in clusters 53 and 49 under other nets' Metal2,
and its router could not reach them with every other net held. We measured how many spare
pins release 1.4 shuts in this way, changed the detailed routing stages to keep the open pins
free, and ran the changed stages on release 1.4's global routes. Everything ran at 4 threads.

Release 1.4
-----------

``make check-spare-access-tile`` and ``check-spare-access-top``, pointed at release 1.4's final
databases and spare lists (``CHECK_TILE_DB``, ``CHECK_TILE_SPARES``, ``CHECK_TOP_DB``,
``CHECK_TOP_SPARES``), and ``make fault-spare-access-r14`` on the top:

.. code-block:: text

   spare access tile: 432 unused spares, 1152 pins, 1110 with access, 42 without, 0 used spares left out, reach 7.2 um
   spare access tile: without access 1 input, 41 output
   spare access top: 1494 unused spares, 3984 pins, 3890 with access, 94 without, 0 used spares left out, reach 7.2 um
   spare access top: without access 4 input, 90 output
   no access: spare_049_inv/Y output: no Via1 lands on the pin (27 sites tried), in the way net20311 spare_049_tielo0_net
   no access: spare_053_oai21/Y output: no Via1 lands on the pin (77 sites tried), in the way net5334 net9207 spare_053_tielo2_net
   fault-spare-access-r14: check-spare-access-top failed with 94 pins without access, spare_053_oai21/Y spare_049_inv/Y among them

Every pin without access is open: outputs (41 in the tile, 90 at the top) and diode pins (one
and four). All but two in the tile and one at the top have no Via1 landing at all. The inputs
counted are the diodes' pins. No tied input fails, since its tie wire lands on it. Every
pin that release 1.5's change used in clusters 49 and 53 passes.

Cause and fix
-------------

An open pin has no net, so the router treats the Metal2 above it as free. The detailed
routing stages now put routing obstructions over one shape of each open spare pin, the one
that can take a Via1 and lies farthest from the cell's tied pins, and remove them before
the stage saves (``flow/spares.tcl``, ``flow/tile/detail_route.tcl``,
``flow/top/detail_route.tcl``, ``flow/top/setup_repair.tcl``). Two other forms were tried on
the tile first:

* Metal2 over every shape of each open pin: the route stage ended with two Metal2
  minimum-area violations, on the tie nets of ``spare_011_nor2/B`` and ``spare_023_nor2/B``,
  whose Metal2 the output's shapes boxed in.
* Metal2 over the one shape: the route closed, but three outputs of cluster 5 still failed
  the check. They took a Via1, and every Metal3 track above them was taken.

With Metal2 and Metal3 over the one shape, both levels pass.

Trial
-----

Release 1.4's ``5_1_grt.odb`` of each level was copied into the build folder, and make ran
the stages from the detailed route to ``6_final.odb`` with the changed scripts. The top read
release 1.4's tile views. The tile took 12 s and the top 1 min 45 s.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - figure
     - tile, 1.4
     - tile, trial
     - top, 1.4
     - top, trial
   * - spare pins without access
     - 42
     - 0
     - 94
     - 0
   * - keep-out obstructions (removed before the save)
     - none
     - 624
     - none
     - 2,158
   * - router violations left after the route stage
     - 0
     - 0
     - 12
     - 12
   * - worst setup / hold after the tile's route stage (ns)
     - +0.224 / +0.053
     - +0.206 / +0.055
     - n/a
     - n/a
   * - setup on sign-off parasitics in the top's setup stage, first and last round (ns)
     - n/a
     - n/a
     - -0.107 / +0.234
     - -0.035 / +0.284
   * - wire length after routing (um)
     - 841,708
     - 842,483
     - 4,884,983
     - 4,887,138
   * - fill shapes, fill check faults
     - 70,679, 0
     - 70,680, 0
     - 551,094, 0
     - 550,141, 0
   * - final stage, worst setup / hold (ns)
     - n/a
     - n/a
     - +0.483 / +0.111
     - +0.491 / +0.111

The 12 violations at the top are the
Metal4 shorts at the 12 pixel pins on the notch's edge, which every release has.

.. code-block:: text

   spare access tile: 432 unused spares, 1152 pins, 1152 with access, 0 without, 0 used spares left out, reach 7.2 um
   SPARE ACCESS PASS
   spare access top: 1494 unused spares, 3984 pins, 3984 with access, 0 without, 0 used spares left out, reach 7.2 um
   SPARE ACCESS PASS

Not done here
-------------

* The trial starts from release 1.4's global routes. Synthesis, placement and global routing
  were not run again, and no GDS, views or sign-off run came of it. DRC, LVS, antenna and
  timing at sign-off are unchecked on the trial layouts. The timing figures above are the
  flow's own.
* The top's trial read release 1.4's tile views, not the trial tile's.
* The access check errs on the safe side (no Metal1 beyond the pin, track positions only,
  spacing at the longest run), so the release 1.4 counts may hold a few pins that a router
  could still reach. It does not check same-net notches and steps of the new wire, and reads
  merged shapes one rectangle at a time.
* Placement from release 1.4's floorplan was also run for both levels with the cells and
  ties read from ``flow/spare_plan.txt``. Each ``3_place.def`` and spare list equals release
  1.4's apart from the generator line.
