# Track-to-calorimeter projector

The projector is the track-to-calorimeter stage of a Level-1 particle-flow correlator ASIC, built in ASAP7 at 1.0625 GHz (941 ps). Four lanes bring up to 128 tracks an event. Each lane reads two 256 x 32 map SRAMs, projects every track to the calorimeter face and puts it on a 256-bit bus. Sixteen hardened region tiles (`proj_tile`) test each track's window against their region, sort the accepted tracks by pT into a list of 22 entries, and send the list on their own link. The top (`proj_top`) holds the lanes, the eight SRAMs, the event control and the bus in a central spine between two rows of eight tiles.

The specification is [spec/projector.rst](spec/projector.rst). Ports, words and timing are in [doc/interface.rst](doc/interface.rst), the constraints' derivation in [doc/constraints.rst](doc/constraints.rst), the review table in [doc/design_review.rst](doc/design_review.rst) and the integration notes in [doc/integration.rst](doc/integration.rst).

## Status

The figures below come from the build of commit 6dbc1e8 on 2026-12-25: tile-route-10, unchanged since the build of commit 5f5a8f0, and top-route-19, whose stages up to extraction are those of top-route-18 and whose ECO rounds, hold stage, Vt step and final stage ran at commits 2261fd8 and 6dbc1e8. The tile was signed off at commit 2261fd8 (tile-signoff-14) and the top at commit 6dbc1e8 (top-signoff-17). The project's checks across the hierarchy read both levels' final views from the flow (`HIER_SOURCE=flow`). The run record is [runs/clock_gated_branches.rst](runs/clock_gated_branches.rst). Release 1.0 stays tagged `v1.0` on commit aac403c (record [runs/release.rst](runs/release.rst)). `signoff run --release` passed for the tile on this build (29 checks) and was not run for the top.

- The tile is signed off: tile-signoff-14, SIGNOFF PASS (28 checks) on tile-route-10. Setup is +7.6 ps at SS and hold +10.4 ps at FF.
- The top is signed off: top-signoff-17, SIGNOFF PASS (30 checks) on top-route-19. Setup is +5.38 ps at SS and hold +4.70 ps at SS, +5.28 ps at FF.
- The project's own checks pass on the final views: flat timing in `func`, `shift` and `scan_en`, the clock report at SS, TT and FF, the idle ratio at SS (6.3% with empty events, 2.4% with no frames), the IR sum, the Vt mix, the scan flush and the four-state check.

![Routed top level (top-route-19, signed off in top-signoff-17): sixteen tiles around the spine, with the SRAM pairs and lane logic at its west end](runs/pictures/proj_top_route.png)

**RTL freeze.** The RTL is frozen at commit 3561751 (rtl/ is unchanged since). Later RTL changes need a reason from a report, a review or a failing test, named in their commit.

![Routed tile (tile-route-10, signed off in tile-signoff-14)](runs/pictures/proj_tile_route.png)

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock at SS, 0.63 V, 100 C, 5% OCV, 28 ps setup uncertainty | 941 ps | tile +7.6 ps worst setup slack; top +5.38 ps; flat, the top with its tiles, +5.4 ps (bus into tiles +10.1 ps) | tile-signoff-14, top-signoff-17, make flat-timing on top-route-19 |
| Hold at FF and every corner | met | tile +10.4 ps at FF, +16.1 ps at TT, +29.4 ps at SS; top +5.28 ps at FF, +4.70 ps at SS, +6.76 ps at TT; flat +5.3 ps at FF and +9.8 ps at SS | tile-signoff-14, top-signoff-17, make flat-timing on top-route-19 |
| `scan_en` changing at the shift period (flat, to the SE pins of 49,485 scan flops and clock gates) | met | setup +3,742.7 ps at SS and +5,223.3 ps at FF; hold +90.8 ps at SS and +62.6 ps at FF | make flat-timing (mode `scan_en`) on top-route-19 |
| Clock: port skew and clock slew | 47.05 ps about the registers' mean; 60 ps at TT | sign-off: top port skew 40.6 / 12.9 / 21.6 ps at SS / TT / FF, clock slew 38.8 ps; tile 18.5 / 14.3 / 11.6 ps, 44.1 ps | top-signoff-17, tile-signoff-14 |
| Clock: every port register, bus-stage register and tile flop within 5% of the period of the port registers' mean (Specification, section Clock plan) | 47 ps at SS, TT and FF | port registers 24.8 / 27.8 / 38.0 ps, bus and tile registers 33.2 / 33.1 / 33.5 ps at SS / TT / FF, flat | make clock-report on top-route-19 |
| Latency, last track to first list word | at most 15 cycles | 11 cycles in full load; at most 15 with a held list | bench workload, every bench run |
| Event interval on a link | 32 cycles | 32 cycles | bench workload |
| Tile size | about 24,000 cells | 25,619 routed cells (25,261 after synthesis) at LIST_DEPTH 22 | tile-route-10 |
| Top size | about 14,000 cells | 24,975 routed cells; the tiles' 60 ps input limit gives their bus pins repeaters of their own | top-route-19 |
| Tile utilisation | 52% at RTL freeze | 54.9% after routing | tile-route-10 |
| SLVT at most 25%, RVT at least 35% | each level | tile 0.4% and 95.9% (1.2% and 75.8% before the Vt step); top 1.2% and 91.0% (6.6% and 52.7% before) | tile-route-10, top-route-19, make vt-mix-tile vt-mix-top on the final databases |
| Leakage, before and after the Vt step | recorded | tile 0.0109 to 0.0055 mW at TT, 0.0998 to 0.0567 mW at SS; the top's step, whose report counts the tiles' and SRAMs' views too, 1.0640 to 1.0426 mW at TT and 1.2929 to 1.1303 mW at SS; the block flat with the default activity 1.0198 mW at SS | tile-route-10, top-route-19 (reports/vt_summary.txt), make power-ratio |
| Coverage, lines and branches | 90% | 100% at both levels; judged in CI too | tile-signoff-14, top-signoff-17 |
| Mutants caught | 26 of 30, 14 of 20 control | tile 30 of 30 and 18 of 20 control; top 27 of 30 and 20 of 20 control (survivors listed under Open) | tile-signoff-14, top-signoff-17 |
| Idle power over full load, SS | at most 15% | full load 161.154 mW; idle with empty events 10.099 mW (6.3%), with no frames 3.884 mW (2.4%); at TT 203.390, 11.069 (5.4%) and 3.178 mW (1.6%) | make power-ratio on top-route-19 with tile-route-10 |
| Static IR drop | 3% per rail | tile 0.147% / 0.135%, top 1.624% / 1.619%, sum 1.772% / 1.753% on VDD / VSS, each level over its workload's full-load window | tile-signoff-14, top-signoff-17, make ir-sum |
| SIGNOFF PASS, tile and top | required | both | tile-signoff-14, top-signoff-17 |

