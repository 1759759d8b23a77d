signoff-3: base sign-off passes
================================

``make signoff SIGNOFF_JOBS=8 NUM_CORES=8`` on a clean copy of commit
c762b5b, which holds the figures recorded by signoff-2 and no stale pending
row. The layout is the one of route-3 and signoff-2: synthesis ran again and
gave the same netlist, so no layout stage was redone. The project's own
checks passed first (clock report, scan shift of the routed netlist through
all eight chains, four-state reset check). The sign-off command took about
60 minutes beside other jobs.

::

   PASS  slack        36 of 36 items passed, 629 s
   PASS  drc          3 of 3 items passed, 2958 s
           note: density was not checked
   PASS  mutants      2 of 2 items passed, 3522 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_mpixels_per_s=111.11 synth_cells=41988 die_area_um2=3.6166e+06 core_area_um2=3.533e+06
   cell_area_um2=1.0645e+06 wire_length_um=3.1307e+06 power_mw=87.623 period_ns=8.695
   setup_slack_ns=0.92208 hold_slack_ns=0.045094 timed_endpoints=45277 exceptions=8
   excepted_endpoints=358 multicycles=3
   SIGNOFF PASS gwe: 30 passed; not applicable: frozen, rebuilt, levels, faults

The figures equal those of signoff-2, which the record check compared
them with. The four checks that do not apply to this configuration are the
freeze (the base freezes nothing), rebuilt views, hardened levels and
planted faults.

What was not checked, as the run printed it:

* the kit's density rules, which the configuration does not ask for;
* the insides of the kit's SRAMs, which are black boxes to DRC and LVS;
* scan mode in the equivalence and RTL comparisons, which hold
  ``scan_en`` at 0 (the scan shift simulation covers the chains);
* the AXI slave's four multicycle paths, which the command leaves to the
  slave's assertion and the testbench's AXI run.
