route-2: grid at the keep-out, SRAM hold margin and GDS
=======================================================

This run took up the two faults of route-1 and went on to the GDS
(``make route gds``). The netlist and the tree settings are those of route-1.

Grid at the keep-out
--------------------

``flow/pdn_trim.tcl`` runs after pdngen. It removes the via stacks whose
TopMetal1 or TopMetal2 metal lies within that layer's spacing of the keep-out,
and cuts the straps back to the spacing. The rail below the keep-out is still
fed by the straps west of it. Two stacks (12 shapes) and two straps were
changed, and ``drt::check_drc`` on the final database then found nothing.

SRAM hold margin
----------------

A hold margin of 0.2 ns on every end was tried first. It gave +0.37 ns at slow
and +0.14 ns at fast, but the repair after the tree inserted 6,546 hold
buffers, 6,402 of them on scan inputs (SCD), against 492 at 0.1 ns. We kept
``HOLD_SLACK_MARGIN`` at 0.1 ns and gave the SRAM clock pins 0.1 ns more hold
uncertainty in ``flow/post_cts.tcl``. That setting reaches the repairs after
the tree and after global routing through the flow's SDC. The project's
constraints and the timing below do not carry it.

Scan enable net names
---------------------

A partial sign-off run on the first GDS of this run failed the parasitics
check:

::

   fail slow_1p08V_125C: 878 of 52519 loaded nets have no or partial parasitics
   (unrouted or open?): scan_en_tree_0_0, scan_en_tree_0_1, scan_en_tree_0_10, ...

The nets were routed. The scan enable tree of ``flow/scan_stitch.tcl`` gave
each buffer and its output net the same name, and the SPEF then lists both
names, which sign-off's reader does not resolve. The nets are now named
``scan_en_net_LEVEL_NUMBER``. Timing and layout did not change.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - route-1
     - route-2
   * - WNS slow / fast (ns)
     - +1.09 / +3.40
     - +1.08 / +3.40
   * - TNS slow / fast (ns)
     - 0.0 / 0.0
     - 0.0 / 0.0
   * - hold slow / fast (ns)
     - +0.18 / +0.04
     - +0.26 / +0.08
   * - hold buffers (tree / global route)
     - 492 / 53
     - 876 / 49
   * - insertion slow / fast (ns)
     - 1.405 / 0.623
     - 1.407 / 0.625
   * - skew slow / fast (ns)
     - 0.154 / 0.083
     - 0.157 / 0.085
   * - router violations / check_drc markers
     - 0 / 2
     - 0 / 0
   * - antenna violations left
     - 0
     - 0
   * - placed area (mm2)
     - 2.071
     - 2.072

Timing is per corner in a session of its own (``flow/corner_timing.tcl``) on
the final report's SPEF, and the clock figures are from
``scripts/clock_report.tcl`` on the same SPEF. After the tree (placement
estimates) the figures were WNS +0.91 / +3.27 ns, TNS 0.0 and hold +0.34 /
+0.10 ns at slow / fast, with insertion delay 1.947 / 1.154 ns and skew
0.324 / 0.276 ns. The background and display output registers see 1.32 ns of
insertion at slow, under the 2.4 ns aim. Global routing ended without
overflow at 31% of Metal2 and 15% of Metal5, and the detailed router needed
five iterations and 97 jumpers for 84 antenna nets.

Each stage took seconds (tree with repair 32 s, global route 3 s, detailed
route 3 s, final report 2 s, GDS merge 9 s), and the whole flow from
synthesis about five minutes on six threads. The GDS has every top-level pin
shape on the drawing datatype as well as on the pin datatype, so no copy was
needed for KLayout.

A partial sign-off run (placement, grid, antenna, routing, parasitics, slack,
clocks and electrical) passed on the final DEF, in both modes and at three
corners:

::

   hold/func/fast_1p32V_m40C | 0.071145 ns (at least 0), scan_in[5] to
     u_tracker.u_solve.g_row[2].g_diagonal[1].g_entry.value[4]$_DFF_P_/SCD
   setup/func/slow_1p08V_125C | 1.0434 ns (at least 0), ...u_suppress_line[1].u_macro/A_DOUT[26]
     to ...u_suppress_line[1].rdata[26]$_DFF_P_/D
   port_skew/func/slow_1p08V_125C/clk | 0.081986 ns (at most 0.5), ... mean 1.425
   figures: ... clock_latency_ns=1.4246 clock_skew_ns=0.1571 clock_slew_ps=62.5

Sign-off's slow hold (+0.276 ns) and setup (+1.043 ns) agree with ours within
0.04 ns, and its fast hold is +0.071 ns on a scan input, against +0.08 ns.
Not run: the kit's DRC and LVS decks, IR drop and power, equivalence of the
routed netlist, and metal density fill, which the flow does not add
(``USE_FILL`` is off).
