Protocol models
===============

We check the two protocols of Allier-IIE that carry the most risk with small Murphi models:
the bank crossbar (Allier-IIE specification, "Bank crossbar") and the band lifetime between
the builder, the window scheduler and the stripe flush (Allier-IIE specification, "Band
store", "Window scheduler" and "Integral builder", with Allier-IIE interface, "Pixel input"
and "Where requests meet"). Both models are explicit-state models for rumur (2025.02.02,
Debian package). The generated verifier is compiled with ``cc -O2 -mcx16`` and runs on 4
threads.

``sh murphi/run.sh``, run from the repository root, builds and runs both models in
``build/murphi/`` with a limit of 5 minutes each. It exits non-zero if a model reports an
error or a deadlock, times out, or fails to build. Deadlock detection is rumur's default
(a state whose every enabled rule leads back to itself counts as a deadlock).

Bank crossbar
-------------

The model is cycle accurate. One rule is one ``clk`` edge and updates every register at
once, and its parameters are the inputs of the cycle that ends at that edge (what each tile
sends and which bank the builder writes). The registers follow the step list of the
specification, with the SRAM read and the bank-side data register merged into one stage, and
the port return register and tile input register merged into the delivery at the next edge.

.. list-table::
   :header-rows: 1

   * - model register
     - specification step
   * - ``request``
     - tile corner-port output register (edge 0)
   * - ``queue``
     - port queue in the hub (edge 1)
   * - ``addrStage``, ``creditBack``
     - bank address and enable, and the hub credit register (edge 2)
   * - ``credit``
     - credit counter in the tile, updated from ``creditBack`` (edge 3)
   * - ``dataStage``
     - SRAM capture and data register beside the bank (edges 3 and 4)
   * - ``selectA``, ``selectB``
     - per-port copy of the granted bank that steers the return mux
   * - ``expect``
     - tile return queue, used by the checks

Sizes: 2 ports, 2 banks, 2 queue entries (so 2 credits) per port, 2 addresses per bank,
tags modulo 4, and a return pipeline of 2 stages. Data is ``bank * 2 + addr``, so a return
from the wrong bank or address is visible. The tile sends any request to any bank whenever
it holds a credit. The builder writes at most one bank a cycle and never the same bank in
two consecutive cycles. Idle fields (empty queue slots, empty stages, unused select) are
undefined so that they do not split states.

Checks:

* credits stay within 0 to 2, and credit, request register, queue entries and returning
  credit add up to 2 on every port
* no queue overflow, and no overflow of the tile return queue
* every request is in one place only between issue and return, and returns once, in
  order (tag), with the data of the bank and address requested
* one grant per bank a cycle, one grant per port a cycle, and no grant to a bank that the
  builder writes in that cycle
* the return mux never selects a bank whose data stage is for another port
* a queue head is refused for at most 3 cycles (``age <= 3``)

The model does not cover 16 ports or 4-entry queues, the tile's own issue order, the
8-entry return queue limit in the tile (the tile takes every return at once), the
``LATENCY`` register, or the real builder pattern, which writes a given bank once in 16
cycles. The age bound of 3 holds for 2 ports only. We have no bound for 16 ports from the
model.

While writing it we had to settle points that the specification leaves open:

* A request registered in the queue at edge 1 takes part in arbitration in the same cycle.
  This follows from the step list and gives the 6-cycle read.
* The round-robin pointer moves only on a grant, to the port after the one granted. A
  builder write leaves it where it is.
* The return mux is steered by a per-port copy of the granted bank, carried alongside the
  bank pipeline. The specification does not say where the select comes from. Because the
  latency is fixed and a port gets at most one grant a cycle, at most one bank returns to a
  port in any cycle.
* A refused head also holds back the entries behind it, even when they are for a free bank.

Band lifetime
-------------

