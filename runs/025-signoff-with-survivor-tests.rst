Both levels with the tests that catch the mutant survivors
==========================================================

The benches gained tests for the survivors of run 024's mutant draws (see *Verification*): re-check
times and a peak-held subscriber in the slice's ``horizon``, two high groups in the slice's ``select``,
a ``tau`` of 256 cycles with a peak shift of 2 in the top's ``profiles``, and ``SUB`` accesses timed on
free bank edges in the top's ``config_race``. The RTL and the layout did not change.

Run 025 was the slice's whole sign-off at ``e17fd06``. Run 026 was ``make signoff THREADS=8`` at
``ce5d0cb`` with the layout of run 024: the project's own checks, then both levels, in 53 minutes::

    PASS  mutants      2 of 2 items passed, 703 s
            note: survivor 27 (all): rtl/hqs_shaper_prepare.sv:90: bit 23 of the value after 'if (phase_c1) begin' stuck at 0
    SIGNOFF PASS hqs_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

    PASS  mutants      2 of 2 items passed, 1804 s
    SIGNOFF PASS hqs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 024
     - Run 026
   * - Slice mutants, all and control
     - 90% (27 of 30), 100%
     - 96.7% (29 of 30), 100%
   * - Top mutants, all and control
     - 90% (27 of 30), 80% (16 of 20)
     - 90% (27 of 30), 90% (18 of 20)
   * - Bench time in the simulator, slice and top
     - 4.2 s, about 8 s
     - 4.5 s, 7.3 s
   * - Coverage, lines and branches, slice and top
     - 99.71%, 99.35%; 99.57%, 99.22%
     - the same
   * - Setup at SS, hold at FF, slice and top
     - +41.2 ps, +10.1 ps; +91.4 ps, +11.3 ps
     - the same

The survivors left are the slice's bit 23 of the sustained start time, which no input can show before
2^22 cycles (the long bench's age run catches it on a copy of the RTL), the top's three over all modules
of run 024, and two in the top's control logic that change no output of the top. For those two, the
top bench was run on copies of the RTL with a checksum of every top output added: all 12 runs from
three starts gave equal checksums with and without each mutation. Sign-off's proofs of both do not
finish. The gate-level runs of the new benches passed within these runs (20 of 20 and 24 of 24).
