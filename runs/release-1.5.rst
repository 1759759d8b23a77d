release-1.5: the five configurations with the filler count mended, with the release bars
=========================================================================================

::

   git clone <repository> gwe && cd gwe && git checkout 76c5634
   make signoff NUM_CORES=8
   make views eco-views grade-views compact-views lp-views NUM_CORES=3
   make views-check-fails grade-pins-fails compact-pins-fails lp-pins-fails NUM_CORES=3

A clean checkout of commit 76c5634, whose RTL has been frozen since
505b1a6, with an empty build folder and the specification's locked limits
beside it. ``make signoff`` rebuilt the five layouts from the RTL from
02:34 UTC, checked that all five synthesized and routed byte for byte to
the hashes of release 1.5 (``runs/release-1.5.netlists.sha256``,
``runs/release-1.5.layouts.sha256``, written from the build of run
stall-1), and started the five release runs at 02:47, with 3 workers each
and 4 for the low-power revision. The project's own checks of the five
ran beside them and passed by 03:02. The retry of the ECO's pending row
followed when the first run ended. Hold at both clock edges and the
low-power revision's mean clock arrival were then read on the release
runs' own extraction, and ``make signoff``
exited 0 at 06:46, after 4 h 12 min, within the 4.5 hours asked for.

A CI run (nice 19) on a clean clone of 76c5634 with an empty HOME shared
the machine from 02:35 at the lowest priority and passed in 228 minutes.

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
     - 02:47:40
     - 06:34:54
     - 227
   * - gwe_lp-release
     - 4
     - 02:47:40
     - 06:22:16
     - 215
   * - gwe_130-release
     - 3
     - 02:47:40
     - 06:31:25
     - 224
   * - gwe_eco-release
     - 3
     - 02:47:40
     - 06:35:57
     - 228
   * - gwe-release
     - 3
     - 02:47:40
     - 06:29:22
     - 222
   * - gwe_eco-retry (``-D revision=base --only sdc``)
     - 3
     - 06:22:16
     - 06:31:57
     - 10

The runs took 44 to 54 minutes longer than in release 1.4 (172 to 214
minutes). The aborts run grew from 1.4 to 6.5 million cycles, which
lengthens every gate-level simulation of it about fourfold, and the CI run
took the machine's idle time throughout. With 4 workers the low-power
revision's run, the longest in release 1.4, ended first.

Each release run ran the bench's twelve runs on the RTL and at gate level
on both netlists, and measured coverage and mutants with them, in all five
configurations.

Verdicts
--------

::

   gwe-release          SIGNOFF PASS gwe: 30 passed; not applicable: frozen, rebuilt, levels, faults
   gwe_eco-release      SIGNOFF PASS gwe_eco: 31 passed; not applicable: rebuilt, levels, faults
   gwe_130-release      SIGNOFF PASS gwe_130: 30 passed; not applicable: frozen, rebuilt, levels, faults
   gwe_compact-release  SIGNOFF PASS gwe_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
   gwe_lp-release       SIGNOFF PASS gwe_lp: 30 passed; not applicable: frozen, rebuilt, levels, faults
   gwe_eco-retry        SIGNOFF PARTIAL gwe_eco (not signed off): 1 passed (sdc, 20 of 20 items)

In every configuration the bench check passed 15 of 15 items (its runs
took 364 to 419 s of processor time), gatesim 24 of 24 (twelve runs on
both netlists, from three random starts and from all ones), coverage
99.06% of lines and 98.37% of branches, and mutants 28 of 30 and 19 of 20,
with the survivors of release 1.4 (``gwe_scale_combine.sv:84``,
``gwe_full_store.sv:45``, ``gwe_tracker_tip.sv:377``). The ECO's pending
row (eco_port_budgets) was retried by its sdc check with the ECO read at
the base budgets: it passed with 20 of 20 items, as it does with the ECO
budgets, so the sign-off command still does not hold the ECO's ports to
their own budgets, and the row stays.

