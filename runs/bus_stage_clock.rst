The bus stages' clock at SS: top-route-17
=========================================

Record of the run that closed the last open target of issue 8 item 2: every tile flop, bus-stage register and port register within 47 ps (5% of the 941 ps period) of the port registers' mean clock arrival at SS, TT and FF, by the project's clock report on both levels' final netlists and extracted wires. The machine is that of 2026-12-23 (15 cores, 47 GB).

The miss
--------

1. Release 1.0 (top-route-16, commit aac403c): the clock report failed at SS only. Its "bus and tile registers" line read 56.4 ps, on ``u_bus_pipe.b0_cfg_q_reg`` at 1,211.1 ps against the port registers' mean of 1,154.7 ps. The tiles' flops lay within 38.4 ps.
2. A scratch copy of the clock report on top-route-16 wrote out its bus group, the 576 top registers in the fan-in of the tiles' ``bus_*`` and ``rst_n`` pins. Of the registers that arrive after 1,201.7 ps at SS, ``b0_cfg_q_reg`` is the only one in that group. ``u_bus_pipe.take_s3_q_reg``, ``valid_b0_q[0]_reg`` and ``window_s3_q[13]_reg`` share its branch but launch no path into a tile, so the clock report does not judge them. The release record and the README named all four as bus-stage registers; that was wrong. The report judged one register, 9.4 ps outside.
3. The register's clock path, from a report with the clock expanded in a scratch session on top-route-16's final database at SS, is as follows. The path runs from the port buffer through the register tree's root chain, ``clkbuf_0``, three BUFx8 and eight HB1xp67, then ``clkbuf_3_7_*`` and ``clkbuf_4_14__f`` (BUFx12). Six HB1xp67 follow (``clock_delay25730`` to ``25735``, 29.7 to 52.4 ps each), then ``clock_delay25736`` (BUFx8, 59.3 ps, fan-out 4) and ``clock_split_3`` (BUFx8, 61.7 ps, fan-out 2).
4. Cause. The first ECO round split the leaf ``clock_delay25729``: 7 sinks over 115.3 um, whose clock slew was over 50 ps, became 4 BUFx8. The split buffers hang on the chain's last cell, which ``split_leaf`` resizes to BUFx8 (commit 88f7c81, for the 185 ps edge of top-route-6). This adds one stage of about 60 ps at SS to the seven registers. The second round's leaf trim read ``b0_cfg_q_reg`` 60.9 ps after the registers' mean at SS, 30.9 ps outside its window. It could take out no cell: the trim shortens only a chain that feeds the leaf alone, and the split leaf has none. The chain above it feeds all four parts of the split.

The fix (commit 3a426c5)
------------------------

1. ``trim_shared_chains`` (flow/top/clock_eco.tcl) runs in each ECO round that changes the clock, after the leaf trim. It takes each port or bus-stage register that still lies more than 8 ps late, outside its window. It traces the register up at most two buffers, through buffers alone, to the first delay chain above its leaf; the lanes' branch, the column taps, the root gates' tree and the clock gates stop the trace. It then takes out the chain's cells, nearest the subtree first. The count chosen leaves every target below the chain least outside its window at every corner, then nearest its aim, then the fewest cells; each cell counts at its own measured delay.
2. A scratch session on top-route-16's first-round database (5_eco.odb and its extracted wires) ran the second round's clock steps with the new procedure. It took two HB1xp67 above ``clock_delay_net25732`` (the split of ``b0_cfg_q_reg``: 1 target of 7 registers, 28.5 ps outside before, 0 after). It took one cell above ``clock_delay_net25952`` (1 target of 13 registers, 9.2 ps outside). The bus stages' latest arrival at SS, in the flow's balance report, fell from 1,210.9 to 1,192.6 ps.
3. Eleven lane registers (``g_lane[1].u_lane_proj.slot_q[*]``, ``g_lane[3].u_lane_proj.curv_s2_q[8]``) stay 9 to 16 ps outside the flow's window of 30 ps after the mean. They have no chain within two buffers: their leaves hang on the tree builder's own buffers. The clock report's window is 47 ps, and they lie inside it.

The build
---------

