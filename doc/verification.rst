GWE verification
================

Reference model
---------------

The reference model is the package ``gwe_model_pkg`` in
``model/gwe_model_pkg.sv``. It was written from the GWE specification and
the GWE interface specification alone, without reading the RTL, and it
computes a whole frame at a time with the arithmetic that the specification
gives bit for bit. It is plain SystemVerilog with no DPI and no file access,
so the testbench compiles it in and calls it between frames. A frame takes
about 0.12 s in Verilator (``--binary --timing``, default optimization) and
0.09 s in the simulator.

The model covers:

* the full- and half-resolution bases, steering over N orientations and the
  12-bit best value of each scale
* the scale combination and the packed words of the alignment and
  suppression lines
* ridge suppression, the corridor (fitted or acquisition), the candidate of
  every band with its spread
* the temporal filter and blend, with restart frames and an underflow point
* the tracker: accumulation, normalisation, elimination and back
  substitution with their stated widths, the curve, the tip walk and the
  validity rules
* the state kept between frames: frame number, pending restart, corridor
  source, the ``tip_`` pins, ``FIT_COEF`` and the readout bank with
  ``READOUT_FRAME``

.. list-table::
   :header-rows: 1

   * - member
     - use
   * - ``new(orientations)``
     - builds the steering constants for N and resets the state
   * - ``reset()``
     - core reset. The next frame is number 0, a restart frame with the
       acquisition corridor, and the tip pins, ``FIT_COEF`` and
       ``READOUT_FRAME`` are cleared
   * - ``request_restart()``
     - a ``CONTROL.restart`` write that takes effect at the next display
       frame
   * - ``note_overflow()``
     - the last frame's background output overflowed
   * - ``abort_frame()``
     - an accepted frame was aborted. Its number is used, ``tip_valid``
       goes low and ``tip_frame`` takes the number, the corridor and the
       readout bank are kept, and the next frame restarts
   * - ``run_frame(cfg)``
     - one complete frame from ``pixel``, ``background`` and
       ``underflow_from``, with the configuration in force at its display
       frame start
   * - ``display``, ``background_out``
     - ``dsp_data`` and ``bgo_data`` of every pixel
   * - ``aligned``, ``combined``
     - alignment and suppression line words of every pixel
   * - ``candidate``, ``corridor_lo``, ``corridor_hi``
     - the 48-bit entry of every band and the corridor of every row
   * - ``fit_valid``, ``singular``, ``coef``, ``tip_x``, ``tip_y``,
       ``nclose``, ``residual``, ``weight_sum``, ``tip_band``
     - the fit of the last frame, valid or not
   * - ``tip_valid_out``, ``tip_x_out``, ``tip_y_out``, ``tip_frame_out``,
       ``fit_coef_reg``, ``readout_candidate``, ``readout_frame``,
       ``readout_holds``
     - the pins and registers after the last fit or drop

The model has no cycle timing. The testbench owns the latency, the line and
frame timing, the handshakes and FIFOs, and the background tag rules. It
passes the model the background words that the engine should take and the
raster index at which a frame underflows, and it replaces the words after a
background overflow by zero filler itself before it calls
``note_overflow()``. For an aborted frame the words sent before the abort
are a prefix of what ``run_frame`` would give. The AXI slave, status bits,
counters and the interrupt are also left to the testbench.

Choices where the specification is open
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Configuration fields are cut to their register widths, and ``alpha``
  above 8 acts as 8. One configuration serves the whole frame, including the
  corridor's W and acquisition values and the fit that follows the frame.
* RES and WSUM sum over every band with a valid candidate, close or not.
* With no close band there is no tip and the fit is invalid, whatever
  ``TIP.min_bands`` says.
* A band without a valid candidate counts as non-close in the tip walk.
  The walk stops when gap + 1 non-close bands follow each other.
* The spread test looks at up to eight consecutive bands that end at the
  tip band in the order of the walk and never go past the band where the
  walk started. Only close bands among them are tested.
* Elimination stops at the first pivot that is not positive. The
  coefficients are then 0 and the fit is invalid.
* In the solve only the named quantities wrap (U and f to 34 bits, bh to 48,
  num to 64). The shifted operand of a division and the products are exact
  before their shift. Products are formed in 64 bits, which keeps every bit
  that a 34- or 48-bit result uses.
* An invalid fit still updates ``tip_frame``, swaps the banks and sets
  ``READOUT_FRAME``. ``tip_frame`` and ``READOUT_FRAME`` are the frame number
  modulo 2^16.
* After ``rst_n`` the readout bank holds no frame. The model keeps its old
  entries, and they must not be compared.

Cross-check
~~~~~~~~~~~

``scripts/model_check.py`` is a second implementation in NumPy with a
different structure. It filters by whole-array shifts with edge padding and
solves with Python integers of unlimited width, wrapping only the named
quantities. It prints the expected values, and the unit test
``tests/unit/gwe_model_tb.sv`` types them in and checks the model against
them. The test passes with 371 checks in the simulator and in Verilator.

.. list-table::
   :header-rows: 1

   * - case
     - checked
   * - steering constants, N = 6 to 10
     - every Ck and Sk
   * - synthetic wire frame, restart, acquisition corridor
     - aligned, combined, display and background words of eight pixels,
       seven candidates, weighted sums of every word and entry, and the
       fit, tip pins and ``FIT_COEF``
   * - same frame, stored background, underflow at (500, 17), fitted corridor
     - pixels either side of the underflow, candidates, sums, seven
       corridor rows, and a fit made invalid by the spread test
   * - synthetic candidate set
     - coefficients, tip, residual and nine corridor rows across the span
       boundaries
   * - straight wire at column 500
     - entry from the top and the bottom with the tie case, the spread
       window at seven and eight bands from the tip, gaps of three and four
       bands
   * - a set that clamps a coefficient
     - all seven coefficients with one at -2^25
   * - 64 random candidate sets and configurations
     - a digest of every fit, with one singular system and two cases in full
   * - flat frame, acquisition corridor from 900 to 100, restart sequence
     - hand-worked corridor rows and blend values, frame numbers, restart
       flags, abort and reset state

We also ran the test on hand-made faults in the model (tie rules, ridge
comparisons, sector formula, half-row offset, spread window, shift, curve
clamp, blend rounding). Every one failed the test except a 33-bit f, which
no case can show. For a positive definite system the magnitude of f is at
most 2^16 times the square root of the ratio of two diagonal entries, which
stays below 2^29 after normalisation. The 34- and 48-bit wraps are
therefore modelled but never exercised.
