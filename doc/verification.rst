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
them. The test passes with 402 checks in the simulator and in Verilator.

.. list-table::
   :header-rows: 1

   * - case
     - checked
   * - steering constants, N = 6 to 10
     - every Ck and Sk
   * - synthetic wire frame, restart, acquisition corridor
     - aligned, combined, display and background words of eight pixels,
       seven candidates, weighted sums of every word and entry, and the
       fit, made invalid by the near test, tip pins and ``FIT_COEF``
   * - same frame, stored background, underflow at (500, 17), fitted corridor
       loaded from frame 0's curve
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
   * - J-tip frames after reset: a hook 35 columns left of its shaft, the
       same from the bottom, and 24 random hooks on either side (U 24 to 40
       wide, hooks 48 to 80 rows)
     - an invalid fit or a tip within three pixels of the real one, checked
       in the test itself, and the example's walk stopped on near bands

We also ran the test on hand-made faults in the model (tie rules, ridge
comparisons, sector formula, half-row offset, spread window, shift, curve
clamp, blend rounding). Every one failed the test except a 33-bit f, which
no case can show. For a positive definite system the magnitude of f is at
most 2^16 times the square root of the ratio of two diagonal entries, which
stays below 2^29 after normalisation. The 34- and 48-bit wraps are
therefore modelled but never exercised.

Testbench
---------

The top-level testbench ``gwe_tb`` is in ``tb/gwe_tb.sv``, with its scene,
frame and frame-store classes in ``tb/gwe_tb_pkg.sv``. It was written from
the two specifications, not from the RTL. It holds the engine once as
``dut`` and uses only its ports. A run is chosen with ``+test=NAME``,
``+seed=N`` changes the noise, the clutter and the stall draws, and
``+period_ns`` sets the clock. Every run ends with ``BENCH PASS``, or with
``BENCH FAIL`` and the first difference (frame, row, column, expected and
received value). The macro ``GWE_ORIENTATIONS`` sets the block's
orientation count from 6 to 10 and builds the reference model at the same
count; without it the engine has its default of 6, as in the sign-off
command.

Runs
~~~~

Frames count whole frames of 1,024 lines. Seconds are Verilator processor
time on the RTL, with the bench built as the sign-off command builds it.

