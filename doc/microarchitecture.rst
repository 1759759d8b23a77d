GWE microarchitecture notes
===========================

These notes fix the units of the RTL and the signals between them. The
arithmetic, formats and schedule they implement are those of the GWE
specification; the ports and registers those of the GWE interface
specification. Shared constants are in ``rtl/gwe_pkg.sv``.

Timing inside a slot
--------------------

Cycle 0 of a slot is the cycle in which the slot's first pixel is held in
the input register (for the tail slots 1024 to 1028, the cycle in which the
line timer starts the slot). Stage k works on row s - k in slot s. The input
unit tells each stage when it has a row.

.. list-table::
   :header-rows: 1

   * - signal
     - cycle of slot s
   * - combined value of (s - 4, x), from the front end
     - x + 32 (``CMB_OFFSET``)
   * - raw pixel of (s - 5, x), from the front end
     - x + 32 (``RAW_OFFSET``)
   * - corridor lo and hi of row s - 5, from the tracker
     - valid from 16 (``CORR_READY``) to 15 of the next slot
   * - background word of (s - 5, x) taken from the input FIFO
     - x + 48 (``BG_TAKE``)
   * - display pixel (s - 5, x) held in the ``dsp_`` registers
     - x + 63 (``DSP_OFFSET``)

Units
-----

.. list-table::
   :header-rows: 1

   * - module
     - contains
   * - ``gwe``
     - top: pin registers of the tip and AXI ports aside, only wiring
   * - ``gwe_input``
     - pixel pin registers, format checks, line period, frame number, line
       timer and stage timing
   * - ``gwe_front``
     - full-resolution store and window column, full-resolution filter and
       steering, decimator, half-resolution store and filter and steering,
       alignment line, scale combination, raw pixel read
   * - ``gwe_back``
     - suppression lines, ridge suppression, corridor test, candidate
       selection, temporal filter and blend, background FIFOs, display
       registers
   * - ``gwe_tracker``
     - candidate banks, accumulation, solver, tip search, corridor,
       readout port
   * - ``gwe_regs``
     - AXI4-Lite slave, registers, status, interrupt, configuration copy
   * - ``gwe_reset``
     - reset capture registers
   * - ``gwe_sram_512x32``, ``gwe_sram_256x48``, ``gwe_clock_gate``
     - wrappers of the kit's SRAMs and clock gate

Signals between units
---------------------

Every unit has ``clk``, an active-low ``rst_n`` (the captured core reset, or
the captured AXI reset for ``gwe_regs``) and ``scan_en`` for its clock
gates. Stage arrays are indexed by stage k = 0 to 5.

``gwe_input`` outputs:

* ``pixel_valid``, ``pixel_data[15:0]``: the input register; a pixel of an
  accepted frame only
* ``stage_start[5:0]``: pulse in cycle 0 of a slot in which stage k has a row
* ``stage_row[k][9:0]``, ``stage_frame[k][15:0]``: the row and frame number
  of stage k, held from its start pulse to the next
* ``abort``: pulse when a frame is aborted, with ``abort_frame[15:0]``; every
  stage that works on that frame stops at once, and no further start of
  that frame is issued
* ``frame_accepted``: pulse at an accepted frame start; ``format_error``:
  pulse for each error; ``line_period[10:0]``, ``frame_count[15:0]``

``gwe_front`` outputs (from the stage timing and the pixels):

* ``cmb_valid``, ``cmb_col[9:0]``, ``cmb_word[15:0]`` (suppression format)
  for row ``stage_row[4]``
* ``raw_valid``, ``raw_data[15:0]`` for row ``stage_row[5]``

``gwe_back`` outputs, besides its pins:

* ``cand_write``, ``cand_band[7:0]``, ``cand_entry[47:0]``: one pulse a band,
  after its last row
* ``bg_late``, ``bg_overflow``: status pulses
* ``display_frame_start``: pulse in cycle 0 of slot 5 of each frame; the
  configuration is copied here

``gwe_tracker`` outputs:

* ``corr_lo[9:0]``, ``corr_hi[9:0]`` for row ``stage_row[5]``
* ``tip_valid``, ``tip_x``, ``tip_y``, ``tip_frame``: registers, to the pins
* ``tip_done``: pulse when a fit completes
* ``fit_coef[k][25:0]``, ``readout_frame[15:0]``, ``readout_holds``
* ``read_ack``, ``read_data[47:0]``: answer to ``read_request`` with
  ``read_index[7:0]`` from ``gwe_regs``; the bank is chosen in the request
  cycle

``gwe_regs`` outputs the configuration copy (``cfg_threshold``,
``cfg_half_width``, ``cfg_alpha``, ``cfg_gain``, ``cfg_lambda``, ``cfg_mu``,
``cfg_close``, ``cfg_min_bands``, ``cfg_gap``, ``cfg_rmax``,
``cfg_spread_max``, ``cfg_acq_top``, ``cfg_acq_bottom``, ``cfg_acq_half``)
and ``restart_request``, a pulse for a ``CONTROL.restart`` write.

Back end
--------

