XOFF force as a metal patch
===========================

Run 043 built the metal fix of release 2.1 on release 2.0's routed layouts (slice DEF ``da4479a0``, top
DEF ``6c117b2a``) with ``make eco ECO_NAME=xoff_force``, and judged each attempt with sign-off's
``frozen``, ``equiv`` and ``slack`` on the patched layouts. Every attempt added, removed, moved and
resized no cell; they differ in which wires the router changed.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Routing of the changed nets
     - Result
   * - 1
     - every changed net loses its wire; global route held to M2 to M4, detailed route held to M4
     - stopped: the detailed router found ``6932 nets have wire above the top routing layer and are routed anew``
   * - 2
     - as 1, detailed route in the design's range
     - 0 violations; equiv and frozen (no layer held) passed, setup +38.9 ps, hold +13.7 ps; but the fix changed M1 to M6 and four nets beside it
   * - 3
     - nets that only gain pins keep their wires
     - M5 and M6 still changed on ``_15023_``, ``net167``, ``net2317``, ``net2416`` and a neighbour, ``net1717``
   * - 4
     - 3, with inputs taken from nets below M5 where the release has one
     - one VIA45 gone on ``spare_20_SDFHx1_1__scan_q``, and the router had also moved ``clknet_leaf_25_core_clk`` and three other neighbours
   * - 5
     - 4, every other net's wire fixed during the detailed route, bit 3 on island 3's flop
     - 0 violations, 70 nets with changed wires, exactly those that the patch touched; frozen passed with V0, V4 to V9, M5 to M9 and the pad layer held
   * - 6
     - 5, global route held to M2 and M3
     - the router moved the M5 and M6 runs of ``_05425_`` (one VIA45, one VIA56 gone)

Attempt 5 is the patch. Its sign-off partial runs (``--only`` all checks but the bench's, on the working
tree before the bench patch) gave, for the slice::

    PASS  frozen       19 of 19 items passed, 102 s
    PASS  lvs          7 of 7 items passed, 150 s

and for the top, where the fix moves one pin (``_09060_/B2`` from ``_04414_`` to ``_04413_``) and uses no
spare::

    PASS  frozen       19 of 19 items passed, 47 s
    PASS  equiv        6 of 6 items passed, 47 s

The second attempt's equivalence (``PASS equiv 6 of 6``) already proved the slice's mapping of the
register on spare cells against the synthesized patched RTL; attempt 5 took other inputs and is proved
again in run 044.

What went wrong on the way
--------------------------

- Looking up the Makefile's library list with ``make -p`` also ran the default goal, which synthesized
  and placed the release slice again in the working build. The results equal release 2.0's by checksum
  (``synth.v`` ``d9f787ee``, ``placed.def`` ``2108001b``).
- A first ``make eco-slice`` then found the release slice's clock tree older than its placement and
  started the flow again from the tree. It was stopped in the detailed route. The routed DEF and database
  of release 2.0 were untouched (``da4479a0``); the tree and route databases of the working build were
  copied back from release 2.0's build, and the ECO targets are now made with ``-o`` on the release
  layouts while working.
- The stage's own timing (``report_checks`` on the flow's SDC, without sign-off's mode settings) shows
  hold misses of up to 32 ps on scan and macro pins. The release layout gives the same figures in that
  session, so they are not the fix's; sign-off's hold in both modes is the judge.
