Figures for chip integration on the signed-off layout
=====================================================

We rebuilt both levels from an empty build folder at ``9e687c6`` with ``make final top-routed THREADS=4``
(5.6 minutes) and read the integration figures off that build with the project's own scripts. Nothing
that feeds the layout changed between ``ce5d0cb`` (run 026) and ``9e687c6``, and the flow is
deterministic, so this is the layout that run 026 signed off. The own reports agree with the earlier
runs: flat timing gave the figures of run 021, the top's own routed report +77.8 ps setup at SS as in
run 021, and the Vt check counted the cells of runs 020 and 021::

    FLAT func  slow setup WNS     0.0 ps, TNS       0.0 ps, worst slack    36.5 ps; hold worst slack   22.9 ps
    FLAT func  fast setup WNS     0.0 ps, TNS       0.0 ps, worst slack   279.6 ps; hold worst slack    7.2 ps
    check_vt_mix: build/hqs_slice/final.v: 51279 cells (L 48518, SL 2761), SLVT 5.4%
    check_vt_mix: build/hqs_top/final.v: 15367 cells (L 14898, SL 469), SLVT 3.1%

What was run on that build:

- ``make clock-report`` and ``make top-clock-routed``, with the typical corner added to both reports
  (``80218d5``, ``3a67ada``). The top's report failed, as it must, when the slice's typical view was
  moved away, and ``make top-clock-fault`` still fails on the placed top.
- ``signoff run signoff/hqs_slice.toml --only timing --out build/signoff-timing``, for the slack of the
  subscriber bank mux. It gave SIGNOFF PARTIAL with all eight timing checks passing, and the worst
  slacks of run 026 (``setup_slack_ns=0.041226 hold_slack_ns=0.010069``).
- ``make -C doc tables`` (``eb3778a``), which writes the macro placement, the rebanked shapes, the top's
  pins, M7 bands and supply straps into ``doc/generated/`` from the routed DEFs.
- ``flow/kit/check_netlist.py`` on ``tests/cases/netlist_withdrawn_macro.v``, which still fails.

Clock arrivals
--------------

``core_clk`` after the block's pin, top registers from the top's report and slice registers from the
slice's own report::

    core_clk WC registers  2975  insertion mean  476.0 ps,  451.2 to  490.5, skew   39.3 ps
    core_clk TC registers  2975  insertion mean  366.7 ps,  349.1 to  380.7, skew   31.6 ps
    core_clk BC registers  2975  insertion mean  303.9 ps,  286.5 to  318.4, skew   31.9 ps
    registers          8018    233.7   242.2   247.9    14.2     8.5  u_state.backlog[101]$_SDFF_PP0_/CLK

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - ``core_clk``, top's registers, mean and skew
     - 476.0 ps, 39.3 ps
     - 366.7 ps, 31.6 ps
     - 303.9 ps, 31.9 ps
   * - ``core_clk``, port registers, farthest from the mean
     - 13.6 ps
     - 12.2 ps
     - 12.6 ps
   * - ``core_clk``, slice clock pins
     - 245.9 to 257.0 ps
     - 193.3 to 202.7 ps
     - 162.3 to 170.7 ps
   * - ``core_clk``, slice registers after their pin, mean and skew
     - 242.2 ps, 14.2 ps
     - 179.4 ps, 12.9 ps
     - 144.0 ps, 15.6 ps
   * - ``ahb_clk``, registers, mean and skew
     - 124.9 ps, 1.9 ps
     - 89.4 ps, 2.3 ps
     - 69.4 ps, 2.6 ps

The SS and FF figures equal those of run 021. The top's report places a slice's registers midway between
the shortest and longest clock paths of the slice's view, 227.5 ps after the pin at SS (203.2 and
251.8 ps), and finds them within -2.7 to +8.5 ps of the top's mean. The slice's own report puts the mean
of its registers at 242.2 ps, and its earliest register at 233.7 ps, so the view's shortest path ends
before any register. Counted that way the slices' registers lie +12.1 to +23.2 ps after the top's mean
at SS. The delay buffers at the slice taps were sized on the midpoint. The layout is frozen and the flat
timing of both levels, which uses the slices' own netlists and parasitics, is met, so we left it.

Subscriber bank mux
-------------------

From ``build/signoff-timing/timing/func/*/sta.tsv``, the worst endpoint behind a subscriber bank's read
data is a read register of the peak bucket::

    slack max setup 0 0.080938 u_prepare.start_p[18]$_DFFE_PP_/D u_subscriber_store.g_bank[1].u_macro.u_macro/rd_out[24]
    slack max setup 0 0.041226 u_subscriber_store.g_bank[1].u_macro.u_macro/wd_in[47] u_prepare.peak_charge[72]$_DFFE_PP_/QN

.. list-table::
   :header-rows: 1

   * - Path
     - SS
     - TT
     - FF
   * - Bank read, mux and bucket ageing to the C1 read register
     - +80.9 ps
     - +292.3 ps
     - +402.2 ps
   * - C2 update to a bank's write data (the slice's worst path)
     - +41.2 ps
     - +314.6 ps
     - +460.9 ps

Sign-off notes that paths touching the SRAMs are estimates, because their views are typical only.

Tables from the layouts
-----------------------

The generated tables gave these figures, which differed from the hand-written notes:

.. list-table::
   :header-rows: 1

   * - Figure
     - Notes before
     - Routed top
   * - West pins
     - about 212 um on M4 and M6
     - y 138.444 to 224.748 um, all on M4
   * - East pins
     - M4 and M6
     - y 173.580 to 176.556 um, on M4
   * - North pins
     - within 22 um of the corner
     - x 1.164 to 29.200 um, on M5 and M7
   * - Bump pitch in the plan
     - 50 um for each rail
     - 32.4 um grid, rails alternating (as the configuration)

The M7 bands came out as the notes had them (48.316 um at x = 75.985, 213.361, 350.737 and 488.113 um).
Each generator was run once on a bad input and failed. The inputs were copies of the routed DEFs with one queue macro deleted, one subscriber bank renamed to the withdrawn macro, one M7 band deleted, and the ``core_clk`` pin moved 5 um inside the die::

    slice_macro_tables: found 7 macros in /tmp/gen/slice_missing.def, not 8
    slice_macro_tables: /tmp/gen/slice_withdrawn.def still places fakeram_256x64
    top_edge_tables: found 3 M7 blockages, not 4
    top_edge_tables: a pin at (5.000, 176.940) lies on no edge

Not checked
-----------

No whole sign-off was run, and of sign-off only the timing group of the slice. DRC, LVS, IR drop, power
and the benches were not run again, and their figures in the notes are those of runs 020 to 026. The
generated tables rest on this build's DEFs, since run 026's build folder is gone. The slice registers'
spread at the top adds two reports and takes the slice's pin slew from its own constraints, not from the
top's tree.
