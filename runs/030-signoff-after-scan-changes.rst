Both levels signed off after the scan changes
=============================================

Run 030 repeated run 029 after the bench's scan check was mended (``8483581``): ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` from a fresh clone with an empty build folder at ``30706eb``, the synthesis,
layout, hand-off views and the project's own checks, then sign-off of the slice and the top, in 75
minutes beside three DRC draws of the top. The routed DEFs of both levels are equal to run 029's by
checksum. Both levels gave SIGNOFF PASS, and the figures were written to ``runs/signoff.csv``::

    PASS  goals        1 of 1 items passed, 0 s
        die_area_um2 pass 21780 (at most 21781)
    SIGNOFF PASS hqs_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    PASS  gatesim      24 of 24 items passed, 431 s
    PASS  mutants      2 of 2 items passed, 1956 s
    PASS  drc          3 of 3 items passed, 3060 s
    PASS  goals        3 of 3 items passed, 0 s
        bench_grant_interval_cycles pass 3 (at most 3)
        bench_grant_latency_cycles pass 9 (at most 12)
        die_area_um2 pass 2.0523e+05 (at most 2.0523e+05)
    SIGNOFF PASS hqs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's die is 205,231.1 um2 against the goal's 205,232, and the slice's 21,780.0 against 21,781.
Every goal printed its measured figure, so ``tb/pending`` stays empty.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 026
     - Run 030
   * - Setup at SS, slice and top
     - +41.2 ps, +91.4 ps
     - +31.3 ps, +108.4 ps
   * - Hold at FF, slice and top
     - +10.1 ps, +11.3 ps
     - +12.7 ps, +9.8 ps
   * - Shift mode, top: setup at SS, hold at FF
     - ``scan_en`` held at 1
     - +262.9 ps, +9.8 ps, ``scan_en`` timed
   * - Static drop, slice (VDD) and top (VDD, VSS)
     - 0.566%; 0.950%, 0.715%
     - 0.560%; 0.954%, 0.718%
   * - Power at the workload (slice, block)
     - 46.9 mW, 381.4 mW
     - 47.1 mW, 382.7 mW
   * - Mutants, slice: all, control
     - 96.7%, 100%
     - 96.7% (29 of 30), 100% (20 of 20)
   * - Mutants, top: all, control
     - 90%, 90%
     - 90% (27 of 30), 90% (18 of 20)
   * - Coverage, lines and branches, slice and top
     - 99.7%, 99.4%; 99.6%, 99.2%
     - the same
   * - Port skew of ``core_clk`` at SS, top
     - 15.4 ps
     - 31.9 ps, within 56.0 ps
   * - DRC windows in the default draw, slice and top
     - 48 of 238, 418 of 2,088
     - the same, no judged marker

The top's worst hold at FF is the path from ``scan_in[32]`` to the first flop of chain 32, in both
modes. The top's survivors are those of run 026 (5, 8 and 26 over all modules, 98 and 109 in control),
and the slice's is bit 23 of the sustained start time (27), as before.

The own checks of the run passed: the long slice run, the four-state run, the scan shift of every
chain at both levels with the cut copies failing on their chain, ``make scan-enable``, the floorplan
checks, the Vt mix (slice 5.1%, top 10.1%), flat timing and the hand-off views with their checks (20
files).
