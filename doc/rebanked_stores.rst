Rebanked stores
===============

The memory release withdraws the single-port ``fakeram_256x64``. Two stores of the slice were planned on it, the queue store on two copies and the subscriber store on one. We rebanked each on its own access pattern. The queue store is split by width into four ``fakeram7_256x32``, so that one access still reads the four queues of a subscriber and a head update writes one macro. The subscriber store is split by depth into two ``fakeram7_128x64``, so that only one bank works on each access and the bank mux falls in the read cycle. The calendar (``fakeram7_64x256``) and the profile store (``fakeram7_256x32``) were never planned on the withdrawn macro and did not change.

Shapes
------

The sizes are those of the kit's LEF. The kit set-up removes the withdrawn macro from the build's copy of the platform, so its LEF is read from the installed platform. Every macro has all its signal pins on M4 along one of its long edges. The tables below are written by ``scripts/slice_macro_tables.py`` (``make tables``).

.. include:: generated/memory_shapes.rst

- The queue store keeps its macro area, because two 256x32 halves have the area of one 256x64. Each half keeps the full 42.0 um height, so the pin edge doubles to 168.0 um. This is what forces the two-by-two placement with a pin channel.
- The subscriber store grows by 20.06 um2 (2.9%) of macro area and 1.2 um of pin edge. Its 276 pins stand on 43.2 um, one pin every 0.156 um, where the withdrawn macro had one every 0.302 um.
- A slice holds 4,034.0 um2 of macros in eight instances. With the withdrawn macro it would have held 4,013.9 um2 in five.

Words and addresses
-------------------

The fields and bit positions of each word are given in *Interface and behaviour*, section Store words. The mapping onto the macros is set in ``rtl/hqs_queue_store.sv`` and ``rtl/hqs_subscriber_store.sv``.

.. list-table::
   :header-rows: 1

   * - Macro
     - Word (32 or 64 bits)
     - Address
     - Selected by
   * - ``u_queue_store.g_queue[q]`` (q = 0 to 3)
     - Queue *q* of one subscriber: head's wire length, signed deficit, charge mantissa and exponent
     - Subscriber *s*, 8 bits
     - Queue index *q*. All four macros take the same address on a read, so one access returns the four queues of *s*.
   * - ``u_subscriber_store.g_bank[b]`` (b = 0, 1)
     - Subscriber *s*: both bucket times, profile index, priority mask and backlog mask
     - ``s[6:0]``
     - Subscriber bit 7 (``b = s[7]``). Bank 0 holds subscribers 0 to 127 and bank 1 holds 128 to 255.

After a reset each store is cleared before the first decision. The subscriber store enables both banks at once for the first 128 clear addresses, so it is clear in half the time of the queue store.

Access edges
^^^^^^^^^^^^

A frame is three cycles. C0 ends at edge E1, C1 at E2 and C2 at E0 of the next frame. A read issued on an edge gives its data in the cycle after it, and the data is registered at the following edge.

.. list-table::
   :header-rows: 1

   * - Macro
     - E1 (end of C0)
     - E2 (end of C1)
     - E0 (end of C2)
   * - Queue, all four
     - Decision read of the selected subscriber
     - Head-charge read of the head's subscriber, all four queues for the deficits of a new round
     - Head-charge write of the new head's queue only, or of all four when a new round starts
   * - Subscriber, the bank that the requester's ``s[7]`` names
     - Decision read
     - Head-charge read, for the overhead profile and the priority mask
     - Decision write of the updated buckets
   * - Subscriber, the other bank
     - Free
     - Configuration
     - Configuration

On every edge each macro has at most one requester, and a store word has one writer. A configuration access takes either bank on an edge where no requester names it. A ``SUB`` write that names the subscriber of the decision in C2 is merged into the decision's write at E0 and takes no edge of its own. The free bank at E1 is left unused, which leaves configuration two possible edges a frame. The rules that hold a head update for a frame when no edge comes are given in *Interface and behaviour*, section Configuration races.

Placement in the slice
----------------------

