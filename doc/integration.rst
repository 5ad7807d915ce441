Integration notes
=================

The projector is one hard block, ``proj_top``, that holds sixteen instances of the hardened region tile ``proj_tile``, eight map SRAMs and the spine logic. It has one clock, one reset and no analog pins. Its ports, formats and framing are given in the Interface, and its floorplan, clocking and power grid in the Specification. These notes give what you need to place it in the correlator ASIC, with the figures measured so far.

The tile is signed off (run tile-signoff-3, on the tile of run tile-route-3). The top is not. Its only routed layout, top-route-1, was built around the tile before the list hold (outline 80.514 x 81 um), so its tile boundary differs from that of the signed-off tile. The top is being rebuilt around tile-route-3. Every figure of the top in these notes comes from top-route-1, or from the checks that put tile-route-3 into its sixteen instances, and is not yet measured on the final top.

Views
-----

``make handoff`` collects the views of both levels from their final databases into ``build/handoff/proj_tile/`` and ``build/handoff/proj_top/``. It builds nothing of the flow, so run these first: ``make LEVEL=proj_tile gds views``, ``make top-gds``, ``make signoff`` and ``make power-ratio``. The target fails if a source is missing, or if the sign-off run or the flat power reports read another netlist than the one handed off. ``make handoff-tile`` and ``make handoff-top`` collect one level.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - File
     - Content
     - Corners and modes
   * - ``LEVEL.gds``
     - layout; the top's holds the tile's layout in each instance. The kit has no layout of the SRAM, so its cells are empty.
     -
   * - ``LEVEL.lef``
     - abstract: outline, signal pins, supply pins, and every layer that the level uses as blocked
     -
   * - ``LEVEL_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing model from the final layout with extracted parasitics and the built clock tree, written one corner a session and without a driving cell on ``clk``
     - SS, TT, FF
   * - ``LEVEL.v``
     - final netlist, without fill and taps. The top's instantiates ``proj_tile`` and ``fakeram7_256x32``.
     -
   * - ``LEVEL_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - parasitics of the final layout. The kit has one set of extraction rules, so the three files hold the same extraction.
     - SS, TT, FF
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - constraints of each mode as the timer holds them on the final layout, in ps and fF, with no ``source`` or procedure
     - ``func``, ``shift``
   * - ``LEVEL.vt_mix.txt``
     - cells by Vt flavour against the targets
     -
   * - ``LEVEL.power_workload_TT.tsv``
     - sign-off power of each instance in the workload run, in W
     - TT
   * - ``proj_top.flat_power_*.txt``
     - power of the top with its sixteen tiles flat: the idle ratio and the split by level at TT, the leakage at SS, and the timer's reports of each run
     - TT, SS
   * - ``MANIFEST.txt``
     - the sha256 of every file; ``sha256sum -c MANIFEST.txt`` checks a copy
     -

The port budgets of the SDC name one register of the block as their reference pin (section Port budgets). Read each SDC with the level's netlist and SPEF, not with its Liberty view. The timing views take the flow's SDC, in which ``scan_en`` is free, so they keep the arcs of the scan pins too.

The map SRAMs have a typical view only. Timing through them is derated by 10% instead of 5% at every corner, and every slack of a path into or out of an SRAM is an estimate. No port path passes through an SRAM, since every input meets a register at the pin and every link leaves a register through a port buffer only (Specification, section Pipeline and latency), so the port budgets and the arcs of the timing views do not rest on that view.

Outline and floorplan
---------------------

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Level
     - Outline
     - Source
   * - ``proj_tile``
     - 80.244 x 80.730 um (6,478.1 um2)
     - tile-route-3, tile-signoff-3
   * - ``proj_top``
     - 732.1 x 248.4 um
     - the top's locked limits, from the tile of tile-route-3 and the floorplan; the die area may not exceed 182,000 um2. Not yet measured on the final top.

Two rows of eight tiles face a central spine about 60 um tall. Tiles 0 to 7 form the north row and are placed R0. Tiles 8 to 15 form the south row and are placed MX, so that every tile takes its bus at the spine and drives its link toward the die's outer edge. Channels between tiles are at most 12 um. Powered port-buffer bands about 10 um deep run along the north, south and west edges. ``make check-floorplan-top`` passed all 16 items, these included, on the placed top (top-place-2).

