# Track-to-calorimeter projector

The projector is the track-to-calorimeter stage of a Level-1 particle-flow correlator ASIC, built in ASAP7 at 1.0625 GHz (941 ps). Four lanes bring up to 128 tracks an event. Each lane reads two 256 x 32 map SRAMs, projects every track to the calorimeter face and puts it on a 256-bit bus. Sixteen hardened region tiles (`proj_tile`) test each track's window against their region, sort the accepted tracks by pT into a list of 22 entries, and send the list on their own link. The top (`proj_top`) holds the lanes, the eight SRAMs, the event control and the bus in a central spine between two rows of eight tiles.

![Routed top level (top-route-12, signed off in top-signoff-13): sixteen tiles around the spine, with the SRAM pairs and lane logic at its west end](runs/pictures/proj_top_route.png)

The specification is [spec/projector.rst](spec/projector.rst). Ports, words and timing are in [doc/interface.rst](doc/interface.rst), the constraints' derivation in [doc/constraints.rst](doc/constraints.rst), the review table in [doc/design_review.rst](doc/design_review.rst) and the integration notes in [doc/integration.rst](doc/integration.rst).

## Status

The tile is signed off: `signoff run signoff/proj_tile.toml` ends in SIGNOFF PASS on tile-route-7 (run tile-signoff-8, 28 checks; the layout repeats tile-route-5's). The top is signed off twice, on two layouts that each miss one of the project's own targets:

1. top-route-12, the top flow of commit efa3319 (delay chains of HB1xp67): top-signoff-13 SIGNOFF PASS (29 checks; setup +1.24 ps at SS, hold +5.70 ps at FF). Idle ratio PASS, 14.64% at TT (8.396 of 57.336 mW). Flat timing PASS in every mode and corner (func SS +1.2 ps setup, +7.1 ps hold; FF hold +5.7 ps). Clock report FAIL at FF: the earliest lane input register stands 50.4 ps before the port registers' mean, against 47 ps (SS 26.8 ps and TT 43.5 ps pass).
2. top-route-11, the top flow of commit 8286275: top-signoff-12 SIGNOFF PASS (30 checks; setup +5.31 ps at SS, hold +5.02 ps at FF). Flat timing and the clock report PASS (45.1 / 42.7 / 45.0 ps at SS / TT / FF). Idle ratio FAIL, 15.03% (0.015 mW over).

The block is therefore not signed off against every target. runs/signoff.csv holds top-signoff-13's figures. The current flow (commit efa3319 for the top) builds top-route-12. The tile flow of main now orders the scan chains by clock branch (commit b8f432e): its first build, tile-route-8, has 411 hold cells against 1,385 and is not yet the tile that the top is built around or signed off. Release 1.0 has not been made. The closure work and its runs are in [runs/closure.rst](runs/closure.rst) (the sections on top-route-11 and top-route-12 stand before the tile's hold-cell analysis), the first full pass in [runs/first_pass.rst](runs/first_pass.rst), and every run in [runs/runs.csv](runs/runs.csv).

**RTL freeze.** The RTL is frozen at commit 3561751 (rtl/ is unchanged since). Later RTL changes need a reason from a report, a review or a failing test, named in their commit.

