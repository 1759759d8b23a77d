GWE integration notes
=====================

GWE is one flat block in IHP SG13G2, the level ``gwe`` with top module
``gwe``. Its die is 2,322.24 x 1,557.36 um and holds 13 single-port SRAMs
and about 43,000 cells. It runs on one clock at 115 MHz and needs one supply
pair. These notes tell the chip team how to place, supply, clock and time it.
The ports and registers are specified in the GWE interface specification, and
the floorplan and budgets are derived in the GWE specification (Floorplan,
Budgets).

The block is flat. It has no hardened partition inside, so flat timing
across a hierarchy does not apply within it, and its IR drop figure is that
of a single level. At the chip it is one partition, timed either through its
models or flat from its netlist and SPEF.

Revisions
---------

GWE ships in two revisions, because the move of the chip's frame-store DMA
and display controller still awaits the chip's floorplan approval. The I/O
ECO is a script on the routed base database. It moves the background pins,
sizes, buffers and moves data cells only, leaves the clock tree exactly as it
is, adds no flop, and is proved equivalent to the base netlist. At most 2% of
the instances may be added or moved.

.. list-table::
   :header-rows: 1

   * - item
     - base
     - I/O ECO
   * - ``bgi_`` and ``bgo_`` pins
     - north edge, x = 1,959.36 to 2,132.16 um, just west of the keep-out
     - east edge, below the keep-out
   * - background budget (in and out)
     - 3.9 ns
     - 4.7 ns
   * - display budget
     - 3.5 ns
     - 4.3 ns
   * - other pins and budgets
     - as listed below
     - unchanged
   * - clock tree
     - release 1.5 (run stall-1)
     - the base tree, frozen
   * - views
     - ``make views``, into ``build/views/base``
     - ``make eco-views``, into ``build/views/eco``
   * - pin order
     - ``doc/pins_base.csv``
     - ``doc/pins_eco.csv``

One constraints file serves both revisions. With ``GWE_REVISION=eco`` in the
environment it applies the ECO's budgets, and otherwise the base's. The
speed grade ``gwe_130`` is a third configuration with the ECO's pins and
budgets at 130 MHz, described under Speed grade, the compact derivative
``gwe_compact`` a fourth, at 115 MHz in a smaller die, described under
Compact derivative, and the low-power revision ``gwe_lp`` a fifth, a
drop-in for the derivative at less power, described under Low-power
revision.

Views
-----

Each revision's views are written from its own routed database, and each
timing model in a session of its own. ``make views`` puts the base's bundle
in ``build/views/base`` and ``make eco-views`` the ECO's in
``build/views/eco``. Both hold the same files.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - base
     - I/O ECO
   * - ``gwe.gds``
     - layout with the SRAMs merged in
     - ``make views``
     - ``make eco-views``
   * - ``gwe.lef``
     - abstract: outline, signal pins with their antenna figures, supply
       straps and obstructions
     - ``make views``
     - ``make eco-views``
   * - ``gwe.v``
     - routed netlist, flat, without supply connections and fill cells
     - ``make views``
     - ``make eco-views``
   * - ``gwe.spef``
     - parasitics extracted by the flow after routing
     - ``make views``
     - ``make eco-views``
   * - ``gwe.sdc``
     - function-mode constraints as read behind the clock tree at the slow
       corner, without driving cells (port delays refer to a register at the
       mean clock arrival)
     - ``make views``
     - ``make eco-views``
   * - ``gwe_slow.lib``, ``gwe_typ.lib``, ``gwe_fast.lib``
     - timing models (cell ``gwe``) at 1.08 V and 125 C, 1.20 V and 25 C,
       1.32 V and -40 C (SRAMs -55 C)
     - ``make views``
     - ``make eco-views``
   * - ``gwe_pins.csv``
     - pin order, committed as ``doc/pins_base.csv`` and ``doc/pins_eco.csv``
     - ``make views``, ``make pin-order``
     - ``make eco-views``, ``make eco-pin-order``
   * - ``timing_func_slow.rpt``, ``timing_func_fast.rpt``,
       ``timing_shift_slow.rpt``, ``timing_shift_fast.rpt``
     - worst setup and hold slack of the mode at the corner, the 20 worst
       endpoints of each path group, and the worst setup and hold path in
       full
     - ``make views``
     - ``make eco-views``
   * - ``ports_slow.rpt``, ``ports_fast.rpt``
     - function-mode port paths by interface: budget, arrival, required time
       and slack for setup and hold, one row a port or bus
     - ``make views``
     - ``make eco-views``
   * - ``signoff_report.json``
     - report of the revision's latest whole sign-off run, copied
     - ``make views``, after ``make signoff``
     - ``make eco-views``, after ``make signoff``
   * - ``signoff_summary.txt``
     - the report's verdict line, each check's status and first note, the
       main figures, and the worst slacks of the timing reports against the
       run's
     - ``make views``
     - ``make eco-views``

