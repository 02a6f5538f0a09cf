Group count from trial synthesis
================================

The plan sets ``GROUPS`` from trial synthesis, at the value that comes nearest the planned 26,000 cells a
slice. We synthesized the slice at the slow corner at 8, 16 and 32 groups from the RTL of ``fb1ce9d``, the
8 and 32 cases from a copy of the package with only ``GROUPS`` changed.

.. list-table::
   :header-rows: 1

   * - ``GROUPS``
     - Cells
     - Registers
     - Area (um2, macros included)
     - Estimated slack at 1,120 ps
   * - 8
     - 44,118
     - 8,018
     - 9,883.5
     - +3 ps
   * - 16
     - 46,963
     - 8,625
     - 10,301.6
     - +2 ps
   * - 32
     - 55,683
     - 9,808
     - 11,393.5
     - +4 ps

No value in the range comes near 26,000. The per-subscriber flops (backlog, priority, eligibility, age, lap
count, ``tau`` and peak shift) and their read multiplexers take about 27,000 cells alone, whatever the group
count. We set ``GROUPS`` to 8 (``23ce953``), which is nearest the plan, and cut no function to get closer.

Both benches pass at 8 groups with the cases generated for 8 groups: the workload still gives one grant every
three cycles (``grant_interval_cycles`` 3) and the latency run 9 cycles. The one-group run also passed on copies
built at 16 and 32 groups.
