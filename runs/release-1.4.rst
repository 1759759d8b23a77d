release-1.4: the five configurations from the mended RTL, with the release bars
==============================================================================

::

   git clone <repository> gwe && cd gwe && git checkout a027a60
   make signoff NUM_CORES=8
   make views eco-views grade-views compact-views NUM_CORES=3
   make lp-views NUM_CORES=6
   make views-check-fails grade-pins-fails compact-pins-fails lp-pins-fails NUM_CORES=3

A clean checkout of commit a027a60, whose RTL has been frozen since
81ef27b, with an empty build folder and the specification's locked limits
beside it. ``make signoff`` rebuilt the five layouts from the RTL from
18:31 UTC, checked that all five synthesized and routed byte for byte to
the hashes of release 1.4 (``runs/release-1.4.netlists.sha256``,
``runs/release-1.4.layouts.sha256``, written from the build of run
faults-1), and ran the project's own checks of each until 18:50. The five
release runs then went side by side with 3 workers each on 15 cores, and
the retry of the ECO's pending row followed when the first of them ended.
Hold at both clock edges and the low-power revision's mean clock arrival
were then read on the release runs' own extraction, and ``make signoff``
exited 0 at 22:33, after 4 h 2 min. The largest single process used
6.4 GB; at 19:49, with all five runs going, 11 of the machine's 47 GB were
available (one reading, not a sampled peak).

An earlier start of this run, on commit 7ed6022 at 17:54, was stopped after
two minutes, before any sign-off run, so that the sign-off figures of the
new layouts could be recorded first (commit a027a60); the record check
compares each release run with them. Its results are not used. A CI run
(nice 19) on a clean clone of a027a60 with an empty HOME shared the
machine from 18:32 and passed in 23 minutes.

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
     - 18:50:02
     - 21:44:41
     - 175
   * - gwe_lp-release
     - 3
     - 18:50:02
     - 22:23:37
     - 214
   * - gwe_130-release
     - 3
     - 18:50:02
     - 21:47:19
     - 177
   * - gwe_eco-release
     - 3
     - 18:50:02
     - 21:43:50
     - 174
   * - gwe-release
     - 3
     - 18:50:02
     - 21:42:04
     - 172
   * - gwe_eco-retry (``-D revision=base --only sdc``)
     - 3
     - 21:42:04
     - 21:49:56
     - 8

The runs took about 45 minutes longer than in release 1.3 (127 to 130
minutes), because the bench has a twelfth run and two of its runs grew,
and the machine also carried, from 21:52, gate-level runs of the aborts
run on three netlists (below) and the four bundles' views.

Verdicts
--------

::

   gwe-release          SIGNOFF PASS gwe: 30 passed; not applicable: frozen, rebuilt, levels, faults
   gwe_eco-release      SIGNOFF PASS gwe_eco: 31 passed; not applicable: rebuilt, levels, faults
   gwe_130-release      SIGNOFF PASS gwe_130: 30 passed; not applicable: frozen, rebuilt, levels, faults
   gwe_compact-release  SIGNOFF PASS gwe_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
   gwe_lp-release       SIGNOFF PASS gwe_lp: 30 passed; not applicable: frozen, rebuilt, levels, faults
   gwe_eco-retry        SIGNOFF PARTIAL gwe_eco (not signed off): 1 passed (sdc, 20 of 20 items)

Each configuration ran once with the release bars. The record check
compared each run's figures with ``runs/signoff.csv``, recorded from the
same layouts in run faults-1, and passed. The lock check passed inside
every run. The ECO's pending row (eco_port_budgets) was retried by its sdc
check with the ECO read at the base budgets: it passed with 20 of 20
items, as it does with the ECO budgets, so the sign-off command still does
not hold the ECO's ports to their own budgets, and the row stays.

The base and the I/O ECO ran the bench's twelve runs. The grade, the
derivative and the low-power revision read ``design_130.json`` and
``design_compact.json``, which still listed eleven, without the aborts
run, so their bench, gatesim, coverage and mutant checks ran those eleven
(coverage 98.78% of lines and 98.15% of branches, 27 of 30 and 19 of 20
mutants, against 99.06%, 98.37%, 28 of 30 and 19 of 20 with the twelve).
The mutant that the aborts run catches and they missed is the tag of the
second pending flag (``gwe_bg_output.sv:117``). Commit dadcf94 adds the
run to both files. The aborts run alone then passed the sign-off command's
gatesim check on the synthesized and routed netlists of the three, from
three random starts and from all ones, with a scratch configuration that
lists only that run, in the build of run faults-1 (equal netlists by
hash): ``PASS gatesim 2 of 2 items`` each, in 466, 466 and 582 s. A whole
sign-off of those three with the twelve runs was not run.

