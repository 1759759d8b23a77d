# GWE: guidewire enhancement and tip localization engine

GWE takes the fluoroscopy pixel stream (16 bits, 1,024 x 1,024 frames), finds
the guidewire as a dark ridge at two scales with steered second-derivative
filters, fits a cubic B-spline to the ridge once a frame, reports the wire's
tip, and sends the display a temporally filtered image with the wire drawn
over it. It is one flat block in IHP SG13G2 at 115 MHz with 13 single-port
SRAMs, signed off as the level `gwe`, in a speed grade at 130 MHz, in a
compact derivative at 115 MHz in a 19% smaller die, and in a low-power
revision of that derivative with clock gates inferred by synthesis.

![routed layout](doc/images/gwe_routed.png)

*Routed layout of the base of release 1.5 (run stall-1 in `runs/`, drawn
by `make route-picture`), with the standard cells coloured by unit: six line stores
(LB1 to LB6) and the half-resolution stores (HR0, HR1) in the northern macro
rows, suppression (NMS0, NMS1) and alignment lines below them, the candidate
banks (CAND0, CAND1) on the south edge, and the 180 x 180 um keep-out at the
north-east corner. The background pins are marked on the north edge, where
the I/O ECO moves them away.*

## Status

The block's latest release is **release 1.5**, commit afd110b. The release
run release-1.5 was made on commit 76c5634; the commits up to afd110b
changed only the documents and the run records. The commits after it add
tests, make targets and their records only (run counts-1); the RTL, the
synthesis and layout scripts, the netlists and the layouts are those of
release 1.5, and the figures below come from the runs that each row names.
Each release is named by the commit that carries its record
and the commit its run was made on:

| release | commit | design and release run | record |
| --- | --- | --- | --- |
| 1.0 | 4d4a2d0 | 6372717 | `runs/release-1.0.rst` |
| 1.1 | 71bdbd4 | 2827fa7 | `runs/release-1.1.rst` |
| 1.2 | 9b1c39b | 2926d24 | `runs/release-1.2.rst` |
| 1.3 | 5f10f3a | b32d015 | `runs/release-1.3.rst` |
| 1.4 | c63d78d | a027a60 | `runs/release-1.4.rst` |
| 1.5 | afd110b | 76c5634 | `runs/release-1.5.rst` |

Release 1.5 mends the background output's filler count. A stall of
`bgo_ready` from the tail of one frame across two whole frames wrapped the
count, so two frames' fillers and flags were lost and a later overflow
took a stale flag. The count now holds every filler that can be due, and
every overflowed frame sends all its 1,048,576 words however long the
stall; only a frame whose first word meets two pending flags sends nothing
(GWE specification, Background streams). The aborts run of the top-level
testbench holds such a stall, and it failed on the RTL of release 1.4 and
passes now (run stall-1). The fit still takes 3,628 cycles with every band
filled, and the latency is still 5 lines and 64 cycles.

The RTL is frozen at commit 505b1a6. The outlines are those of the earlier
releases: the base's 2,322.24 x 1,557.36 um, 52.0% of the core less the
keep-out, held by a goal in the specification's limits, and the compact
derivative's, which the low-power revision shares, held by a die-area goal
of 2,914,000 to 2,916,000 um2 in their limits and by the floorplan check.
The I/O ECO is the same script, run again on the new routed base. The
speed grade's flow now puts a buffer stage in front of an SRAM clock pin
that no tree net alone puts 0.1 to 0.3 ns ahead of its capture registers
(commit c152931), which the new tree needed for one SRAM.
`make synth-check` and `make layout-check` hold the five configurations'
synthesized netlists and routed DEFs to the hashes of release 1.5
(`runs/release-1.5.netlists.sha256`, `runs/release-1.5.layouts.sha256`).

All five configurations are **signed off** with the release bars. One run
of `make signoff` on a clean checkout of commit 76c5634 with an empty build
folder (release-1.5) rebuilt the five layouts from the RTL to those
hashes, passed the project's own checks and ended in SIGNOFF PASS for
`gwe`, `gwe_eco`, `gwe_130`, `gwe_compact` and `gwe_lp` with `signoff run
--release`, each with the twelve bench runs. Figures come from that run
unless a row names another; the layouts are those of run stall-1.

