GWE specification
=================

GWE is the guidewire enhancement and tip localization engine of the
fluoroscopy processor. It takes the detector's pixel stream, finds the
guidewire as a dark ridge at two scales, fits a cubic spline to the ridge
once a frame, reports the wire's tip, and sends the display a temporally
filtered image with the wire drawn darker over it. There is one engine per
chip. It is one flat block in IHP SG13G2, signed off as the level ``gwe``
with top module ``gwe``, 13 single-port SRAMs and 41,988 synthesized cells.

Ports and registers are specified in the interface document (GWE interface
specification). This document gives the stream timing, the arithmetic that
the reference model and the RTL share bit for bit, the memory schedule, the
tracker, the resets, and the floorplan and clocking with their budgets.

Stream format
-------------

A frame is 1,024 lines of 1,024 pixels of 16 bits. Rows are numbered r = 0
to 1023 from the top and columns x = 0 to 1023 from the left. Within a line
one pixel arrives in every cycle, with ``pix_valid`` high; there is no
backpressure.

* ``pix_frame_start`` is high with pixel (0, 0) alone.
* ``pix_line_end`` is high with pixel (r, 1023) of every row alone.
* The line period P is the number of cycles from the first pixel of one line
  to the first pixel of the next. Line blanking is 32 to 256 cycles, so
  P = 1,056 to 1,280. P is the same for every line of a frame and for every
  frame.
* The frame gap G is the number of cycles from the last pixel of a frame to
  the first pixel of the next, less one (the idle cycles between them). We
  require G >= 4,096.

The engine measures P between rows 0 and 1 of every frame.

Format errors
~~~~~~~~~~~~~

An error is detected in the cycle in which the input shows it. Each one sets
``STATUS.format_error`` and counts in ``FORMAT_ERRORS``.

.. list-table::
   :header-rows: 1

   * - error
     - detected when
     - effect
   * - missing frame start
     - ``pix_valid`` without ``pix_frame_start`` while no frame is active
       (after reset, after row 1023, or after an aborted frame)
     - the pixel is ignored
   * - early frame start
     - ``pix_frame_start`` while a frame is active
     - the active frame is aborted and a new frame starts with this pixel
   * - short frame gap
     - ``pix_frame_start`` with G < 4,096 after the last complete frame (no
       check before the first complete frame after ``rst_n``)
     - the pixel and the rest of that frame are ignored
   * - line length
     - a cycle without ``pix_valid`` inside a line, ``pix_line_end`` on any
       pixel but the 1,024th, or no ``pix_line_end`` on the 1,024th
     - the active frame is aborted
   * - line period
     - row 1 starts at a P outside 1,056 to 1,280, or at a P other than that
       of the previous accepted frame, if that frame completed, or any later
       row starts at another P
     - the active frame is aborted

A frame that is aborted stops at once. No further display or background
word, candidate or fit of that frame is produced; the words already sent are
a prefix of the frame's output. The tip is marked stale (``tip_valid`` low),
the corridor of the last valid fit is kept, the candidate banks do not swap,
and the next frame is a restart frame (see Temporal filter). The tail of the
previous frame, still running in the pipeline, is not affected. The engine
takes the next ``pix_frame_start`` as a new frame.

Latency
~~~~~~~

If pixel (r, x) is sampled at the ``pix_`` inputs at clock edge e, its
display pixel is sampled at the ``dsp_`` outputs at edge e + 5P + 64, and its
background word leaves on ``bgo_`` no earlier than that. The display stream
therefore has the input's line and frame timing. The limit is 8P + 64.

Pipeline schedule
-----------------

Line slot s of a frame begins in the cycle in which pixel (s, 0) is first
held in the input register. For s > 1023 the slots continue at the frame's
period P (a line timer runs on through the frame gap), up to slot 1028.
Each processing stage works a fixed number of slots behind the input.

.. list-table::
   :header-rows: 1

   * - stage
     - slot
     - work for row c
   * - 0
     - c
     - pixel written to the full-resolution line store
   * - 2
     - c + 2, c even
     - decimated row c/2 formed from rows c and c + 1 and written to the
       half-resolution store
   * - 3
     - c + 3
     - 7x7 full-resolution response (rows c - 3 to c + 3), best of N
       orientations, written to the alignment line
   * - 4
     - c + 4
     - full-resolution best of row c read back from the alignment line,
       half-resolution response of decimated row (c - 1)/2 computed,
       maximum over the two scales written to the suppression line
   * - 5
     - c + 5
     - ridge suppression (rows c - 1 to c + 1), corridor test, candidate,
       temporal filter, blend, display and background out

The half-resolution response of decimated row Y needs decimated rows up to
Y + 2, that is full rows up to 2Y + 5. It is computed twice, in slots 2Y + 5
and 2Y + 6, for full rows 2Y + 1 and 2Y + 2. In slot 2Y + 5 the newest
decimated row is formed from row 2Y + 4 (read from the store) and row
2Y + 5 (arriving); in slot 2Y + 6 it is formed again from the store and
written to the half-resolution store, after the last read of the row that
it replaces. The half-resolution scale is therefore applied one full row
below its true centre: half row Y is centred between full rows 2Y and
2Y + 1 and is applied to rows 2Y + 1 and 2Y + 2. An exact alignment would
need two more lines of storage.

Display pixel (c, x) is held in the ``dsp_`` output register in cycle x + 63
of slot c + 5, which gives the latency 5P + 64.

Memories and their margins
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every SRAM holds two 16-bit values a word. A line of 1,024 values takes 512
words, a half-resolution line of 512 values 256 words.

.. list-table::
   :header-rows: 1

   * - macro
     - holds
     - accesses in a slot
   * - 6 x 512x32 (LB1 to LB6)
     - the last six full rows, circular
     - the macro of the oldest row: one read and one write in every two
       cycles; the others: one read in every two cycles for the window
       column, and the free cycles for the raw pixel of stage 5
   * - 2 x 512x32 (HR0, HR1)
     - four decimated rows, two a macro
     - one read a word of each row in every four cycles; in slots c + 2 with
       c even, one write in every four cycles
   * - 1 x 512x32 (ALIGN)
     - the full-resolution best of one row
     - one read (row c) and one write (row c + 1) in every two cycles, the
       read of each word before its write
   * - 2 x 512x32 (NMS0, NMS1)
     - combined response of rows c - 1 and c
     - the macro of row c - 1: read then overwritten with row c + 1; the
       other: read only
   * - 2 x 256x48 (CAND0, CAND1)
     - candidate banks, one written, one read out
     - one write a band; the fit's reads in the frame gap; AXI reads

The line stores are circular: a new row overwrites the oldest, and the write
pointer runs on across frames. The tail of frame n (slots 1024 to 1028)
overlaps the head of frame n + 1. The table gives, at the longest period
(P = 1,280) and the shortest gap (G = 4,096), the time from the last access
of the tail to the first access of the head that could collide with it.
Times are cycles after the last pixel of frame n; the active part of a slot
is its first 1,024 cycles plus at most 64 cycles of pipeline.

