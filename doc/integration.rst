Integration notes
=================

Periyar-HQS is delivered as one hard block, ``hqs_top``, which contains eight placed copies of the hardened slice ``hqs_slice``. These notes give what the chip needs to place, feed, clock and reset it. Ports, message formats, registers and reset behaviour are specified in *Interface and behaviour*, and the sizes below are derived in the *Plan*.

Sign-off figures come from run 030 (commit ``30706eb``), which gave SIGNOFF PASS at both levels from a fresh clone. The coordinates, clock arrivals and tables below come from the project's own reports on the build of run 029, whose routed DEFs are equal to run 030's by checksum. The tables marked as generated are written by ``make tables`` from the routed DEFs.

Outline and pins
----------------

The block is a rectangle of 579.798 um by 353.970 um (1.64:1), the outline of RTL freeze, with the slices in two rows of four on either side of an east-west spine. It uses M1 to M7 for signals, less the reserved M7 bands, and M8 and M9 for power. Slices 0 to 3 form the north row and slices 4 to 7 the south row, mirrored, so that every slice has its pins on the spine.

The signal pins by edge, with their layers and the stretch of the edge that each group takes, are generated from the routed top:

.. include:: generated/top_pins.rst

The west and east pins are on M4, except ``core_clk``, ``core_rst_n`` and ``enq2``, which the pin placer put on M6 in the layout of runs 029 to 031. The clock and reset stand on the spine's centre line, the enqueue ports beside them, ``gnt0`` to ``gnt3`` to the north and ``gnt4`` to ``gnt7`` to the south. The AHB pins stay over the west column, because no horizontal layer of the top crosses a slice.

The inputs ``ahb_hburst``, ``ahb_hprot`` and ``ahb_haddr[31:20]`` have pins but no load inside the block.

The port budgets below are the time left outside the block, measured from the mean clock arrival at the block's port registers (see Clocks). Every input is assumed to be driven by ``BUFx2_ASAP7_75t_L`` and every output to see 10 fF.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Input
     - Output
   * - ``enq*``
     - West
     - 505 ps
     - 505 ps
   * - ``gnt*``
     - West
     - 560 ps
     - 560 ps
   * - ``xoff*``
     - East
     - 615 ps
     -
   * - ``ahb_h*``
     - North
     - 1.0 ns
     - 1.0 ns

M7 reservation
--------------

The chip's fabric buses cross the block from north to south on M7. The block leaves them four vertical bands, one over the middle of each slice column, each one twelfth of the die width and full die height, a third of M7 in all. The block's abstract obstructs M7 everywhere else. Inside the bands the block routes no M7 and places no via stack through M7, while its M8 and M9 power straps cross them. The bands are the M7 routing blockages of the routed top (generated):

.. include:: generated/top_bands.rst

Coordinates are from the block's lower-left corner. The floorplan check of the routed top (``make top-check-final``) found no signal wire or cut of the block on M7 inside a band in run 030, and fails on a copy with one planted there.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Entry
     - Serves
   * - ``core_clk``
     - 893 MHz (1.1198 ns)
     - West edge, on the spine's centre line
     - Slices, dispatcher, grant ports, XOFF registers, core side of the AHB crossing
   * - ``ahb_clk``
     - 400 MHz, asynchronous to ``core_clk``
     - North edge, over the west column
     - AHB slave and the request side of the crossing

The block balances its own tree, from the clock pin to the slice registers and the port registers on every edge. The chip supplies each clock at its pin only. In scan shift both clocks run at 100 MHz, and ``scan_en`` is also the test enable of every clock gate. The scan chains are given under Scan below.

