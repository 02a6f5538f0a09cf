Slice routed clean at 893 MHz
=============================

Run 009 routed the slice once, with four M4 spacing markers and the SRAMs on a macro tree of their own,
and its M6 supply pins reached 2.1 um into the top's M7 band. This run closes those items. The flow now
runs clock tree, global route, detailed route and finish as stages of their own, so that a change to a
stage's scripts restarts the flow there. Detailed routing starts only from a global route without
overflow and with setup slack above -22 ps at both corners.

Supply pins
-----------

The keep-out was a fixed 43.2 um, while the band is one twelfth of the top's die width, 47.457 um at
this slice width. The keep-out is now read from the top's outline script for the slice's own size,
plus 1.08 um on each side for the top's M7 straps and their vias, which gives 49.617 um (x 40.370 to
89.986). The floorplan check reads the same formula and failed on the last placement made with the old keep-out::

    check_floorplan: 120 supply pin shapes on M6, band and margin from x 40.370 to 89.986
    check_floorplan: FAIL 120 supply pin shapes in the reserved band, such as VDD at x 1.08

M4 spacing at the SRAM pins
---------------------------

Each marker sat on the line where two stacked SRAMs met (y 68.16 um on both queue columns, y 46.56 and
68.16 um on the east column). The lowest pin of every SRAM lies 0.048 um above its lower edge, and the
wire that leaves it was 0.048 um from the obstruction of the macro below, where M4 needs 0.072 um next
to wide metal. Stacked macros now stand 0.48 um apart, and detailed routing ends with no marker.

Global route overflow at the calendar
-------------------------------------

With the stacks apart, three placements in a row overflowed by one track at one to three gcells, all
in the column of gcells along the calendar's west pin edge in the middle of the north end (x 48.45 to
49.02 um, for example at y 137.37 um with a horizontal capacity of 7 and a usage of 8).
The nets there ran from logic that the placer had put east of the calendar to the calendar's own pins on
its west edge (``wd_in[130]`` driven from x 90.4 um), over the macro on M6 alone. The calendar now stands
in the north-east corner, so that nothing lies beyond it, with its pin edge on the last site short of a
gcell boundary. A soft placement blockage keeps the global placer out of a strip of 6.48 um in front of
its pins. That routed once without overflow, but the next netlist left one gcell at the calendar's lower
corner one track over (capacity 21, usage 22). We then placed that netlist three times at each derating
of the global routing layers:

.. list-table::
   :header-rows: 1

   * - Derating
     - Placements with overflow
   * - 0.25
     - 2 of 3
   * - 0.20
     - 0 of 3

Every overflow had free tracks left, and detailed routing at 0.20 still ends with no marker, so the
slice now routes at 0.20.

Clock tree
----------

The SRAM clock pins are taken off the clock net before the tree is built. Afterwards each one gets a
copy of the leaf buffer of the nearest register, fed from the same net. Leaves behind a clock gate are
passed over, because the first try hung ``g_queue[0]`` on a gated branch, which the equivalence check
would have refused. The tree is limited to 40 ps of skew, and clock wires are estimated on M5. Arrivals
from the routed slice with extracted wires, in ps:

.. list-table::
   :header-rows: 1

   * - Corner
     - Registers, mean
     - Register skew
     - Port registers, farthest from the mean
     - SRAM clock pins, mean and latest
   * - SS
     - 243.9
     - 18.6
     - 6.9
     - 252.4, 260.8
   * - FF
     - 145.9
     - 14.8
     - 5.7
     - 150.3, 162.6

The SRAMs are clocked up to 17 ps after the registers because each pin loads 25 fF. Timing includes it.

Results
-------

The last layout was made after the slice went to 8 groups, so it has fewer cells than run 009.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 009
     - This run
   * - Instances after synthesis, registers
     - 46,929, 8,404
     - 44,118, 8,018
   * - Global route overflow
     - 17 tracks over the derated capacity
     - 0
   * - Detailed routing markers
     - 4
     - 0
   * - Setup, worst slack at SS
     - +27.9 ps (flow's report)
     - +34.3 ps
   * - Hold, worst slack at SS / FF
     - not reported apart
     - +34.1 / +12.4 ps
   * - Cell and macro area, utilization
     - 11,615 um2, 57%
     - 11,263 um2, 55.4%
   * - Standard cells without fill and taps
     -
     - 50,689, of which 2,343 SLVT (4.6%)
   * - Hold buffers
     -
     - 3,866 after the tree, 344 after global route
   * - Tree latency and skew after building, SS
     -
     - 233.6 to 240.5 ps, 6.8 ps
   * - Supply pin keep-out
     - 43.2 um
     - 49.617 um

Setup and hold come from our own report on the routed database, one corner a session, with the
committed constraints. Paths through an SRAM rest on its typical view and are estimates. The routed
netlist is equivalent to the RTL (scan enable held low), the floorplan check passes at 53.4%
utilization before the tree, and the scan shift simulation passes on the four chains of 2,004, 2,005,
2,004 and 2,005 flops.

Not checked
-----------

The RTL changed while these runs were made, so the layouts come from four netlists, and the derating
was compared on the one before the change to 8 groups. The figures above are those of the last
netlist. Its sign-off is recorded in run 017.
