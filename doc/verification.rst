Verification
============

We check the function of Periyar-HQS with two self-checking benches written from *Interface and behaviour*, and a reference model in Python that writes their stimulus and expected results. The top bench drives ``hqs_top`` at its ports. The slice bench drives one ``hqs_slice`` at its own ports, for the slice's function and for cases that need millions of cycles. Neither bench reads the RTL's internals, and neither calls the model: the model's output is committed in ``tests/cases/`` beside the generator.

Reference model
---------------

``model/hqs_model.py`` holds the rules of the specification: selection by priority and round robin, XOFF masking, the signed deficits and their rounds, the head charge with overhead, ATM cell tax and the charge rounded up to mantissa and exponent, the GCRA buckets with the age rules, the group and port credits (full after reset), calendar insertion and release, and a ``SUB`` write merged into a decision in flight, which charges group and port but not the subscriber buckets. Every decision uses the ``now`` of its C0 cycle. A frame-level slice model runs whole cases, with every state change visible to the next frame, which is the best case that the specification allows. The grant port and the enqueue dispatcher of the top are modelled at the level of their credits.

``model/gen_cases.py`` writes one case file for each run family. Each line is a 64-bit record:

.. list-table::
   :header-rows: 1

   * - Record
     - Contents
   * - configuration
     - register offset and data, written after the store clear
   * - packet
     - slice, subscriber, queue, length, and the model's wire length and stored charge
   * - subscriber
     - priority mask, ``tau``, peak shift, profile and the checks that apply
   * - order
     - the model's queue order for a subscriber whose queues are always refilled in time
   * - expect
     - the model's range of grant counts for a shaped subscriber over a run
   * - parameter
     - run length, slot period, shaper rates, start times, the slot periods of a sweep, the slice's ``GROUPS``, which the generator reads from the slice's package, and the model's re-check frames in the calendar run's window, with their times

``python3 -m unittest`` in ``model/`` holds the model to the specification's worked figures (for example the 1,538-byte packet at 10 Mb/s, stored as (269, 12)). It fails on a copy of the model that rounds the charge down, on one whose credits start empty, on one that charges the buckets of a merged write, and on one whose decision takes a later ``now``.

Scoreboard
----------

Both benches share the scoreboard in ``tb/hqs_tb_pkg.sv``. The traffic manager of the bench sends the next head of a queue only after that queue's grant, so each queue holds at most one head. For every grant the scoreboard checks:

- the grant names a queue whose head was accepted and not yet granted, so no grant is duplicated or invented;
- the wire length equals the model's for that packet;
- the sequence field counts up by one per port from 0 after a core reset;
- the queue is the one that the priority bits and the signed deficits choose, once every head update of the subscriber has had time to land;
- no normal-priority grant leaves while a high-priority head of an unshaped subscriber has waited longer than the message-to-grant bound;
- a shaped subscriber is never granted before its buckets conform, and is granted within one slot period plus the release latency of conforming;
- a subscriber with a modelled order follows it exactly;
- round robin: a grant may not pass over a subscriber of its group, counted from the last one granted in that group, nor a group, counted from the group of the last decision, that certainly requested at the grant's priority (``CHECK_MEMBERS`` and ``CHECK_GROUPS``).