Revision 3.3 changes the top's arrivals again, since the top is laid out again from its new RTL. On its routed layout (run 058, ``make top-clock-routed``) ``core_clk`` reaches the top's 5,107 registers 460.7 ps, 350.1 ps and 286.9 ps after the pin at SS, TT and FF, with 53.5 ps, 39.8 ps and 33.8 ps of skew, every port register within the report's bar (the farthest 29.3 ps from the mean at SS). The slices' registers lie 26.3 to 15.4 ps before the top's mean at SS, 15.7 to 6.0 ps before it at TT and 8.6 ps before to 0.7 ps after it at FF. ``ahb_clk`` reaches its 97 registers 128.8 ps, 92.6 ps and 72.3 ps after the pin, with at most 3.9 ps of skew. On revision 3.2's routed layout (run 056) ``core_clk`` reaches the top's 4,873 registers 461.7 ps, 353.5 ps and 291.8 ps after the pin at SS, TT and FF, with 60.0 ps, 42.1 ps and 33.9 ps of skew, every port register within the report's bar (the farthest 23.8 ps from the mean at SS). The slices' registers lie 6.5 ps before to 10.6 ps after the top's mean at SS, 1.9 ps before to 7.6 ps after at TT and 1.7 to 7.0 ps after at FF. ``ahb_clk`` reaches its 97 registers 127.3 ps, 91.4 ps and 71.3 ps after the pin, with at most 4.9 ps of skew. On revision 3.1's routed layout (run 052) ``core_clk`` reached the top's 4,871 registers 425.5 ps, 323.0 ps and 264.7 ps after the pin at SS, TT and FF, with 41.3 ps, 29.5 ps and 24.4 ps of skew. On revision 3.0's routed layouts (run 049) ``core_clk`` reaches the top's 4,658 registers 428.5 ps, 325.3 ps and 266.5 ps after the pin at SS, TT and FF, with 54.6 ps, 35.3 ps and 25.6 ps of skew, every port register within the report's bar (the farthest 30.9 ps from the mean at SS). The slices' registers lie 4.1 to 7.7 ps before the top's mean at SS and 1.3 to 11.1 ps after it at TT and FF. ``ahb_clk`` reaches its 97 registers 128.2 ps, 92.0 ps and 71.1 ps after the pin, with at most 5.2 ps of skew. Revision 2.0 had changed them too, so the chip's tree must be balanced again for each revision. On its routed layouts (run 038) ``core_clk`` reaches the top's 3,032 registers (its 58 spare flops among them) 453.5 ps, 345.9 ps and 284.1 ps after the pin at SS, TT and FF, with 47.7 ps, 35.2 ps and 28.0 ps of skew, every port register within the report's bar. The slices' registers lie 241.7 ps, 180.0 ps and 145.2 ps after their own pins. ``ahb_clk`` reaches its 97 registers 117.4 ps, 83.9 ps and 64.6 ps after the pin, with at most 4.5 ps of skew. The table below gives release 1.0's arrivals, which release 1.1 kept.

The arrivals below are measured on the routed layouts of run 029 with extracted parasitics. The top's rows come from the top's clock report (``scripts/top_clock_report.tcl``, ``make top-clock-routed``), which sees each slice through its timing view. The slice rows come from the slice's own clock report (``make clock-report``), which times the slice from its clock pin. The last ``core_clk`` row adds the two, from each slice's pin arrival.

.. list-table::
   :header-rows: 1

   * - Clock arrival after the block's pin (ps)
     - SS
     - TT
     - FF
   * - ``core_clk``, mean at the top's 2,974 registers
     - 432.8
     - 327.2
     - 266.6
   * - ``core_clk``, earliest to latest of the top's registers (skew)
     - 403.8 to 458.1 (54.3)
     - 303.3 to 346.1 (42.8)
     - 244.9 to 282.5 (37.6)
   * - ``core_clk``, farthest of the top's 839 port registers from the mean
     - 29.0
     - 23.9
     - 21.6
   * - ``core_clk`` at the eight slice clock pins
     - 221.7 to 244.6
     - 174.8 to 187.6
     - 144.6 to 154.2
   * - ``core_clk`` inside a slice, its 8,014 registers after the slice's pin (mean, skew)
     - 207.2 to 223.2 (215.5, 16.0)
     - 159.1 to 169.4 (164.4, 10.3)
     - 131.2 to 143.6 (136.6, 12.4)
   * - ``core_clk`` at every register of both levels (skew)
     - 403.8 to 467.8 (64.0)
     - 303.3 to 357.0 (53.7)
     - 244.9 to 297.8 (52.9)
   * - ``ahb_clk``, mean at the 95 registers
     - 111.6
     - 78.9
     - 60.7
   * - ``ahb_clk``, earliest to latest (skew)
     - 107.2 to 113.4 (6.2)
     - 76.5 to 80.5 (4.0)
     - 58.9 to 62.0 (3.2)
   * - ``ahb_clk``, farthest of the 88 port registers from the mean
     - 2.2
     - 1.6
     - 1.4

