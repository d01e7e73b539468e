run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
synth-first,735c8d3,ipp_port,synth,3,0,,,,8612.0,17054,K=7; slack by synthesis's layout estimate; 18 SRAMs; hold not timed
synth-first,735c8d3,shiyan_ipp,synth,0.1,0,,,,4568.6,8174,K=7; own logic with ipp_port as a black box; 2 SRAMs; hold not timed
synth-keys-5,735c8d3,ipp_port,synth,3,0,,,,7841.6,16612,K=5 in a build copy of the package; 16 SRAMs
synth-keys-6,735c8d3,ipp_port,synth,4,0,,,,8220.7,16822,K=6 in a build copy of the package; 17 SRAMs
synth-keys-5,735c8d3,shiyan_ipp,synth,3,0,,,,4414.9,6919,K=5 in a build copy of the package; own logic
synth-keys-6,735c8d3,shiyan_ipp,synth,11,0,,,,4470.4,7331,K=6 in a build copy of the package; own logic
place-port-first,4fdeaf4,ipp_port,place,0,0,-0.6,0,,9625.0,24092,worst setup slack +50.9 ps; ideal clocks; utilization 52.2%; SRAMs typical-only views
place-top-first,4fdeaf4,shiyan_ipp,place,0,0,-59.3,0,,81258.6,13668,worst setup slack +9.3 ps; partitions by their placed views; ideal clocks
route-trial,2dba810,ipp_port,cts,0,0,10.0,,,4193.1,28688,first synthesis (735c8d3); both modes at SS and FF; 3853 hold buffers; memories -31 to +6 ps of the register mean
route-trial,2dba810,ipp_port,groute,0,0,10.4,0,,4300.4,29771,setup +16.3 ps on global routes
route-trial,2dba810,ipp_port,route,0,0,8.8,0,0,4344.3,30341,after one repair round on extracted wires; setup +17.4 ps
route-trial,2dba810,ipp_port,final,0,0,8.9,0,0,4344.3,30341,sign-off setup +25.9 ps and hold +8.9 ps; drc lvs clocks electrical routing pass; skew 25.7 ps
route-trial,2dba810,shiyan_ipp,cts,0,0,10.1,,,1691.5,14945,partitions +7 to +14 ps of the top's registers (estimate); cfg_clk chain of 12 buffers
route-trial,2dba810,shiyan_ipp,final,0,0,11.3,0,0,1808.3,16300,cfg_clk chain trimmed by 3 on extracted wires; partitions +24 to +28 ps; M7 check passes; flat setup +18.1 ps and hold +8.9 ps
route-first,00299c5,ipp_port,cts,0,0,9.7,,,4251.2,29328,setup +4.4 ps; tree latency 231 to 247 ps and skew 16.6 ps at SS; 4660 hold buffers
route-first,00299c5,ipp_port,groute,0,0,10.2,0,,4343.0,30216,setup +9.6 ps on global routes
route-first,00299c5,ipp_port,final,0,0,9.7,0,0,4403.6,30958,sign-off setup +16.5 ps and hold +9.7 ps; timing layout and decks pass; IR 0.40%; skew 33 ps
route-first,00299c5,shiyan_ipp,cts,-13.2,-17.6,10.0,,,1714.1,15279,cfg_clk to core_clk crossing before repair; cfg_clk chain of 10 buffers
route-first,00299c5,shiyan_ipp,groute,0,0,11.2,0,,1796.7,16177,setup +25.8 ps on global routes
route-first,00299c5,shiyan_ipp,final,0,0,14.3,0,0,1799.3,16211,sign-off setup +42.2 ps and hold +13.9 ps; all pass but IR (39% VDD); partitions +8 to +12 ps of the top's registers; M7 and flat timing pass
route-cfg-chain,7597c53,shiyan_ipp,final,0,0,14.4,0,0,1821.4,16435,cfg_clk chain beside the root buffer; worst clock slew 63.8 ps at SS against 114.3; sign-off setup +40.7 ps and hold +13.8 ps; IR fails in the north strip
signoff-ipp_port,47827ad,ipp_port,signoff,0,0,9.7,0,0,4296.4,27280,SIGNOFF FAIL on gatesim (every run from seeds 2 and 3 and all ones stops at 0 ns on the top engine's invariant) and structure (test_mode unread); setup +16.5 ps; IR 0.40%; 22 min 39 s
signoff-ipp_port-2,3b241f2,ipp_port,signoff,0,0,9.7,0,0,4296.4,27280,SIGNOFF PASS after the RTL assertions were judged only after a first reset and test_mode was listed as unread; same layout and figures; 21 min 24 s
pdn-top,633c491,shiyan_ipp,final,0,0,12.8,0,0,1807.3,16262,M8 pairs over every M6 pair and fill; 2 um M9 every 3 um; bump columns through the partition middles; IR 1.68% VDD and 1.80% VSS at 478.7 mW; setup +27.9 ps; grid power ir routing drc pass
signoff-shiyan_ipp,c5a9b85,shiyan_ipp,signoff,0,0,12.6,0,0,1733.7,13738,SIGNOFF FAIL on rtl (netlist older than the counter acknowledge of 142eae9) and structure (AXI response bit 0 and address bits 1:0 not listed); setup +34.2 ps; IR 1.68% VDD and 1.80% VSS at the bump sites; levels and goals pass; 40 min 51 s
own-checks-final,c5a9b85,both,final,0,0,10.1,,,,,make route-checks route-checks-fail verify check-floorplan check-floorplan-fails all pass; flat setup +29.1 ps at SS and hold +10.1 ps at FF; SLVT 2.64%; M7 clear; clock slew N/A (no limit in the constraints)
signoff-shiyan_ipp-2,0552993,shiyan_ipp,signoff,0,0,11.4,0,0,1748.1,13896,SIGNOFF PASS after synthesis and layout again from the frozen RTL; setup +16.3 ps; IR 1.80%; power 478.8 mW; 37 min
own-checks-final-2,0552993,both,final,-23.0,,25.3,,,,,flat timing fails at SS func (-23.0 ps xbr0_ready to u_port0 skid count); SLVT 2.73%; M7 clear; scan shift and four-state pass; floorplan checks pass
scan-list,371bb88,ipp_port,place,0,0,-0.6,,,3786.4,24092,placed again from the current 3_scan.odb in 6.4 s on 4 threads; chain list written; list and shift pass; traded and cut chains fail
scan-list,371bb88,shiyan_ipp,place,0,0,-59.2,,,1560.4,13645,placed again from the current 3_scan.odb in 7.4 s on 4 threads; chain list written; list and shift pass over the partition
route-closure,711d592,ipp_port,final,0,0,11.6,0,0,4134.3,28311,chains stitched along the tree's leaves and hold repaired with delay cells: 3667 hold cells against 6297; utilization 54.1%; memory taps at their pins; sign-off slack and electrical pass (setup +30.2 ps; hold +11.1 ps)
route-closure,fcb8025,shiyan_ipp,final,0,0,12.9,0,0,2192.8,19261,rotation engine of 55ed6b4; partitions' registers -0.7 to +0.7 ps from the top's mean; sign-off slack and electrical pass (setup +37.6 ps; hold +12.4 ps); SLVT 6.3% of the top's own cells
own-checks-closure,fcb8025,both,final,25.2,,11.6,,,,,flat timing passes in both modes at SS TT and FF (worst setup on crossbar ready); clock slew passes at every corner and mode (worst 56.7 ps against 75 ps); SLVT 2.55% and 3.22%; M7 clear
ci-1.0,515efb4,both,ci,,,,,,,,.ci/run on a clean clone with an empty HOME passes in 1072 s (lock; platform checks; synthesis; partition placed with its equivalence; early sign-off; bench coverage and mutants of both levels)
record-1.0,515efb4,both,signoff,60.6,,12.1,,,,,sign-off --record of both levels on the layouts of 7b619cd built in the working checkout; top power 476.6 mW with the partitions at 115.44 mW
release-1.0,515efb4,ipp_port,signoff,60.6,0,12.1,0,0,3973.3,23848,SIGNOFF PASS with the release bars from a clean clone; IR 0.448%; power 115.4 mW; coverage 100/100; mutants 27/30 and 17/20
release-1.0,515efb4,shiyan_ipp,signoff,60.0,0,14.3,0,0,2108.5,,SIGNOFF PASS with the release bars; IR 1.79% at 476.6 mW; coverage 99.3/98.1; mutants 27/30 and 19/20; goals and levels pass
release-1.0,515efb4,both,final,35.2,,12.4,,,,,make signoff fails on route-checks: clock slew at the partition at SS (87.1 ps against 75 ps on 18 pins); flat timing SLVT M7 scan four-state floorplan and abstract checks pass
rehearsal-port,711d592,ipp_port,signoff,60.6,0,12.1,0,0,4027,,whole partition sign-off in the working checkout: every check passes but record (bench_inserts power_mw cell_area exceptions moved); 27 min
clean-first,920fb3c,ipp_port,signoff,,,,,,,,first clean make signoff stopped after the partition's equivalence failed on xbr_data[206]: the leaf re-stitch had moved a chain's tail path that shares an inverter with logic; fixed in 7b619cd
clock-taps-trial,515efb4,ipp_port,cts,,,,,,,,partition tree on the release placement: memories as sinks 221.9-248.2 ps and 270 buffers; taps at the memory pins as sinks 265.7-281.2 ps and 411 buffers; not routed
clock-tree,5e96760,ipp_port,signoff,42.1,0,11.9,0,0,4122.0,28190,SIGNOFF PASS; memories as tree sinks; worst clock slew 64.0 ps at SS (87.1 before); skew 25.6 ps; 3630 hold cells; IR 0.42%; 115.47 mW
clock-tree,5e96760,shiyan_ipp,signoff,49.6,0,13.8,0,0,,18616,SIGNOFF PASS; worst clock slew 62.9 ps at SS; skew 77.9 ps; 1556 hold cells (2026 before); own chains by leaf; IR 1.79% at 476.64 mW
clock-tree,5e96760,both,final,41.4,,12.2,,,,,own checks all pass: clock stops and their failing case, flat timing, clock slew (12 runs a level), SLVT, M7, scan list and shift, four-state, floorplan, abstracts
record-1.1,dde04db,both,signoff,,,,,,,,--record runs of both levels (bench size placement routing slack exceptions power constrained) on the clock-tree layouts; runs/signoff.csv renewed in bb62ce5
release-1.1,233786e,ipp_port,signoff,42.1,0,11.9,0,0,4014.8,24512,SIGNOFF PASS with the release bars from a clean clone; IR 0.417%; power 115.5 mW; coverage 100/100; mutants 27/30 and 17/20
release-1.1,233786e,shiyan_ipp,signoff,49.6,0,13.8,0,0,2068.2,16092,SIGNOFF PASS with the release bars; IR 1.79% at 476.6 mW; coverage 99.3/98.5; mutants 27/30 and 19/20; goals and levels pass
release-1.1,233786e,both,final,41.4,,12.2,,,,,make signoff passes: every sign-off run and every own check with its failing case (clock stops flat timing clock slew SLVT M7 scan four-state floorplan abstracts counter wrap); 104 min
clock-tree-top-first,2cf3858,shiyan_ipp,cts,,,,,,,,top clock tree stage stopped: the chain list found no partition behind scan_out[0] through its port buffer; fixed in ad11c20
clock-tree-top-second,d70b267,shiyan_ipp,route,-34.2,-1470.9,9.9,0,0,2276.6,20409,routed top missed setup: without the taps' balancing the built-tree flag was unset and the partition trim read every partition 495 ps late; fixed in a09049e
backdoor-trial,dbcae06,shiyan_ipp,bench,,,,,,,,a bench that loads a counter by hierarchy fails the sign-off's design check (bench/inside); the counter wrap became an own check (29b4005)
ci-1.1,d3d2691,both,ci,,,,,,,,.ci/run on a clean clone with an empty HOME passed in 1008 s (also at 411585e in 1008 s)
backdoor-retry,6e1e7a0,shiyan_ipp,bench,,,,,,,,the counter_wrap wrapper as the sign-off bench with signoff 1.6d: design fails bench/inside (4 places in the wrapper) while the bench itself passes; the 'counter-wrap tool:' row stays
eco-layout-port,5e5e2ca,ipp_port_eco,eco,36.2,0,11.9,0,0,4017.2,,ECO on the routed 1.1 partition; sign-off without the bench (ipp_port_eco.layout): 20 checks pass; 21 cells added, 0 removed, 50 nets rerouted
eco-layout-top,5e5e2ca,shiyan_ipp_eco,eco,39.4,0,10.6,0,0,2078.3,,ECO on the routed 1.1 top with the ECO'd partition; sign-off without the bench (shiyan_ipp_eco.layout): 19 checks pass; 213 cells added, 86 removed, 409 nets rerouted
tb-first,e52867c,both,bench,,,,,,,,the first ECO testbench allowed a gap of 3 or 5 cycles in case 33; the interface then fixed 5 (0ea73e7) and the case was made exact (1631609)
record-1.2,e52867c,both,signoff,,,,,,,,--record runs of the ECO configurations: ipp_port_eco whole (SIGNOFF PASS, 29 checks), shiyan_ipp_eco bench size placement routing slack exceptions constrained and then power after the partition's pass (476.66 mW)
release-1.2-first,fedee72,shiyan_ipp,pdn,,,,,,,,release run stopped at the top's power grid stage: its check of the bump sites reads signoff/shiyan_ipp.toml and the sites had moved to the shared part of the configuration; moved back in 37d4697
eco-cases-fail,e52867c,shiyan_ipp_eco,bench,,,,,,,,make eco-bench-cases-fail on the ECO copy: cases 28 and 30 to 40 pass on the clean copy and each fails alone on its RTL fault (51 min; case 37 through the RTL's assertion)
ci-1.2,97fdad0,both,ci,,,,,,,,.ci/run on a clean clone with an empty HOME passed in 1091 s (niced beside the release run), with lock design and bench of both ECO configurations
release-1.2,97fdad0,both,signoff,36.2,0,10.6,0,0,,,make signoff SIGNOFF_FLAGS=--release on a clean clone with empty build and HOME: ipp_port ipp_port_eco shiyan_ipp shiyan_ipp_eco SIGNOFF PASS (release); every own check of both releases passes; 126 min (setup and hold figures are the ECO levels' worst)
analysis-1.2,1b2fa16,both,analysis,,,,,,,,make recovery-tables on the routed levels of release 1.2 and their release sign-off runs: power split; instance power by unit and kind; area; Vt mix with setup slack; hold cells by class (partition 3638 by the current rule) and hold slack behind them at FF (none under +16 ps at the partition)
budget-probe-1.2,1b2fa16,shiyan_ipp,analysis,,,,,,,,worst hold slack at FF of each partition pin group in the routed block of release 1.2 with the partition's views: lnk +42.8 (shift) xbr_ready +34.9 outputs from +78.3 upd_in +76.8 sts_out +47.3
r13-t1,1b2fa16,ipp_port,final,,0,10.5,0,0,,,release 1.3's first partition: memory pins moved up the tree took 98 to 139 ps of slew and none moved; the routed power recovery resized cells and changed the pins of 1113 nets which the stage refused; 2601 hold cells; setup +14.4 ps
r13-t3,1b2fa16,ipp_port,final,,0,10.8,0,0,,,link budget 0 ps and xbr_ready -10 ps with margins 3 6 6 ps and memory taps: 2717 hold cells; setup +21.8 ps
r13-t4,1b2fa16,ipp_port,final,,0,9.6,0,0,,,hold repaired once after detailed routing at 6 ps: 2177 hold cells
r13-t5,1b2fa16,ipp_port,final,,0,9.3,0,0,,,that repair with delay cells only: 1894 hold cells (1999 with HB2 to HB4 and buffers)
r13-t6,1b2fa16,ipp_port,final,,0,4.2,0,0,,,tap slew up to 64 ps: 1938 hold cells and hold under the guard; back to 60 ps
r13-t8,1b2fa16,ipp_port,final,,0,5.0,0,0,,,hold repair by need at 6 ps (shortfall read in seconds): 1246 hold cells
r13-t9,1b2fa16,ipp_port,final,,0,6.9,0,0,,,margin 8 ps and recovery floor 20 ps: 1298 hold cells; setup +38.8 ps; the layout that the review read
r13-t11,d769387,ipp_port,final,,0,7.3,0,0,,,after the review (link -6 ps; scan_en free in shift; cells taken back; hold floor in recovery): 1380 hold cells; setup +17.2 ps from a delay cell on xbr_ready's path; recovery moved no cell
r13-t12,63126c0,ipp_port,final,,0,6.4,0,0,3979.6,26091,release layout of the partition: 1380 hold cells; setup +27.5 ps; recovery moved 1725 cells to RVT
r13-u1,1b2fa16,shiyan_ipp,final,,0,11.7,0,0,,,release 1.3's first top: 1368 hold cells; setup +17.1 ps
r13-u2,1b2fa16,shiyan_ipp,final,-31.6,,,0,0,,,hold repair by need with the shortfall read in seconds: AXI4-Lite inputs left 31.6 ps short of hold
r13-u4,1b2fa16,shiyan_ipp,final,,0,7.0,0,0,,,cfg_clk window on the crossings: 679 hold cells; setup +20.1 ps; flat hold at FF +5.2 ps; the layout that the review read
r13-u5,1b2fa16,shiyan_ipp,final,-32.5,-32.5,9.0,0,0,,,margin 10 ps with the partition's xbr_ready at -10 ps: a delay cell ahead of u_port0/xbr_ready broke setup
r13-u6,d769387,shiyan_ipp,final,,0,8.4,0,0,,,after the review (cfg_clk chain of LVT buffers; trim by the worse corner; scan_en free in shift): 381 hold cells; setup +11.4 ps
r13-u7,d769387,shiyan_ipp,flat,,,-5.2,,,,,flat hold in shift mode at SS -5.2 ps from scan_en to u_axi.ar_word[4]: the scan clock's mean over the whole block lies 16.2 ps before the top's own
r13-u9,63126c0,shiyan_ipp,final,,0,7.5,0,0,,,12 ps more margin on port paths in shift mode: 1101 hold cells (696 on the links)
r13-u10,63126c0,shiyan_ipp,final,,0,7.5,0,0,2088.3,17752,release layout of the top: 676 hold cells; setup +12.9 ps; recovery moved 689 cells to RVT
review-1.3,1b2fa16,both,review,,,,,,,,review of the change on copies of t9 and u4: 7 faults (1 high: flat shift hold at SS -30.1 ps from scan_en) each fixed in t11 and u6 to u10
ci-1.3-first,470cbee,both,ci,,,,,,,,.ci/run on a clean clone with an empty HOME stopped at validate: the included parts of the configurations were read as configurations
ci-1.3,a48a6e7,both,ci,,,,,,,,.ci/run on a clean clone with an empty HOME passed in 1120 s with release 1.3's partition through placement equivalence and early sign-off
idcheck-1.3,470cbee,both,build,,,,,,,,clean build of releases 1.1 and 1.2: final netlists and DEFs of all four levels byte for byte those of a build of 1b2fa16
flat-1.3,63126c0,both,flat,22.3,0,8.1,,,,,flat timing of t12 and u10: setup +22.3 ps at SS and hold +8.1 ps at FF in both modes; shift hold +13.0 ps at SS
model-check-1.2,1b2fa16,both,views,,,,,,,,make model-check with its bar on the views of releases 1.1 and 1.2 (byte for byte those of run release-1.2): every level mode and corner PASS; no arc optimistic by more than 3 ps and 1%; the 12 and 10 arcs that 1.2 flagged are pessimistic
signoff-1.2,a48a6e7,both,signoff,,,,,,,,make signoff-1.2 (without the release bars) on a clean clone with an empty build and HOME: ipp_port ipp_port_eco shiyan_ipp shiyan_ipp_eco SIGNOFF PASS and every own check of both releases passed (about 128 min beside other runs); final netlists and DEFs of all four levels byte for byte those of a build of 1b2fa16
release-1.3,b6501b6,both,signoff,16.7,0,5.3,0,0,,,make signoff SIGNOFF_FLAGS=--release on a clean clone with empty build and HOME (115 min): ipp_port_r13 SIGNOFF FAIL on the clock power goal alone (2.263 mW of 2.25) and shiyan_ipp_r13 on the clock power goal (0.627 of 0.60) and levels; 28 checks pass at each; all 24 own checks pass; layouts byte for byte the record's
record-1.3,b6501b6,both,signoff,16.7,0,5.3,0,0,,,--record runs of ipp_port_r13 and shiyan_ipp_r13 on the layouts of t12 and u10 (runs/signoff.csv); goals then held the first leakage and power targets
v1,4af63ee+,ipp_port,route,20.0,0,7.0,0,0,3954.3,25982,root buffers as a list (gated subtrees BUFx6f to BUFx12f); one tap per memory; 8 taps and no register file tapped; clock power estimate 2.187 mW against 2.297 for 1.3 by the same estimate
v2,4af63ee+,ipp_port,route,23.8,0,7.7,0,0,3945.0,25825,BUFx12f among the tap cells: 13 taps for 18 memories; 1044 hold cells; clock estimate 2.162 mW
v3,4af63ee+,both,route,21.1,0,9.7,0,0,2087.8,17746,insertion from the clock port's loads; top tree views at the mean; top latency 220-464 ps at CTS (1.3: 266-554); cfg chain 14; two partitions 7.6 ps early with no trim cell; top clock estimate 0.661 mW
v4,4af63ee+,shiyan_ipp,route,16.4,0,9.8,0,0,2137.5,18386,root BUFx16f alone: clock estimate 0.608 mW; partitions 6 to 12.6 ps late; 1260 hold cells
v5,4af63ee+,shiyan_ipp,route,27.5,0,10.7,0,0,2113.6,18101,top's own sinks behind one branch buffer: estimate 0.635 mW; 927 hold cells; partitions up to 12 ps late; dropped
v6,4af63ee+,shiyan_ipp,route,22.1,0,10.1,0,0,2106.2,17935,tree without BUFx16f: estimate 0.597 mW; 769 hold cells
v7,4af63ee+,shiyan_ipp,route,11.2,0,10.0,0,0,2077.6,17623,skew limit 45 ps: estimate 0.533 mW; 532 hold cells; partitions within 2 ps; xbr3_ready through a 41 ps buffer at the pin
v8,4af63ee+,shiyan_ipp,route,12.3,0,9.9,0,0,2077.6,17623,setup repaired to 25 ps after routing: the 41 ps buffer stayed; probed without it +59.5 ps setup at SS and +19.5 ps hold at FF
v9,4af63ee+,shiyan_ipp,route,25.9,0,9.8,0,0,2081.4,17688,xbr_ready nets unbuffered: 597 hold cells; estimate 0.533 mW
v10,36fa20b-,both,route,18.7,0,9.6,0,0,2105.0,18200,first build with one copy of each script: partitions +20 and +11 ps late at the top; 1142 hold cells
v11,36fa20b-,shiyan_ipp,route,29.8,0,8.8,0,0,2069.2,17906,tree views at mean + 30 ps: two partitions 10 ps late after a second trim cell; 990 hold cells
v12-v14,36fa20b-,shiyan_ipp,route,26.1,0,6.8,0,0,2056.8,17690,trim takes cells out again; wider LVT and SLVT and HB cells: two partitions 6 to 8 ps late at FF; flat -5.1 and +7.5 ps
v15,36fa20b-,shiyan_ipp,route,39.5,0,9.6,0,0,2043.2,17477,mean + 12 ps and trim by threshold voltage on the routed database: flat u_port0 -6.4 ps at SS; insertion behind BUFx4 2.7 ps over that behind BUFx16f
v16,38fa324,both,route,25.3,0,10.3,0,0,2077.4,17736,release layouts: insertion behind BUFx16f; SLVT to LVT in recovery; flat means within -3.6 to +4.7 ps; 669 hold cells by the flow (684 by hold-classes); clock estimate 0.549 mW
record-1.3.1,38fa324,both,signoff,36.7,0,6.1,0,0,,,--record runs of ipp_port_r13 (goals pass) and shiyan_ipp_r13 (its power step could not read the partition's report then written; power renewed by a later --only power run: 475.45 mW)
review-1.3.1,36fa20b-,both,review,,,,,,,,design review of the clock changes on copies of v13: DR-47 to DR-53
identity-1.3.1,36fa20b-,both,build,,,,,,,,releases 1.1 and 1.2 built from the scripts of one copy: final netlists DEFs and views byte for byte those of b6501b6; GDS equal with dates zeroed
grade-1.3.1,12abc51,both,signoff,-86.6,-25182,,,,,,release 1.3.1's routed levels timed at 833.33 ps with the fast grade's budgets (scripts/path_classes.tcl): partition -86.6 ps (806 endpoints); top -81.6 ps (346); flat -85.8 ps (3522); shift mode met
fast-v1,22e1884+,both,route,26.5,0,-0.1,0,0,3963.1,25985,fast netlists with release 1.3.1's settings: partition +32.8 ps SS; top +26.5 ps and hold +7.1 ps; flat means +5.5 to +8.4 ps at FF (fail)
fast-v2,22e1884+,shiyan_ipp,route,25.5,0,8.9,0,0,2141.7,18543,tree buffers at most 50 um apart: 21 levels; flat means +9.9 to +13.3 ps at FF; dropped
fast-v3,22e1884+,shiyan_ipp,route,14.8,0,-9.8,0,0,2058.8,17599,trunk nets at twice the width and spacing: trunk wire not lower by extraction; cfg_clk crossing hold -9.8 ps at FF; dropped
fast-v4,22e1884+,shiyan_ipp,route,23.2,0,-0.1,0,0,2090.4,18137,trunk cells trimmed by threshold voltage at both corners: flat means up to +7.6 ps at FF (fail)
fast-v5,5bb07db+,both,route,11.6,0,-3.4,0,0,4039.8,26609,every partition tree root of RVT: flat means within 3.5 ps; partition setup +11.6 ps (xbr_ready into clock gates)
fast-v6,5bb07db+,shiyan_ipp,route,,,,0,0,,,trims to the fast corner alone: worst partition offset 6.5 ps by the flow; dropped
fast-v8,5bb07db+,ipp_port,route,9.2,0,-1.8,0,0,4039.9,26598,v5 with repair margins of 20 ps: +9.2 ps on the same path
fast-v9,5bb07db+,both,route,-3.3,-6.5,-1.2,0,0,3974.4,26067,two RVT BUFx4 at the partition's clock root: insertion read behind BUFx16f off the flat by 5 to 8 ps; flat means up to +10.2 ps
fast-v10,5bb07db+,both,route,6.0,0,6.5,0,0,,,three RVT BUFx12f at the root: flat means up to +11.8 ps at FF; dropped
fast-v11,57d83bd,both,route,18.5,0,7.2,0,0,3972.6,26158,first three partition tree levels of RVT and the top's trunk trim: partition +18.5/+7.2 ps; top +25.6/+9.6 ps; flat means -0.6 to +2.0 ps; the release layouts
review-1.4,57d83bd,both,review,,,,,,,,review of the fast grade's constraints budgets and clock trees on copies of v11: DR-54 to DR-60
fast-v12,57d83bd+,shiyan_ipp,route,25.6,0,7.2,0,0,2073.2,17601,cfg_clk chain trimmed by threshold voltage: worse offset 15.6 to 13.4 ps but crossing hold +7.2 ps at FF; taken out
fast-v14,57d83bd+,shiyan_ipp,route,25.6,0,9.6,0,0,2073.2,17601,top hold cells moved to the partition pins they drive: they stood there already; taken out
refactor-1.3.1,d19f07a,both,build,,,,,,,,releases 1.1 1.2 (with the ECO) and 1.3.1 built from the scripts of one copy: 132 files against clean builds of fa47e2a and 12abc51; 114 byte for byte; 12 GDS equal with dates zeroed; 6 manifests differ in commit and time lines only
record-1.4,57d83bd,both,signoff,25.3,0,6.8,0,0,,,--record runs of ipp_port_1g2 (with --only then whole: SIGNOFF PASS) and shiyan_ipp_1g2 (with --only; power again after the partition's whole run: 537.32 mW)
signoff-1.2-14,5bb07db,both,signoff,,,,,,,,make signoff-1.2 on a clean clone: no sign-off run failed and every own check passed (127 min)
signoff-1.3.1-14,5bb07db,both,signoff,,,,,,,,make signoff-1.3.1 on a clean clone: no sign-off run failed and every own check passed (110 min)
release-1.4,07d43d1,both,signoff,25.3,0,6.8,0,0,3865.4,,make signoff SIGNOFF_FLAGS=--release (115 min): ipp_port_1g2 SIGNOFF PASS; shiyan_ipp_1g2 SIGNOFF FAIL on record alone (three grade figures not recorded); 26 own checks PASS
r15-s1,67eb761+,both,signoff-slack,28.2,0,-1.4,0,0,3963.3,26146,standard grade with release 1.3.1's settings: partition +28.2/+5.8 ps; top +27.4 ps setup and -1.4 ps hold on five cfg_clk to core_clk endpoints (flow 5.9); partition power 115.35 mW and clock 2.306 mW over release 1.3's goals (run --only power)
r15-s2,a5fd2ec,both,signoff-slack,27.4,0,5.8,0,0,3963.3,26146,crossings repaired to 8 ps over the top's margin: top +27.4/+7.8 ps; flat +21.2/+7.8 ps; partition means +6.4 ps (limit 5); model check: partition view 5.6 ps optimistic on xbr_ready setup fall at SS; release layout of the standard grade
r15-s3,a5fd2ec+,shiyan_ipp,route,,,,,,,,tree view margin 30 ps at the standard grade: u_port1 +8.1 ps by the flow after the trim; stopped
r15-f1,67eb761+,both,route,0,0,-15.6,0,0,4007.0,26610,fast grade with release 1.4's settings: two skid pointers behind xbr_ready left without hold cells (setup would fall to 10.1 and 11.7 ps under the 20 ps floor); top hold -11.4 ps at xbr_ready pins
r15-f2,a5fd2ec,both,signoff-slack,12.3,0,5.1,0,0,4007.2,26612,partition hold floor 8 ps: partition +15.3/+6.4 ps; top +12.3/+5.1 ps; flat -21.2 ps (xbr_ready) and -18.4 ps (scan inputs) at SS; partitions 27 to 32 ps after the top's registers
r15-f3,a5fd2ec+,ipp_port,route,0,0,-15.6,0,0,,,port paths' hold margin moved by the reference register's offset: offset 0.0/-0.1 ps at the repair; no change; taken out
r15-f4,a5fd2ec+,shiyan_ipp,route,21.7,0,-122.9,0,0,2095.2,17976,tree view margin 50 ps: the top's tree 35 ps longer; scan input hold into cfg_clk's registers -122.9 ps
r15-f5,802e739,both,signoff-slack,14.3,0,8.5,0,0,2121.8,18056,tree view margin 30 ps: partitions within 4 ps after the trim by the flow; flat +5.3 ps at SS; partition means +5.7 and +7.1 ps at SS (limit 5)
r15-f6,74600bc,both,signoff-slack,10.0,0,7.9,0,0,2141.0,17949,trims read the partition insertion at each pin's slew: partition means -3.9..+0.8 ps SS and +0.8..+4.1 ps FF; flat +12.8 ps at SS; release layout of the fast grade
egress-cases-15,69e1d51,both,bench,,,,,,,,make egress-cases egress-cases-fail: each of cases 30 to 33 passes alone on release 1.5's copy and fails alone on the ECO's RTL
ci-1.5,501bda4,both,ci,,,,,,,,.ci/run on a clean clone with an empty HOME beside two sign-off runs at a lower priority: passed in 2061 s (bench and coverage of both levels 18 to 25 minutes each)
record-1.5-fast,74600bc,both,signoff,10.0,0,6.4,0,0,3899.9,,signoff run --record of ipp_port_1g2 (SIGNOFF PASS: setup +15.3 ps and hold +6.4 ps; 130.32 mW; 67 min) then shiyan_ipp_1g2 (SIGNOFF PASS: setup +10.0 ps and hold +7.9 ps; 538.57 mW; 94 min) in the working build; own checks all PASS with their failing cases
record-1.5-standard,501bda4,both,signoff,27.4,0,5.8,0,0,3856.0,,signoff run --record of ipp_port_r15 (SIGNOFF FAIL on goals: 115.35 mW and clock 2.306 mW over release 1.3's; setup +28.2 ps and hold +5.8 ps) then shiyan_ipp_r15 (SIGNOFF FAIL on levels and goals: 476.14 mW; setup +27.4 ps and hold +7.8 ps) in a clean clone; own checks: model check and partition means FAIL
r15-m1,dc9343e,ipp_port,views,,,,,,,,view sessions raise port arcs under the timer's figure by more than 1 ps: only xbr_ready setup (fall) at SS moves (+5.53 ps) in both modes; fast grade's views unchanged; model check PASS on every view
r15-m2,e2fa50a,shiyan_ipp,cts,,,,,,,,standard top's trims at each pin's slew with a 12 ps tree view margin: partitions +5.8 to +13.0 ps late after the trim with no delay chain
r15-m3,bd5e801,shiyan_ipp,signoff-slack,35.7,0,4.5,0,0,2043.8,17379,tree view margin 30 ps: partition means +1.7..+3.5 ps SS and -4.5..-0.1 ps FF; flat +21.2 ps setup SS and +7.8 ps hold FF; release layout of the standard top
r15-p1,78c1778,ipp_port,signoff-power,,,,,,,,memory taps by the smallest fitting cell (run try_tA): 115.33 mW and clock 2.284 mW; with m3's top u_port1 +6.4 ps at SS in the flat means; trial settings on the working tree, not committed
r15-p2,78c1778,ipp_port,signoff-power,,,,,,,,leaf clusters of up to 40 registers within 50 um (run try_t2): 115.35 mW and clock 2.200 mW; 677 hold buffers at memory inputs against 64; trial settings on the working tree, not committed
r15-p3,78c1778,ipp_port,signoff-power,,,,,,,,p1 and p2 (run try_tC): 115.32 mW and clock 2.187 mW; insertion +23 ps; top at a 55 ps margin: 821 hold cells against 544 and 2104.7 um2 by the flow (release top 2043.8 by the flow and 1970.2 by sign-off; goal 2060); that top not signed off; trial settings on the working tree, not committed
r15-p4,78c1778,ipp_port,signoff-power,,,,,,,,p3 with power recovery at 6 ps on the global routes (run try_tD): 115.32 mW and clock 2.187 mW; trial settings on the working tree, not committed
r15-p5,78c1778,ipp_port,signoff-power,,,,,,,,p2 with taps allowed to load their feed net to 66 ps (run try_tF): 115.33 mW and clock 2.192 mW; trial settings on the working tree, not committed
r15-p6,78c1778,ipp_port,cts,,,,,,,,p3 with a 66 ps limit on the taps' outputs: stopped at the tree stage with taps at 88 ps over the 75 ps limit; trial settings on the working tree, not committed
record-1.5-top,ea3dfc2,shiyan_ipp,signoff,35.7,0,4.5,0,0,1970.2,,signoff run --record of shiyan_ipp_r15 on the m3 layout with the partition of record-1.5 (SIGNOFF FAIL: 25 passed; power and ir could not run without the partition's report of this GDS; setup +35.7 ps and hold +4.5 ps); then --record --only power,levels with that report and the partition's GDS of record-1.5 (the same layout by gds_digest): 476.12 mW with the top's clock 0.582 mW
release-1.5,2b595a0,both,signoff,10.0,0,4.5,0,0,,,make signoff SIGNOFF_FLAGS=--release on a clean clone (117 min): ipp_port_1g2 and shiyan_ipp_1g2 SIGNOFF PASS; ipp_port_r15 FAIL on its power goals (115.35 and 2.306 mW); shiyan_ipp_r15 FAIL on levels and its power goal (476.12 mW; setup +35.7 ps and hold +4.5 ps); every own check PASS with its failing case; final DEFs equal to the working build's
ci-1.5b,2b595a0,both,ci,,,,,,,,.ci/run on a clean clone with an empty HOME at a lower priority beside the release run's build: passed in 1412 s (the block's bench check with mutants 1394 s)
ci-1.5-idle,6215bcd,both,ci,,,,,,,,.ci/run on a clean clone with an empty HOME on the idle 15-core machine: passed in 1389 s (flow steps about 250 s; the block's bench check 713 s and its mutants 1372 s; the partition's mutants 1002 s)
