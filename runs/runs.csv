run,level,rtl,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,record
synth_first,tmu_bank,e5e2767,synthesis,,,,,,4150,synthesis.rst
synth_first_four_banks,tmu_top,e5e2767,synthesis,,,,,,4950,synthesis.rst
synth_bank,tmu_bank,8b6ed38,synthesis,,,,,,4159,synthesis.rst
synth_three_banks,tmu_top,5f546b1,synthesis,,,,,,4521,synthesis.rst
macros_outer,tmu_bank,8b6ed38,global route,,,,9233,,,bank_macros.rst
macros_split,tmu_bank,8b6ed38,global route,,,,1682,,,bank_macros.rst
place_bank,tmu_bank,8b6ed38,global placement,51.3,0,,,,4513,bank_place.rst
place_top_placer_only,tmu_top,5f546b1,global placement,-177.2,-5066.9,,,,5453,top_place.rst
place_top_stage_arrays,tmu_top,454987d,global placement,-247.0,-444.9,,,,4600,top_place.rst
place_top_clean,tmu_top,3b56564,global placement,-146.6,-146.6,,,,4636,top_place.rst
place_top,tmu_top,19f8a9b,global placement,-86.2,-86.2,,,,4630,top_place.rst
place_bank_caps,tmu_bank,1d201d1,global placement,34.1,0,,,,,bank_place.rst
place_top_function_tree,tmu_top,3ab66d3,global placement,-193.1,-193.1,,,,,hif_port_path.rst
place_top_tree,tmu_top,36714ca,global placement,-32.4,-32.4,,,,,hif_port_path.rst
place_top_select,tmu_top,1d201d1,global placement,-26.8,-26.8,,,,,top_place.rst
coverage_top_first,tmu_top,e4c9af3,coverage,,,,,,,coverage.rst
coverage_bank_first,tmu_bank,e4c9af3,coverage,,,,,,,coverage.rst
mutants_survivors_answered,tmu_top,413de47,mutants,,,,,,,mutants.rst
mutants_top,tmu_top,281dbb7,mutants,,,,,,,mutants.rst
coverage_top,tmu_top,ad0acdf,coverage,,,,,,,coverage.rst
coverage_bank,tmu_bank,ad0acdf,coverage,,,,,,,coverage.rst
place_bank_ports,tmu_bank,63c7774,placement,23.2,0,,,,4540,bank_layout.rst
cts_bank,tmu_bank,63c7774,clock tree,5.3,0,,,,5284,clock_tree.rst
grt_bank_flat,tmu_bank,63c7774,global route,7.2,0,,0,,,bank_layout.rst
drt_bank_flat,tmu_bank,63c7774,detailed route (stopped in pass 1),,,,,21057,,bank_layout.rst
grt_bank,tmu_bank,63c7774,global route,7.7,0,,0,,5324,bank_layout.rst
drt_bank,tmu_bank,63c7774,detailed route (pass 1 of 24),,,,,24214,,bank_layout.rst
place_top_ports,tmu_top,63c7774,placement,-88.0,-88.0,,,,4730,top_layout.rst
grt_top_trial,tmu_top,63c7774,global route trial,,,,63920,,,top_layout.rst
cts_top,tmu_top,63c7774,clock tree,8.3,0,,,,5636,clock_tree.rst
gr_trial_top_row_strip42,tmu_top,63c7774,global route trial,,,,24491,,,top_floorplan.rst
gr_trial_top_row_strip50,tmu_top,63c7774,global route trial,,,,2808,,,top_floorplan.rst
place_bank_row,tmu_bank,63c7774,placement,50.0,0,,,,4589,top_floorplan.rst
place_top_row,tmu_top,63c7774,placement,-29.5,-29.5,,,,4773,top_floorplan.rst
cts_bank_row,tmu_bank,63c7774,clock tree,14.0,0,,,,4964,bank_layout.rst
grt_bank_row,tmu_bank,63c7774,global route,26.0,0,,0,,4974,bank_layout.rst
drt_bank_row,tmu_bank,63c7774,detailed route,,,,,0,,bank_layout.rst
signoff_bank_final,tmu_bank,63c7774,sign-off (whole run),26.6,0,-9.2,,0,4974,bank_layout.rst
cts_top_row,tmu_top,63c7774,clock tree,-57.6,-358.7,5.0,,,5839,clock_tree.rst
cts_bank_icg4,tmu_bank,63c7774,clock tree,30.4,0,,,,5236,bank_layout.rst
grt_bank_icg4,tmu_bank,63c7774,global route,7.5,0,,0,,,bank_layout.rst
drt_bank_icg4,tmu_bank,63c7774,detailed route,,,,,0,,bank_layout.rst
signoff_bank_icg4,tmu_bank,63c7774,sign-off (whole run),15.6,0,10.2,,0,5241,bank_layout.rst
eco_bank,tmu_bank,63c7774,eco and detailed route,17.0,0,,,0,,bank_layout.rst
cts_top_row2,tmu_top,63c7774,clock tree,-50.8,-211.4,,,,5798,top_layout.rst
grt_top_row2,tmu_top,63c7774,global route (before repair),-99.1,-1443.4,,869,,,top_layout.rst
signoff_bank_eco,tmu_bank,63c7774,sign-off (whole run),15.7,0,12.7,,0,5249,bank_layout.rst
drt_top_row2,tmu_top,63c7774,detailed route (stopped in pass 13 of 24),,,,,443,,top_layout.rst
cts_bank_m5,tmu_bank,63c7774,clock tree,30.4,0,,,,5236,bank_layout.rst
grt_bank_m5,tmu_bank,63c7774,global route (M2 to M5),5.6,0,,0,,5241,bank_layout.rst
drt_bank_m5,tmu_bank,63c7774,detailed route (M2 to M5),,,,,2,,bank_layout.rst
eco_bank_m5,tmu_bank,63c7774,eco and detailed route (second attempt),10.1,0,,,0,,bank_layout.rst
signoff_bank_m5,tmu_bank,63c7774,sign-off (whole run),10.3,0,13.0,,0,5250,bank_layout.rst
place_top_m5,tmu_top,63c7774,placement,-41.3,-41.3,,,,4774,top_layout.rst
cts_top_m5,tmu_top,63c7774,clock tree,-3.6,-3.6,,,,5595,top_layout.rst
grt_top_m5,tmu_top,63c7774,global route (before repair),-76.8,-866.5,,528,,,top_layout.rst
drt_top_m5,tmu_top,63c7774,detailed route (routed stage: five passes),,,,,1468,,top_layout.rst
eco_top_m5,tmu_top,63c7774,eco (third attempt; not carried on),-396.9,,,,5292,,top_layout.rst
place_top_edge,tmu_top,63c7774,placement,-44.6,-44.6,,,,4773,top_layout.rst
cts_top_edge,tmu_top,63c7774,clock tree,2.7,0,,,,5585,top_layout.rst
grt_top_edge,tmu_top,63c7774,global route (before repair),-64.8,-1183.1,,759,,5585,top_layout.rst
drt_top_edge,tmu_top,63c7774,detailed route (routed stage: five passes),,,,,1003,,top_layout.rst
final_top_edge,tmu_top,63c7774,final (from the routed stage),-93.2,-2627.4,,,1003,,top_layout.rst
signoff_top_edge,tmu_top,63c7774,sign-off (whole run; SIGNOFF OPEN),-404.2,,-545.6,,133,5585,top_layout.rst
bank_tree_trial_b,tmu_bank,63c7774,clock tree trial (SLVT tree on the placed bank),,,,,,,closure.rst
place_bank_slvt,tmu_bank,63c7774,placement,60.8,0,,,,4588,closure.rst
cts_bank_slvt,tmu_bank,63c7774,clock tree,24.4,0,,,,5249,closure.rst
grt_bank_slvt,tmu_bank,63c7774,global route,6.8,0,,0,,5257,closure.rst
drt_bank_slvt,tmu_bank,63c7774,detailed route,,,,,0,,closure.rst
signoff_bank_slvt,tmu_bank,63c7774,sign-off (whole run; stopped after its clocks verdict),25.1,0,,,0,,closure.rst
eco_bank_copies,tmu_bank,63c7774,eco with clock gate copies and detailed route,12.9,0,,,0,,closure.rst
signoff_bank_copies,tmu_bank,63c7774,sign-off (whole run; SIGNOFF FAIL),21.4,0,-5.6,,0,5269,closure.rst
place_top_column,tmu_top,63c7774,placement,-31.4,-31.4,,,,4931,closure.rst
cts_top_trunk,tmu_top,63c7774,clock tree,5.6,0,,,,5585,closure.rst
clock_trial_top_trunk,tmu_top,63c7774,own clock targets on the tree (17 misses),,,,,,,closure.rst
grt_top_column,tmu_top,63c7774,global route (before repair; repair stopped on GRT-0232),-8.9,-8.9,,33,,,closure.rst
ci_check_layers,tmu_bank,63c7774,continuous-integration script on a clean clone (4 passed; floorplan check reads the route settings' layers),,,,,,,closure.rst
place_bank_rebuilt,tmu_bank,63c7774,placement (empty build folder; 7 threads),60.8,0,,,,4588,closure.rst
cts_bank_rebuilt,tmu_bank,63c7774,clock tree with the gate copies in the tree stage,24.4,0,,,,5246,closure.rst
grt_bank_rebuilt,tmu_bank,63c7774,global route,6.5,0,,0,,5253,closure.rst
drt_bank_rebuilt,tmu_bank,63c7774,detailed route,,,,,0,,closure.rst
signoff_bank_rebuilt,tmu_bank,63c7774,sign-off (whole run; SIGNOFF FAIL: record; open slack electrical clocks),-7.6,,13.4,,0,5263,closure.rst
signoff_bank_margin,tmu_bank,63c7774,sign-off after the eco with a 20% slew margin (SIGNOFF FAIL: record and two pending rows to remove; open clocks),15.2,,14.7,,0,5266,closure.rst
place_top_rebuilt,tmu_top,63c7774,placement (empty build folder; 8 threads),-31.4,-31.4,,,,4931,closure.rst
cts_top_rebuilt,tmu_top,63c7774,clock tree,5.6,0,,,,5585,closure.rst
grt_top_rebuilt,tmu_top,63c7774,global route with repair (antennas left to the detailed route),6.5,0,,69,,5650,closure.rst
drt_top_rebuilt,tmu_top,63c7774,detailed route (eight passes),,,,,43,,closure.rst
cts_bank_split,tmu_bank,63c7774,clock tree with the gate split at the widest gap (own build folder),25.5,0,,,,,closure.rst
grt_bank_split,tmu_bank,63c7774,global route,7.0,0,,0,,5265,closure.rst
signoff_bank_split,tmu_bank,63c7774,sign-off (whole run with --record; SIGNOFF FAIL: setup -10.2 ps on 1 endpoint; clocks pass),-10.2,,13.8,,0,5276,closure.rst
eco_top_rebuilt,tmu_top,63c7774,eco (shift hold repair then slew setup and hold repair and route; no DRT-1231 stop),,,,,0,,closure.rst
signoff_top_rebuilt,tmu_top,63c7774,sign-off (whole run; SIGNOFF FAIL: 17 passed),-235.6,,-63.8,,0,5697,closure.rst
gatesim_top_reset_seen,tmu_top,63c7774,sign-off gatesim alone with the bank's invariants off until a reset (22 of 22 pass),,,,,,,closure.rst
crossings_top_scan_in,tmu_top,63c7774,sign-off crossings alone with scan_in into the bank pins listed (10 of 10 pass),,,,,,,closure.rst
own_checks_rebuilt,both,63c7774,own checks on the final files (flat timing 6 misses; hold table 4 misses, hold buffers 6.27%; clock targets 20 misses; SLVT share and flat utilization pass),-235.6,,-3.2,,,,closure.rst
eco2_trial_previous_top,tmu_top,2889314,second eco round on the previous top's eco result (own build folder; 4 threads; sign-off slack electrical clocks only),-53.3,,-2.7,,0,,release.rst
place_bank_release,tmu_bank,2889314,placement (first release build; clone of e71e357),37.9,0,,,,4610.2,release.rst
cts_bank_release,tmu_bank,2889314,clock tree (first release build),14.3,0,,,,,release.rst
grt_bank_release,tmu_bank,2889314,global route with repair (first release build; -42.1 ps before repair),13.0,0,,0,,5396.6,release.rst
drt_bank_release,tmu_bank,2889314,detailed route (first release build; nine passes),,,,,0,,release.rst
eco_bank_release,tmu_bank,2889314,eco in two rounds with clock-leaf split (first release build; flow of 44c8dbb),,,,,0,,release.rst
final_bank_release,tmu_bank,2889314,final report (first release build; 4 endpoints below zero),-33.7,,,,,,release.rst
signoff_bank_release_record,tmu_bank,2889314,sign-off (whole run with --record; SIGNOFF FAIL: 25 passed; open slack clocks),-33.66,,-20.9,,0,5466.84,release.rst
place_top_release,tmu_top,2889314,placement (first release build),-30.3,,,,,,release.rst
cts_top_release,tmu_top,2889314,clock tree (first release build),6.0,0,,,,,release.rst
grt_top_release,tmu_top,2889314,global route with repair (first release build; -19.9 ps before repair),42.3,0,,87,,,release.rst
drt_top_release,tmu_top,2889314,detailed route (first release build; eight passes),,,,,1,,release.rst
eco_top_release,tmu_top,2889314,eco round 1 (first release build; cut off in its route at 13366 violations with the machine),,,,,,,release.rst
eco_bank_trial_no_split,tmu_bank,2889314,eco with no clock-leaf split and BUFx4f or stronger (work tree of 5d8d377; cut off in round 2 with the machine),,,,,0,,release.rst
place_bank_rel378,tmu_bank,2889314,placement (release build of 378473a; empty build folder; 7 threads),37.9,0,,,,4610.2,release.rst
cts_bank_rel378,tmu_bank,2889314,clock tree (release build of 378473a),14.3,0,,,,5293.8,release.rst
grt_bank_rel378,tmu_bank,2889314,global route with repair (release build of 378473a; -42.1 ps before repair),13.0,0,,0,,5396.6,release.rst
drt_bank_rel378,tmu_bank,2889314,detailed route (release build of 378473a; nine passes),,,,,0,,release.rst
eco_bank_rel378,tmu_bank,2889314,eco in two rounds without clock-leaf split (release build of 378473a),,,,,0,,release.rst
final_bank_rel378,tmu_bank,2889314,final report (release build of 378473a),12.8,0,,,,,release.rst
signoff_bank_rel378,tmu_bank,2889314,sign-off by make signoff (SIGNOFF FAIL: 24 passed; clock slew 65.7 ps at TT on 32 pins; stale pending row of slack; record),12.84,,15.0,,0,5420.8,release.rst
signoff_bank_rel378_record,tmu_bank,2889314,sign-off with --record from this checkout on the same files (SIGNOFF FAIL: 25 passed; clocks and stale pending row of slack),12.84,,15.0,,0,5420.8,release.rst
place_top_rel378,tmu_top,2889314,placement (release build of 378473a),-30.3,-30.3,,,,,release.rst
cts_top_rel378,tmu_top,2889314,clock tree (release build of 378473a),6.0,0,,,,,release.rst
grt_top_rel378,tmu_top,2889314,global route with repair (release build of 378473a; -19.9 ps before repair),10.6,0,,87,,,release.rst
drt_top_rel378,tmu_top,2889314,detailed route (release build of 378473a; eight passes),,,,,1,,release.rst
eco_top_rel378,tmu_top,2889314,eco in two rounds (release build of 378473a; second round found -327.3 ps from the first round's detoured nets),,,,,0,,release.rst
final_top_rel378,tmu_top,2889314,final report (release build of 378473a; pkt_clk 3 endpoints),-180.3,-382.1,,,,,release.rst
signoff_top_rel378,tmu_top,2889314,sign-off by make signoff (SIGNOFF FAIL: 24 passed; open slack electrical levels record; stale pending row of clocks),-180.35,,-47.0,,0,5912.6,release.rst
own_checks_rel378,both,2889314,own checks by make signoff (flat timing 7 misses; hold table 6 misses with hold buffers 8.52%; clock targets 25 misses; SLVT share 6.8% and flat utilization 57.5% pass; scan shift and reset simulations pass),-180.3,,-47.0,,,,release.rst
gate_copy_trial,tmu_bank,2889314,eco with the slow-gate copy on the routed bank of 378473a (own build folder without synthesized netlist; sign-off whole run: clocks electrical drc lvs ir pass; size equiv and gatesim synthesis part could not run; stale pending row of slack),15.65,,10.9,,0,5456.2,release.rst
signoff_top_rel378_record,tmu_top,2889314,sign-off with --record from this checkout on the same files (SIGNOFF FAIL: 25 passed; open slack electrical levels; stale pending rows of clocks and record; figures written),-180.35,,-47.0,,0,5912.6,release.rst
eco_congestion_trial,tmu_top,2889314,eco in two rounds with congestion allowed in its global route on the routed top of 378473a and the bank of gate_copy_trial (own build folder; sign-off whole run: setup and func hold pass; shift hold -16.2 ps; 21 slew and 10 capacitance misses; 6 route violations and 3 shorts),10.3,0,-16.2,,6,,release.rst
eco_third_round_trial,tmu_top,2889314,a third eco round with a 20% capacitance margin on the result of eco_congestion_trial (own build folder; flow report only: route 628 to 10 violations; capacitance misses 10 to 3; slew misses 21 to 15),10.3,0,,,10,,release.rst
eco_adjusted_trial,tmu_top,2889314,second eco round again with the layer adjustments in the eco's global route (own build folder; route 1777 to 13 violations in nine passes against 1686 to 6 without; not kept),,,,,13,,release.rst
port_hold_probe,tmu_top,1262877,input-port hold repair with a 35 ps margin and the shift constraints read after the parasitics on the final top of eco_congestion_trial (OpenROAD session; not routed): 92 endpoints; 94 buffers; hdr_data[45] into the header FIFO RAM from +11.0 to +35.4 ps (sign-off had read -16.2 ps),,,35.4,,,,release.rst
rel95_build,both,95c3639,make signoff from an empty build folder; the top's detailed route killed for memory (OOM) with a trial beside it; started again in the same folder and stopped with the bank finished and the top in detailed route (no top),,,,,,,release.rst
signoff_bank_rel95,tmu_bank,95c3639,sign-off of the bank of rel95_build (SIGNOFF FAIL: 26 passed; failed only on the stale pending row of its clock slew; clock slew 50.7 ps; IR drop 0.50%),13.9,,7.8,,0,5450.4,release.rst
signoff_bank_rel95_2,tmu_bank,8c2b0bc,sign-off of the same bank with the clock slew row removed (SIGNOFF PASS: 27 passed),13.9,,7.8,,0,5450.4,release.rst
eco_fix_trial,tmu_top,95c3639,eco of 95c3639 in two rounds on the routed top of 378473a with the bank of gate_copy_trial (own build folder; sign-off whole run: SIGNOFF FAIL 25 passed; slack failed only on its stale pending row; electrical open on 1 slew pin at 338.5 ps; levels open on the trial bank's verdict; record differs; own flat timing and hold table pass; clock targets 20 misses),4.3,0,3.2,,0,5901.2,release.rst
signoff_bank_rel95_record,tmu_bank,8c2b0bc,sign-off with --record from this checkout on the bank of rel95_build (SIGNOFF PASS: 27 passed; lock passes; figures written to runs/signoff.csv),13.9,,7.8,,0,5450.4,release.rst
eco_estimate_trial,tmu_top,bd83fb2,second eco round of eco_fix_trial again with the touched nets timed on the wire estimate along their placement (own build folder; slew repair and driver check unchanged: 12 buffers in 18 nets and the same 11 drivers; setup repair 3 buffers; stopped in its detailed route for memory; not kept),,,,,,,release.rst
rel3_build,both,bd83fb2,make signoff from an empty build folder (bank SIGNOFF PASS 27 passed; top SIGNOFF FAIL 27 passed: record on the release build's figures and electrical open on wire11017/A at 335.8 ps; own checks pass but the clock targets: 20 misses),6.7,,3.2,,0,5901.3,release.rst
eco_wire_trial,tmu_top,d972125,eco_wire stage on a copy of rel3_build's eco result before it was committed (own build folder; 1 repeater; route 80 to 0 violations in three passes; flow session: no slew or capacitance violation; setup +6.7 ps; hold +3.6 ps),6.7,,3.6,,0,,release.rst
rel3b_build,both,d972125,make signoff in rel3_build's folder after pulling d972125 (only eco_wire onward redone; bank SIGNOFF PASS 27 passed; top SIGNOFF FAIL 28 passed: record only; own checks as rel3_build),6.7,,3.2,,0,5901.5,release.rst
signoff_top_rel3b_record,tmu_top,d972125,sign-off with --record from this checkout on the top of rel3b_build (SIGNOFF PASS: 29 passed; lock passes; figures written to runs/signoff.csv),6.7,,3.2,,0,5901.5,release.rst
rel3c_build,both,2974dd4,make signoff in the same folder at the commit that holds the top's record (only sign-off and own checks redone; SIGNOFF PASS tmu_bank 27 passed and SIGNOFF PASS tmu_top 29 passed; own checks pass but the clock targets: 20 misses),6.7,,3.2,,0,5901.5,release.rst
release_1_0_build,both,69f4fec,make signoff from an empty build folder at the release commit (final netlists DEF and SPEF identical to rel3b_build; SIGNOFF PASS tmu_bank 27 passed and SIGNOFF PASS tmu_top 29 passed; own checks pass but the clock targets: 20 misses),6.7,,3.2,,0,5901.5,release.rst
signoff_bank_release_1_0,tmu_bank,69f4fec,sign-off with --release on the bank of release_1_0_build (SIGNOFF PASS: 28 passed; main-bench mutant survivors 7 94 103 104 111),13.9,,7.8,,0,5450.4,release.rst
signoff_top_release_1_0,tmu_top,69f4fec,sign-off with --release on the top of release_1_0_build (SIGNOFF PASS: 30 passed; main-bench mutant survivors 8 18 20 97 109),6.7,,3.2,,0,5901.5,release.rst
mutants_bank_tests,tmu_bank,cd13d1a,design bench and mutants on the bank with the bank tests in reset_core (29 of 30 and 18 of 20 caught; survivors 7 103 111),,,,,,,mutants.rst
mutants_top_tests,tmu_top,69434b6,design bench coverage and mutants on the top with the same bench (30 of 30 and 20 of 20 caught),,,,,,,mutants.rst
reset_short_sweep,tmu_top,cd13d1a,one-cycle core reset probe of the main bench (180 runs; fails only with a one-cycle reset on the later hif phase while the reorder buffer holds a posting),,,,,,,mutants.rst
bank_tree_trials,tmu_bank,fd6a03a,tree stage variants on the placed bank with a BUFx24 at the clock pin (latest register 195.6 ps at SS with the release 1.0 settings and 184.4 ps with gate clusters of 16 and flop clusters of 24 within 40 um and gates copied beyond 40 um),,,,,,,clock_structure.rst
clock_trial_1,tmu_top,fd6a03a,make clock-trial on the first form of the fourth structure (flow changes later committed in b5d1596) (a branch buffer at every bank pin): 9 misses; bank pins 148 ps at SS with the bank pin at 20.6 fF and one trunk pad,,,,,,,clock_structure.rst
clock_trial_2,tmu_top,b5d1596,clock trial of the fourth structure as committed: 14 misses on estimates; latest at SS core_clk 393.7 hif_clk 366.8 pkt_clk 392.6 apb_clk 418.3 scan_clk 428.2 ps; core against hif within 27 ps at every corner,,,,,,,clock_structure.rst
clock_trial_3,tmu_top,c7e541a,clock trial with a top tree buffer every 40 um: 16 misses; latest at SS core_clk 392.8 pkt_clk 401.6 apb_clk 418.1 scan_clk 427.9 ps; core against hif latest +31.1 and +32.1 ps at TT and FF; reverted in the next commit,,,,,,,clock_structure.rst
clock_structure_route,tmu_top,a9f7972,bank and top of clock_trial_2 routed to final files in a working build folder (bank and top tree at b5d1596 and the eco at a9f7972); clock targets 16 misses: latest at SS core_clk 409.9 hif_clk 384.5 pkt_clk 380.7 apb_clk 412.2 scan_clk 422.0 ps,,,,,,,clock_structure.rst
signoff_bank_structure,tmu_bank,b5d1596,signoff run on the bank of clock_structure_route: 26 passed; electrical fails on 13 slew pins (0.454 ns) and record on power,8.0,,15.0,,,5368.3,clock_structure.rst
bank_eco_wire_trial,tmu_bank,a9f7972,eco_wire stage on the bank of clock_structure_route in a copy of its folder (2 repeaters); signoff --only electrical and timing: electrical slack corners and clocks pass,8.1,,15.0,,,,clock_structure.rst
bench_before_mends,tmu_top,887b3a6,main bench and extra bench with the new runs on the release RTL (reset_short fails STAT_INSERTS reads 1 after a 1-cycle core reset; workload 653 per 1000 core cycles in its slowest window; apb_counters read 0 ends with pslverr after 1024 apb cycles),,,,,,,mended_rtl.rst
bench_mends,tmu_top,8e24200,signoff run --only design bench on the mended RTL (every run passes but full which still checked entry indices in dispatch order; workload 863 in its slowest window),,,,,,,mended_rtl.rst
test_mends,both,3d886c0,make test on the mended RTL with the bench checking what the interface fixes across buckets (design bench coverage and mutants pass; 30 of 30 and 20 of 20 mutants caught; lines 99.7% branches 98.6%),,,,,,,mended_rtl.rst
signoff_bank_record_mends,tmu_bank,417dcd4,signoff run --record --only bench power on the bank of this build (ops per 1000 core cycles 863 and power 19.263 mW written to runs/signoff.csv),,,,,,,mended_rtl.rst
ci_local_mends,both,417dcd4,.ci/run in a fresh clone with an empty HOME (make test place-bank early check-floorplan: 4 passed 0 failed),,,,,,,mended_rtl.rst
signoff_bank_release_mends,tmu_bank,2d26f4d,sign-off with --release on the bank of this build from a checkout beside the locked limits (SIGNOFF PASS: 28 passed; main-bench mutant survivors 7 12 20 103 111),8.1,,15.0,,0,5368.6,mended_rtl.rst
mended_build,both,2d26f4d,both levels from an empty build folder in a fresh clone (bank at a06ff47 and again from its eco at 2d26f4d with identical results; top from 8e24200 and its eco at 2d26f4d) to final files with 0 route violations; clock targets 34 misses at register and SRAM pins; hold table fails flat FF hold -3.5 ps on 3 endpoints; hold buffers 7.97% of both levels,,,-3.5,,0,22146.0,mended_rtl.rst
signoff_top_record_mends,tmu_top,2d26f4d,sign-off with --record on the top of mended_build cut short by the end of its session before drc levels and record: fails port_buffers (scan_clk with no port buffer) and setup at SS by 0.9 ps on access_rdata[3] and clocks (pkt_clk port skew 67.3 ps at SS and clock slew at TT 109.4 ps on 22 pins),-0.9,,,,,,mended_rtl.rst
signoff_bank_release_eco,tmu_bank,361e889,sign-off with --release on the bank of mended_build from a checkout beside the locked limits (SIGNOFF PASS: 28 passed; main-bench mutant survivors 7 103 111),8.1,,15.0,,0,5368.6,mended_rtl.rst
eco_sign_off_trial,tmu_top,0d9c0df,top eco (361e889) and eco_wire (0d9c0df) again from the routed top of mended_build in its build folder by make with the bank stamps and the top tree stamp held (pkt_clk port registers levelled by 236 delay buffers; route ends at 152 and 193 violations and eco_wire at 134; output setup at SS -89.3 ps),-89.3,,-16.6,,134,,mended_rtl.rst
signoff_top_eco_trial,tmu_top,0d9c0df,signoff run --only slack clocks electrical routing on the top of eco_sign_off_trial (SIGNOFF FAIL: electrical passes; routing fails; setup -0.9 ps and output setup -89.3 ps at SS; hold -4.4 ps at FF and -16.6 ps in shift mode; clock slew 85.4 ps at TT on 55 pins; port skew passes),-89.3,,-16.6,,,,mended_rtl.rst
hold_table_eco_trial,both,0d9c0df,scripts/hold_table on the final files of eco_sign_off_trial (6 misses: pkt_clk func FF -4.4 ps and shift mode on the pkt and core trees down to -16.6 ps; core_clk func passes; hold buffers 7.93% of both levels),,,-16.6,,,22211.8,mended_rtl.rst
clock_targets_eco_trial,both,0d9c0df,scripts/clock_targets on the final files of eco_sign_off_trial (36 misses; at SS pkt_clk latest 430.4 ps and skew 205.1 ps; scan_clk latest 519.6 ps; core_clk 417.6 ps and 147.3 ps),,,,,,,mended_rtl.rst
mends2_bank,tmu_bank,18ac835,make -j2 THREADS=7 abstract-bank final-bank views-bank views-bank-shift in a fresh clone with an empty build folder (1 h 55 min; same bank RTL and flow as mended_build and the same result),8.1,,15.0,,0,5368.6,powerup_hif_mends.rst
signoff_bank_mends2,tmu_bank,115b422,make signoff-bank on the bank of mends2_bank (SIGNOFF PASS: 28 passed),8.1,,15.0,,0,5368.6,powerup_hif_mends.rst
signoff_bank_release_mends2,tmu_bank,074df8e,signoff run --release on the bank of mends2_bank from a checkout beside the locked limits (SIGNOFF PASS: 28 passed; main-bench mutant survivors 7 103 111),8.1,,15.0,,0,5368.6,powerup_hif_mends.rst
tests_mends2,tmu_top,3a47b3a,make test (lock design bench coverage and mutants at the top; lock design bench and coverage at the bank): top 19 bench runs pass and 30 of 30 and 20 of 20 mutants caught (96.7% and 90.0% by the main bench alone); bank passes,,,,,,,powerup_hif_mends.rst
model_mends2,model,e2d91f3,make model: matching 364904 states and bank pipeline 13664592 states with no error; clear handshake 17913735 and 16841395 states with no error and the handshake without its permit failing as it must,,,,,,,powerup_hif_mends.rst
signoff_bank_release_mends2b,tmu_bank,9edb0fe,signoff run --release on the bank of mends2_bank with the basic run that catches mutant 103 (SIGNOFF PASS: 28 passed; main-bench mutant survivors 7 111),8.1,,15.0,,0,5368.6,powerup_hif_mends.rst
mends2_top_routed,tmu_top,da65652,top of mends2_build (timing and area figures at its global route) through its tree stage (83 pkt_clk delay buffers and 1041 hold buffers) and global route (608 hold buffers; legalization fallback moved a cell 76.8 um) to its detailed route (113 violations left to the eco),-161.4,-217.8,,91,113,5879.5,powerup_hif_mends.rst
signoff_top_routed_mends2,tmu_top,9edb0fe,signoff run --only slack clocks electrical -D stage=routed on the routed top of mends2_build before its eco (SIGNOFF FAIL: pkt_clk port skew passes at 40.7 ps; setup -246.2 ps at SS; hold -13.4 ps at FF; shift hold -78.1 ps; slew and port buffers; core_clk port skew 63.1 ps; TT clock slew 89.8 ps),-246.2,,-78.1,,,,powerup_hif_mends.rst
signoff_top_eco_mends2,both,f387098,make -j2 THREADS=7 SIGNOFF_CORES=8 signoff on mends2_build after the top's eco (round 1 routed in eight passes to 11 violations; round 2 to 0) and eco_wire (saved unchanged): bank SIGNOFF PASS 28; top SIGNOFF FAIL 27 passed (setup -5.4 ps at SS; shift hold -12.3 ps at FF; core_clk port skew 63.4 ps; TT clock slew 93.0 ps on 24 pins; record); own checks fail flat timing (-20.6 ps) and the hold table and clock targets (30 misses); SLVT share and flat utilization and scan shift and reset xcheck pass,-5.4,,-12.3,,0,6265.7,powerup_hif_mends.rst
signoff_top_fix1_mends2,tmu_top,d21e8e2,signoff run --only bench goals size design placement constrained exceptions routing slack power --record on the final files of the first eco_fix build (its new nets unrouted) stopped after its slack check: shift hold -8.9 ps at FF behind the driver copy; runs/signoff.csv left as it was,,,-8.9,,,,powerup_hif_mends.rst
eco_fix_trials_mends2,tmu_top,6254748,three builds of the eco_fix stage on the eco_wire database of mends2_build: its sessions read shift hold -12.3 -10.1 and -2.9 ps and setup -5.4 ps as sign-off did; 11 cells swapped to SLVT; route ended at 0 violations; the driver copy's net left without a wire each time,,,,,0,,powerup_hif_mends.rst
grt_level_trial,tmu_top,f387098,tree stage of mends2_build again with a global route at its end and the pkt_clk port registers levelled again on its parasitics (93 delay buffers) and the tree stage's repairs on them (not in the flow): hold buffers 14 at the tree stage and 237 at the global route; overflow 59; setup at the global route core +42.6 hif +7.1 pkt +19.9 ps; detailed route stopped to free memory,7.1,,,59,,,powerup_hif_mends.rst
tests_h32,tmu_top,3a3432b,make test with reset_pkt at five phases and reset_core reopening after four core resets alone: top 19 bench runs pass and 30 of 30 and 20 of 20 mutants caught; coverage lines 100% and branches 98.98%; bank passes,,,,,,,powerup_hif_mends.rst
renew_net_trial,tmu_bank,6476eec,scratch sessions on a copy of the routed bank of mends3_build (not in the tree): a buffer copy made outside a route window got 0 route guides with its pins connected again in an incremental global route and 12 guides and a wire when made again inside the window,,,,,,,powerup_hif_mends.rst
mends3_bank,tmu_bank,6476eec,make -j2 THREADS=7 final-bank views-bank views-bank-shift scan-stitch-top from an empty build folder on another machine (same bank flow and RTL as mends2_bank; same setup figure),8.1,,,,,,powerup_hif_mends.rst
signoff_bank_mends3,tmu_bank,6476eec,make SIGNOFF_CORES=6 signoff-bank on the bank of mends3_bank (SIGNOFF PASS: 28 passed; record figures equal to those in runs/signoff.csv),8.1,,15.0,,0,5368.6,powerup_hif_mends.rst
mends3_top_routed,tmu_top,6476eec,top of mends3_build through make -j2 THREADS=7 cts-top (1041 hold buffers as in mends2_build) and make THREADS=7 route-top (first detailed route killed when the machine ran out of memory and run again; 90 violations left to the eco); eco and later stages not run,,,,,90,,powerup_hif_mends.rst
