run,commit,lanes,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,record
r01,38c5b42,2,synthesis,,,,,,750584,r01_synthesis.rst
r01,38c5b42,3,synthesis,,,,,,825864,r01_synthesis.rst
r02,d7637ae,2,placement (before timing repair),-8.32,-11674.8,,3603,,875724,r02_first_placement.rst
r04,1299676,2,placement and post-placement repair,-0.10,-1.21,0.01,4579,,873238,r04_fixed_rtl_placement.rst
r05,1299676 + fence of aabb2bb,2,placement and post-placement repair,-0.99,-4.98,0.01,1046,,,r05_wrapper_fence.rst
r06,aabb2bb and later,2,global placement failed (GPL-0301 and GPL-0305),,,,,,,r06_region_attempts.rst
r07,941fd91,2,placement and post-placement repair,-0.31,-2.01,0.01,1046,,879076,r07_placed.rst
r08,d89d28a (east street 100 um only),2,placement and trial global route,,,,86,,,r08_street_and_bist_read.rst
r09,257c311 + c3077be settings,2,clock tree (stopped in global route),-0.54,-34.99,0.02,137,,,r09_first_tree.rst
r10,51b5cae,2,clock tree (stopped in global route),-0.66,-65.36,0.02,3442,,,r10_region_adjustment.rst
r11,7b42089,2,routed; sign-off run without verdict (DRC unfinished; misses in signoff/pending),-3.67,-858.9,-0.072,0,0,,r11_first_full_pass.rst
r12,6c1f1d2,2,clock tree (stopped in global route: 53 overflowed tiles),,,,53,,,r12_metal5_overflow.rst
r13,8f83150,2,routed and first post-route repair; SIGNOFF OPEN (slack clocks and electrical listed),-1.264,-147.6,-0.023,0,0,1002086,r13_post_route_repair.rst
r14,8f83150 + tree steps of 4ca79a8,2,second post-route repair round (stopped: 21 nets without guides),,,,,,,r14_second_repair_round.rst
r15,d72fa3f,2,tree steps on the routed database (resizer stopped; partial sign-off of slack and clocks),-2.665,-394.8,-0.199,0,0,,r15_tree_steps.rst
r16,80cb77c,2,make signoff on a clean clone; SIGNOFF OPEN with figures equal to run 13's,-1.264,-147.6,-0.023,0,0,1002086,r16_clean_make_signoff.rst
r17,9f4ef16,2,repair-round trials on run 13's routed database (eco10 figures; partial sign-off of slack clocks electrical),-0.985,-73.6,-0.011,0,0,,r17_signoff_parasitics.rst
r18,64a19f3,2,make signoff with the repair round from the sign-off extraction; SIGNOFF OPEN after --record,-1.035,-85.4,0.003,0,0,1011880,r18_repair_from_signoff_extraction.rst
r19,6095b04,2,wire estimates against the sign-off extraction of run 16's routed database,,,,,,,r19_rc_correlation.rst
r20,2384624,2,clock tree trials on run 16's placement (best trial after the tree's repair),-0.33,,0.05,,,,r20_clock_tree_trials.rst
r21,5a4d39a,2,placement guide trials (global placement only),,,,,,,r21_placement_guide.rst
r22,e1f42c8,2,trials to the clock tree of the closure changes (trial a10 after the tree's repair),0.00,0.00,0.05,,,,r22_integration_trials.rst
r23,3f5185c,2,make signoff from scratch; SIGNOFF OPEN after --record (hold typ/fast on one BIST input; one clock-pin slew; scan-port net names),0.028,0.00,-0.068,0,0,1011713,r23_make_signoff.rst
r24t,285bf5b,2,trial repair round on run 23's routed database at 3 threads (RSZ-0074 with the clock-pin buffer ahead of the global route; then one SRAM input at -0.002 ns hold),0.030,0.00,-0.002,0,0,,r24_make_signoff.rst
r24,285bf5b,2,make signoff from scratch; first repair round with hold margins and clock-pin buffers; setup -0.037 at sign-off,-0.037,-0.06,0.055,0,0,1023084,r24_make_signoff.rst
r24b,ed73585,2,second and third repair rounds on run 24's database (sizing); SIGNOFF PASS,0.070,0.00,0.056,0,0,1023095,r24_make_signoff.rst
r25,8ed8302,2,release run v1.0: make signoff from scratch with the three repair rounds inside; SIGNOFF PASS (record check included) and signoff --release PASS; figures equal run 24's,0.070,0.00,0.056,0,0,1023095,r25_release.rst
r26,e08d258,2,make finish from scratch with clock gates and the new tree; stopped at global route (GRT-0232 after the repair); estimate 34.5 mW at the tree,-0.06,,0.05,0,,,r26_clock_gates.rst
r26h,159d87d,2,trial through global route with gates of eight and no tree under small gates; estimate 34.1 mW at the tree,0.006,,0.031,0,,,r26_clock_gates.rst
r27,c03937d,2,make signoff from scratch; flow step to a routed database (byte-identical to trial H) then stopped in the first repair round; sign-off before repair 34.381 mW and port skew 0.864 ns,-0.542,-3.72,-0.061,0,0,951290,r27_routed_base.rst
r28,8508572,2,make signoff from scratch with the reset trees sized and port registers balanced in the tree stage; flow step 5162 s; sign-off before repair 35.32 mW and port skew 0.808 ns; reports lost with the machine,-0.406,,-0.073,,,,r28_tree_stage_sizing.rst
r30,8127afd,2,make signoff from scratch with the first round's port step; SIGNOFF FAIL: setup in filter lane 0 (third round's sizing lost in legalisation and routing); clock-pin slew 228 ps at moved BIST pin registers; abstract obstruction one track wider; port skew 0.358 ns met; 35.698 mW,-0.2015,-0.5601,0.087,0,0,976191,r30_make_signoff.rst
r31,d0e85db,2,release run v1.1: make signoff from scratch (17 of 17 steps; SIGNOFF OPEN on the record row only) then --record and --release on the same database: SIGNOFF PASS 31 passed; 35.763 mW,0.027,0.00,0.086,0,0,977283,r31_release.rst
r32,599eb11,2,make signoff with a hold repair after the second round's clock-pin buffers; stopped in its flow step once run 31 passed with hold +0.092 ns at those registers; the repair was reverted,,,,,,,r31_release.rst
r33,2a573c3,2,make signoff with 29 spare clusters in the base; flow passed and the run was stopped in its first repair round; ECO trial (c36a47e) on the flow's database: 21 spares and 4 spare diodes; lock design structure equiv frozen gatesim passed; 0 cells changed; 148 nets rerouted,,,,,,,r33_eco_trial.rst
r34,4031405,2,release 1.2 candidate: make signoff from scratch; base first round routed to setup -1.601 ns (sign-off extraction -2.155 ns) in filter lane 0 where spare clusters spread the logic; second round -1.807 ns; stopped in the second round,-1.807,,,,,,r34_release_candidate.rst
r35,f92db90+runs/r35_spares_free_sites.patch,2,flow only with the spares placed into free sites after detailed placement (design cells locked); routed base on sign-off extraction -0.558 ns setup (run 34: -0.876); detailed route 1126 s; rounds and sign-off not run,-0.558,-5.32,,,,,r35_spares_free_sites.rst
r36,6ff3a0a,2,make signoff from scratch (24 of 26 steps): base after three rounds SIGNOFF FAIL on setup -0.0235 ns (bist_en to BIST pin gate 14; the rounds timed the port from the flow's reference register) and hold -0.009 ns (a scan input) and the record; ECO on it: frozen equiv gatesim goals passed; setup -1.243 ns at decision_ignored_count[15] through spares 410 um apart,-0.0235,,-0.009,0,0,984840,r36_make_signoff.rst
r38,fe4ebd5 (A); fe4ebd5+runs/r38_eco_step_first.patch (B),2,ECO trials on run 36's third-round database with the spares chosen tree by tree and buffers on long new nets: decision_ignored_count setup +0.084 ns (A) and +0.452 ns (B) against run 36's -1.243 ns; only the base's own misses fail (-0.023 ns bist_en; hold -0.009 ns); parasitics and slack only,-0.0231,,-0.009,,,,r38_eco_trials.rst
r37,fe4ebd5,2,release run v1.2: make signoff from scratch (26 of 27 steps; base FAIL only on the pending row tpp:slack and the record; ECO OPEN on its record row) then --record and --release of tpp and tpp_eco on the same databases: SIGNOFF PASS tpp 31 passed and tpp_eco 32 passed; base 35.932 mW setup +0.0733 ns hold +0.087 ns; ECO 35.937 mW setup +0.0720 ns hold +0.088 ns with 33 spares and frozen 0 changes,0.0733,0.00,0.087,0,0,986311,r37_release.rst
r39,4d1c011,2,make signoff from scratch (16 of 18 steps): fourth round stopped on GRT-0116; sign-off on the third round SIGNOFF FAIL on mutants (25 of 30: reset-race logic the locked bench cannot reach) crossings (request merged into u_apb.state[2]; resets in the shift mode's capture paths) port skew 0.660 ns and the record; setup +0.040 ns hold +0.041 ns 35.745 mW; trial of 9a379d1's fourth round on its third round: port skew 0.312 ns setup +0.058 ns,0.0397,,0.041,0,0,,r39_make_signoff.rst
r40,9a379d1,2,release run v1.3: make signoff from scratch (20 of 21 steps; sign-off FAIL on the record only) then --record and --release on the same database: SIGNOFF PASS tpp; setup +0.0642 ns hold +0.049 ns 36.091 mW port skew 0.330 ns; shift mode with scan_en timed setup +3.057 ns,0.0642,0.00,0.049,0,0,989866,r40_release.rst
r41,77e427e,2,APB timing of release 1.3: make apb-timing on the RTL (48096 cases; no hang up to a clk period of 12.6 ns; first hang 12.7 ns) and make crossing-window on run 40's database (clk period at most 12.336 / 12.304 / 12.285 ns at the slow / typical / fast corner); the specification states 0.48 times pclk (12 ns),,,,,,,r41_apb_timing.rst
r42,c65f27c,2,release run v1.4: make signoff from scratch (23 of 24 steps; sign-off FAIL on the record only: one more excepted endpoint) then --record and --release on the same database: SIGNOFF PASS tpp; setup +0.0665 ns hold +0.060 ns 35.755 mW port skew 0.326 ns; shift mode setup +2.245 ns; APB timing 101600 RTL cases no hang up to 80 ns; two attempts before it stopped at the early sign-off (8fa924e) and in global route on GRT-0232 (90309cb),0.0665,0.00,0.060,0,0,987308,r42_release.rst
r43,ea1947f,2,APB timing with presetn pulsed alone (RTL; no layout): 2738460 cases at clk periods 7.5 to 55 ns with pclk at 25 ns; no failure up to 50 ns; first at 51.5 ns (a read returns the cut access's answer); none at 52.5 ns; 403 at 55 ns; the specification bounds the clk period at 1.5 times pclk (37.5 ns) instead of three times; access lengths per clk period,,,,,,,r43_presetn_sweep.rst
