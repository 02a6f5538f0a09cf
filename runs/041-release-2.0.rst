Release 2.0
===========

Run 041 was the release run of revision 2.0: ``make signoff THREADS=6 SIGNOFF_ARGS=--release`` from a
fresh clone of the commit tagged ``v2.0`` (``7c3f668``) with an empty build folder, in 99 minutes
(``Elapsed (wall clock) time: 1:38:40``, peak 9.9 GB), beside the DRC draws of run 042 at six to nine
threads. The make step synthesized and laid out both levels from RTL, ran the project's own checks of
both, and wrote the hand-off views (``handoff_manifest: 24 files at 7c3f668, work tree clean``). Sign-off
then judged both levels under the release bars, the top's ``drc`` with its default draw among them,
which the record run of run 039 had left out. ``tb/pending`` was empty, so nothing was open::

    PASS  drc          3 of 3 items passed, 1237 s
          note: the deck ran on 48 of the die's 238 windows; --seed draws others
          note: 22499 markers lie in 12 rules that stock blocks break too, and are not judged
    PASS  gatesim      22 of 22 items passed, 1369 s
    PASS  mutants      2 of 2 items passed, 1430 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS hqs_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  mutants      2 of 2 items passed, 2948 s
    PASS  drc          3 of 3 items passed, 3978 s
          note: the deck ran on 418 of the die's 2088 windows; --seed draws others
          note: 301660 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS hqs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The other checks passed at both levels: lock, placement, size, grid, structure, design, equiv, lvs, rtl,
crossings, electrical, parasitics, corners, slack, routing, bench, exceptions, constrained, clocks, sdc,
power, ir, macros and coverage. The checks judged not applicable are those of run 039, each with its
reason, except ``record``: with ``--release`` it compares the main figures with ``runs/signoff.csv`` of
run 039, and passed at both levels.

The layouts are those of runs 038 to 040: the release build's final DEFs have the same checksums as the
working build's (``da4479a0`` slice and ``6c117b2a`` top, sha256 prefixes), and the GDS files differ only
in the dates of their library and structure headers (``python3 scripts/gds_compare.py``: ``same apart
from header dates`` at both levels), so the DRC draws made on the working build (runs 040 and 042) cover
this layout too.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off of run 041 unless named)
     - Slice
     - Top
   * - Setup at SS, hold at FF
     - +39.0 ps, +13.7 ps
     - +124.8 ps, +12.1 ps
   * - Flat timing over both levels, ``func``, setup at SS and hold at FF (own check)
     - +33.5 ps, +12.7 ps
     -
   * - ``scan_en`` in ``shift``, setup at SS and hold at FF (own check)
     - +4,611.9 ps, +34.2 ps
     - flat +4,177.3 ps, +68.5 ps
   * - Static IR drop
     - 0.590%
     - 0.956%
   * - Power at the workload
     - 47.2 mW
     - 383.5 mW
   * - Cells placed
     - 51,277
     - 14,225
   * - Coverage, lines and branches
     - 99.7%, 99.4%
     - 99.6%, 99.2%
   * - Mutants, all and control
     - 96.7%, 100%
     - 90%, 90%
   * - Goals
     - die 21,780 um2, ``GRANTS`` reads 103
     - interval 3.0, latency 9, die 205,231 um2, ``GRANTS`` reads 240
   * - DRC judged markers, default draw
     - 0 in 48 of 238 windows
     - 0 in 418 of 2,088 windows

The own checks of the make step passed: the long slice run (``long bench age: exit 0, last line: BENCH
PASS``), the four-state run, scan shift through every chain (``scan_shift_sim: PASS`` for the slice's 4,
``SCAN PASS: 34 of 34 chains shift`` at the top) with each cut copy failing on its own chain alone (the
slice's, and the top's chains 9 and 33), flat timing of both levels (``FLAT func slow ... worst slack
33.5 ps``, ``FLAT func fast ... hold worst slack 12.7 ps``), ``scan_en`` in shift mode, the floorplan
checks with their spare islands (``spares: 21 islands, 609 cells; furthest standard cell 35.0 um`` and
``spares: 30 islands, 870 cells; furthest standard cell 36.3 um``) and their fault cases, the M7 band
checks and the Vt mix (``check_vt_mix: PASS`` at both levels). The top's hold buffers by class are those
of run 038: 2,038 in all, 1,144 on input ports, 439 on slice outputs and 432 on scan links between the
top's flops.

After the records of this run and of run 042 were committed, ``make ci THREADS=8`` ran from a fresh clone
of ``3291354`` with an empty build folder and an empty home, and passed (``exit 0 after 1251 s``; the
last check printed ``check_vt_mix: PASS``).
