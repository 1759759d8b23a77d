# GWE: guidewire enhancement and tip localization engine

GWE takes the fluoroscopy pixel stream (16 bits, 1,024 x 1,024 frames), finds
the guidewire as a dark ridge at two scales with steered second-derivative
filters, fits a cubic B-spline to the ridge once a frame, reports the wire's
tip, and sends the display a temporally filtered image with the wire drawn
over it. It is one flat block in IHP SG13G2 at 115 MHz with 13 single-port
SRAMs, signed off as the level `gwe`.

![routed layout](doc/images/gwe_routed.png)

*Routed layout (run route-3 in `runs/`): six line stores and the
half-resolution stores in the two northern macro rows, suppression and
alignment lines below them, the candidate banks on the south edge, and the
180 x 180 um keep-out at the north-east corner.*

## Status

The RTL is frozen at commit 57804bd, and the outline with it: 2,322.24 x
1,557.36 um, 52.0% of the core less the keep-out, derived in the GWE
specification (Floorplan). Later RTL changes need a reason from a report, a
review or a failing test.

Both revisions are **signed off**. One run of `make signoff` on commit
44bc2c0 (signoff-4) ended in SIGNOFF PASS for the base (`gwe`, 30 checks,
figures compared with the recorded ones) and for the I/O ECO (`gwe_eco`, 30
checks, figures recorded), and the project's own scripts passed in it. The
base had passed alone before (signoff-3, commit c762b5b). Figures come from
commit 44bc2c0 (runs signoff-4, signoff-3, route-3, eco-1 and ir-edge in
`runs/`, all on the same two layouts) unless a row names another run.

| target | limit | measured | run |
| --- | --- | --- | --- |
| setup, slow corner, 5% OCV | 8.695 ns | sign-off worst slack +0.92 ns over both modes and three corners (router +0.96 ns) | signoff-4, route-3 |
| setup, fast corner | met | routed WNS +3.46 ns | route-3 |
| hold, slow and fast | met | sign-off worst slack +0.045 ns (router +0.21 ns slow, +0.05 ns fast) | signoff-4, route-3 |
| throughput | 110 Mpixel/s | 111.11 Mpixel/s | signoff-4, bench workload |
| latency | 8 lines + 64 cycles | 5 lines + 64 cycles, checked on every pixel | bench workload |
| fit in the frame gap | 4,096 cycles | 3,628 cycles with every band filled | tracker unit bench |
| port budgets, base | pixel 3.5, background 3.9, display 3.5, tip 4.3, AXI 8.7 ns | met | signoff-4 |
| cells | about 32,000 first estimated, corrected to 41,988 in the plan | 41,988 synthesized (ceiling 64,000 in the specification's limits) | signoff-4 |
| outline | 3:2 at 52% | 2,322.2 x 1,557.4 um, 52.0% of the core less the keep-out, frozen | place-3 |
| clock insertion and skew | 3.0 ns, 0.6 ns | 1.51 ns and 0.18 ns slow, 0.67 ns and 0.07 ns fast | route-3 |
| static IR drop | 3% a rail | 0.63% VDD, 0.60% VSS, fed at the strap ends | signoff-4, ir-edge |
| DRC and LVS (kit decks) | clean | clean (density rules not run) | signoff-4 |
| coverage | 90% | lines 98.85%, branches 98.23% | signoff-4 |
| mutants | 85% all, 70% control | 27 of 30, 19 of 20, the survivors argued or proved equivalent | signoff-4 |
| power | | 87.6 mW on the workload | signoff-4 |
| ECO port budgets | background 4.7, display 4.3 ns | met: +2.29 ns on `bgi_ready`, +1.05 ns on `bgo_ready`, +3.29 ns on the display at slow; sign-off slack +0.92 ns | eco-1, signoff-4 |
| ECO disturbance | 2% | 46 port buffers added, no cell moved or removed (0.087%) | signoff-4 |

What is closed:

* the specification, the interface specification, the review table and
  the unit notes in `doc/`;
* a bit-exact reference model and a self-checking testbench of eleven runs,
  all passing on the RTL and on both netlists, whose mutant and coverage
  figures are above;
* synthesis, floorplan, power grid, scan swap and stitch (eight chains),
  placement with setup repair, equivalence of the placed netlist with the
  RTL, the early sign-off check and the floorplan check;
* clock tree, routing and GDS with clean router DRC and antenna checks, and
  the clock tree within its insertion and skew limits at both corners;
* the scan shift simulation through all eight chains and the four-state
  reset check, in CI on the placed netlist and in `make signoff` on the
  routed one;
* the whole sign-off command on both layouts (signoff-4, SIGNOFF PASS);
* the I/O ECO as a script on the routed base: 46 background pins on the
  east edge below the keep-out, the clock tree held, equivalent to the base
  netlist;
* the hand-off views of both revisions and their pin order for the top
  (`doc/pins_base.csv`, `doc/pins_eco.csv`).

The block is flat, a single level, so flat timing across a hierarchy does
not apply and the IR-drop limit is not shared out between levels.

What is open stands in `signoff/pending`. The cell count is about 10,000
over the requirements' estimate (the tracker), and the specification's cell
limit is twice that estimate. The sign-off command holds the ECO's
background and display ports to the base budgets, because the
specification's limits name them first. Its slack check times them under
the ECO constraints, and `make eco-check` holds those constraints to 4.7
and 4.3 ns. Not run: the kit's density rules, which the configuration does
not ask for, and flat timing of the views at a top.

`make signoff` rebuilds the routed layout, runs the project's own checks on
it (clock report, scan shift of the routed netlist, reset check) and then
the whole sign-off command.

The I/O ECO revision (background buses on the east edge below the
keep-out, budgets of 4.7 ns and 4.3 ns) is a script on the base's routed
database, described in the specification's I/O ECO section. `make signoff`
runs its checks and its own sign-off after the base's.

## Building

`make ci` is the test command; `.ci/run` installs what it needs and calls it.
It runs the sign-off command's lock, design, bench, mutant and coverage checks,
synthesis, the flow through placement, the equivalence proof, the scan shift
simulation of the placed netlist, the four-state reset check, the early
sign-off check and the floorplan check. `make place` stops after placement,
`make gds` goes on to the routed layout and its GDS, `make eco-gds` builds
the I/O ECO on it (`make eco-check` and `make eco-equiv` check it),
`make clock-report` measures the clock tree, and `make picture` and `make route-picture` draw
the layout. `make views` and `make eco-views` write the hand-off views of the
base and the I/O ECO (GDS, abstract, netlist, SPEF, constraints and timing
models at three corners) into `build/views/`, and `make pin-order` and
`make eco-pin-order` the pin order for the top. The GWE integration notes
describe them.

The project needs the installed sign-off command `signoff`, the kit in
`$PDK_ROOT` and the stock flow in `$FLOW_HOME`. The synthesis, layout,
simulation and equivalence tools, their versions and which step each runs
are described in `tools/README.rst`. Build results go to `build/`.
