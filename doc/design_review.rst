Design review
=============

The plan was reviewed by readers who had only the requirements and the
plan. Each finding below is a case that failed on paper, with the fix now in
the specification and the test or run that must show it closed. Findings
R1 to R15 come from the first review, S1 to S5 from a second review of the
plan. Severity is serious where the engine would give a wrong result in
normal use.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A registered ``bgo_ready`` learns a cycle late whether a word left,
       so ready toggling 1, 0, 1, 1 loses or repeats a word; the same on
       the AXI R and B channels.
     - serious
     - ``bgo_ready``, ``s_axi_rready`` and ``s_axi_bready`` drive only the
       load enables of a two-entry skid buffer; ready outputs stay
       registered.
     - bench runs with ready held high for a frame (every word counted) and
       toggled at random; AXI with RREADY and BREADY high and toggled
   * - R2
     - Candidates stored in raster order fill 256 entries by row 355 and
       lose the lower part of the wire and its tip.
     - serious
     - one slot for each band of four rows, holding the band's strongest
       in-corridor candidate; bands are accumulated as they close.
     - bench: wire over 800 rows with its tip at row 900; cluttered first
       frame
   * - R3
     - A line period that changes between frames moves the latency and cuts
       the fit's time from 4,096 to 1,696 cycles.
     - serious
     - one period for every line of every frame; a change is a format
       error that aborts the frame, keeps the tip stale and resynchronizes
       at the next frame start.
     - bench: blanking changed between frames, recovery one frame later
   * - R4
     - Metal5 runs east-west over the macros, so a clock trunk from the
       south middle cannot cross the macro rows; the real path was about
       3.1 mm.
     - serious
     - vertical channel of about 60 um through the three lower rows, clock
       pin below it, root buffer in band B at the channel.
     - first clock tree: insertion delay and skew at slow and fast from the
       project's own script (not run yet)
   * - R5
     - The background streams had no frame marker, so a reset in mid-frame
       or one late word shifted the stored background for good.
     - serious
     - frame-start flag and frame tag on both streams; a late word makes
       the rest of the frame blend against the raw pixel.
     - bench: ``rst_n`` alone in mid-frame against a DMA that is not reset;
       one-word underflow
   * - R6
     - At 512 cycles of blanking the frame tail and the next frame's head
       both use the half-resolution store for 512 cycles.
     - serious
     - blanking capped at 256 cycles; rows outside the frame padded; write
       pointer runs on across frames; margin table per macro in the
       specification.
     - bench: 256 cycles of blanking with gaps of 4,096 to 4,099
   * - R7
     - x as a function of the row cannot follow a horizontal or hooked
       wire, and gave a valid tip 570 pixels off.
     - serious for that geometry
     - validity needs enough close bands and a small weighted residual; the
       specification states the limit of the model.
     - bench: near-horizontal wire and hooked wire, invalid tip expected
   * - R8
     - A best value of about 20 bits and a 4-bit index do not fit a 16-bit
       line.
     - minor
     - packed formats (12-bit magnitude and index; 11-bit magnitude, index
       and scale bit).
     - model and RTL agree bit for bit on every bench run
   * - R9
     - SRAM input hold was understated (0.91 to 1.11 ns at slow on data and
       mask pins), and its buffers and tie cells were left out of the cell
       estimate.
     - minor
     - per-pin figures from the Liberty files; about 1,500 hold and tie
       cells in the estimate.
     - hold at slow and fast after routing, with the count of hold cells
       (not run yet)
   * - R10
     - The unit table added to 33,000 cells, and odd orientation counts do
       not shrink the steering.
     - minor
     - table rebalanced; the specification records the synthesized count
       for each orientation count tried.
     - first synthesis at the orientation counts around 32,000 cells
   * - R11
     - The fitted curve always ends at a frame edge, so the tip came out at
       row 1,023 for a wire ending at row 600.
     - serious
     - the tip is the end of the run of close bands farthest from the
       entry border, with a tolerance of a few empty bands.
     - bench: wires from the top and the bottom with a noise maximum beyond
       the tip
   * - R12
     - Settings taken at the input frame start changed the previous frame's
       last rows, still leaving the display.
     - minor
     - configuration copied at the display frame start.
     - bench: settings written after ``tip_irq``, previous frame's last
       rows checked
   * - R13
     - A readout across the bank swap mixed two frames, also within one
       48-bit entry.
     - minor
     - banks swap with ``tip_irq``; the high half is latched by the low
       read; ``READOUT_FRAME`` gives the bank's frame.
     - bench: readout started at ``tip_irq`` across the next swap
   * - R14
     - Forward differences with 16 fraction bits drift about 21 pixels over
       a span.
     - minor
     - the curve is an integer cubic per span, stepped exactly and seeded
       again at each span.
     - bench: corridor of every row against the model
   * - R15
     - After reset the frame store holds an old image, and the recursive
       filter takes about 35 frames to forget it.
     - minor
     - restart frame after reset, abort, overflow and on request.
     - bench: first frame after reset against a background source holding
       another image
   * - S1
     - A DMA that holds ``bgo_ready`` low for 64 cycles loses about 46
       words without an error, and the background slips by 46 pixels.
     - serious
     - output FIFO of 16 words; on overflow the frame's remaining words are
       sent as filler so it keeps its length, a status bit is set and the
       next frame restarts.
     - bench: overflow with every word counted
   * - S2
     - A J-tip gives a valid tip 30 to 60 rows off. With the shaft stronger
       than the hook, each band keeps the shaft's candidate. With both limbs
       at the largest Mc and the hook on the left, the hook takes the bands
       they share and stops the walk above itself.
     - serious for that geometry
     - each candidate carries the spread of the band's ridge pixels near
       the corridor, and a wide band near the tip makes the fit invalid; a
       walk stopped on TIP.gap + 1 bands that all lie within 64 columns of
       the curve makes the fit invalid.
     - bench: hooked wire and J-tip hooked to the left, invalid tip
       expected
   * - S3
     - After the ECO a background output has 3.735 ns from clock pin to
       port; an insertion delay of 3.0 ns passes the base budget and leaves
       the frozen tree unable to meet the ECO's.
     - serious for the ECO
     - the base tree's background output registers are also timed against
       the ECO budgets, with their insertion delay held near 2.4 ns.
     - clock tree run against both budgets (not run yet)
   * - S4
     - A first background word arriving after its frame started was taken
       for the next frame, leaving the background one frame behind.
     - serious
     - four-bit tag with each flag, counting display frame starts and
       returned by the DMA; a flagged word is kept only for its own frame.
     - bench: late first background word
   * - S5
     - Two wires of equal strength in the acquisition corridor make every
       fit invalid, and a format error reopened the corridor.
     - serious
     - acquisition corridor registers used whenever there is no valid fit;
       a format error keeps the last valid corridor.
     - bench: two wires, invalid until the acquisition corridor narrows

