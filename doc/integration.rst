Integration notes
=================

The projector is one hard block, ``proj_top``, that holds sixteen instances of the hardened region tile ``proj_tile``, eight map SRAMs and the spine logic. It has one clock, one reset and no analog pins. Its ports, formats and framing are given in the Interface, and its floorplan, clocking and power grid in the Specification. These notes give what you need to place the block in the correlator ASIC.

Each figure names the run that produced it and its corner. The notes describe the build of commit 6dbc1e8 (run record The clock at SS on every gated branch): tile-route-10, signed off in tile-signoff-14, and top-route-19, built through make around tile-route-10's views, LEF and GDS, after three ECO rounds on its extracted wires, a hold stage and the Vt step, and signed off in top-signoff-17. Every figure comes from that build. The map SRAMs have a typical view only, so every figure that rests on them is an estimate and says so.

Views
-----

``make handoff`` collects the views of both levels from their final databases into ``build/handoff/proj_tile/`` and ``build/handoff/proj_top/``. It builds nothing of the flow, so run ``make LEVEL=proj_tile gds views``, ``make top-gds``, ``make signoff`` and ``make power-ratio`` first. The target fails if a source is missing, or if the sign-off run or the flat power reports read another netlist than the one handed off.

- ``LEVEL.gds``: layout. The top's holds the tile's layout in each instance. The kit has no layout of the SRAM, so its cells are empty.
- ``LEVEL.lef``: abstract with the outline, signal pins, supply pins and every layer that the level uses blocked over the whole outline.
- ``LEVEL_ss.lib``, ``_tt.lib``, ``_ff.lib``: timing model of the final layout with extracted parasitics and the built clock tree, without a driving cell on ``clk``.
- ``LEVEL.v``: final netlist without fill and taps. The top's instantiates ``proj_tile`` and ``fakeram7_256x32``.
- ``LEVEL_ss.spef``, ``_tt.spef``, ``_ff.spef``: parasitics of the final layout. The kit has one set of extraction rules, so the three files are the same.
- ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``: constraints of each mode as the timer holds them on the final layout, in ps and fF.
- ``LEVEL.vt_mix.txt``, ``LEVEL.power_full_load_TT.tsv``, ``proj_top.flat_power_*.txt``: cells by Vt flavour, sign-off power of each instance at TT over the full-load window of the workload run, and the flat power of the top with its tiles at SS and TT over each window.
- ``MANIFEST.txt``: the sha256 of every file, so that ``sha256sum -c MANIFEST.txt`` checks a copy.

Read each SDC with the level's netlist and SPEF. The port budgets name one register of the block as their reference pin (section Port budgets), so they do not apply to the Liberty view alone. The map SRAMs have a typical view only. Timing through them is derated by 10% instead of 5% at every corner, and every slack of a path into or out of an SRAM is an estimate. No port path passes through an SRAM, since every input meets a register at the pin and every link leaves a register through a port buffer only (Specification, section Pipeline and latency).

Outline and floorplan
---------------------

=============  ===================================  ==========================================  =============
Level          Outline                              Core                                        Run
=============  ===================================  ==========================================  =============
``proj_tile``  80.244 x 80.730 um (6,478.1 um2)     78.084 x 78.570 um, 1.08 um inside          tile-route-10
``proj_top``   732.132 x 248.400 um (181,862 um2)   (1.080, 1.080) to (731.052, 247.320) um     top-route-19
=============  ===================================  ==========================================  =============

The die area is held to 182,000 um2 by the top's sign-off limits. Coordinates below are from the die's lower left corner (top-route-19, ``reports/floorplan.txt``).

1. Tiles 0 to 7 form the north row, placed R0 at y = 155.250 to 235.980 um. Tiles 8 to 15 form the south row, placed MX at y = 12.420 to 93.150 um. Tiles T and T + 8 share column T, and the columns start at x = 12.528, 103.680, 194.832, 285.552, 376.704, 467.856, 559.008 and 649.728 um.
2. The channels between tiles are 10.476 to 10.908 um wide, against 12 um (Requirements, item 5). Each tile row stands 1.08 um from the spine.
3. The spine's rows run from y = 94.230 to 154.170 um. Its west end holds four lane groups of 58.260 um (x = 11.340 to 244.380 um), each with its phi and eta SRAM (8.360 x 42.000 um) back to back at y = 103.680 to 145.680 um.
4. Powered port-buffer bands 10.26 um deep run along the north, south and west edges.