The tile routes on M1 to M5. The top routes signals on M2 to M7. M8 and M9 carry only the power mesh. The top's LEF blocks every layer, M8 and M9 included, so you route over the block on no layer.

Pin plan
--------

Every top port has its own buffer in a port-buffer band, and no tile pin meets a port directly.

.. list-table::
   :header-rows: 1
   :widths: 12 10 58 20

   * - Edge
     - Layer
     - Ports
     - Count
   * - west
     - M4
     - ``trkL_valid``, ``trkL_sof``, ``trkL_eof``, ``trkL_data`` for L = 0 to 3, lanes 0 and 1 north of the clock and control pins and lanes 2 and 3 south of them; ``clk``, ``rst_n``, ``stat_err``, ``scan_en``, ``scan_in`` and ``scan_out`` bits 32 and 33
     - 279
   * - north
     - M5
     - for T = 0 to 7, ``lnkT_valid``, ``lnkT_sof``, ``lnkT_eof``, ``lnkT_data`` and ``scan_in`` and ``scan_out`` bits 2T and 2T + 1, within tile T's column, each on the free track nearest the tile pin that it serves
     - 568
   * - south
     - M5
     - the same for T = 8 to 15
     - 568
   * - east
     -
     - none
     - 0

The tile's pins are all on M5. Its spine edge holds the bus (``bus_valid``, ``bus_sof``, ``bus_eof``, ``bus_cfg``, ``bus_data``), ``clk`` at the middle, ``rst_n``, ``tile_id`` and ``scan_en``, 270 pins. Its outer edge holds the link (``lnk_valid``, ``lnk_sof``, ``lnk_eof``, ``lnk_data``) at the middle and ``scan_in`` and ``scan_out`` at the ends, 71 pins. The supply pins are the tile's M5 straps and the top's M9 straps. The exact pin shapes are in the LEF views.

Clock and reset
---------------

``clk`` is the only clock. It runs at 941 ps in ``func`` and 10 ns in ``shift`` (Interface, section Ports of proj_top). The sign-off takes 28 ps of setup uncertainty and 8 ps of hold uncertainty at the pin, and you must keep the ASIC's jitter and skew at the pin within them.

The insertion delay from a clock pin to the registers behind it is given below in ps: least, mean and largest from the project's clock report, and the one figure that sign-off reports for the tile. The top's figures are those of top-route-1, whose tree was balanced at SS alone and misses the 47 ps balance (Specification, section Clock plan). The tiles' flops arrived 155 ps after the top's own registers at SS and 125 ps at FF. The rebuilt tree (repeated root-gate tree, balanced at SS, TT and FF) put the port registers within 16.2, 12.5 and 13.1 ps of their mean at SS, TT and FF on estimated wires (top-cts-corner). The final top's insertion is not yet measured.

.. list-table::
   :header-rows: 1
   :widths: 40 16 16 16 12

   * - From pin to registers
     - SS
     - TT
     - FF
     - Run
   * - tile ``clk`` to the tile's flops
     - 333
     - 232
     - 174
     - tile-signoff-3
   * - top ``clk`` to the top's own registers
     - 733.6 / 807.9 / 865.3
     - not recorded
     - 416.4 / 445.5 / 511.6
     - top-route-1, ``make clock-report``
   * - top ``clk`` to the flops of the sixteen tiles
     - 924.9 / 963.1 / 999.2
     - not recorded
     - 539.4 / 570.5 / 599.5
     - top-route-1 with tile-route-3, ``make clock-report``

The tile's skew is 32 ps, and its port registers lie within 16.2 ps of their mean (tile-signoff-3). Inside the top each tile adds 308 ps at SS and 163.6 ps at FF from its clock pin, with 32.3 ps and 17.2 ps of spread (``make clock-report`` on top-route-1 with tile-route-3).

``rst_n`` is active low and asynchronous at the pin. The block synchronises it with two flops and resets itself synchronously, so ``clk`` must run while ``rst_n`` is low. Hold ``rst_n`` low for at least two cycles of ``clk``, since a shorter pulse can be missed by the synchroniser. The block takes words from the second cycle after ``rst_n`` rises (Interface, section Reset). A reset drops any list that a link is sending, and that list ends without ``lnk_eof``.

