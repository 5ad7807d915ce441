Release 1.0
===========

This record gives the release builds of 2026-12-23: what ran, what failed, what was changed, and the figures of the build that was tagged. Figures are at SS (0.63 V, 100 C) for setup and at SS, TT and FF for hold, with 5% OCV and the SDC's uncertainty (28 ps setup, 8 ps hold), unless a line says otherwise. Each figure names its run.

The machine
-----------

The earlier builds (tile-route-7, tile-route-8, top-route-11, top-route-12) were made on a machine that has since been replaced, and their build folders are gone. Every figure below comes from builds made on the new machine (15 cores, 47 GB) from committed files.

Build 1: commit a865473
-----------------------

1. ``make results`` started at 20:37 UTC on a clean clone of commit 94cf02d, with an empty build folder linked from ``build``, ``HOME`` empty, and the machine otherwise idle. While the tile was building, the clone was moved forward to commit f75275f and then a865473. Those commits change only the top's ECO scripts (the lanes' choice of cells), the own checks, a sign-off configuration and the specification, none of which any tile stage reads; every tile stage and every top stage of build 1 therefore read a865473's files.
2. Tile: tile-route-9, the tile flow of commit 199ca59 at ``FLOW_THREADS=8``. Its figures equal tile-route-8's at 4 threads: 25,566 cells, setup +20.6 ps at SS, hold +12.3 ps at FF, the Vt step from RVT 75.0% to 79.5% (SLVT 2.3% to 1.6%), leakage 0.0129 to 0.0111 mW at TT and 0.1121 to 0.0993 mW at SS (``reports/vt_summary.txt``). Synthesis to views took 2,435 s: routing 1,204 s, the Vt step 307 s.
3. tile-signoff-10 on tile-route-9: SIGNOFF PASS, 27 checks passed; not applicable: lock (the clone lies outside the folder that holds the locked limits; ``signoff lock`` in the project's own checkout passes on the same files), frozen, macros, antenna, rebuilt, levels, record (written with ``--record``). Setup +20.6 ps at SS, hold +12.3 ps at FF, 9.732 mW at TT.
4. Top: top-route-13, around tile-route-9's views. Placement to routing as before (routing 481 s on 12 threads). The ECO rounds on extracted wires did not converge (``reports/ECO_summary.txt`` and ``ECO_routed_summary.txt``):

   ============  =======================  =====================
   Round         Setup at SS, start       Setup at SS, end
   ============  =======================  =====================
   1             -16.6 ps (bus stem)      -34.2 ps (track inputs)
   2             -17.0 ps (bus stem)      -15.1 ps (track inputs)
   3             -41.2 ps (track inputs)  -84.6 ps (bus stem)
   ============  =======================  =====================

5. Cause of the third round's -84.6 ps: the hold repair put one HB4xp67 (``hold30817``) on the stem of ``g_lane[3].u_lane_proj.slot_q[49]``, for a hold miss of 5.5 ps at FF at ``u_tile_9``'s pin. The stem's wires toward ``u_tile_3``, ``u_tile_11`` and the B1 stage, 71 um across, then hung on the delay cell's weak output: 206 ps at SS on 10.1 fF. The repair guards setup by its own estimate of the nets it makes, which has no parasitics in the ECO (EST-0027), and the timer read 22.3 ps of setup through the cell before routing.
6. The Vt step then held the worst setup slack at SS (-84.58 ps) but not the rest: it moved 11,723 cells (RVT 52.9% to 99.3%), and the total negative setup slack at SS went from -163.5 to -18,144.8 ps. The final database read setup -84.4 ps at SS and hold -27.5 ps at SS on the track inputs.
7. The load-pin hold repair left the track inputs that missed hold at SS (up to 48.1 ps, with 103.8 ps of setup): it chose each cell by its delay at FF and asked three times the miss as setup room.
8. Its sign-off was stopped, since the top had failed closure. top-route-13 is not signed off.

Changes after build 1 (commit 0133fb2)
--------------------------------------

1. ECO: a hold cell of the round that is a delay cell driving a net over 20 um (half perimeter of its pins), or through which setup at SS lies below the margin, is removed, and the load-pin repair takes its place. Replayed on top-route-13's second-round database (a scratch run of the third round, 12 threads), the third round removed ``hold30817`` alone and ended at -23.6 ps in place of -84.6 ps.
2. ECO: the load-pin repair covers a miss at SS by the cell's delay at SS and asks the cell's own delay at SS, plus the margin, as setup room.
3. Vt step: the total negative setup slack at SS is bound as well as the worst. The tile's step gives the same database as before (sha256 aa0c6c15..., run again in the release build).

Build 2: commit 0133fb2
-----------------------

1. The clone was moved to commit 0133fb2 and ``make results`` ran again in the same build folder. The tile's Vt step ran again and wrote the same database (sha256 aa0c6c15...), so every later tile stage was up to date. The top ran again from its first ECO round: top-route-14.
2. The rounds now converged on extracted wires: setup at SS -16.6 ps at the start of the first round and -15.3 ps at its end (hold -12.3 ps at FF, -17.0 ps at SS); -9.8 ps at the start of the second and -6.3 ps at its end, with hold met at every corner (+4.0 ps at FF, +4.5 ps at SS, +9.2 ps at TT); -10.8 ps at the start of the third, on track inputs. The first round removed three hold cells by the new rule, the second and third none that broke setup.
3. The third round's setup repair crashed OpenROAD (signal 11 in ``Resizer::stitchTrees``, under ``estimateSlewsAfterBufferRemoval`` of its buffer-removal move). An upstream change of OpenROAD guards that stitching; this machine's build (26Q2) predates it. The first two rounds' setup repairs had removed no buffer (``reports/eco_repair_setup.txt``, ``eco2_repair_setup.txt``). Commit b190e67 runs the ECO's setup repair without buffer removal.

Build 3: commit b190e67
-----------------------

1. The clone was moved to commit b190e67 and the top ran again from its first ECO round in the same build folder (top-route-15); the tile's sign-off ran beside it on 4 cores (tile-signoff-11: SIGNOFF PASS, 27 checks, the same figures as tile-signoff-10, 701 s).
2. The first round repeated build 2's exactly (setup at SS -15.3 ps at its end; hold -12.3 ps at FF). Setup at SS on extracted wires, start and end: -16.6 / -15.3 ps, -9.8 / -6.5 ps, -10.9 / -10.0 ps. The rounds removed 3, 2 and 1 hold cells by the new rule. The second round took one BUFx4 out of the lanes' chain. After the third, hold was met at every corner (+3.1 ps at FF, +1.4 ps at SS, +9.2 ps at TT).
3. The Vt step, now bound on the total as well, moved RVT from 53.4% to 93.1% (SLVT 4.8% to 0.6%) with setup at SS unchanged (-10.04 ps worst, -23.44 ps total) and hold better (+8.24 ps at SS, +4.76 ps at FF); leakage 1.0571 to 1.0392 mW at TT and 1.2508 to 1.1081 mW at SS.
4. The four setup misses, 2.7 to 10.0 ps on ``trk0_data[48]``, ``trk0_data[39]``, ``trk2_data[20]`` and ``trk1_data[6]``, came from the third round's load-pin hold repair: each path took an HB1xp67 at its register (28.3 ps at SS in the repair's table, 37.3 ps on the routed path of ``trk0_data[48]``), where its hold had been met, within the 5 ps margin. The repair asked the cell's delay at SS alone as setup room. Commit aac403c asks 1.5 times that delay. The build was stopped at the final stage.

