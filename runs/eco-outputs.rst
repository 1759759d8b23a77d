eco-outputs: the base layout against the ECO budgets
====================================================

Before the clock tree is frozen for the I/O ECO, the routed base layout
(route-3, rebuilt unchanged at the frozen outline) was timed with the ECO's
port budgets: 4.7 ns on the background ports and 4.3 ns on the display
outputs. One STA session at the slow corner read the routed DEF and its
SPEF, the function-mode SDC with ``GWE_REVISION=eco`` and propagated clocks.
The pins were still where the base puts them (background on the north edge).

The budgets count from the mean clock arrival, which is 1.531 ns here. The
worst background output, ``bgi_ready``, is clocked at 1.449 ns, a little
ahead of the mean, and its register and output buffer take 0.89 ns:

::

   1.449    1.449   clock network delay (propagated)
   0.561    2.009 ^ u_back.u_bg_input.bgi_ready$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
   0.327    2.336 ^ output10804/X (sg13g2_buf_1)
   1.531   10.226   clock network delay (propagated)
  -4.700    5.266   output external delay
            2.929   slack (MET)

.. list-table::
   :header-rows: 1

   * - ports
     - base budget, slack (ns)
     - ECO budget, slack (ns)
   * - ``bgi_ready``
     - 3.9, +3.73
     - 4.7, +2.93
   * - ``bgo_*`` outputs
     - 3.9, +3.82
     - 4.7, +3.02
   * - ``dsp_*``
     - 3.5, +4.22
     - 4.3, +3.42
   * - ``bgi_*`` inputs
     - 3.9, +3.54
     - 4.7, +2.74
   * - ``bgo_ready``
     - 3.9, +1.95
     - 4.7, +1.15

The base slacks in the table are the ECO figures plus the 0.8 ns that each
budget moves, and were not run separately. ``bgo_ready`` is the input to
watch. It enables the 16 data registers of the background output's skid
buffer, so the wire from the east edge and its buffer tree come out of the
1.15 ns. The outputs have about 3 ns for their longer wires. No change to
the base tree was needed, and it was frozen as it is. Hold was not timed
in this run.
