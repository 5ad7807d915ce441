# Track-to-calorimeter projector

The projector is the track-to-calorimeter stage of a Level-1 particle-flow correlator ASIC, built in ASAP7 at 1.0625 GHz (941 ps). Four lanes bring up to 128 tracks an event. Each lane reads two 256 x 32 map SRAMs, projects every track to the calorimeter face and puts it on a 256-bit bus. Sixteen hardened region tiles (`proj_tile`) test each track's window against their region, sort the accepted tracks by pT into a list of 22 entries, and send the list on their own link. The top (`proj_top`) holds the lanes, the eight SRAMs, the event control and the bus in a central spine between two rows of eight tiles.

![Routed top level (top-route-3): sixteen tiles around the spine, with the SRAM pairs and lane logic at its west end](runs/pictures/proj_top_route.png)

The specification is [spec/projector.rst](spec/projector.rst). Ports, words and timing are in [doc/interface.rst](doc/interface.rst), the constraints' derivation in [doc/constraints.rst](doc/constraints.rst), the review table in [doc/design_review.rst](doc/design_review.rst) and the integration notes in [doc/integration.rst](doc/integration.rst).

## Status

The tile is signed off: `signoff run signoff/proj_tile.toml` ends in SIGNOFF PASS (run tile-signoff-4) on the tile rebuilt from committed files through make (tile-route-4), whose final stage reads the database of the Vt step. The top is not signed off. It was rebuilt through make alone around tile-route-4's views, LEF and GDS (top-route-3, top flow of commit e5cec9f, `TOP_ECO=0`), and its sign-off run (top-signoff-3) ends in SIGNOFF FAIL: it misses hold by 37.5 ps at FF on 80 endpoints and setup by 3.0 ps at SS on 27, has one pin 0.5 ps over the slew limit, and leaves port skew (96.1 ps at SS) and clock slew (88.9 ps at TT on 22 pins) open. The closure work and its runs are in [runs/closure.rst](runs/closure.rst), the first full pass in [runs/first_pass.rst](runs/first_pass.rst), and every run in [runs/runs.csv](runs/runs.csv).

**RTL freeze.** The RTL is frozen at commit 3561751 (rtl/ is unchanged since). Later RTL changes need a reason from a report, a review or a failing test, named in their commit.