Build 4: commit aac403c
-----------------------

1. The clone was moved to commit aac403c and the top ran again from its first ECO round in the same build folder: top-route-16, the tagged build.
2. Setup at SS on extracted wires, at the start and end of each round: -16.6 / -9.8 ps, -9.8 / -59.6 ps, -59.6 / +3.5 ps. The rounds removed 3, 3 and 1 hold cells by the rule of commit 0133fb2 and put 19, 13 and 0 delay cells at load pins. The second round's -59.6 ps stood on ``g_lane[0].u_lane_in.sof_q_reg`` into the address pins of ``u_map_phi_3``: a hold cell of that round in the path's logic (HB4xp67, 155.8 ps at SS on 3.3 fF), a load-pin HB1xp67 at the SRAM pin (81.5 ps at SS on 5.1 fF, against 28.3 ps in the repair's table), and the launching register 60 ps late behind a split leaf. The third round's setup repair brought it back to +3.5 ps. After the third round hold was met at FF (+5.3 ps) and TT (+9.2 ps), and missed by 0.1 ps at SS on one endpoint.
3. The Vt step (``reports/vt_summary.txt``): RVT 53.3% to 93.2%, LVT 42.2% to 6.2%, SLVT 4.6% to 0.6%; leakage 1.0563 to 1.0392 mW at TT and 1.2458 to 1.1076 mW at SS (the report counts the tiles' and SRAMs' views with the top's cells); setup at SS +3.51 to +3.53 ps, total 0 before and after; hold at SS -0.11 to +6.23 ps, at TT +9.24 ps and at FF +5.28 ps before and after.
4. The final stage read setup +3.7 ps at SS on ``g_lane[1].u_lane_proj.phi_entry_s3_q[19]_reg`` to ``phi_prod_low_s4_q[11]_reg`` (45 cells); 24,715 cells and 5,935 taps; cell area 3,137.2 um2.
5. Stage times on 12 threads (ECO) and 8 (the rest): ECO rounds 1,026 / 797 / 816 s, Vt step 154 s, final 390 s, GDS 24 s. The tile's stages, placement to routing of the top and the tile's sign-off came from builds 1 to 3, whose inputs they share (make's stamps hash every input's content).

Sign-off and checks of build 4
------------------------------

Run in the clone of commit aac403c on tile-route-9 and top-route-16 (start 01:31 UTC).

1. top-signoff-14 (``make signoff-top``, 8 cores, 2,889 s, beside the scan flush, the four-state checks and one flat session at a time): SIGNOFF PASS, 29 checks passed; not applicable: lock (the clone lies outside the folder of the locked limits), frozen, antenna, rebuilt, record (written with ``--record``). Setup +3.65 ps at SS (``phi_entry_s3_q[19]`` to ``phi_prod_low_s4_q[11]`` in lane 1), hold +5.51 ps at FF, +8.30 ps at SS, +9.24 ps at TT; port skew 40.4 / 31.9 / 40.1 ps at SS / TT / FF against 47.05 ps; clock slew 42.4 ps at TT; IR drop 1.530% on VDD and 1.177% on VSS; 212.3 mW (standard cells and the SRAMs' Liberty power) on the workload at TT.
2. tile-signoff-11 (build 3, same tile): SIGNOFF PASS, 27 checks; setup +20.6 ps at SS, hold +12.3 ps at FF; IR drop 0.108% / 0.106%; 9.732 mW at TT.
3. Scan flush on the final databases (``make scan-flush-tile scan-flush-top SCAN_STAGE=6_final``): tile PASS, 3 items, 16 s; top PASS, 35 items, 304 s (34 chains, each inverted after as many cycles as it holds flops, 2,474 top flops on one chain each).
4. Four-state reset check on the final netlists (``make xprop-tile-netlist xprop-top-netlist``): tile PASS (2.4 s); top PASS, 433,779 cells flat, 650 cycles judged, 58.4 s of simulation.
5. Flat timing (``make flat-timing HIER_SOURCE=flow``, one session at a time): PASS in every mode and corner. func SS setup +3.7 ps, hold +8.3 ps (bus into tiles +8.2 / +30.6 ps, reset into tiles +24.7 / +59.3 ps, links +215.3 / +134.4 ps); func FF hold +5.3 ps (bus into tiles), setup +186.8 ps; shift SS and FF pass (hold +5.3 ps at FF).
6. Clock report (``make clock-report HIER_SOURCE=flow``): FAIL at SS. Port registers 21.8 / 32.8 / 44.1 ps from their mean at SS / TT / FF (pass; the lanes' placement by one cell less in the second ECO round); bus and tile registers 56.4 / 39.7 / 34.3 ps: at SS ``u_bus_pipe.b0_cfg_q_reg`` stands 56.4 ps after the port registers' mean of 1,154.7 ps. ``u_bus_pipe.window_s3_q[13]_reg`` (55.8 ps) and ``take_s3_q_reg`` and ``valid_b0_q[0]_reg`` (51.1 ps) share its branch but are outside the report's groups (runs/bus_stage_clock.rst). The tiles' flops lie within 38.4 ps.
7. Idle ratio (``make power-ratio HIER_SOURCE=flow``): PASS, 14.8% at TT (8.515 of 57.428 mW). Clock tree 15.770 mW at full load and 4.812 mW at idle; the top 8.700 / 3.365 mW (its clock tree 2.856 / 2.359 mW); the tiles 48.728 / 5.150 mW. Leakage with the default activity 1.6806 mW at SS (top 0.0758, tiles 1.6048).
8. IR sum (``make ir-sum``, from both sign-off reports): PASS, VDD 1.638% (11.46 mV), VSS 1.283% (8.98 mV), against 3%.

9. Hand-off views (``make handoff HANDOFF_POWER_REPORTS=build/hier/flow/reports``, 02:28 UTC): ``build/handoff/proj_tile`` (13 files) and ``build/handoff/proj_top`` (18 files) with GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of each mode, Vt and power reports and a MANIFEST.txt of sha256 sums; the Vt-mix check inside it passes at both levels. The power reports are those of the flat checks with ``HIER_SOURCE=flow``, named on the command line since the target's default reads the sign-off-source reports, which this build did not make.

Open after the release
----------------------

1. The clock report at SS: four bus-stage registers 4.1 to 9.4 ps beyond the 47 ps window. It is a target of the project's own clock plan; sign-off's port skew passes. Correction (runs/bus_stage_clock.rst): of those four, only ``u_bus_pipe.b0_cfg_q_reg`` is in the clock report's bus group; the other three launch no path into a tile and are not judged. Commit 3a426c5 closed the miss in top-route-17.
2. The ECO's hold repairs time the nets they make without parasitics (EST-0027). The guard of commit 0133fb2 catches delay cells on long nets; the second round of top-route-16 still put an HB4xp67 in a path's logic and an HB1xp67 at an SRAM address pin that together cost 60 ps of setup, which the third round's setup repair recovered.
3. The top's ECO changes moved the clock balance of the bus stages at SS; the trim that held them within 47 ps on top-route-11 did not here.

The tile's Vt step
------------------

The tile's step keeps RVT at 79.5%, against 95.0% on tile-route-7, and its leakage at 0.0111 mW at TT against 0.0062 mW. Its first round swaps 5,718 cells; setup at SS then falls below its bound of +20.58 ps, and seven passes of take-backs leave a path 0.9 ps short with none of its own cells swapped. Its report with the clock expanded, before and after (a scratch run on tile-route-9's routed database), shows the path's cells with the same delays and their output edges 0.4 to 2.7 ps slower: the timer gives a gate's output the slowest edge over all its inputs, so swaps beside the path reach it through side inputs. Two ways of taking back the swaps near such a path were tried on the same database and neither kept the first round: the cells on the nets of the path's cells and of their neighbours (two nets), and the fan-in of the path's cells six stages back with the other loads of every net passed. Neither is in the flow. The tile meets the Vt targets (SLVT at most 25%, RVT at least 35%) either way.