The tile routes on M1 to M5, and its LEF blocks M1 to M5 (tile-route-10). The top routes signals on M2 to M7 and its clock on M5 to M7. M8 and M9 carry only the power mesh. The top uses every layer from M1 to M9, so its LEF blocks them all and you route over the block on no layer.

Pins
----

Top pins lie on the layer whose direction crosses their edge: M4 on the west edge and M5 on the north and south edges. Each pin is 0.3 um long and as wide as its layer's wire, with a pitch of at least 0.192 um. The east edge has no pins. The figures are those of top-route-19's final database and ``flow/top/pins.tcl``.

.. list-table::
   :header-rows: 1
   :widths: 10 8 8 74

   * - Edge
     - Layer
     - Pins
     - Order
   * - west
     - M4
     - 279
     - From north to south over the spine's rows (y = 154.044 to 94.332 um): lane 0, lane 1, ``rst_n``, ``scan_en``, ``scan_in[32]``, ``scan_in[33]``, ``scan_out[32]``, ``clk`` (y = 124.188 um), ``scan_out[33]``, ``stat_err[0]`` to ``[3]``, lane 2, lane 3. Each lane is ``trkL_valid``, ``trkL_sof``, ``trkL_eof`` and ``trkL_data[0]`` to ``[63]``, north to south.
   * - north
     - M5
     - 568
     - For each tile T = 0 to 7, within its column and from west to east: ``scan_in[2T]``, ``scan_in[2T+1]``, ``lnkT_valid``, ``lnkT_sof``, ``lnkT_eof``, ``lnkT_data[0]`` to ``[63]``, ``scan_out[2T]``, ``scan_out[2T+1]``. Each port takes the free track nearest the tile pin it serves, from x = 18.684 to 724.284 um.
   * - south
     - M5
     - 568
     - The same for tiles 8 to 15, at the same x as for tile T - 8.

The supply pins are M9 straps 1.6 um wide over the core's height. ``VDD`` has three straps 5.6 um apart under each bump column x = 25 + 50k um (k = 0 to 14, 45 straps), and ``VSS`` under each column x = 50 + 50k um (k = 0 to 13, 42 straps). Every tile pin is on M5, 0.024 x 0.3 um (tile-route-10 LEF, ``flow/tile/pins.tcl``), and the tile's south edge faces the spine in both rows.

.. list-table::
   :header-rows: 1
   :widths: 16 8 76

   * - Tile edge
     - Pins
     - Order, from west to east in R0
   * - south (spine)
     - 270
     - ``bus_data[0]`` to ``[127]`` from x = 1.212 um, ``bus_valid[0]`` to ``[3]``, ``bus_sof``, ``bus_eof``, ``clk`` at the middle (x = 40.140 um), ``bus_cfg``, ``tile_id[0]`` to ``[3]``, ``rst_n``, ``scan_en``, ``bus_data[128]`` to ``[255]`` up to x = 79.068 um
   * - north (outer)
     - 71
     - ``scan_in[0]`` (x = 6.156 um), ``scan_in[1]``, ``lnk_valid`` (x = 21.036 um), ``lnk_sof``, ``lnk_eof``, ``lnk_data[0]`` to ``[63]`` (x = 22.476 to 58.908 um), ``scan_out[0]``, ``scan_out[1]`` (x = 74.556 um)

The tile's supply pins are 26 pairs of ``VDD`` and ``VSS`` straps on M5, 0.12 um wide, one pair every 2.976 um. The top joins them with M6 straps over each tile (Specification, section Power grid and IR drop).

Clock and reset
---------------

``clk`` is the only clock. It runs at 941 ps in ``func`` and 10 ns in ``shift`` (Interface, section Ports of proj_top). Sign-off takes 28 ps of setup uncertainty and 8 ps of hold uncertainty at the pin, and the ASIC's jitter and skew at the pin must stay within them.

The insertion delay from a clock pin to the registers behind it is given below in ps, for the rising edge. The tile's figures are the values of its timing views' ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, which the top's timer adds behind each tile's ``clk`` pin. The top's figures are least, mean and largest from ``make clock-report``, which times the top with its sixteen tiles flat.

