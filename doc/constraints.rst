Timing constraints and sign-off configuration
=============================================

The projector has one clock, ``clk``, and two modes. In ``func`` the clock runs at 941 ps and ``scan_en`` is 0. In ``shift`` it runs at 10 ns and ``scan_en`` is 1 (Requirements, item 5). Each level, the region tile ``proj_tile`` and the top ``proj_top``, has one common SDC file, which the per-mode files read after naming their mode. This document gives every figure in those files with its reason, and the settings of each level's sign-off configuration.

The SDC files are in ps and fF. They set ``set_cmd_units`` so, whichever Liberty is read first. The sign-off configurations and ``designs/*.json`` are in ns.

Files
-----

.. list-table::
   :header-rows: 1
   :widths: 34 8 58

   * - File
     - Level
     - Use
   * - ``constraints/proj_tile.sdc``
     - tile
     - common constraints; read alone, the flow's SDC with ``scan_en`` free
   * - ``constraints/proj_tile.func.sdc``
     - tile
     - sign-off mode ``func``, ``scan_en`` = 0
   * - ``constraints/proj_tile.shift.sdc``
     - tile
     - sign-off mode ``shift``, ``scan_en`` = 1
   * - ``constraints/proj_top.sdc``
     - top
     - common constraints; read alone, the flow's SDC with ``scan_en`` free
   * - ``constraints/proj_top.func.sdc``
     - top
     - sign-off mode ``func``
   * - ``constraints/proj_top.shift.sdc``
     - top
     - sign-off mode ``shift``
   * - ``signoff/proj_tile.toml``
     - tile
     - sign-off configuration, with the tile's port budgets
   * - ``signoff/proj_top.toml``
     - top
     - sign-off configuration
   * - ``signoff/bump_sources.tcl``
     - top
     - writes ``signoff/proj_top.sources.toml``, the bump feed points
   * - ``designs/proj_tile.json``
     - tile
     - RTL, clock, reset and bench of the tile
   * - ``designs/proj_top.json``
     - top
     - RTL, clock, reset and bench of the top

A mode file sets ``::constraint_mode`` to ``func`` or ``shift`` and sources the common file, which then holds ``scan_en`` at the mode's value by case analysis. Without ``::constraint_mode`` the common file takes the ``func`` clock and budgets and leaves ``scan_en`` free. The flow then times the scan paths in the same session and repairs their hold.

Clock, uncertainty and derates
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 26 34 40

   * - Setting
     - Value
     - Reason
   * - period in ``func``
     - 941 ps
     - 1.0625 GHz (Requirements, item 5)
   * - period in ``shift``
     - 10,000 ps
     - 100 MHz scan shift (Requirements, item 5)
   * - uncertainty
     - 28 ps setup, 8 ps hold
     - Requirements, item 5, in both modes
   * - cells and nets
     - 0.95 early, 1.05 late
     - 5% OCV (Requirements, item 5)
   * - ``fakeram7_256x32``
     - 0.90 early and 1.10 late on delays, 1.10 on setup and hold checks
     - the map SRAMs have a typical view only

The SRAM derate is set on the library cell (``[get_lib_cells */fakeram7_256x32]``), so it reaches all eight instances. The checks are derated by 1.10 both early and late, which makes the view's 50 ps setup and hold times 55 ps. Sign-off propagates the clock, and neither SDC sets a latency or a clock transition.

Drivers and loads
-----------------

Every input, the clock included, is driven by ``BUFx2_ASAP7_75t_R``, and every output carries 5 fF. At the top these are the specification's figures. The tile takes the same driver and load. The real drivers of the tile's pins are the top's repeaters and root gates, which are stronger than ``BUFx2``, and the real load of a tile output is about 15 um of wire and a port buffer (about 3.5 fF). Both figures are therefore pessimistic for the tile.

Write the tile's timing views without a driving cell on ``clk``, because ``write_timing_model`` would count that cell into every arc. Set ``::clock_port_driven`` to 0 before you read ``constraints/proj_tile.sdc`` for the views.

Top ports
---------

Port budgets count from the mean clock arrival at the registers (``at_mean_arrival clk`` of ``/opt/signoff/sdc.tcl``). Before the clock tree this gives ``-clock clk``. After it, the procedure adds a ``-reference_pin`` at the register nearest the mean. Figures are the maximum and minimum delay in ps.

