Interface and behaviour
=======================

Periyar-HQS schedules the egress of eight 200GbE ports. Each port has one scheduler slice (``hqs_slice``) that shapes a tree of one port, ``GROUPS`` subscriber groups, 256 subscribers and four queues per subscriber, and issues at most one grant every three core cycles. The top (``hqs_top``) carries the enqueue dispatcher, the eight grant ports, the XOFF inputs and the AHB-Lite register slave. This note gives everything seen at the ports and registers of both levels. All times are in ``core_clk`` cycles unless a unit is given.

Top ports
---------

Every data input and output is sampled or launched on the rising edge of its clock. A valid/ready transfer takes place at a rising edge where both are high.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     - 
     - Core clock, 893 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``enq0_valid`` .. ``enq2_valid``
     - in
     - 1
     - core
     - Head-update message valid
   * - ``enq0_data`` .. ``enq2_data``
     - in
     - 40
     - core
     - Head-update message (see below)
   * - ``enq0_ready`` .. ``enq2_ready``
     - out
     - 1
     - core
     - Port can take a message; driven from a register
   * - ``gnt0_valid`` .. ``gnt7_valid``
     - out
     - 1
     - core
     - Grant valid for port *k*; driven from a register
   * - ``gnt0_data`` .. ``gnt7_data``
     - out
     - 32
     - core
     - Grant word; driven from a register
   * - ``gnt0_ready`` .. ``gnt7_ready``
     - in
     - 1
     - core
     - Traffic manager takes the grant
   * - ``xoff0`` .. ``xoff7``
     - in
     - 4
     - core
     - Per-class flow control from egress for port *k*; bit *c* stops class (queue index) *c*
   * - ``ahb_clk``
     - in
     - 1
     - 
     - AHB clock, 400 MHz, asynchronous to ``core_clk``
   * - ``ahb_rst_n``
     - in
     - 1
     - async
     - AHB reset, active low
   * - ``ahb_hsel``, ``ahb_haddr[31:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     - 
     - ahb
     - AHB-Lite slave inputs
   * - ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - 
     - ahb
     - AHB-Lite slave outputs, driven from registers
   * - ``scan_en``
     - in
     - 1
     - 
     - Scan shift enable, also the clock gates' test enable
   * - ``scan_in[33:0]``, ``scan_out[33:0]``
     - in, out
     - 34
     - 
     - Scan chains, listed under Scan

``ahb_hburst``, ``ahb_hprot`` and ``ahb_haddr[31:20]`` are not used. The block decodes only ``ahb_haddr[19:2]``, and the fabric's decoder drives ``ahb_hsel``.

Head-update message
-------------------

The traffic manager sends one message for each packet, when that packet becomes the head of its queue. It never sends a message for a queue whose previous head has not yet been granted, and it never sends an empty message.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 39:24
     - reserved
     - Ignored
   * - 23:21
     - ``port``
     - Slice (egress port) 0 to 7
   * - 20:13
     - ``subscriber``
     - Subscriber 0 to 255 of that port
   * - 12:11
     - ``queue``
     - Queue (class) 0 to 3
   * - 10:0
     - ``length``
     - Packet length in bytes, 1 to 2,047

Grant word
----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 31:24
     - ``subscriber``
     - Subscriber granted
   * - 23:22
     - ``queue``
     - Queue granted
   * - 21:11
     - ``wire_length``
     - Bytes charged to the group and port shapers (see head charge)
   * - 10:0
     - ``sequence``
     - Grant count of this port modulo 2,048, starting at 0 after a core reset

A grant always names a queue whose head message was accepted and not yet granted. The grant carries no packet length: the traffic manager sends the head named by subscriber and queue.

Flow control
------------

- ``enqN_ready`` is high when input buffer *N* can take one more message. A message offered while ready is low is not taken and must be held.
- Each grant port has a four-entry buffer. The slice holds four credits for it and never decides a grant without a credit, so no grant is dropped. While the slice is held (see *Ordering at the enqueue ports*), the top keeps up to two returned credits and hands them back once the slice's head-update FIFO has drained to 4. While ``gntK_ready`` is low, port *K* stops after four grants are waiting, less the credits kept, and resumes when the buffer drains.
- Grants leave port *K* in the order in which the slice decided them, and the sequence field counts up by one from grant to grant.

Ordering at the enqueue ports
-----------------------------

Messages from one port for one slice are delivered in the order of acceptance. A message waiting for a full slice does not hold up messages behind it in its input buffer that are for other slices. When messages for one slice wait in several input buffers, they leave in the order in which they were accepted, so a message waits only for those accepted before it, at most four from each other port. The order between ports is otherwise free. When all three ports send to one slice, the slice takes one message per frame and the ports are held by ``enqN_ready``. No message is lost.

Each slice has a head-update FIFO of 12 messages ahead of it, and installs one head a frame, which is also its grant rate. The heads that a slice holds (messages taken from its FIFO less grants issued) are its reserve. Heads that the traffic manager has sent and the slice has not taken wait in its FIFO and, beyond 12, at the ports, where a port that keeps its messages in order also holds up the other slices' messages behind them. A FIFO is *backed up* from the time it holds 10 messages until it has drained to 4. A slice *starves* for 255 cycles after it finds its FIFO empty when it installs while it still holds heads, 8 fewer than it has held since the reset. A slice is *pressed* while it holds fewer than 64 heads, or fewer than 136 while the traffic manager moves queues between ports (below), and its FIFO is backed up or it starves. Its reserve is *short* below 32 heads. The top keeps grant credits (see Flow control) only from a slice whose FIFO is backed up, by these rules:

- A backed-up slice is held when its messages sit in a full input buffer and either a message for another, pressed slice waits at that port, or no port can take a message while another slice is pressed. It is held as well when its own reserve is short and its messages sit in a full input buffer while no port can take a message. A held slice grants in at most two frames of three until its FIFO drains to 4, while it still installs a head every frame, and it puts the block in recovery.
- During a recovery every backed-up slice whose messages sit in a full input buffer, or that holds fewer heads than the mark of a pressed slice, is held in the same way. The recovery ends 128 cycles after the last backed-up FIFO has drained to 4.
- After a core reset no slice holds a reserve. Until the block has been quiet for 128 cycles once messages have been taken, a backed-up slice with a short reserve also starts a recovery, and during that recovery every backed-up slice is held.
- No other slice is held. A slice decides in every frame in which it has a requesting subscriber and a grant credit while its FIFO is not backed up, and while its waiting heads hold up no pressed slice, also when a burst of new heads waits in its FIFO and at the ports, or when another slice lets frames pass for want of queues.

A slice whose queues are too few to cover the time its heads wait at the ports is not helped: while another slice's heads wait there, it grants only as its heads arrive, and it has no requesting subscriber in the frames it lets pass.

The top follows one queue at a time: it keeps the port on which one of the queue's messages was taken and compares it with the port of the queue's next message, and drops a queue that sends none within 4,095 cycles. While two or more of the last eight queues followed changed ports, the traffic manager is taken to move queues between ports, and the mark is 136 heads. Heads that wait at ports chosen without regard to the load spread their wait to every slice, and drain only at a cost that grows with the time they are left, so the higher mark starts the recovery sooner.

With a reserve in every slice, the enqueue path keeps every slice granting once a frame at minimum frames whether the traffic manager chooses the port by a hash of the queue or of the subscriber, at random for each message, or as the first port that can take it. A burst of new heads for one slice costs no slice a frame with the port by a hash of the queue or the first port free, and neither does a slice that lets frames pass for want of queues beside it. Holds cost frames in these cases, with these bounds:

- After a core reset, when the traffic manager sends every head, the slices grant below full rate until the recovery ends. With 192 backlogged queues a slice, the cycle model of the enqueue path (*Plan*, Head-update FIFO) gives 189 to 329 grants a slice in the first 3,000 cycles, at worst 816 grants in a later window of 3,000 cycles with the port at random and 349 with the port by a hash of the queue, and every slice back at a grant a frame within 15,000 cycles at a random port and 27,000 cycles by hash.
- With the port drawn at random for each message, the heads that a burst of new heads leaves waiting spread to every slice and drift, so a recovery drains them once a slice is pressed. With 192 backlogged queues a slice and 64 new heads for one slice, no slice gives fewer than 923 grants in a window of 3,000 cycles, and every slice is back at a grant a frame within eight windows of the burst.

At minimum frames the eight slices need 2.67 messages a cycle of the ports' 3, so a choice that puts more than one message a cycle on one port on average, for example three saturated slices always on the same port, leaves that port no slack.

Clocks, frames and time
-----------------------

- A slice works in frames of three core cycles, C0, C1 and C2. The first cycle after the slice's reset ends is a C0.
- Each slice has a 24-bit time ``now`` that counts core cycles. It is 0 in the first cycle after the slice's reset ends, and wraps at 2^24.
- With ``core_rst_n`` raised away from a ``core_clk`` edge, a slice's reset ends at the fifth rising edge of ``core_clk`` after the rise. That cycle (``now`` = 0) begins at that edge. All eight slices have the same ``now`` and the same frame phase.
- Virtual times in subscriber words are values of ``now``.

Slice scheduling
----------------

Tree and eligibility
^^^^^^^^^^^^^^^^^^^^

``GROUPS`` is 8, 16 or 32. Subscriber *s* belongs to group ``s >> (8 - log2(GROUPS))`` (with 16 groups, subscribers 16g to 16g+15). A queue *q* of subscriber *s* is *requesting* when its head has been installed and not granted (backlog bit set) and XOFF bit *q* of the frame's XOFF sample is low. A subscriber is *requesting* when it is eligible (not waiting in the calendar) and has a requesting queue. Its priority is *high* when a requesting queue has its priority bit set, else *normal*. A group is *eligible* when its shaper credit is not negative. The port is eligible when its own credit is not negative and the slice holds a grant credit.

Each frame in which the port is eligible and some eligible group has a requesting subscriber produces one decision:

1. The group is chosen among eligible groups with a requesting subscriber, high priority first, then round robin starting after the group of the last decision.
2. The subscriber is chosen in that group, high priority first, then round robin starting after the last subscriber granted in that group.
3. The queue is chosen among the subscriber's requesting queues: priority bit set first, then the largest deficit, then the lowest queue index.

XOFF is sampled once per frame. Each decision uses one sample, taken before its candidates are computed, and that sample masks both its selection and its queue choice. A queue under XOFF therefore never makes its subscriber, group or port look requesting, and a decision never finds its subscriber without a queue.

A subscriber whose state changes (head installed, calendar release, grant) becomes visible to selection with a delay of up to two frames, so a decision can pass over a subscriber that became requesting within the two frames before it. Priority and round robin hold among subscribers that have been requesting for longer. This holds also for a subscriber that was requesting before the change, so a frame can pass without a decision when it is the only one requesting.

At a saturated port a subscriber requests only while one of its heads is installed. A slice that holds a reserve of installed heads (see *Ordering at the enqueue ports*) shares the port among its groups and subscribers with backlog by priority and round robin. A slice without a reserve holds only the heads in flight, and its grants then follow the order in which those heads arrive.

Subscriber shaper
^^^^^^^^^^^^^^^^^

Each subscriber has two GCRA buckets, a sustained one (``tat_s``) and a peak one (``tat_p``), both 24-bit virtual times. Its profile gives the increment, the burst tolerance ``tau`` and the peak shift ``p``. The head charge ``C`` of a queue is the cost of its head in cycles at the sustained rate (see head charge). For the decision, each stored time ``T`` is first aged:

- age 0 or 1: ``T`` is used as stored, and ``T - now`` is read as a signed 24-bit number;
- age 2: ``T`` is kept if ``(T - now) mod 2^24 < 2^22``, else replaced by ``now``;
- age 3: ``T`` is replaced by ``now``.

With ``a_s = max(T_s, now)`` and ``a_p = max(T_p, now)`` after ageing, a decision, using the ``now`` of its C0 cycle:

- reads ``d_s = T_s - now`` and ``d_p = T_p - now`` as signed 24-bit numbers and grants if ``d_s <= tau`` and ``d_p <= 0`` (the subscriber *conforms*), comparing in 25 bits so that ``tau`` cannot wrap; otherwise it issues no grant, spends its frame, and re-inserts the subscriber in the calendar;
- on a grant writes ``tat_s = min(a_s + C, now + 2^23 - 1)`` and ``tat_p = min(a_p + (C >> p), now + 2^23 - 1)``, so stored times stay under 2^23 ahead of ``now``. ``C`` is the stored charge ``m << e`` of the granted queue;
- then tests the new times the same way: if ``tat_s - now > tau`` or ``tat_p - now > 0``, the subscriber becomes ineligible and is inserted in the calendar at its eligibility time ``E = max(tat_s - tau, tat_p)``.

The age bits of every subscriber advance by one, saturating at 3, in each cycle in which ``now[21:0]`` is 0, and clear when the subscriber word is written by a decision or by configuration. A write and an advance at one edge leave the age at 0. A non-conforming decision happens only for a subscriber released by a saturated lap count (see calendar), or for one whose ``tau`` a later head update lowered. It does not write the word and leaves the age bits as they are.

A decision uses the ``tau`` and peak shift read by the subscriber's latest head update, of any of its queues, so a ``SUB`` or ``PROFILE`` change reaches the subscriber's decisions at its next head update.

Because a release slot read can come up to ``P`` plus six cycles after the eligibility time, its grant up to 12 cycles after that read, and the bucket then counts from the decision, the sustained rate is met only where ``tau`` is larger than ``P``. Both are powers of two, so ``tau`` then exceeds ``P`` by at least 18 cycles. With a smaller ``tau`` the achieved rate is lower. The peak rate is an upper bound, never exceeded.

Group and port shapers
^^^^^^^^^^^^^^^^^^^^^^

Each group and the port has a credit in units of 1/256 byte, which is full (``BURST`` bytes) after reset. Every cycle it rises by its rate register, up to a cap of ``BURST`` bytes (a lower ``BURST`` clamps a higher credit at the next cycle), and each grant lowers it by 256 times the grant's wire length. A rate write does not change the credit. A group or port with a negative credit is not eligible. With the reset rates (0xFFFF) these shapers never hold back a 200GbE port.

Calendar
^^^^^^^^

The calendar has 64 slots. The slot period is ``P = 2^SLOT`` cycles (``SLOT`` from 3 to 15). Slot service ``k`` (counted from 0 after reset) is due at ``now = k*P``. It reads slot ``k mod 64`` at the end (E0 edge) of the first C2 cycle whose ``now`` (unwrapped) is at least ``k*P``, and that edge is the *slot read* of the service. The read releases every subscriber in the slot's bitmap whose lap count is 0, decrements the lap count of the others, and writes the word back in the next frame with only those left, merged with any insertion made in between.

An insertion is read at E1 and written at E2 of the second frame after its decision's frame. It counts from the next service still to come, which is the first service whose slot read edge is later than the insertion's write edge, due at ``T_next``. For eligibility time ``E`` it goes into slot ``(k_next + d) mod 64`` with lap count ``d >> 6``, where ``d = 0`` if ``E <= T_next`` and ``d = ceil((E - T_next) / P)`` otherwise. A subscriber is therefore never released before its eligibility time, and its release slot read ends at most one slot period and six cycles after it. The worst case is a decision whose C0 has ``now`` = t, with E = t + 1 and a service due at t + 5, whose slot read at the end of the C2 cycle of ``now`` t + 5 comes before the insertion's write at the end of ``now`` t + 7. The subscriber then waits for the next service, due at t + 5 + P, whose slot read ends the C2 cycle whose ``now`` is E + P + 6 when P mod 3 is 1. The lap count is four bits. Where ``d >> 6`` exceeds 15, the lap count is set to 15, and the subscriber is released early, found non-conforming by its next decision (one frame spent) and inserted again. The calendar horizon is ``64 * 16 * P`` cycles, which is 4.2 M cycles (4.7 ms) at the reset value ``SLOT = 12``. ``SLOT`` must be written only while no subscriber waits in the calendar (after the store clear, before traffic). The service already due under the old value comes first, and the new period counts from it, so traffic that is shaped should start only after that service (4,096 cycles after the clear at the reset value). Release times after a write at another time are not specified.

A released subscriber with backlog is granted within 12 cycles of its slot read, measured from the slot read edge to the first ``core_clk`` edge at which ``gntK_valid`` is sampled high at the top, when nothing else in the slice requests, ``gntK_ready`` is high and no credit is missing.

Head charge
^^^^^^^^^^^

The head-charge unit takes one head update per frame. For queue *q* of subscriber *s* with packet length ``L`` and the subscriber's profile, it computes:

- ``X = L + overhead``;
- the wire length ``W = X`` or, with the ATM bit set, ``W = 53 * ceil(X / 48)``, in either case limited to 2,047 (so ATM subscribers must keep ``X`` at or below 1,824 bytes to be charged in full);
- the charge ``C = floor(W * increment / 256)`` cycles, where ``increment`` is the profile's 20-bit cycles per byte in units of 1/256;
- the stored charge ``(m, e)`` with ``C`` rounded up: ``e`` is the smallest exponent with ``ceil(C / 2^e) < 512``, ``m = ceil(C / 2^e)``. The decision uses ``m << e``, which is ``C`` for ``C < 512`` and at most ``2^e - 1`` above it otherwise. Charges beyond 511 x 2^15 are stored as ``(511, 15)``.

It writes the queue word with the new head and charges the deficit of the old head, whose wire length is still in the word: ``D = max(D - ceil(W_old / 16), -128)``. The deficit is a signed 8-bit number in 16-byte units, so a queue keeps its debt. If the result is negative, a new round starts: ``QUANTUM[i]`` is added to the deficit of every queue *i* of the subscriber (the charged one included), each result is limited to 127, and all four queue words are written back with their heads unchanged. Without the new round, only queue *q*'s word is written. The byte shares of backlogged queues of one priority follow their quanta when every quantum lies between the largest wire length in 16-byte units and 128 minus that length. Beyond that range the queue with the smaller packets gets less than its share, because a new round limits each deficit to 127 and a queue of small packets that still holds credit loses what passes 127. For example, with 1,500-byte packets (94 units) on one queue, 64-byte packets (4 units) on the other and both quanta at 127, the queue of large packets takes 60% to 61% of the bytes. The queue's backlog bit and its priority bit, copied from the subscriber's priority mask, are set at the same edge. The new head can be granted by decisions from the second frame after that edge.

Configuration races
^^^^^^^^^^^^^^^^^^^

- A configuration write of subscriber *s* sets its profile and priority mask and restarts both buckets at ``now`` (both times set to the ``now`` of the write, age cleared). When a decision on *s* is in flight, the write is merged into that decision's write: the grant is issued, its group and port are charged but its subscriber buckets are not, and the subscriber stays eligible. Otherwise the word is written at a bank edge that no decision or head update uses. If no such edge comes for four frames, the head-charge unit holds its next subscriber read for one frame to make one. A ``SUB[s]`` read uses a free bank edge by the same rule. A subscriber waiting in the calendar stays there until it is released.
- The priority bits of queues already backlogged keep their old value until their next head update. When a ``SUB[s]`` write meets a head update of *s* already past its subscriber read, the head update uses the old profile and priority mask. Whether a grant that meets a configuration write is charged, and the backlog mask read back in ``SUB[s]``, depend on timing that is not seen at the ports, so the testbench must accept either outcome.
- A profile write takes effect for head updates whose profile read comes after it. Charges already in queue words are not recomputed.
- A head update and a decision on one subscriber in the same cycle act on different queues, because the queue of a head update is not backlogged. Both take effect.

Store clear
^^^^^^^^^^^

After its reset each slice writes zero to every word of its queue, subscriber, calendar and profile stores, which takes 256 cycles, and then raises ``cfg_ready``. A zero profile has increment 0, so every subscriber is unshaped until configured. Until all eight slices are ready, the enqueue ports are not ready and AHB transfers that reach the core are held in wait states.

Registers
---------

AHB-Lite, 32-bit words only. ``ahb_haddr[19]`` = 0 selects slice ``ahb_haddr[18:16]``; ``ahb_haddr[19]`` = 1 selects the top. An access with ``ahb_hsize`` other than word, an unaligned address or an address outside the map gets an ERROR response (two cycles, ``ahb_hresp`` high). Every other access is carried to the core domain and holds ``ahb_hreadyout`` low until the core acknowledges, which takes about 12 AHB cycles, longer while the slices clear their stores.

Slice registers (offset within the slice's 64 KiB window):

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``SLOT``
     - RW
     - 12
     - [3:0] slot period exponent; writes below 3 store 3
   * - 0x0004
     - ``QUANTUM``
     - RW
     - 0x10101010
     - byte *q*: WRR quantum of queue *q*, in 16-byte units
   * - 0x0008
     - ``PORT_RATE``
     - RW
     - 0xFFFF
     - [15:0] port rate, 1/256 byte per cycle
   * - 0x000C
     - ``BURST``
     - RW
     - 0x0800
     - [15:0] credit cap of group and port shapers, bytes
   * - 0x0010
     - ``NOW``
     - RO
     - 
     - [23:0] ``now`` when the read reached the slice
   * - 0x0014
     - ``STATUS``
     - RO
     - 
     - [0] store clear done
   * - 0x0018
     - ``GRANTS`` (new in release 1.1)
     - RO
     - 0
     - [31:0] grants issued by the slice, modulo 2^32 (see grant count)
   * - 0x001C
     - ``XOFF_FORCE`` (new in release 2.1)
     - RW
     - 0
     - bit *q*: class *q* of the port is held as under XOFF (see XOFF force)
   * - 0x0100 + 4g
     - ``GROUP_RATE[g]``
     - RW
     - 0xFFFF
     - [15:0] rate of group *g*, 1/256 byte per cycle
   * - 0x4000 + 4s
     - ``SUB[s]``
     - RW
     - 0
     - write: [11:8] priority mask, [7:0] profile; read: [15:12] backlog mask stored by the last decision or ``SUB`` write of *s* (head updates do not update it), [11:8] priority mask, [7:0] profile
   * - 0x8000 + 4i
     - ``PROFILE[i]``
     - RW
     - 0
     - profile word *i*

Top registers (``ahb_haddr[19]`` = 1):

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x80000
     - ``TOP_STATUS``
     - RO
     - [7:0] ready of slices 0 to 7

Reads of unused bits return 0. Offsets not listed inside a window give ERROR. Writes to read-only registers are ignored and get OKAY. ``STATUS`` and slice registers are answered only after the clear, so they always read as ready. ``TOP_STATUS`` is answered by the core side without waiting for the slices, so software can poll it during the clear.

Grant count (new in release 1.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``GRANTS`` counts the grants that the slice issues, one for each cycle in which the slice's ``gnt_valid`` is high. The count steps when the slice issues a grant, one cycle before the grant word enters the port's grant buffer and before its transfer at ``gntK_valid`` and ``gntK_ready``, so a grant still waiting in the buffer is counted. A slice that holds its next decision for want of a credit issues nothing and counts nothing until the credit returns. The count is 0 in the first cycle after the slice's reset ends, and wraps from 2^32 - 1 to 0.

A read returns the count of the cycle in which the read reached the slice, the same cycle whose ``now`` a ``NOW`` read returns. A grant issued in that cycle is counted, and a grant issued in any later cycle is not. A core reset alone clears the count. An AHB reset alone leaves it. A write to ``GRANTS`` is ignored and gets OKAY.

In release 1.0 the register does not exist, and offset 0x0018 gives ERROR like the other offsets from 0x0018 to 0x00FC. Releases 1.1 to 2.0 give ERROR from 0x001C to 0x00FC.

XOFF force (new in release 2.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``XOFF_FORCE`` lets software stop a class of the port without the egress side. While bit *q* is 1, class *q* is held in every decision exactly as if XOFF bit *q* of the frame's sample were high. The sample is the OR of the slice's ``xoff`` input and the register, so a forced class that is also stopped at the input stays stopped when the bit is cleared, until the input falls. Bits [31:4] read 0, and writes to them are ignored.

Cycles here count from the edge at which the slice samples the write's ``cfg_valid``, which begins the cycle whose ``now`` a ``NOW`` read would return. The register takes the written value at the second edge, the one that raises ``cfg_ack``, and from that edge it acts as an XOFF input sampled by the slice. The XOFF bound therefore gives two bounds from the first edge:

- no grant of a class whose bit was set leaves the slice (``gnt_valid``) later than 18 cycles after it;
- a requesting queue of a class whose bit was cleared, with its ``xoff`` input low, is granted again within 18 cycles of it, when no other queue of the port requests, its subscriber, its group and the port are eligible and the slice holds a grant credit.

At the top the register holds the new value before the write's OKAY, which follows the slice's ``cfg_ack`` through the crossing. So, with ``gntK_ready`` high, no grant of a forced class leaves port *K* later than 16 cycles after the cycle of the OKAY, and a released class is granted again within 16 cycles of it under the conditions above. Grants already in the west buffer still leave.

A read returns the register as it stands after every earlier write. A core reset alone clears the register, together with the other configuration registers. A write whose OKAY comes after the reset took effect may leave the written value instead (see Resets), so software writes the register again after a core reset. An AHB reset alone leaves it, and a write that the core side had already taken when the AHB reset took effect is still performed. Releases 1.0 to 2.0 do not have the register, and offset 0x001C gives ERROR there. From release 2.1 on, 0x0020 to 0x00FC still give ERROR.

Store words
-----------

Profile word:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 19:0
     - ``increment``
     - Cycles per byte at the sustained rate, in 1/256 units
   * - 21:20
     - ``peak_shift``
     - The peak rate is 2^p times the sustained rate
   * - 25:22
     - ``tau_exp``
     - Burst tolerance ``tau = 0`` for 0, else ``2^(tau_exp + 7)`` cycles (limited to 2^22)
   * - 30:26
     - ``overhead``
     - Encapsulation overhead in bytes (PPPoE, VLAN tags)
   * - 31
     - ``atm``
     - ATM cell tax

Subscriber word (64 bits; bank ``s[7]``, address ``s[6:0]``):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 23:0
     - ``tat_s``
   * - 47:24
     - ``tat_p``
   * - 55:48
     - ``profile``
   * - 59:56
     - ``priority_mask``
   * - 63:60
     - ``backlog_mask``

Queue word (one macro per queue *q*, address *s*):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 10:0
     - ``wire_length`` of the head
   * - 18:11
     - ``deficit`` (signed)
   * - 27:19
     - charge mantissa ``m``
   * - 31:28
     - charge exponent ``e``

Calendar word: bit *s* of slot word *k* is subscriber *s*.

XOFF
----

``xoffK`` is registered at the east edge and piped to slice *K*, which samples it at each decision. With ``gntK_ready`` high, no grant of a class leaves port *K* later than 16 cycles after the edge at which that class's XOFF bit is first sampled high at the top, and a requesting queue of that class is granted again within 16 cycles of the edge at which the bit is sampled low, when no other queue of the port requests, its subscriber, its group and the port are eligible and the slice holds a grant credit. Grants in the west buffer still leave.

Resets
------

Both clocks must run during either reset. Each reset passes a three-flop synchronizer in its own domain, so it takes effect at the fourth rising edge of its clock after the pin falls and ends at the fourth (top) and fifth (slices) rising edge after the pin rises. Until the fourth edge after the fall the block behaves as before the reset. Grants that the slices decide in the two cycles after the top has entered reset are dropped, which is harmless because the reset clears all scheduling state.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Effect of this reset alone
   * - ``core_rst_n``
     - 8 ``core_clk`` cycles
     - Clears every core register, the head-update FIFOs, the grant buffers (grants waiting there are lost) and the grant sequence counters, then clears the stores. All heads are forgotten, so the traffic manager must send the head of every non-empty queue again after ``enqN_ready`` rises. ``enqN_ready`` and ``gntK_valid`` are low from the fourth edge after ``core_rst_n`` falls until all slices are ready, and no grant is issued until then. Configuration registers return to their reset values. An AHB transfer that has not reached the core when the reset takes effect is held and completes after the clear, and such a write may be performed twice. A write whose OKAY comes after the reset took effect may have been performed before the reset, after the clear, or both, because the crossing repeats a request whose acknowledge the reset cut off. The register that it names then holds either its reset value or the written value, so software configures the block again after every core reset.
   * - ``ahb_rst_n``
     - 8 ``ahb_clk`` cycles
     - Clears the AHB slave and the AHB side of the crossing. Traffic is not disturbed. From the fourth ``ahb_clk`` edge after the fall to the fourth edge after the rise the slave performs no transfer. It answers each transfer whose address phase completes in that time with the two-cycle ERROR response, gives idle cycles a zero-wait OKAY, and ends a transfer that the reset cuts off with the two-cycle ERROR at once. A write cut off this way is still performed if the core side had already taken it. The first transfer after the reset waits until the core side has finished any earlier access.

With both resets at their minimum length, together or in any order, the block reaches the same state as after a long reset, whatever its state before. An access whose address phase completes at the fourth ``ahb_clk`` edge after ``ahb_rst_n`` rises or later is performed, and one that completes at an earlier edge of the reset ends with ERROR. An access in the first cycle after ``core_rst_n`` rises waits for the store clear. ``enqN_ready`` rises within 300 cycles of ``core_rst_n`` rising.

Scan
----

In the RTL every ``scan_out`` bit is low, ``scan_in`` has no load, and ``scan_en`` reaches only the clock gates' test enables. Every flop is swapped for its scan twin after the floorplan and stitched into chains by place, from the scan ports, so the chains exist in the routed netlists alone. There is no head register, and no chain ends on a synchronizer's first stage.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
   * - 0 to 31 (``scan_in[4k+j]`` to ``scan_out[4k+j]``)
     - ``core_clk``
     - Chain *j* of slice *k*, then 80 of the top's flops near that slice's scan output
   * - 32
     - ``core_clk``
     - The rest of the top's flops on ``core_clk``
   * - 33
     - ``ahb_clk``
     - The top's flops on ``ahb_clk``

A slice's four chains share its flops evenly in strips across the slice. The chains invert, since the kit's scan flop has only an inverted output, so the data at ``scan_out`` is the shifted pattern or its complement, as the chain's count of flops gives.

To shift, hold ``scan_en`` high and pulse both clocks together at up to 100 MHz. A capture is one pulse of one clock alone with ``scan_en`` low, because the paths between the clocks are bounded but not timed against each other. The windows in which ``scan_en``, ``scan_in`` and ``scan_out`` may change are given in the integration notes. The chain lengths and the timing of ``scan_en`` at each level are in the integration notes.

Latencies
---------

.. list-table::
   :header-rows: 1

   * - Path
     - Cycles
   * - Issue interval per slice with requesting subscribers and credits
     - 3
   * - Calendar slot read to ``gntK_valid`` at the port, uncontended
     - 12 at most
   * - Message at ``enqN`` to its grant at the port, idle slice, no shaping
     - 30 at most
   * - XOFF at the east edge to the last grant of that class at the port
     - 16 at most
   * - ``XOFF_FORCE`` write sampled at the slice to the last grant of a forced class from the slice
     - 18 at most

Slice ports
-----------

``hqs_slice`` is hardened once and placed eight times. Every input is registered inside the slice before any logic, and every output comes from a register, so the spine's timing sets the budgets in the plan.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``core_clk``
     - in
     - 1
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset from the top, active low, already synchronized
   * - ``hu_valid``, ``hu_data[20:0]``, ``hu_ready``
     - in, in, out
     - 
     - Head update from the slice's FIFO: message bits 20:0; ``hu_ready`` is a register
   * - ``gnt_valid``, ``gnt_data[31:0]``
     - out
     - 
     - Grant word, one cycle per grant
   * - ``gnt_credit``
     - in
     - 1
     - One cycle for each entry freed in the port's grant buffer
   * - ``xoff[3:0]``
     - in
     - 4
     - XOFF of this port from the spine
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr[13:0]``, ``cfg_wdata[31:0]``
     - in
     - 
     - Configuration request, one cycle; ``cfg_addr`` is the word offset ``ahb_haddr[15:2]``
   * - ``cfg_ack``, ``cfg_rdata[31:0]``
     - out
     - 
     - One cycle per request, with read data for a read
   * - ``cfg_ready``
     - out
     - 1
     - Store clear done
   * - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, in, out
     - 
     - Scan

A slice takes at most one ``cfg_valid`` before its ``cfg_ack``. The top sends the next request only after the ack, and only to mapped offsets, because the AHB slave decodes the whole map and answers any other address with ERROR itself.
