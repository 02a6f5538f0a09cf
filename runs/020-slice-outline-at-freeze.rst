Slice at the outline of RTL freeze
==================================

We froze the RTL at ``23ce953`` and sized the slice from its routed area in run 017 (7,163 um2 of cells and
4,034 um2 of macros) at 53%: 2,421 sites by 599 rows, a core of 130.734 um by 161.730 um. The same run
moved the queue store's inner column 1.08 um east, by widening its channel from 5.4 um to 6.48 um.

The top's twenty M4.S.2 markers of run 019 lie in the slice's own GDS, every one at slice x = 23.160 um.
There the inner column's pin edge (x = 23.210 um) stood under the VDD strap of M5 at 23.112 to 23.232 um.
The grid joins that strap to the SRAM's M4 supply bars, which end 48 nm inside the edge, and each via's
M4 pad (23.114 to 23.160 um) stood 26 nm from the wire on the pin beside it (from 23.186 um). The router
reported no violation there, and the slice's deck drew none of those windows. A geometry query over the
whole slice GDS of the old outline found ten such pairs, at the pins of the inner column that lie level
with a supply bar.
With the wider channel the pin edge lies 1.1 um clear of the straps. The floorplan check now fails any
macro whose pin edge has an M5 strap within 0.1 um, and it failed on the placed slice of the old outline::

    check_floorplan: FAIL M5 strap at x 23.112 to 23.232 within 0.1 um of the pin edge of u_queue_store.g_queue\[2\].u_macro.u_macro
    check_floorplan: FAIL M5 strap at x 23.112 to 23.232 within 0.1 um of the pin edge of u_queue_store.g_queue\[3\].u_macro.u_macro

The whole sign-off of the new slice at ``0ee7f3e`` passed, and wrote its figures with ``--record``::

    PASS  drc          3 of 3 items passed, 1088 s
            note: the deck ran on 48 of the die's 238 windows; --seed draws others
    PASS  gatesim      20 of 20 items passed, 1208 s
    PASS  mutants      2 of 2 items passed, 1296 s
    SIGNOFF PASS hqs_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 017
     - Run 020
   * - Core
     - 128.196 x 158.490 um
     - 130.734 x 161.730 um
   * - Utilization (sign-off)
     - 55.4%
     - 53.5%
   * - Cells placed, cell area
     - 50,703, 7,163 um2
     - 51,279, 7,206 um2
   * - Setup slack at SS, hold slack at FF
     - +28.1 ps, +13.1 ps
     - +41.2 ps, +10.1 ps
   * - Static drop
     - 0.562%
     - 0.566%
   * - Power at the workload
     - 47.0 mW
     - 46.9 mW
   * - Mutants, all and control
     - 90%, 100%
     - 90%, 100%
   * - Coverage, lines and branches
     - 99.7%, 99.4%
     - 99.7%, 99.4%

The strap clearance was checked on the whole slice GDS of this run with a geometry query outside the
project, which found no M4 pair closer than 40 nm across x. Sign-off's deck still draws a fifth of the
windows only.