.. list-table::
   :header-rows: 1
   :widths: 14 8 12 12 54

   * - Ports
     - Dir.
     - ``func``
     - ``shift``
     - Reason
   * - ``trk*``
     - in
     - 470 / 0
     - 3000 / 0
     - specification (deserializers at the die edge)
   * - ``lnk*``
     - out
     - 420 / 0
     - 3000 / 0
     - specification (region links)
   * - ``stat_err``
     - out
     - 420 / 0
     - 3000 / 0
     - registered status to the same board as the links
   * - ``scan_in``
     - in
     - 470 / 0
     - 3000 / 0
     - the same source as the tracks; in ``func`` no scan flop takes it
   * - ``scan_out``
     - out
     - 420 / 0
     - 3000 / 0
     - the same receiver as the links
   * - ``scan_en``
     - in
     - 470 / 0, held at 0
     - 3000 / 0, held at 1
     - case analysis selects the mode; the budget is the scan input's and times ``scan_en`` in the flow, where it is free
   * - ``rst_n``
     - in
     - bound 470
     - bound 470
     - asynchronous (see Exceptions)
   * - ``clk``
     - in
     - clock
     - clock
     - driver only

The locked limits give ``trk*`` and ``lnk*`` in ``func`` and every port in ``shift``. The ``func`` entries of ``stat_err``, ``scan_in``, ``scan_out``, ``scan_en``, ``rst_n`` and ``clk`` are in ``signoff/proj_top.toml``.

Case analysis holds ``scan_en`` in both sign-off modes, so its budget matters only in the flow. There the SDC leaves ``scan_en`` free, and without an input delay its paths to the SE pins of every scan flop and clock gate would be unconstrained endpoints, left out of timing repair. The flow gives ``scan_en`` the scan input's budget and a multicycle path of ten functional cycles (see Exceptions), because the tester changes ``scan_en`` only while the clock runs at the shift period (launch on capture). A single functional cycle would ask for a repeated net of 2,400 loads across the 730 um spine in 443 ps, which no test needs. The tile's SDC gives its own ``scan_en`` pin the same treatment for its share (section Tile port budgets, Scan enable).

The top's own budgets close with room to spare. For ``trk*``, 443 ps remain after the input delay and the uncertainty, and the port buffer, 20 um of wire, the setup time and a late capture register take about 120 ps. For ``stat_err``, a flag register in ``evt_ctrl`` up to 300 um from the west edge needs about 370 ps of the 493 ps left. For ``scan_out`` to meet its ``func`` budget, each top scan chain must end at a flop within about 500 um of the west edge.

Tile port budgets
-----------------

The tile is hardened once and placed sixteen times, so its port budgets come from its worst place in the top's floorplan (Specification, section Floorplan). Two rows of eight tiles, each about 85 um wide with channels of at most 12 um, face a spine about 60 um tall. Bus stage B0 stands after the lanes and feeds columns 0 to 3. Stage B1 stands at mid-spine and feeds columns 4 to 7. A tile takes the bus into an input register at its spine-edge pins. It sends its link from a register at its outer edge, through a port buffer in the band of rows about 10 um deep at the die edge.

Each budget is split so that both sides keep a margin of about 100 ps. Both levels count from the mean clock arrival at their own registers. The top's clock tree is built so that the tiles' internal flops and the top's flops arrive together, within 5% of the period of the mean (Specification, section Clock plan), so the budgets of the two levels add across the boundary.

Assumptions
~~~~~~~~~~~

The delays below are estimates. They were measured with OpenSTA on the kit's RVT Liberty at SS and FF, on short cell chains with lumped loads and no layout, with the Elmore delay of the wire added by hand.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Item
     - SS
     - FF
   * - repeated wire on M6 (0.176 fF/um, 12 ohm/um), ``BUFx12f`` every 100 um
     - 45 ps per 100 um
     - not used
   * - the same with LVT repeaters
     - 37 ps per 100 um
     - not used
   * - ``DFFHQNx2`` clock to output, 40 ps clock slew, 2.5 fF
     - 110 ps
     - 53 ps
   * - ``BUFx4`` driving 7 fF
     - 63 ps
     - 28 ps
   * - ``BUFx2`` driving 3 fF
     - 35 ps
     - 17 ps
   * - ``DFFHQNx1`` setup and hold
     - 30 ps setup
     - 8 ps hold
   * - ``ICGx1`` enable setup
     - 69 ps
     - 34 ps
   * - register clock arrival against the mean
     - up to 47 ps
     - up to 47 ps
   * - clock gate of the input register, ahead of the mean
     - about 110 ps
     - not used

