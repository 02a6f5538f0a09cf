Revision 3.0: release run from a fresh clone
============================================

Run 050 is the release run of revision 3.0, from a fresh clone of ``36a93fa`` in ``/work`` beside the
lock, with an empty build folder. ``make -j1 final top-routed THREADS=8`` rebuilt both levels from RTL
in 10 minutes, with the same routed layouts as the working build of runs 048 and 049::

    wrote .../build/hqs_slice/final.def sha256=b02532a5cb701a4e0b0849777ac1f10cf0438122c48e27a422e48cf50adba5f9
    wrote .../build/hqs_top/final.def sha256=80842e8a3629b4d9dfc66fab763e92f84d9f4daf49965a96fa650eeae67a4cac
    FLAT func  slow setup WNS     0.0 ps, TNS       0.0 ps, worst slack    25.2 ps; hold worst slack   32.3 ps

Then ``signoff run --release`` ran on the slice (``-j 5``) and the top (``-j 10``) side by side,
rather than one after the other as ``make signoff SIGNOFF_ARGS=--release`` runs them, to fit the
session. The top's ``levels`` check reads the slice's run, which ended first. The own checks and the
hand-off views were not built in this clone; run 049 holds them for layouts with the same checksums.

The slice passed under the release bars, with ``record`` equal to run 048's figures, in 39 minutes::

    PASS  drc          3 of 3 items passed, 2107 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS hqs_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top failed two checks, both because it ran beside the slice's run and read the slice's report
before that run had written it, 75 minutes in all::

    PASS  drc          3 of 3 items passed, 4530 s
    FAIL  levels       0 of 1 items passed, 0 s
          fail hqs_slice: no run of its own has judged this GDS; see 'signoff help levels'
    FAIL  record       21 of 22 items passed, 0 s
          fail power_mw: 7.394, recorded as 385.94 (within 7.72)
    SIGNOFF FAIL hqs_top (not signed off): 28 passed; failed: levels, record; not applicable: frozen, antenna, rebuilt, faults

``levels`` found no passing run of the slice, and ``power`` counted the top's own 7.4 mW without the
eight slices' power, which each slice's run gives; ``record`` then compared that figure. The other 28
checks passed, ``drc`` on the default draw of 418 windows among them. Running the two levels side by
side was the fault, not the design: ``make signoff`` runs the slice first for this reason. A second run
of ``levels``, ``power`` and ``record`` alone with ``--only`` (not a sign-off) was started once the
slice's run had ended:

::

    PASS  power        4 of 4 items passed, 391 s
          note: each hqs_slice counts with the 47.32 mW of its own run
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       2 of 2 items passed, 0 s
    figures: power_mw=385.94
    SIGNOFF PARTIAL hqs_top (not signed off): 3 passed; not run: ...

With the slice's run in place, the three checks pass and the power equals run 048's.

The top is signed off by run 048 (SIGNOFF PASS with ``--record``, on a layout with the same DEF
checksum), not under the release bars. A whole release run of the top after the slice's did not fit
in the session and is open.
