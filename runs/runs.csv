run,date,commit,stage,wns_ns,tns_ns,hold_wns_ns,overflow,drc,cell_area_um2,note
trial-l2,2026-12-20,6093356,place,0.917,0.000,,,,452546,LANES_PER_ROW 2; 26815 cells synthesized; func slow corner
trial-l3,2026-12-20,65dfa93,place,0.796,0.000,,,,558140,LANES_PER_ROW 3; 33991 cells synthesized; func slow corner
route-1,2026-12-20,5d46302,final,-0.104,-0.222,0.096,0,0,635846,sign-off slack and electrical only; M2 alignment net behind a nand2_1 with a 2.05 ns edge; 2 loads over 300 fF
route-2,2026-12-20,5d46302,final,0.382,0.000,0.094,0,0,647327,flow-only 0.75 ns slew cap and RC margins; slack and electrical pass; 21 gcell edges over free tracks after repair
signoff-1,2026-12-20,5d46302,signoff,0.382,0.000,0.094,0,4,647327,whole run FAIL: drc NW.b1 at the cur macros' corners (4) and record missing; IR 0.17%
signoff-2,2026-12-20,d7fa9b0,signoff,0.596,0.000,0.099,0,0,662795,whole run SIGNOFF PASS after 2 um side halo on every macro; IR 0.087%; 69.6 mW; 49 gcell edges over free tracks after repair; check-floorplan then failed on a delay cell in chain 1
signoff-3,2026-12-20,9429086,signoff,0.423,0.000,0.056,0,0,660157,whole run SIGNOFF PASS with delay cells freed only for hold repair; check-floorplan passes; IR 0.094%; 69.9 mW; 15 gcell edges over free tracks after repair
place-frozen,2026-12-20,9429086,place,0.790,0.000,,,,,frozen RTL; 39840 instances; every stage 5.93 to 6.26 ns against the 4.0 ns floor
signoff-4,2026-12-20,e33fbe1,signoff,0.423,0.000,0.056,0,0,660157,make signoff FAIL: faults (scan netlist rebuilt on every call overwrote the planted cut); record 16 of 16; own checks 9 of 9
signoff-5,2026-12-20,c229dd4,signoff,0.423,0.000,0.056,0,0,660157,make signoff: SIGNOFF PASS 31 passed incl. record; own checks 9 of 9; same layout as signoff-3
place-strip-cap,2026-12-20,9429086,place,0.884,0.000,,,,,placement test with the rows north and south of the memory wall capped at 20% for global placement (not in the flow); 39826 instances; lane 0 and motion unit 0 move into the array; V5 +1.397
release-bars,2026-12-20,e1279f5,signoff,0.423,0.000,0.056,0,0,660157,signoff --release on the layout of signoff-5: SIGNOFF PASS 31 passed; nothing fixed; pending empty
tree-trials,2026-12-20,e1279f5,groute,,,,,,,ten clock-tree trials from the placement of signoff-5 to global route; register spread 0.078 to 0.161 ns on the tree and 0.109 to 0.401 ns at global route; see the clock-tree record
route-3,2026-12-20,19f7e8b,route,0.546,0.000,0.092,0,0,648089,placement of signoff-5 with the tree on extraction-rule estimates and a buf_16 root; routed register spread 0.132 ns slow and 0.114 ns fast (flow extraction)
signoff-trial,2026-12-20,c9b3bf7,signoff,0.775,0.000,0.063,0,0,636198,sign-off run alone on the layout with the new tree and strip cap: FAIL faults (hand-off of the old layout still in place) and record; all else passed
signoff-6,2026-12-20,b419e23,signoff,0.775,0.000,0.063,0,0,636198,make signoff --record: SIGNOFF PASS 31 passed; own checks 10 of 10; register spread 0.145/0.115/0.101 ns slow/typ/fast; insertion 1.637 ns; 66.8 mW; IR 0.064%
release-1.0,2026-12-20,4cb9a1a,signoff,0.775,0.000,0.063,0,0,636198,make signoff --release in a clean clone: SIGNOFF PASS 32 passed incl. rebuilt and record; own checks 10 of 10; layout equal to signoff-6; .ci/run 10 of 10 in 288 s
tree-trials-2,2026-12-20,42c22c5,route,0.812,0.000,0.079,0,,,two routed clock-tree trials on the placement of signoff-6: non-default rule on all clock levels 0.140 ns and clock on Metal4-Metal5 0.158 ns register spread at slow (flow extraction) against 0.128 ns; neither kept
signoff-eco1-try,2026-12-21,55d026c,signoff,0.768,0.000,0.060,0,0,640723,"first sign-off of the ECO 1 layout (flow of the working tree before 55d026c): FAIL equiv (two outputs on load nets that repair had changed), frozen (one released cell moved 0.48 um), parasitics (new names with bare brackets), power and ir (patched cases not yet in)"
signoff-eco1-try-2,2026-12-21,55d026c,signoff,0.768,0.000,0.060,0,0,640723,"sign-off of the ECO 1 layout after those fixes: all passed but record (no vpa_eco1 rows yet); register spread 0.211 ns slow"
signoff-eco1-1,2026-12-21,17882f6,signoff,0.775,0.000,0.063,0,0,640563,"--record on the ECO layout with leaves chosen after legalization: SIGNOFF PASS 31; 367 cells added, 56 removed, 0 moved; register spread 0.163 ns; 19 buffers on untouched released nets, so superseded"
signoff-eco1-2,2026-12-21,b643eb8,signoff,0.775,0.000,0.063,0,0,640431,"--record on the ECO layout with untouched released nets held: SIGNOFF PASS 31; 340 cells added, 56 removed, 0 moved, 858 nets rerouted; register spread 0.159 ns; own checks 7 of 7"
release-1.1,2026-12-21,7e03147,signoff,0.775,0.000,0.063,0,0,640431,"make signoff --release in a clean clone: SIGNOFF PASS vpa (32 passed) and vpa_eco1 (32 passed, record included); own checks 10 of 10 and 7 of 7; both layouts equal signoff-6 and signoff-eco1-2; 34 minutes; .ci/run 11 of 11 in 434 s"