.. list-table::
   :header-rows: 1
   :widths: 12 64 8 8

   * - run
     - covers
     - frames
     - seconds
   * - workload
     - wire entering from the top with a dark spot beyond its tip, 32
       cycles of blanking, 4,096-cycle gaps, ``bgo_ready`` high; latency
       of every pixel, ``mpixels_per_s``, a W1C on the edge at which
       ``STATUS.tip_done`` is set; activity for power
     - 3
     - 19
   * - stalls
     - wire entering from the bottom with a spot beyond its tip, 256
       cycles of blanking, gaps of 4,097 and 4,098; ``bgo_ready`` high for
       one frame, then random within the FIFO, with random ``bgi_`` stalls;
       ``bgo_ready`` low from 2,200 words before the end of frame 2 for
       9,000 cycles, past the start of row 1 of frame 3 (gap 4,096). Frame
       2 must have 1,048,576 words before the flag of frame 3, and frame 3
       must be filler from its flagged first word, with tag 3
     - 4
     - 31
   * - axi
     - every register read and written whole and by byte, with RREADY and
       BREADY held high and toggled; SLVERR cases; a write and a read of
       one register on one AXI edge; candidate reads while ``rst_n`` is
       low, and with ``rst_n`` falling from five edges before to three
       after the read handshake, each with a read of ``ID`` queued behind
       it; a W1C and a ``FORMAT_ERRORS`` write from three edges before to
       three after a format error; the AXI reset alone
     - 0
     - 0.1
   * - tracking
     - first frame with clutter all over the acquisition corridor and two
       deep straight segments across orientation 1 (full-resolution M12
       of 2,048 to 4,094); fifteen single pixels dropped before their
       display, after the fit of frame 0; a wire from row 100 to its tip
       at row 900 (frame 16, restart, tag 1); a near-horizontal wire
       (invalid) at a gap of 4,096, which must blend against frame 16 and
       not against frame 0, whose first word waits in the FIFO
     - 3
     - 19
   * - geometry
     - hooked wire (invalid); two full-height wires of equal strength
       (invalid); the same after ``ACQ_CENTRE`` and ``ACQ_HALF`` narrow
       the corridor (valid)
     - 3
     - 19
   * - format
     - blanking changed between frames, so the frame is dropped at row 1
       before the last band of the frame ahead closes (stale tip), the next
       frame at the new blanking, a line-length error at row 2 while the
       fit ahead runs, and one at row 600 with the display a prefix of the
       model's frame; three more drops at row 2, and after each of the four
       a frame 40 or 41 idle cycles later, in all four parities of drop
       column and gap; ``STATUS``, ``FORMAT_ERRORS``, ``LINE_PERIOD``,
       ``FRAME_COUNT``, ``TIP_RESULT``, ``FIT_COEF``
     - 2.6
     - 16
   * - dma_reset
     - ``rst_n`` alone at row 500 against a frame store that is not reset,
       with the next frame in the first cycle after it; that frame, with
       every register at reset, holds a J-tip wire on a level background
       (shaft down column 332, U 35 pixels wide below row 746, hook back up
       column 297 to its tip at row 671, both limbs at Mc 2,047), and the
       tip must be invalid or within 4 columns and 8 rows of (297, 671); a
       one-word background underflow at (300, 200)
     - 3.5
     - 21
   * - dma_late
     - first background word 500 cycles late (raw blend, ``bg_late``),
       the next frame on time against the right background; ``bgo_ready``
       low for 64 cycles in a line (filler words, ``bg_overflow``, restart);
       a wire from the top with its tip near row 430, so valid tips in the
       upper half
     - 3
     - 19
   * - timing
     - 256 cycles of blanking with gaps of 4,096 and 4,099, a wire with a
       candidate in every band, the tip in place at the next display frame
       start; ``CONTROL.restart``
     - 3
     - 21
   * - resets
     - both resets at their minimum length together from the start state,
       with a frame and a write in the first cycle after; the AXI reset in
       each AXI cycle of a configuration write and its response; the AXI
       reset in mid-frame (the next frame takes the defaults) and
       ``rst_n`` alone in mid-frame, each with an access in the first cycle
       after; both resets together in mid-frame
     - 1.7
     - 11
   * - readout
     - settings written after ``tip_irq`` (``ALPHA`` 11 acts as 8); a
       candidate readout started at ``tip_irq`` that runs across the next
       swap, each entry whole, ``READOUT_FRAME`` before and after
     - 2
     - 12
   * - aborts
     - sixteen single pixels with ``pix_frame_start``, 2 to 4 cycles
       apart from 4,097 cycles after the last pixel of frame 0, each
       dropped by the missing pixel after it; frame 16 has the low four
       bits of frame 0. Frame 0 must be displayed, sent and fitted whole:
       ``FIT_COEF``, ``TIP_RESULT``, ``READOUT_FRAME`` and the last 16
       candidates. ``bgo_ready`` is then held low from word 1,048,064 of
       frame 0 (after frame 16 is dropped) until frames 17, 18 and 19 have
       each been dropped by a line-length error at row 7, after their
       display started. Frame 0 must be completed by its fillers, frames 17
       and 18 must each send a flagged filler with tags 1 and 2 and as
       many fillers as display words, frame 19 must send nothing, and frame
       20 (restart, dropped at row 7) must carry tag 4. ``bgo_ready`` is
       then held low from display row 1022 of frame 21 (1,518 words before
       its end) until 400 cycles after the last display pixel of frame 23,
       so that the fillers of more than two frames are due at once. Frame
       21 must be completed by its fillers, frames 22 and 23 must each send
       a flagged filler with tags 6 and 7 and 1,048,575 more, and frame 24,
       at the shortest gap and dropped at row 7, must then send its flagged
       filler with tag 8
     - 4.03
     - 61

