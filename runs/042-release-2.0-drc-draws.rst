DRC draws of release 2.0
========================

The draws of run 040 went on, on the same layouts (routed DEFs ``da4479a0`` slice and ``6c117b2a`` top,
which the release run 041 built again with the same checksums). Each draw was ``signoff run --only drc
--seed N --out build/drc-LEVEL-seedN`` at a fixed thread count, beside run 041: the top's seeds 3, 4 and 5
at two threads each, the slice's seeds from 8 on at one thread each, in batches as cores came free.
``scripts/drc_window_cover.py`` counts the windows that the draws covered together, in the order of
their seeds after the default draw.

Top
---

The default draw ran in the release run 041 (``PASS  drc  3 of 3 items passed, 3978 s``, ``the deck ran
on 418 of the die's 2088 windows``), and seeds 3, 4 and 5 ran here, each ``PASS  drc  3 of 3 items
passed`` (8,492 s, 8,862 s and 9,178 s at two threads), with no judged marker and 303,021 to 306,017
markers in the 14 rules that stock blocks break too::

    drc_window_cover: /work/rel20/build/signoff/hqs_top: 418 windows, 418 not in an earlier draw
    drc_window_cover: build/drc-hqs_top-seed3: 418 windows, 281 not in an earlier draw
    drc_window_cover: build/drc-hqs_top-seed4: 418 windows, 204 not in an earlier draw
    drc_window_cover: build/drc-hqs_top-seed5: 418 windows, 163 not in an earlier draw
    drc_window_cover: 1066 of 2088 windows (51.1%) in at least one draw

(the first folder is the release run's build). The other 1,022 windows of the top are unchecked.

Slice
-----

Every draw from seed 8 to seed 52 gave ``PASS  drc  3 of 3 items passed`` in 1,624 to 2,141 s
at one thread, with no judged marker and 22,487 to 26,224 markers in the 12 rules that stock blocks
break too. Seeds 36, 37 and 38 were the first three in a row to add no window, at 174 of 238 windows;
seeds 39 and 40 added none either. The draws up to seed 52 had been started before that was
seen, as cores came free, and they are counted too. The default draw and seeds 2 to 7 are in run 040::

    drc_window_cover: build/drc-hqs_slice-seed8: 48 windows, 5 not in an earlier draw
    drc_window_cover: build/drc-hqs_slice-seed9: 48 windows, 4 not in an earlier draw
    drc_window_cover: build/drc-hqs_slice-seed10: 48 windows, 2 not in an earlier draw
    drc_window_cover: build/drc-hqs_slice-seed11: 48 windows, 2 not in an earlier draw
    drc_window_cover: build/drc-hqs_slice-seed12: 48 windows, 1 not in an earlier draw
    drc_window_cover: build/drc-hqs_slice-seed13: 48 windows, 1 not in an earlier draw
    drc_window_cover: build/drc-hqs_slice-seed14: 48 windows, 3 not in an earlier draw
    drc_window_cover: build/drc-hqs_slice-seed15: 48 windows, 1 not in an earlier draw
    drc_window_cover: build/drc-hqs_slice-seed16: 48 windows, 0 not in an earlier draw
    drc_window_cover: build/drc-hqs_slice-seed17: 48 windows, 1 not in an earlier draw
    drc_window_cover: build/drc-hqs_slice-seed18: 48 windows, 0 not in an earlier draw
    drc_window_cover: build/drc-hqs_slice-seed19: 48 windows, 2 not in an earlier draw
    drc_window_cover: build/drc-hqs_slice-seed20: 48 windows, 0 not in an earlier draw
    drc_window_cover: build/drc-hqs_slice-seed21: 48 windows, 2 not in an earlier draw
    drc_window_cover: build/drc-hqs_slice-seed22: 48 windows, 1 not in an earlier draw
    drc_window_cover: build/drc-hqs_slice-seed23: 48 windows, 1 not in an earlier draw
    drc_window_cover: build/drc-hqs_slice-seed24: 48 windows, 0 not in an earlier draw
    drc_window_cover: build/drc-hqs_slice-seed25: 48 windows, 0 not in an earlier draw
    drc_window_cover: build/drc-hqs_slice-seed26: 48 windows, 2 not in an earlier draw
    drc_window_cover: build/drc-hqs_slice-seed27: 48 windows, 1 not in an earlier draw
    drc_window_cover: build/drc-hqs_slice-seed28: 48 windows, 2 not in an earlier draw
    drc_window_cover: build/drc-hqs_slice-seed29: 48 windows, 3 not in an earlier draw
    drc_window_cover: build/drc-hqs_slice-seed30: 48 windows, 1 not in an earlier draw
    drc_window_cover: build/drc-hqs_slice-seed31: 48 windows, 2 not in an earlier draw
    drc_window_cover: build/drc-hqs_slice-seed32: 48 windows, 2 not in an earlier draw
    drc_window_cover: build/drc-hqs_slice-seed33: 48 windows, 0 not in an earlier draw
    drc_window_cover: build/drc-hqs_slice-seed34: 48 windows, 0 not in an earlier draw
    drc_window_cover: build/drc-hqs_slice-seed35: 48 windows, 1 not in an earlier draw
    drc_window_cover: build/drc-hqs_slice-seed36: 48 windows, 0 not in an earlier draw
    drc_window_cover: build/drc-hqs_slice-seed37: 48 windows, 0 not in an earlier draw
    drc_window_cover: build/drc-hqs_slice-seed38: 48 windows, 0 not in an earlier draw
    drc_window_cover: build/drc-hqs_slice-seed39: 48 windows, 0 not in an earlier draw
    drc_window_cover: build/drc-hqs_slice-seed40: 48 windows, 0 not in an earlier draw
    drc_window_cover: build/drc-hqs_slice-seed41: 48 windows, 1 not in an earlier draw
    drc_window_cover: build/drc-hqs_slice-seed42: 48 windows, 0 not in an earlier draw
    drc_window_cover: build/drc-hqs_slice-seed43: 48 windows, 1 not in an earlier draw
    drc_window_cover: build/drc-hqs_slice-seed44: 48 windows, 3 not in an earlier draw
    drc_window_cover: build/drc-hqs_slice-seed45: 48 windows, 1 not in an earlier draw
    drc_window_cover: build/drc-hqs_slice-seed46: 48 windows, 0 not in an earlier draw
    drc_window_cover: build/drc-hqs_slice-seed47: 48 windows, 1 not in an earlier draw
    drc_window_cover: build/drc-hqs_slice-seed48: 48 windows, 1 not in an earlier draw
    drc_window_cover: build/drc-hqs_slice-seed49: 48 windows, 0 not in an earlier draw
    drc_window_cover: build/drc-hqs_slice-seed50: 48 windows, 1 not in an earlier draw
    drc_window_cover: build/drc-hqs_slice-seed51: 48 windows, 0 not in an earlier draw
    drc_window_cover: build/drc-hqs_slice-seed52: 48 windows, 0 not in an earlier draw
    drc_window_cover: 183 of 238 windows (76.9%) in at least one draw

The other 55 windows of the slice are unchecked. A draw covers 48 windows, but from seed 12 on
most draws added at most one or two new ones, so the draw does not spread evenly over the die, and more
draws would add few.
