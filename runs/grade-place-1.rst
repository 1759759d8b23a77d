grade-place-1: first layout of the speed grade at 7.692 ns
==========================================================

``make REVISION=gwe_130 gds`` and ``make grade-place-report`` at commit
785e412, the first implementation of ``gwe_130`` from the RTL. It carries the
three planned changes of the GWE specification (Speed grade): capture
registers held at each SRAM's pin edge, each SRAM clock moved ahead of its
capture registers after the tree, and the background output skid buffer held
in the east port strip. Synthesis at 7.692 ns gave 42,008 cells (42,001 at
8.695 ns).

The floorplan stage reported::

   Pins: 19 west, 0 north, 46 east, 184 south (pitch 3.84 um, clk at x 1309.62 um)
   Port registers on the east side: 45
   Capture registers held at the SRAM pins: 448
   Skid buffer cells held at the east pins: 87

Before the change
-----------------

The routed base of release 1.0, timed with the grade's constraints at the
slow corner, misses by 0.05 ns on a suppression line's read::

   u_back.u_suppress.u_suppress_line[1].u_macro/A_CLK     1.51  clock network delay
   .../A_DOUT[24]                                  6.83    8.34
   max_cap11001/X (sg13g2_buf_8)                   0.17    8.51
   u_back.u_suppress.u_suppress_line[1].rdata[24]$_DFF_P_/CLK 8.99 - 0.26 + 0.05  (clock 1.30)
   slack (VIOLATED)                                        -0.05

The SRAM clock arrived 0.21 ns after its capture register's (late against
early), and the capture register stood beyond the 40 um soft pin channel, so
a buffer drove the read data to it.

SRAM clocks
-----------

The tree stage moved ten SRAM leaves onto the register tree as in the base,
and then settled each SRAM's offset in the window of 0.1 to 0.3 ns, measured
after the wires were estimated again (3 kept, 10 moved). Offsets at the slow
corner, with wires estimated from the placement:

.. list-table::
   :header-rows: 1

   * - SRAM
     - ahead of its capture registers (ns)
   * - suppress_line[0], suppress_line[1]
     - 0.151, 0.171
   * - line[0] to line[5]
     - 0.161, 0.176, 0.173, 0.229, 0.154, 0.134
   * - half[0], half[1], align
     - 0.162, 0.175, 0.172
   * - bank[0], bank[1]
     - 0.153, 0.188

The clock report of the routed layout counts the SRAM clock pins: insertion
1.179 to 1.527 ns and skew 0.347 ns at slow, 0.522 to 0.664 ns and
0.142 ns at fast, within 3.0 ns and 0.6 ns. The earliest sinks are SRAM
clock pins.

Endpoints by unit
-----------------

Every endpoint with less than 1.3 ns of setup slack in the 1.0 layout (204,
all in five units), with the worst slack of each unit in ns at the slow
corner. "Placed" is at ideal clocks, "with tree" after the tree with wires
estimated from the placement, and "routed" with the router's extraction:

.. list-table::
   :header-rows: 1

   * - unit
     - endpoints
     - 1.0 at 8.695
     - 1.0 at 7.692
     - placed
     - with tree
     - routed
   * - ridge suppression and corridor
     - 38
     - +0.96
     - -0.05
     - +0.19
     - +0.24
     - +0.32
   * - frame timer and full-resolution store
     - 88
     - +1.00
     - +0.00
     - +0.20
     - +0.22
     - +0.32
   * - tracker
     - 38
     - +1.01
     - +0.01
     - +0.60
     - +0.42
     - +0.64
   * - decimator and half-resolution filter
     - 35
     - +1.15
     - +0.15
     - +0.32
     - +0.33
     - +0.49
   * - scale alignment
     - 5
     - +1.26
     - +0.25
     - +0.33
     - +0.41
     - +0.47

The SRAM reads, worst bit of each wrapper's ``rdata``:

.. list-table::
   :header-rows: 1

   * - SRAM
     - 1.0 at 7.692
     - with tree
     - routed
   * - suppress_line[1]
     - -0.05
     - +0.43
     - +0.45
   * - line[3], line[2], line[1]
     - +0.00, +0.02, +0.05
     - +0.48, +0.34, +0.48
     - +0.50, +0.49, +0.49
   * - line[4], line[0], line[5]
     - +0.13, +0.14, +0.18
     - +0.36, +0.28, +0.22
     - +0.41, +0.34, +0.32
   * - suppress_line[0]
     - +0.19
     - +0.24
     - +0.32
   * - half[0], half[1], align
     - +0.19, +0.21, +0.25
     - +0.33, +0.44, +0.39
     - +0.48, +0.48, +0.45
   * - bank[0], bank[1]
     - +0.33, +0.71
     - +1.34, +1.61
     - +1.45, +1.59

The 512x32 reads gained 0.3 to 0.5 ns, as planned. The worst endpoints of
the routed grade are still reads (line[5] and suppress_line[0] at +0.32 ns),
whose SRAMs sit at the low end of the offset window.

Port paths
----------

Worst setup slack by interface after the tree, wires estimated from the
placement (``ports_cts_slow.rpt``), and after routing with the router's
extraction::

   interface                     after tree  routed
   pixel in                          +2.98    +2.70
   background in and out            +1.02    +0.87   (bgo_ready)
   display out                       +2.29    +2.31
   tip result                        +1.58    +1.57
   AXI4-Lite                         +4.27    +4.38   (s_axi_rready)
   clock phase, reset and scan      +0.97    +1.07   (axi_phase)

``bgo_ready`` has 2.73 ns inside the block. It takes 1.71 ns after the tree
(arrival 7.62 ns against 8.64 ns required, counted from the clock edge at
``clk``) and about 1.86 ns routed, against 2.57 ns in the base layout and
2.72 ns in the ECO's. AXI4-Lite keeps its 8.7 ns.

Routed result
-------------

::

   slow: worst slack max 0.32   tns max 0.00   worst slack min 0.24
   fast: worst slack max 1.96   tns max 0.00   worst slack min 0.07

Global route ended with 3 tracks of overflow on 3 edges and none short of
tracks; detailed routing has 0 violations and the antenna check 0. Hold
repair added 896 buffers over the stages (808 after the tree). A sign-off
run of the timing checks alone on this layout (``--only
lock,sdc,slack,electrical,clocks,constrained,exceptions``) passed, with
setup +0.295 ns and hold +0.059 ns. The whole sign-off run is recorded
separately.
