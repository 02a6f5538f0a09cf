Credit hold: tests of the hold's scope, and a draft that is not yet sound
=========================================================================

Run 055 wrote top bench cases for the three ways in which revision 3.1's credit hold keeps grants from
slices that do not need to be held, saw them fail on revision 3.1, and tried a draft of a narrower hold
in the cycle model and in the bench. The draft is not released: it fails one configuration case and
misses the bar at a random port on some traffic streams. Its RTL is kept as ``runs/055-credit-hold-draft.patch``
(``git diff`` of the two changed files against main), not in ``rtl/``.

Tests seen failing on revision 3.1
----------------------------------

The cases run in ``+test=burst_mix`` and ``+test=burst_random`` (*Verification*, top bench), which
``make top-bursts`` runs because sign-off allows the bench twelve runs. On the RTL of ``c30e96d``:

.. list-table::
   :header-rows: 1

   * - Case
     - Revision 3.1
     - Bar
   * - 64 new heads for slice 0, slice 7 with two queues, first port free
     - slices 0 to 6: 955 to 961 in the burst window
     - 1,000
   * - The same by queue hash
     - 950 to 956
     - 1,000
   * - 16 new heads for a slice of 24 queues, first port free / by hash
     - 992 / 991 on slice 0
     - 1,000
   * - 64 new heads for slice 0 at random ports, traffic seeds 2 and 3
     - seed 2, slice 0: ``1000 1000 1000 1000 1000 1000 1000 912 875 970 1000``; seed 3 ends at 881
     - no window below 923, last 1,000

Traffic seeds 2 to 13 all fail at a random port, with the lowest window 842 to 902, first short 12,000 to
18,000 cycles after the burst. ``burst_mix`` ended with ``BENCH FAIL 16 errors`` and ``burst_random``
with ``BENCH FAIL 39 errors``. ``make top-bursts`` on main at revision 3.2, whose top RTL is revision
3.1's, gives the same::

    top bench burst_mix: last line: BENCH FAIL 16 errors
    top bench burst_random: last line: BENCH FAIL 39 errors

Two further tests went into sign-off's runs, and pass on main:

- ``config_race`` ends with 40 ``SUB`` reads of a bank on which slice 0 decides in every frame, with its
  FIFO full and the ports held by ready, and counts the messages of slice 0 accepted while the reads run.
  With the slice's RTL of ``c30e96d`` it failed on seeds 1 to 4: ``slice 0 installed about 439 heads in
  519 frames while 40 SUB reads waited for a free bank edge, 479 expected``, two lost installs a read.
  With the repair of ``47e6c92`` it gives 479 on every seed.
- ``backpressure`` floods slice 6 on ports 0 and 2 and puts heads for the other slices into port 1's slot
  1 behind a waiting head of the flood. On a copy of the RTL with sign-off's surviving mutant 12 (bit 6 of
  port 1 slot 1's target taken as 1 in the ordering compare) it fails 24 times: ``message to grant took 45
  cycles, at most 30``. The RTL passes, the slowest head taking 27 cycles.

The draft
---------

The draft holds a slice outside a recovery only while its FIFO is backed up, its reserve is short and
one of its messages sits in a full input buffer on which the traffic manager holds a message for another
slice with a short reserve (or no port can take one). A recovery also starts on a slice that has fallen
8 heads below its highest count and lets installs pass with an empty FIFO in several periods of 255
cycles in a row. ``scripts/enqueue_model.py --rule ports`` models it; the model's seeds 1 to 6, first
port free, by hash and at random, gave:

- no frame lost in the cases of the table above at the first free port and by hash, nor after a core
  reset beyond revision 3.1's figures (189 and 242 to 329 grants in the first window, worst 349 and 816);
- at a random port, worst windows of 918 to 938 with single-packet bursts and 883 to 925 with new
  queues that stay backlogged, where the hold on fill alone gives 927 to 940 and 901 to 925;
- slices with 8 or 24 queues beside a burst, which revision 3.1 and the first drafts left starved for
  good, back at full rate by cycle 9,000.

In the bench the draft passed ``burst_mix`` and the head bursts of ``backpressure``, but not all of the
rest:

- ``burst_random`` passed on one random stream (lowest windows 941 to 975) and failed on another (889 to
  930), so the recovery still starts late on some streams.
- ``config_race`` failed: a recovery started while slice 0's first heads were installed under XOFF never
  ended, since its FIFO stayed backed up, and held slice 0 to two frames in three.

A design review of the draft by a reviewer who had no part in it gave rows 80 to 89 of the design review.
Earlier forms of the draft failed the head bursts at the first free port and by hash, where the slices
that a burst delays fall for two periods and the burst's own slice for two more.