The twelve runs take about 250 s together, well above the 40 s that the
sign-off command aims at, because each needs whole frames of about 1.09
million cycles. The aborts run is the longest, with 6.5 million cycles,
since the fillers of two whole frames take two frame times to drain. The
bench also runs in the simulator, where each run took 0.5 s (axi) to 9.2 s
(aborts) at N = 10 in run counts-1.

Other orientation counts
~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command runs the bench at the default N = 6 only. ``make
bench-counts`` runs the twelve runs on the RTL in the simulator at N = 7,
8, 9 and 10, 48 runs with the model at the same count, and ``make ci``
calls it. In run counts-1 all 48 passed, in 61 s at 8 jobs. Its failing
case, ``make bench-counts-fails``, puts the sine constant of orientation 1
at N = 10 one step off (603 for 602), which no run at N = 6 can see; the
workload run at N = 10 fails on a display word of frame 0 (row 73, column
386, 20,924 for 20,925).

A probe in run counts-1, not kept as a target, raised each of the 80
steering constants of N = 6 to 10 by one, one at a time, and ran the bench
at the matching count. Four such copies do not elaborate, 52 fail a run
(39 the workload run; each of the other 13 the tracking run, some also
others), and 24 pass all twelve runs. Those 24 are the constants of orientations N/2 to
N - 1 at the even counts, which the steering never reads: it forms
orientations 0 to N/2 - 1 and takes k + N/2 from the sign of the sum, so
no output can show them.

How the checks work
~~~~~~~~~~~~~~~~~~~

* Each frame is drawn whole before it is sent: a smooth background with
  noise from a fixed hash, dark wires 2 to 3 pixels wide along cubic Bezier
  curves, and in some runs clutter segments or a dark spot beyond the tip.
  The J-tip wire is drawn instead with a Gaussian profile (sigma 1.5
  pixels) along a polyline, on a level background of 30,000 with noise
  of +-40.
  The pixel source sends it with its blanking and gap. It can drop
  ``pix_valid`` inside a line or stop after the first pixel of row 1, and
  it sends nothing more of a frame that the engine drops.
* At each display frame start (cycle 0 of slot 5) the bench runs the model
  on the frame's pixels, the background words that the frame-store model
  received for the previous display frame, the configuration that the
  register shadow holds at that edge and the planned underflow point. A restart
  write, an overflow, an abort or ``rst_n`` is passed to the model first.
  A frame that a format error will drop is run for its prefix, and the
  model state is then put back and the frame dropped.
* Every display word is compared with the model, and it must arrive
  5P + 64 edges after its pixel, with ``dsp_frame_start`` and
  ``dsp_line_end`` on the right words. A missing, extra or late word fails.
  After a drop or a reset no word of that frame may follow.
* The frame-store model takes every ``bgo_`` word, compares it with the
  model, checks the flag, the tag and that the word does not leave before
  its display word, and counts 1,048,576 words a frame before the next
  flag. The tag counts display frame starts since ``rst_n``, modulo 16. A
  wrong tag is reported and the run goes on with it, as a DMA would
  return it. After a planned overflow the rest of the frame must be zero
  filler. A planned hold runs by cycle count past the end of its frame,
  and its overflow is passed to the model at the next display frame
  start. A frame whose first word meets a full FIFO must be filler from
  that word. A frame dropped while all its words are fillers must send one
  filler for each display word it produced. A frame planned to meet two
  pending flagged fillers must send no word, so the next flag belongs to
  the display frame after it. Once a frame's display has ended, 20,000
  cycles without a ``bgo_`` word while words are still due fail the run.
* It returns each frame that it received whole one frame later, with its
  flag and tag, and it pairs each display frame with the background of
  the display frame before it. Every word that the engine needs must be
  taken by the edge that ends cycle x + 47 of slot c + 5. Random stalls keep 12 cycles of
  margin and a planned late word is held 24 cycles past that edge, so the
  result does not depend on the engine's internal latency. The bench also
  checks that the planned words really were late. Where a display word
  differs from the model on a pixel without enhancement, the failure names
  the stored frame or the raw pixel that it matches as a blend.
