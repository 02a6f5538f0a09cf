Grant count ECO on the layouts of release 1.0
=============================================

Release 1.1 adds ``GRANTS`` (offset 0x0018 of every slice window) as a functional ECO on the routed
databases of release 1.0. The RTL and bench changes are patches in ``eco/grant_count/``, which make
applies to a copy in ``build/eco/src``. ``make eco`` synthesizes the patched RTL, and
``scripts/eco_patch.py`` finds the registers whose next-state cones changed: a register is changed
where its cone gives other values on biased random inputs, where it reads a new register, or where
the ECO lists it (the top's AHB slave, whose decode of one address random inputs seldom reach).
``flow/eco/patch.tcl`` then copies those cones into the released database, sweeps the gates left
without a load, legalises the new cells with every other cell locked, splices the new flops into the
chains, routes only the touched nets, repairs hold on the ECO's own nets and hands the result to the
flow's finishing step. The release's routed DEFs are rebuilt unchanged (``2264fe22`` slice,
``2a135235`` top, sha256 prefixes, equal to the build of runs 030 and 031).

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - Changed registers, new registers
     - 32 (``u_config.cfg_rdata``), 33 (32 count flops and their clock gate)
     - 5 (``u_ahb`` state, response, ready and address gate), 0
   * - Cells added by the patch, gates removed
     - 490, 218
     - 36, 30
   * - Hold buffers that the repair inserted on the ECO's nets (it undid both rounds, so none was kept; corrected in run 034)
     - 352 (aim 30 ps)
     - 1 (aim 15 ps)
   * - Nets routed again
     - 961
     - 78
   * - Chain lengths
     - 2,011, 2,012, 2,011, 2,012 (8 new flops in each)
     - 0 to 31: 2,041 and 2,042; 32: 2,014; 33: 95

The figures above are from the patch stage's reports at commit ``20925b1``.

What failed on the way
----------------------

- A 32-bit count synthesized at the slice's period came out as a ripple chain and missed setup by
  123 ps behind its clock gate. The patch is now synthesized for 850 ps, which gives a carry tree
  with +155 ps on the count's worst path in the stage's own timing.
- The synthesized clock gate of size 1 drove all 32 new flops with a 284 ps slew. The stage swaps it
  for ``ICGx4``, and the new flops then sit within the tree's skew.
- Chains were first traced through buffers only, and stopped at inverters of hold repair, so the
  splices landed in short fragments. The trace now follows inverters, and every chain is traced from
  its ``scan_in`` to its full length before the splice.
- Sign-off's layout checks of the first slice patch (``--only frozen,slack,...``) found hold on a
  splice link 9 ps short at FF, and after repair to 15 ps still 1.5 ps short in shift mode. The
  slice's repair now aims at 30 ps on the ECO's nets.
- The top's first patch connected the decode straight to the AHB address ports and swept their
  buffers, which sign-off's ``port_buffers`` check failed (23 ports). New loads now go behind a port's
  buffer, and a port's buffer is never swept.
- Repair left one buffer over a neighbour, which ``check_placement`` caught. Repaired cells are now
  legalised and their nets routed again.

Checks run
----------

- The top ECO's layout checks passed at ``9fe0832`` (``--only frozen,slack,electrical,clocks,placement,routing``)
  and again at ``20925b1`` with the final slice's views (``--only frozen,slack,electrical,placement,equiv``):
  frozen 8 of 8 with 30 removed cells allowed, equivalence with the patched netlist 6 of 6, setup
  +108.4 ps and hold +9.8 ps by the slice's views.
- The bench change fails on release 1.0's RTL: at the top ``BENCH FAIL 441 errors``, starting with
  ``FAIL GRANTS read of slice 4 got ERROR``, and at the slice ``BENCH FAIL 102 errors`` (the slice reads 0,
  since it has no ERROR path of its own).
- On the patched RTL both ECO configurations pass ``lock,design,bench,coverage,mutants``: slice
  coverage 99.7% of lines and 99.4% of branches, mutants 96.7% and 100%; top 99.6% and 99.2%,
  mutants 90% and 90%, with the survivors of release 1.0 (slice 27, top 5, 8, 26, 98 and 109).
  The top's figures stay at an interval of 3 and a latency of 9 cycles.

- A whole sign-off of the slice ECO at ``20925b1`` had passed 16 checks (frozen, equiv, bench,
  coverage, design, structure, crossings, electrical, corners, macros, placement, grid, size, lock,
  LVS and routing) when the session ended, and had failed two::

    fail hold/func/FF: -0.001477 ns (at least 0), u_config.grant_count[1]$_SDFF_PP0_/QN to u_state.backlog[534]$_SDFF_PP0_/SI
    fail SS: 70 of 52805 loaded nets have no or partial parasitics (unrouted or open?)

  The hold miss is on the splice link out of the new flops, which the stage's own timing reads above
  its 30 ps aim. The 70 nets include ECO nets and nets of removed gates, and routing found no open, so
  the round of repair that was undone is the first suspect. Both stay open and are listed in
  ``tb/pending`` with these figures, beside the own checks and DRC draws that have not run.

``doc/images/hqs_slice_eco_routed.png`` (``make doc/images/hqs_slice_eco_routed.png``) shows the patched
slice with its M5 and M6 wires, drawn from the layout of ``20925b1``.

Not run yet
-----------

Whole sign-off of the top ECO configuration, the project's own checks on the ECO layouts (scan
shift, four-state run, flat timing, floorplan, M7 band and Vt checks), DRC draws of the ECO layouts,
the ECO's hand-off views and their comparison with release 1.0's, and the release run of 1.1.
