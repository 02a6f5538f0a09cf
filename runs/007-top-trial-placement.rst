Trial placement of the top
==========================

The top was synthesized with the eight slices as black boxes, timed by the slice's slow view, and
placed at 893 MHz on an outline derived from the slice's abstract. The slice views come from the
placed slice of run 005, so their clock tree paths are zero and their arcs are estimates.

Outline
-------

The outline script reads the slice's size and pin edge and derives the rest::

    width   1.08 + 32.616 + 4 x 130.356 + 3 x 4.428 + 1.08  -> 569.484 um
    height  1.08 + 2 x 160.650 + 24.030 + 1.08              -> 347.490 um   (1.64 : 1)

The west column is 32.6 um including its channel to slices 0 and 4, the channels between slices are
4.428 um (so the slice pitch is a whole number of 0.432 um steps and slice pins stay on M5 tracks), the
spine is 89 rows (24.03 um), and every die edge keeps 1.08 um. The M7 reservation is four bands of one
twelfth of the die width (47.457 um), 189.8 um in all, centred on the slice columns:

.. list-table::
   :header-rows: 1

   * - Column
     - Band (x, um)
   * - 0
     - 75.145 to 122.602
   * - 1
     - 209.929 to 257.387
   * - 2
     - 344.714 to 392.171
   * - 3
     - 479.498 to 526.955

No M7 strap and no V6 or V7 cut of the grid lies in a band.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS / TNS at SS, functional mode
     - 0 / 0 ps (worst slack +202.7 ps)
   * - Hold, worst slack
     - +4.3 ps
   * - Global placement overflow
     - 0.091
   * - Cells of the top / area
     - 10,417 / 1,677.8 um2
   * - Utilization of the top's rows
     - 7.4% of 22,821 um2
   * - Pins by edge (west, east, north, south)
     - 400, 32, 115, 69
   * - Static drop estimate, each rail
     - 0.66% (4.6 mV at 0.7 V)

The worst paths all start at a grant port's ready input, which has 560 ps outside::

    gnt5_ready -> g_grant[5].u_port.port_data[28]   +202.7 ps
    gnt5_ready -> g_grant[5].u_port.port_data[25]   +203.9 ps
    gnt5_ready -> g_grant[5].u_port.port_data[21]   +204.3 ps

The same inputs placed a minute earlier gave +209.8 ps and 10,657 cells, so the placement does not
repeat exactly from run to run.

The drop estimate feeds the grid at bumps on a 32.4 um square grid, VDD and VSS alternating, with a
16 um pad over the M9 straps (85 bumps and 765 feed points a rail). Each slice is taken at 36 mW (eight
SRAMs at 2 mW and 20 mW of logic, an estimate) and the top's cells at a toggle rate of 0.2, 296 mW in
all at the typical corner.

Not checked
-----------

Clock tree, routing, the fast corner and shift mode were not run. The top's own scan flops are not yet
swapped or stitched, so chains 32 and 33 still run through one register each. The slice's M6 supply
pins reach 2.1 um into each M7 band, because the slice trims them to a 43.2 um keep-out while the band
is 47.457 um wide at this outline.
