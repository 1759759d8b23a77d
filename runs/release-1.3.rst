release-1.3: the five configurations with the release bars
==========================================================

::

   git clone <repository> gwe && cd gwe && git checkout b32d015
   make signoff NUM_CORES=8
   make eco-views grade-views compact-views NUM_CORES=3
   make views compact-pins-fails views-check-fails NUM_CORES=3
   make compact-check-fails lp-check-fails synth-check-fails layout-check-fails NUM_CORES=2
   make lp-views lp-pins-fails NUM_CORES=3
   make REVISION=gwe_lp scan-gates-fails
   make lp-power-report

A clean checkout of commit b32d015, whose low-power layout has been the same
since e17cd9f, with an empty build folder and the specification's locked
limits beside it. ``make signoff`` rebuilt the five layouts from the RTL
from 02:58 UTC, checked that the four released configurations synthesized
and routed byte for byte as in release 1.2, and ran the project's own checks
of each until 03:08. The five release runs then went side by side with 3
workers each on 15 cores, and the retry of the ECO's pending row followed
when the first of them ended. Hold at both clock edges and the low-power
revision's mean clock arrival were then read on the release runs' own
extraction, and ``make signoff`` exited 0 at 05:57, after 179 minutes (2 h 59 min).

Schedule of the sign-off runs (``build/signoff/schedule.txt``):

.. list-table::
   :header-rows: 1

   * - run
     - workers
     - start (UTC)
     - end (UTC)
     - minutes
   * - gwe_compact-release
     - 3
     - 03:08:37
     - 05:16:38
     - 128
   * - gwe_lp-release
     - 3
     - 03:08:37
     - 05:51:52
     - 163
   * - gwe_130-release
     - 3
     - 03:08:37
     - 05:18:10
     - 130
   * - gwe_eco-release
     - 3
     - 03:08:37
     - 05:15:57
     - 127
   * - gwe-release
     - 3
     - 03:08:37
     - 05:18:14
     - 130
   * - gwe_eco-retry (``-D revision=base --only sdc``)
     - 3
     - 05:15:57
     - 05:20:38
     - 5

The builds and own checks took 10 minutes, and hold and the mean arrival 5
after the runs. The machine's memory peaked at 38.8 GB of 48 GB, at 03:21,
while all five runs were in their layout and deck checks (sampled every 15
seconds). The low-power revision's run is the new long pole: its
gate-level simulations of a netlist with 486 clock gates took 8,086 s
against about 6,000 s for the others, and its mutants another 36 minutes
on 3 workers while 12 cores stood idle from 05:21. Giving that run more
workers, or starting it first with 4, would shorten the whole by about half
an hour; that has not been tried. A project CI run (nice 19) shared the
machine from 04:32 to 05:26, and a second CI run from 05:51.

Three earlier starts of this run were stopped, and their results are not
used. The first, on commit 1611cb2, was stopped after 45 minutes when its
routed DEFs of the base, the grade and the derivative were seen to differ
from release 1.2's: the scan step put the RTL gates' ``SCE`` straight on
``scan_en`` in every configuration. Commit 5d93a4a limits that step to a
netlist with inferred gates, which brought all four released DEFs back to
release 1.2's and left the low-power revision's layout as signed off in
lp-signoff-1, and adds ``make layout-check``, which holds the four
released DEFs to their release-1.2 hashes
(``runs/release-1.2.layouts.sha256``). On the stopped build of 1611cb2 the
check failed the grade's and the derivative's DEFs. The starts on 5d93a4a
and 6721fcd were stopped within half an hour, because ``make
layout-check`` ran before the grade's and the derivative's DEFs were
written and failed on "no routed DEF"; commit b32d015 names those DEFs by
paths that make knows at that point, and this run is one whole run of it.

Verdicts
--------

::

   gwe_compact-release  SIGNOFF PASS gwe_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
   gwe_lp-release       SIGNOFF PASS gwe_lp: 30 passed; not applicable: frozen, rebuilt, levels, faults
   gwe_130-release      SIGNOFF PASS gwe_130: 30 passed; not applicable: frozen, rebuilt, levels, faults
   gwe_eco-release      SIGNOFF PASS gwe_eco: 31 passed; not applicable: rebuilt, levels, faults
   gwe-release          SIGNOFF PASS gwe: 30 passed; not applicable: frozen, rebuilt, levels, faults
   gwe_eco-retry        SIGNOFF PARTIAL gwe_eco (not signed off): 1 passed (sdc, 20 of 20 items)

Each configuration ran once with the release bars. The record check
compared each release run's figures with ``runs/signoff.csv`` and passed;
the low-power revision's row came from run lp-signoff-1 on the same
layout. The lock check passed inside every run. The ECO's pending row
(eco_port_budgets) was retried by its sdc check with the ECO read at the
base budgets (``signoff run signoff/gwe_eco.toml -D revision=base --only
sdc``): the sdc check passed with 20 of 20 items, as it does with the ECO budgets, so the sign-off command
still does not hold the ECO's ports to their own budgets, and the row stays.

Own checks
----------

All passed:

* ``make synth-check``: ``gwe``, ``gwe_eco``, ``gwe_130`` and
  ``gwe_compact`` synthesized to their release-1.2 netlists; ``gwe_lp`` has
  486 clock gates, 72 of them the RTL's.
* ``make layout-check``: the four released routed DEFs equal release 1.2's.
* base: clock report, scan shift of the routed netlist through all eight
  chains, reset check.
