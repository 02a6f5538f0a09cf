Enqueue path: FIFO depth and the grant-credit hold
==================================================

Run 047 sized revision 3.0's enqueue path with the cycle model ``scripts/enqueue_model.py`` (commit of
this record), at every slice saturated with 192 backlogged queues, packets at minimum frames and the
traffic manager sending each queue's next head one cycle after it takes the grant. Windows are 3,000
cycles, so 1,000 grants a window is one a frame. Each line below is the model's own output, seed 1.

Release 2.1's four-entry FIFOs lose frames under random port choice even with a full reserve, because
each frame with an empty FIFO costs an installed head for good::

    policy random fifo 4 slots 4 reserve 192 burst 0 hold off, seed 1: worst window 778 of 1000, last window 796, 0.847 of a grant a frame, installed heads at the end 0 to 2

Twelve entries hold a full reserve at random and hashed choice, but the first design review found
that a slice whose reserve is gone never gets it back: installs and grants both run at one a frame.
Without a reserve (as after a core reset, when every head is resent) or after a burst of new heads for
one slice, the block stays below one grant a frame::

    policy random fifo 12 slots 4 reserve 192 burst 0 hold off, seed 1: worst window 1000 of 1000, last window 1000, 1.000 of a grant a frame, installed heads at the end 182 to 183
    policy random fifo 12 slots 4 reserve 0 burst 0 hold off, seed 1: worst window 845 of 1000, last window 876, 0.936 of a grant a frame, installed heads at the end 1 to 2
    policy random fifo 12 slots 4 reserve 192 burst 64 hold off, seed 1: worst window 785 of 1000, last window 785, 0.940 of a grant a frame, installed heads at the end 1 to 15

A deeper FIFO or wider input buffers only shrank the loss, at a large cost in flops. At no reserve,
a first version of the model gave 0.957 of a grant a frame with 16 entries and 0.998 with 32, and the
review's variant kept only about 65 of 182 heads of each slice after the burst with 24 entries. The fix
is therefore the grant-credit hold: the spine stage
keeps up to two returned grant credits while the slice's FIFO holds 10 or more messages, until it drains
to 4. The slice then grants in at most two frames of three and installs one head a frame, so it
rebuilds its reserve::

    policy random fifo 12 slots 4 reserve 192 burst 0 hold [10, 4], seed 1: worst window 1000 of 1000, last window 1000, 1.000 of a grant a frame, installed heads at the end 182 to 183
    policy hash fifo 12 slots 4 reserve 192 burst 0 hold [10, 4], seed 1: worst window 1000 of 1000, last window 1000, 1.000 of a grant a frame, installed heads at the end 187 to 188
    policy random fifo 12 slots 4 reserve 0 burst 0 hold [10, 4], seed 1: worst window 816 of 1000, last window 1000, 0.976 of a grant a frame, installed heads at the end 180 to 183
    policy hash fifo 12 slots 4 reserve 0 burst 0 hold [10, 4], seed 1: worst window 349 of 1000, last window 1000, 0.870 of a grant a frame, installed heads at the end 181 to 185
    policy random fifo 12 slots 4 reserve 192 burst 64 hold [10, 4], seed 1: worst window 923 of 1000, last window 1000, 0.996 of a grant a frame, installed heads at the end 180 to 244
    policy hash fifo 12 slots 4 reserve 192 burst 64 hold [10, 4], seed 1: worst window 936 of 1000, last window 1000, 0.997 of a grant a frame, installed heads at the end 184 to 244
    policy slice fifo 12 slots 4 reserve 192 burst 64 hold [10, 4], seed 1: worst window 937 of 1000, last window 1000, 0.999 of a grant a frame, installed heads at the end 172 to 240

With a full reserve the hold never acts. After a reset or a burst it costs up to a third of the
slice's grants while the waiting heads are installed, and the block then grants once a frame again.
Without a reserve and with hashed choice the recovery takes the longest (worst window 349).

What the model leaves out: configuration holds of head updates, XOFF and grant-port backpressure. It
times a head as grantable 6 cycles after its pop, about half the RTL's, and its credit loop is 7
cycles, longer than the RTL's. Only one seed was run for each case. The design's own figure comes
from the top bench's workload.