``gwe_back`` runs one pixel pipeline for the display stage. When stage 5
starts a slot, a counter waits until cycle 30 and then latches the
row context (row number and its flags, corridor bounds, the widened bounds
for the spread) and starts a column counter, so column x is at the head
(stage 31) in cycle x + 31. A chain of valid bits follows the pixel from
there, and every later stage is named by the cycle offset k at which it
holds column x. The context changes only at cycle 30 of the next slot. Its
last use, at stage 62 of column 1,023, falls in cycle 1,085, which is cycle
29 of the next slot at the shortest period (1,056).

.. list-table::
   :header-rows: 1

   * - stage k
     - work on column x of row c
   * - 31
     - column counter, suppression line read request for even x
   * - 33
     - combined value of (c + 1, x) registered; for odd x the word of
       columns x - 1 and x is set up for writing
   * - 34
     - suppression line read data (rows c - 1 and c, columns x and x + 1)
   * - 35
     - column register: the three rows of column x, with rows and columns
       outside the frame forced to 0
   * - 36
     - 3x3 window centred on x, sector and the two neighbours across the
       ridge selected
   * - 37
     - threshold, neighbour and corridor compares
   * - 38
     - candidate update, ridge strength E registered
   * - 48
     - background word taken from the input FIFO, or the raw pixel used
   * - 49 to 52
     - p - B, its product with ALPHA, F
   * - 62
     - F pushed to the output side, E x GAIN >> 2 ready, D formed
   * - 63
     - ``dsp_`` registers

The raw pixel is delayed from stage 33 to 49, E from 39 to 61 and F from 52
to 62. These delay lines hold about 700 of the back end's registers. They
follow from the fixed offsets of the raw pixel (32), the take (48) and the
display (63), and from the rule that a background word leaves no earlier
than its display pixel.

Suppression lines
~~~~~~~~~~~~~~~~~

Row r is kept in line r mod 2 (``u_suppress.u_suppress_line[0]`` and
``[1]``). In slot s, with c = s - 5, the line of row c - 1 is read and then
overwritten with row c + 1, and the line of row c is only read. One address
register serves both lines because reads and writes fall on alternate
cycles. Word w holds columns 2w (bits 15 to 0) and 2w + 1.

.. list-table::
   :header-rows: 1

   * - cycle of slot s
     - line of row c - 1
     - line of row c
   * - 2w + 32
     - read word w (row c - 1)
     - read word w (row c)
   * - 2w + 35
     - write word w (row c + 1)
     - idle

The last write of a slot is in cycle 1,057 and the first read of the next
one in cycle 32 of that slot, so slots never meet on a line. Row c - 1 is
not read for row 0 and row c + 1 is 0 for row 1,023 (stage 4 has no row in
slot 1,028). The write parity comes with the combined value, not from the
row context, because stage 4 may start its next slot before the last word is
written.

Candidates
~~~~~~~~~~

The candidate register takes a ridge pixel in the corridor when none is held
or its Mc is strictly larger, so the first of equal values in raster order
stays. The span of ridge pixels in the widened corridor is kept as a minimum
and a maximum column. After the last pixel of row 4b + 3, ``cand_write`` is
high in cycle 1,063 of that row's slot with band b and the entry (all zeros
without a candidate), and the registers are cleared for the next band. An
abort of the display frame clears them and drops the write.

Background input
~~~~~~~~~~~~~~~~

The ``bgi_`` inputs go into pin registers, and a word counts as sent when
the pin register holds a valid word and ``bgi_ready`` was high in the same
cycle. The word enters the FIFO one cycle later. Because the DMA sees
``bgi_ready`` one cycle before its word reaches the FIFO, ready is
registered from count + words in flight + ready - pop <= 15, so the 16
entries never overflow.

The synchronization state machine looks only at the head of the FIFO.

.. list-table::
   :header-rows: 1

   * - state
     - head of the FIFO
     - leaves on
   * - SEEK (tag T)
     - discarded unless it is a flagged word with tag T, which is kept
     - display frame start
   * - FIRST (tag n - 1)
     - as in SEEK; the take of pixel (0, 0) pops the kept word
     - take of (0, 0): to RUN if the word was there, else to SEEK (n)
   * - RUN
     - popped by each take
     - an empty FIFO at a take, or the take of (1023, 1023): to SEEK (n)

Here n is the tag of the display frame. ``display_tag`` holds it in four
bits. It resets to 15 and takes ``display_tag`` + 1 at each display frame
start, so a frame aborted before it reaches the display leaves the tag
alone. At the display frame start of the frame with tag n the machine goes
to SEEK (n) if the frame is a restart frame, else to FIRST (n - 1), the
value that ``display_tag`` holds until that start. An abort of the display
frame sends it to SEEK (n). Takes in SEEK use the raw pixel. ``bg_late``
pulses once for the take that found no word. After reset the machine is in
SEEK (15), which the first display frame, a restart frame, changes to
SEEK (0).

A restart is pending after reset and after ``restart_request``, any
``abort`` and ``bg_overflow``. The display frame start takes the pending
flag and clears it, so a request in that same cycle counts for the frame
after. An abort of a frame that never reached the display also makes the
next display frame a restart frame, as that frame is the first after an
aborted one.

