grade-hold-1: hold pads on the grade's scan and port paths
==========================================================

``make REVISION=gwe_130 route`` and ``make REVISION=gwe_130 hold-edges`` at
commit de21c4c, on the layout of grade-place-1 with ``flow/hold_pads.tcl``
added after the tree's hold repair.

In grade-place-1 the fast-corner hold was +0.07 ns by the router's
extraction and +0.059 ns by sign-off's, on ``scan_in`` ports into the first
flop of a chain and on scan chain links. ``make hold-edges`` on sign-off's
fast extraction read +0.0587 ns with the ``sg13g2_buf_4`` driver and
+0.0601 ns with an ideal edge at ``clk``, the same in both modes. The ideal
edge is no worse, because the port delays count from the mean clock
arrival.

Three trials, each routed (router's extraction, fast corner). Endpoints are
counted in shift mode:

.. list-table::
   :header-rows: 1

   * - trial
     - pads
     - hold
     - ends under 0.12 ns
     - ends under 0.15 ns
   * - none (grade-place-1)
     - 0
     - +0.07
     - 59
     - 646
   * - SCD and port ends under 0.15 ns
     - 746
     - +0.09
     - 3
     - 236
   * - SCD under 0.15 ns, port ends under 0.35 ns, ports searched apart
     - 888
     - +0.12
     - 0
     - 231

The second trial left the chain heads on ``scan_in[1]`` and ``scan_in[7]``
at +0.09 to +0.11 ns. Before routing their port wires were estimated at
0.16 pF and their input buffers at 0.22 ns, against 0.07 pF and 0.09 ns
routed, so they looked safe at 0.26 ns. Raising the port margin alone did
not reach them either, because the search stopped at its first 5,000 ends,
all of them scan links. The third trial searches the port paths on their
own.

Result of the third trial::

   Hold pads in front of scan path ends under 0.15 ns and port path ends under 0.35 ns: 888
   slow: worst slack max 0.32   worst slack min 0.34
   fast: worst slack max 1.87   worst slack min 0.12

   mode   edge         hold  worst endpoint
   func   driver    +0.1226  u_back.u_temporal.raw_pipe[1][3]$_DFF_P_/D
   func   ideal     +0.1226  u_back.u_temporal.raw_pipe[1][3]$_DFF_P_/D
   shift  driver    +0.1227  u_back.u_temporal.raw_pipe[1][3]$_DFF_P_/D
   shift  ideal     +0.1227  u_back.u_temporal.raw_pipe[1][3]$_DFF_P_/D

Setup is unchanged at +0.32 ns, detailed routing has 0 violations and the
antenna check 0. The figures on sign-off's extraction are in the release
run.