The ECO's views need its routed database and its exported SPEF and GDS in
``build/gwe_eco``, and make stops without them. Each target also needs the
report of its revision's release sign-off run in
``build/signoff/gwe-release`` or ``build/signoff/gwe_eco-release``, made on
the same routed layout (the DEF's hash in the report must match). A missing
report, the report of a run with checks left out, or one of another layout
stops the target with a line that names the run to make. The report is copied rather than linked,
because the next sign-off run empties its folder first.

Both targets end with a check that reads every model back and compares its
pins with the abstract and the netlist, and that finds the antenna figure of
every connected pin. ``make views-check-fails`` shows that the check fails
on a copy of the slow model that has lost ``tip_irq``, and on a copy of the
abstract whose ``pix_valid`` has lost its gate area.

The constraints for the views are the function-mode SDC without its
``set_driving_cell`` line. The model writer would otherwise add the clock
port's driver to every arc, which at the top would read hold better than it
is. The models are written one corner a session, because with several
corners loaded the fast model takes the slow corner's clock-to-output and
hides hold misses at the top.

Base views, from ``make views`` on the stall-1 layout of release 1.5:

.. list-table::
   :header-rows: 1

   * - model
     - pins
     - setup and hold arcs
     - clock-to-output arcs
     - check
   * - ``gwe_slow``
     - 249
     - 115 and 115
     - 258
     - pass
   * - ``gwe_typ``
     - 249
     - 115 and 115
     - 258
     - pass
   * - ``gwe_fast``
     - 249
     - 115 and 115
     - 258
     - pass

Note the following about the models:

* They hold arcs, not exceptions. The AXI4-Lite ports have two core cycles
  (multicycle setup 2, hold 1), and the chip's constraints must give them
  that, as ``gwe.sdc`` does.
* ``s_axi_awaddr[1:0]`` and ``s_axi_araddr[1:0]`` have no load and no arc.
  Registers sit on word addresses, and the byte lanes come from
  ``s_axi_wstrb``.
* ``scan_en`` is free in them, so they carry the scan paths too.
* One extraction serves all three corners, whereas sign-off extracts with
  maximum RC at the slow corner and minimum RC at the fast one. Figures taken
  from the models, and every figure of the typical corner, are estimates.
* The shift mode has no model. Its constraints are the shift-mode SDC of the
  repository (40 ns, every port 10.0 ns).

The abstract closes Metal1 to Metal5 over the whole die except the
keep-out, and TopMetal1 and TopMetal2 over the grid only, which ends about
10 um inside the die. Its OVERLAP outline leaves out the keep-out.

Antenna figures
~~~~~~~~~~~~~~~

Every signal pin of the abstract tells the chip's router and antenna check
what lies behind it inside the block, so that a long wire of the chip into
GWE is checked against our gates. An input carries ``ANTENNAGATEAREA``, the
sum of the gate areas of every cell input on its net. An output carries
``ANTENNADIFFAREA``, the diffusion area of the cell that drives it. A net
with an antenna diode also carries the diode's diffusion area. The figures
are read from the cell library's LEF, through the routed database, and are
given on the pin's own layer. The abstract also keeps the writer's partial
metal areas and antenna ratios of the wiring inside the block.

Every port but ``scan_en`` has a buffer directly behind it, so the figures
are few:

.. list-table::
   :header-rows: 1

   * - pins
     - cell behind the pin
     - figure (um2)
   * - most inputs (112 in the base, 89 in the ECO)
     - ``sg13g2_buf_1``
     - gate 0.1807
   * - ``clk``
     - ``sg13g2_buf_16``
     - gate 1.4508
   * - ``scan_en``
     - ``sg13g2_or2_2``, ``sg13g2_buf_4`` and ``sg13g2_inv_1``
     - gate 0.7371
   * - ``axi_phase`` (and the 22 ``bgi_*`` inputs and ``bgo_ready`` in
       the ECO)
     - ``sg13g2_buf_4``
     - gate 0.3146
   * - ``scan_in[0]``
     - ``sg13g2_buf_1`` and an antenna diode
     - gate 0.1807, diffusion 2.0154
   * - most outputs (129 in the base, 106 in the ECO)
     - ``sg13g2_buf_1``
     - diffusion 0.7086
   * - ``bgo_*`` outputs and ``bgi_ready`` in the ECO (23)
     - ``sg13g2_buf_4``
     - diffusion 1.4136

The four unread address bits (``s_axi_awaddr[1:0]``, ``s_axi_araddr[1:0]``)
connect to nothing inside and carry no figure.

Timing reports
~~~~~~~~~~~~~~

The timing reports are made from the revision's routed database in one
session for each mode and corner, with the constraints that sign-off reads:
the mode's SDC with the sign-off's mode and corner variables, and
``GWE_REVISION=eco`` for the ECO's function mode. They read the parasitics
that the sign-off run extracted for the corner (maximum RC at slow, minimum
at fast). Where the run has left none, they fall back on the flow's single
extraction, and each report's header says which was read.

Sign-off figures are from the record runs of the stall-1 layouts, and the
bundle's from ``make views`` and ``make eco-views`` on the same layouts with
those runs' sign-off extraction, which the release run repeats. The worst
slacks agree with sign-off's to 0.001 ns, except setup at slow. There the
bundle's worst path is the read of ``u_front.u_line_store.u_line[1]`` into
``rdata[23]`` at +0.9315 ns, where sign-off's is the read of
``u_line[3]`` into ``rdata[9]`` at +0.9436 ns, 0.012 ns more.

.. list-table::
   :header-rows: 1

   * - mode, corner, check
     - base, sign-off (ns)
     - base, bundle (ns)
     - ECO, sign-off (ns)
     - ECO, bundle (ns)
   * - func, slow, setup
     - +0.9436
     - +0.9315
     - +0.9436
     - +0.9315
   * - func, slow, hold
     - +0.2494
     - +0.2488
     - +0.2508
     - +0.2503
   * - func, fast, setup
     - +3.4926
     - +3.4925
     - +2.6292
     - +2.6291
   * - func, fast, hold
     - +0.0482
     - +0.0484
     - +0.0487
     - +0.0489
   * - shift, slow, setup
     - +26.8531
     - +26.8525
     - +26.8515
     - +26.8509
   * - shift, slow, hold
     - +0.2494
     - +0.2488
     - +0.2508
     - +0.2503
   * - shift, fast, setup
     - +28.5965
     - +28.5966
     - +28.5960
     - +28.5960
   * - shift, fast, hold
     - +0.0482
     - +0.0484
     - +0.0487
     - +0.0489

The port reports give, for each interface, the worst setup slack at slow
and hold slack at fast as follows (ns).

.. list-table::
   :header-rows: 1

   * - interface
     - base, setup at slow
     - base, hold at fast
     - ECO, setup at slow
     - ECO, hold at fast
   * - pixel in
     - +3.961
     - +0.148
     - +3.959
     - +0.148
   * - background in and out
     - +1.957 (``bgo_ready``)
     - +0.110
     - +0.993 (``bgo_ready``)
     - +0.185
   * - display out
     - +3.915
     - +0.115
     - +3.134
     - +0.115
   * - tip result
     - +2.415
     - +0.190
     - +2.399
     - +0.189
   * - AXI4-Lite
     - +6.391
     - +0.079
     - +6.390
     - +0.079
   * - clock phase, reset and scan
     - +2.048 (``axi_phase``)
     - +0.048 (``scan_in``)
     - +2.046 (``axi_phase``)
     - +0.049 (``scan_in``)

Note that the output rows are more pessimistic than sign-off's own port
figures, by up to 0.12 ns at slow. The reports' timer derates the clock of
the register that an output delay refers to (early for setup, late for
hold) and credits the part of the tree that it shares with the launching
register, whereas sign-off takes that register's arrival as it is. For
``tip_frame`` in the base, sign-off gives 2.515 ns of setup slack at slow
and the port report 2.415 ns. Input rows agree with sign-off.

Pins
----

Every signal pin lies on the die's edge, and none on the edges of the
keep-out. The pin order lists one row a pin with its name, direction, edge,
the centre in um, its layer and its interface. Rows run south to north along
the west and east edges and west to east along the north and south edges.

.. list-table::
   :header-rows: 1

   * - edge (base)
     - pins
     - layer
     - span (um)
     - pitch (um)
   * - west
     - 19, pixel in
     - Metal3
     - y = 1,092.00 to 1,160.04
     - 3.78
   * - north
     - 46, background in and out
     - Metal2
     - x = 1,959.36 to 2,132.16
     - 3.84
   * - south
     - ``clk`` alone, then 183 others
     - Metal2
     - ``clk`` at x = 1,309.44, the rest x = 1,349.76 to 2,048.64
     - 3.84

Pin shapes are 0.2 x 1.0 um, the long side across the edge. In the ECO
revision the 46 ``bgi_`` and ``bgo_`` pins lie on the east edge in Metal3
at a pitch of 3.78 um, from y = 1,197.42 to 1,367.52 um, and every other
pin stays where the base has it. ``make eco-pin-order`` writes that order
(``doc/pins_eco.csv``).

Clock
-----

``clk`` enters on the south edge at x = 1,309.44 um, below the vertical
channel between the macro columns. The root buffer sits at the channel, and
the trunk runs north up the channel, so no clock wire crosses a macro row.
There is no other clock and no generated clock. The AXI4-Lite clock is not
taken in (see Resets, phase and scan).

Insertion delay and skew over the 10,682 register and SRAM clock pins of
the stall-1 layout, from ``make clock-report`` with the flow's
extraction:

.. list-table::
   :header-rows: 1

   * - corner
     - earliest (ns)
     - mean (ns)
     - latest (ns)
     - skew (ns)
   * - slow
     - 1.362
     - 1.438
     - 1.529
     - 0.167
   * - fast
     - 0.609
     - 0.644
     - 0.676
     - 0.067

The limits are 3.0 ns of insertion delay and 0.6 ns of skew. The ECO leaves
the tree as it is. The port budgets count from the mean arrival, so the
chip's registers that talk to GWE should be clocked together with GWE's mean
register, 1.438 ns after its ``clk`` pin at slow and 0.644 ns at fast. Any
difference comes out of the budgets. On sign-off's extraction (maximum RC
at slow) the same mean lies at 1.539 ns at slow and 0.685 ns at fast, with
every port register within 0.052 ns of it.