.. list-table::
   :header-rows: 1

   * - store
     - last tail access
     - first head access
     - margin
   * - full resolution (row 1018's macro, rewritten by new row 0)
     - slot 1024 window read, ends by 1 + 1,088
     - new slot 0 write, from 4,097
     - 3,008
   * - full resolution (row 1023's macro, rewritten by new row 5)
     - slot 1028 raw read, ends by 5 x 1,280 - 1,023 + 1,088 = 6,465
     - new slot 5 write, from 4,097 + 6,400 = 10,497
     - 4,032
   * - half resolution
     - slot 1028 read, ends by 6,465
     - new slot 2 write, from 4,097 + 2,560 = 6,657
     - 192
   * - alignment
     - slot 1027 read, ends by 5,185
     - new slot 3 write, from 7,937
     - 2,752
   * - suppression
     - slot 1028 read, ends by 6,465
     - new slot 4 write, from 9,217
     - 2,752

The half-resolution store is the tight case: it needs 3P + 1,088 < G + 1,
which holds for P <= 1,280 at G = 4,096. This is why blanking is capped at
256 cycles.

Response arithmetic
-------------------

All values are integers. ``>>`` is a shift of an unsigned value, ``>>>`` an
arithmetic shift (floor division by a power of two) of a signed value.
``clamp(v, a, b)`` limits v to [a, b].

Full-resolution bases
~~~~~~~~~~~~~~~~~~~~~

Rows and columns outside the frame are taken from the nearest edge
(p[r][x] = p[clamp(r, 0, 1023)][clamp(x, 0, 1023)]). The kernels are
binomial smoothing and its differences, indexed k = -3 to 3:

* g = (1, 6, 15, 20, 15, 6, 1), sum 64
* g1 = (-1, -4, -5, 0, 5, 4, 1)
* g2 = (1, 2, -1, -4, -1, 2, 1)

Vertical sums for column x of target row r, with q_k = p[r + k][x]:

* V0 = sum g(k) q_k, V1 = sum g1(k) q_k, V2 = sum g2(k) q_k
* W0 = V0 >> 4 (18 bits), W1 = V1 >>> 4 (17 bits signed),
  W2 = V2 >>> 4 (16 bits signed)

Horizontal sums, with W taken at column clamp(x + k, 0, 1023):

* Hxx = sum g2(k) W0[x + k], Hyy = sum g(k) W2[x + k],
  Hxy = sum g1(k) W1[x + k]
* Sm = (Hxx + Hyy) >>> 3, Df = (Hxx - Hyy) >>> 3, Xy = Hxy >>> 2

Half-resolution bases
~~~~~~~~~~~~~~~~~~~~~

Decimated pixel d[Y][X] = (p[2Y][2X] + p[2Y][2X+1] + p[2Y+1][2X] +
p[2Y+1][2X+1] + 2) >> 2, for Y, X = 0 to 511. Edges are clamped to 0 to 511.
The kernels, indexed k = -2 to 2:

* h = (1, 4, 6, 4, 1), h1 = (-1, -2, 0, 2, 1), h2 = (1, 0, -2, 0, 1)

* U0 = sum h(k) d[Y + k][X], U1 = sum h1(k) d[Y + k][X],
  U2 = sum h2(k) d[Y + k][X] (no shift)
* Jxx = sum h2(k) U0[X + k], Jyy = sum h(k) U2[X + k],
  Jxy = sum h1(k) U1[X + k]
* Sm = (Jxx + Jyy) >>> 3, Df = (Jxx - Jyy) >>> 3, Xy = Jxy >>> 2

The smoothing of every basis weighs 1,024 at full resolution and 64 at half
resolution, so Gxx, Gyy and Gxy share one scale at each resolution.

Steering
~~~~~~~~

For orientation k = 0 to N - 1, at angle theta_k = k pi / N across the
ridge, with x to the right and rows downward:

* Ck = round(1024 cos(2 theta_k)), Sk = round(1024 sin(2 theta_k)), rounded
  half away from zero
* R_k = (1024 Sm + Ck Df + Sk Xy) >>> 10

R_k is twice the second derivative across direction theta_k. A dark wire
gives a positive R. The best value M is the largest R_k and I its index;
among equal values the lowest k wins. The 12-bit magnitude is
M12 = clamp(M >>> 3, 0, 4095) at both resolutions.

For N = 8 the constants are (Ck, Sk) = (1024, 0), (724, 724), (0, 1024),
(-724, 724), (-1024, 0), (-724, -724), (0, -1024), (724, -724).

Orientation count
~~~~~~~~~~~~~~~~~

The orientation count N is the block's sizing parameter, allowed from 6 to
10, and is set from the first synthesis of the whole RTL to the value whose
cell count lies nearest 32,000. The counts below come from that synthesis
(slow corner, registers kept, before scan and placement).

.. list-table::
   :header-rows: 1

   * - N
     - cells
     - registers
     - area (mm2, macros included)
   * - 6
     - 41,351
     - 10,173
     - 1.802
   * - 7
     - 46,052
     - 11,096
     - 1.883
   * - 8
     - 42,981
     - 10,439
     - 1.827
   * - 9
     - 47,086
     - 11,280
     - 1.901
   * - 10
     - 44,624
     - 10,759
     - 1.858

Every count lies above 32,000, so N = 6, the default of the top's
``ORIENTATIONS`` parameter. Odd counts lose the 90-degree symmetry of the
constants and need more distinct multipliers, so N = 7 and N = 9 are larger
than the even counts beside them. N moves the steering only.

Planned size
~~~~~~~~~~~~

The first estimate of about 32,000 cells was made unit by unit at N = 8.
The synthesis of release 1.5 (N = 6) has 42,671 cells beside the 13 SRAMs,
and ``make unit-cells`` (``scripts/unit_cells.py``) gives each of them a
unit. Registers, clock gates and macros go by their instance path. Every
other cell goes to the unit of the nearest register, macro or output port
that it feeds, which places 31,920 cells, 79 of them with nearest loads in
two units. The tracker's count lies within 1% of the unit's own trial
synthesis.

.. list-table::
   :header-rows: 1

   * - unit
     - first estimate, N = 8
     - synthesized, N = 6
     - difference
   * - frame timer and full-resolution store
     - 2,000
     - 5,031
     - +3,031
   * - full-resolution filter
     - 4,500
     - 5,026
     - +526
   * - full-resolution steering
     - 4,500
     - 1,435
     - -3,065
   * - decimator and half-resolution filter
     - 3,000
     - 4,565
     - +1,565
   * - half-resolution steering
     - 2,500
     - 1,620
     - -880
   * - scale alignment
     - 800
     - 461
     - -339
   * - ridge suppression and corridor
     - 3,000
     - 2,079
     - -921
   * - tracker
     - 6,000
     - 16,150
     - +10,150
   * - temporal filter and blend
     - 2,500
     - 3,888
     - +1,388
   * - AXI slave and registers
     - 2,000
     - 2,328
     - +328
   * - clock gates and resets
     - 200
     - 78
     - -122
   * - SRAM hold buffers and tie cells
     - 1,500
     - 10
     - -1,490
   * - total
     - 32,500
     - 42,671
     - +10,171

Four units lie more than 30% above their estimates:

* Tracker. Its 3,395 registers include a register file of 1,398: the 22
  entries of the upper band at 40 bits, the seven right-hand sides at 48
  bits and the seven coefficients at 26 bits, each entry with its own clock
  gate and read select. The unit's trial synthesis (GWE microarchitecture
  notes, Tracker) puts 9,180 cells in the solver with its shared radix-4
  multiplier and restoring divider, 3,658 in the corridor generator, whose
  exact forward differences are 56, 50, 42 and 32 bits wide, and 1,886 in
  the tip search.
* Frame timer and full-resolution store. The estimate left out the stage
  timing. The input unit keeps the row and frame number of each of the six
  stages (397 registers) and the front end holds them again one cycle later
  (130 registers). The line store has 748 registers, among them the 192
  read data registers at the six macros, the 112-bit column and a 128-bit
  pixel delay.
* Decimator and half-resolution filter. The three basis windows of the 5x5
  filter hold 290 of its 692 registers, and the half store keeps 128 bits of
  decimated pixels besides its 64 read data registers.
* Temporal filter and blend. The fixed port offsets need 701 registers of
  delay lines for the raw, enhanced and filtered pixels, and the two
  16-entry background FIFOs hold 672 bits, each entry with its flag and
  tag.

The steering units come out below their estimates at N = 6. The last row
has no RTL module of its own: synthesis leaves only the ten shared tie
cells, and the hold buffers and the tie cells of each pin are added by the
layout.

The plan is corrected to the synthesized count. No function is cut and
nothing is added to reach a size. The cell ceiling in the specification's
limits is 64,000 (size ratio 1.0), twice the first estimate of about
32,000.

Combining the scales
~~~~~~~~~~~~~~~~~~~~

Full-resolution pixel (r, x) takes the half-resolution value of half row
Y = (r - 1) >> 1 and half column X = x >> 1. Row 0 has no half-resolution
value (Mh12 = 0). With (Mf12, If) and (Mh12, Ih) the two best values:

* if Mh12 > Mf12: M12 = Mh12, I = Ih, S = 1; else M12 = Mf12, I = If, S = 0
* the combined magnitude is Mc = M12 >> 1 (11 bits)

Packed line formats
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - line
     - bits 15 to 12
     - bits 11 to 0
   * - alignment
     - If
     - Mf12
   * - suppression
     - bit 15 S, bits 14 to 11 I
     - bits 10 to 0 Mc

Ridge suppression and the corridor
----------------------------------

Rows -1 and 1024 and columns -1 and 1024 have Mc = 0. The direction across
the ridge at pixel (c, x) is sector q = floor((8I + N) / 2N) mod 4, and its
two neighbours a and b are:

.. list-table::
   :header-rows: 1

   * - q
     - a (dx, dr)
     - b (dx, dr)
   * - 0
     - (-1, 0)
     - (+1, 0)
   * - 1
     - (-1, -1)
     - (+1, +1)
   * - 2
     - (0, -1)
     - (0, +1)
   * - 3
     - (+1, -1)
     - (-1, +1)

Pixel (c, x) is a ridge pixel when Mc >= THRESHOLD, Mc > Mc(a) and
Mc >= Mc(b). It is in the corridor when lo(c) <= x <= hi(c).

Candidates
~~~~~~~~~~

Band b covers rows 4b to 4b + 3. Its candidate is the ridge pixel in the
corridor with the largest Mc; among equal values the first in raster order
wins. Its spread is max x - min x over the band's ridge pixels with
lo(r) - W <= x <= hi(r) + W (W is ``CORRIDOR.half_width`` in either
corridor) in the rows whose corridor is not empty (lo(r) <= hi(r)),
saturated at 2,047, and 0 for a single pixel. Every band writes its entry, valid or not.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 47
     - valid
   * - 46:37
     - column x
   * - 36:27
     - row r
   * - 26:16
     - strength Mc
   * - 15:12
     - orientation I
   * - 11
     - scale S
   * - 10:0
     - spread

An invalid entry is all zeros.

Corridor
~~~~~~~~

With a valid corridor fit (coefficients C, see Tracker), X(r) is the fitted
column clamped to [-1,024, 2,047] and lo(r) = max(0, X(r) - W),
hi(r) = min(1023, X(r) + W), W = ``CORRIDOR.half_width``.

Without one, the acquisition corridor is used: centre(r) = ACQ_TOP +
(((ACQ_BOTTOM - ACQ_TOP) r) >>> 10), lo(r) = max(0, centre - ACQ_HALF),
hi(r) = min(1023, centre + ACQ_HALF). The defaults (512, 512, 1,023) give
the whole frame.

The corridor of a frame is the one in force at its display frame start:

* after reset: acquisition
* after a frame whose fit is valid: that fit
* after a frame whose fit is invalid: acquisition
* after an aborted frame: unchanged, so a format error does not lose the
  wire

Temporal filter and blend
-------------------------

For display pixel (c, x) with raw pixel p and background word B from
``bgi_``:

* B is replaced by p in a restart frame, and after a background underflow
  for the rest of the frame
* F = B + (((p - B) * ALPHA) >>> 3), ALPHA = ``TEMPORAL.alpha`` limited to 8
* E = Mc if (c, x) is a ridge pixel in the corridor, else 0
* D = max(0, F - ((E * GAIN) >> 2)), GAIN = ``TEMPORAL.gain``
* ``dsp_data`` = D, ``bgo_data`` = F

A restart frame is the first display frame after ``rst_n``, after a
``CONTROL.restart`` write, after an aborted frame, and after a frame whose
background output overflowed.

Background streams
~~~~~~~~~~~~~~~~~~

``bgo_`` sends F for every pixel of every display frame, flagging the first
word with ``bgo_frame_start`` and the frame's tag on ``bgo_frame_tag``. The
tag counts display frame starts. The first display frame after ``rst_n`` has
tag 0 and each later one the next tag, modulo 16, so a frame aborted before
its display does not move it.

The output FIFO holds 16 words behind a two-entry skid buffer, so the
frame-store DMA may hold ``bgo_ready`` low for up to 16 cycles within a line
and longer in blanking. If a word finds the FIFO full, it and the rest of
that frame's words are replaced by zero filler words, which are sent once
the FIFO has drained. ``STATUS.bg_overflow`` is set and the next frame
restarts. Fillers are kept however long ``bgo_ready`` is held low, so an
overflowed frame still sends all of its 1,048,576 words. Where the first
word is replaced, the frame's first filler carries the flag and the frame's
own tag, and it follows every filler still due for earlier frames.

A frame whose first word is replaced while the flagged fillers of two
earlier frames are still due sends no background word at all. Any stall or
abort that brings a third frame's first word before the older of those two
flags has been sent causes this. Two examples are display frames aborted
during one long stall, and a ``bgo_ready`` hold that replaces one frame's
first word and lasts past the first words of the next two frames.

``bgi_`` returns those words one frame later, with the flag and the tag that
they were sent with. The input FIFO holds 16 words.

* Before the display frame with tag n starts, the engine keeps a flagged
  word whose tag is (n - 1) mod 16 at the head of the FIFO, and discards any
  other word until such a word arrives.
* A display frame takes one word for each pixel, the word for pixel (c, x)
  in cycle x + 48 of slot c + 5. If that word is not in the FIFO then, the
  frame has underflowed: it blends against the raw pixel from that pixel
  on, ``STATUS.bg_late`` is set, and its remaining words are discarded as
  they arrive. A frame whose first word is missing underflows at pixel
  (0, 0).
* A restart frame with tag n takes no background word. It discards every
  word until a flagged word with tag n (the one meant for the next display
  frame) arrives, and keeps that one at the head.
* The frame number counts accepted frames from 0 after ``rst_n``, aborted
  ones included, and is not the tag. The four-bit tag repeats every 16
  display frames, so a word stalled for a multiple of 16 frames would be
  taken; the DMA never holds a word that long.

So a stalled, late or early DMA never shifts the stored background by a
pixel, and a frame's first word arriving after its frame has started is not
taken for the next one.

Tracker
-------

The tracker fits the column as a cubic B-spline in the row, x = X(r), with
uniform knots 256 rows apart (four spans, seven coefficients), by weighted
least squares over the frame's candidates, weighted by strength.

Basis
~~~~~

For row r, span s = r >> 8 and t = r & 255. The integer basis of the span,
6 x 2^24 times the uniform cubic B-spline, is:

* beta0(t) = (256 - t)^3
* beta1(t) = 3t^3 - 1536t^2 + 2^26
* beta2(t) = -3t^3 + 768t^2 + 196608t + 2^24
* beta3(t) = t^3

Row r touches coefficients s to s + 3. The fit uses Bi = betai(t) >> 16
(0 to 1,024).

Accumulation
~~~~~~~~~~~~

At the display frame start the 40-bit accumulators are loaded with a
second-difference penalty, A = (D^T D) << LAMBDA and b = 0, where D^T D has
diagonal (1, 5, 6, 6, 6, 5, 1), first off-diagonal (-2, -4, -4, -4, -4, -2)
and second off-diagonal 1. When band b closes with a valid candidate
(x, r, w = Mc):

* A[s+i][s+j] += w Bi Bj for 0 <= i <= j <= 3
* b[s+i] += w Bi x

Only the upper band of A is kept (22 entries). Over 256 bands the largest
sum of w Bi Bj into one entry is 149,587,421,505 and into one b entry
207,223,973,517, both under 2^38, and the penalty adds at most 6 x 2^31, so
40-bit signed accumulators never overflow.

Solve
~~~~~

In the frame gap, after the last band (slot 1028), the tracker solves
A c = b. Every quantity below is two's complement of the stated width and
wraps to it; division truncates toward zero.

1. d = max A[j][j]. sh = max(0, bitlen(d) - 24). U = A >>> sh (34 bits),
   bh = b >>> sh (48 bits). U[j][j] += 2^MU for every j.
2. For k = 0 to 6: if U[k][k] <= 0 the system is singular. For each
   i = k + 1 to min(k + 3, 6): f = (U[k][i] << 16) / U[k][k] (34 bits);
   for each j = i to min(k + 3, 6), U[i][j] -= (f U[k][j]) >>> 16; and
   bh[i] -= (f bh[k]) >>> 16.
3. For k = 6 down to 0: num = (bh[k] << 16) - sum over j = k + 1 to
   min(k + 3, 6) of U[k][j] C[j] (64 bits); C[k] = clamp(num / U[k][k],
   -2^25, 2^25 - 1).

C holds the coefficients with 16 fraction bits. The curve is
X(r) = floor(P(r) / 2^32), P(r) = sum over i = 0 to 3 of C[s+i] betai(t),
exact in 56 bits. Within a span P is a cubic in t with integer coefficients,
so the corridor can be stepped by forward differences that are exact and
seeded again at each span; the third difference is 6(-C[s] + 3C[s+1] -
3C[s+2] + C[s+3]).

Tip and validity
~~~~~~~~~~~~~~~~

For each band with a valid candidate (x, r, w, spread), e = x - X(r) with X
clamped as for the corridor. The band is close when \|e\| <= TIP.close and
near when \|e\| < 64. A band without a valid candidate is neither.

* NCLOSE = number of close bands; RES = sum of w min(\|e\|, 64) and
  WSUM = sum of w, both over every band with a valid candidate
* b_first and b_last are the first and last close bands. The wire enters at
  the top if b_first <= 255 - b_last, else at the bottom.
* From the top: the tip band starts at b_first; walking b = b_first + 1
  upward, a close band becomes the tip band, and the walk stops after more
  than TIP.gap non-close bands in a row. From the bottom the walk starts at
  b_last and goes downward.
* The tip is (x, r) of the tip band's candidate.

The fit is valid when the system is not singular, NCLOSE >= TIP.min_bands,
16 RES <= RMAX WSUM, no close band among the tip band and the seven before
it on the walk has a spread above SPREAD_MAX, and the TIP.gap + 1 bands that
stopped the walk are not all near. A walk that runs out of bands at band 0
or 255 was not stopped.

A valid tip does not promise that the wire ends there. It promises only
that one of the TIP.gap + 1 bands past it on the walk holds no candidate
within 64 columns of the curve. Where the wire runs on outside the corridor
(a wire that has moved out of the corridor fitted in the frame before),
turns more than 64 columns off the curve, or gives no candidate in one of
those bands, a valid tip can lie inside the wire, by up to hundreds of
pixels.

The model has a known limit: x as a function of the row cannot follow a wire
that runs close to horizontal or hooks back. A hook that takes the bands it
shares with the shaft stops the walk on near bands short of the tip, and one
that leaves them to the shaft widens their spread. Such a wire gives too few
close bands, a large residual, a wide spread or a walk stopped on near
bands, and so an invalid tip, not a wrong one.

Two wires of equal strength in the acquisition corridor give a large
residual and an invalid tip while their candidates alternate between them.
Strong wires that both reach the largest Mc (2,047) tie in every band they
share, and the left one, first in raster order, takes them all, so the fit
follows the left wire. The acquisition registers choose the wire to be
tracked. They must be set before acquisition, because they act only while
there is no valid fit.

Results
~~~~~~~

The tip pins always show the outcome of the newest frame. A frame aborted
before the fit of the frame ahead of it finishes is the newer event: that
fit leaves ``tip_valid`` low and ``tip_frame`` at the aborted frame, and
makes its other updates as usual.

When the solve and tip search finish, in one cycle: ``tip_valid``, and with
a valid fit ``tip_x`` and ``tip_y``, and ``tip_frame`` are updated,
``FIT_COEF`` takes C (valid fit only), the corridor source for the next
frame is chosen, the candidate banks swap, and ``READOUT_FRAME`` takes the
frame number. ``STATUS.tip_done`` is set one cycle later. An invalid fit
leaves ``tip_x`` and ``tip_y`` unchanged.

The deadline is the first display pixel of the next frame, exactly G + 1
cycles after the last candidate. The solve, tip search and corridor seeding
take at most 4,000 cycles (counted in the microarchitecture notes), and a
testbench run with every band filled checks that the results are in place
before the next display frame starts.

Resets
------

Both resets are active low and synchronous to ``clk``. Each is captured in a
register before it drives the reset pins of other registers.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
     - keeps
   * - ``rst_n``
     - 4 core cycles
     - input timing, line timer, frame number, pipeline, FIFOs, tracker,
       banks' state, output streams; the next frame is frame 0, a restart
       frame with the acquisition corridor
     - configuration registers, status, counters
   * - ``s_axi_aresetn``
     - 2 AXI cycles (4 core cycles), sampled on AXI edges
     - AXI slave, configuration registers (to defaults), status, counters,
       interrupt enable
     - the pipeline, which takes the default configuration at its next
       display frame start

While ``rst_n`` is low, ``bgi_ready``, ``bgo_valid``, ``dsp_valid`` and
``tip_irq``'s source are low and pixels are ignored; a candidate read over
AXI returns SLVERR. While ``s_axi_aresetn`` is low the AXI ready and valid
outputs are low. In the first cycle after either reset ends, every port
works normally.

Clocking and modes
------------------

There is one clock, ``clk``, 115 MHz (8.695 ns). The AXI4-Lite clock of the
chip runs at half that rate. We take its phase instead of the clock:
``axi_phase`` is 1 in every second core cycle, and the core edge that ends
such a cycle is an AXI clock edge. The AXI slave samples its inputs and
changes its outputs only on those edges, so its ports are timed against
``clk`` with a two-cycle multicycle path (setup 2, hold 1); an assertion in
the slave and a testbench check cover that exception.

The sign-off modes are ``func`` (8.695 ns, ``scan_en`` = 0) and ``shift``
(40 ns, ``scan_en`` = 1, both resets inactive), at the kit's slow, typical and
fast corners, with 5% OCV and 0.26 ns setup and 50 ps hold uncertainty.

Clock tree budget
~~~~~~~~~~~~~~~~~

Insertion delay must stay within 3.0 ns and skew within 0.6 ns at every
corner, measured by the project's own script over the registers and the
macro clock pins. The clock enters at the south edge below the vertical
channel, and the trunk runs up the channel, so no clock wire crosses a
macro row.

The ECO tightens the background budget to 4.7 ns and the display budget
to 4.3 ns with the tree frozen. Port budgets count from the mean clock
arrival at the registers, so the insertion delay itself does not reduce
them. A background output register has 8.695 - 0.26 - 4.7 = 3.735 ns from
its clock edge to the port, less any lateness of its own clock against the
mean, for its clock-to-output delay, buffers and wire. We timed the base
layout against the ECO budgets before freezing the tree (run eco-outputs):
every background and display output keeps at least 2.9 ns of slack at the
slow corner with the pins where the base puts them, and the ``bgo_ready``
input 1.15 ns. The move to the east edge has that margin for its wire and
buffers.

Floorplan
---------

The outline was fixed at RTL freeze from the synthesized netlist of the
frozen RTL (N = 6, run place-3). The floorplan script now takes it as it
stands and only reports the utilization inside it.

* Cells 0.803 mm2 and macros 1.019 mm2 give 1.821 mm2. At 52% this needs
  3.502 mm2 of core outside the keep-out, and the keep-out takes
  (180 - 10.08) x (180 - 11.34) um = 0.029 mm2 of the core, so the core
  needs 3.531 mm2.
* A 3:2 core of that area is 1,534.3 um high. Rounded up to whole rows
  (406 of 3.78 um) and sites (4,796 of 0.48 um) it is
  2,302.08 x 1,534.68 um, and with a margin of 21 sites and 3 rows on each
  side the die is 2,322.24 x 1,557.36 um, at 52.0% utilization.
* Scan flops, the scan enable tree and port buffers bring the placed
  design to 58.0% of the same area (place-3), and the clock tree, hold
  buffers and timing repair to 59.4% once routed (route-3).
* The 180 x 180 um keep-out at the north-east corner of the die has a hard
  placement blockage and a routing obstruction on every layer, the grid's
  included. No pin of ours lies on its edges.

The macros stand in four rows, each in R0 or MX so that their Metal4 supply
pins stay upright, with their pins towards a logic band:

.. list-table::
   :header-rows: 1

   * - row
     - macros, west to east
     - orientation
     - pins face
   * - 1 (north edge)
     - LB1, LB2, LB3, channel, HR0
     - R0
     - band A
   * - 2
     - LB6, LB5, LB4, channel, HR1
     - MX
     - band A
   * - 3
     - NMS0, NMS1, channel, ALIGN
     - R0
     - band B
   * - 4 (south edge)
     - CAND0, CAND1
     - MX
     - band B

* Band A (full-resolution column logic, filters, steering, decimator) lies
  between rows 1 and 2, band B (combination, suppression, tracker, AXI)
  between rows 3 and 4. Rows 2 and 3 stand back to back.
* The vertical channel is 60 um wide (x = 1,279 to 1,339 um) through the
  three upper rows and carries the clock trunk and the wires between the
  bands; the opening east of the rows carries the rest.
* Each pin edge gets a 40 um channel with a soft blockage, so the column
  logic sits in the band's middle and the 186 pins of each macro edge have
  room on Metal2 and Metal3. Other macro edges get a 4.8 um halo, and
  macros in a row stand 9.6 um apart.
* Pins: ``pix_`` on the west edge at band A's height, ``bgi_`` and ``bgo_``
  on the north edge just west of the keep-out (base revision), and
  everything else on the south edge, with ``clk`` below the vertical
  channel. The register behind each port is held within 40 um of its pin.

.. figure:: images/gwe_routed.png
   :alt: routed base layout with the cells coloured by unit

   The routed base layout of run route-3, drawn by ``make route-picture``.
   Cells are coloured by the group of the unit that ``scripts/unit_cells.py``
   gives them in the routed netlist, and the macros carry their names from
   the table above. The background pins sit on the north edge west of the
   keep-out.

Budgets
~~~~~~~

* SRAM read: the 512x32 read takes at most 6.69 ns at the slow corner, 7.02
  ns with 5% OCV; with the capture register's setup time (at most 0.36 ns)
  that is 7.38 ns of the 8.435 ns left after uncertainty, so the read data
  go straight into registers at the macro's pins. The 256x48 read takes at
  most 5.57 ns.
* SRAM hold: the macros' inputs need 0.91 to 1.11 ns of hold at the slow
  corner (data and mask pins worst, 256x48 worse than 512x32) and 0.36 to
  0.43 ns at the fast corner. Hold repair keeps a 0.1 ns margin on them.
* Ports: budgets count from the mean clock arrival at the registers, so
  insertion delay cancels and only the skew of a port register counts. An
  input with 3.5 ns outside leaves 8.695 - 0.26 - 3.5 = 4.935 ns for the
  wire to the pin register and its setup; the AXI ports have two core
  cycles less 8.7 ns, that is 8.43 ns.
* Power grid: the chip feeds the block's TopMetal2 straps at its edges. A
  strap of width w and pitch p across a die of width L, fed from both ends,
  drops J p (R/w) L^2 / 8. At twice the expected 2.7e-8 A/um2, L = 2,160
  um and 0.0145 ohm per square, 4 um every 150 um gives 17 mV (1.5%), half
  of the 3% limit; TopMetal1 (2.2 um every 75.6 um) and the Metal1 rails add
  under 0.2 mV. Metal5 straps (2 um every 30 um) cross each macro row over
  the macros' Metal4 supply pins and take an eighth of its Metal5 tracks.

I/O ECO
-------

The chip moved the frame-store DMA and the display controller after the
base was signed off. In the ECO revision both background buses leave the
north edge for the east edge below the keep-out, and the chip leaves less
of the cycle to them: 4.7 ns outside on ``bgi_`` and ``bgo_`` and 4.3 ns on
``dsp_``, whose pins stay where they are. Both revisions ship, each with its
own GDS, sign-off and pin order.

The ECO is a script on the base's routed database. The base's RTL, scripts
and database are not changed, so ``make`` still builds the base, and the
ECO runs on top of that build as a flow variant of its own
(``make eco``, ``make eco-gds``).

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - layer
     - centre y (um), south to north
   * - ``bgi_data[0]`` to ``bgi_data[15]``
     - east
     - Metal3
     - 1,197.42 to 1,254.12
   * - ``bgi_frame_start``, ``bgi_frame_tag[3:0]``, ``bgi_ready``, ``bgi_valid``
     - east
     - Metal3
     - 1,257.90 to 1,280.58
   * - ``bgo_data[0]`` to ``bgo_data[15]``
     - east
     - Metal3
     - 1,284.36 to 1,341.06
   * - ``bgo_frame_start``, ``bgo_frame_tag[3:0]``, ``bgo_ready``, ``bgo_valid``
     - east
     - Metal3
     - 1,344.84 to 1,367.52

* The 46 pins keep the west pins' layer and pitch (Metal3, 3.78 um) and
  run in dictionary order, so buses start at bit 0. The top pin sits 10 um
  below the keep-out, which starts at y = 1,377.36 um, so ``bgo_ready``,
  the input to watch, is the pin nearest its registers.
* Each moved port gets a new ``sg13g2_buf_4`` at its pin, 6 um inside the
  core edge. The old port buffer and the port register stay where the base
  put them, about 400 um away, and the new buffer drives that wire from
  inside. The chip therefore sees one buffer at each pin, as in the base.
* Repairs for slew, load, setup and hold run at both corners under the ECO
  constraints, but only the old and new port buffers and their nets are
  open to them. Every other cell and net is held, because the repairs
  would otherwise rework nets that had signed off.
* The clock tree is frozen. Every clock net and every cell that drives
  one (buffers and clock gates) is held as well, and no flop is added.
* Every cell of the base is locked while the new cells are legalized.
  Only the wires of nets on a moved pin or on a new, resized or moved cell
  are taken out and routed again.

.. figure:: images/gwe_eco_routed.png
   :alt: routed ECO layout with the moved pins and port buffers marked

   The routed ECO layout of run eco-1, drawn by ``make eco-picture`` in
   the same way as the base. The 46 moved pins and their new port buffers are marked on the
   east edge below the keep-out. The rest of the layout is the base's.

Disturbance is counted by the sign-off command's frozen check against the
base's routed DEF: cells added, moved and removed, over the placed cells of
the ECO layout, with fill cells left out. The limit is 2%. The same check
holds the ports, the logic (sizes and buffers only), the clock tree, the
outline, the placement of every base cell, and the shape and order of
every pin but the moved ones.

The background outputs have 8.695 - 0.26 - 4.7 = 3.735 ns from the clock
edge to the pin, and the move costs them the new wire and one buffer.

Speed grade
-----------

The speed grade ``gwe_130`` is GWE at 130 MHz (7.692 ns) for the chip's
faster bin. It is the RTL of release 1.0 laid out again from synthesis, with
the pins of the I/O ECO. The base and the I/O ECO stay as released, and
``make`` still builds both to the netlists that the chip holds.

The grade keeps:

* the RTL as frozen (N = 6), the function, the testbench and the reference
  model that the testbench checks against
* the outline and keep-out, the power grid, the scan architecture and the
  shift mode at 25 MHz
* the level name ``gwe`` in the netlist
* every port budget of the requirements in ns, and the I/O ECO's pinout in
  the ECO's order, with 4.7 ns on ``bgi_`` and ``bgo_`` and 4.3 ns on
  ``dsp_``
* 8.7 ns on the AXI4-Lite ports, over two core cycles.

The clock and the layout change:

* The core clock is 7.692 ns, with the same uncertainty (0.26 ns setup,
  50 ps hold) and 5% derates.
* The AXI clock follows it at 65 MHz. It is still the core clock divided by
  two, synchronous to it, and the slave still takes its phase from
  ``axi_phase``.
* The layout is a new implementation from the RTL, not an ECO on the routed
  base. The grade has a design description with the 7.692 ns clock
  (``design_130.json``), a sign-off configuration (``signoff/gwe_130.toml``)
  with the specification's limits for the grade
  (``signoff/gwe_130.limits.toml``), a flow variant and a build folder
  (``make REVISION=gwe_130`` builds in ``build/gwe_130``). The function-mode
  constraints take the period and the background and display budgets from
  one table keyed by ``GWE_REVISION`` (base, eco, gwe_130).

Throughput follows the clock. With the cycles per frame of the 1.0 workload
(the same blanking and frame gap) it is 111.11 x 8.695 / 7.692 = 125.6
Mpixel/s, and the goal is at least 125 Mpixel/s. The testbench takes its
period from the design description, so the grade's figure is measured at
130 MHz.

Clock rate
~~~~~~~~~~

The 512x32 SRAM read into its capture register sets the clock rate. The
table gives the ``A_CLK`` to ``A_DOUT`` delay (ns) from the macros' Liberty
files. The last two rows are interpolated at a clock slew of 0.07 ns for the
rising output, which is the later edge at both corners.

.. list-table::
   :header-rows: 1

   * - A_CLK to A_DOUT
     - 512x32 slow
     - 256x48 slow
     - 512x32 fast
     - 256x48 fast
   * - whole table, both edges
     - 6.27 to 6.69
     - 5.15 to 5.57
     - 2.30 to 2.46
     - 1.89 to 2.05
   * - rising, 0.01 pF
     - 6.43
     - 5.31
     - 2.36
     - 1.95
   * - rising, 0.05 pF
     - 6.51
     - 5.40
     - 2.40
     - 1.98

A capture register next to its pin loads the output with its D pin
(2.6 fF) and a short wire, about 0.01 pF. The register is a scan flop
(``sg13g2_sdfrbpq_1``), whose D setup at the slow corner is 0.32 ns for a
rising and 0.34 ns for a falling input at the sharpest edges of its table,
and 0.33 ns for the SRAM's rising edge (0.08 ns) against a 0.07 ns clock.
With the 5% late derate and the setup uncertainty, the read therefore needs
6.43 x 1.05 + 0.33 + 0.26 = 7.34 ns before any wire or clock offset, and
7.37 ns with the setup at 0.36 ns, which covers a data edge of up to about
0.12 ns. At 7.692 ns this leaves 0.32 to 0.35 ns for the read data net and
for an SRAM clock that arrives after its capture register's. At 135 MHz
(7.407 ns) it would leave under 0.07 ns, which no layout can be held to. Each 0.01 pF
more on the read data costs about 0.02 ns, and at 0.05 pF the read needs
7.46 ns. The 256x48 read needs about 6.29 ns even at 0.05 pF
(5.40 x 1.05 + 0.36 + 0.26).

The worst path of the 1.0 layout at 8.695 ns was such a read, from a
suppression line's ``A_DOUT`` into its capture register. The routed base
layout of release 1.0, timed with the grade's constraints at the slow
corner, misses 7.692 ns by 0.05 ns, on
``u_back.u_suppress.u_suppress_line[1].rdata[24]``. In that path the SRAM
clock arrived 0.21 ns after the capture register's (the late arrival
against the early one, with the derates), and a 0.17 ns buffer sat on the
read data. Both come from the layout, and the changes below address them.