Speed grade
-----------

The speed grade ``gwe_130`` changes the clock and the layout, so it had the
same review. The reading took the requirements, the specification with its
speed-grade section as first proposed at 135 MHz, the proposed limits of the
grade and the run records of release 1.0. Severity is serious where the
grade as proposed would miss a target of the requirements. Run
grade-place-1 is the grade's first placement, and release-1.1 the release
run that signs it off.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - At 135 MHz (7.407 ns) a 512x32 read into its capture register needs
       6.43 x 1.05 + 0.36 + 0.26 = 7.37 ns with the scan flop's setup,
       which leaves under 0.07 ns for the wire and the clock offset. The
       proposal's budget had taken 0.12 ns of setup. The worst path of
       release 1.0 is such a read, 7.77 ns long with derates, setup and
       uncertainty, so it misses by 0.37 ns. The 0.45 ns of early SRAM clock
       that this would need takes the skew over registers and SRAM pins to
       about 0.63 ns, past the 0.6 ns limit.
     - serious
     - The grade runs at 130 MHz (7.692 ns), 0.32 to 0.35 ns above the
       read's floor. The budget uses the scan flop's setup. Capture
       registers are held at the SRAM pins, and each SRAM clock is 0.1 to
       0.3 ns early, counted in the 0.6 ns skew.
     - grade-place-1, with every SRAM read path read, and its clock report
       giving each macro's offset and the skew with the SRAM pins included
   * - G2
     - ``bgo_ready`` drives the load enables of the background output skid
       buffer without a register. With 4.7 ns outside, 135 MHz leaves
       2.45 ns inside the block, and the path took 2.57 ns in the base
       layout and 2.72 ns in the ECO's. The proposal had screened only the
       paths near the worst slack of release 1.0, under the base budgets.
     - serious
     - Every port path is budgeted in ns against the new period.
       ``bgo_ready`` has a row in the budget table (2.73 ns at 130 MHz),
       and the skid buffer and its enable tree are held at the east pins.
     - port tables of the grade at placement (grade-place-1) and at
       sign-off (release-1.1)
   * - G3
     - The proposed limits of the grade gave the AXI4-Lite ports 7.4 ns,
       kinder than the 8.7 ns of the requirements. The grade would then
       pass its sign-off while the chip's fabric uses 8.7 ns.
     - serious
     - The grade's limits keep 8.7 ns over two core cycles. The +5.87 ns
       of release 1.0 on ``s_axi_rready`` becomes about +3.9 ns at
       7.692 ns.
     - the sign-off command's sdc and slack checks on the grade
       (release-1.1)
   * - G4
     - * Release 1.0 met hold at fast by +0.045 ns on the scan inputs and
         the shift paths, where the early SRAM clock does not help.
       * The 256x48 read had no budget.
       * The testbench takes its period from the design description, so on
         the base's description the grade's throughput reads 111.11
         Mpixel/s.
       * An RTL change for the grade would rebuild the base and the ECO,
         whose netlists the chip already holds.
     - minor
     - * The hold margin goes on the port and shift paths that need it, not
         on every end (6,546 hold buffers in route-2).
       * The 256x48 read is in the budget table (about 6.29 ns, 1.89 to
         2.05 ns clock-to-output at fast).
       * The grade has its own design description at 7.692 ns.
       * Such a change is an RTL parameter whose default elaborates to the
         released logic, is proven equivalent to the released netlists and
         is set by the grade alone.
     - * fast hold of both modes with ``sg13g2_buf_4`` and with an ideal
         edge at ``clk`` (release-1.1)
       * 256x48 read paths (grade-place-1)
       * bench throughput at 7.692 ns (release-1.1)
       * base and ECO netlists equivalent to those of release 1.0
         (release-1.1)

