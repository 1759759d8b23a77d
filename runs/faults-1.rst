faults-1: four RTL faults mended, with a top-level test each
===========================================================

Merge commits 525baea (background output, tags, abort compare), 81ef27b
(tip validity) and 697ab9b (testbench). The RTL has been frozen since
81ef27b for release 1.4.

Faults and fixes
----------------

**Fillers cut off by the next frame's flag.** The background output kept one
filler count for every frame and flagged the next filler pushed once pixel
(0, 0) had been replaced, which during a long stall was still one of the
previous frame's fillers. The tag was added at the skid input from the
current display frame. Each FIFO entry now carries the flag and the tag
(21 bits), and a record of two pending flags holds the fillers due ahead of
each and its tag, so the flagged filler follows every filler already due.
A third pending flag, which only display frames killed during one long
stall can cause, drops that frame's words, as the specification states.
About 118 flops were added (64 of them in the FIFO).

**An abort of frame n + 16 cut off the tail of frame n.** The display
stage compared the low four bits of the aborted frame's number with its own.
It now compares all 16 bits, as the front end and the tracker do; no other
compare of frame numbers was short.

**Background tags after 15 aborted frames.** The tag was the low four bits
of the accepted-frame number, which also counts frames that never reach the
display. The tag now counts display frame starts from 0 after ``rst_n``;
a restart frame seeks its own tag and the next frame the previous display
frame's.

**J-tip hooked to the left.** With both limbs at Mc 2,047 the hook takes
the bands it shares with the shaft, and the walk stops on them above the
hook, while the validity rules read only the tip band and the seven before
it. A band is now also near when its candidate lies within 64 columns of
the curve, and a fit whose walk was stopped by TIP.gap + 1 near bands is
invalid. The test runs during the existing band pass, so the fit still
takes 3,628 cycles with every band filled (tracker unit bench).

Tests, before and after
-----------------------

The top-level testbench was changed from the specification and the fault
reports, not from the RTL. Before: the RTL of 5f10f3a with the new
testbench. After: 697ab9b.

.. list-table::
   :header-rows: 1

   * - fault
     - run (frames added)
     - before
     - after
   * - fillers
     - stalls (1)
     - ``background frame 2 has 1046386 words before the next flag, not
       1,048,576``
     - BENCH PASS
   * - abort tail
     - aborts, new (1)
     - ``display row 1022 column 881 of frame 0 missing at edge 1085461``
     - BENCH PASS
   * - tags
     - tracking (0)
     - ``bgo_frame_tag 0 for frame 16, expected 1``, then frame 17 differs
       from the model, matching the blend against frame 0 (tag 0)
     - BENCH PASS
   * - J-tip
     - dma_reset (0)
     - ``J-tip: valid tip at (330, 640), not within 4 columns and 8 rows of
       the real tip (297, 671)``
     - BENCH PASS

Merge 335b390 added to the aborts run three frames dropped at row 7 under
one ``bgo_ready`` hold from frame 0's tail, so that two flagged fillers are
pending when the third frame's display starts (31,794 edges more). The run
passes on the new RTL; with the second pending flag's tag inverted by hand
it fails with ``bgo_frame_tag 13 for frame 18, expected 2 (display frame
starts since rst_n)``.

The format run also failed before, but only on the new tag rule (frames 2
to 10 sent tags 2 to 10 where 1 to 5 are now expected); all its other
checks passed. The other seven runs passed before and after.

Unit benches:

* back end (``gwe_back_tb``, 24 frames): fails on the old RTL with 227,843
  errors, and with each of the three mends reverted alone (first errors: a
  flagged filler with tag 6 among frame 15's fillers; frame 13's display
  stopped by abort 34; frame 12 tagged 1 and frame 13 blended against frame
  11); passes on the new RTL.
* model (``gwe_model_tb``, 402 checks) and tracker (``gwe_tracker_tb``,
  43,531 checks, worst gap work 3,628 cycles): the J-tip example, its
  mirror entering from the bottom and 24 random hooks (U 24 to 40 pixels,
  hooks 48 to 80 rows, both sides) are all invalid. The old rule gave 11 of
  14 left hooks a valid tip 26 to 55 pixels off (18 model checks and 7
  tracker checks fail on the old code).

Changed test scenes: the near rule made two unit-bench frames invalid. The
model bench's wire frame, whose old tip lay 30 pixels short of the wire's
end, is now expected invalid, and the next frame is given that frame's
curve as its corridor so that it keeps its expected values. The tracker
bench's steep wire had candidates pinned to column 1,023 past the frame's
edge, which now stop the walk on near bands; those bands were removed, so
that the wire still gives a valid tip at the edge. No frame of the
top-level bench changed verdict.

