Plan
====

Periyar-HQS is the hierarchical QoS scheduler of the broadband gateway. Eight identical scheduler slices (``hqs_slice``, instances ``u_slice0`` to ``u_slice7``), one for each 200GbE port, sit under a shared top (``hqs_top``) that holds the enqueue dispatcher, the eight grant ports, the XOFF inputs and the AHB-Lite slave. We close it on the ASAP7 kit at 893 MHz, a period of 1.1198 ns. What is seen at the ports and registers is specified in *Interface and behaviour*. This note derives the sizes, margins, floorplan and clocking that follow from it.

The sections below give the design as frozen at commit ``23ce953``, and each measured figure names the run in ``runs/`` that gave it. The estimates that sized the first trial layouts are kept only in the last section, beside the trial figures that replaced them.

Levels and names
----------------

We harden two levels and sign off each one.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Copies
     - Cells after synthesis
     - Cells placed and routed
     - SRAMs
   * - Slice
     - ``hqs_slice``
     - 8, as ``u_slice0`` to ``u_slice7``
     - 44,110 each (run 020)
     - 51,279 each (run 020)
     - 8 each
   * - Top
     - ``hqs_top``
     - 1
     - 7,825 of its own (run 022)
     - 15,367 of its own (run 021)
     - none of its own

The block is 425,599 placed instances. The per-subscriber flops (backlog, priority, eligibility, age, lap count, and the copies of ``tau`` and the peak shift that the decision needs) and their read multiplexers take about 27,000 cells of each slice. No function was cut and nothing was added to reach a size.

- The clocks are ``core_clk`` at 893 MHz and ``ahb_clk`` at 400 MHz, asynchronous to the core. These are the port names and the SDC clock names.
- The modes are ``func`` and ``shift``. In ``shift`` both clocks run at 100 MHz and ``scan_en`` is timed as an input.
- ``GROUPS`` sets the subscriber groups of a slice. It is 8, the value of the allowed range (8, 16 or 32) that gives the smallest slice, from trial synthesis at all three (44,118, 46,963 and 55,683 cells by the synthesis report, run 016). It lives in the slice's package and is never overridden at an instance, because a hardened level must be placed as written. Throughput does not depend on it.

Throughput
----------

A minimum 200GbE frame occupies 84 bytes of wire time (64 bytes of frame, 8 of preamble and 12 of inter-frame gap). That is 672 bits, or 3.360 ns, so a port needs 297.62 Mpps. A slice issues one grant per frame of three cycles, and 3 x 1.1198 ns = 3.359 ns gives 297.67 Mpps. The margin is 0.018%, which means no decision frame may be lost in steady operation. Only configuration and a subscriber past the widest lap count may spend one (see Calendar lap count).

Each packet costs one head-update message. At minimum frames the eight ports need 8 x 297.62 = 2,381 M messages/s. The three enqueue ports take one message each per cycle, which is 3 x 893.0 = 2,679 M/s, so they run at 89%.

A slice installs one head update a frame, which is also its grant rate, because the queue store's three edges a frame are taken by the decision's read, the head update's read and the head update's write. A frame in which the slice's head-update FIFO is empty therefore costs one installed head for good, and once the slice's reserve of installed heads is spent, every such frame is a frame without a grant. The traffic manager may choose the enqueue port of each message freely, so the enqueue path must keep every FIFO from running dry under any choice, at random or by a hash of the queue among them, and a slice that has lost its reserve must be able to rebuild it while it is saturated. A slice that holds a reserve must still decide in every frame. The FIFO depth and the credit hold below serve those ends.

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

The outline was set from the routed slice of the frozen RTL (run 017), which held 7,163 um2 of cells and taps beside the 4,034 um2 of macros, 11,197 um2 in all. At 53% utilization that needs 21,127 um2 of core. We keep an aspect of 1.24, so that two rows of four slices make a die of about 1.6:1 (see Die). That gives 2,421 sites of 0.054 um by 599 rows of 0.27 um, a core of 130.734 um by 161.730 um (21,144 um2), and with a margin of 1.08 um on every side a slice of 132.894 um by 163.890 um.

The routed slice at this outline holds 51,279 cells with 7,205.7 um2 of cell area and uses 53.5% of its core by sign-off's count (run 020).

Macro placement
^^^^^^^^^^^^^^^

Every macro has its pins on one edge along its height. The pin edges add up to 5 x 42.0 + 2 x 21.6 + 46.8 = 300.0 um. The queue store alone would stand 4 x 42.0 = 168.0 um tall in one column, more than the slice's 163.890 um, so the macros are stacked as follows:

- The queue store sits on the west flank two by two, in two columns of two macros, 2 x 42.0 = 84.0 um tall. Both columns are placed MY so that the pins face east. The channel between the outer column's pins and the inner column is set to 6.48 um and comes out at 6.49 um on the 0.054 um site grid. At 5.4 um the inner column's pin edge lay under an M5 supply strap, whose via onto the SRAM's M4 supply bar stood 26 nm from the pin wires (run 020). At 6.48 um the edge lies 1.1 um clear of every strap, which the floorplan check tests at each macro.
- Both subscriber banks and the profile macro sit on the east flank in one column, 2 x 21.6 + 42.0 = 85.2 um tall and 16.72 um wide, placed R0 with the pins facing west. Bank 0 is nearest the slice's pin edge.
- The calendar stands upright in the north-east corner above the east stack, with its pins facing west toward the eligibility and lap-count flops, because the router found no access to the pins of the turned macro (runs 008 and 012).
- Both flank stacks start near the south edge, which faces the spine and carries every slice pin, and end at y = 110.16 um. The head-charge unit sits between the pins and the east flank.

