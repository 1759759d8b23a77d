route-3: the committed design to GDS
====================================

``make gds``, ``make clock-report`` and ``make route-picture`` in a clean
copy of commit 5ee03c9: the pipelined RTL of place-3 with the clock tree and
routing stages of route-2. It is the first routed layout of the RTL as
committed (route-1 and route-2 ran on a netlist from an earlier work tree).

Timing with extracted parasitics, from the final report's SPEF:

::

   slow: worst slack max 0.96   tns max 0.00   worst slack min 0.21
   fast: worst slack max 3.46   tns max 0.00   worst slack min 0.05

Clock tree (own script, registers and macro clock pins):

::

   corner   sinks     min    mean     max    skew outputs
   slow     10551   1.331   1.435   1.509   0.178   1.458
   fast     10551   0.597   0.637   0.670   0.073   0.646
   CLOCK REPORT PASS

* 1,723 clock buffers in 10 levels and 957 hold buffers.
* Global route ended with no edge short of tracks; the tightest spot is at
  94% of what detailed routing can fill.
* Detailed routing: 0 violations; antenna check: 0 pin and 0 net
  violations.

Hold at the fast corner is the thinnest margin (+0.05 ns), on SRAM inputs.
The kit's DRC and LVS decks, IR drop and the full sign-off run were not part
of this run.