* At the first display pixel of each frame, ``tip_valid``, ``tip_x``,
  ``tip_y`` and ``tip_frame`` must hold the model's values after the
  previous frame's fit or drop. Each run checks them again after its last
  fit.
* The AXI master changes its inputs only just after AXI edges. A monitor
  checks the handshakes, one outstanding transfer each way, responses held
  until ready, no response without a request, and ready and valid low
  during the AXI reset. Every transfer must get its response within 400
  edges of its start. The master can queue a second read by keeping
  ``arvalid`` high from the handshake of the first, which shows a slave
  that takes the second read before it answers the first. The assertion
  ``axi_stable`` fails when an AXI output changes after a core edge that
  is not an AXI edge.
* ``bgi_ready``, ``bgo_valid`` and ``dsp_valid`` must be low once ``rst_n``
  has been sampled low at two edges.
* Runs whose case rests on the model's verdict (workload, stalls, tracking,
  geometry, dma_late, timing, aborts) fail when the model does not give the
  intended verdict or tip, so a changed scene cannot drop its case
  silently.

Choices where the specification is open
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* A candidate read whose handshake edge, or an earlier edge, samples
  ``rst_n`` low must return SLVERR and 0. A read taken before ``rst_n`` is
  sampled low may return OKAY with any data, or SLVERR and 0.
* A frame may start at once after a dropped frame, because the frame gap
  is measured from the last complete frame.
* A frame that is dropped while all its words are fillers may send one
  filler more than it sent display words. The specification does not say
  in which cycle a drop cuts the background stream against the display,
  and the bench allows the same extra word for a dropped frame's real
  words.
* The first cycle after a reset ends is the cycle whose inputs are sampled
  at the first edge that samples the reset high. Pixel (0, 0) of a frame is
  sent in that cycle. An AXI access is offered in the AXI cycle that ends
  at the first AXI edge after it and must then complete normally, but its
  ready may come later.
* The frame after one that a line-period error dropped may have the new
  period, because the period check does not compare with a frame that had
  an error.
* A frame that a format error drops is newer than the fit of the frame
  ahead of it, even when the drop comes before that frame's last band
  closes, so ``tip_valid`` and ``tip_frame`` show the drop. This is the
  model's frame order.
* The frame-store model returns only frames that it received whole, and it
  drives a random tag on every word but the first.
* A W1C or a ``FORMAT_ERRORS`` write is placed against a format error by
  measured delays: from the pixel and from the write handshake to
  ``tip_irq``. Both reach ``tip_irq`` through ``STATUS``, so the offset
  between the set and the clear is known without the internal latency.
  The ``tip_done`` case uses the fit time measured on the previous frame,
  and it is skipped with a note when the fit time changes.
* Register writes and AXI resets are kept from 6 edges before to 40 after
  a configuration copy, so that each frame's settings are not in doubt.
* Outputs are judged from edge 4, after the first reset has acted.

Not covered
~~~~~~~~~~~

* A register write or AXI reset on the edge of a configuration copy (the
  write that is taken one frame later).
* Early frame start, short frame gap and a saturated ``FORMAT_ERRORS``.
  A missing frame start is run only as single pixels between frames, and
  a frame that closely follows a drop only after line-length errors at
  rows 2 and 8.
* A candidate read on the exact edge of a swap. Reads within a few edges of
  it accept either bank.
* Tags that repeat after 16 display frames, and scan shift.
* Orientation counts other than 6 at gate level and in the sign-off
  command's coverage and mutant checks. They run on the RTL only, in the
  simulator (``make bench-counts``).
* An underflow of the frame after a restart frame. The tracking run returns
  the background of the restart frame in time, so it must be taken.
* The largest filler backlog, close to three frames. The aborts run's
  hold over two whole frames leaves 1,518 fillers of the first and two
  whole frames due at once (2,098,670, more than two frames), but no run
  holds a frame back from its first rows and then two more frames.
* RTL runs start from zeroed registers. Random starts come from the
  gate-level runs of the sign-off command. We ran the axi, resets and
  format runs by hand from random and all-ones starts with the RTL
  assertions off, and they passed. With the assertions on,
  ``axi_edge_only`` in ``gwe_axi_slave`` and ``request_when_idle`` in
  ``gwe_tracker_solve`` fire before the first reset has acted.