Background output
~~~~~~~~~~~~~~~~~

F reaches the output side in stage 62. When the output FIFO is empty and the
skid buffer takes a word, the word goes straight into the skid, so
``bgo_valid`` rises in cycle x + 63, with the display pixel, and all 16
entries stay free for stalls. Otherwise the word is pushed. A word finds the
FIFO full when it holds 16 words and none leaves in that cycle. A stall of
16 cycles within a line fills the FIFO without loss. A FIFO entry holds the
flag, the tag and the word (21 bits), so the tag is fixed when the word is
pushed. Pixel (0, 0) takes ``display_tag`` and every other word tag 0.

From the overflowing word on, the frame's words only count in a 22-bit
filler counter, one cycle after they are replaced, which keeps the overflow
test off the counter. A zero filler is sent whenever the counter is not zero
and there is room, behind the words already queued, so the frame keeps its
word count. While fillers are still due, a word of the next frame overflows
too.

A frame whose pixel (0, 0) is replaced needs a flagged filler behind every
filler due at that time. Two entries record these flags, oldest first, each
with the number of fillers due ahead of it and the frame's tag. Every filler
sent counts both entries down, and the filler sent while the oldest is at 0
carries its flag and tag and frees it. If no filler is due ahead, the first
filler carries the flag at once. At most the rest of the oldest frame
without a pending flag (1,048,575 fillers, because its first word or its
flag has been sent) and two flagged frames (2 x 1,048,576) are due, 3,145,727
in all. The count and the distances are 22 bits wide, so they never wrap
and every entry is freed by its own filler. A long stall, or display frames
killed during one, can bring a third frame's pixel (0, 0) while both entries
are in use. That frame is dropped. None of its words is counted or sent.

Abort and reset
~~~~~~~~~~~~~~~

An abort whose frame matches the display stage (all 16 bits of
``abort_frame`` against ``stage_frame[5]``) clears the valid chain and the
slot start counter at once, and ``dsp_valid`` falls in the next cycle. The
take and the output side see the abort only through the valid chain, to keep
the frame compare off their paths, so the word in stage 62 during the abort
cycle is still sent. The output FIFO keeps what it holds, and the DMA
receives the words (and fillers) produced up to the abort, a prefix of the
frame. The core reset clears the FIFOs, the skid buffer, the valid chain,
the filler counter and its flag entries, and the state machines, and sets
``display_tag`` to 15. ``bgi_ready``, ``bgo_valid`` and ``dsp_valid`` are
low while it is asserted.

Front end
---------

``gwe_front`` runs four slot timers, each started by its stage start and
counting the cycles of the slot from 1 to 1,055: the line store write (stage
0), the window (stage 2 or 3), the scale combination (stage 4) and the raw
read (stage 5). All work of a slot, outputs included, ends by cycle 1,055,
one cycle before the next slot can start. Within a frame the timers run in
step. Where a frame's tail overlaps the next frame's head they belong to
different frames, and the margins of the specification keep them on
different macros at any one time, so each macro port simply takes the
request of whichever timer addresses it.

An abort whose frame matches a timer's stage stops that timer in the cycle
of the ``abort`` pulse. A word already in the ``cmb_`` or ``raw_`` register
in that cycle is the last of the frame.

Stage registers
~~~~~~~~~~~~~~~

The stage timing leaves ``gwe_input`` in cycle 0 through the start logic
behind the pixel pin registers, and the pins are far from the line store. We
therefore register ``stage_start``, ``stage_row`` and ``stage_frame`` where
they enter the front end, and no path from a pin register goes further into
it.

* A timer sees its start in cycle 1. It shows cycle 1 from the registered
  start and counts on from cycle 2. No stage works in cycle 1, so a timer is
  active from cycle 2 to 1,055, and each active cycle follows the one before
  it.
* The line store, the half-resolution store and the alignment line decide
  their port slots, word addresses, position loads and the half select of
  the window column a cycle ahead, from the timer cycle plus one. Only the
  abort acts in the same cycle.
* The slot rows and macro pointers take effect from cycle 2, and the row
  distances, selects and macro mask of the window from cycle 4.
* The abort is compared with the registered frame, which differs from
  ``stage_frame`` only in the cycle of a start. A timer whose frame is
  aborted in that cycle stops in it.

The stage 5 macro (for the raw word select) and the half-resolution flag of
stage 4 (for the scale maximum) are taken from the registered start in
cycle 1, so that the ``cmb_`` and ``raw_`` registers hold the same values in
every cycle, valid or not, as they would with unregistered stage timing.

Read offset
~~~~~~~~~~~

The window column of x enters the full-resolution filter in cycle x + R + 3
and the decimated column of X enters the half-resolution filter in cycle
2X + R + 5. Both best values must be ready in cycle x + 30 (half column X
for x = 2X), two cycles before ``CMB_OFFSET``. With L_full and L_half the
filter plus steering latencies of the two scales, the slacks are
25 - L_full and 23 - L_half. We set the window read offset R to 2 plus the
smaller slack rounded down to an even number, and the rest of each slack is
a delay line behind its steering. At the current latencies (17 and 18) R is 6, with
delay lines of 4 cycles at full and 1 cycle at half resolution.