Port budgets
------------

Every budget counts from the clock edge as it reaches the block's own registers, not from the edge at the ``clk`` pin. The SDC names the register nearest the mean arrival as the reference pin of every input and output delay. Your clock tree must therefore bring the edge to ``clk`` earlier by the block's insertion delay, so that the registers that drive and receive the block's ports see the edge together with the block's registers. The timing views hold the insertion delay in their arcs.

.. list-table::
   :header-rows: 1
   :widths: 22 28 20 30

   * - Ports
     - ``func``, max / min
     - ``shift``, max / min
     - Driver or load
   * - ``trkL_*``
     - input 470 / 0 ps
     - input 3000 / 0 ps
     - driven by ``BUFx2_ASAP7_75t_R``
   * - ``lnkT_*``
     - output 420 / 0 ps
     - output 3000 / 0 ps
     - 5 fF
   * - ``stat_err``
     - output 420 / 0 ps
     - output 3000 / 0 ps
     - 5 fF
   * - ``scan_in``
     - input 470 / 0 ps
     - input 3000 / 0 ps
     - driven by ``BUFx2_ASAP7_75t_R``
   * - ``scan_out``
     - output 420 / 0 ps
     - output 3000 / 0 ps
     - 5 fF
   * - ``scan_en``
     - held at 0
     - held at 1
     - driven by ``BUFx2_ASAP7_75t_R``
   * - ``rst_n``
     - at most 470 ps to the synchroniser, no hold check
     - the same
     - driven by ``BUFx2_ASAP7_75t_R``
   * - ``clk``
     - clock
     - clock
     - driven by ``BUFx2_ASAP7_75t_R`` in the SDC, not in the timing views

The 470 ps input delay leaves room for the deserializers at the die edge, and the 420 ps output delay for the receivers of the region links (Requirements, item 5). The derivation of each budget and the split between the tile and the top are in the Constraints.

Measured at the ports so far:

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Crossing
     - Slack, setup / hold
     - Run
   * - tile bus inputs, tile alone
     - hold +10.8 ps at FF, ``bus_data[216]`` to ``u_tile_in.data_q[216]_reg``
     - tile-signoff-3
   * - links to the top's ports, flat
     - +269.7 / +120.8 ps at SS, +371.6 / +47.5 ps at FF
     - top-route-1 with tile-route-3, ``make flat-timing``
   * - bus and reset into the tiles, flat
     - hold -85.3 ps at SS, -98.4 ps at FF
     - top-route-1 with tile-route-3, ``make flat-timing``

Configuration sequence
----------------------

You configure the block with packets on lane 0 outside frames (Interface, section Configuration word). The block accepts packets from the first cycle it takes after reset, so you can send the whole configuration before the first event.

1. Release ``rst_n``. The enable mask is all ones and every region register is zero. The map SRAMs hold undefined data.
2. Write the phi and eta maps of every lane, 2,048 packets for all 256 entries of the eight maps. A track that reads an unwritten entry gives undefined fields.
3. Write the six region registers of every tile, 96 packets.
4. Write the enable mask, one packet, if any tile is to stay silent.
5. Start the events.

At one packet a cycle the full sequence takes 2,145 cycles, about 2.0 us. A packet takes effect for every track and frame after it at the pins and for none before it. You can change any entry, bound or enable between events. A change of the enable mask takes effect at the next frame and never cuts a list short. A disabled tile still takes its region writes. Nothing can be read back, so keep a copy of what you write.

Power
-----

The block has one supply, with the pins ``VDD`` and ``VSS`` on the M9 straps of its power mesh. The figures below are standard-cell power, measured flat on top-route-1 with tile-route-3's netlist and parasitics in its sixteen instances, on the activity of the top bench's workload and idle runs (``make power-ratio``). The map SRAMs are left out.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - Mode, corner
     - Block
     - Top
     - Tiles
     - Note
   * - ``func``, full load, TT
     - 56.837 mW
     - 7.778 mW
     - 49.060 mW
     - clock tree 15.593 mW
   * - ``func``, idle, TT
     - 8.175 mW
     - 3.062 mW
     - 5.113 mW
     - 14.4% of full load, against 15%; clock tree 55.9% of it
   * - leakage, TT, workload
     - 0.250 mW
     -
     -
     -
   * - leakage, SS, default activity
     - 1.77 mW
     - 0.077 mW
     - 1.692 mW
     -
   * - ``shift``
     - not measured
     -
     -
     -

