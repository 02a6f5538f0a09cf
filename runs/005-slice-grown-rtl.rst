Placement of the grown slice RTL
================================

The slice RTL grew between runs 002 and 005, and we placed it again on the same outline to see what
the growth costs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 002
     - Run 005
   * - Cells after synthesis
     - 45,641
     - 46,929
   * - Registers
     - 7,912
     - 8,404
   * - Setup WNS / worst slack at SS
     - 0 / +17.8 ps
     - 0 / +6.8 ps
   * - Hold, worst slack
     - +6.5 ps
     - +10.6 ps
   * - Utilization
     - 54.4%
     - 55.6%
   * - Global placement overflow
     - 0.098
     - 0.100

The worst paths now start at the C1 subscriber register of the selection and end at the C2 start
times of the shaper (``u_select.c1_subscriber[0]`` to ``u_prepare.start_s[2]``, +6.8 ps). Its first
stages drive fan-outs of 14 to 23 through rebuffered inverters, so this register is the one to copy
or to decode a cycle earlier if the clock tree takes the slack.

Utilization is now 2.6 points over the 53% that sized the outline, because the registers grew by 492.
The outline stays until the RTL settles.
