compact-trials: floorplan trials of the compact derivative
=========================================================

``make compact-trials`` and ``make compact-place-report`` at commit
56f672f. Each trial placed the synthesized netlist of ``gwe_compact``
(41,988 cells, 0.803 mm2) with scan, repair and the clock tree in the
outline of the GWE specification (Compact derivative), 2,084.16 x
1,398.60 um, and routed it globally with the base's layer adjustments.
Trial 3 is the layout that was then routed in detail. The freeze rule is no
overflow and no tile above the base's 94% (route-3).

.. figure:: ../doc/images/gwe_compact_routed.png
   :alt: routed compact derivative with the cells coloured by unit

   Trial 3 routed (``make compact-picture``), cells coloured by unit, with
   the tightest tile of its global route outlined.

Congestion
----------

.. list-table::
   :header-rows: 1

   * - trial
     - band A (um)
     - Metal2
     - Metal3
     - Metal4
     - Metal5
     - overflow
     - tightest tile
   * - 1: band A 58%
     - 393.12
     - 37.5%
     - 37.9%
     - 22.7%
     - 19.2%
     - 1 track, Metal3
     - 97% at (1656.0, 201.6)
   * - 2: band A 52.7%
     - 355.32
     - 37.6%
     - 36.7%
     - 23.0%
     - 18.9%
     - none
     - 97% at (1497.6, 230.4)
   * - 3: as 2, placer aiming at 90%
     - 355.32
     - 37.4%
     - 37.1%
     - 23.1%
     - 19.0%
     - none
     - 92% at (1483.2, 230.4)
   * - 4: as 3, column nets on Metal4 and Metal5
     - 355.32
     - 37.5%
     - 37.0%
     - 23.1%
     - 19.1%
     - none
     - 92% at (1483.2, 201.6)
   * - 5: as 3, band A 55.6%
     - 374.22
     - 37.5%
     - 37.6%
     - 23.0%
     - 19.2%
     - 1 track, Metal3
     - 89% at (1497.6, 230.4)
   * - route-3 (base)
     - 457.38
     - 31.1%
     - 28.8%
     - 18.2%
     - 16.0%
     - none
     - 94% at (302.4, 1051.2)

Usage is the global route's demand over its resources on each layer. Every
trial's tightest tile (28.8 um square) lies in band B at the AXI4-Lite slave
and register file, near the south pins: in trial 1, 393 of the 483 cells
within 50 um of the tile belonged to the AXI slave and registers, whose
outputs fan out to every unit. Band A, where the base was tightest, is not
the tightest area in any trial.

Trial 1 had the first band split and overflowed by one Metal3 track. Band B
was the denser, so trial 2 gave it more height, which cleared the overflow
but left the tile at 97%. The placer spreads cells where global routes
crowd, aiming by default at full tiles; trial 3 aims at 90%, below the
rule's 94%, and the tile fell to 92%. Holding the 400 window column nets to
Metal4 and Metal5 (trial 4) moved about 200 tracks of demand from Metal3 to
Metal5 and left the tile as it was, so the layout keeps no layer rule on
them. Trial 5 has the band share that the equal-density estimate gives once
its slip (band B's pin channels counted twice) is mended; its tightest tile
is lower, but one Metal3 track overflows, so it fails the rule.

Placed area by band (``scripts/band_areas.py``, free area after the 20 um
pin channels):

.. list-table::
   :header-rows: 1

   * - region
     - free (mm2)
     - trial 1
     - trial 3
     - trial 5
   * - band A
     - 0.617, 0.551, 0.584
     - 0.63
     - 0.64
     - 0.64
   * - band B
     - 0.423, 0.489, 0.456
     - 0.71
     - 0.69
     - 0.69
   * - open slot of row 3
     - 0.093
     - 0.59
     - 0.54
     - 0.57
   * - strip east of the banks
     - 0.054
     - 0.67
     - 0.70
     - 0.69
   * - east column
     - 0.396
     - 0.56
     - 0.55
     - 0.56

Band B stays near 0.70 whatever its height, because the placer moves
tracker cells into the open slot and the east column.

Timing
------

Setup slack at the slow corner by unit of the 204 endpoints under 1.3 ns in
the routed base (``make compact-place-report``), with ideal clocks and
wires estimated at placement, the tree built, and the routed wires
extracted:

::

   | unit                                  | endpoints | base  | placed | tree  | routed |
   | ridge suppression and corridor        | 38        | +0.96 | +1.03  | +0.94 | +1.01  |
   | frame timer and full-resolution store | 88        | +1.00 | +1.03  | +0.89 | +0.99  |
   | tracker                               | 38        | +1.01 | +1.16  | +1.08 | +1.06  |
   | decimator and half-resolution filter  | 35        | +1.15 | +1.05  | +0.98 | +1.12  |
   | scale alignment                       | 5         | +1.26 | +1.31  | +1.21 | +1.25  |

The worst paths are the SRAM reads into their capture registers, as in the
base. Port paths after the tree, at slow, against the ECO budgets::

   func slow: worst setup 0.8902 ns, hold 0.3736 ns (wires estimated from the placement, before routing)
   pixel in: worst: setup 3.7887 ns (pix_data[15:0]) hold 0.5368 ns (pix_data[15:0])
   background in and out: worst: setup 1.6358 ns (bgo_ready) hold 0.4230 ns (bgo_data[15:0])
   display out: worst: setup 2.9950 ns (dsp_valid) hold 0.4489 ns (dsp_data[15:0])
   tip result: worst: setup 2.5332 ns (tip_x[9:0]) hold 0.6606 ns (tip_irq)
   AXI4-Lite: worst: setup 5.4190 ns (s_axi_rready) hold 0.4542 ns (s_axi_rdata[31:0])
   clock phase, reset and scan: worst: setup 1.9062 ns (axi_phase) hold 0.4818 ns (scan_out[7:0])

Trial 3 met the freeze rule with timing close to the base's, so the outline
stands at 2,084.16 x 1,398.60 um (2,914,906 um2) and trial 3 was routed:
0 router violations and 0 antenna violations, setup +0.99 ns and hold
+0.36 ns at slow, setup +2.93 ns and hold +0.11 ns at fast, with the
flow's extraction. The second, different floorplan that the rule asks for
on a failure was not needed. Only one placement was made for each trial,
and the tightest tile moves by a few percent between trials that differ
little, so the 92% carries that much uncertainty.
