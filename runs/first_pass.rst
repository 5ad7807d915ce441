First full pass
===============

Both levels were taken through scan, clock tree, routing, final extraction and GDS with the project's flow at the mission clock of 941 ps, and through ``signoff run``. Figures are at SS (0.63 V, 100 C) with 5% OCV and 28 ps of setup uncertainty for setup, and at FF and TT with 8 ps of hold uncertainty for hold, unless a line says otherwise. Each figure names its run.

.. list-table::
   :header-rows: 1

   * - Run
     - What it is
   * - tile-route-3
     - The tile of the list-hold RTL (commit 3561751), flow of commit 535ed43 (``make LEVEL=proj_tile gds views``, 8 threads). Its detailed route was first killed by the kernel's OOM killer (below) and restarted from ``5_grt.odb``.
   * - tile-signoff-3
     - ``signoff run signoff/proj_tile.toml -j 6 --record`` on tile-route-3 (commit 535ed43).
   * - top-route-1
     - The top of commit cd0eef5's RTL, flow of commit 242da84 (clock tree before the lane pad and the repeated H-tree; global and detailed routing in one stage), 4 threads, route 6 threads, read against the views of the tile before the list hold (tile-route-2, outline 80.514 x 81 um). Its 37 pad nets were renamed by ``flow/top/rename_delay_nets.tcl`` on the routed database, then ``final.tcl`` ran. Run outside make, since its clock-tree stamp predates the lane pad.
   * - top-signoff-1
     - ``signoff run signoff/proj_top.toml -D tile_views=TILE-ROUTE-2 -j 4 --record`` on top-route-1; top-signoff-1p is the same with ``--only`` the layout and timing groups.
   * - top-cts-check, top-cts-corner
     - The clock-tree stage of commits 535ed43 and 7560f54 run alone on top-route-1's placement, estimated wires.
   * - top-grt-2
     - The top of commit 7560f54 (repeated H-tree, balance at three corners) on the views of tile-route-3, to global routing, 3 threads.

Tile (tile-route-3, tile-signoff-3)
-----------------------------------

