# Track-to-calorimeter projector

The projector is the track-to-calorimeter stage of a Level-1 particle-flow correlator ASIC, built in ASAP7 at 1.0625 GHz (941 ps). Four lanes bring up to 128 tracks an event. Each lane reads two 256 x 32 map SRAMs, projects every track to the calorimeter face and puts it on a 256-bit bus. Sixteen hardened region tiles (`proj_tile`) test each track's window against their region, sort the accepted tracks by pT into a list of 22 entries, and send the list on their own link. The top (`proj_top`) holds the lanes, the eight SRAMs, the event control and the bus in a central spine between two rows of eight tiles.

The specification is [spec/projector.rst](spec/projector.rst). Ports, words and timing are in [doc/interface.rst](doc/interface.rst), the constraints' derivation in [doc/constraints.rst](doc/constraints.rst), the review table in [doc/design_review.rst](doc/design_review.rst) and the integration notes in [doc/integration.rst](doc/integration.rst).

## Status

The figures below come from the build of commit 3a426c5 (the top's flow) on 2026-12-24, signed off at commit 66f1b59 (top-signoff-15, tile-signoff-12) and again with `--release` at commit f32940b, whose benches add the reset case of commit e988f1e. The run record is [runs/bus_stage_clock.rst](runs/bus_stage_clock.rst). Release 1.0 stays tagged `v1.0` on commit aac403c (record [runs/release.rst](runs/release.rst)).

- The tile is signed off: tile-signoff-12, SIGNOFF PASS (28 checks) on tile-route-9, the tile of Release 1.0.
- The top is signed off: top-signoff-15, SIGNOFF PASS (30 checks) on top-route-17. Setup is +3.67 ps at SS and hold +5.47 ps at FF.
- The project's own checks pass on the final databases: the clock report at SS, TT and FF, flat timing, the idle ratio (14.8%), the IR sum, the scan flush and the four-state check.
- Both levels pass `signoff run --release`, the release bars with nothing open, on commit f32940b. The top passes 31 checks, with all 19 faults caught, among them the release faults of the flat timing and the clock report. The tile passes 29 checks. The power ratio's fault then joined as a release row (commit 6edd93a). A second release run of the top on that commit passed too: 31 checks, with all 20 faults caught, the power ratio's among them.

![Routed top level (top-route-17, signed off in top-signoff-15): sixteen tiles around the spine, with the SRAM pairs and lane logic at its west end](runs/pictures/proj_top_route.png)

**RTL freeze.** The RTL is frozen at commit 3561751 (rtl/ is unchanged since). Later RTL changes need a reason from a report, a review or a failing test, named in their commit.

![Routed tile (tile-route-9)](runs/pictures/proj_tile_route.png)

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock at SS, 0.63 V, 100 C, 5% OCV, 28 ps setup uncertainty | 941 ps | tile +20.6 ps worst setup slack; top +3.67 ps; flat, the top with its tiles, +3.7 ps (bus into tiles +8.2 ps) | tile-signoff-12, top-signoff-15, flat timing on top-route-17 |
| Hold at FF and every corner | met | tile +12.3 ps at FF; top +5.47 ps at FF, +8.06 ps at SS, +9.28 ps at TT; flat +5.3 ps at FF and +8.4 ps at SS | tile-signoff-12, top-signoff-15, flat timing on top-route-17 |
| Clock: port skew and clock slew | 47.05 ps about the registers' mean; 60 ps at TT | sign-off: top port skew 39.0 / 31.6 / 39.9 ps at SS / TT / FF, clock slew 42.4 ps; tile 17.0 / 12.0 / 9.0 ps, 38.5 ps. Clock report (flat): port registers 21.8 / 32.8 / 44.0 ps; bus and tile registers 38.2 / 33.8 / 34.2 ps, all PASS | top-signoff-15, tile-signoff-12, make clock-report on top-route-17 |
| Latency, last track to first list word | at most 15 cycles | 11 cycles in full load; at most 15 with a held list | bench workload, every bench run |
| Event interval on a link | 32 cycles | 32 cycles | bench workload |
| Tile size | about 24,000 cells | 25,566 routed cells (25,261 after synthesis) at LIST_DEPTH 22 | tile-route-9 |
| Top size | about 14,000 cells | 24,692 routed cells; the tiles' 60 ps input limit gives their bus pins repeaters of their own | top-route-17 |
| Tile utilisation | 52% at RTL freeze | 54.9% after routing | tile-route-9 |
| SLVT at most 25%, RVT at least 35% | each level | tile 1.6% and 79.5% (2.3% and 75.0% before the Vt step); top 0.6% and 93.3% (4.6% and 53.2% before) | tile-route-9, top-route-17 |
| Leakage, before and after the Vt step | recorded | tile 0.0129 to 0.0111 mW at TT, 0.1121 to 0.0993 mW at SS; the top's step, whose report counts the tiles' and SRAMs' views too, 1.0563 to 1.0391 mW at TT and 1.2458 to 1.1069 mW at SS; the block flat with the default activity 1.6800 mW at SS | tile-route-9, top-route-17 (reports/vt_summary.txt), make power-ratio |
| Coverage, lines and branches | 90% | 100% at both levels | tile-signoff-12, top-signoff-15 |
| Mutants caught | 26 of 30, 14 of 20 control | tile 30 of 30 and 18 of 20 control; top 27 of 30 and 19 of 20 control, with 1 and 2 judged equivalent by the check (survivors listed under Open) | tile-signoff-12, top-signoff-15 |
| Idle power over full load | at most 15% | 14.8% at TT (8.512 of 57.421 mW) | make power-ratio on top-route-17 with tile-route-9 |
| Static IR drop | 3% per rail | tile 0.108% / 0.106%, top 1.530% / 1.177%, sum 1.638% / 1.283% on VDD / VSS | tile-signoff-12, top-signoff-15, make ir-sum |
| SIGNOFF PASS, tile and top | required | both | tile-signoff-12, top-signoff-15 |

Open (signoff/pending is empty, since both levels' sign-off runs pass):

1. Surviving mutants. The sign-off runs' mutants checks pass their bars but leave survivors. Each is listed here with what was run or reasoned.
   - Top survivor 11 (described by the check as ``u_rst_sync.rst_n_sync`` stuck at 0 in the logic of ``g_lane[0].u_lane_proj.rst``). In the check's mutated netlist it forces the reset term on in the sixteen root gates' enable registers and in the four lanes' ``occupied_q`` flags. Every root gate then stays open, and each slot register loads zeros in every idle cycle, as it does once after each track. Reasoning, not a proof: this changes only power. The bench passes with it, and the check's own proof did not decide it. Commit e988f1e added to the reset case a map write in the first reset cycle on every lane. That catches a different fault, lane 0's reset stuck inactive (scratch copy of the RTL: mismatches from cycle 801), and not this survivor. Its commit message names survivor 11 in error: the release run of that bench still lists the survivor.
   - Top survivors 1 and 95 and tile survivors 95 and 97 all force the output buffer's load or shift enables on (``rtl/tile/out_buf.sv``, lines 75, 95 and 109). No bench can catch them, since no port differs: `make mutant-equiv` proves each equivalent to the RTL at the buffer's ports by k-induction (SymbiYosys, 33 s), and a control mutation fails the same proof (commit 4644531). The proof assumes that the list's ``merged_any`` equals the OR of its ``merged_valid``; ``list_ins`` forms it from two registers, and no check compares the two.
   - Top survivor 9, a root gate's scan enable inverted (``g_tile[4].u_root_gate``): in ``func`` the gate then stays open, which changes only power; in ``shift`` it would close tile 4's chains. The RTL has no chains, so no bench run can see it. The scan flush on the final netlist judges the chains, but was not run on this fault.
2. The ECO's hold repairs time the nets that they make without parasitics (EST-0027). The second ECO round of top-route-17 lost 60 ps of setup at SS on an SRAM address path, as top-route-16's did, and the third round recovered it. After the third round, eight track inputs were 5.7 ps short of hold at SS in the flow's view, which adds 8 ps of hold uncertainty to them. The Vt step brought that to +0.6 ps, and sign-off read +8.06 ps at SS.
3. The tile's Vt step keeps RVT at 79.5% (95.0% on tile-route-7): swaps beside the worst path slow its edges through side inputs; two take-back rules were tried and are not in the flow (runs/release.rst, section The tile's Vt step).
4. The scan flush does not judge latches off the chains; the floorplan check does.
5. The flow's clock balance report (``reports/*_balance*.txt``) counts each tile once in its "mean at the port registers" line. The clock report counts each tile's 51 link registers. The flow's line therefore reads 51.4 ps at TT and 64.6 ps at FF on top-route-17, where the clock report reads 33.8 and 44.0 ps. The lanes' alignment uses the clock report's weighting (commit f75275f); the summary line was not changed.

## Build and test

You need the tools of this machine's image: Yosys with read_slang, SymbiYosys with the Yices solver, OpenROAD, Verilator 5, Icarus Verilog, KLayout, Python 3 with pytest, and the sign-off command `signoff`, which is the project's sign-off and is not part of this repository. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`. `.ci/run` installs pytest and runs `make ci`.

| Command | What it does |
|---|---|
| `make test` | model unit tests, a check that tests/cases equals the generator's output, every run of both benches, and the proof that the output buffer's surviving mutants are equivalent at its ports (`make mutant-equiv`) |
| `make ci` | `make test`, `signoff run --only lock,design,bench,mutants,coverage` at both levels, the tile through placement with its floorplan and Vt checks, the constraint check on the tile's netlist and on a copy of its SDC without `scan_en`'s lines, which must fail (`make LEVEL=proj_tile constraints-check`), the top's synthesis, and `signoff run --early` at both levels |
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

The project's own checks (floorplan, Vt mix, scan flush, four-state reset, and the flat timing, clock report, idle power ratio and IR sum across the hierarchy) cover what `signoff` does not judge. The floorplan, Vt-mix, scan-flush and four-state checks and the IR sum are each shown to fail on a bad input by a `[[fault]]` entry in a level's sign-off configuration. The faults of the flat timing, the clock report and the power ratio are `release = true` rows, run only by `signoff run --release` after `make results`. The release run on commit 6edd93a caught all three.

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
