Top at the outline of RTL freeze
================================

The top was laid out again on the slice of run 020, whose outline sets the die at 579.798 um by
353.970 um (1.64:1). The top's netlist is that of the RTL of ``23ce953``.

Global route
------------

The first global route left five gcells one track over, one more than the gate lets through::

    violation type: Horizontal congestion
        comment: capacity:18 usage:19 congestion:1
        bbox = (92.3400, 185.2500) - (92.9100, 185.8200) on Layer -
    [ERROR FLW-0971] Not ready for detailed routing: 5 gcells over capacity, 0 of them by more than one track

Four of them stood at x = 92.3 to 93.5 um in the spine's north half, on the west edge of the fence that
holds slice 0's head-update FIFO (x = 92.7 to 132.7 um). The FIFO's 101 cells filled only the west third
of that fence. The grant stages of slices 0, 1, 2 and 7 and the configuration bus were kept out of the
fence, so they piled up against its west edge, where their wires cross it to the slice's pins. Each
FIFO fence is now 20 um wide instead of 40 um, which leaves those cells the space in front of the pins.
The next global route left one gcell one track into the reserve, with free tracks, and detailed routing
ended with no marker.

Clock balance and flat hold
---------------------------

On that layout the flat timing of both levels missed hold at FF by 9.1 ps, at the input ports::

    FLAT func  fast setup WNS     0.0 ps, TNS       0.0 ps, worst slack   295.5 ps; hold worst slack   -9.1 ps
    scan_core_q$_DFF_P_/SI (SDFHx2_ASAP7_75t_L)  352.48  343.38   -9.10 (VIOLATED)
    g_enq[0].u_buffer.g_slot[0].message_q[8]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  350.98  343.87   -7.11 (VIOLATED)

The port budgets count from the mean clock arrival. Timed flat, that mean is mostly the slices'
registers, and it lay ahead of the top's port registers by about 30 ps, while the top's own timing,
which sees the slices through their views, counts from the top's registers alone and had met hold by
10.7 ps. The clock report showed why: the tree builder balances a slice's clock pin by the longest clock
path of its view, so the slices' registers came out 22 to 33 ps ahead of the top's at SS. After the tree,
the flow now puts delay buffers ahead of each slice clock tap until the slices' registers, counted
midway between the view's shortest and longest clock paths, meet the top's mean within half a buffer::

    [INFO FLW-0967] Tap 0: 2 delay buffers, slices' registers +0.4 ps from the top's mean at the slow corner.
    [INFO FLW-0967] Tap 2: 1 delay buffers, slices' registers -7.2 ps from the top's mean at the slow corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Slices' registers from the top's mean, SS
     - -33.3 to -21.6 ps
     - -2.7 to +8.5 ps
   * - Slices' registers from the top's mean, FF
     - -21.7 to -14.9 ps
     - -6.4 to +2.0 ps
   * - Flat hold at FF, func and shift
     - -9.1 ps
     - +7.2 ps
   * - Flat setup at SS, func
     - +36.5 ps
     - +36.5 ps
   * - Top's own setup at SS, hold at FF
     - +83.0 ps, +10.7 ps
     - +77.8 ps, +8.2 ps

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die, slice
     - 579.798 x 353.970 um, 132.894 x 163.890 um
   * - Plain channels
     - 4.482 um between slice columns
   * - Cells of the top
     - 15,367, 3.1% SLVT (slice 5.4%)
   * - Flat timing, SS
     - func +36.5 ps setup, +22.9 ps hold; shift +432.8 ps setup, +22.9 ps hold
   * - Flat timing, FF
     - func +279.6 ps setup, +7.2 ps hold; shift +651.0 ps setup, +7.2 ps hold
   * - core_clk at the top, SS and FF
     - insertion mean 476.0 ps and 303.9 ps, register skew 39.3 ps and 31.9 ps, port registers within 13.6 ps of the mean
   * - core_clk in the slice, SS and FF
     - insertion mean 242.2 ps and 144.0 ps, register skew 14.2 ps and 15.6 ps
   * - Scan shift
     - 34 of 34 chains (2,004 and 2,005 flops through the slices, 2,975 and 96 at the top); chain 9 or 33 cut fails alone

The worst flat setup path is inside a slice (a subscriber bank's write data), as in the slice's own run.
The floorplan checks of the routed top found no fault, and failed as they must on the planted M7 wire.
The layout was built twice from the same files and gave the same DEF.

The scan shift found one oddity. The RTL's placeholder registers ``scan_core_q`` and ``scan_ahb_q`` stand
first on chains 32 and 33, with D and SI on the same scan input, so they do no work in functional mode.
They shift correctly and are left in the frozen RTL.
