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
trial-2.0-base,2026-12-21,5ca8cd5+,final,0.439,0.000,0.100,,,643571,"release 1.1 RTL folded in, no spares, outline derived from the netlist (die 1832.64 um wide, over the die-area limit, so superseded); flow figures; router map peak 133% at 885.6 568.8"
trial-2.0-units,2026-12-21,5ca8cd5+,final,0.697,0.000,0.104,,,660687,"56 spare groups by k-means in each unit's main area, outline kept; register spread 0.182 ns (flow extraction, Via3 shorted); 1120 logic cells over 250 um from a spare, worst 520 um"
trial-2.0-trim,2026-12-21,5ca8cd5+,final,0.574,0.000,0.098,,,661445,"attempt 3 on the register spread, first form: 21 early leaves given a buffer ahead of their registers on the tree's estimate, with 8 covering groups that held flops; spread 0.233 ns; dropped"
trial-2.0-cover10,2026-12-21,5ca8cd5+,final,0.376,0.000,0.088,,,657762,"10 covering groups with flops, no trim; spread 0.254 ns"
trial-2.0-cover12,2026-12-21,5ca8cd5+,final,0.412,0.000,0.095,,,652928,"12 covering groups without flops; spread 0.315 ns, over the 0.3 ns budget; spares in channel C beside the clock trunk"
trial-2.0-channel-c,2026-12-21,5ca8cd5+,final,0.321,0.000,0.098,,,664987,"channel C kept free of spares; spread 0.146 ns (flow, Via3 shorted); 298 um gates, 376 um flops from a spare"
signoff-2.0-1,2026-12-21,3b788c8,signoff,0.272,0.000,0.060,0,0,664990,"--record on the channel C layout: SIGNOFF FAIL 22 passed; spare tie nets named as their ties broke the netlist (equiv, rtl, gatesim, power, parasitics), out_data[95] one track off release 1.0's abstract, spare fault ran on a file of its build step; SRAM input hold 0.060 ns where the flow read 0.151 (Via3 without resistance); clock skew 0.185 ns; LVS and DRC clean with the spares; record not kept"
trial-2.0-trim-2,2026-12-21,3b788c8+,final,0.370,0.000,0.099,,,,"attempt 3 repeated on the channel C placement: 17 early leaves delayed on the tree's estimate; spread 0.146 to 0.135 ns; with the pin fix the same trim gave 0.358 ns, and the untrimmed tree 0.436 ns with Via3 given its resistance"
trial-2.0-lift,2026-12-21,3b788c8+,final,0.227,0.000,0.094,,,,"clock gate lift on the routed tree, first form (one level up, any saving): 8 gates lifted, 3 bank gates overshot by 0.3 ns; spread 0.436 to 0.445 ns; replaced by the measured lift with delayed early leaves"
signoff-2.0-2,2026-12-21,ce1e1a7,signoff,0.272,0.000,-0.015,0,0,,"--record after the clock gate lift (spread 0.286 ns on the flow extraction): SIGNOFF FAIL 30 passed, slack failed: hold -0.015 ns at the fast corner on a scan link between bank capture registers, where the flow read +0.063; the platform's cut resistance (2 ohm, a tenth of the kit's) was the cause; faults 9 of 9, LVS, DRC, IR and equivalence passed; own checks 13 of 13; record not kept"
signoff-2.0-3,2026-12-21,d4640fb,signoff,0.423,0.000,0.112,0,0,663002,"--record with the kit's cut resistance and the full hold ECO: SIGNOFF PASS 31 passed (record not compared); hold 0.112 ns, register spread 0.128 ns, 68.29 mW, IR 0.084%; own checks 13 of 13"
release-2.0-try,2026-12-21,9c32d52,signoff,0.423,0.000,0.112,0,0,663002,"make signoff --release in a clean clone: SIGNOFF FAIL 31 passed, faults failed: the SRAM hold fault's command held back a table that the clean copy did not have; layout equal to signoff-2.0-3; own checks 13 of 13; 19 minutes"
release-2.0,2026-12-21,87da748,signoff,0.423,0.000,0.112,0,0,663002,"make signoff --release in a clean clone: SIGNOFF PASS vpa: 32 passed, record included; own checks 13 of 13; DEF equal to signoff-2.0-3 (md5 c42786d8), hand-off equal to views/2.0; 19 minutes"
eco2-route-1,2026-12-21,6675ef1+,eco,,,,,,,"metal-only ECO 2, first route of the changed nets with every other net held as special wires: the router stopped (DRT-0073) on spare_east_02_01/Y under a released Metal2 clock wire; the mapping now leaves out spares whose output pin the held wires cover (76)"
eco2-route-2,2026-12-21,6675ef1+,eco,0.342,0.000,0.081,,0,663002,"41985 router markers on held wires, nearly all off the 5 nm grid (odd patches held 1 nm larger); held one grid step larger: 481 markers between held shapes, none on the 132 changed nets, 0 antenna; flow's extraction"
eco2-equiv-1,2026-12-21,6675ef1+,signoff,,,,,,,"--only frozen,equiv,structure,placement,routing: equiv failed on 25 registers (bits 64, 65, 67 to 69 of the FIFO and out_data): a cone input taken from a layout instance that kept its synthesized name but whose logic repair had rebuilt; the cone finder now checks each layout net by simulating the routed netlist and draws biased random states; frozen, structure, placement, routing passed"
eco2-access,2026-12-21,4bad71e+,eco,0.341,0.000,0.080,,0,663002,"pin access checked on every used pin (review row E7), own tie wire ignored: 122 spares left out; 134 changed nets routed, 0 markers on them, 0 antenna; flow's extraction"
signoff-2.1-1,2026-12-21,fcdf649+,signoff,0.424,0.000,0.113,0,0,663002,"vpa_eco2: SIGNOFF FAIL 31 passed; faults failed (the mask fault's command needed its damaged file in the copy without the fault), record failed (no row for vpa_eco2); equiv, frozen (0 added, removed, moved, resized; 134 nets rerouted), DRC, LVS, IR 0.084%, 68.30 mW passed; own checks 10 of 11: abstract-check found VDD and VSS moved in the pin order (database read back from DEF)"
signoff-2.1-2,2026-12-21,9284179+,signoff,0.424,0.000,0.113,0,0,663002,"vpa_eco2 with --record after the wires went into the patched database: SIGNOFF PASS 32 passed (record written, not compared), faults 2 of 2; 0 cells added, removed, moved, resized, 134 nets rerouted; 68.30 mW, IR 0.084%; own checks 11 of 11 (abstract equal to release 1.0's, masks: 9 metal layers changed)"
release-2.1-first,2026-12-21,f63bf26,signoff,0.424,0.000,0.113,0,0,663002,"make signoff --release in a clean clone: SIGNOFF PASS vpa: 32 passed with own checks 13 of 13 (base DEF equal to release 2.0's, md5 c42786d8), then SIGNOFF PASS vpa_eco2: 33 passed, record included, with own checks 11 of 11 (ECO DEF equal to signoff-2.1-2, md5 e1a55119; hand-off equal to views/2.1; views within 8.8 ps; 9 masks changed); 36 minutes; superseded: three mutant survivors of its draw then got better tests in the ECO 2 bench"
release-2.1-second,2026-12-21,adf1fb0,signoff,0.424,0.000,0.113,0,0,663002,"make signoff --release in a clean clone: SIGNOFF PASS vpa: 32 passed with own checks 13 of 13 (base DEF equal to release 2.0's, md5 c42786d8), then SIGNOFF FAIL vpa_eco2: 32 passed, rebuilt failed: views/2.1/port_latency.rpt differed from the hand-off in one count (5,210 beats kept their spacing, not 5,207), since the three held-search programs added to the ECO 2 bench emit three more beats; ECO DEF equal to signoff-2.1-2 (md5 e1a55119), own checks 11 of 11; 40 minutes; the report was rebuilt into views/2.1"
release-2.1,2026-12-21,b75b55e,signoff,0.424,0.000,0.113,0,0,663002,"make signoff --release in a clean clone: SIGNOFF PASS vpa: 32 passed with own checks 13 of 13 (base DEF equal to release 2.0's, md5 c42786d8), then SIGNOFF PASS vpa_eco2: 33 passed, record included, with own checks 11 of 11 (ECO DEF equal to signoff-2.1-2, md5 e1a55119; hand-off equal to views/2.1; views within 8.8 ps; 9 masks changed; mutants 29 of 30 and 19 of 20); 42 minutes; tagged v2.1"
rebuild-v2.0,2026-12-21,87da748,signoff,0.423,0.000,0.112,0,0,663002,"make signoff in a clean clone at tag v2.0, after release 2.1: SIGNOFF PASS vpa: 32 passed with own checks 13 of 13; DEF equal to release 2.0's (md5 c42786d8); 35 minutes beside a CI run"
rebuild-2.1,2026-12-21,b75b55e,signoff,0.424,0.000,0.113,0,0,663002,"make signoff at tag v2.1 against the current lock, in a clean clone: SIGNOFF FAIL vpa: 31 passed, failed lock (tb and cases of release 2.0, not the locked ones of 2.1); SIGNOFF FAIL vpa_eco2: 32 passed, failed lock; own checks 13 of 13 and 11 of 11; base DEF md5 c42786d8 (release 2.0's), ECO DEF md5 e1a55119 (release 2.1's); 68.30 mW, the measured figures of the release 3.0 record"
trial-3.0-1,2026-12-21,fa48e72,signoff,0.472,0.000,0.106,,0,658143,"first power plan: SAD three banks, command skip, coefficient skip, gated issue registers, lanes' row zeroed by one flag, 60 spare groups; 47.01 mW; sign-off 29 passed (rebuilt, faults, record expected to fail); broadcast report MISS (flag with 256 sinks), spare report MISS (305 um)"
trial-3.0-2,2026-12-21,fa48e72+edit,final,0.484,0.000,0.104,,,668940,"clock tree without sg13g2_buf_16: clock network 6.27 against 5.64 mW, 1,400 more cells; dropped"
trial-3.0-3,2026-12-21,370c616,final,0.368,0.000,0.103,,,664738,"eight copies of the lanes' row flag: cell area over release 2.1's 663,002 um2"
trial-3.0-4,2026-12-21,370c616+edit,final,0.203,0.000,0.104,,,661302,"area recovery above 0.55 ns at global route: crossbar stage 0.615 ns on global routes, 0.137 ns routed, 0.203 ns after the timing ECO at 0.2 ns"
trial-3.0-5,2026-12-21,115094a,final,0.434,0.000,0.101,,,664500,"each lane gates its operand A, row zeroing dropped, 56 spare groups with 4 to the east port; spare flop 434 um from the west port's north input buffers"
trial-3.0-6,2026-12-21,e68ccef,signoff,0.215,0.000,0.122,,,660057,"one more west port group, area recovery above 0.75 ns; sign-off slack and power alone: 48.66 mW; timing ECO margin then 0.35 ns (flow 0.265 to 0.328 ns); full sign-off on it failed only faults (view check 17 ps), record written"
trial-3.0-7,2026-12-21,e68ccef+edit,final,0.371,0.000,0.101,,,659817,"port paths kept out of recovery; view check MISS 15.2 ps on out_data driven through hold chains behind port buffers"
trial-3.0-8,2026-12-21,e68ccef+edit,final,0.366,0.000,0.102,,,665580,"62 spare groups, 14 covering, no west group: larger clock tree, cell area over; dropped"
trial-3.0-9,2026-12-21,e68ccef+edit,final,0.428,0.000,0.102,,,665604,"hold cells kept off the port nets: view check 10.6 ps, cell area over"
trial-3.0-10,2026-12-21,80c70a5,signoff,0.304,0.000,0.119,,,660719,"area recovery above 0.5 ns, timing ECO to 0.35 ns on routed wires (0.115 to 0.347 ns); sign-off slack and power alone: 48.65 mW; view check 9.6 ps; spare report 299 um and 396 um; release 3.0's layout (DEF md5 e727ea78)"
signoff-3.0,2026-12-21,4b3b5f0+docs,signoff,0.304,0.000,0.119,0,0,660719,"make views then make signoff --record in the working tree, flow of 80c70a5: SIGNOFF PASS vpa: 31 passed (record written), own checks 13 of 13; 48.65 mW, IR 0.075%; DEF md5 e727ea78 (as trial-3.0-10); views/3.0 from its hand-off; 44,757 cells placed; register spread 0.241 ns"
release-3.0,2026-12-21,249e172,signoff,0.304,0.000,0.119,0,0,660719,"make signoff --release in a clean clone: SIGNOFF PASS vpa: 32 passed, record included, own checks 13 of 13; DEF equal to signoff-3.0 (md5 e727ea78); hand-off equal to views/3.0; 48.65 mW; 19 minutes; tagged v3.0"
rebuild-2.1-end,2026-12-21,b75b55e,signoff,0.424,0.000,0.113,0,0,663002,"make signoff at tag v2.1 in a clean clone, after release 3.0: SIGNOFF FAIL vpa: 31 passed, failed lock; SIGNOFF FAIL vpa_eco2: 32 passed, failed lock; own checks 13 of 13 and 11 of 11; base DEF md5 c42786d8, ECO DEF md5 e1a55119, both unchanged"
measure-3.0,2026-12-21,502583c,signoff,-0.306,-20.670,0.119,0,0,660719,"signoff/vpa150.toml --only slack,clocks on release 3.0's layout (DEF md5 e727ea78) at 6.66 ns: 164 of 9,474 endpoints miss; worst bank_capture[3].v1_row_part[16] to lane_slice[4] v2_x[10]; register spread 0.241 ns"
t1,2026-12-21,502583c,signoff,0.217,0.000,0.119,,,672313,"release 3.0's flow with synthesis and layout at 6.66 ns; crossbar 0.334 at global route, -0.069 routed, 0.322 after the timing ECO (flow); sign-off slack and clocks: register spread 0.285 ns (own report 0.253)"
t2,2026-12-21,687df42,final,,,,,,672313,"t1 with the SDC's period taken from PERIOD by an expression; DEF equal to t1's (md5 06eb047c)"
t3,2026-12-21,8f464e1,final,0.341,0.000,0.097,,,675057,"trunk buffer copied for each wall-row load, clock ECO threshold 0.06 ns; flow figures: spread 0.132 ns after the clock ECO, crossbar 0.230 at global route, -0.232 routed"
t4,2026-12-21,39e96e5,signoff,0.343,0.000,0.107,,,673868,"scan_en held in detailed routing: crossbar 0.230 at global route, 0.206 routed (flow); sign-off slack and clocks: register spread 0.152 ns (own report 0.125 slow, 0.137 fast)"
signoff-4.0-1,2026-12-21,5e497eb,signoff,0.343,0.000,0.107,0,0,673868,"make signoff on t4's layout: vpa150 and vpa 29 passed each, failed parasitics (net _14837_ open in sign-off's extraction), rebuilt (no views/4.0 yet) and record (no vpa150 row); own checks 14 of 14; power 55.28 mW at 6.66 ns, 50.64 mW at 7.27 ns; setup +0.953 ns at 7.27 ns"
t5,2026-12-21,39e96e5+lift,signoff,0.332,0.000,0.118,,,673422,"clock ECO threshold 0.05 ns: own register spread 0.115 ns slow, 0.137 ns fast; sign-off 0.152 ns; sign-off parasitics fails on _14837_ as in signoff-4.0-1"
t6,2026-12-21,ceb96cc,final,0.349,0.000,0.098,,,673422,"t5's layout with the DEF's paths rewritten (35,148 nets, the same shapes); the open DEF reader extracts no net in pieces; flow figures; release 4.0's layout"
rebuild-3.0,2026-12-21,249e172,signoff,0.304,0.000,0.119,0,0,660719,"make signoff at tag v3.0 in a clean clone, against the lock of release 4.0: SIGNOFF FAIL vpa: 31 passed, failed lock (signoff/vpa150.limits.toml missing, 1 of 31 locked files); own checks 13 of 13; DEF md5 e727ea78, unchanged"
signoff-4.0,2026-12-21,c919e74,signoff,0.332,0.000,0.118,0,0,673422,"make signoff --record on t6's layout in the working tree: SIGNOFF PASS vpa150: 31 passed and SIGNOFF PASS vpa: 31 passed (records written), own checks 14 of 14; setup +0.332 ns at 6.66 ns, +0.942 ns at 7.27 ns; 55.31 mW at 150 MHz, 50.67 mW at 137.5 MHz; IR 0.092% and 0.084%; register spread 0.115 ns own, 0.152 ns sign-off; views/4.0 from its hand-off"
release-4.0,2026-12-21,119d50a,signoff,0.332,0.000,0.118,0,0,673422,"make signoff --release in a clean clone: SIGNOFF PASS vpa150: 32 passed and SIGNOFF PASS vpa: 32 passed, record included, own checks 14 of 14; DEF equal to signoff-4.0 (md5 e5715bee); hand-off equal to views/4.0; 16 minutes; tagged v4.0"
rebuild-3.0-end,2026-12-21,249e172,signoff,0.304,0.000,0.119,0,0,660719,"make signoff at tag v3.0 in a clean clone, after release 4.0: SIGNOFF FAIL vpa: 31 passed, failed lock (signoff/vpa150.limits.toml missing); own checks 13 of 13; DEF md5 e727ea78, unchanged"
trial-synth-7.27,2026-12-21,eaf089c,synth,,,,,,,"synthesis of release 4.0's RTL at 7.27 ns: 34,235 cells and area 1,093,884 against 34,469 and 1,094,092 at 6.66 ns (208 um2, 0.04%), so the derivative keeps release 4.0's netlist"
demand-4.0,2026-12-21,d6ba341,measure,,,,,,673422,"scripts/boundary_demand.py on release 4.0's routed DEF: 1,197 wires across the wall's east face (Metal3 531, Metal5 657); array 53.0% dense, 81.1% needed in the derivative's array"
s1,2026-12-21,eaf089c+,groute,-1.481,-7.228,,3041,,673182,"vpa_small: 65% core 1636.80 x 1088.64, strips 40%, placement 0.70, u_cmd and u_coef at the wall: 1,948 gcell edges over capacity by 3,041 tracks, tightest over u_coef (the strips' closed ends); not routed"
s2,2026-12-21,eaf089c+,groute,0.254,0.000,,0,,670920,"strips 20%, placement 0.75: no overflow; not routed"
s3,2026-12-21,eaf089c+,final,0.652,0.000,0.101,0,0,668871,"s2 with u_cmd and u_coef 60 um east of the wall: routed clean; west column 74.7% with half of motion unit 1; register spread 0.185 ns after the clock ECO (flow)"
s4,2026-12-21,eaf089c+,groute,0.464,0.000,,0,,659288,"s3 at placement 0.80: motion unit 1 still in the west column; not routed"
s5,2026-12-21,eaf089c+,final,0.479,0.000,0.103,0,0,662425,"s4 with the west column capped at 60%: west-port registers in the north strip; one channel-A clock net feeds the north strip and channel C (2,632 um); spread 0.226 ns, u_cur clocks +0.24 ns"
s6,2026-12-21,eaf089c+,final,0.351,0.000,0.104,0,0,667284,"s5 with every tree buffer copied for each wall row of its loads: spread 0.747 ns before the clock ECO, 0.199 after, insertion 2.20 ns; discarded"
s7,2026-12-21,eaf089c+,final,,,,,,,"s5 with the clock ECO moving late leaves to nearby nets: moved leaves between clock gates, a functional change; discarded"
s8,2026-12-21,eaf089c+,final,,,,,,,"s7 restricted to nets of the same gate: 3 moves, the late free leaves found no net; spread 0.226 ns; discarded"
s9,2026-12-21,eaf089c+,final,0.420,0.000,0.055,0,0,670713,"s5 with each cross-row branch copied into its loads' row: spread 0.534 ns before the clock ECO, 0.584 after; discarded"
s10,2026-12-21,eaf089c+,final,0.499,0.000,0.104,0,0,663894,"u_cmd and u_coef 60 um east, strips 20%, west column 70%, placement 0.80: spread 0.150 ns slow, 0.146 ns fast (own report PASS at the limit)"
s11,2026-12-21,eaf089c+,final,0.411,0.000,0.105,0,0,664114,"west column 65%, strips 30%, placement 0.85: register spread 0.109 ns slow, 0.082 ns fast; macros up to 0.214 ns early"
s12,2026-12-21,eaf089c+,final,0.389,0.000,0.103,0,0,656568,"s10 with the channels at 50%: spread 0.192 ns"
s13,2026-12-21,eaf089c+,final,0.411,0.000,0.105,0,0,665272,"s11 with the early macro leaves delayed by the clock ECO: spread 0.109 ns slow, 0.082 ns fast, macros within 0.080 ns (own report PASS); the derivative's layout, DEF md5 9255ff6b, equal to make LAYOUT=vpa_small final at 387b3d8"
small-final,2026-12-21,387b3d8,final,0.411,0.000,0.105,0,0,665272,"make LAYOUT=vpa_small final from the committed flow: DEF md5 9255ff6b, equal to s13's"
unchanged-4.0,2026-12-21,387b3d8,final,0.349,0.000,0.098,,0,673422,"make final and make handoff for the released block after the script changes: DEF md5 e5715bee (release 4.0's), every file of views/4.0 equal; make own-checks 16 of 16"
signoff-5.0,2026-12-21,1e30732,signoff,0.428,0.000,0.116,0,0,665272,"signoff run signoff/vpa_small.toml --record: SIGNOFF PASS vpa_small: 31 passed (frozen, levels, record not applicable); goals 9 of 9, faults 5 of 5; 50.04 mW, IR 0.070%, sign-off spread 0.137 ns; own checks 13 of 13 (run small-own): spread 0.109 ns slow, 0.082 ns fast"
small-6.66,2026-12-21,1e30732,final,-0.199,,,,,665272,"make LAYOUT=vpa_small PERIOD=6.66 stage-balance-final on signoff-5.0's layout (flow's extraction): V2 -0.199, V1 -0.051, M2 -0.047 ns; not a target"
ci-5.0-1,2026-12-21,1e30732,ci,,,,,,,".ci/run on a clean clone with an empty HOME: 13 of 13 steps in 319 s, ci-derivatives 49 s"
release-5.0,2026-12-22,f910a86,signoff,0.428,0.000,0.116,0,0,665272,"make signoff --release in a clean clone: SIGNOFF PASS vpa150: 32 passed, SIGNOFF PASS vpa: 32 passed and SIGNOFF PASS vpa_small: 32 passed, record included; own checks 16 and 13; released DEF md5 e5715bee, derivative's 9255ff6b; hand-offs equal to views/4.0 and views/5.0; 21 minutes; tagged v5.0 (figures of vpa_small; the released block's as release-4.0)"
rebuild-4.0,2026-12-21,119d50a,signoff,0.332,0.000,0.118,0,0,673422,"make signoff at tag v4.0 in a clean clone, against release 5.0's lock: SIGNOFF FAIL vpa150 and vpa: 31 passed each, failed lock (signoff/vpa_small.limits.toml missing, 1 of 35); own checks 14 of 14; DEF md5 e5715bee, unchanged"
small-port-groute,2026-12-22,ba418bb,groute,1.316,,,,,,"make LAYOUT=vpa_small port-latency on the global-route database (placement estimates): every port group within budget; out_valid from u_reset_sync.sample_second keeps 1.316 ns, the narrowest east output"
t6-1,2026-12-22,80b43ce+,final,0.268,0.000,0.103,,,680768,"first memory test RTL (shared data and mask registers, AND and OR compare, no operation registers) at 6.66 ns in release 4.0's outline: register spread 0.124 ns slow, 0.150 ns fast; u_cur macros 0.18 ns early, clock report FAIL (macros 0.15 ns); A_BIST_CLK -0.043 to +0.034 ns from A_CLK"
t6-2,2026-12-22,77039b2,final,0.351,0.000,0.102,,,693627,"RTL 77039b2 (a copy of the data and mask registers for each macro, operation registers, compare bit by bit, test_mode gating, new M6): standard cells 2 um2 over 693,625; synthesis 6,200 um2 over t6-1"
t6-3,2026-12-22,9e60b9b+,final,0.350,0.000,0.103,,,688042,"t6-2 with the AND and OR compare again: register spread 0.143 ns slow, 0.132 ns fast, clock report PASS; 192 clock-ECO delays"
so-t6-150,2026-12-22,9e60b9b+,signoff,0.377,0.000,0.113,,0,688042,"signoff run signoff/vpa150.toml on t6-3: SIGNOFF FAIL vpa150: 27 passed; failed mutants and rtl (designs/vpa150.json lacked the two new RTL files), rebuilt (no hand-off), faults (hand-off missing; sram-hold found A_BIST_EN and A_BIST_CLK untimed; spare-report flop 534 um), record; 55.32 mW at 6.66 ns"
small-t6-1,2026-12-22,9e60b9b+,final,0.411,0.000,0.096,,,695672,"derivative with the memory test in a die grown from 65% starting utilization: the tree's trunk walk first stopped on a clock gate at trunk level 2 (now follows buffers only); standard cells over 693,625; register spread 0.434 ns routed, 0.203 ns after 571 clock-ECO delays"
t6-4,2026-12-22,9e60b9b+,final,0.229,0.000,0.107,,,686674,"t6-3 with extra spare groups for the sequencer and the capture registers: spare report FAIL, flop 544.9 um"
t6-5,2026-12-22,9e60b9b+,final,0.294,0.000,0.104,,,682855,"t6-4 with a third flop cover group: spare report PASS, 57 groups, flop 377.4 um"
testpower-t6-first,2026-12-22,9e60b9b+,signoff,,,,,,,"signoff/vpa_test.toml power and IR on t6-5's layout, one test operation a cycle: 58.23 mW at 137.5 MHz (macros 44.22, clock 4.84, sequential 5.39, combinational 3.78), IR 0.055%, 48,891 ns; SIGNOFF FAIL on goals without figures in a power-only run"
t6-6,2026-12-22,9e60b9b+,final,0.346,0.000,0.100,,,686104,"t6-5 with one test operation every second cycle (RTL later committed as 7145c1b)"
testpower-t6,2026-12-22,bbbefc6+,signoff,,,,,,,"signoff/vpa_test.toml and vpa150_test.toml power and IR on t6-6's layout: 25.79 mW at 137.5 MHz (macros 14.60, clock 4.56), IR 0.095%; 28.15 mW at 150 MHz (macros 15.94, clock 4.98), IR 0.103%; SIGNOFF PARTIAL, power and ir passed"
r0,2026-12-22,,final,0.350,0.000,0.103,,,688042,"clock trial, released block, netlist B (RTL 77039b2 with the AND and OR compare), the flow as it stood: spread 0.234 ns routed, 0.143/0.132 ns after 192 clock-ECO delays; reference"
r1,2026-12-22,,final,0.201,0.000,0.107,,,690751,"r0 with every early branch delayed at the tree stage: spread 0.158/0.092 estimated, 0.203/0.187 routed, 0.189/0.183 ns final; insertion 2.077 ns; 56 delays (64 at the tree); dropped"
r2,2026-12-22,,final,0.276,0.000,0.102,,,689539,"r1 with a load ratio of 0.4: 0.135/0.064, 0.174/0.096, 0.163/0.095 ns; insertion 1.815 ns; 47 delays; dropped"
s0,2026-12-22,,final,0.412,0.000,0.057,,,696296,"base revision 6.0 clock trial (not release 5.0's s0 to s13), derivative, netlist B, macro and BIST gate delayed together by the clock ECO only: 0.287/0.167, 0.414/0.287, 0.205/0.223 ns; insertion 2.021 ns; 569 delays; baseline"
s1,2026-12-22,,final,0.354,0.000,0.102,,,690865,"base revision 6.0 clock trial, s0 as r1: 0.155/0.121, 0.280/0.236, 0.189/0.211 ns; insertion 2.018 ns; 207 delays (67 at the tree); dropped"
s2,2026-12-22,,final,0.381,0.000,0.097,,,690982,"base revision 6.0 clock trial, s1 with a load ratio of 0.4: 0.144/0.104, 0.268/0.233, 0.232/0.210 ns; insertion 2.066 ns; 338 delays (162); dropped"
s3,2026-12-22,,final,0.353,0.000,0.099,,,691246,"base revision 6.0 clock trial, s1 timed on a global route: 0.230/0.246 routed, 0.181/0.194 ns final; insertion 1.990 ns; 287 delays (242); dropped"
s4,2026-12-22,,final,0.394,0.000,0.104,,,701315,"base revision 6.0 clock trial, s3 with late roots upsized: 0.288/0.279 routed, 0.179/0.229 ns final; insertion 2.033 ns; 573 delays (108 at the tree, 121 upsized); dropped"
s5,2026-12-22,,final,0.436,0.000,0.101,,,687119,"base revision 6.0 clock trial, macro and BIST gate pairs only: 0.297/0.166, 0.336/0.283, 0.175/0.223 ns; insertion 1.973 ns; 224 delays (9); kept"
rF,2026-12-22,,final,0.346,0.000,0.100,,,686104,"clock trial, released block, netlist C (one test operation every second cycle), no macro passes at the tree: 0.283/0.154, 0.314/0.209, 0.114/0.123 ns; insertion 1.831 ns; 245 delays; macros 0.29 ns early, clock report FAIL"
rG,2026-12-22,,final,0.283,0.000,0.100,,,686832,"rF with macro passes at the tree: 0.299/0.160, 0.323/0.208, 0.112/0.129 ns; insertion 1.885 ns; 246 delays (11 at the tree); macros -0.080 to +0.048 ns, A_BIST_CLK +0.028 to +0.045 ns after A_CLK, worst test read +0.239 ns; the released layout"
sG,2026-12-22,,final,0.365,0.000,0.101,,,690140,"clock trial, derivative, netlist C, macro passes: 0.119/0.070, 0.323/0.232, 0.268/0.220 ns; insertion 2.070 ns; 54 delays (6); clock report FAIL"
T0,2026-12-22,,cts,,,,,,,"derivative clock trial discarded: synthesis ran at 7.27 ns because the derivative's period reached it; spread 0.200/0.121 ns on the tree's estimate"
T1,2026-12-22,,final,0.638,0.000,0.097,0,,687654,"derivative: a copy of a clock gate for each group of its registers more than 200 um apart: 0.152/0.074 estimated, 0.187/0.150 at global route, 0.155/0.155 ns after the clock ECO, u_bank3 +0.164 ns, clock report FAIL; insertion 1.733 ns; 49 delays"
T2,2026-12-22,,final,0.403,0.000,0.101,0,,689360,"T1 without the tree stage's macro passes: 0.118/0.118 ns after the clock ECO; insertion 1.718 ns; 12 gate copies on 9 gates; 49 delays (5 on macros); in a die of 1659.84 x 1107.54 um grown from 65% starting utilization"
final-6.0,2026-12-22,9ca8546,final,0.283,0.000,0.100,0,0,686832,"make final of the released block with the memory test at 6.66 ns in release 4.0's outline: DEF md5 cf0da9aa, rG's figures; 246 clock-ECO delays (11 at the tree); congestion map 1,103 gcells over, worst 132%"
own-6.0,2026-12-22,9ca8546+,final,,,,,,686832,"make own-checks on final-6.0: 14 passed, 2 failed (check-floorplan and utilization: starting utilization 53.3% against 52% within 1 point, before commit 605b10c); register spread 0.112/0.129 ns; spare flop 400.0 um"
own-6.0-recheck,2026-12-22,714fb08+,final,,,,,,686832,"scripts of check-floorplan and utilization on final-6.0's DEFs after commit 605b10c: 917 passed, 0 failed, 1 open; floorplan OPEN under tb/pending row utilization; placement 55.8%, routing 57.8%"
signoff-6.0-150,2026-12-22,9ca8546+,signoff,0.299,0.000,0.121,0,0,686832,"signoff run signoff/vpa150.toml --record on final-6.0 (DEF md5 cf0da9aa): SIGNOFF PASS vpa150: 31 passed (frozen, levels, record not applicable); 55.70 mW at 6.66 ns, IR 0.094%; sign-off spread 0.134 ns; own bench alone 91.8% lines, 88.9% branches; mutant survivor 15; 27 minutes"
signoff-6.0,2026-12-22,714fb08+,signoff,0.909,0.000,0.121,0,0,686832,"signoff run signoff/vpa.toml --record on final-6.0: SIGNOFF PASS vpa: 31 passed (frozen, levels, record not applicable); 51.03 mW at 7.27 ns, IR 0.086%; mutant survivors 15 and 109 (control); 27 minutes"
small-final-6.0-1,2026-12-22,5375c6b,final,0.403,0.000,0.101,0,0,689360,"make LAYOUT=vpa_small final with the memory test: die 1659.84 x 1107.54 um (1,838,339 um2) grown from 65% starting utilization, over the 1,806,000 um2 limit; DEF md5 3edc1a54; T2's figures"
small-own-6.0-1,2026-12-22,5375c6b,final,,,,,,689360,"make LAYOUT=vpa_small own-checks on small-final-6.0-1: 12 passed, 1 failed (power-sources-check: supply rows at y = 98.1 + 150 j um, the layout's chip straps from 103.77 um)"
signoff-6.0-small-1,2026-12-22,714fb08+,signoff,,,,,,689360,"signoff run signoff/vpa_small.toml --record on small-final-6.0-1: stopped after 138 s (exit 143) with nine checks passed"
small-final-6.0,2026-12-22,714fb08+,final,0.442,0.000,0.096,0,0,690639,"make LAYOUT=vpa_small final with the core fixed at 1636.80 x 1088.64 um (die 1,804,784 um2, 66.2% starting utilization): DEF md5 caa7779b; register spread 0.189 ns routed, 0.140 ns after 49 clock-ECO delays (4 on macros); 16 gate copies on 12 gates; congestion map 817 gcells over"
small-own-6.0-2,2026-12-22,714fb08+,final,,,,,,690639,"make LAYOUT=vpa_small own-checks on small-final-6.0 before its hand-off was written again: 12 passed, 1 failed (view-check on the hand-off of small-final-6.0-1, 3,460 misses up to 0.688 ns); floorplan and utilization OPEN at 66.2%; register spread 0.144/0.127 ns"
signoff-6.0-small,2026-12-22,714fb08+,signoff,0.456,0.000,0.119,0,0,690639,"signoff run signoff/vpa_small.toml --record on small-final-6.0 (DEF md5 caa7779b): SIGNOFF FAIL vpa_small: 30 passed; failed faults (small_view_arc_moved: view-check fails without the fault on the hand-off of small-final-6.0-1); goals 9 of 9; 51.36 mW, IR 0.094%, sign-off spread 0.158 ns; 23 minutes"
testpower-6.0,2026-12-22,6822698+,signoff,,,,,,686832,"make test-power on final-6.0 (signoff/vpa150_test.toml and vpa_test.toml, power and IR on one memory test): 28.24 mW at 150 MHz (macros 15.94, clock 5.07), IR 0.067%; 25.87 mW at 137.5 MHz (macros 14.60, clock 4.64), IR 0.061%; TEST POWER PASS"
testpower-6.0-small,2026-12-22,6822698+,signoff,,,,,,690639,"signoff run signoff/vpa_small_test.toml --only power,ir on small-final-6.0: 26.36 mW at 137.5 MHz (macros 14.60, clock 5.26), IR 0.057%; SIGNOFF PARTIAL, power and ir passed; not judged by scripts/test_power.py"
small-own-6.0,2026-12-22,6822698+,final,,,,,,690639,"make LAYOUT=vpa_small own-checks on small-final-6.0 after make LAYOUT=vpa_small views: 12 passed, 1 failed (view-check: 10 misses, scan_out[5] up to 15.6 ps and out_data[72] 12.3 ps at the slow corner against 12 ps); abstract order PASS on 1646.4 x 1096.2; floorplan and utilization OPEN at 66.2%; register spread 0.144/0.127 ns"
cov-6.0,2026-12-22,33218d0,signoff,,,,,,,"signoff run signoff/vpa.toml --only design,bench,coverage,mutants with memory_release as the third back-pressure run of the design's bench: release-binding coverage 99.7% lines and branches (88.9% branches before), mutants 27 of 30 and 18 of 20 from that bench alone"
release-6.0,2026-12-22,33218d0,signoff,0.299,0.000,0.121,0,0,686832,"make signoff --release in a clean clone, second invocation (the first cut vpa150's routing check by the memory limit while a v5.0 rebuild ran beside it): SIGNOFF PASS vpa150: 32 passed, SIGNOFF PASS vpa: 32 passed, SIGNOFF FAIL vpa_small: 31 passed, failed faults (view check of the derivative fails without the fault); test power PASS; own checks 16 of 16 and 12 of 13; DEFs cf0da9aa and caa7779b; hand-offs equal to views/6.0 and views/6.0/vpa_small; tagged v6.0"
rebuild-5.0,2026-12-22,f910a86,signoff,0.428,0.000,0.116,0,0,665272,"make signoff at tag v5.0 in a clean clone after release 6.0: SIGNOFF PASS vpa150: 32 passed, SIGNOFF PASS vpa: 32 passed, SIGNOFF PASS vpa_small: 32 passed; own checks 16 and 13; DEFs e5715bee and 9255ff6b, release 5.0's; 33 minutes"
ci-6.0-1,2026-12-22,6822698,ci,,,,,,,".ci/run on a clean clone with an empty HOME: 13 of 13 steps in 523 s"
ci-6.0-2,2026-12-22,f3ab233,ci,,,,,,,".ci/run on a clean clone with an empty HOME: 13 of 13 steps in 570 s"
view-load-6.1,2026-12-22,f1535fa,final,,,,,,,"make view-load LAYOUT=vpa_small VIEW_DIR=views/6.0/vpa_small: a one-instance top times scan_out[5] at 0.01389 pF, the set 0.01000 pF and the pin's own 0.00389 pF; the view check now adds the pin capacitance: release 6.0's derivative views within 6.1 ps, the released block's within 4.3 ps"
small-6.1-t1,2026-12-22,ab1c8e1,final,0.394,0.000,0.119,0,0,690272,"derivative from the clock tree onwards with the unloaded trunk buffer clkbuf_0_clk removed: own spread 0.144/0.113 ns (slow/fast), 55 clock-ECO delay buffers, clock-report finds no unloaded tree cell; routed DEF md5 8eb27682; kept"
small-6.1-t2,2026-12-22,ab1c8e1+,final,,,,,,,"t1 and the clock ECO gives late gates a copy of their driver fed from its input net: spread 0.412/0.262 ns, 504 delay buffers; the rerouted feed net came 0.05 ns later; dropped"
small-6.1-p1,2026-12-22,ab1c8e1+,final,,,,,,,"probe: the router's own clock tree repair on t1's routed layout with -max_skew 0.10: skew 325 ps against 239 before; round undone; dropped"
small-6.1-t3,2026-12-22,ab1c8e1+,final,,,,,,,"t1 and the four west port gates and the memory test's far gate copy fed through a buffer of their own at the tree: spread 0.211/0.190 ns, 55 delay buffers; the west port 0.02 ns earlier, a sequencer gate 0.16 ns late; dropped"
small-6.1-t4,2026-12-22,ab1c8e1+,final,,,,,,,"t1 and the clock ECO hangs late free registers and spare flops on a free leaf nearer the mean within 150 um: spread 0.168/0.113 ns; moved sinks came 0.13 ns late; dropped"
small-6.1-t5,2026-12-22,ab1c8e1+,final,,,,,,,"t1 and the wall-row copies placed 5 um east of the wall on their loads' row: spread 0.141/0.109 ns, 80 delay buffers, insertion 0.155 ns longer; dropped"
signoff-6.1-small,2026-12-22,ab1c8e1+,signoff,0.394,0.000,0.119,0,0,690272,"signoff run signoff/vpa_small.toml on small-6.1-t1 (DEF md5 8eb27682): sign-off spread 0.164 ns slow (registers alone 0.145 ns; spare flops add 0.019 ns), 0.123 typ, 0.113 fast, over 4,621 sinks; 51.42 mW"
sram-compare-6.1,2026-12-22,df5279b,ci,,,,,,,"make sram-compare: 8 passed, 0 failed over the four sizes against the kit's behavioural models (after the model's X-address write was made as the kit's); make sram-compare-fault: 2 of 2 runs fail in all four sizes, SRAM COMPARE FAULT SEEN"
kit-bench-6.1,2026-12-22,df5279b,ci,,,,,,,"make kit-bench: the design's twelve bench runs on the kit's behavioural models, 12 passed, 2,718 cycles a macroblock"
release-6.1,2026-12-22,a507490,signoff,0.299,0.000,0.121,0,0,686832,"make signoff --release in a clean clone, 33 minutes, nothing else running: SIGNOFF PASS vpa150: 32 passed, SIGNOFF PASS vpa: 32 passed, SIGNOFF PASS vpa_small: 32 passed; test power PASS on all three (vpa_small_test 26.36 mW, IR 0.050%); own checks 19 of 19 and 13 of 13; DEFs cf0da9aa and 8eb27682; hand-offs equal to views/6.0 and views/6.1/vpa_small; tagged v6.1"
rebuild-6.0,2026-12-22,33218d0,signoff,0.299,0.000,0.121,0,0,686832,"make signoff --release at tag v6.0 in a clean clone after release 6.1, 30 minutes: SIGNOFF PASS vpa150: 32 passed, SIGNOFF PASS vpa: 32 passed, SIGNOFF FAIL vpa_small: 31 passed, failed faults (own view check, 10 misses), as release 6.0; test power PASS (vpa_small_test 26.36 mW, IR 0.057%); own checks 16 of 16 and 12 of 13; DEFs cf0da9aa and caa7779b, release 6.0's"
ci-6.1,2026-12-22,2072ed2,ci,,,,,,,".ci/run on a clean clone with an empty HOME: 16 of 16 steps in 522 s"
signoff-6.1-small-rec,2026-12-22,e936fe7,signoff,0.394,0.000,0.119,0,0,690272,"signoff run signoff/vpa_small.toml --record on the working build of the 6.1 derivative (DEF md5 8eb27682): SIGNOFF PASS vpa_small: 31 passed, record not applicable; runs/signoff.csv renewed for vpa_small (51.42 mW, wire 3.017 m, setup +0.394 ns, hold +0.119 ns); 23 minutes"
ci-6.1-2,2026-12-22,e6f6879,ci,,,,,,,".ci/run on a clean clone with an empty HOME: 16 of 16 steps in 604 s"
area-6.1,2026-12-22,cceadb1,floorplan,,,,,,586122,"make area-table AREA_BASE=release 4.0's floorplan DEF (tag v4.0 built in a clean clone): 564,208 to 586,122 um2 (+21,914); memory test +18,947, east port +1,280, lanes +1,400, motion units -797, west port +565, sequencer +294; scan flops +10,859 (171), buffers and inverters +6,160, other logic +4,618, clock gates +278"
synth-6.1-high,2026-12-22,3a22bd4,synth,,,,,,,"synthesis of the 6.1 RTL at high effort, one draw: 1,106,402 um2 with the macros (default effort 1,113,511), estimate's slack +0.02 ns"
synth-6.1-high4,2026-12-22,3a22bd4,synth,,,,,,,"synthesis of the 6.1 RTL at high effort, best of four draws: 1,103,506 um2 with the macros, 10,004 um2 less than the default effort, estimate's slack +0.03 ns; floorplan 576,108 um2 (52.8%)"
synth-6.1-max,2026-12-22,3a22bd4,synth,,,,,,,"synthesis of the 6.1 RTL at the highest effort: 1,103,159 um2 with the macros, estimate's slack +0.002 ns"
synth-7.0-medium,2026-12-22,1e20501,synth,,,,,,,"synthesis of the 7.0 RTL at the default effort: 1,108,169 um2 with the macros, 4,549 registers; floorplan about 580,400 um2 (53.0%)"
synth-7.0,2026-12-22,99ec445,synth,,,,,,,"synthesis of the 7.0 RTL at high effort, best of four draws (kept: effort 3, seed 3): 1,101,893 um2 with the macros, 34,546 cells, 4,549 registers, estimate's slack +0.005 ns"
area-7.0,2026-12-22,99ec445,floorplan,,,,,,574087,"make area-table AREA_BASE=release 6.1's floorplan DEF: 586,122 to 574,087 um2 (-12,035); lanes -7,625, motion units -1,629, memory test -1,964 (28 flops), east port -403, sequencer -285, west port -118; buffers and inverters -7,216, other logic -3,041, scan flops -1,778; utilization 52.73% released, 65.56% vpa_small"
equiv-7.0,2026-12-22,99ec445,place,,,,,,,"make equiv on the placed 7.0 netlist: EQUIVALENT (exit 0) in 8 s"
so-rtl-7.0,2026-12-22,99ec445,synth,,,,,,,"signoff run signoff/vpa.toml --only lock,design,equiv,rtl on the 7.0 netlist: equiv 6 of 6, rtl 7 of 7 (30 of 15,847 compare points on random cycles, as in 6.1)"
so-changed-7.0,2026-12-22,99ec445,rtl,,,,,,,"signoff run signoff/vpa_changed.toml --only lock,design,bench,coverage,mutants: coverage 100% lines (885) and branches (305); mutants 25 of 30 (bar 26, FAIL) and 19 of 20 control; survivors 2, 3, 12, 23, 26 and control 92, none visible at a port"
ci-function-7.0,2026-12-22,99ec445,rtl,,,,,,,"make ci-model ci-cases ci-function enable-counts gate-counts sram-compare sram-compare-fault kit-bench on the 7.0 RTL: all pass; main draw mutants 28 of 30 and 20 of 20; mb_cycles 2718; memory test bench nine runs, test_cycles 13317"
layout-7.0-r0,2026-12-22,99ec445,final,0.295,0.000,0.103,,,680186,"released block, 7.0 netlist, release 6.1's flow: placement +0.395 ns; routed register spread 0.158 ns before the clock ECO, 44 delay buffers, 0.122/0.088 ns after (slow/fast); clock report misses insertion 2.005 ns (u_cur1's A_BIST_CLK) against 2.0; setup +0.295 ns at 6.66 ns, hold +0.103 ns"
layout-7.0-s0,2026-12-22,99ec445,final,0.460,0.000,0.097,,,681374,"vpa_small, 7.0 netlist, release 6.1's flow: placement +0.854 ns; routed spread 0.315 ns before the clock ECO, 0.204/0.140 ns after (slow/fast), an unloaded leaf buffer (clkbuf_leaf_23_clk); hold +0.097 ns under the 0.10 bar"
layout-7.0-r1,2026-12-22,99ec445,final,0.304,0.000,0.100,,,679830,"released block, 7.0 netlist, the tree's copy and leaf balance of run clk-final without the spare join: no trunk load in a wall row, 16 early ungated leaves delayed at the tree; routed spread 0.301 ns before the clock ECO, 0.176 ns after it (27 delays); dropped"
layout-7.0-r2,2026-12-22,99ec445,final,0.289,0.000,0.103,,,680491,"released block, 7.0 netlist, no macro passes at the tree and early macros delayed by the routed clock ECO: routed spread 0.288 ns, 0.248 ns after the ECO (48 delays); dropped"
layout-7.0-r3,2026-12-22,99ec445,final,0.295,0.000,0.103,,,679776,"released block, 7.0 netlist, the tree stage's delays of the three macros that route late taken out by the routed clock ECO: the nets above them moved the registers, spread 0.153 ns after the ECO; dropped"
layout-7.0-r4,2026-12-22,6c514d3,final,0.295,0.000,0.103,,,680102,"released block, 7.0 netlist, the BIST gate of each late macro hung above the tree stage's delay: routed spread 0.158 ns before the ECO, 0.122/0.088 ns after it (slow/fast; 0.122/0.112 with the spare flops), 44 delay buffers; insertion 1.965 ns; make clock-report passes; kept"
layout-7.0-s1,2026-12-22,99ec445,final,0.354,0.000,0.089,,,677620,"vpa_small, 7.0 netlist, the tree's copy and leaf balance: routed spread 0.235 ns before the ECO, 0.159/0.155 ns after (67 delays); an unloaded leaf buffer left by a lift; hold +0.089 ns at out_data"
layout-7.0-s2,2026-12-22,99ec445,final,0.365,0.000,0.081,,,679554,"vpa_small, 7.0 netlist, copy balance alone: 0.262 ns before the ECO, 0.200 ns after (206 delays); dropped"
layout-7.0-s3,2026-12-22,6c514d3,final,0.312,0.000,0.100,,,677481,"vpa_small, s1 with the tree buffer that a lift leaves unloaded removed: 0.159/0.155 ns after the ECO (0.159/0.157 with the spare flops), 67 delays; motion unit 0's current-row gate +0.08 ns late and not liftable; make clock-report and make spare-report fail; kept as the best"
layout-7.0-s4,2026-12-22,6c514d3,final,0.337,0.000,0.101,,,677905,"vpa_small, s3 and a late gate lifted through a delay buffer where every ancestor overshoots: the buffer drove the gate's long wire, which came later still (+0.141 ns); 0.216 ns; code dropped"
layout-7.0-s5,2026-12-22,6c514d3,final,0.353,0.000,0.093,,,678034,"vpa_small, s3 and a late gate hung on the nearest ungated tree net within 150 um whose driver's arrival fitted: the chosen nets' wires made the gates up to 0.39 ns late; 0.482 ns; code dropped"
layout-7.0-s6,2026-12-22,6c514d3,final,0.363,0.000,0.098,,,680160,"vpa_small, s3 with wall-row copies one tree level deeper (the late gate's leaf net): six copies, routed spread 0.313 ns before the ECO, 0.288 ns after; code dropped"
own-7.0,2026-12-22,0bd6d71,final,,,,,,,"make own-checks on the working layouts: released block 19 of 19; vpa_small 11 of 13 (clock-report 0.159/0.155 ns over 0.15; spare-report: 249 cells up to 488 um from every spare flop)"
release-7.0-try1,2026-12-22,0bd6d71,signoff,0.308,0.000,0.118,0,0,680102,"make signoff --release in a clean clone, 33 minutes: SIGNOFF FAIL vpa150 and vpa (31 passed, failed record: runs/signoff.csv held 6.1's synthesized cells, wire length and excepted endpoints), SIGNOFF FAIL vpa_small (30 passed, failed faults and record: the spare-report fault's clean run failed, since make spare-report failed on the layout); test power PASS (28.24, 25.87, 25.51 mW; IR 0.078%, 0.072%, 0.063%); not a release"
layout-7.0-s7,2026-12-22,0bd6d71,final,0.400,0.000,0.100,,,672602,"vpa_small, s3 with the spare keep-out of channel C ended at x = 450 um: make spare-report passes (spare flops within 343 um); routed spread 0.205 ns before the ECO, 0.130 ns before its third pass and 0.153/0.143 ns after it"
layout-7.0-s8,2026-12-22,0bd6d71,final,0.396,0.000,0.102,,,672368,"vpa_small, s7 with two clock ECO passes, since the third moved the spread from 0.130 to 0.149 ns: 0.130/0.147 ns (slow/fast), spare flops inside the registers' window; make clock-report passes; kept"
record-7.0,2026-12-22,0bd6d71,signoff,,,,,,,"signoff run --record --only size,placement,routing,power,slack,constrained,exceptions for vpa150, vpa and vpa_small on the working layouts (DEFs 9aeb937f and the s8 derivative), one after another: runs/signoff.csv renewed"
release-7.0,2026-12-22,77a308b,signoff,0.308,0.000,0.118,0,0,680102,"make signoff --release in a clean clone, 33 minutes, nothing else running: SIGNOFF PASS vpa150: 32 passed, SIGNOFF PASS vpa: 32 passed, SIGNOFF PASS vpa_small: 32 passed; test power PASS on all three (28.24, 25.87, 25.83 mW; IR 0.078%, 0.072%, 0.048%); own checks 19 of 19 and 13 of 13; DEFs 9aeb937f and 90fa2bcf; hand-offs equal to views/7.0 and views/7.0/vpa_small; sign-off's spread 0.130 and 0.147 ns; vpa_small setup +0.364 ns, hold +0.117 ns, 672,368 um2; tagged v7.0"
ci-7.0,2026-12-22,6ca5a63,ci,,,,,,,".ci/run on a clean clone with an empty HOME, beside the v6.1 rebuild: 16 of 16 steps in 783 s"
rebuild-6.1,2026-12-22,a507490,signoff,0.299,0.000,0.121,0,0,686832,"make signoff --release at tag v6.1 in a clean clone after release 7.0 and against its lock, 32 minutes, CI running beside it: SIGNOFF PASS vpa150, vpa and vpa_small (32 passed each), as release 6.1; test power PASS (28.24, 25.87, 26.36 mW; IR 0.067%, 0.061%, 0.050%); own checks 19 of 19 and 13 of 13; DEFs cf0da9aa and 8eb27682, release 6.1's"
