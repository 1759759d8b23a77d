views-base: hand-off views of the base
======================================

``make views``, ``make views-check-fails`` and ``make pin-order`` on the
routed base (the route-3 layout, rebuilt at commit 27880a6). Each corner's
session took about 3 s.

The first abstract closed every layer over the whole die, the keep-out
included. The abstract writer counts the keep-out's own obstructions as
occupied, and with its default growth of shapes in place of whole layers its
obstructions still reached into the keep-out on every layer. The chip could then have
placed nothing in the corner that belongs to it. The view script now writes
the obstructions itself, and the abstract that follows is the one in the
views.

.. list-table::
   :header-rows: 1

   * - layers
     - first abstract
     - views
   * - Metal1 to Metal5
     - whole die
     - die less the keep-out
   * - TopMetal1, TopMetal2
     - whole die
     - the grid's extent less the keep-out, so that the strap ends 10 um
       inside the die stay open to the chip
   * - OVERLAP (outline)
     - none
     - die less the keep-out

The check reads the three models back:

::

   abstract: 249 signal pins
   netlist: 249 ports
   gwe_slow: 249 pins, 492 arcs (hold 115 setup 115 {Reg Clk to Q} 258 width 1 period 1 ...)
   gwe_slow: s_axi_araddr[1] has no arc and no load in the netlist
   VIEWS CHECK PASS

The four unread AXI address bits are the only pins without an arc. On the
copy of the slow model without ``tip_irq`` the check failed as it must
(``FAIL: gwe_slow lacks tip_irq of the abstract``).

The sessions read the constraints without driving cells, and the clock then
arrives at the pin with an ideal edge. That costs the scan paths inside some
hold margin:

.. list-table::
   :header-rows: 1

   * - corner
     - worst hold, sign-off constraints (ns)
     - worst hold, views constraints (ns)
   * - slow
     - +0.21 (route-3)
     - +0.10
   * - fast
     - +0.05 (route-3)
     - +0.01

The worst fast-corner path in both is the scan input of
``u_tracker.u_solve.g_row[5].g_diagonal[0].g_entry.value[30]``. Worst setup
stayed at +0.96 ns at the slow corner. These figures use the flow's single
extraction at both corners and are estimates. The ECO's views were not
built, because its layout was not in this checkout, and the views were not
tried in a top.
