run,level,commit,stage reached,WNS SS (ps),TNS SS (ps),hold FF (ps),overflow,DRC,cell area (um2),cells,note
tile-1,elda_tile,eb9dfb2,detailed placement,+0.4,0,-11.0 (ideal clock),0.09% GP,not routed,3669,24604,repair without margin
tile-2,elda_tile,eb9dfb2,detailed placement,+37.7,0,-11.0 (ideal clock),0.09% GP,not routed,3669,24604,repair with 40 ps margin
tile-3,elda_tile,eb9dfb2,detailed placement,+37.5,0,-10.7 (ideal clock),0.31% GP,not routed,3658,24471,stage bands moved north
tile-4,elda_tile,1716801,detailed placement,+36.9,0,-10.7 (ideal clock),0.11% GP,not routed,3651,24595,clean rebuild; core inset; utilization 55.2%
top-1,elda_rtu,eb9dfb2,synthesis,,,,,,3070,21055,stand-in tile views 92 x 79.38
top-2,elda_rtu,eb9dfb2,detailed placement,+21.8,0,-1.6 (ideal clock),0.098 GP,not routed,4442.5,29525,stand-in tile views
top-3,elda_rtu,eb9dfb2,synthesis,,,,,,3069,21036,tile views from tile-3
top-4,elda_rtu,eb9dfb2,detailed placement,+13.5,0,-0.3 (ideal clock),0.098 GP,not routed,4277.4,26735,tile views with an unbuffered clock arc; tile paths not judged
top-5,elda_rtu,b0d8f6e,detailed placement,+34.7,0,-1.3 (ideal clock),0.10 GP (routability target not reached),not routed,4131.1,25496,registered strip pins; tile views from tile-4
top-6,elda_rtu,227d8fd,detailed placement,+11.5,0,-1.3 (ideal clock),0.10 GP (routability target not reached),not routed,4123.7,25530,24 top scan chains; worst path rst_n pipeline register to a row-3 tile
tile-5,elda_tile,c430a6e,detailed placement,+38.0,0,-10.7 (ideal clock),0.10 GP,not routed,3681,24121,registered FMA operands; 4464 flops in 16 chains of at most 279; utilization 55.6%; SLVT 0.5%
top-7,elda_rtu,c430a6e,detailed placement,+2.5,0,-1.8 (ideal clock),0.10 GP (routability target not reached),not routed,4104.4,25353,tile views from tile-5; worst path the core reset register to row-3 tile rst_n pins
tile-6,elda_tile,e353f6f,GDS,+8.6,0,+6.7,0 (global route),0 (detailed route),3978,26264,"clock tree from the west-edge pin with split gates; insertion 158 ps mean after the driver at SS, spread 37 ps; utilization 60%; SLVT 1.2%; antenna 0"
tile-6a,elda_tile,2b8c0d2,clock tree (stopped),-53.1 (after repair),-135.8,-10.8 (hold repair stopped),not routed,not routed,,,stock tree with a subtree under each of the 50 clock gates: registers at 299 to 327 ps at SS; gate enables from the input ports -149.9 ps before repair; RSZ-0060 after 5162 hold buffers
tile-6b,elda_tile,a95dcb3,detailed route (stopped),,,,0 (global route),6 (Rect Only M5 after 20 passes),,,double-width double-spacing rule on every clock net; clock nets on M4 to M6
tile-6c,elda_tile,a95dcb3,detailed route (stopped),,,,0 (global route),293 (Rect Only M5 after 7 passes),,,double-width double-spacing rule on the tree nets; clock nets on M5 and M6
tile-7,elda_tile,3626343,GDS,-18.5,-441.4,+4.9,0 (global route),0 (detailed route),,,scan_out buffer names escaped; slew repaired 10% under the limit from placement on; worst path tile_index to a datapath gate copy enable
tile-8,elda_tile,059acdc,GDS,+8.1,0,+7.0,0 (global route),0 (detailed route),3980,26272,slew margin after global routing only; sign-off setup +10.8 ps and hold +7.0 ps; insertion 158 ps mean and 176 ps latest after the driver at SS; spread 36 ps; utilization 60.2%; SLVT 1.2%; IR drop 0.40%; every sign-off check passes
top-8,elda_rtu,06744f1,detailed placement,+6.3,0,-0.4 (ideal clock),0.10 GP,not routed,4133.6,25530,own scan chains stitched: 12 x 280 and 11 x 281 on clk and 247 on pclk
top-9,elda_rtu,06744f1,clock tree (failed),-209 (before repair),,,,not routed,,,taps at the last H-tree nodes; placed-tile views with a 141 fF clock pin; tile pins at 443-451 ps; hold repair stopped with RSZ-0060 after 9061 buffers
top-10,elda_rtu,06744f1,clock tree,+10.4,0,+10.0 (10 ps margin),,not routed,,,stand-in tile views with 170 ps inside; gates split 32 to 314; taps on the trunk; group trimming; register skew 197 to 94 ps
top-11,elda_rtu,06744f1,global route (failed),,,,,not routed,,,DRT-0073 no access point: tile corners off the M4 and M5 tracks
top-12,elda_rtu,06744f1,global route (not converged),,,,15444 congested cells (iteration 5),not routed,,,broadcast launch registers placed beside the tiles where no horizontal layer exists; soft blockages added
top-13,elda_rtu,06744f1,global route (not converged),,,,506899 FastRoute / 31572 CUGR,not routed,,,FastRoute gives no capacity over the tiles and routes them on M3 and M5 (M7 3% used)
top-14,elda_rtu,06744f1,clock tree,+12.1,0,+10.0 (10 ps margin),,not routed,,,routed-tile views; tap on the last trunk stage; tile pins 394-395 ps (budget 380); 3524 hold buffers
top-15,elda_rtu,06744f1,clock tree,+14.8,0,+10.0 (10 ps margin),,not routed,,,tap on the second trunk stage; SRAMs 40 ps and core reset 100 ps early; tile pins 377 ps; 1355 delay and 3580 hold buffers
top-16,elda_rtu,ce37cbd (hooks of a10ad79 in progress),global route (not converged),,,,45984 CUGR,not routed,,,narrow M7 straps; CUGR; resizer repair skipped
top-17,elda_rtu,ce37cbd (hooks of a10ad79 in progress),global route (stopped),,,,7,not routed,,,tile routed over as a core cell; GRT-0116 on the 7 overflows
top-18,elda_rtu,ce37cbd (hooks of a10ad79 in progress),global route (stopped),,,,7,not routed,,,GRT-0232 in the flow's incremental route after repair
top-19,elda_rtu,ce37cbd (hooks of a10ad79 in progress),global route (stopped),,,,7,not routed,,,GRT-0116 in the flow's incremental route after power recovery
top-20,elda_rtu,a10ad79,global route (stopped in hold repair),+10.4,0,-166 (FF),7,not routed,,,own global routing stage; clock nets on every layer; hold repair one buffer per iteration
top-21,elda_rtu,a10ad79 (clock layers of 25528ff),global route (stopped in hold repair),-23.8,,-68 (FF),52,not routed,,,clock nets on M6 and M7; row-3 tile rst_n setup; 770 hold endpoints at FF
top-22,elda_rtu,1a91463 (stage of 25528ff),detailed route (failed),-24.4,-47.2,-85.4 (FF),52,DRT-0255,,,setup repair only; SRAM pins 36 nm off the M4 tracks
tile-9,elda_tile,1a91463,GDS (clean rebuild),+9.2,0,+2.8,0 (global route),0 (detailed route),3961,,clean checkout; sign-off FAIL on setup -4.7 ps (12 paths tile_index to datapath gate-copy enables); every other check passes
tile-10,elda_tile,8c801eb,GDS (clean rebuild),+10.8,0,+5.4,0 (global route),0 (detailed route),3951,,clean checkout; tile_index bounded by two periods; whole sign-off SIGNOFF PASS (setup +11.5 ps; hold +5.4 ps; IR 0.41%; 11.71 mW)
top-23,elda_rtu,25528ff,detailed route,-8.5 (global route),-8.5 (global route),-77.7 (FF; global route; not repaired),60,11 (detailed route),,,clean checkout on tile-10 views; SRAM origins on the M4 tracks; 11 violations on test_mode and one broadcast net at the column-0 tile edge
top-23s,elda_rtu,25528ff,sign-off run,-54.3,-3340,-65.9 (FF),60,11 (routing) and 1 LVS short,4835,,whole sign-off SIGNOFF FAIL: structure; crossings; routing; ir (VSS 3.73%); lvs; slack; clocks; electrical; constrained (19 passed; DRC passes on 352 of 1760 windows)
tile-11,elda_tile,9e6f641,GDS and sign-off,+10.3,0,+5.2,0 (global route),0 (detailed route),3944,,outline 88.560 x 78.30 um for 58%; utilization 58% at global route; whole sign-off SIGNOFF PASS (27 checks; setup +10.3 ps; hold +5.2 ps; 11.74 mW)
top-24,elda_rtu,34caf92,GDS,+10.1 (global route),0 (global route),-14.4 (global route; double-width clock rule; not repaired),0,8 (detailed route),4649,,58% outline on tile-11 views; regional clock taps; column reset registers; grid halos; 8 violations at the column-0 west edge
top-24s,elda_rtu,34caf92 (signed off with the constraints and configuration of 535af3f),sign-off run,+6.1,0,-51.1 (FF; 959 endpoints),0,8 (routing) and 1 LVS short,4649,,SIGNOFF FAIL: slack (hold only); electrical (229 slew pins); routing; lvs. IR 0.44% VDD / 0.56% VSS; power 237.65 mW; flat clock insertion 484.8 to 584.8 ps and skew 100.0 ps at SS
top-25,elda_rtu,f162ee7 (global routing stage of a2f8547),GDS,+11.0 (global route),0 (global route),-16.1 (global route; minimum-width clock rule; not repaired),0,6 (detailed route),4677,,placement of top-24; a buffer beside each tile clock pin; row-pair nets on M6 and M7; 5 pins over the slew limit at global route; two earlier stages with hold repair stopped (the resizer looped on one register)
top-25s,elda_rtu,"f162ee7 (global routing stage, constraints and configuration of a2f8547)",sign-off run,-12.9 (1 endpoint),-12.9,-15.9 (FF; 77 endpoints),0,6 (routing; LVS clean),4677,,SIGNOFF FAIL: slack (setup 1 endpoint; hold); electrical (209 slew pins); routing (6 at the column-0 west edge). 24 checks pass (gatesim; size and equiv rerun with the synthesis netlist copied in); IR and power 237.87 mW
dev-26,elda_rtu,f4c6164 (tile-11 views),global route (stopped),+10.3 (tree),0,+10.0 (tree; placement estimate),48 (first global route),not routed,,,placement repair with 35%/30% slew and load margins (1116 buffers); global routing stage stopped in its first hold-padding round (GRT-0232 and EST-0104)
tile-12,elda_tile,f4c6164 (build from a fresh clone; tile inputs as tile-11),GDS and sign-off,+10.3,0,+5.2,0 (global route),0 (detailed route),3944,,tile-11 rebuilt from an empty build folder: routed layout picture byte-identical to tile-11's; whole sign-off SIGNOFF PASS (27 checks)
top-26a,elda_rtu,f4c6164 to 69b0f45 (each change before the stage that reads it),detailed route (stopped at iteration 18),+31.5 (global route),0 (global route),+15.0 (global route; both corners),27 (first global route),251 to 291 from iteration 4 (detailed route),,,hold padding 1965 buffers at the endpoints' instance origins; violations at the column-1 tiles' west-edge control pins
top-26b,elda_rtu,a090787 (stages before global routing from top-26a),detailed route (stopped at iteration 10),+31.5 (global route),0 (global route),+15.0 (global route; both corners),27 (first global route),264 at iteration 10 (detailed route),,,hold padding 1976 buffers at the pins; same violations at the column-1 tiles' control pins: the global routes reach those pins from M7 through the tile
top-26c,elda_rtu,5f13021 (stages before global routing from top-26a),detailed route (stopped at iteration 24 of 64),-34.5 (global route; -21.0 after setup repair),-305.5 (global route),+15.0 (global route; both corners),58 (first global route),1 from iteration 5 (detailed route),,,obstructions on M5 to M7 at the tiles' control pins while the global router runs; 2332 padding buffers; detailed routing no longer stalls at those pins
eco-25,elda_rtu,ECO stage of f4c6164 on top-25's routed database,ECO repair and detailed route (stopped at 40% of iteration 0),+11.9 (after repair; extracted),,0.0 (after padding; extracted at FF),,"26,291 at 40% of iteration 0",,,repair worked (setup -12.9 to +11.9 ps; 168 hold buffers; slew 209 to 20 pins); kept wires with guides only on 821 changed nets diverged in detailed routing; the stage now routes every net again
pinx-26,elda_rtu,experiments on top-26b's global routing database,detailed route of the 112 control-pin nets alone,,,,,"233 (stage guides), 0 (tile a block master), 3 (M5 to M7 obstructions)",,,cause of the top-26 stall: global routes reaching the tiles' M4 control pins from M7 through the tile; table in runs/10
grt-edge-26,elda_rtu,experiment on top-26c's tree database (global_route.tcl not committed),first global route,,,,641 (M6 484; 58 without the bands),,,,bands on M2 and M6 beside the tiles' west and east edges while the global router runs; rejected
top-26d-r1,elda_rtu,routing stage of 5f13021 on top-26c's global routes; ECO round 1 of f15212d,final and sign-off (SIGNOFF FAIL; 25 passed),-27.9,-27.9,-0.2 (1 endpoint; sign-off),,0 (ECO round 1; routing stage left 1),5125,,routing's 1 violation routed again by the ECO stage; setup +1.1 ps on placement estimates came out -27.9 ps routed; 7 slew pins; 1 clock pin at 110.5 ps at TT
top-26d,elda_rtu,top-26d-r1 then ECO round 2 of 41aa4a3 and swap step of d43caed,final and sign-off (SIGNOFF OPEN; 27 passed; open clocks and electrical),+14.7 (sign-off),0,+2.6 (sign-off; flat +1.7),,0,5128.3,,"round 2 routed -12.1 ps (+10.4 on estimates); the swap step put 20 cells into SLVT, clock buffers on the SRAM launch path among them, so flat skew 124.0 ps (own check fails); own checks otherwise pass"
top-26d-swapfix,elda_rtu,swap step of 20259e2 on top-26d's round 2 database,ECO swap step only (no final stage or sign-off),-3.8 (extracted; flow's mode),,+6.6 (extracted at FF; flow's mode),,,,,"swap step without clock-network cells: 7 cells and 1 driver to SLVT; no swappable cell left on the worst path"
tile-13,elda_tile,5650cf0,sign-off (SIGNOFF PASS; release run SIGNOFF PASS),+10.3 (sign-off),0,+5.2 (sign-off),,0,3944.3,,"make signoff from a fresh clone (run clean-28); LEF and Liberty views byte for byte those of tile-12"
top-28,elda_rtu,5650cf0,sign-off (SIGNOFF FAIL on two pending rows with nothing failing under them; every item of every check passed),+9.6 (sign-off),0,+8.5 (sign-off),75 (global route),0,5223.6,,"make signoff from a fresh clone (run clean-28); SRAM advance 60 ps, 593 clock gate copies, ECO repeaters; ECO round 1 routed -22.6 ps (+10.7 on estimates), round 2 +9.6 ps; swap step: 2 slew drivers"
top-28-release,elda_rtu,bd493ec,"sign-off again and release run on clean-28's build, no stage rebuilt (SIGNOFF PASS, 29 passed; --release SIGNOFF PASS, 31 passed)",+9.6 (sign-off),0,+8.5 (sign-off),,0,5223.6,,"pending rows of top-26d removed; views of top-28 committed and compared by rebuilt"
eco-repeat-test,elda_rtu,slew_repeat.tcl of 5650cf0 on top-26d's round 2 database (6 threads),ECO round to before detailed routing (ELDA_ECO_STOP_BEFORE_ROUTE),+3.2 (estimates),,+10.1 (estimates),,,,,"repeater step tried before the clean run: 2 repeaters, no slew violator left on the estimates; a first try crashed in insert_buffer without -buffer_name; kept"
eco-src-drt,elda_rtu,experiment on top-26d's round 2 database (script not committed),repair_timing with est::set_parasitics_src detailed_routing,-12.1 (before repair),,,,,,,"segmentation fault in grt::GlobalRouter::getPinGridPositions on the first move; dropped"
tile-14,elda_tile,fe17273,sign-off (SIGNOFF PASS; 26 passed),+10.3 (sign-off),0,+5.2 (sign-off),,0,3944.3,,"make signoff from a fresh clone (run clean-29); views and databases byte for byte those of tile-13"
top-29,elda_rtu,fe17273,sign-off (SIGNOFF PASS; 29 passed) and own checks passed,+9.6 (sign-off),0,+8.5 (sign-off),75 (global route),0,5223.6,,"make signoff from a fresh clone (run clean-29), 6 h 39 min; every saved stage database byte for byte that of top-28, GDS the same layout"
mutant-trace,both,20053cf,"signoff run --only bench,mutants at each level, then every output port of each survivor's twelve bench runs compared cycle by cycle with the design's (scripts not committed)",,,,,,,,"7 survivors (tile 4, 100; top 2, 7, 11, 98, 105): 4 change no port, 11 needs 2^32 tests, 100 and 98 change only what the specification leaves open; no test added (runs/14-fresh-clone-signoff.rst)"
m7-check,elda_rtu,fe17273,"M7 wire length by tile row on clean-28's routed database (OpenROAD Python, script not committed)",,,,,,,,"upright M7 over rows 0 to 3: 1,663 / 1,489 / 1,361 / 13 nets; tile pins on the south edges, so no net passes over row 3 (runs/14-fresh-clone-signoff.rst)"
tile-15,elda_tile,5f4e0f0 (fresh clone; run r10),GDS and views,+10.3 (flow report),0,+5.2 (flow report),,0,,,"release 1.0 rebuilt (the earlier builds were gone); sign-off --only power 11.7403 mW as tile-14; breakdown in runs/15-power-breakdown.rst"
top-30,elda_rtu,5f4e0f0 (fresh clone; run r10),detailed route (stopped in its second iteration),+18.3 (global routing stage),0,+15.0 (global routing stage),75 (first global route),"12,794 after the first detailed route iteration",,,"release 1.0 rebuilt for the power breakdown; stopped at the landing, its detailed route slowed by the runs beside it; clock tree: 706 groups, 1155 delay buffers, SRAMs 56.4 to 64.0 ps ahead at SS"
tile-16,elda_tile,tile-15's placed database with the CTS buffers of 0175e64 (4 threads),final (no GDS),+1.3 (flow report),0,+6.4 (flow report),,0,,,"BUFx12f tree and BUFx6f leaves: tree buffers 1.257 to 0.819 mW; sign-off --only power 11.302 mW with release 1.0's bench (16a), 11.074 mW with ray loads per column (16b)"
top-31,elda_rtu,3b88d11 (SRAM clock gates; tile-15's views; 6 threads),clock tree,+12.1 (tree),0,+10.0 (tree),,,,,"619 groups, 1494 delay buffers; SRAMs 47.6 to 65.6 ps ahead at SS; worst SRAM gate enable +29.4 ps at SS (placement estimates)"
tile-17,elda_tile,0175e64 (run p2; make all from a worktree with an empty build folder),GDS and views,+1.3 (flow report),0,+6.4 (flow report),,0,,,"release 1.1 candidate tile: the same figures as tile-16; sign-off --only power 11.074 mW (ray loads per column in the bench)"
top-32,elda_rtu,0175e64 (run p2),global routing stage (detailed route stopped at 50% of its first iteration at the landing),-52.8 (global routing stage; top-30: +18.3),-408.0,+15.0 (global routing stage),97 (first global route; top-30: 75),,,,"release 1.1 candidate top: tree 557 groups, 1205 delay buffers, skew 42.6 ps at SS and 27.5 at FF, SRAMs 51.7 to 66.2 ps ahead at SS, setup +11.3; after the global routing stage the column launch registers (near_data) miss setup; cause not found"
eco-drt-16,elda_tile,experiments on copies of tile-15's routed database (scripts not committed; 4 threads),detailed route of the changed nets only,,,,,"0 new markers with the other nets' wires and guides kept (171 and 34 changed nets)",,,"plain detailed_route keeps existing wires in this OpenROAD version; pin access and the first two iterations over the whole grid keep the time at 15 to 20 minutes on the tile (runs/16-eco-incremental-route.rst)"
survivor-trace-2,both,b224767 (scripts) on the RTL of 5f4e0f0,"make survivor-trace and make survivor-proofs (Verilator, sign-off plusargs; SBY smtbmc z3)",,,,,,,,"84 runs BENCH PASS; 4, 105, 2, 7 change no port; 98 and 100 differ (fill_ready; result order); caught mutant tile-93 differs in all runs; corrected the record's descriptions of 4 and 100 (runs/14-fresh-clone-signoff.rst)"
rtl-trace-11,elda_rtu,RTL of b3369b4 against the RTL of 5f4e0f0,"make survivor-traces SURVIVOR_LIST= in a worktree of each, traces compared with survivor_trace.py",,,,,,,,"all 174 output ports of the top and the tiles equal in every cycle of all twelve bench runs (SRAM gates and ray loads per column; runs/15-power-breakdown.rst)"
tile-17-signoff,elda_tile,0175e64 (tile-17's build; signoff run without --record),sign-off,+1.3 (sign-off),0,+6.4 (sign-off),,0,3933.6,,"27 passed; failed: record (power_mw 11.074 against the recorded 11.74 of release 1.0, as expected without --record)"
grt-try-33a,elda_rtu,top-32's tree with -critical_nets_percentage 10 on the first global route,first global route and repair (stopped),,,,97,,,,"the same routes as top-32 (1356514 um) and the same repair figures: the option changed nothing; stopped"
grt-try-33b,elda_rtu,top-32's tree with the detour chains laid again inside the stage after its first repair,global routing stage,-1087.7 (global routing stage),-2400.0,+15.0 (global routing stage),97,,,,"24 chains laid again with 51 repeaters; a net of the stage's last repair (load_slew23632 to place20403, 96 um apart) took a 92-box global route with 127 fF of wire; 5 chains detoured again; dropped"
top-33,elda_rtu,5d86933 (run p3; top-32's tree and global routing stage),detailed route; ECO round 1 stopped in its detailed route at the end of the session,"-64.5 (routed, extracted; detour step -14.9, top-32 -52.8)",,"-8.8 (routed, extracted; -7.8 at SS)",97 (first global route as top-32),"0 after detailed routing (28 iterations, 2 h 41 min at 12 threads)",,,"detour step: 24 chains laid again with 51 repeaters, 0 left, hold +15.0; routed: 72 pins over the slew limit; ECO round 1 on the estimates: setup +13.8, hold +16.4/+10.0, 276 cells added, 602 nets to route with the other wires kept"
grt-try-34,elda_rtu,"5d86933 with the global router's derating M2 0.5, M3 0.4, M4-M5 0.25 (worktree; 3 threads)",global routing stage (stopped in its repair at the end of the session),,,,94 (first global route; top-32: 97),,,,"started from top-32's tree to see whether detailed routing gets cheaper; not judged"
tile-17-signoff-2,elda_tile,"5d86933 build of run p3 (tile-17, the tile of 0175e64); make signoff, beside the top's ECO",sign-off with --record,+1.3 (sign-off),0,+6.4 (sign-off),,0,3933.6,,"SIGNOFF PASS elda_tile: 27 passed; power_mw 11.0738; 17 figures written to runs/signoff.csv (release 1.0's tile figures replaced)"
top-33-eco1-kept,elda_rtu,d859c78 (run p3; make signoff at 12 threads),ECO round 1 with the other nets' wires kept; stopped by DRT-1231 in iteration 2 of its detailed route,+13.8 (estimates),,"+10.0 (estimates; +16.4 at SS)",,489 after iteration 1,,,"276 cells added, 23 resized, 602 nets; detailed route iteration 0 62 min 25 s (5,419 violations), iteration 1 49 min 53 s; DRT-1231 at the scan input of g_column[1].u_bcast.near_data[126], which the round had not touched; the Tcl error is the bare code, so the stage's handler could not name the net (runs/18-release-1.1-eco-and-build-time.rst)"
drt-probe-18,elda_tile,tile-17's 5_2_route.odb (scratch script; 3 threads),detailed route with no net left to route,,,,,0,,,"one pass over the grid in 8 min 45 s (24 min 34 s of CPU) against 34 min 19 s of CPU for the full route's first pass: about 72% of a pass does not depend on the nets routed"
eco-grt-try-18,elda_rtu,"d859c78 with the global router's incremental mode opened before the ECO repairs (worktree, scratch)",ECO round 1 up to its detailed route,+13.8 (estimates),,+10.0 (estimates),0,,,,"514 nets routed incrementally; congestion report 0.44% of resources used, as the plain route on the routed database (0.48%): the kept routes were not counted; dropped"
top-33-eco-full,elda_rtu,3e936e5 (run p3; make all; ECO at 15 threads),"ECO round 1 with every net routed again (09:25 to 12:33 UTC); round 2 stopped in its detailed route at the end of the session",-86.9 (round 1 routed and extracted; round 2 estimates +12.5),,"-1.4 (round 1 routed; +4.0 at SS; round 2 estimates +10.0)",,5 after round 1's detailed route,,,"round 1: 276 cells added, 23 resized; its full detailed route moved setup from +13.8 on the estimates to -86.9 ps routed; round 2: 43 cells added, 12 resized, 119 changed nets; the growing gap between estimates and a full detailed route is open"
swap-step-19-eco1,elda_rtu,6341333 (swap step alone on top-33's 5_4_eco1; 1 thread; output deleted),ECO swap step only,+3.6 (extracted; flow's mode),,+1.9 (extracted at FF; flow's mode),,5 (round 1's routing violations; not mended by swaps),,,"before: -86.9 / +4.0 SS / -1.4 FF, 6 slew pins; 178 cells to SLVT for setup, 6 drivers for slew, 1 cell to RVT for hold; 0 slew pins after (record 19)"
swap-step-19-fill,elda_rtu,6341333 (swap step alone on top-33's 5_3_fillcell; 1 thread; output deleted),ECO swap step only (build-time attempt 3: closure without an ECO detailed route),+3.2 (extracted; flow's mode),,-5.6 (extracted at FF; flow's mode),,0,,,"before: -64.5 / -7.8 SS / -8.8 FF, 72 slew pins; 205 cells to SLVT, 30 slew drivers, 56 cells slowed for hold; 26 hold endpoints under 3 ps with no cell left to slow, 55 slew pins: not closed (record 19)"
top-33-eco2-lost,elda_rtu,e41cab8 (run p3; make all; ECO at 15 threads),"ECO round 2: detailed route 2 h 15 min ended with 1 violation, then the stage stopped on STA-0341 (its script edited while it ran); no database",+12.5 (estimates),,+10.0 (estimates),,1 (short with a tile's obstruction on M6),,,"43 cells added, 12 resized; 13,510 violations after iteration 0, 1,709 after iteration 1 (record 19)"
top-33,elda_rtu,"6341333 flow (run p3; ECO round 1 of 3e936e5 kept, make all TOP_ECO_ROUNDS=1, swap step of 6341333)","sign-off (SIGNOFF FAIL; 28 passed; failed routing, clocks)",+3.65 (sign-off),0,+1.47 (sign-off),,5 (sign-off routing: metal spacing to tile obstructions),5074.1,,"power_mw 204.76 (release 1.0 239.9); macro_power_mw 189.99; clock pin slew 60.98 ps at TT against 60 (tile_rst_n of column 3); own checks passed: layout, flat timing (setup +1.3 SS, hold +3.8 FF), clock tree (record 19)"
