Top placement with regions as fences
====================================

The first placement of the top on the slice's own abstract and slow view (130.356 by 160.650 um,
written from the placed slice) missed the clock by 4.2 ns. The placer had been given one region for
each group of the top's logic, and together they covered the whole spine and most of the west column.
A placement region is a fence in both directions here: its own cells stay inside, and no other cell
may enter it. Port buffers and every repair buffer were therefore pushed into the few free rows of the
west column, and nets from the spine to the slices wandered through the north-west corner.

A second slew repair after the timing repair then inserted 9,490 buffers on these detours::

    u_cfg_bus.slice_wdata[17] -> u_slice7/cfg_wdata[17]   -3460 ps   last buffer at (29, 339), pin at (438, 162)
    u_slice2/scan_out[3]      -> scan_out[11]             -4214 ps   62 buffers, input buffer at (30, 16)

We removed the second slew repair, kept only small regions clear of the pin edges, and left the spine
stages and the configuration bus to the placer.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS at SS
     - TNS
     - Cells of the top
   * - Regions over spine and west column, second slew repair
     - -4214 ps
     - -727,161 ps
     - 23,195
   * - Same regions, no second slew repair
     - -268 ps
     - -3,101 ps
     - 13,705
   * - Small regions off the pin edges (run 007)
     - +203 ps
     - 0
     - 10,417

Figures are from the placed database with estimated wires and ideal clocks, in functional mode.
