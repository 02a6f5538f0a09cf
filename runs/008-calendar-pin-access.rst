Calendar turned across the north end
====================================

The calendar macro was placed turned by 90 degrees, so that its single pin edge ran across the north
end and faced south. Placement and the clock tree went through, but global routing stopped::

    [ERROR DRT-0073] No access point for u_calendar.u_store.u_macro/rd_out[0] (fakeram7_64x256).
    521 pins have none (fakeram7_64x256/addr_in[0] W: 1, ...)

The macro's pins are M4 shapes, and M4 runs horizontally. Turned, the pins lie along a horizontal edge,
where an M4 wire cannot leave them and a via would sit in the macro's own M4 obstruction, so the
router found no access point for any of the 521 pins. The power grid showed the same problem earlier:
the turned macro's supply bars run beside the M5 straps and had to be joined from M6.

We stood the calendar upright in the middle of the north edge with its pin edge facing west, over the
north-west logic, and lowered both flanks below it (top at 110.16 um). The plan's wish for a pin edge
along the far end cannot be met with this macro. The placement check now asks that every pin edge face
at least 10 um of open core.

.. list-table::
   :header-rows: 1

   * - Figure
     - Turned (run 005)
     - Upright (run 009)
   * - Placed setup WNS / worst slack
     - 0 / +6.8 ps
     - 0 / +39.5 ps
   * - Placed hold, worst slack
     - +10.6 ps
     - +9.0 ps
   * - Global routing
     - no access to the calendar
     - routed
   * - Detailed routing markers
     - not reached
     - 4

After routing, the flow's own report at both corners gave no setup or hold violation (worst setup
slack +27.9 ps). The four markers left are M4 spacing at single pins of the queue and subscriber
macros (for example at x 9.42 um, y 68.16 um on the west queue column).

Not checked
-----------

These routed figures come from the flow's report, not from sign-off, and the clock tree still has the
SRAM clock pins on its own macro tree. The four markers are open.
