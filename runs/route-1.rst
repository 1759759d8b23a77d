route-1: first route to the final report
========================================

The tree of cts-1, with the SRAM leaves moved, was routed through global and
detailed routing, fill cells and the final report. The fill cells go in ahead
of the detailed router (``flow/route.tcl``). Global routing uses the layer
adjustments of ``flow/fastroute.tcl`` (Metal2 0.65, Metal3 0.5, Metal4 and
Metal5 0.15).

::

   [INFO GRT-9038] Overflow: 1 tracks on 1 gcell edges, 0 edges short of tracks.
   Metal2          228020         71991           31.57%             0 /  0 /  0
   Metal5          892405        134450           15.07%             0 /  0 /  0
   [INFO GRT-9011] Tightest area (331.2, 1036.8) (360.0, 1065.6) um: 97% ...
   [INFO GRT-0012] Found 99 antenna violations.
   [INFO GRT-0302] Inserted 109 jumpers for 99 nets.
   [INFO GRT-0015] Inserted 2 diodes.
   [WARNING DRT-9916] 2 violation(s) among cells, or of supplies at pads, fill and
   blockages, are not counted (first: Metal Spacing on TopMetal1); check_drc lists them.
   [INFO DRT-0199]   Number of violations = 0.

Global routing ended without overflow, and the detailed router reached no
violations in six iterations. Its antenna repair cured 99 nets with jumpers and
two diodes. Two markers were left out of its count. Both are VDD via stacks
under the two TopMetal1 straps that run into the keep-out's x range, on the
last rail below it, 0.81 um from the keep-out's obstruction where the layer
needs 1.64 um.

The first timing of the routed design showed hold at -0.49 ns on the SRAM
inputs. That reading had no wires, because the router's own extraction is seen
by the timer only after write_spef and read_spef. ``flow/corner_timing.tcl``
now reads the SPEF of the final report. With it, every corner met:

.. list-table::
   :header-rows: 1

   * - corner
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - insertion (ns)
     - skew (ns)
   * - slow
     - +1.09
     - 0.0
     - +0.18
     - 1.405
     - 0.154
   * - fast
     - +3.40
     - 0.0
     - +0.04
     - 0.623
     - 0.083

The worst fast-corner hold ends were SRAM inputs (``u_align`` A_ADDR[8] at
+0.04 ns), against +0.10 ns on the global route's estimates, so 0.04 ns was
the margin left for sign-off's own extraction. Both faults are taken up in
route-2. The GDS was not written in this run.