The block was signed off with ``clk`` driven by an ``sg13g2_buf_4``. The
worst hold slack at the fast corner, on sign-off's extraction, is
+0.048 ns with that driver and +0.050 ns with an ideal edge at the pin
(``make hold-edges``), because the port delays count from the mean clock
arrival and launch and capture move together. The chip's clock driver is
therefore free. An earlier estimate of +0.01 ns with an ideal
edge, which asked for a driver no sharper than ``sg13g2_buf_4``, is
withdrawn. The I/O ECO reads +0.049 ns with the driver and +0.051 ns with
an ideal edge in both modes (``make eco-hold-edges``).

Port budgets
------------

A budget is the delay that the chip may spend outside the block, counted
from the mean clock arrival at GWE's registers. Every port also has a
minimum external delay of 0 ns. Sign-off assumed ``sg13g2_buf_4`` drivers
and 20 fF loads, 0.26 ns of setup and 50 ps of hold uncertainty, and 5% OCV.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - base (ns)
     - I/O ECO (ns)
   * - pixel in
     - ``pix_*``
     - 3.5 in
     - 3.5 in
   * - background inputs
     - ``bgi_valid``, ``bgi_frame_start``, ``bgi_frame_tag``, ``bgi_data``,
       ``bgo_ready``
     - 3.9 in
     - 4.7 in
   * - background outputs
     - ``bgo_valid``, ``bgo_frame_start``, ``bgo_frame_tag``, ``bgo_data``,
       ``bgi_ready``
     - 3.9 out
     - 4.7 out
   * - display out
     - ``dsp_*``
     - 3.5 out
     - 4.3 out
   * - tip result
     - ``tip_*``
     - 4.3 out
     - 4.3 out
   * - AXI4-Lite
     - ``s_axi_*``
     - 8.7, over two core cycles
     - 8.7, over two core cycles
   * - control, reset and scan
     - ``rst_n``, ``axi_phase``, ``scan_en``, ``scan_in*``, ``scan_out*``
     - 3.5
     - 3.5