Layout
~~~~~~

The grade rests on three changes to the layout, planned before its first
run and read at its first placement.

* Capture registers at the pins. Each SRAM wrapper registers ``A_DOUT``
  with no logic between. For the grade the flow holds these registers in a
  strip 15.12 um deep just outside the 4.8 um halo of the macro's pin edge
  (``flow/grade_regions.tcl``), and the soft pin channel of the floorplan
  starts behind that strip.
* Early SRAM clocks. After the tree is built, the leaf buffer of each
  SRAM's clock pin is moved onto the tree net that puts the pin about
  0.2 ns ahead of the mean clock arrival of its capture registers at the
  slow corner (``flow/sram_clock.tcl``). Every offset must end between 0.1
  and 0.3 ns. The 0.6 ns skew limit counts the SRAM clock pins, so the
  offset and the registers' spread (0.18 ns at slow in release 1.0) must
  stay within it at every corner. The SRAM inputs (address, data, mask and
  enables) have several ns of setup to spare at slow and absorb the offset,
  and they gain hold margin from it. The read data hold into the capture
  registers loses it and is checked at fast.
* Skid buffer at the east pins. ``bgo_ready`` drives the load enables of
  the background output skid buffer with no register between. Every cell of
  the skid buffer is held with the east port registers at the background
  pins, and its enable tree stays there.

