# Track-to-calorimeter projector

The projector is the track-to-calorimeter stage of a Level-1 particle-flow correlator ASIC, built in ASAP7 at 1.0625 GHz (941 ps). Four lanes bring up to 128 tracks an event. Each lane reads two 256 x 32 map SRAMs, projects every track to the calorimeter face and puts it on a 256-bit bus. Sixteen hardened region tiles (`proj_tile`) test each track's window against their region, sort the accepted tracks by pT into a list of 22 entries, and send the list on their own link. The top (`proj_top`) holds the lanes, the eight SRAMs, the event control and the bus in a central spine between two rows of eight tiles.

The specification is [spec/projector.rst](spec/projector.rst). Ports, words and timing are in [doc/interface.rst](doc/interface.rst), the constraints' derivation in [doc/constraints.rst](doc/constraints.rst), the review table in [doc/design_review.rst](doc/design_review.rst) and the integration notes in [doc/integration.rst](doc/integration.rst).

## Status

The figures below come from the build of commit 5f5a8f0 on 2026-12-24 from an empty build folder: tile-route-10 and top-route-18, signed off at commit a557eda (tile-signoff-13, top-signoff-16). The project's checks across the hierarchy read both levels' final views from the flow (`HIER_SOURCE=flow`). The run record is [runs/power_windows_scan_enable.rst](runs/power_windows_scan_enable.rst). Release 1.0 stays tagged `v1.0` on commit aac403c (record [runs/release.rst](runs/release.rst)); `signoff run --release` was not run on this build.

- The tile is signed off: tile-signoff-13, SIGNOFF PASS (28 checks) on tile-route-10. Setup is +7.6 ps at SS and hold +10.4 ps at FF.
- The top is signed off: top-signoff-16, SIGNOFF PASS (30 checks) on top-route-18. Setup is +5.18 ps at SS and hold +4.0 ps at FF.
- The project's own checks pass on the final views, except one: flat timing in `func`, `shift` and `scan_en`, the idle ratio at SS (6.3% with empty events, 2.4% with no frames), the IR sum, the scan flush and the four-state check pass. The clock report passes at TT and FF and fails at SS: lane 1's slot registers arrive 74.9 ps after the port registers' mean, against 47 ps (Open, item 1). The block is therefore not closed to every target of the Specification.

![Routed top level (top-route-18, signed off in top-signoff-16): sixteen tiles around the spine, with the SRAM pairs and lane logic at its west end](runs/pictures/proj_top_route.png)

**RTL freeze.** The RTL is frozen at commit 3561751 (rtl/ is unchanged since). Later RTL changes need a reason from a report, a review or a failing test, named in their commit.

