Sign-off of revision 2.0
========================

Both levels of revision 2.0 were signed off with ``--record`` on the layouts of run 038: the slice at
``c739e13`` (routed DEF ``da4479a0``) and the top at ``e00dd3f`` (routed DEF ``6c117b2a``), whose slice
flow is the same. The top's run left out ``drc``, which ran beside it as a draw of its own with the same
default seed (run 040), so that the top's record did not wait on it.

::

    SIGNOFF PASS hqs_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PARTIAL hqs_top (not signed off): 28 passed; not applicable: frozen, antenna, rebuilt, faults,
      record; not run: drc

+----------------------------------------+----------------------+----------------------+
| Figure                                 | Slice                | Top                  |
+========================================+======================+======================+
| Setup at SS, hold at FF                | +39.0 ps, +13.7 ps   | +124.8 ps, +12.1 ps  |
+----------------------------------------+----------------------+----------------------+
| Static IR drop (VDD, VSS)              | 0.584%, 0.590%       | 0.956%, 0.719%       |
+----------------------------------------+----------------------+----------------------+
| Power at the workload                  | 47.2 mW (horizon)    | 383.5 mW (workload)  |
+----------------------------------------+----------------------+----------------------+
| Coverage, lines and branches           | 99.7%, 99.4%         | 99.6%, 99.2%         |
+----------------------------------------+----------------------+----------------------+
| Mutants, all and control               | 96.7%, 100%          | 90%, 90%             |
+----------------------------------------+----------------------+----------------------+
| Goals                                  | die 21,780 um2,      | interval 3, latency  |
|                                        | ``GRANTS`` reads 103 | 9, die 205,231 um2,  |
|                                        |                      | ``GRANTS`` reads 240 |
+----------------------------------------+----------------------+----------------------+

The top's ``levels`` check read the slice's run as PASS, and its ``gatesim`` passed all 24 runs, the
``reset_both`` run among them, which had failed with an odd segment of the top's flops after each slice
chain (run 038). The survivors are those of release 1.0. Release 1.1's figures were slice +25.3 ps and
+12.9 ps, top +108.4 ps and +9.8 ps; the slice gained 13.7 ps of setup and the top 16.4 ps, and no
margin fell by more than 10 ps.

What failed on the way to this run is in run 038: the slice's first whole run failed ``ir`` alone
(VSS 0.602%), and the top's first run, on a layout with an odd segment, failed ``gatesim``. Both
layouts were built again, and this run is on the mended ones. ``runs/signoff.csv`` holds its figures,
and the rows of release 1.1's ECO configurations, which left main, were taken out of it.

``make ci`` ran from a fresh clone of ``ed4c60b`` with an empty build folder and an empty home, at five
threads beside the DRC draws, and passed in 29 minutes: lock, design, bench, coverage and mutants of
both levels, the long and four-state runs, the placed slice's equivalence (``EQUIVALENT``), the early
sign-off of both levels, the floorplan check with its spare islands and its fault case, and the Vt check.
