Revision 3.1: release run from a fresh clone
============================================

Run 054 is the release run of revision 3.1, from a fresh clone of ``86204ee`` with an empty build folder
under ``/var/cache``. ``make signoff-builds THREADS=4`` rebuilt both levels from RTL, ran the project's
own checks and wrote the hand-off views in 20 minutes, with the same routed layouts as the working build
of runs 052 and 053, the slice's being revision 3.0's::

    wrote .../build/hqs_slice/final.def sha256=b02532a5cb701a4e0b0849777ac1f10cf0438122c48e27a422e48cf50adba5f9
    wrote .../build/hqs_top/final.def sha256=2a7eaa9e6b0a10f719b9510d9288b0492cd30d94b9f5ece5090b085ead33f4d8
    FLAT func  slow setup WNS     0.0 ps, TNS       0.0 ps, worst slack    25.2 ps; hold worst slack   35.0 ps
    FLAT func  fast setup WNS     0.0 ps, TNS       0.0 ps, worst slack   273.1 ps; hold worst slack   14.0 ps
    long bench age: exit 0, last line: BENCH PASS
    SCAN_EN slow setup slack 4578.8 ps, hold slack 67.2 ps
    SCAN_EN fast setup slack 4728.2 ps, hold slack 39.8 ps
    SCAN PASS: 34 of 34 chains shift
    handoff_manifest: 24 files at 86204ee, work tree clean

The slice's own checks (its scan shift with the cut copy failing, the long run, the four-state run,
``scan_en`` in shift mode and the floorplan checks) ran again here on its unchanged layout.

The slice then passed under the release bars (``signoff run -j 4 --release``) in 67 minutes, with
``record`` equal to run 048's figures::

    PASS  drc          3 of 3 items passed, 3580 s
    PASS  mutants      2 of 2 items passed, 4037 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS hqs_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The clone stands outside ``/work``, so ``lock`` found no lock to compare and was judged not applicable;
``signoff lock`` in the working tree gave LOCK PASS at the same sources, and run 053 passed its ``lock``.

After the top's better tests for its mutant survivors (``6733e5f``) the clone was brought to ``71a170f``,
which changes only the top bench, documents and records, and the top ran under the release bars
(``signoff run -j 13 --release``) once the slice's run had ended, reading its report:

::

    FAIL  mutants      1 of 2 items passed, 3746 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 2 set aside)
    PASS  drc          3 of 3 items passed, 4532 s
            note: the deck ran on 418 of the die's 2088 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF FAIL hqs_top (not signed off): 28 passed; failed: mutants; not applicable: lock, frozen, antenna, rebuilt, faults

The top ran in 77 minutes. Its survivors are run 053's: the bench's second flood of slice 0 (``6733e5f``)
catches a hand-made copy of the dispatcher's mutation in which a head for slice 6 waits behind port 1's
slot 1, but sign-off's mutant 12 is the mirror case, the message in port 1's slot 1 waiting behind an
older message for slice 6, which needs slice 6 full. ``tb/pending`` now lists ``hqs_top:mutants`` with
the survivors and what each needs. Revision 3.1 is not released.

.. list-table::
   :header-rows: 1

   * - Level
     - Commit
     - Verdict under the release bars
     - Time
   * - ``hqs_slice``
     - ``86204ee``
     - SIGNOFF PASS, 28 passed, record equal to run 048
     - 67 minutes, ``-j 4``
   * - ``hqs_top``
     - ``71a170f``
     - SIGNOFF FAIL on ``mutants`` (25 of 30), 28 passed, record equal to run 053
     - 77 minutes, ``-j 13``
