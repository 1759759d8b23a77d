release-1.2: the four configurations with the release bars
==========================================================

::

   git clone <repository> gwe && cd gwe && git checkout 2926d24
   make signoff NUM_CORES=8
   make views eco-views grade-views NUM_CORES=3
   make compact-views NUM_CORES=3
   make compact-trials compact-place-report NUM_CORES=4
   make compact-check-fails NUM_CORES=2

A clean checkout of commit 2926d24, whose design has been unchanged since
072a1b3, with an empty build folder and the specification's locked limits
beside it. ``make signoff`` rebuilt the four layouts from the RTL
(synthesis at 8.695 and 7.692 ns and with the derivative's budgets, the
flow to GDS, the ECO script) and ran the project's own checks of each,
from 14:32 to 14:47 UTC. It then made five sign-off runs: four side by
side with 4, 4, 4 and 3 workers on 15 cores, and the plain ECO run with 3
workers once the first of them ended. The release runs of the base, the
ECO and the grade ended at 16:18 to 16:22, the derivative's at 16:48, and
the plain ECO run, started at 16:18, at 18:42. Hold at both clock edges
was then read on the release runs' fast extraction of all four layouts, and
``make signoff`` exited 0 after 255 minutes. The views, the
trials, the derivative's reading by unit and the derivative check's
failing case ran beside the plain ECO run, from 16:48 to 16:55, all with
exit 0. The project's CI (19 minutes, 8 workers) and the retry of the
pending row below also ran beside it.

At 4 h 15 min the run is a quarter of an hour over the four hours aimed
at. The plain ECO run is the long pole: it starts only when a release run
ends and keeps its 3 workers after the other runs have ended, so from
16:48 most of the machine waited on it (its mutants alone took 26 minutes
after gatesim). Handing it the free workers would shorten the run; that
has not been tried.

An earlier start of this run, on commit 072a1b3, was cut off by a machine
shutdown before its plain ECO run had ended, and its results were lost.
This record is of the whole run made again from the start.

::

   gwe-release          SIGNOFF PASS gwe: 30 passed; not applicable: frozen, rebuilt, levels, faults
   gwe_eco-release      SIGNOFF PASS gwe_eco: 31 passed; not applicable: rebuilt, levels, faults
   gwe_130-release      SIGNOFF PASS gwe_130: 30 passed; not applicable: frozen, rebuilt, levels, faults
   gwe_compact-release  SIGNOFF PASS gwe_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
   gwe_eco              SIGNOFF PASS gwe_eco: 31 passed; not applicable: rebuilt, levels, faults

Each configuration ran once with the release bars (``signoff run
--release``), and the ECO also plainly, since its pending row
(eco_port_budgets) is read only by a plain run; that run is also this
release's retry of the row. The record check compared each release run's
figures with ``runs/signoff.csv`` and passed (16, 17, 16 and 16 items);
the derivative's rows came from run compact-signoff-1 on the same layout.
The lock check passed inside every run (3, 2, 3 and 3 items in the release
runs).

The pending row was also retried on this checkout with the ECO read at the
base budgets (``signoff run signoff/gwe_eco.toml -D revision=base --only
sdc``): the sdc check passed with 20 of 20 items, as it does with the ECO
budgets, so it still does not hold the ECO's ports to their own budgets and
the row stays.

The base, the ECO and the grade are those of release 1.1. Their
routed DEFs are byte for byte those of release-1.1 (``final.def`` md5
40957946... for the base, 86c909a2... for the ECO, 1c9b0b10... for the
grade), and every figure below equals release-1.1's. The derivative's
``final.def`` and ``final.v`` equal those of compact-signoff-1 (md5
7135ae06... and 72d387f2...).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - base
     - I/O ECO
     - speed grade
     - compact derivative
   * - clock report (insertion, skew, slow and fast)
     - PASS, 1.509 / 0.178 ns and 0.670 / 0.073 ns
     - PASS, the base's tree
     - PASS, 1.530 / 0.349 ns and 0.664 / 0.141 ns
     - PASS, 1.498 / 0.210 ns and 0.659 / 0.095 ns
   * - scan shift of the routed netlist
     - PASS, 8 chains, 1,574 cycles
     - PASS, the same
     - PASS, the same
     - PASS, the same
   * - four-state reset check (RTL)
     - PASS, 13 control outputs known from edge 3
     -
     - PASS, the same
     - PASS, the same
   * - floorplan check (outline, keep-out, pins, macros, layers, budgets, period)
     -
     - PASS, ECO mode
     - PASS, grade mode
     - PASS, derivative mode: 249 pins where ``doc/pins_compact.csv`` puts
       them, keep-out at x = 1,904.16 to 2,084.16 um, y = 1,218.60 to
       1,398.60 um, 8.695 ns
   * - equivalence
     -
     - PASS, with the base netlist
     - PASS, routed netlist with the RTL
     - PASS, routed netlist with the RTL
   * - feed points
     - generated
     -
     - PASS, equal to ``signoff/gwe_sources.toml``
     - PASS, equal to ``signoff/gwe_compact_sources.toml``
   * - utilization of the core less the keep-out
     -
     -
     -
     - PASS, 72.3% placed, 74.5% routed
   * - hold at fast, ``sg13g2_buf_4`` at ``clk`` / ideal edge, func and shift
     - PASS, +0.0451 / +0.0470 ns in both modes
     - PASS, +0.0452 / +0.0471 ns in both modes
     - PASS, +0.1071 / +0.1071 ns in both modes
     - PASS, +0.0938 / +0.0938 ns in both modes
   * - views check (pins, arcs, antenna figures)
     - PASS, 245 pins with figures
     - PASS, 245 pins with figures
     - PASS, 245 pins with figures, pins as ``doc/pins_eco.csv``
     - PASS, 245 pins with figures, pins as ``doc/pins_compact.csv``

