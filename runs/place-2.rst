place-2: placement with setup repair at N = 6
=============================================

The same flow as place-1 with N = 6 and ``flow/place_repair.tcl`` after
repair_design (repair_timing with a 0.1 ns setup margin, on placement
wires). The RTL was that of place-1.

::

   Floorplan: cells 783409 um2, macros 1018619 um2, core 2291.04 x 1527.12 um,
              die 2311.20 x 1549.80 um, utilization 51.9%
   Design area 2012032 um^2 58% utilization.
   worst slack max 0.38
   tns max 0.00
   worst slack min -0.54

.. list-table::
   :header-rows: 1

   * - figure
     - place-1
     - place-2
   * - WNS (ns)
     - -2.78
     - +0.38
   * - TNS (ns)
     - -219.2
     - 0.0
   * - placed area (mm2)
     - 2.048
     - 2.012

The worst paths left are recovery paths from ``scan_en`` into the reset
pins, which the flow times because it leaves ``scan_en`` free, and SRAM
reads into their capture registers. Nothing was routed.
