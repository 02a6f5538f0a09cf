Whole sign-off of the top at the outline of RTL freeze
======================================================

We ran the whole sign-off with ``--record`` on the top of run 021 (commit ``d41c066``, the slice of run 020
and its SIGNOFF PASS), from a clean checkout of that commit. 27 checks passed. The two failures only ask
for pending rows to be removed, because what those rows held no longer fails::

    PASS  slack        36 of 36 items passed, 307 s
    PASS  clocks       16 of 16 items passed, 386 s
    PASS  gatesim      24 of 24 items passed, 519 s
    PASS  lvs          7 of 7 items passed, 599 s
    PASS  ir           2 of 2 items passed, 696 s
    OPEN  mutants      1 of 2 items passed, 3302 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent, 2 set aside)
    FAIL  drc          3 of 4 items passed, 3782 s
            fail pending/rule/M4.S.2: nothing fails under the pending row hqs_top:drc:rule/M4.S.2: remove the row
            note: the deck ran on 418 of the die's 2088 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row hqs_top:record: remove the row
            note: 17 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL hqs_top (not signed off): 27 passed; failed: drc, record; open: mutants; not applicable: frozen, antenna, rebuilt, faults

Both rows are gone from ``tb/pending``, and the figures are in ``runs/signoff.csv``. The mutant score is
that of run 019, because the benches have not changed since. Its seven survivors are those listed in the
pending row: a peak excess bit, a saturated bucket, an age rule, a group member in its own candidates, a
scan output stuck at 1, a top bit of the charge product, and one other in the shaper preparation.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 019
     - Run 022
   * - Die
     - 569.484 x 347.490 um
     - 579.798 x 353.970 um
   * - Setup slack at SS, hold slack at FF
     - +68.9 ps, +10.3 ps
     - +91.4 ps, +11.3 ps
   * - Port skew, register skew
     - 18.6 ps, 45.2 ps
     - 15.4 ps, 39.9 ps
   * - Static drop, worst rail
     - 0.775%
     - 0.950%, against the top's 1.4%
   * - Power at the workload
     - 382.2 mW
     - 381.4 mW
   * - Coverage, lines and branches
     - 99.6%, 97.9%
     - 99.6%, 99.2%
   * - Mutants, all and control
     - 70%, 80%
     - 77%, 80%
   * - M4.S.2 markers
     - 20 in 399 windows
     - none in 418 windows
   * - Cells of the top, of all levels
     - 14,754, 359,884
     - 15,367, 359,921

The deck draws a fifth of the windows, so other windows were not checked by sign-off. The spacing fix
of run 020 was checked on the whole slice GDS by a geometry query outside the project.
