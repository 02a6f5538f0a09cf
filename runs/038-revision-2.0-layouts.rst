Revision 2.0 laid out from RTL, with spare cells
================================================

Revision 2.0 takes the grant count into the RTL (equal to release 1.1's patched sources) and lays
both levels out again from RTL, in the outline of RTL freeze with the same floorplan, grid, pin
placement and M7 bands. New in the layout: spare-cell islands at both levels (``flow/spares.tcl``),
the top's chains ordered by clock gate (run 037), the slice clock taps sized on the slice's own mean
register arrival, and every signal pin held where release 1.1 had it. The figures below are from the
layouts built at ``e00dd3f`` (routed DEFs ``da4479a0`` slice and ``6c117b2a`` top, sha256 prefixes), read
by the project's own reports; sign-off's figures are in run 039.

Results
-------

+----------------------------------------------+-----------------------+-----------------------+
| Figure                                       | Release 1.1           | Revision 2.0          |
+==============================================+=======================+=======================+
| Slice cells (final netlist), SLVT share      | 51,295, 5.2%          | 51,277, 5.4%          |
+----------------------------------------------+-----------------------+-----------------------+
| Slice utilization (floorplan check)          | 53.5%                 | 53.5%                 |
+----------------------------------------------+-----------------------+-----------------------+
| Top cells (final netlist), SLVT share        | 14,706, 10.1%         | 14,225, 3.3%          |
+----------------------------------------------+-----------------------+-----------------------+
| Top hold buffers                             | 3,397                 | 2,038                 |
+----------------------------------------------+-----------------------+-----------------------+
| Spare islands and cells                      | none                  | 21 and 609 (slice),   |
|                                              |                       | 30 and 870 (top)      |
+----------------------------------------------+-----------------------+-----------------------+
| Flat timing, setup at SS and hold at FF      | +21.0 ps, +11.0 ps    | +33.5 ps, +12.7 ps    |
+----------------------------------------------+-----------------------+-----------------------+
| ``scan_en`` in the slice, SS setup, FF hold  | +4,522.6 ps, +19.6 ps | +4,611.9 ps, +34.2 ps |
+----------------------------------------------+-----------------------+-----------------------+
| Longest chain                                | 2,042                 | 2,055                 |
+----------------------------------------------+-----------------------+-----------------------+
| Top's ``core_clk`` insertion at SS, skew     | 432.8 ps, 54.3 ps     | 453.5 ps, 47.7 ps     |
+----------------------------------------------+-----------------------+-----------------------+
| Slices' registers after the top's mean at SS | 4 to 27 ps            | 15 to 27 ps           |
| (slice's own clock report)                   |                       |                       |
+----------------------------------------------+-----------------------+-----------------------+
| Global route, gcells one track into the      | 1 (top), 1 (slice)    | 1 (top), 0 (slice)    |
| layer reserve                                |                       |                       |
+----------------------------------------------+-----------------------+-----------------------+

Release 1.1's column gives its run 034 figures, and its insertion figures those of run 029 (the ECO
changed no clock of the top). The top has fewer cells although it gained 870 spares, because it has
1,359 fewer hold buffers, and its SLVT share fell with them.

Own checks on the final layouts (``make own-checks`` and ``make top-routed``)::

    scan_shift_sim: chain 0: 2023 flops, output inverted ... SCAN PASS      (slice, 4 chains)
    SCAN FAIL                                                               (slice, chain 2 cut)
    SCAN PASS: 34 of 34 chains shift                                        (top)
    SCAN FAIL: 1 of 34 chains do not shift (9)      SCAN FAIL: 1 of 34 chains do not shift (33)
    SCAN_EN slow setup slack 4611.9 ps, hold slack 44.3 ps
    SCAN_EN fast setup slack 4736.7 ps, hold slack 34.2 ps
    FLAT func  slow setup WNS 0.0 ps, TNS 0.0 ps, worst slack 33.5 ps; hold worst slack 34.8 ps
    FLAT func  fast setup WNS 0.0 ps, TNS 0.0 ps, worst slack 287.5 ps; hold worst slack 12.7 ps
    FLAT shift fast setup WNS 0.0 ps, TNS 0.0 ps, worst slack 655.9 ps; hold worst slack 12.7 ps
    FLAT scan_en slow setup worst slack 4177.3 ps; hold worst slack 90.5 ps
    FLAT scan_en fast setup worst slack 4445.4 ps; hold worst slack 68.5 ps
    check_vt_mix: build/hqs_slice/final.v: 51277 cells (L 48523, SL 2754), SLVT 5.4%
    check_vt_mix: build/hqs_top/final.v: 14225 cells (L 13751, SL 474), SLVT 3.3%
    check_floorplan: utilization 53.5% ... 4 scan chains of 2023, 2022, 2021, 2022 flops ... PASS
    spares: 21 islands, 609 cells; furthest standard cell 35.0 um from an island
    top_check_floorplan: 0 faults; ... 2008 and 97 in chains 32 and 33, 32 to 32 after each slice chain
    spares: 30 islands, 870 cells; furthest standard cell 36.3 um from an island
    HOLD_TOTAL buffers 2038 endpoints 827 below_zero 1081 margin 15 ps

The four-state run and the long slice run ended with ``BENCH PASS``. The floorplan checks' fault cases
failed as they must: one spare island taken out of the placed slice gave ``20 spare islands, not the 21
of the settings``, and the top's faulty copies failed on the turned slice, the missing band, the spare
island and a signal wire in a band. The tables of the integration notes that are read from the routed
layouts (``make tables``: memory shapes, macro places, the top's pins, bands and supply) came out equal
to release 1.1's, and the spare-cell maps are new.

What failed on the way
----------------------

- The spare hook stopped the slice's placement six times before it ran: on the scan input port taken
  for the end of a chain, on a chain link that repair had rebuffered through an inverter pair, on a
  connection to a tie net already made ``dont_touch`` (ODB-0373), on the new cells' supply pins
  (816 faults of the placement check, mended by ``global_connect``), and on cells in the channel between
  the queue-store columns 40.7 um from the nearest grid island, which led to the fill pass.
- On the top the hook found 128 cells out of reach over the slices: global placement leaves cells over
  a macro, which only legalizing moves out. The hook now legalizes the design first.
- Islands placed as loose cells spread up to 27 um from their centres once legalized in the west
  column. They are now placed as firm blocks of two rows on free sites.
- The top's first global routes stopped the flow: at -104 ps on ``scan_en`` into the AHB flops' scan
  muxes, which the layout's constraints timed against the 1 ns crossing bound counted from the core
  clock's mean arrival, at -77 ps on ``scan_en`` into ``u_slice7``, across the die from its pin, and on
  a gcell at the corner of the west column and slice 0 two tracks over. The layout now bounds the
  enable at the AHB flops at 1.3 ns, gives it half the scan ports' budget, and M2 keeps a reserve of
  0.15 instead of 0.20. A build without spare cells, into a scratch folder, showed the same overflow
  and late taps, so neither came from the spares.
- The number of islands moved with each change of the hook, and the count in each level's settings
  was set from the final build.
- The hand-off comparison with release 1.1 then showed that the pin placer had put 153 of the slice's
  156 pins and 300 of the top's 618 elsewhere within their spans and stretches, since its choice
  follows the netlist. Both levels now place every signal pin where release 1.1 had it, from lists
  generated from that release's routed DEFs (``scripts/pin_places.py``), and were laid out again.
- Sign-off's gate-level run of the top then failed ``reset_both`` on the final netlist: ``FAIL 2 scan
  outputs rose and fell and 0 stayed low``. With 31 of the top's flops after each slice chain, an odd
  segment of inverting scan flops held chains 0 to 31 high behind the slices' RTL, whose scan outputs
  are tied low, where the bench expects them low. The segment is now 32.
- Sign-off of that slice then failed its ``ir`` check alone: ``drop/VSS: 0.60243 % (at most 0.6), 4.22 mV
  at clkbuf_leaf_1_core_clk (68.472, 31.86)``. The spot is mid-band, where the supply comes only
  sideways from the pins outside the M7 band and the clock tree roots at the slice's clock pin, and an
  island stood beside the tree's root buffers there. Islands now keep out of a box 10 um either side of
  the pin and 40 um up from it (``SPARE_AVOID``). Sign-off's ``ir`` check alone on the new slice read
  0.584% (VDD) and 0.590% (VSS).
- Placed by their centres, 122 of the top's north and west pins, whose shapes are an odd number of
  database units, came out 1 nm past the die. They are now pushed onto the die's edge, where they
  stand 1 nm longer into the die than in release 1.1. That build's flat timing then missed hold at FF
  by 1.5 ps at three grant-port flops fed from the slices: their paths read up to 17 ps worse timed
  flat than through the slices' views. A hold margin of 20 ps for the whole top mended it with 3,945
  hold buffers, so instead the layout's constraints take the slices' view arcs 10% early, which leaves
  that margin on the slices' paths alone (2,038 hold buffers, flat hold +12.7 ps).

Slice clock taps
----------------

The taps are now sized on the slice's own mean register arrival (241.7 ps after the pin at SS) rather
than the view's midpoint (223.0 ps). No tap took a delay buffer in the final build, and by the slice's
own report the slices' registers lie 15 to 27 ps after the top's mean at SS, as in release 1.0 (4 to
27 ps). The builds of this revision on the way gave -0.4 to +32 ps with the same sizing: the tree builder
lands the taps anywhere within its 40 ps skew bound, and a delay buffer, about 22 ps at SS, can only add
delay. The top's clock report, which counts the slices at the view's midpoint, gives -3.6 to +8.1 ps.
The flat timing of both levels, with each slice's own netlist, meets setup and hold with these arrivals.
The open item stays open.

Not run here: sign-off (run 039), the hand-off views, and the DRC draws (run 040).
