level,run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
brc_slice,brc_slice-s1,synthesis,-35,,,,,1196.7,7764,"TAPS 6, estimate of the layout"
brc_fe,brc_fe-s1,synthesis,-37,,,,,1195.5,8271,"TAPS 6, estimate of the layout"
brc_slice,brc_slice-taps4,synthesis,-28,,,,,816.8,5314,"scratch copy at TAPS 4; brc_fe 7983 cells"
brc_slice,brc_slice-taps5,synthesis,-31,,,,,1002.7,6460,"scratch copy at TAPS 5; brc_fe 8125 cells"
brc_slice,brc_slice-p1,placement,27.4,0.0,-40.4,,,1382.6,8416,"growth 1.3: utilization 50.5%"
brc_slice,brc_slice-p2,placement,26.3,0.0,-40.9,,,1383.0,8430,"growth 1.16: utilization 53.9%"
brc_slice,brc_slice-p3,placement,71.3,0.0,-36.1,,,1365.3,8463,"setup repair at placement; utilization 53.5%"
brc_slice,brc_slice-p4,placement,72.1,0.0,-36.6,,,1396.0,8497,"barred cells kept out of repair; utilization 54.1%, SLVT 2.9%"
brc_slice,brc_slice-p5,placement,47.6,0.0,-36.6,0.10,,1391.9,8532,"window pins at an even pitch; utilization 54.0%, SLVT 5.4%"
brc_fe,brc_fe-p1,placement,-80.4,-19326.1,-13.6,,,1428.8,9418,"growth 1.3, no repair after placement; rst_n fan-out; utilization 50.6%"
brc_fe,brc_fe-p2,placement,-41.8,-14192.0,-13.6,,,1410.0,9437,"setup repair at placement"
brc_fe,brc_fe-p3,placement,-36.1,-8730.9,0.0,,,1449.3,9794,"repair spends area on every reachable end; utilization 51.2%"
brc_fe,brc_fe-p4,placement,-41.1,-10226.6,-0.1,,,1474.0,9697,"growth 1.21, barred cells kept out of repair; utilization 54.7%, SLVT 24.3%"
brc_fe,brc_fe-p5,placement,-44.7,-10941.4,-0.1,0.10,,1470.2,9600,"band and window pins at an even pitch; 400 of 402 failing ends start at rst_n; utilization 54.6%, SLVT 27.2%"
brc,brc-p1,placement,119.9,0.0,-3.7,0.10,,1145.5,8675,"first top placement on the partitions' placed views; rail in the south channel mouth cut off from the grid"
brc,brc-p2,placement,106.2,0.0,-1.5,0.10,,1129.7,8358,"rows under the south pins removed, grid whole; newer partition views"
brc,brc-p3,placement,89.4,0.0,-1.5,0.10,,1117.2,8316,"root clock gates fixed at the die centre before global placement; gates left to the placer gave +176.2 ps"
brc,brc-c1,cts,,,,,,,,"trial tree on placed partition views: partition clock pins load 0.75 to 0.98 pF, slew 1145 ps at u_fe/clk; not judged"
brc,brc-p4,placement,122.4,0.0,-2.2,0.10,,1244.1,7987,"root gates moved to the die centre after global placement"
brc,brc-p5,placement,73.6,0.0,-4.5,0.10,,1130.2,8343,"as brc-p4 on a new top netlist; enable registers not found behind their inverters, left in place"
brc,brc-p6,placement,72.1,0.0,-4.5,0.10,,1130.2,8343,"enable register and its inverter beside each root gate"
brc_slice,brc_slice-c1,clock tree,2.7,0.0,12.6,,,,,"tree and repair after it with port budgets re-read against the built tree; 1100 hold buffers; hook check, not a result"
brc,brc-p7,placement,126.3,0.0,-2.7,0.10,,1187.6,8274,"core 1.08 um inside the die, grid inside it; outline 318.4 x 115.3 um (2.76:1); SLVT 9.2%; trial global route 0 overflow, +127.3 ps"
brc_fe,brc_fe-p6,placement,-20.3,-2904.4,-11.9,,,1454.1,9496,"upright SRAM pair; core 102.7 x 34.6 um; utilization 54.2%, SLVT 26.3%"
brc_fe,brc_fe-p7,placement,-18.6,-5227.9,-12.4,0.10,,1442.6,9386,"pair kept inside the core; 418 of 424 failing ends start at rst_n; utilization 53.8%, SLVT 25.6%"
brc_slice,brc_slice-p6,placement,78.5,0.0,-29.8,0.10,,1404.6,8442,"upright SRAM pairs; core 105.2 x 44.3 um; utilization 54.3%, SLVT 2.8%"
brc_slice,brc_slice-c2,clock tree,8.0,0.0,14.2,,,,,"on brc_slice-p6; 1127 hold buffers; hook check"
brc_slice,brc_slice-r1,route,,,,0.0,616,,,"on brc_slice-c2; every violation at the SRAM pins, against the macro's own supply bars; outside the placement scope"
brc,brc-p8,placement,96.2,0.0,6.5,0.10,,1179.2,7639,"partitions re-placed with upright SRAM pairs (slice 107.4 x 46.4 um, front end 104.9 x 36.7 um); outline 229.0 x 152.3 um (1.50:1); SLVT 8.2%"
brc,brc-p9,placement,118.4,0.0,6.7,0.10,,1190.8,7731,"partition views with scan_en free, so scan_en has its checks; placement now redone when a view changes; new top netlist (5,767 cells)"
brc,brc-p10,placement,114.6,0.0,8.1,,,1262.8,8024,"top scan flops, chains 10 (831) and 11 (566) stitched by location; partitions re-shaped (slice 125.2 x 40.0, front end 125.2 x 31.1 um); outline 264.7 x 133.7 um (1.98:1); SLVT 6.4%"
brc,brc-c2,clock tree,7.8,0.0,15.0,,,,8400,"on the partitions' tree views; scan_en timed in the flow, worst path scan_en into u_fe; 417 hold buffers; insertion 293.0 ps, skew 72.9 ps over all levels"
brc,brc-c3,clock tree,44.6,0.0,15.0,,,1246.8,8319,"scan_en a false path in the flow; 297 hold buffers; insertion 271.7 ps, skew 49.1 ps over all levels"
brc,brc-r1,route,,,,0,0,,,"route of brc-c3: no overflow, no router violation; 2340 hold buffers at global route, most on the window bus; timing run on overwritten placed views, not judged"
brc_slice,brc_slice-p7,placement,72.7,0.0,-31.5,,,1410.6,8478,"core height 37.8 um for the top's 2:1 outline; die 125.2 x 40.0 um; utilization 54.5%, SLVT 5.5%; superseded by brc_slice-p8"
brc_fe,brc_fe-p8,placement,26.0,0.0,-12.3,,,1458.9,9331,"reset registered at the pin; core height 28.9 um, SRAMs full height; die 125.2 x 31.1 um; utilization 54.2%, SLVT 23.9%"
brc_slice,brc_slice-c3,clock tree,22.9,0.0,15.0,,,1500.3,9722,"on brc_slice-p7; SRAM clock pins off the tree, then on a buffer of their own (BUFx12f); on a leaf net they came 156 ps late against 120 and setup fell to +11.3 ps; 1117 hold buffers"
brc_fe,brc_fe-c1,clock tree,4.9,0.0,15.0,,,1562.5,10727,"on brc_fe-p8; SRAM clock pins on a leaf net gave -24.2 ps, on their own BUFx6f +1.9 ps, on a BUFx12f +4.9 ps; 1261 hold buffers"
brc_fe,brc_fe-g1,global route,,,,2945,,,,"on brc_fe-c1, 28.9 um core: 2395 tracks of overflow on M6 across the full-height SRAMs"
brc_fe,brc_fe-g2,global route,1.2,0.0,15.0,394,,1596.4,10860,"core 33.2 um, thirteen rows under the SRAMs; stock 25% on every layer"
brc_fe,brc_fe-g3,global route,,,,0,0,,,"as brc_fe-g2 with 10% held back on M4 to M6; trial detailed route 0 violations"
brc_fe,brc_fe-g4,global route,,,,278,,,,"28.9 um core with 10% on M4 to M6: still 11% of the die over capacity; rejected"
brc_slice,brc_slice-r2,route,17.2,0.0,4.8,0,0,1509.7,9868,"on brc_slice-c3 with M5 kept off the SRAM pin edges; 616 violations of brc_slice-r1 gone; extracted"
brc_slice,brc_slice-p8,placement,68.3,0.0,-31.8,,,1411.6,8518,"core height 37.0 um (seven rows under the SRAMs); die 127.9 x 39.2 um; utilization 54.5%, SLVT 3.6%; floorplan check passes"
brc_fe,brc_fe-p9,placement,31.3,0.0,-13.2,,,1458.9,9307,"core height 33.2 um; die 109.3 x 35.4 um; utilization 54.2%, SLVT 24.8%; floorplan check passes"
brc_slice,brc_slice-c4,clock tree,16.0,0.0,15.0,,,1498.8,9735,"latency 110.9 to 117.9 ps, skew 7.0 ps at SS; 1096 hold buffers; both corners"
brc_fe,brc_fe-c2,clock tree,3.3,0.0,15.0,,,1558.9,10697,"latency 134.6 to 137.8 ps, skew 3.2 ps at SS; 1266 hold buffers; both corners"
brc_slice,brc_slice-g1,global route,10.5,0.0,15.0,0,,1507.1,9855,"120 hold buffers in repair"
brc_fe,brc_fe-g5,global route,1.6,0.0,15.0,0,,1574.2,10851,"10% held back on M4 to M6; 150 hold buffers in repair"
brc_slice,brc_slice-r3,route,17.2,0.0,8.9,0,0,1507.1,9855,"final database and GDS; 11573 fill cells; extracted, both corners"
brc_fe,brc_fe-r1,route,10.1,0.0,11.3,0,0,1574.2,10851,"final database and GDS; 11282 fill cells; extracted, both corners"
brc,brc-f1,final,138.9,0.0,13.3,0,0,1342.1,9587,"on the partitions' final views (slice 127.9 x 39.2, front end 109.3 x 35.4 um); outline 270.1 x 136.4 um (1.98:1); insertion 246.4 ps, skew 40.2 ps over all levels at SS; 476 hold buffers; sign-off timing and layout checks pass"
brc_slice,brc_slice-so1,sign-off,16.7,0.0,7.8,0,0,1507.1,9855,"whole run on brc_slice-r3: FAIL on the workload in gate-level simulation (the RTL too from random state) and the control mutants; placement 57.2% routed, drop 0.41%, 12.28 mW"
brc_fe,brc_fe-so1,sign-off,10.3,0.0,12.3,0,0,1574.2,10851,"whole run on brc_fe-r1 with --record: FAIL on the workload in gate-level simulation alone; drop 0.52%, 11.67 mW"
brc_slice,brc_slice-so2,sign-off,16.7,0.0,7.8,0,0,1507.1,9855,"with --record and 0.5 mW added to each SRAM (14.28 mW); the new bench passes gatesim and mutants, and only the pending rows fail"
brc_fe,brc_fe-so2,sign-off,10.3,0.0,12.3,0,0,1574.2,10851,"SIGNOFF PASS, on the same layout with the new bench"
brc_slice,brc_slice-so3,sign-off,16.7,0.0,7.8,0,0,1507.1,9855,"SIGNOFF PASS, on the same layout, pending rows removed"
brc,brc-f2,sign-off,147.8,0.0,13.7,0,0,1333.1,9508,"twice the M7 and M8 straps; die 270.000 x 135.810 um (1.99:1); IR drop VDD 1.44%, VSS 2.11% from the bump pads; insertion 247.2 ps, skew 39.7 ps over all levels at SS; whole sign-off SIGNOFF PASS"
all,signoff-1,sign-off,,,,,,,,"whole runs: SIGNOFF PASS at brc_slice, brc_fe and brc"
all,checks-1,checks,24,0.0,13,,,,59779,"project checks on the final views: 13 of 13 pass; flat timing across the hierarchy"
all,views-1,final,6.4,0.0,8.8,21,0,,59613,"hand-off views of both revisions in build/views/base and build/views/b from a layout of every level and the ECO (brc 9,451, stepping B 9,517, brc_fe 10,814, brc_slice 9,837 cells, four slices counted); flow figures, worst level each; DEFs equal to those that sign-off reads"
brc_b,brc_b-eco1,eco,26.7,0.0,13.4,,0,1337.4,9515,"stepping B on the base top's final database: 75 gates copied, 2 flops on clknet_leaf_11_clk into chain 10 (833), 33 gates removed, 20 repair buffers; 97 cells added, 0 moved; equivalent to the patched RTL; sign-off --only checks pass but crossings (shift-mode resets, as for the base)"
all,scan-en-1,sign-off,5.4,0.0,7.9,,,,,"timing checks only (slack, clocks, constrained, exceptions, sdc) on the layouts of dcf369b and 5bacd35, pass at every level; worst level each; scan_en timed in shift, worst hold from it at FF +36.1 ps slice, +30.5 ps front end, +34.1 ps top (before +111.3, +130.2, +4.7); hold buffers on scan_en 11 in each partition before, none after, 2 at the top"
all,hold-buffers-1,final,,,,,,,,"partitions' hold buffers by endpoint class, final layouts of dcf369b and 5bacd35: slice 1228 to 1210 (coefficient write bus 616, port registers 289, scan path 238), front end 1440 to 1400 (scan path 678, SRAM inputs 519, port registers 168); fast corner binding everywhere; write bus counted from the ideal ring_clk edge, fix proposed and not made"
brc_slice,brc_slice-r4,route,15.1,0.0,8.8,21,0,1477.2,9557,"write bus counted from an SRAM write clock: 930 hold buffers against 1,210; utilization 56.6% final; sign-off timing checks pass"
brc_b,brc_b-eco2,eco,17.1,0.0,12.4,,0,1324.3,9439,"ECO on the base after the write bus fix: 102 cells added, 0 moved, 33 removed; both flops on clknet_leaf_13_clk into chain 10 (833); equivalent; the one that release 1.0 ships"
all,signoff-2,sign-off,5.4,0.0,7.5,0,0,,58412,"whole runs in the working build with --record: SIGNOFF PASS at brc_slice, brc_fe, brc and brc_b; worst level each"
all,checks-2,checks,5,0.0,10,,,,58481,"project checks on both revisions in the working build: 13 of 13 pass on each; stepping B's flat setup +5 ps"
all,ci-1,test,,,,,,,,"make test through .ci/run from a clean clone with an empty HOME: passes in 10 min 34 s, with stepping B's bench on the patched copy"
all,release-1,sign-off,5.4,0.0,7.5,0,0,,58412,"make signoff from an empty build of 41284ef, 91 min: SIGNOFF PASS at brc_slice, brc_fe, brc and brc_b, checks pass on both revisions; check-place-brc fails (slices 1 and 3 24 nm past the core, reset synchronizer inputs read as unconstrained)"
brc,brc-f3,final,103.1,0.0,13.5,,0,1314.2,9484,"east slices stepped back inside the core (x 140.976 um, 11.95 um between the slices); top placement check passes at both stages"
brc_b,brc_b-eco3,eco,17.7,0.0,12.7,,0,1320.8,9546,"ECO on brc-f3: 95 cells added, 0 moved, 33 removed; both flops on clknet_leaf_12_clk into chain 10 (833); equivalent"
all,signoff-3,sign-off,5.4,0.0,7.5,0,0,,58526,"whole runs of brc and brc_b in the working build with --record on brc-f3: SIGNOFF PASS; worst level each"
all,checks-3,checks,5,0.0,13,,,,58588,"project checks on both revisions and every placement and floorplan check in the working build: all pass"
all,release-2,sign-off,5.4,0.0,7.5,0,0,,58526,"make signoff from an empty build of 9896668 with the figures of bc05bf5, 93 min: SIGNOFF PASS at brc_slice, brc_fe, brc and brc_b; 13 checks pass on both revisions, every placement and floorplan check passes; release 1.0 signed off"
all,views-2,final,,,,,,,,"make to its end in the release clone at b8550ac: build/views/base and build/views/b, 43 files each, all stages skipped by their stamps; pin order table taken again"
all,ci-2,test,,,,,,,,"make test through .ci/run from a clean clone of 070a1d0 with an empty HOME: passes in 9 min 16 s"
all,hold-correlation-1,final,,,,,,,,"release-2 layouts (9896668), per endpoint below 30 ps: sign-off reads at most 2.5/4.2/3.8 ps below the flow at FF (slice/fe/top), flat at most 3.0 ps below a partition alone (slice write bus), 0.01 ps inside; margins 6.5/7.5/7 ps proposed"
all,port-budgets-1,final,,,,,,,,"arrivals at partition inputs in release-2 at FF: fe control 39.3, windows 32.0, lanes 32.0, slice rst_n 26.6 ps, band 7.9, write bus -10.5 ps; band max 391.1 ps (B); guard 15 ps; minimums 24/17/16/11 ps and band max 407 ps applied in 8504833; on the 1.1 build 25.4/31.5/29.7/21.8 ps, band -3.6, write bus -11.8 ps"
brc_slice,hold-buffers-2,final,28.2,0.0,7.8,0,0,1422.4,8955,"layouts of 549aaf9: hold buffers 930 -> 341 (write bus 332 -> 158, port registers 296 -> 83, scan 237 -> 68); final utilization 56.6% -> 55.4%; sign-off figures"
brc_fe,hold-buffers-2,final,35.3,0.0,6.0,0,0,1489.2,9648,"layouts of 549aaf9: hold buffers 1,400 -> 311 (scan 678 -> 124, SRAM writes 519 -> 154, port registers 168 -> 33); final utilization 57.8% -> 55.3%; band path +5.4 -> +301.5 ps"
all,signoff-4,sign-off,28.2,0.0,6.0,0,0,,54827,"whole runs of brc_slice, brc_fe, brc and brc_b with --record on the layouts of 549aaf9: SIGNOFF PASS; top 70.58 mW, top hold buffers 363 -> 225, B 89 cells added; worst level each"
all,checks-4,checks,39,0.0,6,,,,54827,"project checks on both revisions (flat at SS, TT and FF) and every placement and floorplan check on the layouts of 549aaf9: all pass; skew 46 ps; rebuilt DEFs identical"
all,ci-3,test,,,,,,,,"make test through .ci/run from a clean clone of 862a32b with an empty HOME: passes in 8 min 26 s"
all,release-3,sign-off,28.2,0.0,6.0,0,0,,54827,"make signoff from an empty build of 862a32b, 82 min: SIGNOFF PASS at brc_slice, brc_fe, brc and brc_b, every record check passes; 13 checks pass on both revisions, every placement and floorplan check passes; final DEFs equal to signoff-4's; release 1.1 signed off"
all,release-bars-1,sign-off,,,,,,,,"signoff run --release on the release-3 build: brc_slice and brc_fe in the release clone, all four in a second clone of 862a32b where the lock check applies: SIGNOFF PASS each"
all,views-3,final,,,,,,,,"make in the release-3 clone: build/views/base and build/views/b, 43 files each, commit 862a32b6090d; layout stages skipped by their stamps; pin order unchanged"
all,fast-start-1,final,-15.2,-100.9,6.0,,,,,"release 1.1 layouts (862a32b) timed read-only at 889 ps, setup SS and hold FF per endpoint: brc_fe -15.2 (17 ends, u_correct_a/b product_high from difference), brc_b -14.1 (lane_addr bank bits and active_bank from acc, 5 ends), slice +1.1, top +79.7; flat -15.2 base, -21.7 B (-27.8 with the flow timer); no hold fails; within 0.14 ps of sign-off at 889 and 943 ps, output ports apart"
all,fast-closure-1a,sign-off,13.7,0.0,3.9,,,,54223,"every level rebuilt at 889 ps (commit 2041b93), --only slack at both grades: fast slice +29.8, fe +13.7, top +92.2, B +21.0 (ECO 100+26 cells); base +40.8, +24.7, +146.2, +75.0; checks: brc_fe SLVT 28.5% fails, flat fast +23/+7"
all,fast-closure-1b,sign-off,16.2,0.0,4.8,,,,54449,"SLVT budget 25% after global routing (352 front end cells back to LVT, 25.0%) and hold margins 8.5/10 ps: fast slice +16.2, fe +20.6, top +87.8, B +39.0 (ECO 100+22); base +27.2, +31.6, +141.9, +93.0; 13 checks pass at both grades and revisions, flat fast +24/+8, B +21/+8; hold buffers 361/410"
all,hold-correlation-2,final,,,,,,,,"make hold-correlation on the 889 ps layouts: step 1 sign-off below the flow at FF by 5.2 slice, 6.75 fe, 1.8 top -> margins 8.5/10/7; step 2 2.7/3.65/2.8; the slice func SS session is 0.57 ps off sign-off and the target exits 1"
brc_b,brc_b-fast1,eco,27.3,0.0,7.2,,0,1331.1,9415,"ECO at 0.889 ns with the bank bits picked by the wrap bits alone, on release 1.1's base: brc_b_fast slack +27.3 ps (was -14.0), ECO cone flat +13.2 ps (was -27.8); 90 cells added or moved; equivalent; flat still fails on the front end (-15.2 ps)"
brc,port-budgets-2,final,70.9,0.0,8.3,,0,,9266,"top rebuilt from its tree at 0.889 ns on release 1.1 placement with ring clock insertion in the slice views, the tree balanced on extraction-rule estimates and a 50 ps slew aim (90b1e3e, 015ac5d); least arrival band -16.0 -> +7.6 ps, write bus -14.6 -> +15.1 ps, every group at or above its budget; front end registers +16.8 -> -12.1 ps against the top mean at SS; insertion 228 ps, skew 37 ps (227, 46); flat hold +21.1/+11.3/+6.0 ps; sign-off --only slack of brc_fast; brc_b not rebuilt"
brc,grid-1,final,83.2,0.0,5.5,0,0,1293.9,9172,"M7 VSS-VDD pairs straddling each partition's supply pin middle and V6 cuts at 80 nm both ways, top rebuilt from its floorplan at 0.889 ns on release 1.1's partitions (flow timing); drop at the fast grade (72.87 mW) VDD 0.98%, VSS 1.57%, against 1.49% and 2.16% on release 1.1; base grade 0.95% and 1.52%; sign-off --only power,ir,grid,placement,routing,drc pass"
all,port-budgets-3,final,,,,,,,,"make port-arrivals on the 889 ps layouts: set on the tree fix (band 10.2, bus 31.3, fe control 39.9, windows 29.3, lanes 26.7, slice rst_n 25.7 ps) -> slice minimums 14/11/10 ps; checked on the final layouts: band 6.6, bus 20.6, control 37.6, windows 29.5, lanes 25.9, rst_n 26.7 ps, every group at or above its minimum; band max 389.0 (407)"
all,ci-4,test,,,,,,,,".ci/run from a clean clone of b51b72a with an empty HOME: passes in 765 s under load"
all,ci-5,test,,,,,,,,".ci/run from a clean clone of 66a770b with an empty HOME: passes in 1846 s at low priority beside the release run"
brc_slice,drc-cover-1,final,,,,,0,,,"sign-off drc with --seed: release layouts, slice seeds 1-3 cover 46 of 52 windows, no violation, front end not run; release 1.1 layouts, six seeds each: 47 of 52, 41 of 44; no whole die covered"
all,release-4,sign-off,13.4,0.0,5.5,0,0,,54335,"make signoff SIGNOFF_OPTIONS=--release from an empty build of 66a770b in a clone inside the workspace, 120 min: SIGNOFF PASS with release bars and lock at brc_slice, brc_fe, brc, brc_b and their _fast configurations; 13 checks pass at both grades on both revisions; final DEFs equal to the working build's; release 1.2 signed off"
all,views-4,final,,,,,,,,"make in the release-4 clone at 202fda0 (views.mk mended after make stopped on a '#' in a recipe): build/views/base 74 files, build/views/b 75, base/ and fast/ folders per revision; layout stages skipped; pin order unchanged"
brc,top-setup-loss-1,sign-off,50.7,0.0,9.2,0,,,,"commits 1f4d69c and b05050a rebuilt (figures of fast-closure-1 repeated to 0.1 ps) with two variants of b05050a, --only slack at 0.889 ns: old grid +50.1 (B +21.8), old slice budgets +120.4 (B +25.0); the grid plays no part, the slice's new views move the top's placement (lane step cells 6.3 um) and the loss appears in the repair after the tree (+57.1 -> +108.2 against +37.6 -> +44.1); that repair on failing paths only gives +54.7, B +56.7, flat B +24 on b05050a but +93.8, B +43.7 on 1f4d69c"
brc_slice,drc-cover-2,final,,,,,0,,,"sign-off drc --seed on the release layouts: seeds 1 2 3 7 9 10 18 cover all 52 windows, each passes with no violation; seeds 7 to 18 found by starting runs and reading their window files; drc_cover.py holds each file to its wires too"
brc_fe,drc-cover-2,final,,,,,0,,,"sign-off drc --seed on the release layouts: seeds 1 2 3 6 8 30 cover all 44 windows, each passes with no violation; tops (76 of 378 windows a run) not drawn here, left to the release 1.3 layouts"
all,hold-correlation-3,final,,,,,,,,"make -j 2 hold-correlation on release 1.2's layouts with sign-off slack runs of brc_slice, brc_fe, brc: exited 1 (brc func TT +15.15 against +16.08 ps, a gate with two inputs on one net); sign-off layout sessions now use sign-off's timer setting and partitions alone get default-timer tables for the flat comparison: exits 0, every figure within 0.36 ps"
brc,spares-1,sign-off,50.6,0.0,7.9,0,,1315.8,9381,"16 spare groups after global placement, 224 cells (208 spares, 16 ties); first candidate base (loop group at the data drivers' centre, 162.3 66.4 um) +74.5 ps, B +21.8 ps at 0.889 ns; accepted base (loop group at the loop nets' centre, 157.6 68.6 um) +50.6 ps, B +20.1 ps; spare check passes, fails on an untied input and a loose spare"
brc_c,brc_c-trial-1,sign-off,21.8,0.0,7.9,0,,,,"stepping C trial on the first candidate base: brc_c_fast slack as brc_b_fast's; AO22 11.7 um from the nearest pin of the bank choice's net; rejected"
brc_c,brc_c-trial-1,sign-off,20.1,0.0,7.7,0,,,,"stepping C trial on the accepted base: brc_c_fast +20.1/+7.7 ps as brc_b_fast's, flat +2.0 ps at 0.889 ns as stepping B's; every used spare within 9.6 um; 9 pins moved onto 3 spares; accepted"
brc_c,metal-only-2,final,,,,,,,,"make check-metal-only, stepping C against stepping B on the accepted base: same 51238 instances, masks changed M1 M2 M3 M4 V1 V2 V3, every other layer identical"
all,signoff-2,sign-off,2.0,0.0,5.5,0,0,,54668,"make signoff SIGNOFF_OPTIONS=--record in the working build, 70 min: eight configurations PASS, brc_c and brc_c_fast failed routing (one M3 minimum-area at a branch anchor), mended in the routing step and both PASS on the mended layout; project checks pass on three revisions at both grades; flat setup at 0.889 ns base +23.6, B and C +2.0 ps"
all,release-5,sign-off,2.0,0.0,5.5,0,0,,54668,"make signoff SIGNOFF_OPTIONS=--release from an empty build of 9f7ce76 in a clone inside the workspace, 60 min: SIGNOFF PASS with release bars and lock at brc_slice, brc_fe, brc, brc_b, brc_c and their _fast configurations; project checks pass on three revisions at both grades; metal-only comparison and both steppings' equivalence pass; final DEFs equal to the working build's; release 1.3 signed off"
all,views-5,final,,,,,,,,"make in the release-5 clone fast-forwarded to 44297a3 (documents only): build/views/base 74 files, b 75, c 74, base/ and fast/ folders per revision; layout stages skipped; pin order unchanged"
all,ci-6,test,,,,,,,,".ci/run from a clean clone of 9f7ce76 with an empty HOME: passes in 602 s at low priority beside the release run"
all,ci-7,test,,,,,,,,".ci/run from a clean clone with an empty HOME, with the long-delay derivative's steps: passes in 790 s, 245 s of them the derivative's, with PNR_THREADS, SYNTH_THREADS and TOP_THREADS at 4 on a host under a load of 15 on 15 cores"
brc,drc-cover-3,final,,,,,0,,,"sign-off drc --seed on the release 1.3 base top: release draw 76 of 378 windows, seeds 2 and 5 bring 141, each passes with no violation; 41 of the 83 windows with top logic or a partition edge undrawn; seeds found by probes 1-13"
brc_b,drc-cover-3,final,,,,,0,,,"sign-off drc --seed 2 on the release 1.3 stepping B top: same 37 new windows as on the base, 113 of 378 covered, passes with no violation; 56 of 83 windows with top logic or a partition edge undrawn"
all,release-layouts-1,check,,,,,,,,"final DEFs of base, B and C against release-5: all OK; fails on an edited and a missing DEF"
brc,four-state-1,test,,,,,,,,"four-state simulation of the bench's programming test on the base, B and C RTL: sample_data unknown in all 30 valid beats from cycle 1600, from band A coefficient words the test never writes times zero band A samples; passes with the SRAM words started at 0, all ones or random; simulator pessimism, no design fault"
all,checks-long-1,check,,,,,,,,"make checks-long and checks-long-fast: base commands unchanged word for word under make -n; on the base's release results renamed to brc_long and brc_fe_long, 13 of 13 pass with the base's figures at both grades; with no derivative files 13 of 13 fail to run; placed stage and real layouts not yet run"
brc_fe_long,brc_fe_long-floorplan-1,global route,10.4,0.0,,0,0,1535.7,10325,"core 34.02 um, no row under the 33.6 um SRAM pair; die 115.824 x 36.180 um; utilization 54.3%, setup at placement +26.3 ps; 6.1% of the die past detailed routing's fill; trial detailed route clean; frozen"
brc_fe_long,brc_fe_long-floorplan-1,global route,10.2,0.0,,0,0,1536.8,10403,"core 35.10 um; die 112.368 x 37.260 um; utilization 54.3%, setup at placement +23.7 ps; 3.3% past fill; trial detailed route clean"
brc_fe_long,brc_fe_long-floorplan-1,global route,9.9,0.0,,0,,1521.6,10191,"core 36.18 um, four rows under the pair; die 109.104 x 38.340 um; utilization 53.9%, setup at placement +21.4 ps; 1.8% past fill"
brc_fe_long,brc_fe_long-floorplan-1,global route,10.7,0.0,,0,,1524.1,10192,"core 38.88 um (the plan's estimate), 14 rows under the pair; die 101.616 x 41.040 um; utilization 54.0%, setup at placement +14.8 ps; 2.1% past fill"
brc_fe_long,brc_fe_long-floorplan-1,global route,11.8,0.0,,0,,1547.1,10333,"core 41.04 um, 22 rows under the pair; die 96.432 x 43.200 um; utilization 54.5%, setup at placement +28.0 ps; 0.8% past fill"
brc_long,brc_long-channels-1,global route,90.2,0.0,9.0,0,,1423.8,9421,"channels 9.99 um on brc_fe_long's placed views (115.824 x 36.180 um); die 270.000 x 136.620 um (1.98:1); fullest cut along the south channel 49.5%"
brc_long,brc_long-channels-1,global route,66.7,0.0,8.1,0,,1408.9,9708,"channels 8.64 um; die 270.000 x 133.920 um (2.02:1); south cut 56.2%"
brc_long,brc_long-channels-1,global route,83.3,0.0,8.3,0,,1404.8,9397,"channels 7.56 um; die 270.000 x 131.760 um (2.05:1); south cut 64.9%"
brc_long,brc_long-channels-1,global route,92.0,0.0,8.5,0,,1414.9,9460,"channels 7.29 um (27 rows); die 270.000 x 131.220 um (2.06:1); south cut 70.1%; window to slices 1 and 3 at most 196.1 ps against 444.5 ps; frozen"
brc_long,brc_long-channels-1,global route,100.6,0.0,9.8,0,,1399.0,9161,"channels 6.48 um; die 270.000 x 129.600 um (2.08:1); south cut 77.8%; below the plan's 7.4 um, not taken"
brc_long,brc_long-channels-1,global route,100.5,0.0,8.2,41,,1406.8,9347,"channels 5.40 um; die 270.000 x 127.440 um (2.12:1); overflow 41 edges on M2, M4 and M6 east of the front end in the south channel"
brc_fe_long,long-pass-1-fe,placement,26.3,0.0,-11.6,,,1535.7,9654,"first pass at 889 ps on the frozen outline (die 115.824 x 36.180 um); utilization 54.3%, SLVT 27.7% before recovery; placement, floorplan and scan checks pass; placed netlist equivalent"
brc_fe_long,long-pass-1-fe,route,12.6,0.0,8.8,0,0,1588.0,10325,"final database and GDS; SLVT 25.0% after recovery; hold +9.9 ps at FF"
brc_fe_long,long-pass-1-fe,sign-off,40.2,0.0,8.4,0,0,1588.0,10325,"whole run: FAIL on the missing record row alone; again with --record: SIGNOFF PASS; drop 0.39%, 12.36 mW, insertion 127 ps, skew 7.8 ps"
brc_fe_long_fast,long-pass-1-fe,sign-off,19.8,0.0,8.4,0,0,1588.0,10325,"whole run: FAIL on the missing record row alone; again with --record: SIGNOFF PASS; worst setup the band B gain multiplier; drop 0.41%, 12.84 mW"
brc_long,bench-long-1,test,,,,,,,,"derivative bench (eco/long/tb.patch): brc_long 16 of 16, lines and branches 100%, mutants 29 of 30 and 20 of 20; brc_fe_long 15 of 15, 100%, 29 of 30 and 19 of 20; on stepping C's function with the derivative's lines and drain the 5 runs at delays of 64 and above fail, the other 7 pass"
all,long-port-budgets-1,final,,,,,,,,"make port-arrivals ARRIVALS_TOP=brc_long on the derivative's first pass (die 270.00 x 131.22 um), base commands unchanged under make -n; earliest at FF: fe band 5.8 (min 0), fe control 32.6 (24), windows 20.2 (14), lanes 31.6 (11), slice rst_n 28.4 (10), write bus 14.6 (0) ps, every group at or above its minimum, four under the 15 ps guard; band max 385.1 (407); to hold the guard fe control would go to 17 ps and band to -10 ps; slice frozen; outputs and flat slack not measured"
brc_long,long-pass-1-top,sign-off,66.6,0.0,8.9,0,0,1443.7,10417,"first pass at 0.889 ns on the frozen outline (270.000 x 131.220 um) with brc_fe_long's first final views and the release slice; 10,193 own cells, 208 spares and 16 ties; base grade setup +120.6 ps; drop 1.60/1.65%; insertion 250.7 ps, skew 52.1 ps over all levels; both grades fail only levels (the front end's run without its record row) and record"
brc_long,long-pass-1,signoff,66.6,0.0,8.9,0,0,1443.7,10417,"first full pass in the working build at 0.889 ns (+120.6 ps at 0.943 ns): four configurations SIGNOFF PASS with --record, checks-long 15 of 15 at both grades; flat +19.4 / +73.4 ps"
all,ci-8,test,,,,,,,,".ci/run from a clean clone of eea4422 with an empty HOME, default thread counts: passes in 650 s, the derivative's model, bench, mutants, placement check and early sign-off included"
all,signoff-3,signoff,,,,,,,,"make signoff from an empty build of a clean clone of 6460fb6: 85 min, exit 0; fourteen configurations SIGNOFF PASS (the derivative's record compared), every own check of both releases passes, seven final DEFs as before"
all,ci-9,test,,,,,,,,".ci/run from a clean clone of aaf10e5 with an empty HOME, default thread counts: passes in 543 s"
all,equiv-long-1,final,,,,,,,,"make equiv-brc_fe_long and equiv-brc_long on the first pass (long-pass-1): both netlists equal to the derivative's RTL in 6 s and 34 s on 4 threads; one NAND2 made a NOR2 fails each"
brc_long,late-sync-1,test,,,,,,,,"derivative bench with late synchronizer crossings (a ring_clk edge moved onto a clk edge): every late row of the interface's commit window, two-resync-beat table and R7/R4 edges matches; brc_long 16 of 16, brc_fe_long 15 of 15, brc_long_fast 16 of 16, gatesim 24 of 24, mutants 29 of 30 and 20 of 20; seven spoiled benches and one RTL mutant fail"
brc_long,fast-period-bench-1,test,,,,,,,,"derivative bench at the fast grade's 0.889 ns clock: long_swaps missed its wrap cases at lanes 3, 5 and 7 because the ring_clk edges kept a fixed phase to the phase period (a bench fault, also in steppings B and C); one swap now aimed at each lane, eleven-sample count by bank, falling clk edges not clear; long_swaps passes at 0.943 and 0.889 ns and at 20 ring clock starts each; brc_long bench 16 of 16, brc_fe_long 15 of 15, brc_long mutants 29 of 30 and 20 of 20 as before; an RTL copy missing lane 7 serves fails"
brc_long,clock-figures-long-1,final,,,,,,,,"long-pass-1 layout at SS: flow figures 250.7/52.1 ps (late arrival, views inside) against the clock tree check 234/43 ps (midway, flat); same latest and earliest sinks; insertion differs by the reference alone (16.4 ps), skew by 9.2 ps (late pin plus early path inside); partition SPEF moves nothing; the flow script now also prints 234.3/44.3 ps midway; hand-off stays the check's"
brc_long,drc-cover-long-1,final,,,,,0,,,"sign-off drc --seed on the first-pass top (long-pass-1): whole runs draw 76 of 378 windows, 56 of the 118 with top logic or a partition edge; seeds 2 and 10 (-j 2, 2041 and 2063 s) pass with no violation and bring 131 windows, 87 of 118; seeds 1-12 probed, 9 wanted windows drawn by none; the front end's runs draw 36 of its 48 windows"
brc_long,long-port-budgets-2,final,,,,,,,,"make port-arrivals on five layouts: front end minimums band -10 ps, control 17 ps, band maximum 416 ps; window output minimums on the front end dropped (setup +29.2 to +0.75 ps at 0.889 ns, or refused by sign-off at 70% outside); the top's guard on 971 partition inputs; final layout: every group 15 ps or more over its minimum at FF (windows 34.9, write bus 26.8, band 15.4, control 18.9); band maximum keeps 5.3 ps at SS"
all,release-6,signoff,,,,,,,,"make signoff SIGNOFF_OPTIONS=--release LONG_SIGNOFF_OPTIONS=--release from an empty build of a clean clone of 86e91f2: 96 min, exit 2; fourteen configurations SIGNOFF PASS with the release bars and the die-area goals, every check of release 1.3 passes; release 1.4 not signed off: checks-long and checks-long-fast fail the spare inventory (spare_5_flop_0 sized to SDFHx4 by the placement repair); fixed in 8359557"
all,ci-10,test,,,,,,,,".ci/run from a clean clone of 6e491ac (release 1.4) with an empty HOME, default thread counts: passes in 834 s, beside the release run"
brc_long,drc-cover-long-2,final,,,,,0,,,"release 1.4 top (release-7 layout): whole runs and seed 7 pass with no violation, 106 of 378 windows, 74 of the 119 with top logic or a partition edge; not a gate"
all,release-7,signoff,,,,,,,,"release 1.4: make signoff SIGNOFF_OPTIONS=--release LONG_SIGNOFF_OPTIONS=--release from an empty build of a clean clone of 6e491ac: 96 min, exit 0; all fourteen configurations SIGNOFF PASS with the release bars, the lock and the die-area goals; every own check of both releases passes; base, B and C DEFs as release-5"
all,views-6,views,,,,,,,,"make in the release-7 clone and build: 2 min 22 s, exit 0; build/views/base 74 files, b 75, c 74, long 50; working tree unchanged"
all,interface-probes-1,test,,,,,,,,"probe bench at the ports on base, B, C and long RTL at 0.943 and 0.889 ns, ring_clk edges placed, late cases on the clk edge: commit window a + 1 - DELAY_B to a + 39 on every revision, COMMIT_PENDING 0 from R6 (R7), swap status R6/R3 (R7/R4) on B and C, coefficient write old to a + 17 and new from a + 20, CORE_RESET falls at the end of z + 24 and reads 0 from R3 (R4), BUSY 1 in reset, outputs clear by the 4th edge at power up; resets together need 40 ns of overlap (a 4-edge core reset inside a ring reset served 643 requests after it); 16,592 both-reset runs with no double serve; eight spoiled RTL copies fail"
all,reset-crossing-tests-1,test,,,,,,,,"reset_crossing test (core reset swept against ring_clk, run after reset_core in one run): on the RTL before 7f3eab0 cases 2 to 4 fail 8 to 11 of 18, 15 of 24 and 8 of 8 trials in every revision at both grades, case 1 15 to 24 of 24 and case 5 5 to 6 of 9 in B, C and the derivative; on 7f3eab0 every trial and every run of each revision's list passes at 0.943 and 0.889 ns; bench and mutants pass for brc, brc_b, brc_c (30 of 30, 20 of 20) and brc_long (29 of 30, 20 of 20), lines and branches 100%; cases 6 (both resets, a swap in flight) and 7 (B, C and the derivative: both resets, a swap waiting while running) fail every trial on the RTL of 7f3eab0 and with u_ring_reset_core_sync stuck at 1 in every revision at both grades and pass on the current RTL; that mutant is now caught in brc, brc_b, brc_c and brc_long, mutants 30 of 30 (brc_long 29 of 30) and 20 of 20; gatesim and coverage not run"
all,signoff-4,signoff,,,,,,,,"working build at f0cdf98 (tops laid out again, partitions as released): whole runs with --record of brc, brc_b, brc_c, brc_long, each also _fast: brc_b, brc_b_fast, brc_c, brc_c_fast PASS; brc, brc_fast, brc_long, brc_long_fast fail only levels, whose partition runs predate the RTL change; setup at 0.943/0.889 ns top +111.3/+57.3, B +69.6/+15.6, long +142.0/+88.0 ps; hold +8.9, +7.5, +7.7 ps; the bench before cases 6 and 7"
all,reset-crossing-layouts-1,final,,,,,,,,"tops of base, B, C and brc_long laid out again on three RTL commits; B's ECO isolates far ECO loads behind a BUFx12f (-68.7 to +54.2 ps on the first layout); C's cut keeps M5 wire and patches bare pads; equiv of B and C through their synthesized netlists; brc_long partition inputs all 15 ps or more over their minimums at FF"
all,interface-probes-2,test,,,,,,,,"probe bench at the ports on base, B, C and long RTL of f5740bd, then of f0cdf98, at 0.943 and 0.889 ns, ring_clk edges placed, late cases on the clk edge: CORE_RESET falls at the end of z + 56 and reads 0 from R3 (R4), BANK executes from that edge and COMMIT from R3 (R4) after BUSY falls; a swap waiting through a core reset alone is served in z + 58 on f5740bd and in z + 7 (output z + 17) on f0cdf98, as before; every core reset within a ring reset cleared both requests (22,721 runs, 3,931 with four-edge pulses) and the interface's three flag rules held in 43,715 both-reset runs with no double serve; thirteen spoiled RTL copies fail"
all,ci-11,test,,,,,,,,".ci/run from a clean clone of eb39df9 (release 1.5) with an empty HOME, default thread counts: passes in 1167 s, beside the release run"
all,release-8,signoff,,,,,,,,"release 1.5: make signoff SIGNOFF_OPTIONS=--release LONG_SIGNOFF_OPTIONS=--release from an empty build of a clean clone of eb39df9: 105 min, exit 2; all fourteen configurations SIGNOFF PASS with the release bars, the lock and the record check; every own check passes but checks-c and checks-c-fast (spare inventory: spare_14_ao22_0/Y 15.3 um from the nearest pin of eco_net_2, limit 10 um); DEFs as signoff-4"
all,views-7,views,,,,,,,,"make in the release-8 clone and build: 2 min 45 s, exit 0; build/views/base 74 files, b 75, c 74, long 50; working tree unchanged (both pin tables as committed)"
all,signoff-5,signoff,,,,,,,,"working build at ed06094 (stepping B's reader of the boundary flag drawn to the loop group's spare AND; base top and partitions as released): whole runs of the four partitions, then with --record of brc_b, brc_b_fast, brc_c, brc_c_fast: all eight SIGNOFF PASS; setup at 0.943/0.889 ns B and C +70.2/+16.2 ps, hold B +7.1, C +6.2 ps; B adds 118 cells; power B 70.80/73.10 mW"
all,release-9,signoff,,,,,,,,"release 1.5.1: make signoff SIGNOFF_OPTIONS=--release LONG_SIGNOFF_OPTIONS=--release from an empty build of a clean clone of 4ae1d33: 81.5 min, exit 0; all fourteen configurations SIGNOFF PASS with the release bars, the lock and the record check; every own check passes, stepping C's spare inventory with every join within 4.89 um (limit 10 um); DEFs as signoff-5 (B, C) and signoff-4 (base, long); every recorded figure equal"
all,views-8,views,,,,,,,,"make in the release-9 clone and build: 1 min 31 s, exit 0; build/views/base 74 files, b 75, c 74, long 50; working tree unchanged (both pin tables as committed)"
all,ci-12,test,,,,,,,,".ci/run from a clean clone of cca7cea (release 1.5.1 with its documents) with an empty HOME, default thread counts: passes in 462 s, alone on the machine"
