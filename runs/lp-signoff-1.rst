lp-signoff-1: the low-power revision's first whole sign-off
===========================================================

::

   make REVISION=gwe_lp route gds NUM_CORES=8
   signoff run signoff/gwe_lp.toml --record -j 8 --out build/signoff/gwe_lp
   make lp-own-checks NUM_CORES=4
   make lp-clock-report LP_SIGNOFF=build/signoff/gwe_lp
   make REVISION=gwe_lp hold-edges HOLD_SIGNOFF_SPEF=build/signoff/gwe_lp/parasitics/fast_1p32V_m40C.spef
   make lp-views VIEWS_SIGNOFF_gwe_lp=build/signoff/gwe_lp
   make lp-power-report LP_POWER_RUN=build/signoff/gwe_lp (with the derivative's release-1.2 run)
   make lp-clock-report-fails

Layout B of lp-place-1 (commit e17cd9f: the revision with one buffer at the
clock root), rebuilt to GDS. The sign-off run started at 23:34 UTC and took
81 minutes with 8 workers; its peak memory, with CI running beside it, was
12.9 GB. It wrote the revision's 14 figures to ``runs/signoff.csv``
(commit 1611cb2), which the release runs compare against.

::

   SIGNOFF PASS gwe_lp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every check passed, the kit's DRC deck with its extra rules included (the
density rules were not run). The goals check passed on all four goals:
111.11 Mpixel/s, the die area of 2,914,906 um2, and 73.82 mW against at
most 77.0 mW. The exceptions check notes, as for every configuration, that
the AXI4-Lite multicycle paths rest on the project's own proof (the slave's
assertion and the testbench check).

.. list-table::
   :header-rows: 1

   * - figure
     - ``gwe_lp``
     - ``gwe_compact`` (release-1.2)
   * - power on the workload
     - 73.82 mW
     - 87.26 mW
   * - sequential, clock, macro, combinational
     - 34.87, 13.87, 20.38, 4.70 mW
     - 46.32, 15.06, 20.40, 5.49 mW
   * - static IR drop, worst rail
     - 0.549% (``VSS``; ``VDD`` 0.532%)
     - 0.607%
   * - setup at slow, fast
     - +0.979 ns, +3.025 ns
     - +0.978 ns, +2.928 ns
   * - hold at fast, func and shift
     - +0.089 ns
     - +0.094 ns
   * - mean register arrival, slow and fast
     - 1.470 and 0.654 ns
     - 1.454 and 0.636 ns
   * - clock skew, port registers from the mean, largest clock slew
     - 0.172 ns, 0.049 ns, 66.1 ps
     - 0.239 ns, 0.158 ns, 65.7 ps
   * - synthesized cells, placed cells
     - 36,941, 48,274
     - 42,062, 54,164
   * - cell area, utilization (sign-off)
     - 1.042 mm2, 72.6%
     - 1.074 mm2, 73.7%
   * - wire length, vias
     - 2.753 m, 377,209
     - 2.894 m, 413,621
   * - mutants, control mutants, lines, branches
     - 90%, 95%, 98.85%, 98.23%
     - the same

Own checks
----------

All passed on this layout:

* ``make lp-own-checks``: the four-state reset check; utilization 71.0%
  placed and 73.3% routed; feed points equal to
  ``signoff/gwe_lp_sources.toml`` (17 a supply, the derivative's);
  ``make REVISION=gwe_lp scan-gates`` (486 gates, every ``SCE`` on
  ``scan_en``, a buffer behind every gate); the floorplan check in the
  revision's mode; the scan shift of the routed netlist through all eight
  chains (1,317 and 1,318 flops, 1,574 cycles); the synthesized and the
  routed netlist proved equal to the RTL by eqcheck with the gates' hints
  (``clock_gates: as_enables``).
* ``make lp-clock-report`` on the run's extraction: mean register arrival
  1.470 ns at slow and 0.654 ns at fast, +0.016 and +0.018 ns from the
  derivative's; insertion 1.109 to 1.568 ns and skew 0.459 ns at slow,
  0.507 to 0.691 ns and 0.184 ns at fast, with the SRAM clock pins; largest
  slew at a gate output 0.140 ns.
* ``make lp-clock-report-fails``: the revision laid out without the root
  buffer (layout A) fails it, at 1.304 ns against 1.361 ns on the flow's
  extraction.
* Hold at both clock edges on the run's fast extraction: +0.0894 ns in
  both modes, with ``sg13g2_buf_4`` at ``clk`` and with an ideal edge.
* ``make lp-views``: 249 pins with 492 arcs in each model, antenna figures
  on 245 pins, pins equal to ``doc/pins_compact.csv``.
* ``make lp-power-report``: every instance of both runs found in its
  netlist and unit list; the breakdown stands in the GWE specification
  (Low-power revision) and the integration notes.

Not run here: ``make lp-check-fails`` and ``make lp-pins-fails``, which
read the base's layout and views (they run in the release checkout), and
the density rules and the stricter antenna deck.