This model is an interleaving model: the input, the builder, the scheduler and the group
result are separate rules, so any relative timing is covered. A row is written in two
steps (start, which overwrites its slot, and finish, which marks it complete). Every slot
records the row and the stripe parity that it holds. A running group reads its rows for as
long as it runs. The tiles are reduced to one step that returns a nondeterministic pass or
fail for every window of the group.

.. list-table::
   :header-rows: 1

   * - quantity
     - model
     - design
   * - band rows B
     - 8
     - 32
   * - rows read per window (window rows + the row above)
     - 3 + 1
     - 24 + 1
   * - origin row step
     - 2
     - 2
   * - origins per origin row
     - 3
     - 53
   * - group size G
     - 2
     - 40 (4 tiles of 10 lanes)
   * - pool entries P
     - 3
     - 64
   * - stages S
     - 3
     - 1 to 32
   * - stripe height
     - 1 to 15 rows
     - 24 to 1024 rows
   * - builder rule
     - ``r <= y_oldest + 6``
     - ``r <= y_oldest + 30``

Stripes follow one another without end, each ended by a ``tuser`` beat, either in place of
the first pixel of a row or inside a row (the row is then finished with zero fill). The
scheduler takes the first of rules 1 to 3 that applies and otherwise waits.

Checks:

* no deadlock
* a running window finds each of its rows, of its own stripe and complete, in its slot
* the pool never overflows
* when a stripe drains, every window whose rows were written (zero fill included) has
  failed a stage or passed the last one, before any row of the next stripe is written
* every issued window is counted once, as classified, in the pool or running

The model does not cover ``CTRL.flush`` while a pixel is held at the input (it would free a
stuck builder and hide a deadlock), ``CTRL.enable`` cleared mid-stripe, the detection FIFO
and its back pressure, load and feature beats, or timing within a row.

Points we had to settle:

* "The pool has no room for new windows" (rule 3) is read as fewer than G free entries,
  which is the opposite of the room test of rule 2.
* Windows leave the pool when their group is issued, and survivors return with the result.
  Running windows count as live for ``y_oldest``.
* Rules 1 and 3 take the oldest windows of the chosen stage.
* During a flush, rule 2 issues a partial stage-0 group under the same room test as a full
  group.
* The stripe has drained only once the builder has finished its row as well (see below).

Results
-------

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time (4 threads)
     - result
   * - crossbar
     - 1,172,452
     - 18,151,796
     - 61 s
     - no error
   * - band
     - 114,976
     - 318,694
     - 1 s
     - no error

The band model is small, so we also ran it at other sizes:

.. list-table::
   :header-rows: 1

   * - change from the sizes above
     - states
     - result
   * - origins on every row
     - 348,258
     - no error
   * - P = 5, G = 3
     - 226,480
     - no error
   * - S = 2
     - 54,514
     - no error
   * - S = 4
     - 196,342
     - no error
   * - B = 12, stripes up to 19 rows
     - 1,531,574
     - no error
   * - 5 window rows
     - 26,548
     - no error
   * - 6 window rows (7 of 8 slots read)
     - 301
     - deadlock

The crossbar model found no fault in the documented rules. The band model found one gap in
the documented rules and one sizing condition that the documents rely on without stating it.

Drain during zero fill
~~~~~~~~~~~~~~~~~~~~~~

The drain condition in "Window scheduler" (no origin ready, pool empty, no group running)
does not wait for the builder. The failing trace (10 steps, seeded by dropping the builder
term from our drain rule) is:

#. rows 0 and 1 are complete, and row 2 is being written
#. a ``tuser`` beat arrives inside row 2, so a flush starts and row 2 is zero-filled
#. no origin is ready yet (origin row 0 needs row 2), the pool is empty and no group is
   running, so the stripe counts as drained
#. row 2 completes, and the three windows at origin row 0 are never classified

The interface requires every window whose rows are complete to be finished, and a
zero-filled row is complete. We propose adding to the drain condition in "Window scheduler":
"and the builder has finished the row in progress, zero fill included". The model uses this
rule.

