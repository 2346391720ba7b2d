run,date,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,note
001-bank-first-synthesis,2026-12-21,7635c8a,acq_bank,synth,,,,,,79517.5,9089,"first synthesis of the bank RTL before its commit, plain flops"
002-bank-synthesis,2026-12-22,abc317a,acq_bank,synth,,,,,,80174.4,9122,bank RTL as committed
003-bank-floorplan,2026-12-22,abc317a,acq_bank,floorplan,,,,,,93180.6,9125,"scan flops without Q_N, outline 319.24 x 638.48 um, 49.98% with taps"
004-bank-place-strings,2026-12-22,abc317a,acq_bank,place,-0.024,-0.250,-0.370,,,95614.2,9067,"flow SDC, scan_en and reset as strings of 12 to 14 buffers, setup repair after repair_design"
005-bank-place-prebuffer,2026-12-22,abc317a,acq_bank,place,1.099,0.000,-0.197,,,92602.6,9070,"flow SDC, repair_design -pre_placement before timing-driven placement"
006-bank-place-slew-limit,2026-12-22,abc317a,acq_bank,place,0.275,0.000,-0.260,,,93210.6,9246,"flow SDC with the 1.0 ns transition limit, reset a string of 14 buffers"
007-bank-place-trees,2026-12-22,abc317a,acq_bank,place,3.014,0.000,-0.267,,,95145.0,9237,"flow SDC, buffer trees by location for scan_en and the reset"
008-bank-place,2026-12-22,abc317a,acq_bank,place,3.215,0.000,0.295,,,97393.4,9464,"flow SDC, synthesis buffers removed and trees for all wide nets, func mode WNS 4.379"
009-bank-cts-scenes,2026-12-22,c020993,acq_bank,cts,,,,,,111797.2,10503,"first tree; both scenes timed with the ff library, 591 hold buffers"
010-bank-cts,2026-12-22,c020993,acq_bank,cts,2.088,0.000,0.093,,,107393.0,10051,"libraries read before the scenes are defined, 131 hold buffers at ff"
011-bank-final-margin10,2026-12-22,c020993,acq_bank,final,2.169,0.000,0.097,0,0,107546.9,10089,first GDS; sign-off slew 1.031 ns on one net at ss
012-bank-final-margin20,2026-12-22,c020993,acq_bank,final,2.153,0.000,0.095,0,0,107622.0,10092,20% slew and capacitance margin at global route; sign-off layout timing and decks pass
013-bank-final-clock-pin,2026-12-22,c020993,acq_bank,final,2.177,0.000,0.096,0,0,107607.0,10083,clkbuf_16 at the clock pin; insertion delay 2.45 ns at ss with a buf_2 driver; SIGNOFF PASS
014-top-place,2026-12-22,80a09c6,acq_top,place,-1.125,-5.997,0.311,,,180908.5,15506,"flow SDC (test_mode free) misses on test_mode to the banks' resets; sign-off SDCs at ss: func and bist +1.501, shift +7.221"
015-bank-signoff,2026-12-22,76a661d,acq_bank,signoff,2.521,0.000,0.110,0,0,109356.1,10249,"343.16 x 686.32 um outline; SIGNOFF PASS with --record; utilisation 50.49%, clock latency 2.49 ns, skew 0.41 ns, 11.92 mW, IR 0.008%"
016-top-cts,2026-12-22,b445f30,acq_top,cts,-1.147,-103.384,0.297,,,201401.9,16674,bank pins driven early and SRAM clock pins balanced (flow/acq_top/clock.tcl); worst paths scan_en into ring-domain flops under the flow SDC's 12.5 ns crossing bound
017-top-route-diodes,2026-12-22,b445f30,acq_top,route,,,,0,,,,"global route without overflow, then 1877 antenna diodes on 394 nets and GRT-0232: congestion too high to go on; first antenna round changed to jumpers only"
019-top-sram-edges,2026-12-22,b445f30,acq_top,place,-0.273,-0.973,0.466,0,,,15523,SRAM tops 0.6 um above the 6.9 um routing grid instead of 0.8: global-route overflow at the SRAM north edges from 144 to 0
020-top-clock-tree,2026-12-22,b445f30,acq_top,cts,-1.147,,0.031,,,,,"register tree by the tree builder, gated groups balanced with 77 delay cells, SRAM and bank pins placed by script; func and bist +0.067 ns at ss, shift +3.303; flow SDC misses only on scan_en into ring-node scan enables"
021-top-route,2026-12-22,b445f30,acq_top,route,-1.071,-94.751,-0.123,0,0,215140.1,19570,"first routed top: jumper-only first antenna round then 3 rounds after detailed routing (2396 diodes); 0 router violations, 2 antenna violations left; ss setup miss is the flow SDC's scan_en crossing, hold -0.123 ns at ff from global-route parasitics"
022-flat-timing-dev,2026-12-22,02f49a8,flat,signoff,-0.173,,0.025,,,,,"scripts/flat_timing.tcl on the top's own 6_final extraction (not its sign-off outputs): bank-boundary skew -523 to 614 ps at ss against 250 ps, bank registers 0.35 ns later than the top's; u_bank0 rate_mask to scan_out[4] -0.173 ns in func"
023-top-final-signoff,2026-12-22,71c0916,acq_top,signoff,-0.199,,0.025,0,0,226205.7,19699,first final top and its sign-off: fails slack (u_bank0 scan_out[0] to port on 2 mm of wire) electrical clocks antenna structure crossings record; DRC LVS IR 0.57% pass
024-top-route-margins,2026-12-22,71c0916,acq_top,signoff,-0.039,,0.005,0,0,226205.7,19699,route with 50% slew and cap margin and 0.3 ns setup margin; fails slack (scan_in[3] to ring node) electrical (23 slew pins from detoured nets) clock slew 263 ps antenna 1 net
025-bank-outline-118,2026-12-22,4362d46,acq_bank,signoff,3.026,0.000,0.094,0,0,107732.1,10074,"layout_growth 1.18: 345.46 x 690.92 um; SIGNOFF PASS with --record; utilisation 49.04%, 12.03 mW, IR 0.009%, port-register insertion 2.377 ns ss 0.912 ns ff"
026-top-outline-143,2026-12-22,4362d46,acq_top,cts,-1.137,-90.162,-1.192,,,205296.9,,top at layout_growth 1.43 (3179.06 x 2390.88 um): placed 44.27% of the L core; clock stage leaves a 1.8 ns delay cell driving a long wire to u_replay3.u_depuncture's clock gate (hold -1.19 ns ss); setup misses are the flow SDC's scan_en crossing
027-top-clock-on-global-routes,2026-12-22,de2ac91,acq_top,route,,,,0,,,,route-stage clock balance (flow/acq_top/clock_route.tcl): bank lateness on global routes from 0.46-0.55 ns to -0.14 to -0.05 ns at ss with 1 root and 2 pin delay cells; routing not finished at commit
028-top-final-new-outline,2026-12-22,9c32740,acq_top,final,-2.104,-170.541,0.068,0,0,228817.0,19909,new outline routed and streamed: 0 router and 0 antenna violations; 45.02% of the L core; flow SDC setup not read; no sign-off run yet
029-top-extracted-reading,2026-12-22,9696674,acq_top,route,-0.927,,,0,0,228817.0,19909,clean rebuild equal to run 028; extracted reading: clock-net slews 3.26 ns (delay cell 427 um from its gate) and 1.12 ns (clk_ring port); ECO stage trial: 5 resizes take ss setup from -0.927 to -0.047 ns
030-top-signoff-eco,2026-12-22,a003caf,acq_top,signoff,1.434,,0.001,0,0,228733.1,20000,"gates beside registers and ring pin buffer; post-route ECO (135 hold buffers); sign-off 27 pass: slack antenna drc lvs pass; fail electrical 7 pins (2 detoured nets) and clocks (port skew 0.573 ns, pin slew 592 ps tt) from a trunk net detoured 2 mm; ir passes at 0.58% once a bogus feed point is dropped; flat skew 1021 ps"
031-top-detours-rerouted,2026-12-22,7331558,acq_top,signoff,1.620,,-0.003,0,0,226970,,ECO reroutes 36 detoured nets (clock trunk 2702 to 480 um); sign-off 28 pass: electrical ir drc lvs pass; fail hold shift ff -0.0033 ns (3 core-to-ring endpoints) and clock pin slew 303 ps tt; flat skew 484-592 ps ss
032-top-clock-leaf-split,2026-12-22,7331558,acq_top,signoff,,,-0.265,0,0,227261.7,19856,ECO splits 6 clock leaves and adds 20 delay cells before the ring result registers; sign-off: hold -0.265 ns inside a split stage group and clock pin slew 437 ps tt; leaf split reverted
033-top-signoff,2026-12-22,df8c532,acq_top,signoff,1.622,,0.025,0,0,227129.1,19842,ECO with detours rerouted and ring result delay cells; sign-off: slack electrical antenna ir pass; clocks fail on clock pin slew 303 ps tt (18 pins); flat setup +1.244 hold +0.025 skew 482-590 ps ss; utilization 44.99%
034-top-bank-pins-on-extraction,2026-12-23,eb31513,acq_top,eco,1.088,,0.026,0,0,227119.1,19843,ECO balances bank pins on its extraction after the detour pass (4 delay cells) on run 030's routed database; timing groups pass but clocks (pin slew 303 ps tt); flat timing passes: skew 91-207 ps ss
035-top-clock-split-at-cts,2026-12-23,eb31513,acq_top,signoff-timing,,,-0.037,0,0,238550.0,20864,clock stage splits gated leaves over 300 um and buffers far gates (two trials): clock pin slew passes; trial A port skew 0.536 ns and flat skew -339 ps; trial B global routes take a register tree trunk 4415 um and repair adds 1084 cells; not landed
036-top-eco-clock-balance,2026-12-23,eb31513,acq_top,signoff-timing,1.088,,0.026,0,0,227119.1,19843,ECO balances root banks and ring on extraction; on run 030's routed database: timing groups pass but clocks (pin slew 303 ps tt); flat timing passes
037-top-eco-clock-split,2026-12-23,3d6b0fb,acq_top,signoff-timing,1.131,,0.024,0,0,228206.4,19938,ECO splits clock nets spread over 250 um or far from their driver (40 nets 63 buffers) and repairs in a second round on a new extraction; on run 030's routed database every timing group passes clocks included; flat timing passes (skew 92-213 ps ss)
038-top-signoff-clean,2026-12-23,be17e4a,acq_top,signoff,1.131,,0.024,0,0,228206.4,19938,make signoff from a clean checkout: SIGNOFF PASS on both levels (top 30 checks); own checks and flat timing pass (skew 92-213 ps ss); make release builds both levels' views; top utilization 45.01% (target 45%)
039-bank-modes-spread,2026-12-23,df44f44,acq_bank,signoff,2.735,,0.095,0,0,108614.2,10194,bank on the func and shift SDCs at ss and ff with constants freed for port buffering and electrical repair; placement density 0.47 (0.52 trial: south quarter 27.8%); quarters 42.9-49.6% final; utilization 49.43%; SIGNOFF PASS (record renewed)
040-top-floorplan-study,2026-12-23,df44f44,acq_top,global-route,0.955,,0.098,0,,206485.5,17874,three macro arrangements to global route: south_band 0.489 ns after repair; north_scores 0.955 ns (adopted); split_replays overflow 2119; figures in the record
041-top-modes-north-scores,2026-12-23,648825b,acq_top,signoff,0.867,,0.050,0,0,230850.2,20965,top on the mode SDCs with north_scores and growth 1.45; first ECO failed clocks (port skew 1.03 ns) and electrical (clock split slew 1.29 ns); ECO moves long clock feeds up the tree with repeaters and buffers slow nets; SIGNOFF PASS 32 checks
042-top-boundary-trim,2026-12-23,7cc18d4,acq_top,signoff,1.072,,0.050,0,0,231475.8,21003,bank insertion as the top sees it (2.58 ns ss) checked by flat timing; ECO trims registers facing each bank to 100 ps (54 cells) and runs rounds 2-3 in own sessions (RSZ-0074 in build a); SRAM clock wires over 0.8 ns slew repeated; flat skew 109-178 ps ss; SIGNOFF PASS 32 checks; utilization 44.996%
043-release-clean-checkout,2026-12-23,7cc18d4,acq_top,signoff,1.072,,0.050,0,0,231475.8,21003,clean clone: make signoff SIGNOFF_FLAGS=--release and make release in 4653 s; SIGNOFF PASS both levels with release bars and record compared; own checks and flat timing pass; databases and netlists byte-identical to run 042 (GDS equal by strmcmp; SPEF equal but *DATE)
044-eco1-loss-count,2026-12-24,4fc17c8,acq_top_eco1,signoff,1.025,0,0.044,2,0,231568.3,21569,first functional ECO (LOSS_COUNT) on run 042 top; build q: cones confirmed on biased words (350 gates 145 cuts 151 swept); patch spread at a tenth clear of macro channels; 120 spares + 8 ties; 500 cells downsized for 3940 um2; utilization 44.998%; equiv rtl gatesim drc lvs pass; SIGNOFF FAIL: electrical 3 pins 1.102 ns; open clocks 156.7 ps tt and goal nets_rerouted 3718; flat skew <= 162.5 ps
045-eco1-loss-check,2026-12-25,07a8958,acq_top_eco1,route,,,,,326,,,patch with the loss watch repair (628 cells added 223 swept); build v recovery 5546.6 of 6404.1 um2 (stopped); build w recovery 939 cells 6408.6 um2 then detailed routing stalled at 326 violations by bank 3; held-wire routing trial on the bank not adopted (51 vs 46 neighbour nets moved); CI 1 h 14 min with coverage and ECO mutants
046-eco1-layout,2026-12-25,8d39b0e,acq_top_eco1,repair,,,,3,4140,,,patch spread at a twentieth: global route 3 overflow (934 at a tenth); routing step 7081.8 um2 recovered by 1046 cells 3112 nets rerouted 0 violations 0 antennas after 3 rounds (241 diodes); repair_antennas crash on swept diode names mended; repair step recovery 1686.6 um2 by 173 cells then detailed routing stalled at 4140 violations round the patch (stopped); CI 1 h 49 min at JOBS=4
047-eco1-repair-stall,2026-12-25,abdaf65,acq_top_eco1,final,1.057,0.000,0.043,,0,231724.7,22013,release 1.0 rebuilt on a new machine (netlists equal checksums; bank SIGNOFF PASS); placement by bins tried and not adopted (522 GR overflow at 30% of free sites; 181k um half perimeter at 10%); repair-step stall traced to a DRT-1231 stop on u_mbist.wait_count_q[0]_reg/RESET_B before a second detailed_route in the same session; marker-net rerouting (2399 nets) came back to 4140 twice; restarting the step mends it (0 violations after one restart); first slew round stopped on a patched cell at its largest drive (5.93 ns) and mended in bf77015; its one-load buffer lookup mended in abdaf65; the patch then reached GDS (repair 0 violations after one restart; 1 slew net left; 45.0002% by the ECO count); sign-off on 7 checks: placement routing antenna slack pass; clocks 338 ps tt; electrical 2 pins 1.293 ns; goals open; CI 1 h 2 min at JOBS=4
048a-eco1-diodes-clock-leaves,2026-12-26,b863345+,acq_top_eco1,final,1.052,0.000,0.044,,24,233589.0,20714,record 048-eco1-diodes-clock-leaves; build 048a on b863345 with the diode removal and repair-start pruning not yet committed: clock leaf never behind a clock_delay cell; slew buffer halfway; 1828 1.0 diodes removed (4574.4 um2) and 1225 pruned in repair; routing 432 downsizes 1538 nets; repair two DRT-1231 restarts 83 downsizes; 45.0306% (747 diodes put back); whole sign-off on a copy: 27 pass; drc 24 nwell.2a and lvs VDD open from empty sites after the last slew round; clocks 201 ps tt; goals cells_added 912 nets_rerouted 4172
048b-eco1-diodes-clock-leaves,2026-12-26,63000d9,acq_top_eco1,final,1.084,0.000,0.018,,0,231580.9,20793,record 048-eco1-diodes-clock-leaves; build 048b: 16 clock leaves for the new registers; repair reserve holds 70% of pruned diodes; fill after each slew round; routing 457 downsizes 1572 nets; repair two DRT-1231 restarts 386 downsizes 2031 nets; 44.998%; whole sign-off SIGNOFF OPEN with 31 checks passing; clock slew passes; port skew 0.515 ns at ss and flat bank-boundary skew up to 735.5 ps at ss from a slew buffer put on clknet_4_11_0; goals cells_added 952 nets_rerouted 5347; scan shift four-state floorplan and saturation checks pass
049-eco1-clock-sinks-on-leaves,2026-12-26,fb2745e,acq_top_eco1,final,1.072,0.000,0.051,,0,231413.2,20747,record 049-eco1-clock-sinks-on-leaves; 40 new clock pins on 9 of 1.0 leaves (at most 8 each; farthest 69.5 um) and no clock buffer added; slew rounds skip clock nets; routing 443 downsizes 1510 nets; repair one DRT-1231 restart 361 downsizes 1902 nets; 44.995%; first sign-off LVS open from an unfilled channel between bank 0 and bank 1 mended by fill step 5_2 (3027 fill cells); whole sign-off SIGNOFF OPEN with 32 checks passing (clocks drc lvs among them); goals cells_added 909 nets_rerouted 5201; flat timing passes (bank skew -242.4 ps at ss); scan shift four-state floorplan and saturation checks pass
050a-antenna-kit-lef,2026-12-27,d6d4a1a,acq_top,route,,,,0,0,228547.9,,record 050; 1.0 top rebuilt with the kit cell LEF (routing stage 3121 s; stopped in its post-route ECO stage when the fix was made); check_antennas read net6952 at 250.88 on met3 with 11 diodes counted as gates; the same DEF with the corrected cell LEF read 9771.87 against 4512.68 and 25 nets over the limit; GDS measurement of this database 19 pieces over
050-antenna-diode-gate-area,2026-12-27,5e269b9,acq_top,signoff,0.999,0.000,0.050,0,0,233395.1,21735,kit LEF counts diode_2 as a gate (0.4347 um2) so check_antennas passed 17 nets over the limit in 1.0 GDS (net6952 250.88 read vs 9771.87 true on met3 against 4512.68); run-time cell LEF without it; routing rounds 304 41 13 3 2 2 nets and 2804 diodes; eco stage ends at 0; 2910 antenna cells; SIGNOFF PASS 32 checks; GDS measurement 0 (closest 0.88); floorplan utilization 45.027% against 45% (miss); flat timing pass; bank netlist unchanged and SIGNOFF PASS
051a-eco1-on-build-050,2026-12-27,320c9a3,acq_top_eco1,repair,,,,,,,,record 051; ECO on build 050's top; routing step passed (4114 s; 2461 diodes removed from 401 nets; 2852.7 um2 recovered by 478 downsizes; 1571 nets routed again; five antenna rounds ending at 0); repair step stopped after 3466 s with DPL-0036 in its first antenna round: 229 unplaced diodes holding name gaps (4066 held) found no site
051b-eco1-renamed-diodes,2026-12-27,6f6d4c2,acq_top_eco1,route,,,,,,,,record 051; diode names set aside by renaming; routing step stopped after 1486 s with DRT-0297 (inst ANTENNA_1502 not found in db) in its first antenna round after 1411 diodes were added
051c-eco1-diode-name-holders,2026-12-27,64a818d,acq_top_eco1,route,,,,,0,,,record 051; name holders fixed inside a hard macro; routing step passed in 3806 s with 0 router and 0 antenna violations; 2461 diodes removed and 1839 put back by five antenna rounds (241 24 6 1 1 0 nets); repair step not ended when recorded
