Routed top at 893 MHz
=====================

The top was placed again on the slice's routed abstract and its slow, typical and fast views, and
carried through the clock tree, global and detailed routing, fill and the GDS merge at both corners.
Global route ended with no gcell over capacity (run 014), and the router left no marker. The merged
GDS holds the slice's own GDS under every slice instance.

Results
-------

Figures of the flow come from its own extraction, and those of sign-off from
``signoff run signoff/hqs_top.toml --only slack,clocks,electrical``, which passed.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup worst slack, SS
     - Setup worst slack, FF
     - Hold worst slack, SS / FF
     - Overflow, markers
   * - Placement, ideal clocks
     - +246.9 ps
     -
     - +22.3 ps
     -
   * - Clock tree, estimated wires
     - +36.4 ps
     -
     - +15.0 ps
     -
   * - Global route
     - +66.1 ps
     -
     - +13.6 ps
     - 0 gcells
   * - Routed, functional mode
     - +93.3 ps
     - +274.7 ps
     - +23.6 / +9.7 ps
     - 0 markers
   * - Routed, shift mode
     - +405.3 ps
     - +669.6 ps
     - +23.6 / +9.7 ps
     -
   * - Sign-off's timing of the routed top
     - +89.2 ps
     - +276.1 ps
     - +24.2 / +6.3 ps
     -
   * - Flat, both levels, functional mode
     - +38.6 ps
     - +280.4 ps
     - +18.6 / +8.2 ps
     -

TNS is 0 at every stage, mode and corner. The worst setup path of the routed top runs from a grant
port's ready input into its buffer at the west edge. Timed flat, the worst path lies inside the
slices, at the write data of a subscriber bank (``u_slice6/u_subscriber_store.g_bank[1]`` ``wd_in[22]``),
and the worst across a slice boundary is the configuration bus into slice 7::

    u_slice7/request_data[31]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1471.22 1236.48  234.73 (MET)

The configuration bus leaves one register beside slice 0 and reaches slices 3 and 7 through about
430 um of buffered wire with 219 to 235 ps to spare at SS, so it needs no spine stage.

Clock tree
----------

The trunk runs from the west pin along the spine's centre line, and one tap buffer per column drives
the clock pins of slices k and k + 4. The tree builder balanced the top's registers to the 215 ps of
tree inside each slice.

.. list-table::
   :header-rows: 1

   * - Figure, routed
     - SS
     - FF
   * - core_clk insertion, mean of the top's 2,975 registers
     - 441.9 ps
     - 274.9 ps
   * - core_clk skew among the top's registers
     - 54.1 ps
     - 40.8 ps
   * - Port registers (808), farthest from the mean
     - 27.0 ps
     - 21.1 ps
   * - Slice registers against the top's mean
     - -32.4 to -14.7 ps
     - -7.6 to +9.0 ps
   * - ahb_clk insertion and skew, 96 registers
     - 108.3 ps, 3.9 ps
     - 59.5 ps, 3.8 ps

Sign-off read a port skew of 34.5 ps against its bar of 56 ps, a mean core latency of 470 ps at SS and
a clock slew of 31.0 ps at TT.

Area
----

The top holds 13,954 cells of its own (2,155.0 um2) besides fill and taps, among them 3,152 hold
buffers, 260 clock buffers and 262 SLVT cells (1.9%). Most hold buffers sit on scan links, since the
layout times shift paths together with functional ones. Routing used 322,599 um of wire and 156,732
vias.

Checks
------

- The floorplan check passed on the routed DEF, including no signal wire or cut on M7 inside a band,
  and failed on a copy with one M7 wire moved into band 0.
- The flat timing failed, as it must, on a missing slice SPEF and on a slice SPEF that holds one net
  (449,585 loaded drivers without parasitics).

Not checked
-----------

DRC, LVS, the grid, IR drop and power of the routed top were not run. Hold at FF is met by 6.3 ps in
sign-off's timing, 3.4 ps less than by the flow's own extraction.
