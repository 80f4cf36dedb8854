Run 042: release 2.1's mends, their tests and layouts
=====================================================

Release 2.1 mends three defects that release 2.0 shows at the ports of ``allier_top``, puts
the four-state check back among the own checks of ``make signoff``, and times the arcs from a
register's set or clear pin to its output in the flat timing. We wrote a test for each defect
into the top's bench first, saw it fail on release 2.0's RTL (``ef54aae``), mended the RTL,
and laid both levels out again at ``GRADE=150`` with 8 threads. The tile changed once (the
corner edges), the top four times (layouts A to D below). Layout D is release 2.1's.

The tests
---------

Each new test runs as the second part of a run whose subject it shares, so the design keeps
its twelve runs, sign-off's limit: ``empty_rects`` in ``stripes``, ``flush_beats`` in
``malformed`` and ``reset_readies`` in ``reset_core``. On release 2.0's RTL:

.. code-block:: text

   empty_rects:   ERROR empty rectangles stripe 0: unexpected 000003d5 (x0 0 y0 0 scale 0 score 981)
                  ERROR empty rectangles stripe 0: 110 differences in all
   flush_beats:   ERROR flush input A: 212 detections, expected 265
                  ERROR flush input B stripe 0: missing 00046843 (x0 0 y0 8 scale 13 score 67)
   reset_readies: ERROR handshake (aw 1 w 1 ar 0) at edge 3 of a core reset with s_axis_pix_tready already 0
                  ERROR handshake (aw 0 w 0 ar 1) at edge 2 of a core reset with s_axis_pix_tready already 0

The score of window (0, 0) in ``empty_rects`` depends on what the band held, and a 40-row
stripe runs first to fill it, so it reads 0x3D5 here. ``reset_readies`` caught 4 of its 24
resets (two writes, two reads) taken at edge 2 or 3, once the core's ready had fallen. The
reset checks that were already in the bench follow the interface's new edges (the core is in
reset after edge 3, the readies are 0 at every ``cfg_clk`` edge from edge 4 and may be 1 again
from the first ``cfg_clk`` edge after edge 6 of the release), and the check of the readies in
``reset_sweep`` now expects SLVERR exactly when the slave saw the reset before answering.

``make bench-top`` on release 2.1 (``703d454``): bench 16 of 16, 98.7 % of lines and 97.4 % of
branches, 29 of 30 mutants and 16 of 20 in control logic. The survivors are 2, 91, 95 and 102,
as before, and 100, in the new flush logic, which the verification plan argues is out of reach
of the ports. Input B1 of ``flush_beats`` drives its only case.

The mends
---------

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - defect
     - cause
     - mend
   * - empty rectangle at the window's first column or row
     - only the near corners took the column -1 and row -1 test
     - the contexts also hold x + w = 0 and y + h = 0, and corners 1, 2 and 3 take them
       (``allier_tile_contexts``, ``allier_tile``)
   * - flush drops buffered beats
     - ``LINE`` acted on a pending flush ahead of the buffer head, and ``PAD`` and ``SKIP``
       handed over with the flush pending
     - the flush records how many beats the buffer held and acts once they are used
       (``allier_builder``)
   * - AXI4-Lite takes a transfer in a core reset
     - the readies are registers of ``cfg_clk`` and fell one ``cfg_clk`` edge after the core
       reset acted
     - the core reset passes two more ``clk`` stages, and the slave sees it after the
       synchroniser (``allier_top``)

``make xcheck`` runs among the own checks again and prints "733 checks, 0 errors". ``make
fault-xcheck`` runs it on a copy whose slave leaves ``bvalid`` out of its reset, which fails
with 7 errors ("bvalid x").

Reset arcs on layout A
----------------------

Layout A is the first of the mended RTL (``d658606``). Timed flat with
``sta_preset_clear_arcs_enabled`` set, on the flow's parasitics, every path that left the core's
reset domain through a clear pin missed setup at 150 MHz (ns):