Every port register of either clock lies within the report's bar of 56.0 ps (``core_clk``) and 125.0 ps (``ahb_clk``) of its clock's mean at all three corners. Sign-off's clocks check of run 029 judged the same at SS and FF.

The chip's tree must balance against the mean arrival at the port registers, because the port budgets count from it. Each clock pin is therefore a sink whose registers switch, in revision 3.0, 428.5 ps (SS), 325.3 ps (TT) and 266.5 ps (FF) after the edge at ``core_clk``, and 128.2 ps, 92.0 ps and 71.1 ps after it at ``ahb_clk``. The chip's registers that talk to the block's ports should be clocked at that time, within their share of the port budgets. The spread inside the block, the slices' registers included, is timed by the block's own flat timing (run 029) and needs nothing from the chip.

Resets
------

- ``core_rst_n`` and ``ahb_rst_n`` are active low and asynchronous at the pins. Each is synchronized inside the block in three flops of its own clock.
- Both clocks must run during either reset, because the kit's scan flops have no asynchronous reset.
- The minimum low time is 8 ``core_clk`` cycles (8.96 ns) for ``core_rst_n`` and 8 ``ahb_clk`` cycles (20 ns) for ``ahb_rst_n``. At these lengths, together or in any order, the block reaches the same state as after a long reset.
- The resets need no order. The chip may release them together or one before the other, and may assert either one alone.
- After ``core_rst_n`` rises the slices clear their stores. ``enqN_ready`` rises within 300 core cycles, and AHB transfers to the core wait until the clear is done.
- ``ahb_rst_n`` alone does not disturb traffic. During it the AHB slave answers each transfer with ERROR and idle cycles with OKAY.
- A core reset alone drops every head message and grant inside the block. The traffic manager must then treat every head as dropped and send the head of each non-empty queue again once ``enqN_ready`` rises, because it never resends a head that was not granted. Where the chip cannot do that, it must reset the traffic manager together with the block.

The edges at which each reset takes effect and ends, and what each reset alone does, are specified in *Interface and behaviour*, section Resets.

Scan
----

The block has 34 chains, specified in *Interface and behaviour*, section Scan. Each chain shifts on one clock, and no chain ends on a synchronizer's first stage.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops in each, revision 3.3
     - Revision 3.0
     - Revision 2.0
     - Release 1.1
   * - 0 to 31, chain *j* of slice *k* on ``scan_in[4k+j]`` and ``scan_out[4k+j]``, then 82 of the top's flops (80 in revision 3.0, 32 in revision 2.0, 30 in the releases before)
     - ``core_clk``
     - 2,104, 2,105, 2,104 and 2,105 for *j* = 0 to 3
     - 2,102 or 2,103
     - 2,053 to 2,055
     - 2,041 or 2,042
   * - 32, the top
     - ``core_clk``
     - 2,483 (2,249 in revision 3.2, 2,247 in revision 3.1)
     - 2,098
     - 2,008
     - 2,014
   * - 33, the top
     - ``ahb_clk``
     - 97
     - 97
     - 97
     - 95

