Release 1.0
===========

Run 031 was the release run: ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` from a fresh clone of
the commit tagged ``v1.0`` (``34423f2``) with an empty build folder, in 77 minutes. The synthesis, the
layouts, the hand-off views (20 files, ``handoff_manifest: 20 files at 34423f2, work tree clean``) and
the project's own checks passed, and sign-off passed both levels with the release bars. With
``--release`` the ``record`` check compares the main figures with ``runs/signoff.csv`` of run 030, and
it passed at both levels::

    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       14 of 14 items passed, 0 s
    SIGNOFF PASS hqs_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  mutants      2 of 2 items passed, 2028 s
    PASS  drc          3 of 3 items passed, 3104 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS hqs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The routed DEFs of both levels are equal to those of runs 029 and 030 by checksum, and the figures
printed are those of run 030: setup at SS +31.3 ps (slice) and +108.4 ps (top), hold at FF +12.7 ps and
+9.8 ps, grant interval 3 and latency 9 cycles, die areas 21,780 and 205,231 um2, drop 0.560% and
0.954%, 382.7 mW at the workload, mutants 96.7% and 100% (slice) and 90% and 90% (top).

``tb/pending`` was empty, so nothing was open. The four checks that sign-off judged not applicable are
those of run 030, each with its reason. What the release leaves open or unchecked is listed in the
README under Open items.