1. The build folder is a copy of the release build's (tile-route-9, and the top's stages through extraction of top-route-16). make's stamps hash every input's content, so only the top's ECO rounds and the stages after them ran again (``make top-gds``, 03:08 to 04:01 UTC, in a worktree of 18c1fa7 with the two files of commit 3a426c5 as committed). ECO rounds on 12 threads, the rest on 8.
2. Round 1 repeated top-route-16's round 1 exactly: the same 9 leaves split into 26 buffers, 11 column pads, 1 cell at the root, 5 trim cells; the new procedure took out nothing. It found late registers with no shared chain only, since the split nets had no parasitics yet. Setup at SS was -16.6 ps at the start and -9.8 ps at the end.
3. Round 2 took out the three cells of the scratch session (2 above the split of ``b0_cfg_q_reg``, 1 above ``clock_delay_net25952``). Setup at SS was -9.8 ps at the start and -60.2 ps at the end. As in top-route-16 (-59.6 ps), a round-2 hold cell in the logic and a load-pin HB1xp67 at an SRAM address pin are timed without parasitics (EST-0027).
4. Round 3 ran with the clock left as it stood. The balance on round 2's extracted wires gave bus-stage registers 1,120.9 to 1,192.5 ps at SS (1,211.1 in top-route-16). Setup at SS was -60.2 ps at the start and +3.5 ps at the end. Hold was +5.3 ps at FF and +9.3 ps at TT. Hold was -5.7 ps at SS on eight track inputs (``g_lane[*].u_lane_in.data_q[*]``), which had 32 to 41 ps of setup, below the 42.5 ps that a load-pin HB1xp67 asks; the flow times these with 8 ps of hold uncertainty.
5. Vt step (``reports/vt_summary.txt``): RVT 53.2% to 93.3%, LVT 42.2% to 6.1%, SLVT 4.6% to 0.6%. Leakage went from 1.0563 to 1.0391 mW at TT and from 1.2458 to 1.1069 mW at SS. Setup at SS went from +3.55 to +3.67 ps, and hold at SS from -5.73 to +0.60 ps. Hold stayed at +9.28 ps at TT and +5.29 ps at FF.
6. Final stage: setup +3.7 ps at SS on ``g_lane[1].u_lane_proj.phi_frac_s3_q[2]_reg`` to ``phi_prod_low_s4_q[14]_reg`` (45 cells). The top has 24,692 cells and 5,935 taps; cell area is 3,136.1 um2.

.. list-table:: Wall time and peak memory of top-route-17's stages (logs/STAGE.seconds and STAGE.time)
   :header-rows: 1

   * - Stage
     - Threads
     - Wall time, s
     - Peak memory, GB
   * - eco
     - 12
     - 854
     - 13.2
   * - eco2
     - 12
     - 806
     - 11.2
   * - eco3
     - 12
     - 916
     - 11.2
   * - vt
     - 8
     - 138
     - 2.2
   * - final
     - 8
     - 432
     - 5.7
   * - gds
     - 8
     - 29
     - 1.8

Sign-off and checks
-------------------

Run in /work/main at commit 66f1b59, with the build folder of top-route-17, from 04:01 UTC. The sign-off runs ran side by side with the checks across the hierarchy, one flat session or simulation at a time beside them (memory in use read 12 to 18 GB of 47 when sampled).

1. top-signoff-15 (``make signoff-top SIGNOFF_CORES=8``, 3,656 s, written with ``--record``): SIGNOFF PASS, 30 checks passed. Not applicable: frozen, antenna, rebuilt, record.

   a. Setup was +3.67 ps at SS (``phi_frac_s3_q[2]`` to ``phi_prod_low_s4_q[14]`` in lane 1).
   b. Hold was +5.47 ps at FF (``g_lane[0].u_lane_in.data_q[57]_reg`` to ``u_cfg_dec.region_word_s2_q[57]_reg``), +8.06 ps at SS (``trk2_eof``) and +9.28 ps at TT.
   c. Port skew was 39.0 / 31.6 / 39.9 ps at SS / TT / FF against 47.05 ps. The latest port register at SS was ``g_lane[3].u_lane_proj.curv_s2_q[8]_reg``, one of the registers that the new procedure could not reach. Clock slew was 42.4 ps at TT.
   d. IR drop was 1.530% on VDD and 1.177% on VSS. Power was 212.3 mW at TT on the workload. DRC took 3,597 s from the run's start, and the 17 faults were caught.