In shift mode (40 ns) every port has 10.0 ns. Note that ``s_axi_aresetn``
is an AXI input and takes the AXI budget. ``bgo_ready`` drives the load
enable of the background output's skid buffer, so under the ECO budget its
wire from the east edge is the tightest port path (0.99 ns of slack at the
slow corner on the ECO layout).

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``. The SRAMs' array supply
is joined to ``VDD`` inside the block. The supply pins are TopMetal2 straps
that run east-west, 4 um wide, with ``VDD`` and ``VSS`` alternating every
75 um.

.. list-table::
   :header-rows: 1

   * - net
     - straps
     - centres (y, um)
     - feed points
   * - ``VDD``
     - 10
     - 116.34 to 1,466.34, every 150
     - 19
   * - ``VSS``
     - 11
     - 41.34 to 1,541.34, every 150
     - 20

The straps run from x = 10.08 to 2,312.16 um. The three that the keep-out
cuts (``VDD`` at 1,466.34, ``VSS`` at 1,391.34 and 1,541.34) end at
x = 2,140.24 um. Below them lie TopMetal1 straps running north-south, the
Metal1 rails, and Metal5 straps across each macro row to the SRAMs' Metal4
supply pins.

The chip must join every strap at its ends on the west and east edges, and
the cut straps at their west end. With the supply fed only there, the static
IR drop is 0.62% on ``VDD`` and 0.60% on ``VSS`` at the workload's 88.1 mW.
The drops of the chip's grid and ours add. We count the 3% limit for their
sum, which leaves the chip 2.38% on ``VDD`` and 2.40% on ``VSS`` up to the
ends of the straps.

Keep-out
--------

The 180 x 180 um keep-out at the north-east corner (x = 2,142.24 to
2,322.24 um, y = 1,377.36 to 1,557.36 um) belongs to the chip's process
monitor and thermal sensor. It holds no cell, wire, grid shape or pin of
ours. The abstract leaves it open on every layer. Every signal layer is
closed over the rest of the block, so the chip's wires to the monitor and
sensor must come in from the north or the east. Under the ECO the background
pins lie on the east edge directly below it.

Resets, phase and scan
----------------------

Both resets are active low and synchronous to ``clk``, and each is captured
in a register inside before it is used. The chip drives them from registers
on ``clk``.

.. list-table::
   :header-rows: 1

   * - port
     - minimum length
   * - ``rst_n``
     - 4 core cycles
   * - ``s_axi_aresetn``
     - 2 AXI cycles (4 core cycles), sampled on AXI edges

What each reset clears and keeps is given in the GWE specification (Resets).
No port accepts a transfer while the logic behind it is in reset.

The frame-store DMA must drop every word that it holds for ``bgi_`` while
``rst_n`` is low. The background tag starts again at 0 after the reset, so
a flagged word of an older frame with tag 0 would otherwise reach the first
frame after the reset, and the frame after that would blend against it.

The chip's AXI4-Lite clock runs at half the core rate and is not taken in.
``axi_phase`` gives its phase instead. It must be 1 in every second core
cycle, and the core edge that ends such a cycle must be an AXI clock edge
(GWE specification, Clocking and modes). The chip drives it from a register
on ``clk`` in step with its AXI clock divider.

There are eight scan chains, from ``scan_in[n]`` to ``scan_out[n]``, of
1,333 or 1,334 flops each (GWE verification, Scan shift). The SRAMs are not
in the chains. Shift runs on ``clk`` at up to 25 MHz with ``scan_en`` at 1
and both resets held at 1. In function mode ``scan_en`` must be 0. The clock
gates take ``scan_en`` as their test enable.

Speed grade
-----------

The speed grade ``gwe_130`` is GWE at 130 MHz (7.692 ns) for the chip's
faster bin. It has the pins and port budgets of the I/O ECO, but it is not
an ECO. Its layout is built again from the RTL of release 1.5
(``make REVISION=gwe_130 gds``, into ``build/gwe_130``), so its cell and
net names, its placement and its clock tree differ from those of the ECO.
A netlist, SPEF or model of one must never be used with the views of the
other.

.. list-table::
   :header-rows: 1

   * - item
     - I/O ECO
     - speed grade
   * - core clock
     - 8.695 ns (115 MHz)
     - 7.692 ns (130 MHz)
   * - AXI4-Lite clock, taken in through ``axi_phase``
     - 57.5 MHz, the core clock divided by two
     - 65 MHz, the core clock divided by two
   * - pins and pin order
     - ``doc/pins_eco.csv``
     - ``doc/pins_eco.csv``, checked by ``make grade-views``
   * - port budgets (ns)
     - as listed under Port budgets
     - the same
   * - layout
     - the base's, with the background pins moved
     - new from the RTL
   * - views
     - ``make eco-views``, into ``build/views/eco``
     - ``make grade-views``, into ``build/views/gwe_130``
   * - sign-off configuration
     - ``signoff/gwe_eco.toml``
     - ``signoff/gwe_130.toml``

The uncertainty (0.26 ns setup, 50 ps hold), the 5% derates, the shift mode
at 25 MHz, the eight scan chains and the reset lengths in core cycles are as
in the other revisions. The AXI4-Lite ports still have two core cycles,
which at 7.692 ns leave 2 x 7.692 - 0.26 - 8.7 = 6.42 ns inside the block.
The function-mode constraints take the grade's period and budgets with
``GWE_REVISION=gwe_130``.