| target | limit | base and I/O ECO, 115 MHz | speed grade `gwe_130`, 130 MHz | compact `gwe_compact`, 115 MHz | low-power `gwe_lp`, 115 MHz | run |
| --- | --- | --- | --- | --- | --- | --- |
| setup, slow corner, 5% OCV | period | +0.94 ns at 8.695 ns (ECO +0.94 ns) | +0.25 ns at 7.692 ns, in the tracker's corridor | +0.96 ns at 8.695 ns | +0.90 ns at 8.695 ns | release-1.5 |
| setup, fast corner | met | +3.49 ns (ECO +2.63 ns) | +1.93 ns | +2.79 ns | +2.99 ns | release-1.5 |
| hold at fast, both modes | met with `sg13g2_buf_4` at `clk` and with an ideal edge | base +0.048, +0.050 ns ideal; ECO +0.049, +0.051 ns ideal | +0.100 ns with either edge | +0.113 ns with either edge | +0.106 ns with either edge | release-1.5 |
| throughput | 110 (grade 125) Mpixel/s | 111.11 Mpixel/s | 125.59 Mpixel/s | 111.11 Mpixel/s | 111.11 Mpixel/s | release-1.5, bench workload |
| latency | 8 lines + 64 cycles | 5 lines + 64 cycles, checked on every pixel | the same in cycles | the same | the same | bench workload |
| fit in the frame gap | 4,096 cycles | 3,628 cycles with every band filled | the same | the same | the same | tracker unit bench (faults-1) |
| cells | ceiling 64,000 in the limits, twice the requirements' first estimate of about 32,000 and not a target | 42,671 synthesized | 42,593 synthesized | 42,622 synthesized | 37,624 synthesized, 494 clock gates | release-1.5 |
| outline | 3:2; base 52%, die area 3,616,000 to 3,617,000 um2; compact planned at 65% | 2,322.2 x 1,557.4 um (3,616,564 um2), frozen | the same | 2,084.16 x 1,398.60 um (2,914,906 um2), 64.8%, frozen after the trials | the derivative's, frozen | compact-trials |
| global route before detailed routing | no overflow, no tile above 94% (compact) | no overflow, tightest tile 94% | no overflow, 88% | no overflow, 91% | no overflow, 93% | stall-1 |
| utilization of the core less the keep-out | | 58.4% placed, 59.8% routed | | 72.7% placed, 75.0% routed | 71.5% placed, 73.8% routed | release-1.5 |
| clock insertion and skew, registers and SRAM pins | 3.0 ns, 0.6 ns | 1.53 and 0.17 ns slow, 0.68 and 0.07 ns fast | 1.46 and 0.34 ns slow, 0.65 and 0.17 ns fast | 1.59 and 0.17 ns slow, 0.69 and 0.07 ns fast (sign-off's extraction) | 1.67 and 0.44 ns slow, 0.72 and 0.18 ns fast (sign-off's extraction) | stall-1 |
| SRAM clock ahead of its capture registers | 0.1 to 0.3 ns at slow (grade) | 0.00 to 0.05 ns, not asked | 0.161 to 0.250 ns | not asked | not asked | release-1.5 |
| static IR drop, fed at the strap ends | 3% for chip and block together | 0.62% | 0.69% | 0.62% (chip's remainder 2.38%) | 0.55% (chip's remainder 2.45%) | release-1.5 |
| DRC and LVS (kit decks) | clean | clean (extra and density rules not run) | clean (the same not run) | clean (the same not run) | clean (the same not run) | release-1.5 |
| coverage | 90% | lines 99.06%, branches 98.37% | the same at 7.692 ns | the same | the same | release-1.5 |
| mutants | 85% all, 70% control | 28 of 30, 19 of 20 | the same at 7.692 ns | the same | the same | release-1.5 |
| power on the workload | low-power revision at most 77.0 mW | 88.1 mW (ECO 88.2 mW) | 99.7 mW | 87.8 mW | 74.1 mW | release-1.5 |
| ECO disturbance | 2% | 46 port buffers added, no cell moved or removed | not an ECO | not an ECO | not an ECO | release-1.5 |
| mean register arrival, sign-off's extraction | within 0.05 ns of the derivative's (drop-in) | | | 1.498 and 0.653 ns | 1.546 and 0.675 ns (+0.048, +0.022 ns) | release-1.5 |
| clock gates' test enable | every gate's `SCE` on `scan_en` | 72, the RTL's | 72 | 72 | 494 (`make scan-gates`), chains shifted through them | release-1.5 |
| port budgets | pixel 3.5, background 3.9 (ECO, grade, compact 4.7), display 3.5 (4.3), tip 4.3, AXI 8.7 ns | base least +1.96 ns (`bgo_ready`); ECO `bgo_ready` +0.99 ns | `bgo_ready` +0.70 ns, AXI +3.90 ns | `bgo_ready` +1.34 ns, AXI +5.79 ns | `bgo_ready` +1.63 ns, AXI +6.14 ns | release-1.5 bundles |
| antenna figures on the abstract | every connected pin | 245 pins of 249 | 245 pins of 249 | 245 pins of 249 | 245 pins of 249 | release-1.5 bundles |

What is closed:

* the specification, the interface specification, the review table and
  the unit notes in `doc/`;
