# Track-to-calorimeter projector

The projector is the track-to-calorimeter stage of a Level-1 particle-flow correlator ASIC, built in ASAP7 at 1.0625 GHz (941 ps). Four lanes bring up to 128 tracks an event. Each lane reads two 256 x 32 map SRAMs, projects every track to the calorimeter face and puts it on a 256-bit bus. Sixteen hardened region tiles (`proj_tile`) test each track's window against their region, sort the accepted tracks by pT into a list of 22 entries, and send the list on their own link. The top (`proj_top`) holds the lanes, the eight SRAMs, the event control and the bus in a central spine between two rows of eight tiles.

![Routed top level (top-route-2): sixteen tiles around the spine, with the SRAM pairs and lane logic at its west end](runs/pictures/proj_top_route.png)

The specification is [spec/projector.rst](spec/projector.rst). Ports, words and timing are in [doc/interface.rst](doc/interface.rst), the constraints' derivation in [doc/constraints.rst](doc/constraints.rst), the review table in [doc/design_review.rst](doc/design_review.rst) and the integration notes in [doc/integration.rst](doc/integration.rst).

## Status

The tile is signed off: `signoff run signoff/proj_tile.toml` ends in SIGNOFF PASS on the tile of the list-hold RTL (run tile-signoff-3, commit 535ed43's flow; figures in runs/signoff.csv). The top is not signed off. It was rebuilt through make alone around the signed-off tile's views, LEF and GDS (top-route-2, flow of commit b8d9459 with the final stage of commit a25ffb3 reading the routed database, `TOP_ECO=0`), and its whole sign-off run (top-signoff-2, configuration of commit a25ffb3) misses hold by 30.5 ps at FF on 141 endpoints, the track inputs. The closure work and its runs are described in [runs/closure.rst](runs/closure.rst), the first full pass in [runs/first_pass.rst](runs/first_pass.rst), and every run in [runs/runs.csv](runs/runs.csv).

**RTL freeze.** The RTL is frozen at commit 3561751 (rtl/ is unchanged since). Later RTL changes need a reason from a report, a review or a failing test, named in their commit.

![Routed tile, tile-route-3](runs/pictures/proj_tile_route.png)

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock at SS, 0.63 V, 100 C, 5% OCV, 28 ps setup uncertainty | 941 ps | tile +12.1 ps worst setup slack; top met in sign-off (views of the tile); flat, top with its tiles, -84.1 ps on 155 bus paths into the tiles | tile-signoff-3, top-signoff-2, flat timing on top-route-2 |
| Hold at FF and every corner | met | tile +10.8 ps at FF; top -30.5 ps at FF on 141 endpoints, -23.0 ps at TT, -23.5 ps at SS; flat -20.2 ps at FF on 85 endpoints, -23.5 ps at SS | tile-signoff-3, top-signoff-2, flat timing on top-route-2 |
| Latency, last track to first list word | at most 15 cycles | 11 cycles in full load; at most 15 with a held list | bench workload, every bench run |
| Event interval on a link | 32 cycles | 32 cycles | bench workload |
| Tile size | about 24,000 cells | 26,555 routed cells (25,261 after synthesis) at LIST_DEPTH 22 | tile-route-3 |
| Top size | about 14,000 cells | 18,304 routed cells | top-route-2 |
| Tile utilisation | 52% at RTL freeze | 52.0% at placement of the RTL-freeze run (56.5% after the tree and repairs) | tile-route-3 |
| SLVT at most 25%, RVT at least 35% | each level | tile 1.4% and 76.5% (0.6% and 95.2% after the Vt step, which the signed-off tile predates); top 0.7% and 69.8% | tile-route-3, tile-vt-1, top-route-2 |
| Coverage, lines and branches | 90% | 100% at both levels | tile-signoff-3, top-signoff-2 |
| Mutants caught | 26 of 30, 14 of 20 control | tile 30 and 18; top passes | tile-signoff-3, top-signoff-2 |
| Idle power over full load | at most 15% | not measured on top-route-2: the run of make power-ratio had not ended when its machine was replaced, and its reports were lost; 14.4% on the first full pass | make power-ratio (first pass, runs/first_pass.rst) |
| Static IR drop | 3% per rail | tile 0.130% on VDD (its goal 0.6%); top not judged on top-route-2 (sign-off's ir had not run when its machine was replaced) | tile-signoff-3, top-signoff-2 |
| SIGNOFF PASS, tile and top | required | tile SIGNOFF PASS; top not signed off | tile-signoff-3, top-signoff-2 |

Closed: the tile's whole sign-off; the top rebuilt from committed files through make around the signed-off tile, with no global-route overflow and no detailed-route violation (68 minutes of detailed routing on 12 threads, against 2 h 12 min on 6 threads for top-route-1); in the top's sign-off, setup in both modes at every corner, every electrical item (the 6 signal pins over the slew limit are gone), structure, gate-level simulation, equivalence, LVS, placement, grid, parasitics, corners, exceptions, constrained ports and the SDC; the func mode's setup from scan_in, a false path with the bench's evidence, which flat timing and sign-off now treat alike.

Open (rows in signoff/pending; causes and attempts in runs/closure.rst): the top's hold at the track inputs, a clock problem of the lane branch's wires that hold buffers can't mend without breaking setup; flat setup into the far tiles at SS and flat hold at FF, the two sides of one cross-corner mismatch between the root gates' wire-heavy H-tree and the padded register tree; the clock balance of the project's clock report (47 ps about the port registers' mean); the top's insertion delay of about 1.13 ns at SS; the tile's 1,028 hold buffers on shift paths (analysis only); the ECO stage, tried on the tile and on the top but not yet through its detailed route on the top; the Vt step, run on the tile but not read by the final stage of either level; the faults of the flat timing, clock report and power ratio in sign-off; issue 9's release.

The figures in this section come from the runs that they name: tile-route-3 and tile-signoff-3 on the flow of commit 535ed43, top-route-2 and top-signoff-2 as above, and the checks across the hierarchy (make flat-timing, clock-report, power-ratio with `HIER_TOP_SOURCE=flow`) on top-route-2's final views and tile-signoff-3's.

## Build and test

You need the tools of this machine's image: Yosys with read_slang, OpenROAD, Verilator 5, Icarus Verilog, KLayout, Python 3 with pytest, and the sign-off command `signoff`, which is the project's sign-off and is not part of this repository. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`. `.ci/run` installs pytest and runs `make ci`.

| Command | What it does |
|---|---|
| `make test` | model unit tests, a check that tests/cases equals the generator's output, and every run of both benches |
| `make ci` | `make test`, `signoff run --only lock,design,bench,mutants` at both levels, the tile through placement with its floorplan and Vt checks, the top's synthesis, and `signoff run --early` at both levels |
| `make LEVEL=proj_tile place` | the tile through synthesis, floorplan, scan, grid and placement; `stitch`, `cts`, `grt`, `route`, `final`, `gds`, `views` continue |
| `make top-place` | the top through placement (it reads the tile's views); `top-cts`, `top-grt`, `top-route`, `top-rcx`, `top-eco`, `top-final`, `top-gds` continue; `TOP_ECO=0` takes the final stage from the routed database and skips the ECO |
| `make LEVEL=proj_tile vt`, `make top-vt` | the leakage and Vt step on a level's routed (or repaired) database, into 5_vt.odb; the final stages do not read it yet |
| `make signoff` | the whole sign-off run of each level (`signoff-tile`, `signoff-top`), recorded in runs/signoff.csv |
| `make flat-timing`, `clock-report`, `power-ratio`, `ir-sum` | the project's checks across the hierarchy, on both levels' final views (doc/integration.rst, section Checks across the hierarchy) |
| `make handoff` | the hand-off views of both levels (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC by mode, Vt and power reports) in build/handoff/LEVEL, from the final databases and the sign-off and power-ratio reports |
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
