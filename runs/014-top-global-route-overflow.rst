Global route overflow at the top
================================

The first global route of the top with a clock tree left 44 gcells over capacity, all horizontal and
all in two places. The first was a column at x = 92.3 um across the whole spine, the west edge of the
region that holds slice 0's and slice 4's head-update FIFOs. Their cells pile against that edge
because their data come from the west, at up to 83% density in a 1 um strip. The second was the
spine's mouth at x = 33 um, where every bus between the west column and the slices turns::

    violation type: Horizontal congestion
        comment: capacity:19 usage:21 congestion:2
        bbox = (92.3400, 162.4500) - (92.9100, 163.0200) on Layer -
    [INFO GRT-9010] 51 gcell edges exceed the adjusted capacity by 52 tracks; all have free tracks.

The repair at global route also inserted 2,433 buffers on nets into and over the slices, against
crosstalk that no sign-off limit asks for::

    [INFO RSZ-9972] Found 1727 net(s) into or over blocks that need sharper edges.
    [INFO RSZ-0038] Inserted 2433 buffers in 2239 nets.

We tried the following in turn, each from the same tree. The first five ran on the views of the
slice's earlier routed database, the last two on the slice's final routed views with the top placed
again on them.

.. list-table::
   :header-rows: 1

   * - Change
     - Gcells over capacity
     - Kept
   * - Stock reserve of 25% on M2 to M7
     - 44
     -
   * - Reserve of 15% on M3 to M7
     - 8
     -
   * - Reserve of 10% on M3 to M7
     - 2
     - yes
   * - Crosstalk cures off (66 repair buffers in place of 2,433)
     - 2
     - yes
   * - Placement blockage in the corners of the spine's mouth
     - 5
     - no
   * - M2 reserve of 15% as well
     - 2
     - no
   * - Clock nets without a non-default rule
     - 2
     -
   * - Final slice views, placed again, stock reserve
     - 8
     -
   * - Final slice views, 10% on M3 to M7, cures off, double spacing on half the tree's levels
     - 2
     - no
   * - Final slice views, 10% on M3 to M7, cures off, no rule on clock nets
     - 0
     - yes

The FIFOs' cells fill M2 with pin access, so M2 keeps the platform's 25%. Above M2 the spine holds no
cells, and a 10% reserve there is what the east-west buses need. The last gcells at the mouth (one M2
track over the reserve next to slice 0's corner) went away once the top was placed on the slice's
final views and the clock nets lost their double spacing, which sign-off does not ask for. A detailed
route of an earlier run with one gcell still over also gave no marker.

The hook after global route now routes the repaired netlist once more from scratch, and stops the
flow unless no gcell is over capacity, setup is within 22 ps of met and hold is met at both corners.
The clock tree step turns the crosstalk cures off and keeps them off in the database.

Not checked: whether a different placement of the FIFOs inside their regions would free the strip at
x = 92.3 um without the smaller reserve.