Own checks
----------

All passed:

* ``make synth-check``: the five configurations synthesized to their
  release-1.4 netlists; ``gwe_lp`` has 494 clock gates, 72 of them the
  RTL's.
* ``make layout-check``: the five routed DEFs equal release 1.4's.
* base: clock report, scan shift of the routed netlist through all eight
  chains (1,590 cycles), reset check.
* I/O ECO: floorplan check in its mode, equivalence with the base netlist,
  clock report, scan shift.
* speed grade: clock report with the SRAM offsets (0.124 to 0.245 ns at
  slow), floorplan check in its mode, reset check, scan shift, routed
  netlist equal to the RTL, feed points.
* compact derivative: clock report, reset check, utilization 72.7% placed
  and 74.9% routed, feed points, floorplan check in its mode, scan shift,
  routed netlist equal to the RTL.
* low-power revision: reset check, utilization 71.5% placed and 73.8%
  routed, feed points, every clock gate's ``SCE`` on ``scan_en``, floorplan
  check in its mode, scan shift, synthesized and routed netlists equal to
  the RTL with the gates' hints.
* Hold at the fast corner on each release run's extraction, both modes,
  with ``sg13g2_buf_4`` at ``clk`` and with an ideal edge: base +0.0522 and
  +0.0541 ns, I/O ECO +0.0525 and +0.0544 ns, grade +0.1108 ns, derivative
  +0.0923 and +0.0941 ns, low-power revision +0.0867 ns (with either
  edge).
* ``make lp-clock-report`` on the release runs' extraction of the
  revision and of the derivative: mean register arrival 1.583 ns at slow and 0.681 ns
  at fast, +0.010 and +0.007 ns from the derivative's 1.573 and 0.674 ns;
  insertion up to 1.702 and 0.728 ns, skew 0.406 and 0.171 ns with the
  SRAM clock pins; largest slew at a gate output 0.155 ns.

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
     - 42,727
     - 42,727
     - 42,726
     - 42,750
     - 37,523
   * - setup at slow (ns)
     - +0.867
     - +0.859
     - +0.313
     - +1.004
     - +1.035
   * - hold at fast (ns)
     - +0.052
     - +0.053
     - +0.111
     - +0.092
     - +0.087
   * - power on the workload (mW)
     - 87.90
     - 87.98
     - 99.66
     - 87.34
     - 74.09
   * - static IR drop, worst rail
     - 0.614%
     - 0.614%
     - 0.689%
     - 0.600%
     - 0.563%
   * - release-1.3 power (mW)
     - 87.62
     - 87.70
     - 99.14
     - 87.26
     - 73.82

The ECO added 46 port buffers and moved or removed no cell (0.085%). The
bundles of all five (``make views eco-views grade-views compact-views
lp-views``) have 249 pins with 492 arcs in each timing model, each with
its release run's summary, and their port reports equal those of run
faults-1. The views' failing cases failed as they must. Least port slack at slow:
base +1.807 ns (``bgo_ready``), I/O ECO +0.859 ns (``bgo_ready``), grade
+0.736 ns (``bgo_ready``), derivative +1.608 ns (``bgo_ready``),
low-power revision +1.606 ns (``bgo_ready``).

The compact derivative's mean register arrival on sign-off's extraction is
1.573 ns at slow and 0.674 ns at fast, 0.119 and 0.038 ns later than in
releases 1.2 and 1.3; the integration notes give the new figures.

Not run
-------

* The kit's density rules; the kit's extra DRC rules, which a release of
  over 10,000 cells leaves out and which have not been run on these
  layouts; the stricter antenna deck on the GDS.
* A top-level router reading the abstracts, and flat timing of the views at
  a top.
* The failing cases of the checks (``compact-check-fails``,
  ``lp-check-fails``, ``synth-check-fails``, ``layout-check-fails``,
  ``grade-check-fails``, ``eco-check-fails``, ``hold-edges-fails``,
  ``REVISION=gwe_lp scan-gates-fails``, ``lp-clock-report-fails``) ran in
  the build of run faults-1 on the same layouts, and all failed as they
  must; they were not run again in this checkout.
* ``make compact-trials``, ``make compact-place-report`` and ``make
  lp-place-report``.