The origin, orientation and pin edge of each macro in the routed slice are listed in *Rebanked stores*, section Placement in the slice. The slice's clock pin sits in the middle of its south edge, at x = 66.444 um.

Top
---

Die
^^^

The slices stand in two rows of four, and slice *k* serves grant port *k*. Slices 0 to 3 form the north row in R0 and slices 4 to 7 the south row in MX, so every slice has its pin edge on the central spine.

.. list-table::
   :header-rows: 1

   * - Part
     - Size in um
   * - West and east margins
     - 2 x 1.08
   * - West column (dispatcher, grant buffers, AHB slave), with its channel to slices 0 and 4
     - 32.616
   * - Slice columns
     - 4 x 132.894
   * - Gaps between slice columns
     - 3 x 4.482
   * - **Die width**
     - **579.798**
   * - North and south margins
     - 2 x 1.08
   * - Slice rows
     - 2 x 163.890
   * - Spine
     - 24.030
   * - **Die height**
     - **353.970**

The die is 579.798 um by 353.970 um, an aspect of 1.64 (``scripts/top_floorplan.py`` from the slice's abstract, run 021). The slice columns stand on a 137.376 um pitch, a multiple of 0.432 um, so that the slice pins stay on the site and M5 grids. The gaps that hold no logic are 4.482 um, under the 12 um limit. The spine is 89 rows tall, runs the full width east of the west column and holds the head-update FIFOs, the pipeline registers and the repeaters. Its height is set by routing and not by cell area (see Spine routing).

The top's own logic is 15,367 cells with 2,280.2 um2 of cell area (runs 021 and 026). The west column and the spine hold it at low density, which leaves room for repeaters and hold buffers.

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

- The west pins sit on M4 at a step of 0.216 um, and the pin placer may take M6 for some (``core_clk``, ``core_rst_n`` and ``enq2`` in run 030). ``gnt0`` to ``gnt3`` are placed north of the spine's centre line (y = 176.985 um) and ``gnt4`` to ``gnt7`` south of it, in slice order, with the enqueue ports next to the centre line and ``core_clk`` and ``core_rst_n`` on it. In the routed top they span y = 138.444 um to 224.748 um (run 027).
- The AHB pins must stand over the west column, because over a slice the top has no east-west signal layer (the slice owns M1 to M6 and M8 carries power) and the north margin is only 1.08 um. They sit on M5 and M7 between x = 1.164 um and 29.200 um (run 027), one pin every 0.24 um.
- The XOFF pins sit on M4 on the spine's centre line, inside its 24.030 um height.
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

A 24.030 um spine offers 500 M4 tracks (48 nm pitch) and 375 M6 tracks (64 nm pitch), 875 in all, so the west end is at 54% before the spine's cells take M4 for pin access. The configuration read data must be merged along the spine into one 32-bit bus, each slice's word masked by its ack at the slice's stage. Eight separate returns carried to the west column would add 224 wires and take the west end to 79%. In the routed top the global route leaves one gcell one track into the layer reserve, with free tracks, and detailed routing ends with no marker (run 021).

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
     - 75.985
     - 124.301
   * - 1
     - 1 and 5
     - 213.361
     - 261.677
   * - 2
     - 2 and 6
     - 350.737
     - 399.053
   * - 3
     - 3 and 7
     - 488.113
     - 536.429

At a die width of 579.798 um each band is 48.316 um wide, centred over its slice column (run 021). Every band runs from y = 0 to the full die height, and *Integration notes*, section M7 reservation, gives the bands as the routed top's blockages. Inside a band the top routes no M7 and lands no power via stack through M7. Over each slice column the top keeps 132.894 - 48.316 = 84.578 um of M7, about 1,320 tracks, for its north-south routes.

In slice coordinates a band covers x = 42.289 um to 90.605 um, the middle 36% of the slice, and it is the same on all eight copies. The slice places its M6 supply pins only at x < 41.209 um and x > 91.685 um, the band plus 1.08 um a side. The bands also cross the spine. The spine cells under a band, among them the head-update FIFO in front of its slice's pins, take their supply over the M6 straps from either side of the band (see Power and IR drop).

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

A credit comes back 7 cycles after it was taken. The slice pops once per frame, so ceil(7 / 3) = 3 credits keep it fed when the dispatcher forwards on the first cycle that a credit is free. That holds only while a message for the slice waits at the front of some input buffer. With the port chosen at random for each message, messages for one slice arrive in bursts and gaps, and each input buffer's four slots fill with messages for slices that have no credit left. With four entries a FIFO ran dry often enough that the model below granted 0.85 of a grant a frame at random choice.

We give each FIFO 12 entries and the dispatcher 12 credits a slice. The nine entries beyond the credit loop hold three frames of heads each, so a slice rides out a gap of up to 27 cycles in its messages, and a FIFO that has run low is refilled at up to one message a cycle while the slice pops one a frame. A lane without the spine stage only shortens the loop.

A full FIFO means that more heads wait for the slice than it installs. Because installs and grants both run at one a frame, a slice whose reserve is spent could never rebuild it, and it would stay in a state where its heads wait at the traffic manager, the input buffers fill with messages for slices without credit, and FIFOs run dry. Heads that wait for a slice that still holds a reserve never drain while it stays saturated either, since each grant brings a new head, but they cost that slice nothing. They cost another slice only once its own reserve runs low while its messages queue behind them at the ports. Draining them costs the slice one grant a head. The credit hold therefore holds a slice only where its waiting heads hold up a slice whose reserve runs low, where it clogs the ports with a short reserve of its own, or after a core reset, when no slice holds a reserve.

- The spine stage beside each slice counts the heads that the slice holds, messages taken from the FIFO less grants issued (11 bits, saturating, since each queue has at most one head outstanding). The FIFO is backed up from 10 entries until it drains to 4. A slice that finds its FIFO empty when it installs, while it still holds heads, 8 fewer than it has held, starves for the next 255 cycles: it loses its reserve for want of messages, which a slice that never held more heads than its few queues give, or whose traffic has ended, cannot do. A slice that holds fewer than 64 heads and is backed up or starves is pressed; 64 heads keep a slice granting for 64 frames (192 cycles) without an install, seven times the 27-cycle gap that the FIFO rides out. Fewer than 32 is a short reserve.
- The top sees which slices' messages sit in each full input buffer, and which slice's message waits at a port that cannot take it. A backed-up slice whose messages sit in a full buffer at which a pressed slice's message waits, or in any full buffer while no port can take a message and another slice is pressed, holds up that slice. A backed-up slice with a short reserve whose messages sit in a full buffer while no port can take a message clogs the ports, as after a core reset when the traffic manager sends every head at once.
- Such a slice's stage keeps up to two of its returned grant credits until the FIFO drains to 4, and then hands them back. With two credits fewer the slice decides in at most two frames of three (the grant credit loop is three frames), while it still installs one head every frame, so its reserve grows by one every three frames and its waiting heads leave the ports. It also starts a recovery of the block, in which every backed-up slice whose messages sit in a full buffer, or whose reserve is below the pressed mark, is held the same way, until no FIFO has been backed up for 128 cycles. Until the block has been quiet once after a core reset, with messages taken, a backed-up slice with a short reserve starts a recovery too, and that recovery holds every backed-up slice, as after a reset no slice holds a reserve.
- Heads that wait at ports chosen at random for each message spread their wait to every slice: the traffic manager's queues at the three ports drift apart, and the reserves fall slowly, then faster, until frames are lost. With the port by a hash of the queue or the first port free the same wait settles at a lower reserve and costs no frame. The top tells the cases apart only by the ports of successive messages of one queue: it follows one queue at a time, and while two or more of the last eight queues followed changed port it raises the pressed mark to 136, so that the recovery after a burst at a random port begins while the heads left waiting are few. The first port free also moves queues between ports, and after a burst of 64 heads its reserves settle at 139 or more, above that mark (run 058).
- Each stage sends registered flags to the top, and the top's stall and recovery flags reach the stages registered, so no path crosses the spine in one cycle.

A slice that lets frames pass for want of queues, under XOFF or under a shaper starts no recovery, and a burst that waits in a slice's FIFO and the input buffers holds up no other slice until one is pressed. The cost is that a slice with few queues whose heads wait behind another slice's at the ports is not helped: its grants fall while it has no requesting subscriber, which the issue interval allows, until some slice is pressed.

A cycle model of the enqueue path and the hold (``scripts/enqueue_model.py``), with every slice saturated and 3,000-cycle windows (1,000 grants a window at full rate), gives the figures below, seeds 1 to 3 (run 058). "Lost" counts the frames without a grant of all eight slices from the second window on, over 45,000 cycles, or 60,000 for the configuration holds. The last column is the hold on the FIFO's fill alone, for comparison.

.. list-table::
   :header-rows: 1

   * - Case
     - Without the hold
     - With the hold
     - Hold on fill alone
   * - Reserve of 192 heads, port at random, by hash of the queue, by hash of the subscriber with the next head one or two cycles after the grant, or the first port free
     - 0
     - 0, no credit kept
     - 0
   * - 64 new heads for slice 0, 192 queues a slice, port by hash or first free, single packets or backlogged
     - 0
     - 0, no credit kept
     - 379 to 389
   * - 64 new heads for slice 0, 192 queues a slice, port at random, single packets
     - 3,202 to 4,942, last window 860 to 888
     - 439 to 551, worst window 921, full rate from cycle 12,000
     - 456 to 470
   * - The same with the new queues backlogged
     - 6,761 to 7,740, last window 773 to 821
     - 516 to 582, worst window 911, full rate from cycle 12,000
     - 463 to 544
   * - 64 new heads for slice 0, 48 queues a slice, port by hash, first free or at random
     - 12,133 to 21,006, last window 721 to 860
     - 381 to 448, full rate from cycle 9,000
     - 390 to 467
   * - Slice 0 with 24 queues and 16 new heads, or slice 7 with two queues beside 64 new heads for slice 0, port by hash or first free
     - 0
     - 0
     - 11 and 332
   * - Slice 0 misses one install in 30 frames (configuration holds), port at random or by hash
     - 480 to 7,716
     - 3,875 to 4,802, worst window 818
     - 632 to 635
   * - No reserve (every head waits at the traffic manager, as after a core reset), port at random
     - 6,963 to 7,117, last window 876 to 906
     - 2,433 to 2,651, worst window 816, full rate from cycle 15,000
     - the same
   * - No reserve, port by hash of the queue
     - 3,487, worst window 579
     - 14,575, worst window 349, full rate from cycle 27,000
     - the same

The first 3,000 cycles after a core reset hold 242 to 329 grants a slice at a random port and 189 by hash. Over seeds 1 to 20 at a random port the first window holds 174 to 391 grants, the worst later window 816 to 868, and every slice is back at full rate by cycle 15,000 in 18 runs, 18,000 and 24,000 in the others. The top bench measures the RTL's recovery after a core reset against the specification's bounds (*Verification*). After a core reset with the port by hash the recovery costs more frames than no hold at all, because with a fixed port per queue the waiting messages delay the other slices little, but at a random port a slice without the hold never rebuilds its reserve. At a random port the model's frames run in lockstep, and its worst window after a burst falls below the top bench's.

The model times a head as grantable 6 cycles after its pop, where the RTL takes about 12, and the traffic manager's next head 7 cycles after the grant, where the RTL's path is longer. It acts on the flags in the cycle they change, where the RTL takes 6 to 9 cycles from a head count to another slice's hold, and runs every slice's frames in the same phase. It leaves out XOFF, shapers, grant-port backpressure and falling loads. The top bench's burst runs and workload measure the design itself (*Verification*).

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

A release slot read comes up to one slot period and six cycles after the eligibility time, its grant up to 12 cycles later, and the bucket restarts from the later of its stored time and ``now``. A profile with ``tau`` larger than P and a peak shift of at least 1 absorbs that delay. With a smaller ``tau``, or a peak shift of 0 (the peak bucket has no tolerance), the delay is lost on every packet. For a 1 Gb/s subscriber with 1,500-byte packets (10,716 cycles each) at SLOT = 12 that can cost up to 28% of its rate.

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

Because the slot read is tied to the end of C2, the frame alignment is fixed. If the release reaches the candidate precompute in the C1 that follows the read, the decision's C0 starts 3 cycles after the read and the grant is sampled at the port 9 cycles after it. If the release only reaches the summary flops at the next frame edge, the decision comes one frame later, the selection takes 6 cycles and the grant is sampled at exactly 12, with no spare. The slice must therefore feed a calendar release into the precompute directly. The top's latency run measures 9 cycles (run 026), so the RTL has the first case, with 3 cycles to spare.

Clocks and resets
-----------------

- ``core_clk`` enters on the west edge at the spine's centre line. A trunk along the centre line reaches the eight slice clock pins, which sit at the same place on every slice. The north and south slices mirror each other across the centre line, so the trunk taps them in pairs (0 and 4, 1 and 5, 2 and 6, 3 and 7) at equal length. The last pair's clock pins stand at x = 512.268 um, 12.0 um either side of the centre line, and the XOFF registers at the east edge near x = 567 um (run 027).
- Each slice builds its own tree, and its SRAM clock pins hang on the register tree. The top balances its own registers to the slice insertion delay taken from the slice's timing view, so the west-edge port registers, the spine stages and the east-edge XOFF registers see the same clock arrival as the slice registers they talk to. The tree builder balances a slice's clock pin by the longest clock path of the slice's view. After the tree the flow puts delay buffers ahead of a slice tap where the slices' registers would still lie ahead of the top's mean. Release 1.0 counted the slices' registers at the view's midpoint, which lies 10 to 27 ps ahead of their mean in the slice's own clock report, so its buffers put the registers 4 to 27 ps after the top's mean. Revision 2.0 counts them at that mean (241.7 ps after the pin at SS, run 038). No tap then needs a buffer, but the slices' registers still lie 15 to 27 ps after the top's mean at SS by that count, because the tree builder lands the taps anywhere within its 40 ps skew bound and a buffer can only add delay.
- In revision 2.0 ``core_clk`` reaches the top's registers 453.5 ps after the pin at SS, with 47.7 ps of skew, and the slices' registers 241.7 ps after their own pins (run 038). The flat timing of both levels is met (+33.5 ps setup at SS, +12.7 ps hold at FF, run 038). Release 1.0's figures were 432.8 ps, 54.3 ps and 215.5 ps (run 029), and *Integration notes*, section Clocks, gives its arrivals at every corner.
- ``ahb_clk`` enters at the north-west corner and serves only the AHB slave and the request side of the crossing, which sit at the north end of the west column.
- Configuration requests cross to the core through a request and acknowledge handshake with two-flop synchronizers and held data. Crossings and asynchronous inputs are bounded by ``set_max_delay`` of at most 1.0 ns.
- In ``shift`` both clocks run at 100 MHz and rise together at their pins. The shift mode's constraints leave ``scan_en`` free with the port budget of half the shift period, so shift paths, capture paths within each clock and the enable's arrival at every scan mux and clock gate of both levels are timed at SS and FF. ``func`` holds it low.
- A capture pulses one clock alone, ``core_clk`` or ``ahb_clk``. The paths between the clocks are only bounded (1 ns), and an AHB register that captured on the same edge would reach the crossing's core flops about 0.2 ns before their clock at FF.
- The block has the specification's 34 scan chains, and no chain mixes domains. Each slice holds 8,090 scan flops with its spares (see Spare cells) in four chains of 2,022 or 2,023, one strip of the slice each. The top has 5,107 scan flops on ``core_clk`` with its spares (run 058), most of them in the twelve-entry head-update FIFOs, and 97 on ``ahb_clk``. In one chain the ``core_clk`` flops would set the shift time of the whole block at more than twice the slice chains. So 82 of them, the nearest to each slice's scan output, follow each of the 32 slice chains, which then hold 2,104 or 2,105 flops, and the rest form chain 32 (2,483 in run 058). With 84 the walks from slice 0's outputs reach into the west column, and global route ran two tracks over at its corner with slice 0. The segment is even, because the scan flops invert: with the slices' scan outputs tied low in the RTL, an even segment keeps chains 0 to 31 low, which the functional bench's scan check expects. Chain 33 holds the ``ahb_clk`` flops and their two spares (97). The scan ports are unchanged.
- Within each chain of the top, the flops under one clock gate follow one another, gates in the order of their place. A link between flops under different gates holds at FF only below about 5 ps of skew, since the derate on the clock paths below their split is not credited back, so such links needed hold buffers. Ordered by gate, the routed top has 432 hold buffers on links between its own flops and 2,038 in all, against 2,332 and 3,397 in release 1.1 (runs 037 and 038).
- Loading one pattern takes as many shift cycles as the longest chain, 2,483 or 24.8 us at 100 MHz (run 058). A test of *N* patterns takes about (*N* + 1) x 24.8 us of shift, since each unload overlaps the next load. Release 1.0's longest chain held 2,034 flops, release 1.1's 2,042, revision 2.0's 2,055, revision 3.0's 2,103, revision 3.1's 2,247 and revision 3.2's 2,249. Revision 3.0's twelve-entry head-update FIFOs added about 1,600 flops to the top, revision 3.1's credit hold about 215 and revision 3.3's about 234.
- ``core_rst_n`` and ``ahb_rst_n`` are asynchronous at the pins. Each domain synchronizes its own reset in three flops and distributes it as a synchronous reset, with one more stage into each slice. The kit's scan flops have no asynchronous reset, so both clocks must run during either reset. The minimum lengths and the effect of each reset alone are specified in *Interface and behaviour*, section Resets.

Spare cells
-----------

Each level carries islands of spare cells, so that a fix found after the base layers are frozen for the chip can be made in metal alone, without new base-layer masks. The spares serve no function of the frozen design, so every figure of cells and area in the run records counts them apart. The mix is taken from the fixes that this design would most likely need:

.. list-table::
   :header-rows: 1

   * - Fix
     - Cells it takes
   * - A register bit with its enable and synchronous reset (a new control bit, a status flag held until read)
     - A scan flop (``SDFHx1``), ``INVx1`` to turn its ``QN``, ``AO22x1`` as the hold multiplexer, ``AND2x2`` as the reset gate, and one ``INVx1`` for the inverted enable that both bits of an island share
   * - A bit of a compare or a count (an extra address decode, a wider threshold, one more count bit)
     - ``XOR2x1`` or ``XNOR2x1`` for each bit, ``NOR2x1``, ``NAND2x1`` and ``AO21x1`` for the match or carry chain
   * - A select or gate on a control signal (a qualified valid, a masked request, a forced default)
     - ``NAND2x1``, ``NOR2x1``, ``OR2x2``, ``AOI22x1``, ``OAI21x1``, or an ``AND2x2`` left over
   * - An inverted or delayed signal (a polarity fix, a hold fix on a changed path)
     - ``INVx2`` and ``BUFx2``, and a tie cell for a constant

An island holds two register bits, since a control bit seldom comes alone, and beside them a four-bit equality compare (four ``XOR2x1`` or ``XNOR2x1``, two ``NOR2x1`` and an ``AND2x2``, or the ``NAND2x1`` and an inverter). A count wider than two bits takes the flops of two islands. That is 26 spare cells and three tie cells, all LVT:

.. list-table::
   :header-rows: 1

   * - Master
     - In an island
   * - ``SDFHx1``
     - 2
   * - ``AO22x1``
     - 2
   * - ``AND2x2``
     - 2
   * - ``INVx1``
     - 3
   * - ``XOR2x1``
     - 2
   * - ``XNOR2x1``
     - 2
   * - ``AO21x1``
     - 1
   * - ``NAND2x1``
     - 3
   * - ``NOR2x1``
     - 2
   * - ``OR2x2``
     - 1
   * - ``AOI22x1``
     - 1
   * - ``OAI21x1``
     - 1
   * - ``INVx2``
     - 2
   * - ``BUFx2``
     - 2
   * - ``TIELOx1``
     - 2
   * - ``TIEHIx1``
     - 1

Spread
^^^^^^

A fix takes a signal from where it is to an island and back to its load, so the wire that it can afford sets how far any cell may lie from an island. We allow a one-gate fix 10% of the period at SS, 112 ps, on a path that had that much slack. Synthesis and repair use no cell weaker than ``x1`` (the ``xp`` cells are barred), so the first leg is driven by at least an ``x1`` and the second by the spare. From the kit's SS tables, with the slew of each leg carried into the next input and the kit's signal wire of 0.173 fF and 32.3 ohm a micron, two legs of 39 um and a spare ``NAND2x1`` fill the 112 ps. We allow 38 um.

- Every standard cell must lie within 38 um of an island, counted as the Manhattan distance between the cell's origin and the mean place of the island's cells. Fill, tap and decap cells are not counted.
- The hook places for 34 um in the slice and 36 um at the top, because the tree and repair add cells after it. The top's rows are emptier, so its new cells land nearer their logic.
- In the slice, grid islands stand on a whole number of equal steps of at most 33 um over the rows, half a step in from each edge. A point over a macro, within 5 um of one or within 5 um of the rows' ends gets no island.
- At the top an island stands beside the AHB slave (on ``ahb_clk``), the dispatcher and the grant ports, at the mean place of each one's flops. The spine gets a row of islands on its centre line, at most 48 um apart, since its cells lie at most 12 um off that line. The west column gets a line up its centre, at most 40 um apart, since its rows reach 16 um either side. The top's islands keep 8 um from a slice and from the rows' ends.
- In the slice one more island stands among the configuration registers (``u_config``), at the mean place of its flops, because register fixes land there most often.
- In the slice no island stands within 10 um either side of the clock pin and 40 um up from it. That spot lies mid-band, where the supply comes only sideways from the pins outside the M7 band, and the clock tree's root buffers gather there. With an island among them, the slice's worst static drop read 0.602% (VSS), over its share of 0.6% (run 038).
- Before it is placed, each of these islands moves by up to 12 um to the spot with the most free row (row area less cell area, over about 10 um by 2 um).
- Each cell that no island then reaches gets an island at the free point of a 5 um grid, within reach of it, that reaches the most other such cells, such as beside a macro or in a corner.
- A point closer than 15 um to an earlier island of the same clock gets none. Islands of different clocks are never merged. The grant ports sit close together in the west column, so one island serves several of them.

A deeper fix needs more than the 112 ps. The four-bit compare is about 110 ps deep at SS inside the island, so it needs about 220 ps of slack with its legs, or it registers its result in the island's flops. A fix also loads its source's other paths with the first leg (up to 7 fF and 35 ps from an ``x1``), so the ECO stage times every path through a tapped net and not only the changed one. The top's repair leaves some ``xp33`` and ``xp67`` inverters and NOR and OAI gates, which the slice has none of. A fix whose source is one of them takes its signal from the gate ahead, or accepts a first leg of about 20 um.

In revision 3.3 the slice has 20 islands, 580 cells, 1.1% of its standard cells, every cell within 34.2 um of one, and the top 32 islands, 928 cells, 4.6% of its own cells, every cell within 37.4 um (run 058; revision 3.2 had 30 and 870, revision 3.1 29 and 841, revision 3.0 31 and 899, revision 2.0 21 and 609). The top's logic is a long thin spine and a narrow west column, so the spread, not the mix, sets its share, and its rows are only 8% full. Each island's figures are in the spare-cell report of its level (see Spare-cell report below).

Placement and connection
^^^^^^^^^^^^^^^^^^^^^^^^

- Spares are created by the hook ``flow/spares.tcl`` after global placement and its repair. The hook first legalizes the design, so that the islands are chosen from where the cells will be, then places each island as a block of two rows on free sites, which it marks firm. Detailed placement, before the clock tree, moves the design's cells out of the islands' way, and no later step moves an island. Each level's ``config.mk`` sets the hook's pitch, reach, anchors and chains.
- Each island's 24 spare gates share out over its three tie cells in turn, so none drives more than 19 pins, and the flops' data inputs are tied low. Outputs of spare gates are left open. Gates, tie cells and tie nets are ``dont_touch``, so that repair neither sizes, buffers nor removes them. A fix that needs a constant takes it from a tie cell of its island.
- Spare flops are left free for the tree builder and for repair, which may size them up. Their clock pins are on the root clock net of the domain where they stand (``core_clk``, or ``ahb_clk`` at the AHB slave), so each one gets a clock leaf balanced with the design's registers. A fix then only moves the data input, and leaves the tree as signed off. A tied clock pin would need a new clock wire for every fix, which the tree was not balanced for.
- Spare flops sit in a scan chain, so that a fix keeps full scan without a new link, and the scan shift simulation passes through every spare flop before any fix needs it. An island's two flops go together to one chain of their clock, the least loaded one, after its flop nearest the island. Each chain so takes an even number of spares and keeps the parity of its output. Their enable pins share the scan enable net of that flop. In the slice the 42 spare flops go 12, 10, 10 and 10 to the four chains. At the top the 58 spare flops on ``core_clk`` join chain 32 and the 2 on ``ahb_clk`` chain 33 (see Clocks and resets for the lengths).

A fix is wired as a metal ECO on the routed database of the release, with the stage in ``flow/eco/patch.tcl``. The patch lists, for each spare it uses, the nets to take off its tie net and the nets to connect to its inputs and output, and the stage reroutes those nets alone. A spare flop's data input moves from the tie net to the new logic, and its ``QN`` already drives the next flop of its chain. A functional output that must be cut is disconnected at its load and joined to the spare's output.

Spare-cell report
^^^^^^^^^^^^^^^^^

``scripts/spares.py report`` lists each island of the routed layout, with its place, the instance names and masters of its cells, and the furthest standard cell from any island. Its output for each level is committed in ``doc/generated/`` and is the map that a metal fix starts from. The floorplan check of each level, in CI on the placed slice after detailed placement and on the final layouts of both levels, fails when a level has another number of islands than its settings give, when an island lacks a cell of the mix or spreads more than 20 um from its centre, or when a standard cell lies further than 38 um from every island. It does not check the tie nets, the spare flops' clocks or their chains. Sign-off's clock checks and the floorplan check's own chain trace cover the last two.

XOFF force as a metal fix
-------------------------

Release 2.1 adds ``XOFF_FORCE`` (*Interface and behaviour*, section XOFF force) to release 2.0's routed layouts of both levels in metal alone. No cell is added, removed, moved or resized, fill stays as it is, and the floorplan, pins and clock tree are those signed off for 2.0. The RTL and bench changes are patches in ``eco/xoff_force/``, and the layout edits are ``eco/xoff_force/hqs_slice.tcl`` and ``hqs_top.tcl``, which the stage ``flow/eco/spare_patch.tcl`` applies (``make eco ECO_NAME=xoff_force``).

Slice
^^^^^

In the patched RTL the register is four flops on the ungated core clock. It clears while the slice's registered reset is low, loads ``held_data[3:0]`` on a held register write at word offset 7 on a free register edge, joins the register read mux at that offset, and is ORed into the next state of ``xoff_sample``. The spare flops' clocks are leaves of the ungated tree, which is why the register has no clock gate of its own. On the layout the logic takes 33 cells of four islands: island 0 among the configuration registers, islands 20 and 3 south of it, and island 15 beside the XOFF input registers (``doc/generated/hqs_slice_xoff_force_spares.rst``).

.. list-table::
   :header-rows: 1

   * - Function
     - Spares
     - Inputs taken from the release
   * - ``held_address`` equals 7
     - island 0: the OR2, both NOR2, two NAND2
     - the decode's ``net600`` (bits 13 to 8 zero) and ``_15485_`` (bits 7 to 4 zero), and the QN of ``held_address[3:0]``
   * - Held write on a free register edge
     - island 0: the OAI21 with B tied high, a NAND2, an AND2
     - ``_15021_`` (no free register edge) and ``_15454_`` (a held read on a free register edge)
   * - Write, hold and read strobes
     - island 20: both NOR2, a NAND2, the OAI21 with B tied high
     - the QN of ``reset_n``, ``_15454_``
   * - Bits 1 and 2
     - island 0: both flops, two INV, both AO22; the AO21, and the AOI22 with an INV, for the read data
     - ``held_data[1]`` and ``[2]`` through the release's inverters ``_49453_`` and ``rebuffer243``
   * - Bit 0
     - island 20: a flop, an INV, an AO22, the AO21
     - ``held_data[0]`` through ``_49449_``
   * - Bit 3
     - island 3: a flop, an INV, an AO22, the AO21
     - ``held_data[3]`` through ``_49461_``
   * - XOFF sample
     - island 15: three NAND2 and the OAI21, whose A2 stays tied low
     - the QN of ``xoff_input[0]`` to ``[3]`` and of the force flops

Each bit's next state is ``write & data | hold & bit``, one AO22, and every strobe is a NOR with the reset flop's QN, so all of them are low in reset. The read data takes ``read & bit`` into the ``cfg_rdata`` flop's next state, whose own value is 0 at this offset, so its D pin moves from the release's net to the OR. The XOFF sample takes the NAND of the two inverted outputs, ``xoff_input | xoff_force``, on the two pins of the AO32 ahead of ``xoff_sample`` that the release fed from an inverter. Those four inverters (``_79795_``, ``_79797_``, ``_79799_``, ``_79801_``) stay in place with no load. An OAI21 with B tied high is a NOR2, and with A2 tied low a NAND2, which covers the functions where an island runs out of NOR2 and NAND2. The pins that move and the nets that gain a load are:

- ``cfg_rdata[0]`` to ``[3]``: D moves to the OR of its bit.
- ``_79796_``, ``_79798_``, ``_79800_``, ``_79802_``: A2 and A3 move to the NAND of their bit.
- Loads are added to ``net600``, ``_15485_``, ``_15021_``, ``_15454_``, ``_06973_`` (the QN of ``reset_n``), the QN of ``held_address[3:0]``, ``_12476_``, ``_12480_``, ``net239``, ``_12488_``, the old D nets of ``cfg_rdata[0]`` to ``[3]``, the QN of ``xoff_input[0]`` to ``[3]`` and the four force flops' QN.
- The used spares leave their island's tie nets, and the OAI21s' B pins join their island's tie-high net.

Where the release offers a choice, the inputs come from nets that stay below M5, so that no net with wires on the upper layers needs more than a new branch.

A core reset alone clears the register, since the slice's registered reset holds every strobe low and the next state is then 0. That takes one edge of the reset's five, so the reset's minimum length stands. The AHB reset does not reach the slice. The four flops keep their places in the slice's chains, with their scan enables and scan inputs as placed for 2.0, and their QN goes on to the next flop of the chain as before, so chain lengths and parities are unchanged. Scan shift through every chain is simulated on the patched layout, cut copies included.

Top
^^^

The AHB slave must answer 0x001C with OKAY. The release's decode computes ``_04414_``, the OR of ``ahb_haddr[4:2] == 7`` and ``ahb_haddr[9:5] != 0``, from ``_04413_``, the second term alone, and feeds it to one input of ``_09060_``, the control page's term of the legal decode. The fix moves that input (B2) from ``_04414_`` to ``_04413_``, which admits word 7 of the control page and nothing else. No spare cell is needed. The AO32 that drove ``_04414_`` stays with no load.

Layers and timing
^^^^^^^^^^^^^^^^^

The ECO stage routes only the nets that lost or gained a pin. A net that lost a pin loses its wire and is routed again, because the old wire still reaches that pin. A net that only gained pins keeps its wire, and the router adds the branch. Global routing of the changed nets is held to M2 to M4 (``ECO_SLICE_LAYERS`` and ``ECO_TOP_LAYERS``). Every other net's wire is marked fixed while the detailed router runs, so that the router works around the release's wires rather than ripping them up. Held to M2 and M3 alone, the router rerouted the M5 and M6 runs of one tapped net (``_05425_``), so M4 is the least top layer.

The fix therefore changes M1 to M4 and V1 to V3 at both levels, seven masks. Each ``[frozen]`` table lists the layers that stay as released (V0, V4 to V9, M5 to M9 and the pad layer), and the frozen check holds them.

Every path through a net whose wires changed is reported at SS and FF before and after the fix, with sign-off's parasitics of each layout, in ``doc/generated/hqs_slice_xoff_force_taps.rst`` and ``hqs_top_xoff_force_taps.rst`` (run 044). In the slice the least setup slack through a changed net falls from 127.7 ps to 110.9 ps at SS, through ``held_address[0]`` into the address compare, and the least hold slack is 25.2 ps at FF, on an XOFF input register's output. The nets that lose more than 10 ps of setup now also start the fix's own paths (the compare, the strobes, the read OR and the force flops' scan links into the new gates), which are longer than the release's paths through them. None of these paths is near the slice's worst path, so the slice keeps +38.9 ps at SS and +13.7 ps at FF. At the top the moved pin adds one gate's delay to none of the paths and takes one from the decode, so only hold through ``_04413_`` falls, from 138.2 ps to 121.3 ps at SS.