The repeated wire is taken at 45 ps per 100 um. That is above the 25 to 40 ps per 100 um of LVT and SLVT repeaters, so the budgets hold if the spine's repeaters stay RVT. The 5% late derate is applied to every cell and wire delay in the tables below, and the 47 ps of clock arrival (5% of the period) is added after it.

Bus inputs
~~~~~~~~~~

The farthest tile pin is taken as 400 um along the spine from its bus stage (column 0 from B0, column 7 from B1), and 30 um across the spine in the far row. The specification's estimate of the longest bus net is 345 um (Specification, section Bus fanout and length), so this leaves about 25 ps more to the top.

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - Top side, stage register to the farthest tile pin (SS, late)
     - ps
   * - stage register clock to output
     - 110
   * - 430 um of repeated wire
     - 194
   * - branch buffer to the column's two tiles
     - 40
   * - sum with the 5% derate
     - 361
   * - stage register later than the mean
     - 47
   * - arrival at the tile pin
     - 408

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - Tile side, pin to the clock gate of the input register (SS, late)
     - ps
   * - port buffer, OR of ``bus_valid`` and ``bus_cfg``, 10 um of wire, with the derate
     - 95
   * - ``ICGx1`` enable setup
     - 69
   * - gate clocked ahead of the mean
     - 110
   * - needed before the mean edge
     - 274

The tile's input delay is 525 ps. The top then has 525 ps against its 408 ps (117 ps of margin), and the tile has 941 - 525 - 28 = 388 ps against its 274 ps (114 ps of margin). A data bit of the bus needs only about 120 ps inside the tile (port buffer, setup and a late capture register). Four other inputs take the same budget: ``rst_n``, which the top re-times along the spine with the bus, ``tile_id``, which the top ties and the tile registers at its pin, ``scan_in``, and ``scan_en`` (see Scan enable below).

Scan enable
~~~~~~~~~~~

``scan_en`` reaches the SE pins of the tile's 2,918 scan flops and 17 clock gates. Both sign-off modes hold it by case analysis. The flow's SDC leaves it free, and gives it the scan input's budget, 525 ps maximum and 0 minimum in ``func`` (4000 / 0 in ``shift``), with a multicycle path of ten functional cycles for setup and the hold check at the launching edge, as at the top (see Exceptions). Without an input delay, the SE pins would be unconstrained endpoints, and the tile's flow would neither time them nor repair their hold. The constraint check of the floorplan and tree stages stops on such an endpoint.

The split is an estimate, on the assumptions above:

* Top side (SS, late). The top's ``scan_en`` port is at the west edge, and the farthest tile pin is about 800 um along the spine. The port's 470 ps, about 360 ps of repeated wire and about 100 ps of port and branch buffers, with the derate, bring the pin about 960 ps after the mean edge, against 525 + 9 x 941 = 8,994 ps.
* Tile side (SS, late). A buffer tree of about four levels to 2,935 SE pins, the enable setup of a clock gate (69 ps) and a late register (47 ps) need about 320 ps, against 9,410 - 525 - 28 = 8,857 ps.
* Hold (FF, early). The nearest tile pin changes no sooner than the top's port buffer and about 100 um of wire after the mean edge. The tile's own tree adds its delay to that, and the tile's hold repair adds what a late-clocked SE pin still needs from a change at 0 ps.

Setup therefore has margin of several ns on both sides, and hold is what the flow repairs. The flat timing's ``scan_en`` mode times every path from the top's ``scan_en`` port to every SE pin of the top and the tiles at the shift period, with ``scan_en`` released from case analysis and without the multicycle path (Integration notes, section Checks across the hierarchy).

Link outputs
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - Tile side, link register to the tile pin (SS, late)
     - ps
   * - link register later than the mean
     - 47
   * - clock to output, 5 um of wire and an output buffer driving 7 fF, with the derate
     - 187
   * - arrival at the tile pin
     - 234

At the top, the tile pin is about 15 um from the port buffer, which drives the port and its 5 fF in about 63 ps with the derate. The port's budget leaves 941 - 420 - 28 = 493 ps from the mean edge.