.. list-table::
   :header-rows: 1

   * - path
     - 150 MHz, slow
     - 137 MHz, slow
     - hold, fast
   * - core reset through ``core_in_reset``'s set into the slave
     - -3.792
     - -3.158
     - +2.948
   * - configuration reset through ``request``'s clear into the core
     - -0.595
     - +0.039
     - +0.937
   * - core reset through ``macro_enable``'s clear into the feature store
     - -0.106
     - +0.528
     - +1.148
   * - core reset through clears into ``s_axis_pix_tready`` and ``m_axis_det_tvalid``
     - -0.952 and -1.457
     - 
     - 

The first path runs behind 19 buffers (4.34 ns) of the core reset's tree, and ``cfg_clk``
reaches the slave 2.4 ns before ``clk`` reaches the core. The second carries nine hold cells
(5.5 ns) that the same skew put on the core's capture of the access. No layout repair could
make these reliable, so the RTL takes them away (``46c7390``): ``core_in_reset`` is gone, the
registers whose outputs leave the domain take the reset at a clock edge from the last two
stages, and so do the slave's ``request`` and ``request_write``. The core reset into registers
of its own domain is shown and not judged (Allier-IIE own checks, "Reset arcs"). On layout C
every judged group finds no path, except the configuration reset into the AXI4-Lite outputs
(+4.479 ns setup at the slow corner, +0.460 ns hold at the fast one, 150 MHz).

Layouts
-------

.. list-table::
   :header-rows: 1
   :widths: 8 20 72

   * - layout
     - RTL
     - result
   * - A
     - ``d658606``
     - Sign-off's electrical check failed ``cfg_clk``'s fanout in every mode and corner (13,
       at most 8): the tree builder hung all 13 leaf buffers of the 92 registers on the port.
       The tree stage now splits a clock port's loads under buffers of its own
       (``e385805``). With it: setup +0.319 ns at 150 MHz and +0.953 ns at 137 MHz, hold
       +0.106 ns, electrical passes.
   * - B
     - ``46c7390``
     - Global route 4 gcell edges over, 1 or 2 tracks, in the 10 um strip between the die's
       west edge and bank 0. 36 nets crossed bank 0's row there, against 3 on layout A. The
       placement's worst path was ``rst_n`` to ``u_axil.rdata`` at +0.41 ns: the test bypass
       in front of the new stages took the reset pin, with its 3.00 ns bound, into the slave's
       data inputs, and placement drew the slave's answer and ``u_regs.read_data`` (median x
       from 370 to 76 um) into the corridor west of the feature store. A detailed route of
       these guides with the gate set aside ended with 420 faults over the feature store.
       A region adjustment cannot cut the strip's gcells, which lie on the die's edge, and a
       blockage on Metal2 and Metal4 there cleared global routing but left 410 faults, so
       neither was kept.
   * - C
     - ``d666763``
     - The core reset passes ``allier_sync``, then the stages, and the bypass drives only
       the core's clears. Global route 0 edges over (1 edge 1 track in the first pass),
       detailed route 12 markers (the pixel pins on the notch's edge, as before). Setup
       +0.334 ns at 150 MHz and +0.968 ns at 137 MHz, hold +0.087 ns. Its bench runs failed:
       the slave saw the core reset end at the fourth stage, one edge before the interface
       allows its readies.
   * - D
     - ``703d454``
     - A fifth stage ends the slave's view one edge after the core's registers leave the
       reset. Release 2.1's layout (run 043).

Every other own check, sign-off's figures and the comparison with release 2.0 are in run 043.

Not checked here
----------------

* The figures of layouts A to C are from ``signoff run --only slack,electrical`` and the flat
  check on the flow's parasitics. None of them was signed off.
* The reset arcs into registers of the core's own domain miss setup by up to 4.7 ns and are
  not judged, because those registers are cleared at the same edge or hold data that is
  written again before it is read.
* Mutant 100 is argued, from a port trace and the builder's timing, to reach no port.
