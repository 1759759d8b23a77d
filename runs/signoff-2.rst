signoff-2: whole sign-off run with recorded figures
===================================================

``make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record NUM_CORES=8`` on a clean
copy of commit 27880a6, about 55 minutes of sign-off after a rebuild from
synthesis to GDS. The rebuilt layout is the one of route-3 at the frozen
outline. The project's own checks passed first: the clock report, the scan
shift simulation of the routed netlist through all eight chains and the
four-state reset check.

::

   SIGNOFF FAIL gwe (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
   figures: bench_mpixels_per_s=111.11 synth_cells=41988 die_area_um2=3.6166e+06 core_area_um2=3.533e+06
   cell_area_um2=1.0645e+06 wire_length_um=3.1307e+06 power_mw=87.623 period_ns=8.695
   setup_slack_ns=0.92208 hold_slack_ns=0.045094 timed_endpoints=45277 exceptions=8
   excepted_endpoints=358 multicycles=3

Every check that judges the design passed, structure included since the
unread address bits were listed. The run wrote its figures to
``runs/signoff.csv``. The one failure is of the pending list itself:

::

   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row gwe:record: remove the row
           note: 14 figures were written to runs/signoff.csv, not compared

We committed the recorded file and removed the row. The next whole run
compares its figures with these.

.. list-table::
   :header-rows: 1

   * - item
     - signoff-1
     - signoff-2
   * - verdict
     - FAIL (structure, record)
     - FAIL (record: stale pending row)
   * - setup slack, worst mode and corner
     - +0.922 ns
     - +0.922 ns
   * - hold slack
     - +0.045 ns
     - +0.045 ns
   * - IR drop, worst rail
     - 0.13% (every strap fed)
     - 0.63% (VDD, strap ends fed)
   * - lines and branches covered
     - 98.85%, 98.23%
     - 98.85%, 98.23%
   * - mutants caught, all and control
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - power on the workload
     - 87.6 mW
     - 87.6 mW

Notes that the run printed and that stay open:

* drc ran the kit's main rules. The density rules were not run, because
  the configuration does not ask for them and the block has no metal fill
  of its own.
* The four multicycle paths of the AXI slave (function-mode SDC, lines 75
  to 78) are not proved by the command. The slave's assertion and the
  testbench's AXI run cover them.
* The mutant survivors are ``column_phase[2]`` stuck at 0 in the scale
  combination, bit 0 of the newest-row select in the line store, bit 9 of
  the stage 0 frame number, and the load condition of the tip walk's
  ``tip_x``.