The flop counts come from the scan shift simulations of run 058 (revision 3.3; chains 0 to 31 as in run 052's revision 3.1), run 056 (revision 3.2), run 049 (revision 3.0), run 038 (revision 2.0) and run 034 (release 1.1), in which every chain shifted a random pattern. Revision 3.0's top holds about 1,600 more flops than revision 2.0's, most of them in the twelve-entry head-update FIFOs, and revision 3.1's credit hold about 215 more. Each of chains 0 to 31 takes 82 of them and chain 32 the rest, so a pattern takes 2,247 shift cycles, 22.5 us at 100 MHz (revision 3.0: 2,103 and 21.0 us). More than 82 after each slice chain left the top's global route two tracks over at the corner of the west column and slice 0 (run 052). The rest of this paragraph describes revision 2.0. In revision 2.0 the slice chains hold 12, 10, 10 and 10 spare flops, chain 32 holds the top's 58 spare flops on ``core_clk`` and chain 33 its 2 on ``ahb_clk`` (see Spare cells below). Each of chains 0 to 31 takes 32 of the top's flops, and the chain's flops under one clock gate follow one another, so the order of the top's flops in every chain differs from the releases'. Chains 0 to 31 gain 12 or 14 flops over release 1.1, an even number, so each ``scan_out`` gives the pattern as shifted in or its complement as in the releases. A pattern takes 2,055 shift cycles, 20.6 us at 100 MHz, against 2,042 in release 1.1 and 2,034 in release 1.0.

To shift, hold ``scan_en`` high and pulse both clocks at up to 100 MHz, rising together at their pins. A capture is one pulse of ``core_clk`` or of ``ahb_clk`` alone, with ``scan_en`` low, because the paths between the clocks are bounded to 1 ns but not timed against each other. The scan pins lie on the south edge.

Sign-off's shift mode gives every scan port half the shift period from the mean clock arrival at the registers, 0 ns to 5 ns for inputs and 5 ns for outputs, against each clock. Counted from the common rising edge at the pins, with the mean arrivals under Clocks, this gives the windows below.

.. list-table::
   :header-rows: 1

   * - Signal
     - Window after the rising edge at the clock pins
   * - ``scan_en``, ``scan_in``
     - May change from 0.5 ns to 5.0 ns
   * - ``scan_out``
     - Valid from 5.5 ns to the next edge (10 ns)

The project's own reports, read with the same constraints, give the enable's worst paths in run 029 below.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup at SS
     - Hold at FF
     - Worst endpoints
   * - Slice (``make scan-enable``)
     - +4,533.4 ps
     - +28.8 ps
     - a clock gate's test enable in the subscriber state (setup), a configuration flop's scan mux (hold)
   * - Block, flat with every slice's own netlist (``make top-flat``)
     - +4,116.7 ps
     - +38.0 ps
     - the same clock gate in ``u_slice7`` (setup), a dispatcher lane flop of the top (hold)

Capture is one pulse with ``scan_en`` low.

Spare cells
-----------

From revision 2.0 both levels carry islands of spare cells, so that a fix found after the base layers are frozen can be made in metal alone. *Plan*, section Spare cells, derives their mix, count and spread. In short, an island holds two scan flops, the cells to give each an enable and a synchronous reset, a four-bit compare's worth of gates, two inverters and two buffers, and three tie cells, 29 cells in all, and every standard cell of its level lies within 38 um of one.

.. list-table::
   :header-rows: 1

   * - Level
     - Islands
     - Cells
     - Furthest standard cell from an island
   * - Slice
     - 21
     - 609
     - 35.0 um
   * - Top
     - 30
     - 870
     - 36.3 um

The island map of each level, with every island's place and the instance names and masters of its cells, is generated from the routed layout (``make tables``) into ``doc/generated/hqs_slice_spares.rst`` and ``doc/generated/hqs_top_spares.rst``. A metal fix starts from it:

- Pick the nearest island to the logic that changes, and in it the cells that the fix needs. Spare cell names start with ``spare_<island>_``.
- Every input of a spare gate is on one of its island's tie nets (``spare_<island>_low_0``, ``_low_1`` or ``_high``), and its output is open. The fix takes the input off the tie net and onto its signal, and wires the output to its load. A constant comes from a tie cell of the island.
- A spare flop's data input is on the island's second low tie net. Its clock pin is already on a leaf of the clock tree and its ``QN`` already drives the next flop of its scan chain, so a fix moves only the data input, and its ``QN`` gives the inverted bit.
- The gates, tie cells and tie nets are ``dont_touch``. In the ECO stage (``flow/eco/patch.tcl``) a patch names each spare it uses with ``eco_spare``, which clears that for the spare and its tie nets, and moves its pins with ``eco_reconnect``. The stage reroutes the changed nets alone and times every path through them, and the fix is then signed off as an ECO configuration on the same limits (``eco/eco.mk``). No fix has used a spare yet, so ``eco_spare`` has not been run on a layout.

Power
-----

The block has one supply (``VDD``) and one ground (``VSS``). Its supply pins are its M9 straps, which run the full die height, and the M8 straps under them cover the whole die. The top joins M8 and M9 to the slices' M6 supply pins through M7 via stacks outside the bands. The straps of the routed top (generated):

.. include:: generated/top_supply.rst

- The static IR-drop limit is 2% per rail from the feed points to the cells. We split it as 0.6% inside a slice and 1.4% at the top, because the drops of the two levels add. Each of the 64 SRAMs is counted at 2 mW, an estimate (128 mW in all).
- We check the top's share with the rails fed at bumps on a 32.4 um square grid, supply and ground alternating like a chessboard, each bump a 16 um pad that feeds the M9 straps of its net under it. That makes 17 by 10 bumps, 85 for each rail, which feed the straps at 765 points a rail. Any point inside the bump field lies within 32.4 um of a bump of each rail. The block has no bumps of its own, so these points stand for where the chip's bumps land on the block. The feed points are written by ``make top-power-sources`` into the top's sign-off configuration. A coarser or shifted feed from the chip means the top's drop must be checked again with the chip's points.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Static drop inside a slice, worst rail (VDD)
     - 0.560% of 0.6%
     - 030
   * - Static drop at the top, VDD (in ``u_slice3``) and VSS
     - 0.954% and 0.718% of 1.4%
     - 030
   * - Sum of both levels on the worst rail
     - 1.514% of 2%
     - 030
   * - Power at the workload, whole block
     - 382.7 mW
     - 030

The power figure is sign-off's, from the activity of the top's workload run. Sign-off counts each slice at the power of the slice's own run (47.1 mW in run 030) and adds the top's own cells.

Hand-off views
--------------

We hand over both levels as the views below, written by ``make handoff`` from the final layouts into ``build/handoff/hqs_slice/`` and ``build/handoff/hqs_top/``. Each file is named after its level, shown here for the top. ``build/handoff/manifest.txt`` lists every view with its size, its sha256 checksum and the commit it was built from, and says whether the work tree was clean. ``make signoff`` builds the views as well.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Written from
     - Corner
   * - GDS
     - ``hqs_top.gds``
     - The final GDS of the level. The top's holds the eight slices merged in.
     - Any
   * - LEF
     - ``hqs_top.lef``
     - The routed layout, with every signal pin on its layer and the supply pins (M9 straps at the top, M6 shapes in the slice)
     - Any
   * - Liberty
     - ``hqs_top_slow.lib``, ``hqs_top_typical.lib``, ``hqs_top_fast.lib``
     - The routed layout with its extracted parasitics in ``func`` mode, one corner a session. The top's models take each slice by the slice's model of the same corner.
     - SS (0.63 V, 100 C), TT (0.70 V, 25 C), FF (0.77 V, 0 C)
   * - Liberty of scan shift
     - ``hqs_top_shift_slow.lib``, ``hqs_top_shift_fast.lib``
     - The same layout and parasitics in ``shift`` mode, one corner a session. The top's models take each slice by the slice's shift model of the same corner. Revision 2.0 adds them.
     - SS and FF
   * - Netlist
     - ``hqs_top.v``, ``hqs_top.physical.v``
     - The final layout, with the slices and SRAMs as instances. The first leaves out taps, fill and decap. The second keeps them and connects every cell to ``VDD`` and ``VSS``.
     - Any
   * - SPEF
     - ``hqs_top.spef``
     - The routed layout
     - SS, TT and FF. The kit has one set of extraction rules, so the three corners share this file.
   * - SDC
     - ``hqs_top.func.sdc``, ``hqs_top.shift.sdc``
     - The block's constraints of each mode, read on the final layout and written back by the timer with every value resolved
     - Resolved at SS

Abstracts
~~~~~~~~~

- The slice's abstract obstructs M1 to M6 over the whole slice.
- The top's abstract obstructs M1 to M6, M8 and M9 over the whole die, and M7 only under the block's own M7 wires. The four M7 bands are therefore open for the fabric buses.
- ``make handoff`` checks that no M7 obstruction or M7 pin of the top's abstract overlaps a band, and that every M7 wire of the routed top lies under an obstruction. The check must also fail on an abstract that obstructs M7 over the whole die. In run 028 the top's abstract held 1,251 M7 obstructions, none in a band.

Timing models
~~~~~~~~~~~~~

- The ``func`` models hold the top's ``scan_en`` low, so it has no arc there, and they time the ports at the functional period. The ``shift`` models, from revision 2.0 on, leave ``scan_en`` free and take the shift constraints, so that the chip can time scan shift with them. The slice's models leave it free, so that the top times the enable and the scan inputs into the slices, and they carry its setup and hold arcs. No model has an arc for the inputs that the block does not read (``ahb_haddr[31:20]``, ``ahb_hburst``, ``ahb_hprot``, ``ahb_htrans[0]`` and bits 39 to 24 of each ``enqN_data``).
- They are written without the input drivers of the constraints, because a driving cell on the clock port would count into every arc. The chip times its own drivers.
- Each port's arcs relate to its own clock. The exceptions between ``core_clk`` and ``ahb_clk`` are left out of the top's models, which can only make them tighter, and no port arc crosses between the clocks.
- Times are in ps and capacitances in fF, as in the kit.

SDC
~~~

- The files stand alone. They source no file, read no environment variable and name no path, and ``make handoff`` fails on any hand-off SDC that does.
- Port delays are given against the clock pin of the register nearest the mean clock arrival (``-reference_pin``), because the port budgets above count from that arrival. The pin was chosen at SS.
- Times are in ps and capacitances in fF. Input drivers and output loads are those of the port budgets above.

Revision 2.0: views to take again
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Revision 2.0 is laid out again from RTL, so chip integration takes its views again, with the chain lengths, clock arrivals and spare cells above. ``make views-compare VIEWS_BEFORE=DIR`` compares a release's hand-off folder, built from its own commit, with this one's (``scripts/compare_views.py``). Against release 1.1's views (built at ``47b2e49`` with ``make eco-handoff``) the layouts of run 038 gave:

.. list-table::
   :header-rows: 1

   * - Views
     - Revision 2.0
     - What changed
   * - LEF of the slice
     - As delivered (same checksum)
     - Nothing: every pin stays where release 1.1 had it, with the same outline and obstructions
   * - LEF of the top
     - Take again
     - Same outline, pins and pin places. 122 M6 and M7 pins on the north and west edges are 1 nm longer into the die (0.070 um for 0.069 um), and the M7 obstructions follow the new routing, still clear of the four bands
   * - GDS, netlists and SPEF of both levels
     - Take again
     - New layouts, with the spare cells; the ports are the same
   * - Liberty of both levels at SS, TT and FF
     - Take again
     - Same pins (154 in the slice, 616 at the top), every table changed
   * - SDC of both levels and modes
     - Take again
     - Port delays unchanged. Most commands count from another reference register, since the mean clock arrival moved to another register
   * - Liberty of the ``shift`` mode at SS and FF, both levels
     - New
     - No view of this kind was delivered before

Release 1.1 kept release 1.0's abstracts by checksum and changed every other view (run 034).

Release 2.1: the XOFF force fix
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.1 is release 2.0 with one metal fix at both levels. It adds ``XOFF_FORCE`` at offset 0x001C of every slice window (*Interface and behaviour*, section XOFF force), which software uses to hold a class of a port as if its XOFF input were high. Offset 0x001C now answers OKAY, and 0x0020 to 0x00FC still give ERROR.

The fix changes only M1 to M4 and V1 to V3, at both levels, so a chip that has taped out release 2.0's base layers needs those seven masks again and no other. No cell moved, was added or was removed, and fill, pins, outlines and clock trees are release 2.0's.

- The slice takes 33 spare cells of islands 0, 3, 15 and 20 (``doc/generated/hqs_slice_xoff_force_spares.rst`` marks them and counts what each island has left). The register's four bits are spare flops that were already in the scan chains, so chain lengths and scan ports are unchanged.
- The top takes no spare cell. One input of its address decode moves to another net of the release (``doc/generated/hqs_top_xoff_force_spares.rst`` shows every top island unused).

``make eco-views-compare`` compares release 2.0's hand-off with 2.1's (``make eco-handoff``), both built from the release 2.1 commit. On the layouts of run 044 it gave:

.. list-table::
   :header-rows: 1

   * - Views
     - Release 2.1
     - What changed
   * - LEF of the slice and of the top
     - As delivered (same checksum)
     - Nothing
   * - SDC of the top, both modes
     - As delivered (same checksum)
     - Nothing
   * - GDS, netlists and SPEF of both levels
     - Take again
     - The fix's wires on M1 to M4 and the spare cells' new connections; the ports are the same
   * - Liberty of both levels, every corner and mode
     - Take again
     - Same pins (154 in the slice, 616 at the top); the tables move with the new parasitics
   * - SDC of the slice, both modes
     - Take again
     - Port delays unchanged; 306 commands count from another reference register

Revision 3.3: what changes for the chip
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Revision 3.3 changes the top's RTL only. The slice is revision 3.2's, laid out again from the same sources with the same routed DEF, and the top is laid out again from RTL with the same outline, pins, M7 bands and supply pins, so chip integration takes the top's views again and may keep the slice's. One behaviour changes at the ports:

- The top keeps a slice's grant credits only where the slice's waiting heads hold up another slice whose reserve runs low (fewer than 64 heads, or 136 while the traffic manager moves queues between enqueue ports, with its FIFO backed up or running empty), where the slice clogs every port with a short reserve, or in the recovery that either starts, which after a core reset holds every backed-up slice. A burst of new heads for one slice, or a slice that lets frames pass for want of queues, no longer costs the other slices frames at the first port free or by a hash of the queue. A slice with few queues whose heads wait behind another slice's at the ports grants less while they wait (*Interface and behaviour*, Ordering at the enqueue ports).

Revision 3.2: what changes for the chip
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Revision 3.2 changes the slice's RTL in one term and lays both levels out again from RTL, with the same outline, pins, M7 bands and supply pins, so chip integration takes every view again. The top's RTL is revision 3.1's. One behaviour changes at the ports:

- A ``SUB[s]`` read that finds no free bank edge for four frames holds the slice's head updates for one frame, as a write does; it held them for two, so a slice deciding on a busy bank installed one head fewer for every such read (*Interface and behaviour*, Configuration races).

Revision 3.1: what changes for the chip
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Revision 3.1 changes the top's RTL only. The slice is revision 3.0's, laid out from the same sources, and the top is laid out again from RTL with the same outline, pins, M7 bands and supply pins, so chip integration takes the top's views again and may keep the slice's. One behaviour changes at the ports:

- The top keeps a slice's grant credits only while the slice rebuilds a short reserve (fewer than 32 heads when its head-update FIFO holds 10 messages) or during a recovery of the enqueue path, which such a slice starts, or a slice that lets a frame pass with an empty FIFO while another FIFO is backed up. A slice that holds 32 heads or more outside a recovery is never held, so a burst of new heads or a bunching of messages no longer costs it frames. After a core reset the slices grant below full rate until the recovery ends, as in revision 3.0 (*Interface and behaviour*, Ordering at the enqueue ports, gives the cases and the model's figures).

