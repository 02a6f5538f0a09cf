Top placement with its own scan chains
======================================

Run 007 placed the top with plain flops, so chains 32 and 33 still ran through the one placeholder
register of each domain in the RTL. Here every flop of the top was swapped for its scan twin after the
floorplan, and the flops were stitched by clock and by place after the first global placement. The
floorplan check was added to the flow at the same time and passed on this layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 007
     - Run 010
   * - Scan flops, chain 32 / chain 33
     - none
     - 2,975 / 96
   * - Setup WNS / worst slack at SS
     - 0 / +202.7 ps
     - 0 / +225.6 ps
   * - Hold, worst slack
     - +4.3 ps
     - +19.7 ps
   * - Cells of the top / area
     - 10,417 / 1,677.8 um2
     - 10,547 / 1,863.0 um2
   * - Global placement overflow
     - 0.091
     - 0.093
   * - Floorplan check
     - not run
     - 0 faults

The worst path is now ``g_grant[7].u_port.port_data[15]``, fed by a grant ready input. Scan costs 185
um2 of cells and no slack.

An early sign-off run on this layout, from a scratch configuration with the slice's slow view for every
corner, passed ``constrained`` (both modes, nothing unconstrained) and ``exceptions`` (14 exceptions,
each with its reason, each matching paths). Its ``sdc`` check failed for two reasons of configuration:
the scan ports in both modes and every port in shift mode have delays but no ``[[timing.port]]`` entry,
and the slices had only one view, so sign-off asked for a 10% derate on them.
