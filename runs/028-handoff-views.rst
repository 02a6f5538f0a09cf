Hand-off views of both levels
=============================

``make handoff THREADS=4`` ran at commit ``87b06a5`` from an empty build folder: synthesis, layout and
views of the slice, the top's layout, and then the views for chip integration. It took 3 min 39 s of
wall time and wrote 20 views (292 MB) under ``build/handoff/``. The manifest's head::

    # commit 87b06a5c22478d9c72889b45328f01add946261b, work tree clean
    # 20 files

Both own checks passed on the views and failed on their bad inputs::

    check_handoff_lef: 0 faults; 4 bands of 193.264 um in a die 579.798 um wide; 1251 M7 obstructions cover 4037 M7 wire points
    check_handoff_lef: 1 M7 obstructions overlap a band, such as (0.0, 0.0, 579.798, 353.97)
    check_handoff_sdc: 0 faults in 4 files
    check_handoff_sdc: tests/cases/handoff_sdc_faults.sdc:2: sources a file: source /opt/signoff/sdc.tcl
    check_handoff_sdc: 4 faults in 1 files

The second line is the whole-layer abstract, which the build writes beside the hand-off for this
purpose only.

Abstract of the top
-------------------

The first abstract written from the top's database closed every band. The four M7 bands are routing
blockages of the top's layout, and the abstract carries each blockage of the layout into its
obstructions, so the band check found 69 M7 obstructions inside the bands. The abstract session now
takes the four full-height M7 blockages out of its own copy of the database before it writes the LEF,
and stops when it does not find exactly four. That abstract left the other layers open between the
block's own shapes, which would let the chip route over the block on M1 to M6, M8 and M9. Those layers
are now obstructed over the whole die, as in the slice's abstract, and M7 only under the block's wires.

.. list-table::
   :header-rows: 1

   * - Abstract of the top
     - M7 obstructions
     - In a band
     - Size
     - Band check
   * - As written from the database (by hand, at ``1bdfa5f``)
     - 1,232
     - 69
     - 967 KB
     - fails
   * - Band blockages taken out (``5e8010d``)
     - 1,251
     - 0
     - 968 KB
     - passes
   * - Also M1 to M6, M8 and M9 whole (``87b06a5``, handed off)
     - 1,251
     - 0
     - 291 KB
     - passes
   * - Every occupied layer whole (bad input of the check)
     - 1
     - 1
     - 104 KB
     - fails, as it must

Timing models
-------------

Each corner's model comes from a session of its own, and the corners differ as they should. The table
gives the first entry of each table (smallest clock slew and load), late arc. None of these paths
passes an SRAM, so none is an estimate.

.. list-table::
   :header-rows: 1

   * - Arc
     - SS
     - TT
     - FF
   * - Slice, ``core_clk`` to ``gnt_valid``
     - 316.1 ps
     - 230.0 ps
     - 180.6 ps
   * - Top, ``core_clk`` to ``gnt0_valid``
     - 604.1 ps
     - 450.9 ps
     - 363.9 ps
   * - Top, ``ahb_clk`` to ``ahb_hrdata[0]``
     - 262.6 ps
     - 183.6 ps
     - 138.3 ps

A timing run on the routed slice at SS in ``func`` mode found no path from an input port through an SRAM
pin, and none from an SRAM pin to an output port, while paths from the SRAMs to the slice's registers
were found. The slice's port arcs therefore do not rest on the SRAMs' typical view. A top model written
with the SRAMs' Liberty loaded as well was byte for byte the one without it, because the top's database
holds the slices as abstracts and no SRAM of its own.

Every port of the top's models that has an arc relates to one clock, the one of its budget. The exceptions that name an end point (the bounds and hold false paths between ``core_clk``
and ``ahb_clk``) are left out of the models, which therefore changes no port arc.

Parasitics and constraints
--------------------------

The top's SPEF holds the same 16,224 nets as the flow's final extraction. The slice's three view
sessions each extract with the kit's one set of rules, and their files differ only in the last digit of
a few values (21 lines of 2,372,366 at TT and 193 at FF against SS), so the SS file is handed off for
every corner.

The four hand-off SDC files were read back by hand on the final layouts at SS with the hand-off SPEF,
without any warning on the constraints. Worst slacks read there:

.. list-table::
   :header-rows: 1

   * - Level and mode
     - Setup
     - Hold
   * - Top, ``func``
     - +88.6 ps
     - +20.9 ps
   * - Top, ``shift``
     - +446.4 ps
     - +20.9 ps
   * - Slice, ``func`` (estimate)
     - +36.5 ps
     - +28.2 ps
   * - Slice, ``shift`` (estimate)
     - +4,740.3 ps
     - +28.2 ps

The slice's figures include paths through SRAMs at their typical view and are estimates. These are
not sign-off's figures, which come from its own extraction at every corner, and the two were not
reconciled.

Not checked
-----------

- No chip-level flow has read the views. Pin access to the top's M4, M5 and M7 pins inside the
  whole-layer obstructions was not tried.
- The physical netlists were not compared with the GDS (no LVS on the hand-off).
- The models were not timed against the layouts they come from, beyond the arcs above.
- The SRAMs are empty cells in both GDS files, because the kit has no layout for them.
