# Track-to-calorimeter projector

The projector is the track-to-calorimeter stage of a Level-1 particle-flow correlator ASIC, built in ASAP7 at 1.0625 GHz (941 ps). Four lanes bring up to 128 tracks an event. Each lane reads two 256 x 32 map SRAMs, projects every track to the calorimeter face and puts it on a 256-bit bus. Sixteen hardened region tiles (`proj_tile`) test each track's window against their region, sort the accepted tracks by pT into a list of 22 entries, and send the list on their own link. The top (`proj_top`) holds the lanes, the eight SRAMs, the event control and the bus in a central spine between two rows of eight tiles.

![Routed top level (top-route-3; top-eco-3 keeps its layout, with the ECO rounds' cells): sixteen tiles around the spine, with the SRAM pairs and lane logic at its west end](runs/pictures/proj_top_route.png)

The specification is [spec/projector.rst](spec/projector.rst). Ports, words and timing are in [doc/interface.rst](doc/interface.rst), the constraints' derivation in [doc/constraints.rst](doc/constraints.rst), the review table in [doc/design_review.rst](doc/design_review.rst) and the integration notes in [doc/integration.rst](doc/integration.rst).

## Status

The tile is signed off: `signoff run signoff/proj_tile.toml` ends in SIGNOFF PASS (run tile-signoff-5, 28 checks with 15 faults, on tile-route-4). The top is not yet signed off. Its sign-off run on top-eco-3 (top-signoff-4) passed every check but one, 29 of 30: slack (setup +4.2 ps at SS, hold +4.4 ps at FF, +5.6 ps at SS, +12.1 ps at TT), clocks (port skew 19.9 ps at SS against 47.05 ps, clock slew 40.7 ps at TT against 60 ps), electrical, DRC, LVS, IR drop and the rest. Levels failed, with "no run of its own has judged this GDS", because the tile's sign-off ran again into build/signoff/proj_tile while the top's run read it. Run alone afterwards (`signoff run signoff/proj_top.toml --only levels`), levels passes, 1 of 1. A whole run of the top with nothing beside it is the step that signs it off. top-eco-3 is top-route-3 after two ECO rounds on its extracted wires, built through make around tile-route-4's views, LEF and GDS. The block is not finished: flat timing across the hierarchy, the project's clock report and the idle power ratio fail (items 1 to 3 below), and release 1.0 has not been made. The closure work and its runs are in [runs/closure.rst](runs/closure.rst), the first full pass in [runs/first_pass.rst](runs/first_pass.rst), and every run in [runs/runs.csv](runs/runs.csv).

**RTL freeze.** The RTL is frozen at commit 3561751 (rtl/ is unchanged since). Later RTL changes need a reason from a report, a review or a failing test, named in their commit.

**A fix for the flat timing into the tiles was tried, not yet taken.** A scratch run of the tile (tile-scratch-t1) timed its bus inputs with the top's slow edge, 150 ps for setup, in its SDC. A new step, flow/tile/pre_global_place.tcl, kept the nets from the bus pins to their port buffers out of repairs, so that the tile's hold delay sits behind its port buffers. The scratch tile closed at setup +17.0 ps at SS and hold +12.7 ps at FF. With it in the top, the bus into the tiles passes flat setup. Commit 4609511 carried both changes. The next commit took them back: sign-off's SDC check wants `set_driving_cell` at both min and max on every input, and `set_input_transition` does not count. The next attempt gives the bus inputs a driving cell whose edge matches the top's. The tile flow of the head of main is that of tile-route-4, apart from comments.

![Routed tile, tile-route-3 (tile-route-4 has the same layout, with the Vt step's cells)](runs/pictures/proj_tile_route.png)

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock at SS, 0.63 V, 100 C, 5% OCV, 28 ps setup uncertainty | 941 ps | tile +12.1 ps worst setup slack; top +4.2 ps (a lane projection path of 43 cells); flat, the top with its tiles, -40.7 ps on 72 endpoints (bus into the tiles -39.8 ps, and the track inputs against the flat registers' mean) | tile-signoff-5, top-signoff-4, flat timing on top-eco-3 |
| Hold at FF and every corner | met | tile +12.7 ps at FF; top +4.4 ps at FF, +5.6 ps at SS, +12.1 ps at TT; flat -6.2 ps at FF on 12 endpoints, all bus paths into the tiles; +5.6 ps at SS | tile-signoff-5, top-signoff-4, flat timing on top-eco-3 |
| Clock: port skew and clock slew | 47.05 ps about the registers' mean; 60 ps at TT | top 19.9 / 15.7 / 17.6 ps at SS / TT / FF, 40.7 ps at TT; the project's clock report across the hierarchy fails (items 2 and 3) | top-signoff-4, make clock-report on top-eco-3 |
| Latency, last track to first list word | at most 15 cycles | 11 cycles in full load; at most 15 with a held list | bench workload, every bench run |
| Event interval on a link | 32 cycles | 32 cycles | bench workload |
| Tile size | about 24,000 cells | 26,555 routed cells (25,261 after synthesis) at LIST_DEPTH 22 | tile-route-4 |
| Top size | about 14,000 cells | 18,525 routed cells | top-eco-3 |
| Tile utilisation | 52% at RTL freeze | 52.0% at placement (56.5% after the tree and repairs) | tile-route-4 |
| SLVT at most 25%, RVT at least 35% | each level | tile 0.6% and 95.2% (1.4% and 76.5% before the Vt step); top 0.4% and 70.4% (0.5% and 70.2% before; the step moved 32 cells, see runs/closure.rst) | tile-route-4, top-eco-3 |
| Leakage, before and after the Vt step | recorded | tile 0.0114 to 0.0064 mW at TT, 0.1036 to 0.0627 mW at SS; the top's step, whose report counts the tiles' and SRAMs' views too, 1.0397 to 1.0397 mW at TT and 1.1190 to 1.1188 mW at SS; the block with the default activity 1.1024 mW at SS | tile-route-4, top-eco-3 (reports/vt_summary.txt), make power-ratio |
| Coverage, lines and branches | 90% | 100% at both levels | tile-signoff-5, top-signoff-4 |
| Mutants caught | 26 of 30, 14 of 20 control | tile 30 and 18; top passes | tile-signoff-5, top-signoff-4 |
| Idle power over full load | at most 15% | 15.5% at TT (8.890 of 57.218 mW): fails; the top's own clock tree idles at 2.936 mW, from the BUFx8 delay chains that align its branches | make power-ratio on top-eco-3 with tile-route-4 |
| Static IR drop | 3% per rail | tile 0.129% on VDD (its goal 0.6%); top 1.53% on VDD and 1.18% on VSS (its goal 2.4%) | tile-signoff-5, top-signoff-4 |
| SIGNOFF PASS, tile and top | required | tile SIGNOFF PASS; top SIGNOFF FAIL on levels alone (above) | tile-signoff-5, top-signoff-4 |

Closed: the tile's whole sign-off, now with the fault of the four-state check on its netlist; in the top's sign-off, slack, clocks and electrical, each failing or open in top-signoff-3 (hold -37.5 ps at FF, setup -3.0 ps, port skew 96.1 ps, clock slew 88.9 ps, one slew pin), by an ECO stage of two rounds on the extracted wires that make runs (`make top-eco`, `top-eco2`): it splits the clock leaves whose flops spread or whose slew is over, lifts the lane branch's late node, aligns the lanes to the registers' mean, and repairs slew, setup and hold on the extracted wires, with its detailed route through (about 62 minutes a round); DRC, LVS, IR, power and the rest passing again on the repaired top; the four-state check on both levels' final netlists (`make xprop-tile-netlist`, `xprop-top-netlist`, PASS); the scan flush of all 34 chains on the repaired top (PASS, 470 s).

Open (causes and attempts in runs/closure.rst; signoff/pending holds no row, since every check of both levels passes alone):

1. Flat timing: setup -40.7 ps at SS on the bus into the tiles and on the track inputs, hold -6.2 ps at FF on the bus into the tiles. The tile's view times its bus pins with a fast edge, and the top's edge (140.6 ps at SS) slows the tile's hold buffer at each pin. The fix tried in the scratch tile (above) still needs a form that sign-off's SDC check accepts, and the top must then be rebuilt around the new views. The track inputs miss because flat timing counts their budgets from the mean of all registers, the tiles' flops among them, and the top's registers stand 46 ps before the tiles' flops.
2. The project's clock report: port registers 48.6 / 54.1 ps from their mean at TT / FF and bus-stage registers up to 101.2 ps at SS, against 47 ps. The same 46 ps step between the register tree and the tiles' flops, at every corner, which is wire and not cells: the tree stage's structure, not padding, is to take it.
3. The idle ratio, 15.5% at TT against 15%: the top's delay chains of BUFx8. Smaller cells inside the chains change every chain's delay (BUFx2 made the registers 45 ps earlier at SS in a probe), so the change belongs to the tree stage at the next rebuild of the top.
4. The Vt step moved 32 of the top's cells, where it moved 5,345 on top-route-3: once the worst setup slack is positive its rounds choose the same cells after a whole take-back. Its script is also the signed-off tile's, so the change waits for the next rebuild.
5. The tile's hold buffers on shift paths (analysis only); the faults of the flat timing, clock report and power ratio in sign-off, which wait for those checks to pass; the release.

The figures in this section come from the runs that they name: tile-route-4 on the tile flow of commit 3a7bce9 (the tile flow is unchanged up to commit 8d54f5e), tile-signoff-5 on the sign-off configuration of commit 8d54f5e; top-eco-3 on the top flow of commit 97d1644 (first ECO round) and 8d54f5e (second round, Vt step, final, GDS), with top-route-3's routed database from commit e5cec9f beneath it; top-signoff-4 on the sign-off configuration of commit 8d54f5e; and the checks across the hierarchy (make flat-timing, clock-report, power-ratio with `HIER_SOURCE=flow`) on top-eco-3's and tile-route-4's final views.

## Build and test

You need the tools of this machine's image: Yosys with read_slang, OpenROAD, Verilator 5, Icarus Verilog, KLayout, Python 3 with pytest, and the sign-off command `signoff`, which is the project's sign-off and is not part of this repository. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`. `.ci/run` installs pytest and runs `make ci`.

| Command | What it does |
|---|---|
| `make test` | model unit tests, a check that tests/cases equals the generator's output, and every run of both benches |
| `make ci` | `make test`, `signoff run --only lock,design,bench,mutants` at both levels, the tile through placement with its floorplan and Vt checks, the top's synthesis, and `signoff run --early` at both levels |
| `make LEVEL=proj_tile place` | the tile through synthesis, floorplan, scan, grid and placement; `stitch`, `cts`, `grt`, `route`, `final`, `gds`, `views` continue |
| `make top-place` | the top through placement (it reads the tile's views); `top-cts`, `top-grt`, `top-route`, `top-vt`, `top-final`, `top-gds` continue; `top-rcx`, `top-eco` and `top-eco2` (the clock and repairs on extracted wires, routed again, in two rounds) run between routing and the Vt step; `TOP_ECO=0` leaves them out |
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