Line store
~~~~~~~~~~

Row r of a frame is kept in line macro (b + r) mod 6, where b is the macro
after the one that holds row 1023 of the last frame that reached it. An
aborted frame never reaches row 1023, so the next frame takes the same
macros as the aborted one and keeps the margins of the specification. Word
w of a macro holds columns 2w (bits 15 to 0) and 2w + 1, and so does every
other macro of the front end.

In slot s the window reads rows s - 6 to s - 1, but only those inside the
frame. Clamped rows repeat row 0 or row 1023 in the column register, and row
s comes from the input register through a delay of R + 2 cycles. Stage 2
starts arrive for every row, and only even rows write the half-resolution
store. The decimator adds the window rows s - 1 and s in odd slots and s - 2
and s - 1 in even slots, so it forms row (s - 1) >> 1 in every slot.

Half-resolution store
~~~~~~~~~~~~~~~~~~~~~

Decimated row D is kept in half macro D[0] at address {D[1], W}. For half
row Y each macro reads its older row (Y - 2 or Y - 1) in one cycle and its
newer row (Y or Y + 1) in the next. The new row Y + 2 is written into the
place of row Y - 2, each word six cycles after that word of row Y - 2 was
read. Each of the four stored rows of the half column is held as one word in
a register under its own clock gate.

Row 0 has no half-resolution value, and half row 511 is applied in slot
1,027 only, because stage 4 has no row in slot 1,028.

Port schedule
~~~~~~~~~~~~~

Cycles are those of slot s, for word w = 0 to 511 and half word W = 0 to
255, with R = 6.

.. list-table::
   :header-rows: 1

   * - macros
     - access
     - cycle
   * - line macros of rows s - 6 to s - 1 inside the frame
     - window read of word w
     - 2w + R
   * - line macro of row s - 6
     - write of word w of row s
     - 2w + R + 1
   * - line macro of row s - 5
     - raw read of word w
     - 2w + 29
   * - both half macros
     - read of word W of the older row
     - 4W + R + 1
   * - both half macros
     - read of word W of the newer row
     - 4W + R + 2
   * - half macro D[0], in slots with an even stage 2 row
     - write of word W of row D
     - 4W + R + 7
   * - alignment line
     - read of word w of row s - 4
     - 2w + 29
   * - alignment line
     - write of word w of row s - 3
     - 2w + 32

Macro instances
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - instance under ``gwe_front``
     - holds
   * - ``u_line_store/u_line[0]/u_macro`` to ``u_line[5]``
     - one full-resolution row each
   * - ``u_half_store/u_half[0]/u_macro``, ``u_half[1]``
     - the even and the odd decimated rows
   * - ``u_align_line/u_align/u_macro``
     - the full-resolution best of one row

Input and registers
-------------------

Stage timing
~~~~~~~~~~~~

The pixel pin registers are the input register of the schedule. The format
checks look at them in the same cycle, against flags that were prepared a
cycle earlier (the window in which the next row may start, the last column,
the frame gap count). A real row start therefore leaves ``gwe_input`` in
its cycle 0 through a few gates, and ``stage_row`` and ``stage_frame`` show
the new values during the start pulse. A 6-bit mask that fills by one stage
a row gives row s to stage k only from s = k on.

Base registers hold the row and frame that each stage shows in the next
cycle unless a head start comes, which is its held row or the row of a tail
slot that starts. A row start then passes the start logic and one
multiplexer on its way out. ``gwe_back`` and ``gwe_tracker`` use the stage
timing in cycle 0, and ``gwe_front`` registers it on entry.

When row 1023 ends, a line timer takes over the row counter's count of
cycles since row 1023 began and starts slots 1024 to 1028 every P cycles.
Stage k takes the tail slots 1024 to 1023 + k. Tail starts are decided a
cycle ahead and leave from registers. The timer runs alongside the next
frame's rows, and since stage k's last tail slot ends before slot k of the
next frame, the two sources never start one stage in the same cycle.

* ``frame_accepted`` is high with ``stage_start[0]`` of row 0.
* ``abort`` and ``format_error`` come one cycle after the cycle in which the
  input register shows the error. The pixel in error is not passed on.
* After an early frame start, stage 0 already holds the new frame when the
  abort of the old one arrives, so ``abort_frame`` must be compared with
  each stage's own ``stage_frame``.

We settled these points of the format checks:

* Every cycle that breaks a rule is one error, even if it breaks several.
  Each pixel that arrives without a frame start while no frame is active
  counts, so the rest of an aborted frame fills ``FORMAT_ERRORS`` quickly.
* A row that starts at the wrong period is an error when its first pixel
  arrives. A frame whose rows simply stop stays active until the next frame
  start, which is then an early frame start.
* A frame start that also carries a line end is refused. It counts one
  error and aborts an active frame, and no frame is accepted.