Bundle
~~~~~~

``make grade-views`` writes the same files as the other two bundles (see
Views) into ``build/views/gwe_130``. It is run from a plain make, which
reads the grade's database and exported files from ``build/gwe_130`` and
the report of the grade's release sign-off run from
``build/signoff/gwe_130-release``. The target stops with a line that names
the make call to run when the grade's layout is missing, when its exported
files are older than its database, and when the sign-off report is missing,
of a partial run or of another layout. With ``REVISION=gwe_130`` on the
command line every views target stops, because the base's paths then point
at the grade.

The grade's pin order must equal ``doc/pins_eco.csv`` line for line, the
generator's comment aside, and the target fails otherwise. ``make
grade-pins-fails`` shows the comparison failing on a copy in which
``bgi_data[0]`` lies one pitch further north. No pin file of the grade is
committed, since the chip reads ``doc/pins_eco.csv`` for both.

The antenna figures follow the grade's own cells behind the pins (bundle of
the stall-1 layout):

.. list-table::
   :header-rows: 1

   * - pins
     - figure (um2)
   * - other inputs (111), the background inputs included
     - gate 0.1807 (``sg13g2_buf_1``)
   * - ``scan_in[0]``, ``scan_in[2]``
     - gate 0.1807, diffusion 2.0154 (antenna diode)
   * - ``clk``
     - gate 1.4508 (``sg13g2_buf_16``)
   * - ``axi_phase``
     - gate 0.7254 (``sg13g2_buf_8``)
   * - ``scan_en``
     - gate 0.9061 (``sg13g2_or2_2`` and ``sg13g2_buf_8``)
   * - outputs (129), the background outputs included
     - diffusion 0.7086 (``sg13g2_buf_1``)

Timing
~~~~~~

The grade's figures below are from its record run on the stall-1 layout in
``build/gwe_130``, and from ``make grade-views`` with that run's sign-off
extraction.

.. list-table::
   :header-rows: 1

   * - mode, corner, check
     - sign-off (ns)
     - bundle (ns)
   * - func, slow, setup
     - +0.2496
     - +0.2479
   * - func, slow, hold
     - +0.3208
     - +0.3207
   * - func, fast, setup
     - +1.9332
     - +1.9332
   * - func, fast, hold
     - +0.1001
     - +0.1002
   * - shift, slow, setup
     - +26.8543
     - +26.8548
   * - shift, fast, hold
     - +0.1001
     - +0.1002

The worst setup path at slow lies in the tracker's corridor generator,
from ``u_tracker.u_corridor.seed_work`` into ``triple[26]``. The 512x32
reads, which the GWE specification (Speed grade) takes as the grade's
limit, follow with +0.298 ns in the bundle, on the read of
``u_back.u_suppress.u_suppress_line[1]`` into its capture register. The
bundle and sign-off agree to 0.002 ns.

The port budgets are those of the I/O ECO. At 7.692 ns they leave the
following time inside the block, and the port reports give the worst
slacks below (output rows up to about 0.12 ns more pessimistic than
sign-off's, see Timing reports).

.. list-table::
   :header-rows: 1

   * - interface
     - budget (ns)
     - inside (ns)
     - setup at slow (ns)
     - hold at fast (ns)
   * - pixel in
     - 3.5
     - 3.93
     - +2.849
     - +0.178
   * - background in and out
     - 4.7
     - 2.73
     - +0.702 (``bgo_ready``)
     - +0.108
   * - display out
     - 4.3
     - 3.13
     - +2.348
     - +0.117
   * - tip result
     - 4.3
     - 3.13
     - +1.392
     - +0.166
   * - AXI4-Lite
     - 8.7, over two core cycles
     - 6.42
     - +3.903
     - +0.116
   * - clock phase, reset and scan
     - 3.5
     - 3.93
     - +1.047 (``axi_phase``)
     - +0.129 (``scan_out``)

Hold at fast is met with the ``sg13g2_buf_4`` of the sign-off and with an
ideal edge at ``clk`` alike, in both modes, so the grade asks nothing of the
chip's clock driver. The margin comes from delay cells on the scan inputs
and the ends of port paths (GWE specification, Speed grade, and run
grade-hold-1). ``make REVISION=gwe_130 hold-edges`` reads both edges on
sign-off's fast extraction (+0.100 ns with either on the stall-1 layout),
and ``make signoff`` repeats it on the release run's.

Clock
~~~~~

``clk`` enters where the ECO has it, on the south edge at x = 1,309.44 um.
The tree is the grade's own. Each SRAM's clock pin is fed from earlier in
the tree than its capture registers, so that the 512x32 read closes at
7.692 ns. The GWE specification (Speed grade) puts every SRAM clock 0.1 to
0.3 ns ahead of the mean arrival at its capture registers at slow, and the
clock report of the routed layout gives each macro's offset (stall-1,
extracted wires). The clock pin of the tracker's second bank is fed through
a buffer stage of its own, because a tap one tree level up put it too early
and the next level down almost level with its registers.

.. list-table::
   :header-rows: 1

   * - SRAM
     - ahead at slow (ns)
     - ahead at fast (ns)
   * - suppress_line[0], suppress_line[1]
     - 0.173, 0.200
     - 0.075, 0.081
   * - line[0] to line[5]
     - 0.176, 0.195, 0.175, 0.250, 0.189, 0.168
     - 0.075, 0.084, 0.082, 0.109, 0.084, 0.071
   * - half[0], half[1], align
     - 0.161, 0.193, 0.193
     - 0.051, 0.079, 0.085
   * - bank[0], bank[1]
     - 0.173, 0.215
     - 0.075, 0.114

