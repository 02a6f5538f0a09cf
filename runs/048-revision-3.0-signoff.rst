Revision 3.0: sign-off of both levels with --record
===================================================

Run 048 signed off revision 3.0's routed layouts in the working tree with ``signoff run --record``, one
level at a time, under the locked limits. The slice ran at ``e0f0951`` (its RTL, bench and layout
sources as at ``cd953c5``), with ``-j 4``, in 51 minutes. The top ran at ``6914de6`` with ``-j 10``, in
84 minutes (``drc`` 4,854 s). ``tb/pending`` was empty::

    SIGNOFF PASS hqs_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hqs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS  crossings    9 of 9 items passed, 288 s
    PASS  gatesim      24 of 24 items passed, 1110 s
    PASS  drc          3 of 3 items passed, 4854 s
          note: the deck ran on 418 of the die's 2088 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1 (runs 044 and 046)
     - Revision 3.0 (run 048)
   * - Slice setup at SS, hold at FF
     - +38.9 ps, +13.7 ps
     - +32.5 ps, +11.7 ps
   * - Top setup at SS, hold at FF
     - +124.8 ps, +12.1 ps
     - +106.9 ps, +12.2 ps
   * - Grant interval, free port choice (goal 3.0)
     - not measured (3.3445 on its RTL with this bench, run 049)
     - 3.0, 0 frames lost
   * - Grant latency (goal 12)
     - 9
     - 9
   * - ``GRANTS`` and ``XOFF_FORCE`` checks (goals)
     - slice 103 and 205, top 240 and 674
     - slice 103 and 205, top 244 and 674
   * - IR drop, slice and top
     - 0.591%, 0.956%
     - 0.574%, 0.959%
   * - Power at the workload
     - 383.5 mW
     - 385.9 mW
   * - Cells, slice placed and top placed
     - 51,277 and 14,225
     - 51,131 and 17,399
   * - Coverage, slice and top
     - 99.7% and 99.4%, 99.6% and 99.2%
     - 99.7% and 99.4%, 99.6% and 99.3%
   * - Mutants, slice and top (of 30, and of 20 in control)
     - 29 and 20, 27 and 18
     - 29 and 20, 26 and 18
   * - DRC, judged markers in the default draw
     - 0
     - 0 (slice 48 of 238 windows, top 418 of 2,088)

The top's mutant survivors are 1, 5, 8 and 26 over all modules and 98 and 109 in control logic.
Survivor 1 is new: ``u_slice3.u_head_charge.charged[7]`` stuck at 1 in ``charged < DEFICIT_FLOOR``
(``rtl/hqs_head_charge.sv``). The others are those of earlier releases. No better test has been
written for survivor 1 yet.

Two earlier top runs on the same layout are not sign-off: one was started while the bench was being
written and failed ``gatesim`` on an unfinished trial in ``xoff`` (15 or 16 frames lost on ports 0 to
2 while class 3 was held), which the finished bench does not hold; a gate-level run of the finished
bench passed all 24 items. A record run without ``drc`` was stopped for this whole one.

Not run: a release run from a fresh clone with ``--release``, other DRC or mutant draws, and
``make views-compare`` against release 2.1.