The early SRAM clocks must not move the port registers out of the sign-off
command's port-skew window. Every other endpoint with less than 1.3 ns of
setup slack in the 1.0 layout is read by unit at the first placement at
7.692 ns, and is closed by placement, sizing and the tree.

Budgets at 7.692 ns
~~~~~~~~~~~~~~~~~~~

Port budgets count from the mean clock arrival at the registers, as in the
base. An input with 3.5 ns outside leaves 7.692 - 0.26 - 3.5 = 3.93 ns, the
background ports 2.73 ns and the display and tip outputs 3.13 ns. The
AXI4-Lite ports have 2 x 7.692 - 0.26 - 8.7 = 6.42 ns.

.. list-table::
   :header-rows: 1

   * - item
     - budget
     - plan
   * - SRAM 512x32 read to flop
     - 6.43 x 1.05 + 0.33 + 0.26 = 7.34 ns (7.37 ns with 0.36 ns setup)
     - capture registers at the pins, SRAM clock 0.1 to 0.3 ns early
   * - SRAM 256x48 read to flop
     - about 6.29 ns
     - capture registers at the pins
   * - SRAM inputs at slow
     - several ns spare
     - absorb the early SRAM clock
   * - read data hold at fast
     - clock-to-output at fast (at least 2.30 ns for the 512x32, 1.89 ns
       for the 256x48) less the early clock
     - checked at fast
   * - clock skew over registers and SRAM pins
     - 0.6 ns at every corner
     - register spread plus the SRAM offset
   * - ``bgo_ready`` to the skid enables
     - 7.692 - 0.26 - 4.7 = 2.73 ns (2.57 ns taken in the base layout,
       2.72 ns in the ECO's)
     - skid buffer and its enable tree at the east pins
   * - AXI4-Lite ports
     - 8.7 ns of two 7.692 ns cycles
     - as in release 1.0 (+5.87 ns on ``s_axi_rready`` there, about
       +3.9 ns here)
   * - throughput
     - at least 125 Mpixel/s
     - the same cycles per frame (111.11 x 8.695 / 7.692 = 125.6)
   * - hold at fast, both modes
     - met with the specified ``sg13g2_buf_4`` at ``clk`` and with an
       ideal edge there
     - margin on the port and shift paths that need it
   * - static IR drop
     - 3%
     - about 0.72%, from 0.63% in release 1.0

Results of the grade's runs are in the run records.

Release 1.0 met hold at fast by +0.045 ns, on the scan inputs and the shift
paths, and by about +0.01 ns (an estimate) with an ideal edge at ``clk``.
Its integration notes therefore ask for a chip clock driver no sharper than
``sg13g2_buf_4``. The grade asks nothing of the driver, and its hold in
both modes must be met with either edge. The early SRAM clock does not help
these paths, because no SRAM lies on them. The margin is put on the port
and shift paths that need it, not on every end, because a 0.2 ns margin on
every end cost 6,546 hold buffers in run route-2, 6,402 of them on scan
inputs.

After the tree's hold repair at the common 0.1 ns margin, the grade puts a
delay cell (``sg13g2_dlygate4sd1_1``) in front of every scan input (SCD)
still under 0.15 ns at the fast corner and every end of a path from an input
port still under 0.35 ns (``flow/hold_pads.tcl``). A port path gets the
larger margin because its wire, estimated before routing, was seen up to
0.15 ns slower than routed. This took 888 cells in run grade-hold-1.

Measured on release 1.0 with ``make hold-edges``, an ideal edge at ``clk``
does not make hold worse: the port delays count from the mean clock
arrival, so launch and capture move together, and the base reads +0.045 ns
with the driver and +0.047 ns with an ideal edge on sign-off's extraction.
The earlier estimate of +0.01 ns is withdrawn.

Power is expected to rise with the clock by about 13%, to some 99 mW from
the 87.6 mW of release 1.0, and the static drop in the table rises with it.

RTL changes
~~~~~~~~~~~

The RTL stays frozen for the base and the I/O ECO. If a path of the grade
cannot be closed by the layout, the fix is an RTL parameter whose default
elaborates to the released logic. The default must be proven equivalent to
the released netlist, so that the base and the ECO keep their netlists and
their sign-off, and only the grade sets the parameter. The testbench runs,
mutants and coverage then run at the grade's setting as well.

Compact derivative
------------------

The compact derivative ``gwe_compact`` is GWE for a derivative of the chip
that gives the block a smaller slot. It is the frozen design laid out again
from the RTL in an outline planned at 65% starting utilization instead of
52%, and it is released as 1.2. The base, the I/O ECO and the speed grade
stay as released, and ``make`` still builds all three to the netlists and
layouts that the chip holds.

The derivative keeps:

* the RTL as frozen (N = 6), the function, the testbench and the reference
  model
* the core clock at 115 MHz (8.695 ns) with the base's uncertainty and
  derates, AXI4-Lite at half of it, and the shift mode at 25 MHz
* the scan architecture with eight chains, and the level name ``gwe``
* the 180 x 180 um keep-out at the north-east corner, signals on Metal1 to
  Metal5, and the grid on TopMetal1 and TopMetal2 with the base's widths
  and pitches
* the I/O ECO's pin sides, pin order and budgets: ``pix_`` on the west
  edge, ``bgi_`` and ``bgo_`` on the east edge below the keep-out (4.7 ns),
  and ``dsp_`` (4.3 ns), ``tip_`` (4.3 ns), AXI4-Lite (8.7 ns), control
  and scan on the south edge.

What changes is the outline and everything laid out in it: the floorplan,
the macro places, the pin places along their edges, the grid straps, the
clock tree and the placement. Like the grade, it is a new implementation
from the RTL, with its own design description (``design_compact.json``,
the base's period, so the testbench gives 111.11 Mpixel/s against a goal
of 110), sign-off configuration (``signoff/gwe_compact.toml``) with the
specification's limits for it (``signoff/gwe_compact.limits.toml``), feed
points, flow variant and build folder (``make REVISION=gwe_compact`` builds
in ``build/gwe_compact``). The function-mode constraints give it a row of
their revision table with the ECO's budgets, and its pin order is
``doc/pins_compact.csv``.

Outline
~~~~~~~

The outline is derived as the base's was, from the frozen netlist.

* Cells 0.803 mm2 and macros 1.019 mm2 give 1.821 mm2. At 65% this needs
  2,801,920 um2 of core outside the keep-out, and the keep-out takes
  169.92 x 168.66 um = 28,659 um2 of the core, so the core needs
  2,830,579 um2.
* A 3:2 core of that area is 1,373.7 um high. Rounded up to whole rows (364
  of 3.78 um) and sites (4,300 of 0.48 um) it is 2,064.00 x 1,375.92 um,
  and with the base's margin of 21 sites and 3 rows on each side the die is
  2,084.16 x 1,398.60 um.
* The die area is 2,914,906 um2, 19.4% less than the base's 3,616,564 um2,
  and the synthesized netlist fills 64.8% of the core less the keep-out.
* The keep-out spans x = 1,904.16 to 2,084.16 um and y = 1,218.60 to
  1,398.60 um.

The outline was frozen after the trials below, which met the freeze rule
in it: no overflow and no global-route tile above the base's 94%.

Floorplan
~~~~~~~~~

The derivative keeps the base's order of macro rows, because it follows
the data flow. The pixels enter at the west edge into band A, where the
line stores above and below feed the window columns, the full-resolution
filter and steering. The half-resolution stores close band A at its east
end beside the half-resolution logic, and the back end and background
streams lie east of them, next to the east pins. Band B holds the
suppression, the scale alignment and the tracker between the suppression
and alignment stores and the two candidate banks, with the AXI4-Lite slave
at the south pins. A shrunk copy of this floorplan overflows (review C1),
so the heights of the bands and channels were set again.

.. list-table::
   :header-rows: 1

   * - row
     - macros, west to east
     - orientation
     - y (um)
   * - 1 (north edge)
     - LB1, LB2, LB3, channel, HR0
     - R0, pins south
     - 1,195.92 to 1,387.26
   * - band A
     - window columns, filters, steering, decimator
     -
     - 840.60 to 1,195.92
   * - 2
     - LB6, LB5, LB4, channel, HR1
     - MX, pins north
     - 649.26 to 840.60
   * - 3
     - NMS0, NMS1, open slot, channel, ALIGN
     - R0, pins south
     - 450.36 to 641.70
   * - band B
     - suppression, alignment, tracker, AXI4-Lite
     -
     - 130.12 to 450.36
   * - 4 (south edge)
     - CAND0, CAND1
     - MX, pins north
     - 11.34 to 130.12

* Pin channels. Each macro edge with pins has 186 of them at a mean pitch
  of 2.24 um. Their nets leave on Metal2 and turn onto Metal3 within a few
  pin pitches. With half of Metal3 left to global routing, a 20 um channel
  gives about 23 tracks along the 416.64 um edge, some 9,600 um of track,
  against about 1,900 um that 186 turns of 10 um take. The channels are
  therefore 20 um deep instead of 40 um, which gives the bands 80 um more
  height.
* Band heights. Band A gets 52.7% of the 675.56 um that the macro rows
  leave (355.32 um) and band B the rest (320.24 um). In the first trial
  band A had 58% and the placed cells filled 0.63 of its free area against
  0.71 in band B. The share was lowered so that band B gets more room.
  The estimate that gave 52.7% counted band B's pin channels twice;
  redone, it gives 55.6%. Both were placed and globally routed (trials 3
  and 5), and the measured one stands, as the table of trials shows. Band
  B stays at 0.69 to 0.71 in every trial, because the placer moves tracker
  cells into the open slot of row 3 and the east column whatever the
  share.
* Window columns on Metal5. The column nets (the line stores' read data,
  their held upper halves and the window column registers, 400 nets) were
  held to Metal4 and Metal5 in trial 4, so that they could cross the macro
  rows. Global routing moved about 200 tracks of demand from Metal3 to
  Metal5 of some 106,000, and the tightest tile stayed where it was. Band
  A is not the tight area of this floorplan, so the layout keeps no layer
  rule on these nets.
* Routability. Every trial's tightest tile lies in the AXI4-Lite slave and
  register file in band B near the south pins, where the register outputs
  fan out to every unit. The placer spreads cells where global routes
  crowd, aiming by default at full tiles. The derivative's placer aims at
  90%, below the freeze rule's 94%, and this took the tile from 97% to
  92%.
* The channel between the third and fourth slots (60 um, x = 1,279.20 to
  1,339.20 um) carries the clock trunk as in the base, with ``clk`` below
  it on the south edge.
* Pins. ``pix_`` stand at the middle of band A on the west edge (y = 984.06
  to 1,052.10 um), the 46 background pins on the east edge from 1,038.66
  to 1,208.76 um with the last 9.84 um below the keep-out, and the south
  pins from x = 1,349.76 to 2,048.64 um at 3.84 um, in the I/O ECO's
  order. The register behind each port is held within 40 um of its pin.
* Grid. The TopMetal2 straps keep the base's width and pitch (4 um every
  150 um), so the shorter die has nine straps of each supply. The chip
  feeds them at their ends on the west and east edges, 17 points a supply
  since the keep-out cuts one strap of each short, at the points in
  ``signoff/gwe_compact_sources.toml``.