2. tile-signoff-12 (``make signoff-tile SIGNOFF_CORES=4``, tile-route-9 as in Release 1.0): SIGNOFF PASS, 28 checks passed (lock included). Setup was +20.6 ps at SS and hold +12.3 ps at FF. IR drop was 0.108% / 0.106%, and power 9.732 mW at TT.
3. Clock report (``make clock-report HIER_SOURCE=flow``, 04:01 to 04:16): PASS at every corner.

.. list-table:: Clock report of top-route-17 with tile-route-9 (ps, arrivals midway between early and late; build/hier/flow/reports/clock_report_CORNER.txt)
   :header-rows: 1

   * - Corner
     - Port registers' mean
     - Port registers, farthest
     - Top's bus stages, least / mean / largest
     - Tiles' flops, least / mean / largest
     - Bus and tile registers, farthest
   * - SS
     - 1,154.7
     - 21.8
     - 1,120.9 / 1,150.3 / 1,192.5
     - 1,122.8 / 1,156.7 / 1,192.9
     - 38.2 (``u_tile_0/u_out_buf.buf_valid_q[0]_reg``)
   * - TT
     - 828.0
     - 32.8
     - 804.7 / 829.4 / 861.7
     - 808.7 / 834.6 / 861.8
     - 33.8
   * - FF
     - 638.0
     - 44.0
     - 617.4 / 639.7 / 672.2
     - 625.9 / 647.0 / 668.2
     - 34.2 (``u_bus_pipe.g_tile[0].g_b0.valid_q[3]_reg``)

   In top-route-16 the bus stages' largest arrival at SS was 1,211.1 ps and the check failed at 56.4 ps. The limit at every corner is 47.0 ps.

4. Flat timing (``make flat-timing HIER_SOURCE=flow``): PASS in every mode and corner.

   a. func at SS: setup +3.7 ps and hold +8.4 ps. Bus into tiles +8.2 / +30.6 ps, reset into tiles +32.5 / +59.3 ps, links to ports +216.1 / +135.1 ps (setup / hold).
   b. func at FF: hold +5.3 ps (bus into tiles), setup +185.8 ps.
   c. shift at SS and FF: pass, with hold +5.3 ps at FF.
5. Idle ratio (``make power-ratio HIER_SOURCE=flow``, 1,016 s at TT): PASS, 14.8% at TT (8.512 of 57.421 mW). The clock tree took 15.768 mW at full load and 4.810 mW at idle; the top's own clock tree 2.854 / 2.356 mW. Leakage with the default activity was 1.6800 mW at SS.
6. Scan flush (``make scan-flush-tile scan-flush-top SCAN_STAGE=6_final``): tile PASS, 3 items, 19 s; top PASS, 35 items, 302 s.
7. Four-state reset check on the final netlists (``make xprop-tile-netlist xprop-top-netlist``): tile PASS; top PASS, 433,756 cells flat, 823 cycles judged (the reset case of commit e988f1e), 84.5 s of simulation.
8. IR sum (``make ir-sum`` on the reports of the release runs below, whose IR drop equals that of top-signoff-15 and tile-signoff-12): PASS. VDD 1.638% (11.46 mV), VSS 1.283% (8.98 mV), against 3%.
9. Release runs (``signoff run CONFIG --release``, in /work/main at commit f32940b, 05:05 to 06:28 UTC, top on 8 cores, tile on 4 beside it):

    a. proj_top: SIGNOFF PASS, 31 checks passed. Not applicable: frozen, antenna, rebuilt. The record check compared 17 of 17 figures with runs/signoff.csv. The faults check caught 19 of 19 faults, among them the two release faults of the checks across the hierarchy: ``hier_bus_resistance`` on the flat timing and ``hier_tile_clock_late`` on the clock report (1,220 s). Release 1.0 could not make this run, since its clean copy failed the clock report.
    b. proj_tile: SIGNOFF PASS, 29 checks passed; the record check compared 14 of 14 figures.
    c. The mutants checks of these runs read the benches of commit e988f1e. They listed the same six survivors as top-signoff-15 and tile-signoff-12 (section Surviving mutants).