![Routed tile (tile-route-10, signed off in tile-signoff-13)](runs/pictures/proj_tile_route.png)

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock at SS, 0.63 V, 100 C, 5% OCV, 28 ps setup uncertainty | 941 ps | tile +7.6 ps worst setup slack; top +5.18 ps; flat, the top with its tiles, +5.2 ps (bus into tiles +9.8 ps) | tile-signoff-13, top-signoff-16, make flat-timing on top-route-18 |
| Hold at FF and every corner | met | tile +10.4 ps at FF, +16.1 ps at TT, +29.4 ps at SS; top +4.0 ps at FF, +10.5 ps at SS, +7.2 ps at TT; flat +4.0 ps at FF and +10.5 ps at SS | tile-signoff-13, top-signoff-16, make flat-timing on top-route-18 |
| `scan_en` changing at the shift period (flat, to the SE pins of 49,485 scan flops and clock gates) | met | setup +3,755.0 ps at SS and +5,229.0 ps at FF; hold +79.2 ps at SS and +56.0 ps at FF | make flat-timing (mode `scan_en`) on top-route-18 |
| Clock: port skew and clock slew | 47.05 ps about the registers' mean; 60 ps at TT | sign-off: top port skew 27.5 / 31.8 / 35.7 ps at SS / TT / FF, clock slew 38.7 ps; tile 18.5 / 14.3 / 11.6 ps, 44.1 ps. Clock report (flat): port registers 31.4 / 38.7 / 46.4 ps, PASS; bus and tile registers 74.9 ps at SS, FAIL, 44.8 / 42.1 ps at TT / FF, PASS | top-signoff-16, tile-signoff-13, make clock-report on top-route-18 |
| Latency, last track to first list word | at most 15 cycles | 11 cycles in full load; at most 15 with a held list | bench workload, every bench run |
| Event interval on a link | 32 cycles | 32 cycles | bench workload |
| Tile size | about 24,000 cells | 25,619 routed cells (25,261 after synthesis) at LIST_DEPTH 22 | tile-route-10 |
| Top size | about 14,000 cells | 24,848 routed cells; the tiles' 60 ps input limit gives their bus pins repeaters of their own | top-route-18 |
| Tile utilisation | 52% at RTL freeze | 54.9% after routing | tile-route-10 |
| SLVT at most 25%, RVT at least 35% | each level | tile 0.4% and 95.9% (1.2% and 75.8% before the Vt step); top 1.3% and 91.2% (6.4% and 52.7% before) | tile-route-10, top-route-18 |
| Leakage, before and after the Vt step | recorded | tile 0.0109 to 0.0055 mW at TT, 0.0998 to 0.0567 mW at SS; the top's step, whose report counts the tiles' and SRAMs' views too, 1.0633 to 1.0428 mW at TT and 1.2889 to 1.1319 mW at SS; the block flat with the default activity 1.0215 mW at SS | tile-route-10, top-route-18 (reports/vt_summary.txt), make power-ratio |
| Coverage, lines and branches | 90% | 100% at both levels; judged in CI too | tile-signoff-13, top-signoff-16 |
| Mutants caught | 26 of 30, 14 of 20 control | tile 30 of 30 and 18 of 20 control; top 27 of 30 and 19 of 20 control (survivors listed under Open) | tile-signoff-13, top-signoff-16 |
| Idle power over full load, SS | at most 15% | full load 161.119 mW; idle with empty events 10.075 mW (6.3%), with no frames 3.859 mW (2.4%); at TT 203.343, 11.035 (5.4%) and 3.143 mW (1.5%) | make power-ratio on top-route-18 with tile-route-10 |
| Static IR drop | 3% per rail | tile 0.147% / 0.135%, top 1.624% / 1.613%, sum 1.772% / 1.747% on VDD / VSS, each level over its workload's full-load window | tile-signoff-13, top-signoff-16, make ir-sum |
| SIGNOFF PASS, tile and top | required | both | tile-signoff-13, top-signoff-16 |

Open (signoff/pending holds the clock report's miss; both levels' sign-off runs pass):