Revision 3.0: what changes for the chip
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Revision 3.0 is laid out again from RTL at both levels, so chip integration takes every view again. The outline, the pins and their places, the M7 bands and the supply pins are those of revision 2.0. Three behaviours change at the ports:

- The AHB slave answers during its reset. From the fourth ``ahb_clk`` edge after ``ahb_rst_n`` falls to the fourth after it rises, a transfer to the block ends with the two-cycle ERROR, a transfer that the reset cuts off ends the same way, and idle cycles get a zero-wait OKAY, so a block held in reset no longer stalls a bus with other slaves. Software that writes the block around its reset must retry a write that ended with ERROR.
- ``XOFF_FORCE`` is in the RTL at offset 0x001C of every slice window, as in release 2.1.
- Each slice's head-update FIFO holds 12 messages, and the top keeps up to two of a slice's grant credits while the slice rebuilds its reserve of installed heads (revision 3.1 narrows when), so the slice then grants in at most two frames of three, and its grant port stops after two to four waiting grants while ``gntK_ready`` is low. After a core reset, when the traffic manager resends every head, the slices therefore grant below full rate until the heads are installed. The traffic manager may choose the enqueue port freely, but a choice that loads one port with more than one message a cycle leaves that port no slack (*Interface and behaviour*, Ordering at the enqueue ports).

