run,date,commit,level,stage reached,WNS ns,TNS ns,hold WNS ns,overflow,DRC count,cell area um2,utilization,note
tech_1,2026-12-22,48e6218,tech,aged corner,,,,,,,,check_aged_liberty PASS: 1022 stdcell and 8 SRAM delay and transition tables at 1.04
tech_2,2026-12-22,48e6218,tech,aged corner,,,,,,,,bad input (tables scaled by 1.03): check_aged_liberty FAIL with 50270 errors as intended
flow_trial_1,2026-12-22,48e6218,fit_engine,floorplan (failed),,,,,,,,trial netlist; PDN-0179 unrepaired Metal1 channels: pdngen was run twice
flow_trial_2,2026-12-22,48e6218,fit_engine,global place (failed),,,,,,,,trial netlist; GPL-0304 divergence with placement regions for the pool and clock gates
flow_trial_3,2026-12-22,48e6218,fit_engine,global place,,,,,,155331,39.4%,trial netlist; port buffers left off the supply nets until global_connect was added
flow_trial_4,2026-12-22,757fbe1,fit_engine,detailed place,-1.885,-366.81,-0.623,,,155331,39.4%,trial netlist with four plain 16x16 multipliers; flow and checks only; figures not of the design
checks_1,2026-12-22,757fbe1,fit_engine,global place,,,,,,,,"bad inputs: check_constraints, check_macros_supplies and check_floorplan_scan each FAIL as intended"
early_trial_1,2026-12-22,757fbe1,both,early,,,,,,,,signoff --early PARTIAL at both levels on trial netlists and configurations in the build folder
engine_synth_1,2026-12-22,c5fee11,fit_engine,synthesis,,,,,,1096494,,"first full synthesis: 141,528 cells with buffers, 89,477 without, 5,359 flops; u_scalar 94,006 cells"
engine_place_1,2026-12-22,05221eb,fit_engine,detailed place,-14.822,-32845.72,-0.613,,,980155,54.3%,"area and utilization at global placement; 77,708 cells without buffers, 5,084 flops in 4 chains of 1,271; pool centre 1114, 926 um, above the band (884 um)"
engine_place_2,2026-12-22,5050d3e,fit_engine,detailed place,-17.342,-31701.67,-0.570,gpl estimate 10.9% of tiles,,999310,55.2%,"66,575 cells without buffers, 5,117 flops in chains of 1,280; outline from 05221eb (50.8% of the scan-inserted netlist); repair_design added 10,329 buffers; pool centre 1510, 867 um"
ci_1,2026-12-22,67e1400,fit_engine,global place,,,,gpl estimate 12.25% of tiles,,899146,55.3%,"make ci-engine with synthesis cached: 6 min 49 s; outline 55.2% of the scan-inserted netlist; constraints and supplies pass; pool centre 1493, 804 um and four chains of 1,280 fail"
ci_clean_1,2026-12-22,95279b5,fit_engine,global place,,,,gpl estimate 12.25% of tiles,,899146,55.3%,"make ci-engine from an empty build folder (BUILD=build/flow_ci): 8 min 19 s; same misses as ci_1"
early_1,2026-12-22,95279b5,both,early,,,,,,,,"signoff --early PARTIAL: engine on its global placement at 5050d3e (25,006 timed endpoints), top on its netlist with the engine as a black box; configurations in the build folder"
engine_place_3,2026-12-22,e04db2c,fit_engine,detailed place,-9.855,-14316.97,-0.631,,,1022659,61.0%,"63,874 cells without buffers, 5,885 flops in chains of 1,472; outline from 5050d3e (56.4% of the scan-inserted netlist); pool centre 1862, 747 um; worst u_moments -> u_pool -9.86 ns"
top_place_1,2026-12-22,b13d754,blackfish_tf,detailed place,-0.688,-6.97,-0.625,,,,52.0%,"7,811 own cells without buffers; core 4,566.24 x 2,283.12 um from the flat area 5.42 mm2 at 52% with the engine measured on its placed database; engines by their views; global route not run"
bench_1,2026-12-22,051593d,blackfish_tf,RTL bench,,,,,,,,"signoff --only lock,design,bench: 10 of 15 items; bench_cycles_per_candidate 182; latency, reset, aclken, backpressure and control runs fail"
engine_place_4,2026-12-22,5ecd386,fit_engine,global place (repair stopped),,,,,,933752,55.6%,"64,787 cells without buffers, 5,942 flops in chains of 1,486; 55.5% of the scan-inserted netlist against 54 +- 1.5; the repair step's log was removed under it, so the stage failed after writing its database"
early_2,2026-12-22,5ecd386,both,early,,,,,,,,"signoff --early PARTIAL with signoff/fit_engine.toml (28,356 timed endpoints) and signoff/blackfish_tf.toml on the top netlist"
sched_1,2026-12-22,b95a94d,fit_engine,model schedule and RTL cycle check,,,,,,,,"one refit 692 cycles (728 at 91d35bf) against 360, two refits 843 + 14 (909) against 560; blocks list-scheduled cycle by cycle into bundles; tests/engine/run.sh and EXTRA=+serial pass 15 of 15 sets"
sched_2,2026-12-22,43059a8,fit_engine,model schedule and RTL cycle check,,,,,,,,"one refit 616, two refits 753 + 14; Newton step in two product levels, two iterations predicated in the fit block; precision.py unchanged; 15 of 15 sets"
sched_3,2026-12-22,5c282cd,fit_engine,model schedule and RTL cycle check,,,,,,,,"one refit 573, two refits 706 + 14; offset before the iteration branch, passes issued at first coefficient use, final fit one block; 15 of 15 sets"
sched_4,2026-12-22,de083b0,fit_engine,model schedule and RTL cycle check,,,,,,,,"one refit 535, two refits 668 + 14; final fit scheduled on values and placed on registers after scheduling; 81 port-register pairs; 15 of 15 sets"
sched_5,2026-12-22,223ce1f,fit_engine,model schedule and RTL cycle check,,,,,,,,"one refit 531, two refits 664 + 14; cubic term from the last Newton square; precision.py tan(lambda) max 0.038, z0 rms 0.014 of the spread; 15 of 15 sets"
sched_6,2026-12-22,3a53fe0,fit_engine,model schedule and RTL cycle check,,,,,,,,"one refit 524, two refits 657 + 14 (671) against 560; scheduler avoids pass pool cycles; 86 port-register pairs; 15 of 15 sets, tests/top/run.sh BENCH PASS"
sched_7,2026-12-22,014ba09,fit_engine,model schedule and RTL cycle check,,,,,,,,"one refit 517, two refits 650 + 14 (664) against 560; full-rate sweep (64 cycles) in rtl/line_fit.sv, final block's sweep hold chosen by the scheduler; 15 of 15 sets in both engine runs, tests/top/run.sh BENCH PASS"
sched_8,2026-12-22,3e59147,fit_engine,model schedule and RTL cycle check,,,,,,,,"one refit 515, two refits 648 + 14 (662) against 560; z0 sums in the order its terms arrive; 15 of 15 sets in both engine runs, tests/top/run.sh BENCH PASS"
sched_9,2026-12-22,3e59147,blackfish_tf,RTL bench,,,,,,,,"signoff --only bench: 11 of 15 items; latency_cycles 659 (two refits) against 560, one refit 526 against 374, bench_cycles_per_candidate 128.8 against 90 (182 at bench_1); latency, reset, backpressure and control runs fail"
trtl_1,2026-12-22,ddd91a8,blackfish_tf,detailed place,-0.065,-0.23,-0.589,,,,51.8%,"baseline of the RTL timing work: engine views from the placed engine at ddd91a8; before setup repair 854 endpoints failed (endpoint TNS -1157 ns); worst after repair in the reorder buffer's drain multiplexer; 1781 own flops in 4 chains of 446"
trtl_2,2026-12-22,7e657ca,blackfish_tf,detailed place,-0.508,-0.97,-0.587,,,,51.9%,"engine choice registered ahead; before setup repair 866 endpoints failed (endpoint TNS -1570 ns); after repair the worst is the reorder buffer's drain multiplexer, which crosses the spine twice, and dispatcher to ingress -0.009 ns; 1812 own flops in 4 chains of 453"
trtl_3,2026-12-22,7e657ca,blackfish_tf,detailed place,-0.222,-0.37,-0.615,,,,51.9%,"working tree on 7e657ca, not committed as run: reorder buffer grant and head valid bit registered ahead, skid entry loaded with every result; before repair 456 endpoints (-595 ns); worst still the drain multiplexer"
trtl_4,2026-12-22,7e657ca,blackfish_tf,detailed place,-0.023,-0.05,-0.620,,,,51.9%,"working tree as trtl_3 with the ingress as a ring of three entries; before repair 274 endpoints (-286 ns)"
trtl_5,2026-12-22,7e657ca,blackfish_tf,detailed place,-0.032,-0.07,-0.490,,,,52.0%,"working tree as trtl_4 with fits drained per side of the spine; before repair 521 endpoints (-601 ns), the tag now reached the valid bits through the side multiplexer"
trtl_6,2026-12-22,7e657ca,blackfish_tf,detailed place,0.002,0.00,-0.500,,,,52.0%,"working tree as trtl_5 with the tag registered once, the egress as a two-entry ring, the head end flag as a flop and the 32-bit counters split; before repair 55 endpoints (-25 ns), the worst the engines' rst_n pins; 1931 own flops in 4 chains of 483"
trtl_7,2026-12-22,e615d1b,blackfish_tf,detailed place,0.002,0.00,-0.548,,,,52.0%,"working tree on e615d1b without the number change flags, with the write strobe decoded after flops; before repair 86 endpoints (-30 ns), the worst the engines' rst_n pins"
trtl_8,2026-12-22,259950a,blackfish_tf,detailed place,-0.021,-0.02,-0.492,,,,52.0%,"before repair 61 endpoints (-36.5 ns), all repair moves on the engines' rst_n pins; after repair only rst_n of u_engine3 fails; own worst the reorder buffer's tag multiplexer 0.010 ns; dispatcher to dispatcher 1.55 ns, res_ready to the egress 1.08 ns; 1930 own flops in 4 chains of 483"
trtl_9,2026-12-22,259950a,blackfish_tf,detailed place,-0.078,-0.22,-0.511,,,,52.0%,"working tree with the tag multiplexer on its own select flops; before repair 77 endpoints (-55.5 ns); own worst ingress to dispatcher -0.059 ns (start to the pair relations through five buffer stages); 1932 own flops in 4 chains of 483"
trtl_10,2026-12-22,705a151,blackfish_tf,detailed place,-0.020,-0.02,-0.464,,,,52.0%,"working tree with the pair relations registered from the counts alone and the last cycle's dispatch folded in from raise_seen; before repair 101 endpoints (-98 ns); own worst the egress output res_data[87] 0.021 ns and the tag counter behind start 0.089 ns"
trtl_11,2026-12-22,705a151,blackfish_tf,detailed place,-0.012,-0.01,-0.493,,,,52.0%,"as trtl_10 with the tag counters taking start a cycle late; before repair 17 endpoints (-9.0 ns); after repair rst_n of u_engine0 -0.012 ns and res_data[109] -0.001 ns; ingress to dispatcher 1.12 ns, dispatcher to dispatcher 0.30 ns; 1953 own flops in 4 chains of 489"
trtl_12,2026-12-22,ddd91a8,blackfish_tf,RTL bench,,,,,,,,"signoff --only lock,design,bench before the RTL timing work: 11 of 15 runs pass; latency, reset, backpressure and control fail as listed in signoff/pending; bench_cycles_per_candidate 182"
trtl_13,2026-12-22,5c691cd,blackfish_tf,RTL bench,,,,,,,,"signoff --only lock,design,bench: 11 of 15 as in trtl_12, every run log identical to trtl_12; four-state reset simulation and the early check of the top netlist pass"
trtl_14,2026-12-22,b0bfbc0,blackfish_tf,detailed place,-0.047,-0.07,-0.498,,,,52.0%,"working tree with the upper res_data bits selected by a second, inverted read position flop: egress outputs 0.028 ns against -0.001 ns in trtl_11 but res_ready into the egress 0.12 ns against 0.70 ns, within the run-to-run spread, so the change was dropped"
trtl_15,2026-12-22,b0bfbc0,blackfish_tf,detailed place,0.011,0.00,-0.487,,,,52.0%,"outstanding counts held a cycle late like the tag counters, start meets no counter; every path positive after repair; before repair 77 endpoints (-23 ns), repair moves on u_engine3/rst_n and res_data[31] only; dispatcher to dispatcher 1.46 ns, ingress to dispatcher 0.90 ns, egress outputs 0.025 ns; 1953 own flops in 4 chains of 489"
trtl_16,2026-12-22,c270202,blackfish_tf,RTL bench,,,,,,,,"signoff --only lock,design,bench: 11 of 15, every run log identical to trtl_12; four-state reset simulation and the early check of the top netlist pass"
bench_faults_1,2026-12-22,6bf3bb0,blackfish_tf,RTL bench,,,,,,,,"bad inputs on copies outside the project: AXI ready late after a control reset fails test=reset, an ingress of two beats fails test=backpressure and test=control, a reset synchronizer that ignores test_mode fails test=reset; the first two with the bench at f1a8852"
scratch_1,2026-12-22,f1a8852,blackfish_tf,mutants,,,,,,,,"copy without the latency run: mutants 25 of 30 (bar 26), control 14 of 20; not a project figure"
scratch_2,2026-12-22,7e86847,both,coverage and mutants,,,,,,,,"copy without the latency run and the wide set: top lines 99.55%, branches 99.46%, mutants 28 of 30, control 14 of 20; engine lines 99.48%, branches 99.38%, mutants 23 of 30, control 17 of 20; not project figures"
scratch_3,2026-12-22,2ca8cb8,both,mutants,,,,,,,,"same copy: top mutants 28 of 30, control 15 of 20; engine 25 of 30, control 17 of 20; not project figures"
scratch_4,2026-12-22,28357a9,both,coverage and mutants,,,,,,,,"same copy: top lines 99.55%, branches 99.46%, mutants 28 of 30, control 15 of 20; engine lines 99.48%, branches 99.38%, mutants 26 of 30, control 17 of 20; not project figures"
bench_2,2026-12-22,28357a9,blackfish_tf,RTL bench,,,,,,,,"signoff --only lock,design,bench: 13 of 15 items; reset, backpressure and control pass; latency fails (one refit 739 cycles, two refits 906) and degenerate fails on the wide set (tan(lambda) and z0); bench_cycles_per_candidate 182"
bench_3,2026-12-22,28357a9,fit_engine,RTL bench,,,,,,,,"signoff --only lock,design,bench with ten runs in place: 12 of 13 items; degenerate fails on the wide set"
etime_0,2026-12-22,ddd91a8,fit_engine,global place and repair_design,-8.574,-13274.45,-0.593,,,,,"timing loop baseline: 65,015 cells without buffers, 5,953 flops; worst u_moments/phase into the pool's first stage; see engine_timing.rst"
etime_noabc,2026-12-22,ddd91a8,fit_engine,global place and repair_design,-8.543,-13622.54,-0.646,,,,,"experiment: SYNTH_ARGS=-noabc on the command line, no gain"
etime_1,2026-12-22,6237259,fit_engine,global place and repair_design,-8.149,-12934.44,-0.623,,,,,"Booth pool (5,820 cells), registered pool select, residual plane sum split; 6,052 flops; worst the scalar accumulation select"
etime_2,2026-12-22,6237259+,fit_engine,global place and repair_design,-11.137,-10497.45,-0.575,,,,,"failed: program ROM read from the held address puts the ROM behind the stall (-11.14 ns on u_line/phase to issue_word); working tree, taken back before 2d0d4fa"
etime_2rt,2026-12-22,6237259+,fit_engine,etime_2 and repair_timing -setup,-4.778,-6734.65,-0.575,,,,,"experiment: two passes of setup repair on the etime_2 database (232 buffers, 1168 cells resized)"
etime_3,2026-12-22,2d0d4fa-,fit_engine,global place and repair_design,-7.035,-9718.64,-0.627,,,,,"2d0d4fa without the one-hot ALU select and bank gating; worst the ALU write enable"
etime_4,2026-12-22,2d0d4fa,fit_engine,global place and repair_design,-6.752,-9708.85,-0.647,,,,,"worst the ALU right shift's single sign copy (503 endpoints)"
etime_5,2026-12-22,9beb8f0,fit_engine,global place and repair_design,-7.958,-9956.12,-0.645,,,,,"61,632 cells without buffers, 6,207 flops; worst u_line/phase through the scalar stall to issue_word"
etime_5p,2026-12-22,9beb8f0,fit_engine,detailed place,-7.706,-9707.93,-0.643,,,,,"make engine-place NUM_CORES=3; against engine_place_3 (-9.855, -14316.97); stall path from line_fit worst, ALU shift -6.08 ns"
etime_6,2026-12-22,493389f,fit_engine,global place and repair_design,-8.192,-9445.68,-0.640,,,,,"program word in twelve slices; worst u_line/phase through the stall to fetch_pc and the pending counts"
etime_7p,2026-12-22,0e0b8d3,fit_engine,detailed place,-5.889,-9058.75,-0.613,,,,,"make engine-place NUM_CORES=3; 61,745 cells without buffers, 6,229 flops; worst u_scalar/shift_a to register_q (801 endpoints), stall path -5.50 ns"
etime_8p,2026-12-22,9c8d090,fit_engine,detailed place,-6.073,-7892.55,-0.611,,,,,"make engine-place NUM_CORES=3; 62,218 cells without buffers, 6,258 flops, 2,995 violating endpoints; worst u_line/phase through the scalar stall to fetch_pc, ALU shift -5.32 ns"
etime_9p,2026-12-22,15c04e7,fit_engine,detailed place,-8.356,-8173.81,-0.639,,,,,"make engine-place NUM_CORES=3; 62,417 cells without buffers, 6,299 flops, 3,213 violating endpoints (633 starting in u_line, -2,131 ns); worst u_line/phase through the scalar stall; -4.96 ns on paths starting elsewhere"
int_cts_1,2026-12-22,0153f99,fit_engine,clock tree,-5.10,-21318.99,0.02,,,,,"schedule, top and first engine timing changes merged; flow of fcf0785; setup WNS and TNS with the tree after the bounded repair"
int_grt_1,2026-12-22,0153f99,fit_engine,global route (failed),,,,1676,,,,"GRT-0116 with 1,052 of the overflow on Metal5 and 321 on Metal3, in the scalar unit's area; the same flow routed ddd91a8 without overflow"
int_cts_2,2026-12-22,b24f8c1,fit_engine,clock tree,-4.14,-19673.61,0.02,,,,,"all engine timing changes merged (15c04e7) on 0153f99"
int_grt_2,2026-12-22,b24f8c1,fit_engine,global route (failed),,,,181,,,,"GRT-0116, overflow 127 on Metal5, 49 on Metal3; not taken further in this pass"
checks_2,2026-12-22,25d7be8,both,engine placed; top clock tree,,,,,,,,"set A (engine 3_place at ddd91a8, top 4_cts at f9913bc): check_scan_shift PASS, 4 engine and 20 top chains, 64 bits each out after exactly their length"
checks_3,2026-12-22,97249ef,both,engine placed; top clock tree,-14.903,-115089.46,-0.505,,,,,"set A: check_flat_timing FAIL, func at the aged slow corner; engine without clock tree, clocks ideal"
checks_4,2026-12-22,8a70456,both,clock tree,,,,,,,,"set B (engine 4_cts at 3ecd37c, top 4_cts at f9913bc): check_clock_tree FAIL, skew 2.803 ns, insertion delay 5.779 ns at the aged slow corner"
checks_5,2026-12-22,8a70456,both,clock tree,-7.114,-33728.51,-1.741,,,,,"set B: check_flat_timing FAIL, func at the aged slow corner; worst boundary paths fit_valid to the dispatcher's counters (setup -1.198 ns) and the write bus into the engine's port registers (hold -1.741 ns)"
checks_6,2026-12-22,3bbb978,both,clock tree,,,,,,,,"set B: check_power_ratio PASS, idle 16.003 mW against full load 368.352 mW of standard cells at typ_1p20V_25C (4.3%, limit 15%); bench and vectors of ddd91a8; activity of all 1102415 pins read"
checks_7,2026-12-22,d7916fd,both,engine routed; top clock tree,,,,,,,,"set C (engine 6_final at fcf0785, top 4_cts): check_scan_shift PASS on the routed engine, 24 chains"
checks_8,2026-12-22,d7916fd,both,engine routed; top clock tree,,,,,,,,"set C: check_clock_tree FAIL, skew 2.855 ns, insertion delay 5.833 ns (aged slow); top registers 2.659 to 3.859 ns, engine registers 4.756 to 5.514 ns"
checks_9,2026-12-22,e98d994,both,routed,,,,,,,,"set D (engine 6_final at fcf0785, top 6_final at fff9c7a): check_clock_trunk FAIL, engine clk on Metal2 and Metal3 only, 16 of 20 top trunk nets with shapes off Metal5 and TopMetal1 beyond pin access"
checks_10,2026-12-22,d7916fd,both,bad inputs,,,,,,,,"check_scan_shift, check_clock_tree and check_clock_trunk each FAIL on their bad input as intended; check_power_ratio's bad input not run"
wide_1,2026-12-22,e121db4,fit_engine,RTL bench,,,,,,,,"signoff --only lock,design,bench with ten runs in place: 13 of 13 items; degenerate passes with the wide set after KC is limited to 16 bits for the sweep (failed at bench_3)"
wide_2,2026-12-22,e121db4,blackfish_tf,RTL bench,,,,,,,,"signoff --only lock,design,bench: 14 of 15 items; degenerate passes with the wide set (failed at bench_2); latency still fails on the engine schedule; bench_cycles_per_candidate 128.8"
wide_3,2026-12-22,e121db4,fit_engine,RTL coverage and mutants,,,,,,,,"signoff --only coverage,mutants: lines 99.59%, branches 99.54%, one exclusion matches no point; mutants 25 of 30 against 26, control 18 of 20"
checks_11,2026-12-22,e98d994,both,routed,,,,,,,,"set D: check_scan_shift PASS on both routed levels, 4 engine and 20 top chains"
checks_12,2026-12-22,97249ef,both,bad input,,,,,,,,"check_flat_timing FAIL on u_engine1/clk cut as intended: WNS unchanged at -7.114 ns, 5948 unclocked register pins and 12032 unconstrained endpoints"
engine_signoff_1,2026-12-22,7b265f6,fit_engine,signoff (whole),-6.769,-9942,-0.072,,"M1.b 2716, M1.e 292",1107100,,"the sign-off run of engine_route_2, RTL ddd91a8, flow fcf0785; SIGNOFF FAIL: 13 checks pass; mutants 19 of 30; size 64,975 cells; final netlist unreadable for equiv, rtl, structure, crossings, power, ir and gatesim (a clock balance buffer and its net share a name); 3 nets without parasitics; 4,222 slew pins over; LVS 1,032 faults at the SRAM edges; record has no row"
engine_route_1,2026-12-22,3ecd37c,fit_engine,global route (failed),,,,3468,,,,"adjustments 0.65, 0.5 and 0.15: GRT-0116 after 30 extra iterations; 1,870 of the overflow in the scalar unit's band at x 400 to 900 um"
engine_route_2,2026-12-22,fcf0785,fit_engine,GDS and sign-off,-6.769,-9942,-0.072,0,3008,1107063,61.7%,"signoff FAIL; trunk on Metal3 only; Metal1 rails across the memories (LVS 1032 faults, DRC M1.b and M1.e); cell and net names collide in the final netlist"
engine_route_4,2026-12-22,1b7c099,fit_engine,GDS and sign-off,-6.807,-9695,0.089,0,0,1108642,61.8%,"signoff FAIL on slack (setup), electrical, size, mutants; 23 checks pass incl. DRC, LVS, routing, antenna, hold; skew 0.427 ns, latency 2.39 ns, 87.3 mW; trunk 22.1 um on Metal5"
top_place_2,2026-12-22,ddd91a8,blackfish_tf,detailed place,-0.065,-0.23,-0.589,,,,,"with the uncommitted removal of chained rebuffer cells in place_repair.tcl: none found; engine views from the engine's placed database at 5ecd386; ideal clocks"
top_place_3,2026-12-22,ddd91a8,blackfish_tf,detailed place,-0.065,-0.23,-0.589,,,,,"without the removal: the same figures, so the change was dropped"
top_cts_1,2026-12-22,f9913bc,blackfish_tf,clock tree,-0.620,-56.74,0.120,,,,,"aged corner alone with placement parasitics; hold repaired one corner a session; hold repair with both corners in one session had given -5.03 ns of setup"
top_grt_1,2026-12-22,f9913bc,blackfish_tf,global route (stopped),,,,not converged after 45 min,,,,"layer adjustments 0.35/0.3/0.15; congestion in the middle of the spine"
top_grt_probe_1,2026-12-22,f9913bc,blackfish_tf,global route of the placed top,,,,2351,,,,"adjustments 0.35/0.3/0.15, 10 congestion iterations; Metal3 831, Metal5 1312"
top_grt_probe_2,2026-12-22,f9913bc,blackfish_tf,global route of the placed top,,,,57,,,,"adjustments 0.3/0.1/0.05, 10 congestion iterations"
top_grt_2,2026-12-22,fff9c7a,blackfish_tf,global route,,,,954,,,,"after the tree; R6 report: spine middle 712, west port gap 3 (TopMetal1), channels 0; 936 diodes at the engines' edges and 396 from antenna repair"
top_route_1,2026-12-22,fff9c7a,blackfish_tf,detailed route (stopped),,,,954,3759,,,"stopped after 7 of 64 iterations and 56 minutes (25558 violations after the first)"
top_route_2,2026-12-22,fff9c7a,blackfish_tf,GDS (engines empty),,,,954,5179,,,"detailed route ended after 3 iterations (ROUTE_ITERATIONS=3, 26 min); 65 nets break an antenna rule after it; fill and final report in 2 min"
signoff_top_1,2026-12-22,fff9c7a,blackfish_tf,signoff (stopped),,,,,,,,"on top_route_2: rtl, structure, crossings, equiv, power and ir could not read the netlist (a clock buffer and its net had one name); antenna FAIL 65 nets; placement, size, design PASS; stopped to rebuild"
top_route_3,2026-12-22,046f27b,blackfish_tf,detailed route (stopped),,,,,9005,,,"balancing in the aged session, nets renamed; stopped after 2 iterations when the routed engine's views appeared"
top_grt_3,2026-12-22,6fa5ebb,blackfish_tf,global route,,,,799,,,,"on the routed engine's views (engine latency 1.74 ns); R6 report: spine middle 561, west port gap 10, east port gap 1, channels 0; 938 diodes at the engines' edges"
top_route_4,2026-12-22,6fa5ebb,blackfish_tf,GDS,-2.924,-520.2,-0.210,799,5310,,,"detailed route ended after 3 passes; engine GDS merged; timing figures from signoff_top_2 at slow_1p08V_125C_aged"
signoff_top_2,2026-12-22,6fa5ebb,blackfish_tf,signoff,-2.924,-520.2,-0.210,799,5310,265690,,"SIGNOFF FAIL in 92 min: 16 checks pass (placement, grid, ir, power 22.36 mW, clocks, sdc, macros, equiv, rtl); fail coverage, mutants, gatesim, structure, crossings, routing, antenna, drc (deck killed), lvs, slack, electrical, levels, goals, record; 0 of 14,949 signal nets open"
sched_10,2026-12-22,c95d220,fit_engine,model schedule and RTL cycle check,,,,,,,,"one refit 507 (515 at 3e59147) against 360, two refits 640 + 14 (654) against 560; final block from the residual pass to the fit pulse with the drop branch inside; 91 port-register pairs; 16 of 16 sets in both engine runs, tests/top/run.sh BENCH PASS"
sched_11,2026-12-22,0e6ca99,fit_engine,model schedule and RTL cycle check,,,,,,,,"one refit 494, two refits 626 + 14 (640); moment pass two hits every five cycles, drop pass 13 cycles; 16 of 16 sets in both engine runs, tests/top/run.sh BENCH PASS"
sched_12,2026-12-22,3099632,fit_engine,model schedule and RTL cycle check,,,,,,,,"one refit 491, two refits 620 + 14 (634); drop pass started by the sequencer from the registered drop decision, no RUND word; 16 of 16 sets in both engine runs, tests/top/run.sh BENCH PASS"
sched_13,2026-12-22,77b3cc6,fit_engine,model schedule and RTL cycle check,,,,,,,,"one refit 478, two refits 613 + 14 (627); residual pass four hits every six cycles with one cycle a period left to the scalar unit; 16 of 16 sets in both engine runs, tests/top/run.sh BENCH PASS"
sched_14,2026-12-22,7c74c0c,fit_engine,model schedule and RTL cycle check,,,,,,,,"one refit 476, two refits 611 + 14 (625) against 560; no flag between the drop decision and its branch; 173 words, 93 port-register pairs; 16 of 16 sets in both engine runs, tests/top/run.sh BENCH PASS"
sched_15,2026-12-22,3099632,fit_engine,detailed place,-6.501,-9816.97,-0.622,,,,,"make engine-place NUM_CORES=2 and report_placed_timing.tcl on 3_place.odb; 64,105 cells without buffers and ties, 6,448 flops; no violating path starts in u_line (-8.36 ns at etime_9p); u_moments/step to the scalar stall -4.40 ns and take_b to sum_rr -4.16 ns, both changed at 63d281f"
sched_16,2026-12-22,63d281f,blackfish_tf,RTL bench,,,,,,,,"signoff --only lock,design,bench: 14 of 15 items; latency_cycles 622 (659 at sched_9) against 560, one refit 487 (526) against 374, bench_cycles_per_candidate 119 (128.8); latency run fails on the one-refit limit"
checks_13,2026-12-22,08e5d0f,both,bad input,,,,,,,,"check_power_ratio FAIL on engine_gates_forced_open as intended: idle 84.7% of full load against 15% (set B clock-tree databases, engine gates tied open)"
sched_17,2026-12-22,884e6a2,fit_engine,model schedule and RTL cycle check,,,,,,,,"one refit 474, two refits 605 + 14 (619) against 560, no refit 343; the residual pass's last group takes its chi-square lanes four cycles sooner; 170 words; 16 of 16 sets in both engine runs, tests/top/run.sh BENCH PASS"
sched_17p,2026-12-22,63d281f,fit_engine,detailed place,-5.238,-8502.48,-0.646,,,,,"make engine-place NUM_CORES=2 and report_placed_timing.tcl; 72,810 cells with buffers, 6,622 flops; no path from u_line or u_moments into the scalar unit; residual pair_sum -3.96 ns and u_operands/extent into residual_1 -3.21 ns, both changed at edfa077"
sched_18,2026-12-22,edfa077,fit_engine,detailed place,-5.948,-7700.18,-0.602,,,,,"make engine-place NUM_CORES=2 and report_placed_timing.tcl; 65,985 cells without buffers and ties, 6,661 flops; worst u_scalar -> u_scalar; u_residual -> u_residual -1.96 ns; no violating path starts in u_line"
sched_19,2026-12-22,0ce2207,blackfish_tf,RTL bench,,,,,,,,"signoff --only lock,design,bench: 14 of 15 items; latency_cycles 616 (659 at sched_9) against 560, one refit 485 (526) against 374, bench_cycles_per_candidate 118.5 (128.8); latency run fails on the one-refit limit"
sched_20,2026-12-22,5aa0d01,fit_engine,model schedule and RTL cycle check,,,,,,,,"one refit 467, two refits 598 + 14 (612) against 560, no refit 336; two product instructions share a bundle where lanes, groups and ports fit; 173 words, 90 port-register pairs; 16 of 16 sets in both engine runs, tests/top/run.sh BENCH PASS"
sched_21,2026-12-22,5aa0d01,blackfish_tf,RTL bench,,,,,,,,"signoff --only lock,design,bench: 14 of 15 items; latency_cycles 609 (659 at sched_9) against 560, one refit 478 (526) against 374, bench_cycles_per_candidate 116.8 (128.8); latency run fails on the one-refit limit"
sched_22,2026-12-22,c869c53,fit_engine,detailed place,-5.674,-8112.31,-0.623,,,,,"make engine-place NUM_CORES=2 and report_placed_timing.tcl; worst u_scalar -> u_scalar; no violating path from u_line or u_moments into the scalar unit; u_residual/pair_sum -4.02 ns (last adder a ripple chain)"
sched_23,2026-12-22,533e423,blackfish_tf,RTL bench,,,,,,,,"signoff --only lock,design,bench on the last RTL of this work (83afb35): 14 of 15 items; latency_cycles 609, one refit 478, bench_cycles_per_candidate 116.8, as sched_21; latency run fails on the one-refit limit"
trtl_17,2026-12-22,4941819,blackfish_tf,early,,,,,,,,"make early-top on the top netlist whose engine black box is its port list alone (no parameter strip): PARTIAL with sdc 22, constrained 19 and exceptions 3 items passed, 6,778 timed endpoints; netlist identical to the stripped one"
trtl_18,2026-12-22,6a58eb8,blackfish_tf,signoff (structure),,,,,,,,"signoff --only structure on the routed database of signoff_top_2 with the [[allow]] entries: PASS 7 of 7 items, 2 constant outputs and 28 unread inputs listed (axi_wdata[31:16], axi_wstrb[3:2], hit_data[111:102]); 8 s"
trtl_19,2026-12-23,08e5d0f,blackfish_tf,detailed place,0.009,0.00,-0.521,,,,52.0%,"baseline on the routed engine's views (those of signoff_top_2); before repair 60 endpoints failed (-0.882 ns, u_engine1/rst_n); own worst head_after to head_present 0.009 ns, res_data 0.125 ns; 80 endpoints below 0.5 ns, 247 below 1.0 ns; 8703 own cells; 1953 flops in 4 chains of 489"
trtl_20,2026-12-23,6a58eb8,blackfish_tf,detailed place,0.058,0.00,-0.499,,,,52.0%,"working tree: one-hot row and column lookup of the present bit, credits from tag_release, side selects with enable from the arbiter, eight res_data read position copies; before repair 154 endpoints (-1.603 ns, u_rob3 B_MEN through read); 12 below 0.5 ns, 235 below 1.0 ns; 8455 cells; 1996 flops"
trtl_21,2026-12-23,6a58eb8,blackfish_tf,detailed place,-0.018,-0.02,-0.484,,,,52.0%,"working tree as trtl_20 with memory read enables from head_present, side registers loaded every edge, four res_data copies, ingress head one-hot; before repair 3 endpoints (-0.795 ns); after repair side select to side_fit -0.018 ns; 55 below 0.5 ns, 285 below 1.0 ns; 8234 cells"
trtl_22,2026-12-23,6a58eb8,blackfish_tf,detailed place,0.002,0.00,-0.491,,,,52.0%,"working tree with side selects from the side's own requests and the read tag cleared a cycle later; synthesis had merged the side select copies (an unpacked array) and head_present into a read enable copy; before repair 10 endpoints (-0.255 ns); 40 below 0.5 ns, 215 below 1.0 ns"
trtl_23,2026-12-23,6a58eb8,blackfish_tf,detailed place,0.025,0.00,-0.506,,,,52.0%,"as trtl_22 with six kept side select copies and head_present kept apart; before repair 5 endpoints (-0.662 ns, engine rst_n); own worst fit_valid of u_engine0 to the side selects 0.025 ns; 23 below 0.5 ns, 204 below 1.0 ns; 8360 cells; 2009 flops"
trtl_24,2026-12-23,6a58eb8,blackfish_tf,detailed place,0.027,0.00,-0.507,,,,52.0%,"working tree with the side select decoded from hold_valid and last_grant without copies: before repair 56 endpoints (-2.024 ns, hold_valid to side_fit across the spine); 54 below 0.5 ns, 219 below 1.0 ns; dropped"
trtl_25,2026-12-23,6a58eb8,blackfish_tf,detailed place,0.089,0.00,-0.534,,,,52.0%,"working tree with kept copies of the request and order flags per fit memory slice: before repair 1 endpoint (-0.987 ns, u_engine3/rst_n); own worst res_data[84] 0.124 ns, where one read position copy served bits of u_rob2 and u_rob3; 33 below 0.5 ns, 228 below 1.0 ns; 2019 flops"
trtl_26,2026-12-23,8e97f41,blackfish_tf,detailed place,0.122,0.00,-0.548,,,,52.0%,"res_data slices follow the memories: before repair 3 endpoints (-1.294 ns), on 3_4_place_resized.odb only the rst_n pins of u_engine3, u_engine1 and u_engine0; own worst res_data 0.198 ns, side select copies to side_fit 0.346 ns; 27 below 0.5 ns, 242 below 1.0 ns; 8266 own cells against 11000; 2019 flops in 4 chains of 505, 505, 505, 504"
trtl_27,2026-12-23,8e97f41,blackfish_tf,RTL bench,,,,,,,,"signoff --only lock,design,bench: 14 of 15, only test=latency fails (659 cycles); every run log the same as at 08e5d0f apart from simulator times; bench_cycles_per_candidate 128.8; tests/top/run.sh 6 of 6 with the same logs; reset_xcheck passes and fails with the result-valid fault patch applied to a copy; make early-top passes (7006 timed endpoints)"
trtl_28,2026-12-23,8e97f41,blackfish_tf,signoff (structure),,,,,,,,"signoff --only structure with the placed database of trtl_26 copied in as the final one and removed after: PASS 7 of 7, the same 2 constant outputs and 28 unread inputs listed and every [[allow]] name matched"
trtl_29,2026-12-23,8e97f41,blackfish_tf,signoff (gatesim),,,,,,,,"signoff --only gatesim on the top synthesis of trtl_26 and its placed database copied in as the final one: 4 of 24 items pass (reset and backpressure); latency fails from every start; nine other runs fail from seed3 with a wrong fit; the synthesis of 08e5d0f gives the same logs; the RTL bench with random initial values fails gaps only with seed 3 of seeds 1 to 8, and a bound monitor shows the same write bus into u_engine3 for seeds 1 and 3 but a different fit for tag 02"
sched_24,2026-12-22,1cee4ce,blackfish_tf,RTL bench,,,,,,,,"signoff --only lock,design,bench after main (top RTL of trtl) was merged: 14 of 15 items; latency_cycles 609, one refit 478, bench_cycles_per_candidate 116.8, as sched_21 and sched_23; tests/engine/run.sh and EXTRA=+serial 16 of 16, tests/top/run.sh BENCH PASS"
etime_10,2026-12-22,08e5d0f,fit_engine,global place and repair_design,-5.706,-8290.81,-0.643,,,,,"baseline on the merged RTL: 62,516 cells without buffers, 6,370 flops, 3,130 violating endpoints; worst u_scalar/alu_a to the registers through a ripple adder; see engine_timing.rst"
etime_11,2026-12-22,08e5d0f+,fit_engine,global place and repair_design,-7.936,-9399.62,-0.621,,,,,"failed: prefix adders written as functions came out of the mapper as ripple chains, and prefix compares in the power iteration added fanout (u_scalar/fields to select_value -7.94 ns); working tree, replaced before 361c7fa"
etime_12,2026-12-22,361c7fa-,fit_engine,global place and repair_design,-5.563,-8201.93,-0.635,,,,,"361c7fa without the decoded read selects and the inverted adder operand: 63,660 cells, 6,126 flops, 2,927 violating endpoints; worst the scoreboard into fetch_pc"
etime_13,2026-12-22,361c7fa,fit_engine,global place and repair_design,-6.158,-6346.87,-0.631,,,,,"64,198 cells, 6,288 flops, 2,902 violating endpoints; read paths into alu_a within 0.1 ns; worst u_moments pool_busy_ahead through the stall into the pending counts"
etime_14,2026-12-22,361c7fa+,fit_engine,global place and repair_design,-8.024,-6634.80,-0.633,,,,,"working tree: pending counts a cycle late, stall held part kept apart; worst u_pool/product to u_residual/worst (-8.02 ns, -4.12 ns at etime_16); scalar worst the scoreboard from the issued flag -6.70 ns"
etime_15,2026-12-22,361c7fa+,fit_engine,global place and repair_design,-6.058,-5355.17,-0.638,,,,,"working tree: decoded destinations for the scoreboard, smaller load slices, entry select per quarter, bit length of NORM by nibbles; 64,993 cells, 6,376 flops, 2,795 violating endpoints; worst program ROM to the read selects"
etime_16,2026-12-22,361c7fa+,fit_engine,global place and repair_design,-6.065,-5888.54,-0.614,,,,,"working tree: read addresses predecoded, table indices of the function unit registered at issue, which synthesis turned into registers behind the tables on the issue path (-6.06 ns), so that change was taken back; 3,056 violating endpoints"
etime_17,2026-12-22,361c7fa+,fit_engine,global place and repair_design,-7.671,-6117.01,-0.639,,,,,"working tree as etime_16 with the function unit as at 361c7fa and the group writes decoded a stage ahead: 63,904 cells, 6,423 flops, 2,797 violating endpoints; worst the scoreboard (3.6 ns of repeated wire between the pending counts and the stall) into fetch_pc"
bench_4,2026-12-22,08e5d0f,fit_engine,RTL mutants,,,,,,,,"signoff --only lock,design,bench,mutants: mutants 25 of 30 against 26, control 18 of 20; survivors 5 and 18 in hit_operands, 28, 29, 31 and 109 in the scalar unit, 93 in the moment pass"
bench_5,2026-12-22,50d739a,fit_engine,RTL mutants,,,,,,,,"working tree that became 50d739a, with the near-limit and clipped-weight candidates and the fit time check of test=gaps: mutants 27 of 30, control 18 of 20; survivors 28, 29, 31, 93, 109"
bench_faults_2,2026-12-22,50d739a,blackfish_tf,RTL bench,,,,,,,,"bad input on a copy of tests/cases: one fit time of mixed.cycles.txt raised by one fails test=gaps with 3 misses as intended"
bench_6,2026-12-22,014602e,fit_engine,RTL coverage and mutants,,,,,,,,"signoff --only lock,design,bench,coverage,mutants (the CI step): 10 runs pass, lines 99.59% (1707 of 1714), branches 99.54% (868 of 872), mutants 27 of 30, control 18 of 20; top share of latency 11 cycles"
bench_7,2026-12-22,8c2cc5f,blackfish_tf,RTL bench from random starts,,,,,,,,"own Verilator builds: the bench of 6fa5ebb fails test=aclken from +verilator+seed+3 with the two misses of signoff_top_2; at 08e5d0f workload and aclken fail their first result from seed 3 with random values (resets low from time zero); at 8c2cc5f every run but latency passes from seeds 1 to 3, ones and no seed, and workload, aclken, gaps from seeds 4 to 12"
bench_8,2026-12-22,9628cb9,blackfish_tf,gate-level simulation,,,,,,,,"signoff --only gatesim on the netlists of signoff_top_2 with the engines as RTL: 22 of 24 items; aclken, reset, backpressure and control pass from every start; latency fails on both as on RTL (526 and 659 cycles)"
bench_9,2026-12-23,9628cb9,blackfish_tf,RTL bench,,,,,,,,"signoff --only lock,design,bench: 14 of 15 items; latency fails at 526 cycles with one refit and 659 with two; bench_cycles_per_candidate 128.8; runs take 8.9 s together"
scratch_5,2026-12-23,9628cb9,blackfish_tf,coverage and mutants,,,,,,,,"copy without the latency run: lines 99.45% (1995 of 2006), branches 99.40% (987 of 993), mutants 25 of 30 against 26, control 18 of 20; survivors in RESULTS_OUT's upper half (2), a scalar read port, the iterate bit length, the arcsine index limit; not project figures"
bench_10,2026-12-23,d7a380a,blackfish_tf,gate-level simulation,,,,,,,,"signoff --only gatesim on a copy with the netlists of trtl_29 (synthesis of trtl_26 and its placed database, RTL 8e97f41): 22 of 24 items; every run but latency passes from seed1, seed2, seed3 and ones on both, where trtl_29 failed nine runs from seed3 with the older testbench"
bench_11,2026-12-23,d7a380a,blackfish_tf,RTL bench,,,,,,,,"signoff --only lock,design,bench after the merge of the top's margin work (RTL 8e97f41): 14 of 15 items, latency fails at 526 and 659 cycles; top share of latency 11 cycles; bench_cycles_per_candidate 128.8"
scratch_6,2026-12-23,d05922c,blackfish_tf,coverage and mutants,,,,,,,,"copy without the latency run and with every configuration set of the degenerate run sent to every engine: mutants 25 of 30 with the same survivors as scratch_5, so the change was dropped; not project figures"
engine_route_5,2026-12-22,08e5d0f+,fit_engine,global route (trial),,,,0,,,,"global route alone on the database of int_cts_2 with adjustments 0.35, 0.2, 0.15 and 0 on Metal2 to Metal5: no overflow after 4 extra iterations, Metal3 62.3% and Metal5 32.0% used; chosen"
engine_route_6,2026-12-22,08e5d0f+,fit_engine,global route (trial),,,,0,,,,"as engine_route_5 with Metal3 at 0.3: no overflow after 12 extra iterations, Metal3 65.1% and Metal5 37.8% used"
engine_route_7,2026-12-23,13d92ec+,fit_engine,global route (stopped),,,,,,,,"hold repair on global-route parasitics after the electrical steps: stopped after 13 minutes with five buffers placed, each buffer rerouting the congested nets"
engine_route_8,2026-12-23,95d2b19,fit_engine,global route,-3.72,,-0.03,0,,,,"RTL e121db4: after the tree -3.93 ns (TNS -16,038 ns) and +0.10 ns hold with 385 hold buffers; at global route 30 memory outputs buffered, scan_out ports buffered, 36 slew misses left after hold repair; later stages not recorded"
eviews_1,2026-12-23,616ee2b+,fit_engine,views (test),,,,,,,,"aged slow view of the placed engine of engine_route_9 (3_place.odb, placement parasitics), one session each: with test_mode free rst_n has a rising setup of 6.162 ns and test_mode 7.341 ns; with test_mode held at 0 rst_n has 0.841 ns and test_mode no arc; scan_en (5.858 ns) and scan_in (0.313 to 0.752 ns) keep their setup and hold arcs, scan_out its clock-to-output (0.774 to 0.976 ns)"
engine_route_9,2026-12-23,616ee2b,fit_engine,detailed route (not ended),-3.07,-14460.8,-0.02,0,,,,"first full pass on the current RTL from a clean build: 74,148 cells from synthesis, 6,646 flops, 11,139 buffers at placement; after the tree -4.13 ns (TNS -23,531 ns), hold +0.09 ns; global route without overflow, 11 slew misses after hold repair (TNS is the bounded repair's, before the electrical steps); router violations 59,327, 33,708, 31,538 and 4,226 after iterations 0 to 3, mostly Metal2, left running in iteration 4; no GDS, sign-off or routed views in this pass"
eng_checks_1,2026-12-23,616ee2b,fit_engine,global route (own checks),,,,,,,,"make check-engine STAGE=5_1_grt: check_constraints func and shift PASS (16,724 and 16,731 endpoints); check_macros_supplies FAIL with 6,020 errors, the supply pins of repair buffers that the flow connects only in its final report step; check_floorplan_scan, run alone, FAIL on utilization (56.3% of the outline against 54%, also at global placement) and pool (centre at y 908 um, band 141 to 865 um), chains OPEN on length only (1,662, 1,661, 1,662, 1,661) once the check follows the hold delay cells that repair put on scan_in; before that it read every chain as broken"
