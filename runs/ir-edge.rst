ir-edge: static IR drop with the chip's feed points
===================================================

The first whole sign-off run (signoff-1) fed the grid over every TopMetal2
pin shape of VDD and VSS, which is the command's default. That puts an
ideal supply along the full length of every strap and read 0.13%. The chip
can reach the straps only where they meet the die's west and east edges,
so we gave the sign-off command those points as power sources: both ends of
each strap, and only the west end of the three straps that the keep-out cuts
short. ``make power-sources`` writes them from the routed DEF.

``signoff run signoff/gwe.toml --only ir -j 4`` on the routed base
(commit 57804bd, same layout as route-3), 515 s:

::

   PASS  ir           2 of 2 items passed, 515 s
           note: static, with ideal supplies: VDD at the 19 points of power.sources; VSS at the 20 points of power.sources
   pass drop/VDD 0.62925 % (at most 3), 7.55 mV at clkbuf_leaf_380_clk (1097.26, 1247.89)
   pass drop/VSS 0.59975 % (at most 3), 7.2 mV at clkbuf_leaf_391_clk (1116.84, 1168.4)

.. list-table::
   :header-rows: 1

   * - feed
     - VDD
     - VSS
   * - every strap, whole length (signoff-1)
     - 0.11%
     - 0.13%
   * - strap ends at the die's edges (this run)
     - 0.63%
     - 0.60%

The worst points lie in the middle of the die, half a strap from either
feed, as the grid's derivation expects. The estimate in the grid script
(1.5%) assumed twice the expected current density and is consistent with
the 0.63% measured at the workload's 87.6 mW. The chip's own grid drop
comes on top of this figure and is not part of the run. Current density
was not checked.