Layouts
-------

All five configurations were laid out again from the new RTL in one build
folder with ``make NUM_CORES=8`` (base, I/O ECO script on the new routed
base, grade, derivative, low-power revision), and their synthesized
netlists and routed DEFs give the hashes of release 1.4
(``runs/release-1.4.netlists.sha256``, ``runs/release-1.4.layouts.sha256``).
The router's flow-level timing on its own extraction, in ns:

.. list-table::
   :header-rows: 1

   * - configuration
     - synthesized cells
     - setup at slow
     - hold at slow
     - hold at fast
   * - ``gwe``
     - 42,740
     - +0.98
     - +0.27
     - +0.07
   * - ``gwe_eco``
     - the base's
     - +0.91
     - +0.27
     - +0.07
   * - ``gwe_130``
     - 42,739
     - +0.32
     - +0.34
     - +0.11
   * - ``gwe_compact``
     - 42,763
     - +1.01
     - +0.26
     - +0.09
   * - ``gwe_lp``
     - 37,536, 494 clock gates
     - +1.06
     - +0.34
     - +0.11

Router DRC and antenna checks were clean on all five. The base grew by 752
cells (41,988 before), most of them in the background output's record of
pending flags and its wider FIFO.

Two own checks failed on the first layouts, and one make rule was wrong:

* The grade's clock report: ``FAIL: SRAM clock offsets outside 0.1 to 0.3
  ns at slow: u_front.u_line_store.u_line[2].u_macro 0.305``. The flow had
  settled that offset at 0.279 ns on estimated wires, and routing moved
  the offsets by -0.006 to +0.026 ns. The flow now settles them inside
  0.12 to 0.27 ns; that SRAM's offset is 0.129 ns after the tree, and the
  grade's own checks pass.
* The low-power revision's mean clock arrival: 1.579 and 0.687 ns at slow
  and fast on the flow's extraction, against the derivative's 1.361 and
  0.596 ns of release 1.2. The derivative's own tree now arrives later
  too, at 1.471 and 0.637 ns: with 128 more sinks the tree builder made
  1,440 leaf buffers where it had made 2,394, with 1,782 buffers in 8
  levels where it had 2,837 in 9. Without the root buffer that release
  1.3 put in, the revision's tree lies at 1.485 and 0.646 ns, +0.014 and
  +0.009 ns from the derivative's, so the buffer was left out and the
  check now measures the derivative of the same build with the same
  extraction. It fails against a reference shifted by 0.1 ns and without
  one (``make lp-clock-report-fails``).
* The base's make took a grade, derivative or revision DEF that was
  already in the build folder as up to date, so the first hashes of those
  three were written from DEFs of the earlier layouts. Their make is now
  called for the DEF every time, and the hashes were written again.

Function checks
---------------

``signoff run signoff/gwe.toml --only lock,design,bench,mutants,coverage``
on 697ab9b:

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        15 of 15 items passed, 223 s
   PASS  coverage     3 of 3 items passed, 226 s
   figures: lines 98.78%, branches 98.15%, mutants 27 of 30, control 19 of 20

The twelve runs took 422 s of processor time in all, against 40 s that
the sign-off command takes as fast. The mutant draw changed with the new
RTL text. Of the four survivors two are new:

* ``rtl/gwe_bg_output.sv:117``, the tag of the second pending flag
  inverted. No run then had two flags pending; the aborts run now has
  (merge 335b390), and the same fault put in by hand fails it with
  ``bgo_frame_tag 13 for frame 18, expected 2``.
* ``rtl/gwe_tracker_tip.sv:377``, the register of the tip column loaded in
  every cycle but the one that decides. The walk's columns do not change
  in the cycle before the decision, so the register holds the same value,
  and no run can tell the two apart; the proof did not end within its
  time.

The other two (``gwe_scale_combine.sv:84`` and ``gwe_full_store.sv:45``)
survived in earlier draws as well.

Not covered
-----------

* A dropped frame's fillers are checked against its display words to
  within one word, since the specification does not fix in which cycle a
  drop cuts the background stream (GWE verification, Choices where the
  specification is open).
* An underflow of frame 17 in the tag test is not accepted, although the
  specification allows it; the testbench's frame store returns frame 16's
  words well before they are due.
* A hook whose ridge gives no candidate in one of the TIP.gap + 1 bands past
  the tip band can still give a valid tip inside the wire; the
  specification now says what a valid tip promises.
