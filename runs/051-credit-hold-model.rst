Enqueue path: a credit hold that spares a slice with a reserve
===============================================================

Run 051 checked revision 3.1's credit hold in the cycle model ``scripts/enqueue_model.py`` (commit of
this record), with every slice saturated, 192 backlogged queues a slice unless given, packets at minimum
frames, 45,000 cycles (60,000 with held installs) and windows of 3,000 cycles, so 1,000 grants a window
is one a frame. "Frames lost" counts all eight slices from the second window on. Seeds 1 to 3 were run
for every case, 126 runs in all. The lines below are the model's output for seed 1; ``--fill-only`` is
revision 3.0's rule and ``--no-hold`` no hold at all.

Revision 3.0 held a slice's credits whenever its FIFO held 10 messages, until it drained to 4. With the
port by hash or the first port free, a burst of 64 new heads for slice 0 cost that slice 385 to 389
frames although it held 180 heads, and no hold at all lost nothing::

    policy free queues 192 fifo 12 slots 4 reserve 192 burst 64 hold [10, 4] fill only, seed 1: first window 1000, frames lost 385, worst window 937 of 1000, last window 1000, 0.997 of a grant a frame, last short window ends at cycle 9000, installed heads at the end 185 to 245
    policy free queues 192 fifo 12 slots 4 reserve 192 burst 64 hold off, seed 1: first window 1000, frames lost 0, worst window 1000 of 1000, last window 1000, 1.000 of a grant a frame, no short window, installed heads at the end 136 to 188

Holding only a slice with fewer than 16 heads (24 to 128 in other trials), in a variant of the model
that is not committed, spared the burst but left every slice below full rate at a random port: after a
core reset the reserves stopped growing near the mark, 5,347 to 6,131 frames were lost (fill rule 2,433
to 2,651) with the last window at 900 to 940, and after the burst 4,957 to 5,822 with no recovery. At a
random port the messages waiting for one slice sit in order ahead of every other slice's, so a slice with
heads waiting slows the others whatever its own reserve. A block-wide recovery started by a short slice
with a backed-up FIFO, held until no FIFO had been backed up for 128 cycles, gave the fill rule's figures
after a reset. A quiet time of 32 cycles ended recoveries too early (2,433 to 4,755 frames lost at a
random port with no reserve), and 128 and 3,000 cycles gave the same figures.

The design review (rows 69 to 79) then found that such a recovery never starts where the waiting heads
starve slices that hold few heads: with 48 queues a slice the other slices' FIFOs stay nearly empty,
none backs up, and the block lost 12,959 frames for good. A slice that misses a frame with a credit and
an empty FIFO, within 32 cycles of its last grant, while another FIFO is backed up, now also starts the
recovery::

    policy hash queues 48 fifo 12 slots 4 reserve 192 burst 64 hold [10, 4] mark 32, seed 1: first window 1000, frames lost 419, worst window 932 of 1000, last window 1000, 0.996 of a grant a frame, last short window ends at cycle 9000, installed heads at the end 41 to 105
    policy hash queues 48 fifo 12 slots 4 reserve 192 burst 64 hold off, seed 1: first window 1000, frames lost 12959, worst window 850 of 1000, last window 855, 0.884 of a grant a frame, last short window ends at cycle 45000, installed heads at the end 1 to 44
    policy hash queues 192 fifo 12 slots 4 reserve 192 burst 64 hold [10, 4] mark 32, seed 1: first window 1000, frames lost 0, worst window 1000 of 1000, last window 1000, 1.000 of a grant a frame, no short window, installed heads at the end 133 to 188
    policy free queues 192 fifo 12 slots 4 reserve 192 burst 64 hold [10, 4] mark 32, seed 1: first window 1000, frames lost 0, worst window 1000 of 1000, last window 1000, 1.000 of a grant a frame, no short window, installed heads at the end 136 to 188
    policy random queues 192 fifo 12 slots 4 reserve 192 burst 64 hold [10, 4] mark 32, seed 1: first window 1000, frames lost 2103, worst window 879 of 1000, last window 1000, 0.981 of a grant a frame, last short window ends at cycle 27000, installed heads at the end 181 to 246
    policy random queues 192 fifo 12 slots 4 reserve 0 burst 0 hold [10, 4] mark 32, seed 1: first window 242, frames lost 2651, worst window 816 of 1000, last window 1000, 0.976 of a grant a frame, last short window ends at cycle 15000, installed heads at the end 180 to 183
    policy hash queues 192 fifo 12 slots 4 reserve 0 burst 0 hold [10, 4] mark 32, seed 1: first window 189, frames lost 14575, worst window 349 of 1000, last window 1000, 0.870 of a grant a frame, last short window ends at cycle 27000, installed heads at the end 181 to 185
    policy random queues 192 fifo 12 slots 4 reserve 192 burst 0 install hold 30 hold [10, 4] mark 32, seed 1: first window 1000, frames lost 6273, worst window 843 of 1000, last window 935, 0.959 of a grant a frame, last short window ends at cycle 60000, installed heads at the end 170 to 182

.. list-table::
   :header-rows: 1

   * - Case, seeds 1 to 3, frames lost
     - No hold
     - Revision 3.0 (fill)
     - Revision 3.1
   * - Reserve, port at random, by hash of the queue or the subscriber, first free
     - 0
     - 0
     - 0
   * - Burst of 64, hash or first free
     - 0
     - 385 to 389
     - 0
   * - Burst of 64, random
     - 6,761 to 7,740
     - 463 to 544
     - 1,714 to 2,103
   * - Burst of 64, 48 queues a slice, any of the three
     - 12,133 to 21,006
     - 390 to 467
     - 411 to 498
   * - Install held every 30 frames, random or hash
     - 480 to 7,716
     - 632 to 635
     - 5,606 to 6,273
   * - No reserve, random
     - 6,963 to 7,117
     - 2,433 to 2,651
     - 2,433 to 2,651
   * - No reserve, hash
     - 3,487
     - 14,575
     - 14,575

With a full reserve no case holds a credit. After a core reset the rule gives the fill rule's figures
exactly, so that loss does not grow. It loses more than the fill rule after a burst at a random port and
with held installs, because the waiting heads are drained only once they make another slice miss
frames. Every case ends at full rate except held installs at a random port with seed 1, whose last
window holds 935 grants.

What the model leaves out: XOFF, shapers, grant-port backpressure and the flags' register delays. It
times a head as grantable 6 cycles after its pop, about half the RTL's, and the traffic manager's next
head 7 cycles after the grant. The design's own figures come from the top bench.