* I/O ECO: floorplan check in its mode, equivalence with the base netlist,
  clock report, scan shift.
* speed grade: clock report with the SRAM offsets, floorplan check in its
  mode, reset check, scan shift, routed netlist equal to the RTL, feed
  points.
* compact derivative: clock report, reset check, utilization 72.3% placed
  and 74.5% routed, feed points, floorplan check in its mode, scan shift,
  routed netlist equal to the RTL.
* low-power revision: reset check, utilization 71.0% placed and 73.3%
  routed, feed points equal to ``signoff/gwe_lp_sources.toml``, every
  clock gate's ``SCE`` on ``scan_en`` and a buffer behind every gate,
  floorplan check in its mode, scan shift through all eight chains,
  synthesized and routed netlists equal to the RTL with the gates' hints.
* Hold at the fast corner on each release run's extraction, both modes,
  with ``sg13g2_buf_4`` at ``clk`` and with an ideal edge: base +0.0451 and
  +0.0470 ns, I/O ECO +0.0452 and +0.0471 ns, grade +0.1071 ns, derivative
  +0.0938 ns, low-power revision +0.0894 ns (with either edge).
* ``make lp-clock-report`` on the low-power revision's release extraction:
  mean register arrival 1.470 ns at slow and 0.654 ns at fast, +0.016 and
  +0.018 ns from the derivative's 1.454 and 0.636 ns; insertion up to
  1.568 and 0.691 ns, skew 0.459 and 0.184 ns with the SRAM clock pins;
  largest slew at a gate output 0.140 ns.

Low-power revision
------------------

The revision's routed DEF is byte for byte that of lp-signoff-1, and every
figure of its release run equals that run's. The record check passed
against the row that lp-signoff-1 wrote.

Power on the workload (``make lp-power-report``, against the derivative's
release run):

.. list-table::
   :header-rows: 1

   * - group
     - ``gwe_lp`` (mW)
     - ``gwe_compact`` (mW)
     - difference
   * - sequential
     - 34.870
     - 46.317
     - -11.447
   * - clock
     - 13.867
     - 15.056
     - -1.189
   * - macro
     - 20.383
     - 20.396
     - -0.013
   * - combinational
     - 4.699
     - 5.486
     - -0.787
   * - total
     - 73.819
     - 87.256
     - -13.437

By unit: tracker 2.06 against 8.98 mW, frame timer and full-resolution
store 17.14 against 18.70, decimator and half-resolution filter 7.66
against 8.67, ridge suppression 6.61 against 7.43, AXI4-Lite slave and
registers 1.01 against 2.30, clock tree and gates 13.93 against 15.07, the
rest within 0.4 mW. By register class: 2,134 behind the RTL's gates
(1.10 mW), 3,013 behind inferred gates (2.68 mW), 435 enabled on the free
clock (2.06 mW, against 3,405 and 16.04 mW), 4,956 plain (29.03 mW).
The goal of at most 77.0 mW is met with 3.2 mW to spare. Static IR drop
0.532% on ``VDD`` and 0.549% on ``VSS``, which leaves the chip 2.45%.

Worst paths: setup +0.979 ns at slow, on an SRAM read into its capture
register as in the derivative; +3.025 ns at fast. Port paths at slow
against the ECO budgets, from the bundle: pixel +3.726 ns, background
+1.764 ns (``bgo_ready``), display +3.178 ns, tip +2.512 ns, AXI4-Lite
+5.648 ns, phase, reset and scan +2.141 ns; at fast hold +0.115 ns or more.
Congestion is that of the same layout in lp-place-1: no overflow,
tightest tile 91% (the derivative's 92%). ``make lp-views``: 249 pins with
492 arcs in each model, antenna figures on 245 pins, pins equal to
``doc/pins_compact.csv``; ``make lp-pins-fails`` failed on the base's pin
order as it must.

The other configurations against release-1.2
--------------------------------------------

The base, the I/O ECO, the grade and the derivative synthesized and routed
to the same netlists and DEFs as in release 1.2 (``make synth-check``,
``make layout-check``), and every figure of their four release runs'
``report.json`` equals release-1.2's, the run times aside: setup +0.922,
+0.922, +0.299 and +0.978 ns; hold +0.045, +0.045, +0.107 and +0.094 ns;
87.62, 87.70, 99.14 and 87.26 mW; IR drop 0.629%, 0.630%, 0.696% and
0.607%. Their views and pin orders read the same: 249 pins with 492 arcs in
each model and antenna figures on 245 pins in all four bundles, the grade's
pins equal to ``doc/pins_eco.csv`` and the derivative's to
``doc/pins_compact.csv``. The failing cases ``compact-pins-fails``,
``views-check-fails``, ``compact-check-fails``, ``lp-check-fails``,
``synth-check-fails``, ``layout-check-fails`` and ``REVISION=gwe_lp
scan-gates-fails`` all failed as they must, and the targets exited 0.

Not run
-------

* The kit's density rules; the kit's extra DRC rules in the release runs,
  which a release of over 10,000 cells leaves out (they ran clean in
  lp-signoff-1 and compact-signoff-1); the stricter antenna deck on the GDS.
* A top-level router reading the abstracts, and flat timing of the views at
  a top.
* ``make lp-clock-report-fails`` in this checkout; it ran in lp-signoff-1's
  build, where the mean-arrival check failed on layout A as it must.
* ``make compact-trials``, ``make compact-place-report`` and ``make
  lp-place-report``, whose readings are those of compact-trials and
  lp-place-1 on the same layouts.
