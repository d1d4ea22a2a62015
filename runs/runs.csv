run,date,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,notes
view_engine_first_pass,2026-12-25,cfbd702,view_engine,clock,0.6,0.0,8.1,,,6381.2,36999,earlier netlist (9768 flops); SRAM clock pins on the nearest leaf nets; hold before repair -139.3 ps at FF; setup SS and hold FF on estimated wires
view_engine_first_pass,2026-12-25,cfbd702,view_engine,clock,28.2,0.0,8.1,,,6252.8,35624,earlier netlist (9768 flops); one BUFx12 per SRAM at the leaves' depth; hold before repair -28.8 ps at FF
view_engine_first_pass,2026-12-25,cfbd702,view_engine,route,,,,0,784,,,earlier netlist; M4 spacing at the pins of the color SRAMs of banks 2 and 3
view_engine_first_pass,2026-12-25,ec365e5,view_engine,place,37.6,0.0,,,,6008.6,33419,placement estimate at SS with ideal clocks; 9728 scan flops in 4 chains
view_engine_first_pass,2026-12-25,ec365e5,view_engine,clock,22.6,0.0,8.1,,,6213.1,35514,estimated wires; hold SS 26.5 ps; setup FF 171.1 ps
view_engine_first_pass,2026-12-25,ec365e5,view_engine,global_route,22.2,0.0,10.2,0,,6270.8,36229,global-route estimate; hold SS 30.5 ps; setup FF 170.8 ps
view_engine_first_pass,2026-12-25,ec365e5,view_engine,route,34.5,0.0,7.5,,0,6270.8,36229,extracted; M3 and M5 kept 0.24 um clear in front of the SRAM pins; hold SS 25.9 ps; setup FF 180.0 ps
view_engine_first_pass,2026-12-25,ec365e5,view_engine,final,34.5,0.0,7.5,,0,6270.8,36229,ECO round found nothing to repair; GDS merged
view_engine_first_pass,2026-12-25,ec365e5,view_engine,signoff,38.1,0.0,7.95,,0,6270.8,36229,SIGNOFF FAIL: ir (VDD 1.06%; VSS 1.19%); mutants (80%); structure (cfg_line_width[3:0] unread; listed since); record (no row yet)
view_engine_first_pass,2026-12-25,e410d2a,view_engine,place,45.3,0.0,,,,5692.4,32165,input FIFO depth 8 (9053 scan flops); the flow reran unchanged on this netlist
view_engine_first_pass,2026-12-25,e410d2a,view_engine,clock,21.3,0.0,8.1,,,5874.6,33831,estimated wires; hold SS 27.1 ps; setup FF 169.3 ps
view_engine_first_pass,2026-12-25,e410d2a,view_engine,global_route,32.1,0.0,10.3,0,,5943.6,34603,global-route estimate; -8.3 ps of hold at FF before repair
view_engine_first_pass,2026-12-25,e410d2a,view_engine,final,34.9,0.0,7.1,,0,5943.6,34603,extracted; ECO round found nothing to repair; hold SS 26.0 ps; setup FF 182.1 ps
view_engine_first_pass,2026-12-25,e410d2a,view_engine,signoff,42.0,0.0,6.65,,,5943.6,34603,slack and electrical only: both pass; hold TT 15.9 ps
view_engine_ir,2026-12-25,e8a5ad0,view_engine,signoff-ir,,,,,,5934.6,34692,reshaped 122.2 x 118.8 um; SRAM power corrected; IR VDD 1.17% VSS 1.11%
view_engine_ir,2026-12-25,e8a5ad0,view_engine,final,46.9,0.0,6.9,0,0,5967.0,34813,M5 every 2.7 um; IR VDD 0.37% VSS 0.30% (power and ir only)
dibr_first_pass,2026-12-25,e8a5ad0,dibr,place,46.0,0.0,,,,4214.7,21230,placement estimate at SS with ideal clocks; engine views of 107.1 x 135.5 um; area with taps
dibr_first_pass,2026-12-25,e8a5ad0,dibr,clock,33.3,0.0,7.4,,,4430.7,23456,estimated wires; setup SS and hold over SS and FF; tree skew 30 ps bound
dibr_first_pass,2026-12-25,e8a5ad0,dibr,global_route,19.0,0.0,-5.5,0,,,,global-route estimate after repair
dibr_first_pass,2026-12-25,e8a5ad0,dibr,route,7.5,0.0,-9.9,,0,5301.7,32870,extracted by the router's rules; sign-off slack on this layout 22.5 ps setup and -3.4 ps hold at FF (5 ends)
dibr_first_pass,2026-12-25,e8a5ad0,dibr,eco,7.4,0.0,2.0,,0,5328.7,33228,hold round on the sign-off parasitics; 389 cells new or resized and 741 nets routed again
dibr_first_pass,2026-12-25,e8a5ad0,dibr,signoff,22.7,0.0,8.2,,0,5302.2,33228,SIGNOFF FAIL: mutants (83.3%); structure and crossings (listed since); levels (engine run partial); record (no row); IR 0.31% without the engines' power
dibr_first_pass,2026-12-25,e8a5ad0,dibr,flat_timing,22.7,0.0,-5.9,,,,,both levels extracted; hold FF -5.9 ps at src_data and -1.9 ps at fab_in; 10 engine ports over 520 ps outside
view_engine_reshaped,2026-12-25,de4869f,view_engine,signoff,55.8,0.0,3.5,,0,5967.0,34813,full run on the reshaped engine: every check passes but record; IR 0.37%/0.30%; mutants 86.7%
dibr_reshaped,2026-12-25,473d949,dibr,global_route,-27.5,-850.6,-1.0,0,,,,reshaped die 538.974 x 270.000 um; view_data from the far aligners
dibr_reshaped,2026-12-25,473d949,dibr,route,-44.2,-1134.2,2.0,,0,,37415,extracted by the router rules; not signed off
view_engine_signoff,2026-12-26,aa66843,view_engine,signoff,55.8,0.0,3.5,,0,5967.0,34813,full run with --record on the reshaped engine (layout unchanged since de4869f): SIGNOFF PASS; IR 0.37%/0.30% (estimate); mutants 86.7% and 95%; coverage 100% lines and branches
dibr_closing,2026-12-26,3855f60,dibr,route,31.1,0.0,-12.4,0,0,5093.7,31189,hold repaired on the placement estimate at the route stage (59 buffers); extracted; hold SS -12.4 ps and FF -9.3 ps before the ECO
dibr_closing,2026-12-26,3855f60,dibr,eco,31.1,0.0,2.7,,0,5096.4,31219,ECO on extracted parasitics: 30 hold buffers for the missing ends only (padding every narrow end took 1600); 2031 hold buffers in all
dibr_closing,2026-12-26,3855f60,dibr,signoff,39.8,0.0,4.2,,,5096.4,31219,slack and electrical only: both pass
dibr_closing,2026-12-26,3855f60,dibr,flat_timing,39.8,0.0,-9.4,,,,,engines' registers 35 ps (SS) and 20 ps (FF) ahead of the top's; hold FF -9.4 ps at src_data and -1.3 ps fab_in to stage0; 167 engine ports over 520 ps outside
dibr_closing,2026-12-26,3c7dd77,dibr,clock,34.7,0.0,7.4,,,,,one or two buffers ahead of each engine's clock pin; engines' mean arrival within 2 ps of the top's on the estimate
dibr_closing,2026-12-26,3c7dd77,dibr,route,25.6,0.0,-14.3,0,0,,,global-route estimate 21.2 ps setup; extracted figures
dibr_closing,2026-12-26,3c7dd77,dibr,eco,25.6,0.0,0.3,,0,5065.6,30200,ECO on extracted parasitics; hold SS 6.7 ps; 1901 hold buffers in all
dibr_closing,2026-12-26,3c7dd77,dibr,signoff,35.6,0.0,2.4,,,5065.6,30200,slack and electrical only: both pass
dibr_closing,2026-12-26,3c7dd77,dibr,flat_timing,35.6,0.0,2.4,,,,,engines within -5 to +9 ps of the top's registers; fabric fab_in to stage0 +19.0 ps; 15 engine ports over 520 ps outside (in_pop up to 572.0 ps; in_data up to 542.2 ps)
dibr_signoff,2026-12-26,3c7dd77,dibr,signoff,35.6,0.0,2.4,,0,5065.6,30200,full run with --record: every check passes but ir (a feed point of the earlier outline beyond the die); not a verdict
dibr_signoff,2026-12-26,8a554fb,dibr,signoff,35.6,0.0,2.4,,0,5065.6,30200,full run with --record after the feed points were pasted again: SIGNOFF PASS; IR 0.70%/0.78% (estimate); mutants 96.7% and 100%; coverage 100%
dibr_rtl_trial,2026-12-26,39a1261,dibr,eco,27.8,0.0,2.4,,0,5117.5,31022,trial RTL (not kept): credit counter selects precomputed counts by in_pop; broadcast register doubled per half; bench and coverage pass
dibr_rtl_trial,2026-12-26,39a1261,dibr,signoff,34.1,0.0,-7.0,,,5117.5,31022,slack and electrical only: hold FF -7.0 ps on src_data (flow credits clock reconvergence on input-port paths; sign-off does not)
dibr_rtl_trial,2026-12-26,39a1261,dibr,flat_timing,34.1,0.0,-8.1,,,,,7 engine ports over 520 ps outside (in_pop of the corner engines up to 552.5 ps); not kept
view_engine_ir,2026-12-26,021b749,view_engine,ir,,,,,,,,power and ir only; fed at the top's M7 crossings over u_view3 (484 VDD and 484 VSS points); VDD 0.358% (2.50 mV) and VSS 0.275% (1.92 mV) (estimate); the 10.8 um feed read 0.373% and 0.299%; other columns' sets within 0.003 points
view_engine_closure,2026-12-26,593a1a7,view_engine,final,19.1,0.0,4.0,,0,6016.4,35345,ports of the spine's center at 600 ps outside; frozen outline 122.202 x 118.800 um; scan netlist 54.1% of the core
view_engine_closure,2026-12-26,593a1a7,view_engine,signoff,25.3,0.0,4.7,,,6016.4,35345,slack and electrical only
dibr_closure,2026-12-26,63b1a1d,dibr,eco,18.2,0.0,2.1,,0,5170.4,32061,10 ps hold margin at the registers behind input ports from the clock tree on; over the ceiling of 32000 cells
dibr_closure,2026-12-26,63b1a1d,dibr,signoff,30.0,0.0,4.8,,,5170.4,32061,slack and electrical only; port paths read up to 7.3 ps better in the flow than at sign-off
dibr_closure,2026-12-26,63b1a1d,dibr,flat_timing,30.0,0.0,5.7,,,,,2 engine ports over: in_pop of u_view3 617.7 ps and u_view7 612.1 ps against 600 ps
dibr_closure,2026-12-26,5f7241e,dibr,eco,36.3,0.0,2.1,,0,5291.1,31976,10 ps port hold margin in the ECO round only
dibr_closure,2026-12-26,5f7241e,dibr,signoff,18.7,0.0,0.7,,,5291.1,31976,slack and electrical only
view_engine_closure,2026-12-26,76c3f01,view_engine,signoff,24.3,0.0,7.9,,,5983.6,34779,in_pop at 640 ps outside; slack and electrical only
dibr_closure,2026-12-26,76c3f01,dibr,eco,30.4,0.0,2.3,,0,5173.0,31438,ECO hold margins from OpenSTA's reading (7471 registers; largest 7.7 ps)
dibr_closure,2026-12-26,76c3f01,dibr,signoff,39.8,0.0,2.7,,,5173.0,31438,slack and electrical only; port-path hold +10.6 ps in the flow's reading and at sign-off
dibr_closure,2026-12-26,76c3f01,dibr,flat_timing,38.3,0.0,2.7,,,,,every engine port inside its budget in both modes; shift +172.8 / +2.7 ps; fabric +68.0 / +21.8 ps
release_1.0,2026-12-26,c4e6fcb,view_engine,signoff,24.3,0.0,7.9,,0,5983.6,34779,clean checkout and empty build; make signoff with --record: SIGNOFF FAIL (ir 0.635% VDD; mutants 25 of 30); every other check passes
release_1.0,2026-12-26,c4e6fcb,dibr,signoff,39.8,0.0,2.7,,0,5173.0,31438,same run: SIGNOFF FAIL on levels alone (the engine's report fails); IR 0.70%/0.79%; mutants 29 of 30 and 20 of 20; coverage 100%
release_1.0,2026-12-26,c4e6fcb,dibr,flat_timing,38.3,0.0,2.7,,,,,same run: PASS in both modes; all 1584 engine ports inside their budgets; shift +172.8 / +2.7 ps; fabric +68.0 / +21.8 ps
view_engine_ir_fix,2026-12-26,c325e2b,view_engine,final,23.1,0.0,8.0,,0,5981.2,34804,SRAM clock buffers on a VDD column; power and IR only: 0.338% VDD 0.298% VSS
release_1.0,2026-12-26,c4e6fcb,view_engine,signoff,24.3,0.0,7.9,,0,5983.6,34779,signoff run --release on the release build: SIGNOFF FAIL (ir alone); mutants 26 of 30 with two proved equivalent; record equal
after_release,2026-12-26,e540250,view_engine,signoff,23.4,0.0,8.0,,,5981.2,34804,engine of c325e2b: slack and electrical only; power and IR 0.338%/0.298%
after_release,2026-12-26,e540250,dibr,signoff,37.9,0.0,2.2,,,,30522,port buffers kept: slack and electrical only; port-path hold 9.9 ps in the flow and at sign-off
after_release,2026-12-26,e540250,dibr,flat_timing,36.0,0.0,2.2,,,,,PASS in both modes; all 1584 engine ports inside their budgets; in_pop 604.8 of 640 ps; fabric +81.6 / +14.9 ps
release_1.0,2026-12-26,c4e6fcb,dibr,signoff,39.8,0.0,2.7,,0,5173.0,31438,signoff run --release on the release build: SIGNOFF FAIL (levels alone); record equal; make handoff then built 71 files
closure_signoff,2026-12-26,3e39650,view_engine,signoff,23.4,0.0,8.0,,0,5981.2,34804,make signoff --record on a clean clone: SIGNOFF PASS; mutants 26 of 30 with two proved equivalent; IR 0.338%/0.298%
closure_signoff,2026-12-26,3e39650,dibr,signoff,37.9,0.0,2.2,,0,4936.0,30522,make signoff --record on a clean clone: SIGNOFF PASS; mutants 29 of 30; IR 0.702%/0.786%; port-path hold 9.9 ps in the flow and at sign-off
closure_signoff,2026-12-26,3e39650,dibr,flat_timing,36.0,0.0,2.2,,,,,PASS in both modes; all 1584 engine ports inside their budgets; in_pop 604.8 of 640 ps; fabric +81.6 / +14.9 ps
release_1.1,2026-12-26,3e39650,view_engine,signoff,23.4,0.0,8.0,,0,5981.2,34804,signoff run --release on the build of the clean make signoff: SIGNOFF PASS; mutants 26 of 30 with two proved equivalent; record equal
release_1.1,2026-12-26,3e39650,dibr,signoff,37.9,0.0,2.2,,0,4936.0,30522,signoff run --release on the same build: SIGNOFF PASS; record equal; make handoff then built 71 files
release_1.2,2026-12-26,57c304a,view_engine,signoff,35.6,0.0,7.4,,0,,35368,1.2 base with 720 spare cells in the development build: SIGNOFF PASS (29 checks); IR 0.254%/0.285%; mutants 26 of 30 (1 and 14 proved); utilization 56.7% placed and 58.6% routed
release_1.2,2026-12-26,57c304a,dibr,eco,40.0,0.0,2.7,,,,31920,1.2 base top with 528 spare cells after its ECO round; its sign-off was stopped twice before mutants and drc and record finished (every finished check passed)
release_1.2,2026-12-26,57c304a,dibr,flat_timing,39.5,0.0,5.2,,,,,1.2 base engine with the top's parasitics from the clean run of 43a0ce8: PASS in all four sessions; all 1584 engine ports inside their budgets; shift +222.6 / +5.2 ps; fabric +103.4 / +17.0 ps
release_1.2,2026-12-26,fc8eaef,view_engine,signoff,,,,,,,,clean make signoff: changed engine's mutants 24 of 30; stopped during the top's sign-off to raise the engine's patience
release_1.2,2026-12-26,2858e3f,view_engine,signoff,,,,,,,,clean make signoff at patience 16: changed engine SIGNOFF FAIL with 27 checks passed and mutants 25 of 30; the top's final stage then stopped on its GDS stamp
release_1.2,2026-12-26,43a0ce8,view_engine,eco,33.1,0.0,7.5,,0,,,patch stage of the clean make signoff at patience 64: 84 cells added and 363 pins moved; no routing violations
release_1.2,2026-12-26,43a0ce8,view_engine,signoff,35.8,0.0,7.4,,0,,35452,same run: changed engine SIGNOFF FAIL on mutants alone (24 of 30); IR 0.254%/0.285%; cells_added 84 and nets_rerouted 251
release_1.2,2026-12-26,43a0ce8,dibr,signoff,60.7,0.0,3.3,,0,,31920,same run: top SIGNOFF FAIL on levels and frozen (the command refuses a start layout equal to the final one); IR 0.718%/0.805%; mutants 29 of 30 and 20 of 20
release_1.2,2026-12-26,43a0ce8,dibr,flat_timing,39.5,0.0,4.6,,,,,same run: PASS in all four sessions; all 1584 engine ports inside their budgets; shift +221.7 / +4.6 ps; fabric +102.4 / +15.4 ps
release_1.2,2026-12-27,43a0ce8,view_engine,signoff,35.8,0.0,7.4,,0,,35452,signoff run --release on the clean build (checkout moved to later record-only commits): SIGNOFF PASS (29 checks); mutants 26 of 30 with both proofs finished; record equal
release_1.2,2026-12-27,43a0ce8,view_engine,signoff,35.8,0.0,7.4,,0,,35452,the same again into the folder that the top's levels check reads: SIGNOFF PASS (29 checks); mutants 26 of 30; record equal
release_1.2,2026-12-27,,view_engine,signoff,,,,,,,,mutant check alone on the changed RTL with the default parallelism on an idle machine: 24 of 30
release_1.2,2026-12-27,0c49a9c,view_engine,signoff,35.8,0.0,7.4,,0,,35452,make signoff --record on a clean clone: changed engine SIGNOFF PASS (28 checks); IR 0.254%/0.285%; mutants 26 of 30 (1 and 14 proved); utilization 58.7%
release_1.2,2026-12-27,0c49a9c,dibr,signoff,60.7,0.0,3.3,,0,,31920,same run: top SIGNOFF PASS (29 checks); frozen passes against the base's routed netlist; IR 0.718%/0.805%; mutants 29 of 30 and 20 of 20
release_1.2,2026-12-27,0c49a9c,dibr,flat_timing,39.5,0.0,4.6,,,,,same run: PASS in all four sessions; all 1584 engine ports inside their budgets; shift +221.7 / +4.6 ps; fabric +102.4 / +15.4 ps
release_1.2,2026-12-27,0c49a9c,view_engine,signoff,35.8,0.0,7.4,,0,,35452,signoff run --release beside the top's sign-off (load 10): SIGNOFF FAIL on mutants (25 of 30 with mutant 14 proved); record equal
release_1.2,2026-12-27,0c49a9c,view_engine,signoff,35.8,0.0,7.4,,0,,35452,signoff run --release alone on the machine: SIGNOFF FAIL on mutants (25 of 30 with mutant 14 proved); record equal
release_1.2,2026-12-27,0c49a9c,view_engine,signoff,35.8,0.0,7.4,,0,,35452,signoff run --release alone on the machine after make handoff: SIGNOFF FAIL on mutants (24 of 30 with neither proof finished); record equal
release_1.2,2026-12-27,0c49a9c,dibr,signoff,60.7,0.0,3.3,,0,,31920,signoff run --release on the same build: SIGNOFF PASS (30 checks); record equal; make handoff then built 71 files
release_1.2_eco,2026-12-26,4028b02,view_engine,eco,-167.9,-9289.7,,,,,,metal-only attempt 1: 145 spare cells with hold muxes on all 17 new registers; 17 slew and 1 capacitance violations
release_1.2_eco,2026-12-26,4028b02,view_engine,eco,-72.2,,,,,,,metal-only attempt 2: 115 spare cells with no hold mux where the register holds its value; 17 slew violations
release_1.2_eco,2026-12-26,4028b02,view_engine,eco,-65.2,-5113.4,,,,,,metal-only attempt 3: 115 spare cells with the select cones on the nearest spares; 17 slew and 1 capacitance violations
release_1.2_eco,2026-12-26,4028b02,view_engine,eco,33.1,0.0,7.5,,0,6085.2,35452,base-layer patch: 84 new cells at the centroids of their pins and 216 nets routed again; base 35368 cells and 6077.9 um2; hold SS 25.3 ps; setup FF 109.0 ps
release_1.2_eco,2026-12-26,4028b02,view_engine,signoff,35.8,0.0,7.4,,,,,changed engine with frozen and equivalence and structure and slack and electrical and placement checks only: frozen failed only on an unused exception for the fill (taken out); cells_added 84 and nets_rerouted 251; equivalence PASS; base 35.6 / 7.4 ps
release_1.3,2026-12-27,c4e6fcb,dibr,eco,,,,,,,31438,top rebuilt to its ECO stage with the 1.0 engine and port buffers free: release 1.0 cell for cell; 3621 hold buffers
release_1.3,2026-12-27,c4e6fcb,dibr,eco,,,,,,,29969,1.0 engine with the port buffers kept (placement script changed by the line of e540250); 1455 hold buffers
release_1.3,2026-12-27,3e39650,dibr,eco,,,-3.0,,,,30765,1.1 engine with the port buffers free (placement script without the line of e540250); 1873 hold buffers; the ECO round left hold at -3.0 ps
release_1.3,2026-12-27,3e39650,dibr,eco,,,,,,,30522,1.1 engine with the port buffers kept: release 1.1 cell for cell; 2420 hold buffers
release_1.3,2026-12-27,,dibr,eco,52.6,0.0,2.9,,,,26177,experiment X1 on release 1.2's floorplan with the base engine's views: crosstalk cures off
release_1.3,2026-12-27,,dibr,eco,24.5,0.0,2.2,,,,26310,experiment X2: X1 and the placer's repair off; 4196 hold buffers
release_1.3,2026-12-27,,dibr,eco,40.2,0.0,2.4,,,,23813,experiment X3: X1 and the scan chains in clock-net order; 206 hold buffers
release_1.3,2026-12-27,,dibr,eco,15.5,0.0,2.1,,,,23844,experiment X4: X3 and the flow's hold margin 0
release_1.3,2026-12-27,,dibr,eco,45.6,0.0,2.2,,,,22547,experiment X5: X3 and the placer's repair off; 316 hold buffers
release_1.3,2026-12-27,d611bae,dibr,place,-256.3,,,,,,20723,release flow (X5) around the changed engine's views in the development build; placement estimate with ideal clocks; sign-off's timer -255.9 ps
release_1.3,2026-12-27,d611bae,dibr,clock,31.8,0.0,,,,,22378,sign-off's timer +32.2 ps; 828 tree buffers
release_1.3,2026-12-27,d611bae,dibr,route,47.7,0.0,,,,,23258,extracted; sign-off's timer +58.7 ps
release_1.3,2026-12-27,d611bae,dibr,eco,47.7,0.0,2.6,,,,23285,896 hold buffers; 568 of them on the view output's data inputs
release_1.3,2026-12-27,1606ce5,view_engine,signoff,,,,,,,,make signoff --record on a clean clone: engine SIGNOFF OPEN with 27 checks passed and mutants open on the listed row (24 of 30); stopped to run again on a quiet machine
release_1.3,2026-12-27,1606ce5,view_engine,signoff,,,,,,,,the same again: SIGNOFF OPEN on the listed row alone (24 of 30); the top's step then stopped on the changed engine's abstract
release_1.3,2026-12-27,0d484c0,view_engine,signoff,35.8,0.0,7.4,,0,,35452,make signoff --record on a clean clone: SIGNOFF OPEN on mutants alone (24 of 30); IR 0.254%/0.285%; byte for byte release 1.2's changed engine
release_1.3,2026-12-27,0d484c0,dibr,signoff,58.7,0.0,3.8,,0,4435.7,23285,same run: SIGNOFF OPEN on levels alone; IR 0.717%/0.804%; mutants 29 of 30 and 20 of 20; clock skew 34.6 ps
release_1.3,2026-12-27,0d484c0,dibr,flat_timing,39.4,0.0,6.5,,,,,same run: PASS in all four sessions; all 1584 engine ports inside their budgets; shift +258.7 / +6.5 ps; fabric +116.4 / +9.5 ps
release_1.3,2026-12-27,0d484c0,view_engine,signoff,35.8,0.0,7.4,,0,,35452,signoff run --release beside the top's layout and sign-off: SIGNOFF FAIL on mutants (24 of 30); record equal
release_1.3,2026-12-27,0d484c0,view_engine,signoff,35.8,0.0,7.4,,0,,35452,sign-off again into the folder that the top's levels check reads: SIGNOFF OPEN on mutants (24 of 30); record equal
release_1.3,2026-12-27,0d484c0,dibr,signoff,58.7,0.0,3.8,,0,4435.7,23285,signoff run --release on the same build: SIGNOFF FAIL on levels alone (the engine's OPEN); record equal; make handoff then built 71 files
release_1.4,2026-12-27,,view_engine,route,15.3,0.0,8.3,,,,33904,trial t0: 1.3's RTL with this release's flow; 23.424 mW; tree 3.889 mW; 1281 repair and 812 hold buffers
release_1.4,2026-12-27,,view_engine,route,31.9,0.0,8.4,,,,34403,trial t1: t0 and the bitmap's 64 gates; 21.776 mW; 749 registers on the ungated tree
release_1.4,2026-12-27,,view_engine,route,16.0,0.0,11.2,,,,34232,trial t2: t1 and the tree's slew aim and root buffer; 21.359 mW; tree 3.168 mW
release_1.4,2026-12-27,,view_engine,route,20.9,0.0,7.3,,,,33826,trial t3: t2 and the fill's ring of slots; 18.620 mW; tree 2.580 mW
release_1.4,2026-12-27,,view_engine,clock,27.0,0.0,,,,,,clock stage on t1's placement with 1.3's settings (BUFx12 root and x4/x8/x12); clock group 6.70 mW; 589 tree and 566 hold buffers
release_1.4,2026-12-27,,view_engine,clock,27.7,0.0,,,,,,clock stage on t1's placement with 40 sinks a cluster; clock group 6.71 mW; 648 tree and 493 hold buffers
release_1.4,2026-12-27,,view_engine,clock,36.0,0.0,,,,,,clock stage on t1's placement with slew aim 45 ps and x4/x8; clock group 6.51 mW; 686 tree and 409 hold buffers
release_1.4,2026-12-27,,view_engine,clock,23.0,0.0,,,,,,clock stage on t1's placement with slew aim 60 ps and x4/x8; clock group 6.37 mW; 646 tree and 444 hold buffers
release_1.4,2026-12-27,,view_engine,clock,15.8,0.0,,,,,,clock stage on t1's placement with slew aim 75 ps and x4/x8; clock group 6.82 mW; 749 tree and 574 hold buffers
release_1.4,2026-12-27,,view_engine,clock,23.2,0.0,,,,,,clock stage on t1's placement with slew aim 60 ps and x4/x8/x12; clock group 6.28 mW; 578 tree and 375 hold buffers
release_1.4,2026-12-27,,view_engine,clock,23.5,0.0,,,,,,clock stage on t1's placement with slew aim 60 ps and BUFx8 root and x4/x8/x12 (kept); clock group 5.98 mW; 507 tree and 469 hold buffers
release_1.4,2026-12-27,,view_engine,clock,13.4,0.0,,,,,,clock stage on t1's placement with slew aim 60 ps and BUFx4 root and x4/x8/x12; clock group 6.44 mW; 646 tree and 711 hold buffers
release_1.4,2026-12-27,,view_engine,clock,7.4,0.0,,,,,,clock stage on t1's placement with slew aim 60 ps and BUFx4 root and x4/x8; clock group 5.90 mW; 536 tree and 658 hold buffers
release_1.4,2026-12-27,,view_engine,signoff,15.4,0.0,7.2,,,,,trial t3: slack and electrical and clocks only; all pass
release_1.4,2026-12-27,,view_engine,signoff,,,,,,,,mutant check alone on the new RTL before any layout: 26 of 30 and 19 of 20 in control (pass); five mutants proved equivalent
release_1.4,2026-12-27,28d311d,view_engine,signoff,15.4,0.0,,,0,6068.7,33826,make signoff --record on a clean clone: SIGNOFF PASS (28 checks); 18.62 mW; IR 0.23386%/0.23514%
release_1.4,2026-12-27,28d311d,dibr,signoff,43.7,0.0,,,0,4514.1,23702,same run: SIGNOFF PASS (29 checks); own power 15.844 mW and 164.802 mW for the whole block
release_1.4,2026-12-27,28d311d,dibr,flat_timing,38.0,0.0,2.8,,,,,same run: PASS in both modes; all 1584 engine ports inside their budgets; shift +212.7 / +2.8 ps
release_1.4,2026-12-27,28d311d,view_engine,signoff,15.4,0.0,,,0,6068.7,33826,signoff run --release on the same build: SIGNOFF PASS (29 checks); mutants 26 of 30 with all five proofs finished; record equal
release_1.4,2026-12-27,28d311d,dibr,signoff,43.7,0.0,,,0,4514.1,23702,signoff run --release on the same build: SIGNOFF PASS (30 checks); record equal; make handoff then built 71 files
release_1.5,2026-12-28,47c6e22,view_engine,signoff,30.1,0.0,5.6,,0,6360.2,35595,make signoff --record on a clean clone: every sign-off check passes but mutants; targets check fails (engine utilization 56.5% at the floorplan); 18.937 mW; IR 0.214%/0.206%
release_1.5,2026-12-28,47c6e22,dibr,signoff,,,,,0,,23531,same run: every sign-off check passes; own power 15.52 mW and 167.01 mW for the whole block
release_1.5,2026-12-28,47c6e22,dibr,flat_timing,32.0,0.0,3.6,,,,,same run: PASS; every engine port inside its share; fabric hold +5.9 ps
release_1.5,2026-12-28,7adf3ca,dibr,eco,,,,,,,,development layouts: worst hold of the top's input-port paths at sign-off -18.7 ps before the ECO and +13.4 ps after it with the 10 ps port margin
release_1.5,2026-12-28,b0528e7,view_engine,signoff,4.2,0.0,11.7,,0,6267.6,34846,make signoff --record on a clean clone: SIGNOFF OPEN on mutants (22 of 30); 19.23 mW; IR 0.28843%/0.31114%; setup on cfg_offset[0]
release_1.5,2026-12-28,b0528e7,dibr,signoff,20.3,0.0,3.0,,0,,24150,same run: SIGNOFF OPEN on levels; 169.99 mW for the whole block; IR 0.58029%/0.65014%; hold at src_data[64]
release_1.5,2026-12-28,b0528e7,dibr,flat_timing,20.3,0.0,-3.4,,,,,same run: FAIL; hold FF -3.4 ps at src_data[64] (TNS -10.5 ps) and fabric fab_in to stage0 -1.9 ps; 42 engine ports over their share; shift +186.3 / -3.4 ps
release_1.5,2026-12-28,a5b81d9,view_engine,signoff,16.2,0.0,7.6,,0,6319.1,35481,make signoff --record on a clean clone: SIGNOFF OPEN on mutants (22 of 30); 19.11 mW; IR 0.276%; targets check fails (engine utilization 56.0% at the floorplan)
release_1.5,2026-12-28,a5b81d9,dibr,signoff,30.8,0.0,4.9,,0,,23668,same run: SIGNOFF OPEN on levels; 168.62 mW; IR 0.646%; mutants 93.3% and 85%
release_1.5,2026-12-28,a5b81d9,dibr,flat_timing,16.1,0.0,4.9,,,,,same run: PASS in both modes; all 1584 engine ports inside their budgets; fabric hold +14.1 ps; shift +185.8 / +4.9 ps
release_1.5,2026-12-28,a397129,view_engine,signoff,19.9,0.0,6.9,,0,6250.5,34968,make signoff --record on a clean clone: SIGNOFF OPEN on mutants (23 of 30); 18.73 mW; IR 0.237%/0.271%; utilization 55.7% at the floorplan; testbench before the locked last drain case
release_1.5,2026-12-28,a397129,dibr,signoff,24.6,0.0,3.2,,0,4494.4,23946,same run: SIGNOFF OPEN on levels; 165.41 mW; IR 0.565%/0.633%; mutants 93.3% and 85%
release_1.5,2026-12-28,a397129,dibr,flat_timing,19.9,0.0,3.2,,,,,same run: PASS in both modes; all 1584 engine ports inside their budgets; fabric hold +9.6 ps; shift +236.4 / +3.2 ps
release_1.5,2026-12-28,54a07e5,view_engine,signoff,15.9,0.0,2.0,,0,6218.5,34826,make signoff --record on a clean clone: SIGNOFF OPEN on mutants (23 of 30); 18.50 mW; IR 0.260%/0.227%; utilization 55.7% at the floorplan; the locked testbench passes
release_1.5,2026-12-28,54a07e5,dibr,signoff,54.9,0.0,4.1,,0,4478.1,23062,same run: SIGNOFF OPEN on levels; 163.60 mW; IR 0.558%/0.625%; mutants 93.3% and 80%
release_1.5,2026-12-28,54a07e5,dibr,flat_timing,15.9,0.0,4.1,,,,,same run: PASS in both modes; all 1584 engine ports inside their budgets; fabric hold +16.5 ps; shift +227.9 / +4.1 ps
