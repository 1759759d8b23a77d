signoff-4: both revisions pass
==============================

``make signoff SIGNOFF_JOBS=10 NUM_CORES=8 ECO_SIGNOFF_FLAGS=--record`` on a
clean copy of commit 44bc2c0, about 105 minutes beside other jobs. The base
layout is the one of route-3, and the ECO script ran again on it with the
same result as in eco-1 (46 port buffers added, 92 nets routed again). The
ECO's figures were recorded, since ``runs/signoff.csv`` had no row for it,
and the base's were compared with the recorded ones.

The project's own checks passed in the same run: for the base the clock
report, the scan shift of the routed netlist and the four-state reset
check, and for the ECO the pin-side and budget check, the equivalence with
the base netlist, its clock report and the scan shift of its netlist.

::

   SIGNOFF PASS gwe: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS gwe_eco: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - ECO
   * - setup slack, worst mode and corner
     - +0.922 ns
     - +0.922 ns
   * - hold slack
     - +0.045 ns
     - +0.045 ns
   * - port skew at slow (449 port registers)
     - 
     - 0.083 ns
   * - cell area
     - 1.0645 mm2
     - 1.0652 mm2
   * - wire length
     - 3.131 m
     - 3.151 m
   * - power on the workload
     - 87.6 mW
     - 87.7 mW
   * - disturbance (frozen check)
     - 
     - 0.087%, 46 cells added, none moved or removed
   * - IR drop, worst rail
     - 0.63%
     - 0.63%

In the ECO run the frozen check found no change to the ports, logic, clock
tree, outline, placement of the base cells, or the pins and their order
other than the 46 background pins that the configuration lets move.

Not checked, as in the earlier runs: the kit's density rules, the insides
of the SRAMs, scan mode in the equivalence and RTL comparisons (the scan
shift simulation covers the chains), and the AXI slave's multicycle paths,
which the slave's assertion and the testbench's AXI run cover. The
command's sdc check holds the ECO's background and display ports to the
base budgets, because the specification's limits list them first. The
slack check times them under the ECO constraints, and the floorplan check's
ECO mode holds the constraints to 4.7 and 4.3 ns.
