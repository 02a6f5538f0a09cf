Integration notes
=================

Periyar-HQS is delivered as one hard block, ``hqs_top``, which contains eight placed copies of the hardened slice ``hqs_slice``. These notes give what the chip needs to place, feed, clock and reset it. Ports, message formats, registers and reset behaviour are specified in *Interface and behaviour*, and the sizes below are derived in the *Plan*. The dimensions and coordinates below are those of the outline set at RTL freeze (run 021).

Outline and pins
----------------

The block is a rectangle of 579.798 um by 353.970 um (1.64:1), with the slices in two rows of four on either side of an east-west spine. It uses M1 to M7 for signals, less the reserved M7 bands, and M8 and M9 for power.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Ports
     - Placement
   * - West
     - 400
     - ``core_clk``, ``core_rst_n``, ``enq0`` to ``enq2`` (valid, data, ready), ``gnt0`` to ``gnt7`` (valid, data, ready)
     - About 212 um centred on the spine, on M4 and M6. Clock and reset on the spine's centre line, enqueue ports beside it, ``gnt0`` to ``gnt3`` to the north and ``gnt4`` to ``gnt7`` to the south.
   * - North
     - 115
     - ``ahb_clk``, ``ahb_rst_n`` and the AHB-Lite slave
     - Within 22 um of the north-west corner, on M5 and M7
   * - East
     - 32
     - ``xoff0`` to ``xoff7``
     - On the spine's centre line, on M4 and M6
   * - South
     - 69
     - ``scan_en``, ``scan_in[33:0]``, ``scan_out[33:0]``
     - Grouped by slice column

The inputs ``ahb_hburst``, ``ahb_hprot`` and ``ahb_haddr[31:20]`` have pins but no load inside the block.

The port budgets below are the time left outside the block, measured from the clock at the block's port registers. Every input is assumed to be driven by ``BUFx2_ASAP7_75t_L`` and every output to see 10 fF.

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
     - North-west corner
     - AHB slave and the request side of the crossing

The block balances its own tree, from the clock pin to the slice registers and the port registers on every edge. The chip supplies each clock at its pin only. In scan shift both clocks run at 100 MHz with ``scan_en`` high, and ``scan_en`` is also the test enable of every clock gate. The 34 scan chains are listed in *Interface and behaviour*, section Top ports, and no chain mixes clock domains.

Resets
------

- ``core_rst_n`` and ``ahb_rst_n`` are active low and asynchronous at the pins. Each is synchronized inside the block in three flops of its own clock.
- Both clocks must run during either reset, because the kit's scan flops have no asynchronous reset.
- The minimum low time is 8 ``core_clk`` cycles (8.96 ns) for ``core_rst_n`` and 8 ``ahb_clk`` cycles (20 ns) for ``ahb_rst_n``. At these lengths, together or in any order, the block reaches the same state as after a long reset.
- After ``core_rst_n`` rises the slices clear their stores. ``enqN_ready`` rises within 300 core cycles, and AHB transfers to the core wait until the clear is done.
- ``ahb_rst_n`` alone does not disturb traffic.
- A core reset alone drops every head message and grant inside the block. The traffic manager must then treat every head as dropped and send the head of each non-empty queue again once ``enqN_ready`` rises, because it never resends a head that was not granted. Where the chip cannot do that, it must reset the traffic manager together with the block.

M7 reservation
--------------

The chip's fabric buses cross the block from north to south on M7. The block leaves them four vertical bands, one over the middle of each slice column, each one twelfth of the die width and full die height, a third of M7 in all. The block's abstract obstructs M7 everywhere else. Inside the bands the block routes no M7 and places no via stack through M7, while its M8 and M9 power straps cross them.

.. list-table::
   :header-rows: 1

   * - Band
     - x from (um)
     - x to (um)
     - y (um)
   * - 0
     - 75.985
     - 124.301
     - 0 to 353.970
   * - 1
     - 213.361
     - 261.677
     - 0 to 353.970
   * - 2
     - 350.737
     - 399.053
     - 0 to 353.970
   * - 3
     - 488.113
     - 536.429
     - 0 to 353.970