* Row 1 is held to the period of the previous accepted frame only if that
  frame completed. ``LINE_PERIOD`` takes every measured row 1 period, also
  one that is refused.

AXI slave
~~~~~~~~~

Every register of the slave loads only in a core cycle with ``axi_phase``
high, so its ports move only on AXI edges. A transfer is taken on its
handshake edge. A write changes its register on that edge, and a read
returns the values of the core cycle that ends at it, so a write and a read
of one register taken together return the old value.

.. list-table::
   :header-rows: 1

   * - AXI edge
     - write
     - read
   * - A
     - ``awvalid`` and ``wvalid`` sampled
     - ``arvalid`` sampled
   * - A + 1
     - ``awready`` and ``wready`` rise, address decoded
     - ``arready`` rises, address decoded
   * - A + 2
     - handshake, register written, ``bvalid`` rises
     - handshake, ``rvalid`` rises (register reads)
   * - A + 3
     - ``bvalid`` falls if ``bready`` is high, valids sampled here start the
       next write
     - the same with ``rvalid`` and ``rready``

A candidate window read raises ``read_request`` in the core cycle before
its handshake edge, so a bank swap on that edge still leaves the read on
the old bank. The answer enters the R channel on the next AXI edge after
``read_ack``, and ``CAND_HIGH`` is loaded with it. If the core reset is
active in the request cycle or while the read waits, the read ends with
SLVERR and 0.

* ``FORMAT_ERRORS`` is cleared by any write, whatever its strobes.
* ``restart_request`` is high for the one core cycle after the handshake
  edge of a ``CONTROL`` write with bit 0 and its strobe set.
* ``tip_irq`` follows ``STATUS`` by one core cycle.
* The configuration copy loads on the edge that ends the
  ``display_frame_start`` cycle, so ``cfg_*`` are valid from cycle 1 of
  slot 5. ``ALPHA`` is limited to 8 in the copy, and a read of ``TEMPORAL``
  returns the value written. ``rst_n`` sets the copy to the reset values.

Resets
~~~~~~

``gwe_reset`` holds one capture register for each reset, the AXI one
loaded only when ``axi_phase`` is high. Both capture registers sit in the
scan chains, so ``scan_en`` forces both reset nets inactive during shift.
The pixel pin registers have no reset, so a pixel sampled together with the
first high ``rst_n`` is taken.

Filters and steering
--------------------

The two filters and the two steering units are plain pipelines with no
stall. Each takes ``in_valid`` with its data and gives ``out_valid`` with
its result a fixed number of cycles later, counted from the cycle in which
the input is on the ports to the cycle in which the result is. The
latencies are constants in ``gwe_arith_pkg``. The inputs go straight into
the first adders, so they must come from registers.

.. list-table::
   :header-rows: 1

   * - module
     - input rate
     - outputs
     - latency
   * - ``gwe_full_filter``
     - one column a cycle, 1,024 in a row
     - Sm, Df (20 bits), Xy (19 bits)
     - ``FULL_FILTER_LATENCY`` = 10
   * - ``gwe_half_filter``
     - one decimated column every second cycle, 512 a line
     - Sm, Df, Xy (20 bits each)
     - ``HALF_FILTER_LATENCY`` = 9
   * - ``gwe_steer``
     - any
     - M12, orientation index I
     - ``STEER_LATENCY`` = 7
   * - ``gwe_steer_shared``
     - at most every second cycle
     - M12, orientation index I
     - ``HALF_STEER_LATENCY`` = 9

The widths are the exact ranges of the response arithmetic for 16-bit
pixels. The antisymmetric kernels set the width of Xy: |Hxy| reaches
10 x 81,919, so |Xy| reaches 204,797 at full resolution, and |Jxy| reaches
6 x 196,605, so |Xy| reaches 294,907 at half resolution. Sm and Df stay
within 20 bits at both scales.

Filters
~~~~~~~

Both filters fold the column first: rows r - k and r + k are added for the
symmetric kernels and subtracted for the antisymmetric one, so each vertical
sum takes three short adders and one stage of partial sums. The vertical
sums (W0, W1, W2 at full resolution, U0, U1, U2 at half) enter a window of
7 or 5 columns, and the horizontal sums fold the window the same way.

* ``in_first`` loads the new column into every tap of the window, which
  gives the clamping at column 0.
* At full resolution the window shifts in every cycle and repeats its
  newest column when no column comes in, so the three columns after
  column 1,023 see it repeated.
* At half resolution the window shifts only with a column. ``in_last``
  adds two shifts, 2 and 4 cycles after it, which bring columns 510 and 511
  to the centre with column 511 repeated.

The first column of a line must come at least 4 cycles after the last
column of the previous line at full resolution, and 5 cycles at half
resolution, which line blanking always gives. We did not share the half
filter's adders two to one: its adders are 17 to 24 bits wide, and the
multiplexers and holding registers that sharing needs cost about as much as
the adders that it saves.

Steering
~~~~~~~~

Because 1024 Sm is a multiple of 1024, R_k = Sm + floor(P_k / 1024) with
P_k = Ck Df + Sk Xy. The steering therefore compares the quotients alone
and adds Sm once, after the maximum.