Coverage
~~~~~~~~

The sign-off command measures line and branch coverage over the bench runs
on the RTL. It runs in CI since the RTL freeze. In signoff-2 and signoff-3
(commits 27880a6 and c762b5b, same RTL and bench) 2,061 of 2,085 lines
(98.85%) and 886 of 902 branches (98.23%) were covered, against the
specification's 90%. No code is excluded. The 16
branches that no run reaches fall into three groups:

* saturation and clamping that the bench's frames never reach: the divider's
  overflow and quotient limits, the corridor's column and edge limits, the
  12-bit clamp of the best value, the temporal filter's underflow and the
  normalization shift of small sums;
* the adding branch of the low part of the steering products, which the
  constants select at elaboration and no constant of N = 6 takes;
* a replaced background word that is also the first of its frame, and an
  empty corridor whose low edge lies above its high edge.

Mutants
~~~~~~~

The mutant check of the sign-off command draws 30 mutants over all
modules and 20 more in control logic. Seven survived the runs before the
cases for them were added, and five of those now fail a run:

.. list-table::
   :header-rows: 1

   * - survivor
     - failing run and first difference
   * - bit 2 of the stage 2 frame number inverted
     - format: the display of the frame after a row 2 drop, from pixel
       (0, 0), because the drop no longer stops the stage 2 reads of slot 2
   * - bit 9 of the top walk's tip row stuck at 1
     - dma_late: ``tip_y`` at the first display pixel of frame 1
   * - bit 13 of the positive quotient of steering candidate 1 stuck at 0
     - tracking: the display of frame 0 on the deep segments
   * - ``hold_valid`` of the AXI slave inverted
     - axi: the queued read is taken before the candidate read is answered
   * - the core-reset term of the window SLVERR stuck at 0
     - axi: the candidate read met by ``rst_n`` never gets a response

The RTL changed after that, so the draw moved by a few mutants. The
figures below come from the mutant checks of the whole sign-off runs
signoff-2 (commit 27880a6) and signoff-3 (commit c762b5b, same RTL and
bench).

.. list-table::
   :header-rows: 1

   * - draw
     - run
     - caught
     - proved equivalent by the command
     - set aside by the command
     - needed
   * - all modules
     - signoff-2
     - 27 of 30
     - 0
     - 0
     - 26
   * - all modules
     - signoff-3
     - 27 of 30
     - 1 (mutant 8, redrawn as mutant 30)
     - 0
     - 26
   * - control logic
     - both
     - 19 of 20
     - 1
     - 1
     - 14

The command's own proof of mutant 8 ended without an answer in signoff-2
and proved it in signoff-3, so the later draw replaced it with mutant 30. The survivors are mutants 8, 13, 27 and 94 in signoff-2,
and 13, 27, 30 and 94 in signoff-3.

None of the five survivors changes what the ports show, so no test can
catch them. We tried mutants 8, 13, 27 and 94 by hand on commit 27880a6,
with the mutant applied to a scratch copy of its file and ``rtl/`` left
unchanged. Mutant 30 is discussed after them.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - number
     - mutant
     - result
   * - 8
     - ``column_phase[2]`` stuck at 0 in ``column_phase <= 11'd1023`` of
       the scale combination
     - proved equivalent for the whole design by the equivalence proof
   * - 13
     - bit 0 stuck at 1 in the ``value[2:0]`` arm of ``macro_back`` for
       the newest window row (k = 6) of the line store
     - equivalent by the argument below. The property proof gave no answer
   * - 27
     - bit 9 of ``base_frame[0]`` inverted where it becomes
       ``stage_frame[0]``
     - equivalent by the argument below. The property proof gave no answer
   * - 94
     - ``state == DECIDE`` inverted in the load of ``tip_x`` in the tip
       search
     - proved by a property proof of the tip search, with the tracker's
       use of the value argued below

