Trial placement of the slice
============================

The slice was placed at 893 MHz on the outline of run 001, with the queue store two by two on the west
flank, the profile store and both subscriber banks on the east flank, and the calendar turned by 90
degrees across the north end. Every flop was swapped for its scan twin after the floorplan, and the
four chains were stitched by location after the first global placement. The clock gates of the RTL
stayed. Timing uses the functional constraints with their derates and uncertainty, ideal clocks and
estimated wires.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS / TNS at SS
     - 0 / 0 ps (worst slack +17.8 ps)
   * - Hold, worst slack
     - +6.5 ps
   * - Global placement overflow
     - 0.098
   * - Utilization (cells, taps, macros over core)
     - 54.4%
   * - Scan chains
     - 4 of 1,978 flops
   * - Equivalence of the placed netlist with the RTL
     - proved (scan enable held low)

The three worst paths end at the subscriber banks and at a group credit::

    u_prepare.peak_charge[48] -> g_bank[1] wd_in[47]     +17.8 ps   24 full adders in a row
    u_prepare.charge[0]       -> g_bank[1] wd_in[22]     +21.7 ps   24 full adders in a row
    u_config.group_rate[195]  -> g_group[12] credit[25]  +23.2 ps

The first two are the C2 update of the buckets into the write data of the subscriber word. Synthesis
built both sums as ripple chains of FAx1 cells because it found the time, so this is where the slack
goes once the clock tree and the SRAM hold buffers come in.

Not checked
-----------

The early sign-off run found the constraints clean (constrained and exceptions pass) but failed its
``sdc`` check on every port, because the slice's sign-off configuration has no port entries yet. Clock
tree, routing and hold at the fast corner were not run.