``signoff run`` of the tile ends in SIGNOFF PASS: 28 checks pass, and frozen, macros, antenna, rebuilt, levels and record have nothing to judge (tile-signoff-3).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Worst setup slack, func, SS
     - +12.1 ps, ``u_presort.new_data_q[71]_reg`` to ``u_out_buf.buf_data_q[149]_reg``
     - tile-signoff-3
   * - Worst hold slack, FF / TT / SS
     - +10.8 / +14.9 / +26.2 ps, ``bus_data[216]`` to ``u_tile_in.data_q[216]_reg``
     - tile-signoff-3
   * - Shift mode (100 MHz), setup at SS
     - +5,618 ps
     - tile-signoff-3
   * - Cells (taps and fill left out)
     - 26,555; 25,261 after synthesis
     - tile-route-3, tile-signoff-3
   * - Utilisation
     - 52.0% at placement (the project's check: 51% to 53%), 56.5% after the tree and repairs
     - tile-route-3
   * - Vt mix
     - RVT 76.5%, LVT 22.1%, SLVT 1.4% (``make vt-mix-tile CHECK_STAGE=6_final``)
     - tile-route-3
   * - Clock
     - insertion 333 ps at SS (232 TT, 174 FF), skew 32 ps, port registers within 16.2 ps of their mean (limit 47 ps), clock slew 39 ps
     - tile-signoff-3
   * - Scan
     - 2 chains of 1,459 flops; the project's flush on the final database passes both chains (``make scan-flush-tile SCAN_STAGE=6_final``)
     - tile-route-3
   * - Hold buffers
     - 1,047 inserted after the tree, 33 more on global routes
     - tile-route-3
   * - Power, workload, TT
     - 9.81 mW (clock 2.64, leakage 0.013)
     - tile-signoff-3
   * - Static IR drop
     - 0.130% on VDD, 0.107% on VSS (goal 0.6%)
     - tile-signoff-3
   * - DRC
     - 0 violations; 14,420 markers in 11 rules that stock blocks break too, not judged
     - tile-signoff-3
   * - Routing
     - global route overflow 0 (M2 53.3%, M3 46.4%, M4 16.7%, M5 6.6%); detailed route 0 violations after 60 minutes on 8 threads
     - tile-route-3

Worst setup paths at SS after extraction (tile-route-3, ``reports/final_summary.txt``; slack ps, arrival ps, cells)::

     12.1  1189.8  24  u_presort.new_data_q[71]_reg/QN -> u_out_buf.buf_data_q[149]_reg/D
     16.3  1186.4  24  u_presort.new_data_q[71]_reg/QN -> u_out_buf.buf_data_q[151]_reg/D
     17.3  1184.9  23  u_presort.new_data_q[71]_reg/QN -> u_out_buf.buf_data_q[384]_reg/D

Setup read +12.5 ps on global routes and +12.1 ps extracted; hold at FF +15.0 and +11.0 ps. The list-insertion loop is no longer the worst path: the merge of a presorted group into the output buffer is.

The OOM kill
~~~~~~~~~~~~

The first detailed route of tile-route-3 reached 11 violations and was killed in its last pass, with openroad at 20.1 GB beside the top's route (16 GB) and a flat-timing session (10 GB) on the 47 GB machine (kernel log: ``Out of memory: Killed process 3896 (openroad.bin) ... anon-rss:20144984kB``). The route stage was split into ``grt`` (to ``5_grt.odb``) and ``route`` (from it), and the detailed route ran again alone from the saved global routes: 0 violations, peak 17.5 GB. Keep the tile's detailed route and the top's from running at the same time as the flat checks.

Top (top-route-1)
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Worst setup slack, SS, flow's extraction
     - -5.6 ps, ``g_lane[0].u_lane_in.data_q[60]_reg`` to ``u_evt_ctrl.window_q[6]_reg`` (29 cells)
     - top-route-1
   * - Worst hold slack, FF / TT / SS, flow's extraction
     - -69.7 ps (total -9,496 ps) / -68.7 / -57.2 ps
     - top-route-1
   * - Cells
     - 18,198 (taps and fill left out)
     - top-route-1
   * - Vt mix
     - RVT 70.1%, LVT 29.8%, SLVT 0.1%
     - top-route-1
   * - Routing
     - global route overflow 0 (M2 9.5%, M3 3.6%, M4 7.2%, M5 12.4%, M6 4.4%, M7 0.04%); detailed route 6,774, 771, 394, then 0 violations, 2 h 12 min on 6 threads, peak 16.2 GB
     - top-route-1

Worst hold path at FF (top-route-1, ``reports/final_hold.txt``)::

  u_bus_pipe.g_column[7].rst_n_q_reg (clock 413.6 ps) -> u_tile_4/rst_n
  u_tile_4/clk at 452.5 ps through root_gate_tree_1 .. _13:
    70.5  53.6  70.4  112.4  54.2  27.5 ps a stage
  slack -69.7 ps

The root gates' H-tree had buffers only at its branch points, so its stages are long wires whose delay hardly shrinks from SS to FF, while the register tree is padded with buffers, whose delay does. Balanced at SS, the tiles' clocks arrive late at FF, and every path from the top into a tile needs more hold delay at FF than the repair on global routes could add (RSZ-0064 after 17 buffers, -43.7 ps at FF). Commit 7560f54 repeats the H-tree at most every 100 um and balances the roots at SS, TT and FF; top-grt-2 measures it on global routes.

The top was built around the tile before the list hold. The tile's outline then was 80.514 x 81 um; tile-route-3's is 80.244 x 80.73 um, and its pins moved, so top-route-1 cannot take tile-route-3 in place. Its sign-off reads the older tile's views, LEF and GDS, and the check ``levels`` fails, since no tile sign-off run of that GDS and the present RTL exists. The top is redone around tile-route-3 in the next pass.

Top sign-off (top-signoff-1p)
-----------------------------

``signoff run`` of top-route-1 with the layout and timing groups (top-signoff-1p, 62 minutes with ``-j 6``; most of it in the grid and IR sessions, which read 1.8 million fill cells). Setup and hold are timed with the tile's Liberty views, not flat.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - placement, macros, grid, routing, parasitics, corners
     - pass: 0 of 19,613 signal nets open, 0 shorts, 0 router violations, 434,559 um of wire (M2 118,165, M5 124,427, M6 51,317 um)
   * - slack, setup
     - fail: -5.6 ps at SS on one endpoint, ``g_lane[0].u_lane_in.data_q[60]_reg`` to ``u_evt_ctrl.window_q[6]_reg``
   * - slack, hold
     - fail: -69.7 ps at FF on 566 of 9,414 endpoints (total -9.68 ns), -68.7 ps at TT on 122, -57.2 ps at SS on 4, worst ``u_bus_pipe.g_column[7].rst_n_q_reg`` to ``u_tile_4/rst_n``; the same in ``shift``
   * - clocks
     - fail: clock slew 90.6 ps at TT on 18 of 2,474 pins against 60 ps, the bus stages' gated leaves (``u_bus_pipe.g_tile[2].g_b0.valid_q[2]_reg``); port registers 55.3 ps (TT) and 60.5 ps (FF) from their mean against 47 ps, ``u_evt_ctrl.stat_err_q[0]_reg`` on 4 and 5 of 230; insertion 808 ps at SS, skew 132 ps
   * - electrical
     - fail: 6 signal pins over the 320 ps slew limit at SS, worst ``_10496_/Y`` at 364 ps
   * - ir
     - error: the feed points had been written for the planned 790 x 260 um die and two lay on no strap. Written again from the routed grid (commit adbaab3), ``signoff run --only ir`` passes (run top-ir): 1.53% on VDD at ``u_map_eta_1.u_sram``, 1.18% on VSS, against the top's 2.4%

Checks run alone after fixes (``--only``, each in its own folder):

- top-structure: structure passes once the 45 unread lane bits are listed (commit adbaab3).
- top-gatesim: gatesim passes 22 of 22 items with the bench that starts assertions after the first reset (commit f679d16); top-signoff-1 had failed 88 runs at time 0.
- top-ir: as above.

Across the hierarchy (final views)
----------------------------------

These runs put tile-route-3's netlist and sign-off parasitics (tile-signoff-3) into each of the sixteen instances of top-route-1, with the flow's extraction of the top (``HIER_TILE_SOURCE=signoff HIER_TOP_SOURCE=flow``). top-route-1 was routed to the older tile's pins, so the wires at the tile boundary are those of the older outline.

- IR sum (``make ir-sum`` on tile-signoff-3 and top-ir): 1.661% on VDD (11.6 mV) and 1.284% on VSS, against 3%: pass.
- Flat timing, func, SS (443,086 cells, 901 s): setup -222.4 ps (264 endpoints), hold -85.3 ps (271 endpoints). By crossing, setup / hold in ps: bus into tiles -51.8 / -85.3, reset into tiles +184.9 / -81.5, links to ports +269.7 / +120.8, scan into tiles -222.4 / +106.8, scan out of tiles +250.2 / +145.9. The worst setup path runs from ``scan_in[4]`` to the scan input of ``u_tile_2/u_out_buf.buf_data_q[147]_reg`` in func mode. Sign-off's func mode holds ``scan_en`` at 0 and reports no such path at the top, so whether the flat script should time scan inputs in func is open; the bus and reset crossings' hold misses agree with sign-off's (-57 to -70 ps).

- Idle power (``make power-ratio``): the top bench's workload and idle runs passed on the top's netlist (384 and 256 lists, 0 mismatches) and all 32 replays on the tile's netlist matched. At TT, idle 8.175 mW over full load 56.837 mW is 14.4%, against 15%: pass. The clock tree is 55.9% of idle power; the top's own tree idles at 79.0% of its full-load power (2.122 of 2.685 mW), the tiles' trees at 19.0%. Leakage 0.250 mW at TT under the workload, 1.77 mW at SS with default activity (top 0.077, tiles 1.692).
- Clock report at SS (``make clock-report-SS``): the tiles' clock pins arrive at 633 to 641 ps in columns 0 to 3 and 669 to 675 ps in columns 4 to 7, and each tile adds 308 ps of insertion with 32 ps of spread. The port registers lie up to 122.0 ps from their mean of 927.3 ps (``g_lane[0].u_lane_in.data_q[52]_reg``), and the bus and tile registers up to 193.7 ps (``u_bus_pipe.g_tile[7].g_b1.eof_q_reg``), against 47 ps: fail. This is top-route-1's tree, before the lane pad and the repeated H-tree.
- Clock insertion by level, from the clock report (``make clock-report-SS``, ``clock-report-FF``), least / mean / largest in ps:

  ============  =======================  =======================
  Group         SS                       FF
  ============  =======================  =======================
  top's own     733.6 / 807.9 / 865.3    416.4 / 445.5 / 511.6
  bus stages    (in top's own)           416.9 / 443.6 / 492.5
  tiles' flops  924.9 / 963.1 / 999.2    539.4 / 570.5 / 599.5
  all           733.6 / 955.3 / 999.2    416.4 / 564.2 / 599.5
  ============  =======================  =======================

  Each tile adds 308 ps at SS (163.6 ps at FF) with 32.3 ps (17.2 ps) of spread inside it. The tiles' flops arrive 155 ps after the top's own registers at SS and 125 ps at FF, where the clock-tree stage's estimate at SS had the top's registers at a mean of 878.8 ps and the tiles' flops at 933.0 ps, 54 ps apart. The estimate takes clock wires at M5's resistance, while the root gates' tree was routed on M6 and M7 and its long segments unrepeated. The next pass balances again on global routes, not only at the tree stage.
- Flat timing, func, FF (run again alone, 1,057 s): setup +115.0 ps, hold -98.4 ps on 1,097 endpoints (total -28.1 ns). By crossing, setup / hold in ps: bus into tiles +380.4 / -98.4, reset into tiles +466.3 / -74.6, links to ports +371.6 / +47.5, scan into tiles +115.0 / +43.5, scan out of tiles +360.4 / +57.4. Flat hold at FF is 28.7 ps worse than sign-off's, which times the tiles by their views (-69.7 ps).
- Flat timing, shift, FF: setup +444.6 ps, hold -98.4 ps on the same bus paths. The func FF and shift SS sessions were killed by the OOM killer in the first attempt, beside the power session; func FF ran again alone, shift SS did not.

Top clock-tree stage alone (estimated wires)
--------------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-1's stage
     - top-cts-check (lane pad)
     - top-cts-corner (repeated H-tree)
   * - Port registers from their mean, SS / TT / FF
     - 81.2 ps at SS
     - 23.1 / 22.8 / 24.6 ps
     - 16.2 / 12.5 / 13.1 ps
   * - Tiles' flops after the bus-stage registers' mean, SS / TT / FF
     -
     - 42.7 / 45.4 / 47.7 ps
     - 35.2 / 34.2 / 35.1 ps
   * - Setup at SS after the stage
     - +7.1 ps
     - +0.9 ps
     - +0.1 ps
   * - Hold at FF after the stage
     - -8.2 ps
     - -12.6 ps
     - -14.4 ps

The limit on the port registers is 5% of the period, 47 ps, at every corner. Hold after the stage stops at ``trk3_data[33]`` into its lane register (RSZ-0064) in both later runs.

Failing checks by class
-----------------------

Tile: none. ``signoff run`` passes every check (tile-signoff-3).

Top, timing (top-signoff-1p, rows in signoff/pending):

1. Hold: -69.7 ps at FF on 566 of 9,414 endpoints, -68.7 ps at TT on 122, -57.2 ps at SS on 4; func and shift alike. Tile inputs from the bus stages and the tiles' ``rst_n``.
2. Setup: -5.6 ps at SS on one endpoint.
3. Flat timing across the hierarchy (own check): setup -222.4 ps at SS in func on scan inputs into tile scan flops (open whether func should time them); hold -85.3 ps at SS and -98.4 ps at FF (1,097 endpoints) in func on the bus and reset into the tiles.

Top, clock (top-signoff-1p and the clock report):

4. Clock slew 90.6 ps at TT on 18 gated bus-stage pins, against 60 ps.
5. Port registers 55.3 ps (TT) and 60.5 ps (FF) from their mean, against 47 ps (sign-off, the top's own registers); with the tiles' flops counted, 122.0 ps at SS, 100.9 ps at TT and 86.6 ps at FF, and the bus and tile registers 193.7, 150.9 and 131.3 ps (own clock report).

Top, electrical:

6. Slew over 320 ps at SS on 6 signal pins, worst 364 ps.

Top, levels:

7. levels: top-route-1 holds the tile before the list hold. Rebuilding the top around tile-route-3 closes it.

Fixed after top-signoff-1 and passing alone: structure (top-structure), gatesim (top-gatesim), ir (top-ir).

Not run or not done in this pass:

- The whole top run (top-signoff-1, ``-j 4``, configuration of commit 535ed43 with tile-route-2's views) had not ended when this record was written, 96 minutes in: drc, levels, goals, faults and record were still to come, so its figures are not in runs/signoff.csv. Its checks until then: lock, design, size, equiv, bench, coverage, rtl, placement, crossings, mutants, lvs, grid, power, macros, parasitics, corners, exceptions, constrained, sdc and routing pass; structure, gatesim and ir failed and pass alone once fixed (above); electrical, slack and clocks fail as in top-signoff-1p. DRC of the top has not been judged.
- The clock report at TT and the flat timing in shift at SS were killed by the OOM killer beside the power session in the first attempt and ran again alone at the end; the clock report at TT is given above, and flat timing in shift at SS reads setup +425.9 ps and hold -85.3 ps (bus into tiles; 1,087 s).
- The faults of the flat timing (seen to fail once outside sign-off), the clock report and the power ratio are not in sign-off, since their checks do not yet pass on the clean views.
- No lock-up latch is inserted where a chain changes clock branch: the tile's 1,027 hold buffers on shift paths (tile-route-2) stand in for them, and the shift-mode hold passes at every corner in the tile (+10.8 ps at FF).
- top-grt-2 (the repeated H-tree, around tile-route-3) stopped at global routing: -50.8 ps setup and -43.0 ps hold at FF after repair, overflow 0.
- ``duplicates`` finds the tile's port list repeated in scripts/power_probe.sv and scripts/power_replay.sv (against rtl/tile/proj_tile.sv and the benches); not factored yet.
