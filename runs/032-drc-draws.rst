DRC draws on the signed-off layouts
===================================

Sign-off's DRC deck checks a drawn fifth of a level's windows and takes another fifth with ``--seed``.
We ran three more draws at each level on the build of run 029, whose routed DEFs are equal to those of
runs 030 and 031 by checksum, each with ``signoff run --only drc --seed N --out build/drc-LEVEL-seedN``
beside runs 029 and 030. ``scripts/drc_window_cover.py`` counts the windows that the draws covered
together. It names a window by the bounding box and count of the shapes that each layer holds in the
clipped window, so a window drawn twice counts once. It fails on a folder with no window and on more
windows than the level has (both seen).

.. list-table::
   :header-rows: 1

   * - Level, draw
     - Windows
     - New windows
     - Judged markers
     - Markers in stock-block classes
   * - Slice, default (run 030)
     - 48 of 238
     - 48
     - 0
     - 21,589
   * - Slice, seed 2
     - 48
     - 34
     - 0
     - 23,564
   * - Slice, seed 3
     - 48
     - 24
     - 0
     - 22,365
   * - Slice, seed 4
     - 48
     - 12
     - 0
     - 24,258
   * - Top, default (run 030)
     - 418 of 2,088
     - 418
     - 0
     - 298,857
   * - Top, seed 3
     - 418
     - 272
     - 0
     - 303,324
   * - Top, seed 4
     - 418
     - 210
     - 0
     - 296,183
   * - Top, seed 5
     - 418
     - 164
     - 0
     - 304,892

Every draw gave ``PASS  drc  3 of 3 items passed``. Together the draws covered 118 of the slice's 238
windows (49.6%) and 1,064 of the top's 2,088 (51.0%)::

    drc_window_cover: 118 of 238 windows (49.6%) in at least one draw
    drc_window_cover: 1064 of 2088 windows (51.0%) in at least one draw

The top's seed 2 draw of run 024 ran on an earlier layout and is not counted. The other 120 windows of
the slice and 1,024 of the top were never checked. The three top draws ran with two threads each beside
the whole runs and took 141 to 151 minutes.
