cts-1: clock tree depth and the SRAM leaves
===========================================

The first tree was built on the placement of place-2's flow (N = 6) with
``CTS_CLUSTER_SIZE`` 8, a buffer distance of 150 um, a cluster diameter of
60 um and the router's skew bound at 0.45 ns. The netlist was synthesized
from the work tree on 4e84e17, with the RTL edits then in progress in
``gwe_front``, ``gwe_full_store``, ``gwe_input_stages`` and
``gwe_stage_timer``. Latencies below are from ``scripts/clock_report.tcl``
on placement estimates.

::

   [INFO CTS-0018]     Created 3142 clock buffers.
   [INFO CTS-0017]     Max level of the clock tree: 36.
   [INFO CTS-0901]  Latency 2498.6 - 2894.6 ps, skew 396.0 ps, ...
   slow     10510   2.678   3.069   3.180   0.503   3.086
   FAIL: slow: insertion delay 3.180 ns over 3.0 ns

The tree builder balanced the near sinks against the far ones with chains of
small inverters, 30 to 36 cells deep. The buffer distance was the cause. The
router's builder keeps at least 40 rows (151 um) between cells and placed them
up to 212 um apart anyway, and without a distance the same bound gave 9
levels. The distance and diameter were taken out of the router's arguments.
``CTS_BUF_DISTANCE`` stays in ``flow/route.mk`` for the stock tree builder.

With 9 levels the slow skew was 0.583 ns, and the three earliest sinks were
SRAM clock pins (1.39 ns, against 1.62 ns for the earliest register). The
builder hangs the SRAMs on leaves of their own four levels up the tree. A skew
bound of 0.55 ns instead of 0.45 ns raised the skew to 0.619 ns, so the bound
stayed. ``flow/post_cts.tcl`` now moves each leaf that drives only SRAMs onto
the net that feeds the nearest register leaf of the free-running clock, and
removes the buffers left without a load (9 leaves moved, 6 buffers removed).

.. list-table::
   :header-rows: 1

   * - tree (slow / fast, ns)
     - levels
     - buffers
     - insertion
     - skew
     - output registers
   * - distance 150 um
     - 36
     - 3,142
     - 3.180 / 1.448
     - 0.503 / 0.242
     - 3.086 / 1.406
   * - no distance
     - 9
     - 1,698
     - 1.976 / 1.174
     - 0.583 / 0.396
     - 1.898 / 1.117
   * - no distance, SRAM leaves moved
     - 9
     - 1,692
     - 1.947 / 1.154
     - 0.324 / 0.276
     - 1.899 / 1.117

The output registers are those that drive the background and display outputs.
After the tree and its repair, the last tree met setup by 0.91 ns at slow and
3.27 ns at fast, and hold by 0.34 ns and 0.10 ns. The trunk was not built by
hand. The builder put the root at the clock pin, the first level at the foot
of the channel (1,267, 575 um) and the next ones west and east in band B
and in both halves of band A, so the branches into band A pass through the
channel. The slow corner reads 0.4 to 0.5 ns later on these estimates than on
the extracted wires of route-1.
