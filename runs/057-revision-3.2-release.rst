Revision 3.2: release run from a fresh clone
============================================

Run 057 cloned main into ``/work/rel32src`` (so that sign-off's ``lock`` check compares the limits), with
its build folder empty, and ran ``make final top-routed`` and then ``make signoff SIGNOFF_ARGS=--release``
with 8 threads. The build gave the working build's DEFs by checksum (slice ``d0ba3f67``, top ``d27b790f``),
ran the project's own checks and wrote the hand-off views. The slice's run passed at ``9ea0eea``::

    SIGNOFF PASS hqs_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its coverage is 99.7% of lines and 99.4% of branches, its draw catches 29 of 30 mutants over all modules
and 20 of 20 in control logic, its IR drop is 0.569% on VDD, and ``record`` matched run 056's figures.
The one survivor of the draw over all modules is new: bit 23 of ``u_prepare.start_s`` stuck at 0, the top
bit of a sustained start time, which the long slice bench reaches and the short runs do not.

The top needed three runs:

.. list-table::
   :header-rows: 1

   * - Commit
     - Result
     - Cause and action
   * - ``9ea0eea`` (started by ``make signoff``)
     - stopped
     - ``tb/pending`` still listed the top's mutants, which a run in the working tree had meanwhile found
       caught (26 of 30, ``nothing fails under the pending row``); the row was removed (``e72fcaf``)
   * - ``e72fcaf``
     - SIGNOFF FAIL, 29 passed, ``coverage`` in error
     - the coverage build of the top bench failed to compile across the reset fork of the bench's main
       block (``'__Vfork_1__sync' was not declared in this scope``), which the two burst runs had made long
       enough to be split. Moving the release into a task (``4c54f6e``) still failed in a coverage-only run in the
       working tree; the AHB reset's release now runs in a process of its own (``c27ba4a``), and a run of the
       bench and coverage in the working tree built and passed the bench before the release run
   * - ``c27ba4a``
     - SIGNOFF PASS, 30 passed
     - ``SIGNOFF PASS hqs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults``

At ``c27ba4a`` the top gave setup +102.6 ps at SS and hold +12.0 ps at FF (slices by their views), 385.75 mW
with each slice at its own run's 47.21 mW, IR drop 0.957% on VDD and 0.924% on VSS, coverage 99.6% of lines
and 99.3% of branches, 26 of 30 mutants caught over all modules (survivors 5, 8, 19 and 27) and 17 of 20
in control logic (98, 109 and 111), no judged DRC marker in the 418 drawn windows, every bench goal at its
bound (GRANTS 244, force checks 674, intervals 3.0, latency 9) and ``record`` equal to the file within 2%.
The power row of ``runs/signoff.csv``, which kept run 053's 386.4 mW, now holds this run's 385.75 mW. The
twelve bench runs took 61 s together, against sign-off's aim of 40 s. The top bench's burst runs, outside
sign-off, still fail on this RTL (run 055), and the README lists them as misses.
