lp-place-1: first layout of the low-power revision
==================================================

``make REVISION=gwe_lp synth place cts gds`` at commit d49a193 (layout A),
then the buffer at the clock root of commit e17cd9f (layout B), each built
from the RTL in ``build/gwe_lp`` with 8 threads. ``make lp-place-report``
read layout B against the compact derivative's routed layout of
release-1.2. The power of layout A was measured by the sign-off command's
power and IR checks alone (``signoff run signoff/gwe_lp.toml --only
power,ir``), and the clock arrival of layout A by its clocks, slack and
electrical checks (``--only clocks,slack,electrical``). The derivative's
figures are those of release-1.2. The layout is that of the GWE
specification (Low-power revision): the derivative's outline, floorplan,
pins and grid, with the clock gates that synthesis infers.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - item
     - ``gwe_lp``
     - ``gwe_compact``
   * - cells (synthesis's count)
     - 36,954
     - 42,075
   * - registers
     - 10,538
     - 10,538
   * - clock gates
     - 486: 72 of the RTL, 414 inferred
     - 72 of the RTL
   * - registers behind a gate
     - 5,147: 2,134 behind the RTL's, 3,013 behind inferred ones
     - 2,134
   * - enabled registers left on the free clock
     - 435: 301 bits in groups under 11, 138 bits with late or untimed
       enables (synthesis's counts)
     - 3,405

The four released configurations synthesized to their release-1.2 netlists
byte for byte (``make synth-check``: ``gwe``, ``gwe_eco``, ``gwe_130`` and
``gwe_compact`` equal to ``runs/release-1.2.netlists.sha256``), and ``make
synth-check-fails`` failed on a changed hash and on the derivative's
netlist in the revision's place, as it must.

Gates and gated registers by unit, and the registers behind each gate
(``make scan-gates``, through the buffers of the tree):

.. list-table::
   :header-rows: 1

   * - unit
     - gates
     - registers behind them
   * - tracker
     - 247
     - 2,960
   * - frame timer and full-resolution store
     - 61
     - 407
   * - decimator and half-resolution filter
     - 43
     - 434
   * - temporal filter and blend
     - 42
     - 680
   * - AXI slave and registers
     - 37
     - 255
   * - ridge suppression and corridor
     - 30
     - 224
   * - half-resolution steering
     - 17
     - 120
   * - full-resolution filter
     - 7
     - 51
   * - scale alignment
     - 2
     - 16
   * - all
     - 486
     - 5,147

Registers behind a gate: 5 for 13 gates, 6 for 60, 7 for 140, 8 for 201
(the inferred gates, split by synthesis within the fanout limit of
eight), and 17 to 48 behind the RTL's 72 gates. Every gate's ``SCE`` comes
from ``scan_en`` through 4 to 14 buffers and inverters of its tree; the
scan step put all 486 on the ``scan_en`` port's net, the inferred gates'
from a tie cell and the RTL's 72 from a net other than the port's (the
stage's earlier repair buffers nets). That step then ran in every configuration and so
also moved the RTL gates of the released ones; commit 5d93a4a limits it to
a netlist with inferred gates (see release-1.3). ``make
scan-gates-fails`` failed on a copy with one gate's ``SCE`` tied low.

Placement and tree
------------------

.. list-table::
   :header-rows: 1

   * - item
     - ``gwe_lp``
     - ``gwe_compact``
   * - placed cells, utilization of the core less the keep-out
     - 43,814, 71.0%
     - 49,147, 72.3%
   * - routed cells, utilization
     - 48,274, 73.3%
     - 54,164, 74.5%
   * - worst setup at slow after placement (ideal clock)
     - +1.13 ns
     - +1.03 ns
   * - worst setup at slow after the tree (flow's estimate)
     - +1.02 ns, hold +0.10 ns at fast
     - +0.89 ns (compact-trials, trial 3)
   * - clock buffers built by the tree builder, of them leaves
     - 1,829, 1,608
     - 2,837, 2,394
   * - hold buffers of the tree's repair
     - 887
     - 918
   * - tree builder's latency and skew (estimate)
     - 1.025 to 1.452 ns, 0.426 ns
     - 1.071 to 1.533 ns, 0.462 ns

Setup slack at slow by unit, of the 298 endpoints under 1.3 ns in the
derivative's routed layout, read in layout B after placement, after the
tree and after routing:

.. list-table::
   :header-rows: 1

   * - unit
     - endpoints
     - compact routed
     - lp placed
     - lp with tree
     - lp routed
   * - frame timer and full-resolution store
     - 155
     - +0.99
     - +1.13
     - +1.04
     - +1.13
   * - ridge suppression and corridor
     - 64
     - +1.01
     - +1.13
     - +1.10
     - +1.03
   * - tracker
     - 28
     - +1.06
     - +1.24
     - +1.08
     - +1.17
   * - decimator and half-resolution filter
     - 32
     - +1.07
     - +1.29
     - +1.23
     - +1.28
   * - scale alignment
     - 19
     - +1.25
     - +1.33
     - +1.21
     - +1.22

The worst paths are the SRAM reads into their capture registers, as in the
derivative. Setup slack at the enable of every clock gate (its ``GATE``
pin), worst by unit, at slow:

.. list-table::
   :header-rows: 1

   * - unit
     - gates
     - placed
     - with tree
     - routed
   * - AXI slave and registers
     - 37
     - +2.64
     - +2.39
     - +2.51
   * - decimator and half-resolution filter
     - 43
     - +4.31
     - +3.34
     - +3.84
   * - frame timer and full-resolution store
     - 61
     - +2.42
     - +1.54
     - +2.76
   * - full-resolution filter
     - 7
     - +6.53
     - +5.79
     - +6.26
   * - half-resolution steering
     - 17
     - +6.66
     - +6.14
     - +6.34
   * - ridge suppression and corridor
     - 30
     - +2.65
     - +1.90
     - +2.64
   * - scale alignment
     - 2
     - +7.85
     - +7.39
     - +7.43
   * - temporal filter and blend
     - 42
     - +2.34
     - +1.73
     - +2.01
   * - tracker
     - 247
     - +2.47
     - +1.90
     - +1.90

No enable is late: the tightest, +1.54 ns after the tree, is a frame timer
gate. Port paths of layout B after the tree at slow, against the ECO
budgets: pixel in
+3.71 ns, background +1.58 ns (``bgo_ready``), display +3.05 ns, tip
+2.60 ns, AXI4-Lite +5.61 ns, phase, reset and scan +2.16 ns
(``axi_phase``).

Global route
------------

.. list-table::
   :header-rows: 1

   * - layout
     - Metal2
     - Metal3
     - Metal4
     - Metal5
     - overflow
     - tightest tile
   * - ``gwe_lp``
     - 36.1%
     - 35.9%
     - 20.8%
     - 18.6%
     - none
     - 91% at (648.0, 345.6), band B in the tracker
   * - ``gwe_compact`` (trial 3)
     - 37.4%
     - 37.1%
     - 23.1%
     - 19.0%
     - none
     - 92% at (1483.2, 230.4), band B at the AXI4-Lite slave

The enable multiplexers that went ease the AXI4-Lite slave's tile, so the
tightest tile moves into the tracker at 91%, under the derivative's 92%.
Detailed routing ended with no violation and no antenna fault.

Clock
-----

On the routed layout A, with the flow's extraction (``make REVISION=gwe_lp
clock-report``), over 10,551 register and SRAM clock pins:

.. list-table::
   :header-rows: 1

   * - corner
     - earliest
     - mean register arrival
     - latest
     - skew
     - the derivative's mean, same extraction
   * - slow
     - 0.943
     - 1.304
     - 1.402
     - 0.459
     - 1.361
   * - fast
     - 0.424
     - 0.574
     - 0.607
     - 0.183
     - 0.596

The earliest pins are two SRAM clock pins (HR0 and NMS1), which the tree
clocks 0.28 to 0.33 ns ahead of their capture registers. Each gate drives one or two buffers of
the tree, the largest slew at a gate output is 0.138 ns and at a register
clock pin 0.103 ns. By sign-off's extraction the mean register arrival was
1.389 ns at slow and 0.621 ns at fast, skew 0.176 ns: 0.065 ns and
0.015 ns earlier than the derivative's 1.454 and 0.636 ns. The slow corner
misses the drop-in window of 0.05 ns (review L4).

The cause is the smaller tree: about 1,000 fewer buffers, most of them
leaves now behind gates, with the gates' own delay balanced in. One
``sg13g2_buf_8`` between ``clk`` and the tree (commit e17cd9f, layout B)
delays every arrival alike by 0.084 ns at slow and 0.037 ns at fast, on
the flow's extraction: 1.388 ns and 0.611 ns, +0.027 and +0.015 ns from the
derivative's on the same extraction, and setup +1.03 ns, hold +0.11 ns.

Power
-----

Layout A on the workload (seed 1) by the sign-off command's power check,
against the derivative in release-1.2:

.. list-table::
   :header-rows: 1

   * - group
     - ``gwe_lp`` (mW)
     - ``gwe_compact`` (mW)
     - difference
   * - sequential
     - 34.87
     - 46.32
     - -11.45
   * - clock
     - 13.85
     - 15.06
     - -1.21
   * - macro
     - 20.39
     - 20.40
     - -0.01
   * - combinational
     - 4.76
     - 5.49
     - -0.72
   * - total
     - 73.87
     - 87.26
     - -13.39

At 73.87 mW the first layout is 3.1 mW under the goal of 77.0 mW, 15.3%
below the derivative, so no second attempt at power was made. Static IR
drop, fed at the strap ends: 0.550%. The power by unit and by register
class is that of layout B in lp-signoff-1.
