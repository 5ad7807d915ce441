The clock at SS on every gated branch: top-route-19
===================================================

Record of the top's new ECO rounds for issue 28: the project's clock report failed at SS on top-route-18 (bus and tile registers 74.9 ps from the port registers' mean, against 47 ps). All times are UTC, 2026-12-24 and 2026-12-25. The machine has 15 cores and 47 GB.

The build folder of top-route-18 and tile-route-10 was still on the machine's cache disk. It was copied into a new build folder, and the tile's stages and the top's stages up to extraction were up to date there (``make LEVEL=proj_tile gds views`` printed "up to date" for every stage). The tile was not built again: the views handed off are those of tile-route-10. Only the top's ECO rounds, Vt step, final stage and GDS ran again, since only ``flow/top/clock_eco.tcl`` and ``flow/top/eco.tcl`` changed.

Cause
-----

Read on top-route-18's databases and the clock report's arrival tables (``build/hier/flow/reports/clock_arrivals_CORNER.tsv``):

1. Lane 1's slot registers. Their clock gate ``g_lane[1].u_lane_proj.slot_q_icg`` (ICGx1, with an HB1xp67 above it) put them 80 ps after the top registers' mean at SS in the first ECO round, 50 ps outside their window. The trim's gate step counted the chain above a gate in BUFx4 delays (32.4 ps at SS) and moved a gate only where that brought every target within 8 ps of its window, so it skipped this gate. The leaf trim and the shared-chain trim stop at a clock gate, and no step resized a gate.
2. The tiles. The H-tree's west branches are slower than its east ones on routed wires (258 ps against 239 ps from the tree's fourth stage to the column taps at SS, scratch session on ``5_route.odb``). The column step brings every tile pin within 30 ps, plus 10 ps of tolerance, of the latest: the six east tiles stood 37 to 40 ps before the latest and got no cell. The tiles' middles then spread over 40.2 ps. The tiles' own flops spread over 39.4 ps at SS, and ``u_tile_0``'s reached 50.1 ps after the port registers' mean.
3. The bus-stage registers' reference. The ECO held them within 25 ps before and 30 ps after the top registers' mean. The clock report holds them about the port registers' mean, which lay 25.5 ps later at SS on top-route-18 and 23.9 ps later once the east tiles were padded (flow's balance report of the first round).
4. The lanes' late leaves. The split of a leaf that spans 115 um put two BUFx8 below ``lane_tree_27``, whose wires run 30 to 60 um east to the status and window registers. These arrived 27 and 36 ps after the lanes' median at SS. The lifting step took only ``lane_tree_*`` nodes, so the lanes spread over 45 ps at SS. The lanes must lie within 47 ps of both the top registers' mean (sign-off's port skew) and the port registers' mean (the clock report), and that spread did not fit.

What changed (commit 2261fd8)
-----------------------------

1. ``trim_late_gates``: each clock gate of the register tree with late targets below it moves as a whole. The moves are cells taken out of the chain above its clock pin, each at its measured delay, and a larger gate cell, ICGx1 to ICGx4, each size timed in place. The choice leaves the targets least outside their windows, then nearest their aims, then changes the fewest cells.
2. ``routed_targets``: on extracted wires the bus-stage registers are held about the port registers' mean: the lane input registers and 51 link registers a tile, taken at the tiles' flops.
3. The tiles' window at the column step is 20 ps, not 30 ps.
4. ``lift_late_lane_nodes`` takes every buffer of the lane branch, the leaf splits included, but not the trims' delay chains.

The stages up to extraction read none of these files, and stayed as they were.

Attempts
--------

