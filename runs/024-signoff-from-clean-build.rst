Both levels from an empty build folder to SIGNOFF PASS
======================================================

``make signoff THREADS=8`` ran at commit ``08c3b3f`` from an empty build folder: synthesis, layout and
views of the slice, the top's layout, the project's own checks, then the whole sign-off of the slice and
of the top, one after the other. It took 59 minutes of wall time. Both levels gave SIGNOFF PASS::

    PASS  mutants      2 of 2 items passed, 686 s
    PASS  record       14 of 14 items passed, 0 s
    SIGNOFF PASS hqs_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

    PASS  gatesim      24 of 24 items passed, 318 s
    PASS  ir           2 of 2 items passed, 532 s
    PASS  mutants      2 of 2 items passed, 1851 s
    PASS  drc          3 of 3 items passed, 2600 s
            note: the deck ran on 418 of the die's 2088 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS hqs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record check compared every figure with ``runs/signoff.csv`` (runs 020 and 022) and found them
equal: setup +41.2 ps and hold +10.1 ps in the slice, +91.4 ps and +11.3 ps at the top, and 381.37 mW
at the top's workload. The top's other figures from this run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 024
   * - Mutants, all and control
     - 90% (27 of 30 caught, 2 set aside), 80% (16 of 20, 2 proved equivalent)
   * - Coverage, lines and branches
     - 99.57% (927 of 931), 99.22% (383 of 386)
   * - Static drop, VDD and VSS
     - 0.950% (6.65 mV in ``u_slice3``), 0.715%, against the top's 1.4%
   * - Port skew of ``core_clk`` at SS, TT and FF
     - 15.4 ps, 13.7 ps, 13.8 ps over 807 port registers, against 56.0 ps
   * - Flat timing (own script)
     - +36.5 ps setup at SS, +7.2 ps hold at FF in ``func``; +432.8 ps and +7.2 ps in ``shift``

The top's seven survivors are the three of the draw over all modules and the four in control logic
that *Verification* lists.

The first attempt at this run, at ``7db6dc2``, stopped at the top's global route with one gcell two
tracks over. A build in separate steps (the slice, then the top in a second ``make``) had routed the same
commit with one gcell one track over. The difference lay in the top's tree step: the make files chose
the slice's fast view by whether the file existed when make started, so from an empty folder the
slice's slow view stood in at the fast corner, and the tree, its hold repair and the flat timing at the
fast corner read slow delays. Commit ``08c3b3f`` names the fast view outright and makes the tree depend
on it. The top's routed DEF from the empty folder is now identical to the one built in steps, and so
is its flat timing. How the earlier clean-checkout runs were built was not recorded; run 021's flat
figures equal those of the build in steps.

A second draw of the top's DRC windows ran beside it (``--only drc --seed 2``), on a build of the same
layout whose routed DEF is identical: PASS on another 418 of the 2088 windows, with 309,682 markers in
the 13 rule classes that stock blocks break too, which the check does not judge. How far the two draws
overlap was not counted, and the windows outside both were not checked.
