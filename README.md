# Track-to-calorimeter projector

The projector is the track-to-calorimeter stage of a Level-1 particle-flow correlator ASIC, built in ASAP7 at 1.0625 GHz (941 ps). Four lanes bring up to 128 tracks an event. Each lane reads two 256 x 32 map SRAMs, projects every track to the calorimeter face and puts it on a 256-bit bus. Sixteen hardened region tiles (`proj_tile`) test each track's window against their region, sort the accepted tracks by pT into a list of 22 entries, and send the list on their own link. The top (`proj_top`) holds the lanes, the eight SRAMs, the event control and the bus in a central spine between two rows of eight tiles.

![Routed top level (top-route-12, signed off in top-signoff-13): sixteen tiles around the spine, with the SRAM pairs and lane logic at its west end](runs/pictures/proj_top_route.png)

The specification is [spec/projector.rst](spec/projector.rst). Ports, words and timing are in [doc/interface.rst](doc/interface.rst), the constraints' derivation in [doc/constraints.rst](doc/constraints.rst), the review table in [doc/design_review.rst](doc/design_review.rst) and the integration notes in [doc/integration.rst](doc/integration.rst).

## Status

Release 1.0 is tagged `v1.0` on commit aac403c. Its build (run record [runs/release.rst](runs/release.rst)) began with an empty build folder and a clean clone and ran the steps of `make results`; the top was built four times as its ECO faults were found and fixed, each time from its first ECO round, and make's stamps, which hash every input's content, show that every stage of the final build read aac403c's files.

- The tile is signed off: tile-signoff-11, SIGNOFF PASS (27 checks) on tile-route-9.
- The top is signed off: top-signoff-14, SIGNOFF PASS (29 checks) on top-route-16; setup +3.65 ps at SS, hold +5.51 ps at FF.
- Flat timing, the idle ratio (14.8%), the IR sum, the scan flush and the four-state check pass on the final databases.
- **The project's clock report fails at SS**: four bus-stage registers stand up to 56.4 ps after the port registers' mean (`u_bus_pipe.b0_cfg_q_reg`), against 47 ps. It passes at TT and FF. The block is therefore not closed against every target of its own clock plan; sign-off's own port skew passes at every corner.

![Routed top level (top-route-16, signed off in top-signoff-14): sixteen tiles around the spine, with the SRAM pairs and lane logic at its west end](runs/pictures/proj_top_route.png)

**RTL freeze.** The RTL is frozen at commit 3561751 (rtl/ is unchanged since). Later RTL changes need a reason from a report, a review or a failing test, named in their commit.

