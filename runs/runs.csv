run,date,rtl_commit,stage,cells,std_cell_area_um2,die_area_um2,wns_ns,tns_ns,hold_ns,overflow,drc,note
synth-1,2026-12-23,before 6d60449,synthesis,188984,2444684,,-1.785,-3748.3,,,,ideal clocks and fan-out wires before repair; BIST compare from raw SRAM outputs
place-1,2026-12-23,before 6d60449,placement,188973,2709000,6114000,-1.857,-24.08,,,,BIST compare from raw SRAM outputs; 118 failing endpoints
synth-2,2026-12-23,6d60449,synthesis,179746,2351928,,-1.382,,,,,estimate of the layout met with 0.08 ns to spare
place-2,2026-12-23,6d60449,placement,179735,2617020,5969583,0.195,0.000,,,,slow corner with OCV and uncertainty; ideal clocks
route-1,2026-12-24,5b324d4,eco (routed),210655,2876403,6110028,-0.016,-0.101,0.112,0,0,flow's own extraction; hold at the fast corner
signoff-1,2026-12-24,5b324d4,sign-off,210655,,6110028,-0.320,-4.302,-1.153,0,0,slow max RC; hold miss in the scan modes; netlist unreadable to several checks
route-2,2026-12-24,879adcf,eco (routed),210875,2887044,6110028,0.022,0.000,0.119,0,0,flow's own extraction; placement -1.096 before timing repair
signoff-2,2026-12-24,879adcf,sign-off (no decks),210875,,6110028,-0.716,-5.858,,0,,slow max RC; scan-mode misses from scan_in[12] and the resets
route-3a,2026-12-24,before 4482406,eco (routed),212863,2933409,6110028,0.013,0.000,0.114,0,0,working files; flow at sign-off's RC corners; ECO margin 0.02 ns
signoff-quick-1,2026-12-24,before 4482406,sign-off (slack electrical clocks crossings),212863,,6110028,-0.107,-0.136,0.118,,,layout route-3a; port buffer missing on bist_en; bank 4 clock 2.03 ns
route-3,2026-12-24,4482406,eco (routed),210955,2930864,6110028,0.151,0.000,0.119,0,0,sign-off's RC corners; ECO margin 0.15 ns
signoff-quick-2,2026-12-24,4482406,sign-off (slack electrical clocks crossings structure parasitics),210955,,6110028,0.007,0.000,0.121,,,layout route-3; only stale pending rows failed
signoff-3,2026-12-24,bd774f2,sign-off (whole),210955,2930860,6110028,0.007,0.000,0.121,0,0,SIGNOFF PASS; layout route-3; figures recorded in runs/signoff.csv
route-4a,2026-12-24,1d0e12c,eco (routed),213020,2941669,6087370,0.152,0.000,0.125,0,0,1.6:1 die only; clock latest 2.998 ns
timer-compare-1,2026-12-24,5adc8e2,timing of route-3 eco,210955,,6110028,0.151,,0.119,,,flow against signoff-3: worst setup +145 ps; FAIL
timer-compare-2,2026-12-24,6161bfe,timing of route-3 eco,210955,,6110028,0.019,,0.123,,,flow against signoff-3: worst setup +12 ps; 83 of 100 within 20 ps; PASS
broadcast-1,2026-12-24,5adc8e2 + estimates,eco (routed),216449,2999762,6110028,0.195,0.000,0.062,0,0,upper-layer estimates at global route; ECO stage ran no round
signoff-quick-4,2026-12-24,working files,sign-off (slack clocks electrical parasitics),216394,,6087370,0.164,0.000,0.125,,,layout before the port buffers were fixed; flow read +0.196 ns
route-4,2026-12-24,e4bbd29,eco (routed),214721,2974861,6087370,0.237,0.000,0.124,0,0,1.6:1 die; port buffers at pins; buf_16 trunks; clock latest 2.761 ns
signoff-record-4,2026-12-24,e9da4e7,sign-off (bench size placement power slack constrained exceptions),214721,2974900,6087370,0.237,0.000,0.124,,,layout route-4; --record; 155.0 mW
timer-compare-4,2026-12-24,e9da4e7,timing of route-4 eco,214721,,6087370,0.237,,0.124,,,flow against signoff-record-4: worst setup and hold +0 ps; 98 and 99 of 100 within 20 ps; PASS
signoff-4,2026-12-24,815ef75,sign-off (whole; --release; clean checkout),214721,2974900,6087370,0.237,0.000,0.124,0,0,SIGNOFF FAIL on record alone: die_aspect not yet recorded
signoff-record-5,2026-12-24,815ef75,sign-off (placement goals; --record),,2974900,6087370,,,,,,die_aspect 1.6001 recorded
signoff-5,2026-12-24,754fb6e,sign-off (whole; --release; clean checkout),214721,2974900,6087370,0.237,0.000,0.124,0,0,SIGNOFF PASS; release 1.0; layout route-4; mutants 28/30 and 19/20
fill-timing-1,2026-12-24,8e000b4,timing of 14_bist_eco with fill (both corners),214724,2974878,6087370,0.176,0.000,0.123,,,layout bist-eco-1; setup/hold without fill +0.237/+0.124; kit fill +0.206/+0.123; densest fill +0.176/+0.124; signal C +1.39%/+3.47%
bist-eco-1,2026-12-24,a3c53e6,functional ECO 14_bist_eco on route-4 13_eco,214724,2974878,6087370,0.237,0.000,0.124,,0,release 1.1 BIST start rule; 3 inverters added; 6 nets touched; hold slow +0.327; proved equal to the patched RTL
signoff-6,2026-12-24,efa9318,sign-off (whole; --record; extra DRC rules),,,,,,,,,stopped by the out-of-memory killer after 25 min with 20 checks passed; nothing recorded
signoff-record-6,2026-12-24,4e0a531,sign-off (bench size placement routing power slack constrained exceptions frozen goals; --record),214724,2974900,6087370,0.237,0.000,0.124,,,layout bist-eco-1; 19 figures of nnt_slice-eco recorded; 155.0 mW; frozen 3 added 0 removed 8 nets rerouted
signoff-7,2026-12-24,303eda8,sign-off (whole; --release; clean checkout; empty build folder),214724,2974900,6087370,0.237,0.000,0.124,0,0,SIGNOFF PASS nnt_slice-eco 32 passed; release 1.1; layout bist-eco-1; mutants 28/30 and 18/20; record 21/21
signoff-8,2026-12-25,f50dd43,sign-off (whole; --record; extra DRC rules),214724,2974900,6087370,0.237,0.000,0.124,0,0,SIGNOFF PASS nnt_slice-eco 31 passed; 862 DRC rules with no marker; layout bist-eco-1; record rewritten unchanged; 100 min at 8 jobs
fill-cause-1,2026-12-25,before 5cac7b2,cause map of the fill density miss on 14_bist_eco (no layout change),214724,2974878,6087370,,,,,,sparsest windows under the kit's pattern: Metal2 usable 29.74% needs 12.64%; most area lost to wire spacing; miss due to the pattern's grid
metal-fill-1,2026-12-25,before 5cac7b2,metal fill 15_metal_fill on bist-eco-1 14_bist_eco,214724,2974878,6087370,0.226,0.000,0.124,,0,release 1.2 fill; 789395 shapes on the 5 nm grid (first build 789317 with 52435 off the grid); sparsest windows M1-M5 45.5/31.8/28.6/32.6/31.0%; grounded fill setup +0.217 hold +0.124; attempt 1 without guard +0.015
signoff-fill-q1,2026-12-25,before 5cac7b2,sign-off (placement grid frozen macros parasitics slack routing goals),214724,2974900,6087370,0.237,0.000,0.124,,,layout metal-fill-1; routing 0 violations 0 shorts with the fill; parasitics without fill (same SPEF sum as signoff-8); goals: nets_rerouted 1 (the fill)
slew-report-1,2026-12-25,before 5cac7b2,transition report of 15_metal_fill (4 modes x 2 corners),214724,2974878,6087370,,,,,,limits 0.50 data 0.22 clock; worst data 1.857 slow 0.958 fast; worst clock 0.252 slow 0.158 fast; 36103 and 21 pins over at slow; missed
signoff-9,2026-12-25,before 5cac7b2,sign-off (whole; --record; extra DRC rules; 8 jobs),,,,,,,,,stopped by the out-of-memory killer after 22 min (main process 21.6 GB; the density check ran beside it) with 20 checks passed; nothing recorded
signoff-10,2026-12-25,5cac7b2,sign-off (whole; --record; extra DRC rules; 6 jobs),214724,2974900,6087370,0.237,0.000,0.124,0,71224,first build of metal-fill-1; 29 checks passed; drc: 71224 filler Offgrid markers of the main deck; extra1 to extra5 no marker; stopped in extra0 (Activ and GatPoly fill rules); nothing recorded
signoff-record-11,2026-12-25,3157b66,sign-off (bench size placement routing power slack constrained exceptions frozen goals; --record),214724,2974900,6087370,0.237,0.000,0.124,,,layout metal-fill-1 (fill on the grid); 19 figures of nnt_slice-fill recorded; 154.99 mW; frozen 0 added 0 removed 0 resized 0 moved 1 net rerouted (the fill)
signoff-11,2026-12-25,bd57dee,sign-off (whole; --release; clean checkout; empty build folder),214724,2974900,6087370,0.237,0.000,0.124,0,0,SIGNOFF PASS nnt_slice-fill 32 passed; release 1.2; layout metal-fill-1; built from 3157b66 and moved to bd57dee; 590 main DRC rules no marker; record 21/21; make signoff 69 min at 12 threads
signoff-12-oom,2026-12-25,05c6607,sign-off (whole; extra DRC rules; 6 jobs),,,,,,,,,stopped by the out-of-memory killer after 32 min in the DRC and LVS phase (sign-off process 21.3 GB; four KLayout runs 17.2 GB; no swap); the last check that reported before it was slack (78 of 78 passed); nothing recorded
signoff-12,2026-12-25,05c6607,sign-off (whole; extra DRC rules; 6 jobs; 24 GB swap),214724,2974900,6087370,0.237,0.000,0.124,0,0,SIGNOFF PASS nnt_slice-fill 32 passed; layout metal-fill-1 (delivered on-grid fill); 862 DRC rules in 9 runs no marker; record 21/21 compared; frozen 14/14; 102 min
slew-cause-1,2026-12-25,05c6607,cause map of release 1.2 (15_metal_fill),214724,2974878,6087370,0.226,0.000,0.124,,,36124 data pins on 9421 nets and 21 clock pins over the limits at the slow corner; 90% on drivers of strength 1 or 2; synthesis 21893 pins; placement buffers 10805; setup repair 2934
layout-20-1,2026-12-25,cf77f35,ECO stage (13_eco),246383,,6087370,0.276,0.000,0.119,0,0,limits in the constraints; slews repaired to 80%; data 0 over (worst 0.400 func; 0.42 other modes); clock 28 pins over (worst 0.303); latest register 2.373 ns; skew 0.499
layout-20-2,2026-12-25,cf77f35,ECO stage (13_eco),239455,,6087370,0.252,0.000,0.116,0,0,tree buffer spacing 700 um; root buffers beside their gates; clock 2 pins over (0.257); latest register 2.740 ns; skew 0.505
layout-20-3,2026-12-25,cf77f35,ECO stage (13_eco),243042,,6087370,0.309,0.000,0.112,0,0,root move; buffer halfway along 95 tree nets over 600 um; clock 3 over (0.241); 2 data pins over in the scan modes (0.616); latest 2.693 ns; skew 0.592
layout-20-5,2026-12-25,cf77f35,ECO stage (13_eco),242348,,6087370,0.270,0.000,0.117,0,0,bist_en free in the flow; tree builder's rule on every level; clock 4 over (0.235); latest 2.502 ns; skew 0.603
layout-20-8,2026-12-25,cf77f35,ECO stage (13_eco),245717,,6087370,0.241,0.000,0.120,0,0,repair_design with bist_en free only; root move; builder's rule on every level; clock 10 over (0.249); 1 data over (0.509); latest 2.849 ns; skew 0.476
layout-20-9,2026-12-25,cf77f35,ECO stage (13_eco),244682,,6087370,0.267,0.000,0.130,0,0,as 8 with the tree balanced without regard to data paths; clock 13 over (0.243); latest 2.649 ns; skew 0.432
layout-20-11,2026-12-25,cf77f35,ECO stage (13_eco),246991,,6087370,0.253,0.000,0.129,0,0,trunk nets on double width and spacing; clock 14 over (0.248); latest 2.744 ns; skew 0.435
layout-20-12c,2026-12-25,cf77f35,ECO stage (13_eco),243356,,6087370,0.225,0.000,0.130,0,0,tree buffer spacing 900 um; second slew repair at global route took setup there to -0.796; clock 2 over (0.246); latest 2.826 ns; skew 0.439
layout-20-13,2026-12-25,cf77f35,ECO stage (13_eco),242166,3269061,6087370,0.226,0.000,0.123,0,0,release 2.0 layout; spacing 900 um; gates amid their tree buffers; port root buffers beside the ports; no pin over either limit (data 0.415; clock 0.218); latest register 2.798 ns; skew 0.435
layout-20-14,2026-12-25,cf77f35,ECO stage (13_eco),250643,,6087370,-0.016,,0.118,0,0,pins of release 1.2 copied from the outline DEF; 26 pins over 0.50 ns after detailed routing (up to 1.14 ns) on nets detoured round the east SRAM pair; 21 left after the ECO stage; latest register 2.665 ns; skew 0.384
layout-20-15,2026-12-25,cf77f35,ECO stage (13_eco),250477,,6087370,0.297,0.000,0.118,0,0,ECO stage routes 22 detoured nets again with a length bound; 7 pins over left
layout-20-17,2026-12-25,cf77f35,ECO stage (13_eco),250392,3332637,6087370,0.297,0.000,0.118,0,0,release 2.0 layout; ECO stage buffers 9 detoured nets at the far side of the detour; no pin over either limit; latest register 2.668 ns; skew 0.388
metal-fill-2,2026-12-25,cf77f35,fill stage (14_metal_fill),250392,3332637,6087370,0.293,0.000,0.118,0,0,733751 fill shapes; 3 um guard around the 7 clock nets over 0.20 ns; slew report PASS in every mode at both corners (data 0.404; clock 0.206); latest register 2.691 ns; skew 0.389; result registers 2.344 ns
signoff-13-stopped,2026-12-25,a2a7f62,make signoff (--release --record; clean checkout; empty build folder),250392,3332637,6087370,0.293,0.000,0.118,0,0,rebuilt layout-20-17 and metal-fill-2 exactly; stopped at make checks-final: four-state reset simulation FAIL (scan_out[2] unknown after reset; chain 2 ends on a flop with a tied reset); sign-off not run
layout-20-18,2026-12-25,a2a7f62,fill stage (14_metal_fill),246982,,6087370,0.211,0.000,0.117,0,0,every scan chain ends on a flop with a reset; tree 2.705 ns and 0.475 ns skew routed; 4 clock pins over 0.22 ns with the fill (0.253); not kept
signoff-14,2026-12-25,a2a7f62,sign-off (--only slack electrical frozen clocks; 4 jobs; on the build of signoff-13-stopped),250392,3332637,6087370,,,,,,layout-20-17 with metal-fill-2; frozen 4/4 passed; slack 78/78 passed; electrical 25/37: 6 pins over 0.50 ns at the slow corner in every mode (worst load_slew130034/A 1.551 ns; net of rebuffer508 sg13g2_inv_1) that the flow's timer gives no transition; clocks check stopped before it reported
layout-20-19,2026-12-25,before 0e0a5db,fill stage (14_metal_fill),247728,3299539,6087370,0.246,0.000,0.122,0,0,every load of a constant gets its own tie cell (1442 tie cells; 450 buffers and inverters removed); chains end on a flop with a reset; data slews pass; 3 clock pins over 0.22 ns with the fill (0.259 ns on one size-1 clock gate's net); not kept
layout-20-20,2026-12-25,before 0e0a5db,fill stage (14_metal_fill),247391,3297053,6087370,,,,0,0,ECO stage buffers the clock gate's net (clock 0.202 ns); ECO ended after one round and a detoured net reached 0.498 ns with the fill; not kept
layout-20-21,2026-12-25,before 0e0a5db,fill stage (14_metal_fill),247647,3298944,6087370,0.246,0.000,0.122,0,0,ECO rounds go on while a data pin is over 0.40 ns; slew report PASS (data 0.415; clock 0.202; 1450 constant nets on their own tie cells); sign-off's frozen check could not read the netlist (a tie cell and its net of one name)
layout-20-22,2026-12-25,0fad5b0,ECO stage (13_eco),247647,3298944,6087370,0.252,0.000,0.122,0,0,release 2.0 layout; as layout-20-21 with the tie nets named apart; latest register 2.635 ns; skew 0.426 ns
metal-fill-3,2026-12-25,0fad5b0,fill stage (14_metal_fill),247647,3298944,6087370,0.246,0.000,0.122,0,0,749446 fill shapes; slew report PASS in every mode at both corners (data 0.415; clock 0.202); latest register 2.648 ns (2.663 ns fill grounded); skew 0.421; result registers 2.287 ns; reset and scan checks PASS; density PASS; power 152.7 mW (idle 3.48%; partial 33.09%)
signoff-15,2026-12-26,0fad5b0,sign-off (--only slack electrical frozen clocks; 4 jobs; layout-20-22),247647,3298944,6087370,0.256,0.000,0.122,,,frozen 4/4; slack 78/78; clocks 32/32; electrical 37/38: every layout item passed (worst slew 0.4057 ns slow); the only failure was the pending row of G8 with nothing under it
timer-compare-5,2026-12-26,0fad5b0,timing of metal-fill-3,247647,,6087370,0.246,,0.122,,,flow against signoff-15: worst setup -10 ps; worst hold +0 ps; 94 and 100 of 100 within 20 ps; six group-1 row registers 21 to 29 ps pessimistic in the flow; PASS
signoff-16,2026-12-26,e453ff2,sign-off (whole; --record; extra DRC rules; 4 jobs; on the build of make signoff from a clean checkout and an empty build folder),247647,3298944,6087370,0.256,0.000,0.122,0,0,SIGNOFF PASS nnt_slice 31 passed; layout-20-22 with metal-fill-3 (rebuilt exactly); 862 DRC rules no marker; IR 0.130% VDD 0.105% VSS; coverage 99.70% lines 98.91% branches; mutants 28/30 and 19/20; record written (d608c8e); peak 42.57 GB without swap; 108 min
signoff-17,2026-12-26,d608c8e,sign-off (--release; 4 jobs; on the build of make signoff from a clean checkout of e453ff2 and an empty build folder; moved to d608c8e),247647,3298944,6087370,0.256,0.000,0.122,0,0,SIGNOFF PASS nnt_slice 32 passed; record 21/21 compared; nothing open; release 2.0; peak 32.58 GB without swap; 66 min
layout-21-1,2026-12-26,not kept,ECO stage (13_eco),250466,,6087370,0.233,0.000,0.124,0,0,reset repair only; latest register 2.864 ns (2.887 ns with the fill); skew 0.421 ns; database lost with the machine
layout-21-2,2026-12-26,not kept,ECO stage (13_eco),252281,,6087370,0.291,0.000,0.125,0,0,and the rounded softmax; latest 2.681 ns; skew 0.460 ns; transition report with the fill fails (clock 0.2527 ns at a root trunk); database lost
layout-21-3,2026-12-26,not kept,ECO stage (13_eco),253466,,6087370,0.303,0.000,0.125,0,0,and a scan_en bound in the flow after the clock tree; latest 2.653 ns; transition report with the fill fails (data 0.5174 ns; clock 0.2525 ns); database lost
layout-21-4,2026-12-26,not kept,ECO stage (13_eco),252453,,6087370,0.291,0.000,0.125,0,0,layout-21-2 with trunk repeaters in the ECO; latest 2.739 ns; skew 0.545 ns; transition report with the fill passes (0.4714 and 0.2008 ns); database lost
layout-21-5,2026-12-26,ff6776a,fill stage (14_metal_fill; run metal-fill-5),244145,3290534,6087370,0.263,0.000,0.141,0,0,trunk repeaters; latest 2.967 ns with the fill; skew 0.582 ns; scan_en slack 0.100 ns (-0.061 ns with the fill grounded); sign-off crossing check fails (run signoff-18)
layout-21-6,2026-12-26,ff6776a with a FIFO load input (not kept),ECO stage (13_eco),243590,3269812,6087370,0.166,0.000,0.112,0,0,reset kept off the clock gates' enables; scan_en bound in the ECO; latest 3.010 ns over the limit of 3.0 ns; stopped
layout-21-7,2026-12-26,ac995df,ECO stage (13_eco),238639,3208019,6087370,0.328,0.000,0.120,0,0,kit multiplexer in the reset copies; tree buffers cloned in the ECO in place of repeaters; latest 2.823 ns; 3 electrical violations and 4 clock nets over 0.20 ns left; stopped in the fill stage
layout-21-8,2026-12-26,ac995df,clock tree (8_cts),230186,,6087370,0.116,,0.100,,,layout-21-7 with a tree buffer every 500 um; mean register clock 2.891 ns against 2.452 ns (estimate); stopped
layout-21-9,2026-12-26,ac995df,ECO stage (13_eco),238550,3207211,6087370,0.328,0.000,0.120,0,0,release 2.1 layout; layout-21-7's routed database with 5 trunk repeaters; latest 2.721 ns; skew 0.423 ns; rebuilt exactly from an empty build folder
metal-fill-9,2026-12-26,ac995df,fill stage (14_metal_fill),238550,3207211,6087370,0.308,0.000,0.120,0,0,754953 fill shapes; slew report PASS in every mode at both corners (data 0.4451; clock 0.1956); latest register 2.740 ns (2.752 ns fill grounded); skew 0.421; result registers 2.508 ns; scan_en slack 2.378 ns; power 149.9 mW (idle 3.33%; partial 32.93%)
signoff-18,2026-12-26,ff6776a,sign-off (--record; --only with crossings; 4 jobs; layout-21-5),244145,3290534,6087370,,,,,,crossings 11 of 12: rst_core_n reaches the AHB side's FIFO entry gates and read-data gate round the scan bypass of one reset copy; stopped; nothing recorded
signoff-19,2026-12-26,a538f2e,sign-off (--record; 24 checks without drc lvs gatesim mutants coverage rebuilt; 4 jobs; layout-21-9 with metal-fill-9),238550,3207211,6087370,0.329,0.000,0.119,0,0,24 passed; crossings 12/12; slack 78/78; electrical 37/37 (worst slew 0.3969 ns slow); clocks 32/32 (typical clock slew 113.1 ps); IR 0.150% VDD 0.136% VSS; 159.7 mW; 18 figures recorded (48a6a56); 34 min
signoff-20,2026-12-26,48a6a56,sign-off (--release; 4 jobs; on the build of make signoff from a clean checkout of a538f2e and an empty build folder; moved to 48a6a56),238550,3207211,6087370,0.329,0.000,0.119,0,0,SIGNOFF PASS nnt_slice 32 passed; record 21/21 compared; nothing open; release 2.1; layout-21-9 rebuilt exactly; DRC 590 rules no marker; LVS clean; coverage 99.71% lines 98.93% branches; mutants 29/30 and 19/20; gatesim 24/24; 71 min
layout-22-1,2026-12-26,36d5733,ECO stage (13_eco),243558,3272252,6087370,0.247,0.000,0.119,0,0,release 2.2 layout: SRAM read controls on the clk_core reset copy; the flow of release 2.1 from synthesis (181644 cells) in 12 min at 4 threads; latest register 2.913 ns; skew 0.568 ns; 5 trunk repeaters; rebuilt exactly from an empty build folder
metal-fill-10,2026-12-26,36d5733,fill stage (14_metal_fill),243558,3272252,6087370,0.268,0.000,0.110,0,0,748216 fill shapes; slew report PASS in every mode at both corners (data 0.4882; clock 0.2003); latest register 2.942 ns (2.961 ns fill grounded); skew 0.558; result registers 2.517 ns; scan_en slack 0.385 ns; power 152.7 mW (idle 3.70%; partial 33.35%)
signoff-21,2026-12-26,e5b4530,sign-off (--record; 24 checks without drc lvs gatesim mutants coverage rebuilt; 4 jobs; layout-22-1 with metal-fill-10),243558,3272252,6087370,0.310,0.000,0.119,0,0,24 passed; crossings 12/12; slack 78/78; electrical 37/37 (worst slew 0.397 ns slow); clocks 32/32 (typical clock slew 120.3 ps; port skew 0.300 ns); IR 0.158% VDD 0.090% VSS; 162.8 mW; 18 figures recorded; 31 min
signoff-22,2026-12-26,652889f,sign-off (--release; 4 jobs; make signoff on the build of a clean checkout of 962c9d3 with an empty build folder; moved to 652889f),243558,3272252,6087370,,,,,,gatesim 22 of 24: the SRAM pin check of the reciprocal table saw A_BIST_EN move half a period after an edge with A_MEN high (bench part bist; both netlists; random start 2 alone); the 26 other checks that ended passed; stopped during mutants; layout-22-1 rebuilt exactly
signoff-23,2026-12-26,71bc6a9,sign-off (--release; 4 jobs; on the build of signoff-22 moved to 71bc6a9 after make check-rtl-resets check-sram-models),243558,3272252,6087370,0.310,0.000,0.119,0,0,SIGNOFF PASS nnt_slice 31 passed; lock not applicable (no locked limits found beside the checkout); gatesim 24/24; record 21/21 compared; DRC and LVS clean; a CI run beside it; 73 min
signoff-24,2026-12-26,71bc6a9,sign-off (--release; 4 jobs; on the build of signoff-22 moved to 71bc6a9; the locked limits in place),243558,3272252,6087370,0.310,0.000,0.119,0,0,SIGNOFF PASS nnt_slice 32 passed; record 21/21 compared; nothing open; release 2.2; DRC 590 rules no marker; LVS clean; coverage 99.71% lines 98.94% branches; mutants 29/30 and 19/20; gatesim 24/24; peak 32.3 GB; 87 min