![Routed tile, tile-route-5 (tile-route-6 and tile-route-7 repeat it)](runs/pictures/proj_tile_route.png)

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock at SS, 0.63 V, 100 C, 5% OCV, 28 ps setup uncertainty | 941 ps | tile +15.6 ps worst setup slack (sign-off); top +1.24 ps (sign-off, top-route-12), +5.31 ps (sign-off, top-route-11); flat, the top with its tiles: +1.2 ps on top-route-12, +5.3 ps on top-route-11 | tile-signoff-8, top-signoff-13, top-signoff-12, flat timing on top-route-12 and top-route-11 |
| Hold at FF and every corner | met | tile +12.8 ps at FF (sign-off); top +5.70 ps at FF (sign-off, top-route-12), +5.02 ps (sign-off, top-route-11); flat +5.7 ps at FF and +7.1 ps at SS (top-route-12), +5.0 ps at FF (top-route-11) | tile-signoff-8, top-signoff-13, top-signoff-12, flat timing on top-route-12 and top-route-11 |
| Clock: port skew and clock slew | 47.05 ps about the registers' mean; 60 ps at TT | sign-off: port skew and clock slew pass at every corner (top-route-12, top-route-11); clock report on top-route-12: FAIL at FF, port registers 26.8 / 43.5 / 50.4 ps and bus and tile registers 45.4 / 41.1 / 37.2 ps at SS / TT / FF (the lane input registers early at FF); on top-route-11: PASS, 36.3 / 31.8 / 38.3 ps and 45.1 / 42.7 / 45.0 ps | top-signoff-13, top-signoff-12, make clock-report on top-route-12 and top-route-11 |
| Latency, last track to first list word | at most 15 cycles | 11 cycles in full load; at most 15 with a held list | bench workload, every bench run |
| Event interval on a link | 32 cycles | 32 cycles | bench workload |
| Tile size | about 24,000 cells | 26,528 routed cells (25,261 after synthesis) at LIST_DEPTH 22 | tile-route-7 |
| Top size | about 14,000 cells | 24,916 routed cells on top-route-12 (24,910 on top-route-11); the tiles' 60 ps input limit gives their bus pins repeaters of their own | top-route-12, top-route-11 |
| Tile utilisation | 52% at RTL freeze | 52.0% at placement (56.5% after the tree and repairs) | tile-route-5 |
| SLVT at most 25%, RVT at least 35% | each level | tile 0.5% and 95.0% (1.6% and 76.3% before the Vt step); top 0.7% and 94.9% on top-route-12 (5.6% and 53.2% before) | tile-route-7, top-route-12 |
| Leakage, before and after the Vt step | recorded | tile 0.0116 to 0.0062 mW at TT, 0.1045 to 0.0613 mW at SS; the top's step, whose report counts the tiles' and SRAMs' views too, 1.0598 to 1.0393 mW at TT and 1.2662 to 1.1065 mW at SS (top-route-12) | tile-route-5 (repeated by tile-route-7), top-route-12 (reports/vt_summary.txt) |
| Coverage, lines and branches | 90% | 100% at both levels | tile-signoff-8, top-signoff-13 |
| Mutants caught | 26 of 30, 14 of 20 control | tile 30 and 18; top passes | tile-signoff-8, top-signoff-13 |
| Idle power over full load | at most 15% | 14.64% at TT (8.396 of 57.336 mW) on top-route-12: PASS; 15.03% (8.657 of 57.613 mW) on top-route-11: fails, 0.015 mW over; leakage at SS with the default activity 1.0726 mW (top-route-12) | make power-ratio on top-route-12 and top-route-11 with tile-route-7 |
| Static IR drop | 3% per rail | tile 0.105% on VDD and 0.106% on VSS (its goal 0.6%); top passes (its goal 2.4%) | tile-signoff-8, top-signoff-13 |
| SIGNOFF PASS, tile and top | required | tile SIGNOFF PASS; top SIGNOFF PASS on top-route-12 (29 checks; the lock check not applicable in that run's checkout) and on top-route-11 (30 checks) | tile-signoff-8, top-signoff-13, top-signoff-12 |

Closed in this round (runs/closure.rst, section Flat gaps, bus-stage windows and lighter clock chains): the bus and the reset into the tiles in flat timing, by ECO repairs and a Vt step that time each tile's clock pin with the gaps by which the tile's views read better than flat timing (18 ps of setup, 6 ps of hold); hold at FF in flat timing; the bus-stage registers in the clock report, by a trim window about the registers' mean; 0.09 mW of the top's idle clock tree, by one chain for a column's register clusters and chains without a BUFx8 end at single pins.

Open (causes and attempts in runs/closure.rst; signoff/pending is empty, since both levels' last sign-off runs pass):

1. Clock report at FF on top-route-12: the lane input registers stand up to 50.4 ps before the port registers' mean, against 47 ps. Their chain of BUFx4 shrinks more from SS to FF than the tiles' tree (1.92 against 1.79 times), and they spread over 35 ps at SS among themselves; no whole buffer more or less keeps them within 47 ps of both the top's own mean and the clock report's mean. The idle ratio (met on top-route-12) and this window were met together on no run yet.
2. The tile's chains ordered by clock branch (tile-route-8, 411 hold cells against 1,385): built with 4 threads, its sign-off (tile-signoff-9, not recorded) passes every check but the record's comparison with tile-route-7's figures (cell area 3,335.9 against 3,434.1 um2); its Vt step moved fewer cells (RVT 79.5% against 95.0%). The top has not been built around it.
3. Weaknesses of the own checks, found while shortening them: the floorplan check's scan-enable item ignores the clock gates' scan-enable pins; the scan flush passes a database whose `scan_in[1]` or `scan_en` port is cut from its net, and does not judge latches off the chains. Each case is caught by the other check.
4. The faults of the flat timing and the clock report are in the top's sign-off configuration as release faults (run with `--release`), and each was seen to fail by hand; no `--release` run has been made. The power ratio's fault was seen to fail by hand and has no row, since `make results` makes the activity it replaces after sign-off.
5. Release 1.0 from a clean checkout (`make results`, about 4 hours), which builds the tile with the chains by clock branch and the top around it.

The figures in this section come from the runs that they name: top-route-12 on the top flow of commit efa3319 (`make top-gds` from synthesis, then again from the first ECO round) around tile-route-7, top-signoff-13 on it with the sign-off configuration of commit df00edf (the release faults, which it does not run, came after), its figures in runs/signoff.csv (written by its --record), and its checks across the hierarchy (`HIER_SOURCE=flow`); top-route-11 on the top flow of commit 8286275 and top-signoff-12 on it with the sign-off configuration of commit df00edf; tile-route-7 on the tile flow of commit 1fd1f20 (the layout of tile-route-5), tile-signoff-8 on the sign-off configuration of commit 535671e; tile-route-8 on the tile flow of commit 199ca59 with 4 threads; rows that name tile-route-5 keep that run's figures.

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
