# Track-to-calorimeter projector

The projector is the track-to-calorimeter stage of a Level-1 particle-flow correlator ASIC, built in ASAP7 at 1.0625 GHz (941 ps). Four lanes bring up to 128 tracks an event. Each lane reads two 256 x 32 map SRAMs, projects every track to the calorimeter face and puts it on a 256-bit bus. Sixteen hardened region tiles (`proj_tile`) test each track's window against their region, sort the accepted tracks by pT into a list of 22 entries, and send the list on their own link. The top (`proj_top`) holds the lanes, the eight SRAMs, the event control and the bus in a central spine between two rows of eight tiles.

![Routed top level (top-route-5, after its three ECO rounds): sixteen tiles around the spine, with the SRAM pairs and lane logic at its west end](runs/pictures/proj_top_route.png)

The specification is [spec/projector.rst](spec/projector.rst). Ports, words and timing are in [doc/interface.rst](doc/interface.rst), the constraints' derivation in [doc/constraints.rst](doc/constraints.rst), the review table in [doc/design_review.rst](doc/design_review.rst) and the integration notes in [doc/integration.rst](doc/integration.rst).

## Status

Both levels were rebuilt through make on a new machine with an empty build folder (commits b6675dd and 3cb2530). The tile is signed off: `signoff run signoff/proj_tile.toml` ends in SIGNOFF PASS on tile-route-6 (run tile-signoff-7, 28 checks with 15 faults; the layout repeats tile-route-5's). The top is not yet signed off. top-route-5 meets timing in the flow's extraction (setup +7.9 ps at SS, hold +5.2 ps at FF); its sign-off run top-signoff-6 ends in SIGNOFF FAIL with 29 checks passed (DRC, LVS, slack, IR, levels and 17 faults among them) and clocks failed: the port skew at FF now passes (47.96 ps on top-signoff-5), and at SS 4 of 229 port registers stand up to 55.76 ps after the registers' mean against 47.05 ps (listed in signoff/pending). Flat timing across the hierarchy now misses by 7.4 ps at SS on 10 endpoints of the bus into the east column's tiles (-64.1 ps on 172 endpoints before) and meets hold at FF (+5.2 ps): the cause left is the root gates' tree, which clocks the east columns' tiles 65 to 75 ps before the west columns'. Release 1.0 has not been made. The closure work and its runs are in [runs/closure.rst](runs/closure.rst) (sections Both levels rebuilt, and Both levels rebuilt on a new machine), the first full pass in [runs/first_pass.rst](runs/first_pass.rst), and every run in [runs/runs.csv](runs/runs.csv).

**RTL freeze.** The RTL is frozen at commit 3561751 (rtl/ is unchanged since). Later RTL changes need a reason from a report, a review or a failing test, named in their commit.

![Routed tile, tile-route-5 (tile-route-6 repeats it)](runs/pictures/proj_tile_route.png)

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock at SS, 0.63 V, 100 C, 5% OCV, 28 ps setup uncertainty | 941 ps | tile +15.6 ps worst setup slack (sign-off); top +7.9 ps (sign-off and the flow's extraction); flat, the top with its tiles, -7.4 ps on 10 endpoints, all on the bus into the east column's tiles (-64.1 ps on 172 on top-route-4) | tile-signoff-7, top-signoff-6, flat timing on top-route-5 |
| Hold at FF and every corner | met | tile +12.8 ps at FF (sign-off); top +5.2 ps at FF (sign-off), +10.9 ps at SS, +9.2 ps at TT in the flow's extraction; flat +5.2 ps at FF and +10.9 ps at SS (met) | tile-signoff-7, top-route-5, flat timing on top-route-5 |
| Clock: port skew and clock slew | 47.05 ps about the registers' mean; 60 ps at TT | sign-off: port skew 55.76 ps at SS on 4 of 229 port registers, late (fails), TT and FF pass, clock slew passes; clock report on top-route-5: port registers 50.3 / 33.2 / 43.4 ps and bus and tile registers 119.4 / 77.6 / 57.3 ps from the port registers' mean at SS / TT / FF (fails: east tiles early, lane 2's bus-stage slot registers 100 ps early at SS) | top-signoff-6, make clock-report on top-route-5 |
| Latency, last track to first list word | at most 15 cycles | 11 cycles in full load; at most 15 with a held list | bench workload, every bench run |
| Event interval on a link | 32 cycles | 32 cycles | bench workload |
| Tile size | about 24,000 cells | 26,528 routed cells (25,261 after synthesis) at LIST_DEPTH 22 | tile-route-5 |
| Top size | about 14,000 cells | 24,854 routed cells; the tiles' 60 ps input limit gives their bus pins repeaters of their own (18,299 on top-route-4) | top-route-5 |
| Tile utilisation | 52% at RTL freeze | 52.0% at placement (56.5% after the tree and repairs) | tile-route-5 |
| SLVT at most 25%, RVT at least 35% | each level | tile 0.5% and 95.0% (1.6% and 76.3% before the Vt step); top 0.3% and 94.7% (3.8% and 54.3% before) | tile-route-6, top-route-5 |
| Leakage, before and after the Vt step | recorded | tile 0.0116 to 0.0062 mW at TT, 0.1045 to 0.0613 mW at SS; the top's step, whose report counts the tiles' and SRAMs' views too, 1.0536 to 1.0376 mW at TT and 1.2293 to 1.0967 mW at SS | tile-route-5 (repeated by tile-route-6), top-route-5 (reports/vt_summary.txt) |
| Coverage, lines and branches | 90% | 100% at both levels | tile-signoff-7, top-signoff-6 |
| Mutants caught | 26 of 30, 14 of 20 control | tile 30 and 18; top passes | tile-signoff-7, top-signoff-6 |
| Idle power over full load | at most 15% | 16.3% at TT (9.546 of 58.441 mW): fails; the top's own clock tree idles at 3.559 mW against 2.409 mW on top-route-4, from the port register trim's 215 delay buffers, one a register | make power-ratio on top-route-5 with tile-route-6 |
| Static IR drop | 3% per rail | tile 0.105% on VDD and 0.106% on VSS (its goal 0.6%); top 1.53% (10.73 mV), its worst rail (its goal 2.4%) | tile-signoff-7, top-signoff-6 |
| SIGNOFF PASS, tile and top | required | tile SIGNOFF PASS; top SIGNOFF FAIL on clocks alone, port skew at SS 8.7 ps over on 4 late port registers (29 checks pass) | tile-signoff-7, top-signoff-6 |

Closed in the round of top-route-4: the idle power ratio (15.5% to 14.8%; top-route-5 takes it to 16.3% again, item 3 of Open), by a clock tree without the tree builder's latency chain, double-spaced nets and dummy loads, with BUFx8 leaves and chains of BUFx2 and BUFx4 inside (the top's tree 3.85 mW at TT against 4.48 mW on the same placement); the 46 ps step between the register tree and the tiles' flops, which came from global routes reading that latency chain and the double-spaced nets slow (on top-route-4's extracted wires the bus-stage registers stand within 4 ps of their aim at every corner); the top's detailed route, 19 minutes and 7.2 GB against 62 minutes and 15.0 GB; the ECO rounds, 12 to 30 minutes each against about 70, with the detailed route in steps; the Vt step, which moved 5,298 of the top's cells (RVT 98.4%) where it had repeated one choice and moved 32; the tile's hold delay on its bus inputs, now behind the port buffers (tile-route-5); the scan flush and four-state checks on both final levels (PASS); the floorplan check and scan flush cut down and compared item by item with their earlier versions and faults.

Open (causes and attempts in runs/closure.rst; signoff/pending lists what sign-off fails):

1. Flat timing: setup -7.4 ps at SS on 10 endpoints of the bus into the east column's tiles (top-route-5). The tiles' bus pins now get repeaters of their own and sharp edges, and hold at FF is met; the miss left is the root gates' tree, which clocks the east columns' tiles 65 to 75 ps before the west columns' at SS. The trunk's move off the west branches (commit b6675dd) took that spread from 92 ps to 76 ps; the tree needs balancing by column on global routes and on extracted wires.
2. Port skew: the port register trim of top-route-4 found none of the lanes' data registers (a lookup by unescaped names, fixed in commit 0b6a78b). On top-route-5 it padded 138 and then 77 lane registers by one delay buffer each, which overshoots at SS (a buffer moves a register about 28 ps at SS and 15 ps at FF) and cost setup on the lane registers' paths into the SRAMs, repaired in the third round. In top-signoff-6 the port skew passes at FF and TT and fails at SS on 4 late port registers (55.76 ps, ``u_evt_ctrl.window_q[15]_reg``), which a pad cannot fix; the clock report finds the tiles' spread of item 1.
3. Idle power ratio 16.3% at TT against 15% (14.8% on top-route-4): the trim's one buffer a port register added 1.15 mW to the top's idle clock tree; the trim must pad leaves, not registers.
4. The tile's hold buffers on shift paths (1,354 hold buffers, analysis only); the faults of the flat timing, clock report and power ratio in sign-off, which wait for those checks to pass (the power ratio now passes); the release.

The figures in this section come from the runs that they name: tile-route-6 on the tile flow of commit b6675dd (the layout of tile-route-5, on commit 7a55434's flow, with the views of b6675dd), tile-signoff-7 on the sign-off configuration of commit b6675dd; top-route-5 on the top flow of commit 3cb2530 (`make top-gds`, all stages); top-signoff-6 on top-route-5 and the sign-off configuration of commit 3cb2530; top-signoff-5 on top-route-4 and commit 53cc9b2; the checks across the hierarchy (make flat-timing, clock-report and power-ratio with `HIER_SOURCE=flow`) on top-route-5's and tile-route-6's final views; rows that name top-route-4 or tile-route-5 keep those runs' figures.

## Build and test

You need the tools of this machine's image: Yosys with read_slang, OpenROAD, Verilator 5, Icarus Verilog, KLayout, Python 3 with pytest, and the sign-off command `signoff`, which is the project's sign-off and is not part of this repository. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`. `.ci/run` installs pytest and runs `make ci`.

| Command | What it does |
|---|---|
| `make test` | model unit tests, a check that tests/cases equals the generator's output, and every run of both benches |
| `make ci` | `make test`, `signoff run --only lock,design,bench,mutants` at both levels, the tile through placement with its floorplan and Vt checks, the top's synthesis, and `signoff run --early` at both levels |
| `make LEVEL=proj_tile place` | the tile through synthesis, floorplan, scan, grid and placement; `stitch`, `cts`, `grt`, `route`, `final`, `gds`, `views` continue |
| `make top-place` | the top through placement (it reads the tile's views); `top-cts`, `top-grt`, `top-route`, `top-vt`, `top-final`, `top-gds` continue; `top-rcx`, `top-eco`, `top-eco2` and `top-eco3` (the clock and repairs on extracted wires, routed again, in three rounds) run between routing and the Vt step; `TOP_ECO=0` leaves them out |
| `make LEVEL=proj_tile vt`, `make top-vt` | the leakage and Vt step on a level's routed (or repaired) database, into 5_vt.odb, which the level's final stage reads |
| `make signoff` | the whole sign-off run of each level (`signoff-tile`, `signoff-top`), recorded in runs/signoff.csv |
| `make flat-timing`, `clock-report`, `power-ratio`, `ir-sum` | the project's checks across the hierarchy, on both levels' final views (doc/integration.rst, section Checks across the hierarchy) |
| `make handoff` | the hand-off views of both levels (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC by mode, Vt and power reports) in build/handoff/LEVEL, from the final databases and the sign-off and power-ratio reports |
| `make results` | every result from committed files, in order: both levels to GDS, both sign-off runs, the final scan flush and the checks across the hierarchy (several hours) |
| `make check-floorplan-tile`, `check-floorplan-top`, `vt-mix-tile`, `vt-mix-top` | the project's floorplan, scan and Vt-mix checks on a placed level |
| `make scan-flush-tile`, `scan-flush-top`, `xprop-tile`, `xprop-top`, `xprop-tile-netlist`, `xprop-top-netlist` | scan shift through every chain, and the four-state reset check on the RTL and on the final netlists |

Make `build/` a link to a folder outside the checkout before you build. A stage runs again only when the content of its inputs changes.

The project's own checks (floorplan, Vt mix, scan flush, four-state reset, and the flat timing, clock report, idle power ratio and IR sum across the hierarchy) cover what `signoff` does not judge. The floorplan, Vt-mix, scan-flush and four-state checks and the IR sum are each shown to fail on a bad input by a `[[fault]]` entry in a level's sign-off configuration. The flat timing's fault (tests/faults/hier_bus_resistance.tcl) was seen to fail once outside sign-off. The faults of the clock report and the power ratio have not been run yet, and none of the three can join sign-off until its check passes on the clean views, since a fault must fail a check that passes without it.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; constants in rtl/common/proj_pkg.sv |
| model/ | the bit-exact reference model and its unit tests |
| tests/ | the case generator, the generated bench cases, and the faults for the own checks |
| tb/ | the top and tile benches, the four-state benches, and simulation models of the SRAM and the clock gate |
| constraints/ | SDC by level and mode |
| flow/ | Yosys and OpenROAD scripts, one a stage, driven by flow/flow.mk and flow/top/top.mk |
| scripts/ | the project's own checks |
| signoff/ | locked limits and the sign-off configuration of each level |
| spec/, doc/ | the specification, the interface, constraints, integration notes and the review table |
| runs/ | the table of runs, pictures, and a record of each run that decided something |
