Revision 3.1: the top's sign-off with --record
===============================================

Run 053 signed off revision 3.1's routed top in the working tree at ``86204ee`` with ``signoff run -j 12
--record``, under the locked limits, in 97 minutes (``drc`` 5,681 s, ``mutants`` 4,234 s). The slice's
report was run 048's SIGNOFF PASS of the same slice layout, by DEF checksum. ``tb/pending`` was empty::

    FAIL  mutants      1 of 2 items passed, 4234 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 2 set aside)
    PASS  gatesim      24 of 24 items passed, 1028 s
    PASS  drc          3 of 3 items passed, 5681 s
            note: the deck ran on 418 of the die's 2088 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL hqs_top (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, faults, record

The new RTL changed sign-off's draw of mutants. Revision 3.0's survivor 1 (the head-charge deficit
floor) is now caught, by ``reset_ahb``. The survivors over all modules are 5 and 8 (as before), 12 (a
dispatcher slot's target bit stuck at 1 in the ordering check), 19 (a bit of the head count inverted in
its guard at 0) and 27 (the reset term of slice 3's shaper-credit clock enable stuck at 0), and in
control logic 98 and 109 (as before) and 111 (the head count's guard at 2,047 stuck at 1). Control logic
passed at 85% (17 of 20). The top bench gets better tests for 12 and 27, and the two guards of the head
count, which change no output while the traffic manager keeps its contract, are compared on mutated
copies of the RTL (*Verification*).

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision 3.0 (run 048)
     - Revision 3.1 (run 053)
   * - Top setup at SS, hold at FF
     - +106.9 ps, +12.2 ps
     - +66.3 ps, +13.2 ps
   * - Grant interval, free port choice (goal 3.0), and balanced
     - 3.0, 3.0
     - 3.0, 3.0
   * - Grant latency (goal 12)
     - 9
     - 9
   * - ``GRANTS`` and ``XOFF_FORCE`` checks (goals)
     - 244 and 674
     - 244 and 674
   * - IR drop of the top, power at the workload
     - 0.959%, 385.9 mW
     - 0.959%, 386.4 mW
   * - Cells of the top, placed and after synthesis
     - 17,399 and 10,886
     - 18,261 and 11,876
   * - Coverage of the top, lines and branches
     - 99.6% and 99.3%
     - 99.6% and 99.3%
   * - Mutants of the top (of 30, and of 20 in control)
     - 26 and 18
     - 25 and 17
   * - DRC, judged markers in the default draw
     - 0 (418 of 2,088 windows)
     - 0 (418 of 2,088 windows)

The setup margin at SS fell by 40.6 ps, on the enqueue buffers' target decode, which the new logic does
not touch; the placement moved. The bench's twelve runs took 78 s in all, with ``workload`` at about
37 s of the 40 s aim.