Open (signoff/pending is empty; both levels' sign-off runs pass):

1. Surviving mutants. The sign-off runs' mutants checks pass their bars but leave survivors: top 1, 9 and 11 (top-signoff-17, which set control mutant 95 aside and caught the other 20 control mutants), tile 95 and 97 (tile-signoff-14). Each is listed here with what was run or reasoned; top 95 survived in the runs before top-signoff-17.
   - Top survivor 11 (described by the check as ``u_rst_sync.rst_n_sync`` stuck at 0 in the logic of ``g_lane[0].u_lane_proj.rst``). In the check's mutated netlist it forces the reset term on in the sixteen root gates' enable registers and in the four lanes' ``occupied_q`` flags. Every root gate then stays open, and each slot register loads zeros in every idle cycle, as it does once after each track. Reasoning, not a proof: this changes only power. The bench passes with it, and the check's own proof did not decide it. Commit e988f1e added to the reset case a map write in the first reset cycle on every lane. That catches a different fault, lane 0's reset stuck inactive (scratch copy of the RTL: mismatches from cycle 801), and not this survivor. Its commit message names survivor 11 in error: the release run of that bench still lists the survivor.
   - Top survivors 1 and 95 and tile survivors 95 and 97 all force the output buffer's load or shift enables on (``rtl/tile/out_buf.sv``, lines 75, 95 and 109). No bench can catch them, since no port differs: `make mutant-equiv` proves each equivalent to the RTL at the buffer's ports by k-induction (SymbiYosys, 33 s), and a control mutation fails the same proof (commit 4644531). The proof assumes that the list's ``merged_any`` equals the OR of its ``merged_valid``; ``list_ins`` forms it from two registers, and no check compares the two.
   - Top survivor 9, a root gate's scan enable inverted (``g_tile[4].u_root_gate``): in ``func`` the gate then stays open, which changes only power; in ``shift`` it would close tile 4's chains. The RTL has no chains, so no bench run can see it. The scan flush on the final netlist judges the chains, but was not run on this fault.
2. The ECO's repairs time the nets that they make without parasitics (EST-0027), and so does the second round's lift of two lane-branch buffers: that round chose the lane branch's cells on arrivals that left out the moved wires. On top-route-19, setup at SS was -17.7 / -40.9, -40.9 / -12.4 and -12.4 / +5.3 ps at the start and end of the three ECO rounds. Hold at SS was -10.2 ps after the third round in the flow's view; the hold stage and the Vt step brought it to +4.4 ps.
3. The scan flush does not judge latches off the chains; the floorplan check does.
4. The flow's clock balance report (``reports/*_balance*.txt``) counts each tile once in its "mean at the port registers" line. The clock report counts each tile's 51 link registers. The flow's line therefore reads 66.0 ps at FF on top-route-19's third round, where the clock report reads 38.0 and 33.5 ps. The ECO's trims of the lanes and the bus-stage registers use the clock report's weighting; the summary line was not changed.
5. Flat timing and sign-off read the track inputs' hold apart. On the first build of top-route-19, before the hold stage, sign-off read hold at SS -1.685 ps from ``trk0_data[48]``, while flat timing read +9.8 ps at SS on an internal path and so above that on the input. The gap was not traced. Flat timing's readings of the top's ports therefore do not stand in for sign-off's.
6. The hold stage left two track inputs within its 5 ps margin (``g_lane[0].u_lane_in.data_q[61]`` and ``data_q[47]``), whose setup had no room for a delay cell. After the Vt step the flow reads hold at SS +4.4 ps, and sign-off passes.
7. ``flow/top/hold_eco.tcl`` repeats the legalisation and routing of ``flow/top/eco.tcl``, and ``routed_targets`` in ``flow/top/clock_eco.tcl`` repeats the loop of ``bus_targets`` in ``flow/top/clock_balance.tcl`` (read by the ``duplicates`` command). They stay apart so that the ECO rounds and the stages up to routing, which read those files, did not run again; a shared procedure is for the next build of those stages.

## Build and test

You need the tools of this machine's image: Yosys with read_slang, SymbiYosys with the Yices solver, OpenROAD, Verilator 5, Icarus Verilog, KLayout, Python 3 with pytest, and the sign-off command `signoff`, which is the project's sign-off and is not part of this repository. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`. `.ci/run` installs pytest and runs `make ci`.

| Command | What it does |
|---|---|
| `make test` | model unit tests, a check that tests/cases equals the generator's output, every run of both benches, and the proof that the output buffer's surviving mutants are equivalent at its ports (`make mutant-equiv`) |
| `make ci` | `make test`, `signoff run --only lock,design,bench,mutants,coverage` at both levels, the tile through placement with its floorplan and Vt checks, the constraint check on the tile's netlist and on a copy of its SDC without `scan_en`'s lines, which must fail (`make LEVEL=proj_tile constraints-check`), the top's synthesis, and `signoff run --early` at both levels |
| `make LEVEL=proj_tile place` | the tile through synthesis, floorplan, scan, grid and placement; `stitch`, `cts`, `grt`, `route`, `final`, `gds`, `views` continue |
| `make top-place` | the top through placement (it reads the tile's views); `top-cts`, `top-grt`, `top-route`, `top-vt`, `top-final`, `top-gds` continue; `top-rcx`, `top-eco`, `top-eco2` and `top-eco3` (the clock and repairs on extracted wires, routed again, in three rounds) and `top-hold` (delay cells at the last hold misses' load pins) run between routing and the Vt step; `TOP_ECO=0` leaves them out |
| `make LEVEL=proj_tile vt`, `make top-vt` | the leakage and Vt step on a level's routed (or repaired) database, into 5_vt.odb, which the level's final stage reads |
| `make signoff` | the whole sign-off run of each level (`signoff-tile`, `signoff-top`), recorded in runs/signoff.csv |
| `make flat-timing`, `clock-report`, `power-ratio`, `ir-sum` | the project's checks across the hierarchy, on both levels' final views (doc/integration.rst, section Checks across the hierarchy) |
| `make handoff` | the hand-off views of both levels (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC by mode, Vt and power reports) in build/handoff/LEVEL, from the final databases and the sign-off and power-ratio reports |
| `make results` | every result from committed files, in order: both levels to GDS, both sign-off runs, the final scan flush and the checks across the hierarchy (several hours) |
| `make check-floorplan-tile`, `check-floorplan-top`, `vt-mix-tile`, `vt-mix-top` | the project's floorplan, scan and Vt-mix checks on a placed level |
| `make scan-flush-tile`, `scan-flush-top`, `xprop-tile`, `xprop-top`, `xprop-tile-netlist`, `xprop-top-netlist` | scan shift through every chain, and the four-state reset check on the RTL and on the final netlists |

Make `build/` a link to a folder outside the checkout before you build. A stage runs again only when the content of its inputs changes.

The project's own checks (floorplan, Vt mix, scan flush, four-state reset, and the flat timing, clock report, idle power ratio and IR sum across the hierarchy) cover what `signoff` does not judge. The floorplan, Vt-mix, scan-flush and four-state checks and the IR sum are each shown to fail on a bad input by a `[[fault]]` entry in a level's sign-off configuration. The faults of the flat timing (the bus into the tiles, and `scan_en`'s hold), the clock report and the power ratio are `release = true` rows, run only by `signoff run --release` after `make results`. The release run on commit 6edd93a caught the first three of them. `signoff run --release` of the top has not run since the power ratio's fault changed to its windows and the `scan_en` fault was added; both were run by hand on top-route-18 and failed as they should (runs/power_windows_scan_enable.rst), and neither was run on top-route-19. The flow's constraint check is seen to fail in `make ci` (`make LEVEL=proj_tile constraints-check`).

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
