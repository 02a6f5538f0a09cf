Release 2.1
===========

Run 046 was the release run of release 2.1: ``make signoff THREADS=6 SIGNOFF_ARGS=--release`` from a
fresh clone of the commit tagged ``v2.1`` (``2c6f0fd``) with an empty build folder, in 109 minutes
(``Elapsed (wall clock) time: 1:48:41``, peak 9.8 GB), beside ``make ci`` on another fresh clone.
The make step synthesized and laid out release 2.0 from RTL, built the XOFF force fix on its routed
layouts, ran the project's own checks of both releases and wrote both hand-offs. Sign-off then judged
all four configurations under the release bars, in two chains side by side, ``hqs_slice`` then
``hqs_top`` and ``hqs_slice_eco`` then ``hqs_top_eco``. ``tb/pending`` was empty::

    SIGNOFF PASS hqs_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  drc          3 of 3 items passed, 4075 s
          note: the deck ran on 418 of the die's 2088 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS hqs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

    PASS  frozen       19 of 19 items passed, 221 s
    PASS  equiv        6 of 6 items passed, 415 s
    PASS  mutants      2 of 2 items passed, 1597 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS hqs_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  mutants      2 of 2 items passed, 3170 s
    PASS  drc          3 of 3 items passed, 4147 s
          note: the deck ran on 418 of the die's 2088 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS hqs_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

``lock`` passed at all four. The record check compared release 2.0's figures with run 039's and the
ECO configurations' with run 044's, and passed. Both hand-offs were written at the release commit
(``handoff_manifest: 24 files at 2c6f0fd, work tree clean`` for 2.1's views).

Layouts
-------

The release build's routed DEFs equal the working build's by checksum (sha256 prefixes): release 2.0's
slice ``da4479a0`` and top ``6c117b2a``, as in run 041, and the patched slice ``2aa662bb`` and top
``d0b4cf3b`` of runs 044 and 045. The synthesized patched RTL is ``c2391fb2`` (slice) and ``1138c2f8``
(top) in both builds.

What failed on the way
----------------------

A first release attempt from a fresh clone of ``7e12b8d`` in a folder beside the project was stopped
after ``hqs_slice`` and ``hqs_slice_eco`` had passed:

- ``lock`` was not applicable there, because sign-off found no locked copy beside that clone to compare
  with, so the run judged less than release 2.0's had. The release run above was made from a clone where
  the locked copy is found, and ``lock`` passed at all four configurations.
- ``make ci`` on a fresh clone of the same commit, with an empty home folder, failed: the commas inside
  a conditional of the ``ci`` target had cut the ECO configurations' check list to ``lock``, which judged
  nothing there (``SIGNOFF FAIL hqs_slice_eco (not signed off): 0 passed, and a run that judges nothing
  fails``). ``2c6f0fd`` puts those lines under ``ifneq``, and ``make ci THREADS=4`` on a fresh clone of it
  passed in 38 minutes, beside the release run.