![Routed tile (tile-route-9)](runs/pictures/proj_tile_route.png)

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock at SS, 0.63 V, 100 C, 5% OCV, 28 ps setup uncertainty | 941 ps | tile +20.6 ps worst setup slack; top +3.65 ps; flat, the top with its tiles, +3.7 ps (bus into tiles +8.2 ps) | tile-signoff-11, top-signoff-14, flat timing on top-route-16 |
| Hold at FF and every corner | met | tile +12.3 ps at FF; top +5.51 ps at FF, +8.30 ps at SS, +9.24 ps at TT; flat +5.3 ps at FF and +8.3 ps at SS | tile-signoff-11, top-signoff-14, flat timing on top-route-16 |
| Clock: port skew and clock slew | 47.05 ps about the registers' mean; 60 ps at TT | sign-off: top port skew 40.4 / 31.9 / 40.1 ps at SS / TT / FF, clock slew 42.4 ps; tile 17.0 / 12.0 / 9.0 ps, 38.5 ps. Clock report (flat): port registers 21.8 / 32.8 / 44.1 ps PASS; bus and tile registers 56.4 / 39.7 / 34.3 ps, **FAIL at SS** | top-signoff-14, tile-signoff-11, make clock-report on top-route-16 |
| Latency, last track to first list word | at most 15 cycles | 11 cycles in full load; at most 15 with a held list | bench workload, every bench run |
| Event interval on a link | 32 cycles | 32 cycles | bench workload |
| Tile size | about 24,000 cells | 25,566 routed cells (25,261 after synthesis) at LIST_DEPTH 22 | tile-route-9 |
| Top size | about 14,000 cells | 24,715 routed cells; the tiles' 60 ps input limit gives their bus pins repeaters of their own | top-route-16 |
| Tile utilisation | 52% at RTL freeze | 54.9% after routing | tile-route-9 |
| SLVT at most 25%, RVT at least 35% | each level | tile 1.6% and 79.5% (2.3% and 75.0% before the Vt step); top 0.6% and 93.2% (4.6% and 53.3% before) | tile-route-9, top-route-16 |
| Leakage, before and after the Vt step | recorded | tile 0.0129 to 0.0111 mW at TT, 0.1121 to 0.0993 mW at SS; the top's step, whose report counts the tiles' and SRAMs' views too, 1.0563 to 1.0392 mW at TT and 1.2458 to 1.1076 mW at SS; the block flat with the default activity 1.6806 mW at SS | tile-route-9, top-route-16 (reports/vt_summary.txt), make power-ratio |
| Coverage, lines and branches | 90% | 100% at both levels | tile-signoff-11, top-signoff-14 |
| Mutants caught | 26 of 30, 14 of 20 control | tile 30 and 18; top passes | tile-signoff-11, top-signoff-14 |
| Idle power over full load | at most 15% | 14.8% at TT (8.515 of 57.428 mW) | make power-ratio on top-route-16 with tile-route-9 |
| Static IR drop | 3% per rail | tile 0.108% / 0.106%, top 1.530% / 1.177%, sum 1.638% / 1.283% on VDD / VSS | tile-signoff-11, top-signoff-14, make ir-sum |
| SIGNOFF PASS, tile and top | required | both | tile-signoff-11, top-signoff-14 |

Open (causes in runs/release.rst; signoff/pending is empty, since both levels' sign-off runs pass):

1. The clock report at SS, above. The bus-stage registers' balance at SS moved with this session's ECO changes; top-route-11 met it (45.1 ps) and missed the idle ratio, top-route-12 met the idle ratio and missed the port registers at FF (50.4 ps), top-route-16 meets the port registers (44.1 ps at FF, by the lanes' choice of commit f75275f) and the idle ratio and misses the bus stages at SS by 9.4 ps.
2. The ECO's hold repairs time the nets that they make without parasitics (EST-0027). Commit 0133fb2 removes a delay cell on a long net and a cell that breaks setup; the second ECO round of top-route-16 still lost 60 ps of setup on an SRAM address path, which its third round recovered.
3. The tile's Vt step keeps RVT at 79.5% (95.0% on tile-route-7): swaps beside the worst path slow its edges through side inputs; two take-back rules were tried and are not in the flow (runs/release.rst, section The tile's Vt step).
4. The own checks: the scan flush does not judge latches off the chains (the floorplan check does). The floorplan check's scan-enable item now judges the clock gates' SE pins, and the scan flush fails a cut scan port; each has a fault row.
5. The faults of the flat timing and the clock report are `release = true` rows of the top's sign-off configuration, each seen to fail by hand on an earlier build; no `signoff run --release` was made for v1.0. The power ratio's fault has no row, since `make results` makes the activity it replaces after sign-off.
6. `make results` runs its steps one after another; the release build ran the tile's sign-off beside the top's ECO and the checks across the hierarchy beside the top's sign-off by hand.

The figures in this section come from the runs that they name, all on the machine of 2026-12-23 (the earlier builds' folders are gone with the old machine): tile-route-9 (tile flow of 199ca59, identical in every input at aac403c) and tile-signoff-11; top-route-16 and top-signoff-14 on commit aac403c, whose figures runs/signoff.csv holds (written by --record); the checks across the hierarchy with `HIER_SOURCE=flow` on those databases.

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

The project's own checks (floorplan, Vt mix, scan flush, four-state reset, and the flat timing, clock report, idle power ratio and IR sum across the hierarchy) cover what `signoff` does not judge. The floorplan, Vt-mix, scan-flush and four-state checks and the IR sum are each shown to fail on a bad input by a `[[fault]]` entry in a level's sign-off configuration. The faults of the flat timing and the clock report are `release = true` rows, run only by `signoff run --release`; each was seen to fail by hand, as was the power ratio's, which has no row.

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
