run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
001-trial-synthesis,synth,,,,,,36892,depth 1 165311 instances; depth 2 200532 instances
002-scan-enable-setup,global place,-3285,-51042108,,,,,scan_en timed at 1250 ps in the flow; stopped in repair_timing
003-first-placement,global route,79.8,0,16.4,0,,41349,placed 108.6 ps WNS; 166148 cells; die 362.61 x 226.80 um
004-port-reference,trial tree,,,,,,,host0_ready budget starts 8 ps from the mean clock arrival; bare-clock case fails
005-area-mapping,synth,,,,,,,whole design 155987 cells with the speed script and 140898 with area mapping
010-clock-tree-builder,cts,63.9,0,-70.7,,,,stopped in hold repair (RSZ-0060) after 36108 buffers; registers 367 to 456 ps at SS on placement RC with SLVT buffers
011-first-route,global route,8.8,0,-13.0,0,,,detailed route stopped (DRT-0255): SRAM pins 30 nm off the M4 tracks; 13917 hold buffers at global route
013-chains-by-leaf,cts,61.6,0,4.3,,,44932,chains reordered by clock leaf: 18334 hold buffers (32422 in run 011); registers 375 to 457 ps late at SS on placement RC
013-chains-by-leaf,global route,35.6,0,-6.0,0,,44963,clock on M7 RC estimate 337 to 399 ps; clock nets on M6-M7 alone did not clear global-route overflow
013-chains-by-leaf,route,,,,,0,44963,double-width trunk stalled at about 300 RECTONLY markers; double spacing only routed clean in 98 min
013-chains-by-leaf,final,45.2,0,-12.9,,0,44963,extracted; clock insertion SS 396.6 TT 321.3 FF 285.2 ps; skew 66.5 62.1 61.7 ps; SLVT 2.99%; scan shift passed
014-power-grid-and-clock-layers,global route,35.7,0,-8.4,0,,,new power grid; clock nets M4-M7 with M5 tree RC: registers 370.0 to 423.6 ps at SS on global-route RC
014-power-grid-and-clock-layers,global route,33.6,0,-12.3,0,,,clock nets M5-M7 with M7 tree RC: registers 351.3 to 403.2 ps; hold repair on global-route RC stalled
013-chains-by-leaf,sign-off,30.5,0,-12.9,,55,,full signoff run: open size drc slack clocks electrical; clock-pin slew 90.1 ps at TT on 17 pins; 2 h 39 min
015-light-mapping,synth,,,,,,,141223 cells besides buffers and ties (151840 with the speed script); frozen outline at 48.6%
015-light-mapping,global route,51.6,0,2.3,0,,,hold margin 20 ps: 39758 more hold buffers; registers 344.7 to 417.1 ps at SS
015-light-mapping,route,,,,,0,,0 markers and 0 antenna violations in 88 min; 18 mm of signal on M7 (1.3 mm in run 013)
015-light-mapping,final,76.3,0,-12.9,,0,46621,extracted; clock insertion SS 393.1 TT 314.8 FF 277.4 ps; skew 76.2 68.4 67.3 ps; SLVT 2.55%; scan shift passed
015-light-mapping,sign-off --only,84.2,0,-20.8,,0,,"drc and size pass; hold misses on 122 endpoints at FF, 119 from input ports; 2 slew misses at SS; clock-pin slew 104.5 ps at TT on 208 pins; VSS drop 3.03%"
017-clock-trials-grid-hold,cts,,,,,,,builder tree 342.9 to 423.3 ps at SS (placement); scripted tree 374.5 to 430.3 ps; cloned gates 323.0 to 423.6 ps with no clock pin over 72 ps; 15220 hold buffers
017-clock-trials-grid-hold,global route,32.8,0,-2.9,0,,,hold margin 5 ps and 15 ps on input ports; 1288 hold buffers (39758 in run 015)
017-clock-trials-grid-hold,route,,,,,0,,0 violations in 80 min
017-clock-trials-grid-hold,final,19.3,0,-9.9,,0,43677,extracted; clock insertion SS 408.1 TT 323.9 FF 281.4 ps; skew 83.6 71.3 66.3 ps; 177135 instances
017-clock-trials-grid-hold,sign-off --only,19.3,0,-9.9,,0,,"drc lvs size pass; hold misses on 68 endpoints at FF, none from ports; 31 slew misses at SS; gatesim fails on the final netlist (scan reorder fault); ir not measured"
018-cloned-clock-gates,cts,-185.5,,13.1,,,,cloned clock gates (3241 copies) under one builder tree; registers 323.0 to 423.6 ps at SS (placement) with no clock pin over 72 ps; 10970 hold buffers
018-cloned-clock-gates,global route,30.6,0,-9.0,0,,,slew margin 25%; registers 322.4 to 420.5 ps at SS; 58 clock pins over 72 ps; 1183 hold buffers; misses at SRAM write data
018-cloned-clock-gates,route,,,,,0,,0 violations in 85 min
018-cloned-clock-gates,final,60.3,0,-21.4,,0,42572,extracted; clock insertion SS 418.4 TT 346.5 FF 312.4 ps; skew 116.5 106.8 104.7 ps; 172420 standard cells; SLVT 0.60%; scan shift passed
018-cloned-clock-gates,sign-off --only,56.4,0,-21.4,,,,no slew miss; clock-pin slew 61.7 ps at TT on 6 pins; hold misses on 714 endpoints at FF (gated staging rows); gatesim passes
018-cloned-clock-gates,eco,38.4,0,-0.3,,0,42841,updated rules; 13142 INVx1 swapped and 43 AOI221 split; 1001 hold and 41 slew buffers; every net routed again in 89 min; 0 banned cells; insertion SS 426.0 skew 119.6 ps
019-post-route-repair,repair,56.0,0,8.0,,,,run 018's routed database on its extraction: 6 clock buffers moved out of the strips beside the SRAMs; 2 leaf nets split; 147 slew and 1317 hold buffers (estimates for moved nets stale)
019-post-route-repair,route,,,,,0,,every net again from its guide; 0 violations in 95.6 min
019-post-route-repair,final,63.1,0,-7.3,,0,42683,extracted; clock insertion SS 414.1 TT 342.1 FF 307.6 ps; skew 111.8 102.1 99.6 ps; 173886 standard cells; 13470 hold buffers; SLVT 0.59%; scan shift passed
019-post-route-repair,sign-off,58.7,0,-7.3,,0,,full run 9216 s: 25 passed; hold misses on 3 endpoints at FF behind the moved clock buffer; VDD drop 1.74% and VSS 2.78%; clock-pin slew 57.3 ps at TT; ir and clocks failed only on stale pending rows
020-side-straps,global route,35.1,0,-8.6,0,,42790,grid with 10 M5 straps beside the SRAMs' side edges; registers 309.7 to 400.1 ps late at SS; 32 clock pins over 72 ps
020-side-straps,route,,,,,0,,0 violations in 89 min; a first try was stopped by the out-of-memory killer beside the full sign-off of run 019
020-side-straps,repair,50.1,0,8.0,,,,on the route's extraction (hold -39.3 ps at FF before); 2 leaf nets split; 182 slew and 1172 hold buffers; no clock buffer moved
020-side-straps,route again,,,,,0,,every net again from its guide; 0 violations in 85 min
020-side-straps,final,42.9,0,-7.6,,0,42896,finish read the constraints before the SPEF (five port paths; +1.2 ps read as sign-off reads them); clock insertion SS 400.3 TT 332.2 FF 300.1 ps; skew 109.8 101.9 101.2 ps; 176816 standard cells; SLVT 0.58%; scan shift passed
020-side-straps,sign-off,42.9,0,1.2,,0,,full run 9195 s: SIGNOFF PASS with 28 checks; VDD 1.73% and VSS 2.80%; clock-pin slew 55.6 ps at TT; worst slew 305.4 ps at FF; 115.2 mW
021-mended-clock-tree,tree stage,,,,,,,builder's tree mended: 7 single-load buffers removed; 28 copies of slow stages; 305 delay buffers; registers 291.7 to 349.8 ps late at SS; 11240 hold buffers
021-mended-clock-tree,global route,36.4,0,-9.0,0,,42639,registers 291.6 to 350.7 ps late at SS (about 334 ps on the midpoint); 21 clock pins over 72 ps; not yet routed
022-eco-of-run-020,eco,7.2,0,-0.4,0,0,43141,kit update on run 020: 13142 INVx1 swapped and 43 AOI221 split; 331 slew and 338 hold buffers; every net routed again in 120 min; flow's two-corner timing on the updated rules; 0 banned cells; insertion SS 404.3 TT 335.2 FF 302.6 ps; skew 111.8 103.5 102.6 ps; SLVT 0.57%; scan shift passed
022-eco-of-run-020,eco sign-off,7.2,,-0.4,,0,,full run of 6_eco.odb: hold -0.4 ps at FF on 1 endpoint; 14 SE pins over 320 ps at FF (worst 328.2 ps); frozen passed with the except list; SIGNOFF FAIL with 26 checks passed (11075 s); clock-pin slew 60.5 ps at TT on 6 pins; VDD 1.73% and VSS 2.93%; 116.4 mW
022-eco-of-run-020,eco touch-up,,,,,,,9 nets' slow loads (144 pins over 272 ps) behind BUFx6f; 3 hold buffers (+4.2 ps at FF on estimates); 24 nets to route; route stopped out of memory under a 22 GB cap beside the full sign-off
023-eco-touch-up,eco touch-up,7.0,0,-1.3,0,0,43147,touch-up of run 022's ECO database: 9 nets' slow loads behind BUFx6f; 2 buffer leaves split; 17 ICGx2 to ICGx4; 40 hold buffers; 151 nets routed again on the third attempt (DRT-1231 on two SE pins far from any change); hold -1.3 ps at FF below a branch that a leaf split made later
023-eco-touch-up,eco hold stage,7.0,0,0.4,0,0,43147,2 launching registers SDFHx1 LVT to RVT with no wire changed; flow's two-corner session on a new extraction; 177579 standard cells; SLVT 0.57%; scan shift passed; insertion SS 404.3 TT 335.2 FF 302.6 ps; skew 111.8 103.5 102.6 ps
021-mended-clock-tree,route,53.0,0,-11.5,,0,,detailed route 5275 s with 0 markers; on its extraction registers 292.8 to 361.6 ps late at SS and 201 register clock pins over 72 ps at SS; clock script on 6_route: insertion 334.7 ps skew 62.2 ps at SS
021-mended-clock-tree,finish,54.3,0,6.1,,0,42742,repair: 1 leaf split; 141 slew and 1212 hold buffers; every net routed again with 0 markers; touch-up found no hold miss; check-clock passed: insertion SS 334.6 TT 270.0 FF 241.4 ps; skew 61.4 53.5 56.7 ps
021-mended-clock-tree,sign-off,54.0,0,5.8,,0,,full run 7185 s: SIGNOFF PASS with 28 checks; clock-pin slew 55.2 ps at TT; worst slew 282.1 ps at FF; VDD 1.73% and VSS 1.78%; 114.4 mW; SLVT 0.77%; scan shift passed
021-mended-clock-tree,updated rules,1.0,0,6.1,,,,make updated-rc-timing on 6_final before the ECO: insertion SS 342.6 TT 276.2 FF 245.5 ps; skew 65.5 56.5 57.9 ps; 8 register clock pins over 60 ps at TT (worst 60.7 ps)
024-eco-of-run-021,eco,10.3,0,0.6,0,0,,kit update on run 021: 13142 INVx1 swapped and 43 AOI221 split; 366 slew and 37 hold buffers; every net routed again in 5652 s with 0 markers; eco-clock on 6_eco: insertion SS 341.2 TT 275.1 FF 245.2 ps; skew 64.7 55.8 57.8 ps; touch-up route not yet run to the end
024-eco-of-run-021,eco touch-up and hold,10.5,0,4.1,0,0,,touch-up: 8 load splits; 1 leaf split; 22 ICGx2 to ICGx4; 11 hold buffers; 108 nets routed again on the first attempt with 0 markers; hold stage swapped none; check-banned: 3 of 3 classes clear
024-eco-of-run-021,eco sign-off (first),10.5,0,4.1,0,0,,full ECO sign-off on the first 6_eco_hold: electrical failed on 14 load pins (12 SE pins and 2 buffer inputs) of one scan_en net at FF (worst 334.4 ps) that the touch-up route had routed again; 22 other checks passed; stopped by hand at 3286 s; eco-checks passed (SLVT 0.77%; scan shift passed)
024-eco-of-run-021,eco slew pass and hold,10.4,0,4.1,0,0,42718,slew pass: 28 loads of 2 nets behind BUFx6f; 4 nets routed again with 0 markers; 0 pins over 320 ps; hold stage swapped none; 174984 standard cells
024-eco-of-run-021,eco sign-off,10.4,0,4.1,0,0,42718,full run 7719 s: SIGNOFF PASS with 29 checks; worst slew 271.7 ps at SS; clock-pin slew 55.3 ps at TT; VDD 1.73% and VSS 1.86%; 115.6 mW; eco-clock insertion SS 341.2 TT 275.1 FF 245.1 ps; skew 64.7 55.8 57.7 ps; SLVT 0.77%; scan shift passed
025-scan-enable-shift-timing,global route,33.5,,-8.7,0,,42639,rebuild of run 021 from commit 93c2e66 at eight threads; scan_en in shift mode with placement wires: setup +2017.1 ps at SS (arrival 8151.0 ps) and hold +24.3 ps at FF; the old SDC gives no path
025-scan-enable-shift-timing,detailed route,,,,0,0,,detailed route 0 markers in 10832 s; scan_en in shift mode on the extracted 6_route: setup +1722.6 ps at SS (arrival 8451.6 ps) and hold +21.8 ps at FF; views-selftest on 6_route passed with its 5 cases
025-scan-enable-shift-timing,final,46.6,0,5.0,0,0,42760,repair: 2 leaf splits; 144 slew buffers on 127 nets; 1434 hold buffers; repair route 0 markers in 10793 s; touch-up changed nothing; scan_en in shift mode on the extracted 6_final: setup +1716.2 ps at SS (arrival 8456.6 ps) and hold +26.2 ps at FF; old SDC no path; check-clock insertion SS 335.6 TT 270.7 FF 238.8 ps; skew 62.2 54.3 54.1 ps; SLVT 0.77%; scan shift passed; views-selftest passed
025-scan-enable-shift-timing,eco stage,27.7,,5.1,0,,,ECO of run 025's final database: on the updated rules before it setup -1.7 ps at SS and hold +5.0 ps at FF; 13141 banned cells swapped; 43 gates split; 433 cells added; estimates after repair; route not yet run
025-scan-enable-shift-timing,sign-off,46.8,0,5.0,0,0,42760,full signoff run signoff/p2pr.toml --record on run 025 6_final: SIGNOFF PASS with 28 checks in 14544 s; shift setup +1716.2 ps at SS on the scan_en path; clock-pin slew 55.0 ps at TT; VDD 1.73% VSS 1.77%; 114.5 mW
025-scan-enable-shift-timing,eco route,14.5,0,4.1,0,0,42988,ECO route of every net from its guide: 0 markers in 13825 s; peak 29.9 GB; updated rules; touch-up groute: 9 load splits; 18 ICGx2 to ICGx4; no hold miss; 77 nets to route again; touch-up route attempt 1 stopped with DRT-1231 on one pin and was retried
025-scan-enable-shift-timing,eco touch-up slew and hold,14.5,0,4.1,0,0,42989,touch-up route: attempts 1 and 2 stopped with DRT-1231 on 1 and 2 pins far from any change; attempt 3 routed 92 nets with 0 markers; 9525 s with fill GDS and extraction; slew pass: no load pin over 272 ps; 4 scan_out ports over 272 ps left to their drivers (worst 322.1 ps); hold stage swapped none
026-rebuild-for-eco-signoff,groute,33.5,0,-8.7,0,,42639,run 025's flow rebuilt at eight threads after the build folder was lost; tree registers 291.7 to 349.8 ps mean 319.1 ps and 11240 hold buffers; global route figures equal run 025's
026-rebuild-for-eco-signoff,route,47.2,0,-10.1,0,0,,detailed route 0 markers in 5636 s peak 28.6 GB; extracted setup and hold before repair and the repair's 2 leaf splits 144 slew buffers and 1434 hold buffers equal run 025's
026-rebuild-for-eco-signoff,final,46.6,0,5.0,0,0,42760,repair route 0 markers in 5778 s; touch-up changed nothing; final figures and the README picture's pixels equal run 025's
026-rebuild-for-eco-signoff,eco stage,27.7,,5.1,0,,,ECO of the rebuilt final database: on the updated rules before it setup -1.7 ps at SS and hold +5.0 ps at FF; 13141 banned cells swapped; 43 gates split; 433 cells added; estimates after repair; figures equal run 025's; route not yet run
026-rebuild-for-eco-signoff,eco route,14.5,0,4.1,0,0,42988,ECO route from the kept ECO stage in the next session: 0 markers in 6625 s peak 30.0 GB; figures equal run 025's
026-rebuild-for-eco-signoff,eco touch-up slew and hold,14.5,0,4.1,0,0,42989,touch-up as run 025 (9 load buffers; 18 ICGx2 to ICGx4); touch-up route attempts 1 and 2 stopped with DRT-1231 on run 025's pins; attempt 3 routed with 0 markers; 5329 s in all; slew pass and hold stage changed nothing; eco-checks and eco-views pass; scan_en +1652.0 ps setup at SS and +30.1 ps hold at FF; ECO sign-off not yet run
027-rebuild-for-both-signoffs,groute,36.4,0,-9.0,0,,42639,flow rebuilt at eight threads from commit c2c43ab on a machine about twice as slow; tree registers 291.7 to 349.8 ps mean 319.1 ps and 11240 hold buffers as run 026; global route figures differ from run 026's (+33.5 and -8.7 ps) and equal run 021's
027-rebuild-for-both-signoffs,route,53.0,0,-11.5,0,0,,detailed route 0 markers in 12291 s peak 29.1 GB; extracted before repair; repair split 1 leaf and put 141 slew buffers and 1212 hold buffers (run 026: 2 and 144 and 1434); repair route not yet run