![Routed tile, tile-route-3 (tile-route-4 has the same layout, with the Vt step's cells)](runs/pictures/proj_tile_route.png)

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock at SS, 0.63 V, 100 C, 5% OCV, 28 ps setup uncertainty | 941 ps | tile +12.1 ps worst setup slack; top -3.0 ps on 27 endpoints (lane input registers into the SRAMs' address pins); flat, top with its tiles, -117.2 ps on 107 bus paths into the tiles | tile-signoff-4, top-signoff-3, flat timing on top-route-3 |
| Hold at FF and every corner | met | tile +12.7 ps at FF; top -37.5 ps at FF on 80 endpoints, -31.4 ps at TT, -32.3 ps at SS (bus stages into the column registers); flat -37.5 ps at FF on 94 endpoints, -32.3 ps at SS | tile-signoff-4, top-signoff-3, flat timing on top-route-3 |
| Latency, last track to first list word | at most 15 cycles | 11 cycles in full load; at most 15 with a held list | bench workload, every bench run |
| Event interval on a link | 32 cycles | 32 cycles | bench workload |
| Tile size | about 24,000 cells | 26,555 routed cells (25,261 after synthesis) at LIST_DEPTH 22 | tile-route-4 |
| Top size | about 14,000 cells | 18,352 routed cells | top-route-3 |
| Tile utilisation | 52% at RTL freeze | 52.0% at placement (56.5% after the tree and repairs) | tile-route-4 |
| SLVT at most 25%, RVT at least 35% | each level | tile 0.6% and 95.2% (1.4% and 76.5% before the Vt step); top 0.1% and 98.9% (0.5% and 69.9% before) | tile-route-4, top-route-3 |
| Leakage, before and after the Vt step | recorded | tile 0.0114 to 0.0064 mW at TT, 0.1036 to 0.0627 mW at SS; the top's step, whose report counts the tiles' and SRAMs' views too, 1.040 to 1.034 mW at TT and 1.119 to 1.068 mW at SS; after both steps the top's own cells leak 0.0357 mW and the sixteen tiles 1.0195 mW at SS | tile-route-4, top-route-3 (reports/vt_summary.txt), make power-ratio |
| Coverage, lines and branches | 90% | 100% at both levels | tile-signoff-4, top-signoff-3 |
| Mutants caught | 26 of 30, 14 of 20 control | tile 30 and 18; top passes | tile-signoff-4, top-signoff-3 |
| Idle power over full load | at most 15% | 15.5% at TT (8.827 of 57.085 mW): fails; the top's own clock tree idles at 2.888 mW, against 2.122 mW on the first pass (14.4%), from the BUFx8 delay chains that align its branches | make power-ratio on top-route-3 with tile-signoff-4 |
| Static IR drop | 3% per rail | tile 0.129% on VDD (its goal 0.6%); top 1.53% on VDD and 1.18% on VSS (its goal 2.4%) | tile-signoff-4, top-signoff-3 |
| SIGNOFF PASS, tile and top | required | tile SIGNOFF PASS; top not signed off | tile-signoff-4, top-signoff-3 |

Closed: the tile's whole sign-off, on the tile after the Vt step; both levels rebuilt from committed files through make into an empty build folder (tile 1 h 50 min, top 1 h 52 min, top detailed route 62 minutes on 12 threads); the Vt step as a stage of both levels' flows, read by their final stages; the top's track-input hold class (-30.5 ps at FF in top-signoff-2, now +1.3 ps), by a port registers' branch of cells aligned to the registers' mean; the project's port-register balance across the hierarchy (within 44.5 / 32.6 / 41.6 ps of the mean at SS / TT / FF, against 47 ps); in the top's sign-off (top-signoff-3, SIGNOFF FAIL), 26 checks pass: DRC, judged on the top for the first time, levels (the tile's GDS and views inside the top match its sign-off), LVS, equivalence, gate-level simulation, crossings, grid, IR drop (1.53% on VDD; 1.660% summed with the tile's by make ir-sum), power, routing, placement, macros, the SDC and the rest; the scan flush of all 34 chains on both final databases.

Open (rows in signoff/pending; causes and attempts in runs/closure.rst):

1. The top's hold, at every corner, on the bus stages into the column registers and the tiles: on extracted wires the register tree stands 53 to 69 ps before the tiles' flops, where global routing had it 7 to 21 ps after, and hold buffers have no room at SS.
2. The top's setup, -3.0 ps at SS on 27 endpoints, and one pin 0.5 ps over the slew limit at SS: both for the ECO stage, whose detailed route has not yet run through on the top.
3. Flat setup into the tiles, -117.2 ps at SS: the tile's timing view gives scalar checks at its pins, so a slow edge at a bus pin (140.6 ps) through the tile's hold buffer at that pin (321.7 ps at SS) is seen only flat. The fix is a transition limit at the tiles' bus pins and the tile's hold delay after its port buffers.
4. Sign-off's port skew, 96.1 ps at SS on 58 of 229 port registers, and the project's clock report (bus-stage and tile registers up to 107.5 ps from the port registers' mean): the same step as item 1, since the port registers' branch was aligned on global routes; and clock slew, 88.9 ps at TT on 22 pins.
5. The lane branch's leaf balance (commit 31a7aca) was tried on global routes only; top-route-3 predates it.
6. The idle ratio, 15.5% at TT against 15%: the delay chains of the top's tree are BUFx8 throughout, where a buffer inside a chain drives only the next one.
7. The tile's 1,028 hold buffers on shift paths (analysis only); the faults of the flat timing, clock report and power ratio in sign-off; the four-state check on final netlists (it runs on the RTL); the release.

The figures in this section come from the runs that they name: tile-route-4 and tile-signoff-4 on the tile flow of commit 3a7bce9 (unchanged since), top-route-3 on the top flow of commit e5cec9f and top-signoff-3 on the sign-off configuration of commit 235d91e (unchanged since but for its pending rows), and the checks across the hierarchy (make flat-timing, clock-report, power-ratio with `HIER_TOP_SOURCE=flow`) on top-route-3's final views and tile-signoff-4's.

## Build and test

You need the tools of this machine's image: Yosys with read_slang, OpenROAD, Verilator 5, Icarus Verilog, KLayout, Python 3 with pytest, and the sign-off command `signoff`, which is the project's sign-off and is not part of this repository. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`. `.ci/run` installs pytest and runs `make ci`.

| Command | What it does |
|---|---|
| `make test` | model unit tests, a check that tests/cases equals the generator's output, and every run of both benches |
| `make ci` | `make test`, `signoff run --only lock,design,bench,mutants` at both levels, the tile through placement with its floorplan and Vt checks, the top's synthesis, and `signoff run --early` at both levels |
| `make LEVEL=proj_tile place` | the tile through synthesis, floorplan, scan, grid and placement; `stitch`, `cts`, `grt`, `route`, `final`, `gds`, `views` continue |
| `make top-place` | the top through placement (it reads the tile's views); `top-cts`, `top-grt`, `top-route`, `top-vt`, `top-final`, `top-gds` continue; `TOP_ECO=1` puts `top-rcx` and `top-eco` (repairs on extracted wires, routed again) between routing and the Vt step, a stage whose detailed route has not yet run through on the top |
| `make LEVEL=proj_tile vt`, `make top-vt` | the leakage and Vt step on a level's routed (or repaired) database, into 5_vt.odb, which the level's final stage reads |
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
