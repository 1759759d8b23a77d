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

*Routed layout of the base (run route-3 in `runs/`, drawn by `make
route-picture`), with the standard cells coloured by unit: six line stores
(LB1 to LB6) and the half-resolution stores (HR0, HR1) in the northern macro
rows, suppression (NMS0, NMS1) and alignment lines below them, the candidate
banks (CAND0, CAND1) on the south edge, and the 180 x 180 um keep-out at the
north-east corner. The background pins are marked on the north edge, where
the I/O ECO moves them away.*

## Status

This commit is **release 1.3** of the block. The release run release-1.3
was made on commit b32d015, whose low-power layout has been unchanged since
e17cd9f; later commits changed only the documents, the run records and the
marking of the clock gates in the revision's picture.
Each release is named by the commit that carries its record and the commit
its run was made on:

| release | commit | design and release run | record |
| --- | --- | --- | --- |
| 1.0 | 4d4a2d0 | 6372717 | `runs/release-1.0.rst` |
| 1.1 | 71bdbd4 | 2827fa7 | `runs/release-1.1.rst` |
| 1.2 | 9b1c39b | 2926d24 | `runs/release-1.2.rst` |
| 1.3 | this commit | b32d015 | `runs/release-1.3.rst` |

Release 1.3 adds the low-power revision `gwe_lp`: the frozen RTL
synthesized with clock gates inferred from register enables (414 gates
beside the RTL's 72, groups of 11 bits and more), laid out in the compact
derivative's frozen outline with its pins, budgets, grid and feed points,
so that it can replace the derivative (GWE specification, Low-power
revision). It draws 73.82 mW on the workload against the derivative's
87.26 mW, under the goal of at most 77.0 mW, and its mean register arrival
is held within 0.02 ns of the derivative's by a buffer at its clock root.
The base (`gwe`), the I/O ECO (`gwe_eco`), the speed grade (`gwe_130`) and
the compact derivative (`gwe_compact`) are unchanged: the release run
rebuilt them to the same synthesized netlists and routed DEFs as release
1.2, checked by hash (`make synth-check`, `make layout-check`).

The RTL is frozen at commit 57804bd, and the base's outline with it:
2,322.24 x 1,557.36 um, 52.0% of the core less the keep-out, held by a goal
in the specification's limits. The compact derivative's outline is held the
same way: its limits, and the low-power revision's, carry a die-area goal
of 2,914,000 to 2,916,000 um2, and the floorplan check holds the outline
itself.

All five configurations are **signed off** with the release bars. One run
of `make signoff` on a clean checkout of commit b32d015 with an empty build
folder (release-1.3) rebuilt the five layouts from the RTL, passed the
project's own checks and ended in SIGNOFF PASS for `gwe`, `gwe_eco`,
`gwe_130`, `gwe_compact` and `gwe_lp` with `signoff run --release`. Figures
come from that run unless a row names another.

| target | limit | base and I/O ECO, 115 MHz | speed grade `gwe_130`, 130 MHz | compact `gwe_compact`, 115 MHz | low-power `gwe_lp`, 115 MHz | run |
| --- | --- | --- | --- | --- | --- | --- |
| setup, slow corner, 5% OCV | period | +0.92 ns at 8.695 ns | +0.30 ns at 7.692 ns, on a 512x32 read | +0.98 ns at 8.695 ns | +0.98 ns at 8.695 ns | release-1.3 |
| setup, fast corner | met | +3.48 ns (ECO +2.62 ns) | +1.89 ns | +2.93 ns | +3.02 ns | release-1.3 |
| hold at fast, both modes | met with `sg13g2_buf_4` at `clk` and with an ideal edge | base +0.045, +0.047 ns ideal; ECO +0.045, +0.047 ns ideal | +0.107 ns with either edge, 888 hold pads | +0.094 ns with either edge | +0.089 ns with either edge | release-1.3 |
| throughput | 110 (grade 125) Mpixel/s | 111.11 Mpixel/s | 125.59 Mpixel/s | 111.11 Mpixel/s | 111.11 Mpixel/s | release-1.3, bench workload |
| latency | 8 lines + 64 cycles | 5 lines + 64 cycles, checked on every pixel | the same in cycles | the same | the same | bench workload |
| fit in the frame gap | 4,096 cycles | 3,628 cycles with every band filled | the same | the same | the same | tracker unit bench |
| port budgets | pixel 3.5, background 3.9 (ECO, grade, compact 4.7), display 3.5 (4.3), tip 4.3, AXI 8.7 ns | base least +1.64 ns (`axi_phase`); ECO `bgo_ready` +1.02 ns | `bgo_ready` +0.64 ns, AXI +4.24 ns | `bgo_ready` +1.61 ns, AXI +5.27 ns | `bgo_ready` +1.76 ns, AXI +5.65 ns | release-1.3 |
| cells | ceiling 64,000 in the limits, twice the requirements' first estimate of about 32,000 and not a target; 41,988 in the plan | 41,988 synthesized | 41,995 synthesized | 42,062 synthesized | 36,941 synthesized, 486 clock gates | release-1.3 |
| outline | 3:2; base 52%, die area 3,616,000 to 3,617,000 um2; compact planned at 65% | 2,322.2 x 1,557.4 um (3,616,564 um2), frozen | the same | 2,084.16 x 1,398.60 um (2,914,906 um2), 64.8%, frozen after the trials | the derivative's, frozen | compact-trials |
| global route before detailed routing | no overflow, no tile above 94% (compact) | none, 94% | | none, 92% | none, 91% | route-3, compact-trials, lp-place-1 |
| utilization of the core less the keep-out | | 58.0% placed (place-3), 59.4% routed (route-3) | | 72.3% placed, 74.5% routed | 71.0% placed, 73.3% routed | release-1.3 |
| clock insertion and skew, registers and SRAM pins | 3.0 ns, 0.6 ns | 1.51 and 0.18 ns slow, 0.67 and 0.07 ns fast | 1.53 and 0.35 ns slow, 0.66 and 0.14 ns fast | 1.50 and 0.21 ns slow, 0.66 and 0.10 ns fast | 1.57 and 0.46 ns slow, 0.69 and 0.18 ns fast (sign-off's extraction) | release-1.3 |
| SRAM clock ahead of its capture registers | 0.1 to 0.3 ns at slow (grade) | -0.04 to +0.09 ns, not asked | 0.164 to 0.249 ns | not asked | not asked | release-1.3 |
| static IR drop, fed at the strap ends | 3% for chip and block together | 0.63% | 0.70% | 0.61% (chip's remainder 2.39%) | 0.55% (chip's remainder 2.45%) | release-1.3 |
| DRC and LVS (kit decks) | clean | clean (extra and density rules not run) | clean (the same not run) | clean (the same not run; extra rules clean in compact-signoff-1) | clean (the same not run; extra rules clean in lp-signoff-1) | release-1.3 |
| coverage | 90% | lines 98.85%, branches 98.23% | the same at 7.692 ns | the same | the same | release-1.3 |
| mutants | 85% all, 70% control | 27 of 30, 19 of 20 | 27 of 30, 19 of 20 at 7.692 ns | 27 of 30, 19 of 20 | 27 of 30, 19 of 20 | release-1.3 |
| power on the workload | low-power revision at most 77.0 mW | 87.6 mW (ECO 87.7 mW) | 99.1 mW | 87.3 mW | 73.8 mW | release-1.3 |
| ECO disturbance | 2% | 46 port buffers added, no cell moved or removed (0.087%) | not an ECO | not an ECO | not an ECO | release-1.3 |
| mean register arrival, sign-off's extraction | within 0.05 ns of the derivative's (drop-in) | | | 1.454 and 0.636 ns | 1.470 and 0.654 ns (+0.016, +0.018 ns) | release-1.3 |
| clock gates' test enable | every gate's `SCE` on `scan_en` | 72, the RTL's | 72 | 72 | 486 (`make scan-gates`), chains shifted through them | release-1.3 |
| antenna figures on the abstract | every connected pin | 245 pins of 249 | 245 pins of 249 | 245 pins of 249 | 245 pins of 249 | release-1.3 |

What is closed:

* the specification, the interface specification, the review table and
  the unit notes in `doc/`, with the planned size corrected to the
  synthesized count unit by unit (GWE specification, Planned size);
* a bit-exact reference model and a self-checking testbench of eleven runs,
  all passing on the RTL and on every netlist, whose mutant and coverage
  figures are above;
* synthesis, floorplan, power grid, scan swap and stitch (eight chains),
  placement with setup repair, equivalence of the placed netlist with the
  RTL, the early sign-off check and the floorplan check;
* clock tree, routing and GDS with clean router DRC and antenna checks, and
  the clock tree within its insertion and skew limits at both corners;
* the scan shift simulation through all eight chains and the four-state
  reset check, in CI on the placed netlist and in `make signoff` on the
  routed ones;
* the whole sign-off command on the five layouts with the release bars
  (release-1.3);
* the speed grade from the RTL at 7.692 ns (runs grade-place-1 and
  grade-hold-1);
* the compact derivative from the RTL: five floorplan trials at global
  route with the congestion by layer, the tightest tile and the placed area
  of each band, the worst paths by unit and the port paths (compact-trials);
  20 um pin channels, bands set from the placed area, the placer aiming at
  90% tile use; hold pads on the scan and port paths; its routed netlist
  proved equal to the RTL; its own feed points and utilization checks;
* the low-power revision from the RTL: clock gates inferred from register
  enables in a branch of synthesis that only it selects, every gate's test
  enable on `scan_en` before stitching, a buffer behind every gate, its
  synthesized and routed netlists proved equal to the RTL with the gates'
  hints, its mean register arrival held to the derivative's by a root
  buffer, 73.82 mW against the goal of 77.0 mW (runs lp-place-1 and
  lp-signoff-1), with the power by group, unit and register class;
* the four released configurations synthesized and routed byte for byte as
  in release 1.2, checked by hash in `make signoff`;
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

What is open stands in `signoff/pending`, one row. The sign-off command
holds the ECO's background and display ports to the base budgets, because
the specification's limits name them first and the first entry that
matches binds. Its slack check times them under the ECO constraints, and
`make eco-check` holds those constraints to 4.7 and 4.3 ns. Retried with
sign-off 1.6d in this release, the ECO read with the base budgets still
passed its sdc check, and so it did again in this release's retry
(`make signoff`, `-D revision=base --only sdc`, sign-off 1.6d). The
grade's, the derivative's and the low-power revision's own limits carry the
ECO budgets, so the row does not touch them.

`make signoff` took 2 h 59 min in release-1.3, within the 4.5 hours asked
for, with its memory at most 38.8 GB of the machine's 48 GB. The plain
ECO run, the long pole of release-1.2 (144 minutes), is replaced by the
retry of the pending row by its sdc check, which takes minutes; the five
release runs go side by side with 3 workers each, and the low-power
revision's, whose gate-level simulations run longer with its clock gates,
is now the long pole (163 minutes, against 127 to 130 for the others).

The derivative's die area is a goal in its limits (2,914,000 to
2,916,000 um2), which its frozen outline of 2,914,906 um2 meets. The window column nets were
tried on Metal4 and Metal5 (trial 4), and the layout keeps no such rule,
because the tightest tiles lie elsewhere.

Not run: the kit's density rules, which the configurations do not ask for,
the kit's extra DRC rules in the release runs, which a release of over
10,000 cells leaves out (they ran clean in the plain runs
compact-signoff-1 and lp-signoff-1), a stricter antenna deck on the GDS, and flat timing of
the views at a top. The abstracts' antenna figures have not been read by a
top-level router.

## Building

`make ci` is the test command; `.ci/run` installs what it needs and calls it.
It runs the sign-off command's lock, design, bench, mutant and coverage checks,
synthesis, the flow through placement, the equivalence proof, the scan shift
simulation of the placed netlist, the four-state reset check, the early
sign-off check, the floorplan check, the utilization script's failing case,
the placements of the speed grade, the compact derivative and the
low-power revision, the check that the four released configurations still
synthesize to their release-1.2 netlists (with its failing cases), and the
check that every clock gate of the low-power revision has its test enable
on `scan_en` (with its failing case, a gate whose `SCE` is tied low).

`make place` stops after placement, `make gds` goes on to the routed layout
and its GDS, and `make eco-gds` builds the I/O ECO on it (`make eco-check`
and `make eco-equiv` check it). The speed grade builds from the same RTL
with `make REVISION=gwe_130 gds` (or `make grade-gds`) into `build/gwe_130`,
and `make grade-place-report` reads its endpoints, SRAM reads and ports at
placement against the base.

`make signoff` builds all five layouts, checks that the released
configurations synthesize to their release-1.2 netlists, and runs the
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
its mean register arrival against the derivative's, and `make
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
