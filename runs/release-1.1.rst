release-1.1: the base, the I/O ECO and the speed grade with the release bars
============================================================================

::

   git clone <repository> gwe && cd gwe && git checkout 2827fa7
   make signoff SIGNOFF_JOBS=4 NUM_CORES=8
   make views eco-views grade-views NUM_CORES=3

A clean checkout of commit 2827fa7, with the specification's limits as
copied, and an empty build folder. The make command rebuilt the three
layouts from the RTL (synthesis at 8.695 and 7.692 ns, the flow to GDS, the
ECO script), ran the project's own checks of each, and then four sign-off
runs side by side with 4, 4, 4 and 3 workers on 15 cores. The layouts and
the own checks took 6 minutes (01:08 to 01:15), the three release runs about
92 minutes (to 02:47), and the plain ECO run, with one worker fewer and
the CI run of the same commit beside it from 02:58, 140 minutes (to 03:35). The views of the three
configurations were built from 02:53, while the plain ECO run was still
going, and hold at both clock edges was read on the release runs' fast
extraction at the end of ``make signoff``, which exited 0 after 149
minutes.

::

   gwe-release      SIGNOFF PASS gwe: 30 passed; not applicable: frozen, rebuilt, levels, faults
   gwe_eco-release  SIGNOFF PASS gwe_eco: 31 passed; not applicable: rebuilt, levels, faults
   gwe_130-release  SIGNOFF PASS gwe_130: 30 passed; not applicable: frozen, rebuilt, levels, faults
   gwe_eco          SIGNOFF PASS gwe_eco: 31 passed; not applicable: rebuilt, levels, faults

Each configuration ran once with the release bars (``signoff run
--release``), under which nothing may stay open, and the ECO also plainly,
since its pending row (eco_port_budgets) is read only by a plain run. The
record check compared each run's figures with ``runs/signoff.csv``, whose
grade rows came from run g130-full2 on the same layout.

The base and the ECO are those of release 1.0. Their synthesized netlist,
routed netlists and DEFs are byte for byte those of a build of tag ``v1.0``
(md5 of ``final.def`` 40957946... for the base and 86c909a2... for the
ECO), and every figure below equals release-1.0's. The grade's ``final.def``
equals that of the layout built in the work tree at commit 57973da.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - base
     - I/O ECO
     - speed grade
   * - clock report (insertion, skew, slow and fast)
     - PASS, 1.509 / 0.178 ns and 0.670 / 0.073 ns
     - PASS, the base's tree
     - PASS, 1.530 / 0.349 ns and 0.664 / 0.141 ns
   * - SRAM clock ahead of its capture registers, slow
     - -0.04 to +0.09 ns, no limit
     - 
     - PASS, 0.164 to 0.249 ns (limit 0.1 to 0.3 ns)
   * - scan shift of the routed netlist
     - PASS, 8 chains, 1,574 cycles
     - PASS, 8 chains, 1,574 cycles
     - PASS, 8 chains, 1,574 cycles
   * - four-state reset check (RTL)
     - PASS, 13 control outputs known from edge 3
     - 
     - PASS, the same
   * - floorplan check (pin sides and places, budgets, period)
     - 
     - PASS, ECO mode
     - PASS, grade mode: 249 pins where ``doc/pins_eco.csv`` puts them, 7.692 ns
   * - equivalence
     - 
     - PASS, with the base netlist
     - PASS, routed netlist with the RTL
   * - feed points equal to ``signoff/gwe_sources.toml``
     - generated here
     - 
     - PASS
   * - hold at fast, ``sg13g2_buf_4`` at ``clk`` / ideal edge, func and shift
     - PASS, +0.0451 / +0.0470 ns in both modes
     - 
     - PASS, +0.1071 / +0.1071 ns in both modes
   * - views check (pins, arcs, antenna figures)
     - PASS, 245 pins with figures
     - PASS, 245 pins with figures
     - PASS, 245 pins with figures, pins as ``doc/pins_eco.csv``

