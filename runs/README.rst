Runs
====

Each run that decided something has a short record beside this table. WNS,
TNS and hold are at the slow corner in ns (hold before the clock tree is
read at ideal clocks, and after routing on extracted wires); area is the
placed cell and macro area. DRC is the router's count of violations.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (mm2)
   * - synth-orientations
     - 7afb9c9
     - synthesis, N = 6 to 10
     - 
     - 
     - 
     - 
     - 
     - 1.802 to 1.901
   * - place-1
     - b584f75
     - detailed placement, N = 8
     - -2.78
     - -219.2
     - -0.56
     - 
     - 
     - 2.048
   * - place-2
     - 6a3865b
     - detailed placement with setup repair, N = 6
     - +0.38
     - 0.0
     - -0.54
     - 
     - 
     - 2.012
   * - place-3
     - 095c479
     - detailed placement with setup repair, N = 6, pipelined tracker and front end
     - +1.01
     - 0.0
     - -0.55
     - 
     - 
     - 2.034
   * - cts-1
     - 4e84e17, work tree
     - clock tree and repair, N = 6
     - +0.91
     - 0.0
     - +0.34
     - 
     - 
     - 
   * - route-1
     - 4e84e17, work tree
     - final report, extracted
     - +1.09
     - 0.0
     - +0.18
     - 0
     - 0
     - 2.071
   * - route-2
     - 4e84e17, work tree
     - GDS
     - +1.08
     - 0.0
     - +0.26
     - 0
     - 0
     - 2.072
   * - route-3
     - 5ee03c9
     - GDS, clean copy of the commit
     - +0.96
     - 0.0
     - +0.21
     - 0
     - 0
     - 
   * - signoff-1
     - 5ee03c9
     - whole sign-off run on route-3
     - +0.92
     - 
     - +0.045
     - 0
     - 0
     - 
   * - eco-outputs
     - 57804bd
     - STA of the routed base at slow with the ECO budgets
     - +0.96
     - 0.0
     - 
     - 
     - 
     - 
   * - ir-edge
     - 57804bd
     - sign-off IR check, feeds at the strap ends
     - 
     - 
     - 
     - 
     - 
     - 
   * - views-base
     - 27880a6
     - hand-off views of the routed base, constraints without driving cells
     - +0.96
     - 0.0
     - +0.10
     - 
     - 
     - 
   * - signoff-2
     - 27880a6
     - whole sign-off run on the rebuilt route-3 layout, recorded
     - +0.92
     - 
     - +0.045
     - 0
     - 0
     - 
   * - signoff-3
     - c762b5b
     - whole sign-off run, SIGNOFF PASS
     - +0.92
     - 
     - +0.045
     - 0
     - 0
     - 
   * - eco-1
     - 89caef8
     - GDS of the I/O ECO revision and its whole sign-off run
     - +0.92
     - 0.0
     - +0.045
     - 
     - 0
     - 2.084
   * - signoff-4
     - 44bc2c0
     - make signoff, both revisions SIGNOFF PASS (ECO recorded)
     - +0.92
     - 
     - +0.045
     - 0
     - 0
     - 
   * - views-bundle
     - f29ee6d
     - hand-off bundles of both revisions: antenna figures, timing and port reports, sign-off summary
     - +0.92
     - 0.0
     - +0.21
     - 
     - 
     - 
   * - release-1.0
     - 6372717
     - clean checkout rebuilt to both layouts; make signoff with and without the release bars, four SIGNOFF PASS; both bundles
     - +0.92
     - 0.0
     - +0.045
     - 0
     - 0
     - 
   * - grade-place-1
     - 785e412
     - speed grade gwe_130 at 7.692 ns from the RTL to GDS; endpoints, SRAM reads and ports read at placement
     - +0.32
     - 0.0
     - +0.24
     - 3
     - 0
     - 2.044
   * - grade-hold-1
     - de21c4c
     - speed grade with 888 hold pads on scan and port path ends
     - +0.32
     - 0.0
     - +0.34
     - 
     - 0
     - 
   * - release-1.1
     - 2827fa7
     - clean checkout rebuilt to the three layouts; make signoff with the release bars on gwe, gwe_eco and gwe_130 and plainly on gwe_eco, four SIGNOFF PASS; three bundles
     - +0.92 / +0.30
     - 0.0
     - +0.045 / +0.107
     - 
     - 0
     - 
   * - compact-trials
     - 56f672f
     - compact derivative gwe_compact: five floorplan trials placed and routed globally; trial 3 (no overflow, tightest tile 92%) freezes the outline at 2,084.16 x 1,398.60 um
     - +0.89
     - 0.0
     - 
     - 0
     - 
     - 2.033
   * - compact-signoff-1
     - 8e357af
     - trial 3 routed to GDS; whole sign-off with --record, SIGNOFF PASS; own checks of the derivative
     - +0.98
     - 0.0
     - +0.094
     - 
     - 0
     - 2.093
   * - release-1.2
     - 2926d24
     - clean checkout rebuilt to the four layouts; make signoff with the release bars on gwe, gwe_eco, gwe_130 and gwe_compact and plainly on gwe_eco; four bundles
     - +0.92 / +0.30 / +0.98
     - 0.0
     - +0.045 / +0.107 / +0.094
     - 
     - 0
     - 
   * - lp-place-1
     - d49a193, e17cd9f
     - low-power revision gwe_lp: 414 inferred clock gates, placed, tree and routed; power and clock checks of sign-off on layout A (73.87 mW); a root buffer brings the mean clock arrival to the derivative's (layout B)
     - +1.03
     - 0.0
     - +0.11
     - 0
     - 0
     - 1.996
   * - lp-signoff-1
     - e17cd9f, 1611cb2
     - low-power revision routed to GDS; whole sign-off with --record, SIGNOFF PASS, 73.82 mW; own checks of the revision, its mean clock arrival within 0.02 ns of the derivative's
     - +0.98
     - 0.0
     - +0.089
     - 
     - 0
     - 1.996
   * - release-1.3
     - b32d015
     - clean checkout rebuilt to the five layouts, the released four byte for byte as in release-1.2; make signoff with the release bars on all five, SIGNOFF PASS, in 2 h 59 min; five bundles
     - +0.92 / +0.30 / +0.98 / +0.98
     - 0.0
     - +0.045 / +0.107 / +0.094 / +0.089
     - 
     - 0
     - 
   * - faults-1
     - 81ef27b, 7ed6022, a027a60
     - four RTL faults mended with a top-level test each, failing before and passing after; the five configurations laid out again to GDS, the grade's SRAM clocks settled with margin, the low-power revision without its root buffer; the release-1.4 hashes and sign-off figures recorded
     - +0.87 / +0.31 / +1.00 / +1.03
     - 0.0
     - +0.052 / +0.111 / +0.092 / +0.087
     - 0
     - 0
     - 
   * - release-1.4
     - a027a60
     - clean checkout rebuilt to the five layouts, byte for byte to the release-1.4 hashes; make signoff with the release bars on all five, SIGNOFF PASS, in 4 h 2 min (the grade, derivative and revision with eleven bench runs); five bundles
     - +0.87 / +0.31 / +1.00 / +1.03
     - 0.0
     - +0.052 / +0.111 / +0.092 / +0.087
     - 
     - 0
     - 
   * - stall-1
     - 505b1a6, c152931, f923b29
     - the filler count widened to 22 bits, with the aborts run's hold over two whole frames failing on the RTL of release 1.4 and passing now; the five configurations laid out again to GDS (the same at 5 and 8 threads), the grade's SRAM clock settled by a buffer stage; the release-1.5 hashes and sign-off figures recorded
     - +0.94 / +0.25 / +0.96 / +0.90
     - 0.0
     - +0.048 / +0.100 / +0.113 / +0.106
     - 0
     - 0
     - 
   * - release-1.5
     - 76c5634
     - clean checkout rebuilt to the five layouts, byte for byte to the release-1.5 hashes; make signoff with the release bars on all five, each with the twelve bench runs, SIGNOFF PASS, in 4 h 12 min; five bundles
     - +0.94 / +0.25 / +0.96 / +0.90
     - 0.0
     - +0.048 / +0.100 / +0.113 / +0.106
     - 
     - 0
     - 
   * - counts-1
     - 1bd78c0, 08030d6
     - RTL only: the twelve bench runs at orientation counts 7 to 10 (48 of 48 pass) and the seven unit benches (7 of 7) added to CI, each failing on the sine constant of orientation 1 at N = 10 one step off; a probe of one-step faults in all 80 steering constants
     - 
     - 
     - 
     - 
     - 
     - 