.. list-table::
   :header-rows: 1
   :widths: 34 20 20 20 6

   * - From pin to registers
     - SS
     - TT
     - FF
     - Run
   * - tile ``clk`` to the tile's flops
     - 270.4 / 325.3
     - 199.7 / 239.1
     - 150.5 / 181.4
     - tile-route-10
   * - top ``clk`` to the top's own registers
     - 972.0 / 1,120.1 / 1,188.1
     - 698.3 / 797.4 / 848.7
     - 536.5 / 608.5 / 659.7
     - top-route-19
   * - top ``clk`` to the port registers (lane input registers and the tiles' link registers)
     - 1,121.9 / 1,135.8 / 1,160.7
     - 784.5 / 812.3 / 831.0
     - 586.9 / 624.9 / 645.6
     - top-route-19
   * - top ``clk`` to the flops of the sixteen tiles
     - 1,105.4 / 1,137.2 / 1,169.0
     - 792.6 / 817.2 / 842.3
     - 611.5 / 631.6 / 652.6
     - top-route-19
   * - farthest port register; farthest bus-stage or tile register, from the port registers' mean (limit 47 ps)
     - 24.8; 33.2
     - 27.8; 33.1
     - 38.0; 33.5
     - top-route-19

Sign-off puts the mean clock arrival at the tile's 485 port registers at 334.2 ps at SS, 232.3 ps at TT and 174.2 ps at FF, with the SDC's ``BUFx2_ASAP7_75t_R`` driving ``clk``. The port registers lie within 18.5, 14.3 and 11.6 ps of that mean, against 47 ps, and the tile's clock slew is 44.1 ps at TT, against 60 ps (tile-signoff-14).

``rst_n`` is active low and asynchronous at the pin. The block synchronises it with two flops and resets itself synchronously, so ``clk`` must run while ``rst_n`` is low. Hold ``rst_n`` low for at least two cycles of ``clk``, since a shorter pulse can be missed by the synchroniser. The block takes words from the second cycle after ``rst_n`` rises (Interface, section Reset). A reset drops any list that a link is sending, and that list ends without ``lnk_eof``.

Port budgets
------------

Every budget counts from the clock edge as it reaches the block's own registers, not from the edge at the ``clk`` pin. The SDC names the register nearest the mean arrival as the reference pin of every input and output delay. Your clock tree must therefore bring the edge to ``clk`` earlier by the mean insertion delay of the top's own registers (section Clock and reset), so that the registers that drive and receive the block's ports see the edge with the block's registers.

=========================================  ======================  ======================  ==============================
Ports                                      ``func``, max / min     ``shift``, max / min    Driver or load
=========================================  ======================  ======================  ==============================
``trkL_*``, ``scan_in``                    input 470 / 0 ps        input 3000 / 0 ps       ``BUFx2_ASAP7_75t_R``
``lnkT_*``, ``stat_err``, ``scan_out``     output 420 / 0 ps       output 3000 / 0 ps      5 fF
``scan_en``                                held at 0               held at 1               ``BUFx2_ASAP7_75t_R``
``rst_n``                                  bound 470 ps            bound 470 ps            ``BUFx2_ASAP7_75t_R``
``clk``                                    clock                   clock                   ``BUFx2_ASAP7_75t_R`` (SDC only)
=========================================  ======================  ======================  ==============================

``rst_n`` is bounded at 470 ps to its synchroniser, with no input delay and no hold check. The timing views have no driving cell on ``clk``. The 470 ps input delay leaves room for the deserializers at the die edge, and the 420 ps output delay for the receivers of the region links (Requirements, item 5). In ``func`` the SDC cuts setup from ``scan_in``, since no scan flop takes its scan input there. Inside the block the tile's own SDC gives its bus inputs 525 ps and its link outputs 580 ps in ``func`` and 4000 ps in ``shift``. The derivation of each budget is in the Constraints (sections Top ports and Tile port budgets).

.. list-table::
   :header-rows: 1
   :widths: 34 28 28 10

   * - Crossing
     - Setup slack, SS
     - Hold slack, FF
     - Run
   * - track inputs into the lane input registers, and every top path
     - +5.38 ps (top's worst, inside lane 0)
     - +5.28 ps (top's worst)
     - top-signoff-17
   * - tiles' links to the ``lnkT`` ports, flat
     - +181.4 ps
     - +65.3 ps
     - top-route-19
   * - ``stat_err`` and ``scan_out``
     - +155.2 ps (``stat_err[0]``)
     - met
     - top-signoff-17
   * - bus and reset into the tiles, flat
     - bus +10.1 ps, reset +26.1 ps
     - bus +9.2 ps, reset +17.0 ps
     - top-route-19
   * - the tile alone, its outputs
     - +69.5 ps, to ``lnk_data[0]``
     - +58.8 ps, to ``lnk_data[28]``
     - tile-signoff-14
   * - the tile alone, every path
     - +7.6 ps, ``u_presort`` to ``u_out_buf``
     - +10.4 ps, ``bus_data[25]`` into ``u_tile_in``; +16.1 ps at TT, +29.4 ps at SS
     - tile-signoff-14

Configuration sequence
----------------------

You configure the block with packets on lane 0 outside frames (Interface, section Configuration word). The block accepts packets from the first cycle it takes after reset.

1. Release ``rst_n``. The enable mask is all ones and every region register is zero. The map SRAMs hold undefined data.
2. Write the phi and eta maps of every lane, 2,048 packets for the 256 entries of the eight maps. A track that reads an unwritten entry gives undefined fields.
3. Write the six region registers of every tile, 96 packets.
4. Write the enable mask, one packet, if any tile is to stay silent.
5. Start the events.

At one packet a cycle the sequence takes 2,145 cycles, about 2.0 us. A packet takes effect for every track and frame after it at the pins and for none before it. A change of the enable mask takes effect at the next frame and never cuts a list short. A disabled tile still takes its region writes. Nothing can be read back, so keep a copy of what you write.

Power
-----

The block has one supply, with the pins ``VDD`` and ``VSS`` on the M9 straps of its mesh. Its power is standard-cell power from ``make power-ratio``, measured flat on both levels' final netlists and parasitics, with the map SRAMs left out. Each figure is taken over a power window of the top bench. A window covers whole cycles and holds no reset and no configuration packet, nor the edges at which one still acts in the tiles, so the configuration is static in it. The windows are these:

.. list-table::
   :header-rows: 1
   :widths: 18 12 18 52

   * - Window
     - Run
     - Cycles
     - Traffic
   * - ``full_load``
     - workload
     - 2,246 to 2,885 (640)
     - 20 events of 128 tracks every 32 cycles, from the fourth event on
   * - ``empty_events``
     - idle
     - 166 to 581 (416)
     - an empty event every 32 cycles, from the third event on
   * - ``no_frames``
     - idle
     - 646 to 1,157 (512)
     - no frame, from two periods after the last empty event, when its lists have left and every root gate stays closed

The target of Requirements, item 5 applies to each idle window at SS. The tile bench's workload run has a ``full_load`` window too, cycles 198 to 837, which are the same events at the tile. The bench prints each window's bounds in ns as the figures ``power_NAME_from_ns`` and ``power_NAME_to_ns``. Sign-off takes the power and the static IR drop of each level over its own workload run's ``full_load`` window.

.. list-table::
   :header-rows: 1
   :widths: 24 22 22 22 10

   * - Window, corner
     - Block
     - Top
     - Tiles
     - Run
   * - ``full_load``, SS
     - 161.154 mW, clock tree 41.411 mW (25.7%)
     - 18.863 mW
     - 142.291 mW
     - top-route-19
   * - ``empty_events``, SS
     - 10.099 mW, 6.3% of full load
     - 2.868 mW (its clock tree 1.972 mW)
     - 7.231 mW
     - top-route-19
   * - ``no_frames``, SS
     - 3.884 mW, 2.4% of full load
     - 2.530 mW (its clock tree 1.866 mW)
     - 1.354 mW
     - top-route-19
   * - ``full_load``, TT
     - 203.390 mW, clock tree 52.812 mW (26.0%)
     - 23.585 mW
     - 179.805 mW
     - top-route-19
   * - ``empty_events``, TT
     - 11.069 mW, 5.4% of full load
     - 3.455 mW (its clock tree 2.494 mW)
     - 7.614 mW
     - top-route-19
   * - ``no_frames``, TT
     - 3.178 mW, 1.6% of full load
     - 3.023 mW (its clock tree 2.359 mW)
     - 0.155 mW
     - top-route-19
   * - leakage, SS, default activity
     - 1.0198 mW
     - 0.0985 mW
     - 0.9213 mW
     - top-route-19

The figures are standard-cell power from ``make power-ratio HIER_SOURCE=flow`` on top-route-19 with tile-route-10, map SRAMs left out. Leakage is part of each row: at SS it is 1.068 mW under the full-load window's activity and 1.474 and 1.483 mW under the idle windows', since the cells' states differ. No check measures the power in ``shift``. The tile alone draws 11.258 mW at TT over its own bench's full-load window, of which 3.032 mW in the clock tree and 0.0059 mW of leakage (tile-signoff-14). Its Vt step took its leakage with the default activity from 0.0109 to 0.0055 mW at TT and from 0.0998 to 0.0567 mW at SS (tile-route-10, ``reports/vt_summary.txt``). The top's sign-off reads 251.8 mW at TT over the top's full-load window, with each tile counted at its own 11.26 mW and each SRAM at 3 mW (top-signoff-17).

Each of the eight map SRAMs is taken as 3 mW (Requirements, item 5), 24 mW in all, since their view is typical only. At full load the block therefore draws its standard-cell power above plus 24 mW at TT (estimate).

IR drop and the bump map
------------------------

The static IR drop is judged with the block fed from a flip-chip bump array over it. Each rail has a bump on a 50 um pitch, ``VDD`` from (25, 25) um and ``VSS`` from (50, 50) um, so that the two rails form a checkerboard. Each bump is a 16 um pad on the three M9 straps of its rail under it, with a feed point every 2 um along each strap inside the pad. This feed is an assumption of the project, since the ASIC's bump map is not given. On the 732.132 x 248.400 um die, ``signoff/proj_top.sources.toml`` holds 70 ``VDD`` bumps with 1,680 feed points and 56 ``VSS`` bumps with 1,344, on the M9 straps of the top's grid, as ``signoff/bump_sources.tcl`` writes them from the grid stage's database. Each SRAM draws its 3 mW in the analysis. If your bump map or the SRAMs' current differs, judge the drop again with your feed points and loads.

The 3% per rail is shared out as 0.6% inside a tile and 2.4% in the top, and ``make ir-sum`` adds the two levels' worst figures (Specification, section Power grid and IR drop).

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 10 18

   * - Level
     - VDD
     - VSS
     - Limit
     - Run
   * - tile
     - 0.147% (1.03 mV)
     - 0.135% (0.942 mV)
     - 0.6%
     - tile-signoff-14
   * - top
     - 1.624% (11.4 mV)
     - 1.619% (11.3 mV)
     - 2.4%
     - top-signoff-17
   * - sum
     - 1.772% (12.43 mV)
     - 1.753% (12.24 mV)
     - 3%
     - ``make ir-sum`` on tile-signoff-14 and top-signoff-17

Each level's drop is taken at its power over its workload run's ``full_load`` window. The 3 mW of each SRAM is the figure of the Requirements, not a measured one, since the SRAM's view is typical only. The top's drop near the SRAMs is therefore an estimate.

Scan
----

The block has 34 scan chains, with ``scan_en`` at the west edge. Every flop is a scan flop and inverts the shifted bit.

.. list-table::
   :header-rows: 1
   :widths: 22 12 40 26

   * - Chains
     - Owner
     - Ports
     - Length
   * - 2T and 2T + 1 (T = 0 to 15)
     - tile T
     - ``scan_in`` and ``scan_out`` bits 2T and 2T + 1, on the north edge in the columns of tiles 0 to 7 and on the south edge in those of tiles 8 to 15
     - 1,459 flops each (tile-route-10, ``reports/scan.txt``; ``make scan-flush-tile SCAN_STAGE=6_final`` on tile-route-10: PASS, 3 items, 20 s)
   * - 32 and 33
     - top
     - ``scan_in`` and ``scan_out`` bits 32 and 33, on the west edge
     - 1,237 flops each at scan insertion (top-route-19, ``reports/scan.txt``). 1,237 flops each on the final database, with 1,237 inverting stages (``make scan-flush-top SCAN_STAGE=6_final`` on top-route-19: PASS, 35 items, 297 s)

To shift the chains:

1. Set ``scan_en`` to 1 while ``clk`` runs at the shift period of 10 ns. Every clock gate then opens through its ``SE`` pin.
2. Shift for as many cycles as the longest chain holds flops: 1,459 cycles, 14.59 us, for a tile chain. Take each chain's inversion parity from the scan insertion report when you build the patterns.
3. Set ``scan_en`` to 0 and run the capture cycles in ``func``. Change ``scan_en`` only while the clock runs at the shift period.
4. After scan test, reset the block and send the whole configuration again. The map SRAMs are on no chain, and shifting leaves their contents undefined.

No lock-up latch is inserted where a chain changes clock branch. Hold buffers on the shift paths stand in for them (Specification, section Clock plan). The project's scan flush (``make scan-flush-tile`` and ``make scan-flush-top`` with ``SCAN_STAGE=6_final``) shifts a pattern through every chain of a level's final database. On top-route-19 it passes all 34 chains, each of which comes out inverted after as many cycles as it holds flops, and finds every one of the top's 2,474 scan flops on one chain (35 items, 297 s).

Checks across the hierarchy
---------------------------

Sign-off judges each level on its own, with the tile as a timing view in the top. Four of the project's own checks judge the top with its sixteen tiles flat. Each prints a table and ends with ``NAME: PASS`` or ``NAME: FAIL``, and make fails with it. A missing input, a line that the script does not understand, a net without parasitics or a cell pin without activity fails the check.

- ``make flat-timing`` times the flat design at SS and FF in each mode with ``constraints/proj_top.func.sdc`` and ``proj_top.shift.sdc``, and reports the worst paths through the tile pins. Its third mode, ``scan_en``, reads the ``shift`` file and releases ``scan_en`` from case analysis, so that ``scan_en`` changes while the clock runs at the shift period, and judges the setup and hold slack at the SE pin of every scan flop and clock gate of the top and the tiles; an SE pin without a timed path fails it. It passes when every slack is at least 0.
- ``make clock-report`` takes the clock arrival of every register at SS, TT and FF, and prints the insertion delay and skew of the top's flops, each tile's flops and all of them. It passes when the port registers, the bus stages and every tile flop arrive within 47 ps of the port registers' mean (Specification, section Clock plan).
- ``make power-ratio`` sums the standard-cell power of the three power windows (section Power) at SS and at TT, SRAMs left out, by clock tree, registers and logic and by level, with the leakage. It passes when the power of each idle window is at most 15% of full load at SS (Requirements, item 5), and prints the ratios at TT beside them. It fails when a window is missing, has no length, or holds a reset or a configuration packet. ``POWER_WHOLE_RUN=1`` stretches every window over its whole run, which the bench refuses, so the check then fails.
- ``make ir-sum`` adds the tile's and the top's worst static drop on each rail from their sign-off reports. It passes when the sum is at most 3% on each rail.

``HIER_SOURCE`` selects the views of both levels (``signoff``, the default, ``flow`` or ``placed``), and ``HIER_TILE_SOURCE`` or ``HIER_TOP_SOURCE`` those of one level. Figures from ``placed`` are estimates from the placement, and the checks say so in their last line. The checks run at most ``HIER_THREADS`` sessions at once (2 by default), with one thread each. The figures of these notes come from ``HIER_SOURCE=flow``, the final views of both levels' flows.

Four-state check on the netlists
--------------------------------

The four-state reset check starts a level in Icarus from the all-unknown state, runs its ``reset`` case, and fails on any unknown link bit or ``stat_err`` bit from the case's first compared cycle on. ``make xprop-tile`` and ``make xprop-top`` run it on the RTL. ``make xprop-tile-netlist`` runs the same bench on ``build/proj_tile/6_final.v``. ``make xprop-top-netlist`` runs it on ``build/proj_top/6_final.v``, with every tile instance simulated as the tile's final netlist and every SRAM as the project's model. The kit's cells are modelled from its TT Liberty, as in the scan flush, and the simulation has no delays. ``scan_en`` is held at 0. ``XPROP_TILE_NETLIST`` and ``XPROP_TOP_NETLIST`` select other netlists, and ``XPROP_TESTS`` other cases. A missing netlist, a cell without a model or a missing case fails the check. Output goes to ``build/scan_check/xprop/``.

=====  ==============================================  ===============  =============  ==========  ======
Level  Netlist                                         Cells            Cycles judged  Simulation  Result
=====  ==============================================  ===============  =============  ==========  ======
tile   tile-route-10                                   25,619           199            3.3 s       PASS
top    top-route-19, each tile as tile-route-10        434,887 flat     823            83.9 s      PASS
=====  ==============================================  ===============  =============  ==========  ======

The top's run took 43.8 s to build the bench and 83.9 s to simulate (top-route-19). Only the ``reset`` case was run on these netlists. The other seven tile cases (``XPROP_TESTS`` with every case of ``tests/cases/tile``) were not run on tile-route-10.
