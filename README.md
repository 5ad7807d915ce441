# Track-to-calorimeter projector

The projector is the track-to-calorimeter stage of a Level-1 particle-flow correlator ASIC, built in ASAP7 at 1.0625 GHz (941 ps). Four lanes bring up to 128 tracks an event. Each lane reads two 256 x 32 map SRAMs, projects every track to the calorimeter face and puts it on a 256-bit bus. Sixteen hardened region tiles (`proj_tile`) test each track's window against their region, sort the accepted tracks by pT into a list of 22 entries, and send the list on their own link. The top (`proj_top`) holds the lanes, the eight SRAMs, the event control and the bus in a central spine between two rows of eight tiles.

![Routed top level (top-route-1): sixteen tiles around the spine, with the SRAM pairs and lane logic at its west end](runs/pictures/proj_top_route.png)

The specification is [spec/projector.rst](spec/projector.rst). Ports, words and timing are in [doc/interface.rst](doc/interface.rst), the constraints' derivation in [doc/constraints.rst](doc/constraints.rst), the review table in [doc/design_review.rst](doc/design_review.rst) and the integration notes in [doc/integration.rst](doc/integration.rst).

## Status

The tile is signed off: `signoff run signoff/proj_tile.toml` ends in SIGNOFF PASS on the tile of the list-hold RTL (run tile-signoff-3, commit 535ed43's flow; figures in runs/signoff.csv). The top is not signed off. Its first routed layout (top-route-1) was built around the tile before the list hold, whose outline and pins differ from the signed-off tile's, and it misses hold at FF by 69.7 ps. The first full pass is described in [runs/first_pass.rst](runs/first_pass.rst), and every run in [runs/runs.csv](runs/runs.csv).

**RTL freeze.** The RTL is frozen at commit 3561751 (rtl/ is unchanged since). Later RTL changes need a reason from a report, a review or a failing test, named in their commit.

![Routed tile, tile-route-3](runs/pictures/proj_tile_route.png)

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock at SS, 0.63 V, 100 C, 5% OCV, 28 ps setup uncertainty | 941 ps | tile +12.1 ps worst setup slack; top -5.6 ps | tile-signoff-3, top-signoff-1p |
| Hold at FF and every corner | met | tile +10.8 ps at FF; top -69.7 ps at FF on 566 endpoints, -57.2 ps at SS | tile-signoff-3, top-signoff-1p |
| Latency, last track to first list word | at most 15 cycles | 11 cycles in full load; at most 15 with a held list | bench workload, every bench run |
| Event interval on a link | 32 cycles | 32 cycles | bench workload |
| Tile size | about 24,000 cells | 26,555 routed cells (25,261 after synthesis) at LIST_DEPTH 22 | tile-route-3 |
| Top size | about 14,000 cells | 18,198 routed cells | top-route-1 |
| Tile utilisation | 52% at RTL freeze | 52.0% at placement of the RTL-freeze run (56.5% after the tree and repairs) | tile-route-3 |
| SLVT at most 25%, RVT at least 35% | each level | tile 1.4% and 76.5%; top 0.1% and 70.1% | tile-route-3, top-route-1 |
| Coverage, lines and branches | 90% | 100% at both levels | tile-signoff-3; signoff --only coverage (top) |
| Mutants caught | 26 of 30, 14 of 20 control | tile 30 and 18; top 27 and 19 | tile-signoff-3; signoff --only mutants (top, commit 3561751) |
| Idle power over full load | at most 15% | 14.4% at TT: 8.175 mW idle over 56.837 mW full load, standard cells, SRAMs left out | make power-ratio on tile-signoff-3 and top-route-1 |
| Static IR drop | 3% per rail | tile 0.130% on VDD (its goal 0.6%), top 1.53% on VDD (its goal 2.4%); sum 1.66% on VDD, 1.28% on VSS | tile-signoff-3, top-ir, make ir-sum |
| Leakage, standard cells | none set | 0.250 mW at TT (workload), 1.77 mW at SS (default activity), whole block | make power-ratio |
| SIGNOFF PASS, tile and top | required | tile SIGNOFF PASS; top not signed off | tile-signoff-3, top-signoff-1 |

Closed: the tile's whole sign-off; both levels routed with no global-route overflow and no detailed-route violation, and streamed to GDS; the tile's scan flush on its final database; the top's grid, routing, placement and static IR drop in sign-off; the idle power ratio and the IR sum on the final views.

Open (rows in signoff/pending, classes in runs/first_pass.rst): the top's hold at every corner and 5.6 ps of setup; its clock slew on gated bus stages, and port registers up to 60.5 ps from their mean; 6 signal pins over the slew limit; the top rebuilt around the signed-off tile (levels), with its clock balanced on routed wires (the repeated H-tree of commit 7560f54 still reads -43.0 ps of hold at FF on global routes, top-grt-2); flat timing across the hierarchy (hold -98.4 ps at FF on 1,097 endpoints, -85.3 ps at SS); the faults of the flat timing, clock report and power ratio in sign-off; the top's DRC, which no finished run has judged.

The figures in this section come from the runs that they name: tile-route-3 and tile-signoff-3 on the flow of commit 535ed43, top-route-1 on the flow of commit 242da84 with the tile before the list hold, and the top's sign-off checks on the configuration of commit adbaab3.

## Build and test

You need the tools of this machine's image: Yosys with read_slang, OpenROAD, Verilator 5, Icarus Verilog, KLayout, Python 3 with pytest, and the sign-off command `signoff`, which is the project's sign-off and is not part of this repository. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`. `.ci/run` installs pytest and runs `make ci`.

| Command | What it does |
|---|---|
| `make test` | model unit tests, a check that tests/cases equals the generator's output, and every run of both benches |
| `make ci` | `make test`, `signoff run --only lock,design,bench,mutants` at both levels, the tile through placement with its floorplan and Vt checks, the top's synthesis, and `signoff run --early` at both levels |
| `make LEVEL=proj_tile place` | the tile through synthesis, floorplan, scan, grid and placement; `stitch`, `cts`, `grt`, `route`, `final`, `gds`, `views` continue |
| `make top-place` | the top through placement (it reads the tile's views); `top-cts`, `top-grt`, `top-route`, `top-final`, `top-gds` continue |
| `make signoff` | the whole sign-off run of each level (`signoff-tile`, `signoff-top`), recorded in runs/signoff.csv |
| `make flat-timing`, `clock-report`, `power-ratio`, `ir-sum` | the project's checks across the hierarchy, on both levels' final views (doc/integration.rst, section Checks across the hierarchy) |
| `make results` | every result from committed files, in order: both levels to GDS, both sign-off runs, the final scan flush and the checks across the hierarchy (several hours) |
| `make check-floorplan-tile`, `check-floorplan-top`, `vt-mix-tile`, `vt-mix-top` | the project's floorplan, scan and Vt-mix checks on a placed level |
| `make scan-flush-tile`, `scan-flush-top`, `xprop-tile`, `xprop-top` | scan shift through every chain, and the four-state reset check |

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