* a bit-exact reference model and a self-checking testbench of twelve
  runs, all passing on the RTL and on every netlist, whose mutant and
  coverage figures are above;
* the same twelve runs on the RTL at the orientation counts 7, 8, 9 and 10
  that the top's parameter allows beside the default 6, and the seven unit
  benches, all passing in `make ci` (run counts-1), each failing as it
  must on the sine constant of orientation 1 at N = 10 one step off;
* synthesis, floorplan, power grid, scan swap and stitch (eight chains),
  placement with setup repair, equivalence of the placed netlist with the
  RTL, the early sign-off check and the floorplan check;
* clock tree, routing and GDS with clean router DRC and antenna checks, and
  the clock tree within its insertion and skew limits at both corners;
* the scan shift simulation through all eight chains and the four-state
  reset check, in CI on the placed netlist and in `make signoff` on the
  routed ones;
* the whole sign-off command on the five layouts with the release bars
  (release-1.5);
* the speed grade from the RTL at 7.692 ns, with each SRAM's clock 0.1 to
  0.3 ns ahead of its capture registers;
* the compact derivative from the RTL in its frozen outline (floorplan
  trials in compact-trials), its routed netlist proved equal to the RTL,
  its own feed points and utilization checks;
* the low-power revision from the RTL: clock gates inferred from register
  enables in a branch of synthesis that only it selects, every gate's test
  enable on `scan_en` before stitching, a buffer behind every gate, its
  synthesized and routed netlists proved equal to the RTL with the gates'
  hints, its mean register arrival within 0.05 ns of the derivative's of
  the same release (0.002 ns to spare at slow), 74.10 mW against the goal
  of 77.0 mW;
* the five configurations synthesized and routed byte for byte to the
  hashes of release 1.5, checked in `make signoff`, and the same at 5 and
  at 8 threads;
* hold at the fast corner with the specified driver and with an ideal edge
  at `clk` on every layout, the I/O ECO's included;
* the I/O ECO as a script on the routed base: 46 background pins on the
  east edge below the keep-out, the clock tree held, equivalent to the base
  netlist;
* the hand-off bundle of all five configurations: GDS, abstract with
  antenna figures on every connected pin, netlist, SPEF, constraints, timing
  models at three corners, timing reports by mode, corner and interface,
  the sign-off report, and the pin order for the top (`doc/pins_base.csv`,
  `doc/pins_eco.csv`, `doc/pins_compact.csv`, which the low-power revision
  shares), described in the GWE integration notes.

The block is flat, a single level, so flat timing across a hierarchy does
not apply and the IR-drop limit is not shared out between levels.

The compact derivative's mean register arrival moved again with the new
netlist, to 1.498 and 0.653 ns at slow and fast on sign-off's extraction,
0.075 and 0.021 ns earlier than in release 1.4. A chip that clocks its
registers that talk to the derivative must take these figures (GWE
integration notes, Compact derivative). The low-power revision's tree
needs no buffer at its root to stay within 0.05 ns of the derivative's
mean; the root buffers (`GWE_CLOCK_ROOT_BUFFERS` in `flow/post_cts.tcl`)
ran for it at release 1.3 (commit 5f10f3a) and stay in the flow, unused,
as does the layout without them that the mean-arrival check was first seen
to fail on (at the same commit, `make lp-clock-report-fails`).

What stays open in `signoff/pending` is one row. The sign-off command
holds the ECO's background and display ports to the base budgets, because
the specification's limits name them first and the first entry that
matches binds. Its slack check times them under the ECO constraints, and
`make eco-check` holds those constraints to 4.7 and 4.3 ns. `make
signoff` retries the row by the sdc check with the ECO read at the base
budgets (`-D revision=base --only sdc`); in release-1.5 it still passed,
20 of 20 items. The grade's, the derivative's and
the low-power revision's own limits carry the ECO budgets, so the row does
not touch them.

`make signoff` took 4 h 12 min in release-1.5 (02:34 to 06:46 UTC), within
the 4.5 hours asked for. The aborts run now holds 6.5 million cycles
instead of 1.4 million, and the five release runs took 215 to 228 minutes
side by side, 44 to 54 minutes more than in release 1.4, so the project's
own checks now run beside the release runs and the low-power revision's
run has 4 workers. A CI run on a clean clone of 76c5634 shared the
machine for the whole time at the lowest priority and passed, in 228
minutes there; its time on an idle machine was not measured for this
release.

Known weaknesses of the testbench: its twelve runs take about 430 s of
processor time, against the 40 s that the sign-off command takes as fast,
which makes gate-level simulation and the mutants slow; a dropped frame's
fillers are checked against its display words to within one word, since
the specification does not fix the cycle in which a drop cuts the
background stream; no run reaches the largest filler backlog of close to
three frames; three mutants survive the twelve runs (in the scale
alignment's column phase and the line store's select, as in earlier
draws, and the tip column's load in every cycle but the decision's, which
changes no output that a run can see); the orientation counts other than
6 run on the RTL only, in the simulator, not at gate level and not in the
sign-off command's mutant and coverage checks.

