Grant count ECO: the slice's two misses at their cause, and sign-off of both ECO levels
======================================================================================

Run 033 left the slice ECO's whole sign-off with two failures: hold on one splice link
(``u_config.grant_count[1]`` QN to ``u_state.backlog[534]`` SI, -1.1 ps at SS and -1.5 ps at FF) and 70 of
52,805 nets read with no or partial parasitics. This run finds one cause for both, changes the ECO stage
(``flow/eco/patch.tcl``, ``scripts/eco_patch.py``), rebuilds both ECO layouts from release 1.0's routed
databases, and signs them off with the project's own checks. Release 1.0's routed DEFs were rebuilt in the
same build and are unchanged by checksum (``2264fe22`` slice, ``2a135235`` top, sha256 prefixes).

The cause
---------

The 70 nets were read from sign-off's SPEF with OpenSTA's annotation report, on sign-off's layout
(``report_parasitic_annotation -report_unannotated``, run by hand in a scratch folder). It lists the same
70 nets as partially annotated, and every one has a pin on one of the 32 new count flops:

- 32 ECO nets into the flops' data inputs, from the count's cone;
- the flops' 32 output nets;
- the new clock gate's output net;
- 5 nets of the release that now also reach a new flop: the three chain links from
  ``u_state.age_high[43]``, ``u_state.backlog[407]`` and ``u_candidates.pointer[38]`` (``_03596_`` is the
  first), a buffer of the release's repair into a scan input, and a buffer of the scan enable into the
  flops' SE pins.

No net of a removed gate, none of the repair's, and no other net of the release is among them. (The
report's 55 unannotated drivers are tie cells, which carry no wire.)

The release's database holds a flop read from an escaped netlist identifier with its brackets escaped
(``u_state.age_high\[43\]$_SDFF_PP0_``); the stage had created the new flops as
``u_config.grant_count[4]$_SDFF_PP0_``. The SPEF writer escapes both names alike, and read back the new
flops' pins match no cell. Every wire of those nets was there (routing found no open); the timer just did
not attach their parasitics. The splice link out of ``grant_count[1]``, with neither its wire nor the
clock gate's output net annotated, then read 1.5 ps short at FF, while the stage, which extracts in its own
session and attaches by object, read it well above its aim. The undone repair round was not the cause:
both of the stage's repair rounds are undone in this run too, and the nets are all annotated.

Changes to the stage
--------------------

- New registers take the database's form of their name, brackets escaped (``scripts/eco_patch.py``).
- The incremental router starts ahead of the edits, the dead-gate sweep and the moves, and ends after the
  touched nets' wires are destroyed, as ``signoff help closing`` gives a round. The same order now holds
  for the legalising after repair.
- Extraction in the stage takes the kit's via resistances (from its ``setRC.tcl``), which sign-off's
  extraction uses and the technology LEF leaves at zero.
- Each detailed route is followed by the antenna check, and by repair and another route while it finds
  violations. It found none.
