The top's hold buffers, sorted by the paths they fix
====================================================

Run 015 counted 3,152 hold buffers among the top's 13,954 own cells and put most of them on scan
links. We counted them again on release 1.1's routed top (``47b2e49``) with a new script,
``scripts/hold_buffer_classes.tcl`` (``make top-hold-classes``), before changing anything. It takes every
cell that the hold repair inserted (the repair names them ``hold<N>``; the master alone does not tell
them from port and repair buffers), finds the worst hold path through it at FF in ``func`` and ``shift``,
and sorts it by its two ends. A path needs its buffers when it would hold by less than the layout's
margin of 15 ps without them. Skew is the capture clock's late arrival less the launch clock's early
one, with the pessimism credit, as the hold check sees it.

::

    HOLD_CLASS scan_top_links buffers 2332 endpoints 1832 need both 2164 ... below_zero 478 gates_apart 2111 ... skew median 11.7 ps
    HOLD_CLASS scan_slice_out buffers 115 endpoints 30 need both 9 ...
    HOLD_CLASS scan_ports buffers 1 endpoints 1 need both 1 ...
    HOLD_CLASS func_top buffers 102 endpoints 36 need both 72 ...
    HOLD_CLASS func_slice_out buffers 148 endpoints 68 need both 0 ...
    HOLD_CLASS func_port_in buffers 699 endpoints 211 need both 689 ...
    HOLD_TOTAL buffers 3397 endpoints 2178 below_zero 1163 margin 15 ps

Release 1.1's top holds 3,397 hold buffers among 14,706 cells. The largest class, 2,332, sits on
scan links between two of the top's flops. Every buffer is needed in both modes alike: the kit's scan
flop checks hold on ``SI`` whatever ``scan_en`` is, so ``func`` times these links as ``shift`` does, and
timing shift on its own in the layout would remove none.

Cause
-----

A link is one flop's ``QN`` on the next flop's ``SI``. At FF the flop gives about 36 ps from clock to
``QN``, against about 7 ps of hold time, 8 ps of uncertainty and the 15 ps margin, so a link holds
unbuffered only while its skew stays under about 5 ps. 2,111 of the 2,332 buffers sit on links whose
flops hang under different clock gates. The tree is balanced (the median difference of the two mean
arrivals is 0.0 ps), but the two clock paths part above the gates, and the 5% derate on the parts below
the split counts against hold, since pessimism removal credits only the shared part. That leaves about
9 ps of skew on a typical crossing, and up to 55 ps.

The chains crossed a gate at most links, because they were ordered by place alone. The placer puts the
same bit of every FIFO entry, grant slot and enqueue slot side by side, and each entry or slot has a
gate of its own. Chain 32 crossed a gate at 1,392 of its 2,013 links.

Fix
---

Each chain of the top now runs through the flops of one clock gate before the next
(``flow/hqs_top/scan_stitch.tcl``): gates in the order of their mean place along the chain's sweep, and
flops in that order within a gate. Each slice's segment of the top's flops keeps the flops it gathers
and orders them by gate in the same way. Lockup latches were not used: the links cross gates by about
9 ps, not by a large part of a cycle, and a latch on each would cost more cells than the buffers. An
estimate from the release's placement gave about 720 buffers on these links and about 1,790 in all;
run 038 measured the new layout.

+---------------------------------+-------------+---------------+
| Class                           | Release 1.1 | Revision 2.0  |
+=================================+=============+===============+
| Scan links between top flops    | 2,332       | 432           |
+---------------------------------+-------------+---------------+
| Slice ``scan_out`` to top flop  | 115         | 3             |
+---------------------------------+-------------+---------------+
| Scan port to top flop           | 1           | 2             |
+---------------------------------+-------------+---------------+
| Top flop to top flop, ``func``  | 102         | 18            |
+---------------------------------+-------------+---------------+
| Slice output to top flop        | 148         | 439           |
+---------------------------------+-------------+---------------+
| Input port to top flop          | 699         | 1,144         |
+---------------------------------+-------------+---------------+
| All                             | 3,397       | 2,038         |
+---------------------------------+-------------+---------------+

The links between the top's flops fell from 2,332 to 432 buffers, and only 1 of those paths would
miss 0 ps without them. The input ports are now the largest class (1,144). Their minimum input delay is
0 ps at the mean clock arrival, and the enqueue slots and the XOFF registers that capture them sit under
gates with up to 50 ps of skew from that arrival, so they need their buffers at both corners. The
buffers on slice outputs grew to 439. By the top's own constraints every one of them would hold by
15 ps or more without them, but flat timing with the slices' netlists read those paths up to 17 ps
worse than the slices' views, so the layout takes the views' arcs 10% early for hold and keeps
them (run 038). Both classes stay as they are in this revision.

What was run and what was not
-----------------------------

- The script on release 1.1's routed top at FF (the counts above), and as checks the same with one
  session a mode, at SS, and on the global-route database. It failed, as it must, on a missing SPEF
  (``hold buffer classes: .../missing.spef is missing``, exit 1), on an unset variable, on a SPEF with
  one net and on a margin that is not a number, and the grouping failed on a path into a flop's ``SE``,
  which no class takes.
- The same script on revision 2.0's routed top, inside ``make top-routed`` (run 038).
- Whether sign-off's own extraction moves the margin cases was not checked.
