place-1: first placement of the whole design
============================================

The first run of the full RTL (N = 8) through floorplan, power grid, scan
swap, global placement with scan stitching, repair_design and detailed
placement, with no setup repair at placement.

The floorplan came out at 2,328.0 x 1,561.1 um (51.9% of the core less the
keep-out), with the macros in the planned four rows. Placed timing at the
slow corner with ideal clocks:

::

   worst slack max -2.78
   tns max -219.24
   worst slack min -0.56
   u_tracker.u_solve.u_divide.divisor_low/D   8.08   10.86   -2.78 (VIOLATED)
   u_front.u_line_store.address[4]/D          7.79   10.40   -2.60 (VIOLATED)
   u_tracker.u_solve.operand_a[12]/D          8.06   10.26   -2.20 (VIOLATED)

Two kinds of path were about 30 cells deep. In the tracker the solve
sequencer's step register decodes into the operand selects and a wide
reduction in the same cycle. In the front end the pixel pin registers at the
west edge feed the input unit's stage-start logic and then the line-store
address in one cycle, across half the die.

Hold misses before the tree are the SRAM inputs, as planned.

A trial repair_timing on the same placement (in memory) reached +1.03 ns,
with the SRAM read paths left as the worst (7.04 ns against 8.07 ns). We
therefore added setup repair to the placement stage (place-2) and started
pipelining both paths in the RTL.