Insertion delay and skew over the 10,682 register and SRAM clock pins, from
``make REVISION=gwe_130 clock-report`` on the stall-1 layout with the
flow's extraction:

.. list-table::
   :header-rows: 1

   * - corner
     - earliest (ns)
     - mean (ns)
     - latest (ns)
     - skew (ns)
   * - slow
     - 1.118
     - 1.365
     - 1.463
     - 0.344
   * - fast
     - 0.485
     - 0.607
     - 0.650
     - 0.165

The earliest pins at both corners are SRAM clock pins, so the early SRAM
clocks set the skew, within the 0.6 ns limit. Sign-off, with its own
extraction (maximum RC at slow), puts the mean register arrival at
1.453 ns at slow and 0.644 ns at fast, and the port registers within
0.051 ns of that mean. The chip's registers that talk to the grade should
be clocked with that mean arrival, as for the other revisions.

Power
~~~~~

The grade keeps the supply straps, feed points and grid of the other
revisions. On the workload at 130 MHz it draws 99.67 mW at the typical
corner, and the static IR drop with the supply fed at the strap ends is
0.694% on ``VDD`` and 0.669% on ``VSS``. That leaves the chip 2.306% on
``VDD`` and 2.331% on ``VSS`` of the 3% limit. The workload runs
at 125.59 Mpixel/s, above the grade's goal of 125 Mpixel/s.

Compact derivative
------------------

The compact derivative ``gwe_compact`` is GWE for the chip's derivative,
which gives the block a smaller slot. It runs at 115 MHz with the pin
sides, pin order and budgets of the I/O ECO, and it is laid out again from
the RTL of release 1.5 in a die of its own (``make REVISION=gwe_compact
gds``, into ``build/gwe_compact``). Its cell and net names, placement and
clock tree differ from those of every other revision, so its netlist, SPEF
and models must never be mixed with theirs.

.. figure:: images/gwe_compact_routed.png
   :alt: routed compact derivative with the cells coloured by unit

   The routed derivative (``make compact-picture``), cells coloured by unit,
   with the tightest tile of its global route outlined. The macro rows keep
   the base's order in a die 238 um narrower and 159 um lower.

.. list-table::
   :header-rows: 1

   * - item
     - I/O ECO
     - compact derivative
   * - die
     - 2,322.24 x 1,557.36 um (3,616,564 um2)
     - 2,084.16 x 1,398.60 um (2,914,906 um2)
   * - keep-out, north-east corner
     - x = 2,142.24 to 2,322.24 um, y = 1,377.36 to 1,557.36 um
     - x = 1,904.16 to 2,084.16 um, y = 1,218.60 to 1,398.60 um
   * - core clock, uncertainty, derates
     - 8.695 ns
     - the same
   * - pins
     - ``doc/pins_eco.csv``
     - ``doc/pins_compact.csv``, the same sides and order
   * - port budgets (ns)
     - as listed under Port budgets
     - the same
   * - views
     - ``make eco-views``, into ``build/views/eco``
     - ``make compact-views``, into ``build/views/gwe_compact``
   * - sign-off configuration
     - ``signoff/gwe_eco.toml``
     - ``signoff/gwe_compact.toml``

Pins
~~~~

The pins keep the I/O ECO's sides and order, at places that follow the
derivative's floorplan:

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - layer
     - centres (um)
   * - ``pix_``, 19
     - west
     - Metal3
     - y = 984.06 to 1,052.10, every 3.78
   * - ``bgi_`` and ``bgo_``, 46, dictionary order south to north
     - east
     - Metal3
     - y = 1,038.66 to 1,208.76, every 3.78
   * - ``clk``
     - south
     - Metal2
     - x = 1,309.44
   * - control, scan, AXI4-Lite, ``tip_``, ``dsp_``, 183, west to east
     - south
     - Metal2
     - x = 1,349.76 to 2,048.64, every 3.84

``doc/pins_compact.csv`` gives every pin's place for the top. ``make
compact-views`` fails unless the bundle's pin order equals it line for line,
and ``make compact-pins-fails`` shows the comparison failing on the base's
pin order.

Power
~~~~~

The grid has the base's layers, widths and pitches. The TopMetal2 straps
run east-west from x = 10.08 to 2,074.08 um, 4 um wide, with ``VDD`` and
``VSS`` alternating every 75 um:

.. list-table::
   :header-rows: 1

   * - net
     - straps
     - centres (y, um)
     - feed points
   * - ``VDD``
     - 9
     - 116.34 to 1,316.34, every 150
     - 17
   * - ``VSS``
     - 9
     - 41.34 to 1,241.34, every 150
     - 17

The keep-out cuts the top strap of each net (``VDD`` at 1,316.34 um,
``VSS`` at 1,241.34 um), which end at x = 1,902.16 um and are fed at their
west end only. ``signoff/gwe_compact_sources.toml`` lists the 34 feed
points, and the derivative's own checks fail if the routed layout's strap
ends differ from them.

On the workload at 115 MHz the derivative draws 87.77 mW at the typical
corner, against 88.07 mW in the base. With the supply fed only at the strap
ends, the static IR drop is 0.617% on ``VDD`` and 0.613% on ``VSS``. The
chip's drop and ours add up to the 3% limit, so the chip has 2.383% on
``VDD`` and 2.387% on ``VSS`` up to the strap ends.

Clock
~~~~~

``clk`` enters at x = 1,309.44 um on the south edge, below the 60 um
channel between the third and fourth macro slots, and the trunk runs north
up the channel as in the base. Insertion delay and skew over the 10,682
register and SRAM clock pins, from ``make REVISION=gwe_compact
clock-report`` on the stall-1 layout with the flow's extraction:

