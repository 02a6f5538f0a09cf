XOFF force: sign-off of the patched layouts
===========================================

Run 044 signed off the metal fix of run 043 in the working tree: ``hqs_slice_eco`` and ``hqs_top_eco``
on the patched layouts (routed DEFs ``2aa662bb`` slice and ``d0b4cf3b`` top, sha256 prefixes), first with every check but
the bench's (before the bench patch) and then with ``--record``, which wrote their rows of
``runs/signoff.csv``.

First runs
----------

Without the bench's checks (``--only``, out folders ``so-x21-slice-b`` and ``so-x21-top-b``), every
judged check passed at both levels but ``record``, which had no row yet::

    PASS  frozen       19 of 19 items passed, 102 s
    PASS  equiv        6 of 6 items passed, 343 s
    PASS  slack        36 of 36 items passed, 259 s
    PASS  drc          3 of 3 items passed, 641 s
          note: the deck ran on 48 of the die's 238 windows; --seed draws others
    ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for hqs_slice_eco: run once with --record, and commit it

and at the top ``PASS  drc  3 of 3 items passed, 3291 s`` on 418 of 2,088 windows, with the fix's one
window among them.

Record runs
-----------

``signoff run signoff/hqs_slice_eco.toml --record`` ran whole::

    PASS  mutants      2 of 2 items passed, 2066 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hqs_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The top's record run at four threads was stopped in ``mutants``, which the bench's own run had passed
(``PASS mutants 2 of 2``, 27 of 30 and 18 of 20 in control logic, ``so-bench21-top-4``), and run again at
twelve threads without ``mutants``, ``drc`` and ``levels``::

    PASS  gatesim      24 of 24 items passed, 408 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PARTIAL hqs_top_eco (not signed off): 27 passed; not applicable: antenna, rebuilt, faults, record; not run: mutants, drc, levels

Power at the top's workload is 383.5 mW and the top's drop 0.956% (VDD), as in release 2.0; the slice's
drop is 0.591% (VSS) against 0.590%.

Timing
------

.. list-table::
   :header-rows: 1

   * - Level
     - Release 2.0, setup at SS and hold at FF
     - Release 2.1
   * - slice
     - +39.0 ps, +13.7 ps
     - +38.9 ps, +13.7 ps
   * - top
     - +124.8 ps, +12.1 ps
     - +124.8 ps, +12.1 ps
   * - flat (own check)
     - +33.5 ps, +12.7 ps
     - +33.4 ps, +12.7 ps

No margin moved by more than 0.1 ps, because the fix's paths are configuration and XOFF paths with
hundreds of picoseconds to spare and every other wire stayed where it was. The slack through each net
whose wires changed, before and after, is in ``doc/generated/hqs_slice_xoff_force_taps.rst`` and
``hqs_top_xoff_force_taps.rst``.