Rows left at a lifetime hold
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With 6 window rows in the 8-row band the model deadlocks in 24 steps. The builder is held at
row 7 with rows 0 to 6 complete. Only origin row 0 is complete, one group of two windows
has run and failed, and one window is left. It cannot form a full stage-0 group (rule 2),
the pool is empty (rule 3), and no row can arrive.

The rules are free of deadlock only if a hold leaves at least a full group of new windows
ready. When nothing is live, a hold at ``r = y_oldest + B - 1`` leaves origin rows up to
``y_oldest + B - 1 - 24`` complete (window rows 24), which is 3 whole origin rows after row
``y_oldest`` in the design, so at least 1 + 3 x 53 = 160 new windows for a group of 40. When
a window is live, rule 3 issues it. The design is therefore clear by a wide margin, but the
margin is not written down. We propose either stating it beside the lifetime rule or letting
rule 2 also issue a partial stage-0 group while the builder is held. With the second change
the 6-row model runs free of deadlock (14,918 states).

Seeded faults
-------------

Each model was run once with a wrong rule to see that it fails. The seeded variants are not
kept. Trace lengths are from single-thread runs, which give the shortest trace.

.. list-table::
   :header-rows: 1

   * - model
     - wrong rule
     - result
     - trace
   * - crossbar
     - arbiter ignores the builder write
     - assertion "grant to the bank the builder writes"
     - 3 cycles
   * - crossbar
     - round-robin pointer fixed at port 0
     - invariant ``age <= 3`` fails (age 4)
     - 6 cycles
   * - crossbar
     - credit returned when the request enters the queue
     - invariant "credits conserved" fails, and without that invariant "port queue
       overflow"
     - 2 and 5 cycles
   * - crossbar
     - age bound set to 2
     - invariant fails, so the bound of 3 is reached
     - 5 cycles
   * - band
     - no flush term in rules 2 and 3
     - deadlock
     - 12 steps
   * - band
     - no builder-held term in rule 3
     - deadlock
     - 30 steps
   * - band
     - builder rule ``r <= y_oldest + B - 1``
     - invariant "running windows read only their own rows" fails
     - 34 steps
   * - band
     - drain without waiting for the builder row
     - assertion "window of the old stripe left unclassified"
     - 10 steps
   * - band
     - no "no room" term in rule 3
     - no error (the term is not needed for progress)
     - none

The worst case for the age bound is: both ports queue a read of bank 0, the builder writes
bank 0 (both refused), port 0 is granted, the builder writes bank 0 again, and port 1 is
granted in the sixth cycle after 3 refusals.

In the lifetime trace with the wrong rule, windows at origin rows 0 and 1 have finished and
``y_oldest`` is origin row 2. The builder may start row 9, which goes into the slot of
row 1, the row above origin row 2. The group at origin row 2 then reads that slot while
row 9 is being written.

Bench tests
-----------

