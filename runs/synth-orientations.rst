synth-orientations: choosing the orientation count
==================================================

The plan sizes the block with the orientation count N, set from the first
synthesis of the whole RTL to the value nearest 32,000 cells. We
synthesized N = 6 to 10 at the slow corner with registers kept
(``make synth ORIENTATIONS=N``).

.. list-table::
   :header-rows: 1

   * - N
     - cells
     - registers
     - area (mm2)
   * - 6
     - 41,351
     - 10,173
     - 1.802
   * - 7
     - 46,052
     - 11,096
     - 1.883
   * - 8
     - 42,981
     - 10,439
     - 1.827
   * - 9
     - 47,086
     - 11,280
     - 1.901
   * - 10
     - 44,624
     - 10,759
     - 1.858

Every count lies above 32,000, so N = 6 is nearest and became the default.
The odd counts are larger than the even ones beside them, as the plan
expected, because they lose the 90-degree symmetry of the steering
constants.

The estimate of 32,000 was missed by about 9,400 cells. N moves only the
steering, about 2,000 cells a scale. The tracker came out at about 15,900
cells against 6,000 planned: its register file alone holds 1,398 registers
(22 accumulators of 40 bits, seven of 48 and seven coefficients of 26), and
the shared multiplier, the divider and the exact corridor stepping add the
rest. The back end carries about 700 registers of delay lines that the fixed
port offsets require. Neither can be cut much without changing the
specified arithmetic, so we record the overrun and keep N = 6.
