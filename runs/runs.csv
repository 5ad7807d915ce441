run,date,commit,level,stage,wns_setup_ps,tns_setup_ps,wns_hold_ps,overflow,drc,cells,utilisation_pct,note
depth20-place,2026-12-20,3f27c23+depth20,proj_tile,place,-36.1,-318.8,,,,22434,52.4,LIST_DEPTH trial; flow working copy; ideal clocks
depth22-place,2026-12-20,3f27c23+depth22,proj_tile,place,-54.2,-402.4,,,,23855,52.3,LIST_DEPTH trial; flow working copy; ideal clocks
depth24-place,2026-12-20,3f27c23+depth24,proj_tile,place,-53.6,-520.3,,,,26506,52.2,LIST_DEPTH trial; flow working copy; ideal clocks
tile-place-1,2026-12-20,6c6f282,proj_tile,place,17.1,0.0,,,,24297,51.7,SS with OCV and uncertainty; ideal clocks; 8 threads
tile-place-2,2026-12-20,see runs/placement.rst,proj_tile,place,38.2,0.0,,,,24139,51.9,SS with OCV and uncertainty; ideal clocks; tile_id registered
top-place-2,2026-12-20,see runs/placement.rst,proj_top,place,28.9,0.0,,0,,15098,,SS; ideal clocks; tile views from the tile's clock-tree database
tile-route-3,2026-12-21,535ed43,proj_tile,final,12.1,0.0,10.8,0,0,26555,56.5,SS setup and FF hold from sign-off (tile-signoff-3: SIGNOFF PASS); RTL of 3561751; see runs/first_pass.rst
top-cts-check,2026-12-21,535ed43,proj_top,cts,0.9,0.0,-12.6,,,,,clock-tree stage alone on top-route-1's placement; estimated wires; port registers 23.1 ps from their mean at SS
top-cts-corner,2026-12-21,7560f54,proj_top,cts,0.1,0.0,-14.4,,,,,clock-tree stage alone on top-route-1's placement; estimated wires; port registers 16.2/12.5/13.1 ps from their mean at SS/TT/FF
top-route-1,2026-12-21,242da84,proj_top,final,-5.6,-5.6,-69.7,0,0,18198,,flow's extraction; views of the tile before the list hold; see runs/first_pass.rst
top-grt-2,2026-12-21,7560f54,proj_top,grt,-50.8,-230.8,-43.0,0,,,,repeated H-tree balanced at three corners; views of tile-route-3; stopped at global routing; hold repair stopped with RSZ-0064
top-signoff-1p,2026-12-21,adbaab3,proj_top,signoff,-5.6,-5.6,-69.7,0,0,18198,,signoff --only layout and timing groups on top-route-1 with tile-route-2's views; 566 hold endpoints at FF; see runs/first_pass.rst
top-grt-3,2026-12-21,2e24359+wc,proj_top,grt,-5.3,-10.9,-28.9,0,,18262,,bus-stage registers aligned to the tiles' flops; SRAMs on own buffers; second balance on global routes; clock M4-M7; tiles 3.3 ps after bus-stage mean at SS and 32.2 ps at FF on global routes; see runs/closure.rst
top-cts-4,2026-12-21,2e24359+wc,proj_top,cts,,,,,,,,column registers on one buffer per column tap; column 7's enable flops 50 ps late at SS
top-grt-5,2026-12-21,2e24359+wc,proj_top,grt,-30.6,-231.7,-35.4,0,,18299,,column clusters; clock M5-M7; sibling re-balance on global routes widened the spread to 86.0/65.2/49.1 ps at SS/TT/FF from 59.5/46.5/46.6
top-grt-6,2026-12-21,3269b17,proj_top,grt,1.7,0.0,-17.8,0,,,,no sibling balance on global routes; lanes 23 ps after all registers' mean at FF; HB4 hold buffers at the track ports; RSZ-0064 on 385 endpoints
top-grt-7,2026-12-21,3269b17+wc,proj_top,grt,1.7,0.0,-17.8,0,,,,lane alignment padded above the branch point (defect); stopped at global routing
top-grt-8,2026-12-21,b8d9459,proj_top,grt,3.3,0.0,-17.9,0,,,,lanes aligned at their branch point; hold TNS at FF -319.3 ps; farthest of lanes/bus/columns/tiles from the port mean 73.9/58.1/50.3 ps at SS/TT/FF
top-route-2,2026-12-21,a25ffb3,proj_top,final,21.4,0.0,-32.4,0,0,18304,1.5,flow's extraction; make top-gds TOP_ECO=0 on the views of tile-route-3; route 12 threads 68 min 15.2 GB; hold -24.4 TT -23.5 SS at the track inputs
tile-vt-1,2026-12-21,dc4457c,proj_tile,vt,12.1,0.0,12.7,,,26555,,make LEVEL=proj_tile vt on tile-route-3: RVT 76.5->95.2% SLVT 1.4->0.6% leakage TT 0.0114->0.0064 mW SS 0.1036->0.0627 mW; 516 s; not read by final
tile-eco-dev,2026-12-21,73e8a7e,proj_tile,eco,,,,,,,,scratch ECO of tile-route-3 with 10 ps margins: 99 hold buffers 181 cells 434 nets; detailed route stopped on DRT-1231 then rerouted the whole block (1389 violations at 80% of the first pass after 16 min on 4 threads); stopped by hand
top-eco-1,2026-12-21,bd4a1fe,proj_top,eco,21.4,0.0,-32.4,,,,,outside make 6 threads on top-route-2: 23 slew violations fixed; 107 hold buffers took TNS at FF -882.2 -> -558.1 ps; worst -32.4 ps at trk0_valid unrepaired (RSZ-0064); stopped before detailed routing at 15.6 GB
tile-route-4,2026-12-21,3a7bce9,proj_tile,final,12.1,0.0,12.7,0,0,26555,56.5,rebuilt on a new machine from committed files through make; Vt step read by final (RVT 95.2% SLVT 0.6%); SS setup and FF hold from sign-off (tile-signoff-4: SIGNOFF PASS); 6590 s synthesis to views
top-scratch-lanes,2026-12-21,3a7bce9+wc,proj_top,grt,3.1,0.0,10.2,0,,18445,,scratch top on the tile's clock-tree views (estimates): lane branch on a balanced tree of its own tracks the registers' mean (67/67/66 ps before it at SS/TT/FF aligned to the tiles); SRAM beside a column buffer missed setup by 31.4 ps
top-route-3,2026-12-21,e5cec9f,proj_top,final,-3.0,-40.5,-37.5,0,0,18352,1.5,make top-gds TOP_ECO=0 around tile-route-4; route 12 threads 61.6 min 15.0 GB; Vt step RVT 98.9%; hold at the bus stages into the column registers; track inputs +1.3 ps at FF; 6690 s synthesis to GDS
top-eco-2,2026-12-21,31a7aca,proj_top,eco,-3.0,-40.5,-37.5,,,,,outside make 6 threads on top-route-3: 19 slew violations fixed; setup repair resized 4 cells; hold repair 6 buffers of 155 endpoints (RSZ-0064); detailed route stopped by the kernel for memory at 30% of its first pass
top-eco-3a,2026-12-21,97d1644,proj_top,eco,4.6,0.0,-1.8,,0,18516,1.5,make top-eco on top-route-3 (first ECO round on extracted wires): 11 clock leaves split into 30 buffers; lane chain one buffer shorter; 141 hold buffers; 332 nets rerouted; detailed route 63 min 12 threads (1086 447 445 0 violations); hold +3.9 FF +1.6 TT -1.8 SS; lanes -0.6 to +54.3 ps about the registers' mean at SS; 4083 s peak 19.0 GB
top-eco-3,2026-12-21,8d54f5e,proj_top,final,4.2,0.0,4.4,,0,18525,1.5,make -o top-eco top-gds (second ECO round on top-eco-3a's extracted wires): lane_tree_27 lifted past one buffer; 9 hold buffers; 24 nets rerouted; detailed route 61 min (357 310 310 0); hold +4.4 FF +5.6 SS +12.1 TT; lanes -18.6 to +19.5 ps about the mean at every corner; Vt step moved 32 cells (RVT 70.4% SLVT 0.4%); 3950 s peak 19.0 GB
tile-scratch-t1,2026-12-21,8d54f5e+wc,proj_tile,final,17.0,0.0,12.7,0,,26559,,scratch tile outside the build folder 4 threads: bus inputs timed with a 150 ps edge for setup and BUFx2 for hold; nets from bus pins to port buffers kept out of repairs so hold delay sits after the port buffers; 1354 hold buffers at the tree stage (1047 in tile-route-4); hold FF +12.7 SS +29.7 TT +18.2
tile-route-5,2026-12-22,7a55434,proj_tile,final,15.6,0.0,12.8,0,0,26528,56.5,make LEVEL=proj_tile gds views from committed files; bus inputs' pin nets dont-touch so the hold delay sits behind the port buffers; 1354 hold buffers; route 8 threads 3475 s 11.2 GB; Vt step RVT 76.3->95.0% SLVT 1.6->0.5% in three rounds; SS setup and FF hold from sign-off (tile-signoff-6: SIGNOFF PASS 22 min 5 cores); see runs/closure.rst
top-scratch-x2,2026-12-22,41f39f1+wc,proj_top,grt,-15.6,-26.7,,0,,,,scratch tree stage and global route on top-route-3's placement with tile-route-4's views: builder without its latency chain or double-spaced nets; BUFx2 chains; clock power 4.16 mW at TT (placement estimates) against 4.48; lanes move 65 ps against the registers' mean from SS to FF
top-scratch-x4,2026-12-22,41f39f1+wc,proj_top,grt,-5.3,-5.3,,0,,18374,,as top-scratch-x2 with BUFx4 in the aligning chains (lanes columns root); clock power 4.14 mW; lanes move 12 ps from SS to FF
top-scratch-x5,2026-12-22,41f39f1+wc,proj_top,grt,2.2,0.0,,0,,,,as top-scratch-x4 without the builder's dummy loads; clock power 4.02 mW
top-scratch-x6,2026-12-22,41f39f1+wc,proj_top,cts,,,,,,,,as top-scratch-x5 with BUFx8 for the builder's tree and leaves; clock power 3.85 mW; the tree of commit 7a55434
top-route-4,2026-12-22,7a55434+53cc9b2,proj_top,final,5.6,0.0,5.3,0,,18299,1.5,make top-gds around tile-route-5 then make -o top-eco -o top-eco2 top-gds for the third ECO round; new tree (no latency chain or double spacing or dummy loads; BUFx8 leaves; BUFx2/BUFx4 chains); route 12 threads 19 min 7.2 GB; ECO rounds 1780/1674/727 s; Vt RVT 98.4%; SS setup and hold from top-signoff-5 (clocks fails on port skew at FF 47.96 ps); flat -64.1 ps SS setup and -2.8 ps FF hold on the bus into the tiles; idle ratio 14.8%; see runs/closure.rst
tile-route-6,2026-12-22,b6675dd,proj_tile,final,15.6,0.0,12.8,0,0,26528,56.5,make LEVEL=proj_tile gds views on a new machine with an empty build folder; layout repeats tile-route-5 (cells slacks Vt mix); views without driving cells and with a 60 ps limit on data inputs; 2277 s synthesis to views; route 8 threads 1220 s 11.7 GB; tile-signoff-7 SIGNOFF PASS (4 cores) with tile-signoff-6's figures
top-route-5,2026-12-22,3cb2530,proj_top,final,7.9,0.0,5.2,0,,24854,1.9,make top-gds around tile-route-6; repair gives the tiles' bus pins their own repeaters (21659 cells placed); port register trim finds the lane registers (138 then 77 one-buffer pads; setup -64.8 then -44.0 ps on lane registers into the SRAMs; third round +7.9); route 12 threads 488 s 7.6 GB; ECO rounds 656/671/310 s; Vt RVT 54.3->94.7%; flat func SS -7.4 ps on 10 bus endpoints (east tiles clocked 65-75 ps early); flat FF hold +5.2 ps; see runs/closure.rst
tile-route-7,2026-12-22,1fd1f20,proj_tile,final,15.6,0.0,12.8,0,0,26528,56.5,make LEVEL=proj_tile gds views on a new machine with an empty build folder; repeats tile-route-6; 2545 s synthesis to views; route 8 threads 1351 s; tile-signoff-8 SIGNOFF PASS (3 cores) with the same figures
top-route-6,2026-12-22,535671e,proj_top,final,5.0,0.0,4.9,0,,24820,1.9,"make top-gds around tile-route-7; ECO trims by clock leaf (76 buffers added and 3 taken out in three rounds against 215 one-register pads) and pads the early columns' taps (15 BUFx4); tiles' flops 30 ps apart at SS after the ECO (75 before); route 12 threads 474 s 7.7 GB; ECO rounds 698/652/671 s; Vt RVT 54.3->86.0%; top-signoff-7 fails only on the pending row of its port skew miss, which now passes; flat func SS -11.3 ps on 7 track inputs (reference mean with the tiles' flops); flat FF hold +0.9 ps; clock report tiles pass, bus stages fail on b0_cfg_q_reg; idle ratio 15.2%; see runs/closure.rst"
top-route-7,2026-12-22,88f7c81,proj_top,final,-65.6,-26381.0,,0,,24550,1.9,make top-gds; tree and global route rerun gave top-route-6's database so detailed route kept; split chain cells take BUFx8; gate-level trim (lane 2 and 3 slot gates); input hold cells shrunk; third round's root cell and column pads timed on unextracted wires left -65.6 ps at SS; not used further
top-route-8,2026-12-22,9138007,proj_top,final,5.1,0.0,5.0,0,,24507,1.9,make top-gds; third ECO round repairs only (ECO_CLOCK=0); ECO rounds 703/799/394 s; Vt RVT 53.7->96.0%; flat func SS -8.0 ps on the bus into the tiles (track inputs pass) and FF hold -0.1 ps; clock report passes at TT and FF and fails at SS 52.2 ps; idle ratio 15.2%; top-signoff-9 SIGNOFF PASS (30 checks; setup +5.13 ps SS hold +4.98 ps FF); see runs/closure.rst
top-route-9,2026-12-23,e293a96+32baa15 global-route fixes,proj_top,final,6.1,0.0,4.6,0,,24938,1.9,make top-gds from the tree stage; ECO repairs with the tiles' view-to-flat gaps (14 ps setup / 6 ps hold); bus-stage windows about the registers' mean; column pads below the tap driver; one chain per column's register clusters; ECO rounds 691/647/645 s; Vt RVT 54.3->95.3%; top-signoff-10 SIGNOFF PASS (30 checks); flat func SS -21.6 ps (track inputs) and -8.3 ps (bus; the Vt step spent the ECO's margin); FF hold +2.1 ps; clock report fails (column 0 90 ps late from a misplaced pad); idle ratio 15.1% (8.676/57.581 mW); see runs/closure.rst
top-route-10,2026-12-23,32baa15,proj_top,final,15.0,0.0,5.5,0,,24869,1.9,"make top-gds from the first ECO round; Vt step with the tiles' margins (18 ps setup / 6 ps hold); input hold cells made BUFx2 chains (12/14/8 in three rounds); column pads at a root gate; ECO rounds 770/656/618 s; Vt RVT 54.2->93.6%; flat func SS -22.1 ps on 49 track inputs only (bus +17.8 ps; reset +37.0 ps); FF hold +4.0 ps; clock report SS 52.3 ps (u_tile_0 late) and FF 52.1 ps (lane registers early), TT passes; idle ratio 15.1% (8.678/57.593 mW); see runs/closure.rst"
top-route-11,2026-12-23,8286275,proj_top,final,5.3,0.0,5.0,0,,24910,1.8,"make top-gds from synthesis; midway clock measure with the flat insertion gap; per-tile root-gate chains in the ECO; lane tap fell back to the root chain (22 BUFx4); ECO rounds 699/581/351 s; Vt RVT 92.6% SLVT 0.6%; flat timing PASS (func SS +5.3/+5.8 ps; FF hold +5.0 ps; shift pass); clock report PASS (45.1/42.7/45.0 ps); idle ratio 15.03% (8.657/57.613 mW) FAIL by 0.015 mW; top-signoff-12 SIGNOFF PASS (30 checks, 17 faults; setup +5.31 ps at SS, hold +5.02 ps at FF; 49 min at 8 cores, run alone; an earlier run beside the flat checks was killed); see runs/closure.rst"
tile-route-8,2026-12-23,199ca59,proj_tile,final,20.6,0.0,12.3,0,0,25566,54.9,make LEVEL=proj_tile gds views with FLOW_THREADS=4 (load above 6) from an empty build folder; chains stitched by clock branch: 17 branch changes (1361 before) and 7366 um of scan wire (5048); 411 hold cells (shift 61 inputs 307 other 43) against 1385; route 4 threads 2209 s; 3586 s synthesis to views; Vt step RVT 75.0->79.5% SLVT 2.3->1.6% (its first round taken back whole); view insertion 298.1/219.3/166.1 ps at SS/TT/FF (298.2/219.6/166.3); SS setup and FF hold from sign-off (tile-signoff-9: SIGNOFF FAIL on record only: cell area 3335.9 um2 against 3434.1 recorded); see runs/closure.rst
top-route-12,2026-12-23,efa3319,proj_top,final,1.2,0.0,5.7,0,,24916,1.8,"make top-gds from synthesis around tile-route-7 in its own build folder; delay chains' inner cells HB1xp67 (251; 333 BUFx2 on top-route-11); route 12 threads 433 s 7.5 GB; ECO rounds 662/669/728 s (run again from the ECO for the lane placement of efa3319: same choices and same database; Vt and final not rerun); Vt RVT 53.2->94.9% SLVT 0.7%; top-signoff-13 SIGNOFF PASS (29 checks, lock not applicable in that checkout; setup +1.24 ps SS hold +5.70 ps FF; 58 min 8 cores); idle ratio PASS 14.64% (8.396/57.336 mW); flat timing PASS (func SS +1.2/+7.1 ps; FF hold +5.7 ps); clock report FAIL at FF port registers 50.4 ps (lane input registers early; SS 26.8 TT 43.5); see runs/closure.rst"
tile-route-9,2026-12-23,a865473,proj_tile,final,20.6,0.0,12.3,0,0,25566,54.9,"release build: make results on a clean clone with an empty build folder, tile flow of 199ca59 at FLOW_THREADS=8; the same figures as tile-route-8 at 4 threads (25,566 cells; Vt step RVT 75.0->79.5% SLVT 2.3->1.6%, leakage 0.0129->0.0111 mW at TT and 0.1121->0.0993 mW at SS; view insertion 274.0/310.8 ps min/max at SS); synthesis to views 2,435 s (route 1,204 s, Vt 307 s); tile-signoff-10 SIGNOFF PASS (27 checks; lock not applicable in that checkout; setup +20.6 ps SS, hold +12.3 ps FF; recorded); see runs/release.rst"
top-route-13,2026-12-23,a865473,proj_top,final,-84.4,-18144.8,6.0,0,,25115,1.9,"release build 1 (top flow of f75275f) around tile-route-9: ECO rounds diverged on extracted wires, setup at SS -16.6->-34.2 ps (round 1), -17.0->-15.1 (2), -41.2->-84.6 (3): one HB4xp67 hold cell on the stem of a B0 slot register (71 um of wires, 206 ps at SS); the Vt step bound the worst slack only and moved 11,723 cells (RVT 52.9->99.3%), TNS at SS -163.5->-18,144.8 ps; hold at SS -27.5 ps on track inputs; lane step chose -1 BUFx4 and one HB1xp67 in round 2 (46.9 ps estimated); not signed off (its sign-off was stopped); ECO rounds 986/704/740 s; see runs/release.rst"
top-route-14,2026-12-23,0133fb2,proj_top,eco3,-10.8,,4.0,0,,,,"release build 2 (ECO hold guard, load-pin repair by the miss's corner, Vt step bound on TNS) from the first ECO round of top-route-13's routed database: setup at SS -16.6->-15.3 ps (round 1), -9.8->-6.3 (2, hold met at every corner: FF +4.0 SS +4.5 TT +9.2), -10.8 at the start of round 3, whose setup repair crashed OpenROAD (signal 11 in Resizer::stitchTrees under the buffer-removal move); figures are the rounds' own timing on extracted wires; ECO round 1 895 s; see runs/release.rst"
top-route-15,2026-12-23,b190e67,proj_top,vt,-10.0,-23.4,3.1,0,,,,"release build 3 (ECO setup repair without buffer removal) from the first ECO round: setup at SS -16.6/-15.3, -9.8/-6.5, -10.9/-10.0 ps (start/end of each round); hold met at every corner after round 3 (FF +3.1, SS +1.4, TT +9.2); Vt step bound on TNS: RVT 53.4->93.1%, setup unchanged (-10.04 worst, -23.44 total), leakage 1.0571->1.0392 mW TT; the 4 misses are track inputs that took an HB1xp67 at their register in round 3 (37.3 ps on the path against 28.3 in the table); stopped at the final stage; tile-signoff-11 beside it SIGNOFF PASS (701 s, 4 cores); ECO rounds 909/791/725 s; see runs/release.rst"
top-route-16,2026-12-24,aac403c,proj_top,final,3.7,0.0,5.5,0,,24715,1.8,"Release 1.0 build (tag v1.0) from the first ECO round around tile-route-9: setup at SS -16.6/-9.8, -9.8/-59.6, -59.6/+3.5 ps (start/end of each round); Vt RVT 53.3->93.2% SLVT 0.6%, leakage 1.0563->1.0392 mW TT; top-signoff-14 SIGNOFF PASS (29 checks; setup +3.65 ps SS, hold +5.51 ps FF; 2,889 s on 8 cores; recorded); flat timing PASS (func SS +3.7/+8.3 ps, FF hold +5.3 ps; shift pass); clock report FAIL at SS (bus and tile registers 56.4 ps, u_bus_pipe.b0_cfg_q_reg; TT 39.7 FF 34.3; port registers 21.8/32.8/44.1 ps); idle ratio PASS 14.8% (8.515/57.428 mW); IR sum PASS 1.638%/1.283%; scan flush and four-state PASS; ECO rounds 1026/797/816 s; see runs/release.rst"
top-route-17,2026-12-24,3a426c5,proj_top,final,3.7,0.0,5.5,0,,24692,1.8,"top of commit 3a426c5 (shared-chain trim in the clock ECO) from the first ECO round of top-route-16's build folder around tile-route-9: round 2 took two HB1xp67 above the split leaf of u_bus_pipe.b0_cfg_q_reg and one above clock_delay_net25952; setup at SS -16.6/-9.8, -9.8/-60.2, -60.2/+3.5 ps (start/end of each round); Vt RVT 53.2->93.3% SLVT 0.6%, leakage 1.0563->1.0391 mW TT; top-signoff-15 SIGNOFF PASS (30 checks; setup +3.67 ps SS, hold +5.47 ps FF, +8.06 SS; port skew 39.0/31.6/39.9 ps; 3,656 s on 8 cores; recorded); clock report PASS at SS/TT/FF (bus and tile registers 38.2/33.8/34.2 ps, port registers 21.8/32.8/44.0 ps; 56.4 ps at SS on top-route-16); flat timing PASS (func SS +3.7/+8.4 ps, FF hold +5.3 ps); idle ratio PASS 14.8% (8.512/57.421 mW); scan flush and four-state PASS; ECO rounds 854/806/916 s; see runs/bus_stage_clock.rst"
tile-route-10,2026-12-24,42fe363,proj_tile,final,7.6,0.0,10.4,0,0,25619,54.9,"make LEVEL=proj_tile gds views at FLOW_THREADS=8 from an empty build folder on a new machine, with scan_en constrained in the tile's SDC (525/0 ps, flow-only multicycle path of 10); CTS inserted 156 hold buffers; Vt step RVT 75.8->95.9% SLVT 1.2->0.4%, leakage 0.0109->0.0055 mW TT, 0.0998->0.0567 mW SS; repeated at 5f5a8f0 in a second worktree with the same netlist, DEF, LEF and Liberty views byte for byte (SPEF and GDS differ only in their date stamps); tile-signoff-13 SIGNOFF PASS (28 checks; setup +7.6 ps SS, hold +10.4 ps FF; power 11.258 mW TT over the full-load window; IR 0.147%); see runs/power_windows_scan_enable.rst"
top-route-18,2026-12-24,5f5a8f0,proj_top,final,5.2,0.0,4.0,0,,24848,1.9,"make top-gds from an empty build folder around tile-route-10: setup at SS -17.7/-41.1, -41.1/+2.0, +2.0/+5.2 ps (start/end of each ECO round), hold at FF -6.5 ps after round 3; Vt RVT 52.7->91.2% SLVT 6.4->1.3%, leakage 1.0633->1.0428 mW TT, hold FF -6.55->+4.00 ps; top-signoff-16 SIGNOFF PASS (30 checks; setup +5.18 ps SS, hold +4.0 ps FF, +10.5 SS, +7.2 TT; port skew 27.5/31.8/35.7 ps; IR 1.624%/1.613%); flat timing PASS (func SS +5.2/+10.5, FF hold +4.0; scan_en hold +79.2 SS, +56.0 FF over 49,485 SE pins); clock report FAIL at SS (bus and tile registers 74.9 ps: lane 1's slot registers on gated net _10412_), PASS at TT 44.8 and FF 42.1; idle ratio PASS at SS 6.3% and 2.4% of 161.119 mW; IR sum 1.772%/1.747%; scan flush and four-state PASS; ECO rounds 886/812/743 s; see runs/power_windows_scan_enable.rst"
top-route-19,2026-12-25,6dbc1e8,proj_top,final,5.4,0.0,5.3,0,,24975,1.9,"make top-gds on top-route-18's stages up to extraction (unchanged) with the ECO clock steps of commit 2261fd8 and the hold stage of commit 6dbc1e8: setup at SS -17.7/-40.9, -40.9/-12.4, -12.4/+5.3 ps (start/end of each ECO round); hold stage 11 HB1xp67 at track-input load pins, 2 left; Vt RVT 52.7->91.0% SLVT 6.6->1.2%, leakage 1.0640->1.0426 mW TT; final hold +5.3 FF, +4.4 SS, +6.8 TT; clock report PASS at SS/TT/FF (port registers 24.8/27.8/38.0 ps, bus and tile registers 33.2/33.1/33.5 ps); ECO rounds 778/833/814 s, hold stage 321 s; see runs/clock_gated_branches.rst"
