Revision 3.1: the top laid out again, and its own checks
=========================================================

Run 052 laid out revision 3.1's top from RTL (``make top-routed`` in the working tree, the RTL of
``2c6eb28`` and the layout settings of ``495bf0d``) and ran the project's own checks on it. The slice's
sources did not change, and its routed DEF is revision 3.0's by checksum (``b02532a5``), so its own
checks of run 049 stand and were not run again.

Layout
------

The credit hold adds about 215 flops to the top (a head count, a copy of the grant credits, two
timers and four flags in each spine stage, and the recovery's quiet count). Five layouts were needed:

- The first draft of the RTL (working tree, holding only a short slice, not committed) routed clean, but
  placement needed 29 spare islands, not the 31 of the settings, and the floorplan check failed. Chain 32
  held 2,215 flops with 80 of the top's flops after each slice chain.
- With the recovery in the RTL and 84 flops after each slice chain (to balance chain 32), global route
  stopped twice at the gcell at the corner of the west column and slice 0, two tracks over::

      violation type: Horizontal congestion
          comment: capacity:13 usage:15 congestion:2
          bbox = (33.0600, 188.6700) - (33.6300, 189.2400) on Layer -

  Its nets include ``u_slice0_scan_out_1``: with 84 flops the nearest-flop walks from slice 0's scan
  outputs reach into the west column. An M2 reserve of 0.10 instead of 0.15 raised the capacity to 14
  and the usage to 16, and was taken back. Restricting the walks to the spine (86 flops, a copy outside
  the repository) failed at stitching, because after the first global placement too few flops stand in
  the spine.
- With 82 flops after each slice chain global route ended as in revision 3.0, one gcell one track over,
  and detailed routing ended with 0 violations. Chain 32 then holds 2,247 flops, the longest chain.

::

    [INFO FLW-0970] Global route: 1 gcells over capacity, worst setup slack 41.9 ps, worst hold slack 14.7 ps.
    [INFO DRT-0199]   Number of violations = 0.

Own checks
----------

::

    top_check_floorplan: 0 faults; die 579.798 x 353.970 um, 616 pins, 4968 scan flops, 2247 and 97 in chains 32 and 33, 82 to 82 after each slice chain
    spares: 29 islands, 841 cells; furthest standard cell 36.4 um from an island (rebuffer2132)
    SCAN PASS: 34 of 34 chains shift
    SCAN FAIL: 1 of 34 chains do not shift (9)
    SCAN FAIL: 1 of 34 chains do not shift (33)
    FLAT func  slow setup WNS     0.0 ps, TNS       0.0 ps, worst slack    25.2 ps; hold worst slack   35.0 ps
    FLAT shift slow setup WNS     0.0 ps, TNS       0.0 ps, worst slack   471.4 ps; hold worst slack   35.0 ps
    FLAT scan_en slow setup worst slack  4140.9 ps; hold worst slack   88.4 ps
    FLAT func  fast setup WNS     0.0 ps, TNS       0.0 ps, worst slack   273.1 ps; hold worst slack   14.0 ps
    FLAT shift fast setup WNS     0.0 ps, TNS       0.0 ps, worst slack   672.5 ps; hold worst slack   14.0 ps
    FLAT scan_en fast setup worst slack  4438.2 ps; hold worst slack   47.7 ps
    check_vt_mix: build/hqs_top/final.v: 18261 cells (L 18091, SL 170), SLVT 0.9%
    HOLD_TOTAL buffers 1826 endpoints 904 below_zero 993 margin 15 ps

The scan runs on the cut copies (chains 9 and 33) failed as they must. Flat timing's fault case failed
at all four modes and corners. The top's own routed report gives +59.8 ps setup at SS (revision 3.0
+99.1 ps), on the enqueue buffers' target decode, not on the new logic.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision 3.0 (run 049)
     - Revision 3.1
   * - Flat setup at SS, hold at FF
     - +25.2 ps, +13.5 ps
     - +25.2 ps, +14.0 ps
   * - Longest scan chain
     - 2,103 flops (chains 0 to 31)
     - 2,247 flops (chain 32)
   * - Top spare islands, cells
     - 31, 899
     - 29, 841
   * - Top hold buffers, on scan links
     - 1,792, 539
     - 1,826, 633
   * - SLVT share of the top
     - 1.6%
     - 0.9%

Not run here: the slice's own checks (its layout is unchanged), DRC beyond sign-off's draw, and
``make views-compare`` against release 2.1's hand-off.