What it means for the spare plan
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

- Two flops to an island, as planned, put a four-bit register on two islands. The fourth bit went to a third island, because the second flop of island 20 drives a scan link with an M5 run that the router moved when the flop's output gained loads.
- The one AO21 of an island made the second read OR of island 0 an AOI22 with a tied input and an inverter.
- The XOFF gates needed four NAND functions where an island has three NAND2, and the strobes needed more NOR2 than two islands hold. The OAI21 with a tied input served for both.
- The address compare used the release's own partial decodes rather than the island's XOR cells, which would have needed the address bits at their flops.
- The top's fix needed no spare, because its decode already held the term apart.

Power and IR drop
-----------------

The static IR-drop limit is 2% per rail. The drops of the two levels add, so we split it as 0.6% inside a slice and 1.4% at the top, with each SRAM counted at 2 mW (64 macros, 128 mW, an estimate). The full passes measured 0.566% in the slice (VDD, run 020) and 0.950% at the top (VDD, run 026), 1.516% together, so the split stands with 0.034% and 0.450% to spare. After the scan changes they measured 0.560% and 0.954%, 1.514% together (run 030).

- Each slice has M2 rails and M5 and M6 straps. Its M6 supply pins stand only outside its band, so the slice's own drop check includes the lateral run of up to 25.2 um from the pins on each side to the middle of the band.
- The top adds M8 and M9 straps over the whole die and joins them to the slice pins through M7 via stacks outside the bands. M8 and M9 may cross the bands, but no stack goes down through M7 inside them.
- The top's own cells under a band are fed only from the sides. The spine's grid bridges each band with M5 and M6 straps, and the busy FIFOs and spine stages are kept outside the bands.
- The top has M8 and M9 straps of 1.6 um on a 5.4 um pitch for each rail. It is fed at bumps that stand for the chip's, on a 32.4 um square grid with supply and ground alternating, each a 16 um pad over the M9 straps of its net. *Integration notes*, section Power, describes them. The top's 1.4% share is checked under them.

Threshold voltage mix
---------------------

Synthesis maps to LVT cells. SLVT may take at most 28% of the cells, and the repair steps use it only on paths that need it. Each routed run reports the SLVT share. The routed slice has 5.4% SLVT cells (run 020) and the routed top 3.1% (run 021). Run 027 counted 2,761 of 51,279 cells and 469 of 15,367 on the same netlists. After the scan changes the routed slice has 5.1% (2,591 of 51,023) and the top 10.1% (1,485 of 14,700), run 029.

Trial figures
-------------

The first plan sized the block from the kit's macro LEF sizes and estimated instance counts. The trial syntheses and layouts replaced those estimates as below, and the frozen design's figures are given in the sections above. The slice came out 1.7 times the estimate, for the per-subscriber flops named in Levels and names, so the outline and the die were derived again with the same rules.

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
   * - West pins
     - about 212 um of edge, on M4 and M6
     - 86.3 um of edge, on M4
     - 021
   * - Bump feed points of the top
     - 50 um grid for each rail, the two rails offset by 25 um
     - 32.4 um square grid, rails alternating, 16 um pads
     - 007

The slice's utilization was 2.4 points over the 53% that sized its outline, because the RTL grew after the first synthesis.
