Revision 3.0: own checks, flat timing and the benches seen failing on release 2.1
===============================================================================

Run 049 collects the project's own checks on revision 3.0's routed layouts, built in the working tree
from the sources of ``6914de6`` (``make top-routed``, ``make own-checks`` and ``make handoff``), and the
top bench's new cases run against release 2.1's RTL.

Layout
------

The slice routed clean on the first run. The top needed three: with the twelve-entry FIFOs, global
route overflowed in the spine at the west edges of the FIFO fences (943 tracks over with 30 um fences
across the half-spine, 3,300 with 45 um, 907 with the old 20 um), where the spine's other cells and
the repair buffers of its long wires piled up. Fences 30 um long that stop 4 um short of the spine's
centre line leave an 8 um lane, and global route then ended as at release 2.0::

    [INFO GRT-9038] Overflow: 1 tracks on 1 gcell edges, 0 edges short of tracks.

One link of the slice's chain 0 came out of repair through a ``CKINVDCx20``, which the spare-cell
stage's chain walk did not follow (FLW-983); the walk now passes clock inverters.

Own checks
----------

::

    top_check_floorplan: 0 faults; die 579.798 x 353.970 um, 616 pins, 4755 scan flops, 2098 and 97 in chains 32 and 33, 80 to 80 after each slice chain
    spares: 31 islands, 899 cells; furthest standard cell 36.3 um from an island (rebuffer4397)
    spares: 20 islands, 580 cells; furthest standard cell 34.0 um from an island (clkbuf_0_core_clk)
    check_floorplan: 4 scan chains of 2022, 2023, 2022, 2023 flops, 8090 scan flops in all
    SCAN PASS: 34 of 34 chains shift
    SCAN_EN slow setup slack 4578.8 ps, hold slack 67.2 ps
    SCAN_EN fast setup slack 4728.2 ps, hold slack 39.8 ps
    FLAT func  slow setup WNS     0.0 ps, TNS       0.0 ps, worst slack    25.2 ps; hold worst slack   32.3 ps
    FLAT shift slow setup WNS     0.0 ps, TNS       0.0 ps, worst slack   390.9 ps; hold worst slack   32.3 ps
    FLAT scan_en slow setup worst slack  4163.4 ps; hold worst slack   73.9 ps
    FLAT func  fast setup WNS     0.0 ps, TNS       0.0 ps, worst slack   278.7 ps; hold worst slack   13.5 ps
    FLAT shift fast setup WNS     0.0 ps, TNS       0.0 ps, worst slack   671.3 ps; hold worst slack   13.5 ps
    FLAT scan_en fast setup worst slack  4449.6 ps; hold worst slack   62.2 ps
    check_vt_mix: /work/main/build/hqs_slice/final.v: 51131 cells (L 50143, SL 988), SLVT 1.9%
    check_vt_mix: /work/main/build/hqs_top/final.v: 17399 cells (L 17126, SL 273), SLVT 1.6%
    Hold buffers: 1792 (BUFx2_ASAP7_75t_L 1268, BUFx4_ASAP7_75t_L 520, BUFx3_ASAP7_75t_L 1, BUFx3_ASAP7_75t_SL 2, BUFx6f_ASAP7_75t_L 1)
    HOLD_CLASS scan_top_links buffers 539 endpoints 519
    handoff_manifest: 24 files at 8c8d413, work tree not clean (3 changed or untracked paths)

The scan shift simulations' cut copies failed as they must, the long slice run and the four-state run
passed, and the hand-off checks passed with their fault cases. The manifest line names the working
tree's state when the views were written: the changed paths were ``runs/signoff.csv`` and documents.

The flat timing step now fails on a miss. Its new fault case, ``tests/cases/flat_negative_slack.sdc``,
failed at all four modes and corners, as ``top-flat-fault`` requires::

    flat timing: func at slow misses, setup worst slack -19939.8 ps, hold worst slack -19959.7 ps
    flat timing: shift at slow misses, setup worst slack -15761.6 ps, hold worst slack -19959.7 ps
    flat timing: func at fast misses, setup worst slack -19686.3 ps, hold worst slack -19978.5 ps
    flat timing: shift at fast misses, setup worst slack -15475.4 ps, hold worst slack -19978.5 ps

The benches seen failing on release 2.1
---------------------------------------

The top bench of ``8c8d413`` was built on release 2.1's RTL (``2c6f0fd`` with its XOFF force patches
applied) and run with seed 1. ``reset_ahb`` ended ``BENCH FAIL 61 errors``, among them::

    FAIL case A: write of 00050004, address phase at AHB edge 1510, end at 1514, slave reset from edge 1505 to 1512: ended OKAY, ERROR expected
    FAIL case A: write of 00050004, address phase at AHB edge 1510, end at 1514, slave reset from edge 1505 to 1512: ended OKAY, and the register reads 5960766f, 44151682 written
    FAIL case B: write of 000780e4, address phase at AHB edge 1573, end at 1582, slave reset from edge 1569 to 1580: ended OKAY, ERROR expected
    FAIL read offered as the pin rises: read of f860000c, address phase at AHB edge 190, end at 193, slave reset from edge 184 to 191: ended OKAY with 00000800, the register holds 00000d0e

``workload`` ended ``BENCH FAIL 16 errors`` with ``FIGURE grant_interval_cycles 3.3445``::

    FAIL port choice at random, port 1: 824 frames without a grant while every queue had backlog, worst window 833 grants of 1000
    FAIL port choice by queue hash, port 0: 8 frames without a grant while every queue had backlog, worst window 992 grants of 1000

``xoff`` ended ``BENCH FAIL 8 errors`` on XOFF_FORCE reads offered as the AHB reset pin rose, which
ended OKAY on release 2.1. ``backpressure`` passed on both RTLs. On revision 3.0's RTL every run of
the bench passes, the workload with 0 frames lost and every window at 1,000 grants under both port
choices (run 048).

Not run: gate-level simulation of the new cases on release 2.1, other seeds, and a fresh-clone rebuild
of these layouts.