Trials
~~~~~~

Each trial placed the synthesized netlist with scan and repair, built the
tree and routed it globally (``make compact-trials``, run compact-trials).
The figures of the router are the demand on each layer against its
resources after the adjustments of the base, and the tile that detailed
routing would find fullest.

.. list-table::
   :header-rows: 1

   * - trial
     - floorplan
     - overflow
     - tightest tile
     - setup after the tree
   * - 1
     - band A 58%, 20 um pin channels
     - 1 track on Metal3
     - 97%, band B at the AXI4-Lite slave
     - +1.06 ns
   * - 2
     - band A 52.7%
     - none
     - 97%, the same place
     - +0.97 ns
   * - 3
     - as 2, placer aiming at 90%
     - none
     - 92%, the same place
     - +0.89 ns
   * - 4
     - as 3, column nets on Metal4 and Metal5
     - none
     - 92%, the same place
     - +0.89 ns
   * - 5
     - as 3, band A 55.6%
     - 1 track on Metal3
     - 89%, the same place
     - +1.01 ns

Trial 3 is the layout. It meets the freeze rule, and its worst setup slack
after the tree, +0.89 ns, is close to the base's +0.92 ns at sign-off, so
timing was well within 5% of the period and the trial was routed. The
outline therefore stands at 2,084.16 x 1,398.60 um, 2,914,906 um2.

