Top closure
===========

The top was rebuilt through make around the signed-off tile (tile-route-3, tile-signoff-3), and its clock tree was reworked at its cause. Figures are at SS (0.63 V, 100 C) for setup and at FF, TT and SS for hold, with 5% OCV and the SDC's uncertainty (28 ps setup, 8 ps hold), unless a line says otherwise. Each figure names its run. Runs are in ``build/proj_top`` with ``TOP_THREADS=8``; each later run replaced the one before it, so a figure stands only for the run it names.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What it is
   * - top-cts-3, top-grt-3
     - Flow of the working copy after commit 2e24359: register tree padded so that the bus-stage registers' mean meets the tiles' flops, each SRAM on a buffer of its own, a second balance on global routes, clock on M4 to M7.
   * - top-cts-4
     - As top-cts-3, with the column registers on one buffer per column at the column's tap of the root gates' tree.
   * - top-cts-5, top-grt-5
     - Column registers in clusters; lane branch left out of the sibling balance; root aligned to favour hold at FF; clock on M5 to M7 (settings changed, so placement ran again). The root's delay chain was still counted among the register tree's loads.
   * - top-cts-6, top-grt-6
     - Root chain fixed; siblings balanced first, the root after; no sibling balance on global routes.
   * - top-grt-7
     - As top-grt-6, the lane branch aligned when late (a defect: the pad went above the branch point and moved the lanes too).
   * - top-cts-8, top-grt-8
     - Commit of this record's flow: lanes aligned at their branch point.

Clock tree: what was measured and why it changed
------------------------------------------------

1. The tiles' flops arrive at the tile pin plus the tile's own insertion, 297.9 / 210.7 / 160.2 ps at SS / TT / FF from the tile's views (tile-route-3). The top's registers are padded to that arrival.
2. The root gates' tree (the H-tree of the clock port's tree to the root gates) reaches the middle of the spine before it turns back to the west columns, so the path to column 0 is about 690 um long. Per segment of about 92 um it took 66 ps at SS on the tree stage's estimate (M6, 12 ohm/um) and 97 ps on global routes on M4 to M7 (top-grt-3, the tree alone re-timed). Wire delay does not shrink from SS to FF as cell delay does, so the tiles fell behind the padded register tree from SS to FF: on global routes the tiles' flops were 3.3 ps after the bus-stage registers' mean at SS and 32.2 ps after it at FF (top-grt-3).
3. The valid, framing and reset flops of each column's tiles sat on leaves of the register tree at the end of long branches: at the tree stage they arrived 35 ps after the bus-stage mean at SS and 60 ps at FF (top-cts-3). On a buffer of their own at each column's tap they track the tiles' flops within 1 to 25 ps at every corner (top-cts-5); one buffer for a column whose registers lay 80 um apart clocked the root gates' enable flops 50 ps late (top-cts-4), hence one buffer a cluster.
4. Padding the register tree's siblings again on global routes, by SS arrivals alone, widened the spread: the registers farthest from the port registers' mean moved from 59.5 / 46.5 / 46.6 ps to 86.0 / 65.2 / 49.1 ps at SS / TT / FF (top-grt-5). Global routing now re-aligns only the root, the lane branch and the columns.
5. The lane input registers' branch runs up and down the west edge on M5 (19 ohm/um); from the tree stage's estimate to global routes it grew 121 ps at SS against 79 ps for the tiles (top-cts-6 to top-grt-6). The lanes then arrived 23 ps after all registers' mean at FF, the reference of the input budgets, and hold repair put HB4 hold buffers between the track ports and their port buffers, which left the inputs' setup at +1.7 ps (top-grt-6) and still 17.8 ps short of hold at FF (385 endpoints, RSZ-0064).
6. With the lanes aligned at their branch point, global routing leaves the lanes' mean 8.6 ps before the bus-stage registers' mean at SS and 15.4 ps after it at FF, against 4.9 ps and 25.6 ps after it in top-grt-6, and the hold misses at the track inputs fall from -17.8 ps on 385 endpoints (TNS -1,243 ps) to -17.9 ps with a TNS of -319 ps at FF (top-grt-8).

