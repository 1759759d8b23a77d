views-bundle: antenna figures and timing in the hand-off bundles
=================================================================

``make views eco-views views-check-fails NUM_CORES=4`` at commit f29ee6d, on
the route-3 base and the eco-1 ECO layouts, with the report and the
per-corner extractions of run signoff-4 copied into ``build/signoff``. The
whole bundle of both revisions took about 30 s from an empty views folder.

The abstract writer already gave each pin a gate or diffusion area, equal to
the cell LEF's, but on the highest layer that the pin's net reaches inside
the block (Metal3 for ``clk``, whose pin is on Metal2, and Metal5 for
``scan_in[1]``). The views script now writes the figures from its own query
of the routed database on the pin's layer, and the check fails on a
connected pin without one:

::

   abstract: s_axi_araddr[0] has no ANTENNAGATEAREA and no load in the netlist
   abstract: antenna figures on 245 pins
   VIEWS CHECK PASS

   FAIL: pix_valid has no ANTENNAGATEAREA in the abstract
   VIEWS CHECK FAIL

.. list-table::
   :header-rows: 1

   * - pin (base)
     - writer's figure
     - bundle's figure
   * - ``clk``
     - gate 1.4508, Metal3
     - gate 1.4508, Metal2
   * - ``scan_in[1]``
     - gate 0.1807 and diffusion 2.0154, Metal5
     - gate 0.1807 and diffusion 2.0154, Metal2
   * - ``tip_irq``
     - diffusion 0.7086, Metal3
     - diffusion 0.7086, Metal2

The timing reports were read in one session for each mode and corner with
the sign-off constraints and extractions. Their worst slacks agree with
signoff-4 to 0.002 ns in every mode and corner of both revisions (func at
slow, +0.9202 against +0.9221 ns of setup). The output rows of the port
reports do not. ``tip_frame[14]`` in the base has 2.317 ns of setup slack at
slow in the port report against 2.435 ns in sign-off, because the reports'
timer derates the clock of the register that the output delay refers to and
sign-off does not. We left the reports as they are, since they err on the
safe side, and the integration notes state the difference.

::

   port                     dir        max     min    arrival required    setup    arrival required     hold
   bgo_ready                in         4.7     0.0     8.4708   9.4860   1.0152     2.0850   1.3948   0.6902
   dsp_line_end             out        4.3     0.0     2.3656   5.6169   3.2513     2.1176   1.6160   0.5016

These are the tightest input and display rows of the ECO at slow.

Not checked: the abstract's figures have not been read by a chip's router or
antenna check, and the bundles were made from a copy of signoff-4's report,
not from a sign-off run in this build folder.
