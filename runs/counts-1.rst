counts-1: the bench at orientation counts 7 to 10, and the unit benches
=======================================================================

Commits 1bd78c0 (testbench) and 08030d6 (make targets). The RTL is that
of release 1.5 (frozen at 505b1a6) and was not changed.

Test fault
----------

In ``steer_sin`` of the steering package, the sine constant of
orientation 1 at N = 10 one step off: 603 for 602 (1,024 sin 36 degrees
is 601.9). The steering then forms orientations 1 and 6 with the wrong
constant, and display words of pixels near the wire change by one at
``dsp_data``. The top's ``ORIENTATIONS`` parameter may be 6 to 10 (GWE
specification, Orientation count); the sign-off command's runs hold it at
the default of 6.

What was added
--------------

* The testbench takes the orientation count from ``GWE_ORIENTATIONS``
  (6 to 10), sets it on the block and builds the reference model at the
  same count. Without it the bench is the sign-off command's, at N = 6.
* ``make bench-counts`` runs the twelve runs of ``design.json`` on the RTL
  in the simulator at N = 7, 8, 9 and 10, one run a job, and passes only
  with ``BENCH PASS`` from all 48. ``make bench-counts-fails`` runs it at
  N = 10 with the workload run alone on a copy of the steering package
  with the fault above, and passes only when that run fails on a display
  word and the table shows it.
* ``make units`` runs the seven unit benches in ``tests/unit`` on the RTL,
  each of which must end without an error and print its pass line. ``make
  units-fails`` runs the steering unit bench on the same faulty copy and
  passes only when it fails.
* All four are in ``make ci``.

Results
-------

All on this machine, on the RTL of release 1.5, with nothing else
running unless said.

.. list-table::
   :header-rows: 1

   * - target
     - result
   * - ``make bench-counts NUM_CORES=8``
     - 48 of 48 runs BENCH PASS, in 61 s (9.0 min of processor time). Run
       alone, the runs at N = 10 took 0.5 s (axi) to 9.2 s (aborts) each.
   * - ``make bench-counts-fails``
     - the workload run at N = 10 fails: ``BENCH FAIL: frame 0 differs
       from the model, first: display of frame 0 (workload 0), row 73
       column 386: expected 20925, got 20924 at edge 82822``; the table
       shows ``N=10  workload:FAIL`` and 0 of 1 passed
   * - ``make units``
     - 7 of 7 pass: arith ``PASS``, back ``gwe_back_tb: PASS``, front
       ``PASS``, input ``BENCH PASS``, model ``gwe_model_tb: PASS (402
       checks)``, regs ``BENCH PASS``, tracker ``tracker: 43531 checks, 0
       errors, worst gap work 3628 cycles``
   * - ``make units-fails``
     - the steering unit bench fails: ``FAIL: 1679 mismatches``
   * - ``signoff run signoff/gwe.toml --only lock,design,bench`` (bench30)
     - bench 15 of 15 with the changed testbench at the default N = 6, the
       runs 361 s in all, 111.11 Mpixel/s

The workload, stalls, tracking and geometry runs at N = 10 each fail on
the fault, all first on a display word of frame 0.

``.ci/run`` on a clean clone of 08030d6 with an empty HOME passed in
18 min with the four targets in ``make ci``: 48 of 48 runs, 7 of 7 unit
benches, and both failing cases failed as they must.

Probe of the other steering constants
-------------------------------------

A probe from the shell, not kept: each of the 80 steering constants of
N = 6 to 10 (``steer_cos`` and ``steer_sin``) was raised by one in a copy
of the package, one fault a copy, and the workload run went at the
matching count in the simulator; the faults that it did not fail on went
through the other eleven runs.

.. list-table::
   :header-rows: 1

   * - N
     - constants
     - do not build
     - fail workload
     - fail another run
     - pass all twelve
   * - 6
     - 12
     - 0
     - 6
     - 0
     - 6
   * - 7
     - 14
     - 1
     - 9
     - 4
     - 0
   * - 8
     - 16
     - 2
     - 5
     - 1
     - 8
   * - 9
     - 18
     - 0
     - 11
     - 7
     - 0
   * - 10
     - 20
     - 1
     - 8
     - 1
     - 10

The four that do not build are the constants of 1,024 that the shared
steering unit forms with a shift (cosine of orientation 0 at N = 7, 8 and
10, sine of orientation 2 at N = 8): at 1,025 no constant of that kind is a
power of two, so the delay line of the shifted input is not generated, and
the shared unit's orientation 0 slot, which reads it, does not elaborate. Of the 13 found by another run, 13 fail the
tracking run, and some also stalls, geometry, dma_late, dma_reset, timing
or aborts.

The 24 that pass all twelve runs are exactly the constants of
orientations N/2 to N - 1 at the even counts 6, 8 and 10. The steering
forms only orientations 0 to N/2 - 1 there and takes k + N/2 from the sign
of the sum (``steer_candidates``; the full-rate unit's candidates and the
shared unit's slots read no other entry), so these entries are never read
and no output can show a change in them.
