run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,cells,note
place-01,00db412,floorplan,,,,,,,,"outline at 52% too narrow for the SRAM rows (FLW-0904), now sized for the north row"
place-02,b0cc4d9,global placement,-3.923,-71.19,-0.551,0,,335071,15270,"RTL 5468575; func after repair_design with ideal clocks; WNS -4.372 after global route"
place-03,df8e8e3,global placement,-4.240,-86.51,-0.450,0,,319414,15454,"RTL addc012 (3,330 flip-flops); as place-02; WNS -3.559 after global route; worst paths now u_loop_filter.job_entry to kp, ki, leak_rate"
cts-01,5ddfe82,clock tree,0.040,0.000,0.080,,,381773,20045,"RTL addc012; tree builder from the clock muxes; clk_core insertion 3.049 ns (over 2.7), spread 0.291 ns; hold is the fast corner's"
grt-01,5ddfe82,global route,0.244,0.000,-0.040,0,,382779,20124,"global route of cts-01 with adjustments 0.65/0.5/0.15/0.15; no overflow after 3 extra iterations; 0 antenna violations; not routed further"
cts-02,25d9cab,clock tree,0.026,0.000,0.080,,,379458,19823,"RTL addc012; trunk 300 um, no leaf padding; spread 0.840 ns core, 0.612 ns line (over 0.8 and 0.5)"
cts-03,25d9cab,clock tree,0.060,0.000,0.080,,,381436,19889,"RTL 89c5fa4; trunk and leaf padding; insertion 2.604 ns func, 2.687 ns shift; spread 0.319 / 0.102 ns"
cts-04,bb6c1b7,clock tree,0.048,0.000,0.077,,,382593,19990,"RTL 89c5fa4; trunk 450 um, clusters of gates and SRAM pins within 150 um; insertion 2.576 ns func, 2.659 ns shift"
place-04,4285aea,global placement,0.436,0.000,-0.472,,,,13969,"RTL 4285aea, long paths cut in the RTL; func after repair_design with ideal clocks"
run-05,739a52c,final,,,,0,0,381708,,"RTL 89c5fa4; trunk, padding, gates at their registers; global route WNS +0.305 / hold +0.061 fast; 0 DRC and antenna after detailed route (10 min); extraction later found broken (run-06)"
run-06,1e8e408,final,,,,0,0,394302,,"RTL c7a41c1; global route WNS +0.206; 287 hold buffers (1.19%); SPEF left 1849 loaded drivers unannotated (trunk and padding nets named like their buffers); bank clocks read -0.132 ns from the mean"
run-08,6cf347d,final,0.177,0.000,-0.010,0,0,399063,,"RTL d8e79c6; extracted, func: slow setup +0.177, fast hold -0.010 (a reset removal check); shift: slow +2.170, fast hold +0.010; insertion 2.423 / 2.460 ns, spread 0.334 / 0.119 ns; 384 hold buffers (1.57%)"
run-09,3b011a3,final,0.284,0.000,-0.011,0,0,398828,,"RTL d8e79c6; the sign-off database; global route WNS +0.108 / hold +0.052 fast with a 50 ps margin; extracted func fast hold still -0.011 (reset removal); shift slow +2.195, fast hold +0.010; insertion 2.437 / 2.474 ns, spread 0.343 / 0.125 ns; 371 hold buffers (1.52%); starting utilization 35.3%"
run-10,6a6b1b3,final,0.858,0.000,0.006,0,0,408646,,"RTL d8e79c6; no sg13g2_buf_1, 20% slew and capacitance margins, 100 ps hold margins; sign-off's figures: setup slow +0.858, hold fast +0.006 (func) and +0.035 (shift); 457 hold buffers (1.83%); IR drop 0.058%; only one SRAM output over its 64 fF (66.9 fF)"
signoff-03,969ff04,final,0.858,0.000,0.006,0,0,408646,19212,"make signoff with 873e6df; SIGNOFF OPEN; same figures as run-10; nco_freq.macro/A_DOUT[2] still 66.92 fF against 64"
run-11,1807429,final,0.881,0.000,0.010,0,0,408806,,"RTL d8e79c6; 12 SRAM outputs buffered at the macro; sign-off: capacitance met, slack met at every corner (hold +0.010 func fast, +0.026 shift fast), 9 pins over the slew limit (2.708 ns on a sg13g2_nor2_1 net against 2.507)"
run-12,ff7002a,final,1.135,0.000,0.002,0,0,410982,19314,"RTL d8e79c6; slew margin 40%; sign-off: every timing, electrical, layout and deck check met; setup slow +1.135 (func), +3.034 (shift); hold fast +0.002 (func), +0.053 (shift); latency 2.267 ns, skew 0.355 ns; IR 0.065%; 475 hold buffers (1.89%); only the stale capacitance pending rows fail"
place-05,c887227,global route,1.240,0.000,,0,,409602,,"the 52% outline: die 2,419.20 x 604.80 um, starting utilization 51.3%, free area 583,698 um2 at a placement density of 0.64; 10 um keep-outs; slew margin 40% kept after measuring its area (2,100 um2); global-route usage 37.0%"
run-13,5c289c9,final,0.187,0.000,0.006,0,0,416325,,"the 52% outline without an ECO; sign-off figures: 3 flip-flop outputs over 300 fF (336.8 worst), skew schedule missed at three SRAM clock pins (-0.111 ns); flow read setup +0.75 ns; 544 hold buffers (2.13%); 27.2 mW"
signoff-06,5c289c9,final,0.187,0.000,0.006,0,0,416325,,"make signoff-run on run-13: SIGNOFF FAIL on electrical (capacitance), a stale pending row and the record; every other check passed"
run-14,753d8a1,final,0.384,0.000,0.059,0,0,414541,,"fitted wire and via parasitics; global route WNS +0.137; leaf padding settled in five rounds; sign-off figures: every timing, electrical, layout and deck check met; 434 hold buffers (1.71%); SRAM clock pins within 31 ps of the mean; 26.5 mW"
signoff-07,753d8a1,final,0.384,0.000,0.059,0,0,414541,,"make signoff-run on run-14: SIGNOFF FAIL on the record alone (figures moved with the outline); own checks all passed"
signoff-08,753d8a1,final,0.384,0.000,0.059,0,0,414541,,"make signoff-run --record on run-14: SIGNOFF PASS; runs/signoff.csv renewed"
ci-02,f0d292f,global placement,,,,,,335965,14675,".ci/run on a fresh clone with an empty HOME: 4 passed, 0 failed; starting utilization 51.3%"
signoff-09,f0d292f,final,0.384,0.000,0.059,0,0,414541,,"release 1.0: make signoff from a clean checkout with an empty build folder: 10 passed, 0 failed, SIGNOFF PASS dsync: 29 passed; final database identical to run-14's"
eco-01,992e05b,ECO trial,0.344,0.000,0.109,0,0,416289,,"ECO on the routed release layout at sign-off's parasitics: no miss at the targets of 0, database passed on unchanged (final SHA-1 equal to run-14's); trial at a hold target of 0.10 ns: 106 delay cells, full reroute from guides clean, 11 sign-off checks pass with -D variant=hold100b_eco"
signoff-10,992e05b,final,0.384,0.000,0.059,0,0,414541,,"release 1.0: make signoff SIGNOFF_FLAGS=--release from a clean clone with an empty build folder: ECO stage found no miss, 10 passed, 0 failed, SIGNOFF PASS dsync: 30 passed with the lock compared; final database identical to run-14's"
ci-03,992e05b,global placement,,,,,,335965,14675,".ci/run on a fresh clone of the release commit with an empty HOME: 4 passed, 0 failed; starting utilization 51.3%"
ci-04,efc9775,global placement,,,,,,335965,14675,".ci/run on a fresh clone with an empty HOME: 5 passed, 0 failed, the mutant-92 proof among them (PASS on the mutant, FAIL as required on the negative case)"
eco-02a,,detailed route,,,,0,15782,,,"release 1.1 ECO, attempt 1: new cells at the centre of what they connect, incremental global route without the flow's layers and capacities, other wires kept; stopped with about 14,800 violations late in the second pass (script not yet committed)"
eco-02b,,detailed route,,,,0,18480,,,"release 1.1 ECO, attempt 2: as attempt 1 with every wire cleared; first pass 22 minutes, 1.82 million um of wire against 1.53 in 1.0; stopped (script not yet committed)"
eco-02c,,route and timing ECO check,0.593,0.000,0.065,0,0,,,"release 1.1 ECO, attempt 3: new cells spread by the global placer with the rest locked, the flow's global-route settings, every wire cleared; routed clean, one fanout miss per mode and corner (new register on a clock leaf with 8 sinks; script not yet committed)"
eco-02d,,detailed route,,,,0,0,,,"release 1.1 ECO, attempt 4: as attempt 3 with other wires kept; routed clean in five passes, but extraction left six clock trunk nets without parasitics (script not yet committed)"
eco-02e,ddb639c,route and timing ECO check,0.411,0.000,0.055,0,0,,,"release 1.1 ECO, attempt 5: register on a clock leaf with room, chained in its own module, every clock net routed again; no miss at sign-off's parasitics, but wptr_ram's clock pins 101 ps before the core mean (skew schedule tolerance 100 ps)"
ci-05,5250418,global placement,,,,,,335965,14675,".ci/run on a fresh clone with an empty HOME, niced beside a make signoff: 6 passed, 0 failed, the bench of 1.1 on the patched copy among them (17 of 17)"
signoff-11,5250418,final,0.403,0.000,0.061,0,0,418524,,"make signoff from a clean clone: 1.0 rebuilt byte for byte (856b132c), SIGNOFF PASS dsync; ECO database 5aa59487, SIGNOFF FAIL dsync_clear_alarms on one capacitance (command_slot[6], 300.3 fF against 300), skew schedule missed by 1 ps on wptr_ram; 15 passed, 3 failed (one a missing table folder of 1.0, fixed in 2cad3a0)"
eco-03,ec9096c,route and timing ECO check,0.403,0.000,0.066,0,0,418930,,"release 1.1 ECO, attempt 7: the changed nets repaired again at a 40% capacitance margin (9 buffers), wptr_ram's middle clock pad a delay cell of the same size; no miss at sign-off's parasitics, worst slow-corner load 278.1 fF, wptr_ram 8 ps before the core mean; sign-off in the working tree failed only on the stale pending row, electrical alone passed once it was removed"
ci-06,0ad01da,global placement,,,,,,,,".ci/run on a fresh clone with an empty HOME, niced beside a make signoff: 6 passed, 0 failed in 9.8 minutes"
signoff-12,9076aab,final,0.403,0.000,0.066,0,0,418930,,"make signoff SIGNOFF_FLAGS=--release from a clean clone: 1.0 rebuilt byte for byte (856b132c), SIGNOFF PASS dsync; ECO database ef0d94fb, SIGNOFF PASS dsync_clear_alarms; 18 passed, 0 failed in 71 minutes"
power-01,2ce0319,breakdown,,,,,,,,"release 1.1's power by group and unit, and the own SRAM count per access: 13.30 mW against sign-off's 9.85 mW macro figure, own total 30.06 mW"
power-02a,e39294f,final,0.462,0.000,0.057,0,,421210,,"working files before e39294f; release 2.0, first layout with the power patch: 13.57 mW; sign-off's clock check failed on 20 clock pins over 150 ps at typical"
power-02b,e39294f,final,0.156,0.000,0.080,0,0,417250,,"working files of e39294f with an earlier tree setting; gate split, register delay, SRAM pads, short-branch hold: 13.09 mW, own total 18.30 mW; sign-off 28 passed, failed clocks (15 pins, 191 ps), mutants (24 of 30, bench since extended) and record; core insertion 2.732 ns in shift"
signoff-13,7838960,final,0.333,0.000,0.079,0,0,413736,,"make signoff SIGNOFF_FLAGS=--release from a clean clone: 1.0 and 1.1 rebuilt byte for byte, SIGNOFF PASS dsync and dsync_clear_alarms; 2.0 database 13a1460e, 12.90 mW, own total 18.12 mW; 2.0 failed the skew schedule, the clock check after the tree, the floorplan step (spare clocks, fixed in 7fc969b) and sign-off on clocks (3 pins, 167 ps) and record (no rows yet); 25 passed, 4 failed in 124 minutes"
ci-07,7fc969b,global placement,,,,,,,,".ci/run on a fresh clone with an empty HOME beside a make signoff: 7 passed, 0 failed in 18.2 minutes"
ci-08,f041905,global placement,,,,,,,,".ci/run on a fresh clone with an empty HOME: 7 passed, 0 failed in 14.7 minutes, with the 2.0 bench"
power-02c,63ecdb7,final,0.059,0.000,0.074,0,0,414505,,"attempt 5 of 2.0 in a separate checkout: buffer beside the line clock mux, loop filter's gates lifted, V1 capture step, SRAM pads after the slow-driver step, slow nets halved; 12.94 mW, own total 18.15 mW; whole sign-off run with --record SIGNOFF PASS dsync_power, 29 passed; every own check passed"
ci-09,1df7a01,global placement,,,,,,,,".ci/run on a fresh clone with an empty HOME beside a make signoff: 7 passed, 0 failed in 16.4 minutes"
signoff-14,d13c6aa,final,0.059,0.000,0.074,0,0,414505,,"make signoff SIGNOFF_FLAGS=--release from a clean clone: 1.0 and 1.1 rebuilt byte for byte, 2.0 database 261186cb; SIGNOFF PASS dsync, dsync_clear_alarms and dsync_power, every own check and the power count passed; 142 minutes"
signoff-15,12755d3,final,0.059,0.000,0.074,0,0,414505,,"make signoff SIGNOFF_FLAGS=--release from a clean clone with the extended test patch: databases as in signoff-14; SIGNOFF PASS dsync, dsync_clear_alarms and dsync_power (mutants of 2.0 27 of 30), every own check and the power count passed; 131 minutes"
ci-10,d552a0d,global placement,,,,,,,,".ci/run on a fresh clone with an empty HOME, with the extended test patch: 7 passed, 0 failed in 14.3 minutes"
eco-04-1,60d319a,final,,,,0,0,,,"2.1 metal-only ECO attempt 1, working tree after 60d319a: stock incremental route over the whole database; 0 router violations; 643 nets rewritten; Metal4 929.6 um2 and Metal5 507.3 um2 changed; six clock-trunk drivers without parasitics"
eco-04-2,60d319a,final,,,,0,0,,,"2.1 attempt 2, working tree: changed nets routed globally on Metal2 and Metal3, taps without upper wires where there is a choice; 2,803 router violations in the first pass, 0 at the end; 640 nets rewritten; Metal4 910.7 um2 and Metal5 436.1 um2 changed"
eco-04-3,26459cc,final,,,,0,6,,,"2.1 attempt 3, scratch session: kept nets made special, the 48 changed nets routed alone on Metal1 to Metal3; Metal4 35.3 um2 and Metal5 218.8 um2 changed; six new violations against the router's checker; not clean, not in the flow"
eco-04,26459cc,final,0.056,0.000,0.072,0,0,414505,,"2.1 release database 33a099c9 (make fifo-clear): attempt 2 with the clock trunks routed again; 657 nets rerouted; Metal1 to Metal5 and Via1 to Via4 changed, top metals held; no cell added, removed, resized or moved"
ci-11,6c804cf,global placement,,,,,,,,".ci/run on a fresh clone with an empty HOME, with the 2.1 bench added: 8 passed, 0 failed in 21.6 minutes, at the lowest priority beside signoff-16"
signoff-16,6c804cf,final,0.056,0.000,0.072,0,0,414505,,"make signoff SIGNOFF_FLAGS=--release from a clean clone of 3816d25, brought to 6c804cf (2.1 files only) during the 2.0 stage: 1.0, 1.1 and 2.0 rebuilt byte for byte, 2.1 database 33a099c9; SIGNOFF PASS dsync, dsync_clear_alarms, dsync_power and dsync_fifo_clear, every own check and both power counts passed (2.1 own total 18.17 mW); 164 minutes"
place-06a,699fe8a,global placement,-0.430,,,1562,,,,"3.0 arrangement A (NCO tower east), working tree after 699fe8a: overflow over loop_ram and the 35 um passage beside it; given up at placement"
place-06b,699fe8a,global placement,-2.454,,-0.565,0,,,,"3.0 arrangement B (bank row north), working tree after 699fe8a, before timing repair; +0.608 ns after the tree's repair on the flow's estimates"
ci-12,25da7bf,global placement,,,,,,,,".ci/run on a fresh clone with an empty HOME, with 3.0 placed in place of 1.0: 9 passed, 0 failed in 21.8 minutes, at the lowest priority beside flow runs"
route-03-3,a8cd974,final,0.808,0.000,0.064,0,0,415064,12882,"3.0 run 3, working tree: database 2b34e7b1; sign-off 28 passed, clocks failed (clock-pin slew 252 ps at typical on 11 pins); own checks: clocks final (core insertion 3.046 ns, spread 0.935 ns), skew schedule and spare leaves failed; recovery ended at +0.379 ns with 2 slew misses and was not kept"
eco-05-3,a8cd974,final,,,,0,0,,,"2.1 ECO sequence with no edit on 3.0's run 3 database: 143 router violations in the first pass, 5 clock trunk nets rewritten on purpose, no other net"
route-03-4,3f1119e,global route,0.076,0.000,0.098,0,,,,"3.0 run 4 with a tree of its own under the interior SRAMs: core insertion 2.49 ns after the tree; the ECO left one capacitance miss (u_out_calendar.beat_offset[1], 0.32 against 0.30 pF) and +0.208 ns, so the run stopped"
route-03-5,d2608d0,ECO,0.208,0.000,0.064,0,,,,"3.0 run 4 again from its routed database with the ECO's capacitance margin at 20%: the same capacitance miss at u_out_calendar.beat_offset[1] after the reroute, so the run stopped again"
ci-13,3f1119e,global placement,,,,,,,,".ci/run on a fresh clone with an empty HOME: 9 passed, 0 failed in 23.9 minutes, at the lowest priority beside flow and sign-off runs"
hold-01,50dcb16,final,,,,,,,,"hold-buffer area counted again with the short-branch step's cells, on 1.0-2.1 rebuilt byte for byte (856b132c, ef0d94fb, 261186cb, 33a099c9): 2.0 and 2.1 518 cells (463 + 55), 2.06%; 1.0 and 1.1 unchanged at 434"
signoff-17,7616441,final,0.056,0.000,0.072,0,0,,,"signoff run dsync_fifo_clear on 2.1's database rebuilt in hold-01 (33a099c9), with the reset crossing's new reason text: SIGNOFF PASS, 31 passed, 12.96 mW; not recorded to runs/signoff.csv"
ci-14,7616441,global placement,,,,,,,,".ci/run on a fresh clone with an empty HOME: 9 passed, 0 failed in 31.4 minutes, beside the sign-off run signoff-17"
antenna-01,7c49deb,final,0.040,0.000,0.073,0,0,417835,,"release 2.2 ECO on the rebuilt 2.1 database (33a099c9): 610 antenna diodes beside SRAM inputs driven by logic and gates on SRAM outputs, one buffer for es_bank0's read enables; attempt 1 (diodes alone, c1d37815) failed sign-off's slew at es_bank0 B_MEN/B_REN (0.602 against 0.5952 ns), attempt 2 (generic repair) not kept, attempt 3 edec53da, built again byte for byte on a fresh clone; stricter antenna check: 1.0, 1.1, 2.2 none, 2.0 and 2.1 12 gates at 205 to 262"
signoff-18,7c49deb,final,0.040,0.000,0.073,0,0,417835,,"signoff run dsync_diodes --record on edec53da: every check passed but mutants (five kept modules inside the kept in_port, configuration corrected after); 13.00 mW; rows written to runs/signoff.csv"
ci-15,7c49deb,global placement,,,,,,,,".ci/run on a fresh clone with an empty HOME: 9 passed, 0 failed in 32.5 minutes, at the lowest priority beside sign-off and flow runs"
signoff-19,37844d0,final,0.040,0.000,0.073,0,0,417835,,"signoff run dsync_diodes --release on edec53da with the corrected mutant configuration: SIGNOFF PASS, 31 passed, record held to signoff-18; 13.00 mW, own total 18.21 mW (SRAMs 10.37)"
