run,record,stage reached,setup WNS (ps),setup TNS (ps),hold WNS (ps),overflow (gcell edges),router DRC,cell and macro area (um2),utilization (%)
slice-place-1,slice_placement.rst,5_place (BUSY_DEPTH 32; 62.1 um wide),79.5,0.0,-7.9,,,,49.6
slice-place-2,slice_placement.rst,5_place (BUSY_DEPTH 48; 71.8 um wide),34.1,0.0,10.1,,,,49.2
slice-tree-1,slice_tree_and_modes.rst,6_cts,29.7,0.0,10.0,,,3672,
slice-grt-1,slice_tree_and_modes.rst,7_grt (failed in SDC read),,,,,,,
slice-grt-2,slice_global_route.rst,7_grt,50.1,0.0,12.2,56,,3804,
slice-grt-3,slice_global_route.rst,7_grt,48.1,0.0,12.3,9,,3808,
slice-route-1,slice_global_route.rst,8_route (failed in fill),36.4,0.0,11.4,6,,,
slice-route-2,slice_global_route.rst,8_route,49.8,0.0,11.8,1,0,,
slice-final-1,slice_global_route.rst,final,60.7,0.0,11.1,3,0,,
slice-final-2,slice_global_route.rst,final,62.9,0.0,11.1,3,0,,
slice-final-3,slice_signoff_1.rst,final,61.1,0.0,11.2,0,0,,54.3
signoff-1,slice_signoff_1.rst,sign-off,62.1,0.0,9.7,,0,,54.3
slice-final-4,slice_signoff_1.rst,final,44.1,0.0,11.6,0,0,3780,53.8
signoff-2,slice_signoff_2.rst,sign-off,48.1,0.0,10.9,,0,,53.8
slice-final-5,slice_signoff_2.rst,final,45.9,0.0,11.5,0,0,3770,53.5
signoff-3,slice_signoff_2.rst,sign-off (stopped after electrical failed),45.9,0.0,11.5,,0,,53.5
slice-final-6,slice_signoff_2.rst,final (same checksums as slice-final-4),44.1,0.0,11.6,0,0,3780,53.8
signoff-4,slice_signoff_2.rst,sign-off (SIGNOFF PASS),48.1,0.0,10.9,,0,,53.8
top-place-1,top_clock_and_route.rst,5_place (placed slice views),50.1,0.0,-39.2,,,,50.4
top-cts-1,top_clock_and_route.rst,6_cts,14.8,0.0,6.7,,,,55.0
top-cts-2,top_clock_and_route.rst,6_cts (session ended in repair_design),,,,,,,
top-cts-3,top_clock_and_route.rst,6_cts,23.9,0.0,5.8,,,,54.2
top-grt-1,top_clock_and_route.rst,7_grt,-14.6,-28.5,4.4,0,,,58.2
top-grt-2,top_clock_and_route.rst,7_grt,-39.1,-39.1,-0.1,0,,,53.2
top-grt-3,top_clock_and_route.rst,7_grt,41.6,0.0,3.5,0,,,55.4
top-cts-4,top_clock_and_route.rst,6_cts,14.9,0.0,0.3,,,,52.6
top-grt-4,top_clock_and_route.rst,7_grt,28.9,0.0,4.9,0,,,53.7
top-route-1,top_clock_and_route.rst,8_route (failed in fill),,,,,,,
top-route-2,top_clock_and_route.rst,8_route,36.4,0.0,-0.2,0,0,,53.7
top-eco-1,top_clock_and_route.rst,8_eco (not kept),36.2,0.0,9.7,,0,,
top-eco-2,top_clock_and_route.rst,8_eco,36.4,0.0,2.1,,0,,53.7
top-final-1,top_clock_and_route.rst,final,36.4,0.0,2.1,0,0,30626,53.7
top-signoff-1,top_signoff_1.rst,sign-off (on top-final-1),50.8,0.0,1.2,,0,,53.7
top-final-2,top_signoff_1.rst,final,12.0,0.0,2.6,0,0,30595,53.2
top-signoff-2,top_signoff_1.rst,sign-off (on top-final-2),20.1,0.0,1.2,,0,,53.2
top-eco-3,top_flat_hold.rst,8_eco with 5 ps hold margin (not kept),14.6,0.0,5.0,,0,,
top-eco-4,top_flat_hold.rst,8_eco with 10 ps hold margin (not kept),14.5,0.0,9.9,,0,,
flat-final-1,top_flat_hold.rst,flat timing of both levels on top-final-2,28.9,0.0,-1.9,,,,
slice-signoff-5,slice_signoff_2.rst,sign-off on the frozen RTL (SIGNOFF PASS),48.1,0.0,10.9,,0,,53.8
top-signoff-3,top_signoff_1.rst,sign-off on top-final-2 (SIGNOFF OPEN: ir pending),20.1,0.0,1.2,,0,,53.2
top-ir-final-1,top_ir_drop.rst,final on the flow before the balanced trunk (denser M6 over the slices and M8/M9 mesh),28.4,0.0,3.0,0,0,30560,52.7
top-ir-1,top_ir_drop.rst,sign-off ir then slack and electrical then drc (on top-ir-final-1),34.5,0.0,1.3,,0,,52.7
flat-ir-1,top_ir_drop.rst,flat timing of both levels on top-ir-final-1,43.8,0.0,-6.7,,,,
top-cts-5,top_clock_alignment.rst,6_cts (balanced trunk; plain estimates; not kept),13.2,0.0,4.4,,,,52.4
top-cts-6,top_clock_alignment.rst,6_cts (balanced trunk; estimates from the extraction rules),30.8,0.0,2.4,,,,50.8
top-grt-5,top_clock_alignment.rst,7_grt (estimates from the rules at global route too; not kept),24.0,0.0,2.0,0,,,50.8
top-final-3,top_clock_alignment.rst,final (8_eco aims the slices on extraction; 8_flat buffers 24 flat hold ends),22.5,0.0,2.2,0,0,,51.8
flat-final-2,top_flat_hold.rst,flat timing of both levels on top-final-3 (all pass),37.7,0.0,2.0,,,,
top-check-1,top_clock_alignment.rst,sign-off slack and electrical on top-final-3 (pass),30.7,0.0,1.6,,,,51.8
fifo-refactor-1,fifo_refactor.rst,synthesis of both levels and RTL equivalence with the RTL before,,,,,,,
top-repeat-1,top_repeatability.rst,two runs of the top chain from one netlist (identical DEFs at every stage),,,,,,,
build-repeat-1,top_repeatability.rst,make views in two clean clones of f0ce577 and the working build (identical DEF/GDS/netlist/SPEF),,,,,,,
slice-final-7,closure_signoff.rst,final (commit e283d75; clean clone; hold margin 10 ps),43.3,0.0,11.7,0,0,,54.4
top-final-4,closure_signoff.rst,final (commit e283d75; clean clone),7.1,0.0,2.1,0,0,,52.5
slice-signoff-6,closure_signoff.rst,sign-off --record on slice-final-7 (SIGNOFF PASS),45.2,0.0,11.1,,0,,54.4
top-signoff-4,closure_signoff.rst,sign-off --record on top-final-4 (FAIL: slack hold -0.05 ps),22.3,0.0,-0.1,,0,,52.5
slice-final-8,closure_signoff.rst,final (commit b201870; hold margin 6 ps),45.3,0.0,11.1,0,0,,54.0
top-final-5,closure_signoff.rst,final (commit b201870; ECO hold margin 5 ps),7.1,0.0,5.0,0,0,,51.1
flat-final-3,closure_signoff.rst,flat timing of both levels on top-final-5 and slice-final-8 (all pass),6.1,0.0,2.1,,,,
top-check-2,closure_signoff.rst,sign-off slack and electrical on top-final-5 (pass),11.4,0.0,3.2,,,,51.1
slice-release-1,closure_signoff.rst,sign-off --release on slice-final-8 (SIGNOFF PASS),46.2,0.0,10.3,,0,,54.0
top-release-1,closure_signoff.rst,sign-off --release on top-final-5 (FAIL: record alone; cell area and wire length of top-final-4),11.4,0.0,3.2,,0,,51.1
top-record-1,closure_signoff.rst,sign-off placement and routing --record on top-final-5,,,,,,,51.1
top-release-2,closure_signoff.rst,sign-off --release on top-final-5 (clean clone of 9804d29 without the locked limits; stopped unfinished at the session's end after drc),,,,,,,51.1
slice-release-2,closure_signoff.rst,sign-off --release on slice-final-8 in make signoff (clean clone of 34150ef; SIGNOFF PASS),46.2,0.0,10.3,,0,,54.0
top-release-3,closure_signoff.rst,sign-off --release on top-final-5 in the same make signoff (SIGNOFF PASS; release 1.0),11.4,0.0,3.2,,0,,51.1
output-hold-probe-1,slice_output_hold_probe.rst,probe of a -50 ps output hold budget on slice-final-8 (SS passes; FF 53 of 71 outputs fail),,,-16.2,,,,54.0
targets-final-1,top_budget_eco.rst,flat timing (flat-final-4) and check-targets with the budget check on top-final-5 and slice-final-8 (budget items FAIL: four negative margins down to -48.1 ps),6.1,0.0,2.1,,,,51.1
hold-eco-trial-1,top_budget_eco.rst,first ECO stage on top-final-5 padding outputs only (scratch folder); its flat run found scan in of u_slice3 at -17.4 ps setup in the functional mode,4.4,0.0,2.1,,0,,51.2
budget-eco-1,top_budget_eco.rst,budget ECO stage on top-final-5 (top-eco-1: 50 delay cells added and 11 repeaters resized; least margin in the session 5.1 ps hold and 9.8 ps setup),2.1,0.0,5.0,,0,,51.2
flat-eco-1,top_budget_eco.rst,flat timing of both levels on top-eco-1 and slice-final-8 (all pass; every budget margin 0 or more),4.5,0.0,2.1,,,,51.2
top-eco-signoff-1,top_budget_eco.rst,sign-off --record on top-eco-1 (29 checks pass; goals FAIL: cells_resized against a goal of 0 read before the configuration's goal was raised to 11),12.7,0.0,3.2,,0,,51.2
top-eco-goals-1,top_budget_eco.rst,sign-off --only goals and frozen on top-eco-1 with the goal at 11 (frozen and the four ECO goals pass),,,,,,,51.2
targets-eco-1,top_budget_eco.rst,flat timing and check-targets on top-eco-1 and slice-final-8 (17 of 17 pass; least budget margins 12.0 ps setup and 4.8 ps hold),4.5,0.0,2.1,,,,51.2
slice-release-3,top_budget_eco.rst,sign-off --release on slice-final-8 in make signoff (clean clone of ef40853; SIGNOFF PASS),46.2,0.0,10.3,,0,,54.0
top-eco-release-1,top_budget_eco.rst,sign-off --release on top-eco-1 in the same make signoff (SIGNOFF PASS with frozen and levels; release 1.1),12.7,0.0,3.2,,0,,51.2
flat-eco-stage-1,flat_reference.rst,the top's 8_flat stage rerun on a copy of 8_eco after the flat script gained the top's own reference (the eco input set keeps the old one; 8_flat DEF byte-identical b2cbbb99...),,,,,,,
flat-eco-2,flat_reference.rst,flat timing of both levels on top-eco-1 and slice-final-8 with the port reference from the top's own registers (scan_out hold margins of u_slice0 84.4 -> 20.6 ps at SS),2.4,0.0,5.0,,,,51.2
flat-final-5,flat_reference.rst,the same on top-final-5 (release 1.0 top) with the top's own reference (same slacks and scan_out margins as flat-eco-2),2.4,0.0,5.0,,,,51.1
targets-eco-2,flat_reference.rst,check-targets on flat-eco-2 (17 of 17 pass; least budget margins 10.0 ps setup and 4.8 ps hold),2.4,0.0,5.0,,,,51.2
ageing-eco-trial-1,slice_ageing_eco.rst,first ageing ECO stages on slice-final-8 with the ECO logic in front of keep_sel_q and evict_sel_q; stopped before routing at the changed registers' setup floor (-12.2 then -0.2 3.3 and 7.9 ps as the logic was restructured and upsized),-12.2,,,,,,
ageing-eco-1,slice_ageing_eco.rst,ageing ECO stage with the evict multiplexer and area recovery to 53.970% (plan's utilization; 129 cells added),16.0,0.0,8.3,,0,,53.970
slice-eco-signoff-1,slice_ageing_eco.rst,sign-off --only layout timing and logic on ageing-eco-1 (FAIL: frozen on resized SRAM clock buffers; parasitics on unescaped names; electrical 0.51 ns slew on the test_mode tree; equiv against a stale synthesis),30.6,0.0,3.8,,0,,
ageing-eco-2,slice_ageing_eco.rst,ageing ECO stage with release 1.1's evict choice; escaped names; clock-tree and untimed cells not resized (119 cells added and 663 resized; 53.990%),17.0,0.0,8.0,,0,,53.990
slice-eco-signoff-2,slice_ageing_eco.rst,whole sign-off on ageing-eco-2 (28 checks pass; FAIL goals: 663 cells resized against 520; record without a row),35.1,0.0,6.9,,0,,53.990
ageing-eco-3,slice_ageing_eco.rst,ageing ECO stage after the review: five new sinks a leaf and a setup and hold check after routing (120 cells added and 667 resized; 1380 nets routed again; the release 1.2 slice),21.1,0.0,8.0,,0,,53.990
slice-eco-record-1,slice_ageing_eco.rst,whole sign-off --record on ageing-eco-3 (SIGNOFF PASS with 29 checks: frozen and the four goals among them),33.2,0.0,7.1,,0,,53.990
flat-ageing-1,slice_ageing_eco.rst,flat timing of both levels on top-eco-1 and ageing-eco-3 with the top's own reference (all pass),2.4,0.0,5.0,,,,
targets-ageing-1,slice_ageing_eco.rst,check-targets on flat-ageing-1 with the layouts of release 1.2 (17 of 17 pass; slice utilization 53.99%; least budget margins 10.7 ps setup and 5.5 ps hold),2.4,0.0,5.0,,,,53.990
top-r12-record-1,slice_ageing_eco.rst,whole sign-off --record of the release 1.2 top (top-eco-1 with ageing-eco-3; 28 checks pass with levels; frozen refused a start equal to the final DEF and goals had no frozen figures),12.7,0.0,3.2,,0,,51.2
top-r12-frozen-1,slice_ageing_eco.rst,sign-off --only frozen and goals with top-eco-1's netlist as the start (frozen 4 of 4; cells added removed and resized 0),,,,,,,51.2
release12-attempt-1,slice_ageing_eco.rst,make signoff --release on a clean clone of 9eeda10: rebuilt releases 1.0 and 1.1 byte for byte and stopped in make views (no rule for the ECO slice's Liberty view),,,,,,,
release12-attempt-2,slice_ageing_eco.rst,the same on 9b18a71: stopped at the release 1.2 top's GDS merge (the new slice's LEF not yet copied),,,,,,,
release12-attempt-3,slice_ageing_eco.rst,the same on 9ec4027: every layout built byte for byte (ECO slice DEF de9678fa; release 1.2 top GDS ef4dbf3b); the ECO slice's sign-off found no patched design description (make views did not make it),,,,,,,
slice-eco-release-1,slice_ageing_eco.rst,sign-off --release of ageing-eco-3 in make signoff on a clean clone of 3498f78 (SIGNOFF PASS with 30 checks: lock frozen goals and record among them),33.2,0.0,7.1,,0,,53.990
top-r12-release-1,slice_ageing_eco.rst,sign-off --release of the release 1.2 top in the same make signoff (SIGNOFF PASS with 31 checks: frozen levels and record among them; release 1.2),12.7,0.0,3.2,,0,,51.2
flat-ageing-2,slice_ageing_eco.rst,flat timing and check-targets in the same make signoff (all pass; 17 of 17; scan shift through 21 chains and the four-state check pass),2.4,0.0,5.0,,,,53.990
gap-1,speed_grade_1100.rst,release 1.2's routed layouts timed at 909 ps with the grade's constraints (slice share 70%); flat figures,-180.9,,5.0,,,,53.990
fold-1,speed_grade_1100.rst,clean rebuild of releases 1.0 to 1.2 on 9ca5d92 (settings hook and folded stage scripts): every final DEF and the release 1.2 GDS byte for byte,,,,,,,
grade-build-1,speed_grade_1100.rst,grade slice and top through final (RVT and LVT; slice share 70%); slice final,-13.9,-13.9,8.8,,0,,55.027
grade-build-b,speed_grade_1100.rst,grade slice with setup margin 10 ps and share 68%; final,16.0,0.0,7.7,,0,,54.114
grade-build-3,speed_grade_1100.rst,grade slice area ECO and top SLVT ECO; top final (232 cells to SLVT),5.6,0.0,4.6,,0,,53.851
grade-build-4,speed_grade_1100.rst,release 1.1's budget ECO on the grade top: outputs' hold mended; scan inputs' budget margin,-37.3,,5.1,,0,,
grade-build-5,speed_grade_1100.rst,scan inputs at 75% outside: slice ECO stage,-28.8,-35.7,7.3,,0,,53.805
fold-2,speed_grade_1100.rst,clean rebuild of releases 1.0 to 1.2 on c8bdcdd (per-port budgets and routed-stage parameter): byte for byte,,,,,,,
grade-build-7,speed_grade_1100.rst,the grade: slice ECO (307 cells smaller; 11 to SLVT) and top SLVT (313 cells) and budget ECO; top final,17.1,0.0,5.0,,0,,52.9
flat-1100-1,speed_grade_1100.rst,flat timing of grade-build-7 (both modes; SS and FF; all pass),14.0,0.0,4.2,,,,
targets-1100-1,speed_grade_1100.rst,check-targets on grade-build-7: all pass but the IR items (no sign-off report yet); least budget margins 12.6 setup and 4.8 hold,,,,,,,53.805
scan-1100-1,speed_grade_1100.rst,scan shift through all 21 chains of the grade's netlists at 100 MHz: pass; four-state check at 909 ps (xcheck-1100-1): pass,,,,,,,
slice-1100-signoff-1,speed_grade_1100.rst,whole sign-off of the grade slice: every check passed but record (no row yet),4.6,0.0,9.9,,0,,53.805
slice-1100-record-1,speed_grade_1100.rst,whole sign-off --record of the grade slice: SIGNOFF PASS (29 checks; frozen among them),4.6,0.0,9.9,,0,,53.805
views-1100-1,speed_grade_1100.rst,make -j 3 views from an empty build folder at 87dc278 (2 h 45 min): releases 1.0 to 1.2 byte for byte; the grade's layouts with the same figures,,,,,,,
flat-1100-2,speed_grade_1100.rst,flat timing and bus plan tables of the grade on views-1100-1 (make grade-bus-plan): the same figures as flat-1100-1,14.0,0.0,4.2,,,,
scan-1100-2,speed_grade_1100.rst,scan shift through all 21 chains and the four-state check at 909 ps on views-1100-1: pass,,,,,,,
top-1100-signoff-1,speed_grade_1100.rst,whole sign-off --record of the grade top on views-1100-1: 29 checks pass; levels failed (no slice run in that build); power and IR without the slices; row not committed,21.6,0.0,2.5,,0,,
slice-1100-release-1,speed_grade_1100.rst,sign-off --release of the grade slice on views-1100-1: SIGNOFF PASS (30 checks; frozen and record among them),4.6,0.0,9.9,,0,,53.805
top-1100-record-1,speed_grade_1100.rst,whole sign-off --record of the grade top beside slice-1100-release-1: SIGNOFF PASS (30 checks; levels and frozen among them); 141.6 mW; IR 1.50%,21.6,0.0,2.5,,0,,
top-1100-release-1,speed_grade_1100.rst,sign-off --release of the grade top beside slice-1100-release-1 on views-1100-1: SIGNOFF PASS (31 checks; frozen levels and record among them),21.6,0.0,2.5,,0,,
targets-1100-2,speed_grade_1100.rst,make grade-checks after both release runs: flat timing both modes SS and FF and check-targets 17 of 17 (IR sum 1.76%; least budget margins 12.6 setup and 4.8 hold),14.0,0.0,4.2,,,,53.805
release13-attempt-1,speed_grade_1100.rst,make -j 3 signoff SIGNOFF_FLAGS=--release on a clean clone of 74e016f: stopped in make views after 5 minutes; two makes of the grade build folder ran the top flat stage side by side and one read the other's half-written figures (fixed in 53b6050),,,,,,,
release13-1,speed_grade_1100.rst,make -j 3 signoff SIGNOFF_FLAGS=--release on a clean clone of 53b6050 from an empty build folder (35 min): releases 1.0 to 1.2 byte for byte (DEFs b6e7b592 b2cbbb99 c653fb69 de9678fa; release 1.2 GDS ef4dbf3b); grade DEFs d570df81 (slice) and 3132fbf1 (top) as in views-1100-1,,,,,,,
slice-1100-release-2,speed_grade_1100.rst,grade slice sign-off --release in release13-1: SIGNOFF PASS (30 checks; lock frozen and record among them),4.6,0.0,9.9,,0,,53.805
top-1100-release-2,speed_grade_1100.rst,grade top sign-off --release in release13-1 beside slice-1100-release-2: SIGNOFF PASS (31 checks; lock frozen levels and record among them); 141.6 mW,21.6,0.0,2.5,,0,,
targets-1100-3,speed_grade_1100.rst,make grade-checks in release13-1: flat timing both modes SS and FF and check-targets 17 of 17 (IR sum 1.76%; least budget margins 12.6 setup and 4.8 hold),14.0,0.0,4.2,,,,53.805
scan-1100-3,speed_grade_1100.rst,scan shift through all 21 chains at 100 MHz and the four-state check at 909 ps in release13-1: pass,,,,,,,
spare-slice-1,spare_cells.rst,1_spare on the grade slice: stopped at the first placement (no FIXED status in the database; FIRM),,,,,,,
spare-slice-2,spare_cells.rst,1_spare: stopped joining the spare flops' clocks after the do-not-touch mark,,,,,,,
spare-slice-3,spare_cells.rst,1_spare with 9-gate groups and LVT-only swaps at 15 ps: 161 swaps; 54.022% over the 53.99% target; stopped,,,,,,,54.022
spare-slice-4,spare_cells.rst,1_spare with 7-gate groups and LVT/SLVT swaps at 10 ps: 152 swaps; routed with 0 violations,5.6,0.0,10.0,,0,,53.990
spare-top-1,spare_cells.rst,1_spare on the grade top: leaves by D and QN hold at 8 ps; hold 5.0 to 3.5 ps (spares 19.2 and 13.5 um from their leaf drivers),12.3,0.0,3.5,,0,,53.068
spare-top-2,spare_cells.rst,1_spare with SI pins counted at 8 ps and the span rule: no leaf for spare_spread5_ff,,,,,,,
spare-top-3,spare_cells.rst,1_spare with a 6 ps hold floor and the span rule: routed with 0 violations,12.3,0.0,5.0,,0,,53.068
try-slice-logic-1,spare_cells.rst,sign-off --only equiv rtl structure frozen slack constrained clocks on spare-slice-4: all 7 pass,5.0,0.0,9.2,,,,
slice-r14-record-1,spare_cells.rst,whole sign-off --record of spare-slice-4: SIGNOFF PASS (29 checks; frozen among them); 28.824 mW,5.0,0.0,9.2,,0,,53.990
top-r14-record-1,spare_cells.rst,whole sign-off --record of spare-top-3 beside slice-r14-record-1: SIGNOFF PASS (30 checks; frozen and levels among them); 141.629 mW,17.7,0.0,3.8,,0,,
flat-r14-1,spare_cells.rst,flat timing on spare-slice-4 and spare-top-3: both modes SS and FF pass (hold FF 4.2),13.9,0.0,4.2,,,,
targets-r14-1,spare_cells.rst,check-targets on the same: 17 of 17 (IR sum 1.76%; least budget margins 12.7 setup and 4.8 hold),,,,,,,53.990
scan-r14-1,spare_cells.rst,scan shift through all 21 chains on the same netlists: pass,,,,,,,
spare-check-1,spare_cells.rst,floorplan check with the first spare items: both levels failed spare_spread and spare_placement (faults of the check: FIXED read as FIRM; group edges against the register box),,,,,,,
spare-check-2,spare_cells.rst,floorplan check after the check's fix: 12 of 12 on both levels; the bad case fails spare_groups and spare_ties,,,,,,,
ci-r14-1,spare_cells.rst,.ci/run on a clean clone of 7b2ce41 with an empty HOME beside release14-attempt-1: 21 of 21 steps in 12 min 40 s,,,,,,,
release14-attempt-1,spare_cells.rst,make -j 3 signoff SIGNOFF_FLAGS=--release on a clean clone of 7b2ce41: releases 1.0 to 1.3 and both release 1.4 levels byte for byte as the working build; stopped by hand in the slice's sign-off after the seventh review round,,,,,,,
spare-slice-5,spare_cells.rst,1_spare with free-running leaves first and the span rule: no leaf for spare_busy0_ff,,,,,,,
spare-slice-6,spare_cells.rst,1_spare with a 25 um reach from the leaf driver: no leaf but entry gates for spare_spread1_ff,,,,,,,
spare-slice-7,spare_cells.rst,1_spare with hold buffers skipped: 154 swaps; 53.997% over the 53.99% target; stopped,,,,,,,53.997
spare-slice-8,spare_cells.rst,1_spare with the plan's 54.0% as target: 147 swaps; routed with 0 violations,5.4,0.0,10.5,,0,,54.000
spare-top-4,spare_cells.rst,1_spare on the top with free-running leaves first and a 25 um reach: setup 12.3 to 10.0 ps,10.0,0.0,5.0,,0,,53.068
spare-top-5,spare_cells.rst,1_spare with leaf margins timed with the spare joined and a 25 um reach: setup 10.0 ps,10.0,0.0,5.0,,0,,53.068
spare-top-6,spare_cells.rst,1_spare with a 12 um reach at the top: routed with 0 violations,12.2,0.0,5.0,,0,,53.068
try-slice-frozen-1,spare_cells.rst,sign-off --only frozen equiv rtl structure with placement logic and clock_tree kept: frozen failed placement on 52 swapped cells in flipped rows,,,,,,,
spare-slice-9,spare_cells.rst,1_spare with the swapped cells' lower left corners kept: routed with 0 violations; frozen 8 of 8 (try-slice-frozen-2),5.4,0.0,10.3,,0,,54.000
slice-r14-record-2,spare_cells.rst,whole sign-off --record of spare-slice-9: SIGNOFF PASS (29 checks; frozen 8 of 8 among them); 28.844 mW,4.9,0.0,9.9,,0,,54.000
top-r14-record-2,spare_cells.rst,whole sign-off --record of spare-top-6 beside slice-r14-record-2: SIGNOFF PASS (30 checks; frozen and levels among them); 141.716 mW,19.6,0.0,3.2,,0,,
flat-r14-2,spare_cells.rst,flat timing on spare-slice-9 and spare-top-6: both modes SS and FF pass,13.9,0.0,4.2,,,,
targets-r14-2,spare_cells.rst,check-targets on the same: 17 of 17 (IR sum 1.76%; least budget margins 12.6 setup and 4.9 hold),,,,,,,54.000
scan-r14-2,spare_cells.rst,scan shift through all 21 chains on the same netlists: pass,,,,,,,
release14-1,spare_cells.rst,make -j 3 signoff SIGNOFF_FLAGS=--release on a clean clone of 9511966 from an empty build folder (39 min; build 5 min): releases 1.0 to 1.3 byte for byte; release 1.4 DEFs 103228ff (slice) and ba226434 (top) as in the working build,,,,,,,
slice-r14-release-1,spare_cells.rst,release 1.4 slice sign-off --release in release14-1: SIGNOFF PASS (30 checks; lock frozen and record among them),4.9,0.0,9.9,,0,,54.000
top-r14-release-1,spare_cells.rst,release 1.4 top sign-off --release in release14-1 beside slice-r14-release-1: SIGNOFF PASS (31 checks; lock frozen levels and record among them); 141.7 mW,19.6,0.0,3.2,,0,,
targets-r14-3,spare_cells.rst,make spare-checks in release14-1: flat timing both modes SS and FF and check-targets 17 of 17 (IR sum 1.76%; least budget margins 12.6 setup and 4.9 hold),13.9,0.0,4.2,,,,54.000
scan-r14-3,spare_cells.rst,scan shift through all 21 chains at 100 MHz and the four-state check at 909 ps in release14-1: pass,,,,,,,
spare-check-3,spare_cells.rst,make spare-floorplan-checks in release14-1: 12 of 12 on both levels; the bad case fails spare_groups spare_ties and spare_clock,,,,,,,
ci-r14-2,spare_cells.rst,.ci/run on a clean clone of 9511966 with an empty HOME beside release14-1: 21 of 21 steps in 14 min,,,,,,,
ci-r14-3,spare_cells.rst,.ci/run on a clean clone of c73ae97 with an empty HOME: 21 of 21 steps in 14 min 10 s,,,,,,,
window-bench-1,slice_window_eco.rst,make window-bench: every run of the release 1.5 bench on the patched RTL passes; FIGURE age_window_min_cycles 4101 (llsc run) and 4100 (main_reset run),,,,,,,
window-bench-old-1,slice_window_eco.rst,make window-bench-old: the release 1.5 bench on release 1.4's RTL fails exactly its two ageing runs and passes the other ten,,,,,,,
window-eco-1,slice_window_eco.rst,ECO stage on release 1.4's slice (reach connect cut-back scratch route splice read-back; 8 s): 12 nets changed; 0 router violations 0 wiring faults 0 antenna violations (no rules in the kit),5.4,0.0,10.3,,0,,54.000
window-equiv-1,slice_window_eco.rst,make window-r15-slice-equivalence: the ECO'd netlist against the patched RTL: EQUIVALENT in 27 s,,,,,,,
top-r15-frozen-1,slice_window_eco.rst,signoff --only lock frozen on the release 1.5 top from release 1.4's final DEF: ERROR (frozen.start is the final layout itself); from release 1.4's final netlist: 4 of 4,,,,,,,
slice-r15-1,slice_window_eco.rst,release 1.5 slice whole sign-off: every check passes (frozen 19 of 19; goals 8 of 8; age window 3727.8 ns) but record (no row yet),4.9,0.0,9.9,,0,,54.000
slice-r15-record-1,slice_window_eco.rst,release 1.5 slice whole sign-off --record: SIGNOFF PASS (29 checks); 28.844 mW; nets_rerouted 12,4.9,0.0,9.9,,0,,54.000
top-r15-record-1,slice_window_eco.rst,release 1.5 top whole sign-off --record beside slice-r15-record-1: SIGNOFF PASS (30 checks; frozen and levels among them); 141.71 mW,19.6,0.0,3.2,,0,,
flat-r15-1,slice_window_eco.rst,flat timing on the release 1.5 slice and top: both modes SS and FF pass,13.9,0.0,4.2,,,,
targets-r15-1,slice_window_eco.rst,check-targets on the same: 17 of 17 (IR sum 1.76%; least budget margins 12.6 setup and 4.9 hold),,,,,,,54.000
scan-r15-1,slice_window_eco.rst,scan shift through all 21 chains and the four-state run on the patched RTL: pass; chains as the committed table (slice 886 887 887 887),,,,,,,
spare-check-r15-1,slice_window_eco.rst,make window-floorplan-checks: 12 of 12 with the six used spares; spare_bad fails spare_groups spare_ties spare_clock; spare_used_bad fails spare_ties spare_chains,,,,,,,
ci-r15-1,slice_window_eco.rst,.ci/run on a clean clone of e149db1 with an empty HOME and CI_JOBS=4 beside two sign-offs: 28 of 28 steps in 22 min,,,,,,,
release15-attempt-1,slice_window_eco.rst,make -j 3 signoff SIGNOFF_FLAGS=--release on a clean clone of 412774c: cut off when the machine stopped during the top's sign-off (the slice's had passed); no verdict,,,,,,,
release15-attempt-2,slice_window_eco.rst,the same on a fresh clone of 412774c: stopped by hand in the slice's sign-off after the build so that the release target could take the age counter's netlist check; no verdict,,,,,,,
ci-r15-2,slice_window_eco.rst,.ci/run on a clean clone of 412774c with an empty HOME and CI_JOBS=4 beside release15-attempt-2 and release15-1: 28 of 28 steps in 18 min,,,,,,,
release15-1,slice_window_eco.rst,make -j 3 signoff SIGNOFF_FLAGS=--release on a clean clone of 7774e6d from an empty build folder with an empty HOME (43 min: build 7; slice sign-off 6; top sign-off 30): releases 1.0 to 1.4 byte for byte (final DEFs b6e7b592 b2cbbb99 c653fb69 de9678fa d570df81 3132fbf1 103228ff ba226434); release 1.5 slice DEF e4af79b0 (equal to the ECO stage's DEF in ci-r15-2's clone); release 1.5 top DEF ba226434 (r15-top-same passed),,,,,,,
slice-r15-release-1,slice_window_eco.rst,release 1.5 slice sign-off --release in release15-1: SIGNOFF PASS (30 checks; lock frozen goals and record among them); cells added removed resized moved 0; nets rerouted 12; age window 4101 cycles or 3727.8 ns (3726.9 ns over all runs),4.9,0.0,9.9,,0,,54.000
top-r15-release-1,slice_window_eco.rst,release 1.5 top sign-off --release in release15-1 beside slice-r15-release-1: SIGNOFF PASS (31 checks; lock frozen levels goals and record among them); 141.7 mW,19.6,0.0,3.2,,0,,
targets-r15-2,slice_window_eco.rst,make window-checks in release15-1: flat timing both modes SS and FF and check-targets 17 of 17 (IR sum 1.76%; least budget margins 12.6 setup and 4.9 hold),13.9,0.0,4.2,,,,54.000
scan-r15-2,slice_window_eco.rst,make window-scan-check window-xcheck in release15-1: scan shift through all 21 chains with the chains as the committed table (slice 886 887 887 887) and the four-state run on the patched RTL: pass,,,,,,,
window-reset-1,slice_window_eco.rst,make window-reset-check window-reset-check-bad in release15-1: the ECO'd slice netlist in four states from power-up: all 12 age bits known after a 20-cycle reset; bit 0 first changes in cycle 2 and bit 11 in cycles 2049 and 4097: pass; release 1.4's netlist fails (bit 11 never changed) and the new bit with its reset held off fails (bit 11 unknown),,,,,,,
spare-check-r15-2,slice_window_eco.rst,make window-floorplan-checks in release15-1: 12 of 12 with the six used spares; spare_used_bad fails chains spare_ties spare_chains; spare_bad fails spare_groups spare_ties spare_clock,,,,,,,
ci-r15-3,slice_window_eco.rst,.ci/run on a clean clone of 1a5e2e6 with an empty HOME and CI_JOBS=8 (the default) alone on the machine: 29 of 29 steps in 15 min; window_reset_check saw both bad cases fail,,,,,,,
release15-rebuild-1,slice_power_eco.rst,make -j 3 signoff at 8c3470d (release 1.5) in the working build, which held no layout at the start: ulysses_slice_r15 SIGNOFF PASS (30 checks) and ulysses_dir_r15 SIGNOFF PASS (31 checks) with release 1.5's release-run figures (28.84 and 141.7 mW); its reports gave release 1.5's power by group and the ways' and banks' ce_in setup,4.9,,9.9,,,,54.000
r16-layout-1,slice_power_eco.rst,new layouts of both levels from the release 1.6 RTL with the grade's flow in build/power_1100 (dropped): slice 9_eco +13.1/+9.1 ps and top 9_eco +5.7/+5.0 ps by the flow's reports; slice 54.264% before spares (release 1.3 53.805%) with 355 clock buffers (305) and busy entries spread over 62.8 um of mean half-perimeter (42.7); the spare stage stopped at 54.479% of 54%,13.1,0.0,9.1,,,,54.264
r16-layout-probe-1,slice_power_eco.rst,release 1.5's RTL through the same flow to global placement: busy entries 45.5 um; placement setup +46.1 ps,46.1,0.0,,,,,
r16-layout-probe-2,slice_power_eco.rst,release 1.6 RTL with the way gates' enables tied high to global placement: busy entries 39.2 um; placement setup +50.3 ps (release 1.6 RTL: -56.1 ps on rd_data[127] to the busy entries' entry_valid),50.3,0.0,,,,,
r16-layout-probe-3,slice_power_eco.rst,release 1.6 RTL with each way gate fixed beside its macro's clock pin before placement: busy entries 43.4 um and placement setup +13.1 ps; then 396 clock buffers and 54.114% before spares; 9_eco stopped on 21 router violations at the macros' edge,,,,,21,,54.114
r16-layout-probe-4,slice_power_eco.rst,release 1.6 RTL with the clock tree's sink clusters allowed 60 um: 362 clock buffers (355),,,,,,,
r16-layout-probe-5,slice_power_eco.rst,release 1.6 RTL with the clock tree's slew aim at 45 ps: 476 clock buffers (355),,,,,,,
power-eco-1,slice_power_eco.rst,ECO stage on release 1.5's routed slice: 4 gates (ICGx3 x4 x4 x5) for the macros' buffers; area back by flavour with 10 ps setup margin: 6 of 194 cells; stopped at 54.015% of the start's 54.000%,,,,,,,54.015
power-eco-2,slice_power_eco.rst,as power-eco-1 with 5 ps setup margin: 159 of the 194 candidates untimed in the functional mode; stopped at 54.015%,,,,,,,54.015
power-eco-3,slice_power_eco.rst,untimed cells judged in the shift mode by slew: 7 scan enable buffers BUFx8 to BUFx2 (53.998%); routed with 0 violations; stopped on supply pins without global connection rules (the database was read back from a DEF),,,,,0,,53.998
power-eco-4,slice_power_eco.rst,with the supply rules: 17 cells changed; 43 nets routed; 0 router violations; setup +3.6 ps hold +8.1 ps (flow); gate enables +29.4 to +182.7 ps setup at SS,3.6,0.0,8.1,,0,,53.998
slice-r16-power-1,slice_power_eco.rst,signoff run signoff/ulysses_slice_r16.toml --only power slack on power-eco-4: 21.677 mW (release 1.5 28.84); setup +4.7 hold +6.9 ps,4.7,,6.9,,,,
slice-r16-signoff-1,slice_power_eco.rst,whole slice sign-off on power-eco-4 with the check bound inside the bench: FAIL design (bench/inside: the bind reaches inside the design) and record (no row yet); 28 passed; way clocks 26.1% in Verilator,4.7,,6.9,,,,
power-gate-1,slice_power_eco.rst,make power-gate-check power-gate-check-old: the way clock check beside the bench passes 12 of 12 runs on the release 1.6 RTL (way clocks 26.0% of the workload's cycles) and fails 12 of 12 on release 1.5's RTL by the check,,,,,,,
slice-r16-record-1,slice_power_eco.rst,whole slice sign-off --record on power-eco-4: SIGNOFF PASS 29 checks; 21.677 mW; setup +4.7 hold +6.9 ps; IR 0.21%; cells added 4 removed 4 resized 13 moved 0; nets rerouted 113 (superseded by power-eco-5),4.7,,6.9,,,,
top-r16-record-0,slice_power_eco.rst,top sign-off --record on power-eco-4's slice: stopped by hand after mutants when the review's ECO fixes changed the slice,,,,,,,
power-eco-5,slice_power_eco.rst,ECO stage after review DR-59 and DR-64: the scan enable let go in the untimed pass (8 buffers BUFx8 to BUFx3 or BUFx4 within 180 ps); gate enables taken up the macros' hold chains (ways 2 and 3 five and four buffers up): enable setup +177.0 to +226.4 ps at SS and hold +64.5 to +148.6 ps at FF; 18 cells changed; 45 nets routed; 0 router violations; 53.999%,3.6,0.0,8.1,,0,,53.999
power-gate-netlist-1,slice_power_eco.rst,make power-gate-netlist-check: the check on the routed release 1.6 slice netlist passes smoke and workload (26.0%); on release 1.5's netlist smoke fails by the check; power-gate-check with the bound set to 20% fails (power-bound-bad-1),,,,,,,
power-equiv-1,slice_power_eco.rst,make power-r16-slice-equivalence: the ECO'd netlist against the patched RTL: EQUIVALENT,,,,,,,
slice-r16-record-2,slice_power_eco.rst,whole slice sign-off --record on power-eco-5: SIGNOFF PASS 29 checks; 21.677 mW (bound 23.46); setup +4.3 hold +6.9 ps; IR 0.21%; age window 4101 cycles 3727.8 ns (3726.9 over all runs); worst shift slew 241.7 ps (release 1.5 228.2),4.3,,6.9,,,,
top-r16-record-1,slice_power_eco.rst,whole top sign-off --record with the slice of power-eco-5: SIGNOFF PASS 30 checks (levels among them); 113.05 mW (bound 115.16; release 1.5 141.7); setup +19.6 hold +3.2 ps; IR 1.13%,19.6,,3.2,,,,
targets-r16-1,slice_power_eco.rst,make r16-top-same power-checks: top DEF equals release 1.5's; flat setup SS +13.9 hold FF +4.2 ps; check-targets 17 of 17: budget margins 12.5 / 5.0 ps; alignment SS -20.3..-6.4 FF +13.3..+18.0 ps; IR sum 1.34%; utilization 54.0% / 53.1%; SLVT 0.6%,13.9,,4.2,,,,54.0
checks-r16-1,slice_power_eco.rst,make power-gate-check power-gate-check-old power-gate-netlist-check power-scan-check power-xcheck power-reset-check power-floorplan-checks: all pass; chains as release 1.5's table; both spare bad cases fail,,,,,,,
ci-r16-1,slice_power_eco.rst,.ci/run on a clean clone of 115b54c with an empty HOME and CI_JOBS=4 beside top-r16-record-1: 38 of 38 steps in 21.8 min; the ECO's 1_power.def equals the working build's (6552eae3),,,,,,,
release16-1,slice_power_eco.rst,make -j 3 signoff SIGNOFF_FLAGS=--release on a clean clone of 1065bfa from an empty build folder with an empty HOME (35 min): releases 1.0 to 1.5 byte for byte (final DEFs b6e7b592 b2cbbb99 c653fb69 de9678fa d570df81 3132fbf1 103228ff ba226434 e4af79b0 ba226434; release 1.5 GDS a2848432 50a72340); release 1.6 slice DEF 6552eae3 and GDS f73151df (equal to the working build's and to ci-r16-1's ECO DEF); top DEF ba226434 (r16-top-same passed) and GDS ec6703bc,,,,,,,
slice-r16-release-1,slice_power_eco.rst,release 1.6 slice sign-off --release in release16-1: SIGNOFF PASS (30 checks; lock frozen goals and record among them); 21.68 mW (bound 23.46); cells added 4 removed 4 resized 14 moved 0; nets rerouted 110; age window 4101 cycles or 3727.8 ns,4.3,,6.9,,,,
top-r16-release-1,slice_power_eco.rst,release 1.6 top sign-off --release in release16-1: SIGNOFF PASS (31 checks; lock frozen levels goals and record among them); 113.05 mW (bound 115.16); IR 1.13%,19.6,,3.2,,,,
targets-r16-2,slice_power_eco.rst,make power-checks in release16-1: flat setup SS +13.9 hold FF +4.2 ps; check-targets 17 of 17: budget margins 12.5 / 5.0 ps; alignment SS -20.3..-6.4 FF +13.3..+18.0 ps; IR sum 1.34%; utilization 54.0% / 53.1%; SLVT 0.6%,13.9,,4.2,,,,54.0
checks-r16-2,slice_power_eco.rst,the project's checks in release16-1: way clock check 12 of 12 on the release 1.6 RTL (26.0% of the workload's cycles) and 12 of 12 failing on release 1.5's; on the netlists release 1.6 passes and release 1.5 fails; scan shift through all 21 chains held to release 1.5's table; four-state run; age counter on the release 1.6 netlist; floorplan check 12 of 12 and both bad cases failing,,,,,,,
ci-r16-2,slice_power_eco.rst,.ci/run on a clean clone of b16b5a9 with an empty HOME and CI_JOBS=8 (the default) alone on the machine: 38 of 38 steps in 15.1 min,,,,,,,
bench-old-r161-1,top_repair.rst,make repair-bench-old: the bench patch on release 1.6's RTL; 8 listed runs fail by their own checks (401.25 364.75 471.50 400.50 367.75 lines per 1000 cycles; ID read 0x10; CONTROL 0x2A); drain_paced100 reaches 500.00,,,,,,,
bench-r161-0,top_repair.rst,workload's lines phase with beats 40 or 41 cycles either order on three beat registers (one shared by both banks): 423.75 lines per 1000 cycles; dropped,,,,,,,
bench-r161-1,top_repair.rst,bench on four beat registers in two pairs with a three-line queue: drain_paced40_44 474.00 lines per 1000 cycles; the other 20 runs pass,,,,,,,
bench-r161-2,top_repair.rst,make repair-bench on six beat registers in three pairs and a four-line queue: 12 of 12 entries (21 runs) pass; all six drain runs 500.00,,,,,,,
top161-4,top_repair.rst,grade flow to 9_eco on four registers with release 1.6's floorplan; spare stage stopped (no leaf for spare_buffer0_ff),6.9,0.0,4.7,,,4273,55.0
top161-5,top_repair.rst,the same with the spare stage's reach and hold floor for the new top: recovery by flavour 54.754%,6.9,0.0,3.8,,0,4255,54.75
top161-6,top_repair.rst,four registers with a channel cut of 2: spare stage stopped on setup,-3.5,-6.3,4.3,,0,4282,53.2
top161-7,top_repair.rst,six registers with a cut of 5: routed region over 54% after recovery,4.6,0.0,3.8,,0,4577,54.09
top161-9,top_repair.rst,six registers with a cut of 6: recovery to 53.979% and 54.062% routed,3.7,0.0,4.2,,0,4650,54.06
top161-10,top_repair.rst,six registers with a cut of 7: the release's layout (final DEF 9e515408); flow's final report,22.6,0.0,0.8,,0,4618,52.85
slack-r161-1,top_repair.rst,signoff --only slack electrical on top161-10: both pass,21.7,,3.9,,,,
slice-r161-signoff-2,top_repair.rst,slice sign-off on the repaired sources: 29 checks pass; record missing,4.3,,6.9,,,,
slice-r161-record-1,top_repair.rst,slice sign-off --record: SIGNOFF PASS 29 checks; 21.68 mW,4.3,,6.9,,,,
top-r161-record-1,top_repair.rst,top sign-off --record on top161-10: SIGNOFF PASS 30 checks (frozen levels and 14 goals among them); 113.13 mW; IR 1.13%,21.7,,3.9,,0,,
checks-r161-1,top_repair.rst,make repair-checks and the other release 1.6.1 checks: flat setup SS +16.4 hold FF +4.9 ps; check-targets 17 of 17 (budget 9.1 / 4.9 ps; alignment SS -6.7..+6.7 FF +13.4..+16.9 ps; IR sum 1.34%; utilization 54.0% / 52.9%; SLVT 0.3%); floorplan check 12 of 12; four-state run; proof of the placed top,16.4,,4.9,,,,52.9
scan-r161-1,top_repair.rst,make repair-scan-check: all 21 chains shift on the release 1.6.1 netlists; slice chains as release 1.5's; top table written from this run,,,,,,,
ci-r161-1,top_repair.rst,.ci/run on a clean clone of 3ba9992 with an empty HOME and CI_JOBS=4 beside the top's sign-off and release161-1: 47 of 47 steps in 32.5 min (the top's mutants 7.4 min),,,,,,,
release161-1,top_repair.rst,make -j 3 signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=6 on a clean clone of 5063c34 with an empty HOME (49 min): releases 1.0 to 1.6 byte for byte; release 1.6.1 top DEF 9e515408 GDS 348b320d as the working build,,,,,,,
slice-r161-release-1,top_repair.rst,slice sign-off --release in release161-1: SIGNOFF PASS 30 checks (record among them),4.3,,6.9,,,,
top-r161-release-1,top_repair.rst,top sign-off --release in release161-1: SIGNOFF PASS 31 checks (lock frozen levels goals record among them); 113.13 mW; IR 1.13%,21.7,,3.9,,0,,
checks-r161-2,top_repair.rst,the release 1.6.1 checks in release161-1: flat timing as checks-r161-1; check-targets 17 of 17; runs failing on release 1.6; scan shift; four-state run; floorplan check 12 of 12; way clock and age counter checks on the slice netlist,16.4,,4.9,,,,52.9
probe-r161-1,top_repair.rst,make repair-pattern-probe on 1bb8e5a: 28 runs pass the bench's data checks; lines per 1000 cycles 500.00 with both beats of a read back to back; 497.00 to 500.00 with each beat planned on its own 40 to 44 cycles after its read; 500.00 / 437.50 / 343.75 / 297.00 with beats 0 of 8 / 16 / 32 / 64-cycle windows first,,,,,,,
busplan-r161-1,top_repair.rst,make repair-bus-plan: flat timing of the release 1.6.1 layouts and the new top's routed layers; tables written with the grade's target named in their heading,16.4,0.0,4.9,,,,
busplan-r161-2,top_repair.rst,make repair-bus-plan after the target name was passed: the bus plan's section Release 1.6.1; least bus crossing slack 59.6 ps setup (request bus u_slice3) and 26.5 ps hold (request bus u_slice0); budget margins 9.1 / 4.9 ps,16.4,0.0,4.9,,,,
ci-rate-1,top_repair.rst,.ci/run on a clean clone of 1a3fcd4 with an empty HOME and CI_JOBS=8: 47 of 47 steps in 28.5 min (the release 1.6.1 top's function and mutants 4.9 min),,,,,,,
ci-doc43-1,top_repair.rst,.ci/run on a clean clone of 2b1cf2f with an empty HOME and CI_JOBS=8: 47 of 47 steps in 27.9 min,,,,,,,
