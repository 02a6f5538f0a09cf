Plan
====

Periyar-HQS is the hierarchical QoS scheduler of the broadband gateway. Eight identical scheduler slices (``hqs_slice``, instances ``u_slice0`` to ``u_slice7``), one for each 200GbE port, sit under a shared top (``hqs_top``) that holds the enqueue dispatcher, the eight grant ports, the XOFF inputs and the AHB-Lite slave. We close it on the ASAP7 kit at 893 MHz, a period of 1.1198 ns. What is seen at the ports and registers is specified in *Interface and behaviour*. This note derives the sizes, margins, floorplan and clocking that follow from it.

The sections below derive the plan from the kit's macro LEF sizes and the planned instance counts, and their figures are estimates where they say so. The trial layouts have since replaced most of them, and the last section sets each estimate beside the trial figure and the run in ``runs/`` that gave it.

Levels and names
----------------

We harden two levels and sign off each one.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Copies
     - Instances (estimate)
     - SRAMs
   * - Slice
     - ``hqs_slice``
     - 8, as ``u_slice0`` to ``u_slice7``
     - 26,000 each
     - 8 each
   * - Top
     - ``hqs_top``
     - 1
     - 14,000 of its own
     - none of its own

- The clocks are ``core_clk`` at 893 MHz and ``ahb_clk`` at 400 MHz, asynchronous to the core. These are the port names and the SDC clock names.
- The modes are ``func`` and ``shift``. In ``shift`` both clocks run at 100 MHz with ``scan_en`` high.
- ``GROUPS`` sets the subscriber groups of a slice (8, 16 or 32, planned 16). It lives in the slice's package and is never overridden at an instance, because a hardened level must be placed as written. Throughput does not depend on it. The group flops move the slice area more than anything else, so trial synthesis at 8 and 32 settles the value.

Throughput
----------

A minimum 200GbE frame occupies 84 bytes of wire time (64 bytes of frame, 8 of preamble and 12 of inter-frame gap). That is 672 bits, or 3.360 ns, so a port needs 297.62 Mpps. A slice issues one grant per frame of three cycles, and 3 x 1.1198 ns = 3.359 ns gives 297.67 Mpps. The margin is 0.018%, which means no decision frame may be lost in steady operation. Only configuration and a subscriber past the widest lap count may spend one (see Calendar lap count).

Each packet costs one head-update message. At minimum frames the eight ports need 8 x 297.62 = 2,381 M messages/s. The three enqueue ports take one message each per cycle, which is 3 x 893.0 = 2,679 M/s, so they run at 89%.

Slice
-----

Decision frame
^^^^^^^^^^^^^^

A slice decides in frames of three cycles. C0 selects the group and subscriber from the summary flops and two candidates precomputed in the frame before. C1 reads the subscriber and queue words, with the subscriber bank mux ahead of the read register. C2 chooses the queue and updates the 24-bit virtual times with one add, saturate and compare. The write lands on the edge that ends C2, so the next C0 sees every node that the last decision touched. No multiplier sits in this loop, because the head-charge unit scales each head by the rate increment when the head arrives.

Memories
^^^^^^^^

The memory release withdraws the 256x64 single-port macro, and the kit set-up removes it at build time. The two stores that were planned on it are rebanked on their own access patterns. All macros are single-port and sit behind wrappers.

.. list-table::
   :header-rows: 1

   * - Store
     - Contents
     - Macros
     - Organisation
   * - Queue
     - 1,024 x 32, head charge, wire length and deficit
     - 4 x ``fakeram7_256x32``
     - One macro per queue index, addressed by subscriber, so one access reads all four queues and a head update writes one macro
   * - Subscriber
     - 256 x 64, two buckets, profile index, priority and backlog masks
     - 2 x ``fakeram7_128x64``
     - Subscriber bit 7 picks the bank, and the bank mux sits in C1 ahead of the read register
   * - Calendar
     - 64 slots of 256-bit eligibility bitmaps
     - 1 x ``fakeram7_64x256``
     - Addressed by slot
   * - Profile
     - 256 x 32 rate and overhead profiles
     - 1 x ``fakeram7_256x32``
     - Addressed by profile index

