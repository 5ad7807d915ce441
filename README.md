# Track-to-calorimeter projector

The projector is the track-to-calorimeter stage of a Level-1 particle-flow correlator ASIC, built in ASAP7 at 1.0625 GHz (941 ps). Four lanes bring up to 128 tracks an event. Each lane reads two 256 x 32 map SRAMs, projects every track to the calorimeter face and puts it on a 256-bit bus. Sixteen hardened region tiles (`proj_tile`) test each track's window against their region, sort the accepted tracks by pT into a list of 22 entries, and send the list on their own link. The top (`proj_top`) holds the lanes, the eight SRAMs, the event control and the bus in a central spine between two rows of eight tiles.

![Routed top level (top-route-6, signed off in top-signoff-8): sixteen tiles around the spine, with the SRAM pairs and lane logic at its west end](runs/pictures/proj_top_route.png)

The specification is [spec/projector.rst](spec/projector.rst). Ports, words and timing are in [doc/interface.rst](doc/interface.rst), the constraints' derivation in [doc/constraints.rst](doc/constraints.rst), the review table in [doc/design_review.rst](doc/design_review.rst) and the integration notes in [doc/integration.rst](doc/integration.rst).

## Status

Both levels were rebuilt through make on a new machine with an empty build folder. The tile is signed off: `signoff run signoff/proj_tile.toml` ends in SIGNOFF PASS on tile-route-7 (run tile-signoff-8, 28 checks; the layout repeats tile-route-5's). The top is signed off on top-route-8, the layout that the flow of HEAD builds: top-signoff-9 ends in SIGNOFF PASS with 30 checks and 17 faults passed (lock included; setup +5.13 ps at SS, hold +4.98 ps at FF). It was signed off before on top-route-6: top-signoff-8 ends in SIGNOFF PASS with 29 checks and 17 faults passed (setup +4.96 ps at SS, hold +2.83 ps at FF, port skew within 47.05 ps at every corner, DRC, LVS and IR drop pass). That run was made from a second checkout of commit 535671e, the flow that built top-route-6, with the pending row of the port skew removed as sign-off asked ("nothing fails under the pending row"); its lock check was not applicable there, since that checkout has no locked limits beside it, and the same files passed the lock check in top-signoff-7 and `signoff lock` in this checkout. The project's own checks across the hierarchy do not pass yet: flat timing misses by 11.3 ps at SS on track inputs (top-route-6) or by 8.0 ps at SS and 0.1 ps of hold at FF on the bus into the tiles (top-route-8, the layout that the flow of HEAD builds); the clock report fails at SS on a few bus-stage registers; the idle power ratio is 15.2% against 15% on top-route-6 and on top-route-8. Release 1.0 has not been made. The closure work and its runs are in [runs/closure.rst](runs/closure.rst) (the last three sections cover this round), the first full pass in [runs/first_pass.rst](runs/first_pass.rst), and every run in [runs/runs.csv](runs/runs.csv).

**RTL freeze.** The RTL is frozen at commit 3561751 (rtl/ is unchanged since). Later RTL changes need a reason from a report, a review or a failing test, named in their commit.

![Routed tile, tile-route-5 (tile-route-6 and tile-route-7 repeat it)](runs/pictures/proj_tile_route.png)

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock at SS, 0.63 V, 100 C, 5% OCV, 28 ps setup uncertainty | 941 ps | tile +15.6 ps worst setup slack (sign-off); top +5.13 ps (sign-off, top-route-8), +4.96 ps (sign-off, top-route-6); flat, the top with its tiles: -11.3 ps on 7 track inputs (top-route-6), -8.0 ps on the bus into the tiles (top-route-8) | tile-signoff-8, top-signoff-8, flat timing on top-route-6 and top-route-8 |
| Hold at FF and every corner | met | tile +12.8 ps at FF (sign-off); top +4.98 ps at FF (sign-off, top-route-8), +2.83 ps (sign-off, top-route-6); flat +0.9 ps at FF (top-route-6), -0.1 ps on the bus into the tiles (top-route-8) | tile-signoff-8, top-signoff-8, flat timing on top-route-6 and top-route-8 |
| Clock: port skew and clock slew | 47.05 ps about the registers' mean; 60 ps at TT | sign-off: port skew and clock slew pass at every corner (top-route-6); clock report: port registers 18.9 / 36.1 / 44.3 ps and bus and tile registers 93.9 / 60.4 / 38.5 ps from the port registers' mean at SS / TT / FF on top-route-6, and 29.4 / 33.6 / 42.4 ps and 52.2 / 38.0 / 31.4 ps on top-route-8 (fails at SS on lane 2's bus-stage slot registers, early) | top-signoff-8, make clock-report on top-route-6 and top-route-8 |
| Latency, last track to first list word | at most 15 cycles | 11 cycles in full load; at most 15 with a held list | bench workload, every bench run |
| Event interval on a link | 32 cycles | 32 cycles | bench workload |
| Tile size | about 24,000 cells | 26,528 routed cells (25,261 after synthesis) at LIST_DEPTH 22 | tile-route-7 |
| Top size | about 14,000 cells | 24,820 routed cells on top-route-6, 24,507 on top-route-8; the tiles' 60 ps input limit gives their bus pins repeaters of their own | top-route-6, top-route-8 |
| Tile utilisation | 52% at RTL freeze | 52.0% at placement (56.5% after the tree and repairs) | tile-route-5 |
| SLVT at most 25%, RVT at least 35% | each level | tile 0.5% and 95.0% (1.6% and 76.3% before the Vt step); top 0.6% and 86.0% on top-route-6, 0.3% and 96.0% on top-route-8 (3.8% and 53.7% before) | tile-route-7, top-route-6, top-route-8 |
| Leakage, before and after the Vt step | recorded | tile 0.0116 to 0.0062 mW at TT, 0.1045 to 0.0613 mW at SS; the top's step, whose report counts the tiles' and SRAMs' views too, 1.0533 to 1.0401 mW at TT and 1.2269 to 1.1194 mW at SS (top-route-6), 1.0531 to 1.0368 and 1.2259 to 1.0909 mW (top-route-8) | tile-route-5 (repeated by tile-route-7), top-route-6, top-route-8 (reports/vt_summary.txt) |
| Coverage, lines and branches | 90% | 100% at both levels | tile-signoff-8, top-signoff-8 |
| Mutants caught | 26 of 30, 14 of 20 control | tile 30 and 18; top passes | tile-signoff-8, top-signoff-8 |
| Idle power over full load | at most 15% | 15.2% at TT (8.800 of 57.754 mW) on top-route-6: fails; 15.2% (8.762 of 57.643 mW) on top-route-8: fails; leakage at SS with the default activity 1.0854 mW (top-route-6) | make power-ratio on top-route-6 and top-route-8 with tile-route-7 |
| Static IR drop | 3% per rail | tile 0.105% on VDD and 0.106% on VSS (its goal 0.6%); top passes (its goal 2.4%) | tile-signoff-8, top-signoff-8 |
| SIGNOFF PASS, tile and top | required | tile SIGNOFF PASS; top SIGNOFF PASS on top-route-8 (30 checks) and on top-route-6 (lock check not applicable in that run's checkout, passed in top-signoff-7) | tile-signoff-8, top-signoff-9, top-signoff-8 |

Closed in this round (runs/closure.rst, sections Clock balance by leaf and by column, and Split leaves): the port skew at SS, by a trim that moves clock leaves and gates with a window about the mean in place of one buffer a register (top-route-5's 215 one-register pads overshot at SS); the top's sign-off; the tiles' clock, whose flops spread 105.8 ps at SS on top-route-5 and 61 to 64 ps now, by padding the early columns' taps of the root gates' tree on extracted wires; the late registers behind split leaves, whose chain cell now takes the leaf's cell; the track inputs in flat timing, by hold cells made as small as their hold slack allows.

Open (causes and attempts in runs/closure.rst; signoff/pending is empty, since sign-off passes):

1. Flat timing across the hierarchy (top-route-8): setup -8.0 ps at SS on the bus into the tiles and -2.5 ps on the reset into them, hold -0.1 ps at FF on the bus. The second ECO round's column pads leave the columns 33 ps apart at SS, which the third round, now a repair of timing alone, does not correct; flat timing reads the bus paths into the latest and earliest columns with the difference. top-route-6, whose third round still moved the clock, kept +1.7 ps and +0.9 ps there but missed on the track inputs, since flat timing counts the port budgets from a mean that takes in the tiles' flops, 22 ps later at SS than the top's own.
2. Clock report at SS: lane 2's bus-stage slot registers 52.2 ps before the port registers' mean (top-route-8), against 47 ps.
3. Idle power ratio: 15.2% at TT on top-route-6 (16.3% on top-route-5) and on top-route-8, 0.12 mW over at idle. The top's idle clock tree is 2.812 mW on top-route-6 against 2.409 mW on top-route-4; the long delay chains that align the lanes and the register tree with the tiles' 298 ps insertion (a chain of 25 BUFx4 on the lane branch) are the next place to cut.
4. The tile's hold buffers on shift paths (1,354 hold buffers, analysis only); the faults of the flat timing, clock report and power ratio in sign-off, which wait for those checks to pass; the release.

The figures in this section come from the runs that they name: tile-route-7 on the tile flow of commit 1fd1f20 (the layout of tile-route-5), tile-signoff-8 on the sign-off configuration of commit 535671e; top-route-6 on the top flow of commit 535671e (`make top-gds`, all stages); top-signoff-7 on top-route-6 and commit 535671e; top-signoff-8 on top-route-6 and commit 535671e with signoff/pending emptied as in commit 90f0f23; top-signoff-9 on top-route-8 and commit ec63f00 (the sign-off configuration is unchanged since), whose figures runs/signoff.csv holds (written by its --record); top-route-8 on the top flow of commit 9138007 (HEAD's flow; the tree and global routing ran again and gave top-route-6's database, so make kept its detailed route); the checks across the hierarchy (make flat-timing, clock-report and power-ratio with `HIER_SOURCE=flow`) on the final views of top-route-6 and top-route-8 with tile-route-7's; rows that name tile-route-5 keep that run's figures.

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
