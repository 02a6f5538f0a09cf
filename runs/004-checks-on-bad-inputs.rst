Own checks on bad inputs
========================

Each check of the flow was run once on an input that it must refuse.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - ``flow/kit/check_netlist.py``
     - ``tests/cases/netlist_withdrawn_macro.v``, which instantiates ``fakeram_256x64``
     - exit 1, ``instantiates fakeram_256x64: u_store``
   * - ``scripts/check_floorplan.py``
     - the placed DEF of run 005 against ``tests/cases/floorplan_settings_off_target.mk``
     - exit 1, 5 faults
   * - placement check in the flow
     - constraints without output delays
     - ``check_setup`` found 72 unconstrained endpoints and failed

The floorplan check reported, among others::

    check_floorplan: FAIL ...g_queue\[0\].u_macro.u_macro has 5.41 um in front of its pins before ...g_queue\[2\]..., under 6
    check_floorplan: FAIL 120 supply pin shapes in the reserved band, such as VDD at x 1.08
    check_floorplan: FAIL core_clk at x 65.196, not 40.0
    check_floorplan: FAIL routing layers M2 to M7, not M2 to M6

The off-target settings widen the reserved band, move the clock pin, raise the top routing layer and
ask for a 6 um queue channel. The same DEF passes against the committed settings.
