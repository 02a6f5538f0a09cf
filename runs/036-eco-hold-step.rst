The ECO stage's delay-buffer step, exercised
============================================

In runs 034 and 035 the last step of the ECO stage (``flow/eco/patch.tcl``, *SIGN-OFF HOLD*) found no
endpoint under its floor of 6 ps at either level, so its buffer insertion had never run. After the release
of 1.1, the slice's stage was run by hand into a scratch folder with the floor raised to 14 ps, on the
same edits and the same released database, to exercise it.

- At ``47b2e49`` (the code of ``v1.1``) round 1 found 3 endpoints under 14 ps and the step stopped at the
  first buffer: ``invalid command name "NULL"``. The command that inserts the buffer appends a number to
  the name that it is given (``eco_hold_18318`` for ``eco_hold_1``), so the buffer was not found by name.
- With the buffer taken from what the command returns (``4631f32``), round 1 put a ``BUFx2`` on the scan
  inputs of ``u_config.quantum[4]`` (12.7 ps), ``u_state.g_bank[3].bank_tau_exp[13]`` (13.8 ps) and
  ``u_prepare.charge[60]`` (14.0 ps); round 2 found 0 endpoints under 14 ps, the worst hold in the stage's
  full extraction rose from 12.7 to 14.1 ps, the route of the buffers' nets reported no violation, and
  the stage ended normally with 493 cells added.
- The same read found that the legalising step's route reports were named after the last net that it
  moved (``net2610.rpt``), since a loop variable took the name of the step's parameter. They are now
  named after the step.

Neither change reaches the layouts of release 1.1: with the floor of 6 ps the buffer step does not run,
and a report's name changes no wire. ``make eco`` after ``4631f32`` rebuilt both ECO layouts;
their routed DEFs are those of release 1.1 by checksum (``d69c5f97`` slice, ``d1789b16`` top), the slice's GDS
equals release 1.1's apart from header dates, and the
slice's legalising route now writes ``route_drc_repair.rpt`` (empty).

The scratch run was not signed off, and its layout is not a release.

The stage's own log also shows that its first detailed route of the ECO's nets left 5 markers on M1
(3 shorts and 2 spacing), all on the new clock gate's output net beside the gate, in the layouts of
runs 034 and 035. The later routing of the stage cleared them: sign-off's router check of both runs
found no violation on the final layout, and the default DRC draw and the seeds found no judged marker.
The stage itself does not fail on markers that a route leaves; only sign-off catches them.
