Verification
============

We verify Periyar-HQS with two self-checking benches written from *Interface and behaviour*, and a reference model in Python that writes their stimulus and expected results. The top bench drives ``hqs_top`` at its ports. The slice bench drives one ``hqs_slice`` at its own ports, for the slice's function and for cases that need millions of cycles. Neither bench reads the RTL's internals, and neither calls the model: the model's output is committed in ``tests/cases/`` beside the generator.

Reference model
---------------

``model/hqs_model.py`` holds the rules of the specification: selection by priority and round robin, XOFF masking, the signed deficits and their rounds, the head charge with overhead, ATM cell tax and the charge rounded up to mantissa and exponent, the GCRA buckets with the age rules, the group and port credits, and calendar insertion and release. A frame-level slice model runs whole cases, with every state change visible to the next frame, which is the best case that the specification allows. The grant port and the enqueue dispatcher of the top are modelled at the level of their credits.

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
     - run length, slot period, shaper rates and start times

``python3 -m unittest`` in ``model/`` holds the model to the specification's worked figures (for example the 1,538-byte packet at 10 Mb/s, stored as (269, 12)). It fails on a copy of the model that rounds the charge down.

Scoreboard
----------

Both benches share the scoreboard in ``tb/hqs_tb_pkg.sv``. The traffic manager of the bench sends the next head of a queue only after that queue's grant, so each queue holds at most one head. For every grant the scoreboard checks:

- the grant names a queue whose head was accepted and not yet granted, so no grant is duplicated or invented;
- the wire length equals the model's for that packet;
- the sequence field counts up by one per port from 0 after a core reset;
- the queue is the one that the priority bits and the signed deficits choose, once every head update of the subscriber has had time to land;
- no normal-priority grant leaves while a high-priority head of an unshaped subscriber has waited longer than the message-to-grant bound;
- a shaped subscriber is never granted before its buckets conform, and is granted within one slot period plus the release latency of conforming;
- a subscriber with a modelled order follows it exactly.