* Multipliers. Each distinct magnitude of Ck and Sk that is not a power of
  two gets one constant multiplier, built from its canonical signed digits.
  The lower half of the digits and the upper half are summed in one stage
  and the two sums added in the next. Zero constants take no multiplier,
  and 512 and 1,024 are shifts.
* Pairs. For even N, orientation k + N/2 has the negated constants of k, so
  only k < N/2 is formed. The larger of the two is k when P_k >= 0 and
  k + N/2 otherwise, with the value floor(|P_k| / 1024). For P_k < 0 that
  value is the complement of floor(P_k / 1024), plus one when the low ten
  bits of P_k are zero.
* Maximum. A tree of compare stages, each two or three entries wide, picks
  the largest value. Equal values go to the lower orientation index, which
  is compared with the values because a pair's index depends on its sign.
  Even N uses a fold stage and two tree levels, odd N three tree levels, so
  the latency is the same for every N from 6 to 10.

.. list-table::
   :header-rows: 1

   * - N
     - multipliers
     - values compared
   * - 6
     - 1 (887)
     - 3
   * - 7
     - 6
     - 7
   * - 8
     - 2 (724 for Df and for Xy)
     - 4
   * - 9
     - 7
     - 9
   * - 10
     - 4
     - 5

The half-resolution unit uses the same multipliers on inputs that it holds
for two cycles, and forms the orientations in two groups in successive
cycles. Slot s forms orientation s in the first cycle and its mirror in the
second, which has the same constant magnitudes with one sign changed: N/2 -
s for even N and N - s for odd N. Slot 0 forms orientation 0, and N/4 in the
second cycle when N is a multiple of four. The sums, folds and compares are
therefore halved, the first group's winner waits one cycle for the
second's, and Sm moves along a chain of registers loaded every second cycle.

We first built the half-resolution multipliers as one bank that multiplies
Df in one cycle and Xy in the next, with the constants of each slot chosen
by a multiplexer. That halves the multipliers, but at N = 8 it had 12% more
cells than the full-rate unit and no less area, because a multiplexer is
needed on every bit of every digit and the Df products must be held. The
multipliers are therefore not shared.

Trial synthesis at the slow corner (1.08 V, 125 C) with a clock of 8.695 ns,
registers kept as the flow keeps them, gives these sizes. The worst stage
is the estimate of a build for speed, and sets the depth of the pipeline.

.. list-table::
   :header-rows: 1

   * - module
     - cells
     - registers
     - worst stage (ns)
   * - ``gwe_full_filter``
     - 4,784
     - 1,074
     - 2.55
   * - ``gwe_half_filter``
     - 3,227
     - 692
     - 2.45
   * - ``gwe_steer``, N = 6 / 7 / 8 / 9 / 10
     - 1,374 / 3,749 / 2,102 / 4,298 / 3,092
     - 453 / 946 / 606 / 1,048 / 766
     - 2.30 at most
   * - ``gwe_steer_shared``, N = 6 / 7 / 8 / 9 / 10
     - 1,597 / 3,773 / 2,224 / 4,193 / 3,048
     - 417 / 847 / 530 / 929 / 690
     - 2.75 at most

At N = 8 the shared unit has more cells than the full-rate one but 5% less
area, because it trades registers for small multiplexers. Note that odd N
costs more than the even N above it, because it loses the pairing of k and
k + N/2.

The unit testbench (``tests/unit/gwe_arith_tb.sv``) drives 26 lines through
each filter and checks every output and its latency against the response
arithmetic written out in the testbench. The lines cover all 0, all 65,535,
alternating columns, rows and pixels, random 0 and 65,535, quadrants, which
reach the largest |Xy| at both scales, and random pixels. Both steering units
run at every N from 6 to 10, on the filter outputs and on random inputs over
their full width, extremes and near-ties included. It passes in the
simulator and in Verilator. ``make units`` runs it in the simulator with
the other unit benches in ``make ci``.

Tracker
-------

``gwe_tracker`` holds the two candidate banks and four units. ``u_solve``
(``gwe_tracker_solve``) keeps the normal equations and runs accumulation,
normalisation, elimination and back substitution on one shared multiplier
(``gwe_tracker_multiply``) and one divider (``gwe_tracker_divide``).
``u_tip`` (``gwe_tracker_tip``) walks the fitted curve over the bands after
the solve. ``u_corridor`` (``gwe_tracker_corridor``) steps the curve by
forward differences, for the corridor of each display row and for the tip
search in the frame gap. The arithmetic is that of Tracker and Corridor in
the specification, bit for bit.

Banks and readout
~~~~~~~~~~~~~~~~~

One bank takes the candidates of the frame being accumulated and the other
is the readout bank. The write bank is read only by the tip search in the
frame gap, and the readout bank only by ``read_request``, so neither macro
ever sees a read and a write in one cycle (an assertion checks it). The bank
of a readout request is chosen in its cycle, and ``read_ack`` and
``read_data`` follow two cycles later. The banks swap in the result cycle.