Global route of the routed run (top-grt-8)
------------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup at SS, worst
     - +3.3 ps, ``u_evt_ctrl.prior_eof_q[2]_reg`` to ``u_evt_ctrl.window_q[9]_reg`` (39 cells); the track inputs +3.6 ps
   * - Hold at FF / TT / SS, worst
     - -17.9 / -9.9 / +6.6 ps; TNS at FF -319.3 ps; every miss at FF is a track input into its lane input register, behind the hold buffers that earlier runs' repair put at the ports
   * - Overflow
     - 0 on every layer; usage M2 13.4%, M3 6.3%, all layers 6.2%
   * - Wire, global
     - 473.0 mm
   * - Clock arrival, SS (lanes / bus-stage / column registers / tiles' flops, mean)
     - 1126.5 / 1135.1 / 1156.3 / 1134.4 ps; farthest of them from the port registers' mean 73.9 ps (a column register), limit 47 ps
   * - Same at TT
     - 817.5 / 809.8 / 836.0 / 821.5 ps; farthest 58.1 ps
   * - Same at FF
     - 634.5 / 619.1 / 649.7 / 640.0 ps; farthest 50.3 ps

The insertion delay of the whole tree is about 1.13 ns at SS: the root gates' tree takes about 830 ps at SS to the tile pins on global routes, and every other branch is padded to the tiles' flops, 298 ps behind their pins. That is the cost of clocking the tiles from a west-edge port through a balanced tree that reaches the spine's middle first; a shorter common path (a trunk along the spine with taps per column) is the next structural step and was not tried.

Tile hold buffers on shift paths (analysis only)
------------------------------------------------

The tile's final netlist (tile-route-3) holds 1,405 hold cells. 1,028 of them drive a scan flop's SI pin, 70 a D pin, 254 the port buffers of the bus inputs and 46 a NOR2 of the input stage. The likely cause, reasoned from the tree report and not yet measured link by link: a chain link is a flop's QN on the next flop's SI through a short wire, about 25 ps at FF, and the tile's flops spread over 32 ps of clock arrival at SS across seventeen gated branches (363.1 to 395.6 ps, tile-route-3's tree report), so every link from an earlier branch to a later one needs the branch difference, the 8 ps hold uncertainty and the flow's 10 ps hold margin in delay. The chains are stitched by location, which mixes branches along a chain. Stitching each chain in order of its branches' arrival, latest first, would leave every link's capture no later than its launch; a lock-up latch is not called for, since the level has one clock and one tree. Neither was tried: the tile is signed off (tile-signoff-3), and a new stitch means a new tile route and sign-off and a new top around it.

Routed top (top-route-2)
------------------------

The top of the frozen RTL on the flow of commit b8d9459 (``make top-gds TOP_THREADS=8 TOP_ROUTE_THREADS=12 TOP_ECO=0``, final stage from the routed database by commit a25ffb3), around tile-route-3's views, LEF and GDS, from synthesis to GDS through make alone. Figures from the flow's own extraction (``reports/final_*.txt``), before sign-off.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
   * - synth, floorplan, scan, pdn, place
     - 21 s, 32 s, 1 s, 266 s, 303 s
   * - cts, grt
     - 241 s, 535 s
   * - route (12 threads)
     - 4,196 s; detailed routing 68 min, peak 15.2 GB
   * - final, gds
     - 524 s (peak 5.9 GB), 38 s
   * - whole top, synthesis to GDS
     - 6,137 s (1 h 42 min)

Detailed routing: 4,929 violations after the first pass (6,774 in top-route-1), then 618, 254, 14, 3 and 0, in 25.5, 30.3, 6.5, 3.4, 0.3 and 2.2 minutes; 437.5 mm of wire and 182,128 vias on M2 to M7. top-route-1 took 2 h 12 min on 6 threads for 11 h 12 min of CPU; this run took 1 h 8 min on 12 threads for 10 h 49 min of CPU. The first pass lost 27% of its violations to the freer M2 and M3 of global routing (adjustments 0.5 and 0.35); the time fell with the threads. Most first-pass violations are still on M2 (end-of-line keep-out 660, recheck 733, short 260) and at the V4 cuts (292), where the tiles' and SRAMs' pins are reached; those were not cut further.

.. list-table::
   :header-rows: 1

   * - Figure (flow's extraction)
     - Value
   * - Setup at SS, worst
     - +21.4 ps, ``trk0_data[57]`` to ``g_lane[0].u_lane_in.data_q[57]_reg``; the 39-cell path into ``u_evt_ctrl.window_q[9]_reg`` +22.7 ps
   * - Hold at FF / TT / SS, worst
     - -32.4 / -24.4 / -23.5 ps; TNS -882.3 / -83.5 / -45.7 ps. Worst at FF: the track inputs ``trk0_valid``, ``trk1_data[0]`` and ``[1]`` into their lane input registers, then ``window_b0_q`` into ``gate_en_q`` of the stage-B1 column registers (-14.1 ps)
   * - Cells
     - 18,304 (5,935 taps and 1,807,936 fill cells apart); RVT 69.8%, LVT 29.5%, SLVT 0.7%

ECO on the routed top (top-eco-1, stopped)
------------------------------------------

``flow/top/rcx.tcl`` and ``flow/top/eco.tcl`` of commit bd4a1fe ran on top-route-2's routed database outside make, 6 threads, beside sign-off (rcx 35 s, 1.1 GB). On the extracted wires (same figures as the flow's final report: setup +21.4 ps, hold -32.4 ps at FF): repair_design found 23 slew violations and resized 8 cells and inserted 3 buffers on 16 nets; setup needed nothing; hold repair with a 5 ps margin found 283 endpoints, inserted 107 hold buffers and took the TNS at FF from -882.2 to -558.1 ps, but not the worst, ``trk0_valid`` into ``g_lane[0].u_lane_in.valid_q_reg`` at -32.4 ps (RSZ-0064): a hold buffer there would break the input's setup at SS. The run was stopped at the start of its detailed route, at 15.6 GB, so that sign-off and flat timing kept the machine's memory; it wrote no database.

