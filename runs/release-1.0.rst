release-1.0: both revisions with the release bars
=================================================

::

   git clone <repository> gwe && cd gwe && git checkout 6372717
   make signoff SIGNOFF_JOBS=4 NUM_CORES=8
   make views eco-views NUM_CORES=8

A clean checkout of commit 6372717, with the specification's limits as
copied, and an empty build folder. The make command rebuilt both layouts
from the RTL (synthesis, the flow to GDS and the ECO script), ran the
project's own checks and then the four sign-off runs side by side, which
took about two hours on 15 cores. The views of both revisions followed.

::

   gwe              SIGNOFF PASS gwe: 30 passed; not applicable: frozen, rebuilt, levels, faults
   gwe_eco          SIGNOFF PASS gwe_eco: 31 passed; not applicable: rebuilt, levels, faults
   gwe-release      SIGNOFF PASS gwe: 30 passed; not applicable: frozen, rebuilt, levels, faults
   gwe_eco-release  SIGNOFF PASS gwe_eco: 31 passed; not applicable: rebuilt, levels, faults

The release runs (signoff run --release) allow nothing on the pending
list, so they passed with every check met. The ECO configuration counts 31
checks against signoff-4's 30 because its figures were compared with the
recorded ones this time. The lock, size and goals checks passed on both
configurations with the new limits (cell ceiling 64,000, die area between
3,616,000 and 3,617,000 um2, measured 3,616,564 um2).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - base
     - I/O ECO
   * - clock report (insertion, skew, slow and fast)
     - PASS, 1.509 / 0.178 ns and 0.670 / 0.073 ns
     - PASS, 1.509 / 0.177 ns and 0.670 / 0.073 ns
   * - scan shift of the routed netlist
     - PASS, 8 chains, 1,574 cycles
     - PASS, 8 chains, 1,574 cycles
   * - four-state reset check (RTL)
     - PASS, 13 control outputs known from edge 3
     - 
   * - floorplan check, ECO mode (pin sides, budgets 4.7 and 4.3 ns)
     - 
     - PASS
   * - equivalence with the base netlist
     - 
     - PASS
   * - views check (pins, arcs, antenna figures)
     - PASS, 245 pins with figures
     - PASS, 245 pins with figures

Worst paths
-----------

From the bundles' timing reports (sign-off's extraction at each corner):

::

   mode   corner check    sign-off     bundle  (base)
   func   slow   setup      0.9221     0.9202
   func   fast   hold       0.0451     0.0452
   shift  slow   setup     26.4439    26.4438
   shift  fast   hold       0.0451     0.0452

ECO port paths, worst setup and hold slack of each interface at each corner
(ns, from the ECO bundle's port tables; the background input ``bgo_ready``
has the least setup margin under its 4.7 ns budget):

::

   slow  pixel      setup 4.0408 ns (pix_data[15:0]) hold 0.3399 ns (pix_data[15:0])
   slow  background setup 1.0152 ns (bgo_ready) hold 0.6115 ns (bgo_valid)
   slow  display    setup 3.2513 ns (dsp_line_end) hold 0.3878 ns (dsp_data[15:0])
   slow  tip        setup 2.3178 ns (tip_frame[15:0]) hold 0.5700 ns (tip_irq)
   slow  AXI        setup 5.8657 ns (s_axi_rready) hold 0.3313 ns (s_axi_wstrb[3:0])
   slow  phase/scan setup 1.6383 ns (axi_phase) hold 0.2124 ns (scan_in[7:0])

::

   fast  pixel      setup 4.5725 ns (pix_data[15:0]) hold 0.1110 ns (pix_data[15:0])
   fast  background setup 2.6247 ns (bgo_ready) hold 0.2008 ns (bgo_valid)
   fast  display    setup 3.7985 ns (dsp_line_end) hold 0.1290 ns (dsp_data[15:0])
   fast  tip        setup 3.4934 ns (tip_frame[15:0]) hold 0.1884 ns (tip_irq)
   fast  AXI        setup 7.4144 ns (s_axi_rready) hold 0.0952 ns (s_axi_wstrb[3:0])
   fast  phase/scan setup 3.6411 ns (axi_phase) hold 0.0454 ns (scan_in[7:0])

Against signoff-4
-----------------

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-4, base / ECO
     - release-1.0, base / ECO
   * - setup slack
     - +0.922 / +0.922 ns
     - +0.922 / +0.922 ns
   * - hold slack
     - +0.045 / +0.045 ns
     - +0.045 / +0.045 ns
   * - power on the workload
     - 87.6 / 87.7 mW
     - 87.6 / 87.7 mW
   * - IR drop, worst rail
     - 0.63% / 0.63%
     - 0.63% / 0.63%
   * - coverage, lines and branches
     - 98.85%, 98.23%
     - 98.85%, 98.23%
   * - mutants, all and control
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - ECO disturbance
     - 0.087%
     - 0.087%
   * - wire length
     - 3.131 / 3.151 m
     - 3.131 / 3.151 m

The rebuild from a clean checkout gave the same layouts as before, so every
figure is unchanged.

Not run
-------

* The kit's extra DRC rules, which a release of over 10,000 cells leaves
  out, and its density rules, which the configuration does not ask for.
* The stricter antenna deck on the GDS, and a top-level router or antenna
  check reading the abstract's antenna figures.
* Flat timing of the views at a top.
* The insides of the SRAMs, scan mode in the equivalence and RTL
  comparisons (the scan shift simulation covers the chains), and the AXI
  slave's multicycle paths, which the slave's assertion and the testbench's
  AXI run cover.
* The sign-off command's sdc check holds the ECO's background and display
  ports to the base budgets (the pending row); the floorplan check's ECO
  mode and the slack check stand in.
