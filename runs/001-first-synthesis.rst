First synthesis of both levels
==============================

The slice RTL compiled for the first time, so we synthesized it at the slow corner with LVT and SLVT
cells, registers kept and stored in their own polarity, and the functional constraints. The top was
synthesized with the slices as black boxes, under a constraint file that only creates the two clocks,
because its own constraints were not written yet.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Registers
     - Cell area (um2)
     - Clock gates
   * - ``hqs_slice``
     - 45,641
     - 7,912
     - 6,152.7
     - 51
   * - ``hqs_top`` (own logic)
     - 7,818
     - 3,064
     - 1,355.5
     - 73

The slice has 1.76 times the 26,000 cells of the plan, and its cell area is 1.86 times the 3,300 um2
estimate. The locked limit of 52,000 cells still holds. Synthesis estimated the clock as met with
0 ps to spare.

Outline
-------

The outline follows from the synthesized area at 53% utilization, with the scan flops counted and the
macros at their LEF sizes:

- cells 6,152.7 um2, plus 7,912 flops at 0.0729 um2 each for the swap from DFFHQNx1 to SDFHx1
  (576.8 um2), gives 6,729.5 um2;
- macros 5 x 8.36 x 42.0 + 2 x 16.72 x 21.6 + 33.25 x 46.8 = 4,034.0 um2;
- core 10,763.5 / 0.53 = 20,309 um2, at the plan's aspect of 131 to 106;
- 2,374 sites by 587 rows give a core of 128.196 by 158.49 um (20,318 um2, 52.98%), and a margin of
  1.08 um gives a die of 130.356 by 160.65 um.

This is 51% more area than the 106 by 131 um of the plan, which moves the die of the top. The global
placer later reported 6,729.46 um2 of movable cells, which agrees with the count above.

Not checked
-----------

The top's figures rest on a clock-only constraint file. Neither RTL was committed when this ran.