No view of revision 3.0 was compared with release 2.1's by ``make views-compare``, because that needs release 2.1's hand-off built from its own commit, which was not run.

SRAM views
~~~~~~~~~~

The kit's SRAM models have a typical corner only. The slice's SS and FF models were written with each SRAM at that view and twice the cells' derate, and the top's models take the slices by those models. No port arc of either level passes an SRAM (checked on the slice's routed layout in run 028), so the port arcs do not rest on the typical view. Every SS or FF figure of a path through an SRAM inside the slice is an estimate.

The kit has no layout for its SRAMs, so the GDS of both levels holds each SRAM as an empty cell of the macro's name (``fakeram7_256x32``, ``fakeram7_128x64``, ``fakeram7_64x256``). The chip's GDS merge must supply their layout.

Memories
--------

Each slice holds eight single-port SRAMs, so the block holds 64: four ``fakeram7_256x32`` for the queue store, two ``fakeram7_128x64`` for the subscriber store, one ``fakeram7_256x32`` for the profile store and one ``fakeram7_64x256`` for the calendar. The queue and subscriber stores were rebanked off the withdrawn ``fakeram_256x64``. Their shapes, word and bank mapping, placement and timing are recorded in *Rebanked stores*. No SRAM pin reaches the block's boundary.

What was not checked
--------------------

- DRC outside the drawn windows. Sign-off's deck checks a drawn fifth of each level's windows. On the signed-off layouts four draws at each level found no judged marker and covered 118 of the slice's 238 windows and 1,064 of the top's 2,088 (runs 030 and 032). On the layouts of release 1.1 sixteen draws covered 157 of the slice's windows and four draws 1,063 of the top's, with no judged marker (runs 034 and 035); the slice's draws never fell on the SRAM columns, the channels beside them or the corners of its north and south edges. The other windows were never checked.
- The mutant survivors listed in the README under Open items: bit 23 of the slice's sustained start time, which needs 2^22 cycles, the top's two control-logic survivors that change no output of the top, and the top's three others over all modules.
- SRAM timing and power at the slow and fast corners. The kit's SRAM views are typical only, so every timing figure that starts or ends at an SRAM pin is an estimate, as are the 2 mW for each SRAM in the drop check.
- The clock figures at TT, and the slices' register spread added to their pin arrivals, come from the project's own reports (run 029) and not from sign-off.
- The drop with the chip's own bump positions, which are not known to the block.