- A last step extracts in full and puts a delay buffer (``BUFx2``, the cell of the flow's hold repair) on
  the load pin of each endpoint that holds by less than 6 ps at either corner, then places, routes and
  times again. Round 1 found 0 such endpoints at both levels, so no buffer was added.
- The change report counts added, moved and resized cells against the release, and the frozen tables
  give each removed cell its own reason (the net that the patch left with no load) and hold the stage's
  counts as goals. Nets routed again are counted from the two routed DEFs, as sign-off counts them:
  new or changed nets plus the release's nets that the patch removed.

Stage and sign-off on the same paths
------------------------------------

.. list-table::
   :header-rows: 1

   * - Path, corner
     - Run 033 sign-off
     - Run 034 stage (full extraction)
     - Run 034 sign-off
   * - Splice link ``grant_count[1]`` QN to ``backlog[534]`` SI, FF
     - -1.5 ps
     - (no longer among the worst)
     - +38.9 ps
   * - Same link, SS
     - -1.1 ps
     -
     - +70.6 ps
   * - Worst hold out of the new flops, FF
     -
     - +27.9 ps
     - +27.2 ps
   * - Worst hold into the new flops, FF (chain entry ``u_candidates.pointer[38]`` to ``grant_count[16]``)
     -
     -
     - +21.8 ps
   * - Worst setup into the count's flops, SS
     -
     - +85.2 ps
     - +105.6 ps
   * - Worst hold of the slice, FF
     - -1.5 ps
     - +12.7 ps
     - +12.9 ps
   * - Worst setup of the slice, SS
     -
     - +21.1 ps
     - +25.3 ps

Sign-off's figures on the new flops' paths come from ``make eco-links`` (``flow/eco/report_links.tcl``),
which reads the patched layout with the SPEF that sign-off extracted, in ``func`` at SS and FF; the
whole-slice figures are sign-off's own. The stage and sign-off now agree within 1 ps on hold. The stage
reads setup 4 ps worse on the slice and 20 ps worse into the count's flops, because it times ``func`` and
``shift`` together with ``scan_en`` free, so a scan flop's D input gets the worse of its setup arcs,
while sign-off's ``func`` holds the enable low.

Figures of the patched layouts
------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - Cells added, removed, moved, resized
     - 490, 218, 0, 0
     - 36, 30, 0, 0
   * - Hold buffers kept from the stage's repair, delay buffers
     - 0, 0 (both repair rounds undone)
     - 0, 0
   * - Nets routed again (sign-off's ``nets_rerouted``)
     - 1,320
     - 108
   * - Chain lengths
     - 2,011, 2,012, 2,011, 2,012
     - 0 to 31: 2,041 and 2,042; 32: 2,014; 33: 95
   * - Routed DEF, GDS (sha256 prefixes)
     - ``d69c5f97``, ``c96c81c2``
     - ``d1789b16``, ``e92ba5e7``

Run 033's record gave the slice 352 hold buffers and the top 1: those were the buffers that the repair
inserted in its rounds, which it then undid, so neither layout kept them.

Timing before and after the ECO
-------------------------------

.. list-table::
   :header-rows: 1

   * - Level, figure
     - Release 1.0 (run 030)
     - Release 1.1 layouts (this run)
   * - Slice setup at SS
     - +31.3 ps
     - +25.3 ps, an SRAM write data path (``u_prepare.start_p[0]`` to ``g_bank[1]`` ``wd_in[47]``)
   * - Slice hold at FF
     - +12.7 ps
     - +12.9 ps (``u_credits.g_group[2].u_credit.credit[0]`` to ``u_config.quantum[4]`` SI)
   * - Flat timing of both levels, setup at SS and hold at FF
     - +27.5 ps, +11.0 ps
     - +21.0 ps, +11.0 ps (``make eco-own-checks``)
   * - ``scan_en`` in the slice, setup at SS and hold at FF
     - +4,533.4 ps, +28.8 ps
     - +4,522.6 ps, +19.6 ps

Own checks
----------

``make eco-own-checks`` on the layouts above at commit ``f41851e``, which stopped at the slice's floorplan
check (see below); the floorplan and Vt lines were then run by hand at ``7200f3d``:

- Four-state run of the patched RTL and bench (``+test=latency``): BENCH PASS, errors 0.
- Scan shift of the patched slice: ``chain 0: 2011 flops, 258 bits compared, 0 wrong`` and likewise for
  all four chains; the cut copy fails chain 2 alone (130 wrong).
- Scan shift of the patched top: ``SCAN PASS: 34 of 34 chains shift`` (16 chains of 2,041, 16 of 2,042,
  one of 2,014, one of 95); the cut copies fail chain 9 alone (132 of 256 wrong) and chain 33 alone.
- ``scan_en`` in the slice's shift mode: ``SCAN_EN slow setup slack 4522.6 ps, hold slack 41.0 ps`` and
  ``SCAN_EN fast setup slack 4690.9 ps, hold slack 19.6 ps``.
- Flat timing::

    FLAT func  slow setup WNS     0.0 ps, TNS       0.0 ps, worst slack    21.0 ps; hold worst slack   24.1 ps
    FLAT shift slow setup WNS     0.0 ps, TNS       0.0 ps, worst slack   244.1 ps; hold worst slack   24.1 ps
    FLAT func  fast setup WNS     0.0 ps, TNS       0.0 ps, worst slack   282.4 ps; hold worst slack   11.0 ps
    FLAT shift fast setup WNS     0.0 ps, TNS       0.0 ps, worst slack   561.0 ps; hold worst slack   11.0 ps

  and its two fault targets failed as they must.
- Top floorplan and M7 bands: ``top_check_floorplan: 0 faults``; the faulty copy fails on a signal wire on
  M7 inside a band.
- Slice floorplan on the routed layout (``--routed``, fill and decap left out): utilization 53.5%,
  ``4 scan chains of 2011, 2012, 2011, 2012 flops``, PASS.
- Vt mix: slice SLVT 5.2% of 51,295 cells, top 10.1% of 14,706, both PASS.

Sign-off
--------

The whole sign-off of ``hqs_slice_eco`` at ``4e5ae9b``, on the layout above, gave::

    PASS  frozen       6 of 6 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        11 of 11 items passed
    PASS  record       15 of 15 items passed
    SIGNOFF PASS hqs_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

with 0 of 52,805 nets partial at each corner, setup +25.3 ps at SS, hold +12.9 ps at FF, ``nets_rerouted``
1,320, ``cells_added`` 490, ``cells_removed`` 218, ``bench_grants_checked`` 103, utilization 53.5%,
drop 0.564%, power 47.1 mW, coverage 99.7% of lines and 99.4% of branches, and mutants 96.7% and 100% in
control. Its main figures are in ``runs/signoff.csv`` from the first whole run (``--record``, at ``8e9a496``),
whose only failure was the goal above.

The top ECO, rebuilt on the patched slice's views, was signed off at ``080303c`` with every check but
``drc`` (``--only``, with ``--record`` for its main figures), after the slice's whole run had passed::

    PASS  frozen       8 of 8 items passed
    PASS  slack        36 of 36 items passed
    PASS  mutants      2 of 2 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        13 of 13 items passed
    SIGNOFF PARTIAL hqs_top_eco (not signed off): 29 passed; not applicable: antenna, rebuilt, faults, record; not run: drc

with setup +108.4 ps at SS and hold +9.8 ps at FF by the patched slice's views, ``cells_added`` 36, ``cells_removed`` 30, ``nets_rerouted`` 108, ``bench_grants_checked`` 240, grant
interval 3 and latency 9 cycles, drop 0.955%, 383.0 mW at the workload, coverage 99.6% and 99.2%, and
mutants 90% and 90%. The top's own figures are those of release 1.0 to the picosecond: its worst paths
do not pass the patched cells.

DRC draws
---------

Each extra draw is ``signoff run --only drc --seed N --out build/drc-LEVEL-seedN`` on the layouts above, at
one or two threads, beside the other runs. Every draw gave ``PASS  drc  3 of 3 items passed`` with no
judged marker. The default draws are those of the whole runs (the slice's of run 034, and the top's of the
release run 035, whose GDS is the same apart from header dates). ``scripts/drc_window_cover.py`` counts the
windows that the draws covered together::

    drc_window_cover: 157 of 238 windows (66.0%) in at least one draw
    drc_window_cover: of the 81 windows that no draw covered, 35 lie at least half over macros and 28 over none
    drc_window_cover: 1063 of 2088 windows (50.9%) in at least one draw

The slice had the default draw and seeds 2 to 16, the top the default draw and seeds 3, 4 and 5. The
slice's draws found 48, 34, 24, 12, 8, 7, 3, 5, 5, 2, 5, 1, 0, 3, 0 and 0 new windows, so the draw is not
uniform over the die, and more seeds are unlikely to reach the aim of 90%. The map of the slice's windows
(north at the top; ``#`` drawn, ``m`` never drawn and at least half over an SRAM, ``.`` never drawn)::

    ........##.mmm
    .....######mmm
    .##########mmm
    ###########mmm
    ##########mmmm
    .###########..
    m.##########m.
    #.##########m#
    m.##########m.
    m.m########.m.
    m.m########.##
    m.##########mm
    m.##########mm
    m.##########mm
    ..###########.
    ...########...
    ...#.######.#.

Every draw falls on the logic between the SRAM columns; the columns of SRAMs, the channels beside them
and the corners of the north and south edges were never drawn. Those 81 windows of the slice and 1,025 of
the top's stay unchecked. The window count of the top could not be placed on the die by the script (its
straps cross every window), so only its share is given.

What failed on the way
----------------------

- The first stage run stopped at its own report (``report_worst_slack -corner`` is not an option there);
  the report now uses ``report_checks``.
- The first whole sign-off of the slice ECO (at ``8e9a496``, with ``--record``) passed 28 checks and failed
  ``goals`` on ``nets_rerouted``: 1,320 against the stage's 1,084, which counted only nets whose wire length,
  entry count or bounds changed. The count now comes from the two DEFs and includes removed nets.
- The first four-state run of the patched bench printed the simulator's warning after ``BENCH PASS``
  (counters used ahead of their declaration). The declarations moved up, and the rule now looks for
  ``BENCH PASS`` and no ``BENCH FAIL`` rather than for the last line.
- The first scan simulation of the patched slice stopped on ``no model for ICGx4_ASAP7_75t_L``; the
  simulations now take every model in ``tb/cells``.
- The slice's floorplan check read the routed layout's fill as cells (92.4%); it now has ``--routed``.