.. list-table::
   :header-rows: 1

   * - instance under ``gwe_tracker``
     - holds
   * - ``u_bank[0]/u_macro``, ``u_bank[1]/u_macro``
     - the two candidate banks, 256 x 48 each

Normal equations
~~~~~~~~~~~~~~~~

The register file holds the 22 entries of the upper band (40 bits), the
seven right-hand sides (48 bits) and the seven coefficients C (26 bits). The
same registers hold A and b while a frame accumulates and U and bh after
normalisation. Every entry has its own clock gate (36 ``gwe_clock_gate``
instances, test enable on ``scan_en``), so a write needs no hold multiplexer.
There is one read port and one write port. The read port sign-extends U from
34 bits once the matrix is normalised, so the wraps of the specification
fall out of the stored low bits.

The read address is a register. Each state of the sequencer loads the
address that the state after it reads, and every entry has a select register
decoded from that address, so a read is an OR of the selected entries and an
address that names no entry reads as zero. The decode of the current step
(operand sources as one-hot selects, digit count, basis, base, target and
write address) is also registered every cycle. The step counters move on
when a product is captured, a cycle ahead of its write, so the decode and
the read address of the next step are in their registers when its operands
are read. The alignment shift and the complement of a subtraction are
registered from their source in the same way. This keeps the sequencer's
decode out of the cycle that reads the file. u, t3 and u3 are registered
from ``hold_r`` a cycle after a candidate is taken.

Every product goes through a fixed path of four steps: operand read, the
multiplier's digits, alignment (an arithmetic right shift of the product,
which also serves the normalising shift) and a 64-bit add or subtract into a
register entry, a basis register or the divider's numerator. The 40-bit
accumulators therefore add in one cycle, with their product registered ahead
of them. Back substitution accumulates num in the divider's numerator
register.

The multiplier is a radix-4 Booth unit with a 34-bit multiplicand. It takes
two bits of the multiplier a cycle, and its first digit is taken in the
cycle that loads it, so products of one digit count can follow each other
without a gap.

.. list-table::
   :header-rows: 1

   * - product
     - multiplier operand
     - digits
   * - t^2, (256 - t)^2, t^3, (256 - t)^3, beta1 and beta2 parts, w Bj, w x,
       w Bi Bj, w Bi x
     - 12 bits
     - 6
   * - f U[k][j]
     - U, 34 bits
     - 17
   * - f bh[k]
     - bh, 48 bits
     - 24
   * - U[k][j] C[j]
     - C, 26 bits
     - 13
   * - w min(\|e\|, 64), RMAX WSUM
     - 8 and 10 bits
     - 4 and 5

The basis of a candidate is formed from two squares, because beta0(t) =
beta3(256 - t) and beta2(t) = beta1(256 - t), and beta1(t) = t^2 (3t - 1536)
+ 2^26. Bi = betai >> 16 is then the aligned product plus 1,024 for the two
inner functions.

The divider is radix-2 restoring on magnitudes. A factor f takes 50 steps
and keeps the low 34 bits of the signed quotient. A coefficient takes 26
steps: when num >> 26 is not below U[k][k] the quotient is at least 2^26
and is clamped at once. The divider also reports a divisor that is not
positive, which marks the system singular. It tests the divisor in the cycle
after the start, on its own register, not on the read port.

Gap work
~~~~~~~~

The gap work is counted from the cycle after the write of band 255 to the
cycle in which ``tip_done`` is high. The schedule is fixed, so the count
below is exact. The unit testbench measures it with every band filled.

.. list-table::
   :header-rows: 1

   * - step
     - work
     - cycles
   * - request
     - the candidate is registered before it reaches the solve
     - 1
   * - last band
     - 25 products of 6 digits, 9 cycles each
     - 225
   * - normalisation
     - diagonal maximum 8, shift 1, 35 entries streamed 37
     - 46
   * - elimination
     - 15 factors of 56, 28 row updates of 20, 15 right-hand updates of 27
     - 1,805
   * - back substitution
     - 7 quotients of 32 with the load of num, 15 products of 17
     - 479
   * - tip search
     - seed request 1, four spans of 7 + 256, then residual 10, limit 6,
       decision 1
     - 1,070
   * - result
     - every result register written at the end of the cycle
     - 1
   * - ``tip_done``
     - high in the cycle after the result
     - 1
   * - total
     -
     - 3,628

Without a candidate in band 255 the total is 3,403. The next display frame
starts 4,034 cycles after the last candidate at the shortest gap, so the
results and the corridor source are in place 406 cycles early. The corridor
of the next frame is seeded at its display frame start, inside its first
slot, and needs no time in the gap.

Tip search
~~~~~~~~~~

The generator is seeded from the working C and stepped once a cycle through
rows 0 to 1023. The bank entry of band b is read when row 4b comes up, and
the curve value of the candidate's row is taken three cycles later, when the
entry is in place. Each band then yields e, whether it is close and near,
and min(\|e\|, 64).
The residual product starts three cycles after the band's last row and
takes four cycles, which keeps pace with the bands.

