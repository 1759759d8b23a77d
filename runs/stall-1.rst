stall-1: fillers of a stall over two whole frames
=================================================

Merge commits 505b1a6 (background output) and 1375f0d (testbench). The
RTL has been frozen since 505b1a6 for release 1.5.

Fault and fix
-------------

The background output counted the fillers still due in 21 bits, and so did
the two flag records for the fillers due ahead of each flag. A hold of
``bgo_ready`` from the tail of one frame across the next two whole frames
puts that frame's rest and two frames of fillers in the count, more than
2,097,152, and the count wrapped. Only the first frame's rest was sent.
The records of the two flagged frames stayed valid with nothing left ahead
of them, so their flags and fillers never left, and the next overflow's
first filler took the older record's stale flag and tag.

The count and the records' distances are now 22 bits. A third pending
flag still drops its frame whole, so at most the rest of one frame and two
flagged frames are due, 3,145,727 fillers, and the count never wraps. The
three flops added are the top bit of the count and of each distance.
Background streams in the specification now says that fillers are kept
however long the stall, and that only a frame whose first word meets two
pending flags sends nothing.

Test, before and after
----------------------

The aborts run of the top-level testbench goes on after its stalled drops
with four frames at the shortest gap. ``bgo_ready`` falls in display row
1022 of frame 21, 480 cycles before the slot of row 1023, and rises 400
cycles after the last display pixel of frame 23. Frame 24 follows at the
shortest gap and is dropped at row 7. The run grew from 1.4 to 6.5 million
cycles.

.. list-table::
   :header-rows: 1

   * - RTL
     - result
   * - release 1.4 (c63d78d)
     - ``BENCH FAIL: bgo_frame_tag 8 for frame 22, expected 6 (display
       frame starts since rst_n)``, then frame 22's background differs
       from the model from row 0 column 0 (frame 24's real words where
       frame 22's fillers are due)
   * - 1375f0d
     - ``BENCH PASS``; ``fillers after the hold: 1518 of frame 21, then
       frames 22 and 23 whole, then frame 24``

Before the fix, frame 21 ended with its 1,518 fillers and frame 24's
first word came next, flagged with tag 8, as a real word. None of the
2,097,152 fillers of frames 22 and 23 left.

The sign-off command's bench check passed all twelve runs on the new RTL
(430 s of processor time in all, the aborts run 67 s). The back end's unit
bench passes unchanged. A scratch bench of the background output alone
(not kept) held ``bgo_ready`` low from 100 cycles into one frame until
after the next two. The count peaked at 3,145,611, the third frame was
dropped by the existing rule, and the others arrived whole with their
tags. The same input on the old RTL lost two frames' fillers and flags.

Layouts
-------

All five configurations were laid out again from the new RTL with
``make gds eco-gds grade-gds compact-gds lp-gds``, first at ``NUM_CORES=5``
and then again from an empty build folder at ``NUM_CORES=8``. Both gave the
same netlists and routed DEFs, whose hashes are those of release 1.5
(``runs/release-1.5.netlists.sha256``, ``runs/release-1.5.layouts.sha256``).
The router's flow-level timing on its own extraction, in ns:

.. list-table::
   :header-rows: 1

   * - configuration
     - synthesized cells
     - setup at slow
     - hold at slow
     - hold at fast
     - tightest tile at global route
   * - ``gwe``
     - 42,684 (42,740)
     - +0.97
     - +0.25
     - +0.06
     - 94%
   * - ``gwe_eco``
     - the base's
     - +0.97
     - +0.25
     - +0.06
     - the base's
   * - ``gwe_130``
     - 42,606 (42,739)
     - +0.26
     - +0.30
     - +0.10
     - 88%
   * - ``gwe_compact``
     - 42,635 (42,763)
     - +0.97
     - +0.35
     - +0.10
     - 91%
   * - ``gwe_lp``
     - 37,637 (37,536), 494 clock gates
     - +0.95
     - +0.29
     - +0.11
     - 93%

The flow's counts of release 1.4 (run faults-1) are in brackets. Global routing ended without
overflow on all five, and the router's DRC and antenna checks were clean.
The counts moved by -0.3% to +0.3%, with three flops added.

Own checks
----------

On the first layouts every own check passed but the speed grade's clock
report: ``FAIL: SRAM clock offsets outside 0.1 to 0.3 ns at slow:
u_tracker.u_bank[1].u_macro 0.037``. The flow had left that SRAM's clock
unsettled: the tree net one level up put the pin 0.32 to 0.35 ns ahead of
its capture registers at every leaf size, and the nets of the next levels
only 0.02 to 0.04 ns. The flow now tries a buffer stage in front of the
pin on such a net (commit c152931). A ``sg13g2_buf_1`` stage put it at
0.235 ns on estimated wires and 0.215 ns after routing. No other SRAM and
no other configuration is touched by the change. The grade's offsets now
lie at 0.161 to 0.250 ns.

Then all own checks of the five passed (``make own-checks
eco-own-checks grade-own-checks compact-own-checks lp-own-checks``):
clock reports, scan shift of each routed netlist through all eight chains
(1,590 cycles), reset checks, floorplan checks in the ECO's, grade's,
derivative's and revision's modes, the ECO's equivalence with the base,
the routed and synthesized netlists equal to the RTL, feed points,
utilization and the revision's clock gate enables.

On the extraction of the record runs below, hold at the fast corner in
both modes, with ``sg13g2_buf_4`` at ``clk`` and with an ideal edge: base
+0.0482 and +0.0501 ns, I/O ECO +0.0487 and +0.0506 ns, grade +0.1001 ns,
derivative +0.1132 ns and low-power revision +0.1059 ns (with either
edge). The low-power revision's mean register arrival is 1.546 ns at slow
and 0.675 ns at fast, +0.048 and +0.022 ns from the derivative's 1.498
and 0.653 ns, inside the 0.05 ns asked for with 0.002 ns to spare at
slow. Both trees arrive earlier than in release 1.4 (derivative 1.573 and
0.674 ns, revision 1.583 and 0.681 ns).

Record
------

``signoff run --record`` on the checks that give the main figures (size,
placement, routing, parasitics, corners, slack, clocks, constrained,
exceptions, power, ir) of each configuration, 2 or 3 workers each, wrote
``runs/signoff.csv``. The first grade run was stopped when its clock report
failed, and the grade's was run again on the new layout.

.. list-table::
   :header-rows: 1

   * - figure
     - ``gwe``
     - ``gwe_eco``
     - ``gwe_130``
     - ``gwe_compact``
     - ``gwe_lp``
   * - sign-off's synthesized cells
     - 42,671
     - 42,671
     - 42,593
     - 42,622
     - 37,624
   * - setup at slow (ns)
     - +0.944
     - +0.944
     - +0.250
     - +0.959
     - +0.899
   * - hold at fast (ns)
     - +0.048
     - +0.049
     - +0.100
     - +0.113
     - +0.106
   * - power on the workload (mW)
     - 88.07
     - 88.16
     - 99.67
     - 87.77
     - 74.10
   * - static IR drop, VDD and VSS
     - 0.621%, 0.596%
     - 0.621%, 0.596%
     - 0.694%, 0.669%
     - 0.617%, 0.613%
     - 0.536%, 0.554%
   * - release 1.4: setup, hold, power
     - +0.867, +0.052, 87.90
     - +0.859, +0.053, 87.98
     - +0.313, +0.111, 99.66
     - +1.004, +0.092, 87.34
     - +1.035, +0.087, 74.09

Not covered
-----------

* No top-level run reaches the largest backlog of close to three frames.
  The aborts run has 2,098,670 fillers due at once.
