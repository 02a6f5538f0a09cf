First whole sign-off of the top
===============================

We ran the whole sign-off on the top routed in run 018 (slices at eight groups, the slice's views and GDS
of run 017), at ``91183f1`` less the allowed unread inputs, which were added while it ran. 26 checks
passed, among them slack, clocks, electrical, crossings, equiv, rtl, gatesim, coverage, power, ir, lvs and
levels (the slice's PASS of run 017 on the same GDS and RTL)::

    FAIL  structure    5 of 6 items passed
            fail unread_input: 68 unread inputs not listed under [[allow]] what = "unread_input"
    FAIL  mutants      1 of 2 items passed, 3298 s
            fail all: 70 % (at least 85), 21 of 30 caught (0 others proved equivalent, 2 set aside)
    FAIL  drc          3 of 4 items passed, 3666 s
            fail rule/M4.S.2: 20 of 'Min. horizontal spacing between M4 : 40nm' at (326.42, 224.17) in
            hqs_top, (326.45, 224.17) in hqs_top, (326.45, 105.66) in hqs_top and 17 more; stock blocks have none
            note: the deck ran on 399 of the die's 1995 windows; --seed draws others
    ERROR record       runs/signoff.csv has no row for hqs_top
    SIGNOFF FAIL hqs_top (not signed off): 26 passed; failed: mutants, structure, drc, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack at SS, hold slack at FF
     - +68.9 ps, +10.3 ps
   * - Port skew, register skew
     - 18.6 ps, 45.2 ps
   * - Static drop, worst rail
     - 0.775% (VDD) against the top's 1.4%, fed at the 765 bump points of each rail
   * - Power at the workload
     - 382.2 mW, each slice counted at the 47 mW of its own run
   * - Coverage of the RTL, lines and branches
     - 99.6%, 97.9%
   * - Mutants, all and control
     - 70%, 80%
   * - Cells of the top, of all levels
     - 14,754, 359,884

The structure check failed only on the unused inputs that the specification defines (upper address
bits, HBURST, HPROT, HTRANS[0] and the reserved message bits). They are now listed under ``[[allow]]``,
and ``--only structure`` on the same layout passes with 68 listed inputs.

The twenty M4 spacing markers lie in the top's own routing, which the router had reported clean. They
are not mended yet. Nor is the mutant score, whose nine survivors lie in the slice's head charge
(multiplier and compression), its node credits and its shaper preparation, seen through the top's
bench. Both stand in ``tb/pending`` with the missing record row. The deck checks a fifth of the die's
windows, so other windows may hold more markers.