1. The clock report fails at SS (Specification, section Clock plan: every tile flop, bus-stage register and port register within 47 ps of the port registers' mean). On top-route-18 the bus and tile registers lie up to 74.9 ps from the mean of 1,119.2 ps at SS. The latest are lane 1's slot registers (``g_lane[1].u_lane_proj.slot_q[*]``, 1,188 to 1,194 ps), which hang on the gated branch of clock net ``_10412_`` (a BUFx12 and eight BUFx8 leaves below lane 1's slot clock gate), and 52 flops of ``u_tile_0`` (up to 50.2 ps). Their clock path at SS (scratch session on top-route-18's final database) runs through the HB1xp67 ``clock_delay25390`` (44.6 ps) into the clock gate ``g_lane[1].u_lane_proj.slot_q_icg`` (ICGx1, 92.5 ps), its subtree's root BUFx12 ``clkbuf_0__10412_`` (91.1 ps) and a BUFx8 leaf (49.3 ps). The ECO rounds' trim reported 61 targets outside their windows, each "late, with no shared chain above its leaf", and left them: its trace stops at a clock gate, so the delay cell above the gate is out of its reach, and no step resizes a gate that drives a subtree; the flow's balance report read 89.0 ps at SS after round 3. TT (44.8 ps) and FF (42.1 ps) pass. Sign-off's port skew passes at every corner. No fix was tried in this session: it needs a clock ECO that can make a gated branch earlier, and the ECO rounds, sign-off and the checks again (about 2.5 hours).
2. Surviving mutants. The sign-off runs' mutants checks pass their bars but leave survivors. Each is listed here with what was run or reasoned.
   - Top survivor 11 (described by the check as ``u_rst_sync.rst_n_sync`` stuck at 0 in the logic of ``g_lane[0].u_lane_proj.rst``). In the check's mutated netlist it forces the reset term on in the sixteen root gates' enable registers and in the four lanes' ``occupied_q`` flags. Every root gate then stays open, and each slot register loads zeros in every idle cycle, as it does once after each track. Reasoning, not a proof: this changes only power. The bench passes with it, and the check's own proof did not decide it. Commit e988f1e added to the reset case a map write in the first reset cycle on every lane. That catches a different fault, lane 0's reset stuck inactive (scratch copy of the RTL: mismatches from cycle 801), and not this survivor. Its commit message names survivor 11 in error: the release run of that bench still lists the survivor.
   - Top survivors 1 and 95 and tile survivors 95 and 97 all force the output buffer's load or shift enables on (``rtl/tile/out_buf.sv``, lines 75, 95 and 109). No bench can catch them, since no port differs: `make mutant-equiv` proves each equivalent to the RTL at the buffer's ports by k-induction (SymbiYosys, 33 s), and a control mutation fails the same proof (commit 4644531). The proof assumes that the list's ``merged_any`` equals the OR of its ``merged_valid``; ``list_ins`` forms it from two registers, and no check compares the two.
   - Top survivor 9, a root gate's scan enable inverted (``g_tile[4].u_root_gate``): in ``func`` the gate then stays open, which changes only power; in ``shift`` it would close tile 4's chains. The RTL has no chains, so no bench run can see it. The scan flush on the final netlist judges the chains, but was not run on this fault.
3. The ECO's hold repairs time the nets that they make without parasitics (EST-0027). On top-route-18, setup at SS was -17.7 / -41.1, -41.1 / +2.0 and +2.0 / +5.2 ps at the start and end of the three ECO rounds, on SRAM address paths. Hold at FF was -6.5 ps after the third round in the flow's view; the Vt step brought it to +4.0 ps, and sign-off read +4.0 ps at FF.
4. The scan flush does not judge latches off the chains; the floorplan check does.
5. The integration notes give the figures of the current build in their sections Power and IR drop and the bump map only. Their sections on the floorplan, clock, port budgets, scan and the four-state check still give the figures of the build of commit 3a426c5 (tile-route-9, top-route-17) and name those runs.
6. The flow's clock balance report (``reports/*_balance*.txt``) counts each tile once in its "mean at the port registers" line. The clock report counts each tile's 51 link registers. The flow's line therefore reads 89.0 ps at SS and 77.6 ps at TT on top-route-18, where the clock report reads 74.9 and 44.8 ps. The lanes' alignment uses the clock report's weighting (commit f75275f); the summary line was not changed.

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

The project's own checks (floorplan, Vt mix, scan flush, four-state reset, and the flat timing, clock report, idle power ratio and IR sum across the hierarchy) cover what `signoff` does not judge. The floorplan, Vt-mix, scan-flush and four-state checks and the IR sum are each shown to fail on a bad input by a `[[fault]]` entry in a level's sign-off configuration. The faults of the flat timing (the bus into the tiles, and `scan_en`'s hold), the clock report and the power ratio are `release = true` rows, run only by `signoff run --release` after `make results`. The release run on commit 6edd93a caught the first three of them. `signoff run --release` has not run since the power ratio's fault changed to its windows and the `scan_en` fault was added; both were run by hand on top-route-18 and failed as they should (runs/power_windows_scan_enable.rst). The flow's constraint check is seen to fail in `make ci` (`make LEVEL=proj_tile constraints-check`).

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