Outline
^^^^^^^

The macro areas come from the kit's LEF.

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Per slice
     - Area (um2)
   * - ``fakeram7_256x32``
     - 8.36 x 42.0
     - 5
     - 1,755.6
   * - ``fakeram7_128x64``
     - 16.72 x 21.6
     - 2
     - 722.3
   * - ``fakeram7_64x256``
     - 33.25 x 46.8
     - 1
     - 1,556.1
   * - Total
     -
     - 8
     - 4,034.0

With 3,300 um2 of standard cells (26,000 instances at the kit's average cell area, an estimate), 53% utilization needs (3,300 + 4,034) / 0.53 = 13,838 um2. We take 106 um by 131 um, which is 13,886 um2 at 52.8%. The aspect of 1.24 is chosen so that two rows of four slices make a die of about 1.6:1 (see Die).

Macro placement
^^^^^^^^^^^^^^^

Every macro has its pins on one edge along its height. The pin edges add up to 5 x 42.0 + 2 x 21.6 + 46.8 = 300.0 um, while the two flanks of a 131 um slice offer 262 um. Single columns along the flanks cannot hold the macros with their pins facing the core, even before halos, so we stack them as follows:

- The queue store sits on the west flank two by two, in two columns of two macros. It is 2 x 42.0 = 84.0 um tall and 2 x 8.36 + 5.0 = 21.7 um wide, with a pin channel of at least 5 um between the columns for the outer column's pins. Both columns are placed MY so that the pins face east.
- The profile macro and both subscriber banks sit on the east flank in one column, 42.0 + 2 x 21.6 = 85.2 um tall and 16.72 um wide, placed R0 with the pins facing west.
- The calendar sits across the far end between the flanks, with its pin edge toward the eligibility and lap-count flops. In the trial layout it stands upright in the north-east corner with its pins facing west, because the router found no access to the pins of the turned macro (runs 008 and 012).
- Both flank stacks start at the spine-facing edge, which carries every slice pin. The head-charge unit sits between the pins and the east flank.

At the far end the macros take 21.7 + 33.25 + 16.72 = 71.7 um of the 106 um width, and the flank stacks leave 131 - 85.2 = 45.8 um of flank above them for standard cells. We draw the slice at LEF sizes before the outline is frozen.

Top
---

Die
^^^

The slices stand in two rows of four, and slice *k* serves grant port *k*. Slices 0 to 3 form the north row in R0 and slices 4 to 7 the south row in MX, so every slice has its pin edge on the central spine.

.. list-table::
   :header-rows: 1

   * - Part
     - Size in um (estimate)
   * - West column (dispatcher, grant buffers, AHB slave)
     - 22
   * - Slice columns
     - 4 x 106
   * - Gaps between slice columns
     - 3 x 5
   * - East margin
     - 9
   * - **Die width**
     - **470**
   * - North and south margins
     - 2 x 3
   * - Slice rows
     - 2 x 131
   * - Spine
     - 24
   * - **Die height**
     - **292**

The die is 470 um by 292 um, an aspect of 1.61. Gaps that hold no logic stay well under the 12 um limit. The spine runs the full width east of the west column and holds the head-update FIFOs, the pipeline registers and the repeaters. Its height is set by routing and not by cell area (see Spine routing).

The top's own logic is about 14,000 instances, or 1,800 um2 at the slice's average. The west column (6,400 um2) and the spine (10,800 um2) hold it at low density, which leaves room for repeaters and hold buffers.

Pins
^^^^

The pin count per edge follows from the port table of *Interface and behaviour*.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
   * - West
     - ``core_clk``, ``core_rst_n``
     - 2
   * - West
     - ``enq0`` to ``enq2``: valid, 40-bit data, ready
     - 3 x 42 = 126
   * - West
     - ``gnt0`` to ``gnt7``: valid, 32-bit data, ready
     - 8 x 34 = 272
   * - North
     - ``ahb_clk``, ``ahb_rst_n``
     - 2
   * - North
     - AHB-Lite inputs (``hsel`` 1, ``haddr`` 32, ``htrans`` 2, ``hwrite`` 1, ``hsize`` 3, ``hburst`` 3, ``hprot`` 4, ``hwdata`` 32, ``hready`` 1)
     - 79
   * - North
     - AHB-Lite outputs (``hrdata`` 32, ``hreadyout`` 1, ``hresp`` 1)
     - 34
   * - East
     - ``xoff0`` to ``xoff7``, 4 bits each
     - 32
   * - South
     - ``scan_en``, ``scan_in[33:0]``, ``scan_out[33:0]``
     - 69

That makes 400 pins on the west edge, 115 on the north, 32 on the east and 69 on the south, 616 in all.

- The west pins sit on M4 and M6. ``gnt0`` to ``gnt3`` are placed north of the spine's centre line and ``gnt4`` to ``gnt7`` south of it, in slice order, with the enqueue ports next to the centre line and ``core_clk`` and ``core_rst_n`` on it. Over about 212 um that is one pin every 0.53 um.
- The AHB pins must stand over the west column, within 22 um of the north-west corner. Over a slice the top has no east-west signal layer (the slice owns M1 to M6 and M8 carries power), and the north margin is only 3 um. On M5 and M7 that is one pin every 0.17 um, about four M5 tracks each.
- The XOFF pins sit on the spine's centre line, inside its 24 um height.
- The south pins are grouped by slice column. Chains of the north-row slices reach the spine on M7 over the south-row slices, outside the reserved bands.

Spine routing
^^^^^^^^^^^^^

Only M2, M4 and M6 run east-west in the top, and M2 is left to the cells. We count the signals that cross the spine's west end, where the load is highest:

.. list-table::
   :header-rows: 1

   * - Signals
     - Wires
   * - Grant words and valids from eight slices
     - 264
   * - Grant credits to eight slices
     - 8
   * - Enqueue lanes (3 x 21 bits) and their write enables (3 x 8)
     - 87
   * - Head-update credits from eight FIFOs
     - 8
   * - Configuration request (write, 14-bit address, 32-bit data) and eight valids
     - 55
   * - Configuration acks, ready flags and merged read data
     - 8 + 8 + 32 = 48
   * - Core reset to the slice stages
     - 1
   * - **Total**
     - **471**

A 24 um spine offers 500 M4 tracks (48 nm pitch) and 375 M6 tracks (64 nm pitch), 875 in all, so the west end is at 54% before the spine's cells take M4 for pin access. The configuration read data must be merged along the spine into one 32-bit bus, each slice's word masked by its ack at the slice's stage. Eight separate returns carried to the west column would add 224 wires and take the west end to 79%.

M7 reservation
^^^^^^^^^^^^^^

The chip's fabric buses cross the block from north to south on M7 and take a third of its tracks. The top's floorplan script places a vertical M7 routing blockage over the middle of each slice column, each one twelfth of the die width and full die height. Four bands of W/12 make W/3 of M7.

.. list-table::
   :header-rows: 1

   * - Band
     - Slices below
     - x from (um)
     - x to (um)
   * - 0
     - 0 and 4
     - 55.4
     - 94.6
   * - 1
     - 1 and 5
     - 166.4
     - 205.6
   * - 2
     - 2 and 6
     - 277.4
     - 316.6
   * - 3
     - 3 and 7
     - 388.4
     - 427.6

These coordinates are estimates for a die width of 470 um (bands of 39.2 um, centred at 75, 186, 297 and 408 um). Every band runs from y = 0 to the full die height. Inside a band the top routes no M7 and lands no power via stack through M7. Over each slice column the top keeps 106 - 39.2 = 66.8 um of M7, about 1,040 tracks, for its north-south routes.

In slice coordinates a band covers x = 33.4 um to 72.6 um, the middle 37% of the slice, and it is the same on all eight copies. The slice places its M6 supply pins only at x < 33.4 um and x > 72.6 um (at the outline of RTL freeze, x < 41.209 um and x > 91.685 um, the band plus 1.08 um a side). The bands also cross the spine. The spine cells under a band, among them the head-update FIFO in front of its slice's pins, take their supply over the M6 straps from either side of the band (see Power and IR drop).

Buffers and credits
-------------------

Head-update FIFO
^^^^^^^^^^^^^^^^

The dispatcher keeps one credit count per slice FIFO. We count the loop from the edge on which the dispatcher takes a credit to the first forward that can reuse it:

.. list-table::
   :header-rows: 1

   * - Edge
     - Step
   * - 0
     - Dispatcher forwards a message and takes a credit (lane register in the west column)
   * - 1
     - Spine pipeline stage
   * - 2
     - FIFO write beside the slice
   * - 3
     - Earliest pop into the slice's input register (``hu_valid`` and ``hu_ready`` high)
   * - 4
     - Credit register beside the FIFO
   * - 5
     - Spine pipeline stage
   * - 6
     - Dispatcher credit count, usable for a forward on edge 7

A credit comes back 7 cycles after it was taken. The slice pops once per frame, so ceil(7 / 3) = 3 credits keep it fed when the dispatcher forwards on the first cycle that a credit is free. We give each FIFO 4 entries. The fourth covers a frame of delay in the dispatcher, which arbitrates three input buffers for the same credits, and it lets all three ports write one slice on the same edge while one message still waits there. A lane without the spine stage only shortens the loop.

Grant buffer
^^^^^^^^^^^^

The slice holds the credits for its four-entry grant buffer at the west edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Step
   * - 0
     - C0 of a decision starts and takes a credit
   * - 3
     - Slice output register, at the edge that ends C2
   * - 4
     - Spine pipeline stage
   * - 5
     - West buffer write, ``gntK_valid`` high
   * - 6
     - Traffic manager takes the grant (``gntK_ready`` high), credit register in the west column
   * - 7
     - Spine pipeline stage
   * - 8
     - Slice input register (``gnt_credit``)
   * - 9
     - Slice credit count, usable by the C0 that starts on this edge

A credit is out for 9 cycles, exactly three frames, so three credits are in use at full rate. The fourth is one frame of margin, for example for a traffic manager that takes each grant one cycle after it appears. Four is therefore the smallest buffer that keeps one grant per frame with any delay in the loop, and it is also the number of grants that wait while ``gntK_ready`` is low.

Calendar lap count
------------------

The calendar has 64 slots of period P = 2^SLOT cycles, and each waiting subscriber has a four-bit lap count in flops. The horizon is 64 x 16 x P = 1,024 P cycles, which is 4,194,304 cycles (4.70 ms) at the reset value SLOT = 12.

We size the lap count from the slowest rate that a profile can set:

- The increment is 20 bits in 1/256 cycles per byte, so the slowest sustained rate is 893.0 MHz x 256 / (2^20 - 1) = 218 kB/s, or 1.74 Mb/s.
- A 2,047-byte wire length at that rate costs 2,047 x 4,096 = 8.38 M cycles, just under the 2^23 cycles (9.39 ms) by which a stored time may lead ``now``.
- An eligibility time is therefore never more than 2^23 cycles ahead, and the horizon covers every case once 1,024 P >= 2^23, which is SLOT >= 13.
- At SLOT = 12, only a subscriber whose eligibility lies 4.70 ms to 9.39 ms ahead saturates its lap count. It is released early once and spends one frame on a non-conforming decision. Even with all 256 subscribers of a slice that slow, that is 256 frames in 2^22 cycles, or 0.018% of the frames. Such long, slow packets lower the packet rate that the port needs far more, because each 2,047-byte packet holds the wire for as long as about 24 minimum frames.

A fifth bit would remove even this at SLOT = 12, at 256 more flops per slice, so we keep four bits. A SLOT below 12 shortens the horizon and multiplies the re-checks (at SLOT = 3 a slow subscriber is re-checked every 8,192 cycles), so configurations should keep SLOT at 12 or above.

A release comes up to one slot period and two cycles after the eligibility time, and the bucket restarts from the later of its stored time and ``now``. A profile with ``tau`` of at least P and a peak shift of at least 1 absorbs that delay. With a smaller ``tau``, or a peak shift of 0 (the peak bucket has no tolerance), the delay is lost on every packet. For a 1 Gb/s subscriber with 1,500-byte packets (10,716 cycles each) at SLOT = 12 that can cost up to 28% of its rate.

Grant latency
-------------

A released subscriber must be granted within 12 cycles of its slot read, which is the edge that ends a C2. We split the 12 cycles as follows:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - Calendar read, eligibility flops set on the next edge
     - 1
   * - Frame alignment and selection
     - up to 5
   * - Read and update (C1 and C2)
     - 2
   * - Slice output register to the spine
     - 1
   * - Spine stage and west output register
     - 2
   * - Spare
     - 1
   * - **Total**
     - **12**

Because the slot read is tied to the end of C2, the frame alignment is fixed. If the release reaches the candidate precompute in the C1 that follows the read, the decision's C0 starts 3 cycles after the read and the grant is sampled at the port 9 cycles after it. If the release only reaches the summary flops at the next frame edge, the decision comes one frame later, the selection takes 6 cycles and the grant is sampled at exactly 12, with no spare. The slice must therefore feed a calendar release into the precompute directly, and the latency run records which case the RTL has.

Clocks and resets
-----------------

- ``core_clk`` enters on the west edge at the spine's centre line. A trunk along the centre line reaches the eight slice clock pins, which sit at the same place on every slice. The north and south slices mirror each other across the centre line, so the trunk taps them in pairs (0 and 4, 1 and 5, 2 and 6, 3 and 7) at equal length. The last pair is about 400 um from the entry and the XOFF registers at the east edge about 460 um.
- Each slice builds its own tree, and its SRAM clock pins hang on the register tree. The top balances its own registers to the slice insertion delay taken from the slice's timing view, so the west-edge port registers, the spine stages and the east-edge XOFF registers see the same clock arrival as the slice registers they talk to.
- ``ahb_clk`` enters at the north-west corner and serves only the AHB slave and the request side of the crossing, which sit at the north end of the west column.
- Configuration requests cross to the core through a request and acknowledge handshake with two-flop synchronizers and held data. Crossings and asynchronous inputs are bounded by ``set_max_delay`` of at most 1.0 ns.
- In ``shift`` both clocks run at 100 MHz with ``scan_en`` high. The top has 34 chains, four in each slice and one for each of its own two domains, and no chain mixes domains.
- ``core_rst_n`` and ``ahb_rst_n`` are asynchronous at the pins. Each domain synchronizes its own reset in three flops and distributes it as a synchronous reset, with one more stage into each slice. The kit's scan flops have no asynchronous reset, so both clocks must run during either reset. The minimum lengths and the effect of each reset alone are specified in *Interface and behaviour*, section Resets.

Power and IR drop
-----------------

The static IR-drop limit is 2% per rail. The drops of the two levels add, so we split it as 0.6% inside a slice and 1.4% at the top, with each SRAM counted at 2 mW (64 macros, 128 mW). The split is checked against the first full pass.

- Each slice has M2 rails and M5 and M6 straps. Its M6 supply pins stand only outside its band, so the slice's own drop check includes the lateral run of 19.6 um on each side of the band.
- The top adds M8 and M9 straps over the whole die and joins them to the slice pins through M7 via stacks outside the bands. M8 and M9 may cross the bands, but no stack goes down through M7 inside them.
- The top's own cells under a band are fed only from the sides. The spine's grid bridges each band with M5 and M6 straps, and the busy FIFOs and spine stages are kept outside the bands.
- The top is fed at points that stand for the chip's bumps, 50 um apart for each rail on M9. *Integration notes*, section Power, gives the reason for this pitch. The top's 1.4% share is checked under it.

Threshold voltage mix
---------------------

Synthesis maps to LVT cells. SLVT may take at most 28% of the cells, and the repair steps may use it only on paths that need it, which we expect to be the C2 update, the C1 bank mux, the C0 selection and the long spine paths. Each routed run reports the SLVT share. There is no figure yet.

Trial figures
-------------

The trial syntheses and layouts replaced the estimates as below. The slice came out 1.7 times the planned size, because the per-subscriber flops (backlog, priority, eligibility, age, lap count, and the copies of ``tau`` and the peak shift that the decision needs) and their read multiplexers take about 27,000 cells alone. The outline and the die were therefore derived again with the same rules: 53% utilization for the slice, channels of 4.4 um, a spine of 24.03 um and a west column of 32.6 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate
     - Trial
     - Run
   * - Slice instances after synthesis
     - 26,000
     - 44,110 at ``GROUPS`` = 8 (46,963 at 16, 55,683 at 32)
     - 016, 017
   * - Slice cells placed and cell area
     - 3,300 um2
     - 50,703 cells, 7,163 um2
     - 017
   * - Top instances of its own
     - 14,000
     - 7,796 after synthesis, 14,754 routed (3,152 of them hold buffers)
     - 018
   * - Slice outline
     - 106 um x 131 um
     - 130.356 um x 160.650 um, sized at 53% from the first synthesis, 55.4% at the last
     - 009, 017
   * - Die
     - 470 um x 292 um
     - 569.484 um x 347.490 um (1.64:1)
     - 015, 018
   * - M7 bands
     - 39.2 um
     - 47.457 um at x 75.145, 209.929, 344.714 and 479.498 um
     - 015
   * - Slice static drop
     - 0.6% share
     - 0.562% (VDD), SRAMs at 2 mW
     - 017
   * - SLVT share
     - at most 28%
     - 6.5% of the slice, 2.0% of the top
     - 017, 018
   * - Slice power at the workload
     - none
     - 47.0 mW, 36.3 mW of it in the SRAMs' estimate
     - 017

The slice's utilization was 2.4 points over the 53% that sized its outline, because the RTL grew after the first synthesis.

Outline at RTL freeze
^^^^^^^^^^^^^^^^^^^^^

The RTL was frozen at commit ``23ce953``, and the outline is derived from its routed slice of run 017 with the rules of the sections above.

- The routed slice holds 7,163 um2 of cells and taps and 4,034 um2 of macros, 11,197 um2 in all. At 53% that needs 21,127 um2 of core.
- We keep the aspect of 1.24, so that two rows of four slices still give a die of about 1.6:1. That makes 2,421 sites of 0.054 um by 599 rows of 0.27 um, a core of 130.734 um by 161.730 um (21,144 um2), and with the 1.08 um margin on every side a slice of 132.894 um by 163.890 um.
- The queue store's channel is widened from 5.4 um to 6.48 um. At 5.4 um the inner column's pin edge lay under an M5 supply strap, whose via onto the SRAM's M4 supply bar stood 26 nm from the pin wires, against the 40 nm that M4 needs. At 6.48 um the edge lies 1.1 um clear of every strap, which the floorplan check now tests at each macro.
- The slice's clock pin moves to the middle of its south edge, x = 66.444 um.

The die follows from the slice by the rules of *Die*: a west column of 32.616 um, plain channels of 4.482 um between the slice columns, a spine of 24.030 um and margins of 1.08 um. That gives 579.798 um by 353.970 um (1.64:1), and M7 bands of 48.316 um at x = 75.985, 213.361, 350.737 and 488.113 um. In run 020 the routed slice uses 53.5% of its core by sign-off's count, and the widest plain channel is 4.482 um, under the 12 um limit.