The origin, orientation and pin edge of every macro below are read from the routed slice of run 029, the layout that runs 029 to 031 judged. The macros stand where they stood in run 026.

.. include:: generated/slice_macros.rst

- The queue store sits on the west flank in two columns of two. Both columns are mirrored (DEF orientation FN, MY in the plan), so all pins face east. The outer column's pin edge at x = 9.440 um faces the inner column at x = 15.930 um across a pin channel of 6.49 um. The inner column's pins face the core at x = 24.290 um.
- Both subscriber banks and the profile macro stand in one column on the east flank at x = 115.074 um in R0 (DEF orientation N), with their pins facing west into the core. Bank 0 is nearest the slice's pin edge, then bank 1, then the profile macro.
- Both flank stacks run from y = 24.0 um (queue store 25.68 um) to y = 110.16 um, and the calendar stands upright in the north-east corner with its pins facing west.

Decision loop
-------------

Before the release the subscriber word came from one macro straight into C1. With two banks, only the bank named by ``s[7]`` is enabled at E1, and the other holds its last output. C1 therefore starts with a 2:1 mux on the 64-bit word, steered by bit 7 of the subscriber in C1 (``rtl/hqs_shaper_prepare.sv``), ahead of the bucket ageing and the read registers at E2. The head-charge unit and the configuration read have muxes of their own on their own cycles. The queue store needs no mux, because each macro feeds its own queue's charge. C0 and C2 are unchanged, and the read, update and write still take one frame.

The timing below comes from sign-off's timing check of run 029, read from its ``timing/func/*/sta.tsv``. SRAM timing rests on the kit's typical view at every corner, so each figure that starts at an SRAM is an estimate.

.. list-table::
   :header-rows: 1

   * - Path, worst endpoint
     - SS
     - TT
     - FF
   * - C1: subscriber bank read, bank mux and bucket ageing to the read register (``g_bank[1]/rd_out[24]`` to ``u_prepare.start_p[0]``)
     - +69.0 ps
     - +285.4 ps
     - +399.6 ps
   * - C1: queue read to the charge registers (``g_queue[0]/rd_out[28]`` to ``u_prepare.charge[15]``)
     - +346.1 ps
     - +436.1 ps
     - +517.1 ps
   * - C2: update to the subscriber bank's write data (``u_prepare.start_p[0]`` to ``g_bank[1]/wd_in[47]``)
     - +31.3 ps
     - +306.6 ps
     - +454.1 ps

Each figure is the worst endpoint of its group at that corner, and the endpoint named is the one at SS. The C2 write into a bank is the slice's worst path at SS. The bank mux leaves C1 with 69.0 ps at SS, about twice the slice's worst slack.

Throughput and latency
----------------------

The benches show the architecture's figures on the rebanked RTL in sign-off run 030, as in runs 024 and 026 before it. Both figures are goals of the top's locked limits, which sign-off judged in run 030:

- ``+test=workload`` gives a longest mean grant interval of 3.0 cycles over all eight saturated slices, one grant every frame.
- ``+test=latency`` gives 9 cycles from the calendar slot read to the grant at the port, of the 12 allowed. A release reaches the candidate precompute in the C1 after the read, which is the 9-cycle case of the plan's *Grant latency*.

Withdrawn macro
---------------

``flow/kit/setup_kit.py`` copies the installed platform into ``build/kit/`` without the withdrawn macro's LEF, Liberty and Verilog views and without any line that names it, and fails if any file of the copy still does. In run 030 it printed::

    setup_kit: dropped lef/fakeram_256x64.lef
    setup_kit: dropped verilog/fakeram_256x64.v
    setup_kit: dropped lib/NLDM/fakeram_256x64.lib

Every synthesized netlist then passes ``flow/kit/check_netlist.py`` before the build uses it. It fails on ``tests/cases/netlist_withdrawn_macro.v`` (run 004, and again in run 027)::

    check_netlist: tests/cases/netlist_withdrawn_macro.v instantiates fakeram_256x64: u_store

The table generator also refuses a slice DEF that places the withdrawn macro.
