Scan enable of the top timed in the layout
==========================================

The layout's constraints free the scan enable and give it four cycles, but the top's functional
constraints hold it by case analysis and give it no input delay. In the layout it therefore had no
arrival, and the timer left its paths untimed::

    Floorplan check_setup
    Warning: There is 1 input port missing set_input_delay.
    Warning: There are 73 unconstrained endpoints.

The 73 endpoints are the test enables of the clock gates. The check runs before the scan swap, so the
scan enables of the 3,071 scan flops were untimed as well, and only the slew repair sized their tree.
The layout's constraints now give the scan enable an arrival at the mean clock edge, and the
floorplan's check is clean.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 010
     - Run 011
   * - Unconstrained endpoints at the floorplan
     - 73
     - 0
   * - Setup worst slack at SS
     - +225.6 ps
     - +188.6 ps
   * - Hold worst slack
     - +19.7 ps
     - +15.9 ps
   * - Cells of the top / area
     - 10,547 / 1,863.0 um2
     - 10,852 / 1,890.6 um2

The worst path is now ``scan_in[4]`` into slice 1, with a fifth of the period outside in functional mode.