Compact derivative
------------------

The compact derivative ``gwe_compact`` lays the released RTL out again in
an outline planned at 65% starting utilization, so its plan had the same
reading. It took the requirements, the specification with its section on
the derivative as first proposed, the floorplan and budgets of release 1.0
and the routed picture of the base. Run compact-trials holds the floorplan
trials at placement and global route, and release-1.2 is the release run
that signs the derivative off.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - With the four macro rows, their halos and 40 um pin channels at
       872.0 um of the core height, the logic bands get 503.9 um against
       662.7 um in the base, 24% less rather than the fifth first planned.
       The free area for logic falls from 2.199 to 1.506 mm2, and the
       routed cells (about 1.063 mm2) would fill 70.6% of it against
       48.3%. The base's tightest global-route tile, at 94% in band A
       between LB1 and LB2, carries the window column nets through a band
       24% lower and scales to about 108 to 124%, so a shrunk copy of the
       base's floorplan would overflow. The proposal's 69% and 45% were
       miscounted.
     - serious
     - The figures are corrected. The floorplan is designed for the
       outline: pin channels sized from the macros' pins (20 um), band
       heights from the placed area of their units, the window column nets
       tried on Metal4 and Metal5, and the placer aiming at 90% tile use.
       The outline is frozen only after a trial placement and global route
       in it with no overflow and no tile above 94%. Failing that, and a
       second different floorplan, the outline is derived again from the
       free area that the trials show the cells need.
     - compact-trials, with the congestion by layer, the tightest tile and
       the placed area of each band for each trial, and the worst paths by
       unit and the port paths of the chosen one
   * - C2
     - The integration notes gave the block the whole 3% of static IR drop,
       while the requirements add the chip's drop and the block's. A
       derivative signed off at 1.0% would meet its own limit while the
       notes left the chip 2.37%, 3.37% in sum. The drop is not expected
       below the base's either: current density rises by about 24% and the
       square of the strap length falls by about 20%, so about 0.63%.
     - minor
     - The derivative's integration notes give the chip its remainder of
       the 3% from the drop measured with the supply fed only at the
       TopMetal2 strap ends, as the base's do.
     - the derivative's IR drop in its sign-off runs, fed at the strap ends
       of ``signoff/gwe_compact_sources.toml`` (release-1.2)

Low-power revision
------------------

