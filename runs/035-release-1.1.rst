Release 1.1
===========

Run 035 was the release run of 1.1: ``make signoff THREADS=6 SIGNOFF_ARGS=--release`` from a fresh clone
of the commit tagged ``v1.1`` (``47b2e49``) with an empty build folder, in 131 minutes. The make step built
release 1.0 and the grant count ECO at both levels one step at a time, ran the project's own checks of
both, wrote both hand-off sets (``handoff_manifest: 20 files at 47b2e49, work tree clean``, twice) and
compared them (``compare_views: 18 of 20 views to take again, 2 as delivered``), then signed off the four
configurations in two chains side by side under the release bars::

    PASS  drc          3 of 3 items passed, 1546 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       14 of 14 items passed, 0 s
    SIGNOFF PASS hqs_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  drc          3 of 3 items passed, 4921 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS hqs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

    PASS  frozen       6 of 6 items passed, 199 s
    PASS  drc          3 of 3 items passed, 1533 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS hqs_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

    PASS  frozen       8 of 8 items passed, 95 s
    PASS  drc          3 of 3 items passed, 4989 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        13 of 13 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS hqs_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

The record check compares each configuration's main figures with ``runs/signoff.csv``: release 1.0's with
run 030's, the ECO's with run 034's, and all passed. The routed DEFs are those of run 034 by checksum
(release 1.0 ``2264fe22`` and ``2a135235``, the ECO ``d69c5f97`` and ``d1789b16``). The GDS files differ
from run 034's build only in the dates of their library and structure headers
(``python3 scripts/gds_compare.py``: ``same apart from header dates`` at both levels), so the DRC draws made
on that build cover this layout too.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (``hqs_slice``, ``hqs_top``)
     - Release 1.1 (``hqs_slice_eco``, ``hqs_top_eco``)
   * - Setup at SS
     - +31.3 ps, +108.4 ps
     - +25.3 ps, +108.4 ps
   * - Hold at FF
     - +12.7 ps, +9.8 ps
     - +12.9 ps, +9.8 ps
   * - Flat timing, setup at SS and hold at FF (own check)
     - +27.5 ps, +11.0 ps
     - +21.0 ps, +11.0 ps
   * - ``scan_en`` in the slice, setup at SS and hold at FF (own check)
     - +4,533.4 ps, +28.8 ps
     - +4,522.6 ps, +19.6 ps
   * - Cells
     - 51,023, 14,700
     - 51,295, 14,706
   * - Drop
     - 0.560%, 0.954%
     - 0.564%, 0.955%
   * - Power at the workload (top)
     - 382.7 mW
     - 383.0 mW
   * - Grant interval, latency (top goals)
     - 3, 9 cycles
     - 3, 9 cycles
   * - Mutants, slice and top
     - 96.7% and 100%, 90% and 90%
     - 96.7% and 100%, 90% and 90%
   * - SLVT share (own check)
     - 5.1%, 10.1%
     - 5.2%, 10.1%
   * - DRC judged markers in the default draw
     - 0, 0
     - 0, 0

The own checks of both releases passed in the same run: the long slice run (``long bench age: exit 0,
last line: BENCH PASS``), the four-state runs, scan shift of every chain at both levels with the cut
copies failing on their own chain alone, ``scan_en`` in shift mode, flat timing, the floorplan and M7 band
checks and the Vt mix. ``tb/pending`` was empty, so nothing was open. The checks judged not applicable
are those of runs 030 and 034, each with its reason; at the ECO configurations ``frozen`` applies.