At the end of a run every accepted head must have been granted, and runs that send their whole lists check the count of grants of every queue. A head is taken as visible 30 cycles after it was accepted (the specification's message-to-grant bound on an idle slice), plus one frame for each head ahead of it for the same slice. Timing checks are suspended for 12 cycles after ``gntK_ready`` was low, because a held grant leaves later than it was decided.

Failures are printed with their cycle, grouped by kind, and counted. The last line of a run is ``BENCH PASS`` or ``BENCH FAIL``. A watchdog ends every run, and an AHB transfer that waits for more than 4,000 cycles fails.

Top bench
---------

``tb/hqs_tb.sv`` clocks ``core_clk`` at ``+period_ns`` (1.1198 ns by default) and ``ahb_clk`` at 2.5 ns from an offset of 0.731 ns. It starts with both resets at their minimum length. Each subscriber keeps to one enqueue port, so that its heads reach the slice in the order sent, because the deficit rounds do not commute.

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``+test=workload``
     - All eight slices saturated by 48 queues each, one packet per queue at a time, while AHB writes and reads run. Egress holds the grant ports for the first 250 cycles, so that each slice has heads installed. Prints ``FIGURE grant_interval_cycles``, the longest mean interval of any slice over its saturated window, which must be 3.0, and ``saturated_from_ns`` and ``saturated_to_ns``, the window in which all eight are saturated, for the power activity. Frames lost while mature heads waited fail the run.
   * - ``+test=latency``
     - Uncontended. One shaped subscriber on each slice is released by the calendar at ``SLOT`` = 12, with its eligibility placed mid-slot. The slot read edge follows from the reset rule for ``now``. Prints ``FIGURE grant_latency_cycles``, the largest count from the slot read edge to the first edge with ``gntK_valid`` high, which must lie between 1 and 12. Also message to grant on idle slices, at most 30.
   * - ``+test=reset_core``
     - ``core_rst_n`` alone, 8 cycles, in mid-traffic, once in each core cycle of a write's crossing (offsets 0 to 29). A store write is presented in the first AHB cycle after the pin rises and read back after the clear. Ready and grant valid low from the fourth edge, ready within 300 cycles, sequence restart, register reset values, lost heads sent again. ``TOP_STATUS`` answers during the clear.
   * - ``+test=reset_ahb``
     - ``ahb_rst_n`` alone, 8 cycles, in each AHB cycle of a write's crossing. The next access comes in the first AHB cycle after the pin rises, or after the reset ends. Traffic goes on without a lost grant or a sequence restart.
   * - ``+test=reset_both``
     - Both resets at minimum length from the start state, then long, together, and in either order with overlap. After each, the same open-loop traffic must give the same grants on the same cycles as after the first.
   * - ``+test=backpressure``
     - Grant port 0 held long enough for its credits to run out, eight times, with exactly four grants waiting. Slice 0 flooded with 192 heads on all three ports while single heads for slices 1 to 3 must still be granted within 30 cycles. Random ready on ports 4 to 7, and grants held stable while ready is low.
   * - ``+test=xoff``
     - The high class stopped on ports 0 to 3 while the other classes keep the port at full rate, every class stopped, and the high class released alone (first grant within 16 cycles). Random XOFF on ports 4 to 7. No grant of a stopped class later than 16 cycles.
   * - ``+test=config_race``
     - Register map: reset values, field widths, ``SLOT`` below 3, read-only writes, ERROR for sizes, alignment and unmapped offsets. ``SUB[37]`` rewritten 48 times while subscriber 37 is decided every frame, with the write drifting across the frame, and read back. Idle subscribers of bank 0 written and read while slice 1 keeps that bank busy, each within 40 AHB cycles.
   * - ``+test=one_group``
     - Subscribers 0 to 7 (one group at any ``GROUPS``) on slices 2 and 6: one grant every three cycles and strict priority.
   * - ``+test=calendar``
     - ``SLOT`` = 3 written after the clear. Shaped subscribers whose eligibility falls 62 to 64 slots ahead, so that insertions meet the slot under service, subscribers past the horizon mixed with a saturated port (frames without a grant at most the re-checks), counts against the model, a modelled queue order, and the port and group shapers of slice 3.

Slice bench
-----------

``tb/hqs_slice_tb.sv`` models the west buffer behind ``gnt_credit`` (credits come back two cycles after a grant) and fails when a fifth grant is decided. Its configuration bus sends one request at a time and waits for ``cfg_ack``.

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``+test=age``
     - 17 M cycles. A 4 Mb/s subscriber with ``tau`` = 2^22 and peak shift 3 takes two grants just before an age step, returns after the age reaches 2, and its fifth grant must wait for the kept debt. A subscriber at the saturated debt stays idle past the 24-bit wrap and is granted within 60 cycles of its next head, then at its rate. The slowest charge (256, 15) twice, and a 1,538-byte packet at 10 Mb/s with its stored charge of 1,101,824 cycles.
   * - ``+test=horizon``
     - ``SLOT`` = 3, 32 subscribers 62 to 64 slots ahead and four past the horizon, with a saturating filler: release bounds, re-check frames and counts against the model.
   * - ``+test=weights``
     - Five subscribers in the modelled queue order: quanta of 48 and 127 units with heads below them (byte shares follow the quanta), 32 and 16 units against 1,500-byte heads (debt kept, 2 to 1), random lengths, a priority queue, and mixed sizes.
   * - ``+test=rate``
     - At ``SLOT`` = 12 a 1 Gb/s subscriber with ``tau`` = P and peak shift 1 holds its sustained rate, one with ``tau`` = 0 is only bounded, and the peak rate is never exceeded.
   * - ``+test=charge``
     - Wire lengths and stored charges for eight profiles with overheads, ATM cell tax and exponents 0 to 4.
   * - ``+test=config``
     - Register map at the slice, ``SUB[37]`` written in each of the three cycles of a decision, a shaped subscriber rewritten while it waits, and the busy bank: every access within 40 cycles.
   * - ``+test=select``
     - One group at full rate, priority and queue choice, a modelled order, the high class stopped with no lost frame, and credits held back.
   * - ``+test=shaper``
     - Port and group credits against their rates and ``BURST``.
   * - ``+test=reset``
     - ``rst_n`` in mid-traffic six times: quiet outputs, store clear within 300 cycles, register reset values.

Both benches read ``tests/cases/`` only. ``+seed=N`` changes the gaps and random choices, and ``+verbose`` prints every message, grant and access.

Four-state check
----------------

``tb/run_xcheck.sh`` runs two runs of the top bench in the four-state simulator from an X start: ``latency``, uncontended, and ``backpressure``, with every grant port and all three enqueue ports busy (the command line is in ``tools/``). The bench fails on an unknown ``enqN_ready``, ``gntK_valid``, ``ahb_hreadyout`` or ``ahb_hresp`` once each reset has acted, and the script passes only when both runs end on ``BENCH PASS`` with no such failure. It failed, as it must, on a copy of the RTL with ``enq0_ready`` left undriven.

Design review coverage
----------------------

.. list-table::
   :header-rows: 1

   * - Row of *Design review*
     - Run or assertion
   * - 1, empty messages
     - top ``workload``
   * - 2, precompute masks the group
     - top ``one_group``, slice ``select``
   * - 3, configuration write lost
     - top ``config_race``, slice ``config``
   * - 4, configuration takes head updates
     - top ``workload`` with configuration traffic
   * - 5, full slice blocks the ports
     - top ``backpressure``
   * - 6, aliasing after a long idle period
     - slice ``age``
   * - 7, calendar re-checks
     - top ``calendar``, slice ``horizon``
   * - 8, write erased by the store clear
     - top ``reset_core``
   * - 9, 10, macros and IR drop
     - not a bench item (layout and sign-off)
   * - 11, insertion into the slot under service
     - top ``calendar``, slice ``horizon`` (a lap late is 512 cycles over the bound)
   * - 12 and 18, XOFF on one class
     - top ``xoff``, slice ``select``
   * - 13, charge storage
     - slice ``age`` (slowest and 10 Mb/s charges), slice ``charge``
   * - 14 and 19, the busy bank
     - top ``config_race``, slice ``config``
   * - 15, debt at age 2
     - slice ``age``
   * - 16 and 17, deficit rounds and debt
     - slice ``weights``, the queue-choice check in every run
   * - 20, SLOT written after the clear
     - top ``calendar``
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

Readings of the specification
-----------------------------

Where *Interface and behaviour* leaves a point open, the benches test this reading:

- At the slice ports, ``rst_n`` is registered like every input, so the slice's registers reset at the second edge that samples it low. Its ``now`` is 0 in the cycle that starts at the first edge that samples it high, as at the top.
- A grant stays on ``gntK_valid`` and ``gntK_data`` unchanged until it is taken, since no grant may be dropped.
- After a stall long enough for the credits to run out, exactly four grants leave on the first four edges with ready high, and none on the fifth.
- An AHB write answered OKAY after the core reset took effect was still in progress, so its value must be there after the clear. One answered before the pin fell may be erased. Answers within five cycles of the fall are accepted either way.
- The AHB master of the fabric is reset with ``ahb_rst_n`` and drops a transfer in progress.
- ``NOW`` lies between the ``now`` of the address phase and that of the response.
- The 16-cycle XOFF bound also holds at the slice ports.

What is not checked
-------------------

- ``GROUPS`` at 8 and 32 in sign-off: a bench may not override parameters, so only the planned value runs there. Subscribers 0 to 7 form one group at any legal value, and ``one_group`` and ``latency`` passed (3.0000 and 9 cycles) on copies of the RTL built with 8 and with 32 groups.
- The turns between ports at a full slice (row 22) and the order of delivery between ports are not seen at the ports, except through the deficits.
- Whether a grant that meets a configuration write is charged, and the backlog mask read back for an active subscriber, which the specification leaves to timing.
- Scan shift and the netlists, which sign-off runs from these benches.
- A random start state in Verilator depends on its build options. The four-state run starts from X instead.
- The top's enqueue path under random traffic. When heads are offered in random order the ports take about 2.5 messages a cycle and slices lose about one frame in ten, because a slice installs one head per frame, exactly its grant rate, and cannot build a reserve while it is saturated. The workload therefore offers each head to the slice with the fewest heads in the block and lets the slices install their heads first.

Status
------

On the RTL with the slice configuration merged (its latest commit at the time of writing), both figures are met: the workload gives 3.0000 cycles and the latency run 9 cycles, the case the plan expects when a release feeds the candidate precompute. The top runs ``latency``, ``reset_ahb``, ``reset_both``, ``backpressure``, ``config_race`` and ``one_group`` pass, and so do the slice runs ``age``, ``rate``, ``config`` and ``reset``. The other runs fail on three faults, each listed in ``tb/pending``:

- the queue choice does not follow the signed deficits, so queues wait that the specification grants first, and modelled orders differ;
- an AHB write answered just after a core reset takes effect is erased by the store clear (offsets 7 to 9 of ``reset_core``);
- after ``SLOT`` is written, the first release still waits for the service due under the old value, up to 1,650 cycles late in ``calendar``;
- in the four-state runs, grant valids become unknown after the store clear (an unknown calendar word read during the clear reaches the clock gates of the lap counts), so ``tb/run_xcheck.sh`` fails.

The top bench takes 8 to 31 s for its ten runs in Verilator, depending on how fast the RTL evaluates, and the slice bench 3 to 23 s without ``age``. That run needs 2^24 cycles of the slice, so it sets the slice bench's time alone: it took 42 s on the latest RTL, and the slice must simulate at about 0.45 M cycles a second for the whole bench to stay within 40 s. Sign-off accepts a longer bench with a note, but its gate-level runs and mutants then take far longer.