At the end of a run every accepted head must have been granted, and runs that send their whole lists check the count of grants of every queue. A head is taken as visible 30 cycles after it was accepted (the specification's message-to-grant bound on an idle slice), plus one frame for each head ahead of it for the same slice, plus one frame for each ``SUB`` access to the slice while it waits, because such an access may hold the head-charge unit for a frame. An unshaped subscriber with a visible head certainly requests. Timing checks are suspended for 12 cycles after ``gntK_ready`` was low, because a held grant leaves later than it was decided. A grant within 16 cycles of a ``SUB`` write of its subscriber does not start the bucket mirror, because a merged write leaves the buckets uncharged.

Failures are printed with their cycle, grouped by kind, and counted. The last line of a run is ``BENCH PASS`` or ``BENCH FAIL``. A watchdog ends every run, and an AHB transfer that waits for more than 4,000 cycles fails.

Top bench
---------

``tb/hqs_tb.sv`` clocks ``core_clk`` at ``+period_ns`` (1.1198 ns by default) and ``ahb_clk`` at 2.5 ns from an offset of 0.731 ns. It starts with both resets at their minimum length. Each subscriber keeps to one enqueue port, so that its heads reach the slice in the order sent, because the deficit rounds do not commute. The heads of a subscriber with a modelled order go to the front of their port's queue, so that its queues are refilled before its next decision.

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``+test=workload``
     - Three phases. First all eight slices saturated by 48 queues each, one packet per queue at a time, with each head offered to the slice with the fewest heads in the block, while AHB writes and reads run; it prints ``FIGURE balanced_grant_interval_cycles`` and ``saturated_from_ns`` and ``saturated_to_ns``, the window in which all eight are saturated, for the power activity. Then, after a core reset, 48 subscribers a slice with all four queues backlogged, packets of 60 to 84 bytes, a reserve of 192 heads a slice built under XOFF and released, and the traffic manager sending each queue's next head one cycle after it takes the grant, on a port drawn at random for each message for 24,000 cycles and by the hash (slice + subscriber + queue) mod 3 for 12,000 cycles, with no balancing. Grants are counted per slice in 3,000-cycle windows, any frame lost while every queue has backlog fails the run, and ``FIGURE grant_interval_cycles`` (at most 3.0) is the longest mean interval of any slice in this phase. Last, 16 traffic seeds (16 times ``+seed`` plus 0 to 15, so 16 to 31 in sign-off) each start from a core reset, draw 48 subscribers a slice among those without listed packets, and build the same reserve, with 600 cycles from the last head installed to the release. Each message goes to port (7 x slice + 13 x subscriber) mod 3 and waits there in order, one or two cycles after its grant is taken, drawn for each message. Over 4,000 cycles from 60 cycles after the release every slice must give at least 1,333 grants and lose no frame. The run prints each seed's mean load on each port, where a subscriber in a group of *n* backlogged subscribers takes one grant in ``GROUPS`` x *n*, and each slice's grants, lost frames and fewest heads in the block. Seeds 20, 21 and 23 put 1.029, 1.047 and 1.021 messages a cycle on one port, and the reserves carry that through the 4,000 cycles.
   * - ``+test=latency``
     - Uncontended. One shaped subscriber on each slice is released by the calendar at ``SLOT`` = 12, with its eligibility placed mid-slot. The slot read edge follows from the reset rule for ``now``. Prints ``FIGURE grant_latency_cycles``, the largest count from the slot read edge to the first edge with ``gntK_valid`` high, which must lie between 1 and 12. Also message to grant on idle slices, at most 30.
   * - ``+test=reset_core``
     - ``core_rst_n`` alone, 8 cycles, in mid-traffic, once in each core cycle of a write's crossing (offsets 0 to 29). That write must end with OKAY. Answered before the reset took effect, it must read back as the reset value. Answered later, it may read back either way, because the bench cannot see whether it reached the core before the reset. A store write is presented in the first AHB cycle after the pin rises and must read back after the clear. Ready and grant valid low from the fourth edge, ready within 300 cycles, sequence restart, register reset values, lost heads sent again. ``TOP_STATUS`` answers during the clear. Before the last reset, slice 3 is held by XOFF with ``BURST`` at 0xFFFF for 400 cycles, so that its credits fill to that cap. After the reset ``BURST`` must read 0x0800, and with ``PORT_RATE`` at 0x0100 the heads gathered under XOFF may take at most 0x800 bytes plus one byte a cycle since the release plus one packet of 2,047 bytes in the 1,500 cycles after the release. The credit mirror, full at the reset cap, checks every grant of that burst as well.
   * - ``+test=reset_ahb``
     - ``ahb_rst_n`` alone, 8 cycles, in each AHB cycle of a write's crossing. ``ahb_hready`` comes from a model of an interconnect, with transfers to other slaves and random waits of theirs between the block's. A write at the first edge after a fabric reset with a read behind it, a write eight edges into the block's reset behind another slave's transfer, writes and reads at each of edges 1 to 5 after the rise and at random edges of the block's reset with the master running, an idle cycle in the reset, and resets 0 to 13 cycles into a read's and a write's data phase. Every address phase in the slave's reset and every transfer cut off by it must end with the two-cycle ERROR, a write in the reset must leave the register as it was, an OKAY write must show its value and an OKAY read must return the register. Traffic goes on without a lost grant or a sequence restart.
   * - ``+test=reset_both``
     - Both resets at minimum length from the start state, then long, together, in either order with overlap, and after a scan shift in mid-traffic. After each, the same open-loop traffic must give the same grants on the same cycles as after the first. The shift holds ``scan_en`` high for 5,120 cycles with a square wave of 64-cycle half period on every ``scan_in`` bit. The RTL and the synthesis netlist tie every ``scan_out`` bit low, so either all 34 stay low or, in a stitched netlist, all 34 must rise and fall in the last 1,024 cycles. Gate simulation of the top's stitched netlist takes the slices from their RTL, and there only chains 32 and 33 may move, with chains 0 to 31 low. The longest chain after stitching holds 2,247 flops (run 052), so the first 4,096 cycles fill every chain of the netlist.
   * - ``+test=backpressure``
     - Grant port 0 held long enough for its credits to run out, eight times, with four grants waiting, or two to four while slice 0's credits may be kept for a backlogged FIFO. Slice 0 flooded with 192 heads on all three ports, one message taken a frame with the ports held by ready, while single heads for slices 1 to 7 must still be granted within 30 cycles. Once the flood is granted, slice 0 is flooded again, and this time each of those heads is moved to the front of a port every 24 cycles, the port turning by slice and round. It is then accepted while every input buffer holds older messages of slice 0, and the same 30-cycle bound applies. At least 28 heads must meet the second flood this way. The first flood keeps its heads behind it, so that its rate check sees the ports carry slice 0 alone. Then slice 6 is flooded on ports 0 and 2 with one head on every queue of 48 further subscribers, offered again after each grant, so that its credits keep both input buffers full. In each of 24 rounds, 48 cycles apart, port 1 takes one head of that flood, which waits there behind the older ones, and in the cycles after it a head for each of the other seven slices. Every one of those heads must be granted within 30 cycles, and in at least 22 rounds the first of them must be accepted in the cycle after the waiting head, which places it in the buffer's second slot. Ports 0 and 2 must be held by ready for more than half of that time. Random ready on ports 4 to 7, which then carry full traffic, and grants held stable while ready is low. Then a burst of new heads for a slice that holds a reserve, twice, each from a core reset with the workload run's 48 subscribers a slice, all four queues backlogged and 192 heads a slice installed under XOFF, 600 cycles before the release. The traffic manager sends each next head one cycle after its grant is taken, first from one queue of messages that the ports take in order as they come free (lowest port first, ready high), then on port (slice + subscriber + queue) mod 3. At the start of the third of four windows of 3,000 cycles, 64 idle queues of slice 0 (16 further subscribers) get one head each, all offered at once. Every slice must give 1,000 grants in each window and lose no frame. The run prints each slice's grants in each window, and how many heads of slice 0's sustained queues were accepted and not granted when the burst was offered and at the lowest point of its window.
   * - ``+test=xoff``
     - The high class stopped on ports 0 to 3 while the other classes keep the port at full rate, every class stopped, and the high class released alone (first grant within 16 cycles). Random XOFF on ports 4 to 7. No grant of a stopped class later than 16 cycles.
   * - ``+test=config_race``
     - Register map: reset values, field widths, ``SLOT`` below 3, read-only writes, ERROR for sizes, alignment and unmapped offsets. ``SUB[37]`` rewritten 48 times while subscriber 37 is decided every frame, with the write drifting across the frame, and read back. Idle subscribers of bank 0 written and read while slice 1 keeps that bank busy, each within 40 AHB cycles. Then each slice in turn has its grant port held while 192 head updates for one bank arrive at once (bank 1 on slices 0, 1, 4 and 5, bank 0 on the others), so that no decision writes that bank and every frame has a free edge on it. Three idle subscribers of that bank are written and read back, and each access may take at most three AHB cycles more than a register read of the same slice just before it. The run fails if the flood ends before the accesses. Last, slice 0 gets 100 subscribers of bank 0 with eight packets on every queue, the last of them with priority mask 0xF. The four heads of 30 of them are installed under XOFF, the first heads of the other 70 are sent together after the recovery that the first ones started has ended, and XOFF is released 30 cycles later, so that the slice takes a head update from its full FIFO and decides on that bank in every frame. 40 ``SUB`` reads of that bank then follow one another, and each must return the written priority mask and profile. Each read finds no free edge for four frames and then takes the frame that the head-charge unit holds for it, so with the ports held by ready the messages of slice 0 accepted while the reads run must equal the frames less the reads, within 6 for the fill of the FIFO and the input buffers at both ends. In that time the slice must grant in every frame, within the same 6, and every port must be held by ready for more than half of it.
   * - ``+test=one_group``
     - Subscribers 0 to 7 (one group at any ``GROUPS``) on slices 2 and 6: one grant every three cycles and strict priority.
   * - ``+test=calendar``
     - ``SLOT`` = 3 written after the clear, and shaped traffic only from ``now`` = 4,152, after the service due under the reset value. Shaped subscribers whose eligibility falls 62 to 64 slots ahead, so that insertions meet the slot under service, counts against the model, a modelled queue order, and the port and group shapers of slice 3, the port also from the start of traffic. Slices 0 and 5 are saturated by an unshaped filler beside subscribers past the horizon. Over the window of 17,600 cycles each port must lose exactly as many frames as the model has re-checks, each frame at most 600 cycles after its re-check in the model, whose heads arrive earlier. Subscriber 240 of slice 0 is re-checked on its own while members of its group request at normal priority, and subscriber 210 of slice 5 is held by its peak bucket alone under the widest ``tau``.
   * - ``+test=profiles``
     - Every subscriber of all eight slices shaped from ``now`` = 4,152 at ``SLOT`` = 3. Even subscribers have ``tau`` equal to their charge and peak shift 1, so that both buckets take turns. Odd ones wait 0 to 15 laps with a ``tau`` of 256 cycles and peak shift 2, so that their second grant comes early from ``tau`` and, in lap 0, is held back by the peak bucket. Every grant is held to the bucket mirror and the release bound. Two queues at 2,047 bytes charge their deficits to the floor, and one subscriber pays ATM cell tax. On every slice, 1,000-byte packets at an increment of 640 give bit 14 of the charge's second partial product, which alone is worth 2,048 of their 2,504 cycles.

The top bench has two runs beyond sign-off's twelve. ``make top-bursts`` builds the bench twice, with ``GROUPS`` at 8 as the RTL stands and at 32 from a copy of the RTL with the cases written again for it, and runs both with seeds 1 and 10, and ``backpressure`` and ``workload`` at 32 as well:

.. list-table::
   :header-rows: 1

   * - Run
     - What it drives and checks
   * - ``+test=burst_mix``
     - A burst of new heads for slice 0 beside pools of other sizes. Each part starts from a core reset, installs one head of every backlogged queue under XOFF 600 cycles before the release, and sends each next head one cycle after its grant is taken. Packets are 60 to 84 bytes. Grants are counted in five windows of 3,000 cycles, and the burst is offered all at once at the start of the third. Each case runs first from one queue of messages that the ports take as they come free, then on port (slice + subscriber + queue) mod 3. In the first case every slice has 48 subscribers with all four queues backlogged, slice 0 gets 64 new heads (16 idle subscribers), and every slice must give 1,000 grants in every window. In the second slice 7 has queue 0 of two subscribers only, so that it lets frames pass with an empty FIFO, and slices 0 to 6 must give 1,000 grants in every window. In the third slice 0 has 6 subscribers (24 queues, a short reserve that still covers every frame) and gets 16 new heads, and every slice must give 1,000 grants in every window. Then the recovery after a core reset with the port by queue hash (below), and four traffic seeds (four times ``+seed`` plus 0 to 3) of the subscriber hash of ``workload`` with every slice's rates, quanta and profiles as they leave reset, in which no slice may lose a frame.
   * - ``+test=burst_random``
     - 64 new heads for slice 0 with 48 subscribers a slice, built as in ``burst_mix``, and each message on a port drawn at random. Two traffic seeds (twice ``+seed`` plus 0 and 1) each start from a core reset and run two windows before the burst, the burst window and eight after it. No window of any slice may hold fewer than 923 grants, and the last window of every slice must hold 1,000. Then the recovery after a core reset at a random port.

The recovery after a core reset gives every slice 48 backlogged subscribers and sends every head at once after the reset, with no XOFF, the traffic manager's draws starting from the bench seed. Grants are counted in twelve windows of 3,000 cycles. No window after the first may hold fewer than 816 grants at a random port or 349 by queue hash, and every window from cycle 15,000 at a random port and 27,000 by hash must hold 1,000, the bounds that the specification gives.

Slice bench
-----------

``tb/hqs_slice_tb.sv`` models the west buffer behind ``gnt_credit`` (credits come back two cycles after a grant) and fails when a fifth grant is decided. Its configuration bus sends one request at a time and waits for ``cfg_ack``.

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``+test=age``
     - Long bench only (below). 17 M cycles. A 4 Mb/s subscriber with ``tau`` = 2^22 and peak shift 3 takes two grants just before an age step, returns after the age reaches 2, and its fifth grant must wait for the kept debt. A subscriber at the saturated debt stays idle past the 24-bit wrap and is granted within 60 cycles of its next head, then at its rate. The slowest charge (256, 15) twice, and a 1,538-byte packet at 10 Mb/s with its stored charge of 1,101,824 cycles.
   * - ``+test=horizon``
     - ``SLOT`` = 3 from ``now`` = 4,152, 32 subscribers 62 to 64 slots ahead and six past the horizon, two of them held only by their peak buckets under a wide ``tau``, with a saturating filler: release bounds and counts against the model. The peak excess of subscriber 225 is about 6,100 cycles at each re-check. Over the window of 56,500 cycles every frame without a grant must come at most 600 cycles after a re-check of the model, and their number must equal the model's 31, as in the top's ``calendar`` run.
   * - ``+test=weights``
     - Five subscribers in the modelled queue order: quanta of 48 and 127 units with heads below them, 32 and 16 units against 1,500-byte heads (debt kept, 2 to 1), random lengths, a priority queue, and mixed sizes.
   * - ``+test=rate``
     - At ``SLOT`` = 12 a 1 Gb/s subscriber with ``tau`` = P and peak shift 1 holds its sustained rate, one with ``tau`` = 0 is only bounded, and the peak rate is never exceeded.
   * - ``+test=charge``
     - Wire lengths and stored charges for eight profiles with overheads, ATM cell tax and exponents 0 to 4.
   * - ``+test=config``
     - Register map at the slice, ``SUB[37]`` written in each of the three cycles of a decision, a shaped subscriber rewritten while it waits, and the busy bank: every access within 40 cycles.
   * - ``+test=select``
     - One group at full rate, priority and queue choice, a modelled order, the high class stopped with no lost frame, and credits held back. Then group 2 is high on class 1 beside normal queues and group 5 high on classes 0 and 2, so that the two groups take turns, while class 1 is stopped and released 40 times. A decision after the stop must go to a high head of group 5, not to a normal one of group 2.
   * - ``+test=shaper``
     - Every group at its own rate under a port that does not bind, each within ``BURST`` plus one packet of its rate over 12,000 cycles, then the port rate written below their sum and the port held to it.
   * - ``+test=reset``
     - ``rst_n`` in mid-traffic six times: quiet outputs, store clear within 300 cycles, register reset values.
   * - ``+test=profiles``
     - Subscribers 8 to 255 shaped in the same two kinds as in the top's run of that name, with ``tau`` from 256 to 4,096 cycles, beside an unshaped filler in subscribers 0 to 7 that must lose no frame, so that an early release, which spends a frame, is seen.
   * - ``+test=slots``
     - Every ``SLOT`` from 3 to 15 but the reset value 12, each written while the calendar is empty, with a subscriber charged two and a half slot periods a packet and held to the release bound. Up to ``SLOT`` = 10 a filler must lose no frame.

The age run is left out of sign-off, because it needs 2^24 cycles of the slice and takes about 37 s alone, which the gate-level runs and mutants would repeat many times. ``make -f tools/long_bench.mk long-bench`` builds the slice bench with sign-off's options and runs it under a limit of 150 s, and fails unless its last line is ``BENCH PASS``. It failed, as it must, with a limit of 5 s and with an unknown run.

Both benches read ``tests/cases/`` only. ``+seed=N`` changes the gaps and random choices, and ``+verbose`` prints every message, grant and access.

Grant count
-----------

The grant count came in as the ECO of release 1.1, with its bench changes as a patch. Revision 2.0 holds them in the benches themselves, and both levels' sign-off configurations run them.

- The slice bench's ``+test=grants`` compares every ``GRANTS`` read with the count of grants that the bench saw the slice issue up to the cycle in which the read reached the slice, the cycle whose ``now`` a ``NOW`` read returns: 0 before traffic, 60 reads under traffic at random gaps (at least 5 of them in a grant's own cycle and 5 one cycle before one), reads with credits withheld (the count stands) and after they return, a write (ignored), a core reset in mid-traffic and counting after it, the drained total, and 0 after an idle reset.
- The top bench's workload run reads each slice's ``GRANTS`` among its configuration traffic, every eighth time after a write to it, and holds each read between the grants that the port had shown and those that could still sit in the port's buffer. After the workload it reads every slice's exact count, then after a write, after an AHB reset (kept) and after a core reset (0, with a read offered in the first cycle after the reset pin rises answered once the store clear ends), and again with every port held (4, the grant buffer's depth) and once traffic after the reset drained. ``config_race`` now expects ERROR at 0x001C and 0x00FC, the first and last free offsets.
- Each bench prints ``FIGURE grants_checked``, the number of ``GRANTS`` reads that it compared (103 in the slice, 240 at the top, fixed by seed), and each level's configuration holds that number as a goal.
- On release 1.0's RTL these benches fail: the top with ``BENCH FAIL 441 errors``, starting with ``FAIL GRANTS read of slice 4 got ERROR``, and the slice with ``BENCH FAIL 102 errors`` (run 033).
- The count's bits above bit 10 never change in these runs. They are covered only by sign-off's equivalence proof of each layout against its netlist and of the netlist against the RTL.

XOFF force
----------

Release 2.1's ``XOFF_FORCE`` is a metal fix, so its bench changes stay a patch (``eco/xoff_force/tb.patch``) applied to a copy with the RTL patch, and only the ECO configurations (``hqs_slice_eco``, ``hqs_top_eco``) run them. They were written from *Interface and behaviour* alone.

- The slice bench's ``+test=xoff_force`` writes and reads back every bit with bits [31:4] written as ones, forces each class with its ``xoff`` input low and with it high, clears a force while the input stays high (the class stays stopped until the input falls), and forces and releases every class in mid-traffic at each of the three frame phases (44, 41 and 35 writes). It holds every grant of a forced class to 18 cycles after the edge that samples the write, and the first grant after a release to 18 cycles when nothing else requests. Other classes must keep being granted. It also runs a random mix of input and force on all classes, a core reset alone in mid-traffic (the register reads 0 and the classes flow), and an access in the first cycle after ``cfg_ready`` rises.
- The top bench runs its force checks at the end of ``+test=xoff``, since the bench already holds as many runs as sign-off allows. It checks OKAY at 0x001C and ERROR at 0x0020 and a few later offsets, forces and releases classes of each slice against the other seven, holds grants to 16 cycles after the write's OKAY, and resets each clock domain alone: an AHB reset leaves the register, and a core reset clears it unless the write's OKAY came after the reset took effect, where either value is accepted. ``config_race`` now expects ERROR at 0x0020 rather than 0x001C.
- Each bench prints ``FIGURE force_checks``: 205 in the slice (``+seed=1``, which sign-off runs) and 674 at the top. Each ECO configuration holds that number as a goal.
- Release 2.0's RTL fails both (slice 85 errors, top 314). Faults planted one at a time in a copy of the patched RTL each failed the new checks: the force left out of the sample, the register without its reset, a read that also writes it, a dropped bit, ``GRANTS`` decoded as ``XOFF_FORCE``, a read that sets a bit above bit 3, and at the top the address map of release 2.0 and one widened to 0x0020 to 0x003C.
- The measured bounds lie well inside the specification's: at the slice the last grant of a forced class came 8 cycles after the sampling edge and the first after a release 11, and at the top no forced grant left after the OKAY's cycle.

What these checks leave out:

- The top's bound runs from the OKAY, which comes well after the register changes, so a force a few cycles late would pass there. The slice bench holds the tight bound.
- The top cannot see the frame phase of its writes, which drift against the AHB clock, and it forces only normal-priority classes, since after a core reset its subscribers have no priority bits. Forced high-priority classes are tested at the slice.
- An AHB reset during a write's address phase was not exercised, because the bench's master then drops its data phase.
- A class is taken as stopped from the write's posting until 40 cycles after its release, so a fault in that window would go unseen.
- At the slice, the first access after a core reset is offered once ``cfg_ready`` rises, because the specification does not say what a slice does with a request during its store clear.
- Sign-off's default draw of mutants put none in the new logic. A second draw on the patched slice (``--seed 2``) put two there, and ``+test=xoff_force`` caught both, but that draw caught only 21 of 30 mutants over all modules (16 of 20 in control logic), below the bars. Its survivors lie in release 2.0's logic (the subscriber state's install selects, ``backlog_after``, ``take_inside``, ``after_found_q`` and others), so the slice benches have gaps there that the default draw does not show. No better test has been written for them yet.

Four-state check
----------------

``tb/run_xcheck.sh`` runs two runs of the top bench in the four-state simulator from an X start: ``latency``, uncontended, and ``backpressure``, with every grant port and all three enqueue ports busy (the command line is in ``tools/``). The bench fails on an unknown ``enqN_ready``, ``gntK_valid``, ``ahb_hreadyout`` or ``ahb_hresp`` once each reset has acted, and the script passes only when both runs end on ``BENCH PASS`` with no such failure. It failed, as it must, on a copy of the RTL with ``enq0_ready`` left undriven.

Scan shift
----------

``make scan-sim`` shifts a random pattern through the four chains of the routed slice netlist, and ``make top-scan-sim`` through all 34 chains of the routed top, with every slice simulated as its routed netlist. The scripts trace each chain from its scan output back to its scan input through scan flops, buffers and inverters, and the top's script also fails a chain that passes other than its own slice, mixes clock domains or ends on a synchronizer's first stage. Both clocks run at 100 MHz, with ``ahb_clk`` a quarter period behind and one pulse in eight left out, so that a flop on the wrong clock gives wrong bits. On the layouts of run 029 every chain shifts: 2,003 and 2,004 flops in the slice's chains, 2,033 and 2,034 in chains 0 to 31 of the top, each a slice chain with 30 of the top's flops after it, 2,014 in chain 32 and 95 in chain 33. The fault targets cut one chain in the middle, chain 2 of the slice, chain 9 inside ``u_slice2`` and chain 33 among the AHB flops, and each run fails on that chain alone. On the layouts of release 1.1, ``make eco-own-checks`` runs the same simulations and fault targets on the patched netlists (run 034): 2,011 and 2,012 flops in the slice's chains, 2,041 and 2,042 in chains 0 to 31, 2,014 in chain 32 and 95 in chain 33, every chain shifting, and each cut copy failing on its own chain alone. On the layouts of revision 2.0 (run 038), with the spare flops in the chains and the top's chains ordered by clock gate, every chain shifts: 2,021 to 2,023 flops in the slice's chains, 2,053 to 2,055 in chains 0 to 31, 2,008 in chain 32 and 97 in chain 33, and each cut copy fails on its own chain alone. The spare flops' data inputs are tied low, so they only pass the pattern on.

Design review coverage
----------------------

.. list-table::
   :header-rows: 1

   * - Row of *Design review*
     - Run or assertion
   * - 1, empty messages
     - top ``workload``
   * - 2, precompute masks the group
     - top ``one_group``, slice ``select``, the round-robin checks
   * - 3, configuration write lost
     - top ``config_race``, slice ``config``
   * - 4, configuration takes head updates
     - top ``workload`` with configuration traffic
   * - 5, full slice blocks the ports
     - top ``backpressure``
   * - 6, aliasing after a long idle period
     - slice ``age`` (long bench)
   * - 7, calendar re-checks
     - top ``calendar``, slice ``horizon``, slice ``profiles`` (laps 0 to 15, no frame lost)
   * - 8, write erased by the store clear
     - top ``reset_core``
   * - 9, 10, macros and IR drop
     - not a bench item (layout and sign-off)
   * - 11, insertion into the slot under service
     - top ``calendar``, slice ``horizon`` (a lap late is 512 cycles over the bound)
   * - 12 and 18, XOFF on one class
     - top ``xoff``, slice ``select``
   * - 13, charge storage
     - slice ``age`` (slowest and 10 Mb/s charges, long bench), slice ``charge``
   * - 14 and 19, the busy bank
     - top ``config_race``, slice ``config``
   * - 15, debt at age 2
     - slice ``age`` (long bench)
   * - 16 and 17, deficit rounds and debt
     - slice ``weights``, the queue-choice check in every run
   * - 20, SLOT written after the clear
     - top ``calendar``, slice ``slots``
   * - 21, release bound of XOFF
     - top ``xoff``
   * - 22, turns between ports
     - top ``backpressure``, partly (see below)
   * - 23, heads lost by a core reset
     - top ``reset_core``
   * - 24, achieved rate
     - slice ``rate``
   * - 25, release latency
     - top ``latency``
   * - 26, spine cells fed across the M7 band
     - not a bench item (sign-off IR check of the top)
   * - 27 and 28, outline from synthesis and calendar pin access
     - not a bench item (layout runs)
   * - 29, one FIFO write a cycle
     - top ``workload`` and ``backpressure``
   * - 30, ``tau`` and peak shift copied at head updates
     - slice and top ``profiles``, slice ``rate`` and ``config``
   * - 31, XOFF sampled before the candidates
     - top ``xoff``, slice ``select``
   * - 32, scan enable timing
     - not a bench item (timing sign-off)

Readings of the specification
-----------------------------

Where *Interface and behaviour* leaves a point open, the benches test this reading:

- At the slice ports, ``rst_n`` is registered like every input, so the slice's registers reset at the second edge that samples it low. Its ``now`` is 0 in the cycle that starts at the first edge that samples it high, as at the top.
- A grant stays on ``gntK_valid`` and ``gntK_data`` unchanged until it is taken, since no grant may be dropped.
- After a stall long enough for the credits to run out, exactly four grants leave on the first four edges with ready high, and none on the fifth.
- The AHB master of the fabric is reset with ``ahb_rst_n`` and drops a transfer in progress.
- ``NOW`` lies between the ``now`` of the address phase and that of the response.
- A ``SUB`` access takes the next free edge of its bank. Where every frame has one, the access takes at most one frame and its read cycle (4.5 ns) longer than a register access, which the top bench allows as three AHB cycles with the synchronizer's sampling, while the head-charge unit's hold after four frames would add at least five.
- The 16-cycle XOFF bound also holds at the slice ports.

What is not checked
-------------------

- ``GROUPS`` other than the value in the slice's package (8 at present) in sign-off, because a bench may not override parameters. The generator reads that value, and the round-robin checks take it from the cases. Subscribers 0 to 7 form one group at any legal value. Runs at 16 and 32 groups were not repeated on the present RTL.
- Whether a write answered after the core reset took effect was performed, because the bench cannot see whether it reached the core before the reset. Its OKAY is checked.
- Whether a ``SUB`` write was merged into a decision. A grant within 16 cycles of the write is held to no bucket, and the backlog mask read back for an active subscriber is not compared.
- The turns between ports at a full slice (row 22) and the order of delivery between ports are not seen at the ports, except through the deficits.
- Priority and round robin where the head-update FIFO stays backlogged (``config_race``, whose busy-bank accesses each take a frame of head updates). There the visibility of a head cannot be told from its acceptance, so only the drain and the register checks run. Round robin among groups is not checked where group credits run out or lap-saturated subscribers spend decisions.
- The age run (long bench) is outside sign-off, so the age rules, the 24-bit wrap and the slowest charges are not seen by the mutants or the gate-level runs.
- The data shifted through the scan chains of the top. The chain holds one register in the RTL and thousands after stitching, so the top bench only checks that every scan output follows its input both ways within the bound. The slice's own scan bench compares the shifted pattern on the slice's netlist.
- Whether the top's ``calendar`` run keeps catching a group member left in its own candidates. The charge of subscriber 240 of slice 0 was chosen from the release times of the slice's other high-priority subscribers, so that its re-check falls between their bursts. An RTL change that moves those releases still passes the run, but can hide that fault again.
- A random start state in Verilator depends on its build options. The four-state run starts from X instead.
- The enqueue path under free port choice is measured only from a full reserve. The recovery after a core reset, in which the slices grant below full rate, is not bounded by a bench check (the cycle model gives its figures), and the frames lost while a reserve is rebuilt are waited past. No run sets up the other cases in which *Interface and behaviour* lets a recovery cost frames of slices that hold a reserve (heads that keep waiting until another slice misses a frame, or a frame passed under XOFF or a shaper while another FIFO holds 10 messages). The top's shaper run still offers each head to the slice with the fewest heads in the block.
- The subscriber hash finds a credit hold that acts on the FIFO's fill alone only near the ports' capacity. On revision 3.0's RTL, which held credits that way, the burst part of ``backpressure`` loses 30 to 50 frames on every slice under both port choices, but the subscriber hash of ``workload`` loses frames under one seed of 16 (seed 23, slice 3, 3 frames). In 110 more draws outside the bench it lost frames only where a port carried 0.999 messages a cycle or more. With the subscribers of the free-port part, whose busiest port carries 0.908 messages a cycle, revision 3.0 lost no frame under 120 seeds.
- The first-free port choice takes a port whose ready was high in the cycle before, so a message can still meet a port whose buffer has just filled, where it waits.
- The ordering bound of four messages from each other port is not checked, and other slaves on the modelled bus always answer OKAY.

Mutants and coverage
--------------------

Sign-off draws 30 mutants over all modules and 20 more in control logic at each level. A mutant in a slice is placed in one instance (``u_slice3``, say), so the top bench spreads every feature over all eight slices. Each survivor got a sharper check or a directed case:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Answer
   * - round-robin pointer, inside candidate's priority, high rows of a group, a dispatcher slot's target
     - round-robin checks in the scoreboard
   * - group charge, credit clamp, group held eligible
     - per-group rates at both levels, and the credit mirror
   * - lap count, slot period, peak shift, peak compare at a re-check
     - slice ``profiles`` and ``slots``, the peak-held horizon subscriber
   * - rounding of the stored charge
     - the exact 320 x 2^7 charge in the top's ``profiles``
   * - a scan output stuck at 1
     - the scan shift of the top's ``reset_both``
   * - a group member left in its own candidates, which wastes the frame after its re-check
     - subscriber 240 of slice 0 and the re-check count in the top's ``calendar``
   * - a peak excess bit at a re-check, which moves the next re-check
     - subscriber 210 of slice 5 and the re-check times in the top's ``calendar``, subscriber 225 and the re-check times in the slice's ``horizon``
   * - the outside candidate's priority taken at another phase, so that a stopped class still counts as high
     - the two high groups of the slice's ``select``
   * - bit 14 of the second partial product of the charge
     - the 1,000-byte packets at an increment of 640 in the top's ``profiles``
   * - the ``tau`` install select of one subscriber row
     - odd subscribers with a ``tau`` of 256 cycles and peak shift 2 in the top's ``profiles``
   * - the free E0 edge of a ``SUB`` access ignored
     - ``SUB`` accesses timed against a register read under a head-update flood in the top's ``config_race``

Sign-off's draw of revision 3.1's top (runs 053 and 054) caught 25 of 30 over all modules, below the bar of 85%. One survivor, in the dispatcher's ordering compare, takes the message in port 1's slot 1 as a message for slice 6 as well, so that it waits behind an older message for slice 6 in another buffer. The second flood of ``backpressure`` catches the mirror case, in which a head for slice 6 waits behind port 1's slot 1. The flood of slice 6 in the same run puts a head for another slice into port 1's slot 1, behind a waiting head of slice 6, in each of its 24 rounds. On a copy of the RTL with that bit forced for slot 1 of port 1 in the compare alone, the run fails 24 times, once a round, with heads granted 45 cycles after acceptance against the bound of 30, while on the RTL the slowest of those heads takes 27 cycles. With this bench sign-off's draw of the top catches 26 of 30 over all modules and 17 of 20 in control logic (run 057). The other survivors of the draw over all modules need time that the short runs cannot give, or change no output:

- the age-2 rule of the peak bucket (the constant 2 of the age case inverted in ``u_slice4``), which needs 2^23 cycles (the long bench, outside sign-off);
- bit 24 of the sustained bucket's sum in ``u_slice0`` stuck at 0. No input sets that bit, because the excess stays below 2^23 and the largest stored charge is 2^23, stored as (256, 15). The proof that would replace it does not finish within its minute;
- the reset term of the credit clock gate in ``u_slice3`` stuck at 0. The ``BURST`` register is reset at the first edge of the slice's reset, so from the second edge every credit that sat at another cap differs from the new cap, the gate opens and the credits take their reset value while the reset still lasts. A slice's reset lasts at least eight cycles. The reset case of ``reset_core`` above gives the same output on a copy of the RTL with this mutation as on the RTL (3,808 bytes in the 1,499 cycles after the release, against a bound of 5,594);
- the count of heads held by ``u_slice0`` (in the spine) with bit 8 inverted in its guard against counting below 0. The count then skips a decrement only for a grant while it stands at 256, which needs more than 256 heads in one slice, and counts below 0 only for a grant that no head was taken for, which the traffic manager's contract excludes. Only the ``shaper`` run comes near 256, with up to 256 heads of a slice accepted at the ports and not yet granted.

The top's draw in control logic also keeps the guard against counting past 2,047 in the spine beside ``u_slice4`` stuck at 1. Under the contract the count stays within 1,024, so the guard never acts.

For these two guards we placed each mutation by hand in its own spine stage of a copy of the RTL, built the top bench as sign-off builds it and ran all twelve runs with ``+verbose`` at the same seed on each copy and on the RTL. Every grant (cycle, port, subscriber, queue, wire length and sequence) and every other line of the bench came out the same in all twelve runs, 531,704 grants in all. A slice that holds more than 256 heads, which the contract allows, could still meet the first of them, and no run of ours sets that up.

The top's draw in control logic kept four survivors in run 024. We placed each mutation by hand in its own slice instance of a copy of the RTL, built the top bench as sign-off builds it, and ran it from a start of zeros, of ones and of random values. Two of them now fail a run, and the unchanged RTL passes every run:

- the ``tau`` install select of subscriber 175 in ``u_slice4`` stuck at 0. The row keeps the ``tau`` of its start state, and ``profiles`` fails from every start because subscriber 175 of port 4 is granted before it conforms. Before, the odd subscribers had a peak shift of 0, under which the peak bucket alone holds the sustained rate and ``tau`` has no effect;
- the C2 term of ``sub_go`` in ``u_slice6`` stuck at 0, so that a ``SUB`` access waits for a C1 edge and, under a head update every frame, for the hold after four frames. ``config_race`` fails on all six accesses of port 6, which take 13 and 14 AHB cycles against 7 for a register read, where the RTL takes 7 to 9 on every slice.

The other two change no output of the top, so no test at its ports can catch them:

- the held-write term of the read data in ``u_slice6`` stuck at 0. A register write then loads the old register value into the slice's ``cfg_rdata``, which the top carries up with the write's acknowledge into the crossing's response register. The AHB slave loads ``ahb_hrdata`` only for a read, because the clock gate of that register is enabled only when the request is not a write, and every read of the slice loads ``cfg_rdata`` afresh at its own acknowledge;
- the enable of queue macro 3 in ``u_slice5`` stuck at 1 outside the store clear. The macro then also reads at the decision's address in idle cycles, and never writes more. Its read data is used only in the cycle after a decision read at E1 or a head-update read at E2, which come as before, so only reads that no output uses are added.

For these two we added a checksum of every output of the top, on both clocks from the 40th core cycle, to the copies of the RTL. All twelve runs, from all three starts, gave the same checksums with each mutation as without it, while the mutated logic acted in them (a register write of slice 6 in 6 of the 12 runs, and up to 66,000 idle reads of the macro in every run). Sign-off's proofs of both did not finish in run 024.

The slice's draw over all modules keeps bit 23 of the sustained start time stuck at 0. The start time is the stored time or ``now``, and ``now`` sets that bit only from 2^23 cycles on. A stored time of 2^23 or more reaches the bucket sum only through a conforming grant, which needs the stored time at most ``tau`` ahead of ``now``, and ``tau`` is at most 2^22. A saturated grant takes ``now`` plus 2^23 - 1 instead. No input can therefore show the fault before ``now`` reaches 2^22 (4.2 M cycles, about 8 s of the slice alone, twice the whole slice bench). The long bench's age run fails on a copy of the RTL with this fault, where subscriber 60 is granted 1,582,067 cycles before it conforms, and passes on the RTL.

Status
------

Revision 2.0 holds release 1.1's RTL and benches, the grant count folded in. In its sign-off (run 039) every run of both benches passes at RTL and gate level, the slice's coverage is 99.7% of lines and 99.4% of branches, and the mutants keep exactly the survivors of release 1.0: bit 23 of the slice's sustained start time, and the top's 5, 8 and 26 over all modules and 98 and 109 in control logic. The spare cells add no function, so the benches see no difference, and the gate-level runs pass with them in the netlists.

On the RTL of commit ``23ce953`` (``GROUPS`` = 8) with the benches of commit ``ce5d0cb``, every run of both benches passes in sign-off (run 026, SIGNOFF PASS at both levels), and both figures are met: the workload gives 3.0000 cycles and the latency run 9 cycles. Both mutant bars are met at both levels. The four-state check passes on both of its runs, and the long bench passes, both in run 026's own checks. The faults found earlier (the queue choice, a write at a core reset, the first release after a ``SLOT`` write and unknown grant valids in four states) no longer show.

The slice bench of commit ``e7049ca`` adds the re-check times to ``horizon`` and the two high groups to ``select``, and the top bench of commit ``6645e65`` adds the peak-held ``tau`` rows to ``profiles`` and the free-edge timing to ``config_race``. Before run 026 we ran each through sign-off's bench, coverage and mutant checks alone, and the slice's also through a whole sign-off (run 025). Sign-off's gate-level check passed the new benches in run 026 (20 of 20 runs at the slice, 24 of 24 at the top).

Outside sign-off, with the benches of commit ``7de144e``, the three top runs that gained checks (``reset_both``, ``calendar`` and ``profiles``) and the workload also pass on the top's routed netlist with its stitched chains (2,975 flops on ``core_clk`` and 96 on ``ahb_clk``), with the slices as RTL, from a random start and the first three also from all ones. Sign-off's gate-level check ran those benches on the synthesized and final netlists in run 024 and passed all 24 of its runs.

After the placeholder scan registers were removed (commit ``0be952c``), the RTL ties every scan output low. Run 029 then failed the top's gate-level check once, in ``reset_both`` on the final netlist, whose slices run from their RTL, so that only chains 32 and 33 moved. The bench's scan check accepts that case since commit ``8483581``, and run 030 passed every run of both benches at RTL and gate level (20 of 20 and 24 of 24), with the figures of the table below unchanged and the same survivors.

.. list-table::
   :header-rows: 1

   * - Check
     - Slice
     - Top
   * - bench runs passing
     - 10 of 10
     - 12 of 12
   * - bench time, all runs in the simulator
     - 4.5 s
     - 7.3 s
   * - mutants, all modules (26 of 30 needed)
     - 29 of 30
     - 27 of 30
   * - mutants, control logic (14 of 20 needed)
     - 20 of 20
     - 18 of 20
   * - mutant run time with four threads
     - 3 min
     - 20 min
   * - line coverage (90% needed)
     - 99.7%
     - 99.6%
   * - branch coverage (90% needed)
     - 99.4%
     - 99.2%

The figures of the table come from sign-off run 026 (commit ``ce5d0cb``) and are the same in run 030 (commit ``30706eb``, top bench time 8.0 s), except the mutant run times, which come from the runs of the bench, coverage and mutant checks alone with four threads. The coverage holes left are the age-2 and age-3 items of the bucket ageing, which only the long bench reaches, and at the top the unused state code of the configuration crossing, which no input reaches from reset. The top's mutant run takes about as long as the 20 minutes that CI aims at, mostly in the proofs that replace equivalent mutants.