Each configuration ran once with the release bars. The record check
compared each run's figures with ``runs/signoff.csv``, recorded from the
same layouts in run stall-1. The lock check passed inside every run.

Own checks
----------

All passed:

* ``make synth-check``: the five configurations synthesized to their
  release-1.5 netlists; ``gwe_lp`` has 494 clock gates, 72 of them the
  RTL's.
* ``make layout-check``: the five routed DEFs equal release 1.5's.
* base: clock report, scan shift of the routed netlist through all eight
  chains (1,590 cycles), reset check.
* I/O ECO: floorplan check in its mode, equivalence with the base netlist,
  clock report, scan shift.
* speed grade: clock report with the SRAM offsets (0.161 to 0.250 ns at
  slow), floorplan check in its mode, reset check, scan shift, routed
  netlist equal to the RTL, feed points.
* compact derivative: clock report, reset check, utilization 72.7% placed
  and 75.0% routed, feed points, floorplan check in its mode, scan shift,
  routed netlist equal to the RTL.
* low-power revision: reset check, utilization 71.5% placed and 73.8%
  routed, feed points, every clock gate's ``SCE`` on ``scan_en``, floorplan
  check in its mode, scan shift, synthesized and routed netlists equal to
  the RTL with the gates' hints.
* Hold at the fast corner on each release run's extraction, both modes,
  with ``sg13g2_buf_4`` at ``clk`` and with an ideal edge: base +0.0482 and
  +0.0501 ns, I/O ECO +0.0487 and +0.0506 ns, grade +0.1001 ns, derivative
  +0.1132 ns and low-power revision +0.1059 ns (with either edge).
* ``make lp-clock-report`` on the release runs' extraction of the
  revision and of the derivative: mean register arrival 1.546 ns at slow
  and 0.675 ns at fast, +0.048 and +0.022 ns from the derivative's 1.498
  and 0.653 ns, inside 0.05 ns with 0.002 ns to spare at slow.

Figures
-------

From the release runs' ``report.json``:

.. list-table::
   :header-rows: 1

   * - figure
     - ``gwe``
     - ``gwe_eco``
     - ``gwe_130``
     - ``gwe_compact``
     - ``gwe_lp``
   * - synthesized cells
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
   * - static IR drop, worst rail
     - 0.621%
     - 0.621%
     - 0.694%
     - 0.617%
     - 0.554%
   * - release-1.4 setup, hold, power
     - +0.867, +0.052, 87.90
     - +0.859, +0.053, 87.98
     - +0.313, +0.111, 99.66
     - +1.004, +0.092, 87.34
     - +1.035, +0.087, 74.09

All figures equal those recorded from the same layouts in run stall-1. The
ECO added 46 port buffers and moved or removed no cell (0.086%). The
bundles of all five (``make views eco-views grade-views compact-views
lp-views``, 3 threads, after the release runs) passed their checks with
249 pins and 492 arcs in each timing model, antenna figures on 245 pins
and each its release run's summary, and their slow port reports equal
those that the integration notes were written from. Least port slack at
slow: base +1.957 ns, I/O ECO +0.993 ns, grade +0.702 ns, derivative
+1.341 ns, low-power revision +1.628 ns, all on ``bgo_ready``. The views'
failing cases (``make views-check-fails grade-pins-fails
compact-pins-fails lp-pins-fails``) failed as they must in the release
checkout.

Not run
-------

* The kit's density rules; the kit's extra DRC rules, which a release of
  over 10,000 cells leaves out and which have not been run on these
  layouts; the stricter antenna deck on the GDS.
* A top-level router reading the abstracts, and flat timing of the views at
  a top.
* The failing cases of the own checks (``layout-check-fails``,
  ``synth-check-fails``, ``hold-edges-fails``, ``grade-check-fails``,
  ``compact-check-fails``, ``lp-check-fails``, ``eco-check-fails``,
  ``lp-clock-report-fails`` and ``clock-offsets-fails``) ran on the build of
  run stall-1, whose layouts equal these by hash, during the release run,
  and all failed as they must; they were not run again in this checkout.