Budgets of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - budget
     - plan
   * - die area
     - 2,914,906 um2 at 64.8%
     - frozen after the trials
   * - setup at slow, 5% OCV
     - 8.695 ns
     - the base's constraints, ECO budgets
   * - hold at fast, both modes
     - met with ``sg13g2_buf_4`` at ``clk`` and with an ideal edge there
     - margin on the scan and port paths that need it, as in the grade
   * - port budgets
     - ``pix_`` 3.5, ``bgi_`` and ``bgo_`` 4.7, ``dsp_`` 4.3, ``tip_``
       4.3, AXI4-Lite 8.7 ns
     - the I/O ECO's sides and order
   * - global route
     - no overflow, no tile above 94%, before detailed routing
     - 20 um pin channels, band heights from the placed area, placer
       aiming at 90%
   * - cells
     - ceiling 64,000
     - the frozen netlist
   * - throughput
     - at least 110 Mpixel/s
     - the same cycles per frame
   * - static IR drop
     - 3% for the chip and the block together
     - about 0.6% here, the chip's remainder in the integration notes
   * - clock insertion and skew
     - 3.0 and 0.6 ns, registers and SRAM clock pins, every corner
     - the clock report

Hold uses the grade's method: after the tree's hold repair at the common
0.1 ns margin, a delay cell goes in front of each scan input still under
0.15 ns at the fast corner and each end of an input port path still under
0.35 ns (``flow/hold_pads.tcl``). The derivative's own checks report hold
at the fast corner in both modes with the specified driver and with an
ideal edge at ``clk``, on the release run's extraction.