Idle here means empty events every 32 cycles with a static configuration. With no frames at all every root gate stays closed. The tile alone draws 9.81 mW at TT in its own bench's workload run (clock 2.64 mW, leakage 0.013 mW, tile-signoff-3).

Each of the eight map SRAMs is taken as 3 mW (Requirements, item 5), 24 mW in all, since their view is typical only and gives no measured figure. With them the block draws about 81 mW at full load at TT (estimate).

IR drop and the bump map
------------------------

The static IR drop is judged with the block fed from a flip-chip bump array over it. Each rail has a bump on a 50 um pitch, VDD from (25, 25) um and VSS from (50, 50) um, so that the two rails form a checkerboard. Each bump is a 16 um pad on the M9 straps of its rail under it, with a feed point every 2 um along each strap inside the pad. This feed is an assumption of the project, since the ASIC's bump map is not given. Each SRAM draws its 3 mW in the analysis. If your bump map or the SRAMs' current differs, judge the drop again with your feed points and loads.

The 3% per rail is shared out as 0.6% inside a tile and 2.4% in the top (Specification, section Power grid and IR drop).

.. list-table::
   :header-rows: 1
   :widths: 24 18 18 18 22

   * - Level
     - VDD
     - VSS
     - Limit
     - Run
   * - tile
     - 0.130%
     - 0.107%
     - 0.6%
     - tile-signoff-3
   * - top
     - 1.53%, at ``u_map_eta_1.u_sram``
     - 1.18%
     - 2.4%
     - top-ir, on top-route-1's grid
   * - sum
     - 1.661%
     - 1.284%
     - 3%
     - ``make ir-sum``

The top's figure is that of top-route-1, with feed points written from its routed grid. It is not yet measured on the final top.

Scan
----

The block has 34 scan chains, with ``scan_en`` at the west edge.

.. list-table::
   :header-rows: 1
   :widths: 24 14 34 28

   * - Chains
     - Owner
     - Ports
     - Length
   * - 2T and 2T + 1 (T = 0 to 15)
     - tile T
     - ``scan_in`` and ``scan_out`` bits 2T and 2T + 1, on the north edge beside tiles 0 to 7 and on the south edge beside tiles 8 to 15
     - 1,459 flops each (tile-route-3)
   * - 32 and 33
     - top
     - ``scan_in`` and ``scan_out`` bits 32 and 33, on the west edge
     - not recorded

To shift the chains:

1. Set ``scan_en`` to 1 while ``clk`` runs at the shift period of 10 ns. Every clock gate then opens through its ``SE`` pin.
2. Shift for as many cycles as the longest chain holds flops: 1,459 cycles, 14.6 us, for a tile chain. Every flop of a chain inverts the shifted bit, so take each chain's inversion parity from the scan insertion report when you build the patterns.
3. Set ``scan_en`` to 0 and run the capture cycles in ``func``. ``scan_en`` changes only while the clock runs at the shift period.
4. After scan test, reset the block and send the whole configuration again. The map SRAMs are not on any chain, and shifting leaves their contents undefined.

The project's scan flush (``make scan-flush-tile SCAN_STAGE=6_final``) passed both chains of the tile's final database (tile-route-3). The top's flush passed on the placed top (top-place-2) and has not run on a routed top. No lock-up latch is inserted where a chain changes clock branch. In the tile, hold buffers on the shift paths stand in for them, and the tile's shift mode passes with +5,618 ps of setup at SS and +10.8 ps of hold at FF (tile-signoff-3). The top's shift mode misses hold like its ``func`` mode, by 69.7 ps at FF on the bus and reset paths into the tiles (top-signoff-1p).

Checks across the hierarchy
---------------------------

Sign-off judges each level on its own, with the tile as a timing view in the top. Four of the project's own checks judge the top with its sixteen tiles flat. Each prints a table and ends with a line ``NAME: PASS`` or ``NAME: FAIL``, and make fails with it. A missing input, a line that the script does not understand, a net without parasitics or a cell pin without activity fails the check.