Grade's worst paths
-------------------

From the grade bundle's timing reports (sign-off's extraction at each
corner):

::

   mode   corner check    sign-off     bundle
   func   slow   setup      0.2985     0.2890
   func   fast   setup      1.8913     1.8913
   func   fast   hold       0.1071     0.1071
   shift  fast   hold       0.1071     0.1071

The worst setup path at slow is a 512x32 read: ``A_CLK`` of
``u_back.u_suppress.u_suppress_line[0].u_macro`` at 1.451 ns, ``A_DOUT[4]``
6.80 ns later, into its capture register, whose clock arrives at 1.465 ns.
The read closes at 7.692 ns with 0.29 ns to spare.

Grade's port paths
------------------

Worst setup and hold slack of each interface (ns, from the grade bundle's
port tables; output rows read up to 0.12 ns more pessimistic than
sign-off's):

::

   slow  pixel      setup 2.7390 (pix_data[15:0])   hold 0.5643
   slow  background setup 0.6365 (bgo_ready)        hold 0.3851
   slow  display    setup 2.2856 (dsp_valid)        hold 0.3731
   slow  tip        setup 1.4679 (tip_frame[15:0])  hold 0.5480
   slow  AXI        setup 4.2438 (s_axi_rready)     hold 0.4238
   slow  phase/scan setup 0.9838 (axi_phase)        hold 0.4141

   fast  pixel      setup 3.4657                    hold 0.1847 (pix_data[15:0])
   fast  background setup 1.8913                    hold 0.1332 (bgo_data[15:0])
   fast  display    setup 2.8055                    hold 0.1247 (dsp_line_end)
   fast  tip        setup 2.5243                    hold 0.1831 (tip_y[9:0])
   fast  AXI        setup 5.5677                    hold 0.1425 (s_axi_rdata[31:0])
   fast  phase/scan setup 2.7795                    hold 0.1399 (scan_in[7:0])

``bgo_ready`` takes 2.09 ns of its 2.73 ns inside the block on sign-off's
extraction at slow (maximum RC), into the skid buffer's load enables at the
east pins. AXI4-Lite keeps 8.7 ns over two core cycles, with +4.24 ns.

Figures against release-1.0
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release-1.0, base / ECO
     - release-1.1, base / ECO
     - release-1.1, grade
   * - period
     - 8.695 ns
     - 8.695 ns
     - 7.692 ns
   * - setup slack
     - +0.922 / +0.922 ns
     - +0.922 / +0.922 ns
     - +0.298 ns
   * - hold slack
     - +0.045 / +0.045 ns
     - +0.045 / +0.045 ns
     - +0.107 ns
   * - fast setup slack
     - +3.483 / +2.625 ns
     - +3.483 / +2.625 ns
     - +1.891 ns
   * - power on the workload
     - 87.6 / 87.7 mW
     - 87.6 / 87.7 mW
     - 99.1 mW
   * - static IR drop, worst rail
     - 0.63% / 0.63%
     - 0.63% / 0.63%
     - 0.70%
   * - throughput
     - 111.11 Mpixel/s
     - 111.11 Mpixel/s
     - 125.59 Mpixel/s
   * - synthesized cells
     - 41,988
     - 41,988
     - 41,995
   * - coverage, lines and branches
     - 98.85%, 98.23%
     - 98.85%, 98.23%
     - 98.85%, 98.23%
   * - mutants caught, all and control
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - ECO disturbance
     - 0.087%
     - 0.087%
     - 
   * - DRC violations (kit deck)
     - 0 / 0
     - 0 / 0
     - 0

Not run
-------

* The kit's extra DRC rules, which a release of over 10,000 cells leaves
  out, and its density rules.
* The stricter antenna deck on the GDS, and a top-level router reading the
  abstracts' antenna figures.
* Flat timing of the views at a top.
* Hold with an ideal clock edge on the ECO, whose tree is the base's.