Both walks are followed in the same pass. The top walk moves its tip to every
close band until it has seen more than ``TIP.gap`` other bands in a row. The
bottom walk's tip is the first close band after the last such run, which is
where a walk down from b_last stops. The spread check covers the tip band and
the seven band positions before it on the walk, which lie on the walk's own
side of the tip. A seven-bit history gives it for the top walk and a
seven-band window after the start of a run for the bottom walk. An eight-bit
history of near bands gives the near test. The top walk takes it in the band
that stops it, from that band and the ``TIP.gap`` before it. The bottom walk
takes it in the close band that starts a cluster after a long run, from the
``TIP.gap`` + 1 bands before it. Both are counted in the band pass and add no
cycle. A fit with no close band is invalid, whatever ``TIP.min_bands`` is.

Corridor
~~~~~~~~

The generator holds P (56 bits), D1 (50 bits), D2 (42 bits) and D3 (32 bits).
A seed takes seven cycles, counted by a one-hot phase. The request only
loads the phase and the coefficient index. Phases 1 to 4 read c0 to c3 of
the span from registers, one a cycle, with its triple, and phases 2 to 5 sum
P = 2^24 (c0 + 4c1 + c2), a1 = 196608 (c2 - c0), a2 = 768 (c0 - 2c1 + c2)
and a3 = -c0 + 3c1 - 3c2 + c3. Phases 6 and 7 give D1 = a1 + a2 + a3,
D2 = 2a2 + 6a3 and D3 = 6a3, which are the forward differences at t = 0.
A step adds D1 to P, D2 to D1 and D3 to D2. Every value is an exact integer,
so the curve never drifts, and X is P[55:32] clamped to -1,024 to 2,047.

Stage 5's start pulse starts a slot counter and takes the row number. The
configuration copy lands in cycle 1, so the row is started in cycle 2, with a
seed for rows 0, 256, 512 and 768 of a fitted frame and a step for the
others, chosen in cycle 1. X is ready and registered in cycle 9, X - W and
X + W are formed in cycle 10, and ``corr_lo`` and ``corr_hi`` take the
clamped edges at the end of cycle 15, so they hold from cycle 16 to cycle 15
of the next slot. The corridor source (fit or acquisition) is taken at
row 0. The acquisition centre uses a ramp that adds ACQ_BOTTOM - ACQ_TOP once
a row, which equals (ACQ_BOTTOM - ACQ_TOP) r exactly.

The specification allows lo(r) above 1,023 and hi(r) below 0 when the curve
runs more than W outside the frame. The 10-bit ports carry such an empty
corridor as lo = 1,023, hi = 1,022 on the right and lo = 1, hi = 0 on the
left. The back end takes lo > hi as an empty row for both the corridor test
and the spread, so both stay exact.

Drops and resets
~~~~~~~~~~~~~~~~

An abort sets ``tip_valid`` low and ``tip_frame`` to ``abort_frame`` in the
next cycle. When the aborted frame is the one being accumulated, it is
dropped: its later candidates are ignored, no fit runs, the banks do not swap
and the corridor source stays. A frame can also be aborted at the input
while the fit of the frame before it runs. The drop is then the newer event,
so that fit still updates ``tip_x``, ``tip_y``, FIT_COEF, the corridor
source, the banks and READOUT_FRAME, and pulses ``tip_done``, but leaves
``tip_valid`` and ``tip_frame`` as the drop set them. The core reset clears
the control state and the results and selects the acquisition corridor.

Results
~~~~~~~

The unit testbench (``tests/unit/gwe_tracker_tb.sv``) drives stage 5 with
96-cycle slots and writes the candidate streams directly. It checks C of
every non-singular fit, the validity, the tip, FIT_COEF, READOUT_FRAME and
every corridor row of every frame against the fit written out in the
testbench, and C, validity and tip against the project's model. The streams
are a wire over 800 rows with its tip at row 900, a wire from the bottom, a
noise candidate beyond the tip, a near-horizontal wire, a J-hook with spread,
two wires, the limits of both walks (runs of exactly ``TIP.gap`` and one
more, spread exactly seven bands back), every band filled, random entries,
the largest and smallest penalties, a wire leaving the frame, J-tips with
the hook on either side and from the bottom, the near test at its limits (an
empty band or one 64 columns off in the stopping run, ``TIP.gap`` of 0 and
7, a run that reaches band 255), a drop in the
accumulated frame and in the next one, a readout on the edge of the swap and
a core reset in mid-frame. It passes in the simulator and in Verilator, also
from a random start state.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - registers
   * - ``gwe_tracker`` (banks as macros)
     - 16,214
     - 3,395
   * - ``gwe_tracker_solve`` with multiplier and divider
     - 9,180
     - 2,234
   * - ``gwe_tracker_corridor``
     - 3,658
     - 342
   * - ``gwe_tracker_tip``
     - 1,886
     - 410

The figures come from trial synthesis at the slow corner, where the estimate
of the layout meets 8.695 ns with 0.07 ns to spare. The register file holds
1,398 of the registers, with the widths that the arithmetic of the
specification sets. It also has 36 read selects and 36 clock gates.