.. list-table::
   :header-rows: 1
   :widths: 16 30 34 20

   * - Target
     - Reads
     - Does
     - Passes when
   * - ``flat-timing``
     - both netlists and their parasitics, the tile's in each of the 16 instances, with ``constraints/proj_top.func.sdc`` and ``proj_top.shift.sdc``
     - times the flat design at SS and FF in each mode, one session each, and reports the worst setup and hold paths and the worst paths through the tile pins (bus and reset into the tiles, links and scan out of them)
     - every slack is at least 0
   * - ``clock-report``
     - the same views, with the ``func`` constraints and propagated clocks
     - takes the clock arrival of every register at SS, TT and FF, and prints the insertion delay (least, mean, largest) and the skew of the top's own flops, of each tile's flops and of all of them
     - the port registers, the top's bus stages and every tile flop arrive within 5% of the period of the port registers' mean (Specification, section Clock plan)
   * - ``power-ratio``
     - the same views at TT and SS, and the activity of the top bench's ``workload`` and ``idle`` runs on the netlists
     - sums the power of the standard cells, the map SRAMs left out, and splits it into clock tree, registers and logic, and into top and tiles, with the leakage at TT and SS
     - idle power is at most 15% of full load at TT (Requirements, item 5)
   * - ``ir-sum``
     - the ``report.json`` of each level's sign-off run
     - adds the tile's and the top's worst static drop on each rail, and shows each against its share of 0.6% and 2.4%
     - the sum is at most 3% on each rail

``HIER_SOURCE`` selects the views of both levels, and ``HIER_TILE_SOURCE`` or ``HIER_TOP_SOURCE`` those of one level. With ``signoff`` (the default) a check reads a sign-off folder (``layout/final.v`` and ``parasitics/SS.spef``, ``TT.spef``, ``FF.spef``), which ``HIER_SIGNOFF_TILE`` and ``HIER_SIGNOFF_TOP`` name. With ``flow`` it reads ``6_final.v`` and ``6_final.spef`` from ``HIER_TILE_BUILD`` or ``HIER_TOP_BUILD`` (``build/proj_tile`` and ``build/proj_top`` by default), the same SPEF at every corner. With ``placed`` it reads the database ``HIER_ESTIMATE_STAGE.odb`` there (``4_place`` by default, ``4_cts`` once the tree is built) and estimates the parasitics from the placement. Every figure from such a run is an estimate, and the checks say so in their last line. ``ir-sum`` reads the files that ``IR_TILE_REPORT`` and ``IR_TOP_REPORT`` name.

The activity takes two steps, because one simulation of both netlists is slow to build and large. First the top bench runs on the top's netlist with the tiles' RTL (``HIER_RTL``), and it must pass. A recorder in every tile writes that tile's inputs, its clock pulses and its link outputs in each cycle. Then the tile's netlist replays each of the sixteen recordings, and its link outputs must equal the recorded ones from the second edge of reset on. The top's activity comes from the first step, and each tile's from its own replay. Because the recording comes from the RTL, the top's cells that load a tile's ``scan_out`` see it held low, and glitches are not simulated.

The checks run at most ``HIER_THREADS`` sessions at once (2 by default), with one thread each. On top-route-1 with tile-route-3 (443,086 cells), a flat timing session took 901 to 1,087 s on one thread. Keep the flat checks apart from a detailed route, since a flat session beside the two levels' routes exceeded the machine's memory and stopped the tile's first detailed route (tile-route-3). Reports go to ``build/hier/RUN/reports``, where RUN is the source, or ``tile_SOURCE-top_SOURCE`` for a mix.

Open items
----------

The top is not signed off. These figures are not yet measured on the final top, rebuilt around tile-route-3: its outline, its clock insertion at every corner, its port timing and flat timing, its power and idle ratio, its IR drop, its scan chain lengths and its scan flush on the routed database. On top-route-1 the top misses hold by 69.7 ps at FF and setup by 5.6 ps at SS, and fails the clock slew, the balance of its port registers and the slew of six signal pins. Its DRC has not been judged (top-signoff-1p). The README's table of targets against measured results gives each figure as it is measured.