1. The gate step alone (scratch, first round only): the round resized lane 1's gate to ICGx2 and took out the HB1xp67 above it. It left no target outside its window. The run was stopped there, since the tiles' cause was not yet mended.
2. With the tiles' window of 20 ps as well: the first round padded the six east tiles by one BUFx4 each. The tiles' middles came within 24.4 ps of each other. The flow's estimate then put the earliest bus-stage registers 54 ps before the port registers' mean at SS, but only 30 ps before the top registers' mean, inside their window. The run was stopped after the first round.
3. With the bus-stage registers about the port registers' mean as well: after the first round, the estimate put the lanes 8.7 ps before to 36.5 ps after the port registers' mean at SS. They stood 58.1 ps after the top registers' mean, sign-off's reference for port skew. The second round would have taken a BUFx4 out of the lane branch, which the estimate put 53 ps early at FF. The run was stopped in the second round.
4. With every lane-branch buffer liftable as well: this is top-route-19, below. A preview of the second round's clock steps on the first round's database (scratch session) showed the two split buffers lifted above ``lane_tree_27``. The choice for the lane branch was no cell.

The estimates above apply the clock report's weighting to the flow's balance reports. On top-route-18's final database they came within 2.6 ps of the clock report at SS: 1,121.8 ps against 1,119.2 ps for the mean, and 49.9 ps against 50.1 ps for ``u_tile_0``.

The top: top-route-19
---------------------

