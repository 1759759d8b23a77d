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

The design is **not signed off**. The first whole run of the sign-off
command on the routed layout (signoff-1) passed 28 checks, among them
slack, DRC, LVS, IR drop and gate-level simulation, and failed two:
structure (two unread AXI address bits, now listed with their reason and
passing) and record (no recorded figures yet), which stands in
`signoff/pending` until the next whole run. Figures come from commit 5ee03c9 (runs place-3 and route-3 in
`runs/`) unless a row names another run.

| target | limit | measured | run |
| --- | --- | --- | --- |
| clock, slow corner | 8.695 ns | routed WNS +0.96 ns, TNS 0 (placed: +1.01 ns, -0.99 ns before setup repair) | route-3, place-3 |
| setup, fast corner | met | routed WNS +3.46 ns | route-3 |
| hold, slow and fast | met | routed +0.21 ns slow, +0.05 ns fast | route-3 |
| throughput | 110 Mpixel/s | 111.11 Mpixel/s | bench workload |
| latency | 8 lines + 64 cycles | 5 lines + 64 cycles, checked on every pixel | bench workload |
| fit in the frame gap | 4,096 cycles | 3,628 cycles with every band filled | tracker unit bench |
| cells | about 32,000 | 42,001 synthesized at 6 orientations | place-3 |
| outline | 3:2 at 52% | 2,322.2 x 1,557.4 um, 52.0% of the core less the keep-out (not frozen) | place-3 |
| clock insertion and skew | 3.0 ns, 0.6 ns | 1.51 ns and 0.18 ns slow, 0.67 ns and 0.07 ns fast | route-3 |
| router DRC and antennas | none | 0 and 0 | route-3 |
| static IR drop | 3% | 0.13% with the grid fed at every strap (edge-fed estimate 1.5%) | signoff-1 |
| DRC and LVS (kit decks) | clean | clean | signoff-1 |
| power | | 87.6 mW on the workload | signoff-1 |
| ECO disturbance | 2% | not run | |

What is closed:

* the specification (`doc/plan.rst`), interface (`doc/interface.rst`),
  review table (`doc/design_review.rst`) and unit notes
  (`doc/microarchitecture.rst`);
* a bit-exact reference model and a self-checking testbench of eleven runs,
  all passing on the RTL in the sign-off bench check, which catch 27 of 30
  general and 19 of 20 control mutants (bars 26 and 14);
* synthesis, floorplan, power grid, scan swap and stitch (eight chains),
  placement with setup repair, equivalence of the placed netlist with the
  RTL, the early sign-off check and the floorplan check;
* clock tree, routing and GDS with clean router DRC and antenna checks, and
  the clock tree within its insertion and skew limits at both corners;
* the scan shift simulation through all eight chains and the four-state
  reset check, both in CI.

`make signoff` rebuilds the routed layout, runs the project's own checks on
it and then the whole sign-off command.

What is open is listed in `signoff/pending` and in `runs/`: the cell count
is about 10,000 over the plan's estimate (the tracker), the outline is not
frozen, coverage is not yet part of CI, the ECO outputs are not yet timed
against the ECO budgets, IR drop with the chip's real feed points has not
been run, and the ECO itself remains.

## Building

`make ci` is the test command; `.ci/run` installs what it needs and calls it.
It runs the sign-off command's lock, design, bench and mutant checks,
synthesis, the flow through placement, the equivalence proof, the early
sign-off check and the floorplan check. `make place` stops after placement,
`make gds` goes on to the routed layout and its GDS, `make clock-report`
measures the clock tree, and `make picture` and `make route-picture` draw
the layout. `make views` and `make eco-views` write the hand-off views of the
base and the I/O ECO (GDS, abstract, netlist, SPEF, constraints and timing
models at three corners) into `build/views/`, and `make pin-order` and
`make eco-pin-order` the pin order for the top. The GWE integration notes
describe them.

The project needs the installed sign-off command `signoff`, the kit in
`$PDK_ROOT` and the stock flow in `$FLOW_HOME`. The synthesis, layout,
simulation and equivalence tools, their versions and which step each runs
are described in `tools/README.rst`. Build results go to `build/`.
