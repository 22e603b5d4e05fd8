run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
01_synthesis,998e8a7,synth,,,,,,11754,46537,flat WC synthesis; 5986 flops; area includes 5979 um2 of RAMs
02_floorplan,c45f9a6,floorplan,,,,,,12321,46537,47.0% over a 330.48 x 79.38 um core; south band 6.21 um; north band 27.17 um
03_scan_enable,c45f9a6,global placement,-3670,-8333241,,,,,,scan_en single-cycle in the flow SDC; stopped before repair
04_placement,6ef7d9b,detailed placement,1.06,0,-6.62,0.100,,12456,48322,ideal clocks; hold at FF before hold repair; SLVT 7.9%
05_clock_tree,d1762e2,clock tree,1.84,0,7.91,,,12761,50490,BUFx12 LVT tree; RAM clocks on register leaves; 1002 hold buffers (1001 HB); on the placement copy
06_global_route,77813e4,global route,0.38,0,10.01,0,,12772,50580,platform's 25% on every layer; 85 hold buffers; on the placement copy
06_detailed_route,6de412d,detailed route (stopped),,,,,2933,,,stopped by a 6000 s shell limit at 90% of repair iteration 2; no database written
07_placement_victim_reset,7bd012a,detailed placement,-2.94,-14.65,-7.17,,,12365,48076,victim way reset; scan_out ties removed; gatesim equiv rtl pass on this database
08_clock_tree_global_route,f9d6fb8,global route,1.67,0,10.01,0,,,,current RTL; 939 + 77 hold buffers; l2 port-register skew 36 ps against 30
09_first_routed_database,47837f8,final (sign-off layout and timing),26.0,0,2.8,0,0,12673,46412,RTL before l2_rst_n; route 2 h 7 min at 8 threads; slew over on one 66-fanout net; figures from signoff
10_route_oom,1c446f2,detailed route (killed),,,,,,,,RTL with l2_rst_n; killed by the out-of-memory handler in iteration 2 beside two other routers
11_frozen_rtl_signoff,f051d84,sign-off (whole run),14.2,0,0.5,0,0,12686,46740,frozen RTL 1c446f2; SIGNOFF PASS; own checks pass; IR 1.56%; 70.6 mW; route 1 h 8 min at 12 threads
12_release_database,1350ad1,sign-off (whole run),11.9,0,8.9,0,0,12775,47608,from an empty build folder at the pinned thread counts (12; synthesis 1); route 52 min; ECO to hold 8 ps and setup 20 ps margins (21 cells); SIGNOFF PASS; own checks pass; IR 1.56%; 70.6 mW
13_release_rebuild,a035776,sign-off (whole run and --release),11.9,0,8.9,0,0,12775,47608,clean clone of the release commit from an empty build folder in one go; databases from placement on equal to run 12 byte for byte; SIGNOFF PASS and --release SIGNOFF PASS; own checks pass; hand-off checks fail on the timing model
14_release_1_1,62da68b,sign-off (whole run and --release),30.3,0,8.4,0,0,12729,48194,main build rebuilt by content: fixed floorplan (equal to run 13's); 40 spare kits; one-corner ECO; first sign-off FAIL on clocks (60.69 ps at one pin at TT); clock-slew stage; then make signoff --record SIGNOFF PASS with own and hand-off checks PASS (exit 0) and --release SIGNOFF PASS
15_clean_rebuild,91794a9,flow to GDS (no sign-off),30.3,0,8.4,0,,12729,48194,clean clone and empty build; make gds at cdb9004 in 2 h 18 min then at 10aed9b and 91794a9; every database from the floorplan to 6_final equal to run 14's byte for byte; final reports agree with the command within 0.01 ps; no drc run (0 router markers)
16_clean_start,d79939b,global route (stopped),,,,,,,,clean clone and empty build; stopped by hand during global route once the shift hand-off SDCs were found to take their clock arrival from the kit's clock-gate libraries (fixed in dc6fea2; run 17 followed); databases to 5_cts not compared
17_release_1_1_clean,3609315,sign-off (whole run and --release),30.3,0,8.4,0,0,12729,48194,clean clone and empty build; one make signoff --record in 2 h 29 min (flow to GDS 1 h 41 min); SIGNOFF PASS (29) with own and hand-off checks PASS (exit 0); --release SIGNOFF PASS (30); every database equal to run 14's byte for byte; shift hand-off SDCs from the freed clock-gate libraries
18_release_1_2_eco,dd05473,ECO sign-off (dev build),30.3,0,8.4,0,0,12729,48194,metal ECO on the release 1.1 final database: 6 west spare cells; 16 nets routed in a scratch design with every other net held as special wiring; 4 routing blockages after the corner guard found 8 new corner markers; M1 to M4 and V1 to V3 changed; signoff on the ECO configuration passed all but rebuilt (views not yet committed) and record (no rows); own checks PASS
19_release_1_2_clean,63ccc82,sign-off of both releases (whole run and --release),30.3,0,8.4,0,0,12729,48194,clean clone and empty build; one make signoff ECO_SIGNOFF_FLAGS=--record in 2 h 51 min with make eco-synth run by hand before the command (the target missed it; fixed in 10a82d0); release 1.1 SIGNOFF PASS (30) and release 1.2 SIGNOFF PASS (30) with own and hand-off checks of both PASS (exit 0); --release SIGNOFF PASS (30 and 31; record 33/33); release 1.1 databases equal to runs 14 and 17 and release 1.2 equal to run 18 by md5
20_release_1_2_one_command,9881fd1,sign-off of both releases (whole run and --release),30.3,0,8.4,0,0,12729,48194,clean clone with no lock folder beside it and an empty build; one make signoff with no step by hand in 3 h 34 min on a shared machine; release 1.1 SIGNOFF PASS (29) and release 1.2 SIGNOFF PASS (30) with own and hand-off checks of both PASS (exit 0); --release SIGNOFF PASS for both; every database equal to run 19's by md5; 1451 against 1323 excepted endpoints are the 32 ERROR_ADDR registers under the two hclk-to-clk exceptions in both modes
21_release_2_0_first_layout,5b582d8,sign-off (dev build),20.0,0,13.0,0,0,12708,47711,release 2.0 stage by stage in the main build: RAM clock gates tapped from the tree and a leakage stage; SIGNOFF PASS (29) with --record; power 51.87 mW (70.68 at release 1.1); leakage 1.177 mW; SLVT 1.02%; IR 1.07%; own checks FAIL on the l2 port registers 30.7 ps from their mean (limit 30 ps)
22_release_2_0_command_end,02679ed,sign-off (clean clone; command run again by hand with the rebuilt views),19.3,0,12.1,0,0,12830,48290,CSR command ends only once the L2 has accepted its last write-back; SIGNOFF PASS (28; lock not applicable) with --record; power 51.98 mW; leakage 1.197 mW; SLVT 3.46%; IR 1.07%; l2 port registers 20.9 ps from their mean; own checks FAIL on spare kit south 04 (six cells 0.11 um into the macro row; fixed in 920969d)
23_release_2_0_spare_rows,920969d,stopped in the leakage stage,6.0,,6.6,,,,,spare kits on whole rows below the macro row at placement; global route setup -7.23 ps; routed setup +6.0 ps before the ECO; ECO repair of two cells and an ECO route that ended with 69 router markers; stopped with no sign-off
