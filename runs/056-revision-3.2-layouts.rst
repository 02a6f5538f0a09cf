Revision 3.2: both levels laid out again around the repaired slice
==================================================================

Run 056 laid out the slice again from RTL after the repair of its ``SUB`` read hold (``47e6c92``), wrote its
views, and laid out the top again from revision 3.1's RTL around it, in the working tree with 8 threads.
Both flows ran from RTL with revision 3.1's settings. A fresh clone later rebuilt both levels with the same
DEFs by checksum (slice ``d0ba3f67``, top ``d27b790f``), so the flow repeats exactly.

The top's first route ended clean, but its floorplan check failed::

    spares: 30 islands, 870 cells; furthest standard cell 36.0 um from an island (load_slew6142)
    top_check_floorplan: 30 spare islands, not the 29 of the settings

The spare hook places islands where the placement leaves cells out of reach, and around the repaired
slice's views it placed one more. The settings now state 30 (``b51706c``), and the second build passed the
check with the same layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision 3.1 (runs 048, 052, 053)
     - Revision 3.2 (run 056)
   * - Slice setup at SS, hold at FF (sign-off)
     - +32.5 ps, +11.7 ps
     - +32.6 ps, +12.8 ps
   * - Slice power, synthesized cells, cell area
     - 47.32 mW, 44,513, 7,236.9 um2
     - 47.21 mW, 44,393, 7,262.6 um2
   * - Top setup at SS, hold at FF (sign-off, slices by their views)
     - +66.3 ps, +13.2 ps
     - +87.8 ps, +12.4 ps
   * - Flat timing, func, setup at SS and hold at FF
     - +25.2 ps, +14.0 ps
     - +26.6 ps, +11.3 ps
   * - ``scan_en`` flat, setup at SS and hold at FF
     - +4,140.9 ps, +47.7 ps
     - +4,023.0 ps, +29.3 ps
   * - Top cells (Vt report), SLVT
     - 18,261, 0.9%
     - 18,413, 1.8%
   * - Top hold buffers (all classes), on scan links between top flops
     - 1,826, 633
     - 1,748, 575
   * - Top spare islands, cells
     - 29, 841
     - 30, 870
   * - Longest scan chain
     - 2,247
     - 2,249
   * - ``core_clk`` at the top's registers at SS, mean and skew
     - 425.5 ps, 41.3 ps
     - 461.7 ps, 60.0 ps

The figures of the table's sign-off rows were written by ``signoff run --only
bench,size,placement,routing,power,slack,exceptions,constrained --record`` at each level. At the top that
run times the slices by their views alone and gave the top's own 7.99 mW, so its power row keeps run 053's
386.4 mW, which the release run compares within 2% (run 057).

The own checks (``make own-checks``) passed: the long slice run, the four-state run, scan shift through
all 4 chains of the slice and 34 of the top (2,022 or 2,023 flops in the slice's, 2,104 or 2,105 in chains
0 to 31, 2,249 in chain 32, 97 in chain 33), each on a cut copy failing as it should, the slice's scan
enable (+4,521.3 ps setup at SS, +25.9 ps hold at FF), the floorplan checks of both levels and the Vt mix
(slice 2.0% SLVT). The top's clock report puts every port register within its bar, the farthest 23.8 ps
from the mean at SS.
