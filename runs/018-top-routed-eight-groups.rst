Top routed on the slices at eight groups
========================================

The slice went to eight groups (``23ce953``) and was routed again, so the top was rebuilt from
synthesis on the new slice views. The top's own synthesis gave 7,796 cells and 3,071 registers.

Global route overflow
---------------------

The first global route, with the settings of run 015, left two gcells one track over. Both were
horizontal edges in the spine's top row, next to the north slices' pin edge, where half of each gcell
lies under a slice and its capacity is low::

    violation type: Horizontal congestion
        comment: capacity:26 usage:27 congestion:1
        bbox = (33.0600, 184.1100) - (33.6300, 184.6800)
    [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.

.. list-table::
   :header-rows: 1

   * - Try
     - Change
     - Gcells over
   * - 1
     - settings of run 015 (M2 0.25, M3 to M7 0.10)
     - 2
   * - 2
     - M4 and M6, the horizontal layers of the spine's buses, at 0.05
     - 2
   * - 3
     - M2 at the slice's 0.20 as well
     - 2
   * - 4
     - spine grown from 89 to 97 rows
     - 5
   * - 5
     - spine back at 89 rows, detailed routing allowed from a few gcells one track into the reserve
     - 2, routed with no marker

Each try moved the hot gcells, because the placement changes with the routing settings, but every one
stayed at the slices' edge and one track over the capacity that remains after the layer reserves, with
free tracks left (GRT-9010). Growing the spine did not help, so it went back to the planned 24.03 um.
The gate before detailed routing now lets up to four gcells one track into the reserve pass with a
warning, and still stops on more, or on any gcell further over. Detailed routing then ended with no
marker.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 015 (16 groups)
     - This run (8 groups)
   * - Setup WNS, worst slack at SS, func
     - 0, +93.3 ps
     - 0, +81.0 ps
   * - Hold, worst slack at FF
     - +9.7 ps
     - +10.9 ps
   * - Router markers
     - 0
     - 0
   * - Flat timing, func SS setup / FF hold
     - +38.6 / +8.2 ps
     - +23.6 / +10.9 ps
   * - Flat timing, shift SS setup / FF hold
     - +405.3 / +8.2 ps
     - +264.6 / +10.9 ps
   * - core_clk port registers, farthest from the mean at FF
     - 21.1 ps
     - 16.7 ps

The top's floorplan check found no fault on the routed layout and one on the copy with an M7 wire moved
into band 0. The flat timing failed, as it must, on a missing slice SPEF and on one with a single net.
Sign-off checks of the routed top other than those named were not part of this run.