1. ``make top-gds`` at commit 2261fd8, 23:10 to 00:05, at 12 threads for the ECO rounds and 8 for the other stages. Rounds took 778, 833 and 814 s, the Vt step 160 s, the final stage 432 s and GDS 30 s. The first round's database equalled that of attempt 3 byte for byte.
2. Clock ECO. Round 1: 37 leaf buffers from the splits, 9 cells on the columns (one BUFx4 at each of the six east tiles' root gates and three column register pads), one cell at the register tree's root, lane 1's slot gate ICGx1 to ICGx4 (the HB1xp67 above it stayed), and 10 delay buffers from the trim: 4 and 3 at the slot gates of bus lanes 2 and 3, and 3 at one split leaf. Round 2: the two split buffers lifted (``clock_split_31`` and ``clock_split_32``, now on ``lane_tree_net_23``), no cell on the lane branch, and 3 delay buffers on three bus-stage slot gates. Round 3 left the clock as it stood.
3. Setup at SS: -17.7 / -40.9, -40.9 / -12.4 and -12.4 / +5.3 ps at the start and end of each round. The second round ends on ``g_lane[0].u_lane_in.valid_q_reg`` to ``u_map_phi_1.u_sram/addr_in[4]``. Rounds rerouted 1,232, 506 and 275 nets.
4. Hold after round 3: +5.3 ps at FF and +6.8 ps at TT. At SS it was -10.2 ps in the flow's own view (TNS -42.4 ps), on track inputs into ``g_lane[*].u_lane_in.data_q``. The repair at the load pins left 16 such inputs within its 5 ps margin, the worst at -10.2 ps, since their setup slack of 38 to 47 ps at SS held no HB1xp67 (42.5 ps asked). The flow times those inputs against the tiles' flops, 19.5 ps after the top registers' mean, with 8 ps of hold uncertainty (``flow/top/view_gaps.tcl``).
5. The first build of top-route-19 went from round 3 to the Vt step (flow hold at SS -2.03 ps after it) and the final stage, 23:51 to 00:05. The first run of top-signoff-17, on that build at 00:10, failed ``slack`` with hold at SS -1.685 ps, from ``trk0_data[48]`` to ``g_lane[0].u_lane_in.data_q[48]_reg/D``, 1 of 9,414 endpoints (the same in ``shift``). Every other check that had finished passed: lock, design, size, bench, coverage, structure, equiv, rtl, gatesim, placement, mutants, crossings, parasitics, electrical, corners and power. Flat timing at SS on the same build read hold +9.8 ps, on an internal path, so it read that input above +9.8 ps; the gap between the two readings was not traced. The run was stopped at 00:36, and the flat timing and power runs on that build with it.
6. Hold stage (commit 6dbc1e8, ``flow/top/hold_eco.tcl``, ``make top-hold``), 00:37 to 00:42 at 12 threads. It reads round 3's database and extracted wires and puts a delay cell at the load pin of each endpoint within 5 ps at some corner. It asks setup room of 1.35 times the cell's table delay at SS plus 5 ps, where round 3's repair asks 1.5 times; the routed cost measured once was 1.32 times (release build of commit b190e67). It found 13 endpoints and added 11 HB1xp67. It left two: ``data_q[61]`` at -4.9 ps with 42.3 ps of setup, and ``data_q[47]`` at -3.8 ps with 40.6 ps. It rerouted 22 nets with no violation and no antenna violation. Setup at SS stayed at +5.3 ps.
7. Vt step on the hold stage's result: RVT 52.7% to 91.0%, LVT 40.7% to 7.8%, SLVT 6.6% to 1.2%. Leakage went from 1.0640 to 1.0426 mW at TT and from 1.2929 to 1.1303 mW at SS. Setup at SS went from +5.34 to +5.38 ps, the flow's hold at SS from -4.94 to +4.36 ps, and hold at FF and TT stayed at +5.28 and +6.76 ps.
8. Final stage, 00:45 to 00:52: setup +5.4 ps at SS on ``g_lane[0].u_lane_proj.eta_entry_s3_q[16]_reg`` to ``eta_prod_low_s4_q[14]_reg`` (45 cells). Hold is +5.3 ps at FF, +4.4 ps at SS and +6.8 ps at TT. The top has 24,975 cells and 5,935 taps.

Clock report
------------

``make clock-report HIER_SOURCE=flow`` on top-route-19 with tile-route-10, on the final database after the hold stage, 00:52 to 00:58: PASS at every corner. The run on the first build (00:05 to 00:11) read the same figures but 24.9 ps for the port registers at SS; the hold stage changed no clock net.

.. list-table:: Clock report of top-route-19 with tile-route-10 (ps, arrivals midway between early and late; build/hier/flow/reports/clock_report_CORNER.txt)
   :header-rows: 1

   * - Corner
     - Port registers' mean
     - Port registers, farthest
     - Top's bus stages, least / mean / largest
     - Tiles' flops, least / mean / largest
     - Bus and tile registers, farthest
   * - SS
     - 1,135.8
     - 24.8 (``g_lane[0].u_lane_in.data_q[61]_reg``)
     - 1,105.9 / 1,129.9 / 1,166.1
     - 1,105.4 / 1,137.2 / 1,169.0
     - 33.2 (``u_tile_0/u_tile_in.data_q[64]_reg``)
   * - TT
     - 812.3
     - 27.8
     - 788.1 / 810.8 / 845.4
     - 792.6 / 817.2 / 842.3
     - 33.1 (``u_bus_pipe.g_tile[0].g_b0.valid_q[3]_reg``)
   * - FF
     - 624.9
     - 38.0 (``g_lane[1].u_lane_in.data_q[28]_reg``)
     - 599.0 / 623.3 / 658.4
     - 611.5 / 631.6 / 652.6
     - 33.5 (``u_bus_pipe.g_tile[0].g_b0.valid_q[3]_reg``)

On top-route-18 the same report read 74.9 ps at SS (FAIL), 44.8 ps at TT and 42.1 ps at FF. The limit is 47.0 ps at every corner.

Sign-off
--------

1. tile-signoff-14, commit 2261fd8, on tile-route-10 (23:27 to 23:42, 3 cores): SIGNOFF PASS, 28 checks. Every figure equals tile-signoff-13's: setup +7.6 ps at SS, hold +10.4 ps at FF, port skew 18.5 / 14.3 / 11.6 ps, clock slew 44.1 ps, power 11.258 mW at TT over the full-load window, drop 0.147% / 0.135%, mutants 30 of 30 and 18 of 20 control.
2. ``signoff run signoff/proj_tile.toml --release`` on the same build (00:25 to 00:52, 3 cores, its own output folder): SIGNOFF PASS, 29 checks.
3. top-signoff-17, second and complete run, commit 6dbc1e8, on top-route-19 after the hold stage (``make signoff-top SIGNOFF_CORES=8``, 00:52 to 01:56): SIGNOFF PASS, 30 checks; not applicable: frozen, antenna, rebuilt, record.

   a. Setup +5.38 ps at SS (``g_lane[0].u_lane_proj.eta_entry_s3_q[16]_reg`` to ``eta_prod_low_s4_q[14]_reg``).
   b. Hold +4.70 ps at SS (``trk0_data[47]`` into ``g_lane[0].u_lane_in.data_q[47]_reg``, one of the two inputs that the hold stage left), +6.76 ps at TT and +5.28 ps at FF.
   c. Port skew 40.6 / 12.9 / 21.6 ps at SS / TT / FF against 47.05 ps; the latest at SS is ``g_lane[0].u_lane_in.data_q[61]_reg`` at 1,161 ps against the mean of 1,120 ps. Clock slew 38.8 ps at TT.
   d. Power 251.76 mW at TT over the full-load window, of which 4.61 mW in the top's clock tree. Drop 1.624% on VDD and 1.619% on VSS. DRC clean.
   e. Coverage 100% of lines and branches. Mutants 27 of 30 and 20 of 20 control; survivors 1, 9 and 11; control mutant 95 was set aside by the check.

Checks across the hierarchy
---------------------------

All on both levels' final views from the flow (``HIER_SOURCE=flow``), top-route-19 after the hold stage with tile-route-10.

1. Clock report: PASS at SS, TT and FF (table above).
2. Flat timing, PASS in every mode and corner (00:58 to 01:35, two sessions at a time). ``func``: setup +5.4 ps at SS, hold +9.8 ps at SS and +5.3 ps at FF; bus into the tiles +10.1 ps setup at SS and +9.2 ps hold at FF; reset into the tiles +26.1 ps and +17.0 ps. ``shift``: hold +9.8 ps at SS and +5.3 ps at FF. ``scan_en`` over 49,485 SE pins: setup +3,742.7 ps at SS and +5,223.3 ps at FF, hold +90.8 ps at SS and +62.6 ps at FF.
3. Power ratio, PASS at SS (01:35 to 02:02): full load 161.154 mW; idle with empty events 10.099 mW, 6.3%; idle with no frames 3.884 mW, 2.4%. At TT 203.390, 11.069 and 3.178 mW (5.4% and 1.6%). Leakage with the default activity 1.0198 mW at SS.
4. IR sum, PASS: 1.772% on VDD and 1.753% on VSS, against 3%.
5. Vt mix on the final databases, PASS: top SLVT 1.2% and RVT 91.0% of 24,975 cells; tile 0.4% and 95.9% of 25,619.
6. Floorplan check on the placed databases (``make check-floorplan-tile check-floorplan-top``), PASS: tile 9 items, top 16 items. Run by mistake on the final databases first, its tile utilisation item read 54.91% against the placement's 51.0 to 53.0%; the check judges the placed database, and routing added the tree and repair cells.
7. Scan flush, PASS: tile 3 items (20 s), top 35 items, 34 chains of 1,237 flops each, all 2,474 of the top's scan flops on a chain (297 s). Four-state check on both final netlists, PASS: tile 199 cycles judged, top 823 cycles judged on 434,887 cells flat (bench built in 43.8 s, simulated in 83.9 s).
8. The release faults of the checks across the hierarchy were not run on this build, and ``signoff run --release`` of the top was not run.

What stays open
---------------

The README's Open list holds what stays open on this build: the surviving mutants, repairs timed without parasitics, latches off the scan chains, the flow's balance line, the gap between flat timing and sign-off on the track inputs' hold, the two inputs that the hold stage left within its margin, and the repeated code of the hold stage and the bus targets.