The coordinates are from the block's lower-left corner, for the outline of run 021, with bands 48.316 um wide.

Power
-----

- The block has one supply and one ground. Its supply pins are its M9 straps, and the M8 and M9 straps cover the whole die.
- The static IR-drop limit is 2% per rail from the feed points to the cells. It is split as 0.6% inside a slice and 1.4% at the top, with each of the 64 SRAMs counted at 2 mW (an estimate, 128 mW in all).
- We check the top's 1.4% with the rails fed at bumps on a 32.4 um square grid, supply and ground alternating like a chessboard, each bump a 16 um pad that feeds the M9 straps of its net under it. The block has no bumps of its own, so these points stand for where the chip's bumps land on the block. The feed points are written by ``make top-power-sources`` into the top's sign-off configuration.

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
- ``make handoff`` checks that no M7 obstruction or M7 pin of the top's abstract overlaps a band, and that every M7 wire of the routed top lies under an obstruction. The check must also fail on an abstract that obstructs M7 over the whole die. In run 027 the top's abstract held 1,251 M7 obstructions, none in a band.

Timing models
~~~~~~~~~~~~~

- The models cover ``func`` mode. ``scan_en`` is held low there and has no arc, and neither have the inputs that the block does not read (``ahb_haddr[31:20]``, ``ahb_hburst``, ``ahb_hprot``, ``ahb_htrans[0]`` and bits 39 to 24 of each ``enqN_data``).
- They are written without the input drivers of the constraints, because a driving cell on the clock port would count into every arc. The chip times its own drivers.
- Each port's arcs relate to its own clock. The exceptions between ``core_clk`` and ``ahb_clk`` are left out of the top's models, which can only make them tighter, and no port arc crosses between the clocks.
- Times are in ps and capacitances in fF, as in the kit.

SDC
~~~

- The files stand alone. They source no file, read no environment variable and name no path, and ``make handoff`` fails on any hand-off SDC that does.
- Port delays are given against the clock pin of the register nearest the mean clock arrival (``-reference_pin``), because the port budgets above count from that arrival. The pin was chosen at SS.
- Times are in ps and capacitances in fF. Input drivers and output loads are those of the port budgets above.

SRAM views
~~~~~~~~~~

The kit's SRAM models have a typical corner only. The slice's SS and FF models were written with each SRAM at that view and twice the cells' derate, and the top's models take the slices by those models. No port arc of either level passes an SRAM (checked on the slice's routed layout in run 027), so the port arcs do not rest on the typical view. Every SS or FF figure of a path through an SRAM inside the slice is an estimate.

The kit has no layout for its SRAMs, so the GDS of both levels holds each SRAM as an empty cell of the macro's name (``fakeram7_256x32``, ``fakeram7_128x64``, ``fakeram7_64x256``). The chip's GDS merge must supply their layout.

Memories
--------

The memory release withdraws the single-port ``fakeram_256x64``. The kit set-up removes it from the platform at build time, so a netlist that still instantiates it fails the build. Both stores that were planned on it were rebanked, and their new shapes are recorded here.

.. list-table::
   :header-rows: 1

   * - Store
     - Planned on
     - Now
     - Organisation
   * - Queue (1,024 x 32 per slice)
     - 2 x ``fakeram_256x64``
     - 4 x ``fakeram7_256x32`` (8.36 um x 42.0 um each)
     - One macro per queue index, addressed by subscriber. Placed two by two on the slice's west flank.
   * - Subscriber (256 x 64 per slice)
     - 1 x ``fakeram_256x64``
     - 2 x ``fakeram7_128x64`` (16.72 um x 21.6 um each)
     - Subscriber bit 7 picks the bank. Placed on the slice's east flank with the profile macro.

The calendar (``fakeram7_64x256``) and the profile store (``fakeram7_256x32``) are unchanged. Each slice holds eight macros, so the block holds 64.