The track inputs are a clock problem, not a repair problem: the lane input registers sit 15.4 ps after the bus-stage registers at FF but 8.6 ps before them at SS (top-grt-8), because their branch runs on the west edge's M5 wires, whose delay does not shrink at FF, and the input budgets count from the registers' mean. Hold buffers cost about twice their FF delay at SS. The next step is a lane branch of cells rather than wire (a local H-tree of BUFx12 along the west edge, or the lane registers clustered by the placer nearer their port buffers), aligned so that it leads at FF too.

Sign-off of the top (top-signoff-2)
-----------------------------------

``make signoff-top SIGNOFF_CORES=10`` (``signoff run signoff/proj_top.toml -j 10 --record``, signoff 1.6d) on top-route-2 with tile-route-3's views, configuration of commit a25ffb3, started at 09:35.

.. list-table::
   :header-rows: 1

   * - Group
     - Result (seconds into the run)
   * - lock, design, size, bench, coverage, structure, equiv, gatesim, rtl, mutants
     - pass (gatesim with the bench's noise on ``scan_in`` in every functional run)
   * - lvs, placement, parasitics, corners, grid, exceptions, constrained, sdc, macros
     - pass
   * - electrical
     - every item passes (2,341 s); the pending row for signal slew had nothing left under it
   * - slack
     - setup met in func and shift at every corner; hold -30.5 ps at FF on 141 endpoints, -23.0 ps at TT on 7, -23.5 ps at SS on 5 (2,342 s). Worst at FF and TT: ``trk0_valid`` into ``g_lane[0].u_lane_in.valid_q_reg``; at SS ``u_bus_pipe.g_tile[14].g_b1.window_b0_q_reg`` into its column's ``gate_en_q_reg``
   * - crossings
     - failed on 32 crossings from ``scan_in`` into the tiles' ``scan_in`` pins (2,560 s): the func SDC's setup false path makes ``scan_in`` asynchronous to the check. With a ``static`` entry that gives the reason and its evidence (commit 235d91e), ``signoff run --only crossings`` passes (top-crossings-1)
   * - clocks
     - port skew 48.7 ps at SS against 47.05 ps on 1 of 229 port registers (``u_evt_ctrl.window_q[15]_reg``), TT and FF within; clock slew 137.3 ps at TT on 46 pins against 60 ps, behind a leaf buffer of the register tree that stands 37 to 90 um east of its 16 flops (2,972 s)

The run had not ended when its machine was replaced: drc, levels, power, ir, goals, faults and record had not reported, and its folder was lost with the machine. Its DRC, IR drop and power were therefore never judged.

Rebuild on a new machine (tile-route-4, tile-signoff-4, top-route-3)
--------------------------------------------------------------------

The machine that held every build folder was replaced, so both levels were built again from committed files through make, into an empty build folder. The tile's flow is that of commit 3a7bce9 (unchanged since), whose final stage reads the Vt step's database; the top's flow is that of commit e5cec9f, with ``TOP_ECO=0``. Threads: 8 for the tile's stages, 8 for the top's and 12 for the top's detailed route.

Tile (tile-route-4, tile-signoff-4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

1. The tile repeated tile-route-3 to the figure: 26,555 cells, setup +12.08 ps at SS and hold +10.97 ps at FF before the Vt step, as in tile-vt-1. The Vt step (``make LEVEL=proj_tile vt``, now read by the final stage) moved 5,076 cells: RVT 76.5% to 95.2%, SLVT 1.4% to 0.6%, leakage 0.0114 to 0.0064 mW at TT and 0.1036 to 0.0627 mW at SS; setup +12.08 to +12.11 ps at SS, hold +10.97 to +12.71 ps at FF, +14.88 to +18.58 ps at TT, +26.17 to +32.72 ps at SS (``reports/vt_summary.txt``).
2. ``make signoff-tile SIGNOFF_CORES=4`` (tile-signoff-4, signoff 1.6d): SIGNOFF PASS, 28 checks passed, 27 minutes. Setup +12.1 ps at SS, hold +12.7 ps at FF, 9.729 mW at TT in the bench's workload (clock tree 2.640 mW, leakage 0.0069 mW), IR drop 0.129% on VDD, port registers within 16.2 ps of their mean, clock slew 39.0 ps at TT, DRC 0 violations. The benches of commit f98ded3, which share their case readers through include files, passed bench, coverage, gatesim and mutants in this run.

.. list-table:: Wall time and peak memory by stage (``python3 scripts/stage_times.py build proj_tile proj_top``)
   :header-rows: 1

   * - Stage
     - Tile, s
     - Tile, GB
     - Top, s
     - Top, GB
   * - synth, floorplan, scan, pdn
     - 50, 32, 1, 17
     - 0.3, 1.1, 0.1, 0.3
     - 33, 48, 1, 314
     - 0.2, 1.0, 0.1, 2.2
   * - place, stitch
     - 265, 1
     - 1.3, 0.1
     - 476
     - 3.0
   * - cts, grt
     - 335, 962
     - 1.5, 1.9
     - 305, 763
     - 1.4, 2.8
   * - route
     - 3,886
     - 17.1
     - 3,794 (12 threads)
     - 15.0
   * - vt, final, gds
     - 595, 246, 13
     - 3.2, 2.6, 0.5
     - 220, 689, 47
     - 2.0, 5.6, 1.8
   * - views (LEF, SS, TT, FF)
     - 8, 62, 59, 58
     - 0.9 at most
     - 
     - 
   * - whole level
     - 6,590 (1 h 50 min)
     - 
     - 6,690 (1 h 52 min)
     - 

The tile's sign-off (27 minutes on 4 cores) ran beside the top's build. The top's detailed route took 61.6 minutes on 12 threads: 5,417 violations after the first pass (23.7 minutes), then 537, 276, 4 and 0.

Top clock tree: the port registers' branch (scratch runs, top-route-3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Scratch runs of the top's clock-tree and global-route stages, on views of the tile written from its clock-tree database (estimates), judged each change before the top was built. Their figures are on global routes.

1. The lane branch was built by the tree builder along the west edge on M5, whose wires shrink less from SS to FF than cells: the lanes drifted 24 ps against the bus-stage registers from SS to FF (top-grt-8), and their inputs failed hold at FF by 30.5 ps (top-signoff-2). On a balanced binary tree of buffers of their own (bisection, 16 leaves), the lanes' delay lies in cells, like the register tree's pads: aligned to the tiles' flops as before, they stood 67, 67 and 66 ps before the mean of all registers at SS, TT and FF, a constant offset, so they track that mean (first scratch run).
2. The reference of the track inputs' budgets and of sign-off's port skew is the mean of all the top's registers (the port-budget procedure that the SDC sources from sign-off), not the tiles' flops. The root gates' tree leaves the tiles 94 ps before the bus-stage registers at SS and 42 ps at FF before the root's alignment (top-route-3's global route), so the two references differ by corner. The lanes are now aligned to that mean less 15 ps.
3. The tree stage measured a delay buffer as the first pad at the root, which drives the whole tree: 48.4 ps at SS, where a buffer inside a chain takes about 28 ps. The lanes, aligned by that figure, stood 150 ps early after the tree stage; the chains' own figure (measured after the siblings' pads) and a second round of alignment bring them within a buffer.
4. The SRAMs are hung beside the nearest leaf buffer of the register tree. A column register's buffer counted as such a leaf: two SRAMs hung ahead of that buffer's pads were clocked about 300 ps before the register tree at SS, and the reset's paths into them missed setup by 31.4 ps. Column and lane buffers no longer count.
5. The reset synchroniser's first flop stood 64.0 ps after the registers' mean at FF, and a top chain's end 48.7 ps before it at SS (top-signoff-2): both are port registers, and join the lanes' branch with the error flags and the chains' other ends (230 registers).
6. On top-route-3's global routes the lanes' latest leaf, which reaches the error flags at x = 80 um and a chain's end at x = 131 um, stood 62 ps after the registers' mean at SS (``u_evt_ctrl.window_q[15]_reg``, 1,127.1 ps against 1,065.7 ps), over the 47 ps of sign-off's port skew. Padding the earlier leaves to the latest (commit 31a7aca, after top-route-3) cut the lanes' spread at SS from 58 ps to 36 ps in a scratch run.

Routed top (top-route-3)
~~~~~~~~~~~~~~~~~~~~~~~~

``make top-gds TOP_ECO=0`` on the flow of commit e5cec9f, around tile-route-4's views, LEF and GDS. Figures from the flow's own reports unless a line names another run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Global route (``reports/grt_*.txt``)
     - overflow 0; 475.5 mm of wire; setup +8.5 ps at SS; hold met within the 10 ps margin at every corner (+10.0 ps at FF), 22 hold buffers
   * - Detailed route
     - 0 violations after 5 passes, 61.6 minutes on 12 threads, peak 15.0 GB
   * - Vt step (``reports/vt_summary.txt``)
     - RVT 69.9% to 98.9%, LVT 29.6% to 1.0%, SLVT 0.5% to 0.1% of 18,352 cells; leakage 1.040 to 1.034 mW at TT and 1.119 to 1.068 mW at SS; setup -3.09 to -3.01 ps at SS, hold -45.78 to -32.34 ps at SS, -38.30 to -31.36 ps at TT, -37.46 ps at FF unchanged
   * - Setup at SS, extracted (``reports/final_summary.txt``)
     - -3.0 ps, TNS -40.5 ps: lane input registers into the SRAMs' address pins and lane-projection paths of 41 to 42 cells
   * - Hold, extracted (``reports/final_clock.txt``)
     - -37.5 ps at FF (TNS -521.8 ps), -31.4 ps at TT, -32.3 ps at SS. Worst at FF: ``u_bus_pipe.g_tile[4].g_b1.mask_b0_q_reg`` into the column register ``u_bus_pipe.g_tile[4].g_b1.sof_q_reg``, then ``window_b0_q`` into another column's ``eof_q``, then lane slots into ``u_tile_1`` (-20.3 ps)
   * - Track inputs, extracted
     - hold +1.3 ps at FF (``trk0_data[61]``), setup +64.6 ps at SS: the input class of top-route-2 (-30.5 ps at FF) is gone
   * - Cells
     - 18,352 (5,935 taps and 1,807,963 fill cells apart)

Checks across the hierarchy on top-route-3 (``HIER_TOP_SOURCE=flow``, tile-signoff-4's netlist and parasitics in the sixteen instances, 443,240 leaf cells):

1. Flat timing (``make flat-timing``): func SS setup -117.2 ps on 107 endpoints (TNS -2,200 ps), all bus paths into the tiles; hold -32.3 ps at SS and -37.5 ps at FF (94 endpoints, TNS -999.7 ps); bus into tiles -33.0 ps of hold at FF; reset, links and scan across the tile boundary pass in both modes. Shift: setup +409.1 ps at SS and +439.2 ps at FF, hold as func. 885 s a session.
2. The flat setup miss is a fault of the tile's timing view. The worst path, ``u_bus_pipe.g_lane[1].slot_q[9]_reg`` into ``u_tile_15/u_tile_in.data_q[73]_reg``, reaches the tile pin with 140.6 ps of slew from a BUFx5 that drives four tiles' pins (54 fF); inside the tile the hold buffer between the pin and its port buffer (``hold4084``, HB4xp67, put there by the tile's own hold repair) then takes 321.7 ps at SS. The tile's view gives its setup and hold at the pin as scalars (``setup_rising`` -66.0 ps for ``bus_data[73]``), computed with the tile SDC's BUFx2 driver, so the top's own timing does not see the slow edge. Fixes to take: a transition limit at the tiles' bus pins in the top, which the tile's SDC assumes as its input transition, and the tile's hold delay after its port buffers rather than at the pins.
3. Clock report (``make clock-report``): the port registers (the lanes and the tiles' link registers) lie within 44.5 / 32.6 / 41.6 ps of their mean at SS / TT / FF: PASS. The bus and tile registers lie up to 107.5 / 87.4 / 77.6 ps from it: FAIL. On extracted wires the top's bus-stage registers (mean 926.2 / 660.3 / 505.3 ps) stand 68.8 / 58.6 / 53.4 ps before the tiles' flops (995.0 / 718.9 / 558.7 ps), where global routing had them 7.1 / 15.7 / 20.7 ps after: global routing's estimate overstated the register tree's wires more than the root gates' tree's. That step is the hold class at the top (bus into column registers and tiles) and the flat hold.

ECO on the routed top (top-eco-2, stopped)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/top/rcx.tcl`` and ``flow/top/eco.tcl`` on a copy of top-route-3's routed database, outside make, 6 threads, beside the top's sign-off and flat timing. rcx took 60 s. On the extracted wires repair_design fixed 19 slew violations (2 cells resized, 5 buffers on 18 nets), setup repair resized 4 cells, and hold repair found 155 endpoints and inserted 6 hold buffers (RSZ-0064): the bus-to-column and bus-to-tile hold misses have no room in setup at SS, since the same clock step makes them short at FF and long at SS. 115 cells changed and 228 nets lost their wires. The detailed route had reached 30% of its first pass (201 violations, 10 minutes) when the kernel stopped it for memory (15.8 GB, with sign-off and two flat sessions beside it). It wrote no database. The class needs the clock moved on extracted wires, not hold buffers.

Sign-off of the top (top-signoff-3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff-top SIGNOFF_CORES=10`` (signoff 1.6d) on top-route-3 with tile-route-4's views, sign-off configuration of commit 235d91e (unchanged since; the pending rows were rewritten while it ran), started at 14:20 beside flat timing, the power ratio and top-eco-2.

.. list-table::
   :header-rows: 1

   * - Group
     - Result (seconds into the run)
   * - lock, design, size, structure, bench, coverage, equiv, rtl, gatesim, mutants, placement, crossings, lvs
     - pass (lvs at 1,882 s)
   * - electrical
     - fails on one pin at SS in func and shift: ``place8989/Y`` 320.5 ps against 320 ps (2,477 s)
   * - slack
     - setup -3.0 ps at SS on 27 of 9,381 endpoints (lane input registers into the SRAMs' address and write-data pins); hold -32.3 ps at SS on 5, -31.4 ps at TT on 5, -37.5 ps at FF on 80 endpoints, in func and shift: ``window_b0_q`` and ``mask_b0_q`` of the bus stages into the column registers' ``sof_q`` and ``eof_q`` (2,477 s)
   * - parasitics, corners, exceptions, constrained, sdc, grid, power, ir, macros, routing
     - pass; static IR drop 1.53% (10.7 mV) on VDD and 1.18% (8.29 mV) on VSS with the bumps as sources (4,997 s); routing at 6,000 s
   * - clocks
     - open (rows in signoff/pending): port skew 96.1 ps at SS on 58 of 229 port registers and 59.0 ps at TT on 10, against 47.05 ps, ``u_evt_ctrl.window_q[15]_reg`` at 1,039 ps against a mean of 942.5 ps; FF passes. Clock slew 88.9 ps at TT on 22 of 2,474 pins against 60 ps, ``g_lane[1].u_lane_proj.valid_s4_q_reg``
   * - drc
     - pass (6,451 s): the top's DRC is judged for the first time, and passes
   * - levels
     - fails only on the stale pending row of top-route-1 ("nothing fails under the pending row proj_top:levels: remove the row"); the row is removed, so the tile's GDS and views inside the top now match its sign-off
   * - goals, faults
     - pass (17 faults)
   * - verdict
     - SIGNOFF FAIL proj_top: 26 passed; failed slack, electrical, levels; open clocks. About 110 minutes in all; 15 figures written to runs/signoff.csv

The port skew is the same cause as the hold class: the port registers' branch, made of cells, was aligned on global routes, and on extracted wires the register tree, which sets the registers' mean, came 53 to 69 ps earlier against cells. The latest lane leaf (the error flags and a chain's end) adds its 62 ps of global route on top. Aligning the tree on extracted wires, as a clock ECO after routing, is the step that both classes need.

Other checks on top-route-3
~~~~~~~~~~~~~~~~~~~~~~~~~~~

1. Scan flush on the final databases (``make scan-flush-top SCAN_STAGE=6_final``): all 34 chains pass, the tiles' 32 of 1,459 flops through the top's ports and the top's two of 1,237, each coming out inverted after as many cycles as it holds flops; all 2,474 of the top's scan flops lie on one chain (549 s). The tile's two chains pass on tile-route-4's final database (56 s).
2. Idle power (``make power-ratio``): 8.827 mW idle over 57.085 mW full load at TT is 15.5%, against 15%: FAIL. The top's own cells idle at 3.839 mW, 45.4% of their 8.459 mW at full load, and their clock tree at 2.888 mW, 83.3% of its 3.465 mW; on the first full pass they were 2.122 of 2.685 mW (14.4% in all). The rise is the top's clock tree: the lane branch's own tree and its chain of about 20 delay buffers, and the register tree's 209 delay buffers, all BUFx8, where a buffer inside a chain drives only the next one. Smaller buffers inside the chains, with BUFx8 kept where a chain drives a leaf, are the next step. Leakage with the default activity at SS: 1.0552 mW (top 0.0357, tiles 1.0195). The run took 2,275 s at TT.

Clock ECO on extracted wires (top-eco-3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's clock was aligned on global routes, and the extracted wires moved it (section Routed top (top-route-3)). The ECO stage now corrects the tree where the extracted wires put it, then repairs slew, setup and hold on those wires, and routes the changed nets again; it runs in two rounds, since each round's detailed route moves the wires that its repairs were timed on. Both rounds ran through make on top-route-3's routed database (``make top-eco``, flow of commit 97d1644; ``make -o top-eco top-eco2``, flow of commit 8d54f5e), 8 threads for the stages and 12 for detailed routing.

What the extracted wires showed, before the first round (``reports/eco_balance_routed.txt``, and probes of the same database):

1. The register tree stood 45.7 / 46.6 / 47.3 ps before the tiles' flops at SS / TT / FF: a constant step, so wire and not cells, which padding with buffers (33.5 / 23.6 / 17.6 ps each at SS / TT / FF) cannot match at every corner. Moving the register tree later would have cost the bus paths into the tiles their setup at SS (+6.3 ps at ``u_tile_15/bus_data[73]``). The ECO leaves the step and repairs the hold paths across it instead, where setup has room (up to 600 ps on the tiles' static bus fields).
2. The lane input registers stood 28 to 99 ps after the registers' mean at SS, against the 47 ps that sign-off allows: all of them 40 ps late, since the mean fell with the register tree, and the flops of one leaf, ``lane_tree_29``, 15 flops from x = 29 to 131 um on one wire, up to 99.5 ps late.
3. The clock pins over the slew limit sat on leaves of 26 to 101 um with BUFx12 drivers (up to 95.3 ps at SS), some with the tree builder's dummy loads among their flops; no stronger cell exists.
4. Swapping the BUFx8 inside the delay chains for smaller cells, the cure for the idle ratio, changes every chain's delay: BUFx4 made the registers 21 ps later at SS, BUFx2 45 ps earlier (scratch probes). It needs the tree stage's balance and is left to the next rebuild of the top.

First round (``make top-eco``, 4,083 s, peak 19.0 GB):

1. Clock: 11 leaves split into 30 buffers, each group of neighbouring flops on a buffer of the leaf's cell at its middle; the lane branch one delay buffer shorter (its median stood 52.2 / 30.2 / 16.6 ps after the registers' mean less the 15 ps lead; two buffers, 67 ps at SS, would have taken the track inputs' setup).
2. Repairs on the extracted wires: 19 slew violations (2 cells resized, 5 buffers); no setup violation; hold at 175 endpoints, 141 hold buffers, no endpoint left (no RSZ-0064, where top-eco-2 placed 6 of 155).
3. 178 cells new or resized, 332 nets rerouted. Detailed route 63.2 minutes: 1,086 violations after the first pass, 447, 445, then 0.
4. After, extracted: setup +4.6 ps at SS; hold +3.9 ps at FF, +1.6 ps at TT, -1.8 ps at SS on one lane input (``g_lane[0].u_lane_in.data_q[61]_reg``). The lanes stood -0.6 to +54.3 ps about the registers' mean at SS: the 28 flops below ``lane_tree_27`` came 43 to 54 ps late, the others -1 to +15 ps. No register clock pin over 50 ps of slew at SS.

Second round (``make -o top-eco top-eco2``, the first round's stamp belonging to commit 97d1644's script):

1. The database's global routes were those of the last full global route, since the router's updates of a round's nets are not saved (DRT-0245). The first try of the round stopped in its setup repair on a net whose route reached one of its two pins (RSZ-0074); a fresh global route did not mend it, nor did keeping the net and its cells out of the repair. The round now leaves a repair that is not required when it stops so, with the reason in ``reports/eco2_nets.txt``: the setup repair, whose path had +4.6 ps against the 5 ps margin.
2. Clock: ``lane_tree_27``, whose flops came 35.0 ps after the lanes' median at SS, takes its clock from ``lane_tree_15``'s net and skips ``lane_tree_23`` (41.3 ps at SS). Lane median 16.7 / 5.4 ps after the mean less the lead at SS / TT, 1.8 ps before it at FF: no buffer moved.
3. Repairs: 14 slew violations (1 cell resized); hold at 11 endpoints, 9 hold buffers; no delay cell at a load pin was needed in either round. 11 cells new or resized, 24 nets rerouted. Detailed route 61.2 minutes: 357 violations after the first pass, 310, 310, then 0; peak 19.0 GB; the round took 3,950 s.
4. After, extracted (``reports/eco2_summary.txt``, ``eco2_balance.txt``): setup +4.2 ps at SS; hold +4.4 ps at FF, +5.6 ps at SS, +12.1 ps at TT. The lanes lie -0.5 to +19.5 ps about the registers' mean at SS, -11.6 to +2.9 ps at TT and -18.6 to -7.2 ps at FF, where the first round left them up to 54.3 ps late. The bus-stage registers still stand 46 ps before the tiles' flops at every corner; their paths into the tiles and the column registers meet hold through the rounds' hold buffers.

The detailed router sweeps the whole die in its first two passes whatever the ECO changed: 28 and 25 minutes for the first round's 332 nets, about as long for the second round's 24. An ECO round costs about 70 minutes for that reason.

The Vt step after the second round moved 32 cells (RVT 70.2% to 70.4%, SLVT 0.5% to 0.4%), where on top-route-3 it moved 5,345. With the worst setup slack now positive (+4.16 ps at SS), each of its first two rounds chose the same 5,463 cells, found setup, hold at FF and a slew beyond their bounds, took the whole round back, and chose the same cells again. The mix still meets its limits (SLVT at most 25%, RVT at least 35%), and the top's own cells leak little beside the tiles; a round that follows a whole take-back with a smaller choice is for the next rebuild, since flow/scripts/vt_recover.tcl is also a stage input of the signed-off tile.

Tile with its bus inputs timed at the top's edge (scratch run tile-scratch-t1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flat setup miss into the tiles (section Routed top (top-route-3), item 2) has its fix tried on a copy of the tile flow, outside the build folder (4 threads, make with ``LEVEL_BUILD``, ``SDC_FILE`` and ``LEVEL_DIR`` pointing to the copies): the tile's SDC times the bus inputs with a 150 ps edge for setup (the top gives them 140.6 ps at SS from repeaters shared by four tiles) and with BUFx2's edge for hold, and the nets from the bus pins to their port buffers are kept out of the repairs, so that the tile's hold delay lands after its port buffers. It was committed and then taken back (item 4).

1. The tree stage inserted 1,354 hold buffers (1,047 in tile-route-4): the delay now sits on each port buffer's branches rather than once at the pin.
2. Final, extracted: setup +17.0 ps at SS (+12.1 in tile-route-4), hold +12.7 ps at FF, +29.7 at SS, +18.2 at TT; 26,559 cells.
3. A bus input's path now runs pin, port buffer (BUFx2), hold buffer (HB4xp67), flop; the hold buffer no longer sees the top's slow edge.
4. Commit 4609511 put the SDC change and the step (flow/tile/pre_global_place.tcl) into the tile flow. The CI dry run of that commit failed at ``signoff run signoff/proj_tile.toml --early``. Its sdc check wants ``set_driving_cell`` at both min and max on every input ("bus_cfg, bus_data[0], bus_data[100] and 249 more: no set_driving_cell for both edges, min and max"), and ``set_input_transition -max`` does not count. The next commit took both changes back. The next attempt keeps a driving cell at both edges and picks, for max, a cell and input edge that give the top's 140 to 150 ps at the pin.

Checks across the hierarchy on top-eco-3 (``HIER_SOURCE=flow``: top-eco-3's final netlist and parasitics with tile-route-4's in the sixteen instances, 443,413 leaf cells):

1. Flat timing (``make flat-timing``): func SS setup -40.7 ps on 72 endpoints (TNS -534.3 ps; was -117.2 on top-route-3), the bus into the tiles -39.8 ps; func FF hold -6.2 ps on 12 endpoints (TNS -27.1 ps; was -37.5), all on the bus into the tiles, where the top's own timing against the tile's view reads +4.4 ps; SS hold +5.6 ps. Shift: setup +415.0 ps at SS and +441.1 ps at FF, hold as func. About 15 minutes a session.
2. The same top with the scratch tile of section Tile with its bus inputs timed at the top's edge (tile-scratch-t1): the bus into the tiles passes setup at SS, +41.9 ps (was -39.8 ps with tile-route-4), and misses hold at FF by 19.4 ps, since the top's hold repair was timed against tile-route-4's views; a top rebuilt around the new tile's views repairs against its pins. The worst flat setup, -42.3 ps at SS on 87 endpoints, is then the track inputs into the lane registers: flat, the SDC's port budgets count from the mean of all registers, the tiles' flops among them (the reference register is a tile flop at 1,059 ps at SS), where the top's own SDC and sign-off count from the top's registers (997 ps). The top's registers stand 46 ps before the tiles' flops at every corner, so the lanes, aligned to the top's mean, are 42 to 62 ps early against the flat mean.
3. Clock report (``make clock-report``): port registers (the lanes and the tiles' link registers) within 41.9 ps of their mean at SS (pass), 48.6 ps at TT and 54.1 ps at FF (fail; 44.5 / 32.6 / 41.6 ps on top-route-3); bus and tile registers up to 101.2 / 83.2 / 74.4 ps from it (fail). The lanes now sit on the top's registers' mean, which sign-off's port skew asks for, and the tiles' link registers 46 ps later: the same step as item 2.
4. Four-state check on the final netlists (``make xprop-top-netlist``, 443,413 cells flat): PASS, 650 cycles judged, 143.0 s of simulation; see doc/integration.rst, section Four-state check on the netlists.
5. Idle power (``make power-ratio``): 8.890 mW idle over 57.218 mW full load at TT is 15.5%, against 15%: FAIL, as on top-route-3 (8.827 of 57.085 mW). The top's clock tree idles at 2.936 mW (2.888 on top-route-3): the ECO's 30 split leaf buffers and 150 hold buffers added little, and the delay chains of BUFx8 remain the cause. Leakage with the default activity at SS: 1.1024 mW (1.0552 mW on top-route-3, whose Vt step moved 5,345 of the top's cells to RVT where this one moved 32). 1,756 s at TT.
6. Scan flush and IR sum: see section Sign-off of the top (top-signoff-4).

One cause stands behind items 2 and 3 and the clock report's table: the register tree's wires, against the root gates' tree's, put the top's registers 45.7 / 46.6 / 47.3 ps before the tiles' flops at SS / TT / FF on extracted wires, a step of wire that delay buffers cannot match at every corner. The next rebuild of the top is to take it at the tree: the bus-stage and lane registers balanced against the tiles on a trunk of the root gates' tree's kind (repeated wire), or the register tree's upper levels routed and estimated on the same layers as the root gates' tree, with the new tile's views read from the start.

Sign-off of the top (top-signoff-4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff-top SIGNOFF_CORES=10`` (signoff 1.6d) on top-eco-3 with tile-route-4's views, sign-off configuration of commit 8d54f5e (no pending row), started at 21:08 beside flat timing, the clock report, the power ratio, the top's netlist four-state check and, from 21:20 to 21:51, the tile's sign-off run tile-signoff-5.

.. list-table::
   :header-rows: 1

   * - Group
     - Result (seconds into the run)
   * - lock, design, size, bench, coverage, structure, equiv, rtl, gatesim, mutants, placement, crossings
     - pass (mutants at 856 s, crossings at 973 s)
   * - power, lvs, grid
     - pass: 56.51 mW on the workload at TT (1,895 s); LVS at 2,309 s
   * - parasitics, electrical, slack, corners
     - pass (2,922 s): setup +4.16 ps at SS (``g_lane[1].u_lane_proj.eta_entry_s3_q[0]_reg`` into ``eta_off_s4_q[11]_reg``), hold +5.58 ps at SS, +4.41 ps at FF; worst signal slew 288.6 ps at SS against 320 ps
   * - macros, ir
     - pass: static IR drop 1.53% (10.7 mV) on VDD and 1.18% (8.27 mV) on VSS (4,543 s)
   * - clocks, exceptions, constrained, sdc
     - pass (4,712 s): port skew 19.9 / 15.7 / 17.6 ps at SS / TT / FF against 47.05 ps, 0 of 229 port registers over; clock slew 40.7 ps at TT against 60 ps, 0 of 2,474 pins over
   * - routing, drc
     - pass (5,472 s and 5,660 s)
   * - levels
     - fails: "proj_tile: no run of its own has judged this GDS". The tile's sign-off run tile-signoff-5 wrote build/signoff/proj_tile from 21:20 to 21:51, inside this run. ``signoff run signoff/proj_top.toml --only levels`` afterwards, with nothing beside it, passes (1 of 1, 47 s), also with the tile's SDC of the head of main in the working copy (44 s)
   * - goals, faults
     - pass (17 faults)
   * - verdict
     - SIGNOFF FAIL proj_top: 29 passed; failed levels. About 95 minutes

A sign-off run of one level must not share the machine's build/signoff folders with a run of the other: the top's levels reads the tile's.