The same activity at the same clock gives about the base's 88 mW. The
current density rises by about 24% and the square of the strap length
falls by about 20%, so the static drop stays near the base's 0.63%.

Low-power revision
------------------

The low-power revision ``gwe_lp`` is GWE for a chip that asks less power
of the same block. It is the frozen design, synthesized with clock gates
inferred from register enables and laid out in the compact derivative's
frozen outline, with its pins, budgets, supply grid and feed points, so
that it can replace the derivative. It was first released as 1.3, and
every configuration is built from the same RTL.

The revision keeps:

* the RTL as frozen, the function, the testbench and the reference model
* the core clock at 115 MHz (8.695 ns) with the base's uncertainty and
  derates, and the shift mode at 25 MHz
* the derivative's outline, 2,084.16 x 1,398.60 um (2,914,906 um2), its
  keep-out at x = 1,904.16 to 2,084.16 um and y = 1,218.60 to
  1,398.60 um, its floorplan and macro places, its TopMetal2 straps and
  the 17 feed points a supply at their ends
* the I/O ECO's pin sides, order and budgets, with every pin where
  ``doc/pins_compact.csv`` puts it
* eight scan chains, and the hold method of the grade and the derivative
  (delay cells on the scan inputs and port path ends that need them; hold
  at fast read with ``sg13g2_buf_4`` at ``clk`` and with an ideal edge)

