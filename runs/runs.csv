run,stage,wns_ps,tns_ps,func_wns_ps,hold_ps,overflow,drc,area_um2,commit
slice-01,global placement,37.3,0.0,,-0.2,gpl 0.193,,14526,uncommitted
slice-02,detailed placement,-2.6,-2.6,41.6,-1.8,gpl 0.195,,14495,uncommitted
slice-03,floorplan (stopped),,,,,,,,uncommitted
slice-04,detailed placement,68.1,0.0,68.1,-0.1,gpl 0.194 (2.2% tiles),,12482,uncommitted
top_floorplan_1a,global placement,-35.6,-842.6,,3.1,,,108929,uncommitted
top_floorplan_1b,global placement,9.6,0.0,,3.1,grt 41658 (6332 spine gcells),,94990,uncommitted
slice-05,detailed placement,46.6,0.0,,-0.2,gpl 0.195,,12490,uncommitted
slice-06,GDS and views (routed),7.1,0.0,,2.4,grt 0 / drt 0,0,13301,a6dedfd
slice-07,global route (stopped),,,,,grt overflow (M3 via stacks),,,3d8b47f
slice-08,detailed route (stopped at iteration 2),10.4,0.0,,9.0,grt 0 / drt 8787 after iteration 1,,,3d8b47f
slice-09,detailed route (stopped at iteration 21),,,,,grt 0 / drt 677 at iteration 15,,,ec86351
top_route_3,detailed route (stopped at iteration 4),-250.9,-2875,,12.2,grt 0 / drt 247 after iteration 3,,,4fbf6c0
slice-10,clock tree (diagnosis),11.0,0.0,,9.2,,,,9a47f37
top_4,global route (early slice abstract; slice ports untimed),10.8,0.0,,10.0,grt 0,,,252e3d8
slice-11,GDS and views (routed; sign-off timing groups only),-53.6,-432.5,,7.6,grt 0 / drt 0,,13206,252e3d8
slice-12,ECO and full sign-off (run 11 layout; nets renamed),-53.6,-432.5,,5.0,grt 0 / drt 0,0,13206,128a9c2
slice-13,ECO (128 SLVT swaps) and full sign-off (run 11 layout),10.4,0.0,,5.0,grt 0 / drt 0,0,13206,49ed19f
top_5,GDS and full sign-off (slice views of run 12),-32.0,-226,,-0.3,grt 0 / drt 0,0,,31ae4f0
top_6,GDS and full sign-off (slice views of run 12),-30.0,-467,,5.9,grt 0 / drt 0,0,,f3ba2f1
top_7,GDS and full sign-off (slice views of run 13),-61.3,-84,,1.0,grt 0 / drt 0,0,,49ed19f
slice-14,detailed route stopped at iteration 26 with 11 violations (rebudget: RB in 740 / out 780 / response 620 ps; figures at global route),10.4,0.0,,-8.6,grt 0 / drt 11,,13218,2989b03
top_trial_1,global route (early slice views from slice run 14 clock tree; clock balance after global route),10.6,0.0,,10.0,grt 0,,,2ddafc7
slice-15,ECO; GDS and full sign-off (clock hub blockage; RB input minimum 10 ps),3.0,0.0,3.0,-8.0,grt 0 / drt 0,0,13322,aba61b6
top_trial_2,detailed route and final report (early slice views from slice run 14 clock tree; new grid),14.7,0.0,,0.7,grt 0 / drt 0,,,6cfcde8
top_8,GDS and full sign-off (slice views of run 15; clock balance after global route; new grid),-6.0,-6,,-7.1,grt 0 / drt 0,63,,aba61b6
top_trial_3,global route (slice views of run 15; matched slice clock tree; scan after the slices),-4.3,-5.3,,9.9,grt 0,,,aeb804e
slice-16,detailed route (stopped in its third iteration; clock tree clusters of 16 within 20 um and buffers every 20 um),10.1,0.0,,-5.5,grt 0,,,750d737
top_9,GDS and full sign-off (slice views of run 15; M9 straps 2.0 um; matched slice clock tree; scan after the slices),9.1,0.0,,-19.3,grt 0 / drt 0,,,3dd5914
slice-17,GDS and full sign-off (new encode RTL; FAIL: netlist differs from RTL),-18.3,-18.3,,-10.5,grt 0 / drt 0,,14453,c1ba89f
slice-18,clock tree (figures); global route stopped with 15764 overflows after hold repair at the RB pins (no state machine recoding),-200.6,-7760.7,,-2.4,grt 15764,,14441,700f2ad
top_10,GDS and full sign-off (slice views of run 15; slice clock branch repeated and balanced at SS and FF),-18.1,,,-4.2,grt 0 / drt 0,,,94f1882
slice-19,global route (scan chains kept by clock; hold with sign-off derates; detailed route stopped at 393 violations in its 14th iteration),10.0,0.0,,1.3,grt 0,,13864,b5b1f31
slice-21,detailed route (repaired encode and ring-node RTL; ended at 161 violations in its ninth iteration when the build folder was lost),10.0,0.0,,5.0,grt 0,,,eb36d34
slice-22,GDS and full sign-off (slice inputs of run 21; SIGNOFF OPEN: 7 detailed-route violations, rtl and electrical open),2.5,0.0,2.5,2.7,grt 0 / drt 7,,14183,de071af
top_11,GDS and full sign-off (slice views of run 22; ECO stage of threshold voltage swaps; SIGNOFF FAIL on LVS shorts of the merged slice GDS without a pending row),32.5,0.0,32.5,-3.1,grt 0 / drt 0,,,335747c
slice-23,GDS and full sign-off (ingest of 6fd51a4: tiles start while the earlier tile's last two beats drain; detailed route clean in 10 iterations),8.5,0.0,8.5,2.3,grt 0 / drt 0,,14125,6fd51a4
slice-24,GDS and full sign-off (tile gate of ee67ed6 decides once per tile; rb_rdata_ready budget 680 ps; detailed route clean in 31 iterations),10.9,0.0,10.9,0.75,grt 0 / drt 0,,14145,6a132f0
top_12,GDS and full sign-off (slice views of run 23; SIGNOFF OPEN on setup at rb2_rdata_ready and levels; LVS and hold pass),-41.0,-45.2,-41.0,0.04,grt 0 / drt 0,,,45034a3
top_13,GDS and full sign-off (slice views of run 24; first global route overflowed, M5 to M7 held back less; SIGNOFF OPEN on levels only; setup and hold pass),37.0,0.0,37.0,0.17,grt 0 / drt 0,,,d64f341
slice-25,GDS and full sign-off (run 24 with the M3 via pad keep-out before detailed route; detailed route clean in 8 iterations; no gap under the minimum at short edges),15.4,0.0,15.4,1.7,grt 0 / drt 0,0,,426669d
top_14,GDS and full sign-off (slice views of run 25; pins off supply strap ends; M3 via pad keep-out; ECO hold swaps of launching registers; SIGNOFF OPEN on levels only; drc also with --seed 3),15.8,0.0,15.8,0.01,grt 0 / drt 0,0,,6776f68
