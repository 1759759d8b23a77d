compact-signoff-1: first whole sign-off of the compact derivative
=================================================================

::

   make REVISION=gwe_compact gds route
   signoff run signoff/gwe_compact.toml --record -j 10
   make compact-own-checks NUM_CORES=4
   make compact-views VIEWS_SIGNOFF_gwe_compact=build/signoff/gwe_compact

The layout of trial 3 (run compact-trials) routed in detail at commit
8e357af, in the work tree, with the sign-off command's figures recorded in
``runs/signoff.csv`` for the release runs to compare against. The run took
53 minutes with 10 workers, most of it in the mutants.

::

   SIGNOFF PASS gwe_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: bench_mpixels_per_s=111.11 synth_cells=42062 die_area_um2=2.9149e+06 core_area_um2=2.8399e+06
            cell_area_um2=1.0744e+06 wire_length_um=2.894e+06 power_mw=87.256 period_ns=8.695
            setup_slack_ns=0.9776 hold_slack_ns=0.093823

The record check is not applicable in a run that writes the figures. As a
plain run, it ran 862 rules of the kit's DRC deck, the extra rules among
them, with no violation; a release run of over 10,000 cells leaves the
extra rules out (590 rules). The density rules were not run.

.. list-table::
   :header-rows: 1

   * - figure
     - compact derivative
     - base, release-1.1
   * - setup, slow / fast
     - +0.978 / +2.93 ns
     - +0.922 / +3.48 ns
   * - hold, fast
     - +0.094 ns
     - +0.045 ns
   * - power on the workload
     - 87.26 mW
     - 87.6 mW
   * - static IR drop, VDD / VSS, fed at the strap ends
     - 0.588% / 0.607%
     - 0.63% / 0.60%
   * - wire length
     - 2.894 m
     - 
   * - synthesized cells
     - 42,062
     - 41,988
   * - coverage, lines and branches
     - 98.85%, 98.23%
     - 98.85%, 98.23%
   * - mutants caught, all and control
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20

Own checks of the derivative (``make compact-own-checks``), all passed:

* clock report: insertion 1.288 to 1.498 ns and skew 0.210 ns at slow,
  0.563 to 0.659 ns and 0.095 ns at fast, against 3.0 and 0.6 ns
* four-state reset check: 13 control outputs known from edge 3
* utilization of the core less the keep-out: 72.3% placed, 74.5% routed
  (fill cells left out)
* feed points of the routed layout equal to
  ``signoff/gwe_compact_sources.toml`` (17 a supply)
* floorplan check in the derivative's mode: outline, keep-out at
  x = 1,904.16 to 2,084.16 um and y = 1,218.60 to 1,398.60 um, 249 pins
  where ``doc/pins_compact.csv`` puts them, macro orientations, Metal1 to
  Metal5, the ECO's budgets and 8.695 ns
* scan shift of the routed netlist: 8 chains, 1,574 cycles
* equivalence of the routed netlist with the RTL: EQUIVALENT (exit 0)

The synthesis for the derivative reads the constraints with its own
revision, whose background and display budgets are the ECO's, so it gave
42,062 cells against the base's 41,988.

Hold at the fast corner on this run's extraction (``make
REVISION=gwe_compact hold-edges`` with ``HOLD_SIGNOFF_SPEF`` pointing at
it): +0.0938 ns with ``sg13g2_buf_4`` at ``clk`` and with an ideal edge,
in both modes. The views check passed with 249 pins, 492 arcs in each model
and antenna figures on 245 pins, and the pins equal
``doc/pins_compact.csv``.

Not run here: the kit's density rules, the stricter antenna deck, and the
release bars, which release-1.2 applies.
