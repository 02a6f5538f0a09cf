run,date,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
001,2026-12-23,3b17239,hqs_slice,synthesis,,,,,,10077.978,45641,first synthesis of the slice RTL; 7912 registers; area includes 3925 um2 of macro Liberty area
001,2026-12-23,3b17239,hqs_top,synthesis,,,,,,1355.5,7818,first synthesis of the top's own logic with the slices as black boxes and a clock-only constraint file; 3064 registers
002,2026-12-23,1c9ee52,hqs_slice,placement,0,0,6.5,0.0984,,11046,50463,trial outline 130.4 x 160.7 um; worst setup path +17.8 ps; utilization 54.4%; ideal clocks
003,2026-12-23,3b17239,hqs_slice,placement,,,,,,,,failed in the placement check: 3000 scan enable pins unconstrained under a false path; fixed by a multicycle
005,2026-12-23,cbd85e0,hqs_slice,placement,0,0,10.6,0.0996,,11297,52147,slice RTL grown to 46929 cells and 8404 registers; worst setup path +6.8 ps; utilization 55.6%
006,2026-12-23,f2e20b1,hqs_top,placement,-4214,-727161,,,,2791.2,23195,failed: placement regions over the whole spine kept repair buffers out; a second slew repair added 9490 buffers on detours
007,2026-12-23,10d5351,hqs_top,placement,0,0,4.3,0.0906,,1677.8,10417,trial outline 569.5 x 347.5 um from the slice's views; worst setup path +202.7 ps; top's rows 7.4% full; drop estimate 0.66%
008,2026-12-23,cbd85e0,hqs_slice,global route,,,,,,,,turned calendar: the router found no access point for any of its 521 pins (DRT-0073)
009,2026-12-23,0b0e37e,hqs_slice,placement,0,0,9.0,0.1000,,11300,52163,calendar upright at the north end with pins west; flanks lowered; worst setup path +39.5 ps
009,2026-12-23,a6f9d62,hqs_slice,detailed route,0,0,0,,4,11615,113974,both corners after routing by the flow's own report; 4 M4 spacing markers at macro pins; cells include fill
010,2026-12-23,a6991e6,hqs_top,placement,0,0,19.7,0.0930,,1863.0,10547,top flops swapped for scan and stitched into chains 32 (2975) and 33 (96); worst setup path +225.6 ps; floorplan check clean
011,2026-12-23,0dee512,hqs_top,placement,0,0,15.9,0.0949,,1890.6,10852,scan enable given an arrival in the layout; 73 unconstrained clock-gate enables now timed; worst setup path +188.6 ps
013,2026-12-23,da7df1f,hqs_top,clock tree,-402,-38205,-359,,,,,failed: tree built on the placed slice's view whose clock pin carries 2335 fF and no tree; latency 1006 to 1213 ps and 2783 ps of slew; the top is timed on routed slice views from here on
014,2026-12-23,c3036e6,hqs_top,global route,,,,44,,,,first global route after the tree: 44 gcells over at a FIFO region edge and the spine's mouth with 2433 crosstalk buffers; 10% reserve above M2 and cures off gave 2; 0 on the final slice views without a clock spacing rule
015,2026-12-23,c3036e6,hqs_top,placement,0,0,22.3,,,1846.0,10480,placed again on the slice's routed views; worst setup path +246.9 ps; rows 8.1% full
015,2026-12-23,c3036e6,hqs_top,global route,0,0,13.6,0,,,,both corners after repair; worst setup path +66.1 ps
015,2026-12-23,c3036e6,hqs_top,detailed route,0,0,9.7,0,0,2155.0,13954,routed at SS and FF with the slice GDS merged; worst setup +93.3 ps; sign-off timing +89.2 ps setup and +6.3 ps hold at FF; flat +38.6 ps setup and +8.2 ps hold
016,2026-12-23,23ce953,hqs_slice,synthesis,,,,,,9883.5,44118,GROUPS 8 chosen from trial synthesis at 8 16 32 (44118 46963 55683 cells); 8018 registers; estimated slack +3 ps
012,2026-12-23,6fb71f9,hqs_slice,global route,0,0,15.0,0,,,,at 8 groups; calendar in the north-east corner with a soft strip before its pins and layers derated by 0.2; worst setup path +28.5 ps at both corners
012,2026-12-23,6fb71f9,hqs_slice,detailed route,0,0,12.4,0,0,11262.9,52846,own report on extracted wires one corner a session; setup +34.3 ps at SS; hold +34.1 ps at SS and +12.4 ps at FF; 8018 registers; SRAMs on the register tree; cells without fill
017,2026-12-23,6fb71f9,hqs_slice,sign-off,0,0,11.8,0,0,11200.2,50689,whole sign-off failed on the VSS drop of 0.642% at two SRAM clock drivers at a row end and on mutants at 70%; 25 checks passed; setup +40.7 ps at SS
017,2026-12-23,9ab7292,hqs_slice,sign-off,0,0,13.1,0,0,11196.7,50703,whole sign-off with drivers off the row ends: drop 0.562%; setup +28.1 ps at SS; fails only the shaper run under change and mutants at 80%; figures in runs/signoff.csv
018,2026-12-23,dac2e4a,hqs_top,global route,0,0,13.9,2,,,,slices at 8 groups; 2 gcells one track into the layer reserve with free tracks after four tries; gate allows up to four
018,2026-12-23,dac2e4a,hqs_top,detailed route,0,0,10.9,,0,,14754,slices at 8 groups; worst setup +81.0 ps SS; flat +23.6 ps setup SS and +10.9 ps hold FF; SLVT 2.0%
017,2026-12-23,16d6f16,hqs_slice,sign-off,0,0,13.1,0,0,11196.7,50703,SIGNOFF PASS with 27 checks on the same layout and netlist once the new bench runs had landed; drop 0.562%; setup +28.1 ps at SS; hold +13.1 ps at FF
019,2026-12-23,91183f1,hqs_top,sign-off,0,0,10.3,,20,2221.9,14754,whole sign-off: 26 passed; failed mutants 70% and 20 M4.S.2 markers and unread inputs (since allowed) and the missing record row; drop 0.775%; setup +68.9 ps
020,2026-12-23,0ee7f3e,hqs_slice,sign-off,0,0,10.1,0,0,11239.7,51279,outline of RTL freeze at 53.5%; queue channel 6.48 um clear of the M5 straps; SIGNOFF PASS; setup +41.2 ps at SS; drop 0.566%
021,2026-12-23,eb68dcc,hqs_top,global route,0,0,12.4,1,,,,die 579.798 x 353.970 um; FIFO fences of 20 um (5 gcells over with 40 um)
021,2026-12-23,eb68dcc,hqs_top,detailed route,0,0,8.2,,0,,15367,tap delay buffers; flat +36.5 ps setup SS and +7.2 ps hold FF (-9.1 ps before); SLVT 3.1%; 34 chains shift
022,2026-12-23,d41c066,hqs_top,sign-off,0,0,11.3,,0,2280.2,15367,whole sign-off with --record at the outline of RTL freeze: 27 passed; failed only on two pending rows left to remove; mutants 77%; drop 0.950%; setup +91.4 ps
023,2026-12-23,7db6dc2,hqs_slice,sign-off,0,0,10.1,0,0,11239.7,51279,SIGNOFF PASS with 28 checks on the sharper top benches
023,2026-12-23,7db6dc2,hqs_top,sign-off,,,,,0,,15367,no verdict: mutants 90% and 28 passed; levels and record failed as the slice's whole run emptied its folder at the same time
024,2026-12-23,7db6dc2,hqs_top,global route,0,0,11.4,1,,,,first attempt from an empty build folder: the slice's slow view stood in at the fast corner; one gcell two tracks over stopped the flow before detailed routing; fixed in 08c3b3f
024,2026-12-23,08c3b3f,hqs_slice,sign-off,0,0,10.1,0,0,11239.7,51279,make signoff from an empty build folder; SIGNOFF PASS with 28 checks; figures equal to the record
024,2026-12-23,08c3b3f,hqs_top,sign-off,0,0,11.3,,0,2280.2,15367,SIGNOFF PASS with 30 checks after the slice; mutants 90% and 80% in control; drop 0.950%; setup +91.4 ps; flat +36.5 ps and +7.2 ps
024,2026-12-23,08c3b3f,hqs_top,drc seed 2,,,,,0,,,second draw of 418 DRC windows on the same routed DEF; no judged marker
025,2026-12-23,e17fd06,hqs_slice,sign-off,0,0,10.1,0,0,11239.7,51279,SIGNOFF PASS with the survivor tests of horizon and select; mutants 29 of 30 and 20 of 20
026,2026-12-23,ce5d0cb,hqs_slice,sign-off,0,0,10.1,0,0,11239.7,51279,make signoff with every new bench; SIGNOFF PASS with 28 checks; mutants 96.7%
026,2026-12-23,ce5d0cb,hqs_top,sign-off,0,0,11.3,,0,2280.2,15367,SIGNOFF PASS with 30 checks; mutants 90% and 90% in control; drop 0.950%; setup +91.4 ps
027,2026-12-24,9e687c6,hqs_slice,sign-off timing,0,0,10.1,,,,51279,same layout as run 026 rebuilt from an empty folder; only the timing group; bank mux read +80.9 ps at SS; clock report at SS TT FF
027,2026-12-24,9e687c6,hqs_top,detailed route,0,0,8.2,,,,15367,same layout as run 026; own reports only: clock arrivals at SS TT FF; pin band and strap tables from the DEF; flat +36.5 ps setup SS and +7.2 ps hold FF
028,2026-12-24,87b06a5,hqs_slice,hand-off,,,,,,,,make handoff from an empty build folder; slice views copied and netlists and SDC written from the final layout; SDC check passed and failed on its bad case
028,2026-12-24,87b06a5,hqs_top,hand-off,,,,,,,,make handoff from an empty build folder in 3 min 39 s; 20 views; 1251 M7 obstructions none in a band; whole-layer abstract fails the band check
029,2026-12-24,8ba1775,hqs_slice,sign-off,0,0,12.7,1,0,7181.9,51023,make signoff from a fresh clone after the scan changes; SIGNOFF PASS with 28 checks; goal die area 21780 of 21781; setup +31.3 ps
029,2026-12-24,8ba1775,hqs_top,sign-off,,,,1,,,14700,gatesim failed: the scan check did not allow slices from RTL in the top's netlist; stopped before mutants and DRC; timing structure crossings equiv clocks ir lvs passed
030,2026-12-24,30706eb,hqs_slice,sign-off,0,0,12.7,1,0,7181.9,51023,make signoff from a fresh clone; SIGNOFF PASS with 28 checks; goal die area 21780 of 21781; mutants 96.7% and 100%; drop 0.560%
030,2026-12-24,30706eb,hqs_top,sign-off,0,0,9.8,1,0,2235.1,14700,SIGNOFF PASS with 29 checks; goals interval 3 latency 9 die 205231 of 205232; mutants 90% and 90%; drop 0.954%; setup +108.4 ps; scan_en timed in shift
032,2026-12-24,8ba1775,hqs_slice,drc seeds 2 3 4,,,,,0,,,three more DRC draws on the layout of runs 029 to 031; no judged marker; 118 of 238 windows in four draws
032,2026-12-24,8ba1775,hqs_top,drc seeds 3 4 5,,,,,0,,,three more DRC draws on the same layout; no judged marker; 1064 of 2088 windows in four draws
031,2026-12-24,34423f2,hqs_slice,release,0,0,12.7,1,0,7181.9,51023,make signoff --release from a fresh clone of v1.0; SIGNOFF PASS with 29 checks; record equal to run 030
031,2026-12-24,34423f2,hqs_top,release,0,0,9.8,1,0,2235.1,14700,SIGNOFF PASS with 30 checks under the release bars; goals met; record equal to run 030; 20 hand-off views
033,2026-12-24,20925b1,hqs_slice,eco patch,+21.1,0,13.1,0,0,,,grant count ECO on the routed slice of release 1.0; stage figures only; 490 cells added and 218 removed; 352 hold buffers; chains 2011 and 2012
033,2026-12-24,9fe0832,hqs_top,eco patch,+108.4,0,9.8,0,0,2235.7,,top ECO layout checks passed (frozen slack electrical clocks placement routing); 36 cells added and 30 removed
033,2026-12-24,20925b1,hqs_slice,eco sign-off (stopped),,,-1.5,0,,7213.7,,whole sign-off of the slice ECO stopped at the session end with 16 checks passed; failed slack (hold -1.5 ps at FF on one splice link) and parasitics (70 nets partial); listed in tb/pending
034,2026-12-24,8e9a496,hqs_slice,eco patch,+21.1,0,12.7,0,0,,51295,ECO stage with the new flops named as the release's registers and the router started ahead of the edits; full extraction found no endpoint under 6 ps; 490 cells added and 218 removed; no hold buffer kept
034,2026-12-24,8e9a496,hqs_slice,eco sign-off,0,0,12.9,,0,7213.5,51295,whole run with --record: 28 passed; goals failed on nets_rerouted 1320 against the stage's 1084; 0 nets partial; splice link +38.9 ps at FF
034,2026-12-24,4e5ae9b,hqs_slice,eco sign-off,0,0,12.9,,0,7213.5,51295,SIGNOFF PASS with 30 checks; setup +25.3 ps; frozen goals from the two DEFs; drop 0.564%; mutants 96.7% and 100%
034,2026-12-24,080303c,hqs_top,eco sign-off,0,0,9.8,,,2235.7,14706,every check but drc passed (29) with --record; setup +108.4 ps; levels passed on the slice ECO's run; 36 cells added and 30 removed
034,2026-12-24,f41851e,hqs_top,eco own checks,,,11.0,,,,,make eco-own-checks: 34 of 34 chains shift (2041 2042 2014 95); flat +21.0 ps setup SS and +11.0 ps hold FF; four-state run passed; floorplan and Vt by hand at 7200f3d
034,2026-12-24,f41851e,hqs_slice,drc seeds 2 to 16,,,,,0,,,fifteen more DRC draws of the slice ECO; no judged marker; 157 of 238 windows with the default draw; the last draws found 0 to 3 new windows
034,2026-12-24,bb8c815,hqs_top,drc seeds 3 4 5,,,,,0,,,three more DRC draws of the top ECO; no judged marker; 1063 of 2088 windows with run 035's default draw
035,2026-12-24,47b2e49,hqs_slice,release,0,0,12.7,,0,7181.9,51023,make signoff --release from a fresh clone of v1.1 in 131 min; SIGNOFF PASS with 29 checks; record equal to run 030
035,2026-12-24,47b2e49,hqs_top,release,0,0,9.8,,0,2235.1,14700,SIGNOFF PASS with 30 checks; record equal to run 030; same routed DEFs
035,2026-12-24,47b2e49,hqs_slice,eco release,0,0,12.9,,0,7213.5,51295,SIGNOFF PASS hqs_slice_eco with 30 checks under the release bars; record equal to run 034
035,2026-12-24,47b2e49,hqs_top,eco release,0,0,9.8,,0,2235.7,14706,SIGNOFF PASS hqs_top_eco with 31 checks including drc (default draw 0 markers) and levels; record equal to run 034
034,2026-12-24,8e9a496,hqs_slice,eco patch (failed),,,,,,,,first stage run after the name fix stopped at its own report (report_worst_slack has no -corner); report_checks now
034,2026-12-24,f41851e,hqs_top,eco own checks (failed),,,,,,,,first runs of make eco-own-checks stopped: four-state rule read the simulator's warning as the last line; no model for ICGx4; floorplan check counted fill (92.4%)
036,2026-12-24,4631f32,hqs_slice,eco hold step,,,14.1,,,,,stage by hand at a floor of 14 ps into a scratch folder: failed at v1.1 (buffer not found by name); after the fix 3 delay buffers and worst hold 12.7 to 14.1 ps in the stage; not signed off
037,2026-12-24,47b2e49,hqs_top,hold buffer classes,,,9.8,,,,14706,release 1.1's routed top: 3397 hold buffers; 2332 on scan links between top flops under different clock gates; every one needed in func and shift alike; chains ordered by clock gate as the fix
038,2026-12-25,e00dd3f,hqs_slice,detailed route,0,0,15.0,0,0,7283,51277,revision 2.0 from RTL: 21 spare islands of 609 cells; pins of release 1.1; chains 2021 to 2023; utilization 53.5%; SLVT 5.4%; ir 0.590% after islands kept off the clock root (0.602% before)
038,2026-12-25,e00dd3f,hqs_top,detailed route,0,0,14.7,1,0,,14225,revision 2.0: 30 spare islands of 870 cells; chains by clock gate; 2038 hold buffers (432 on scan links); flat +33.5 ps setup SS and +12.7 ps hold FF; slices' view arcs 10% early for hold in the layout
038,2026-12-25,33ff2e5,hqs_top,global route (failed),-104,,,2,,,,scan_en into the AHB flops against the 1 ns crossing bound from the core clock's mean arrival; then -77 ps into u_slice7 and a gcell two tracks over at the west column's corner; fixed by a 1.3 ns bound with half the scan budget and M2 at 0.15
038,2026-12-25,33ff2e5,hqs_top,sign-off (stopped),,,,,,,13718,gatesim failed reset_both on the final netlist with 31 top flops after each slice chain (chains 0 to 31 held high behind the slices' RTL); stopped; segment 32
038,2026-12-25,8a12a9f,hqs_slice,sign-off (failed),30.6,0,9.5,,0,7230,,whole sign-off with --record: 27 passed; ir failed on VSS 0.602% against 0.6% at a clock root buffer mid-band beside a spare island; islands kept off that spot
039,2026-12-25,c739e13,hqs_slice,sign-off,0,0,13.7,0,0,7218.7,51277,SIGNOFF PASS with 28 checks and --record; setup +39.0 ps SS; IR 0.590% VSS; mutants 96.7% and 100%; goals die area and GRANTS reads 103
039,2026-12-25,e00dd3f,hqs_top,sign-off (all but drc),0,0,12.1,1,,2206.5,14225,every check but drc passed (28) with --record; setup +124.8 ps SS; levels on the slice's run; gatesim 24 of 24; IR 0.956%; mutants 90% and 90%; goals interval 3 latency 9 die 205231
040,2026-12-25,c739e13,hqs_slice,drc seeds 2 to 7,,,,,0,,,no judged marker; 134 of 238 windows with the default draw of run 039; the top's default draw and seed 3 had not ended
041,2026-12-25,7c3f668,hqs_slice,release,0,0,13.7,0,0,7218.7,51277,make signoff --release from a fresh clone of v2.0 in 99 min; SIGNOFF PASS with 29 checks; record equal to run 039; same routed DEF da4479a0
041,2026-12-25,7c3f668,hqs_top,release,0,0,12.1,1,0,2206.5,14225,SIGNOFF PASS with 30 checks including drc (default draw 418 of 2088 windows and no judged marker) and levels; record equal to run 039; same routed DEF 6c117b2a
042,2026-12-25,e00dd3f,hqs_top,drc seeds 3 to 5,,,,,0,,,no judged marker; 1066 of 2088 windows with the default draw of run 041
042,2026-12-25,c739e13,hqs_slice,drc seeds 8 to 52,,,,,0,,,no judged marker; 183 of 238 windows with the default draw and seeds 2 to 7; seeds 36 to 38 first three in a row with no new window at 174
043,2026-12-25,01af41a,hqs_slice,metal fix attempts,,,,,0,7218.7,51277,six routings of the XOFF force fix on 33 spares; first rerouted whole nets (M1 to M6 changed); final keeps wires of nets that only gain pins and fixes all others during the detailed route: 70 nets changed on M1 to M4 only; 0 cells added or moved
043,2026-12-25,01af41a,hqs_top,metal fix,,,,,0,2206.5,14225,one pin moved in the AHB decode (_09060_/B2 to _04413_); 2 nets changed; no spare used
044,2026-12-25,3e55ac0,hqs_slice_eco,sign-off,0,0,13.7,0,0,7218.7,51277,SIGNOFF PASS with 29 checks and --record; setup +38.9 ps SS; frozen 19 of 19 (0 cells added removed resized moved); equiv on the force flops; IR 0.591% VSS; goals GRANTS 103 and force checks 205
044,2026-12-25,3e55ac0,hqs_top_eco,sign-off (all but mutants drc levels),0,0,12.1,,0,2206.5,14225,--record run; setup +124.8 ps SS; frozen 19 of 19; equiv; gatesim 24 of 24; IR 0.956%; power 383.5 mW; goals interval 3 latency 9 GRANTS 240 force checks 674; drc on the default draw in the first run
045,2026-12-25,c54913c,hqs_slice_eco,own checks and drc seeds 2 to 11,,,,,0,,,scan shift every chain with cut copies failing; scan_en +4611.7 / +34.0 ps; all 34 windows of the fix drawn with no judged marker; 147 of 238 windows in eleven draws
045,2026-12-25,c54913c,hqs_top_eco,own checks,33.4,0,12.7,,0,,,flat func setup +33.4 ps SS hold +12.7 ps FF; 34 chains shift; M7 band check; views: 20 of 24 to take again, both LEFs as delivered
046,2026-12-25,2c6f0fd,hqs_slice,release,0,0,13.7,0,0,7218.7,51277,make signoff --release from a fresh clone of v2.1 in 109 min; SIGNOFF PASS with 29 checks; same routed DEF da4479a0
046,2026-12-25,2c6f0fd,hqs_top,release,0,0,12.1,1,0,2206.5,14225,SIGNOFF PASS with 30 checks including drc and levels; same routed DEF 6c117b2a
046,2026-12-25,2c6f0fd,hqs_slice_eco,release,0,0,13.7,0,0,7218.7,51277,SIGNOFF PASS with 30 checks: lock frozen equiv drc goals (force checks 205) record; same routed DEF 2aa662bb
046,2026-12-25,2c6f0fd,hqs_top_eco,release,0,0,12.1,1,0,2206.5,14225,SIGNOFF PASS with 31 checks including drc levels goals (force checks 674) record; same routed DEF d0b4cf3b
047,2026-12-26,e0f0951,hqs_top,model,,,,,,,,enqueue path cycle model: 12-entry FIFOs hold a full reserve at random and hashed port choice; the credit hold returns a block without reserve or after a 64-head burst to 1000 grants a window
048,2026-12-26,e0f0951,hqs_slice,signoff,0,0,11.7,0,0,7236.9,51131,signoff --record: SIGNOFF PASS with 28 checks; setup +32.5 ps SS; IR 0.574%; mutants 29 of 30
048,2026-12-26,6914de6,hqs_top,signoff,0,0,12.2,1,0,3047.0,17399,signoff --record: SIGNOFF PASS with 29 checks incl drc levels goals; setup +106.9 ps SS; workload 3.0 with random and hashed ports; mutants 26 of 30
049,2026-12-26,6914de6,hqs_top,own checks,25.2,0,13.5,1,,,,flat func +25.2 ps SS hold +13.5 ps FF; 34 chains shift; floorplan and spare checks; bench cases seen failing on release 2.1's RTL; flat fault case fails
050,2026-12-26,36a93fa,hqs_slice,release,0,0,11.7,0,0,7236.9,51131,signoff --release from a fresh clone: SIGNOFF PASS with 29 checks; record equal to run 048; same routed DEF b02532a5
050,2026-12-26,36a93fa,hqs_top,release,0,0,12.2,1,0,3047.0,17399,signoff --release beside the slice's run: SIGNOFF FAIL on levels and record (slice report not yet written; power 7.4 mW without slices); 28 passed incl drc; same routed DEF 80842e8a
049,2026-12-26,cd953c5,hqs_top,global route,,,,943,,,,working tree with uncommitted fence edits; 30 um FIFO fences across the half-spine: GRT-0116 congestion at the fences' west edges; stopped
049,2026-12-26,e0f0951,hqs_top,global route,,,,3300,,,,working tree with uncommitted fence edits; 45 um FIFO fences: worse congestion at the west edges; stopped
049,2026-12-26,e0f0951,hqs_top,global route,,,,907,,,,working tree with uncommitted fence edits; 20 um FIFO fences as in release 2.0: still over; the 30 um fences with an 8 um lane through the spine then ended 1 track over on 1 gcell
048,2026-12-26,e0f0951,hqs_top,signoff,0,0,,1,,,,first top sign-off begun while the bench was being written: gatesim FAIL on an unfinished xoff trial; stopped during drc; not a sign-off
048,2026-12-26,6914de6,hqs_top,signoff,0,0,,1,,,,record run without drc mutants gatesim coverage; stopped for the whole run
051,2026-12-26,3fdbf4b,model,enqueue model,,,,,,,,126 runs of scripts/enqueue_model.py: no hold; the hold on fill alone; the reserve mark of 32 with the recovery
052,2026-12-26,859be03,hqs_top,route,,,,1,0,,,working tree with an uncommitted first draft of the credit hold (short slices only) and 80 flops after each slice chain: routed clean; floorplan check failed on 29 spare islands against 31 in the settings
052,2026-12-26,859be03,hqs_top,global route,,,,2,,,,working tree with the recovery started by short slices only and 84 flops after each slice chain: gcell at the corner of the west column and slice 0 two tracks over; stopped by the flow
052,2026-12-26,2c6eb28,hqs_top,global route,,,,1,,,,84 flops after each slice chain: the same gcell two tracks over; stopped by the flow
052,2026-12-26,2c6eb28,hqs_top,global route,,,,1,,,,84 flops and M2 reserve 0.10: capacity 14 usage 16 at the same gcell; stopped; the reserve was taken back
052,2026-12-26,2c6eb28,hqs_top,route,59.8,0,14.0,1,0,,,82 flops after each slice chain (settings of 495bf0d): one gcell one track over in global route; 0 violations; own checks pass; flat +25.2 ps setup and +14.0 ps hold
053,2026-12-26,86204ee,hqs_top,signoff,66.3,0,13.2,1,0,,18261,--record in the working tree: SIGNOFF FAIL on mutants only (25 of 30 caught; control 17 of 20); 28 passed; figures written to runs/signoff.csv
054,2026-12-26,86204ee,hqs_slice,signoff,32.5,0,11.7,,0,,,release run from a fresh clone: SIGNOFF PASS under the release bars; 28 passed; record equal to run 048; own checks and hand-off views built in the same clone
054,2026-12-26,71a170f,hqs_top,signoff,66.3,0,13.2,1,0,,18261,release run in the same clone after the slice's: SIGNOFF FAIL on mutants only (25 of 30 caught); 28 passed; record equal to run 053
052,2026-12-26,2c6eb28,hqs_top,placement,,,,,,,,copy outside the repository with the slice chains' walks kept to the spine and 86 flops after each slice chain: failed at stitching (FLW-0944 no free scan flop for chain 0 after the first global placement); not taken
055,2026-12-26,47e6c92,hqs_top,bench and model,,,,,,,,top bench burst cases fail on revision 3.1 (burst_mix 16 errors; burst_random 39); SUB read and slot-1 tests fail on the faulty RTL and pass on main; draft hold kept on branch wip-credit-hold fails config_race and some random streams
056,2026-12-26,47e6c92,hqs_slice,layout and figures,32.6,0,12.8,,0,,,laid out again from RTL with the SUB read repair; --only record of the main figures; own checks pass; DEF d0ba3f67
056,2026-12-26,b51706c,hqs_top,layout and figures,87.8,0,12.4,1,0,,18413,revision 3.1 RTL laid out again around the repaired slice; first build failed the floorplan check on 30 spare islands against 29 in the settings; flat +26.6 ps and +11.3 ps; own checks pass; DEF d27b790f
057,2026-12-26,9ea0eea,hqs_slice,release,32.6,0,12.8,,0,,51223,release run from a fresh clone under /work: SIGNOFF PASS with 29 checks; lock judged; record equal to run 056; mutants 29 of 30
057,2026-12-26,e72fcaf,hqs_top,release,102.6,0,12.0,1,0,,18413,SIGNOFF FAIL: coverage build of the top bench failed to compile across the reset fork; 29 passed
057,2026-12-26,c27ba4a,hqs_top,release,102.6,0,12.0,1,0,,18413,SIGNOFF PASS with 30 checks; lock levels record judged; mutants 26 of 30; coverage 99.6% and 99.3%; 385.75 mW
056,2026-12-26,47e6c92,hqs_top,route,87.8,0,12.4,1,0,,,first top build around the repaired slice: routed clean; floorplan check failed on 30 spare islands against 29 in the settings; settings changed to 30 in b51706c
056,2026-12-26,47e6c92,hqs_slice,signoff --only,32.6,0,12.8,,,,44393,--only bench size placement routing power slack exceptions constrained --record: 8 passed; figures written
056,2026-12-26,b51706c,hqs_top,signoff --only,87.8,0,12.4,,,,11873,--only bench size placement routing power slack exceptions constrained --record: 8 passed; power 7.99 mW without the slices was not kept in runs/signoff.csv
056,2026-12-26,9ea0eea,hqs_top,signoff --only mutants,,,,,,,,SIGNOFF FAIL only because nothing failed under the pending row: 26 of 30 caught; the row was removed in e72fcaf
057,2026-12-26,9ea0eea,hqs_top,release,,,,,,,,started by make signoff after the slice's run; stopped by hand since tb/pending still held the mutant row
057,2026-12-26,4c54f6e,hqs_top,signoff --only coverage,,,,,,,,coverage build still failed to compile across the reset fork with the release in a task; the fork was replaced in c27ba4a
057,2026-12-26,c27ba4a,hqs_top,signoff --only bench coverage,,,,,,,,working tree: bench passed and the coverage build compiled; stopped during coverage to free the cores for the release run
058,2026-12-27,6ca759c,hqs_top,bench and model,,,,,,,,working tree: top bench on revision 3.2 fails the burst runs (burst_mix 16 errors at seeds 1 and 10; burst_random 16 to 39 errors at seeds 1 2 3 6 10 and both GROUPS); the draft of run 055 fails burst beside loaded slices by hash (941 to 951) and the subscriber hash at GROUPS 32 seed 10
058,2026-12-27,7a3e767,hqs_top,bench,,,,,,,,working tree: revision 3.3 passes the twelve sign-off runs and burst_mix and burst_random at GROUPS 8 and 32 over seeds 1 to 6 and 10; worst window at random 931 to 947; recovery after a core reset equal to revision 3.2
058,2026-12-27,7a3e767,hqs_top,route,,,,1,,,,first top builds from the new RTL: global-route check stopped on one gcell two and then three tracks over at the west column's corner under slice 0; placement region for the hold's flags in aa451ab; spare islands 31 29 32 as the RTL moved
058,2026-12-27,6ca759c,hqs_slice,release,32.6,0,12.8,,0,,51223,release run from a fresh clone under /work: SIGNOFF PASS with 29 checks; lock judged; record equal to run 056; DEF d0ba3f67
058,2026-12-27,7a3e767,hqs_top,layout and figures,118.8,0,13.2,2,0,,20187,laid out from RTL; flat +26.6 ps and +4.8 ps; scan 34 of 34; 32 spare islands; own checks pass; DEF d1d2d82b in the working tree and the clone
058,2026-12-27,7a3e767,hqs_top,signoff --only,118.8,0,13.2,,,,12974,--only bench size placement routing power slack exceptions constrained --record: 8 passed; power 8.70 mW without the slices not kept in runs/signoff.csv
058,2026-12-27,292f58a,hqs_top,release,118.8,0,13.2,,0,,20187,SIGNOFF FAIL on mutants only: 25 of 30 caught (83.3%); survivor 9 is the hold's no-port-ready term; 29 passed; 386.4 mW; make top-bursts in the clone passed 12 of 12 runs
058,2026-12-27,b3ef1f8,hqs_top,pending,,,,,,,,tb/pending lists the top mutant miss of the release run (25 of 30; survivor 9); signoff lock passes with it
