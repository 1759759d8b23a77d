signoff-1: first whole sign-off run
===================================

``signoff run signoff/gwe.toml -j 8`` on the routed layout of route-3
(commit 5ee03c9, a clean copy of the commit), about 56 minutes.

::

   SIGNOFF FAIL gwe (not signed off): 28 passed; failed: structure, record;
   not applicable: frozen, rebuilt, levels, faults
   figures: synth_cells=41988 die_area_um2=3.6166e+06 core_area_um2=3.533e+06
   cell_area_um2=1.0645e+06 power_mw=87.623 period_ns=8.695
   setup_slack_ns=0.92208 hold_slack_ns=0.045094

Everything that judges the layout passed: slack in both modes at the three
corners, clocks, electrical, DRC and LVS with the kit's decks, antennas,
routing, grid, IR drop (0.13% worst, VSS), power (87.6 mW on the workload),
and the gate-level simulation of all eleven runs on the synthesized and the
routed netlist from four start states. Coverage, mutants, equivalence and
the RTL comparison passed as well.

Two checks failed:

* structure: the two low bits of ``s_axi_awaddr`` and ``s_axi_araddr`` are
  unread. The register map is word-aligned and the byte lanes come from
  ``s_axi_wstrb``, so we listed them under ``[[allow]]`` with that reason
  (commit after this run); ``--only structure`` then passed, 7 of 7 items.
* record: ``runs/signoff.csv`` has no row, because the run was not made with
  ``--record``. It stays open until the next whole run records it.

Note that the IR figure feeds the grid at every TopMetal2 strap, the
command's default. Our own estimate with feeds only at the block's edges is
1.5% (GWE specification, Floorplan); a run with the chip's real feed points
as power sources has not been made.