10. The power ratio's fault joined the top's configuration as a release row in commit 6edd93a. ``signoff run --release --only faults`` is refused ("a release runs every check: drop --only"). So a second whole release run of the top ran on that commit, 06:38 to 08:04 UTC, on 8 cores. It ended in SIGNOFF PASS with 31 checks passed (not applicable: frozen, antenna, rebuilt). The record check compared 17 of 17 figures. The faults check caught 20 of 20 faults in 1,778 s. ``hier_idle_activity`` printed "FAIL  idle" on the planted copy; its clean copy read 14.8% (8.512 of 57.421 mW at TT, 887 s).
11. A power-ratio session by hand on a scratch copy with the same fault was killed by the system for memory (Out of memory, 10.9 GB), beside that run's fault sessions and DRC. It gave no figure. The release run's own result stands.
12. CI dry runs (``.ci/run`` on a clean clone with an empty HOME) passed on commit 4644531 (936 s) and on commit e13d801 (972 s).

Surviving mutants
-----------------

The mutants checks of top-signoff-15 and tile-signoff-12 passed their bars with six survivors: top 1, 9, 11 and 95, and tile 95 and 97.

1. Top 1 and 95 and tile 95 and 97 force one of the output buffer's load or shift enables on (``rtl/tile/out_buf.sv``, lines 75, 95 and 109). ``make mutant-equiv`` (commit 4644531) proves each of the four equivalent to the RTL at the buffer's ports, by k-induction at depth 4 with yices, in 33 s for the five runs.

   a. The proof is a miter of the RTL against the mutated copy, reset in the first cycle. Besides equal ports, it asserts equal word counts and valid bits, no valid bit beyond the words left to send, and equal fields in every valid entry.
   b. The first attempt lacked the third invariant and ended UNKNOWN: the induction step failed on a count of zero with a valid bit set.
   c. A control mutation fails the same proof: the fields shift only while a valid entry stands two places behind the head.
   d. The proof assumes that ``merged_any`` equals the OR of ``merged_valid``. ``list_ins`` forms it from two registers, and no check of the project compares the two.
2. Top 11 is described by the check as ``u_rst_sync.rst_n_sync`` stuck at 0 in the logic of ``g_lane[0].u_lane_proj.rst``. In the check's mutated netlist (its signal ``_026888_``), the mutant forces the reset term on in the sixteen root gates' enable registers and in the four lanes' ``occupied_q`` flags. Every root gate stays open, and each slot register reloads zeros while idle; by reasoning, only power changes.

   a. Commit e988f1e was meant to answer it. It added to the reset case a map write in the first reset cycle on every lane. On a scratch copy of the RTL with lane 0's reset tied inactive, that run fails from cycle 801 on links 7 and 15.
   b. That is not the survivor. The mutated bench of the release run passes the new reset case with mutant 11 on (828 cycles, 0 mismatches), and the release run lists it again. The commit's message names survivor 11 in error. The added writes stay, as a test of each lane's reset gating of its SRAM enables.
3. Top 9 inverts the scan enable at ``g_tile[4].u_root_gate``. In ``func`` the gate then stays open, which changes only power. In ``shift`` it would gate tile 4's chains; the RTL has no chains, so no bench run sees it. The scan flush judges the chains on the final netlist, but was not run with this fault.

Time of a rebuild from an empty folder
--------------------------------------

The stages of this build and of Release 1.0 add up as follows, each at the thread count of its make target:

1. The tile, from synthesis to its views and Vt step: 2,466 s (tile-route-9).
2. The top, from synthesis to GDS: 4,592 s. This is 1,417 s through extraction (top-route-16) and 3,175 s from the ECO rounds on (top-route-17).
3. The top's sign-off: 3,656 s (top-signoff-15). The tile's sign-off runs beside the top's build in ``make results`` (commit 66f1b59).
4. The checks across the hierarchy, the scan flushes and the four-state checks, one after another: 3,919 s (04:01 to 05:06 beside the sign-off runs here).

The sum is about 4.1 hours, within the eight-hour session. It is a sum of measured stages, not one measured rebuild; Release 1.0's build from an empty folder repeated the top's ECO four times and has no single figure.