.. list-table::
   :header-rows: 1

   * - corner
     - earliest (ns)
     - mean (ns)
     - latest (ns)
     - skew (ns)
   * - slow
     - 1.311
     - 1.404
     - 1.487
     - 0.176
   * - fast
     - 0.576
     - 0.613
     - 0.646
     - 0.070

The chip's registers that talk to the derivative should be clocked with its
mean register arrival. Sign-off, with its own extraction (maximum RC at
slow), puts it at 1.498 ns at slow and 0.653 ns at fast, with every port
register within 0.059 ns of it at slow.

This mean lies 0.075 ns earlier at slow and 0.021 ns earlier at fast than
in release 1.4, which had 1.573 and 0.674 ns. A chip that clocks the
registers that talk to the derivative at 1.573 and 0.674 ns must move them
to 1.498 and 0.653 ns, or the difference comes out of the port budgets.

Hold at fast is met in both modes with the ``sg13g2_buf_4`` of the
sign-off and with an ideal edge at ``clk`` alike (+0.113 ns with either,
``make REVISION=gwe_compact hold-edges`` on sign-off's fast extraction),
so the derivative asks nothing of the chip's clock driver. The margin comes
from delay cells on the scan inputs and the port path ends that needed
them, as in the grade.

Timing
~~~~~~

Worst slacks of each interface against the I/O ECO's budgets, from the
bundle's port tables on sign-off's extraction of the stall-1 layout (output
rows up to about 0.12 ns more pessimistic than sign-off's, see Timing
reports):

.. list-table::
   :header-rows: 1

   * - interface
     - budget (ns)
     - inside (ns)
     - setup at slow (ns)
     - hold at fast (ns)
   * - pixel in
     - 3.5
     - 4.935
     - +3.763
     - +0.195
   * - background in and out
     - 4.7
     - 3.735
     - +1.341 (``bgo_ready``)
     - +0.127
   * - display out
     - 4.3
     - 4.135
     - +2.793
     - +0.101
   * - tip result
     - 4.3
     - 4.135
     - +2.067
     - +0.218
   * - AXI4-Lite
     - 8.7, over two core cycles
     - 8.43
     - +5.794
     - +0.121
   * - clock phase, reset and scan
     - 3.5
     - 4.935
     - +1.813 (``axi_phase``)
     - +0.136 (``scan_in``)

The worst setup slack of the function mode is +0.959 ns at slow (sign-off),
on the read of ``u_back.u_suppress.u_suppress_line[1]`` into its capture
register, and +2.79 ns at fast. The bundle puts that path 0.011 ns lower
at slow.

Low-power revision
------------------

The low-power revision ``gwe_lp`` replaces the compact derivative where the
chip asks less power of the block. It is the same RTL synthesized with
clock gates inferred from register enables (422 gates beside the RTL's 72,
3,067 more registers behind a gate), laid out in the derivative's die with
its floorplan, pins, budgets and grid (``make REVISION=gwe_lp gds``, into
``build/gwe_lp``). Its netlist, cell names, placement, tree and SPEF differ
from the derivative's, so they must never be mixed; the abstract's outline
and pins are the same.

.. figure:: images/gwe_lp_routed.png
   :alt: routed low-power revision with the cells coloured by unit and the clock gates marked

   The routed revision (``make lp-picture``), cells coloured by unit, with
   its 494 clock gates marked, 422 of them inferred by synthesis. Most lie
   in the tracker, in band B.

What the chip sees that differs from the compact derivative, from the
record runs of both on the stall-1 layouts:

.. list-table::
   :header-rows: 1

   * - item
     - compact derivative
     - low-power revision
   * - die, keep-out, pins, layers, abstract's outline
     - ``doc/pins_compact.csv``
     - the same, checked line for line by ``make lp-views``
   * - port budgets, core clock, uncertainty, derates
     - the I/O ECO's, 8.695 ns
     - the same
   * - power on the workload, typical corner
     - 87.77 mW
     - 74.10 mW
   * - static IR drop fed at the strap ends, ``VDD`` and ``VSS``
     - 0.617% and 0.613%
     - 0.536% and 0.554%
   * - chip's remainder of the 3%, ``VDD`` and ``VSS``
     - 2.383% and 2.387%
     - 2.464% and 2.446%
   * - mean register arrival, sign-off's extraction, slow and fast
     - 1.498 and 0.653 ns
     - 1.546 and 0.675 ns (+0.048 and +0.022 ns)
   * - port registers from that mean, at slow
     - within 0.059 ns
     - within 0.070 ns
   * - hold at fast, both modes, ``sg13g2_buf_4`` and ideal edge at ``clk``
     - +0.113 ns with either
     - +0.106 ns with either
   * - worst setup at slow
     - +0.959 ns
     - +0.899 ns
   * - feed points
     - ``signoff/gwe_compact_sources.toml``
     - ``signoff/gwe_lp_sources.toml``, the same 34 points
   * - views
     - ``make compact-views``, into ``build/views/gwe_compact``
     - ``make lp-views``, into ``build/views/gwe_lp``
   * - sign-off configuration
     - ``signoff/gwe_compact.toml``
     - ``signoff/gwe_lp.toml``

The revision is a drop-in for the derivative. Its tree has no buffer at
its root, and its mean register arrival lies within 0.05 ns of the
derivative's of the same release at both corners, 0.048 ns later at slow
and 0.022 ns later at fast (``make lp-clock-report`` on sign-off's
extraction). The chip keeps clocking the registers that talk to the block
at the derivative's 1.498 ns at slow and 0.653 ns at fast. The 0.048 ns by
which the revision's mean lies later at slow comes out of the output
budgets, and the 0.022 ns at fast adds to hold.

Power
~~~~~

On the workload at 115 MHz the revision draws 74.10 mW at the typical
corner, 13.67 mW less than the derivative (``make lp-power-report`` on the
record runs of the stall-1 layouts):

.. list-table::
   :header-rows: 1

   * - group
     - compact derivative (mW)
     - low-power revision (mW)
   * - sequential
     - 46.66
     - 34.91
   * - clock: tree buffers and clock gates
     - 15.42
     - 14.03
   * - macro
     - 20.39
     - 20.39
   * - combinational
     - 5.30
     - 4.76
   * - total
     - 87.77
     - 74.10

The tracker draws 2.07 mW against 9.01 mW, the AXI4-Lite slave and
register file 1.01 against 2.30 mW, and every other unit up to 1.5 mW
less, except the full-resolution steering, which draws the same.
The saving depends on how often the gated registers load: a workload in
which the tracker and the register file load far more often than in the
bench's three frames would draw more, up to the derivative's figure. The
grid and its feed points are the derivative's, so the static drop falls
with the power, to 0.536% on ``VDD`` and 0.554% on ``VSS``, which leaves
the chip 2.464% and 2.446% of the 3% up to the strap ends.

Clock
~~~~~

Insertion delay and skew over the 10,682 register and SRAM clock pins,
gated registers included, on sign-off's extraction of the stall-1 layout
(``make lp-clock-report``):

.. list-table::
   :header-rows: 1

   * - corner
     - earliest (ns)
     - mean register arrival (ns)
     - latest (ns)
     - skew (ns)
   * - slow
     - 1.233
     - 1.546
     - 1.671
     - 0.438
   * - fast
     - 0.548
     - 0.675
     - 0.723
     - 0.175

The earliest pin is the clock pin of NMS1, which is clocked 0.375 ns ahead
of its capture registers at slow; sign-off's clocks check reads a clock
skew of 0.207 ns. Every gate drives one buffer of the tree, with at most
0.130 ns of slew at its output and 0.104 ns at a register clock pin.

Hold at fast is met in both modes with the ``sg13g2_buf_4`` of the
sign-off and with an ideal edge at ``clk`` alike (+0.106 ns with either,
``make REVISION=gwe_lp hold-edges`` on sign-off's fast extraction),
so the revision, like the derivative, asks nothing of the chip's clock
driver.

Timing
~~~~~~

Worst slacks of each interface against the I/O ECO's budgets, from the
bundle's port tables on sign-off's extraction (``make lp-views`` on the
stall-1 layout with its record run's extraction):

.. list-table::
   :header-rows: 1

   * - interface
     - budget (ns)
     - setup at slow (ns)
     - hold at fast (ns)
   * - pixel in
     - 3.5
     - +3.740
     - +0.148
   * - background in and out
     - 4.7
     - +1.628 (``bgo_ready``)
     - +0.110
   * - display out
     - 4.3
     - +3.368
     - +0.101
   * - tip result
     - 4.3
     - +2.519
     - +0.172
   * - AXI4-Lite
     - 8.7, over two core cycles
     - +6.138
     - +0.112
   * - clock phase, reset and scan
     - 3.5
     - +1.633 (``axi_phase``)
     - +0.143 (``scan_in``)

Scan is unchanged for the tester: eight chains of 1,333 to 1,334 flops, and
every clock gate's test enable on ``scan_en``, so a shift clocks every
register (``make REVISION=gwe_lp scan-sim`` on the routed netlist, and
``make REVISION=gwe_lp scan-gates``).

What was run
------------

Every figure above that describes the layouts is from the five layouts of
run stall-1 (release 1.5), whose routed DEFs equal the hashes in
``runs/release-1.5.layouts.sha256``. Timing, power, IR drop and the clock
figures on sign-off's extraction come from the record runs of these
layouts, whose extraction the release run repeats:

* The record runs of the five configurations (``signoff run --record`` on
  the checks that give the main figures), for power, IR drop per rail,
  setup and hold at every corner, the clock checks and the extractions
  that the targets below read.
* ``make views eco-views grade-views compact-views lp-views`` with those
  runs' extractions. All five checks passed with 249 pins, 492 arcs in each
  model and antenna figures on 245 pins. The grade's pins equal
  ``doc/pins_eco.csv``, and the derivative's and the revision's
  ``doc/pins_compact.csv``.
* The release run release-1.5 (SIGNOFF PASS for all five), after which
  the same targets in its checkout wrote the bundles with each
  configuration's release report and summary. Their slow port reports
  equal those above, and the release run's hold and mean-arrival checks
  gave the figures above.
* ``make hold-edges``, ``make eco-hold-edges`` and ``make hold-edges`` with
  ``REVISION`` set to ``gwe_130``, ``gwe_compact`` and ``gwe_lp``, on those
  runs' fast extractions. All passed.
* ``make clock-report``, ``make eco-clock-report``, ``make
  REVISION=gwe_compact clock-report`` and ``make REVISION=gwe_130
  clock-report`` on the flow's extraction, and ``make lp-clock-report`` on
  sign-off's. All passed.
* ``make lp-power-report`` and ``make unit-cells``.
* The failing cases of the views checks (``make views-check-fails``,
  ``grade-pins-fails``, ``compact-pins-fails`` and ``lp-pins-fails``), in
  the release run's checkout; each failed as it must.
* Not run: the models were not compared with flat timing of
  the netlist at a top, and the abstract was not placed or routed in a top,
  so no chip's router or antenna check has read its antenna figures yet.
