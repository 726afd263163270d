level,run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
brc_slice,brc_slice-s1,synthesis,-35,,,,,1196.7,7764,"TAPS 6, estimate of the layout; uncommitted"
brc_fe,brc_fe-s1,synthesis,-37,,,,,1195.5,8271,"TAPS 6, estimate of the layout; uncommitted"
brc_slice,brc_slice-taps4,synthesis,-28,,,,,816.8,5314,"scratch copy at TAPS 4; brc_fe 7983 cells"
brc_slice,brc_slice-taps5,synthesis,-31,,,,,1002.7,6460,"scratch copy at TAPS 5; brc_fe 8125 cells"
brc_slice,brc_slice-p1,placement,27.4,0.0,-40.4,,,1382.6,8416,"growth 1.3: utilization 50.5%"
brc_slice,brc_slice-p2,placement,26.3,0.0,-40.9,,,1383.0,8430,"growth 1.16: utilization 53.9%"
brc_slice,brc_slice-p3,placement,71.3,0.0,-36.1,,,1365.3,8463,"setup repair at placement; utilization 53.5%"
brc_slice,brc_slice-p4,placement,72.1,0.0,-36.6,,,1396.0,8497,"barred cells kept out of repair; utilization 54.1%, SLVT 2.9%"
brc_slice,brc_slice-p5,placement,47.6,0.0,-36.6,0.10,,1391.9,8532,"window pins at an even pitch; utilization 54.0%, SLVT 5.4%; uncommitted"
brc_fe,brc_fe-p1,placement,-80.4,-19326.1,-13.6,,,1428.8,9418,"growth 1.3, no repair after placement; rst_n fan-out; utilization 50.6%"
brc_fe,brc_fe-p2,placement,-41.8,-14192.0,-13.6,,,1410.0,9437,"setup repair at placement"
brc_fe,brc_fe-p3,placement,-36.1,-8730.9,0.0,,,1449.3,9794,"repair spends area on every reachable end; utilization 51.2%"
brc_fe,brc_fe-p4,placement,-41.1,-10226.6,-0.1,,,1474.0,9697,"growth 1.21, barred cells kept out of repair; utilization 54.7%, SLVT 24.3%"
brc_fe,brc_fe-p5,placement,-44.7,-10941.4,-0.1,0.10,,1470.2,9600,"band and window pins at an even pitch; 400 of 402 failing ends start at rst_n; utilization 54.6%, SLVT 27.2%; uncommitted"
brc,brc-p1,placement,119.9,0.0,-3.7,0.10,,1145.5,8675,"first top placement on the partitions' placed views; rail in the south channel mouth cut off from the grid"
brc,brc-p2,placement,106.2,0.0,-1.5,0.10,,1129.7,8358,"rows under the south pins removed, grid whole; newer partition views"
brc,brc-p3,placement,89.4,0.0,-1.5,0.10,,1117.2,8316,"root clock gates fixed at the die centre before global placement; gates left to the placer gave +176.2 ps"
brc,brc-c1,cts,,,,,,,,"trial tree on placed partition views: partition clock pins load 0.75 to 0.98 pF, slew 1145 ps at u_fe/clk; not judged"
brc,brc-p4,placement,122.4,0.0,-2.2,0.10,,1244.1,7987,"root gates moved to the die centre after global placement"
brc,brc-p5,placement,73.6,0.0,-4.5,0.10,,1130.2,8343,"as brc-p4 on a new top netlist; enable registers not found behind their inverters, left in place"
brc,brc-p6,placement,72.1,0.0,-4.5,0.10,,1130.2,8343,"enable register and its inverter beside each root gate"
brc_slice,brc_slice-c1,clock tree,2.7,0.0,12.6,,,,,"tree and repair after it with port budgets re-read against the built tree; 1100 hold buffers; hook check, not a result; uncommitted"
brc,brc-p7,placement,126.3,0.0,-2.7,0.10,,1187.6,8274,"core 1.08 um inside the die, grid inside it; outline 318.4 x 115.3 um (2.76:1); SLVT 9.2%; trial global route 0 overflow, +127.3 ps; uncommitted"
brc_fe,brc_fe-p6,placement,-20.3,-2904.4,-11.9,,,1454.1,9496,"upright SRAM pair; core 102.7 x 34.6 um; utilization 54.2%, SLVT 26.3%"
brc_fe,brc_fe-p7,placement,-18.6,-5227.9,-12.4,0.10,,1442.6,9386,"pair kept inside the core; 418 of 424 failing ends start at rst_n; utilization 53.8%, SLVT 25.6%; uncommitted"
brc_slice,brc_slice-p6,placement,78.5,0.0,-29.8,0.10,,1404.6,8442,"upright SRAM pairs; core 105.2 x 44.3 um; utilization 54.3%, SLVT 2.8%; uncommitted"
brc_slice,brc_slice-c2,clock tree,8.0,0.0,14.2,,,,,"on brc_slice-p6; 1127 hold buffers; hook check; uncommitted"
brc_slice,brc_slice-r1,route,,,,0.0,616,,,"on brc_slice-c2; every violation at the SRAM pins, against the macro's own supply bars; outside the placement scope"
brc,brc-p8,placement,96.2,0.0,6.5,0.10,,1179.2,7639,"partitions re-placed with upright SRAM pairs (slice 107.4 x 46.4 um, front end 104.9 x 36.7 um); outline 229.0 x 152.3 um (1.50:1); SLVT 8.2%; uncommitted"
brc,brc-p9,placement,118.4,0.0,6.7,0.10,,1190.8,7731,"partition views with scan_en free, so scan_en has its checks; placement now redone when a view changes; new top netlist (5,767 cells); uncommitted"
