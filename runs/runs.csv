run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,notes
synth_1,2026-12-20,uncommitted,synth,0,,,,,17275,29259,"NUM_BANKS=32, RTL of about 17:31; synthesis estimate met by 0 ps with 5% extra derate; 9,505 flops, 138 clock gates, 4,586 um2 of standard cells; NUM_BANKS=16 gave 24,805 cells"
place_1,2026-12-20,uncommitted,place,60.1,0.0,-7.3,482,,18762,33723,"netlist of 17:14 (28.9k cells); retry SRAMs against the window columns; overflow from a trial global route (M6); see place_1.rst"
place_2,2026-12-20,uncommitted,place,87.2,0.0,-7.1,382,,18884,34571,"netlist of 17:23 (29.6k cells, 9,504 flops); retry SRAMs on the south edge; see place_2.rst"
place_3,2026-12-20,uncommitted,place,-25.7,-363.5,-7.2,450,,18866,34379,"netlist of 17:26 (29.4k cells, 9,504 flops); floorplan as place_2; worst path u_request.skid_valid to u_request.read_lists[9] (10 stages, a full adder); overflow from a trial global route (M6)"
place_4,2026-12-20,uncommitted,place,117.2,0.0,-7.3,452,,18857,34262,"netlist of 17:35 (29.3k cells, 9,505 flops); floorplan as place_2; worst u_ctl_port.rtn_slot[19]/D; drop estimate VDD 1.38% VSS 2.10% with 3.5 mW per SRAM; signoff --early on its place.def: SIGNOFF PARTIAL, lock, placement, exceptions, sdc and constrained pass"
route_1,2026-12-20,uncommitted,droute,138.0,0.0,7.2,0,374,,,"netlist of 17:35; first clock tree, global and detailed route; slack at global route (SS setup, FF hold); 312 of the markers on the pin column of retry list 1, which lay on an M5 track; see route_1.rst"
route_2,2026-12-20,uncommitted,final,85.2,0.0,-8.1,0,4,,,"retry list 1 moved 0.216 um off the M5 tracks; slack extracted (SS setup, FF hold); 4 M4 spacing markers where the window macros of a column abut; see route_1.rst"
route_3,2026-12-20,uncommitted,final,98.4,0.0,8.2,0,0,,,"window macros of a column 0.144 um apart; rules report: 214 clock layer violations on 27 trunk nets; signoff slack,electrical: hold/shift -53.9 ps at SS on 17 scan_in paths, 44 inputs without a buffer; see route_2.rst"
route_4,2026-12-20,uncommitted,final,42.1,0.0,3.9,0,0,19631,42676,"clock trunks held to M6-M7, 1,151 input buffers, scan input hold kept in repair; rules report clean (scratch copy, see route_2.rst); signoff slack,electrical,clocks: setup +50.2 ps, hold +4.4 ps, clocks pass, 8 inputs without a buffer"
route_5,2026-12-20,uncommitted,final,104.2,0.0,-1.0,0,0,19659,42755,"port buffers kept through repair; signoff: hold -1.0 ps at FF into u_window_0.u_data_lo wd_in[90] (1 endpoint, both modes), scan_out[11] without a buffer; core_clk skew 33.5 ps at SS, 29.8 at FF"
eco_1,2026-12-20,uncommitted,eco,109.7,0.0,9.1,0,0,,43304,"ECO of route_5 on signoff's SS and FF parasitics: 549 cells, 6 port buffers; signoff slack and electrical pass (func SS setup +109.7 ps, FF hold +9.1 ps); figures are signoff's"
eco_2,2026-12-20,uncommitted,eco,109.7,0.0,9.1,0,0,19695,43230,"the same ECO as make final builds it, on its own extraction (signoff's parasitics older than the database): 475 cells; signoff slack, electrical and clocks pass (func SS setup +109.7 ps, FF hold +9.1 ps, TT +226.5/+15.3 ps; clock latency 251 ps, skew 35.9 ps, port skew 8.9 ps, clock slew 33.7 ps); rules report clean; signoff placement, macros, grid and routing pass (0 router violations, utilisation 58.7%); the database of signoff/voq_slice.toml"
route_6,2026-12-20,uncommitted,eco,107.5,0.0,9.8,0,0,,44005,"signoff drc on eco_2 (72 of 360 windows): 453 markers of M6.W.2 (M6 wider than 0.64 um across its direction) at the M5-M8 via stacks under the 1.6 um M8 straps; lvs passed; stacks now keep to six rows of cuts (flow/pdn.tcl); rebuilt from the floorplan with its ECO; signoff slack and electrical pass (func SS setup +107.5 ps, FF hold +9.8 ps); core_clk skew 20.1 ps at SS; signoff drc passes (72 of 360 windows; 33,276 markers in 12 stock rules not judged); see route_2.rst"
signoff_1,2026-12-20,7eaa810,signoff,109.7,0.0,9.1,0,453,19541,43230,"first whole sign-off on eco_2: FAIL in drc (453 M6.W.2 markers in power via stacks under 1.6 um M8 straps) and record (no runs/signoff.csv yet); every other check passes; IR 1.37%; see signoff_1.rst"
route_7,2026-12-20,c6847f5,eco,100.0,0.0,9.6,0,0,19571,43275,"rebuilt from the floorplan: power stacks of six rows of cuts, test enable of all 73 clock gates on scan_en; ECO on its own extraction; scan shift 17 of 17 chains"
eco_3,2026-12-20,c6847f5,eco,100.0,0.0,9.6,0,3,,,"ECO of route_7 on sign-off 2's parasitics with repair_design: the slew miss cleared, 1,032 cells added, 3 router markers left; not taken"
signoff_2,2026-12-20,c6847f5,signoff,112.8,0.0,9.5,0,0,19571,43275,"whole sign-off on route_7: FAIL in electrical only (load_slew12884/Y 0.3227 ns against 0.32 ns at SS, both modes), listed in signoff/pending; drc clean; IR 1.51%; see signoff_2.rst"
trial2,2026-12-20,uncommitted,groute,52.9,0.0,9.5,0,,19460,,"place of route_7; hold cells in hold repair, slew and capacitance margins of 15% at CTS and GR; CTS setup +25.6 ps; 5,635 hold buffers at GR; see route_8.rst"
trial4,2026-12-20,uncommitted,cts,52.4,0.0,9.7,,,,,"place of route_7; slew and capacitance margins of 15% at CTS without hold cells: the margins cost 50 ps of setup; see route_8.rst"
trial5,2026-12-20,uncommitted,groute,115.2,0.0,9.6,0,,19463,,"place of route_7; hold cells at CTS and GR, slew margin 15% at GR only (taken); 5,527 hold buffers at GR against 6,510; see route_8.rst"
trial7,2026-12-20,272b9a3,groute,60.5,0.0,5.7,0,,19491,,"as trial5 with the ten SRAM clock gates one tree level earlier (27-35 ps at FF); skew 30.8 ps at SS; 6,171 hold buffers; not taken; see route_8.rst"
trial8,2026-12-20,uncommitted,groute,25.0,0.0,8.8,0,,19462,,"as trial5 with the two retry read clocks earlier only; 5,899 hold buffers; not taken; see route_8.rst"
route_8,2026-12-20,65980f8,eco,113.9,0.0,10.4,0,0,,42169,"rebuilt from the floorplan: hold cells, slew margins 15% at GR and 12% in the ECO, ECO routes marker nets anew; 6,272 hold buffers (401.5 um2); signoff slack, electrical, routing, placement pass (worst slew 268 ps); see route_8.rst"
signoff_3,2026-12-20,71d6b16,signoff,123.5,0.0,10.0,0,0,,42169,"make signoff from a clean clone (synthesis to GDS, 38 minutes): SIGNOFF PASS, 28 checks, power 54.9 mW, IR 1.44%; database identical to route_8; own checks pass; see signoff_3.rst"
trial10,2026-12-20,uncommitted,eco,89.7,0.0,9.6,0,0,,,"floorplan of route_8; SRAM inputs held to their views' 227 ps limit in every repair; worst SRAM input slew 120 ps on the flow's extraction (434 ps at sign-off on route_8); see route_9.rst"
route_9,2026-12-20,0212501,eco,89.7,0.0,9.6,0,0,,44078,"make final views in a clean clone: SRAM input limits; 5,967 hold buffers (382.1 um2); 3 markers from detailed routing routed anew in the ECO; views rebuilt; see route_9.rst"
signoff_4,2026-12-21,4f5e243,signoff,91.8,0.0,9.5,0,0,,44078,"make signoff --record on route_9 in the clean clone (views rebuilt, 28 minutes): SIGNOFF PASS, 29 checks with rebuilt; power 55.1 mW, IR 1.34%, skew 14.7 ps; own checks pass; see signoff_4.rst"
release_1,2026-12-21,17ab5c8,signoff,91.8,0.0,9.5,0,0,,44078,"signoff run --release on route_9 in the clean clone (21 minutes): SIGNOFF PASS, 30 checks with record and rebuilt, nothing open; see release_1.rst"
signoff_5,2026-12-21,f18185c,signoff,91.8,0.0,9.5,0,0,,44078,"make signoff --record from an empty build in a fresh clone (25 minutes): SIGNOFF PASS, own checks pass; DEF identical to route_9, record unchanged; see signoff_5.rst"
drc_seeds_4_7,2026-12-21,11edbdf,signoff,,,,,0,,44078,"signoff run --only drc --seed 4..7 on route_9, four draws side by side at 2 threads (21 minutes each): 0 judged markers in each; 222 of 360 windows judged over seven draws at the time; see release_1_0_1.rst"
release_1_0_1,2026-12-21,a24c31b,signoff,91.8,0.0,9.5,0,0,,44078,"make signoff SIGNOFF_FLAGS=--release on route_9 in a fresh clone (31 minutes with the views): SIGNOFF PASS, 30 checks, nothing open; coverage 99.3%/98.2%, mutants 29/30 and 20/20; own checks pass; DEF identical to route_9; see release_1_0_1.rst"
drc_seeds_8_13,2026-12-21,022d88c,signoff,,,,,0,,44078,"signoff run --only drc --seed 8..13 on route_9, three draws side by side at 2 threads (21 to 24 minutes each): 0 judged markers in each; 264 of 360 windows judged over thirteen draws; see release_1_0_1.rst"
exceptions_1,2026-12-21,6b3d057,measure,,,,,,,44078,"make exceptions on route_9 against signoff_5 (45 s): 216 of 23,991 endpoints under an exception in func and 5,518 in shift, sums equal to sign-off's 11,468 and 47,982; no register-to-register core_clk path excepted; see spec.rst Timing exceptions"
power_baseline,2026-12-21,51ce6d8,measure,91.8,,9.5,,,,44078,"make power-baseline on route_9 and signoff_5 (28 minutes): classes add up to 55.08 mW; 5,488 of 6,231 setup repair buffers above 200 ps at SS; 2,759 of 5,967 hold buffers needed at 5 ps (estimate); about 0.6 mW recoverable without the RTL; see power_baseline.rst"
views_readback_2,2026-12-21,de2641d,measure,,,,,,,44078,"make views-readback on route_9 with the clock gates' conditional arc taken out of the sequential views: shift now times all 23,991 endpoints (7,207 before), shift hold at FF 9.6 ps, hand-off constraints within 2.4 ps of the project's; see integration.rst Hand-off views"
hold_margin,2026-12-21,2044f11,measure,,,9.5,,,,44078,"make hold-margin on route_9 and signoff_5's FF.spef (10 s): FF hold slack of the 23,930 endpoints with a hold check on the flow's extraction (worst 9.6 ps) and on sign-off's SPEF (9.5 ps), 0 endpoints pass in the flow and fail at sign-off; flow minus sign-off at most +5.7 ps under 30 ps and +7.9 ps on endpoints served by hold cells, so the ECO should keep an 8 ps hold margin; see hold_margin.rst"
recovery_1,2026-12-21,uncommitted,eco,33.3,,,,,,,"release 1.1 ECO trial on route_9, stage scripts by hand: 9,505 flops, 80 SLVT clock gates and 658 of 661 clock buffers to RVT; setup 33.3 ps SS, core_clk skew 14.1 to 41.2 ps, port registers up to 21.4 ps from the mean, and 3,409 hold buffers put back after all were taken out, so the clock buffers stay LVT; see recovery_1.rst"
recovery_2,2026-12-21,uncommitted,eco,,,,,,6282.4,41259,"release 1.1 ECO attempt 1: clock buffers LVT, all 5,967 hold buffers out, hold repair at 5 ps put 3,148 back: 41,259 cells, 6,282.4 um2, over the cell target; see recovery_1.rst"
recovery_3,2026-12-21,uncommitted,eco,,,,,,,,"release 1.1 ECO attempt 2: hold buffers not needed at 5 ps out (1,408 kept), but hold repair padded ends that met the margin and added 1,515; stopped; see recovery_1.rst"
recovery_4,2026-12-21,037aa8e,eco,40.5,0.0,8.5,0,0,6229.5,40189,"make recovery on route_9 (5 minutes at 8 threads): 9,505 flops and 80 clock gates to RVT, 3,890 hold buffers out at an 8 ps margin, repair only at ends under it (0 hold buffers, 1 slew buffer added); flow's extraction setup 40.5 ps SS, hold 8.5 ps FF, SS leakage 0.116 mW; the release 1.1 database; see recovery_1.rst"
recovery_signoff_1,2026-12-21,d014f38,signoff,46.3,0.0,9.5,0,0,6229.5,40189,"signoff run signoff/voq_slice_recovery.toml -j 8 on recovery_4 (30 minutes): 30 checks pass, every goal met (54.57 mW, 13.40 mW standard cells, 40,189 cells, 6,229.5 um2), record failed for want of rows; see recovery_signoff_1.rst"
recovery_signoff_2,2026-12-21,d014f38,signoff,46.3,0.0,9.5,0,0,6229.5,40189,"the same run with --record (31 minutes): SIGNOFF PASS, 18 figures written to runs/signoff.csv; see recovery_signoff_1.rst"
recovery_baseline,2026-12-21,037aa8e,measure,46.3,,9.5,,,6229.5,40189,"make power-baseline on recovery_4 and recovery_signoff_1 (38 minutes beside other runs): classes add up to 54.57 mW, standard cells 13.40 mW, SS standard-cell leakage 0.124 mW (0.362 in release 1.0.1); 1,359 of the 2,077 hold buffers left needed at 5 ps (estimate); see recovery_baseline.rst"
drc_rec_seeds_2_14,2026-12-21,d014f38,signoff,,,,,0,,40189,"signoff run signoff/voq_slice_recovery.toml --only drc --seed 2..14 on recovery_4, two to five side by side at 2 threads (40 to 44 minutes each beside other runs): 0 judged markers in each; 270 of 360 windows judged over fourteen draws; see release_1_1.rst"
release_1_1,2026-12-21,2541e99,signoff,46.3,0.0,9.5,0,0,6229.5,40189,"make signoff PNR_THREADS=8 SIGNOFF_THREADS=10 SIGNOFF_FLAGS=--release from an empty build in a fresh clone (100 minutes): route_9 and recovery_4 rebuilt byte for byte (DEF); SIGNOFF PASS for voq_slice (30 checks) and voq_slice-recovery (31 checks) with nothing open; own checks pass on both; see release_1_1.rst"
ci_1_1,2026-12-21,2541e99,ci,,,,,,,,".ci/run with HOME unset on a fresh clone (1,474 s beside four DRC draws): ci: PASS"
regress_before,2026-12-21,c6939f1,bench,,,,,,,,"make regress (script of commit 1180225) on the bench of release 1.1, seeds 1 to 32 at 0.943 and 0.833 ns: 733 of 768 passed; window_full 17 and 17 of 32, core_reset 30 and 32, overlap_reset 30 and 31; see regress_1.rst"
regress_1,2026-12-21,054b220,bench,,,,,,,,"make regress on the corrected bench, seeds 1 to 32 at 0.943 and 0.833 ns: 768 of 768 passed, none without a verdict, about 5 minutes at 8 runs at once; see regress_1.rst"
bench_regress_1,2026-12-21,054b220,bench,,,,,,,,"make bench (lock, design, bench, mutants, coverage at -j 4): 813 of 819 lines, 321 of 327 branches, mutants 29 of 30 and 20 of 20, 542.0 Gb/s; draws 2 and 3 (--seed 2 and 3, own --out): 30 of 30 and 20 of 20 each; see regress_1.rst"
release_1_1_1,2026-12-21,c8ed412,signoff,46.3,0.0,9.5,0,0,6229.5,40189,"make signoff PNR_THREADS=8 SIGNOFF_THREADS=10 SIGNOFF_FLAGS=--release from an empty build in a fresh clone (80 minutes beside CI): route_9 and recovery_4 rebuilt byte for byte (DEF); SIGNOFF PASS for voq_slice (30 checks) and voq_slice-recovery (31 checks) with nothing open and the corrected bench; own checks pass on both; see release_1_1_1.rst"
ci_1_1_1,2026-12-21,c8ed412,ci,,,,,,,,".ci/run with HOME unset on a fresh clone (1,608 s beside the release run): seed regression 192 of 192, ci: PASS"
ci_1_1_1_record,2026-12-21,507d5c5,ci,,,,,,,,".ci/run with HOME unset on a fresh clone of the release record commit, alone on the machine (1,540 s): seed regression 192 of 192, ci: PASS"
grade_1,2026-12-21,uncommitted,eco,91.7,0.0,10.6,0,0,6502.1,44510,"1.2 GHz grade, first pass (make GRADE=1200 eco, LVT flops, core sized from the netlist): synthesis 28,995 cells met 833 ps by 1 ps; placed +39.7 ps with ideal clocks; about 5 minutes to the ECO; see grade_1.rst"
grade_signoff_1,2026-12-21,uncommitted,signoff,93.4,0.0,10.3,0,0,6502.1,44510,"signoff run signoff/voq_slice_1200.toml -j 10 on grade_1 (38 minutes): 26 checks pass, 62.47 mW, 613.2 Gb/s; frozen and goals fail on a die of 236.034 um, sdc on the shift bounds of 943 ps, rebuilt and record on missing views and rows; see grade_1.rst"
grade_2,2026-12-21,uncommitted,eco,80.8,0.0,10.6,0,0,6359.4,42574,"RVT flops, the outline of the RTL freeze, the ECO's neighbour rounds (13 nets cleared three markers at a retry macro pin in round 3); hold buffers 6,023 to 4,246 at detailed routing; see grade_1.rst"
grade_signoff_2,2026-12-21,uncommitted,signoff,52.3,0.0,10.1,0,0,6359.4,42574,"signoff run ... --record on grade_2 (31 minutes): 29 checks pass, 61.79 mW; electrical fails on two pins of one net, an HB1xp67 port buffer over 87 um of M7 read 338 ps against 320 (the flow read 244 ps); see grade_1.rst"
grade_xcompare_2,2026-12-21,uncommitted,check,,,,,,,,"make GRADE=1200 extraction-compare on grade_2 against grade_signoff_2's parasitics: 685 pins at half their limit or more, 99th percentile 10.2% low, max 38.4% low, all large differences behind hold cells on long nets; see grade_1.rst"
grade_3,2026-12-21,9d386c0,eco,80.9,0.0,10.6,0,0,6366.8,42702,"make GRADE=1200 eco: the ECO made 12 hold cells on long nets near their slew limit BUFx2 and padded hold at their loads; DEF e3559605...3011cab; route_9 rebuilt byte for byte; see grade_1.rst"
grade_signoff_3,2026-12-21,4b6991d,signoff,81.5,0.0,10.1,0,0,6366.8,42702,"signoff run signoff/voq_slice_1200.toml -j 10 --record on grade_3 (34 minutes): SIGNOFF PASS voq_slice-1200, 30 checks; 61.80 mW, 613.2 Gb/s, IR 1.48%, 42,702 cells; own checks pass; see grade_1.rst"
grade_power_baseline,2026-12-21,07619aa,baseline,,,,,,6366.8,42702,"make GRADE=1200 power-baseline on grade_signoff_3 (58 minutes): 61.80 mW by class, 0.21 mW over release 1.1 scaled to 833 ps; 1,152 of 4,903 hold buffers needed at 0 ps, 2,076 at 5 ps; see grade_power_baseline.rst"
grade_exceptions,2026-12-21,f668c2a,check,,,,,,,,"make GRADE=1200 exceptions on grade_3 against grade_signoff_3: func 216 and shift 5,518 of 23,991 endpoints, sign-off's 11,468 of 47,982, equal to route_9's; see doc/spec.rst, Timing exceptions of the grade"
ci_1_2,2026-12-21,ffef448,ci,,,,,,,,".ci/run with HOME unset on a fresh clone (2,361 s beside the release run): the slice's steps and the 1.2 GHz grade's locked bench, placement, equivalence and early sign-off, ci: PASS"
release_1_2,2026-12-21,e719fe5,signoff,81.5,0.0,10.1,0,0,6366.8,42702,"make signoff PNR_THREADS=8 SIGNOFF_THREADS=10 SIGNOFF_FLAGS=--release from an empty build in a fresh clone (142 minutes beside CI): route_9 and recovery_4 rebuilt byte for byte, grade_3 rebuilt byte for byte (e3559605...3011cab); SIGNOFF PASS voq_slice (30), voq_slice-recovery (31) and voq_slice-1200 (31) with nothing open; own checks pass on all three; see release_1_2.rst"
grade_drc_draws,2026-12-21,e719fe5,drc,,,,,0,,,"signoff run signoff/voq_slice_1200.toml --only drc --seed 2, 3, 4 on grade_3: no judged marker; with the default draw 177 of 360 windows judged; see release_1_2.rst"
eco1_bench,2026-12-22,9394e59,bench,,,,,,,,"signoff run signoff/voq_slice_eco1.toml --only lock,design,bench,mutants,coverage on the patched copy (build/eco1/signoff/tb_3): bench 12 runs pass; coverage 99.27% lines, 98.18% branches; mutants 29/30 and 20/20, draws 2 and 3 30/30 and 20/20; workload 542.0 Gb/s and 47.2% reads as released; longest read wait at T_RC 63: 41, 80 and 552 cycles at limits 1, 40 and 511; 503 cycles after a raise from 100 to 400 under the guard; make eco1-bench-bad fails the patched bench on the released RTL"
eco1_1,2026-12-22,f8edfc2,eco,20.8,0.0,8.1,,0,,,"make eco1 on recovery_4 with the plan by simulation of 65,536 values alone: 62 end points, 225 cells grafted, 0 router markers; the equivalence check found both netlists not equivalent (ahb_hresp frame 122, ahb_hreadyout frame 564): three changed registers missed; see eco1_1.rst"
eco1_2,2026-12-22,02cbf79,eco,26.9,0.0,8.4,,0,,,"plan with ABC's proof of every end point in the scope: 65 end points, 423 proved unchanged; the equivalence check passes on both grades; frozen passes with every key once the except list names the registers behind changed clock gates; see eco1_1.rst"
eco1_3,2026-12-22,65b764e,eco,24.5,0.0,8.4,,0,6247.5,40299,"the new clock gates on the scan enable after chain 16 failed the scan shift; recovery_4: 267 added, 157 removed, 0 resized or moved; grade_3: 254 added, 182 removed; all 17 chains shift on both; see eco1_1.rst"
eco1_signoff_1,2026-12-22,65b764e,signoff,32.2,0.0,7.9,0,0,6247.5,40299,"signoff run signoff/voq_slice_eco1.toml -j 12 --record: SIGNOFF PASS voq_slice-eco1, 30 checks; 54.51 mW, 542.0 Gb/s, IR 1.34%; own checks pass; exceptions func 234 and shift 5,536 of 24,047 endpoints; see eco1_1.rst"
eco1_grade_signoff_1,2026-12-22,65b764e,signoff,9.5,0.0,6.9,0,0,6382.6,42774,"signoff run signoff/voq_slice_1200_eco1.toml -j 12 --record: SIGNOFF PASS voq_slice-1200-eco1, 30 checks; setup +80.6 ps func, +9.5 ps shift; 61.71 mW, 613.2 Gb/s, IR 1.48%; own checks pass; see eco1_1.rst"
ci_1_3,2026-12-22,6d3df93,ci,,,,,,,,".ci/run with HOME unset on a fresh clone, alone on the machine: seven chains side by side, ci: PASS in 376 s (peak load 8.8, 10.3 GB), ECO 1's bench and equivalence among them"
release_1_3,2026-12-22,9139c37,signoff,9.5,0.0,6.9,0,0,6382.6,42774,"make signoff SIGNOFF_FLAGS=--release from an empty build in a fresh clone (77 minutes, the two grades side by side): route_9, recovery_4, grade_3 and ECO 1 on recovery_4 (85d72138...94fe87) and on grade_3 (381ce289...0487ef) rebuilt byte for byte; SIGNOFF PASS voq_slice (30), voq_slice-recovery, voq_slice-1200, voq_slice-eco1 and voq_slice-1200-eco1 (31 each) with nothing open; own checks pass on all five; see release_1_3.rst"
eco1_grade_drc_draws,2026-12-22,9139c37,drc,,,,,0,,,"signoff run signoff/voq_slice_1200_eco1.toml --only drc --seed 2 and 3 on ECO 1 of grade_3: no judged marker; with the default draw 147 of 360 windows judged"
eco1_drc_draws,2026-12-22,9139c37,drc,,,,,0,,,"signoff run signoff/voq_slice_eco1.toml --only drc --seed 2 and 3 on ECO 1 of recovery_4: no judged marker; with the default draw 151 of 360 windows judged"
spares_1,2026-12-22,c0df9d3,spares,24.4,0.0,8.4,,0,,,"71 spare groups (781 spares, 71 ties) on ECO 1 of recovery_4; sign-off voq_slice-spares 30 passed, record failed (no row yet); 54.51 mW; see spares_1.rst"
spares_2,2026-12-22,ee9c169,spares,-16.5,-16.5,7.2,,0,,,"make spares and make GRADE=1200 spares from an empty build: 71 groups (781 spares) at 1.06 GHz in 1 round, 69 groups (759 spares) at 1.2 GHz in 10 rounds; stage timing on the flow's extraction, worst the 1.2 GHz shift path ahb_hsel to u_ahb.error_q at -16.5 ps, equal to its ECO 1 base; see spares_2.rst"
spares_signoff_1,2026-12-22,29da21f,signoff,32.0,0.0,7.9,,0,6338.6,41151,"make signoff-spares SIGNOFF_FLAGS=--record: SIGNOFF PASS voq_slice-spares (30), 54.51 mW, 852 cells added, 0 moved or resized; own checks pass; see spares_2.rst"
spares_grade_signoff_1,2026-12-22,0791d89,signoff,9.5,0.0,6.9,,0,6471.1,43602,"make GRADE=1200 signoff-spares SIGNOFF_FLAGS=--record: SIGNOFF PASS voq_slice-1200-spares (30), 61.71 mW, 828 cells added, 0 moved or resized; own checks pass; see spares_2.rst"
eco2_1,2026-12-22,052d352,eco2,-16.5,-16.5,7.2,,0,,,"make eco2 and make GRADE=1200 eco2 on spares_2: 4 changed end points (clockgate$_19 to $_22 ENA), 5 and 11 spares, 17 and 25 nets routed on M2-M7 with every other net held, 0 markers; stage timing equal to the spare databases'; trial frozen (base_layers, placement, empty except) PASS at both grades; see eco2_1.rst"
eco2_signoff_1,2026-12-22,f6bbb00,signoff,32.0,0.0,7.9,,0,6338.6,41151,"make signoff-eco2 SIGNOFF_FLAGS=--record: SIGNOFF PASS voq_slice-eco2 (30), 54.51 mW, 0 cells added, removed, moved or resized, 17 nets rerouted; equivalence of the routed netlist and own checks pass; see eco2_1.rst"
eco2_grade_signoff_1,2026-12-22,3dfe05b,signoff,9.5,0.0,6.9,,0,6471.1,43602,"make GRADE=1200 signoff-eco2 SIGNOFF_FLAGS=--record: SIGNOFF PASS voq_slice-1200-eco2 (30), 61.71 mW, 0 cells added, removed, moved or resized, 25 nets rerouted; equivalence of the routed netlist and own checks pass; see eco2_1.rst"
ci_1_4,2026-12-22,d1ce228,ci,,,,,,,,".ci/run with HOME unset on a fresh clone, alone on the machine: nine chains side by side, ci: PASS in 402 s (peak load 9.9, 12.0 GB), ECO 2's bench, equivalence and time-compare-bad among them"
release_1_4,2026-12-23,18b5269,signoff,9.5,0.0,6.9,0,0,6471.1,43602,"make signoff SIGNOFF_FLAGS=--release from an empty build in a fresh clone (7,614 s, the two grades side by side): all nine databases rebuilt byte for byte; SIGNOFF PASS voq_slice (29), voq_slice-recovery, voq_slice-eco1, voq_slice-spares, voq_slice-eco2, voq_slice-1200, voq_slice-1200-eco1, voq_slice-1200-spares and voq_slice-1200-eco2 (30 each) with nothing open; own checks pass on all nine; see release_1_4.rst"
eco2_signoff_0,2026-12-22,6e5cf93,signoff,32.0,0.0,7.9,,0,6338.6,41151,"first make signoff-eco2 of voq_slice-eco2: SIGNOFF FAIL, 28 passed; frozen failed on 9 listed names that match no change (used spares and clock gates, fixed by 89067f5) and gatesim failed the workload compare from the seed1 and all-ones starts (fixed by f6bbb00); rows not kept; see eco2_1.rst"
eco2_grade_probe,2026-12-22,89067f5,signoff,9.5,0.0,6.9,,0,6471.1,43602,"whole signoff run of voq_slice-1200-eco2 into its own folder, not recorded: SIGNOFF FAIL, 29 passed, gatesim failed the workload compare from the seed1 and all-ones starts as at 1.06 GHz; see eco2_1.rst"
eco2_frozen_trial,2026-12-22,5493f53,frozen,,,,,,,,"make eco2-frozen-trial at both grades (keep base_layers and placement, empty except): PASS 6 of 6, 0 cells added, removed, moved or resized, 17 and 25 nets rerouted; the first form with M1 held failed layer/M1 on 17 and 25 V1 enclosures; see eco2_1.rst"
eco3_route_1,2026-12-23,5c66a84,eco,,,,,457,,,"make eco3, 84 spare gates, held route of the changed nets with nearest spares: 457 markers (M2 and M3 shorts beside spare groups g10, g58, g62); see eco3_1.rst"
eco3_route_2,2026-12-23,5c66a84,eco,,,,,1200,,,"the same with at most four gates from one spare group: 1,200 markers, longest new wire 276 um; see eco3_1.rst"
eco3_route_3,2026-12-23,9d4ef89,eco,,,,,6003,,,"incremental route of the whole ECO 2 database with the changed nets marked: 12,012 violations after the first pass, 6,003 markers after the route; stopped; see eco3_1.rst"
eco3_route_4,2026-12-23,c8ce38a,eco,,,,,9536,,,"held route of 140 gates (1.06 GHz) and 156 (1.2 GHz), at most six from a group, nets at markers freed each round: 2,128 then 9,536 markers at 1.06 GHz, 2,388 to 48,179 at 1.2 GHz in four rounds; stopped; see eco3_1.rst"
regress_eco3_rtl,2026-12-23,f850c41,bench,,,,,,,,"make regress on ECO 3's RTL with ECO 2's testbench, seeds 1 to 32 at 0.943 and 0.833 ns: 767 of 768 passed; retry_full seed 5 at 0.833 ns left 1 read unsent after 3000 cycles, and ECO 2's own RTL fails it the same way (not traced); see regress_2.rst"
regress_2,2026-12-23,6f171de,bench,,,,,,,,"make regress on ECO 3's RTL and testbench, the RTL that ECO 3 delivers, seeds 1 to 32 at 0.943 and 0.833 ns: 768 of 768 passed, none without a verdict; see regress_2.rst"
ci_eco3,2026-12-23,3467dee,ci,,,,,,,,".ci/run with HOME unset on a fresh clone, beside other bench builds: eleven chains side by side, ci: PASS in 2,448 s (peak load 22.1, 22.4 GB); regress 2,440 s (seeds 1 to 8 of ECO 3 RTL and testbench, 192 of 192), eco3-bench 1,030 s, eco3-equivalence 67 s"
eco3_bench_1,2026-12-23,6f171de,bench,,,,,,,,"make eco3-bench SIGNOFF_THREADS=6: lock, design, bench 16 of 16, coverage 99.28% lines and 98.51% branches, mutants 29 of 30 and 19 of 20 (survivor u_cnt_sync.u_running_sync.q stuck at 1), all PASS; short reset sweep worst edges: counter read ERROR 7 (bound 8), 11 after a fab reset (13), setting write ERROR 8 (11), 8 after a fab reset (12), readies within 6.7 fab_clk cycles (32)"
skew_eco2_1,2026-12-23,4b92f00,signoff,,,,,,,41151,"signoff run signoff/voq_slice_eco2.toml --only clocks on ECO 2 at 1.06 GHz: port skew func SS fab_clk 45.6 ps (at most 200), core_clk 11.5 ps (at most 47.15)"
skew_eco2_grade_1,2026-12-23,4b92f00,signoff,,,,,,,43602,"signoff run signoff/voq_slice_1200_eco2.toml --only clocks on ECO 2 at 1.2 GHz: port skew func SS fab_clk 35.1 ps (at most 200), core_clk 5.3 ps (at most 41.65)"
eco3_stage_2,2026-12-23,bc607df,eco,21.3,0.0,8.3,,0,6338.6,41151,"make eco3: 140 spare gates and 19 spare buffers, 279 changed nets routed among held wires with timing loaded, 0 markers; stage timer func SS 21.3 ps, shift SS 117.9 ps, FF hold 8.3 ps, PASS against ECO 2; DEF d9d4039b...; see eco3_2.rst"
eco3_grade_stage_2,2026-12-23,bc607df,eco,70.0,0.0,7.0,,0,,43602,"make GRADE=1200 eco3: 156 spare gates and 23 spare buffers, 310 changed nets, 0 markers; stage timer func SS 70.0 ps, shift SS -18.8 ps (ECO 2 -16.5 ps, waived to -19.0 ps), FF hold 7.0 ps; DEF 3582cbea...; see eco3_2.rst"
eco3_signoff_1,2026-12-23,4b92f00,signoff,29.2,0.0,6.6,,0,6338.6,41151,"make signoff-eco3 SIGNOFF_FLAGS=--record SIGNOFF_THREADS=12 on the files of 5b363e7: SIGNOFF PASS voq_slice-eco3 (30), 54.52 mW, 0 cells added, removed, moved or resized, 548 nets rerouted; equivalence of the routed netlist, SLVT share, rules report, floorplan check, scan shift and reset simulation pass; see eco3_2.rst"
eco3_grade_signoff_1,2026-12-23,5b363e7,signoff,6.8,0.0,6.7,,0,,43602,"signoff run signoff/voq_slice_1200_eco3.toml -j 10 --record with the voq_slice-1200-eco3 rows of signoff/pending removed: SIGNOFF PASS voq_slice-1200-eco3 (30), 61.73 mW, 0 cells added, removed, moved or resized, 361 nets rerouted; setup +74.0 ps func, +6.8 ps shift; own checks of make GRADE=1200 signoff-eco3 run one by one pass; see eco3_2.rst"
eco3_bench16_1,2026-12-23,5f1209d,bench,,,,,,,,"make eco3-bench16: the short core reset test on ECO 3's RTL at NUM_BANKS = 16 passes at 0.943 and 0.833 ns; worst ERROR edges 7 (counter, bound 8) and 8 (write, bound 11); see eco3_2.rst"
eco3_bench_bad_1,2026-12-23,5f1209d,bench,,,,,,,,"make eco3-bench-bad: the short core reset test fails on ECO 2's RTL at 0.943 and 0.833 ns, as it must; see eco3_2.rst"
ci_eco3_2,2026-12-23,5f1209d,ci,,,,,,,,".ci/run with HOME unset on a fresh clone: 11 chains PASS in 2,564 s"
retry_trace_1,2026-12-24,23442e0,bench,,,,,,,,"retry_full seed 5 at 0.833 ns on ECO 2's RTL and testbench, bench built as make regress builds it (2,654 s): fails as in regress_eco3_rtl; a copy with prints shows the input block skipped at the falling edge at 8,719.670 ns, so return 0x66 was driven twice and 0xD2 never; the same code at -O0 fails; a copy with one added wait on a falling edge of core_clk passes, as do ECO 3's RTL and testbench at -O0; see regress_2.rst"
ci_1_5,2026-12-24,216fc01,ci,,,,,,,,".ci/run with HOME unset on a fresh clone, at nice 19 beside the release run of release 1.5: 11 chains PASS in 4,745 s; the regress chain (192 of 192 runs) set the time"
release_1_5,2026-12-24,23442e0,signoff,6.8,0.0,6.6,0,0,6471.1,43602,"make signoff SIGNOFF_FLAGS=--release from an empty build in a fresh clone (19,273 s, the two grades side by side, beside a bench build and CI at nice 19): all eleven databases rebuilt byte for byte (ECO 3 d9d4039b... and 3582cbea...); SIGNOFF PASS voq_slice (29), voq_slice-recovery, -eco1, -spares, -eco2, -eco3, voq_slice-1200, -1200-eco1, -1200-spares, -1200-eco2 and -1200-eco3 (30 each); own checks pass on all eleven; see release_1_5.rst"
