run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit,note
run1,synth,38.6,0.0,-3.1,,,12208.4,60d99fd,"LANES=4, 105840 cells, 9710 flops, SLVT 22.1%; gate +188.6 failed"
run1,gplace,-73.2,-551.3,19.4,0.69%,,12926.0,60d99fd,"no setup repair; gate +113.2 failed; congestion 1.29"
run1,dplace,-70.9,-539.7,20.7,,,12926.0,60d99fd,"worst u_refine.cost to best_next_disparity, 29 cells"
synth_abc_area,synth,56.3,0.0,-3.1,,,12916.3,60d99fd,"ABC_AREA=1: 132700 cells, SLVT 27.6%; rejected"
synth_adder_map,synth,-35.7,-219.1,-3.1,,,12194.6,60d99fd,"stock adder map: 106373 cells, SLVT 22.8%; rejected"
run2,synth,41.0,0.0,-3.1,,,9949.2,60d99fd+wt,"working-tree RTL, LANES=3, 85727 cells, 8317 flops, SLVT 21.9%; gate failed"
run2,gplace,61.8,0.0,18.7,0.39%,,10536.5,60d99fd+wt,"repair_timing margin 130, test pins multicycle in flow mode; gate failed"
run2,dplace,49.3,0.0,19.9,,,10536.5,60d99fd+wt,"94079 cells, SLVT 18.2%, utilization 53.1%; gate failed"
synth_hierarchical,synth,134.5,,,,,10489.2,60d99fd+wt,"SYNTH_HIERARCHICAL=1, keep size 0, clk paths only, no crossing exceptions; 90875 cells, SLVT 32.5%"
synth_hierarchical_lvt_rvt,synth,117.8,,,,,10480.2,60d99fd+wt,"SYNTH_HIERARCHICAL=1, keep size 0, LVT RVT only, clk paths only, no crossing exceptions; 90850 cells, 8586 flops, SLVT 0%"
run3,dplace,49.3,0.0,19.9,0.39%,,10536.5,60d99fd+wt,"repeat of run2 from synthesis with the final files; identical figures"
run3,synth,41.0,0.0,-3.1,,,9949.2,2629335,"same netlist as run 2 (ABC's speed script ignored a shorter clock target, tried and dropped)"
run3,gplace,61.8,0.0,18.7,0.39%,,10536.5,2629335,"identical to run 2; gate +113.2 failed"
run3,dplace,75.7,0.0,20.1,,,10651.5,2629335,"second repair on the legal placement; 94807 cells, SLVT 18.8%; gate +113.2 failed by 37.5 ps = 4.0% of the period"
run4,synth,86.5,0.0,-3.1,,,9928.2,f5889da,"85524 cells, 8317 flops, SLVT 21.2%; gate +188.6 failed"
run4,gplace,98.4,0.0,18.3,0.19%,,10531.7,f5889da,"93662 cells, SLVT 16.1%; gate +113.2 failed"
run4,dplace,101.1,0.0,18.9,,,10550.2,f5889da,"93805 cells, SLVT 16.3%; gate +113.2 failed by 12.1 ps = 1.3% of the period"
run5,gplace,104.2,0.0,17.0,0.19%,,10554.6,ca1f2f4,"placement redone after the flow-mode SDC fixes; 93840 cells; gate +113.2 failed"
run5,dplace,104.2,0.0,19.0,,,10573.1,ca1f2f4,"93961 cells with 8325 SI tie cells, SLVT 16.2%; gate +113.2 failed"
run5,stitch,,,,,,,ca1f2f4,"eight chains (7 x 1171-1174 clk, 1 x 102 ring_clk), ties removed: 85636 cells"
run5,cts,-32.9,-1087.8,-7.7,,,10983.0,ca1f2f4,"propagated clocks, insertion 426-476 ps at SS; about 6500 hold buffers at a 20 ps margin; worst md_req ports; gate +56.6 failed"
run5,grt,-49.1,-782.0,21.1,0.00%,,11034.1,ca1f2f4,"global-route parasitics, 20.7% of routing resources; worst md_req_valid to the request skid enables; gate +56.6 failed"
run5,route,-48.1,,-26.7,,2,,ca1f2f4+4e8b6ec,"detailed route 64 iterations, 2 M4 spacing markers at SA0/SA1 and SB0/SB1; slack from the ECO stage's extraction, flow SDC, both corners"
run5,eco,-48.8,-814.6,24.2,,2,11037.6,ca1f2f4+4e8b6ec,"2 cells resized, 45 hold buffers, 100 nets rerouted; own OpenRCX report at SS, func SDC; 94749 cells, SLVT 16.9%, utilization 54.6%"
run5,signoff,-56.5,-1038.0,2.7,,2,11037.6,ca1f2f4+4e8b6ec,"whole signoff run: setup func SS -56.5 ps on 35 endpoints, hold worst FF +2.7 ps, drc 0, IR 1.69%, power 104.4 mW, routing 2 markers, 125 slew misses"
run6,synth,86.5,0.0,-3.1,,,,0a1bd6f,"frozen RTL (4e8b6ec): 85112 cells, SLVT 20.6%; gate +188.6 failed"
run6,gplace,70.4,0.0,18.4,0.20%,,10483.9,0a1bd6f,"93224 cells, SLVT 17.5%; worst a lane adder tree; gate +113.2 failed"
run6,dplace,109.1,0.0,19.5,,,10586.0,0a1bd6f,"93941 cells, SLVT 18.2%; gate +113.2 failed by 4.1 ps"
run6,cts,15.9,0.0,4.0,,,10686.8,0a1bd6f,"89897 cells; hold margin 10 ps; SRAM gates ICGx3; gate +56.6 failed"
run6,grt,19.4,0.0,30.9,0.00%,,10864.4,0a1bd6f,"92321 cells; gate +56.6 failed"
run6,route,-26.8,,11.4,,0,,0a1bd6f,"detailed route clean after 7 iterations; slack from the ECO stage's extraction, flow SDC, both corners"
run6,eco,,,,,,,0a1bd6f,"38 cells resized (flow-mode WNS to +32.9 ps), then detailed_route stopped on DRT-1231 (no access point on u_bank_read.pair_write_data[62] D); ECO not applied, the routed database went to fill"
run6,final,-26.8,-41.8,31.7,,0,10864.4,0a1bd6f,"routed database with fill, no ECO; own OpenRCX report at SS, func SDC; 92321 cells, SLVT 18.9%, utilization 54.2%"
run6,signoff,-26.8,-41.8,10.8,,0,10864.4,0a1bd6f,"whole signoff run with --record: 24 checks pass; open slack (5 endpoints), electrical (41/39/48 slew pins), rtl; drc 0, router 0, IR 1.41%, power 104.7 mW"
run7,synth,194.6,0.0,-8.7,,,9927.4,7b2f92f,"units mapped apart by ABC with a delay target, LVT and RVT, then sized with Vt swaps: 85963 cells, SLVT 0.5%; gate +188.6 met; floorplan 52.1%"
run7,gplace,130.1,0.0,11.9,,,10603.4,7b2f92f,"second repair pass from +95.2; gate +113.2 met"
run7,dplace,124.4,0.0,12.0,,,10609.7,7b2f92f,"gate +113.2 met; scan chains by clock-gate domain, 17 hops between domains"
run7,cts,21.4,0.0,25.7,,,10642.4,7b2f92f,"SRAM gates at their pins, stock clustering, fitted RC; 1524 hold buffers; gate +56.6 failed on md_req_data paths with five hold buffers"
run7,grt,15.3,0.0,32.0,0.00%,,10711.6,7b2f92f,"947 more hold buffers; gate +56.6 failed on bank read to lane residual paths"
run7,route,16.6,0.0,31.9,,0,10711.6,7b2f92f,"detailed route clean; own report on OpenRCX extraction, gate 0 met"
run7,eco,,,,,,,7b2f92f,"one repair_design buffer, no timing change needed (flow-mode setup +16.6, hold +11.3); incremental route clean"
run7,final,17.0,0.0,31.9,,0,10711.6,7b2f92f,"with fill; 91537 cells, SLVT 5.7%; 2471 hold buffers against 4542 in run 6"
run8,synth,194.6,0.0,-8.7,,,9927.4,857a9f3,"run 7 repeated in a clean clone on another machine; every figure equal to run 7's"
run8,gplace,130.1,0.0,11.9,,,10603.4,857a9f3,"gate +113.2 met"
run8,dplace,124.4,0.0,12.0,,,10609.7,857a9f3,"gate +113.2 met"
run8,cts,21.4,0.0,25.7,,,10642.4,857a9f3,"1524 hold buffers; gate +56.6 failed on md_req_data pin registers with five hold buffers (hold at FF +40.1 against a 10 ps margin)"
run8,grt,15.3,0.0,32.0,0.00%,,10711.6,857a9f3,"gate +56.6 failed on bank read to lane residual paths"
run8,route,16.6,0.0,31.9,,0,10711.6,857a9f3,"gate 0 met"
run8,final,17.0,0.0,31.9,,0,10711.6,857a9f3,"91537 cells, SLVT 5.7%; whole make signoff: SIGNOFF PASS, own checks pass, check-rc +7.06%, 70.0%, 1.3 ps"
run9,synth,194.6,0.0,-8.7,,,9759.0,52ae684,"opt_clean after flattening: 84618 cells (1345 fewer), SLVT 0.5%; gate +188.6 met"
run9,gplace,130.0,0.0,11.6,,,10413.7,52ae684,"gate +113.2 met"
run9,dplace,125.3,0.0,12.4,,,10419.7,52ae684,"gate +113.2 met"
run9,cts,35.4,0.0,14.6,,,10503.4,52ae684,"hold trim after repair (1966 hold buffers, 10 removed); gate +56.6 failed on one bank read to lane path, next endpoint +55.1"
run9,grt,46.0,0.0,25.6,0.00%,,10526.5,52ae684,"setup repair to 75 ps, hold to 10 ps, trim (252 hold buffers, 16 removed); gate +56.6 failed on u_result_slice.out_valid and md_req_data pin registers"
run9,route,49.8,0.0,25.2,,0,10526.5,52ae684,"gate 0 met; ECO then added 62 hold buffers"
run9,final,48.5,0.0,26.7,,0,10531.2,52ae684,"90026 cells, SLVT 5.7%; check-rc +0.31%, 65.1%, 3.8 ps"
run10,cts,32.4,0.0,,,,,dbffc43,"run 9's flow from a clean clone; 1966 hold buffers (10 trimmed), as run 9; figure from the corrected stage report (the earlier report read +35.4)"
run10,grt,25.4,0.0,,,,,dbffc43,"252 hold buffers (16 trimmed), as run 9; corrected report (run 9's earlier report read +46.0); run stopped after detailed routing"
run11,synth,194.6,0.0,-8.7,,,9759.0,21a5e45,"run 10's stitched database (stages to stitching unchanged since run 9); gate +188.6 met"
run11,gplace,130.0,0.0,11.6,,,10413.7,21a5e45,"gate +113.2 met"
run11,dplace,125.3,0.0,12.4,,,10419.7,21a5e45,"gate +113.2 met"
run11,cts,63.7,0.0,26.5,,,10470.2,21a5e45,"SLVT tree buffers, sizing pass after hold repair; 1604 hold buffers (11 trimmed); gate +56.6 met (corrected report)"
run11,grt,49.5,0.0,27.7,0.00%,,10492.7,21a5e45,"260 hold buffers (15 trimmed); gate +56.6 missed on md_req_data pin registers"
run11,route,41.9,0.0,26.5,,0,10492.7,21a5e45,"gate 0 met; ECO then added 28 hold buffers"
run11,final,39.3,0.0,26.7,,0,10494.9,21a5e45,"89550 cells, SLVT 7.3%; signoff run: SIGNOFF PASS (lock n/a), setup +39.3 ps at SS, hold +9.8 ps at FF"
run12,synth,194.6,0.0,-8.7,,,9759.0,8c05eee,"release run: make signoff in a clean checkout beside the locked limits; gate +188.6 met"
run12,gplace,130.0,0.0,11.6,,,10413.7,8c05eee,"gate +113.2 met"
run12,dplace,125.3,0.0,12.4,,,10419.7,8c05eee,"gate +113.2 met"
run12,cts,63.7,0.0,26.5,,,10470.2,8c05eee,"1604 hold buffers (11 trimmed), as run 11; gate +56.6 met"
run12,grt,49.5,0.0,27.7,0.00%,,10492.7,8c05eee,"260 hold buffers (15 trimmed); gate +56.6 missed on md_req_data pin registers"
run12,route,41.9,0.0,26.5,,0,10492.7,8c05eee,"gate 0 met; ECO added 28 hold buffers"
run12,final,39.3,0.0,26.7,,0,10494.9,8c05eee,"89550 cells, SLVT 7.3%; SIGNOFF PASS (29 checks, lock and rebuilt among them); setup +39.3 ps at SS, hold +9.8 ps at FF; check-rc +0.55%, 64.8%, 11.9 ps; final netlist equal to run 11's"
run13,cts,63.7,0.0,26.5,,,10470.3,60625d2,"stages after the tree read the SDC again on their own parasitics; from run 12's stitched database; 1605 hold buffers (11 trimmed); gate +56.6 met"
run13,grt,73.8,0.0,27.7,0.00%,,10476.0,60625d2,"30 hold buffers (14 trimmed) instead of 260; gate +56.6 met; worst u_lane[1].residual[25]"
run13,route,59.9,0.0,26.2,,0,10476.0,60625d2,"gate 0 met; ECO added 13 hold buffers and 2 slew buffers"
run13,final,61.4,0.0,26.6,,0,10477.1,60625d2,"89307 cells, SLVT 7.3%; views committed in 6a9caf3; signoff run without --record: 28 passed, record failed on the new setup slack (+61.4 ps against the recorded +39.3)"
run14,synth,194.6,0.0,-8.7,,,9759.0,6a9caf3,"release run 1.1: make signoff in a clean checkout beside the locked limits; gate +188.6 met"
run14,gplace,130.0,0.0,11.6,,,10413.7,6a9caf3,"gate +113.2 met"
run14,dplace,125.3,0.0,12.4,,,10419.7,6a9caf3,"gate +113.2 met"
run14,cts,63.7,0.0,26.5,,,10470.3,6a9caf3,"1605 hold buffers (11 trimmed), as run 13; gate +56.6 met"
run14,grt,73.8,0.0,27.7,0.00%,,10476.0,6a9caf3,"30 hold buffers (14 trimmed); gate +56.6 met"
run14,route,59.9,0.0,26.2,,0,10476.0,6a9caf3,"gate 0 met; ECO added 13 hold buffers and 2 slew buffers"
run14,final,61.4,0.0,26.6,,0,10477.1,6a9caf3,"89307 cells, SLVT 7.3%; SIGNOFF PASS (29 checks, lock and rebuilt among them); setup +61.4 ps at SS, hold +10.0 ps at FF; check-rc +0.58%, 64.7%, 13.9 ps; final netlist equal to run 13's"
trialH,cts,65.2,0.0,26.5,,,10462.2,6a9caf3,"trial, not in the release: a BUFx12 SLVT at the clk pin after the tree, from run 13's stitched database at 3 threads; 1490 hold buffers in the tree database; gate +56.6 met"
trialH,grt,71.3,0.0,27.3,,,10469.6,6a9caf3,"trial; gate +56.6 met"
trialH,eco,68.2,,7.2,,,,6a9caf3,"trial; ECO's own reading on extraction before repair (both corners), 15 hold buffers added; check-timing-model on its 5_3_eco.odb views passed at SS and FF (largest port difference 6.4 ps); no signoff run"
run15,cts,65.2,0.0,26.5,,,10462.2,5c86507,"a BUFx12 SLVT at the clk pin; seeded from run 14 up to scan stitching; 1490 hold buffers in the tree database (run 14: 1594); gate +56.6 met"
run15,grt,71.3,0.0,27.3,0.00%,,10469.6,5c86507,"54 hold buffers (9 trimmed); gate +56.6 met"
run15,route,68.2,0.0,26.6,,0,10469.6,5c86507,"gate 0 met; ECO added 15 hold buffers and 2 slew buffers"
run15,final,68.8,0.0,26.6,,0,10470.8,5c86507,"89225 cells, SLVT 7.3%; check-timing-model passed at SS and FF (largest port difference 6.4 ps); signoff run without --record at 2421d26: SIGNOFF PASS (30 checks); views committed in 2421d26"
run16,synth,194.6,0.0,-8.7,,,9759.0,2421d26,"release run 1.2: make signoff in a clean checkout beside the locked limits; gate +188.6 met"
run16,gplace,130.0,0.0,11.6,,,10413.7,2421d26,"gate +113.2 met"
run16,dplace,125.3,0.0,12.4,,,10419.7,2421d26,"gate +113.2 met"
run16,cts,65.2,0.0,26.5,,,10462.2,2421d26,"clock buffer at the clk pin; 1490 hold buffers in the tree database, as run 15; gate +56.6 met"
run16,grt,71.3,0.0,27.3,0.00%,,10469.6,2421d26,"54 hold buffers (9 trimmed); gate +56.6 met"
run16,route,68.2,0.0,26.6,,0,10469.6,2421d26,"gate 0 met; ECO added 15 hold buffers and 2 slew buffers"
run16,final,68.8,0.0,26.6,,0,10470.8,2421d26,"89225 cells, SLVT 7.3%; SIGNOFF PASS (29 checks, lock and rebuilt among them); setup +68.8 ps at SS, hold +10.0 ps at FF; check-rc +0.46%, 65.0%, 3.1 ps; check-timing-model passed (largest port difference 6.4 ps); final netlist equal to run 15's"
run17,cts,55.5,0.0,26.4,,,10559.1,82abe95,"spare cells: 67 groups, 871 spares and 67 ties after global placement (seeded from run 16 up to global placement); 1509 hold buffers in the tree database (the log's 710 is the last pass alone); gate +56.6 missed on a lane path behind two shared hold buffers"
run17,grt,72.7,0.0,27.1,0.00%,,10566.4,82abe95,"54 hold buffers; gate +56.6 met"
run17,route,59.1,0.0,26.0,,0,10566.4,af5039b,"ECO stopped twice on DRT-1231 (u_lane[2].residual[73] SI); the in-session retry left 19992 violations; a fresh second attempt with the stuck cell's nets rerouted routed clean (28b53a4)"
run17,final,59.6,0.0,28.0,,0,10568.0,28b53a4,"90181 cells, SLVT 7.2%; check-timing-model passed; scan check passed with 67 spare flops off the chains; check-rc 64.6%; no sign-off run"
run19,cts,67.2,0.0,26.4,,,10563.5,57bf841,"last setup pass of the tree at 95 ps (seeded from run 17 up to stitching); gate +56.6 met"
run19,grt,72.5,0.0,26.9,0.00%,,10571.4,57bf841,"gate +56.6 met; later stages not used"
run20,cts,55.9,0.0,26.5,,,10575.3,31a553a,"spare flops clocked from the clk port's net (seeded from run 16 up to global placement); 1583 hold buffers; gate +56.6 missed on md_res_ready behind two hold buffers, the stage's port-budget reference register differing from the gate's"
run20,grt,75.9,0.0,26.5,0.00%,,10582.7,31a553a,"gate +56.6 met; stopped after global routing"
run21,cts,74.7,0.0,26.5,,,10575.7,3256273,"the tree's last setup pass in its own session (4_2_cts_setup), seeded from run 20 up to the tree; gate +56.6 met"
run21,grt,75.9,0.0,26.5,0.00%,,10583.0,3256273,"98 hold buffers, 90304 cells; gate +56.6 met; stopped in detailed routing at the end of the session"
run22,synth,195.3,0.0,-8.7,,,11285.9,254cedd,"first run with the kit's don't-use list and the crossing repair, clean build; gate +188.6 met; 85798 cells; floorplan utilization 56.5% (check-utilization fails, listed)"
run22,gplace,130.0,0.0,11.5,,,11822.7,254cedd,"gate +113.2 met"
run22,dplace,127.0,0.0,11.8,,,11949.8,254cedd,"73 spare groups, 949 spares; gate +113.2 met"
run22,cts,59.4,0.0,25.4,,,12027.3,254cedd,"1332 hold buffers; worst path md_res_ready into u_result_slice.out_valid; gate +56.6 met"
run22,grt,75.7,0.0,25.7,0.00%,,12029.0,254cedd,"25 hold buffers (1 trimmed); gate +56.6 met"
run22,route,60.9,0.0,25.5,,0,12029.0,254cedd,"gate 0 met; ECO added 22 hold buffers, 44 nets routed again"
run22,final,61.0,0.0,25.5,,0,12030.6,254cedd,"90161 cells, SLVT 10.5%; sign-off run without --record: all but rebuilt (run before the views) and record; views committed as 72b7fd2"
run23,synth,195.3,0.0,-8.7,,,11285.9,72b7fd2,"release run 1.3: make signoff in a clean checkout beside the locked limits, every gate enforced; gate +188.6 met"
run23,gplace,130.0,0.0,11.5,,,11822.7,72b7fd2,"gate +113.2 met"
run23,dplace,127.0,0.0,11.8,,,11949.8,72b7fd2,"gate +113.2 met"
run23,cts,59.4,0.0,25.4,,,12027.3,72b7fd2,"gate +56.6 met"
run23,grt,75.7,0.0,25.7,0.00%,,12029.0,72b7fd2,"gate +56.6 met"
run23,route,60.9,0.0,25.5,,0,12029.0,72b7fd2,"gate 0 met; ECO added 22 hold buffers"
run23,final,61.0,0.0,25.5,,0,12030.6,72b7fd2,"90161 cells, SLVT 10.5%; SIGNOFF PASS (29 checks, lock and rebuilt among them); setup +61.0 ps at SS, hold +6.8 ps at FF; check-rc -0.93%, 62.9%, 14.1 ps; netlists and LEF equal to run 22's; make signoff failed on check-rc's wrapper alone"
run24,synth,195.3,0.0,-8.7,,,11285.9,a53460c,"repeat of the release run: make signoff in a clean checkout of a53460c, every gate enforced; gate +188.6 met"
run24,gplace,130.0,0.0,11.5,,,11822.7,a53460c,"gate +113.2 met"
run24,dplace,127.0,0.0,11.8,,,11949.8,a53460c,"gate +113.2 met"
run24,cts,59.4,0.0,25.4,,,12027.3,a53460c,"gate +56.6 met"
run24,grt,75.7,0.0,25.7,0.00%,,12029.0,a53460c,"gate +56.6 met"
run24,route,60.9,0.0,25.5,,0,12029.0,a53460c,"gate 0 met; ECO added 22 hold buffers"
run24,final,61.0,0.0,25.5,,0,12030.6,a53460c,"90161 cells, SLVT 10.5%; SIGNOFF PASS (29 checks); setup +61.0 ps at SS, hold +6.8 ps at FF; netlists and LEF equal to run 23's; both own known misses waived by their rows; make signoff exit 0"
run25,synth,195.3,0.0,-8.7,,,11286.1,86e34a7,"erratum 1 mended in the RTL: make signoff in a clean checkout of 86e34a7, every gate enforced; gate +188.6 met"
run25,gplace,130.0,0.0,11.6,,,11908.8,86e34a7,"gate +113.2 met"
run25,dplace,127.4,0.0,12.0,,,12036.1,86e34a7,"gate +113.2 met"
run25,cts,77.4,0.0,25.1,,,12104.6,86e34a7,"gate +56.6 met; worst u_request_slice.pin_data[43] (md_req_data port path)"
run25,grt,86.2,0.0,25.5,0.00%,,12106.6,86e34a7,"gate +56.6 met"
run25,route,67.8,0.0,25.8,,0,12106.6,86e34a7,"gate 0 met; ECO attempt 1 stopped on DRT-1231, attempt 2 added 29 hold buffers and routed 62 nets, 0 violations"
run25,final,67.8,0.0,25.8,,0,12108.7,86e34a7,"90905 cells, SLVT 8.0%; setup +67.8 ps at SS, hold +9.4 ps at FF; SIGNOFF FAIL on rebuilt alone (the checkout held release 1.3's views; LEF equal); check-rc -0.66%, 62.9%, 18.4 ps; views copied to 6882884"
run26,synth,195.3,0.0,-8.7,,,11286.1,6882884,"release run of 1.4: make signoff in a clean checkout of 6882884, every gate enforced; gate +188.6 met"
run26,gplace,130.0,0.0,11.6,,,11908.8,6882884,"gate +113.2 met"
run26,dplace,127.4,0.0,12.0,,,12036.1,6882884,"gate +113.2 met"
run26,cts,77.4,0.0,25.1,,,12104.6,6882884,"gate +56.6 met"
run26,grt,86.2,0.0,25.5,0.00%,,12106.6,6882884,"gate +56.6 met"
run26,route,67.8,0.0,25.8,,0,12106.6,6882884,"gate 0 met; ECO as in run 25 (retry after DRT-1231, 29 hold buffers, 0 violations)"
run26,final,67.8,0.0,25.8,,0,12108.7,6882884,"90905 cells, SLVT 8.0%; SIGNOFF PASS (29 checks, lock and rebuilt among them); setup +67.8 ps at SS, hold +9.4 ps at FF; netlists, views and signoff.csv equal to run 25's; both own known misses waived by their rows; make signoff exit 0"