Not run: the kit's density rules, which the configurations do not ask for,
the kit's extra DRC rules, which a release run of over 10,000 cells leaves
out and which have not been run on these layouts, a stricter antenna deck
on the GDS, and flat timing of the views at a top. The abstracts' antenna
figures have not been read by a top-level router.

## Building

`make ci` is the test command; `.ci/run` installs what it needs and calls it.
It runs the sign-off command's lock, design, bench, mutant and coverage checks,
synthesis, the flow through placement, the equivalence proof, the scan shift
simulation of the placed netlist, the four-state reset check, the bench's
twelve runs at the orientation counts 7 to 10 and the seven unit benches
(each with its failing case), the early sign-off check, the floorplan
check, the utilization script's failing case, the placements of the speed grade, the compact derivative and the
low-power revision, the check that the five configurations synthesize to
their release-1.5 netlists (with its failing cases), and the
check that every clock gate of the low-power revision has its test enable
on `scan_en` (with its failing case, a gate whose `SCE` is tied low).

`make place` stops after placement, `make gds` goes on to the routed layout
and its GDS, and `make eco-gds` builds the I/O ECO on it (`make eco-check`
and `make eco-equiv` check it). The speed grade builds from the same RTL
with `make REVISION=gwe_130 gds` (or `make grade-gds`) into `build/gwe_130`,
and `make grade-place-report` reads its endpoints, SRAM reads and ports at
placement against the base.

`make signoff` builds all five layouts, checks that the five
configurations synthesize and route to their release-1.5 netlists and
DEFs, and runs the
project's own checks of each: clock report (with each SRAM's clock
offset), scan shift of the routed netlist and the reset check; the ECO's
pin-side and budget check and its equivalence with the base; the grade's
floorplan check with the ECO's pins and the grade's budgets, the
equivalence of its routed netlist with the RTL and its power feed points;
the same for the compact derivative in its own mode, with its utilization
and its own feed points; and for the low-power revision also its clock
gates' test enables and the equivalence of its synthesized netlist. It
then runs the sign-off command on each of the five configurations with
`--release`, side by side with 3 workers each on 15 cores, longest first,
and then retries the ECO's pending row by its sdc check with the ECO read
at the base budgets (`-D revision=base --only sdc`); `build/signoff/schedule.txt`
logs when each run started and ended. Hold at both clock edges (`make
hold-edges`, `make eco-hold-edges`) and the low-power revision's mean
clock arrival (`make lp-clock-report`) are then read on the release runs'
own extraction of every layout. Logs and reports go to `build/signoff/`.

The compact derivative builds with `make REVISION=gwe_compact gds` (or
`make compact-gds`) into `build/gwe_compact`. `make compact-trials` repeats
its floorplan trials at global route in `build/trials`, `make
compact-place-report` reads its endpoints by unit and its port paths, and
`make compact-check` holds its outline, keep-out, pins and budgets.

The low-power revision builds with `make REVISION=gwe_lp gds` (or `make
lp-gds`) into `build/gwe_lp`. `make lp-place-report` reads its endpoints
and clock gate enables by unit, its port paths and its congestion, `make
lp-check` holds the derivative's outline, keep-out, pins and budgets, `make
REVISION=gwe_lp scan-gates` the gates' test enables, `make lp-clock-report`
its mean register arrival against the derivative's of the same build and
extraction (and `make lp-clock-report-fails` its failing cases), and `make
lp-power-report` its power by group, unit and register class against the
derivative's.

After `make signoff`, `make views`, `make eco-views`, `make grade-views`,
`make compact-views` and `make lp-views` write the hand-off bundles into
`build/views/`,
and `make pin-order`, `make eco-pin-order` and `make compact-pin-order` the
pin order for the top. The grade's bundle must have the pins of
`doc/pins_eco.csv`, and the derivative's and the low-power revision's those
of `doc/pins_compact.csv`.
The GWE integration notes list every file. `make clock-report` measures the
clock tree, `make unit-cells` counts the synthesized cells by unit, and
`make picture`, `make route-picture`, `make eco-picture`, `make
compact-picture` and `make lp-picture` draw the layouts.

The project needs the installed sign-off command `signoff`, the kit in
`$PDK_ROOT`, the stock flow in `$FLOW_HOME` and KLayout's Python module for
the pictures. The synthesis, layout, simulation and equivalence tools, their
versions and which step each runs are described in `tools/README.rst`.
Build results go to `build/`.