What changes is synthesis, the scan step and the clock tree. Like the
derivative, the revision has its own sign-off configuration
(``signoff/gwe_lp.toml``) with the specification's limits for it
(``signoff/gwe_lp.limits.toml``, at most 77.0 mW on the workload), feed
points (``signoff/gwe_lp_sources.toml``, the derivative's strap ends), flow
variant and build folder (``make REVISION=gwe_lp`` builds in
``build/gwe_lp``), a row of the function-mode constraints' revision table
with the derivative's values, and a mode of the floorplan check.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The compact derivative draws 87.26 mW on the workload (three frames, seed
1) in its release run release-1.2. Its instance power, grouped by
``scripts/power_breakdown.py`` with the unit of each cell from
``scripts/unit_cells.py``, is:

.. list-table::
   :header-rows: 1

   * - group
     - mW
     - what
   * - sequential
     - 46.32
     - 10,538 flip-flops
   * - clock
     - 15.06
     - the tree's buffers and the RTL's 72 clock gates
   * - macro
     - 20.40
     - 13 SRAMs
   * - combinational
     - 5.49
     - the logic, the repair and hold buffers and the scan enable tree

A flip-flop whose clock runs draws 3.8 to 5.0 uW at the typical corner
even when its data never move; behind a closed gate it draws about
0.01 uW. By what clocks them, the derivative's registers are:

.. list-table::
   :header-rows: 1

   * - class
     - registers
     - mW
   * - gated by the RTL (tracker rows, FIFOs, half-resolution positions)
     - 2,134
     - 1.09
   * - enabled: a multiplexer holds the value, the clock runs
     - 3,405
     - 16.04
   * - plain: a new value every enabled cycle of the pipeline
     - 4,999
     - 29.19

The enabled registers by unit (registers, mW): tracker 1,701 and 7.59;
AXI4-Lite slave and register file 439 and 2.13; frame timer and
full-resolution store 375 and 1.74; decimator and half-resolution filter
318 and 1.66; ridge suppression and corridor 282 and 1.27; half-resolution
steering 120 and 0.67; temporal filter and blend 102 and 0.54;
full-resolution filter 51 and 0.34; scale alignment 16 and 0.09. The
tracker's and the register file's hold nearly every cycle, the pixel
path's 50 to 84% of them. Weighted by the cycles that each holds, gating
them could save about 13 mW.

Gating rules
~~~~~~~~~~~~

* The gate is the kit's scan-enabled latch gate ``sg13g2_slgcp_1``, which
  the RTL's own gates use. The synthesis script bars it for the other
  configurations, so gating is a branch of the script that only
  ``gwe_lp`` selects (``SYNTH_CLOCK_GATING``). The branch frees the cell, names it as the
  gate and writes the hints that equivalence needs (review L2).
* The smallest group is 11 register bits with one enable
  (``-min_bits 11``): a smaller group saves less than its gate draws, and
  the tree builder may leave a clock of ten registers or fewer with no tree
  (review L1). Synthesis then splits each group into gates of five to eight
  registers, the cell's drive within the fanout limit of eight: 414 gates
  for 3,013 bits. 301 bits in smaller groups keep their multiplexers.
* Late enables keep their multiplexers: synthesis leaves ungated any enable
  that is clearly late, has no timing or lies on a path under a timing
  exception: 138 bits in all. The AXI4-Lite slave's address, write data and
  read and response skid registers, whose enables lie under the multicycle
  exception, are among them, so with the register file's fields under 11
  bits the slave and register file keep 180 enabled registers on the free
  clock, and 259 of their 439 go behind gates.
* The gate's enable is timed by the cell's own setup and hold arcs at its
  clock pin, whose clock comes earlier than its registers'. Every gate's
  enable has at least +1.5 ns of setup slack at slow after the tree (run
  lp-place-1).
* ``SCE``. Synthesis ties an inferred gate's ``SCE`` low, since scan does
  not exist yet. In a netlist with such gates, the scan step
  (``flow/scan.tcl``) puts the ``SCE`` of every ``sg13g2_slgcp_1`` on
  ``scan_en`` together with the flops, before the chains are stitched and
  the ``scan_en`` tree is built, and removes the tie cells left driving
  nothing (review L3). A netlist whose gates are only the RTL's, as in the
  other configurations, is left as it is. ``make scan-gates``
  fails on any gate whose ``SCE`` does not come from ``scan_en`` through
  that tree's buffers and inverter pairs.
* After the tree every gated clock drives its registers through at least
  one buffer; ``flow/post_cts.tcl`` puts one in where the tree left none,
  so no gate drives more clock pins than the limit and the slew limit
  holds behind every gate.
* Mean clock arrival. The chip clocks its registers that talk to the
  block at the derivative's mean register arrival, so the clock report
  holds the revision's mean within 0.05 ns of the derivative's of the same
  release, both read on the same extraction (review L4). With the RTL of
  release 1.5 the derivative's mean lies at 1.498 ns at slow and 0.653 ns
  at fast on sign-off's extraction, and the revision's tree, with no
  buffer at its root, lies 0.048 ns later at slow and 0.022 ns later at
  fast (run stall-1). That leaves 0.002 ns of the 0.05 ns at slow. The
  root buffers (``GWE_CLOCK_ROOT_BUFFERS``) that release 1.3 needed stay
  in the flow, unused.

Synthesis reads no activity: the gates are chosen from the enables alone,
with no weight on power, so nothing was tuned on a workload. The sign-off
figure is measured on the workload with seed 1 as for every configuration.

Estimate
~~~~~~~~

Of the 16.04 mW of the enabled registers, gating leaves 2.06 mW in the
435 registers that keep their multiplexers, and the 3,013 gated registers
draw 2.68 mW, their gates being closed most cycles: 11.3 mW saved. The 414
inferred gates draw 1.13 mW, and the tree has 1,828 buffers at 12.60 mW
against the derivative's 2,837 at 14.92 mW, most of those that went being
leaves now behind gates. The enable multiplexers that went take about
0.8 mW of logic with them. That gives about 74 mW against the goal of at
most 77.0 mW, 11.8% below the derivative. The first layout, measured by
the sign-off command's power check, drew 73.87 mW (run lp-place-1), and
the layout with the root buffer 73.82 mW (lp-signoff-1), so no second
attempt at power was needed. These figures are measured, by
``make lp-power-report``; the plan's estimate before any layout was 75 to
76 mW.

.. list-table::
   :header-rows: 1

   * - item
     - budget
     - plan
   * - power, workload seed 1
     - at most 77.0 mW
     - clock gates inferred from enables of 11 bits and more
   * - die area
     - 2,914,906 um2, the compact outline
     - the derivative's floorplan
   * - setup at slow, 5% OCV
     - 8.695 ns
     - gate enables timed at the gate
   * - hold at fast, both modes
     - met with ``sg13g2_buf_4`` at ``clk`` and with an ideal edge there
     - the derivative's method
   * - clock insertion and skew
     - 3.0 and 0.6 ns, gated registers and SRAM clock pins included
     - the clock report
   * - mean register arrival
     - within 0.05 ns of the derivative's at slow and at fast
     - the clock report on sign-off's extraction of both
   * - port budgets
     - ``pix_`` 3.5, ``bgi_`` and ``bgo_`` 4.7, ``dsp_`` 4.3, ``tip_``
       4.3, AXI4-Lite 8.7 ns
     - the derivative's pins
   * - cells
     - ceiling 64,000
     - fewer than the derivative's 42,062: the enable multiplexers of
       some 3,000 registers go
   * - throughput
     - at least 110 Mpixel/s
     - the same cycles per frame
   * - static IR drop
     - 3% for the chip and the block together
     - lower than the derivative's 0.61% with the power
