Reference model
===============

The reference model is a plain Python 3.11 library that predicts, bit for bit, which
detection words Allier-IIE produces for a stripe and whether ``STATUS.line_error`` is set.
It was written from the Allier-IIE interface and the Allier-IIE specification alone, without
reference to the RTL. It needs nothing beyond the standard library.

We use it in three ways:

* The testbench imports it to build cascades, register writes, pixel streams and the
  expected detection set of every stripe.
* Unit benches for the tile compare a lane's pass and score against ``lane_result``, which
  reads a 32-row band exactly as a tile does.
* The schedule study checks the ideal corner-port issue order against the 16 band banks.

Running
-------

.. code-block:: sh

   python3 model/allier_model.py selftest      # self-test, exits non-zero on a failure
   python3 model/allier_model.py study         # bank-conflict study (seed 1, 96-row stripe)
   python3 model/allier_model.py rates 1       # stage pass rates of realistic_cascade(1)

``python3 model/test_allier_model.py`` runs the same self-test directly. It takes about three
seconds and the study about ten.

Interface of the library
------------------------

.. list-table::
   :header-rows: 1

   * - name
     - purpose
   * - ``Rect``, ``Feature``
     - one feature. ``Feature.encode()`` gives the 128-bit feature word and
       ``Feature.decode(word)`` reads one back (reserved bits ignored)
   * - ``Cascade``
     - features, stage tables, stage count and scale tag. ``register_writes()`` lists the
       AXI4-Lite writes that load it: ``STAGES``, ``SCALE``, the stage tables, then every
       feature word
   * - ``integral(rows)``
     - the stripe's integral image, modulo 2\ :sup:`20`
   * - ``window_result(I, x0, y0, cascade)``
     - (detected, last stage run, score) for one window
   * - ``classify_stripe(rows, cascade)``
     - the sorted detection words of one stripe
   * - ``run_stream(beats, cascade, flushed)``
     - detection lists per stripe and ``line_error`` for a beat list, applying every rule of
       the interface's Pixel input section. A beat given as ``None`` stands for a
       ``CTRL.flush`` write
   * - ``stream_beats(stripes)``
     - well-formed beats for a list of stripes
   * - ``lane_result(...)``, ``band_of(I, rows)``
     - a tile lane's (pass, score) for one stage, read from a 32x128 band array
   * - ``stage_trace(...)``, ``feature_sum(...)``, ``rect_sum(...)``
     - intermediate values for unit checks
   * - ``realistic_cascade(seed, stages)``, ``synthetic_image(seed, height)``
     - a synthetic Haar cascade and synthetic stripes
   * - ``issue_schedule``, ``group_schedule``, ``bank_conflicts``, ``conflict_free``
     - the ideal issue schedule and its bank conflicts

Arithmetic follows the interface's Windows and the cascade section. Rectangle sums are taken
modulo 2\ :sup:`20`, weighted, and wrapped to a signed 22-bit feature sum. The leaf is
``left`` only when the sum is below the threshold, so equality takes ``right``. The stage
sum saturates at every step, not only at the end, and the score is clamped to 2047.

Readings of the documents
-------------------------

The documents leave a few points open. The model takes the reading below in each case, and
the testbench should avoid depending on the ones marked as unchecked.

* A beat with ``tuser`` = 1 that arrives while the block discards beats after a missing
  ``tlast`` ends the discard and starts a new stripe, as Pixel input now states.
* ``CTRL.flush`` in the middle of a line zero-fills that line without setting
  ``line_error``, as Pixel input states. The filled row counts as complete.
* With ``flushed=False`` the last stripe is still open, so ``run_stream`` returns no list for
  it. Its detections depend on group timing and cannot be predicted.
* A rectangle that leaves the window reads band rows whose contents depend on timing. The
  model takes the band as it stands when row y0 + 23 completes, and reads rows from before
  the stripe as zero. These sums are unchecked.
* The score of a failing lane in a result beat is not defined. ``lane_result`` returns 0.
* The load beat's ``first_row`` and ``first_col`` are taken to mean y0 = 0 and x0 = 0, and a
  corner is null when its offset is -1 in a flagged direction.
* A stage that runs past the end of the given feature list without a stage end is refused,
  unless the list holds all 512 features. The hardware would read whatever the store holds.

Realistic cascade
-----------------

