DRC draws of revision 2.0
=========================

Sign-off's deck checks a drawn share of each level's windows. Each extra draw is
``signoff run --only drc --seed N --out build/drc-LEVEL-seedN`` on the layouts of run 039, beside the other
runs at one to four threads. At the top the default draw also ran this way (``--out build/drc-hqs_top-d0``),
since the record run of run 039 left ``drc`` out. ``scripts/drc_window_cover.py`` counts the windows that
the draws covered together.

Slice, on the routed slice ``da4479a0``: the default draw of run 039 and seeds 2 to 5 each gave
``PASS  drc  3 of 3 items passed`` with no judged marker, and together::

    drc_window_cover: build/drc-hqs_slice-seed2: 48 windows, 35 not in an earlier draw
    drc_window_cover: build/drc-hqs_slice-seed3: 48 windows, 21 not in an earlier draw
    drc_window_cover: build/drc-hqs_slice-seed4: 48 windows, 11 not in an earlier draw
    drc_window_cover: build/drc-hqs_slice-seed5: 48 windows, 8 not in an earlier draw
    drc_window_cover: build/drc-hqs_slice-seed6: 48 windows, 9 not in an earlier draw
    drc_window_cover: build/drc-hqs_slice-seed7: 48 windows, 2 not in an earlier draw
    drc_window_cover: 134 of 238 windows (56.3%) in at least one draw

Seeds 6 and 7 also passed with no judged marker. The top's default draw and seed 3, started on the
routed top ``6c117b2a`` at four and three threads, had not ended after 70 minutes, when this record
was written. The rest of the windows are unchecked.
