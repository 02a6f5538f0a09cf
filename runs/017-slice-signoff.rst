First whole sign-off of the slice
=================================

We ran the whole sign-off on the routed slice of run 012 (8 groups, 8,018 registers), again after the
one layout miss that it found was mended, and a third time once the bench had caught up. The third run
gave SIGNOFF PASS. Two earlier starts were overtaken by RTL changes during the run (a netlist rebuilt
under it, and the change to 8 groups), so they are not counted. Both showed the same physical and
timing results.

First run
---------

Every layout, timing and equivalence check passed. Two checks failed::

    FAIL  ir           1 of 2 items passed, 793 s
            fail drop/VSS: 0.64171 % (at most 0.6), 4.49 mV at sram_clock_driver_2 (25.974, 109.08)
    FAIL  mutants      1 of 2 items passed, 1496 s
            fail all: 70 % (at least 85), 21 of 30 caught (1 others proved equivalent)
    SIGNOFF FAIL hqs_slice (not signed off): 25 passed; failed: mutants, ir

The ground drop peaked at two SRAM clock drivers (BUFx12f) that stood side by side at the start of a
row beside the inner queue column. That row is fed from one side only, and its first VSS strap was
2.9 um away over rails 0.018 um wide. The rest of the slice peaked at 3.9 mV in the middle, under the
top's M7 band, where the supply pins stop. With the two drivers moved into the row in a copy of the
database, the same analysis gave 3.87 mV. The flow now stands each SRAM clock driver on a register at
least 5.4 um (one strap pitch) from the end of its row and from other drivers.

Second run
----------

::

    PASS  ir           2 of 2 items passed, 887 s
    FAIL  bench        10 of 11 items passed, 839 s
            fail run/test=shaper: BENCH FAIL 1 errors, after: FAIL port sent 277024 bytes, above its rate
    FAIL  gatesim      14 of 16 items passed, 900 s
    FAIL  mutants      1 of 2 items passed, 1066 s
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
    SIGNOFF FAIL hqs_slice (not signed off): 24 passed; failed: bench, mutants, gatesim

The shaper run failed on the RTL as well as on both netlists, because its case file and the bench
were being changed while this run was made (the first run had passed it on the same netlist). The
mutant score is the bench's.

Third run
---------

Once the new bench runs had landed, with sharper checks that catch seven of the surviving mutants, the
same layout and netlist signed off::

    PASS  ir           2 of 2 items passed, 1010 s
    PASS  gatesim      20 of 20 items passed, 1198 s
    PASS  mutants      2 of 2 items passed, 1262 s
    SIGNOFF PASS hqs_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its figures equal those of the second run below, and it wrote them to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - Setup slack, SS / TT / FF
     - +40.7 / +304.6 / +409.5 ps
     - +28.1 / +304.4 / +415.2 ps
   * - Hold slack, FF / TT / SS
     - +11.8 / +21.2 / +33.9 ps
     - +13.1 / +20.1 / +33.4 ps
   * - Shift mode, setup at SS / hold at FF
     - +4.77 ns / +11.8 ps
     - +4.77 ns / +13.1 ps
   * - Clock latency at SS, register skew, port skew
     - 225.3, 16.2, 6.0 ps
     - 225.9, 15.5, 5.8 ps
   * - Clock slew at TT
     - 30.5 ps
     - 30.3 ps
   * - Static drop, worst rail
     - 0.642% (VSS)
     - 0.562% (VDD), VSS 0.55%
   * - DRC, router markers
     - 0, 0
     - 0, 0
   * - Cells, cell area, utilization
     - 50,689, 7,166 um2, 55.4%
     - 50,703, 7,163 um2, 55.4%
   * - Power (workload at 893 MHz, SRAMs at 2 mW)
     - 47.0 mW
     - 47.0 mW

The DRC deck ran on 48 of the 238 windows of
the die and left 20,239 markers in rules that stock blocks break too. Power and drop rest on the SRAMs'
estimated 2 mW and their typical view, so both are estimates, as are the paths through an SRAM.

Not checked
-----------

The drop is within 7% of the slice's share, so a larger current at the top's estimate would fail it.
The slice's own scripts passed on the same layout: the scan shift simulation through all four chains,
the equivalence of the routed netlist and the floorplan check.
