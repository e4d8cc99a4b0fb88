run,rtl_commit,stage_reached,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc,synth_cells,cell_area_um2,utilization_pct,note
r01,1c9984a,placement,-0.614,-6.562,not run,not run,not run,36357,868727,59.5,first placement; worst paths in the table update add stage
r02,93efd1d,placement,-0.032,-0.206,not run,not run,not run,36104,not recorded,not recorded,forwarding match registered; placement density 0.80
r03,3414226,placement,-0.649,-6.150,not run,not run,not run,46788,1136221,61.6,pipelined table service and fold; worst paths in the fold add stage
r04,3fad386,placement,-0.753,-4.614,not run,not run,not run,46513,1133771,61.6,fold adds without the format conversion; select fan-out and the 30-bit add remain
r05,44efe6c,placement,-0.319,-1.674,not run,not run,not run,46642,1135227,61.6,one forwarding select flop per record word; placed target of -0.43 ns met
r06,44efe6c,global route (trial; detailed route stopped in its 2nd iteration),-0.098 at tree (placement parasitics),-0.467 at tree,+0.030 at tree,154 then 0,not run,46642,1218564,64.1,tree with balanced levels and buffers 200 um apart; global routing overflow at the middle band's east end removed by lower Metal3 and Metal5 reserves
r07,bc2712b,GDS and full signoff,-3.196 (signoff; func slow),-1391 (signoff),-0.226 (signoff; fast),0,0 router violations; kit deck 0,50202,1239896,64.5,first full pass of the frozen RTL; misses gather in PE1 whose wires cross the T1 macro row; 2697 hold cells
r08,bc2712b,timing ECO on the routed r07 database; stopped in detailed routing (DRT-1010),-0.632 after repair (own extraction),-115.0 after repair (own extraction),-0.057 after repair (own extraction),not run,not run,50202,not recorded,not recorded,sizing and hold repair on extracted wires; incremental global route restored broken wires from guides
r09,bc2712b,timing sessions on the r07 databases (no new stage),-3.160 at global route with fitted wire values (was -0.896),not recorded,-0.209 at global route with fitted wire values,not run,not run,50202,not recorded,not recorded,flow against sign-off on its 100 worst endpoints; own extraction equals sign-off's once scaled by 1.12; platform wire values fitted again
r10,bc2712b,global route (trial; stopped on overflow),-1.295 at tree (fitted wire values),-60.9 at tree,+0.030 at tree,296,not run,50202,1166066,62.3,PE regions and middle stack; macro clock branch; tie cells shared (8514 to 1636); 831 hold cells; overflow where the middle band meets the east column
r11,77478e9,global route (stopped on overflow),-1.288 at tree (fitted wire values),-11.7 at tree,+0.025 at tree,127 (62 with lower reserves),not run,50202,1200002,63.3,merge region; row buffer interface free; macro advance 0.36 to 1.24 ns; 726 hold cells; hold repair cost setup on the least advanced macro's data pins
r12,f7e5bce,global route (stopped on overflow),-0.399 at tree (fitted wire values),-1.4 at tree,+0.019 at tree,63,not run,55615,1306725,66.5,current RTL with its three fixes; sizing after hold repair; crossbar logic feeding several PEs left free and settled at the middle band's east end
r13,570222e,placement (stopped),-6.983 at placement (ideal clocks),-848.9 at placement,-0.513 at placement,not run,not run,55615,1304098,66.5,band region for the sequencer and taps pushed the row buffer's interface logic out of the middle band
r14,55e5ae1,global placement (diverged),not run,not run,not run,not run,not run,55615,not recorded,not recorded,region for the formatter register file and crossings in the east strip; GPL-0305 divergence; region taken out again
r15,b2feda5,detailed routing (not converged when stopped),-1.272 after the global route stage (fitted wire values),-115.3 after the global route stage,-0.148 after the global route stage,0 (93 with a 20% Metal3 reserve),about 2100 in the 11th iteration when stopped (2333 after the 10th),55615,1336213,67.4,routing reserves 10% on Metal3 and none on TopMetal1; 401 nets detour around the macro rows (727 with a 10% TopMetal1 reserve); 591 hold cells at the tree and 26 at global routing
r16,bc2712b,ECO stage on r07's routed database (own extraction),-1.142 after the ECO in its first form (own extraction; was -2.471),-97.6 after the ECO (own extraction),+0.003 after the ECO (own extraction; was -0.267),not run,0 router violations (first form),50202,not recorded,not recorded,ECO stage as a make stage; the form with scaled parasitics repaired more (806 added and 1111 resized) and stopped in routing at 2 violations; the retry routed 4 nets again and was at 14 violations when stopped
r17,3585904,global routing,-3.500 after the global route stage (fitted wire values),-338.8 after the global route stage,-0.305 after the global route stage,0,not run,55615,1342279,67.6,no rows in the band east of the row buffer (a placement blockage there stopped global placement with GPL-0301); 508 detours; setup -0.745 after placement and -1.032 after the tree
r19,5ffd8e0,global routing,-7.073 after the global route stage (fitted wire values),-421.4 after the global route stage,-0.251 after the global route stage,0,not run,55615,1339568,67.5,r17's floorplan with the repair rounds (placement -0.052); 518 detours; taps and sequencer drifted apart (-0.939 after the tree)
r20,795c7d0,detailed routing (stopped after iteration 3),-1.092 after the global route stage (fitted wire values),-43.6 after the global route stage,-0.059 after the global route stage,0 (41 with 65% on Metal2 and 15% on Metal4 and Metal5),8041 after iteration 3 (stopped),55615,1318002,66.9,nets from the east column split at the rows' east end (257); 296 detours; setup -0.086 after placement and -0.544 after the tree
r21,7b0642e with the merge region to 90 um from the east edge (not committed),detailed routing of r21a (stopped after iteration 6),-2.515 after the global route stage (r21a; r21b -7.297; r21c -2.360),-1998 (r21a; r21b -1062; r21c -2862),-0.191 (r21a; r21b -0.820; r21c +0.030),0 in r21a r21b and r21c,1944 after iteration 6 (r21a; stopped),55615,not recorded,not recorded,wider merge region (48% of its area after scan); reserves 65/20/10% (a) 65/30/10% (b) and 55/10/5% (c) on Metal2 to Metal4; 528 detours in r21a; wider region not kept
r22,795c7d0 with 65/20/10% reserves on Metal2 to Metal4 (not committed),detailed routing (stopped after iteration 3),-1.774 after the global route stage (fitted wire values),-247.6 after the global route stage,-0.395 after the global route stage,0,4494 after iteration 3 (stopped),55615,not recorded,not recorded,r20's placement under r21a's reserves; 494 detours; Metal2 demand 126673 against 148679
r23,795c7d0 with the global route settings of 76840a2,detailed routing with antenna repair (routed database saved; ECO not run),-2.212 after detailed routing (own extraction); -2.465 after the global route stage,-803.4 after detailed routing (own extraction),-0.184 at fast after detailed routing (own extraction); -0.171 at slow,0,0 (0 after iteration 42; antenna rounds to 0),55615,1327691,67.2,r20's tree; 65/20/10% reserves and no Metal4 over the macros' insides in global routing; 462 detours; 2824 after iteration 3 against r22's 4494
r23b,795c7d0 with r23 settings and global padding of one site (not committed),global route (stopped),not recorded,not recorded,not recorded,not recorded,not run,55615,not recorded,not recorded,padding at the global route stage legalization moved cells up to 153 um (wire length +12%); incremental global route unfinished after 40 minutes
r25,795c7d0 with r23 settings and a third of Metal2 to Metal5 held back in the neck (not committed),global route (failed on overflow),not recorded,not recorded,not recorded,7563,not run,55615,not recorded,not recorded,the neck at T1's height east of the rows has no spare capacity elsewhere; TopMetal1 demand fell
r27,795c7d0 with no rows in the neck after global placement and the merge region to 90 um from the east edge (not committed),global route (failed on overflow),-1.495 after placement; -2.267 after the tree,-48.5 after placement; -96.8 after the tree,-0.534 after placement,1335,not run,55615,1281440 after placement,not recorded,rows cut before global placement: GPL-0305; first form (legalization only) -4.261 after placement; second form (incremental global placement of the 1908 neck cells) wire length 9.29 m
r28,795c7d0 with no rows in the neck and a two-box merge region (not committed),global placement (diverged),not run,not run,not run,not run,not run,55615,not recorded,not recorded,global placement read the two-box region as its bounding box (GPL-0305)
r29,795c7d0 with r23 settings and Metal4 obstructed over the macros (not committed),detailed routing (stopped after iteration 4),-3.320 after the global route stage (fitted wire values),-308.7 after the global route stage,-0.458 after the global route stage,0,1551 after iteration 4 (stopped),55615,not recorded,not recorded,r20's tree; r23 had 1545 after iteration 4
r30,795c7d0 (r23's routed database; ECO forms of 333910e and c388a57),ECO stage (functional and shift passes of form r30d; others stopped),-1.526 after the ECO (own extraction; was -2.212),-259.4 after the ECO (own extraction; was -803.4),+0.032 at fast after the ECO (own extraction; was -0.184),0 (r23),0 router and 0 antenna violations after the ECO (r30d: 17 iterations then antenna rounds),55615,not recorded,not recorded,forms: r30a old form stalled (1482 after iteration 8); r30b reserves set again changed nothing; r30c no setup repair -1.565; r30d sizing with the band x 1600-2000 y 650-1150 kept 105 added 785 resized 1630 nets rerouted; r30e = r30d as committed (same repair and first three iterations)
r31,795c7d0 (r23's databases; flow of 333910e; ECO not run),sign-off (make signoff on r23's routed database; not a clean checkout),-2.212 (signoff; 1857 of 20411 endpoints),-803.4 (signoff),-0.249 at slow; -0.184 at fast (signoff),0 (r23),0 (r23; signoff routing and drc pass),55606 (signoff synth_cells),1327900 (signoff cell_area),67.2,SIGNOFF FAIL: 23 passed; rtl failed on its stale open row only; ir failed on a stale feed point (passes at 0.148% with feed points from the current grid); slack clocks electrical record open; regions in the final layout PE0 60.9% PE1 67.1% PE2 63.7% PE3 62.7% merge 70.4%; 1204 hold cells
r32,795c7d0 (r23's routed database after the ECO of form r30d),sign-off (make signoff after the ECO stage; not a clean checkout),-1.523 (signoff; 820 of 20411 endpoints),-258.8 (signoff),-0.248 at slow on one endpoint (m_axis_tready to frame_done; signoff),0 (r23),0 (signoff routing and drc pass),55606 (signoff synth_cells),1336347 (signoff cell_area),67.4,SIGNOFF FAIL: 23 passed; electrical and rtl failed only on their stale open rows and ir on a stale feed point (all three fixed in the project files); slack clocks record open; no slew load or fanout miss; 1289 hold cells; regions PE0 61.0% PE1 67.4% PE2 63.8% PE3 62.8% merge 71.6%
r33,1c185fc (clean run; 6 threads),detailed routing (stopped after iteration 2),-1.997 after the global route stage (fitted wire values; r23 -2.465),-182.4 after the global route stage,-0.572 after the global route stage,0,37685 18892 and 17109 after iterations 0 to 2 (r23: 36688 18295 and 17072),55615,1337102 after the global route stage,67.5,clean run to global routing in 32 minutes; placement and tree summaries equal r23's; the global route stage's repair differs from r23's (74648 cells against 74072)
r34,"7d8f396 (release run: clean clone, empty build, 12 threads); release commit 8e97c88 adds its record","sign-off and --release (SIGNOFF FAIL: slack, clocks, electrical; 26 pass); make views 32 pass",-1.583 (signoff; 2188 of 20411 endpoints); -2.105 after the global route stage,-1102 (signoff); -1385.7 after the global route stage,+0.030 at fast; +0.032 at slow (signoff; met in both modes),0,"0 (signoff routing and drc pass); 2 after the antenna round, 0 after the ECO rerouting",55606 (signoff synth_cells),1327838 (signoff cell_area),67.2,"release 1.0: clock slew 815.7 ps on 10 pins, port skew 0.943 ns at slow; 1 SRAM read-data pin at 64.32 fF (limit 64); own clock-skew check 1.003 ns; synth to the global route stage 24 min, detailed routing 3 h 20 min, ECO 2 h, sign-off 36 min"
r35,7d8f396 with the clock branch and constraint-order changes (r23 placement; 3 threads),detailed routing with antenna repair (routed database saved at 6 threads; ECO not run),-1.634 after the global route stage (fitted wire values; control at 3 threads -2.214),-234.4 after the global route stage (control -653.9),-0.487 after the global route stage (control -0.113),0,50921 18075 and 16672 after iterations 0 to 2; 0 after iteration 48; 0 after the antenna rounds,55615,1335126 after the global route stage,67.4,macro branch behind a tap buffer; 62 registers on long upper-level clock nets buffered; constraints read after parasitics; port registers on re-routed global routes 3.083 to 3.796 ns at slow (mean of all registers 3.486); r35b (tree buffers moved across macro rows) -2.180 ns and not kept
r36,7d8f396 with r35a's clock tree stage and repeaters on clock wires over 300 um (not committed; r23 placement; 3 threads),global route stage,-1.740 after the global route stage (fitted wire values; r35a -1.634),-463.1 after the global route stage,-0.337 after the global route stage,0,not run,55615,1345775 after the global route stage,67.7,137 far clock sinks got 361 repeaters; port registers on re-run global routes 2.829 to 4.772 ns at slow (tap_data[16] 1.3 ns after the mean); not kept
r37,a8bc90c with slew_margin 50 in repair_design (not committed; r23 stitched database; 3 threads),global route stage,-2.870 after the global route stage (fitted wire values; r35a -1.634),-197.2 after the global route stage,-0.244 after the global route stage,0,not run,55615,1337211 after the global route stage,67.5,the detoured net of the worst path (flop output across row T1 to the four-PE sum) still reached 4.08 ns of slew; not kept
r38,795c7d0 (r23's routed database) with the ECO stage of a8bc90c,sign-off (make signoff after the ECO stage; not a clean checkout),-1.539 (signoff; 816 of 20411 endpoints),-260.5 (signoff),+0.031 at fast; +0.038 at slow (signoff; met in both modes),0 (r23),0 (signoff routing and drc pass),55606 (signoff synth_cells),1336380 (signoff cell_area),67.4,SIGNOFF OPEN: 26 passed; slack clocks record open; the m_axis_tready hold miss is repaired once the constraints are read after the parasitics; clock items as r32 (r23's tree)
r39,a8bc90c (r35a routes: r23 placement with the new clock tree; 6 threads),sign-off (make signoff after the ECO stage; not a clean checkout); make views 32 pass,-1.430 (signoff; 623 of 20411 endpoints),-250.3 (signoff),+0.031 at fast; +0.158 at slow (signoff; met in both modes),0 (r35a),0 (signoff routing and drc pass),55606 (signoff synth_cells),1339936 (signoff cell_area),67.5,"SIGNOFF FAIL: electrical (row buffer B_DOUT[2] 64.8 fF, limit 64); slack clocks record open; clock-pin slew 168.7 ps on 5 pins (r38 823.8 on 13); port skew 0.501 ns (tap_valid early); own clock-skew check 0.759 ns"
r40 control,8c0291d (r34 netlist; 6 threads),global route stage,-2.082 after the global route stage (fitted wire values),-499.8 after the global route stage,-0.390 after the global route stage,0,not run,55606,,,control for r40a and r40b; wire length 8168443 um
r40a,8c0291d with a crossbar region on the merge region west side (not committed; 6 threads),global route stage (failed with overflow),-0.433 after placement; -0.481 after the clock tree stage,-44.6 after placement,,74,not run,55606,,,box 1749-1869 x 718-790 um filled to 93.7% in global placement; overflow between x 1634 and 1886 um; not kept
r40b,8c0291d with a crossbar region on the merge region east side (committed with this record; 6 threads),global route stage,-2.000 after the global route stage (fitted wire values; control -2.082),-366.5 after the global route stage (control -499.8),-0.362 after the global route stage (control -0.390),0,not run,55606,,,"box 1974.5-2094.5 x 718-790 um; wire length 8325036 um (+1.9%); kept, detailed routing not run"
r40c,8764b30 with the merge region shortened to its cells at 56% and widened to the rows east end (not committed; 6 threads),global route stage (failed with overflow),-0.683 after placement; -1.903 after the clock tree stage,-70.7 after placement; -31.5 after the clock tree stage,,391,not run,55606,,,"merge region 1659-2094.5 x 170-1342 um; wire length 10063231 um (+23%); overflow at x 1600-1850 um, y 800-1150 um; not kept"
r41,a8bc90c with the ECO stage of 8764b30 (r35a routes; 6 threads),sign-off (make signoff after the ECO stage; not a clean checkout),-1.413 (signoff; 625 of 20411 endpoints),-248.0 (signoff),+0.032 at fast; +0.158 at slow (signoff; met in both modes),0 (r35a),0 (signoff routing and drc pass),55606 (signoff synth_cells),1340023 (signoff cell_area),67.5,"SIGNOFF FAIL: electrical (_53437_/X 300.3 fF, limit 300); read-data pins pass; 12 macro outputs within 5% of 64 fF buffered; clocks as r39"
r42a,5252688 (clean clone; 12 threads),global route stage,-1.809 after the global route stage,-420.2 after the global route stage,-0.255 after the global route stage,0,not run,55606,,,split clock leaves with the group beside the driver left on it: 299 leaf buffers and 813 exposed-register buffers; port register spread 0.287 ns at slow (placement estimate); not kept
r42,9509aa6 (clean clone; 12 threads),"detailed routing, stopped in iteration 15 (121 violations after iteration 14, 104 of them at x 1500-1600 um, y 800-1000 um)",-2.856 after the global route stage (apb_prdata[6] through an unrepaired long net; clk -1.72),-220.3 after the global route stage,-0.292 after the global route stage,0,121 after iteration 14,55606,1342616 after the global route stage,67.6,every register group of a split leaf behind a buffer (470 on 155 nets; 56 exposed-register buffers); clk port register spread 0.286 ns at slow against 0.405 in the r40 control (placement estimate); wire length 8348090 um
r41b,a8bc90c with the ECO stage of e26ff06 (r35a routes; 6 threads),ECO stage (functional repair dropped); stopped before sign-off,not measured,not measured,not measured,0 (r35a),"1 after three routing attempts (short to VDD on Metal5, net19992)",55606,,,"22 drivers within 5% of their load limit, 26 buffered, 987 nets routed again; the router left one short on an untouched net over PE1 word B macro edge, so the functional ECO was dropped"
r41c,a8bc90c with the ECO stage of b403701 (r35a routes; 6 threads),ECO functional pass (repair dropped),not measured,not measured,not measured,0 (r35a),1 after three routing attempts (the same short),55606,,,nets within 10 um (33) and 30 um (177) of the violation lost their wires before the second and third attempts; no change; reverted in 57b05e0
r43,da598fa on r42's global route database (12 threads),"detailed routing, stopped after iteration 5",not measured (r42's global route database),not measured,not measured,0 (r42),1615 after iteration 5 (r42: 1251),55606,,,Metal4 blockages over the macros while the router runs; 89 to 101 shorts to the blockages in each of iterations 1 to 5 and 181 to 185 Metal4 violations in T1's macros; reverted in 8e25a31
r44,a7f3555 (stages before global placement from r42; 12 threads),global route stage (stopped: overflow 396),-0.186 after placement (r42: -0.170); -1.036 after the clock tree stage,-18.4 after placement (r42: -7.7),,396,not run,55606,,,"cells in the opening padded (density 64 to 92% against 86 to 101%) and 20% Metal4 reserve there; padding alone overflowed by 82, the reserve alone by 302 (probe runs); not kept"
r45,a9a0025 (stages before the power grid from r42; 12 threads),"detailed routing, stopped after iteration 9",-1.385 after the global route stage (u_pe[1] status counter to the formatter),-306.3 after the global route stage,-0.120 after the global route stage,0,462 after iteration 9 (r42: 686),55606,1342008 after the global route stage,67.6,no via stacks under the two TopMetal1 stripes over the opening east of rows T1 and T2 (844 shapes); first global route demand 891305 against 903394; 133 Metal4 violations in T1's macros after iteration 9 against 146 in r42
r46,572a366 (flow of a9a0025; stages before detailed routing from r45; 12 threads),"detailed routing, stopped in its first antenna round",-1.385 after the global route stage (r45's database),-306.3 after the global route stage,-0.120 after the global route stage,0 (r45),2 after iteration 62 (Metal5 shorts to the macro grid stripe on T1's top edge); 109 after iteration 15,55606,1342008 after the global route stage,67.6,"make signoff --record; opening clear from iteration 13; iterations 15 to 18 about 30 min each on the east end of PE1's word B macro, 20 to 62 in 17 min; 34 antenna nets; stopped with the working period, no database written"
r47,572a366 with a Metal5 reserve over the east end of the rows' east macros (scratch; 2 threads),global route stage,-1.962 (apb_clk: a register file net detoured 1.1 mm round the opening); clk group -1.19,-249.9,-0.089,0,not run,55606,1345494,67.7,90% Metal5 over the east 150 um of the four east macros; control of main's stage at 2 threads gave r45's -1.385/-306.3/-0.120 exactly; not kept
r48,2b5b845 (stages before detailed routing from r45; 12 threads),"detailed routing (database saved); cleanup stage of ae4f70a on it, lost in its first attempt with the machine",-1.385 after the global route stage (r45's database),-306.3 after the global route stage,-0.120 after the global route stage,0 (r45),"2 after iteration 62, as r46; cleanup: 1 from about its iteration 8 to 52 (TopMetal1 short on T1's top edge)",55606,1342008 after the global route stage,67.6,"detailed routing repeated r46 exactly in 4 h 03 min; 6614601 um of wire, 662445 vias; 34 antenna nets; cleanup took the wires off 42 nets; the build folder was lost before the cleanup stage ended"
r49,"7721174 (empty build folder, new machine; 12 threads)","detailed routing, stopped in iteration 10 with the working period",-1.017 after the global route stage (r45: -1.385),-303.6 after the global route stage,-0.066 after the global route stage,0,546 after iteration 9 (r46: 462),55606,1342270 after the global route stage,67.6,make signoff --record from an empty build folder; placement -0.170/-7.733 as r45; first global route demand 886912 against 891305; iterations 7 and 8 took 39 and 26 min on one worker; no routed database
r50,b4f1011 (empty build folder; 12 threads),global route; detailed routing stopped after about 15 minutes,-4.163 after the global route stage (-2.064 before its hold repair),-934.5 after the global route stage,-0.379 after the global route stage,0,not run,56888,1388620 after the global route stage,69.0,"first layout of the four RTL mends; placement -0.703/-159.9, clock tree -1.623/-24.4 on a 45-buffer rebuffer chain into engine 0 gather_a; a hold delay cell at the driver of u_sequencer.pe_frame_start drove 0.527 pF; global route stage rerun with load repair after the hold cells (r50b) unfinished"
r50b,d0b6090 (r50's clock tree database; 12 threads),global route,-4.214 after the global route stage (-1.946 inside its repair session),-881.3 after the global route stage,-0.327 after the global route stage,0,not run,56888,1394805 after the global route stage,69.2,second load and sizing repair after the hold cells in the same incremental session; frame start paths through hold29828 unchanged; routed as r52
r51,d6dd835 (r50's clock tree database; 12 threads),global route,-3.174 after the global route stage (-1.927 inside its second session),-1714.0 after the global route stage,-0.344 after the global route stage,0,not run,56888,1392596 after the global route stage,69.1,incremental session ended after the hold cells and a second repair session on the finished routes; worst on engine 1 write paths; reverted by 22d6908
r52,22d6908 (r50b's global route database; 12 threads),"detailed routing, stopped in iteration 9",-4.214 after the global route stage (r50b),-881.3 after the global route stage (r50b),-0.327 after the global route stage (r50b),0,1572 after iteration 8 (r49: 546 after iteration 9),56888,1394805 after the global route stage,69.2,make signoff --record on r50b's database; stopped at 18:29 as it could not end with the ECO stage in the working period; violations over the word B macros of T1 and T2 on Metal4 and Metal5; no routed database
r53,22d6908 (r50b's global route database; 8 threads),"detailed routing, stopped in iteration 7",-4.214 after the global route stage (r50b),-881.3 after the global route stage (r50b),-0.327 after the global route stage (r50b),0,2043 after iteration 6,56888,1394805 after the global route stage,69.2,r52 again at 8 threads: the same violation counts through iteration 6; stopped to free the cores
r54,af7ef4a,RTL bench (no layout),not run,not run,not run,not run,not run,59655,not recorded,not recorded,formatter with six record buffers; every back-pressure replay within its bound; record r54
r55a,8edbced with a formatter region in the east strip (6 threads),"global route, failed",-1.028 after placement,-168.0 after placement,not run,83 in the first global route,not run,59655,not recorded,not recorded,formatter region pushed the crossings into the opening beside T1's east end; region dropped
r55,"d76565f (8 threads to the clock tree, 7 after it)","detailed routing, stopped in iteration 6","-1.574 after the global route stage (-0.344 after placement, -0.452 after the clock tree)",-435.7 after the global route stage,-0.453 after the global route stage,0,3124 after iteration 5,59655,1450176 after the global route stage,70.9,rebuffer chains out again after the hold cells; without it -5.911 ns after the global route stage (8edbced); no routed database
r56,d76565f (r55's global route database; 12 threads),"detailed routing, stopped in iteration 14",-1.574 after the global route stage (r55),-435.7 after the global route stage (r55),-0.453 after the global route stage (r55),0,441 after iteration 13,59655,1450176 after the global route stage,70.9,r55's database routed again; 5 h 08 min to iteration 13; no routed database
r57a,28b30a5 with TopMetal1 adjustment 0.33 over each macro (7 threads),"global route, stopped",not run,not run,not run,not read: 190 GRT-0114 underflows inflated TopMetal1 capacity,not run,59655,not recorded,not recorded,region adjustment underflowed under the supply stripes; stopped
r57b,28b30a5 with TopMetal1 layer adjustment 0.33 (7 threads),"global route, failed",not run,not run,not run,162 after 50 iterations,not run,59655,not recorded,not recorded,TopMetal1 at two tracks a gcell; nets that no longer fit over the rows overflowed round them
r57c,"28b30a5 with Metal3 0.5, Metal4 0.15, Metal5 0.15, TopMetal1 0.33 (7 threads)","global route, failed",not run,not run,not run,3663 after 50 iterations,not run,59655,not recorded,not recorded,Metal3 reserve leaves the channels too few tracks
r57d,28b30a5 with TopMetal1 layer adjustment 0.15 (7 threads),"global route, failed",not run,not run,not run,35 after 50 iterations,not run,59655,not recorded,not recorded,TopMetal1 at two or three tracks a gcell
r57e,28b30a5 with -droute_end_iter 8 (r55's global route database; 12 threads),"detailed routing to iteration 8, saved; route_end started",-1.574 after the global route stage (r55),-435.7 after the global route stage (r55),-0.453 after the global route stage (r55),0,1762 after iteration 8; 1765 after a second run's iteration 0,59655,1450176 after the global route stage,70.9,saved first routing stage; a second detailed_route goes on from its wires
r58,d8448cf (r57e's saved first stage of r55's database; 8 threads),"route_more stage (iterations 0 to 13), saved",not timed,not timed,not timed,0,443 after iteration 13,59655,not recorded,not recorded,second routing stage in 3 h 49 min; 312 violations over T2's word B
r58a,"d8448cf (r57e's saved first stage, 1,762 router violations; flow's extraction; 8 and 4 threads)",extraction and timing of the first routing stage,-1.722,-677.7,-0.321 at fast,0,1762,59655,not recorded,not recorded,"before any ECO; 1,730 setup and 262 hold endpoints (68 on SCD pins); worst engine 2 to engine 0"
r59,"39eab64 (empty build folder on a new machine; 8 threads to the clock tree, 7 for global route, 8 for detailed routing)","detail_route stage (iterations 0 to 8), saved; route_more started, stopped with the working period","-2.301 after the global route stage (-0.344 after placement, -0.452 after the clock tree)",-638.3 after the global route stage,-0.040 after the global route stage,0,1742 after iteration 8,59655,1459224 after the global route stage,71.1,r58's saved stages lost with the machine; global route stage does not repeat r55's -1.574; 804 nets detour over 400 um
r59a,39eab64 with macro_gap 70 and TopMetal1 adjustment 0.33 (3 threads),"global route, failed",-0.839 after the clock tree (-2.241 after placement),-93.8 after the clock tree,not run,37,not run,59655,not recorded,not recorded,overflow where the gap opens above T2 under the row buffer and along T1's back east of it
r59b,39eab64 with macro_gap 110 and TopMetal1 adjustment 0.33 (3 threads),"global route, failed",-2.760 after the clock tree,-1052.0 after the clock tree,not run,55080,not run,59655,not recorded,not recorded,east column of 515 um too narrow for the merge unit
r59c,r59a with the row buffer at the rows' east end (4 threads),"placement, stopped",not reached,not reached,not reached,not reached,not run,59655,not recorded,not recorded,placement repair inserted 67275 buffers in 12055 nets; stopped after an hour in that stage
r59d,r59a with the row buffer at the rows' west end (3 threads),"global route, failed",-0.993 after the clock tree (-1.275 after placement),-191.0 after the clock tree,not run,116,not run,59655,not recorded,not recorded,overflow at the rows' east end and beside the west edge
r59e,39eab64 with macro_gap 70 and TopMetal1 adjustment 0.15 (r59a's clock tree database; 6 threads),"global route, failed",-0.839 after the clock tree (r59a),-93.8 after the clock tree (r59a),not run,24,not run,59655,not recorded,not recorded,same two places as r59a; the placer fills the gap with cells
r59f,r59e with a placement blockage over the gap of each row (6 threads),"global placement, failed",not reached,not reached,not reached,not reached,not run,59655,not recorded,not recorded,GPL-0305: global placement diverged in the crossbar's region group
r60,"89dd48c (empty build folder on a new machine; 8 threads to the clock tree, 7 for global route, 5 for detailed routing)","detail_route stage, stopped in iteration 4 (control)","-1.485 after the global route stage (-0.344 after placement, -0.452 after the clock tree)",-396.4 after the global route stage,-0.017 after the global route stage,0,6783 after iteration 3,59655,1453643,71.0,same clock tree database as r59 but the global route stage ends 0.8 ns better; 808 nets detour over 400 um
r60a,"89dd48c with macro_gap 70, the gap's row pieces removed and TopMetal1 adjustment 0.15 (8 threads, 7 for global route)","global route, failed",-1.177 after the clock tree (-0.485 after placement),-223.7 after the clock tree,not run,32,not run,59655,not recorded,not recorded,gap stays empty; overflow where the gap opens above T2 under the row buffer and along T1's back
r60b,r60a with TopMetal1 adjustment 0.0 (r60a's clock tree database; 7 threads),"global route, stopped in its repair",-1.177 after the clock tree (r60a),-223.7 after the clock tree (r60a),not run,0,not run,59655,not recorded,not recorded,905 nets detour over 400 um (231 between the macros); 171 nets over T2 on TopMetal1
r61a,89dd48c with the TopMetal1 stripe pitch 151.2 um for each net (7 threads),global route stage,-1.503 after the global route stage (-0.452 after the clock tree),-192.8 after the global route stage,-0.078 after the global route stage,0,not run,59655,1445389,70.7,589 nets detour over 400 um; static drop estimate 0.27% at placement
r61,"89dd48c with the TopMetal1 stripe pitch 226.8 um for each net, as committed in eacc9aa (7 threads, 10 for detailed routing)","detail_route stage (iterations 0 to 8), saved",-0.961 after the global route stage (-0.452 after the clock tree),-83.7 after the global route stage,+0.003 after the global route stage,0,1762 after iteration 8,59655,1441818,70.6,"540 nets detour over 400 um; violations over the word B macros halved (548 against 1058 in r59), east column 1206 against 655; static drop estimate 0.54% at placement"
r62,"eacc9aa with TopMetal1 adjustment 0.15 (r61's clock tree database; 5 threads, 10 for detailed routing)","detail_route stage, started; ended by the working period",-2.202 after the global route stage,-583.6 after the global route stage,-0.201 after the global route stage,0,not reached,59655,1460313,71.2,73 nets over T2 on TopMetal1 (r61: 176); 863 nets detour over 400 um; 218 antenna diodes
