XOFF force: own checks, views and DRC draws
===========================================

Run 045 ran the project's own checks, the hand-off views and the DRC draws on the patched layouts of
run 044, in the working tree (``make eco-own-checks``, ``make eco-views-compare
eco-views-compare-faults``, and ``signoff run signoff/hqs_slice_eco.toml --only drc --seed N --out
build/drc-eco-slice-seedN`` at one thread for seeds 2 to 11).

Own checks
----------

Every check passed, and every cut copy failed as it must:

- Scan shift through the slice's four chains (2,023, 2,022, 2,021 and 2,022 flops, the four force flops
  among them) and through all 34 chains of the top; the cut copies of the slice and of chains 9 and 33
  failed (``SCAN FAIL: 1 of 34 chains do not shift (9)``).
- ``scan_en`` in shift mode in the slice: ``SCAN_EN slow setup slack 4611.7 ps`` and ``SCAN_EN fast
  ... hold slack 34.0 ps`` (release 2.0: 4,611.9 and 34.2).
- Flat timing of the top with the patched slices::

      FLAT func  slow setup WNS     0.0 ps, TNS       0.0 ps, worst slack    33.4 ps; hold worst slack   34.8 ps
      FLAT shift slow setup WNS     0.0 ps, TNS       0.0 ps, worst slack   442.6 ps; hold worst slack   34.8 ps
      FLAT scan_en slow setup worst slack  4177.3 ps; hold worst slack   90.5 ps
      FLAT func  fast setup WNS     0.0 ps, TNS       0.0 ps, worst slack   287.5 ps; hold worst slack   12.7 ps

- The four-state run of the patched RTL and bench, the top's floorplan and M7 band check (0 faults, and
  the faulty route caught), the slice's floorplan check (utilization 53.5%, the 21 islands of the plan),
  and the Vt mix: slice 5.4% SLVT (2,754 of 51,277), top 3.3% (474 of 14,225).
- The stage's own guard: a patch with one added buffer (``tests/cases/spare_patch_added_cell.tcl``)
  stopped with ``[ERROR FLW-0989] The metal fix changed cells: 1 added, 0 removed, 0 moved, 0 resized.``

Views
-----

``compare_views: 20 of 24 views to take again, 0 new, 4 as delivered``. Both LEFs and the top's two SDC
files are release 2.0's by checksum. The cut hand-off folder failed the comparison as it must.

DRC
---

Every draw passed with no judged marker (22,505 to 25,021 markers in the 11 or 12 rules that stock blocks
break too). ``scripts/drc_window_cover.py --fix`` maps the fix's changed wires onto the deck's windows::

    drc_window_cover: build/so-x21-slice-b: 48 windows, 48 not in an earlier draw
    drc_window_cover: build/drc-eco-slice-seed2: 48 windows, 35 not in an earlier draw
    ...
    drc_window_cover: build/drc-eco-slice-seed11: 48 windows, 2 not in an earlier draw
    drc_window_cover: 147 of 238 windows (61.8%) in at least one draw
    drc_window_cover: fix: 34 windows hold changed wires, 34 drawn, 0 not drawn

After the default draw 21 of the 34 were still undrawn, and after seed 6 four. At the top the fix's wires
lie in one window, which the default draw of run 044 covered (``fix: 1 windows hold changed wires, 1
drawn``). The other 91 windows of the slice and 1,670 of the top were not drawn on these layouts. They hold
no changed wire, so their shapes are release 2.0's, whose own draws left some of them unchecked as its
README lists. A change report naming a
net that the layout does not route stops the script (``no_such_net is not routed``).
