eco-1: the I/O ECO on the routed base
=====================================

The scripts, checks and sign-off configuration of commit 89caef8 ran on the
routed base layout of commit 27880a6 (the route-3 layout, built unchanged).
We ran ``make eco eco-gds NUM_CORES=4``, then ``make eco-check
eco-check-fails eco-equiv eco-equiv-fails eco-clock-report eco-picture``,
the scan shift simulation of the ECO netlist, and one whole
``signoff run signoff/gwe_eco.toml -j 4``. The ECO script itself takes
about 10 s, and the final report and GDS merge another 10 s.

The script moves the 46 background pins to the east edge below the
keep-out, puts a new ``sg13g2_buf_4`` on each moved port at its pin,
repairs under the ECO constraints at both corners, legalizes with the base
cells locked and routes the touched nets again:

::

   Clock tree held: 1792 cells.
   Port buffers added: 46.
   Open to repair: 92 cells, 138 nets.
   Changed cells: 46, nets routed again: 92.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.

Repair for slew and load changed nothing. Setup repair sized the new
buffer on ``bgo_ready`` up to ``sg13g2_buf_16``, and hold repair found no
violation. A first try with the repairs open to the whole design resized 20
cells and put 8 buffers on nets that the ECO had not touched (the repair's
guards against crosstalk and supply sag, which no limit asks for), and
padded one hold endpoint of the tracker. We then held every cell and net but
the old and new port buffers and their nets during the repairs, which left
only the 46 port buffers.

Port timing
-----------

Worst slack of each port group against the ECO budgets (4.7 ns background,
4.3 ns display), from one timing run a corner on the flow's extracted
SPEF. The base column is the base layout with the pins still north.

.. list-table::
   :header-rows: 1

   * - ports
     - slow setup, base / ECO
     - slow hold, base / ECO
     - fast setup, base / ECO
     - fast hold, base / ECO
   * - ``bgi_ready``
     - +2.79 / +2.29
     - +0.55 / +0.92
     - +3.36 / +3.15
     - +0.20 / +0.34
   * - ``bgo_*`` outputs
     - +2.89 / +2.41
     - +0.35 / +0.60
     - +3.39 / +3.20
     - +0.12 / +0.22
   * - ``dsp_*``
     - +3.29 / +3.29
     - +0.38 / +0.38
     - +3.81 / +3.81
     - +0.15 / +0.15
   * - ``bgi_*`` inputs
     - +2.77 / +2.55
     - +0.39 / +0.61
     - +3.34 / +3.24
     - +0.13 / +0.22
   * - ``bgo_ready``
     - +1.17 / +1.05
     - +0.59 / +0.69
     - +2.67 / +2.61
     - +0.21 / +0.25

The outputs lose about 0.5 ns to the 400 um wire and the new buffer, and
gain as much hold. ``bgo_ready`` loses 0.12 ns. The base figures differ from
run eco-outputs by up to 0.14 ns, since that run timed the routed DEF in
another timing run.

Whole design
------------

Timing from the corner reports of ``make route`` and ``make eco`` on the
final reports' SPEF, and the clock report of each layout.

.. list-table::
   :header-rows: 1

   * - figure (ns)
     - base (route-3)
     - ECO
   * - WNS, slow
     - +0.96
     - +0.96
   * - TNS, slow
     - 0.0
     - 0.0
   * - hold, slow
     - +0.21
     - +0.21
   * - WNS, fast
     - +3.46
     - +2.61
   * - hold, fast
     - +0.05
     - +0.05
   * - clock skew, slow / fast
     - 0.178 / 0.073
     - 0.177 / 0.073
   * - clock insertion, slow (max)
     - 1.509
     - 1.509

The base's fast WNS is against the base budgets. With the ECO budgets its
worst port path, ``bgo_ready``, has +2.67 ns, as in the table above. The
design's worst paths (SRAM reads into the suppression lines at slow, a scan
input of the tracker for hold at fast) are untouched.

Disturbance and checks
----------------------

The sign-off command's frozen check against the base's routed DEF:

::

   figures: cells_added=46 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=92
   pass ports, logic, clock_tree, outline, placement: 0 changes
   pass pins, pin_order: 0 changes (frozen.except allows 46 changes)

That is 46 of 52,982 placed cells, 0.087% against the limit of 2%. Fill
cells are not counted. Around the new buffers 81 fill cells were taken out
and 88 put in.

* ``make eco-equiv``: the ECO's routed netlist equals the base's, register
  by register, with the scan chains in and the 13 SRAMs compared at their
  pins (2 s). The copy with the port buffers of ``bgi_data[0]`` and
  ``bgi_data[1]`` swapped is found not equivalent (exit 1).
* ``make eco-check``: pass, with the background pins on the east edge below
  the keep-out and the ports at 4.7 and 4.3 ns in the constraints. It fails
  on the base layout (pins on the north edge) and on the ECO layout read
  with the base constraints (3.9 ns), as it must.
* Scan shift of the ECO netlist: 8 chains of 1,317 or 1,318 flops, pass.
* Clock report of the ECO layout: pass, figures as in the table.

Sign-off
--------

The whole run took 106 minutes at ``-j 4``:

::

   SIGNOFF FAIL gwe_eco (not signed off): 30 passed; failed: record;
   not applicable: rebuilt, levels, faults
   figures: cell_area_um2=1.0652e+06 power_mw=87.705 period_ns=8.695
   setup_slack_ns=0.92208 hold_slack_ns=0.045236 eco_disturbance_pct=0.086822

Every check that judges the ECO layout passed: slack in both modes at the
three corners (setup +0.922 ns at slow, hold +0.212 ns at slow and +0.045
ns at fast), clocks (insertion 1.524 ns, skew 0.161 ns, port skew 0.083
ns), electrical, sdc, constrained, exceptions, placement, routing,
antennas, grid, IR drop (0.63% with the feeds at the strap ends), power,
the kit's DRC and LVS, equivalence and the RTL comparison, gate-level
simulation, frozen and the goals (disturbance 0.087%, 46 of 52,982 placed
cells). Bench, coverage and mutants ran too, on the unchanged RTL.

Only record failed, because ``runs/signoff.csv`` has no row for
``gwe_eco``. It stands in ``signoff/pending`` until a whole run is made
with ``--record``.

The ECO's port targets in the sign-off configuration do not bind: the
included limits name ``bgi_*``, ``bgo_*`` and ``dsp_*`` first, and the
first matching entry binds, so the command's sdc check holds these ports to
the base budgets. A run of ``--only sdc -D revision=base`` passed with the
ports at 3.9 ns. The ECO budgets are therefore held by the floorplan
check's ECO mode, and the slack check times the ports under them.

Not checked in this run: the DRC deck's density rules (the command notes
that density was not checked) and the stricter antenna deck of the kit's
notes, as for the base.

.. image:: ../doc/images/gwe_eco_routed.png
   :alt: routed ECO layout (run eco-1)