The band counterexamples are covered by the ``protocols`` run of the top testbench
(Allier-IIE verification, "Runs"), at full size and with exact detections per stripe. The
crossbar counterexamples are covered at the ports by two directed groups of the
``conflicts`` run, whose ``LATENCY`` is held to a cycle-by-cycle figure, and inside the hub
by the bank monitors of the monitor run (Allier-IIE verification, "Crossbar timing" and "RTL
monitors"). Assertions in the RTL cover the credit and queue rules in every RTL run.

With 16 ports the model's age bound of 3 does not carry over. Round robin lets at most the
15 other ports ahead of a head, and the builder writes a bank at most once in 16 cycles, so
a head is refused at most 16 cycles in a row. The bank monitor checks this bound and the
write spacing it rests on.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - counterexample
     - covered by
     - what is checked
   * - no flush term
     - ``protocols``, stripe 1
     - A 24-row stripe (53 windows at origin row 0, a full group of 40 and a partial group)
       is ended by the next stripe's ``tuser`` beat, with no flush. Its detections must all
       arrive ahead of the next stripe's, and the third beat of the next stripe must not be
       taken while more than six are still to come. A scheduler that never issues the
       partial group hangs and fails on the wait limit.
   * - drain during zero fill
     - ``protocols``, stripe 2
     - The next ``tuser`` beat arrives at column 50 of row 23, so row 23 is zero-filled and
       origin row 0 only becomes ready through the fill. Its detections must match the model,
       which classifies the 53 windows on the zero-filled row, and must all arrive before the
       next stripe goes ahead, as for stripe 1.
   * - no builder-held term
     - ``protocols``, stripe 4
     - An 80-row stripe with a two-stage cascade whose stage 0 passes 29 windows on 18 of
       the 29 origin rows, and stage 1 all of them. The survivors never make a full stage-1
       group of 40, and only six are in the pool when the builder first reaches the limit
       (row 31, with survivors at origin row 0), so only the builder-held term can issue
       them before the flush. The frame must complete within the wait limits and give
       exactly the model's detections. The log records the longest wait of the pixel input
       and its row, but the bench does not check it.
   * - lifetime off by one
     - ``protocols``, stripe 3
     - A 64-row stripe whose features all have a rectangle at y = 0, so windows with y0 > 0
       read row y0 - 1. The input is always valid and ``m_axis_det_tready`` is held low for
       1,500 to 3,000 cycles at a time until the input has waited 1,000 cycles or more
       three times, which the bench takes as the builder at the lifetime limit. The
       detections must match the model. The generator confirms that 834 of the 848 windows
       it can test would change if row y0 + 31 had overwritten row y0 - 1.
   * - rows left at a hold
     - ``protocols``, stripe 5
     - A 64-row stripe with one stage of 12 two-rectangle features that every window passes,
       input always valid and output always ready. A group keeps each tile busy for 240
       cycles while the input brings 40 windows in about 193, so the builder stops at the
       limit at every other row (17 waits of 64 cycles or more, the longest 603 cycles), and
       20 of the 27 raster groups need the next origin row because fewer than 40 windows are
       left in their own. Nothing but a new group can release the builder, so a hold that
       left no full group ready would stop the frame. The bench requires 10 such waits or
       more, the last beat within 40,000 cycles and the exact 1,113 detections. With the
       builder rule cut to ``r <= y_oldest + 24`` in a scratch copy of the RTL, only origin
       row y_oldest is complete at a hold, and the stripe stops with 4,989 beats left.
   * - grant to a written bank
     - bank monitor; ``conflicts``, through detections
     - The bank monitor fails any grant in a cycle where the builder writes that bank. At
       the ports, the ``conflicts`` run idles the pixel input 40 % of cycles during
       classification, so builder writes meet window reads, and a wrong read shows as a
       wrong detection.
   * - fixed-priority starvation, worst-case age
     - ``conflicts``, directed groups 0 and 1; bank monitor
     - The directed groups give ``LATENCY`` 9 and 6, and a fixed-priority arbiter 15 in
       both. Group 0 reaches a wait of 15 cycles with 9 heads on one bank. The bank monitor
       holds every grant to the round-robin order and every head to the bound of 16 cycles.
       In the monitor run of all twelve runs the longest wait was 15 cycles and at most 13
       heads met on one bank. Sixteen ports on one bank cannot be reached from the inputs
       (Allier-IIE verification, "Crossbar timing"), so the bound itself is not met.
   * - credit returned early
     - RTL assertions, every run
     - The hub's port queue asserts that it never overflows or underflows, and each tile
       port asserts that its credits never underflow or exceed 4 and that its return queue
       never overflows. Verilator enables these assertions by default, so they act in every
       bench run on the RTL, but not on netlists.

The ``protocols`` run does not check that a row is never read while it is being written.
It relies on the detections, which change when a row is overwritten early.