``make compact-check-fails`` read the base's routed layout in the
derivative's mode, and the check failed on it as it must: die and core
2,322.24 x 1,557.36 um, not the frozen outline; keep-out at x = 2,142.24
to 2,322.24 um, not at 1,904.16; the background pins on the north edge,
not east; 65 pin positions that differ from ``doc/pins_compact.csv``; and
utilization 59.4%, outside 65 to 75%.

Derivative's congestion
-----------------------

``make compact-trials`` repeated the five trials of run compact-trials in
this checkout with the same figures (overflow 1, 0, 0, 0 and 1; tightest
tile 97, 97, 92, 92 and 89%). Trial 3 is the layout:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   Metal2          166445         62177           37.36%             0 /  0 /  0
   Metal3          285219        105845           37.11%             0 /  0 /  0
   Metal4          402020         92769           23.08%             0 /  0 /  0
   Metal5          708276        134794           19.03%             0 /  0 /  0
   Total          1561960        395585           25.33%             0 /  0 /  0
   Tightest area (1483.2, 230.4) (1512.0, 259.2) um: 92% of what detailed routing can fill; 0.0% of the die is above 100%.

Derivative's worst paths
------------------------

From the derivative bundle's timing reports (sign-off's extraction at each
corner):

::

   mode   corner check    sign-off     bundle
   func   slow   setup      0.9776     0.9643
   func   fast   setup      2.9278     2.9278
   func   fast   hold       0.0938     0.0894

The worst setup path at slow is a 512x32 read: ``A_CLK`` of
``u_front.u_line_store.u_line[3].u_macro`` (LB4) at 1.530 ns, ``A_DOUT[27]``
6.77 ns later, into its capture register. The bundle's fast hold is an
output port (``bgo_data``), which the bundle reads more pessimistically than
sign-off (see the integration notes, Timing reports); sign-off's worst hold
is +0.0938 ns on a register. By unit, the 204 endpoints under 1.3 ns in the
routed base read as follows in the derivative (``make
compact-place-report``):

::

   | unit                                  | endpoints | base  | placed | tree  | routed |
   | ridge suppression and corridor        | 38        | +0.96 | +1.03  | +0.94 | +1.01  |
   | frame timer and full-resolution store | 88        | +1.00 | +1.03  | +0.89 | +0.99  |
   | tracker                               | 38        | +1.01 | +1.16  | +1.08 | +1.06  |
   | decimator and half-resolution filter  | 35        | +1.15 | +1.05  | +0.98 | +1.12  |
   | scale alignment                       | 5         | +1.26 | +1.31  | +1.21 | +1.25  |

Derivative's port paths
-----------------------

Worst setup and hold slack of each interface (ns, from the derivative
bundle's port tables against the I/O ECO's budgets; output rows read up to
0.12 ns more pessimistic than sign-off's):

::

   slow  pixel      setup 3.7744 (pix_data[15:0])   hold 0.5765
   slow  background setup 1.6081 (bgo_ready)        hold 0.3410
   slow  display    setup 3.0782 (dsp_valid)        hold 0.3938
   slow  tip        setup 2.2984 (tip_valid)        hold 0.5450
   slow  AXI        setup 5.2680 (s_axi_rready)     hold 0.4432
   slow  phase/scan setup 1.8835 (axi_phase)        hold 0.4082

   fast  pixel      setup 4.4604                    hold 0.2097 (pix_data[15:0])
   fast  background setup 2.9278                    hold 0.0894 (bgo_data[15:0])
   fast  display    setup 3.7133                    hold 0.1385 (dsp_data[15:0])
   fast  tip        setup 3.4615                    hold 0.1859 (tip_irq)
   fast  AXI        setup 7.1807                    hold 0.1442 (s_axi_wdata[31:0])
   fast  phase/scan setup 3.7502                    hold 0.1344 (scan_in[7:0])

Figures against release-1.1
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release-1.1, base / ECO / grade
     - release-1.2, base / ECO / grade
     - release-1.2, compact
   * - period
     - 8.695 / 8.695 / 7.692 ns
     - the same
     - 8.695 ns
   * - die area
     - 3,616,564 um2
     - the same
     - 2,914,906 um2
   * - setup slack
     - +0.922 / +0.922 / +0.298 ns
     - the same
     - +0.978 ns
   * - hold slack
     - +0.045 / +0.045 / +0.107 ns
     - the same
     - +0.094 ns
   * - power on the workload
     - 87.6 / 87.7 / 99.1 mW
     - the same
     - 87.3 mW
   * - static IR drop, worst rail
     - 0.63% / 0.63% / 0.70%
     - the same
     - 0.61% (``VSS``; ``VDD`` 0.59%)
   * - throughput
     - 111.11 / 111.11 / 125.59 Mpixel/s
     - the same
     - 111.11 Mpixel/s
   * - synthesized cells
     - 41,988 / 41,988 / 41,995
     - the same
     - 42,062
   * - coverage, lines and branches
     - 98.85%, 98.23%
     - the same
     - 98.85%, 98.23%
   * - mutants caught, all and control
     - 27 of 30, 19 of 20
     - the same
     - 27 of 30, 19 of 20
   * - DRC violations (kit deck)
     - 0
     - 0
     - 0

Not run
-------

* The kit's extra DRC rules, which a release of over 10,000 cells leaves
  out (on the derivative they ran clean in its plain run
  compact-signoff-1), and the kit's density rules.
* The stricter antenna deck on the GDS, and a top-level router reading the
  abstracts' antenna figures.
* Flat timing of the views at a top.