The tile's output delay is 580 ps. The tile then has 941 - 580 - 28 = 333 ps against its 234 ps (99 ps of margin). The top has 580 - 420 = 160 ps from the tile pin to the port against its 63 ps (97 ps of margin). ``scan_out`` takes the same budget, which a chain that ends anywhere in an 85 um tile meets.

Hold budgets
~~~~~~~~~~~~

The tile's minimum input and output delays are 0. An input may change at the mean clock edge, and an output must not change until 8 ps after it.

* Bus inputs, top side (FF, early). A stage register early by 47 ps, its clock to output (50 ps with the derate) and one branch buffer (16 ps) change the nearest tile pin at least 19 ps after the mean edge. The top keeps 19 ps of margin, and its hold repair sees the tile's hold arcs directly.
* Bus inputs, tile side. From 0 ps the tile needs up to about 47 ps of delay ahead of an input register that is clocked late, which its own hold repair adds.
* Link outputs. A link register early by 47 ps, its clock to output (50 ps) and the output buffer (26 ps) change the pin 29 ps after the mean edge, against the 8 ps needed (21 ps of margin). At the top the port buffer adds at least 16 ps, so the port changes no sooner than 24 ps after the edge, against 8 ps.

Shift mode
~~~~~~~~~~

In ``shift`` every tile input and output has a budget of 4000 ps maximum and 0 minimum. A scan port of the top has 3000 ps and reaches the tile through one port buffer and about 15 um of wire (under 100 ps), which leaves the top about 900 ps of margin. The tile keeps 10,000 - 4000 - 28 = 5972 ps for a path of one flop and one buffer.

Exceptions
----------

.. list-table::
   :header-rows: 1
   :widths: 34 7 10 49

   * - Exception
     - Level
     - Modes
     - Reason
   * - ``set_case_analysis 0`` on ``scan_en``
     - both
     - ``func``
     - selects functional capture
   * - ``set_case_analysis 1`` on ``scan_en``
     - both
     - ``shift``
     - selects scan shift; every clock gate is open through SE
   * - ``set_case_analysis 0`` on ``u_tile_*/lnk_data[47]`` to ``[62]``
     - top
     - both
     - Link word bits 62:47 are zero (Interface, section Link word). Each tile ties them, and its timing view has no arc to a tied output, so those link ports would otherwise read as unconstrained.
   * - ``set_max_delay -ignore_clock_latency 470 -from rst_n``
     - top
     - both
     - ``rst_n`` is asynchronous at the pin and meets only the two-flop synchroniser. The bound keeps the route from the pin short.
   * - ``set_false_path -hold -from rst_n``
     - top
     - both
     - No hold check can be met by an asynchronous edge.
   * - ``set_multicycle_path -setup 10`` and ``-hold 9`` from ``scan_en``
     - both
     - flow only
     - ``scan_en`` changes only while the clock runs at the shift period (Integration notes, section Scan), so its paths have ten functional cycles for setup. The hold check stays at the launching edge. Neither sign-off mode reads these lines. The flat timing's ``scan_en`` mode times the same paths at the shift period without these lines.
   * - ``set_multicycle_path -setup 10`` and ``-hold 9`` from ``scan_in*``
     - top
     - flow only
     - The scan inputs reach only the scan flops' SI pins, which load only while ``scan_en`` is high, at the shift period. Timed in one functional cycle, a scan input's 470 ps budget left no room for the hold buffers that its path to a late-clocked flop needed (RSZ-0064 at global route, top-grt-2). The hold check stays at the launching edge. Neither sign-off mode reads these lines; ``shift`` times both checks at 10 ns.
   * - ``set_false_path -setup -from scan_in*``
     - top
     - ``func``
     - Case analysis holds ``scan_en`` low in ``func``, which deselects SI in every scan flop of the top and the tiles, so no setup check from a scan input can be true there. The hold check stays, as on every clocked port. Flat timing reads the same file, so flat timing and sign-off treat the mode alike; the flat run of the first pass, before this line, read -222.4 ps of setup on these paths at SS. Evidence: the top bench drives ``scan_in`` with a fixed pseudo-random sequence in every functional run, and the gate-level runs of sign-off compare every output with the model, so a scan flop that took SI in ``func`` would fail them.

Apart from the two ``scan_in`` lines, neither sign-off mode has a multicycle path or a false path inside the clock. ``rst_n`` has no input delay, so sign-off takes it as asynchronous, and the top's configuration lists it as a crossing of scheme ``synchroniser`` in ``func``. Sign-off does not search ``shift`` for crossings. The bound of 470 ps is half the period, against about 100 ps for the port buffer and the wire to ``u_rst_sync`` at the west edge.