The equivalence proof ran as ``tools/equiv.mk`` runs it for the placed
netlist: the mutated RTL was synthesized with the project's synthesis
script and proved against the reference of the unchanged RTL (mode
replace, ``scan_en`` held at 0, and an unknown of the reference, such as a
read past an array's end, allowed any value). The property proofs ran in
SymbiYosys with the ``abc pdr`` engine, on harnesses that hold the
unchanged modules together with a shadow of the mutated logic and assert
that the two agree wherever the design uses the value. Each harness
assumes a reset in its first cycle and starts from any state. The figures
are from these runs.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - time
   * - equivalence, mutant 8
     - equivalent
     - 7 s
   * - equivalence, ``column_phase[10]`` stuck at 0 instead (visible)
     - no answer (exit 2), so the job fails
     - 657 s
   * - equivalence, mutant 94, mode replace
     - no answer (exit 2), no relation found between the registers
     - 575 s
   * - equivalence, mutant 94, mode reset with both resets held 4 cycles
     - no answer (exit 2)
     - 684 s
   * - property, mutant 94, ``gwe_tracker_tip``
     - proved
     - 23 s
   * - property, mutant 94 with the shadow loaded only in ``IDLE``
     - counterexample found
     - 622 s
   * - property, mutant 13, ``gwe_input`` and ``gwe_front``, select and
       mask of the newest row in every cycle that uses them
     - no answer, stopped at the time limit. A bounded check to 40 cycles
       passed, which reaches no tail
     - 2,700 s
   * - property, mutant 27, ``gwe_input`` and ``gwe_front``, extra writes
       of the line store never read before both designs write the word
     - no answer, stopped at the time limit. A bounded check to 40 cycles
       passed
     - 2,700 s
   * - bounded, mutant 27, equal write requests asserted instead
     - fails 6 cycles after a frame start whose first line ends after three
       pixels, on the extra write described below
     - 1 s

Mutant 8. An 11-bit value is at most 1023 exactly when its bit 10 is
clear, so the comparison reads no other bit. The proof of the whole design
confirms it.

Mutant 94. With the mutant, the tip search's ``tip_x`` loads in every
cycle but ``DECIDE`` and holds in ``DECIDE``. The tracker reads it only in
the cycle after ``DECIDE``, when ``done`` is high, so it sees the value of
the last ``LIMIT`` cycle instead of the value of ``DECIDE``. These are equal,
because ``top_x``, ``bottom_x``, ``band_first`` and ``band_last`` change
only with ``second_valid``, and the last band's ``second_valid`` comes five
cycles after row 1023, within the ten ``DRAIN`` cycles. The property proof
asserts ``tip_x`` equal to the shadow whenever ``done`` is high, and every
other output of the module is unchanged because ``tip_x`` feeds nothing
inside it. In ``gwe_tracker`` the value is used only as ``fit_x`` under
``fit_done && fit_valid``.

Mutant 13. For k = 6 the function is used only when ``distance[6]`` is
not 0, which happens only in the tail slots, where the newest row is
clamped to row 1023. The select is then the macro of row 1023, and the
mutant can change it only when that macro is even. It never is:

* Rows take the six macros in turn. A frame's row 0 goes to
  ``head_macro``, which is 0 after ``rst_n``, and the start of row 1023 sets
  it to the macro after that row's.
* Row 1023 lies 1023 rows, which is 3 modulo 6, after row 0. A frame that
  starts in macro h therefore ends in h + 3 and leaves h + 4 for the next
  frame, so ``head_macro`` steps through 0, 4 and 2 and is always even.
  A dropped frame never reaches row 1023 and leaves it unchanged.
* ``window_macro`` is set from ``frame_base`` only in slots 2 and 3 of a
  frame and then steps one macro a slot, through the tail as well. A frame
  that is dropped has no tail. In tail slot 1024 + i, ``distance[6]`` is
  1 + i and ``window_macro`` is h + 1024 + i modulo 6, so the select is
  h + 3, the macro of row 1023, which is odd.

The select and the mask are used only from cycle 4 of a window slot, when
they come from that slot's own row, so the values left from before a reset
do not matter.

Mutant 27. Stage 0's frame number is read only by the stage 0 stop after
a drop. With the mutant, ``base_frame[0]`` takes the inverted bit back
every cycle, so bit 9 is wrong in every second cycle of a row and the stop
is missed when the drop falls in such a cycle. The write timer of the
dropped row then runs on, and the line store writes the last pixels that
were accepted before the error and are still in its input delay (five at
most). Every such write is the one that the row would have made at the
same cycle without the drop, and the original design skips it. Nothing
reads those words before they are written again:

* The dropped frame's other stages are stopped by the same drop, and it
  has no tail.
* The last complete frame before it has finished reading. Row r of the
  frame that follows it (r from 0 to 5) takes the macro of its row
  1018 + r, whose last window or raw read is in slot 1024 + r at the
  latest and so ends (r + 2)P after its row 1023 starts. The following
  frame can start only 1,024 + 4,096 cycles after that row start, and its
  rows keep the same P, so its row r comes 5,120 + rP cycles after it at
  the earliest. With P at most 1,280 the margin is at least 2,560 cycles,
  and later rows and later frames come later still.
* The next frame starts at the same ``head_macro`` and reads only rows that
  it has written in an earlier slot. A row whose own write is cut short
  belongs to a dropped frame whose reads are stopped.
* Window reads take the odd cycles of a slot and writes the even ones, and
  the raw read of the same cycle is of row s - 5, which lies in another
  macro than row s. So an extra write never meets a read of its macro,
  which would have written through at the read address.

The macro's output holds during a write without a read, so the extra
writes are seen only through the stored words.

Mutant 30 inverts the clock of the clock gate of entry 15 of the
background input FIFO. The entry then loads on the falling edge in the
middle of its push cycle with the same data, because the FIFO input comes
from pin registers. The head is used only while the FIFO is not empty, so
the entry is never read in the cycle of its own write. A zero-delay
simulation cannot see the half-cycle path, and timing analysis covers it.
No proof of it was run.

Own checks
----------

Four checks of our own cover what the sign-off command does not: a shift
through every scan chain of the netlist, a four-state run of the RTL in
which no control output may be unknown after the resets, the bench's
twelve runs at the orientation counts other than the default, and the
unit benches. All run in the simulator, in a few seconds to about a
minute, and are part of ``make ci``. Each has a second target that runs
the same check on a broken copy and passes only when the check fails.

GWE is one flat block, a single level with no hardened partition below it.
There is no hierarchy to time across, so a flat timing run across levels
does not apply, and the sign-off command's timing of the block covers every
path.

.. list-table::
   :header-rows: 1

   * - target
     - checks
     - broken copy (``-fails`` target)
   * - ``make scan-sim``
     - shift through the eight chains of the placed netlist
     - scan inputs of two neighbouring flops of chain 3 swapped
   * - ``make xcheck``
     - control outputs of the RTL known from the first cycle after reset
     - reset of ``tip_valid`` removed from the tracker
   * - ``make bench-counts``
     - the twelve bench runs on the RTL at N = 7, 8, 9 and 10
     - sine constant of orientation 1 at N = 10 one step off; the workload
       run at N = 10 must fail
   * - ``make units``
     - the seven unit benches in ``tests/unit`` on the RTL, each ending
       without an error and with its pass line
     - the same fault; the steering unit bench must fail

Scan shift
~~~~~~~~~~

``tests/scan/scan_chains.py`` traces each chain in the netlist, from
``scan_in[i]`` through the ``SCD`` pins to ``scan_out[i]``, and passes over
buffers, delay cells and inverters on the way. It fails where a net reaches
no scan input or more than one, and where a scan flop lies on no chain. The
lengths it finds are handed to the testbench ``tests/scan/gwe_scan_tb.sv``.

The testbench holds ``scan_en``, ``rst_n`` and ``s_axi_aresetn`` high and
every other input low, and shifts at 25 MHz. Each chain gets its own 32-bit
LFSR sequence for the length of the longest chain plus 256 cycles. Every
``scan_out[i]`` must return its sequence delayed by exactly the traced
length, inverted where the trace passed an odd number of inverters, and an
unknown bit counts as a difference. The netlist runs with the kit's cell
and SRAM models, with their specify blocks off.

The flops behind the clock gates, and after routing behind the clock tree,
see their clock a few delta cycles after the flops that feed them. We add
no delay to the models, because the simulator still shifts them correctly.
A lost bit would show as a chain one flop short.

The check takes ``build/gwe/placed.v`` so that it needs only ``make
place``. The routed netlist runs with ``SCAN_NETLIST=build/gwe/final.v``.

.. list-table::
   :header-rows: 1

   * - netlist
     - scan flops
     - chain lengths
     - cycles
     - result
   * - placed
     - 10,669
     - 1,333 (chains 0, 2 and 5), 1,334 (the others)
     - 1,590
     - pass

In the broken copy the trace finds 10,668 of 10,669 flops on the chains,
and the testbench, given the lengths of the intact netlist, sees chain 3
one flop short (128 of 256 bits differ).

Reset check
~~~~~~~~~~~

The testbench ``tests/xcheck/gwe_xcheck_tb.sv`` runs the RTL of
``design.json`` with the kit's SRAM models (``FUNCTIONAL``) and the clock
gate model ``tb/models/sg13g2_slgcp_1.sv``. Every register and memory word
starts unknown. The run fails if no control output is unknown before the
first edge, because the check would then show nothing.

Both resets are held for their minimum length together. ``axi_phase`` is
high in the cycles that end on odd edges, ``rst_n`` is low on edges 0 to 3
and ``s_axi_aresetn`` on the AXI edges 1 and 3, and both rise after edge 3.
From the next cycle on, the outputs below are sampled on every falling edge
for one frame and its gap (1,128,112 cycles):

* ``bgi_ready``, ``bgo_valid``, ``bgo_frame_start``
* ``dsp_valid``, ``dsp_frame_start``, ``dsp_line_end``
* ``tip_valid``, ``tip_irq``
* ``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``, ``s_axi_arready``,
  ``s_axi_rvalid``
* ``s_axi_bresp`` and ``s_axi_rresp`` while their valid is high. Their
  registers have no reset, and AXI leaves them open otherwise.

The data buses, ``tip_x``, ``tip_y``, ``tip_frame``, ``bgo_frame_tag`` and
``scan_out`` are not checked.

The traffic starts in the first cycle after the resets:

* one frame of random pixels with 64 cycles of blanking
* a background stream whose first word carries the flag and tag 0, and
  ``bgo_ready`` low in one cycle of 256 at random
* AXI accesses at the start, in mid-frame and after the fit: reads of
  ``ID``, ``STATUS``, ``TIP_RESULT``, ``CANDIDATE0`` and an unmapped
  address (SLVERR), writes of ``THRESHOLD`` and ``IRQ_ENABLE``, and a write
  and a read of ``THRESHOLD`` taken on one AXI edge. ``STATUS.tip_done``
  must be set after the gap, so the fit is known to have run.

.. list-table::
   :header-rows: 1

   * - output
     - cycles high
     - cycles unknown
   * - ``bgi_ready``
     - 1,128,110
     - 0
   * - ``bgo_valid``
     - 1,052,680
     - 0
   * - ``dsp_valid``
     - 1,048,576
     - 0
   * - ``dsp_line_end``
     - 1,024
     - 0
   * - ``bgo_frame_start``, ``dsp_frame_start``
     - 1
     - 0
   * - ``tip_valid``
     - 0
     - 0
   * - ``tip_irq``
     - 4,954
     - 0
   * - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``
     - 18
     - 0
   * - ``s_axi_arready``, ``s_axi_rvalid``
     - 44
     - 0

In the broken copy ``tip_valid`` is unknown from edge 3 until the fit
writes it, 1,123,156 cycles later.

Not covered here:

* Scan capture, and shift timing. The shift runs at zero delay.
* A valid fit. The random frame gives none, so ``tip_valid`` is checked
  only at 0.
* Each reset alone and a reset in mid-traffic, which the testbench's
  ``resets`` run covers.
