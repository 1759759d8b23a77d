place-3: placement after pipelining the two deep paths
======================================================

The RTL of place-2 with the tracker's solve decode registered and the front
end registering the stage timing on entry (commits 4e84e17 and 095c479),
placed by ``make place`` at N = 6 in a clean copy of the commit.

::

   Floorplan: cells 802629 um2, macros 1018619 um2, core 2302.08 x 1534.68 um,
              die 2322.24 x 1557.36 um, utilization 52.0%
   Design area 2033501 um^2 58% utilization.
   worst slack max 1.01
   tns max 0.00
   worst slack min -0.55

The setup repair at placement started from -0.99 ns (TNS -53.1 ns, 134
endpoints, the worst in the background input's tag compare), against -2.78 ns
before the RTL changes, and ended at +1.01 ns. The worst setup paths left
are the SRAM reads into their capture registers, as the plan's budget
expected:

::

   u_front.u_line_store.u_line[2].rdata[29]/D   8.04   7.03   1.01 (MET)
   u_front.u_line_store.u_line[2].rdata[31]/D   8.07   7.04   1.03 (MET)

.. list-table::
   :header-rows: 1

   * - figure
     - place-1
     - place-2
     - place-3
   * - WNS before setup repair (ns)
     - -2.78
     - not read
     - -0.99
   * - WNS after placement (ns)
     - -2.78
     - +0.38
     - +1.01
   * - synthesized cells
     - 42,981 (N = 8)
     - 41,351
     - 42,001

Hold before the tree (-0.55 ns) is the SRAM inputs and waits for the
clock tree. Nothing was routed in this run.
