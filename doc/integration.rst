Integration notes
=================

These notes are for you if you place the projector in the correlator ASIC. The projector is one hard block, ``proj_top``, of about 790 x 260 um (estimate), with sixteen copies of the hardened tile ``proj_tile`` inside it. It has one clock, one reset and no analog pins. Its ports, formats and framing are given in the Interface, and its floorplan, clocking and power grid in the Specification.

Views
-----

The Makefile builds every view from a clean checkout. The views are not kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - View
     - Content
     - Corners and modes
   * - GDS
     - layout of ``proj_top`` with the tiles, and of ``proj_tile``
     -
   * - LEF
     - abstract of ``proj_top`` for placement and routing, and of ``proj_tile``
     -
   * - Liberty
     - timing model of ``proj_top`` and of ``proj_tile``, written from the final layout
     - SS (0.63 V, 100 C) and FF, one file each
   * - Netlist
     - final Verilog netlist of ``proj_top`` with the tiles, and of ``proj_tile``
     -
   * - SPEF
     - parasitics extracted from the final layout, for each level
     - max RC with SS, min RC with FF
   * - SDC
     - constraints of ``proj_top`` for each mode
     - ``func`` and ``shift``

The map SRAMs have a typical view only. Timing through them is derated by 10% instead of 5%, and every figure that rests on their model is an estimate.

Clock and reset
---------------

``clk`` is the only clock. Its period is given for each mode in the Interface (section Ports of proj_top). The sign-off assumes 28 ps of setup uncertainty and 8 ps of hold uncertainty at the pin, and you must keep the ASIC's jitter and skew at the pin within them. The port budgets below are measured from the edge of ``clk`` at the block's pin. The block's insertion delay from that pin to its port registers is part of its Liberty view.

``rst_n`` is active low and asynchronous at the pin. The block synchronises it with two flops and resets itself synchronously, so ``clk`` must run while ``rst_n`` is low. Hold ``rst_n`` low for at least two cycles of ``clk``, since a shorter pulse can be missed by the synchroniser. The block takes words from the second cycle after ``rst_n`` rises (Interface, section Reset). A reset drops any list that a link is sending, and that list ends without ``lnk_eof``.

Port budgets
------------

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - Ports
     - Mode
     - Budget
   * - ``trkL_*``
     - ``func``
     - input delay 0 to 470 ps, driven by a ``BUFx2_ASAP7_75t_R``
   * - ``lnkT_*``
     - ``func``
     - output delay 0 to 420 ps, with a load of 5 fF
   * - ``stat_err``
     - ``func``
     - output delay 0 to 420 ps, with a load of 5 fF, like the links
   * - ``scan_en``
     - ``func``
     - held at 0
   * - ``rst_n``
     - both
     - asynchronous, with a bounded delay to the synchroniser
   * - every port
     - ``shift``
     - input and output delay 0 to 3.0 ns

The 470 ps input delay leaves room for the deserializers at the die edge, and the 420 ps output delay for the receivers of the region links (Requirements, item 5). Each port has its own buffer in a band of rows at the block's edge.

Configuration sequence
----------------------

You configure the block with packets on lane 0 outside frames (Interface, section Configuration word). The block accepts packets from the first cycle it takes after reset, so you can send the whole configuration before the first event.

1. Release ``rst_n``. The enable mask is all ones and every region register is zero. The map SRAMs hold undefined data.
2. Write the phi and eta maps of every lane, 2,048 packets for all 256 entries of the eight maps. A track that reads an unwritten entry gives undefined fields.
3. Write the six region registers of every tile, 96 packets.
4. Write the enable mask, one packet, if any tile is to stay silent.
5. Start the events.

At one packet a cycle the full sequence takes 2,145 cycles, about 2.0 us. A packet takes effect for every track and frame after it at the pins and for none before it. You can change any entry, bound or enable between events. A change of the enable mask takes effect at the next frame and never cuts a list short. A disabled tile still takes its region writes. Nothing can be read back, so keep a copy of what you write.

Scan
----

The block has 34 scan chains of at most 3,000 flops each, with ``scan_en`` at the west edge.

.. list-table::
   :header-rows: 1
   :widths: 26 28 46

   * - Chains
     - Owner
     - Ports
   * - 2T and 2T + 1 (T = 0 to 15)
     - tile T
     - ``scan_in`` and ``scan_out`` bits 2T and 2T + 1, on the north edge beside tiles 0 to 7 and on the south edge beside tiles 8 to 15
   * - 32 and 33
     - top
     - ``scan_in`` and ``scan_out`` bits 32 and 33, on the west edge

Shift at 100 MHz with ``scan_en`` high. Every flop of a chain inverts the shifted bit, so take each chain's inversion parity from the scan insertion report when you build the patterns. Capture cycles run in ``func``. The map SRAMs are not on any chain, and scan shift leaves their contents undefined. After scan test, reset the block and send the whole configuration again.

Power
-----

The block has one supply, with the pins ``VDD`` and ``VSS`` on the M9 straps of its power mesh. Only M8 and M9 carry power above the block's signal layers.

The static IR drop of 3% per rail is judged with the block fed from a flip-chip bump array over it. Each rail's bumps lie on a 50 um pitch, checkerboarded with the other rail's, and each is a 16 um pad on the M9 strap under it. This feed is an assumption of the project, since the ASIC's bump map is not given. If your bump map differs, the IR drop must be judged again with your feed points. The 3% is shared out as 0.6% inside a tile and 2.4% in the top (Specification, section Power grid and IR drop).

Each of the eight map SRAMs is taken as 3 mW, 24 mW in all. The standard-cell power is reported for the workload run at TT. At idle, with static configuration and no tracks, it must stay within 15% of full load. Idle holds whether empty events keep arriving every 32 cycles or no frames arrive at all.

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

The activity takes two steps, because one simulation of both netlists took 73 minutes and 14 GB to build on three threads. First the top bench runs on the top's netlist with the tiles' RTL (``HIER_RTL``), and it must pass. A recorder in every tile writes that tile's inputs, its clock pulses and its link outputs in each cycle. Then the tile's netlist replays each of the sixteen recordings, and its link outputs must equal the recorded ones from the second edge of reset on. The top's activity comes from the first step, and each tile's from its own replay. Because the recording comes from the RTL, the top's cells that load a tile's ``scan_out`` see it held low, and glitches are not simulated.

The checks run at most ``HIER_THREADS`` sessions at once (2 by default), with one thread each. A flat session of the sixteen tiles and the top (438,000 cells) took 17 to 20 minutes and up to 9 GB on one thread, a clock report 8 to 13 minutes, and the power at TT 39 minutes and 10 GB. The two simulation builds took 16 minutes each on one thread, and the simulations 4 minutes together. Reports go to ``build/hier/RUN/reports``, where RUN is the source, or ``tile_SOURCE-top_SOURCE`` for a mix.

Open items
----------

No figure of this block has been measured yet. The die and tile sizes, chain lengths, clock insertion delay, IR drop, power, idle ratio, Vt mix and leakage in these notes and in the Specification are estimates until the runs of the flow and the sign-off report them. The README's table of targets against measured results gives each figure as it is measured.