Sign-off configuration
----------------------

.. list-table::
   :header-rows: 1
   :widths: 16 40 44

   * - Setting
     - Tile
     - Top
   * - ``[files]``
     - ``1_synth.v``, ``6_final.odb`` and ``6_final.gds`` under ``build/proj_tile``
     - the same names under ``build/proj_top``
   * - ``[[mode]]``
     - ``func``, ``shift``
     - ``func``, ``shift``
   * - ``[[inserted]]``
     - ``scan_en`` = 0 for the clock gates' SE (synthesis) and for the scan flops, ``scan_in`` and ``scan_out`` (layout)
     - the same
   * - ``[[crossing]]``
     - none, since ``rst_n`` is synchronous
     - ``rst_n``, synchroniser, ``func``
   * - ``[[macro]]``
     - none
     - ``proj_tile`` with views under ``$tile_views``; ``fakeram7_256x32`` with the kit's views and the project's model
   * - ``[sim]``
     - ``tb/models/ICGx1_ASAP7_75t_R.sv``
     - the same
   * - ``[power]``
     - workload ``test=workload``, fed at the tile's M5 supply pins
     - workload ``test=workload``, fed at the bumps
   * - ``[[goal]]``
     - ``ir_drop_pct`` at most 0.6
     - ``ir_drop_pct`` at most 2.4
   * - ``[[allow]]``
     - ``lnk_data[47]`` to ``[62]`` as constant outputs
     - none
   * - ``patience``
     - default
     - 4

The 3% static drop is shared between the levels, because their drops add (Requirements, item 5): 0.6% inside the tile and 2.4% at the top to the tile pins. The locked limits already set ``ir_drop_pct`` to 3, and a configuration may not set a key that an included file sets, so each level's share is a ``[[goal]]`` on the figure ``ir_drop_pct``.

The top's ``[vars]`` entry ``tile_views`` names the folder of the tile's Liberty and LEF, by default ``build/proj_tile``. Run with ``-D tile_views=FOLDER`` to time the top against other views of the placed tile.

Bump feed points
~~~~~~~~~~~~~~~~

The top's supplies are fed at a flip-chip bump array (Specification, section Power grid and IR drop). Each rail has a bump on a 50 um pitch, VDD from (25, 25) um and VSS from (50, 50) um, so that the two rails form a checkerboard. Each bump is a 16 um pad on the M9 straps of its rail under it, and every strap under a pad gets a feed point every 2 um along its length inside the pad. On the planned 790 x 260 um die this gives 80 VDD bumps, 75 VSS bumps and 1,240 points.

``signoff/bump_sources.tcl`` writes the list. Under ``tclsh`` it takes the planned die and one strap of the rail under each bump column, which the top's grid must then provide. Once the top's grid exists, run it in OpenROAD with ``ODB`` set to that database, and it takes the die and the straps from there:

.. code-block:: sh

   ODB=build/proj_top/6_final.odb openroad -exit -no_init signoff/bump_sources.tcl

A bump with no strap of its rail under it stops the script with an error.

Using the SDC in the flow
-------------------------

* Read ``constraints/proj_tile.sdc`` or ``constraints/proj_top.sdc`` alone for placement, the clock tree and routing. It times ``func`` and the scan paths together.
* After the clock tree, set ``::clock_tree_built`` to 1 and read the SDC again before timing repair, so that the port budgets count from the mean arrival of the built tree.
* Write the tile's views from ``constraints/proj_tile.sdc`` with ``::clock_port_driven`` set to 0, one corner a session. The views keep the arcs of the scan pins, so the top also times the tile chains in ``shift``.
* Name only ports and leaf pins in any SDC, since sign-off reads the layout flat.

Checks run
----------

``signoff validate`` reads both configurations without error, ``signoff lock`` passes, and ``signoff run --only design`` passes at both levels. ``signoff run --early`` on the synthesis netlists ``build/proj_tile/1_synth.v`` and ``build/proj_top/1_synth.v`` passed lock, sdc, constrained and exceptions in both modes at SS, TT and FF. The top was run once with the tile as a black box and once with trial views of the tile, written from its unplaced netlist with ``-D tile_views``. No placed or routed database existed, so no slack, clock, electrical, crossing or drop figure has been judged.