The low-power revision ``gwe_lp`` infers clock gates from register enables,
so its plan had one independent reading. It took the requirements, the
specification with its section on the revision as first proposed, its
locked limits, the released synthesis script, scan step and clock-gate
RTL, and the instance power and register list of release 1.2's base, and
traced each enabled register's hold term in the released netlist. Run
lp-place-1 is the revision's first layout and reading by unit, lp-signoff-1
its whole sign-off with ``--record``, and release-1.3 the release run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - About 190 of some 260 enable nets load ten registers or fewer, and
       136 load one (``tip_x`` and the 3- to 11-bit configuration fields
       among them). Gated, they get clocks that the tree builder may leave
       without a tree, which the sign-off clocks check fails, and a gate
       driving nine or ten clock pins breaks the kit's fanout limit of
       eight on clocks; at about 37 fF its output slew is about 0.16 ns at
       typical, over the 150 ps limit at clock pins.
     - serious
     - Gates only for groups of at least 11 register bits
       (``-min_bits 11``). Synthesis splits each group into gates of five
       to eight registers. After the tree every gated clock has a buffer,
       put in by ``flow/post_cts.tcl`` where the tree builder left none.
       The estimate is redone without the small groups.
     - lp-place-1: 414 inferred gates of 5 to 8 registers, 301 bits left
       in small groups, a buffer behind every one of the 486 gates
       (``make scan-gates``), largest slew at a gate output 0.138 ns and
       at a register clock pin 0.103 ns; the electrical and clocks groups
       of lp-signoff-1 and release-1.3
   * - L2
     - The synthesis script puts ``sg13g2_slgcp_1`` under dont-use for
       every configuration. Named as the gate, synthesis stops with an
       error; not named, it gates nothing and the netlist stays at about
       87.3 mW while every other check passes. Freeing the cell in the
       shared script changes the four released netlists, which the
       release runs compare byte for byte.
     - serious
     - Clock gating is a branch of the synthesis script that only
       ``gwe_lp`` selects; it frees the cell, names it and writes the
       hints. ``make synth-check`` holds every configuration's netlist
       to the hashes of the current release and the revision to more gates
       than the RTL's 72, and fails on a changed hash and on the derivative's
       netlist in the revision's place (``make synth-check-fails``).
     - lp-place-1: 486 gates, 414 of them inferred; ``make synth-check``
       in lp-place-1, release-1.3 and release-1.4
   * - L3
     - The gates are inferred before scan exists, and the scan step
       connected ``SCE`` only on the flops that it swaps. A gate left with
       ``SCE`` low opens in shift only when its functional enable is 1,
       which for the tracker and registers is hardly ever, so the chains
       through its registers break. Equivalence and the sign-off command's
       functional checks hold ``scan_en`` at 0 and cannot see it.
     - serious
     - The scan step puts the ``SCE`` of every gate on ``scan_en`` before
       stitching, so the ``scan_en`` tree includes the gates. ``make
       scan-gates`` fails on any gate whose ``SCE`` is not on ``scan_en``,
       and was seen failing on a netlist with one gate's ``SCE`` tied low
       (``make scan-gates-fails``, also in CI on the placed netlist). The
       scan shift simulation of the routed netlist proves the chains.
     - lp-place-1: 486 of 486 gates on ``scan_en`` through 4 to 14
       buffers and inverters; scan shift through all eight chains of the
       routed netlist (lp-signoff-1, release-1.3)
   * - L4
     - The compact derivative's integration notes have the chip clock its
       registers that talk to the block at the block's mean register
       arrival. A gate adds about
       0.185 ns at slow in the released tree, and some 3,000 more
       registers go behind gates. If the mean moves, the block still
       passes its own sign-off, because its budgets count from its own
       mean, but the chip loses that much from the output budgets at slow
       or from hold at fast.
     - serious
     - The rebuilt tree holds the mean register arrival within 0.05 ns of
       the derivative's of the same release, checked by the clock report
       on sign-off's extraction of both (``make lp-clock-report``);
       otherwise the revision is not a drop-in and its integration notes
       give new figures. Buffers at the root of the tree
       (``GWE_CLOCK_ROOT_BUFFERS``) can delay every arrival alike; with the
       RTL of release 1.5 none is needed.
     - the clock report of the routed revision and of the derivative at
       slow and fast on sign-off's extraction (stall-1: +0.048 and
       +0.022 ns)
