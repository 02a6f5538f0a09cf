Design review
=============

Before design work the architecture was reviewed against the requirements by reading and arithmetic, without tools. A second review of the plan followed, and then *Interface and behaviour* was worked through the same way, with concrete cases for area and pins against the floorplan, timing budgets, clock and power plans and the design's own hazards. Each row below is a fault shown by a failing case. Rows 1 to 10 come from the review of the architecture, 11 to 15 from the second review, and 16 to 26 from the review of the interface. No requirement was eased.

Where a row is covered by the layout or sign-off flow, the step is named instead of a bench run. Rows marked open still need a change to the specification or the floorplan. Rows 27 to 32 review the changes that the trial layouts and the RTL made to the architecture, and rows 33 to 37 the scan changes after RTL freeze (placeholder registers removed, the top's ``core_clk`` flops shared over the chains, the scan enable timed in ``shift``). Rows 41 to 50 come from a review of the plan's section Spare cells for revision 2.0, by a reviewer who had no part in it and read only the requirements and the plan. Rows 51 to 56 come from a review of the specification's section XOFF force and the plan's section XOFF force as a metal fix for release 2.1, by a reviewer who had no part in them, worked through with a directed simulation of the patched RTL. Rows 57 to 67 come from a review of revision 3.0's enqueue path (twelve-entry head-update FIFOs) and of the AHB slave's answer to transfers during its reset, by a reviewer who had no part in them, worked through with the cycle model of the enqueue path, a variant of it and a directed simulation of the AHB slave and the crossing. Rows 69 to 79 come from a review of revision 3.1's credit hold, which spares a slice that holds a reserve, by a reviewer who had no part in it, worked through with the cycle model, a variant of it with per-slice queue counts, heads that cannot be granted and held installs, and a directed simulation of the spine stage. Rows 80 to 89 come from a review of a first draft of a narrower credit hold, which holds a slice only while its messages stall a port or other slices lose their reserve, by a reviewer who had no part in it, worked through with the cycle model and a variant of it; the draft is not released (run 055). Rows 90 to 107 come from a review of revision 3.3's credit hold by a reviewer who had no part in it, worked through with the cycle model, the model of revision 3.2 and a variant of it with mixed and switched port choices, a falling load, heads that cannot be granted and a movable burst, without an RTL run. The reviewed version pressed a slice below 96 heads without a port change and compared the port pins directly; the rows say what changed after the review.

.. list-table::
   :header-rows: 1
   :widths: 3 30 6 30 16

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - Shallow queues send a new-head and an empty message for every packet, 4.76 G/s against the 2.68 G/s of three ports, so the block stops near 56% of 1.6 Tb/s.
     - High
     - A grant clears the backlog bit and there is no empty message, so each packet costs one message (2.38 of 2.68 G/s).
     - ``tb/hqs_tb.sv +test=workload``
   * - 2
     - All backlog in subscribers 0 to 15 (one group). After each grant nothing is found outside the group, so every second frame is idle (148.8 Mpps).
     - High
     - Two candidates are precomputed (best outside the group, best inside it other than the current subscriber), and C0 picks among three.
     - ``tb/hqs_tb.sv +test=one_group``, trial synthesis at ``GROUPS`` 8 and 32
   * - 3
     - A decision reads subscriber 37 at E1, configuration writes its mask at E2, and the decision writes the old word back at E0 after the master has had OKAY.
     - Medium
     - Configuration is held in a register, merged into the write of a decision in flight, and otherwise written on a free edge of the bank.
     - ``tb/hqs_tb.sv +test=config_race``
   * - 4
     - One configuration write every five frames on the head-charge unit's edge cuts head updates to 0.8 a frame, so a busy slice grants at 238 Mpps and its full FIFO stalls the enqueue ports.
     - Medium
     - Configuration uses the bank that neither the decision nor the head-charge unit uses on that edge, which leaves three free bank edges a frame.
     - ``tb/hqs_tb.sv +test=workload`` with configuration traffic
   * - 5
     - Registered ready cannot depend on the slice, so 256 heads for one slice drain at one a frame and hold up the other seven slices for 768 cycles.
     - Medium
     - Per-slice credits in the dispatcher, and input buffers that forward any entry whose slice has credit, keeping order for each slice.
     - ``tb/hqs_tb.sv +test=backpressure``
   * - 6
     - A subscriber idle for 10 ms returns with a 24-bit time that reads 8.8 ms ahead, and it is never served.
     - Medium
     - Two age bits per subscriber in flops, advanced every 2^22 cycles and cleared by each write.
     - ``tb/hqs_slice_tb.sv +test=age`` (the long bench, ``make long-bench``)
   * - 7
     - At SLOT = 3 a subscriber past the 512-cycle horizon is checked again every 171 frames, more than the 0.018% headroom.
     - Medium
     - Lap counts in flops. The service decrements them and writes the slot back, merged with insertions made in between.
     - ``tb/hqs_slice_tb.sv +test=horizon``, ``tb/hqs_tb.sv +test=calendar``
   * - 8
     - Core reset alone. A held AHB write reaches slice 0 about 7 cycles after the reset ends, and the store clear erases that word about 66 cycles later.
     - Medium
     - Slices report ready after their clear, and the core side of the crossing holds its acknowledge until all eight have.
     - ``tb/hqs_tb.sv +test=reset_core``
   * - 9
     - The macro pin edges add up to 300 um against 262 um of flank on a 106 um by 131 um slice.
     - High
     - Queue store two by two on the west flank with a pin channel, profile and subscriber banks on the east flank, calendar across the far end, all drawn at LEF sizes before freeze.
     - Slice floorplan check and the sign-off placement and macros checks, runs 009 and 017
   * - 10
     - The M7 band covers the middle 37% of each slice where no via stack can land, but the slice's drop check fed every M6 pin and hid about 0.2% of drop.
     - Medium
     - Slice supply pins only outside the band, and the limit split as 0.6% in the slice and 1.4% at the top, checked at the first full pass.
     - Sign-off IR check of the slice (run 017) and of the top fed at its bumps (run 019)
   * - 11
     - An insertion into the slot under service, read but not yet written back, is released a full lap (64 P) late. The same happens when a decision counts from a service whose slot read falls between the decision and its insertion write, with d = 64.
     - Medium
     - An insertion counts from the first service whose slot read edge is later than the insertion's write edge. A release slot read then comes at most P plus six cycles after the eligibility time, because the insertion is written in the second frame after its decision's frame.
     - ``tb/hqs_tb.sv +test=calendar``
   * - 12
     - XOFF applied only in the queue choice. Subscribers whose only backlog is in the stopped class still win selection, each such decision finds no queue and spends its frame, and the port can stall.
     - High
     - Backlog is masked with the decision's XOFF sample before the summaries, so a stopped queue never makes its subscriber, group or port look requesting.
     - ``tb/hqs_tb.sv +test=xoff``
   * - 13
     - At the slowest increment a 2,047-byte head costs 8.38 M cycles (23 bits), which with an 11-bit wire length and 8-bit deficit needs 42 bits in a 32-bit queue word.
     - High
     - The charge is stored as a 9-bit mantissa and 4-bit exponent, rounded up (less than 0.4% over), beside an 11-bit wire length and 8-bit deficit.
     - ``tb/hqs_slice_tb.sv +test=charge`` and the long bench's ``+test=age`` with the slowest profile
   * - 14
     - All traffic on subscribers 0 to 127 of one slice, so the decision and the head-charge unit use bank 0 on every edge. A write to idle subscriber 5 never finds a free edge and the AHB transfer waits forever.
     - Medium
     - After four frames without a free edge the head-charge unit holds its next subscriber read for one frame. That spends one head update per such write, which the issue budget allows for configuration.
     - ``tb/hqs_tb.sv +test=config_race``
   * - 15
     - A subscriber granted a large charge just before an age tick reaches age 2 while its stored time is still ahead, and replacing it with ``now`` forgives the debt.
     - Medium
     - At age 2 a time less than 2^22 ahead is kept, at age 3 it is replaced, the age saturates, and stored times stay under 2^23 ahead.
     - ``tb/hqs_slice_tb.sv +test=age`` (the long bench, ``make long-bench``)
   * - 16
     - Queues 0 and 1 of one subscriber backlogged with equal quanta. The served queue's deficit is refilled while the waiting one stays at 0, ties go to queue 0, and queue 1 is granted only while queue 0 waits for its next head.
     - High
     - A charge that goes negative starts a new round, which adds every queue's quantum.
     - ``tb/hqs_slice_tb.sv +test=weights``
   * - 17
     - Quanta of 32 and 16 units with 1,500-byte packets on both queues. Every charge goes below zero and the clamp at 0 drops the debt, so the queues alternate 1:1 instead of 2:1. The clamp at 255 also skews quanta of 192 and 248 units by 15% with 2,047-byte packets.
     - Medium
     - The deficit is a signed 8-bit number that keeps its debt down to -128 units and is limited to 127 above. Shares follow the quanta when every quantum lies between the largest wire length in 16-byte units and 128 minus that length, which the specification states with what happens beyond it.
     - ``tb/hqs_slice_tb.sv +test=weights``
   * - 18
     - A decision's candidates are computed in C1 and C2 of the frame before its C0, so an XOFF sample taken in C0 cannot mask them. A subscriber whose only backlog is in the class stopped at that edge is chosen and has no queue.
     - Medium
     - One sample per frame, taken before the decision's candidates are computed, masks both the selection and the queue choice. The 16-cycle XOFF bounds still hold by our count (10 cycles to the last grant, 13 to the first after release).
     - ``tb/hqs_tb.sv +test=xoff``
   * - 19
     - Under the load of row 14, a read of ``SUB[5]`` never finds a free bank edge and the AHB transfer waits forever.
     - Medium
     - Reads of ``SUB[s]`` use the four-frame rule of writes.
     - ``tb/hqs_tb.sv +test=config_race``
   * - 20
     - SLOT written from 12 to 3 at service 1,000. The next service was due at cycle 8,008, long past, so services run every other frame to catch up and release subscribers before their eligibility times.
     - Medium
     - SLOT may be written only while no subscriber waits in the calendar, and release times after any other write are not specified.
     - ``tb/hqs_tb.sv +test=calendar``
   * - 21
     - A class is released while 13 other subscribers of equal priority request. Round robin serves them first, so the released queue waits about 39 cycles against a 16-cycle bound.
     - Low
     - The release bound applies when no other queue of the port requests.
     - ``tb/hqs_tb.sv +test=xoff``
   * - 22
     - Port 0 keeps its input buffer full of heads for slice 3 while port 1 holds one head for slice 3. Where the order between ports is free, a dispatcher that favours port 0 holds the port-1 head as long as port 0 sends, and its queue is never granted.
     - Medium
     - Ports take turns when a slice has fewer free entries than waiting messages, so no port waits for another for more than two of its messages. The dispatcher keeps acceptance order for each slice, which meets this.
     - ``tb/hqs_tb.sv +test=backpressure``
   * - 23
     - Core reset alone while subscriber 3, queue 0 has a head accepted and not granted. The reset clears the FIFO and the stores, the traffic manager never resends a head that was not granted, and the queue is never granted again.
     - Medium
     - After ``core_rst_n`` the traffic manager treats every head as dropped and resends the head of each non-empty queue once ``enqN_ready`` rises. The reset table of the specification and the integration notes state it.
     - ``tb/hqs_tb.sv +test=reset_core``
   * - 24
     - SLOT = 12, ``tau`` below P or a peak shift of 0, and a 1 Gb/s subscriber with 1,500-byte packets. Each release slot read comes up to P + 6 cycles after the eligibility time and the bucket restarts from the decision, so the subscriber gets as little as 72% of its rate.
     - Medium
     - The specification states that the sustained rate is met only where ``tau`` is larger than ``P``, and that the peak rate is an upper bound.
     - ``tb/hqs_slice_tb.sv +test=rate``
   * - 25
     - If a calendar release reaches the summary flops only at the next frame edge, the decision comes a frame later and the grant is sampled exactly 12 cycles after the slot read, so one more register on the grant path breaks the limit.
     - Low
     - The slice raises ``gnt_valid`` 6 edges after the slot read and the top adds 2 stages, so the grant is sampled 9 edges after the slot read, which leaves 3 cycles of the 12.
     - ``tb/hqs_tb.sv +test=latency``
   * - 26
     - The M7 bands cross the spine, where each slice's FIFO would sit beside the middle of its slice. No via stack lands there, so the busiest spine cells are fed from 19.6 um away, which the top's 1.4% share did not count.
     - Low
     - Open. The FIFO, the spine stage and the slice pins they serve are placed outside the band, and the spine grid bridges each band with M5 and M6 straps.
     - Sign-off IR check of the top, run 019
   * - 27
     - The first synthesis of the slice gave 45,641 cells and 6,153 um2 of cells against the planned 26,000 and 3,300, so at 53% the 106 by 131 um outline and the 470 by 292 um die cannot hold it.
     - High
     - The slice outline is derived again from its synthesized area at 53% (130.4 by 160.7 um), and the die from it (569.5 by 347.5 um, 1.64:1), with 4.4 um channels and a 24 um spine. The M7 bands grow with the die to 47.5 um.
     - Runs 001, 009 and 011 in ``runs/``
   * - 28
     - The calendar turned across the far end puts its 521 pins on M4 running the wrong way, and the router finds no access point for any of them.
     - High
     - The calendar stands upright in the north-east corner with its pins facing west toward the logic, and the flanks are lowered below it.
     - Runs 008 and 009 in ``runs/``
   * - 29
     - Delivery in acceptance order lets only the oldest message of a slice leave the input buffers in a cycle, so the head-update FIFO takes one write a cycle, not three as the architecture draws it.
     - Low
     - None needed. A slice takes one head update per frame of three cycles, so one write a cycle keeps every FIFO fed and the issue rate is unchanged.
     - ``tb/hqs_tb.sv +test=workload`` and ``+test=backpressure``
   * - 30
     - The decision's bucket test needs ``tau`` and the peak shift, but the edge table gives the decision no profile read.
     - Medium
     - The head-charge unit copies ``tau`` and the peak shift into per-subscriber flops at each head update (about 4,200 cells). A profile or ``SUB`` change reaches them at the subscriber's next head update, which the specification states.
     - ``tb/hqs_slice_tb.sv +test=shaper`` and ``+test=config``
   * - 31
     - XOFF must mask the candidates, which are computed in the frame before the decision.
     - Low
     - XOFF is sampled at the E1 edge of the frame that computes the candidates, and that sample masks the candidates and the queue choice. The bench measures the reaction time against the 16-cycle bound.
     - ``tb/hqs_tb.sv +test=xoff``
   * - 32
     - The layout first cut the slice's scan enable with a false path, which left 3,000 scan enable pins untimed, and then with a multicycle path that had no proof.
     - Low
     - The layout times the scan enable with its port budget. Sign-off holds it low in ``func`` and times it against the shift clock in ``shift``.
     - Runs 003 and 009 in ``runs/``
   * - 33
     - The integration notes let ``scan_en`` change anywhere in the first half of a shift cycle, but its least input delay counts from the mean register clock arrival (about 0.3 ns at FF and 0.5 ns at SS). Lowered on the last shift edge, it reaches a dispatcher flop before that flop's clock, which then takes functional data. With ``ahb_clk`` a quarter period behind, chain 33 loses its last shift too.
     - High
     - The notes state that both clocks rise together at their pins and give the windows that the shift constraints time: ``scan_en`` and ``scan_in`` change from 0.5 ns to 5.0 ns after the edge, and ``scan_out`` is valid from 5.5 ns.
     - Sign-off's ``shift`` mode, run 029
   * - 34
     - A capture that pulses both clocks lets the AHB side's request registers send their new value about 0.2 ns before the crossing's 47 core flops are clocked at FF, so those flops may take it where the pattern expects the loaded one. Sign-off passes this, because the shift mode removes hold between the clocks.
     - Medium
     - A capture pulses one clock alone, which the plan, *Interface and behaviour* and the integration notes now state. Capture is then timed within each clock.
     - Open: no capture simulation with delays exists
   * - 35
     - The integration notes cited sign-off and clock figures from the layout before the scan changes (2,975 and 96 top registers, run 027), while the chains come from the new layout.
     - Medium
     - The changed design is signed off again from a clean checkout and its figures replace the older ones.
     - Run 029
   * - 36
     - The plan's one-chain comparison counted the removed placeholder register (2,975 cycles, 29.8 us).
     - Low
     - 2,974 cycles and 29.7 us. The 48% stands.
     - Arithmetic
   * - 37
     - *Interface and behaviour* said that ``scan_in`` reaches the clock gates' test enables, but it has no load in the RTL.
     - Low
     - ``scan_in`` has no load in the RTL, and ``scan_en`` reaches only the test enables.
     - The functional bench's scan check on the RTL
   * - 38
     - Release 1.1, ``GRANTS``: the released top bench still expects ERROR at 0x0018 (its ``config_race`` case), so the patched RTL fails it, and no bench reads ``GRANTS``.
     - Medium
     - The ECO's bench patch moves the ERROR check to 0x001C and adds ``grants`` cases to both benches: reads against the bench's own grant count, a read in a grant's cycle, reads with the port's buffer full, a write, and both resets.
     - The ECO's bench runs in sign-off of ``hqs_slice_eco`` and ``hqs_top_eco``
   * - 39
     - Release 1.1, ``GRANTS``: the 32 new flops lengthen the chains that release 1.0 states (2,033 and 2,034 flops at the top, 2,034 shift cycles), and an odd split would invert a chain's ``scan_out`` against release 1.0.
     - Medium
     - The ECO splices exactly 8 new flops into each of the four chains of every slice, so the chains keep their parity and balance. The integration notes and the plan give the new lengths.
     - The scan shift simulations of both ECO levels
   * - 40
     - Release 1.1, ``GRANTS``: the specification said that the count steps in the cycle in which the grant word enters the port's grant buffer. The word enters that buffer one cycle later, after the spine stage.
     - Low
     - The text says that the count steps one cycle before the word enters the buffer.
     - Reading of the RTL of the spine stage and the grant port
   * - 41
     - Spare cells: on a 30 um grid started 15 um in, with points over macros dropped, cells in the corners, west of the calendar and in the channel between the queue-store columns lie 41 to 52 um from every island, beyond the 40 um limit.
     - High
     - The grid fits equal steps half a step from each edge, and each cell that no island reaches gets an island at the free point of a 5 um grid within reach of it that reaches the most such cells. The hook stops the flow while any cell is out of reach.
     - The spare hook in the placement run and the floorplan check on the placed and routed slice
   * - 42
     - Spare cells: the CI flow ends at global placement, before the spares exist, so a check of them on the placed design fails or cannot run.
     - High
     - None needed. The CI flow runs through detailed placement (the placed slice is written after it), which legalizes the spares, and the check reads that layout.
     - ``make ci`` (floorplan check and its fault case)
   * - 43
     - Spare cells: the 40 um reach took an ``x1`` driver and left out the slew that each leg carries into the next input; two 40 um legs then cost 114 ps against the 112 ps allowed.
     - Medium
     - The reach is 38 um, from the kit's tables with slew. The slice's synthesis and repair use no cell weaker than ``x1``, so there the first leg's driver is at least that. The top's repair leaves some ``xp`` cells, and a fix from one of them takes its signal from the gate ahead or keeps its first leg to about 20 um. The hook places for 34 um in the slice and 36 um at the top, since the tree and repair add cells after it.
     - Floorplan check (38 um), arithmetic in the plan
   * - 44
     - Spare cells: a four-bit compare from one island is about 110 ps deep at SS, so with its legs it needs about twice the 112 ps from which the reach was derived.
     - Medium
     - The plan states the allowance per kind of fix: 112 ps covers one spare gate, a compare needs about 220 ps of slack or registers its result in the island.
     - The plan's Spare cells section
   * - 45
     - Spare cells: the mix could not build its own register bit. The ``AO22x1`` hold multiplexer needs the inverted enable, and a flop without reset needs a reset gate, or the bit is unknown after reset.
     - Medium
     - An island holds three ``INVx1``, two ``AND2x2`` as reset gates and two ``XNOR2x1``, so two bits and a four-bit compare fit. A count wider than two bits takes two islands.
     - Floorplan check of the mix on every island
   * - 46
     - Spare cells: they serve no function of the frozen design, against the rule that every cell serves the function, and the plan gave no reason for them.
     - Medium
     - The plan gives the reason (a fix after the base layers are frozen for the chip) and the run records count spares apart from the design's cells.
     - The plan's Spare cells section, run records
   * - 47
     - Spare cells: the counts and shares were estimates that the query does not give (16 slice grid islands, not about 17; the top's spine alone takes 18 at 30 um), and the 15 um merge could fold the AHB slave's ``ahb_clk`` island into a ``core_clk`` one.
     - Medium
     - The counts come from the placed query and are held by the floorplan check (21 in the slice, 30 at the top). Islands of different clocks are never merged. The spine's row has its own pitch of 48 um, from the 12 um half-height of the spine and the 36 um reach, and the west column a line at 40 um.
     - Floorplan check of the island count
   * - 48
     - Spare cells: splicing each spare flop after its nearest chain flop cannot also keep the chains within one of each other, and at the top the nearest flops are in the slice chains' tails, not in chain 32.
     - Low
     - An island's two flops go together to the least loaded chain of their clock, after its nearest flop on the same clock net. Each chain takes an even number, so its output keeps its parity. The top's spare flops join chains 32 and 33 only.
     - Floorplan chain check, scan shift simulations of both levels
   * - 49
     - Spare cells: with one interior island removed every cell is still within reach, so only the count catches it, and the check does not look at ties, clocks or chains.
     - Low
     - The check holds the exact count, the mix of each island and its spread. The spare flops' chains are in the floorplan check's own chain trace, and their clocks in sign-off's clock checks. Tie nets are not checked.
     - ``make floorplan-check-faults`` (one island removed, the check fails)
   * - 50
     - Spare cells: one ``TIELOx1`` tied 46 pins of an island, which the kit gives no capacitance limit for, and a fix needing a constant 1 had to spend an inverter.
     - Low
     - Each island has two ``TIELOx1`` and one ``TIEHIx1``, and its gates share out over them, at most 19 pins each.
     - Floorplan check of the mix
   * - 51
     - XOFF force: a core reset does not always clear the register. A write that the slice performs just before the reset takes effect has its acknowledge cut off in the crossing, which then repeats the write after the store clear, so a read of 0x001C returns the written value.
     - Medium
     - The specification's Resets section and its XOFF force section say that a write whose OKAY comes after the core reset took effect may leave the written value, for this register as for every other, and that software writes the register again after a core reset.
     - Top bench ``xoff_force``, core reset case, which accepts either value in that window
   * - 52
     - XOFF force: the change had no bench case, ``+test=xoff_force`` stopped both benches as an unknown test, and the goals on the count of force checks were 0.
     - High
     - The patched benches of both levels hold the ``xoff_force`` cases, and each ECO configuration's goal holds their exact count.
     - Sign-off ``bench`` and ``goals`` of ``hqs_slice_eco`` and ``hqs_top_eco``
   * - 53
     - XOFF force: the first metal patch ripped up every net that gained a load, so it changed M5 and M6 and four nets outside the fix, while the ``[frozen]`` tables held no layer.
     - Medium
     - The stage keeps the wires of nets that only gain pins and fixes every other net's wire while the detailed router runs. The patch takes its inputs from nets below M5 wherever it can, and the fourth bit moved to an island whose flop drives a short scan link. The tables hold V0, V4 to V9, M5 to M9 and the pad layer.
     - Sign-off ``frozen`` of both ECO configurations
   * - 54
     - XOFF force: the release bound fails for a queue whose port has a negative credit (no grant within 100 cycles against 18), and the XOFF section's own release bound has the same gap.
     - Low
     - Both release bounds now hold only while the subscriber, its group and the port are eligible and the slice holds a grant credit.
     - Slice and top bench ``xoff_force`` release checks, which run with credits present
   * - 55
     - The committed spare-cell map of the slice showed 22 islands at other places, not release 2.0's 21, so the plan's islands could not be found from it.
     - Low
     - Both maps are generated again from release 2.0's routed layouts, and the patched layouts get maps of their own with the used spares marked.
     - ``doc/generated`` spare-cell maps and their generator
   * - 56
     - XOFF force: the plan cited a timing table that no target wrote, and the table would have left out the nets that the router changed beside the fix.
     - Low
     - ``make eco-taps`` writes one table for each level from every net whose wires changed, and the plan cites those files.
     - ``doc/generated`` tap tables
   * - 57
     - Enqueue path: 64 new heads for slice 0 at once in mid-saturation, port chosen at random, twelve-entry FIFOs. The input buffers fill with slice 0's messages, the other slices' FIFOs run dry, and each dry frame costs an installed head. All eight reserves are spent within about 20,000 cycles and the block stays at 0.74 to 0.95 of a grant a frame. A deeper FIFO only shrinks the loss.
     - High
     - The spine stage keeps up to two of a slice's returned grant credits while its FIFO is backed up, so the slice installs more heads than it grants until the waiting heads are installed. From revision 3.1 it does so only for a slice with a short reserve or during a recovery (rows 69 to 79). In the cycle model the burst case ends at 1,000 grants a window with 175 to 247 heads installed.
     - ``scripts/enqueue_model.py --burst 64``; top bench ``workload``
   * - 58
     - Enqueue path: after a core reset under full load the traffic manager resends every head, installs equal grants, and the reserve stays at 0. With the port chosen at random the block stays at 0.93 a frame, and grants follow the arrival order of heads.
     - High
     - The credit hold of row 57 rebuilds the reserve after the reset (model: last window 1,000, 180 to 183 heads installed). The specification states the hold, its marks and its effect on the grant rate while it lasts, with the model's figures.
     - ``scripts/enqueue_model.py --reserve 0``
   * - 59
     - A configuration write that finds no free bank edge for four frames holds a head update (row 14), which costs an installed head for good. One such hold every 30 frames on a saturated slice spends its reserve.
     - Medium
     - A held head update leaves its message in the FIFO. From revision 3.1 a slice that keeps a reserve is not held for it, and the heads so delayed wait until another slice misses a frame and a recovery drains them (row 72).
     - ``scripts/enqueue_model.py --install-hold 30``; open: no bench run holds head updates on a saturated slice
   * - 60
     - Port chosen by slice modulo 3 puts slices 0, 3 and 6 on port 0, one message a cycle, so that port runs at 100% with no slack, and the specification named that choice as safe.
     - Medium
     - The specification gives the ports' load and says that a choice that puts more than one message a cycle on one port leaves it no slack. Choice by slice is no longer named.
     - Specification, Ordering at the enqueue ports
   * - 61
     - The cycle model starts with full reserves and an empty traffic manager, times a head as grantable 6 cycles after its pop (about 12 in the RTL), and left out bursts, holds and the dry frames that a full reserve hides.
     - Medium
     - The model reports the last window and the installed heads at the end, and runs the cases of rows 57 and 58. The plan states its timing assumptions, and the figure of the design comes from the top bench.
     - ``scripts/enqueue_model.py``; top bench ``workload``
   * - 62
     - Ordering at the enqueue ports said that no port waits for another for more than two of its messages. The dispatcher forwards each slice's messages in order of acceptance, so a message can wait for four from each other port.
     - Low
     - The specification says that a message waits only for those accepted before it, at most four from each other port.
     - ``tb/hqs_tb.sv +test=backpressure``
   * - 63
     - The twelve-entry FIFOs add about 1,600 flops to the top. With 32 top flops after each slice chain, chain 32 would grow from 2,008 to about 3,600 flops, and the shift time of every pattern with it.
     - Medium
     - 80 of the top's flops follow each slice chain, so the 33 core chains stay near 2,100 flops.
     - ``make top-scan-sim``
   * - 64
     - The reference model's dispatcher had eight-entry FIFOs and kept order per port, which is neither the RTL's depth nor its order rule.
     - Low
     - Open: the reference model is not used for the enqueue path's figures, which come from the bench and the cycle model.
     - None
   * - 65
     - AHB slave: a flop without reset that follows the data phase would, on a single-slave bus, keep a power-up or scan value of 1 through the reset and answer an idle bus with ERROR after it.
     - Medium
     - The flop is gone. In reset the slave answers each transfer with the two-cycle ERROR at once, gives idle cycles a zero-wait OKAY, and ends a transfer that the reset cuts off with ERROR.
     - ``tb/hqs_tb.sv +test=reset_ahb`` and ``+test=reset_both``
   * - 66
     - AHB slave: a reset that takes effect in the first cycle of an ERROR response dropped ``ahb_hresp`` back to OKAY with ``ahb_hreadyout`` low, and gave a fresh ERROR after the reset.
     - Low
     - The ERROR response runs on through the reset, so it always takes two cycles.
     - ``tb/hqs_tb.sv +test=reset_ahb``
   * - 67
     - AHB slave: on a bus with other slaves, an address phase to the block during ``ahb_rst_n`` stalled the whole bus until the reset ended, so a block held in reset hung the bus.
     - Low
     - The slave answers in reset (row 65), so no transfer waits for the reset to end.
     - ``tb/hqs_tb.sv +test=reset_ahb``
   * - 68
     - Credit hold: it acts on the FIFO's fill alone, so a slice that still holds its reserve also loses up to one frame in three while a burst of heads drains, for example the catch-up after every class of ports 0 to 3 was held by XOFF (15 or 16 frames lost in 240 cycles in a trial of the top bench).
     - Medium
     - Revision 3.1 counts each slice's heads in its spine stage and holds a slice with 32 heads or more only during a recovery. A burst or a bunching of messages no longer costs a slice with a reserve a frame unless another slice misses one.
     - Top bench ``workload`` (see *Verification*)
   * - 69
     - Credit hold of revision 3.1 as first drafted (only a short slice with a backed-up FIFO starts the recovery): 48 queues a slice, 64 new heads for slice 0 by hash. Slice 0 keeps 44 heads and is never held, its waiting heads never drain, and the other slices' heads queue behind them at the ports. Their FIFOs stay nearly empty, so none backs up and no recovery starts: 12,959 frames lost over 45,000 cycles, last window 857, for good. The hold on fill alone lost 394.
     - High
     - A slice that lets a frame pass with a grant credit, an empty FIFO and a grant within the last 31 cycles, while another FIFO holds 10 messages, also starts a recovery. Model: 411 to 498 frames lost at hash, first port free or random, full rate from cycle 9,000.
     - ``scripts/enqueue_model.py --queues 48 --burst 64``; not in the top bench, whose cases have 192 queues a slice
   * - 70
     - The count includes heads that cannot be granted (a class under XOFF or ``XOFF_FORCE``, subscribers waiting in the calendar). With 40 such heads in every slice and 64 new heads for slice 0 at a random port, every count stays at 40 or more, no slice is short, and the block loses 6,761 frames for good.
     - High
     - The missed-frame start of row 69 covers it: the review's variant of the model then loses 2,587 frames and returns to full rate. The hold on fill alone lost 463.
     - The review's variant of the model only; the committed model has no heads that cannot be granted
   * - 71
     - 64 new heads for slice 0 at a random port: the hold loses 1,714 to 2,103 frames, spread over the slices, until a recovery has drained slice 0's waiting heads, where the hold on fill alone lost 463 to 544, all on slice 0.
     - High
     - None. Holding slice 0 at once would cost a slice with a reserve a third of its frames at any port choice. The plan's table gives both rules' figures.
     - ``scripts/enqueue_model.py --burst 64 --fill-only``
   * - 72
     - Configuration holds of head updates (row 59), one every 30 frames on slice 0: each leaves a head waiting until a recovery, and the recoveries cost 5,606 to 6,273 frames over 60,000 cycles on every slice, where the hold on fill alone cost 632 to 635 on slice 0.
     - Medium
     - Open. The specification states that waiting heads cost frames once another slice misses one.
     - ``scripts/enqueue_model.py --install-hold 30``
   * - 73
     - One slice starting with no reserve while the others hold 192 heads: its recovery holds the others' backed-up FIFOs, which lose 113 to 178 frames each, where no hold at all loses none by hash.
     - Medium
     - None. The block cannot tell a hashed port choice from a random one, where the hold is needed. The specification states that a recovery holds every backed-up FIFO.
     - The review's variant of the model
   * - 74
     - A slice with fewer than about 42 queues holds fewer than 32 heads when its FIFO fills to 10, so a burst holds it at any port choice: 24 queues and 16 new heads by hash lose 13 frames with 20 heads installed.
     - Medium
     - None. The specification states the case.
     - The review's variant of the model
   * - 75
     - The reset figures left out the first 3,000 cycles after the reset, which hold 189 to 329 grants a slice.
     - Low
     - The specification and the plan give the first window.
     - ``scripts/enqueue_model.py --reserve 0`` (first window)
   * - 76
     - The count trusted the traffic manager's contract: one grant more than the pops wrapped it from 0 to 2,047, after which the slice read as never short.
     - Low
     - The count saturates at 0 and 2,047.
     - Review only
   * - 77
     - The recovery's end was stated as 128 cycles without a backed-up FIFO, where the RTL ended it after 127 cycles of its quiet count.
     - Low
     - The RTL ends the recovery 128 cycles after its registered copy of the FIFOs' backlog falls, and the documents give that.
     - Review only
   * - 78
     - The integration notes, the verification notes, the README and rows 57 to 59 still described the hold on fill alone, and the new flops change the scan chain lengths.
     - Low
     - Updated, and the chain lengths are taken from the revision's scan shift simulation.
     - Review only; top scan shift simulation
   * - 79
     - The plan said the model's credit loop of 7 cycles is longer than the RTL's, which is also 7, and did not list what the model leaves out.
     - Low
     - The plan gives the model's timing against the RTL's and what it leaves out.
     - Review only
   * - 80
     - A victim slice that never held 32 heads never starts a recovery (first draft of the narrower hold). Slice 7 with 8, 16, 24 or 30 queues, 64 single-packet heads for slice 0 by hash: slice 0 keeps 148 heads and is never held, slice 7's messages wait behind slice 0's at the ports, and it gives 174 to 667 grants a window to cycle 60,000. Revision 3.1's rule is back at full rate by cycle 9,000.
     - High
     - Closed. A slice that finds its FIFO empty when it installs while it holds 8 heads fewer than it has held starves, and a starving slice below the mark is pressed, so the backed-up slice whose heads hold up its messages is held. In the cycle model slice 7 with 8 or 24 queues behind slice 0's heads by hash gives 839 and 907 grants in the burst window and 1,000 after it (run 058). A slice that never held 8 heads more than it holds, as one with two queues, is not helped, by the specification's rule (row 91).
     - Cycle model (run 058); ``burst_mix`` checks that a slice with two queues costs no hold
   * - 81
     - The flag that a slice has held 32 heads never clears, so a slice loaded once and then run on two queues starts recoveries whenever a FIFO is backed up, as revision 3.1's missed-frame start did (333 to 336 frames of slices 0 to 6).
     - High
     - Open. The highest count clears only at a core reset, so a slice whose queues are cut from many to few starves whenever its FIFO runs empty, and holds the slices whose heads wait ahead of its messages (row 96).
     - Review's variant of the model only
   * - 82
     - The heads count includes heads held by XOFF, so a slice whose grantable heads are spent looks full: 144 heads under XOFF and 48 backlogged queues of one class at a random port lose 835 to 1,496 frames with no recovery.
     - High
     - Open. Heads held by XOFF or a shaper still count, so such a slice is never pressed (row 95). Counting heads per class was not built.
     - Review's variant of the model only
   * - 83
     - At a random port the draft misses the bar of no window below 923: 7 of 20 seeds with single-packet heads and 17 of 20 with backlogged new queues, worst 885 and 875; the fill rule gives 919 to 940 and 901 to 929.
     - High
     - Closed for the specification's case. The raised mark while queues move between ports starts the recovery while the heads left waiting are few. The top bench's ``burst_random`` gives no window below 931 and every last window at 1,000 over seeds 1 to 6 and 10 at ``GROUPS`` 8 and 32 (run 058). The cycle model, whose frames run in lockstep, still falls below 923 on some seeds (row 90).
     - ``burst_random`` (``make top-bursts``)
   * - 84
     - A drift start on the sum of heads cannot tell ending traffic from waiting heads: a slowly falling load on four slices and a burst for slice 0 start recoveries that cost slices 0 to 3 up to 230 frames.
     - High
     - Closed. No start counts heads over the block. A falling load now acts only through row 81's highest count.
     - Reading
   * - 85
     - Two bursts at the first free port start a drift recovery that loses 871 to 882 frames where no hold loses none.
     - High
     - Open. Two bursts for slices 0 and 1 at the first port free lose none in the cycle model with frames in lockstep, but 782 with the next head one or two cycles after the grant, since the reserves then settle below the raised mark (row 94).
     - Cycle model (run 058)
   * - 86
     - A slice of 24 queues with a burst of 16 is still held at a random port: 987 to 989 grants in the burst window.
     - Medium
     - Closed at the first port free and by hash, where the top bench loses no frame (``burst_mix``). At a random port the case loses 58 frames in the cycle model, worst window 991, since the port choice raises the mark and slice 0 is then pressed.
     - ``burst_mix``; cycle model (run 058)
   * - 87
     - After a core reset at a random port, seeds 1 to 20 give first windows of 174 and 206 and full rate as late as cycle 24,000, outside the figures that the specification gives from seeds 1 to 3.
     - Medium
     - Closed by a bench check. ``burst_mix`` and ``burst_random`` end with the recovery after a core reset and check the specification's bounds (no later window below 816 at random or 349 by hash, full rate from 15,000 and 27,000 cycles). The RTL gives first windows of 292 to 560, worst later windows of 831 to 865 and full rate from 12,000 or 15,000 cycles at random over seeds 1 to 6 and 10, equal to revision 3.2's on the seeds run on both (run 058). The model's figures over 20 seeds are wider (row 107).
     - ``burst_mix``, ``burst_random``
   * - 88
     - The draft adds one-cycle paths across the spine (short flags to the west column's multiplexer, blocking flags to every stage, an adder tree over 88 count bits).
     - Medium
     - Closed. Every flag is registered at both ends of the spine, the port pins are registered before the port-choice compare, and the top's flat timing is checked on the layout (run 058).
     - Flat timing (``make own-checks``)
   * - 89
     - The model differs from the RTL in its missed-frame timing, its register delays and where it sees offered messages, and lacks heads that cannot be granted, falling loads and changing queue counts.
     - Low
     - Open. The model has no flag delays, runs the slices' frames in lockstep and has no XOFF, shapers or falling loads; the plan says so. The top bench measures the design.
     - Review only
   * - 90
     - At a random port the cycle model still falls below 923 on 2 of 20 seeds with single-packet heads (921, 909), on 17 of 20 with the new queues left backlogged (worst 903), and with the burst at cycle 9,000 (913).
     - High
     - Open in the model. The top bench, which measures the RTL, passes the specification's case on every seed run (row 83). Backlogged new queues are not a case of the specification.
     - Cycle model (review); ``burst_random``
   * - 91
     - With a slice of two queues beside the burst, slice 0's heads stay waiting at the ports for good, and the slice of two queues falls from 286 to 42 to 44 grants a window, where revision 3.2 held slice 0 and brought it back in one window. The top bench gives 250 and then 45 to 47 at the first port free.
     - High
     - By the specification: such a slice has no requesting subscriber while its heads wait, so it loses no frame of its issue interval, and a hold would cost slices 0 to 6 frames that the specification does not allow. *Interface and behaviour* states the effect.
     - ``burst_mix`` (prints every slice's windows)
   * - 92
     - With fewer queues a slice the reserves settle lower after a burst: with the next head one or two cycles after the grant, 188 queues lose 327 frames at the first port free, and 140 or fewer queues about 310, where no hold loses none.
     - High
     - Mended after the review by the mark of 64 without a port change: in the cycle model 188 queues with the jitter, 140 queues at the first port free and 120 by hash lose none (run 058). A slice whose reserve settles below 136 while queues move between ports is still pressed.
     - Cycle model (run 058)
   * - 93
     - One slice of 60, 100 or 140 queues beside the burst costs slices 0 to 6 between 317 and 338 frames where no hold loses none.
     - High
     - Open. Such a slice is pressed once it starves below the mark, which the rule allows, since slice 0's heads hold up its messages, but in the model it would lose no frame without the hold.
     - Review's variant of the model only
   * - 94
     - Two bursts at the first port free lose 870 frames (worst window 887) where revision 3.2 and no hold lose none.
     - High
     - Open (row 85): none lost after the review's mark change without jitter, 782 with it.
     - Cycle model (run 058)
   * - 95
     - Heads held by XOFF or a shaper count as reserve: 144 such heads in every slice and 48 backlogged queues with a burst at random lose 21,006 frames, as with no hold, where the hold on fill alone loses 432.
     - High
     - Open (row 82).
     - Review's variant of the model only
   * - 96
     - The highest count never decays, so a slice whose load falls starves for good and is pressed whenever it holds fewer heads than the mark.
     - Medium
     - Open (row 81).
     - Reading, and the variant's falling loads
   * - 97
     - A traffic manager that mixes port choices (hash for most slices, random for one) is taken for a random one and costs 393 and 447 frames where no hold loses none.
     - Medium
     - Open. The estimate cannot tell a mixed choice from a random one.
     - Review's variant of the model only
   * - 98
     - The port-choice estimate is slow, takes the lowest port when several take messages in one cycle, and keeps its last state while the queues followed take more than 4,095 cycles to return (shaped or single-packet queues).
     - Medium
     - Open. The estimate needs two moves to raise the mark and seven steady queues to lower it.
     - Reading
   * - 99
     - The specification left out the starving term of the pressed slice.
     - Medium
     - Mended: *Interface and behaviour* and the plan define starving.
     - Reading
   * - 100
     - The plan's table and sentences were still revision 3.2's, with wrong arithmetic for the mark and a settled reserve of 139 where the model gives 137 or 138.
     - Medium
     - Mended: the table is run 058's, and the settled reserve is the top bench's.
     - Reading
   * - 101
     - Configuration holds of head updates on slice 0 still spread the cost to every slice (slices 1 to 7 at 882 to 899 in some windows by hash).
     - Medium
     - Open (row 72); better than revision 3.2, whose worst window was 792 by hash.
     - Cycle model
   * - 102
     - After a core reset with light traffic the refill stays armed until the first burst, which it then holds once.
     - Low
     - Mended: after a reset only a backed-up slice with a short reserve starts the recovery that holds every backed-up slice, and that state ends at the first quiet spell once a message has been taken (``config_race`` failed on a version between).
     - ``config_race``
   * - 103
     - The port-choice compare sat on the enqueue port pins, inside their input budget.
     - Medium
     - Mended: the pins are registered first.
     - Flat timing (run 058)
   * - 104
     - The flags cross the spine registered at both ends but meet short logic at the far end, so "no path crosses the spine in one cycle" is loose.
     - Low
     - The plan says registered at both ends. The paths are timed in the layout.
     - Sign-off timing
   * - 105
     - The RTL takes 6 to 9 cycles from a head count to another slice's hold, where the model acts at once, and the offered message is one cycle older than the buffer state it is combined with.
     - Low
     - Accepted. The top bench measures the RTL's delays.
     - ``burst_mix``, ``burst_random``
   * - 106
     - About 190 new flops make the plan's scan chain figures stale.
     - Low
     - Mended: the integration notes give the chains of run 058.
     - Scan shift simulation (``make own-checks``)
   * - 107
     - Over seeds 1 to 20 the model's recovery after a core reset gives first windows of 174 to 391 and full rate as late as 24,000 cycles at random, outside the specification's figures from seeds 1 to 3; the change equals revision 3.2 on every seed.
     - Medium
     - The specification's bounds are checked in the top bench on the RTL (row 87), and the model's spread over 20 seeds is stated in the plan.
     - ``burst_random``