``realistic_cascade(seed)`` builds a 12-stage cascade whose stages grow from 2 to 10
features. The features are two-rectangle edges, three-rectangle lines, centre-surround and
diagonal shapes, all inside the 24x24 window, with a -1 rectangle balanced by +2 or +3
rectangles of equal total area. Feature thresholds are drawn between the quartiles of the
feature sum, and each stage threshold aims at a pass share drawn between 50 and 62 %. Both
are computed on 17,808 windows of 16 synthetic stripes (gradients, Gaussian blobs, straight
edges and noise), so no outside data is used. Calibration takes up to about a second.

On four fresh 100-row stripes (seeds 500 to 503), ``realistic_cascade(1)`` gives the pass
rates below and 0, 4, 3 and 4 detections.

.. list-table::
   :header-rows: 1

   * - stage
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
   * - features
     - 2
     - 3
     - 3
     - 4
     - 5
     - 6
     - 6
     - 7
     - 8
     - 9
     - 9
     - 10
   * - pass (%)
     - 52
     - 54
     - 71
     - 64
     - 59
     - 53
     - 69
     - 62
     - 71
     - 49
     - 54
     - 41

A 100-row stripe classifies in about 0.03 s, and in 0.3 s when every window runs all
72 features.

Issue schedule study
--------------------

The schedule is the ideal one of the specification's Classifier tile section. Group window
w goes to tile w // LANES, lane w % LANES, and tile k starts at lane START_STEP * k mod LANES (2 at 10 lanes, else 4) and 2k cycles
after tile 0, since a beat takes two cycles to cross a tile. Each item (rectangle, lane) takes one cycle on every port, ports 2 and 3 run
one item behind ports 0 and 1, and features follow each other without a bubble. Null
requests (row -1, column -1, invalid lane) still take their cycle but are not counted. A
conflict cycle is one in which two requests fall in one bank (column mod 16).

For the odd-width claim we count only cycles in which every port works on the same rectangle
of the same feature. We search every rectangle position modulo 16 and every odd width for a
single-rectangle feature, and then 300 random features with only odd widths, always on a
group of consecutive windows in one row.

Results of ``python3 model/allier_model.py study`` (``realistic_cascade(1)``, stage-0 groups
in raster order over a synthetic stripe 96 rows high):

.. list-table::
   :header-rows: 1

   * - LANES
     - groups
     - conflict cycles, stage 0
     - retried requests, stage 0
     - conflict cycles, all features
     - two-rectangle feature, cycles per 32 windows
     - odd widths conflict-free
   * - 6
     - 81
     - 87.1 %
     - 48.0 %
     - 99.6 %
     - 16.0
     - no
   * - 8
     - 61
     - 83.3 %
     - 36.4 %
     - 94.0 %
     - 16.0
     - yes
   * - 10
     - 49
     - 85.1 %
     - 38.5 %
     - 93.9 %
     - 16.0
     - yes

The ideal pitch of a two-rectangle feature is 2 * LANES cycles, which is 16 cycles per
32 windows at every lane count. This meets the 16-cycle goal with no margin, so any bank
conflict puts the design over it. A single feature issued alone takes 23 cycles at
LANES = 8 because of the six cycles of tile skew and the port 2 and 3 delay.

The claim of the Classifier tile section holds at LANES = 8 and 10 with their start steps,
and fails at 6. At LANES = 6 a group at x0 = 0 to 46 with a rectangle x = 0, y = 3, w = 1,
h = 4 puts tile 0 lane 2 (column 3) and tile 1 lane 4 (column 19) on bank 3 in cycle 2. A
tile spans 2 * LANES columns. At 8 lanes that is 16, and start lanes four apart give each
tile its own four banks. At 10 lanes every tile starts on the same phase of its lane walk
(start step 2 undoes the two-cycle hop), and the 20-column span then moves each tile four
banks on. Neither works at 6 lanes.

The realistic cascade conflicts in most cycles even at LANES = 8. Only 50 of its 168 used
rectangles have an odd width, and an even width puts the two column pairs of every tile on
the same eight banks. Note that a balanced two-rectangle edge feature always contains an
even-width rectangle with the weights -1, 2 and 3, so cascades built from ordinary Haar
features will rarely meet the odd-width condition.

What is not modelled
--------------------

The model has no notion of time. It does not cover ``tready`` and ``m_axis_det`` timing,
detection order within a stripe, ``STATUS.busy``, ``LATENCY``, AXI4-Lite responses, resets,
or enable being cleared in mid-frame. The study counts conflicts in the ideal schedule and
does not model the hub's queues, round-robin arbiters, credits or builder writes, so it
gives no cycle count with conflicts.
