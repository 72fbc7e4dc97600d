run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,record
synth-1,synthesis,-443,,,,,20118.2,82576,synth_reset_bypass.rst
synth-2,synthesis,+5,,,,,20057.0,82298,synth_reset_bypass.rst
place-1,global placement (stitch stopped),,,,,,20209.2,,scan_chain_length.rst
place-2,placement,+17.2,0,-1.75,0.097,,22469,92474,scan_chain_length.rst
grid-1,power grid (no M7 straps),,,,,,,,power_grid_stack.rst
grid-2,power grid (M7 straps),,,,,,,,power_grid_stack.rst
early-1,placement (sign-off early),,,,,,,,early_exception_reasons.rst
place-3,placement,+21.7,0,-1.34,0.096,,22381,87512,placed_design_checks.rst
early-2,placement (sign-off early),,,,,,,,early_exception_reasons.rst
cts-1,clock tree,+39.0,,-11.1,,,,,clock_tree_first.rst
cts-2,clock tree,+0.4,0,+0.6,,,,,clock_tree_first.rst
cts-3,clock tree,+2.2,0,+5.2,,,,,clock_tree_first.rst
cts-4,clock tree,+7.9,0,+5.2,,,23344,95540,clock_tree_first.rst
place-4,placement,+27.4,0,-1.20,0.096,,,89670,clock_tree_first.rst
cts-5,clock tree,+4.0,0,+5.3,,,,,clock_tree_first.rst
cts-6,clock tree,+1.2,0,+5.7,,,23636,96858,clock_tree_first.rst
cts-7,clock tree,+8.7,0,+5.6,,,23515,95107,clock_tree_first.rst
early-3,placement (sign-off early),,,,,,,,early_exception_reasons.rst
xing-1,clock tree (sign-off crossings),,,,,,,,crossings_entries.rst
xing-2,clock tree (sign-off crossings),,,,,,,,crossings_entries.rst
synth-3,synthesis,+1,,,,,20203.2,80535,placed_design_checks.rst
place-5,placement,+10.8,0,-0.80,0.098,,,88333,placed_design_checks.rst
cts-8,clock tree,+33.2,0,+5.1,,,23507,94431,clock_tree_first.rst
synth-4,synthesis (no inferred gating),+1,,,,,20384.3,82182,clock_gating_size.rst
synth-5,synthesis (gating 8 to 32 bits),+3,,,,,20117.6,80224,clock_gating_size.rst
synth-6,synthesis (gating 4 to 32 bits),+1,,,,,20108.7,80358,clock_gating_size.rst
synth-7,synthesis (24 tracker entries),+6,,,,,19173.8,72212,clock_gating_size.rst
synth-8,synthesis,+6,,,,,20116.2,80118,routed_first.rst
place-6,placement,,,,,,,87499,routed_first.rst
cts-9,clock tree,+23.0,0,+5.3,,,,97708,routed_first.rst
grt-1,global route (platform reserves),+38.0,0,+7.7,93 edges,,,,routed_first.rst
grt-2,global route (M4 to M7 reserves 0.10 / M6 0),+29.7,0,+8.1,0,,,99027,routed_first.rst
route-1,detailed route,,,,,0,24091,,routed_first.rst
eco-1,routed ECO (extracted),+29.7,0,+5.5,,0,,99555,routed_first.rst
route-2,routed ECO (rebuild of 750982f),+29.7,0,+5.5,0,0,,99555,signoff_first.rst
signoff-1,sign-off (whole),-3921.7,,-65.0,,0,,,signoff_first.rst
synth-9,synthesis,+6,,,,,20114.4,80176,signoff_first.rst
route-3,routed ECO,+49.3,0,+6.5,0,0,,99152,signoff_first.rst
signoff-2,sign-off (whole),+66.0,0,+6.4,,0,16513,,signoff_first.rst
exp-1,routed ECO (grid at 10.8 um),+27.4,0,+6.5,0,0,,,power_grid_stack.rst
synth-10,synthesis (33 tracker entries),+4,,,,,20290.3,81460,tracker_entries_33.rst
exp-2,routed ECO (33 entries),+25.5,0,+5.7,0,0,,,tracker_entries_33.rst
route-4,routed ECO,+16.6,0,+7.6,0,0,,,signoff_first.rst
route-5,routed ECO (clean checkout of 915d542),+16.6,0,+7.6,0,0,16515.2,99186,signoff_first.rst
signoff-3,sign-off (whole; make signoff from a clean checkout of 915d542),+38.4,0,+6.8,,0,16515.2,99186,signoff_first.rst
signoff-4,sign-off (function checks on 6b8ffa1's bench; same layout),,,,,,,,signoff_first.rst
synth-11,synthesis (cells grouped by unit for counting),+4,,,,,20290.3,81461,cell_growth.rst
route-6,routed ECO (make final gds of ad0d982; cell kinds and picture),+16.6,0,+7.6,0,0,16515.2,99186,cell_growth.rst
report-1,target report and layout check cases (route-6 layout),,,,,,,,target_report_lanes.rst
signoff-5,sign-off (bench and power with --record on fb7bb2f's layout; make signoff with --record --release refused),,,,,,16515.2,99186,signoff_release.rst
signoff-6,sign-off (whole; release run from a clean clone of 2db4e13; gatesim failed),+38.4,0,+6.8,,0,16515.2,99186,signoff_release.rst
signoff-7,sign-off (record on a clean clone of 5651736 after the READ fix),+40.1,0,+6.9,,,16561.8,99598,signoff_release.rst
signoff-8,sign-off (release run from a clean clone of 7c7ffb6; electrical failed; stopped after 31 minutes),+40.1,0,+6.9,,0,16561.8,99598,signoff_release.rst
route-7,routed ECO (release layout; 5651736 with the port-buffer ECO of f4b9784),+22.8,0,+7.6,0,0,16561.9,99599,signoff_release.rst
signoff-9,sign-off (whole release run from a clean clone of 23bfb75; SIGNOFF PASS under --release),+40.1,0,+6.9,,0,16561.9,99599,signoff_release.rst
audit-1,timing audit of signoff-9's layout and constraints (func SS; the audit's script with a clock reading between phases),,,,,,,,signoff_audit_time.rst
audit-2,timing audit with one crossing bound each way for the four lanes (func SS; as audit-1),,,,,,,,signoff_audit_time.rst
audit-3,searches from 40 inputs before and after the exceptions in five constraint variants side by side,,,,,,,,signoff_audit_time.rst
signoff-10,sign-off (--only slack clocks electrical sdc constrained exceptions --record; 25c1c8a; record unchanged),+40.1,0,+6.9,,,,,signoff_audit_time.rst
signoff-11,sign-off (whole release run from a clean clone of 5912c27; SIGNOFF PASS under --release),+40.1,0,+6.9,,0,16561.9,99599,signoff_audit_time.rst
route-8,routed ECO (make final of 9b57187; release 1.0 layout; cell kinds baseline),+22.8,0,+7.6,0,0,16561.9,99599,cell_growth.rst
hold-1,routed ECO (9b57187 with the hold repair option alone),+46.3,,-2.2,,,,96792,release_1_1.rst
route-9,routed ECO (9b57187 with the hold repair option and the ECO trim),+46.3,,+5.1,,,,95642,release_1_1.rst
route-10,routed ECO (b518f47: hold change and scan order),+37.9,,+4.7,,,16064.6,93924,release_1_1.rst
route-11,routed ECO (37b6454: placement buffering discarded),+17.1,,+5.1,,,16042.4,92718,release_1_1.rst
lanes-1,routed ECO (9b57187 with the lane clocks alone),+28.8,,+5.9,,,,98123,release_1_1.rst
lanes-2,routed ECO (9b57187 with the hold change and the lane clocks),+52.2,,+5.1,,,,94649,release_1_1.rst
int3,routed ECO (37b6454 with the lane clocks),+44.2,,+5.1,,,16007.7,92219,release_1_1.rst
int4,routed ECO (int3 with the transmit scan link buffers),+44.4,,+5.1,,,16055.4,92894,release_1_1.rst
int5,routed ECO (3337af1; the release 1.1 layout),+48.7,,+5.1,0,0,16041.6,92537,release_1_1.rst
signoff-12,sign-off (--record on the int5 layout; every check but goals passed),+39.5,0,+3.1,,0,16041.6,92537,release_1_1.rst
signoff-13,sign-off (whole release run from a clean clone of 8ee5851; SIGNOFF PASS under --release),+39.5,0,+3.1,,0,16041.6,92537,release_1_1.rst
eco-le-1,routed ECO lane_errors (eco.tcl on int5's routed database; flow extraction),+49.1,,+5.1,,,,,release_1_2.rst
signoff-14,sign-off of both configurations side by side (634d4c1; 1.1 SIGNOFF PASS; the ECO's run killed out of memory after 19 checks),+39.5,0,+3.1,,0,16041.6,92537,release_1_2.rst
signoff-15,"ECO configuration: design, bench, coverage, mutants, gatesim and faults (--only; all pass)",,,,,,,,release_1_2.rst
signoff-16,ECO configuration with --record (stopped 79 minutes in; 23 checks passed; func SS setup +61.5),,,+3.1,,,,,release_1_2.rst
signoff-17,"make signoff with --record for the ECO (60df66b; 1.1's run killed out of memory, the ECO SIGNOFF PASS and record renewed)",+39.5,0,+3.1,,0,16086.2,92984,release_1_2.rst
signoff-18,"release run of 1.2 from a clean clone of f7315aa; SIGNOFF PASS under --release for both configurations (the ECO's figures)",+39.5,0,+3.1,,0,16086.2,92984,release_1_2.rst
crossings-lr-1,"sign-off crossings check alone on the synthesized netlist of the first form of the lane_restart fix (done flag gated by the first reset stage); the reset item failed",,,,,,,,release_1_3.rst
crossings-lr-2,"the same check with both stages of the write reset synchronizer cleared asynchronously; the reset item passed, the lane synchronizers failed in shift mode without scan, as before",,,,,,,,release_1_3.rst
model-lr-1,"lane reset model, first form of the fix: fails at every clock ratio (stale write pointer), passes at the design's",,,,,,,,release_1_3.rst
model-lr-2,"lane reset model with the read half's restart: the fix passes at every ratio, every listed variant fails",,,,,,,,release_1_3.rst
model-lr-3,"lane reset model with the current acknowledge check: the fix passes, the held acknowledge variant fails it, the unreset acknowledge variant is equivalent",,,,,,,,release_1_3.rst
eco-lr-1,"ECO lane_restart on 1.2's routed database, first form of the fix (flow extraction; shift SS -39.4 ps, stage stopped)",+48.6,,+5.1,,,,,release_1_3.rst
eco-lr-2,"ECO lane_restart with the read half's restart and the cone's loads behind buffers at the loads (shift SS -23.6 ps, stage stopped)",+48.6,,+5.1,,,,,release_1_3.rst
eco-lr-3,"ECO lane_restart with the buffers at the nets' own nearest pins (shift SS +14.1 ps after one repair buffer; 62 cells added, 8 removed, none moved)",+48.6,,+5.1,,0,,,release_1_3.rst
quick-lr-1,"sign-off frozen and crossings checks alone on eco-lr-3's DEF: frozen 6 of 6, crossings 9 of 9",,,,,,,,release_1_3.rst
bench-lr-1,"sign-off lock, design and bench of 1.3's configuration with 1.2's testbench on the final RTL: 20 of 20, 43 s with an ECO run beside it",,,,,,,,release_1_3.rst
eco-lr-4,"make lane-restart-gds in the project build from the files of this commit: final DEF byte-identical to eco-lr-3's (sha256 2a889127...), GDS written, 6 minutes",+48.6,,+5.1,,0,,,release_1_3.rst
bench-lr-2,"sign-off lock, design and bench of 1.3's configuration with 1.3's testbench patch on the final RTL: 20 of 20; the runs took 49.2 s with other runs beside it (reset_link 3.8 s)",,,,,,,,release_1_3.rst
fault-lr-revert,"bench of 1.3's configuration with the planted fault lane_restart_revert (1.2's lane reset logic): reset_link fails at the 11 ns restart, link not up",,,,,,,,release_1_3.rst
fault-lr-hold,"bench of 1.3's configuration with the planted fault lane_restart_uncorrectable_hold: reset_core fails, LANE_ERRORS reads 0xf0",,,,,,,,release_1_3.rst
own-lr-1,"own steps on eco-lr-4's layout: scan-sim (40 chains, 23,985 flops, lanes 895), handoff read-back in both modes at SS and FF, check-pins of DEF and LEF, target report at SS",,,,,,,,release_1_3.rst
ci-lr-1,".ci/run on a clean clone of e1b6056 with an empty HOME: 1.3's bench 20 of 20 in 38.8 s (1.1's 31.9 s), nothing else running",,,,,,,,release_1_3.rst
signoff-19,"make lane-restart-signoff-run with --record on a957a03 (1.3's configuration, eight threads, 2 h 7 min): SIGNOFF PASS, func SS +61.5 ps, record written; bench 43 s, mutants 27 of 30 and 19 of 20",+38.9,0,+3.1,,0,16093.1,93038,release_1_3.rst
slack-lr-3,"make -j2 lane-restart-slack-moves: endpoints moved by more than 5 ps between 1.2's and 1.3's final DEFs in both modes (runs/slack_moves_1_3.txt)",,,,,,,,release_1_3.rst
faults-lr-1,"signoff run --only faults of 1.3's configuration on 6faa207: 6 of 6, the two new faults for mutants 1 and 104 included",,,,,,,,release_1_3.rst
reports-lr-1,"make lane-restart-reports on 1.3's layout: every row passes but the new flops' insertion at SS, 126.7 to 153.0 ps against 120 (FF 79.0 to 94.1 ps)",,,,,,,,release_1_3.rst
ci-lr-3,".ci/run on a clean clone of ff5a060 with an empty HOME, nothing else running: 7 of 7 steps passed in 27 min 22 s; 1.3's bench 20 of 20 in 43.4 s (1.1's 37.3 s), over the 40 s budget",,,,,,,,release_1_3.rst
eco-lr-5,"ECO lane_restart with the stage's clock siblings (capture_word*): new and replaced flops on the lane's capture leaf and fence, 66 cells added (4 hold buffers, 1 shift repair buffer), 8 removed, none moved; 1.2's final DEF unchanged (make lane-errors-digest)",+49.1,,+5.1,,0,,,release_1_3.rst
reports-lr-2,"make lane-restart-reports on eco-lr-5's layout: every row passes; new flops 87.9 to 92.5 ps at SS (FF 48.5 to 51.3 ps), capture 89.2 to 92.5 ps, spread 2.7 to 2.9 ps",,,,,,,,release_1_3.rst
bench-lr-3,"the sign-off command's bench builds of 1.3's configuration (signoff-19) and of release 1.2's run one after another: 42.6 s and 40.7 s for the twelve runs",,,,,,,,release_1_3.rst
probe-lr-1,"scratch copy of 1.3's testbench with lane phases 0.31/0.54/0.81/1.04 ns: runs 7 to 16% faster; reset_link stays in LINK_ALIGN after the 15 ns restart (design review V5); the project's simulator passes it",,,,,,,,release_1_3.rst
probe-lr-2,"scratch copy of 1.3's testbench with the lanes' idle data held instead of random: no measurable gain",,,,,,,,release_1_3.rst
slack-lr-4,"make -j2 lane-restart-slack-moves on eco-lr-5: 51, 50, 143 and 10 endpoints moved by more than 5 ps in func SS, func FF, shift SS and shift FF (runs/slack_moves_1_3.txt)",,,,,,,,release_1_3.rst
own-lr-2,"own steps on eco-lr-5's layout: check-cases-targets (the late new flop case fails its row as expected), cell-kinds, scan-sim (40 chains, 23,985 flops), reset-check, handoff, check-pins, check-assertions, model, picture (66 cells marked)",,,,,,,,release_1_3.rst
signoff-20,"make lane-restart-signoff-run with --record on 44f9db1 (1.3's configuration with clock siblings, eight threads, 2 h 6 min, 13.1 GB): SIGNOFF PASS, func SS +61.5 ps, worst setup +52.4 ps (shift SS), hold +3.1 ps, record written; bench 46 s, mutants 27 of 30 and 19 of 20, faults 6 of 6",+52.4,,+3.1,,,16093.4,,release_1_3.rst
ci-lr-4,".ci/run on a clean clone of 42f751e with an empty HOME, nothing else running: 7 of 7 steps passed in 25 min 20 s; 1.3's bench 20 of 20 in 44 s (1.1's under 40 s, no note), over the 40 s budget",,,,,,,,release_1_3.rst
eco-pf-1,"ECO stage on 1.3's routed database with the WRITE id mend alone: 82 cells added, 3 removed, 1 min 14 s",,,,,,,,release_1_4.rst
eco-pf-2,"ECO stage on 1.3's routed database with five of the six mends: 673 changed registers, 6,560 cells, 3,212 removed; incremental route overflow 49,603 (185% near the tracker), 195,101 router violations, extraction refused",,,,49603,195101,,,release_1_4.rst
layout-pf-1,"whole flow on the patched copy with the first form of the snoop mend (4 min 31 s): storage crossing into the syndrome stage 8.6 ps inside its 500 ps bound (flow extraction)",+8.6,,+5.1,,0,,,release_1_4.rst
layout-pf-2,"whole flow with the word stage after the pop (4 min 54 s): worst func +41.7 ps (correction stage), storage crossing +53.2 ps",+41.7,,+5.1,,0,,97013,release_1_4.rst
pf-function-2,"signoff run --only lock,design,bench,coverage,mutants on 293fcfe's sources: pass; bench 20 of 20, twelve runs 30.1 s; mutant survivors 1, 11, 107, 109",,,,,,,,release_1_4.rst
signoff-21,"make port-fixes-signoff-run with --record on 293fcfe: slack failed in shift SS (-7.7 ps, lane_reset_n[0] to lane 0's write pointer, 8 endpoints); stopped",,,,,,,,release_1_4.rst
reports-pf-1,"own steps on layout-pf-2: target report missed 1.3's acknowledge flops at SS and the core_clk mean arrival at SS and FF; cell-kinds missed 1.1's placed-cell goal; lane reset model not run (Rumur missing); the rest passed",,,,,,,,release_1_4.rst
cts-pf-1,"probes of layout-pf-2's core_clk tree: levels from the pin, cluster diameter 44 and 48 um (latency not recovered), trunk buffers at BUFx16f (-5.6 ps mean); none kept",,,,,,,,release_1_4.rst
shift-pf-1,"eco/layout_shift.tcl on a copy of layout-pf-2: shift SS -26.1 to +20.2 ps (flow extraction), 4 buffers, func unchanged",,,,,,,,release_1_4.rst
layout-pf-3,"make port-fixes-gds on 3d1e356: layout-pf-2 with the shift pass; shift SS +20.2 ps, func SS +41.7 ps, hold +5.1 ps (flow extraction)",+41.7,,+5.1,,0,,97013,release_1_4.rst
reports-pf-2,"own steps on layout-pf-3: every step passes but the target report, which misses the core_clk mean arrival (297.9 ps SS, 189.3 ps FF), and its bad-input cases (the gray pointer case's message no longer leads the list); 40 chains, 24,047 scan flops",,,,,,,,release_1_4.rst
signoff-22,"make port-fixes-signoff-run with --record on 3d1e356 (eight threads, 81 min 34 s): SIGNOFF PASS, 30 checks; func SS +60.2 ps, worst setup +45.3 ps (shift SS), hold +2.6 ps, power 101.77 mW, IR 2.872 / 2.543 %, faults 10 of 10, mutants 28 of 30 and 20 of 20, bench 25.2 s; record written",+60.2,,+2.6,,0,16476.9,97017,release_1_4.rst
ci-pf-1,".ci/run on a clean clone of fc18bdb under /work with an empty HOME, nothing else running: 7 of 7 steps passed in 12 min 33 s; 1.4's twelve bench runs 26.6 s, 1.1's 22.6 s",,,,,,,,release_1_4.rst
layout-pf-4,"make port-fixes-gds on the amended patch (9 min 7 s): synthesis 83,003 cells; the ECO stage's first repair round rerouted 412 nets and the detailed router gave up with 2 M2 shorts, so extraction refused the database",,,,,2,,,release_1_4.rst
layout-pf-5,"make port-fixes-gds with flow/eco.tcl calling the router again (5 min 4 s): route closed in the second call; func SS +45.6 ps, hold +5.1 ps, shift SS +4.2 to +23.7 ps by the shift pass's 22 cells (flow extraction)",+45.6,,+5.1,,0,,94413,release_1_4.rst
pf-bench-sizes,"the twelve bench runs in the project's simulator, seed 1, on the amended sources: pass at 33 and 48 entries; at 24 the workload's read rate and dirty_full's 32 held writes fail, as on the first 1.4 RTL; the new evict and reset_link steps fail on the first 1.4 RTL at 33 and 48",,,,,,,,release_1_4.rst
pf-faults-1,"the three new planted faults and the rewritten stale-credit fault on the amended sources, each run on its evict or reset_link run in the project's simulator: all four fail",,,,,,,,release_1_4.rst
pf-quick-1,"signoff run --only slack,electrical on layout-pf-5 (5 min 16 s): pass; func SS +56.8 ps, shift SS +47.4 ps, hold +1.3 ps (shift FF)",+47.4,,+1.3,,,,,release_1_4.rst
reports-pf-3,"own steps of make signoff for 1.4 on layout-pf-5: all pass; core_clk mean arrival 283.2 ps SS and 180.9 ps FF (1.0's within 10 ps), the target report's four bad-input cases fail as expected; 40 chains, 24,047 scan flops",,,,,,,,release_1_4.rst
signoff-23,"make port-fixes-signoff-run with --record on e5d608d: the design check failed on the bench's override of TRACKER_ENTRIES, and gatesim, power, IR and mutants could not build the bench on netlists; stopped",,,,,,,,release_1_4.rst
signoff-24,"make port-fixes-signoff-run with --record on dcefbcb (eight threads, 58 min 4 s): SIGNOFF PASS, 30 checks; func SS +56.8 ps, worst setup +47.4 ps (shift SS), hold +1.3 ps, power 101.34 mW, IR 2.871 / 2.541 %, faults 13 of 13, mutants 28 of 30 and 20 of 20, bench 19.7 s; record written",+56.8,,+1.3,,0,16183.0,94413,release_1_4.rst
eco-11-1,"make final on release 1.1's build with the changed flow/eco.tcl (24 s): the ECO stage ran again, its two reroutes closed at once with no further router call, and 5_route.odb came out byte-identical, so the final DEF was not rebuilt",,,,,0,,,release_1_4.rst
ci-pf-2,".ci/run on a clean clone of a10d58d under /work with an empty HOME, nothing else running: 7 of 7 steps passed in 11 min 4 s; the bench checks of 1.1 and 1.4 took 62 s and 48 s with their builds",,,,,,,,release_1_4.rst
so-37,"make signoff on a clean clone of 9dfffdf under /work, on a machine without Rumur, nothing else running: the prerequisite check installed the Debian package rumur, both releases were built to GDS, SIGNOFF PASS for rushlight_ctb (29 passed) and rushlight_ctb_port_fixes (31 passed), every own step passed including lane-restart-model, exit 0 in 2 h 14 min 40 s; 1.4's setup, hold, power, mixed and synthesized cells those of signoff-24",,,,,,,,release_1_4.rst
ci-37,".ci/run on a clean clone of 9dfffdf under /work with an empty HOME, nothing else running: 7 of 7 steps passed in 13 min 5 s; check-cases' two prerequisite cases (installing off and on) failed as expected",,,,,,,,release_1_4.rst
